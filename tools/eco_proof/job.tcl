# ------------------------------------------------------------------------------
# job.tcl  Job file of eqcheck for one ECO text against its netlist
# ------------------------------------------------------------------------------

lassign $argv reference top
set held [lrange $argv 2 end]

proc quoted {items} {
    return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

puts "input_paths:"
puts "  - \['in/$reference.v', 'in/$reference.v.boxes'\]"
puts "  - \['in/net/net.v', 'in/$reference.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: [quoted $::env(LIB_SLOW)]"
puts "coarse_cells: true"

# Register by register, each RTL register against the flop of its name
puts "registers: paired"
puts "controls: plain"
puts "polarity: either"
puts "clock_gates: as_enables"
puts "clock: \['clk'\]"

# Held inputs, given as name=value or bus[high:low]=value. The job names the
# bits of a bus one by one, since a bus name alone matches no input.
set constants {}
foreach item $held {
    lassign [split $item =] name value
    if {[regexp {^(.*)\[([0-9]+):([0-9]+)\]$} $name -> bus high low]} {
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend constants "'$bus\[$bit\]': $value"
        }
    } else {
        lappend constants "$name: $value"
    }
}
if {[llength $constants] > 0} {
    puts "constants: {[join $constants {, }]}"
}

puts "hints: \['in/stages'\]"
puts "threads: $::env(THREADS)"
puts "budget_wall_s: 1200"
puts "report_json: '$reference.json'"
puts "log_file: '$reference.log'"
