# ----------------------------------------------------------------------------
# north_ports.tcl  Port nets across the macro row on the upper layers
# ----------------------------------------------------------------------------
# The SRAM row stands flush with the north core edge, so a port pin above it
# has its first cell south of the row or in the gap, 80 to 90 um away, and its
# port net is one long wire between the outside driver and that cell. The
# Liberty views put the wire's whole capacitance on the driver, where flat
# timing sees part of it shielded by the wire's resistance, and the two part
# further the more resistance and capacitance the wire has.
# Each such net is routed on M6 and M7, the signal layers of least resistance,
# with three times their spacing, which takes off most of the coupling to its
# neighbours. Sourced by the route and ECO stages, which load the procedure
# keep_net_layers from NET_LAYERS_TCL.

# north_port_nets: nets of the pins on the north die edge that lie over the
# macro row, that is over an SRAM or over a channel between two SRAMs
proc north_port_nets {} {
  set block   [ord::get_db_block]
  set die_top [[$block getDieArea] yMax]
  set channel [expr {5 * [$block getDbUnitsPerMicron]}]

  set spans {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend spans [list [$box xMin] [$box xMax]]
    }
  }
  set row {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span from to
    if {[llength $row] && $from - [lindex $row end 1] <= $channel} {
      lset row end 1 [expr {max([lindex $row end 1], $to)}]
    } else {
      lappend row $span
    }
  }

  set names {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMax] != $die_top} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach span $row {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          lappend names [[$bterm getNet] getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}

# route_north_ports: gives those nets their rule and layers; fails if the
# macro row has no port above it, since the pins and macros are then not
# where this stage expects them
proc route_north_ports {} {
  set block [ord::get_db_block]
  set names [north_port_nets]
  if {[llength $names] == 0} {
    error "north_ports: no port pin on the north edge lies over the macro row"
  }
  if {[$block findNonDefaultRule north_port] eq "NULL"} {
    create_ndr -name north_port -spacing {M6:M7 *3}
  }
  foreach name $names {
    assign_ndr -ndr north_port -net $name
  }
  keep_net_layers $names M6-M7
  puts "north_ports: [llength $names] port nets over the macro row on M6-M7: [join $names { }]"
}
