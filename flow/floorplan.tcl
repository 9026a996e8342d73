# ----------------------------------------------------------------------------
# floorplan.tcl  Outline, macro row, pins and taps
# ----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_SLOW) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design sandbar_fe

# The reduced outline starts from the routed netlist of the base outline,
# whose logic stays as it is. Its buffers, the clock trees included, are
# placed anew with the rest, so they are taken out here.
# The netlist carries no dont_touch, so the spare cells take it again first:
# remove_buffers would strip the spare buffers, whose outputs are open.
if {$::env(FROZEN_LOGIC)} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  set_opt_config -keep_logic 1
  remove_buffers
}

# ----------------------------------------------------------------------------
# Outline and rows
# ----------------------------------------------------------------------------
source flow/outline.tcl
puts "outline $outline: die $die_box, core $core_box"

initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
lassign $core_box core_llx core_lly core_urx core_ury

# ----------------------------------------------------------------------------
# Macros by kind
# ----------------------------------------------------------------------------
# Macros are found by master and ordered by the index in their instance name
# (g_link[3]..., u_link_3_..., and so on), the first number that differs
# between instances of one kind. Names that differ in no number are ordered
# by the words low and high (u_route_table_low for links 0-5).
proc macro_indexes {names} {
  foreach key {numbers words} pattern {{\d+} {[A-Za-z]+}} {
    set parts [lmap name $names {regexp -all -inline $pattern $name}]
    for {set position 0} {$position < 12} {incr position} {
      set values [lmap part $parts {lindex $part $position}]
      if {[llength [lsort -unique $values]] == [llength $names]} {
        if {$key eq "words"} {
          set values [lmap value $values {lsearch -exact {low high} $value}]
        }
        return $values
      }
    }
  }
  return {}
}

set macro_kinds {
  buffer     fakeram_256x128 12
  descriptor fakeram7_256x32  3
  route      fakeram_256x64   2
}

foreach {kind master count} $macro_kinds {
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  if {[llength $names] != $count} {
    error "expected $count $kind macros ($master), found [llength $names]"
  }
  set indexes [macro_indexes $names]
  set expected {}
  for {set index 0} {$index < $count} {incr index} {
    lappend expected $index
  }
  if {[lsort -integer $indexes] ne $expected} {
    error "cannot order the $kind macros by their names: $names"
  }
  foreach name $names index $indexes {
    set macro($kind,$index) [$block findInst $name]
  }
}

# ----------------------------------------------------------------------------
# Macro row along the north core edge
# ----------------------------------------------------------------------------
# West to east. Cell buffers of links 2k and 2k+1 face each other across one
# pin channel, the descriptor SRAMs of links 0-3 and 8-11 stand between
# buffers 1 and 2 and between 9 and 10, and the route tables are stacked at
# the centre beside the descriptor SRAM of links 4-7. The gap east of the
# route tables is placement room for the AXI slave and register block.
# Channels give width and height in microns and are routing only. The
# channel beside the route tables spans both tables and the gap between them.
set macro_row {
  {buffer 0 MY}     {channel 4.32 84}     {buffer 1 R0}
  {channel 2.16 42} {descriptor 0 R0}
  {buffer 2 MY}     {channel 4.32 84}     {buffer 3 R0}
  {buffer 4 MY}     {channel 4.32 84}     {buffer 5 R0}
  {descriptor 1 MY} {channel 4.32 84.48}  {route {0 1} R0}
  {gap}
  {buffer 6 MY}     {channel 4.32 84}     {buffer 7 R0}
  {buffer 8 MY}     {channel 4.32 84}     {buffer 9 R0}
  {descriptor 2 MY} {channel 2.16 42}
  {buffer 10 MY}    {channel 4.32 84}     {buffer 11 R0}
}

set fixed_width 0.0
foreach item $macro_row {
  switch -- [lindex $item 0] {
    channel { set fixed_width [expr {$fixed_width + [lindex $item 1]}] }
    gap     { }
    default {
      set inst $macro([lindex $item 0],[lindex [lindex $item 1] 0])
      set fixed_width [expr {$fixed_width + double([[$inst getMaster] getWidth]) / $dbu}]
    }
  }
}
set gap_width [expr {($core_urx - $core_llx) - $fixed_width}]
if {$gap_width < 0} {
  error "macro row is [format %.2f $fixed_width] um, wider than the core"
}
puts "macro row: [format %.2f $fixed_width] um of macros and channels, gap [format %.2f $gap_width] um"

