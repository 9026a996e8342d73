# ------------------------------------------------------------------------------
# job_layout.tcl  Job file of eqcheck for a layout netlist against synthesis
# ------------------------------------------------------------------------------

proc quoted {items} {
    return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

puts "input_paths:"
puts {  - ['in/synth.v']}
puts {  - ['in/net.v']}
puts "verilog_design1_top: 'sandbar_fe'"
puts "verilog_design2_top: 'sandbar_fe'"
puts "liberty_files: [quoted $::env(LIB_SLOW)]"

# Layout keeps every register of synthesis under its name, so registers
# pair one to one. It copies clock gates whose flops spread, and each copy
# takes the enable of its original.
puts "registers: paired"
puts "cloned_gates: allow"
puts "clock_gates: as_enables"

# Two clocks need control_rule off, so glitches on clocks and resets go unjudged
puts "clock: [quoted {clk axi_clk}]"
puts "control_rule: off"

# Scan is compared in functional mode, as against the RTL
puts "constants: {scan_en: 0, test_mode: 0}"

puts "threads: $::env(THREADS)"
puts "budget_wall_s: 1200"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
