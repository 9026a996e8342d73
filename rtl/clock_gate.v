// ----------------------------------------------------------------------------
// clock_gate.v  Latch-based clock gate on the kit cell
// ----------------------------------------------------------------------------

module clock_gate (
    input  clk,
    input  enable,
    input  test_mode,
    output gated_clk
);

ICGx1_ASAP7_75t_R u_cell (
    .GCLK (gated_clk),
    .ENA  (enable),
    .SE   (test_mode),
    .CLK  (clk)
);

endmodule
