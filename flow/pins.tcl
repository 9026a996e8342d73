# ----------------------------------------------------------------------------
# pins.tcl  Block pins on the four edges
# ----------------------------------------------------------------------------

lassign $die_box die_llx die_lly die_urx die_ury

# Track grid of a layer as offset and pitch in microns
proc track_step {block layer axis} {
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set lines [$grid getGrid$axis]
  set dbu [$block getDbUnitsPerMicron]
  list [expr {double([lindex $lines 0]) / $dbu}] \
       [expr {double([lindex $lines 1] - [lindex $lines 0]) / $dbu}]
}

proc on_track {value step} {
  lassign $step offset pitch
  format %.3f [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]
}

# ----------------------------------------------------------------------------
# South: link pins under their own cell buffer
# ----------------------------------------------------------------------------
# The order within a link comes from the link layer's pin-order table.
# Five M5 tracks between pins fit all 68 pins of a link under its buffer.
set vertical_layer M5
set vertical_step  [track_step $block $vertical_layer X]
set south_pitch    0.240

set table [open flow/pin_order.csv]
gets $table header
set link_pins {}
while {[gets $table line] >= 0} {
  lassign [split $line ,] link slot pin
  dict lappend link_pins $link [list $slot $pin]
}
close $table

if {[dict size $link_pins] != 12} {
  error "pin order table holds [dict size $link_pins] links, not 12"
}
dict for {link entries} $link_pins {
  set inst   $macro(buffer,$link)
  set box    [$inst getBBox]
  set centre [expr {0.5 * ([$box xMin] + [$box xMax]) / $dbu}]
  set first  [expr {$centre - 0.5 * ([llength $entries] - 1) * $south_pitch}]
  foreach entry $entries {
    lassign $entry slot pin
    set x [on_track [expr {$first + $slot * $south_pitch}] $vertical_step]
    place_pin -pin_name $pin -layer $vertical_layer -location [list $x $die_lly] \
      -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------------
# North: AXI, clocks, resets and test
# ----------------------------------------------------------------------------
# Both clocks, the resets and the test controls sit between the AXI write and
# read channels, centred on the gap in the macro row where the AXI slave is
# placed. Scan pins go in pairs over the middle of sixteen equal strips of
# the core, since chains are stitched by location.
set north_ports {
  s_axi_awaddr 12 s_axi_awvalid 1 s_axi_awready 1
  s_axi_wdata 32 s_axi_wstrb 4 s_axi_wvalid 1 s_axi_wready 1
  s_axi_bresp 2 s_axi_bvalid 1 s_axi_bready 1
  axi_rst_n 1 axi_clk 1 clk 1 rst_n 1 scan_en 1 test_mode 1
  s_axi_araddr 12 s_axi_arvalid 1 s_axi_arready 1
  s_axi_rdata 32 s_axi_rresp 2 s_axi_rvalid 1 s_axi_rready 1
}
set north_pitch 0.192

set north_names {}
foreach {name width} $north_ports {
  if {$width == 1} {
    lappend north_names $name
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend north_names "$name\[$bit\]"
    }
  }
}

set group_centre [expr {0.5 * ([lindex $gap_box 0] + [lindex $gap_box 1])}]
set group_west   [expr {$group_centre - 0.5 * ([llength $north_names] - 1) * $north_pitch}]
set group_east   [expr {$group_west + ([llength $north_names] - 1) * $north_pitch}]
set slot 0
foreach name $north_names {
  set x [on_track [expr {$group_west + $slot * $north_pitch}] $vertical_step]
  place_pin -pin_name $name -layer $vertical_layer -location [list $x $die_ury] \
    -force_to_die_boundary
  incr slot
}

# A strip whose middle falls within the group, with 1 um to spare, has its
# scan pair moved just beyond the nearer end of the group.
set strips    16
set scan_pair 0.480
set strip_width [expr {($core_urx - $core_llx) / $strips}]
for {set chain 0} {$chain < $strips} {incr chain} {
  set middle [expr {$core_llx + ($chain + 0.5) * $strip_width}]
  if {$middle > $group_west - 1.0 - $scan_pair && $middle < $group_east + 1.0 + $scan_pair} {
    if {$middle < $group_centre} {
      set middle [expr {$group_west - 1.0 - $scan_pair}]
    } else {
      set middle [expr {$group_east + 1.0 + $scan_pair}]
    }
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer $vertical_layer -force_to_die_boundary \
    -location [list [on_track [expr {$middle - 0.5 * $scan_pair}] $vertical_step] $die_ury]
  place_pin -pin_name "scan_out\[$chain\]" -layer $vertical_layer -force_to_die_boundary \
    -location [list [on_track [expr {$middle + 0.5 * $scan_pair}] $vertical_step] $die_ury]
}

# ----------------------------------------------------------------------------
# West and east: cell-time sync
# ----------------------------------------------------------------------------
# Both sit low in the south band, so they keep their place when the north
# strip is removed.
set horizontal_layer M4
set horizontal_step  [track_step $block $horizontal_layer Y]
set sync_y [on_track 19.2 $horizontal_step]
place_pin -pin_name cell_sync_in  -layer $horizontal_layer -location [list $die_llx $sync_y] \
  -force_to_die_boundary
place_pin -pin_name cell_sync_out -layer $horizontal_layer -location [list $die_urx $sync_y] \
  -force_to_die_boundary

# ----------------------------------------------------------------------------
# Every port placed
# ----------------------------------------------------------------------------
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {$unplaced ne ""} {
  error "ports without a pin: [lrange $unplaced 0 9] ([llength $unplaced] in all)"
}
