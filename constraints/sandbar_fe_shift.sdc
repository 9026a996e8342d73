# ------------------------------------------------------------------------------
# sandbar_fe_shift.sdc  Scan shift mode constraints (ps, fF)
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name axi_clk -period 10000 [get_ports axi_clk]

set_clock_uncertainty -setup 27 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk axi_clk}]

# ==============================================================================
# Mode
# ==============================================================================

# shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# test_mode is high for the whole test but gets no case value. A clock gate
# cell whose test enable is held at 1 passes no rising edge in OpenSTA, which
# would leave every register behind a gate without a clock. It is timed
# instead with the port budgets below, like any other input, and its only
# loads are the test enables of the clock gates.

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# ==============================================================================
# Port budgets, from the mean clock arrival at the registers
# ==============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi  [at_mean_arrival axi_clk]

# AXI4-Lite slave and its reset
set axi_inputs  [get_ports -filter "direction == input"  {s_axi_* axi_rst_n}]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay  {*}$axi -max 3000 $axi_inputs
set_input_delay  {*}$axi -min    0 $axi_inputs
set_output_delay {*}$axi -max 3000 $axi_outputs
set_output_delay {*}$axi -min    0 $axi_outputs

# Every other port
set core_inputs  [get_ports -filter "direction == input"  {rx_* rst_n cell_sync_in scan_en test_mode scan_in[*]}]
set core_outputs [get_ports -filter "direction == output" {tx_* cell_sync_out scan_out[*]}]
set_input_delay  {*}$core -max 3000 $core_inputs
set_input_delay  {*}$core -min    0 $core_inputs
set_output_delay {*}$core -max 3000 $core_outputs
set_output_delay {*}$core -min    0 $core_outputs
