// ----------------------------------------------------------------------------
// sram_256x64.v  fakeram_256x64 with its read data register
// ----------------------------------------------------------------------------

module sram_256x64 (
    input          clk,
    input          ce,
    input          we,
    input  [7:0]   addr,
    input  [63:0]  wdata,
    output [63:0]  rdata,
    input          test_mode
);

wire [63:0] macro_rdata;
wire        capture_clk;
reg         read_last;
reg  [63:0] read_data;

fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
);

// Capture only the cycle after a read, because the macro output is not held
always @(posedge clk) begin
    read_last <= ce & ~we;
end

clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_last),
    .test_mode (test_mode),
    .gated_clk (capture_clk)
);

always @(posedge capture_clk) begin
    read_data <= macro_rdata;
end

assign rdata = read_data;

endmodule
