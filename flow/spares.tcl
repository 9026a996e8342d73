# ------------------------------------------------------------------------------
# spares.tcl  Spare cell clusters for metal-only changes
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ==============================================================================
# Cluster contents
# ==============================================================================

# The link selector, credit tracker and matcher are mostly round-robin picks
# and count compares, which NAND, NOR, AOI and OAI gates patch, and the
# register block's read path is a multiplexer. The kit has no 2:1 mux cell,
# so AO22 serves as one, with its select taken through the spare inverter.
# Each cluster is two rows of 39 sites. NAND and OAI inputs are tied high and
# all others low, so that every cluster holds both constants.
set spare_cells {
  flop      SDFHx1_ASAP7_75t_R    0  low
  tie_low   TIELOx1_ASAP7_75t_R   0  -
  tie_high  TIEHIx1_ASAP7_75t_R   0  -
  inv       INVx1_ASAP7_75t_R     0  low
  buf       BUFx2_ASAP7_75t_R     0  low
  nand_0    NAND2xp5_ASAP7_75t_R  1  high
  nand_1    NAND2xp5_ASAP7_75t_R  1  high
  nor_0     NOR2xp67_ASAP7_75t_R  1  low
  nor_1     NOR2xp67_ASAP7_75t_R  1  low
  aoi       AOI21xp5_ASAP7_75t_R  1  low
  oai       OAI21xp5_ASAP7_75t_R  1  high
  mux       AO22x1_ASAP7_75t_R    1  low
}
set spare_share 0.01

foreach {role master_name row tie} $spare_cells {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  dict set spare_master $role $master
}

# ==============================================================================
# Rows and sites
# ==============================================================================

set first_row   [lindex [$block getRows] 0]
set site_width  [[$first_row getSite] getWidth]
set row_height  [[$first_row getSite] getHeight]
set site_origin [lindex [$first_row getOrigin] 0]
set core        [$block getCoreArea]
set row_base    [$core yMin]

# Row pieces by row index, in sites
set row_pieces {}
set row_area   0.0
foreach row [$block getRows] {
  set box   [$row getBBox]
  set index [expr {([$box yMin] - $row_base) / $row_height}]
  set from  [expr {([$box xMin] - $site_origin) / $site_width}]
  set to    [expr {([$box xMax] - $site_origin) / $site_width}]
  dict lappend row_pieces $index [list $from $to [$row getOrient]]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}

# Cluster width: the longer of its two rows
set row_widths {0 0}
foreach {role master_name row tie} $spare_cells {
  lset row_widths $row [expr {[lindex $row_widths $row] + [[dict get $spare_master $role] getWidth] / $site_width}]
}
set cluster_sites [tcl::mathfunc::max {*}$row_widths]

# ==============================================================================
# Clusters
# ==============================================================================

