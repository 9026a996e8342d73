# ------------------------------------------------------------------------------
# gate_split.tcl  Clock gates cloned where their flops spread
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A gate whose flops lie far apart would sit at one end of them with a tree
# of its own behind it, so that its enable meets an early clock. Such a bank
# is cut at the median of its longer side until each part spans at most
# 60 um (half perimeter), and each part gets a copy of the gate at its centre,
# on the same clock, enable and test enable.
set split_span [expr {60 * $dbu}]

proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]
}

proc split_sinks {sinks span} {
  lassign [sink_span $sinks] dx dy
  if {$dx + $dy <= $span || [llength $sinks] < 8} {
    return [list $sinks]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set keyed [lmap sink $sinks {list [lindex [[$sink getInst] getLocation] $axis] $sink}]
  set sorted [lmap pair [lsort -integer -index 0 $keyed] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span] \
         [split_sinks [lrange $sorted $half end] $span]
}

proc centre {sinks} {
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [[$sink getInst] getLocation] sx sy
    incr x $sx
    incr y $sy
  }
  list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set split  0
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set sinks  [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set parts  [split_sinks $sinks $split_span]
  if {[llength $parts] == 1} {
    continue
  }
  incr split
  set name [$gate getName]
  lassign [centre [lindex $parts 0]] x y
  $gate setLocation $x $y
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    incr copies
    set copy [odb::dbInst_create $block [$gate getMaster] "${name}_split$index"]
    foreach iterm [$gate getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getName] ne "GCLK"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
    }
    set net [odb::dbNet_create $block "${name}_split${index}_clk"]
    [$copy findITerm GCLK] connect $net
    foreach sink $part {
      $sink disconnect
      $sink connect $net
    }
    lassign [centre $part] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
  }
}
puts "gate_split: $split of [llength $gates] clock gates split, $copies copies added"
