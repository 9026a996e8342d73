# ----------------------------------------------------------------------------
# route.tcl  Global route, repair, antennas, detailed route and fill
# ----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $build/5_cts.odb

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

set_thread_count $::env(THREADS)
source flow/dont_use.tcl
unset_dont_use {HB*xp67_ASAP7*}

source flow/stage_report.tcl
source flow/clock_report.tcl
source flow/north_ports.tcl
source $::env(NET_LAYERS_TCL)

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Signals on M2 to M7, clock trunks on M5 to M7. M1 holds the cell pins and
# M8 and M9 the supply straps. Port nets that cross the macro row from the
# north edge keep to M6 and M7 (flow/north_ports.tcl). A route with overflow
# stops the stage.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.20
route_north_ports
global_route -congestion_report_file $build/6_global_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage $build/6_global.rpt

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Hold keeps 10 ps in hand, since a block's hold reads some 5 ps worse in
# flat timing at the chip than alone
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_global_congestion.rpt
estimate_parasitics -global_routing

# The hold cells are the kit's delay cells, which drive weakly, so the
# design rules are repaired again on their updated routes, with a fifth of
# each slew limit in hand for what detailed routing adds
global_route -start_incremental
repair_design -slew_margin 20
detailed_placement
global_route -end_incremental -congestion_report_file $build/6_global_congestion.rpt
estimate_parasitics -global_routing
report_stage $build/6_global_repaired.rpt

# Detailed routing only once setup is within 3% of the core period
set setup_wns [lindex [stage_slack max slow] 0]
if {$setup_wns < -27.0} {
  error "route: setup misses by [format %.1f [expr {-$setup_wns}]] ps on global routes, too far to route in detail"
}

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antennas [check_antennas]
puts "route: $antennas nets break an antenna rule on global routes"
if {$antennas > 0} {
  repair_antennas
  check_antennas
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The router gives up once the count stops falling, which the markers on
# the grid bring about early. One more call goes on from the wires it left.
detailed_route -output_drc $build/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
if {[lindex [router_violations $build/6_route_drc.rpt] 0] > 0} {
  puts "route: [lindex [router_violations $build/6_route_drc.rpt] 0] signal violations left, routing again"
  detailed_route -output_drc $build/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
lassign [router_violations $build/6_route_drc.rpt] signal grid

# Pin-access knots that both calls leave. The cells that the markers name get
# a site of room on each side and are legalized again, and the nets of every
# cell that moved are routed anew from global routes.
if {$signal > 0} {
  set knotted {}
  set report [open $build/6_route_drc.rpt]
  foreach {match name} [regexp -all -inline {inst:(\S+)} [read $report]] {
    lappend knotted [string map {\\ {}} $name]
  }
  close $report
  set knotted [lsort -unique $knotted]
  puts "route: cells at the markers: $knotted"

  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set before([$inst getName]) [$inst getLocation]
  }
  global_route -start_incremental
  set_placement_padding -instances [get_cells $knotted] -left 1 -right 1
  detailed_placement
  set_placement_padding -instances [get_cells $knotted] -left 0 -right 0
  set moved -[llength $knotted]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getLocation] eq $before($name) && [lsearch -exact $knotted $name] < 0} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -congestion_report_file $build/6_global_congestion.rpt
  puts "route: [llength $knotted] knotted cells and $moved others moved, their nets routed again"
  detailed_route -output_drc $build/6_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
  lassign [router_violations $build/6_route_drc.rpt] signal grid
}
puts "route: $signal violations on signal wires and $grid on the supply grid alone are left"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Filler cells only, of every threshold voltage, since the rows keep the
# implant of the cells beside the gaps. Decap cells put in after routing can
# meet wires at the cell edge.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $build/6_route.odb
write_def $build/6_route.def

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
# Timed on the global routes: extraction, in the final stage, refuses a
# layout with shorts
estimate_parasitics -global_routing
report_stage $build/6_route.rpt
report_clock_trees $build/6_route_clocks.rpt