# The base outline makes them on a regular grid over the rows. The reduced
# outline keeps those of the base netlist and takes each one to the place of
# its base cluster, moved as place_start moves every other cell.
set spare_clusters {}
if {!$::env(FROZEN_LOGIC)} {
  set cells 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ![$inst isFixed]} {
      incr cells
    }
  }
  # One percent of the cells, tie cells aside
  set logic_cells [expr {[llength $spare_cells] / 4 - 2}]
  set target      [expr {max(1, round($spare_share * $cells / $logic_cells))}]
  set pitch       [expr {sqrt($row_area / $target)}]
  set columns     [expr {int([$core dx] / $pitch)}]
  set lines       [expr {int([$core dy] / $pitch)}]
  set x_offset    [expr {[$core xMin] + ([$core dx] - ($columns - 1) * $pitch) / 2.0}]
  set y_offset    [expr {[$core yMin] + ([$core dy] - ($lines - 1) * $pitch) / 2.0}]
  puts [format "spares: %d cells, target %d clusters, grid pitch %.2f um" \
    $cells $target [expr {$pitch / $dbu}]]

  # Grid points over a row piece only
  set number 0
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set x     [expr {round($x_offset + $column * $pitch)}]
      set y     [expr {round($y_offset + $line * $pitch)}]
      set index [expr {($y - $row_base) / $row_height}]
      set site  [expr {($x - $site_origin) / $site_width}]
      set on_row 0
      if {[dict exists $row_pieces $index]} {
        foreach piece [dict get $row_pieces $index] {
          lassign $piece from to
          if {$site >= $from && $site < $to} {
            set on_row 1
          }
        }
      }
      if {$on_row} {
        dict set spare_clusters $number [list $x $y]
        incr number
      }
    }
  }

  # Cells and tie nets
  set low_ground [$block findNet VSS]
  set high_power [$block findNet VDD]
  set clock_net  [[$block findBTerm clk] getNet]
  dict for {number point} $spare_clusters {
    set low  [odb::dbNet_create $block spare_${number}_low]
    set high [odb::dbNet_create $block spare_${number}_high]
    foreach {role master_name row tie} $spare_cells {
      set inst [odb::dbInst_create $block [dict get $spare_master $role] spare_${number}_$role]
      foreach iterm [$inst getITerms] {
        switch -- [$iterm getSigType] {
          POWER  { $iterm connect $high_power }
          GROUND { $iterm connect $low_ground }
        }
      }
      switch -- $role {
        tie_low  { [$inst findITerm L] connect $low }
        tie_high { [$inst findITerm H] connect $high }
        flop {
          [$inst findITerm CLK] connect $clock_net
          foreach pin {D SE SI} {
            [$inst findITerm $pin] connect $low
          }
        }
        default {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect [expr {$tie eq "high" ? $high : $low}]
            }
          }
        }
      }
    }
  }
} else {
  # Clusters of the netlist
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> number role]} {
      if {![dict exists $spare_master $role] || [$inst getMaster] ne [dict get $spare_master $role]} {
        error "spares: [$inst getName] ([[$inst getMaster] getName]) is no spare cell of a cluster"
      }
      dict lappend members $number $role
    }
  }
  if {![info exists members]} {
    error "spares: the netlist holds no spare cells"
  }
  dict for {number roles} $members {
    if {[llength $roles] != [dict size $spare_master]} {
      error "spares: cluster $number has [llength $roles] cells, not [dict size $spare_master]"
    }
  }

  # Base places of the flops, which start each cluster
  set source [open $::env(PLACE_START)]
  while {[gets $source line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      set base_height [expr {$y1 - $y0}]
    } elseif {[regexp {^\s*- spare_(\d+)_flop \S+ .*\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)} $line -> number x y]} {
      dict set base_places $number [list $x $y]
    }
  }
  close $source
  if {![info exists base_height] || ![info exists base_places] ||
      [lsort -integer [dict keys $base_places]] ne [lsort -integer [dict keys $members]]} {
    error "spares: $::env(PLACE_START) does not place the flop of every cluster"
  }

  set shift      [expr {[[$block getDieArea] dy] - $base_height}]
  set row_bottom [$core yMax]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    }
  }
  set base_row_bottom [expr {$row_bottom - $shift}]
  set squeeze [expr {double($row_bottom - $row_base) / ($base_row_bottom - $row_base)}]
  dict for {number place} $base_places {
    lassign $place x y
    if {$y >= $base_row_bottom} {
      set y [expr {$y + $shift}]
    } else {
      set y [expr {round($row_base + ($y - $row_base) * $squeeze)}]
    }
    dict set spare_clusters $number [list [expr {$x + $cluster_sites * $site_width / 2}] [expr {$y + $row_height}]]
  }
  puts [format "spares: %d clusters of the netlist, rows below the macro row scaled by %.4f" \
    [dict size $spare_clusters] $squeeze]
}

# ==============================================================================
# Occupation of the rows after global placement
# ==============================================================================

# Each row keeps the site spans of the cells over it: those that legalization
# may move, and the fixed ones that a cluster must not overlap
set movable {}
set fixed   {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set box   [$inst getBBox]
  set first [expr {int(floor(double([$box yMin] - $row_base) / $row_height))}]
  set last  [expr {int(ceil(double([$box yMax] - $row_base) / $row_height)) - 1}]
  set from  [expr {double([$box xMin] - $site_origin) / $site_width}]
  set to    [expr {double([$box xMax] - $site_origin) / $site_width}]
  for {set index $first} {$index <= $last} {incr index} {
    if {[$inst isFixed]} {
      dict lappend fixed $index [list [expr {int(floor($from))}] [expr {int(ceil($to))}]]
    } else {
      dict lappend movable $index [list $from $to]
    }
  }
}

# ==============================================================================
# Places
# ==============================================================================

