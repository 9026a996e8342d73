# ----------------------------------------------------------------------------
# view_timing.tcl  Port slacks of the flat block or its wrapper
# ----------------------------------------------------------------------------

set mode    $::env(CHECK_MODE)
set corner  $::env(CHECK_CORNER)
set views   $::env(VIEW_DIR)
set check   $::env(CHECK_DIR)

# ----------------------------------------------------------------------------
# Libraries of one corner
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [dict get [list ss $::env(LIB_SLOW) ff $::env(LIB_FAST)] $corner] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {$mode eq "flat"} {
  read_verilog $views/sandbar_fe.v
  link_design sandbar_fe
  read_sdc $views/sandbar_fe_func.sdc
  read_spef $views/sandbar_fe_$corner.spef
} elseif {$mode eq "wrapper"} {
  read_lef $views/sandbar_fe.lef
  read_liberty $::env(CHECK_LIBERTY)
  read_verilog $check/wrapper.v
  link_design sandbar_fe_wrapper
  read_sdc $check/wrapper_$corner.sdc
} else {
  error "CHECK_MODE is flat or wrapper, not $mode"
}

# The hand-off constraints measure every port budget from a register clock
# pin inside the block. Flat timing would credit the clock path that pin
# shares with the register behind an output (up to 38 ps at SS), which a
# Liberty cell has no means to carry, so pessimism removal is off in both
# runs.
set ::sta_crpr_enabled 0

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
# A driver that the SPEF leaves out must drive nothing, or the file does not
# belong to the netlist
if {$mode eq "flat"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp -line {^Found (\d+) unannotated drivers} $annotation -> missing]
      || ![regexp -line {^Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no counts in the parasitics annotation report"
  }
  set loaded {}
  foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend loaded $name
    }
  }
  puts "parasitics: $missing drivers without, $partial in part, [llength $loaded] of them with loads"
  if {$partial || [llength $loaded]} {
    error "parasitics missing on loaded nets: [lrange $loaded 0 9]"
  }
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
set dump [open $::env(CHECK_DUMP) w]

# Clock arrival at each reference pin, so that the wrapper can take the
# budgets as plain numbers
if {$mode eq "flat"} {
  set source [open $check/reference_pins.txt]
  foreach name [split [string trim [read $source]] \n] {
    set pin [get_pins $name]
    puts $dump [format "reference %s %s %s" $name \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $source
}

foreach port [get_ports *] {
  puts $dump [format "port %s %s %s %s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $dump
