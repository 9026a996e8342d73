# ------------------------------------------------------------------------------
# gate_test.tcl  Test enable of inferred clock gates
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set test  [[$block findBTerm test_mode] getNet]

# Net of test_mode itself, or one that buffers and pairs of inverters alone
# drive from it, as in the routed netlist that the reduced outline starts from
proc from_test_mode {net test} {
  set inverted 0
  while {$net ne $test} {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      return 0
    }
    set driver [[lindex $drivers 0] getInst]
    set master [[$driver getMaster] getName]
    if {[string match INV* $master] || [string match CKINV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master] && ![string match HB* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  expr {!$inverted}
}

# Synthesis ties the test enable of the clock gates that it infers low, so
# that scan shift would stop at their registers. Each such gate takes
# test_mode, as the gates of the RTL do, and tie cells left without a load go.
set rewired 0
set ties    {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set net    [$enable getNet]
  if {$net eq "NULL"} {
    error "gate_test: [$inst getName] has an open test enable"
  }
  if {[from_test_mode $net $test]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  set tie [lindex $drivers 0]
  if {[llength $drivers] != 1 || ![string match TIELO* [[$tie getMaster] getName]]} {
    error "gate_test: test enable of [$inst getName] is driven by neither test_mode nor a tie-low cell"
  }
  $enable disconnect
  $enable connect $test
  lappend ties $tie
  incr rewired
}

# Ties without a load
set removed 0
foreach tie [lsort -unique $ties] {
  set net [[$tie findITerm L] getNet]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}

set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    if {![from_test_mode [[$inst findITerm SE] getNet] $test]} {
      error "gate_test: [$inst getName] does not take test_mode"
    }
    incr gates
  }
}
puts "gate_test: $rewired clock gates rewired to test_mode, $removed tie cells removed, $gates clock gates in all"
