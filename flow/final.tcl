# ----------------------------------------------------------------------------
# final.tcl  Final database, routed netlist, parasitics and reports
# ----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $build/6_eco.odb

define_corners slow fast
foreach lib $::env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# The kit gives M8 and M9 no resistance, so they take the extraction rules'
# values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_thread_count $::env(THREADS)

source flow/stage_report.tcl
source flow/clock_report.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
# Written ahead of extraction, which drops the router's patches
write_db  $build/7_final.odb
write_def $build/7_final.def

# Routed netlist without fill and taps
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/7_final.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# The kit has one set of extraction rules, so the slow (max RC) and the fast
# (min RC) file hold the same values. Each corner reads its own file.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build/7_final_ss.spef
file copy -force $build/7_final_ss.spef $build/7_final_ff.spef
read_spef -corner slow $build/7_final_ss.spef
read_spef -corner fast $build/7_final_ff.spef

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_stage $build/7_final.rpt
report_clock_trees $build/7_final_clocks.rpt

# Router violations left in the routed database
lassign [router_violations $build/6_eco_drc.rpt] signal grid
set report [open $build/7_final.rpt a]
puts $report [format "%-24s %10d" "router violations" $signal]
puts $report [format "%-24s %10d" "grid violations" $grid]
close $report

# IR drop estimate
# Each macro draws the power that the sign-off limits give its master.
set limits [open signoff/sandbar_fe.limits.toml]
set macro_power {}
foreach line [split [read $limits] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set macro_power $master [expr {$milliwatts * 1e-3}]
  }
}
close $limits
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -corner slow \
      -power [dict get $macro_power [[$inst getMaster] getName]]
  }
}
tee -file $build/7_final_ir.rpt {
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS
  }
}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
set env(PICTURE_STAGE)   7_final
set env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -exit flow/picture.tcl > $build/7_final_picture.log 2>@1
exec openroad -gui -no_init flow/congestion.tcl >> $build/7_final_picture.log 2>@1
