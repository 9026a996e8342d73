# ------------------------------------------------------------------------------
# job.tcl  Job file of eqcheck for one text against the module netlist
# ------------------------------------------------------------------------------

lassign $argv reference top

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

# The RTL's clock gates take test_mode as their test enable
puts "constants: {test_mode: 0}"

puts "hints: \['in/stages'\]"
puts "threads: $::env(THREADS)"
puts "budget_wall_s: 1200"
puts "report_json: '$reference.json'"
puts "log_file: '$reference.log'"
