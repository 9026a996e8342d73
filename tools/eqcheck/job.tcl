# ------------------------------------------------------------------------------
# job.tcl  Job file of eqcheck for one netlist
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

# Keys that the hints ask for, named in the head of hints.lec. Any other
# comment line there, such as a kept module that the hints do not cover,
# stops the job.
set own_keys {input_paths verilog_design1_top verilog_design2_top liberty_files mode golden_x coarse_cells
              clock control_rule constants hints threads budget_wall_s report_json log_file}
set hints [open in/hints/hints.lec]
set needed {}
foreach line [split [read $hints] \n] {
    if {![string match {#*} $line] || [string match {# generated-by: *} $line]} {
        continue
    }
    if {![regexp {^# the job needs ([a-z_]+): ([a-z_]+)$} $line -> key value]} {
        error "in/hints/hints.lec: cannot read '$line'"
    }
    if {$key in $own_keys || [dict exists $needed $key]} {
        error "in/hints/hints.lec: the job sets $key itself"
    }
    dict set needed $key $value
}
close $hints

# Free registers may already store either polarity. eqcheck takes the key
# polarity only with paired registers, which golden_x: dont_care rules out.
set implied {}
if {[dict exists $needed polarity] && [dict get $needed polarity] eq "either"} {
    dict set implied polarity either
    dict unset needed polarity
}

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

# Scan is compared in functional mode. test_mode is the clock gates' test
# enable, and with it high a gated register loads where the RTL holds.
puts "constants: {scan_en: 0, test_mode: 0}"

dict for {key value} $implied {
    puts "# asked for by the hints, and given by free registers: $key: $value"
}
dict for {key value} $needed {
    puts "$key: $value"
}
puts {hints: ['in/hints']}
puts "threads: $::env(THREADS)"
puts "budget_wall_s: 1200"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