# Each cluster takes the two rows and the sites near its grid point that hold
# the least cell width after global placement, so that legalization moves few
# cells. A micron away from the point costs as much as four sites of cells.
set window_rows  20
set window_sites 150
set distance_weight 4.0
set blocked 1e9

proc spare_site_costs {index low high} {
  upvar row_pieces row_pieces movable movable fixed fixed blocked blocked
  set costs [lrepeat [expr {$high - $low}] $blocked]
  if {[dict exists $row_pieces $index]} {
    foreach piece [dict get $row_pieces $index] {
      lassign $piece from to
      for {set site [expr {max($from, $low)}]} {$site < min($to, $high)} {incr site} {
        lset costs [expr {$site - $low}] 0.0
      }
    }
  }
  if {[dict exists $movable $index]} {
    foreach span [dict get $movable $index] {
      lassign $span from to
      for {set site [expr {max(int(floor($from)), $low)}]} {$site < min(int(ceil($to)), $high)} {incr site} {
        set part [expr {min($to, $site + 1) - max($from, $site)}]
        lset costs [expr {$site - $low}] [expr {[lindex $costs [expr {$site - $low}]] + $part}]
      }
    }
  }
  if {[dict exists $fixed $index]} {
    foreach span [dict get $fixed $index] {
      lassign $span from to
      for {set site [expr {max($from, $low)}]} {$site < min($to, $high)} {incr site} {
        lset costs [expr {$site - $low}] $blocked
      }
    }
  }
  set sums {0.0}
  set total 0.0
  foreach cost $costs {
    set total [expr {$total + $cost}]
    lappend sums $total
  }
  return $sums
}

set site_um [expr {double($site_width) / $dbu}]
set row_um  [expr {double($row_height) / $dbu}]
set placed  0
set covered 0.0
dict for {number point} $spare_clusters {
  lassign $point x y
  set center_row  [expr {int(floor(double($y - $row_base) / $row_height)) - 1}]
  set center_site [expr {int(round(double($x - $site_origin) / $site_width)) - $cluster_sites / 2}]
  set low  [expr {$center_site - $window_sites}]
  set high [expr {$center_site + $window_sites + $cluster_sites}]
  set sums {}
  for {set index [expr {$center_row - $window_rows}]} {$index <= $center_row + $window_rows + 1} {incr index} {
    dict set sums $index [spare_site_costs $index $low $high]
  }

  set best ""
  for {set index [expr {$center_row - $window_rows}]} {$index <= $center_row + $window_rows} {incr index} {
    set lower [dict get $sums $index]
    set upper [dict get $sums [expr {$index + 1}]]
    for {set site $low} {$site + $cluster_sites <= $high} {incr site} {
      set start [expr {$site - $low}]
      set end   [expr {$start + $cluster_sites}]
      set width [expr {[lindex $lower $end] - [lindex $lower $start] + [lindex $upper $end] - [lindex $upper $start]}]
      if {$width >= $blocked} {
        continue
      }
      set cost [expr {$width + $distance_weight * (abs($site - $center_site) * $site_um + abs($index - $center_row) * $row_um)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $site $width]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free sites for cluster $number near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
  }
  lassign $best cost index site width
  set covered [expr {$covered + $width}]

  # Cells side by side in each row, ties beside the flop
  set next [list $site $site]
  foreach {role master_name row tie} $spare_cells {
    set inst   [$block findInst spare_${number}_$role]
    set master [$inst getMaster]
    set row_index [expr {$index + $row}]
    foreach piece [dict get $row_pieces $row_index] {
      lassign $piece from to orient
      if {[lindex $next $row] >= $from && [lindex $next $row] < $to} {
        break
      }
    }
    $inst setOrient $orient
    $inst setLocation [expr {$site_origin + [lindex $next $row] * $site_width}] \
                      [expr {$row_base + $row_index * $row_height}]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch [expr {$role ne "flop"}]
    lset next $row [expr {[lindex $next $row] + [$master getWidth] / $site_width}]
  }
  foreach row_index [list $index [expr {$index + 1}]] {
    dict lappend fixed $row_index [list $site [expr {$site + $cluster_sites}]]
  }
  incr placed
}

# Tie nets kept from repair
foreach net [$block getNets] {
  if {[regexp {^spare_\d+_(low|high)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

puts [format "spares: %d clusters of %d cells placed and fixed, %.1f sites of cells under them on average" \
  $placed [dict size $spare_master] [expr {$covered / max(1, $placed)}]]
