# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of one corner or mode
# ----------------------------------------------------------------------------

set build    $::env(BUILD_DIR)
set views    $::env(VIEW_DIR)
set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set suffix   [dict get {slow ss fast ff} $corner]
file mkdir $views

read_db $build/7_final.odb

# One corner a session: with both loaded, the fast model takes the slow
# clock-to-output times
set libs [dict get [list slow $::env(LIB_SLOW) fast $::env(LIB_FAST)] $corner]
foreach lib $libs {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The model is written without the driving cells of the inputs, which would
# otherwise count into every arc from an input. They are applied afterwards
# for the hand-off constraints.
set source [open [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]]
set text   [read $source]
close $source
set drivers [regexp -all -inline -line {^\s*set_driving_cell\s.*$} $text]
regsub -all -line {^\s*set_driving_cell\s.*$} $text {} text
set stripped [open $views/sandbar_fe_${mode}_no_drivers.sdc w]
puts -nonewline $stripped $text
close $stripped

set ::clock_tree_built 1
read_sdc $views/sandbar_fe_${mode}_no_drivers.sdc
set_propagated_clock [all_clocks]
read_spef $build/7_final_$suffix.spef

# ----------------------------------------------------------------------------
# Timing model and abstract
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
  write_timing_model -library_name sandbar_fe_$suffix $views/sandbar_fe_$suffix.lib
  if {$corner eq "slow"} {
    write_abstract_lef $views/sandbar_fe.lef
  }
}

# ----------------------------------------------------------------------------
# Hand-off constraints
# ----------------------------------------------------------------------------
if {$corner eq "slow"} {
  foreach line $drivers {
    eval $line
  }
  write_sdc $views/sandbar_fe_$mode.sdc
}
