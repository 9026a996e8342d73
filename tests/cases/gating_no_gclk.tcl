# ----------------------------------------------------------------------------
# gating_no_gclk.tcl  Workload activity without the gate's output
# ----------------------------------------------------------------------------
set "::so::activity(clk)" {2.2e+09 0.5}
set "::so::activity(axi_clk)" {1.1e+09 0.5}
set "::so::activity(enable)" {1.0e+08 0.1}
set "::so::activity(clkbuf_0_clk.A)" {2.2e+09 0.5}
set "::so::activity(clkbuf_0_clk.Y)" {2.2e+09 0.5}
set "::so::activity(u_part.u_gate.u_cell.CLK)" {2.2e+09 0.5}
set "::so::activity(u_part.u_gate.u_cell.ENA)" {1.0e+08 0.1}
set "::so::activity(u_part.value\[0\]\$_DFFE_PP_.CLK)" {2.2e+08 0.05}
set "::so::activity(u_part.value\[1\]\$_DFF_P_.CLK)" {2.2e+09 0.5}
