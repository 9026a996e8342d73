# ------------------------------------------------------------------------------
# job.tcl  Job file of eqcheck for one layout netlist
# ------------------------------------------------------------------------------

proc quoted {items} {
    return "\[[join [lmap item $items {format '%s' $item}] {, }]\]"
}

# Where the reference leaves values open, the netlist may take any of them
set findings [open in/ref.findings]
set open_values {}
foreach line [split [read $findings] \n] {
    if {[lindex $line 0] in {x undriven full_case parallel_case}} {
        lappend open_values $line
    }
}
close $findings
set golden_x [expr {[llength $open_values] ? "dont_care" : "free"}]

foreach line $open_values {
    puts "# open in the RTL: $line"
}
puts "input_paths:"
puts {  - ['in/ref.v', 'in/ref.v.boxes']}
puts {  - ['in/net.v', 'in/ref.v.boxes']}
puts "verilog_design1_top: 'sandbar_fe'"
puts "verilog_design2_top: 'sandbar_fe'"
puts "liberty_files: [quoted $::env(LIB_SLOW)]"
puts "mode: replace"
puts "golden_x: $golden_x"
puts "coarse_cells: true"

# Two clocks need control_rule off, so glitches on clocks and resets go unjudged
puts "clock: [quoted {clk axi_clk}]"
puts "control_rule: off"

# Scan is compared in functional mode
puts "constants: {scan_en: 0}"

puts {hints: ['in/stages']}
puts "threads: $::env(THREADS)"
puts "budget_wall_s: 1200"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
