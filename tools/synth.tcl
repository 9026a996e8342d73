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

# Narrow cells crowd the pin tracks (the kit's own list). Scan flops come in
# after the floorplan, so every flop must have a scan twin with the same pins:
# no Q-output, falling-edge or set/reset flops, and no latches.
set_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    SDF*
    ICG*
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

# Registers keep their names and stored values, so that sign-off and the
# equivalence check can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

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

synthesize -stages $build/synth_stages

report_results                   > $reports/synth_results.txt
report_estimate -path_count 4    > $reports/synth_estimate.txt
report_checks -path_count 20     > $reports/synth_paths.txt
report_cell_usage                > $reports/synth_cells.txt
report_self_check                > $reports/synth_self_check.txt

write_netlist $build/1_synth.v

# ==============================================================================
# Summary
# ==============================================================================

# The specification caps SLVT at 32% of the standard cells
set macros   [get_cells -filter {ref_name =~ fakeram*} *]
set standard [get_cells -filter {ref_name !~ fakeram*} *]
set buffers  [get_cells -filter {ref_name =~ BUF*} *]
set slvt     [get_cells -filter {ref_name =~ *_SL} *]
set area     0.0
foreach cell $standard {
    set area [expr {$area + [get_property [get_lib_cells */[get_property $cell ref_name]] area]}]
}
set summary [open $reports/synth_summary.txt w]
puts $summary [format "%-28s %10d" "standard cells"            [llength $standard]]
puts $summary [format "%-28s %10d" "standard cells, no buffers" [expr {[llength $standard] - [llength $buffers]}]]
puts $summary [format "%-28s %10d" "flops"                     [llength [get_cells -filter {ref_name =~ DFF*} *]]]
puts $summary [format "%-28s %10d" "macros"                    [llength $macros]]
puts $summary [format "%-28s %10.1f" "standard-cell area (um2)" $area]
puts $summary [format "%-28s %10.1f" "SLVT share (%)"           [expr {100.0 * [llength $slvt] / [llength $standard]}]]
close $summary
