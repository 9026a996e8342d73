# ------------------------------------------------------------------------------
# sandbar_fe_func.sdc  Functional mode constraints (ps, fF)
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

# axi_clk is divided from the source of clk outside the block, so its rising
# edges coincide with every other rising edge of clk and every path between the
# two is timed
create_clock -name clk     -period  909 [get_ports clk]
create_clock -name axi_clk -period 1818 [get_ports axi_clk]

set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold   8 [get_clocks clk]
set_clock_uncertainty -setup 55 [get_clocks axi_clk]
set_clock_uncertainty -hold   8 [get_clocks axi_clk]

# AXI launches into the core see the divider's jitter too
set_clock_uncertainty -setup 55 -from [get_clocks axi_clk] -to [get_clocks clk]
set_clock_uncertainty -hold   8 -from [get_clocks axi_clk] -to [get_clocks clk]

# ==============================================================================
# Mode
# ==============================================================================

# Scan is held off in functional mode. Synthesis and layout set FLOW_SCAN_FREE
# to leave both inputs free, so that shift paths and the scan enable tree are
# timed at the core clock and repaired for hold there.
if {![info exists ::env(FLOW_SCAN_FREE)]} {
    # functional mode: scan enable off
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: clock gates follow their enables
    set_case_analysis 0 [get_ports test_mode]
} else {
    # The enable changes only between shift and capture, both at the 10 ns
    # shift clock, so it has ten core cycles to settle
    set_max_delay 9090 -from [get_ports scan_en]
}

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 8 [get_ports -filter "direction == output" s_axi_*]

# ==============================================================================
# Port budgets, from the mean clock arrival at the registers
# ==============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi  [at_mean_arrival axi_clk]

# Link ports
set link_inputs  [get_ports {rx_data[*] rx_start[*] rx_valid[*]}]
set link_outputs [get_ports {tx_data[*] tx_start[*] tx_valid[*]}]
set_input_delay  {*}$core -max 320 $link_inputs
set_input_delay  {*}$core -min   0 $link_inputs
set_output_delay {*}$core -max 320 $link_outputs
set_output_delay {*}$core -min   0 $link_outputs

# AXI4-Lite slave
set axi_inputs  [get_ports -filter "direction == input"  s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi -max 900 $axi_inputs
set_input_delay  {*}$axi -min   0 $axi_inputs
set_output_delay {*}$axi -max 900 $axi_outputs
set_output_delay {*}$axi -min   0 $axi_outputs

# Resets, cell-time sync and test ports
set core_inputs  [get_ports {rst_n cell_sync_in scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {cell_sync_out scan_out[*]}]
set_input_delay  {*}$core -max 320 $core_inputs
set_input_delay  {*}$core -min   0 $core_inputs
set_output_delay {*}$core -max 320 $core_outputs
set_output_delay {*}$core -min   0 $core_outputs

set_input_delay  {*}$axi  -max 320 [get_ports axi_rst_n]
set_input_delay  {*}$axi  -min   0 [get_ports axi_rst_n]
