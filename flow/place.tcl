# ----------------------------------------------------------------------------
# place.tcl  Global and detailed placement with scan stitching
# ----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $build/3_pdn.odb

define_corners slow fast
foreach lib $::env(LIB_SLOW) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIB_FAST) {
  read_liberty -corner fast $lib
}
read_sdc $::env(SDC_FUNC)
source $platform/setRC.tcl

set_thread_count 4
set_routing_layers -signal M2-M7
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------
# The reduced outline goes on from the places of the base outline, so that
# the chains it takes from there stay short
if {$::env(PLACE_START) eq ""} {
  global_placement -timing_driven -routability_driven -density 0.70
} else {
  source flow/place_start.tcl
  global_placement -incremental -timing_driven -routability_driven -density 0.70
}

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Legalisation and repair
# ----------------------------------------------------------------------------
# Global placement leaves a few hundred cells on the macro row, between the
# SRAMs' pin channels, and legalisation moves them up to 55 um to the nearest
# free rows. Repair therefore follows legalisation, so that it sees the nets
# at their final length. The margins keep slews well below the kit's 320 ps
# limit, which is a third of the clock period.
detailed_placement
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
detailed_placement
improve_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $build/4_place.odb
write_def $build/4_place.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $build/4_place.rpt w]

# Utilization
# Standard cells without taps and fill, over the core less the macros.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts $report [format "%-24s %10.1f um2" "standard cells" $cell_area]
puts $report [format "%-24s %10.1f um2" "macros" $macro_area]
puts $report [format "%-24s %10.1f um2" "core" $core_area]
puts $report [format "%-24s %10.1f %%" "utilization" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

# Wire length
set hpwl 0.0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] > 1} {
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set hpwl [expr {$hpwl + [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  }
}
puts $report [format "%-24s %10.1f um" "HPWL" [expr {$hpwl / $dbu}]]

# Timing at the slow corner
estimate_parasitics -placement
foreach clock {clk axi_clk} {
  set paths [find_timing_paths -path_delay max -path_group $clock -corner slow \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $paths {
    set tns [expr {$tns + [$path slack]}]
  }
  set worst [find_timing_paths -path_delay max -path_group $clock -corner slow]
  set wns [expr {[llength $worst] ? [[lindex $worst 0] slack] : 0.0}]
  puts $report [format "%-24s %10.1f ps  TNS %10.1f ps  failing %d" "$clock WNS" \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $paths]]
}
close $report

report_checks -path_delay max -group_path_count 5 -corner slow -fields {fanout cap slew} \
  -format full_clock_expanded > $build/4_place_paths.rpt

# IR drop estimate
# The kit gives M8 and M9 no resistance, so they take the extraction rules'
# values. Each macro draws the power that the sign-off limits give its master.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set limits [open signoff/sandbar_fe.limits.toml]
set macro_power {}
foreach line [split [read $limits] \n] {
  if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set macro_power $master [expr {$milliwatts * 1e-3}]
  }
}
close $limits
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -corner slow \
      -power [dict get $macro_power [[$inst getMaster] getName]]
  }
}
tee -file $build/4_place_ir.rpt {
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type STRAPS
  }
}

# Congestion estimate
# Routed after the database is saved, so the stage hands on no guides.
tee -file $build/4_place_route.rpt {
  global_route -verbose -allow_congestion -congestion_report_file $build/4_place_congestion.rpt
}

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
set env(PICTURE_STAGE)   4_place
set env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -exit flow/picture.tcl > $build/4_place_picture.log 2>@1
