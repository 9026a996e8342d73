# ----------------------------------------------------------------------------
# place.tcl  Global and detailed placement, spares and scan stitching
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

set_thread_count $::env(THREADS)
set_routing_layers -signal M2-M7
source flow/dont_use.tcl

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
# Cells kept off the macro row
# ----------------------------------------------------------------------------
# The placer takes macros and blockages only as density, so about 340 cells
# tied to SRAM pins stayed over the macros and in the pin channels, and
# legalisation moved them up to 94 um. It holds the cells of a group hard to
# the bounding box of their region, and to nothing else. The free rows are
# therefore cut into boxes, each cell joins the box nearest to it, and a
# second pass places every cell inside its box.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Lower edge of the macro row and the spans it takes
set row_bottom [$core yMax]
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set row_bottom [expr {min($row_bottom, [$box yMin])}]
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] > $row_bottom} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}

# Stretches of the macro row without macros or blockages
set stretches {}
set x [$core xMin]
foreach span [lsort -integer -index 0 $taken] {
  lassign $span from to
  if {$from > $x} {
    lappend stretches [list $x $from]
  }
  set x [expr {max($x, $to)}]
}
if {$x < [$core xMax]} {
  lappend stretches [list $x [$core xMax]]
}

# Boxes over the rows
# Rows that start below the macro row go to the first box, the others to the
# stretch that holds them. Every row must lie in a box: with rows left out
# (25 um2 of slivers under the channels) the placer's routing estimate rose
# to 56 times its target, and clk slack fell to -107 ps.
set box_rows {}
foreach row [$block getRows] {
  set box    [$row getBBox]
  set holder ""
  if {[$box yMin] < $row_bottom} {
    set holder 0
  }
  set index 0
  foreach stretch $stretches {
    incr index
    lassign $stretch from to
    if {$holder eq "" && [$box xMin] >= $from && [$box xMax] <= $to} {
      set holder $index
    }
  }
  if {$holder eq ""} {
    error "place: row [$row getName] lies in no free box"
  }
  dict lappend box_rows $holder [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set free_boxes {}
set groups     {}
dict for {index rows_in_box} $box_rows {
  set box [list [tcl::mathfunc::min {*}[lmap bounds $rows_in_box {lindex $bounds 0}]] \
                [tcl::mathfunc::min {*}[lmap bounds $rows_in_box {lindex $bounds 1}]] \
                [tcl::mathfunc::max {*}[lmap bounds $rows_in_box {lindex $bounds 2}]] \
                [tcl::mathfunc::max {*}[lmap bounds $rows_in_box {lindex $bounds 3}]]]
  set region [odb::dbRegion_create $block free_box_$index]
  odb::dbBox_create $region {*}$box
  lappend free_boxes $box
  lappend groups [odb::dbGroup_create $region free_box_$index]
}

# Cells to the nearest box
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach free_box $free_boxes group $groups {
    lassign $free_box llx lly urx ury
    set distance [expr {max(0, $llx - $x, $x - $urx) + max(0, $lly - $y, $y - $ury)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set chosen  $group
    }
  }
  $chosen addInst $inst
}
foreach box $free_boxes group $groups {
  puts [format "place: %5d cells held to %s um" [llength [$group getInsts]] \
    [lmap value $box {format %.3f [expr {$value / double($dbu)}]}]]
}

# Second pass
# It must add no buffers, since they would join no group and the groups
# leave them no free row.
global_placement -incremental -timing_driven -routability_driven -density 0.70 -keep_resize_below_overflow 0

foreach group $groups {
  set region [$group getRegion]
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Placed and fixed ahead of the stitch, which leaves the spare flops off the
# chains, and ahead of legalization, which then moves the cells under them
source flow/spares.tcl

# ----------------------------------------------------------------------------
# Scan chains by location
# ----------------------------------------------------------------------------
source flow/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Clock gates by their banks
# ----------------------------------------------------------------------------
# The reduced outline keeps the copies that the base layout made
if {!$::env(FROZEN_LOGIC)} {
  source flow/gate_split.tcl
}

# ----------------------------------------------------------------------------
# Global places
# ----------------------------------------------------------------------------
# Kept for the report, with the cells that are over no row, once the spare
# cells and the copies of clock gates stand at their places. Spare cells are
# left out, since spares.tcl places them.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_base   [tcl::mathfunc::min {*}[dict keys $rows]]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set global_places {}
set off_rows 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {$row_base + ($y - $row_base) / $row_height * $row_height}]
  set on_row 0
  if {[dict exists $rows $row]} {
    foreach piece [dict get $rows $row] {
      lassign $piece from to
      if {$x >= $from && $x < $to} {
        set on_row 1
      }
    }
  }
  if {!$on_row} {
    incr off_rows
  }
  dict set global_places [$inst getName] [$inst getLocation]
}

# Largest and mean move in microns from the places kept, over the cells
# that still exist
proc place_moves {places} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set moves {}
  dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    lassign $place x y
    lassign [$inst getLocation] legal_x legal_y
    lappend moves [expr {abs($legal_x - $x) + abs($legal_y - $y)}]
  }
  list [expr {[tcl::mathfunc::max {*}$moves] / double($dbu)}] \
       [expr {[tcl::mathop::+ {*}$moves] / double($dbu) / [llength $moves]}]
}

# ----------------------------------------------------------------------------
# Legalisation and repair
# ----------------------------------------------------------------------------
# Repair follows legalisation, so that it sees the nets at their final
# length. The margins keep slews well below the kit's 320 ps limit, which is
# a third of the clock period.
detailed_placement
set legal_moves [place_moves $global_places]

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

# Moves from the global places
# Repair moves tie cells to the pins that they hold and improve_placement
# swaps cells, so the final moves are longer than those of legalisation.
puts $report [format "%-24s %10d cells" "off rows after global" $off_rows]
puts $report [format "%-24s %10.1f um" "legalisation move, max" [lindex $legal_moves 0]]
puts $report [format "%-24s %10.2f um" "legalisation move, mean" [lindex $legal_moves 1]]
lassign [place_moves $global_places] largest mean
puts $report [format "%-24s %10.1f um" "final move, max" $largest]
puts $report [format "%-24s %10.2f um" "final move, mean" $mean]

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
