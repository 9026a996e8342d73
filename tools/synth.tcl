# ------------------------------------------------------------------------------
# synth.tcl  Synthesis of sandbar_fe by gatesyn
# ------------------------------------------------------------------------------

set build   $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# ==============================================================================
# Libraries
# ==============================================================================

# Cell libraries come first because the first one sets the units (ps, fF). The
# SRAM views are in ns and pF.
foreach lib $::env(LIB_SLOW) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library {*}$::env(SC_LEFS) {*}$::env(MACRO_LEFS)

# The kit's list bars every narrow (xp) cell to ease congestion. Here the
# inverting gates (NAND, NOR, AOI, OAI) stay free in every size, because
# they alone can take in the inversion of a flop's QN output. With them
# barred, the multiplexing AO gates that read most registers cannot, and an
# inverter stands between flop and reader. Layout repair frees the same
# gates. Scan flops come in after the floorplan, so every
# flop must have a scan twin with the same pins: no Q-output, falling-edge or
# set/reset flops, and no latches. The RVT ICGx1, which the RTL's clock gates
# instantiate, is the one clock gate that synthesis may add.
set_dont_use {
    *x1p*_ASAP7*
    INVxp*
    HB*xp*
    HAxp5*
    MAJIxp5*
    XOR2xp5*
    XNOR2xp5*
    A2O1A1*
    O2A1O1*
    SDF*
    ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    ICGx1_ASAP7_75t_L
    ICGx1_ASAP7_75t_SL
    DFFHQx4_*
    DFFLQ*
    DFFASRHQNx1_*
    DHLx*
    DLLx*
}

# ==============================================================================
# Settings
# ==============================================================================

set_thread_count $::env(THREADS)

# Registers keep their names but may store the complement. Every flop of the
# kit has an inverted output only, so a register that stores its true value
# needs an inverter wherever logic reads it as Q. Letting synthesis choose
# the stored polarity per register folds that inverter into the logic ahead
# of the flop where that saves a gate. The register record gives the stored
# polarity of each flop for the scan chain tables.
set_register_policy free

# Register banks that hold behind a clock gate in place of a recirculating
# multiplexer. A gate costs about as much clock energy as 1.5 holding flops
# when shut and 1.5 more when open, so banks of fewer than four bits keep
# their multiplexer. Up to 32 flops share one gate, which the clock tree
# buffers where it must. The test enable is tied low here and wired to
# test_mode in the floorplan stage.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 4 -max_bits 32

# A tie cell for each constant port, so that stitching a chain to its scan_out
# frees that port alone
set_tie_cells -per_port

# ==============================================================================
# Design and constraints
# ==============================================================================

read_rtl -top sandbar_fe -parameter BUFFER_CELLS=$::env(BUFFER_CELLS) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FUNC)

# ==============================================================================
# Synthesis
# ==============================================================================

synthesize -effort max -goal area -stages $build/synth_stages

report_results                   > $reports/synth_results.txt
report_estimate -path_count 4    > $reports/synth_estimate.txt
report_checks -path_count 20     > $reports/synth_paths.txt
report_cell_usage                > $reports/synth_cells.txt
report_self_check                > $reports/synth_self_check.txt

write_netlist $build/1_synth.v
write_register_record $reports/registers.txt
write_hints $build/synth_hints

# ==============================================================================
# Summary
# ==============================================================================

# The specification caps SLVT at 32% of the standard cells
set macros   [get_cells -filter {ref_name =~ fakeram*} *]
set standard [get_cells -filter {ref_name !~ fakeram*} *]
set buffers  [get_cells -filter {ref_name =~ BUF*} *]
set slvt     [get_cells -filter {ref_name =~ *_SL} *]
set flops    [get_cells -filter {ref_name =~ DFF*} *]
set gates    [get_cells -filter {ref_name =~ ICG*} *]

# Inverters whose input is a flop output
set inverters [get_cells -filter {ref_name =~ INV*} *]
set behind    0
foreach inverter $inverters {
    set input  [get_pins -of_objects $inverter -filter {direction == input}]
    set driver [get_pins -of_objects [get_nets -of_objects $input] -filter {direction == output}]
    if {[llength $driver] == 1 && [string match DFF* [get_property [get_cells -of_objects $driver] ref_name]]} {
        incr behind
    }
}

set area     0.0
foreach cell $standard {
    set area [expr {$area + [get_property [get_lib_cells */[get_property $cell ref_name]] area]}]
}
set summary [open $reports/synth_summary.txt w]
puts $summary [format "%-28s %10d" "standard cells"            [llength $standard]]
puts $summary [format "%-28s %10d" "standard cells, no buffers" [expr {[llength $standard] - [llength $buffers]}]]
puts $summary [format "%-28s %10d" "flops"                     [llength $flops]]
puts $summary [format "%-28s %10d" "inverters"                 [llength $inverters]]
puts $summary [format "%-28s %10d" "inverters behind flops"    $behind]
puts $summary [format "%-28s %10d" "clock gates"               [llength $gates]]
puts $summary [format "%-28s %10d" "macros"                    [llength $macros]]
puts $summary [format "%-28s %10.1f" "standard-cell area (um2)" $area]
puts $summary [format "%-28s %10.1f" "SLVT share (%)"           [expr {100.0 * [llength $slvt] / [llength $standard]}]]
close $summary
