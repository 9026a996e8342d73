# ----------------------------------------------------------------------------
# view_timing.tcl  Port slacks and shift-mode clocks of the block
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
} elseif {$mode eq "shift"} {
  read_verilog $views/sandbar_fe.v
  link_design sandbar_fe
  read_sdc $::env(CHECK_SDC)
} else {
  error "CHECK_MODE is flat, wrapper or shift, not $mode"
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
if {$mode ne "shift"} {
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
}

# ----------------------------------------------------------------------------
# Register clocks in shift mode
# ----------------------------------------------------------------------------
# A register counts as clocked when its clock pin carries a clock and that
# clock launches data at one of its outputs. A clock gate whose test enable is
# held at 1 passes only the falling edge in OpenSTA, so the rising-edge flops
# behind it have the first and not the second. Wires play no part in this, so
# no parasitics are read.
if {$mode eq "shift"} {

  # Arrivals asked for pin by pin are not all found in a session of one
  # thread (5,975 registers of a clean netlist had none), so every endpoint
  # is timed first
  report_worst_slack -max

  set dump [open $::env(CHECK_DUMP) w]
  set registers [all_registers -clock_pins]
  puts $dump "registers [llength $registers]"
  foreach pin $registers {
    set cell     [get_cells -of_objects $pin]
    set launched 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      foreach edge {rise fall} {
        if {[get_property $output arrival_max_$edge] ni {INF -INF}} {
          set launched 1
        }
      }
    }
    if {![llength [get_property $pin clocks]] || !$launched} {
      puts $dump [format "unclocked %s %s" [get_full_name $cell] [get_property $cell ref_name]]
    }
  }
  close $dump
}
