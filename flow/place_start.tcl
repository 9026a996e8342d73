# ------------------------------------------------------------------------------
# place_start.tcl  Start places taken from the base outline
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set start $::env(PLACE_START)

# ==============================================================================
# Base placement
# ==============================================================================

set places {}
set source [open $start]
while {[gets $source line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set base_height [expr {$y1 - $y0}]
    } elseif {[regexp {^\s*- (\S+) \S+ .*\+ PLACED \( (-?\d+) (-?\d+) \)} $line -> name x y]} {
        dict set places $name [list $x $y]
    }
}
close $source
if {![info exists base_height] || [dict size $places] == 0} {
    error "place_start: $start holds no die area or no placed cells"
}

# ==============================================================================
# Mapping to this outline
# ==============================================================================

# The macro row moves with the north edge. Places in and beside it move by
# the same amount, and the rows under it are squeezed into the lower core.
set die_height [[$block getDieArea] dy]
set shift      [expr {$die_height - $base_height}]
set core       [$block getCoreArea]
set bottom     [$core yMin]
set row_bottom [$core yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    }
}
set base_row_bottom [expr {$row_bottom - $shift}]
set squeeze [expr {double($row_bottom - $bottom) / ($base_row_bottom - $bottom)}]

set moved 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $places $name]} {
        continue
    }
    lassign [dict get $places $name] x y
    if {$y >= $base_row_bottom} {
        set y [expr {$y + $shift}]
    } else {
        set y [expr {round($bottom + ($y - $bottom) * $squeeze)}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
}
puts [format "place_start: %d of %d cells placed from %s, macro row shifted %.3f um, rows below it scaled by %.4f" \
    $moved [llength [$block getInsts]] $start [expr {$shift / 1000.0}] $squeeze]
