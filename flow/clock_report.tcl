# ----------------------------------------------------------------------------
# clock_report.tcl  Latency and skew of both clock trees
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Sinks and their latency
# ----------------------------------------------------------------------------
# Latency is the midpoint of the early and late arrival of the rising edge,
# derates included. Registers are flops only. Clock gates are parts of the
# tree, and the SRAM clock pins are listed on their own.
proc clock_latency {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc clock_sinks {clock} {
  set registers {}
  set macros    {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend macros $pin
      continue
    }
    set gate 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [get_property [sta::db_to_sta_pin $iterm] is_clock]} {
        set gate 1
      }
    }
    if {!$gate} {
      lappend registers $pin
    }
  }
  list $registers $macros
}

proc mean_latency {clock corner} {
  set sum   0.0
  set count 0
  foreach pin [lindex [clock_sinks $clock] 0] {
    set latency [clock_latency $pin $clock $corner]
    if {$latency ne ""} {
      set sum [expr {$sum + $latency}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# ----------------------------------------------------------------------------
# Registers on port paths
# ----------------------------------------------------------------------------
# Registers that capture from an input or launch to an output, by clock
proc port_registers {} {
  set found {}
  set inputs [get_ports -filter "direction == input" {rx_* s_axi_* cell_sync_in rst_n axi_rst_n}]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[sta::sta_to_db_pin [$path pin]] getInst]
    if {$inst ne "NULL"} {
      dict set found [$inst getName] 1
    }
  }
  set outputs [get_ports -filter "direction == output" {tx_* s_axi_* cell_sync_out}]
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set inst [[sta::sta_to_db_pin [$path startpoint]] getInst]
    if {$inst ne "NULL"} {
      dict set found [$inst getName] 1
    }
  }
  dict keys $found
}

# ----------------------------------------------------------------------------
# Flops behind a clock gate
# ----------------------------------------------------------------------------
# Clock pins that the gate's output reaches through the tree's buffers
proc gate_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
proc report_clock_trees {file} {
  set report [open $file w]
  set ports  [port_registers]
  foreach corner [lmap scene [sta::scenes] {$scene name}] {
    foreach clock {clk axi_clk} {
      lassign [clock_sinks $clock] registers macros
      set latencies {}
      foreach pin $registers {
        set latency [clock_latency $pin $clock $corner]
        if {$latency ne ""} {
          dict set latencies [[[sta::sta_to_db_pin $pin] getInst] getName] $latency
        }
      }
      set values [dict values $latencies]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low  [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]

      puts $report "$clock at $corner"
      puts $report [format "  %-32s %8d" "registers" [llength $values]]
      puts $report [format "  %-32s %8.1f ps" "insertion delay, mean" $mean]
      puts $report [format "  %-32s %8.1f ps" "insertion delay, least" $low]
      puts $report [format "  %-32s %8.1f ps" "insertion delay, most" $high]
      puts $report [format "  %-32s %8.1f ps" "spread at registers" [expr {$high - $low}]]

      # Port registers against the mean
      set worst_port ""
      set worst_offset 0.0
      set port_count 0
      foreach name $ports {
        if {![dict exists $latencies $name]} {
          continue
        }
        incr port_count
        set offset [expr {[dict get $latencies $name] - $mean}]
        if {abs($offset) >= abs($worst_offset)} {
          set worst_offset $offset
          set worst_port $name
        }
      }
      puts $report [format "  %-32s %8d" "port registers" $port_count]
      puts $report [format "  %-32s %8.1f ps  %s" "port register, farthest" $worst_offset $worst_port]

      # SRAM clock pins against the mean
      foreach pin $macros {
        set latency [clock_latency $pin $clock $corner]
        if {$latency ne ""} {
          puts $report [format "  %-32s %8.1f ps  %+6.1f  %s" "SRAM clock pin" $latency \
            [expr {$latency - $mean}] [get_full_name $pin]]
        }
      }
      puts $report ""
    }
  }

  # Clock gates: kind, spread of the flops behind each, and the enable's
  # setup at the gate's own clock arrival at the slow corner
  set block   [ord::get_db_block]
  set dbu     [$block getDbUnitsPerMicron]
  set written 0
  set copies  0
  set spread  0.0
  set widest  ""
  set enables {}
  set buffers 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match clkbuf_* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr buffers
    }
    if {![string match ICG* $master]} {
      continue
    }
    if {[string match *_split* [$inst getName]]} {
      incr copies
    } elseif {[string match *.u_cell [$inst getName]]} {
      incr written
    }
    lappend enables [sta::db_to_sta_pin [$inst findITerm ENA]]
    set xs {}
    set ys {}
    foreach sink [gate_sinks [[$inst findITerm GCLK] getNet]] {
      lassign [[$sink getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs]} {
      set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                     + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
      if {$span > $spread} {
        set spread $span
        set widest [$inst getName]
      }
    }
  }
  set gating ""
  foreach path [find_timing_paths -to $enables -path_delay max -corner slow -group_path_count 1 -endpoint_path_count 1] {
    set gating [format "%.1f ps  %s" [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }
  puts $report "clock gates"
  puts $report [format "  %-32s %8d" "in the RTL" $written]
  puts $report [format "  %-32s %8d" "added by synthesis" [expr {[llength $enables] - $written - $copies}]]
  puts $report [format "  %-32s %8d" "copies where a bank spreads" $copies]
  puts $report [format "  %-32s %8.1f um  %s" "widest spread of flops" $spread $widest]
  puts $report [format "  %-32s %s" "enable setup slack, slow" $gating]
  puts $report [format "  %-32s %8d" "clock tree buffers" $buffers]
  puts $report ""

  # Skew between registers joined by a path, CRPR and uncertainty included
  with_output_to_variable text {
    report_clock_skew -setup -digits 1
    report_clock_skew -hold -digits 1
  }
  puts $report $text
  close $report
}