# The pockets under the shorter descriptor SRAMs and their channels are
# closed to placement too: logic there is walled in by macros on three sides
# and reaches the rest only over them, which overflowed global routing.
set row_depth [expr {double([[$macro(buffer,0) getMaster] getHeight]) / $dbu}]

set stack_gap 0.480

set x $core_llx
set channels {}
foreach item $macro_row {
  lassign $item kind index orient
  switch -- $kind {
    channel {
      lassign $item kind width height
      lappend channels [list $x [expr {$core_ury - $height}] [expr {$x + $width}] $core_ury]
      if {$height < $row_depth} {
        lappend channels [list $x [expr {$core_ury - $row_depth}] [expr {$x + $width}] [expr {$core_ury - $height}]]
      }
      set x [expr {$x + $width}]
    }
    gap {
      set gap_box [list $x [expr {$x + $gap_width}]]
      set x [expr {$x + $gap_width}]
    }
    default {
      set top $core_ury
      set first 1
      foreach i $index {
        # Stacked tables keep ten M4 tracks apart. The lowest output pin of
        # the upper table lies 48 nm above its edge, too close to the M4
        # obstruction of a table that abuts it.
        if {!$first} {
          set width [expr {double([[$macro($kind,$i) getMaster] getWidth]) / $dbu}]
          lappend channels [list $x [expr {$top - $stack_gap}] [expr {$x + $width}] $top]
          set top [expr {$top - $stack_gap}]
        }
        set first 0
        set inst   $macro($kind,$i)
        set width  [expr {double([[$inst getMaster] getWidth]) / $dbu}]
        set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
        place_macro -macro_name [$inst getName] -orientation $orient -exact \
          -location [list [format %.3f $x] [format %.3f [expr {$top - $height}]]]
        $inst setPlacementStatus LOCKED
        set top [expr {$top - $height}]
      }
      if {$top > $core_ury - $row_depth} {
        lappend channels [list $x [expr {$core_ury - $row_depth}] [expr {$x + $width}] $top]
      }
      set x [expr {$x + $width}]
    }
  }
}

# ----------------------------------------------------------------------------
# Pin channels
# ----------------------------------------------------------------------------
# A channel is a hard placement blockage with no rows under it, so it holds
# no tap or end cap either. Rows beside a macro are cut later by tapcell, but
# that leaves the rows under a channel that faces a shorter macro.
foreach box $channels {
  create_blockage -region $box
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  set pieces  [list [list [$row_box xMin] [$row_box xMax]]]
  set cut     0
  foreach box $channels {
    lassign [lmap value $box {expr {round($value * $dbu)}}] llx lly urx ury
    if {[$row_box yMax] <= $lly || [$row_box yMin] >= $ury} {
      continue
    }
    set cut 1
    set remaining {}
    foreach piece $pieces {
      lassign $piece from to
      if {$from < $llx} {
        lappend remaining [list $from [expr {min($to, $llx)}]]
      }
      if {$to > $urx} {
        lappend remaining [list [expr {max($from, $urx)}] $to]
      }
    }
    set pieces $remaining
  }
  if {!$cut} {
    continue
  }

  set site   [$row getSite]
  set orient [$row getOrient]
  set name   [$row getName]
  lassign [$row getOrigin] origin_x origin_y
  odb::dbRow_destroy $row
  set part 0
  foreach piece $pieces {
    lassign $piece from to
    set first [expr {int(ceil(double($from - $origin_x) / $site_width))}]
    set count [expr {int(floor(double($to - $origin_x) / $site_width)) - $first}]
    if {$count > 0} {
      odb::dbRow_create $block ${name}_$part $site [expr {$origin_x + $first * $site_width}] \
        $origin_y $orient HORIZONTAL $count $site_width
      incr part
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source flow/pins.tcl

# ----------------------------------------------------------------------------
# Taps and end caps
# ----------------------------------------------------------------------------
# Every row piece gets end caps, which are taps in this kit, so the short
# rows in the pockets beside the macros keep their tap distance. Slivers
# under 2.7 um are dropped.
set tap_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] eq "CORE_WELLTAP" && ![string match *FILLER* [$master getName]]} {
      lappend tap_masters [$master getName]
    }
  }
}
if {$tap_masters eq ""} {
  error "no well tap cell in the libraries"
}
set tap_master [lindex [lsort $tap_masters] 0]
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance 25 \
  -halo_width_x 1.08 -halo_width_y 1.08 -row_min_width 2.7

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------------
# Scan flops and clock gate test enables
# ----------------------------------------------------------------------------
source flow/scan_swap.tcl
source flow/gate_test.tcl

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $build/2_floorplan.odb
write_def $build/2_floorplan.def
