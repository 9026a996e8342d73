// ----------------------------------------------------------------------------
// functional_reset.svh  Reset sequence of the scan testbenches
// ----------------------------------------------------------------------------

localparam int RESET_CYCLES = 32;

// Both resets are released after the last clock edge, so the design is read
// in its reset state. axi_clk toggles on every rising edge of clk, and an
// even cycle count leaves both clocks low.
task automatic functional_reset();
  scan_en   = 1'b0;
  test_mode = 1'b0;
  rst_n     = 1'b0;
  axi_rst_n = 1'b0;
  clk       = 1'b0;
  axi_clk   = 1'b0;
  repeat (RESET_CYCLES) begin
    #(HALF_PERIOD);
    clk     = 1'b1;
    axi_clk = ~axi_clk;
    #(HALF_PERIOD);
    clk     = 1'b0;
  end
  #(HALF_PERIOD);
  rst_n     = 1'b1;
  axi_rst_n = 1'b1;
  #(HALF_PERIOD);
endtask
