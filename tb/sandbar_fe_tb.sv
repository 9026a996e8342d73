// ----------------------------------------------------------------------------
// sandbar_fe_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`include "sandbar_fe_env.svh"

module sandbar_fe_tb;

  // ==========================================================================
  // Bench settings
  // ==========================================================================

  localparam real    DEFAULT_PERIOD_NS = 0.909;
  localparam real    SETTLE_NS         = 0.05;
  localparam int     AXI_TIMEOUT       = 600;
  localparam int     ALIGN_TIMEOUT     = 200;
  localparam int     DRAIN_TIMEOUT     = 600;
  localparam int     ERROR_TAIL        = 400;
  int                error_tail;
  localparam real    THROUGHPUT_GOAL   = 11.9;

  // ==========================================================================
  // Pins and design
  // ==========================================================================

  logic          clk;
  logic          axi_clk;
  logic          rst_n;
  logic          axi_rst_n;
  logic [383:0]  rx_data;
  logic [11:0]   rx_start;
  logic [11:0]   rx_valid;
  wire  [383:0]  tx_data;
  wire  [11:0]   tx_start;
  wire  [11:0]   tx_valid;
  logic [11:0]   s_axi_awaddr;
  logic          s_axi_awvalid;
  wire           s_axi_awready;
  logic [31:0]   s_axi_wdata;
  logic [3:0]    s_axi_wstrb;
  logic          s_axi_wvalid;
  wire           s_axi_wready;
  wire  [1:0]    s_axi_bresp;
  wire           s_axi_bvalid;
  logic          s_axi_bready;
  logic [11:0]   s_axi_araddr;
  logic          s_axi_arvalid;
  wire           s_axi_arready;
  wire  [31:0]   s_axi_rdata;
  wire  [1:0]    s_axi_rresp;
  wire           s_axi_rvalid;
  logic          s_axi_rready;
  logic          scan_en;
  logic          test_mode;
  logic [15:0]   scan_in;
  wire  [15:0]   scan_out;
  logic          cell_sync_in;
  wire           cell_sync_out;

  sandbar_fe dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .rx_data       (rx_data),
    .rx_start      (rx_start),
    .rx_valid      (rx_valid),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .cell_sync_in  (cell_sync_in),
    .cell_sync_out (cell_sync_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns;
  real high_ns;
  real low_ns;

  // axi_clk toggles on every rising edge of clk, in the same time step
  initial begin
    clk     = 1'b0;
    axi_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = DEFAULT_PERIOD_NS;
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns  = period_ns - high_ns;
    forever begin
      #(low_ns);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================

  sandbar_ref  model;
  tb_neighbor  neighbors[LINKS];
  tb_source    sources[LINKS];

  string       test_name;
  int          seed;
  int          verbose;
  longint      cycle;
  longint      watchdog_limit;
  int          bench_errors;
  longint      stop_cycle;
  bit          finished;

  bit          clk_reset_request;
  bit          rx_hold;
  bit          axi_reset_request;
  bit          axi_in_reset;
  longint      clk_reset_assert;
  longint      clk_reset_release;
  longint      axi_reset_assert;
  longint      axi_reset_release;

  bit          sync_enabled;
  longint      sync_force_cycle;
  longint      sync_hold_until;
  bit          sync_train;
  longint      sync_train_phase0;

  int          buffer_cells;
  int          pin_dest[LINKS];
  int          none_dest;
  int          pool_dest[$];
  bit [15:0]   route_shadow[ROUTE_ENTRIES];
  bit          route_used[ROUTE_ENTRIES];
  int          free_words[$];
  int          pending_entries[$];
  bit          no_reports[LINKS];

  longint      axi_last_accept;
  longint      axi_last_address;
  longint      axi_last_read;
  bit          hold_write_data;
  longint      config_settle;
  longint      last_activity;

  // taken is the cycle whose closing axi_clk edge took the address
  typedef struct {
    bit [31:0]   data;
    bit [1:0]    resp;
    longint      taken;
    longint      accept;
    longint      finish;
    bit          aborted;
  } axi_result_t;

  // ==========================================================================
  // Failures
  // ==========================================================================

  function automatic void fail(string text);
    bench_errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (stop_cycle == 0) stop_cycle = cycle + error_tail;
  endfunction

  function automatic int total_errors();
    int count;
    count = bench_errors + model.errors;
    for (int link = 0; link < LINKS; link++) count += neighbors[link].errors + sources[link].late_starts;
    return count;
  endfunction

  task automatic verdict();
    int count;
    count = total_errors();
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (count == 0) begin
      $display("BENCH PASS");
    end else begin
      // One simulator stops at the first $error, so the verdict line goes first.
      $display("BENCH FAIL");
      $error("%0d failures in test %s", count, test_name);
    end
    $finish;
  endtask

  // ==========================================================================
  // Per-cycle driver
  // ==========================================================================

  // Outputs are sampled and inputs driven at the falling edge of clk, so a value
  // driven here is the pin value of this cycle and is sampled at the next rising edge.
  always @(negedge clk) if (model != null) begin
    bit [383:0] rx_next;
    bit [11:0]  start_next;
    bit [11:0]  valid_next;
    bit         sync_next;
    int         phase;

    cycle++;
    phase = model.aligned ? model.phase_of(cycle) : -1;

    // resets
    if (clk_reset_request && rst_n) clk_reset_assert = cycle;
    if (!clk_reset_request && !rst_n && cycle > 0) clk_reset_release = cycle;
    rst_n = !clk_reset_request;
    if (axi_clk == 1'b0) begin
      if (axi_reset_request && axi_rst_n) axi_reset_assert = cycle;
      if (!axi_reset_request && !axi_rst_n && cycle > 0) axi_reset_release = cycle;
      axi_rst_n = !axi_reset_request;
    end
    axi_in_reset = !axi_rst_n;

    // Port quiet while its domain is in reset. The readies move only on axi_clk edges, so they
    // may follow the clk domain into reset one cycle later than its own registers.
    if (clk_reset_assert > 0 && cycle >= clk_reset_assert + RESET_SETTLE + 1 &&
        (cycle <= clk_reset_release || clk_reset_release < clk_reset_assert) && cycle > 4 * RESET_SETTLE) begin
      if (s_axi_awready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("s_axi_awready or s_axi_arready high while the clk domain is in reset");
    end
    if (axi_reset_assert > 0 && cycle >= axi_reset_assert + 2 * RESET_SETTLE &&
        (cycle <= axi_reset_release || axi_reset_release < axi_reset_assert) && cycle > 4 * RESET_SETTLE) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0 ||
          s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("AXI handshake outputs high while the axi_clk domain is in reset");
    end

    // No new cell starts from the reset pin until every ingress has surely left reset, since the
    // design may or may not take a start beat in between. Directed cells keep their cycles.
    rx_hold = clk_reset_request || (clk_reset_release > clk_reset_assert && cycle < clk_reset_release + RESET_SETTLE);

    // rx sources
    for (int link = 0; link < LINKS; link++) begin
      bit [31:0] word;
      bit        start;
      bit        valid;
      sources[link].hold = rx_hold;
      sources[link].step(cycle, phase, word, start, valid);
      rx_next[32*link +: 32] = word;
      start_next[link]       = start;
      valid_next[link]       = valid;
    end

    // cell_sync_in
    sync_next = 1'b0;
    if (sync_enabled && model.aligned && !model.realigning && phase == CELL_CYCLES - 1 && cycle >= sync_hold_until)
      sync_next = 1'b1;
    if (cycle == sync_force_cycle) sync_next = 1'b1;

    // The chip's own train runs on through a reset of this slice, but leaves out the cycles
    // in which the slice may or may not have left reset.
    if (sync_train) begin
      sync_next = ((cycle - sync_train_phase0) % CELL_CYCLES) == CELL_CYCLES - 1;
      if (cycle >= clk_reset_release && cycle < clk_reset_release + RESET_SETTLE) sync_next = 1'b0;
    end

    model.cycle(cycle, !clk_reset_request, rx_next, start_next, valid_next,
                tx_data, tx_start, tx_valid, sync_next, cell_sync_out);

    if (config_settle > 0 && cycle >= config_settle) begin
      for (int link = 0; link < LINKS; link++) if (model.config_moving[link]) model.link_config_end(link);
      config_settle = 0;
    end

    while (model.send_events.size() > 0) begin
      send_event_t sent;
      sent = model.send_events.pop_front();
      neighbors[sent.link].send(sent.dqueue, sent.beat0, model.cells_by_tag[sent.tag].words[0][DEST_BITS-1:0]);
      last_activity = cycle;
    end
    for (int link = 0; link < LINKS; link++) neighbors[link].clock(cycle, phase);
    if (model.aligned && cycle == model.phase0)
      for (int link = 0; link < LINKS; link++) neighbors[link].tick();

    rx_data      = rx_next;
    rx_start     = start_next;
    rx_valid     = valid_next;
    cell_sync_in = sync_next;
    scan_in      = 16'($urandom());

    if (stop_cycle == 0 && total_errors() > 0) stop_cycle = cycle + error_tail;
    if (!finished && stop_cycle > 0 && cycle >= stop_cycle) begin
      $display("stopping after the first failure");
      verdict();
    end
    if (!finished && cycle >= watchdog_limit) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, cycle));
      verdict();
    end
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic next_cycle();
    @(negedge clk);
    #(SETTLE_NS / 5);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) next_cycle();
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) next_cycle();
  endtask

  task automatic wait_cell_times(int count);
    wait_cycles(count * CELL_CYCLES);
  endtask

  // next cycle with a given phase
  function automatic longint future_phase(int phase, int ahead);
    longint target;
    target = cycle + ahead;
    while (model.phase_of(target) != phase) target++;
    return target;
  endfunction

  task automatic wait_aligned();
    int waited;
    waited = 0;
    while (!model.aligned) begin
      next_cycle();
      if (++waited > ALIGN_TIMEOUT * CELL_CYCLES) begin
        fail("no tx cell after the clk-domain reset");
        verdict();
      end
    end
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Returns at the falling edge of clk just before a rising edge of axi_clk
  task automatic axi_tick();
    next_cycle();
    while (axi_clk !== 1'b0) next_cycle();
  endtask

  task automatic axi_release_pins();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // route_word and config_link tell the model what changes at the accept
  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output axi_result_t result, input int order = -1, input int route_word = -1,
                           input bit [31:0] route_value = '0, input int config_link = -1);
    bit address_done = 0;
    bit data_done    = 0;
    int waited       = 0;
    int delay        = $urandom_range(2);
    int hold         = $urandom_range(1) ? $urandom_range(3, 1) : 0;
    bit seen         = 0;
    bit [1:0] seen_resp;
    if (order < 0) order = $urandom_range(2);
    result.aborted = 0;
    result.resp    = 2'bxx;
    result.data    = '0;
    axi_tick();
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = strobe;
    s_axi_awvalid = (order != 2);
    s_axi_wvalid  = (order != 1);
    forever begin
      bit address_take, data_take;
      #(SETTLE_NS);
      if (s_axi_bvalid === 1'b1) fail("s_axi_bvalid high before the write was taken");
      address_take = s_axi_awvalid && s_axi_awready;
      data_take    = s_axi_wvalid && s_axi_wready;
      axi_tick();
      if (axi_in_reset) begin
        axi_release_pins();
        result.aborted = 1;
        return;
      end
      if (address_take) begin
        address_done     = 1;
        result.taken     = cycle - 2;
        axi_last_address = cycle;
        s_axi_awvalid    = 1'b0;
        s_axi_awaddr     = 12'($urandom());
      end
      if (data_take) begin
        data_done    = 1;
        s_axi_wvalid = 1'b0;
        s_axi_wdata  = $urandom();
        s_axi_wstrb  = 4'($urandom());
      end
      if (address_done && data_done) break;
      if (address_done && order == 1 && !hold_write_data) begin
        s_axi_wdata  = data;
        s_axi_wstrb  = strobe;
        s_axi_wvalid = 1'b1;
      end
      if (data_done && order == 2) begin
        s_axi_awaddr  = address;
        s_axi_awvalid = 1'b1;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h: no address or data handshake", address));
        axi_release_pins();
        result.aborted = 1;
        return;
      end
    end
    result.accept   = cycle;
    axi_last_accept = cycle;
    if (route_word >= 0) begin
      model.route_write_begin(2 * route_word,     route_value[15:0]);
      model.route_write_begin(2 * route_word + 1, route_value[31:16]);
    end
    if (config_link >= 0) model.link_config_begin(config_link, merge(model.link_config_value(config_link), data, strobe) & LINK_CFG_MASK);
    waited = 0;
    // In some accesses bready waits for bvalid, which must then hold with its response.
    forever begin
      #(SETTLE_NS);
      if (seen && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== seen_resp))
        fail("s_axi_bvalid or s_axi_bresp changed before its handshake");
      if (s_axi_bvalid && s_axi_bready) begin
        result.resp   = s_axi_bresp;
        result.finish = cycle;
        if (route_word >= 0) begin
          model.route_change_to[2 * route_word]     = cycle + 2;
          model.route_change_to[2 * route_word + 1] = cycle + 2;
        end
        if (config_link >= 0) config_settle = cycle + 2;
        break;
      end
      if (s_axi_bvalid !== 1'b1 && s_axi_bvalid !== 1'b0) fail("s_axi_bvalid unknown");
      if (s_axi_bvalid === 1'b1 && !seen) begin
        seen      = 1;
        seen_resp = s_axi_bresp;
      end
      axi_tick();
      if (axi_in_reset) begin
        axi_release_pins();
        result.aborted = 1;
        return;
      end
      if (hold > 0) begin
        if (seen) begin
          hold--;
          if (hold == 0) s_axi_bready = 1'b1;
        end
      end else if (delay > 0) delay--;
      else s_axi_bready = 1'b1;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h: no response", address));
        axi_release_pins();
        result.aborted = 1;
        return;
      end
    end
    axi_tick();
    s_axi_bready = 1'b0;
    #(SETTLE_NS);
    if (s_axi_bvalid === 1'b1 && !axi_in_reset) fail("s_axi_bvalid still high after its handshake");
  endtask

  task automatic axi_read(input bit [11:0] address, output axi_result_t result);
    int waited;
    int delay;
    int hold;
    bit seen;
    bit [33:0] seen_response;
    waited = 0;
    delay = $urandom_range(2);
    hold = $urandom_range(1) ? $urandom_range(3, 1) : 0;
    seen = 0;
    result.aborted = 0;
    result.resp    = 2'bxx;
    result.data    = 'x;
    axi_tick();
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    forever begin
      bit take;
      #(SETTLE_NS);
      if (s_axi_rvalid === 1'b1) fail("s_axi_rvalid high before the read was taken");
      take = s_axi_arvalid && s_axi_arready;
      axi_tick();
      if (axi_in_reset) begin
        axi_release_pins();
        result.aborted = 1;
        return;
      end
      if (take) break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h: no address handshake", address));
        axi_release_pins();
        result.aborted = 1;
        return;
      end
    end
    s_axi_arvalid   = 1'b0;
    s_axi_araddr    = 12'($urandom());
    result.taken    = cycle - 2;
    result.accept   = cycle;
    axi_last_accept = cycle;
    axi_last_read   = cycle;
    waited = 0;
    forever begin
      #(SETTLE_NS);
      if (seen && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== seen_response))
        fail("s_axi_rvalid, s_axi_rresp or s_axi_rdata changed before its handshake");
      if (s_axi_rvalid && s_axi_rready) begin
        result.data   = s_axi_rdata;
        result.resp   = s_axi_rresp;
        result.finish = cycle;
        break;
      end
      if (s_axi_rvalid === 1'b1 && !seen) begin
        seen          = 1;
        seen_response = {s_axi_rresp, s_axi_rdata};
      end
      axi_tick();
      if (axi_in_reset) begin
        axi_release_pins();
        result.aborted = 1;
        return;
      end
      if (hold > 0) begin
        if (seen) begin
          hold--;
          if (hold == 0) s_axi_rready = 1'b1;
        end
      end else if (delay > 0) delay--;
      else s_axi_rready = 1'b1;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h: no response", address));
        axi_release_pins();
        result.aborted = 1;
        return;
      end
    end
    axi_tick();
    s_axi_rready = 1'b0;
    #(SETTLE_NS);
    if (s_axi_rvalid === 1'b1 && !axi_in_reset) fail("s_axi_rvalid still high after its handshake");
  endtask

  // ==========================================================================
  // Register access with checks
  // ==========================================================================

  // Reads are judged against the model where it knows the register
  task automatic read_register(input bit [11:0] address, output bit [31:0] data);
    axi_result_t result;
    int kind;
    int link;
    axi_read(address, result);
    data = result.data;
    if (result.aborted) return;
    kind = model.counter_of(address, link);
    if (kind >= 0) begin
      if (result.resp !== RESP_OKAY) fail($sformatf("read of counter %h: response %b", address, result.resp));
      else model.counter_read(kind, link, result.data, result.accept, result.finish);
      return;
    end
    if ((address & 12'hFFC) >= LINK_STS_BASE && (address & 12'hFFC) < LINK_STS_BASE + 4 * LINKS) begin
      if (result.resp !== RESP_OKAY) fail($sformatf("read of LINK_STS %h: response %b", address, result.resp));
      else model.link_status_read(((address & 12'hFFC) - LINK_STS_BASE) / 4, result.data, result.accept, result.finish);
      return;
    end
    if (result.resp !== RESP_OKAY) fail($sformatf("read of %h: response %b", address, result.resp));
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] expected, input string what);
    axi_result_t result;
    axi_read(address, result);
    if (result.aborted) return;
    if (result.resp !== RESP_OKAY || result.data !== expected)
      fail($sformatf("%s: read %h gave %h (response %b), expected %h", what, address, result.data,
                     result.resp, expected));
  endtask

  task automatic expect_slverr_read(input bit [11:0] address);
    axi_result_t result;
    axi_read(address, result);
    if (result.aborted) return;
    if (result.resp !== RESP_SLVERR || result.data !== 32'h0)
      fail($sformatf("read of unmapped %h gave %h with response %b, expected zero and SLVERR", address,
                     result.data, result.resp));
  endtask

  task automatic write_register(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                input bit [1:0] expected_resp = RESP_OKAY);
    axi_result_t result;
    axi_write(address, data, strobe, result);
    if (result.aborted) return;
    if (result.resp !== expected_resp)
      fail($sformatf("write of %h to %h (strobe %b): response %b, expected %b", data, address, strobe,
                     result.resp, expected_resp));
  endtask

  function automatic bit [31:0] merge(bit [31:0] old_value, bit [31:0] new_value, bit [3:0] strobe);
    bit [31:0] value;
    value = old_value;
    for (int lane = 0; lane < 4; lane++) if (strobe[lane]) value[8*lane +: 8] = new_value[8*lane +: 8];
    return value;
  endfunction

  task automatic write_link_config(int link, bit [31:0] value, bit [3:0] strobe = 4'hF);
    bit [31:0] merged;
    merged = merge(model.link_config_value(link), value, strobe) & LINK_CFG_MASK;
    model.link_config(link, merged);
    neighbors[link].queue_cap = merged[11:8];
    neighbors[link].buf_size  = merged[6:0];
    write_register(12'(LINK_CFG_BASE + 4 * link), value, strobe);
  endtask

  // LINK_CFG write under traffic, checked against the larger limits
  task automatic write_link_config_live(int link, bit [31:0] value);
    axi_result_t result;
    bit [31:0] merged;
    merged = value & LINK_CFG_MASK;
    if (merged[11:8] > neighbors[link].queue_cap) neighbors[link].queue_cap = merged[11:8];
    if (merged[6:0]  > neighbors[link].buf_size)  neighbors[link].buf_size  = merged[6:0];
    axi_write(12'(LINK_CFG_BASE + 4 * link), value, 4'hF, result, -1, -1, '0, link);
    if (!result.aborted && result.resp !== RESP_OKAY)
      fail($sformatf("LINK_CFG[%0d] write during traffic: response %b", link, result.resp));
  endtask

  // ==========================================================================
  // Route table
  // ==========================================================================

  function automatic int new_entry();
    int entry;
    if (pending_entries.size() == 0) begin
      int word;
      word = free_words.pop_front();
      pending_entries.push_back(2 * word);
      pending_entries.push_back(2 * word + 1);
    end
    entry = pending_entries.pop_front();
    route_used[entry] = 1;
    return entry;
  endfunction

  // A whole route word kept apart from traffic, for tests that write it at random
  function automatic int spare_word();
    int word;
    word = free_words.pop_front();
    route_used[2 * word]     = 1;
    route_used[2 * word + 1] = 1;
    route_shadow[2 * word]     = '0;
    route_shadow[2 * word + 1] = '0;
    return word;
  endfunction

  function automatic bit [15:0] entry_value(bit [11:0] reach, int dqueue);
    return {4'(dqueue), reach};
  endfunction

  function automatic bit [11:0] random_reach(int count);
    bit [11:0] reach;
    reach = '0;
    while ($countones(reach) < count) reach[$urandom_range(LINKS - 1)] = 1'b1;
    return reach;
  endfunction

  // Lookups may see the old or the new entries from the accept until the response.
  task automatic program_route_word(int word, bit [31:0] value, bit [3:0] strobe = 4'hF,
                                    bit [1:0] expected_resp = RESP_OKAY);
    axi_result_t result;
    bit [31:0] merged = merge({route_shadow[2*word+1], route_shadow[2*word]}, value, strobe);
    axi_write(12'(ROUTE_BASE + 4 * word), value, strobe, result, -1, word, merged);
    if (result.aborted) return;
    if (result.resp !== expected_resp) fail($sformatf("route word %0d write: response %b", word, result.resp));
    route_shadow[2*word]   = merged[15:0];
    route_shadow[2*word+1] = merged[31:16];
  endtask

  task automatic flush_routes(bit read_back);
    for (int entry = 0; entry < ROUTE_ENTRIES; entry += 2)
      if (route_used[entry] || route_used[entry + 1])
        program_route_word(entry / 2, {route_shadow[entry + 1], route_shadow[entry]});
    if (read_back)
      for (int entry = 0; entry < ROUTE_ENTRIES; entry += 2)
        if (route_used[entry] || route_used[entry + 1])
          expect_read(12'(ROUTE_BASE + 2 * entry), {route_shadow[entry + 1], route_shadow[entry]}, "route word");
  endtask

  function automatic int add_route(bit [11:0] reach, int dqueue);
    int entry;
    entry = new_entry();
    route_shadow[entry] = entry_value(reach, dqueue);
    return entry;
  endfunction

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  task automatic power_on_reset();
    clk_reset_request = 1;
    axi_reset_request = 1;
    wait_cycles(24);
    axi_reset_request = 0;
    clk_reset_request = 0;
    wait_cycles(2);
    wait_aligned();
  endtask

  task automatic stagger_sources();
    int phases[$];
    for (int phase = 0; phase < CELL_CYCLES; phase++) phases.push_back(phase);
    phases.shuffle();
    for (int link = 0; link < LINKS; link++) sources[link].slot_phase = phases[link];
  endtask

  task automatic setup();
    bit [31:0] info;
    power_on_reset();

    read_register(INFO_ADDR, info);
    buffer_cells = info[7:0];
    if (info[15:8] != LINKS || info[31:16] != 0)
      fail($sformatf("INFO = %h, expected %0d links in bits 15:8 and zero above", info, LINKS));
    if (buffer_cells < 16 || buffer_cells > 127) begin
      fail($sformatf("INFO reports BUFFER_CELLS = %0d", buffer_cells));
      buffer_cells = 64;
    end
    model.set_buffer_cells(buffer_cells);
    for (int link = 0; link < LINKS; link++) begin
      neighbors[link].buf_size  = buffer_cells;
      neighbors[link].queue_cap = RESET_QUEUE_CAP;
    end
    for (int link = 0; link < LINKS; link++)
      expect_read(12'(LINK_CFG_BASE + 4 * link), model.link_config_value(link), "LINK_CFG reset value");

    for (int link = 0; link < LINKS; link++) pin_dest[link] = add_route(12'(1) << link, $urandom_range(LINKS - 1));
    none_dest = add_route('0, 0);
    stagger_sources();
  endtask

  task automatic start_reports();
    for (int link = 0; link < LINKS; link++) begin
      sources[link].report_every = no_reports[link] ? 0 : REPORT_PERIOD;
      sources[link].slots_since_report = $urandom_range(REPORT_PERIOD - 1);
    end
  endtask

  // Every width from 12 links down to 3, unless all must reach every link
  task automatic workload_routes(int count, bit every_link = 0);
    for (int k = 0; k < count; k++) begin
      int width;
      case (k % 4)
        0:       width = LINKS;
        1:       width = 6;
        2:       width = 4;
        default: width = 3;
      endcase
      if (every_link) width = LINKS;
      // a quarter of the DQUEUE values name no queue
      pool_dest.push_back(add_route(random_reach(width), $urandom_range(15)));
    end
  endtask

  task automatic full_load(bit on);
    for (int link = 0; link < LINKS; link++) begin
      sources[link].destinations = pool_dest;
      sources[link].first_destination = on ? pin_dest[(link + 1) % LINKS] : -1;
      sources[link].full_load = on;
    end
  endtask

  // Stops new data, lets every queue drain and judges every counter
  task automatic finish_run();
    int quiet;
    int waited;
    bit [31:0] value;
    quiet = 0;
    waited = 0;
    // Reports in every cell time drain queues held by a small QUEUE_CAP quickly.
    for (int link = 0; link < LINKS; link++) begin
      sources[link].full_load = 0;
      if (!no_reports[link]) sources[link].report_every = 1;
      neighbors[link].unblock_all();
      neighbors[link].drain_every = 1;
    end
    while (quiet < 4 * CELL_CYCLES) begin
      bit idle;
      idle = 1;
      next_cycle();
      for (int link = 0; link < LINKS; link++) if (sources[link].carries_data() || neighbors[link].in_flight() > 0) idle = 0;
      if (model.certain_live_cells() > 0 || !idle || cycle - last_activity < 2 * CELL_CYCLES) quiet = 0;
      else quiet++;
      if (++waited > DRAIN_TIMEOUT * CELL_CYCLES) begin
        fail($sformatf("queues not drained: %0d cells still certain to be queued", model.certain_live_cells()));
        break;
      end
    end
    wait_cell_times(2 * REPORT_PERIOD + 2);

    for (int link = 0; link < LINKS; link++) begin
      read_register(12'(RX_CELLS_BASE   + 4 * link), value);
      read_register(12'(RX_FRAMING_BASE + 4 * link), value);
      read_register(12'(RX_NO_SLOT_BASE + 4 * link), value);
      read_register(12'(RX_DROPPED_BASE + 4 * link), value);
      read_register(12'(RX_OVERCOM_BASE + 4 * link), value);
      read_register(12'(TX_CELLS_BASE   + 4 * link), value);
      read_register(12'(LINK_STS_BASE   + 4 * link), value);
      expect_read(12'(LINK_CFG_BASE + 4 * link), model.link_config_value(link), "LINK_CFG");
    end
    read_register(SYNC_ERRORS_ADDR, value);
    expect_read(INFO_ADDR, {16'h0, 8'(LINKS), 8'(buffer_cells)}, "INFO");
    model.settle();

    $display("run %s: %0d data cells and %0d idle cells sent, %0d selections, %0d reports applied",
             test_name, model.data_sent, model.idle_sent, model.selections, model.reports_applied);
    for (int link = 0; link < LINKS; link++)
      if (neighbors[link].checked)
        $display("  tx %0d: neighbor peak %0d in one queue, %0d in all", link, neighbors[link].peak_queue,
                 neighbors[link].peak_total);
    verdict();
  endtask

  `include "sandbar_fe_tests.svh"

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin
    cycle             = -1;
    bench_errors      = 0;
    stop_cycle        = 0;
    finished          = 0;
    clk_reset_request = 1;
    rx_hold           = 0;
    axi_reset_request = 1;
    axi_in_reset      = 1;
    clk_reset_assert  = 0;
    clk_reset_release = 0;
    axi_reset_assert  = 0;
    axi_reset_release = 0;
    sync_enabled      = 1;
    sync_force_cycle  = -1;
    sync_hold_until   = 0;
    sync_train        = 0;
    sync_train_phase0 = 0;
    axi_last_accept   = -1;
    axi_last_address  = -1;
    axi_last_read     = -1;
    hold_write_data   = 0;
    config_settle     = 0;
    last_activity     = 0;
    buffer_cells      = 64;
    rst_n             = 1'b0;
    axi_rst_n         = 1'b0;
    rx_data           = '0;
    rx_start          = '0;
    rx_valid          = '0;
    scan_en           = 1'b0;
    test_mode         = 1'b0;
    scan_in           = '0;
    cell_sync_in      = 1'b0;
    s_axi_awaddr      = '0;
    s_axi_wdata       = '0;
    s_axi_wstrb       = '0;
    s_axi_araddr      = '0;
    axi_release_pins();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("error_tail=%d", error_tail)) error_tail = ERROR_TAIL;
    void'($urandom(seed));
    tb_source::next_tag = 32'h5A00_0000 + (seed << 20);

    model = new();
    model.verbose = verbose;
    for (int link = 0; link < LINKS; link++) begin
      neighbors[link] = new(link, 64);
      sources[link]   = new(link, neighbors[link]);
      sources[link].report_every = 0;
      no_reports[link] = 0;
    end
    for (int entry = 0; entry < ROUTE_ENTRIES; entry++) begin
      route_shadow[entry] = '0;
      route_used[entry]   = 0;
    end
    for (int word = 0; word < ROUTE_ENTRIES / 2; word++) free_words.push_back(word);
    free_words.shuffle();
    watchdog_limit = 400000;

    case (test_name)
      "workload":      test_workload();
      "circuit":       test_circuit();
      "reset_core":    test_reset_core();
      "reset_axi":     test_reset_axi();
      "buffer_fill":   test_buffer_fill();
      "credit_limit":  test_credit_limit();
      "report_timing": test_report_timing();
      "framing":       test_framing();
      "cell_sync":     test_cell_sync();
      "registers":     test_registers();
      "reset_flight":  test_reset_flight();
      "queue_join":    test_queue_join();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        verdict();
      end
    endcase
  end

endmodule
