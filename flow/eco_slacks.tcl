# ------------------------------------------------------------------------------
# eco_slacks.tcl  Setup slack at the pins that the patch may cut
# ------------------------------------------------------------------------------

read_db $::env(ECO_DB)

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
read_spef -corner slow [file rootname $::env(ECO_DB)]_ss.spef
read_spef -corner fast [file rootname $::env(ECO_DB)]_ff.spef

# Each stage_open flop's D pin, and every input of the gates before it up to
# three levels back along nets that feed nothing else
set block [ord::get_db_block]
set out [open $::env(ECO_SLACKS) w]
puts $out "# pin\tsetup slack at SS (ps)"

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc walk {inst depth} {
  if {$depth == 0 || [[$inst getMaster] isSequential]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    puts $::out "$pin\t[get_property [get_pins $pin] slack_max]"
    set net [$iterm getNet]
    set before [driver_of $net]
    if {$before ne "NULL" && [llength [$net getITerms]] == 2} {
      walk $before [expr {$depth - 1}]
    }
  }
}

foreach flop [get_cells {u_link_selector.stage_open*}] {
  set name [get_full_name $flop]
  puts $out "$name/D\t[get_property [get_pins $name/D] slack_max]"
  walk [driver_of [[[$block findInst $name] findITerm D] getNet]] 3
}
close $out
