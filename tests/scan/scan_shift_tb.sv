// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Reset values and shift test of every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS      = 16;
  localparam real HALF_PERIOD = 5.0;
  localparam int  MARGIN      = 64;
  localparam int  SHOWN       = 10;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic        clk;
  logic        axi_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;

  sandbar_fe dut (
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
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Chain table
  // ==========================================================================

  int chain_length [CHAINS];
  bit chain_parity [CHAINS];
  int chain_clock  [CHAINS];

  `include "scan_chains.svh"
  `include "functional_reset.svh"

  localparam int WINDOW = 24;
  localparam int STEPS  = LONGEST + MARGIN + WINDOW + 8;

  // ==========================================================================
  // Shift history
  // ==========================================================================

  logic        shifted_in [CHAINS][STEPS];
  logic        seen_out   [CHAINS][STEPS];
  int          shifts     [CHAINS];
  logic [31:0] pattern    [CHAINS];
  int          errors;
  int          shown;
  int          reset_checked;

  // xorshift32, one stream a chain
  function automatic bit next_bit(int chain);
    logic [31:0] state;
    state = pattern[chain];
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    pattern[chain] = state;
    return state[0];
  endfunction

  function automatic bit pulsed(int chain, bit pulse_clk, bit pulse_axi);
    return chain_clock[chain] == 0 ? pulse_clk : pulse_axi;
  endfunction

  // One shift cycle on the chosen clocks. Data changes half a period ahead
  // of the rising edge, and scan_out is read just before it.
  task automatic shift(bit pulse_clk, bit pulse_axi);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (pulsed(chain, pulse_clk, pulse_axi)) begin
        scan_in[chain] = next_bit(chain);
      end
    end
    #(HALF_PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (pulsed(chain, pulse_clk, pulse_axi)) begin
        shifted_in[chain][shifts[chain]] = scan_in[chain];
        seen_out[chain][shifts[chain]]   = scan_out[chain];
        shifts[chain]++;
      end
    end
    clk     = pulse_clk;
    axi_clk = pulse_axi;
    #(HALF_PERIOD);
    clk     = 1'b0;
    axi_clk = 1'b0;
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Every flop holds the bit shifted in as many cycles ago as its position,
  // inverted once for each inverting hop up to and including it. Checked in
  // every cycle of a window, two flops that trade places in the chain file
  // are seen unless the random pattern gives both the same bits throughout.
  task automatic check_flops(string when);
    int wrong;
    int chain;
    int age;
    wrong = 0;
    for (int index = 0; index < PROBES; index++) begin
      chain = probe_chain[index];
      age   = shifts[chain] - 1 - probe_position[index];
      if (age < 0) begin
        continue;
      end
      if (probe[index] !== (shifted_in[chain][age] ^ probe_parity[index])) begin
        if (shown < SHOWN) begin
          $display("FAIL  %s: chain %0d position %0d (%s) holds %b, expected %b", when, chain,
                   probe_position[index], probe_name[index], probe[index],
                   shifted_in[chain][age] ^ probe_parity[index]);
          shown++;
        end
        wrong++;
      end
    end
    if (wrong > 0) begin
      $display("FAIL  %s: %0d flops hold the wrong bit", when, wrong);
      errors++;
    end
  endtask

  // After a functional reset every flop is compared with the register that
  // it keeps, and with any register merged into it. QN shows the stored value
  // inverted, so a flop that stores the complement shows the reset value
  // itself. A register left unknown by the RTL run has no reset and is only
  // counted.
  task automatic check_reset();
    int   checked;
    int   unchecked;
    int   merged;
    int   merged_unchecked;
    int   wrong;
    logic expected;
    logic seen;
    checked          = 0;
    unchecked        = 0;
    merged           = 0;
    merged_unchecked = 0;
    wrong            = 0;
    for (int index = 0; index < RESET_CHECKS; index++) begin
      if ($isunknown(reset_value[index])) begin
        if (reset_merged[index]) begin
          merged_unchecked++;
        end else begin
          unchecked++;
        end
        continue;
      end
      if (reset_merged[index]) begin
        merged++;
      end else begin
        checked++;
      end
      expected = ~(reset_value[index] ^ reset_complement[index]);
      seen     = probe[reset_probe[index]];
      if (seen !== expected) begin
        if (shown < SHOWN) begin
          $display("FAIL  reset: %s (%s, reset %b, stored %s) has QN %b, expected %b",
                   probe_name[reset_probe[index]], reset_register[index], reset_value[index],
                   reset_complement[index] ? "complement" : "value", seen, expected);
          shown++;
        end
        wrong++;
      end
    end
    $display("reset: %0d flops checked, %0d not checked (no reset value in the RTL run)",
             checked, unchecked);
    $display("reset: %0d merged registers checked, %0d not checked", merged, merged_unchecked);
    if (checked == 0) begin
      $display("FAIL  reset: no flop has a known reset value");
      errors++;
    end
    if (wrong > 0) begin
      $display("FAIL  reset: %0d registers read the wrong value", wrong);
      errors++;
    end
    reset_checked = checked + merged;
  endtask

  // The shortest delay after which scan_out repeats scan_in, with one fixed
  // inversion, at every later cycle. Before that the chain still holds
  // unknown start values.
  task automatic measure_chain(int chain, output int delay, output bit inverted);
    bit agrees;
    delay    = -1;
    inverted = 1'b0;
    for (int candidate = 1; candidate < shifts[chain] - MARGIN / 2 && delay < 0; candidate++) begin
      if ($isunknown(seen_out[chain][candidate])) begin
        continue;
      end
      inverted = seen_out[chain][candidate] ^ shifted_in[chain][0];
      agrees  = 1'b1;
      for (int cycle = candidate; cycle < shifts[chain] && agrees; cycle++) begin
        agrees = seen_out[chain][cycle] === (shifted_in[chain][cycle - candidate] ^ inverted);
      end
      if (agrees) begin
        delay = candidate;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int  delay;
    bit  inverted;

    scan_in = '0;
    errors  = 0;
    shown   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      shifts[chain]  = 0;
      pattern[chain] = 32'h9E37_79B9 + 32'h0101_0101 * chain;
    end

    // Reset values, then shift mode
    functional_reset();
    check_reset();
    scan_en   = 1'b1;
    test_mode = 1'b1;
    #(HALF_PERIOD);

    // Flush every chain on both clocks, then check every cycle
    repeat (LONGEST + MARGIN) begin
      shift(1'b1, 1'b1);
    end
    repeat (WINDOW) begin
      shift(1'b1, 1'b1);
      check_flops("on both clocks");
    end

    // Each clock alone, so that a chain on the wrong clock is seen
    repeat (3) begin
      shift(1'b1, 1'b0);
      check_flops("on clk alone");
    end
    repeat (3) begin
      shift(1'b0, 1'b1);
      check_flops("on axi_clk alone");
    end

    // Length and polarity seen at the ports
    for (int chain = 0; chain < CHAINS; chain++) begin
      measure_chain(chain, delay, inverted);
      if (delay == chain_length[chain] && inverted == chain_parity[chain]) begin
        $display("pass  chain %2d  %s %5d flops  %s", chain,
                 chain_clock[chain] ? "axi_clk" : "clk    ", delay,
                 inverted ? "inverting" : "non-inverting");
      end else begin
        if (delay < 0) begin
          $display("FAIL  chain %2d: scan_out never repeats scan_in", chain);
        end else begin
          $display("FAIL  chain %2d: %0d flops %s at the ports, %0d %s in the chain file", chain,
                   delay, inverted ? "inverting" : "non-inverting", chain_length[chain],
                   chain_parity[chain] ? "inverting" : "non-inverting");
        end
        errors++;
      end
    end

    if (errors > 0) begin
      $fatal(1, "scan shift: %0d checks failed", errors);
    end
    $display("scan shift: all %0d chains pass, %0d flops, %0d reset values, %0d spare flops off the chains",
             CHAINS, PROBES, reset_checked, SPARE_FLOPS);
    $finish;
  end

endmodule
