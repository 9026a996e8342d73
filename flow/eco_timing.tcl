# ----------------------------------------------------------------------------
# eco_timing.tcl  Slack of an ECO layout overall and through the patch
# ----------------------------------------------------------------------------

set build  $::env(BUILD_DIR)
set corner $::env(ECO_CORNER)
set mode   $::env(ECO_MODE_NAME)
set suffix [dict get {slow ss fast ff} $corner]

read_db $build/7_final.odb

# One corner a session, as sign-off reads them
foreach lib [dict get [list slow $::env(LIB_SLOW) fast $::env(LIB_FAST)] $corner] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $mode]
set_propagated_clock [all_clocks]
read_spef $build/7_final_$suffix.spef

# ----------------------------------------------------------------------------
# Patch pins
# ----------------------------------------------------------------------------

# Outputs of the spare cells that the patch uses, and the scan inputs of the
# hops that it cuts
set outputs {}
set hops {}
set table [open $::env(ECO_PATCH)]
foreach line [split [read $table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line \t] instance pin connection
  if {$pin in {Y QN}} {
    lappend outputs $instance/$pin
  }
  if {$pin eq "SI"} {
    lappend hops $instance/SI
  }
}
close $table
if {[llength $outputs] == 0 || [llength $hops] == 0} {
  error "eco timing: no patch outputs or scan hops in $::env(ECO_PATCH)"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc worst {delay args} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

set check [dict get {slow max fast min} $corner]
set name  [dict get {max setup min hold} $check]
set out [open $::env(ECO_REPORT) w]
puts $out "$mode $name at $suffix, overall:         [worst $check]"
puts $out "$mode $name at $suffix, through the patch: [worst $check -through [get_pins $outputs]]"
puts $out "$mode $name at $suffix, into new scan hops: [worst $check -to [get_pins $hops]]"
close $out
