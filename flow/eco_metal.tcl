# ------------------------------------------------------------------------------
# eco_metal.tcl  Spare cells wired to the patch, in metal only
# ------------------------------------------------------------------------------

set scratch $::env(ECO_SCRATCH)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_START)

set block [ord::get_db_block]
set_thread_count $::env(THREADS)

# ==============================================================================
# Patch table
# ==============================================================================

# Every reference is resolved on the unchanged layout first, since the rows
# move pins between nets
set rows {}
set table [open $::env(ECO_PATCH)]
foreach line [split [read $table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] instance pin connection
  lappend rows [list $instance $pin $connection]
}
close $table

proc find_iterm {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $instance has no pin $pin"
  }
  return $iterm
}

set resolved {}
foreach row $rows {
  lassign $row instance pin connection
  regexp {^(\w+):(.*)$} $connection -> kind name
  switch -- $kind {
    new {
      set net $name
    }
    out - was {
      lassign [split $name /] other other_pin
      set net [[find_iterm $other $other_pin] getNet]
      if {$net eq "NULL"} {
        error "eco: $name has no net"
      }
      set net [$net getName]
    }
    tie {
      regexp {^spare_(\d+)_} $instance -> cluster
      set net spare_${cluster}_$name
    }
    default {
      error "eco: cannot read connection $connection"
    }
  }
  lappend resolved [list $instance $pin $net]
}

# ==============================================================================
# Connections
# ==============================================================================

set changed {}
foreach row $resolved {
  lassign $row instance pin name
  set iterm [find_iterm $instance $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set changed [$old getName] 1
    $iterm disconnect
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $iterm connect $net
  dict set changed $name 1
}
# The tie nets of every cluster that the patch uses are routed again with the
# patch, so that the router can clear its wires where they meet
foreach row $resolved {
  if {[regexp {^spare_(\d+)_} [lindex $row 0] -> cluster]} {
    foreach level {low high} {
      if {[$block findNet spare_${cluster}_$level] ne "NULL"} {
        dict set changed spare_${cluster}_$level 1
      }
    }
  }
}
puts "eco: [llength $resolved] connections, [dict size $changed] nets changed"

# ==============================================================================
# Held wiring
# ==============================================================================

# The router moves wires of other nets where it finds room. Every net outside
# the patch becomes special, its shapes kept as special wires, so that only
# the changed nets are routed and every other wire stays as it is.
set held {}
set shape [odb::dbShape]
set walk  [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    $walk begin $wire
    while {[$walk next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  dict set held [$net getName] 1
}
puts "eco: [dict size $held] nets held"

# ==============================================================================
# Routing of the changed nets
# ==============================================================================

set_routing_layers -signal $::env(ECO_LAYERS)
lassign [split $::env(ECO_LAYERS) -] bottom top
set micron [$block getDbUnitsPerMicron]

proc route_changed {} {
  foreach name [dict keys $::changed] {
    set net [$::block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -verbose
  detailed_route -output_drc $::env(ECO_DRC) -bottom_routing_layer $::bottom -top_routing_layer $::top -verbose 1
}

# Violations that the held wiring leaves, in um
proc violations {} {
  set boxes {}
  set report [open $::env(ECO_DRC)]
  foreach line [split [read $report] \n] {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $report
  return $boxes
}

# Where the router leaves violations against held wiring, the signal nets
# of the cells within 0.5 um are freed and routed again with the patch, at
# most three times. Clock nets stay held.
for {set round 1} {$round <= 4} {incr round} {
  route_changed
  set boxes [violations]
  puts "eco: route $round leaves [llength $boxes] violations"
  if {[llength $boxes] == 0 || $round == 4} {
    break
  }
  set freed 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign [lmap value $area {expr {round($value * $micron)}}] x1 y1 x2 y2
      set margin [expr {$micron / 2}]
      if {[$box xMax] < $x1 - $margin || [$box xMin] > $x2 + $margin ||
          [$box yMax] < $y1 - $margin || [$box yMin] > $y2 + $margin} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![dict exists $held [$net getName]] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach special [$net getSWires] {
          odb::dbSWire_destroy $special
        }
        $net clearSpecial
        dict unset held [$net getName]
        dict set changed [$net getName] 1
        incr freed
      }
    }
  }
  puts "eco: $freed held nets freed"
  if {$freed == 0} {
    break
  }
}

set list [open $::env(ECO_CHANGED) w]
foreach name [dict keys $changed] {
  puts $list $name
}
close $list

write_def $scratch
