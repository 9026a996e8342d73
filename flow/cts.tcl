# ----------------------------------------------------------------------------
# cts.tcl  Clock trees, timing repair and legalisation
# ----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $build/4_place.odb

define_corners slow fast
foreach lib $::env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

# The platform prices clock wires at 51 ohm/um, but the trunks route on M5
# and above, at 19 ohm/um
set_wire_rc -clock -layer M5

set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7 -clock M5-M7
source flow/dont_use.tcl

set block [ord::get_db_block]
source flow/clock_report.tcl
source flow/stage_report.tcl

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Each switching port gets a buffer of its own, so that the outside driver
# and load meet one known cell. Clock inputs are left to the tree and tied
# outputs to their tie cells.
buffer_ports
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# The SRAM clock pins stay on the net. The tree builder gives each one a
# leaf buffer of its own, hung on the register tree, and balances it with
# the registers at the slow corner.
# The skew bound keeps the port registers near the mean arrival, which the
# port budgets count from. The tree is built of LVT buffers of one family:
# left to choose, the builder took RVT, which gave 330 ps of insertion
# against 255 ps in LVT, and more hold cells for the derates on it.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 30 -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
  BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# AXI tree latency
# ----------------------------------------------------------------------------
# Paths between the two clocks are timed at one core cycle, so the axi_clk
# tree is delayed at its root until its mean latency at the slow corner meets
# that of the clk tree. The registers of the small AXI domain give a much
# shorter tree of their own.
set core_latency [mean_latency clk slow]
set axi_latency  [mean_latency axi_clk slow]
puts [format "cts: mean latency at the slow corner, clk %.1f, axi_clk %.1f" $core_latency $axi_latency]

set axi_port [$block findBTerm axi_clk]
set root_box [[lindex [$axi_port getBPins] 0] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set root_y [expr {([$root_box yMin] + [$root_box yMax]) / 2.0 / [$block getDbUnitsPerMicron] - 2.0}]
set delay_cell BUFx2_ASAP7_75t_R
set stage 0
set step  0.0
while {$core_latency - $axi_latency > $step / 2.0 && $stage < 40} {
  insert_buffer -buffer_cell $delay_cell -net [[$axi_port getNet] getName] \
    -location [list $root_x $root_y] -buffer_name axi_clk_delay_$stage -net_name axi_clk_delay_$stage
  estimate_parasitics -placement
  set latency     [mean_latency axi_clk slow]
  set step        [expr {$latency - $axi_latency}]
  set axi_latency $latency
  incr stage
}
puts [format "cts: axi_clk root delayed by %d cells, mean latency %.1f against %.1f" \
  $stage $axi_latency $core_latency]

# ----------------------------------------------------------------------------
# Constraints against the built tree
# ----------------------------------------------------------------------------
# The port budgets count from the mean clock arrival at the registers, which
# the constraints look up only once the tree exists
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold is repaired at both corners with 5 ps in hand. Most hold cells go to
# the SRAM inputs, which need 50 ps, and to the link inputs, whose registers
# sit some 20 ps of derate past the mean arrival. The kit's delay cells do
# this with half the cells that buffers take, but they drive weakly, so the
# design rules are repaired again after them.
unset_dont_use {HB*xp67_ASAP7*}
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 5
repair_design

# ----------------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $build/5_cts.odb
write_def $build/5_cts.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage $build/5_cts.rpt
report_clock_trees $build/5_cts_clocks.rpt
