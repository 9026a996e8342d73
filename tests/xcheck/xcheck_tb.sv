// ----------------------------------------------------------------------------
// xcheck_tb.sv  Known control outputs after reset, in four states
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module xcheck_tb;

  localparam real PERIOD        = 0.909;
  localparam real SETTLE        = 0.2;
  localparam int  RESET_CYCLES  = 16;
  localparam int  CHECK_FROM    = 8;
  localparam int  IDLE_CYCLES   = 200;
  localparam int  CELL_TIME     = 16;
  localparam int  AXI_TIMEOUT   = 200;
  localparam int  SHOWN         = 20;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_awvalid;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_arvalid;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready;
  logic         cell_sync_in;
  wire          cell_sync_out;
  wire  [383:0] tx_data;
  wire  [11:0]  tx_start;
  wire  [11:0]  tx_valid;
  wire  [15:0]  scan_out;

  // The netlist has no parameters left
  sandbar_fe
`ifdef BUFFER_CELLS
    #(.BUFFER_CELLS(`BUFFER_CELLS))
`endif
  dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .rx_data       (384'd0),
    .rx_start      (12'd0),
    .rx_valid      (12'd0),
    .tx_data       (tx_data),
    .tx_start      (tx_start),
    .tx_valid      (tx_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .cell_sync_in  (cell_sync_in),
    .cell_sync_out (cell_sync_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // axi_clk toggles on every rising edge of clk, in the same time step
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(PERIOD / 2);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  int  cycle;
  bit  checking;
  int  unknown_cycles;
  int  checked_cycles;
  int  failures;

  // Read in the middle of every clk cycle, when every output has settled
  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      checked_cycles++;
      if ($isunknown({tx_valid, tx_start, s_axi_awready, s_axi_wready, s_axi_arready,
                      s_axi_bvalid, s_axi_rvalid, cell_sync_out, scan_out})
          || (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
          || (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp))) begin
        if (unknown_cycles < SHOWN) begin
          $display("FAIL  cycle %0d: tx_valid %b tx_start %b awready %b wready %b arready %b bvalid %b bresp %b rvalid %b rresp %b cell_sync_out %b scan_out %b",
                   cycle, tx_valid, tx_start, s_axi_awready, s_axi_wready, s_axi_arready,
                   s_axi_bvalid, s_axi_bresp, s_axi_rvalid, s_axi_rresp, cell_sync_out, scan_out);
        end
        unknown_cycles++;
      end
    end
  end

  // cell_sync_in pulses in the last cycle of every cell time
  always @(posedge clk) begin
    #(SETTLE);
    cell_sync_in = (cycle % CELL_TIME) == CELL_TIME - 1;
  end

  // ==========================================================================
  // AXI4-Lite accesses
  // ==========================================================================

  // Inputs change just after a rising edge of axi_clk, and a handshake is
  // judged from the outputs seen then, which hold until the next edge
  task automatic axi_edge();
    @(posedge axi_clk);
    #(SETTLE);
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    bit address_taken;
    bit data_taken;
    bit response_taken;
    int waited;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hF;
    s_axi_wvalid  = 1'b1;
    s_axi_bready  = 1'b1;
    waited = 0;
    while (!response_taken && waited < AXI_TIMEOUT) begin
      address_taken  = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken     = s_axi_wvalid && s_axi_wready === 1'b1;
      response_taken = s_axi_bvalid === 1'b1;
      if (response_taken) begin
        $display("write 0x%03h  response %b", address, s_axi_bresp);
      end
      axi_edge();
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      waited++;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    if (!response_taken) begin
      $display("FAIL  write of 0x%03h got no response in %0d cycles", address, AXI_TIMEOUT);
      failures++;
    end
  endtask

  task automatic axi_read(logic [11:0] address);
    bit address_taken;
    bit response_taken;
    int waited;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready  = 1'b1;
    waited = 0;
    while (!response_taken && waited < AXI_TIMEOUT) begin
      address_taken  = s_axi_arvalid && s_axi_arready === 1'b1;
      response_taken = s_axi_rvalid === 1'b1;
      if (response_taken) begin
        $display("read  0x%03h  response %b  data %h", address, s_axi_rresp, s_axi_rdata);
      end
      axi_edge();
      if (address_taken) s_axi_arvalid = 1'b0;
      waited++;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    if (!response_taken) begin
      $display("FAIL  read of 0x%03h got no response in %0d cycles", address, AXI_TIMEOUT);
      failures++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    rst_n          = 1'b0;
    axi_rst_n      = 1'b0;
    s_axi_awaddr   = '0;
    s_axi_awvalid  = 1'b0;
    s_axi_wdata    = '0;
    s_axi_wstrb    = '0;
    s_axi_wvalid   = 1'b0;
    s_axi_bready   = 1'b0;
    s_axi_araddr   = '0;
    s_axi_arvalid  = 1'b0;
    s_axi_rready   = 1'b0;
    cell_sync_in   = 1'b0;
    cycle          = 0;
    checking       = 1'b0;
    unknown_cycles = 0;
    checked_cycles = 0;
    failures       = 0;

    // Both resets from the start, checked once they have acted
    wait (cycle == CHECK_FROM);
    checking = 1'b1;
    wait (cycle == RESET_CYCLES);
    axi_edge();
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;

    // Idle, without traffic
    repeat (IDLE_CYCLES / 2) axi_edge();

    // A few register accesses
    axi_read(12'hF00);
    axi_write(12'h800, 32'h0104_0F20);
    axi_read(12'h800);
    axi_write(12'h000, 32'h0003_0001);
    axi_read(12'h000);
    axi_read(12'h904);
    axi_write(12'h840, 32'hFFFF_FFFF);
    axi_read(12'hFFC);
    repeat (CELL_TIME * 4) axi_edge();

    if (unknown_cycles > 0) begin
      $display("FAIL  %0d of %0d cycles had an unknown control output", unknown_cycles, checked_cycles);
      failures++;
    end
    if (failures > 0) begin
      $fatal(1, "xcheck: %0d checks failed", failures);
    end
    $display("xcheck: control outputs known in all %0d cycles checked", checked_cycles);
    $finish;
  end

endmodule
