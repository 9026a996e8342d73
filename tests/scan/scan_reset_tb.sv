// ----------------------------------------------------------------------------
// scan_reset_tb.sv  Register values after a functional reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_reset_tb;

  localparam real HALF_PERIOD = 5.0;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic scan_en;
  logic test_mode;

  sandbar_fe #(.BUFFER_CELLS(`BUFFER_CELLS)) dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .rx_data       (384'd0),
    .rx_start      (12'd0),
    .rx_valid      (12'd0),
    .tx_data       (),
    .tx_start      (),
    .tx_valid      (),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .cell_sync_in  (1'b0),
    .cell_sync_out (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (16'd0),
    .scan_out      ()
  );

  `include "functional_reset.svh"
  `include "registers.svh"

  initial begin
    functional_reset();
    show_registers();
    $display("scan reset: %0d registers shown", REGISTERS);
    $finish;
  end

endmodule
