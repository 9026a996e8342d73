# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed database
# ----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $build/6_route.odb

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
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_thread_count $::env(THREADS)
source flow/dont_use.tcl
unset_dont_use {HB*xp67_ASAP7*}

source flow/stage_report.tcl
source flow/north_ports.tcl
source $::env(NET_LAYERS_TCL)

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
# The routed wires replace the global-route estimate that the route stage
# repaired on. Each corner reads the extracted file on its own.
proc extract_corners {file} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $file
  read_spef -corner slow $file
  read_spef -corner fast $file
}

extract_corners $build/6_eco_before.spef
report_stage $build/6_eco_before.rpt

# Input ports keep 7 ps more hold in hand than other paths. Their budgets
# count from the register nearest the mean clock arrival, and sign-off, on its
# own extraction, can pick another register whose arrival at the fast corner
# lies several ps away: it read one link input 6.3 ps worse than this stage.
# The tighter budget holds in this stage alone.
set port_hold_room 7
set_input_delay {*}[at_mean_arrival clk] -min -$port_hold_room \
  [get_ports {rx_data[*] rx_start[*] rx_valid[*] rst_n cell_sync_in scan_en test_mode scan_in[*]}]
set_input_delay {*}[at_mean_arrival axi_clk] -min -$port_hold_room \
  [get_ports -filter "direction == input" {s_axi_* axi_rst_n}]

# Hold is kept 5 ps clear of zero, since sign-off read hold up to 2 ps
# lower than this stage on the same wires
set hold_margin 5.0
set misses 0
foreach check {{max slow} {min slow} {max fast} {min fast}} {
  lassign [stage_slack {*}$check] wns tns failing
  puts "eco: [join $check /] WNS [format %.1f $wns] ps, $failing failing"
  incr misses $failing
  if {[lindex $check 0] eq "min" && $wns < $hold_margin} {
    incr misses
  }
}

# Slews are kept 10% clear of their limit, since sign-off read a hold
# buffer's output 7.5% slower than this stage did
set slew_margin 10
set slew_room [sta::max_slew_check_slack_limit]
puts "eco: worst slew slack [format %.1f [expr {100.0 * $slew_room}]]% of its limit"
if {$slew_room < $slew_margin / 100.0} {
  incr misses
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only new cells move. Every cell in place is locked through legalization,
# and the wires of each net that gains or loses a pin are routed again. Port
# nets across the macro row keep their rule and layers when routed again.
route_north_ports
# net_pins: each signal net's pins, with the master of each instance
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# eco_round: the repairs of a script, then legalization of the new cells and
# routing of the touched nets
proc eco_round {build repairs} {
  set block [ord::get_db_block]
  set before_cells [dict create]
  foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] 1
  }
  set before_pins [net_pins]

  remove_fillers
  uplevel #0 $repairs

  set touched {}
  dict for {name terms} [net_pins] {
    if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne $terms} {
      lappend touched [$block findNet $name]
    }
  }
  puts "eco: [llength $touched] nets to route again"

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  global_route -start_incremental
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $build/6_eco_congestion.rpt

  detailed_route -output_drc $build/6_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
  global_connect
  check_placement -verbose
}

if {$misses > 0} {
  eco_round $build {
    lassign [stage_slack max slow] setup_wns
    lassign [stage_slack max fast] setup_fast
    if {min($setup_wns, $setup_fast) < 0} {
      repair_timing -setup
    }
    repair_timing -hold -hold_margin $hold_margin
    repair_design -slew_margin $slew_margin
  }

  # Second round for slews
  # The nets of new hold buffers carry no extracted parasitics in the first
  # round, so their slews are judged again on the new wires.
  extract_corners $build/6_eco_between.spef
  set slew_room [sta::max_slew_check_slack_limit]
  puts "eco: worst slew slack [format %.1f [expr {100.0 * $slew_room}]]% of its limit after the first round"
  if {$slew_room < $slew_margin / 100.0} {
    eco_round $build {
      repair_design -slew_margin $slew_margin
    }
  }
} else {
  file copy -force $build/6_route_drc.rpt $build/6_eco_drc.rpt
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $build/6_eco.odb
write_def $build/6_eco.def
