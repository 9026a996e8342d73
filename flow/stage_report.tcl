# ----------------------------------------------------------------------------
# stage_report.tcl  Area, cell mix and slack of a stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Slack of one check at one corner
# ----------------------------------------------------------------------------
# Returns worst slack, total negative slack and failing endpoints in ps
proc stage_slack {delay corner} {
  set failing [find_timing_paths -path_delay $delay -corner $corner \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [$path slack]}]
  }
  set wns ""
  foreach path [find_timing_paths -path_delay $delay -corner $corner] {
    if {$wns eq "" || [$path slack] < $wns} {
      set wns [$path slack]
    }
  }
  if {$wns eq ""} {
    set wns 0.0
  }
  list [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [llength $failing]
}

# ----------------------------------------------------------------------------
# Router violations
# ----------------------------------------------------------------------------
# Returns the markers of the router's report that touch anything but the
# supply nets, and those on the supply grid alone, which the router cannot
# move
proc router_violations {file} {
  set signal 0
  set grid   0
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      if {[regexp {net:(?!VDD\y|VSS\y)} $sources] || ![regexp {net:} $sources]} {
        incr signal
      } else {
        incr grid
      }
    }
  }
  close $report
  list $signal $grid
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc report_stage {file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Utilization
  # Standard cells without taps and fill, over the core less the macros
  set cell_area  0.0
  set macro_area 0.0
  set cells      0
  set slvt       0
  set buffers    0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      set cell_area [expr {$cell_area + $area}]
      incr cells
      set name [$master getName]
      if {[string match *_ASAP7_75t_SL $name]} {
        incr slvt
      }
      if {[string match BUF* $name] || [string match HB* $name]} {
        incr buffers
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

  set report [open $file w]
  puts $report [format "%-24s %10.1f um2" "standard cells" $cell_area]
  puts $report [format "%-24s %10.1f um2" "macros" $macro_area]
  puts $report [format "%-24s %10.1f um2" "core" $core_area]
  puts $report [format "%-24s %10.1f %%" "utilization" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
  puts $report [format "%-24s %10d" "cells" $cells]
  puts $report [format "%-24s %10d" "buffers" $buffers]
  puts $report [format "%-24s %10.1f %%" "SLVT share" [expr {100.0 * $slvt / $cells}]]

  # Slack
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach delay {max min} check {setup hold} {
      lassign [stage_slack $delay $corner] wns tns count
      puts $report [format "%-24s %10.1f ps  TNS %10.1f ps  failing %d" "$check WNS $corner" $wns $tns $count]
    }
  }

  # Limits
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set limit_lines [llength [regexp -all -inline -line {VIOLATED} $text]]
  puts $report [format "%-24s %10d" "limit violations" $limit_lines]
  close $report

  # Worst paths of each corner
  set paths [file rootname $file]_paths.rpt
  set output [open $paths w]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach delay {max min} {
      with_output_to_variable text {
        report_checks -path_delay $delay -corner $corner -group_path_count 5 \
          -fields {fanout cap slew} -format full_clock_expanded
      }
      puts $output $text
    }
  }
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  puts $output $text
  close $output
}
