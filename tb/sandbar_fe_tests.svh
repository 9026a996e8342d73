// ----------------------------------------------------------------------------
// sandbar_fe_tests.svh  Testbench runs selected by +test
// ----------------------------------------------------------------------------

  // ==========================================================================
  // Helpers for directed cells
  // ==========================================================================

  function automatic rx_job_t report_job(longint start_at, bit [47:0] report);
    rx_job_t job;
    job = tb_source::idle_job(start_at);
    job.words[1]       = report[31:0];
    job.words[2][15:0] = report[47:32];
    job.fill_report    = 0;
    return job;
  endfunction

  function automatic bit [47:0] one_queue(int queue, int cells);
    bit [47:0] report;
    report = '0;
    report[4*queue +: 4] = 4'(cells);
    return report;
  endfunction

  // Start cycle of a data cell whose selection falls in the given cycle
  function automatic longint start_for_selection(longint selection);
    return selection - OFFER_DELAY - (BEATS - 1);
  endfunction

  task automatic expect_counter(int base, int link, int unsigned expected, string what);
    axi_result_t result;
    axi_read(12'(base + 4 * link), result);
    if (result.aborted) return;
    if (result.resp !== RESP_OKAY || result.data !== expected)
      fail($sformatf("%s[%0d] = %0d (response %b), expected %0d", what, link, result.data, result.resp, expected));
    else begin
      int link_index;
      int kind;
      kind = model.counter_of(12'(base + 4 * link), link_index);
      model.counter_read(kind, link_index, result.data, result.accept, result.finish);
    end
  endtask

  task automatic wait_sent(int unsigned tag, int limit_cell_times);
    int waited;
    waited = 0;
    while (!(model.cells_by_tag.exists(tag) && model.cells_by_tag[tag].sent)) begin
      next_cycle();
      if (++waited > limit_cell_times * CELL_CYCLES) begin
        fail($sformatf("tag %h never sent", tag));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Workload and throughput
  // ==========================================================================

  task automatic test_workload();
    int uniform[$];
    int mixed[$];
    longint first_sent;
    realtime window_start;
    real rate;
    watchdog_limit = 60000;
    setup();
    workload_routes(24, 1);
    uniform = pool_dest;
    pool_dest.delete();
    workload_routes(24);
    mixed = pool_dest;
    flush_routes(0);
    start_reports();
    wait_cell_times(2 * REPORT_PERIOD);

    // uniform load over every link
    pool_dest = uniform;
    full_load(1);
    wait_cell_times(60);
    wait_until(future_phase(REQUEST_PHASE, 0));
    first_sent   = model.data_sent;
    window_start = $realtime;
    wait_cell_times(400);
    rate = real'(model.data_sent - first_sent) / 400.0;
    $display("FIGURE cells_per_cell_time %0.3f", rate);
    $display("FIGURE workload_start_ns %0d", longint'(window_start));
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    if (rate < THROUGHPUT_GOAL)
      fail($sformatf("full uniform load moved %0.3f cells per cell time, below %0.1f", rate, THROUGHPUT_GOAL));

    // Narrower reach masks, and a QUEUE_CAP that binds, so that the DQUEUE of each head cell
    // decides its request
    for (int link = 0; link < LINKS; link++) sources[link].destinations = mixed;
    for (int link = 0; link < LINKS; link++)
      write_link_config_live(link, (model.link_config_value(link) & ~32'h0F00) | 32'h0300);
    first_sent = model.data_sent;
    wait_cell_times(150);
    $display("mixed reach: %0.3f cells per cell time", real'(model.data_sent - first_sent) / 150.0);

    // Neighbors that forward one cell in three cell times, so that BUF_SIZE holds every link
    for (int link = 0; link < LINKS; link++) begin
      write_link_config_live(link, model.link_config_value(link) | 32'h0F00);
      neighbors[link].drain_every = 3;
    end
    wait_cell_times(96);
    finish_run();
  endtask

  // ==========================================================================
  // Circuit traffic
  // ==========================================================================

  task automatic test_circuit();
    int egress_of[LINKS];
    int circuit_dest[LINKS];
    int open_link;
    bit [31:0] status;
    longint previous[LINKS];
    int window;
    window = 8 * 2 * REPORT_PERIOD;
    watchdog_limit = 40000;
    setup();
    for (int link = 0; link < LINKS; link++) egress_of[link] = link;
    egress_of.shuffle();
    for (int link = 0; link < LINKS; link++)
      circuit_dest[link] = add_route(12'(1) << egress_of[link], $urandom_range(LINKS - 1));
    flush_routes(0);

    // link toward a traffic manager
    open_link = egress_of[3];
    no_reports[open_link] = 1;
    neighbors[open_link].checked = 0;
    write_link_config(open_link, model.link_config_value(open_link) & ~(32'h1 << 24));
    start_reports();
    wait_cell_times(2 * REPORT_PERIOD);

    // Each neighbor forwards a flow at line rate, so its reports show no occupancy and
    // outstanding after a report is exactly the sends of the last W cell times.
    for (int link = 0; link < LINKS; link++) begin
      neighbors[link].pass_through = 1;
      sources[link].destinations = '{circuit_dest[link]};
      sources[link].full_load = 1;
    end

    // reports in every phase
    for (int round = 0; round < 2; round++) begin
      int phases[$];
      for (int phase = 4 * round; phase < 4 * round + LINKS; phase++) phases.push_back(phase);
      phases.shuffle();
      for (int link = 0; link < LINKS; link++) sources[link].slot_phase = phases[link];
      wait_cell_times(40);

      wait_until(future_phase(REQUEST_PHASE, 0));
      for (int link = 0; link < LINKS; link++) previous[link] = model.sent_on[link];
      wait_cell_times(window);
      for (int link = 0; link < LINKS; link++) begin
        longint count;
        count = model.sent_on[link] - previous[link];
        $display("round %0d, tx %0d (rx report phase %0d): %0d cells in %0d cell times%s", round, link,
                 (sources[link].slot_phase + 2) % CELL_CYCLES, count, window, link == open_link ? " (credit off)" : "");
        if (count != window)
          fail($sformatf("circuit traffic: tx %0d sent %0d cells in %0d cell times, expected one per cell time",
                         link, count, window));
      end
    end

    // Setting CREDIT_EN again finds the no-credit flag still set from the reset, so the link
    // holds what is queued for it, past a committed count of 127, until its first report.
    for (int link = 0; link < LINKS; link++) sources[link].full_load = 0;
    begin
      int waited;
      waited = 0;
      while (model.certain_live_cells() > 0 && waited < DRAIN_TIMEOUT * CELL_CYCLES) begin
        next_cycle();
        waited++;
      end
    end
    wait_cell_times(4);
    write_link_config(open_link, model.link_config_value(open_link) | (32'h1 << 24));
    wait_cell_times(2);
    read_register(12'(LINK_STS_BASE + 4 * open_link), status);
    if (status[0] !== 1'b1) fail($sformatf("LINK_STS[%0d] = %h after CREDIT_EN was set again, expected NO_CREDIT", open_link, status));
    for (int link = 0; link < LINKS; link++)
      for (int k = 0; k < 11; k++) sources[link].push(tb_source::data_job(circuit_dest[3], -1));
    wait_cell_times(16);
    read_register(12'(LINK_STS_BASE + 4 * open_link), status);
    if (status !== 32'h0000_7F01)
      fail($sformatf("LINK_STS[%0d] = %h with 132 cells held, expected NO_CREDIT and committed 127", open_link, status));
    no_reports[open_link] = 0;
    sources[open_link].report_every = REPORT_PERIOD;
    timed_circuit(circuit_dest);
    finish_run();
  endtask

  // Each neighbor queues an arriving cell as this block would: selected at beat 15 + 3, requested
  // at the first step two cycles later, out of its queue at phase 9 of the grant's cell time, one
  // cell per cell time, with its report taken at phase 0 of every eighth cell time. Its cell time
  // starts 0 to 15 cycles after the block's, and its link delays cells and reports alike. Every
  // link carries one flow at the reset LINK_CFG (W = 6, QUEUE_CAP 15) and must send in every cell
  // time. Over three rounds every shift meets delay 0 and delay 29, the longest that W = 6
  // covers against a neighbor that selects each cell 3 cycles after its beat 15, and four links
  // take delays in between.
  task automatic timed_circuit(int circuit_dest[LINKS]);
    localparam int WARM_UP  = 24;
    localparam int MEASURED = 96;
    localparam int LONGEST  = 8 * (RESET_WINDOW + 1) - 19;
    int shifts[3][LINKS];
    int delays[3][LINKS];
    real worst;
    int misses;
    shifts = '{'{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11},
               '{12, 13, 14, 15, 0, 1, 2, 3, 4, 5, 6, 7},
               '{8, 9, 10, 11, 12, 13, 14, 15, 3, 6, 10, 14}};
    delays = '{'{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0},
               '{0, 0, 0, 0, LONGEST, LONGEST, LONGEST, LONGEST, LONGEST, LONGEST, LONGEST, LONGEST},
               '{LONGEST, LONGEST, LONGEST, LONGEST, LONGEST, LONGEST, LONGEST, LONGEST, 8, 13, 21, 26}};
    worst  = LINKS;
    misses = 0;

    for (int round = 0; round < 3; round++) begin
      int order[LINKS];
      longint previous[LINKS];
      longint count[LINKS];
      longint total;
      real rate;
      int waited;

      // quiet links, empty neighbors
      for (int link = 0; link < LINKS; link++) sources[link].full_load = 0;
      waited = 0;
      while (waited < DRAIN_TIMEOUT * CELL_CYCLES) begin
        bit busy;
        busy = model.certain_live_cells() > 0;
        for (int link = 0; link < LINKS; link++)
          if (neighbors[link].total > 0 || neighbors[link].in_flight() > 0) busy = 1;
        if (!busy) break;
        next_cycle();
        waited++;
      end
      wait_cell_times(2);

      for (int link = 0; link < LINKS; link++) order[link] = link;
      order.shuffle();
      for (int k = 0; k < LINKS; k++) begin
        int link;
        link = order[k];
        neighbors[link].pass_through = 0;
        neighbors[link].checked      = 1;
        neighbors[link].empty();
        neighbors[link].timed        = 1;
        neighbors[link].phase_shift  = shifts[round][k];
        neighbors[link].link_delay   = delays[round][k];
        sources[link].slot_phase     = (shifts[round][k] + delays[round][k]) % CELL_CYCLES;
        sources[link].report_every   = REPORT_PERIOD;
        sources[link].destinations   = '{circuit_dest[link]};
        sources[link].full_load      = 1;
      end
      wait_cell_times(WARM_UP);

      wait_until(future_phase(REQUEST_PHASE, 0));
      for (int link = 0; link < LINKS; link++) begin
        previous[link] = model.sent_on[link];
        count[link]    = 0;
      end
      for (int time_index = 0; time_index < MEASURED; time_index++) begin
        wait_cycles(CELL_CYCLES);
        for (int link = 0; link < LINKS; link++) begin
          count[link] += model.sent_on[link] - previous[link];
          if (model.sent_on[link] - previous[link] != 1) begin
            misses++;
            if (misses <= 24)
              $display("timed neighbors: tx %0d sent %0d cells in the cell time from cycle %0d, expected one",
                       link, model.sent_on[link] - previous[link], model.phase0);
          end
          previous[link] = model.sent_on[link];
        end
      end
      total = 0;
      for (int link = 0; link < LINKS; link++) begin
        total += count[link];
        $display("timed round %0d, tx %0d: neighbor cell time %0d cycles behind, link delay %0d cycles, %0d cells in %0d cell times, peak %0d in one queue",
                 round, link, neighbors[link].phase_shift, neighbors[link].link_delay, count[link], MEASURED,
                 neighbors[link].peak_queue);
      end
      rate = real'(total) / MEASURED;
      $display("timed round %0d: %0.3f cells per cell time", round, rate);
      if (rate < worst) worst = rate;
    end

    for (int link = 0; link < LINKS; link++) begin
      sources[link].full_load     = 0;
      neighbors[link].link_delay  = 0;
      neighbors[link].phase_shift = 0;
    end
    $display("FIGURE circuit_cells_per_cell_time %0.3f", worst);
    if (misses > 0)
      fail($sformatf("timed neighbors: %0d link cell times without a cell in %0d rounds of %0d cell times", misses, 3,
                     MEASURED));
    if (worst < THROUGHPUT_GOAL)
      fail($sformatf("circuit traffic moved %0.3f cells per cell time in its worst round, below %0.1f", worst,
                     THROUGHPUT_GOAL));
  endtask

  // ==========================================================================
  // Reset of the clk domain
  // ==========================================================================

  task automatic core_reset_episode(int kind, int spare_word, int delay);
    axi_result_t pre;
    axi_result_t queued;
    axi_result_t post;
    longint mark;
    bit [31:0] info;
    bit [31:0] old_word;
    bit [31:0] new_word;
    mark = axi_last_accept;
    info = {16'h0, 8'(LINKS), 8'(buffer_cells)};
    old_word = {route_shadow[2*spare_word+1], route_shadow[2*spare_word]};
    new_word = {4'd9, 12'($urandom()), 4'd7, 12'($urandom())};

    // Kind 0 reads INFO and kind 1 writes a route word. Kind 2 sends the write data only
    // once the clk domain is in reset, so the write cannot be done and must get SLVERR.
    // Kind 3 queues an INFO read behind a route write when the reset comes.
    hold_write_data = (kind == 2);
    if (kind == 2) mark = axi_last_address;
    if (kind == 3) mark = axi_last_read;
    queued.aborted = 0;
    queued.resp    = RESP_OKAY;
    queued.data    = info;
    fork
      begin
        if (kind == 0) axi_read(INFO_ADDR, pre);
        else axi_write(12'(ROUTE_BASE + 4 * spare_word), new_word, 4'hF, pre, (kind == 2) ? 1 : -1);
      end
      begin
        if (kind == 3) begin
          longint write_mark;
          write_mark = axi_last_accept;
          while (axi_last_accept == write_mark) next_cycle();
          axi_read(INFO_ADDR, queued);
        end
      end
      begin
        if (kind == 2) while (axi_last_address == mark) next_cycle();
        else if (kind == 3) while (axi_last_read == mark) next_cycle();
        else while (axi_last_accept == mark) next_cycle();
        wait_cycles(delay);
        // neighbors stay full
        for (int link = 0; link < LINKS; link++) begin
          sources[link].stop();
          sources[link].report_every = 0;
          neighbors[link].fill(neighbors[link].buf_size);
          neighbors[link].drain_every = 0;
        end
        clk_reset_request = 1;
        wait_cycles(2 * RESET_SETTLE);
        hold_write_data = 0;
        // a report inside the reset
        sources[kind].push(report_job(cycle + BEATS, '0));
        wait_cycles(24 - 2 * RESET_SETTLE);
      end
    join

    if (verbose > 0)
      $display("clk-domain reset episode %0d: earlier access response %b, queued read response %b", kind,
               pre.resp, queued.resp);

    // access across the reset
    if (pre.aborted) fail("access accepted before the clk-domain reset did not complete");
    else if (pre.resp !== RESP_SLVERR && pre.resp !== RESP_OKAY)
      fail($sformatf("access across the clk-domain reset: response %b", pre.resp));
    else if (kind == 0 && pre.resp === RESP_OKAY && pre.data !== info)
      fail($sformatf("INFO read across the clk-domain reset gave %h with OKAY", pre.data));
    else if (kind == 2 && pre.resp !== RESP_SLVERR)
      fail($sformatf("write whose data came during the clk-domain reset: response %b, expected SLVERR", pre.resp));
    if (queued.aborted || (queued.resp !== RESP_SLVERR && queued.resp !== RESP_OKAY) ||
        (queued.resp === RESP_OKAY && queued.data !== info))
      fail($sformatf("INFO read queued across the clk-domain reset: %h, response %b", queued.data, queued.resp));

    // An address taken after the rising edge of clk that ends the first cycle with rst_n
    // low is held and performed.
    if (!pre.aborted && pre.resp === RESP_SLVERR && !model.access_may_meet_reset(pre.taken, pre.finish))
      fail($sformatf("access whose address was taken at the edge after cycle %0d, after rst_n was low in cycle %0d: SLVERR",
                     pre.taken, clk_reset_assert));
    if (kind == 3 && queued.resp === RESP_SLVERR && !model.access_may_meet_reset(queued.taken, queued.finish))
      fail($sformatf("INFO read whose address was taken at the edge after cycle %0d, after rst_n was low in cycle %0d: SLVERR",
                     queued.taken, clk_reset_assert));

    // Zero reports around the end of the first eight cell times, of which only the last is used
    clk_reset_request = 0;
    if (kind < 2)
      fork
        begin
          int edges[4];
          int shift;
          shift = kind;
          edges = '{2 * CELL_CYCLES + 7, REPORT_HOLD_TIMES * CELL_CYCLES - 4,
                    REPORT_HOLD_TIMES * CELL_CYCLES - 1, REPORT_HOLD_TIMES * CELL_CYCLES};
          wait_aligned();
          foreach (edges[k]) begin
            int link;
            link = 3 * k + 1 + shift;
            neighbors[link].empty();
            sources[link].push(report_job(model.phase0 + edges[k] - 2, '0));
            sources[(link + 6) % LINKS].push(tb_source::data_job(pin_dest[link], -1));
          end
        end
      join_none

    // access right after the reset
    axi_read(12'(ROUTE_BASE + 4 * (pin_dest[0] / 2)), post);
    if (post.resp !== RESP_OKAY ||
        post.data !== {route_shadow[pin_dest[0] | 1], route_shadow[pin_dest[0] & ~1]})
      fail($sformatf("route word read right after the clk-domain reset: %h (response %b), expected %h",
                     post.data, post.resp, {route_shadow[pin_dest[0] | 1], route_shadow[pin_dest[0] & ~1]}));
    expect_read(12'(LINK_CFG_BASE + 4 * 5), model.link_config_value(5), "LINK_CFG after reset");
    read_register(12'(RX_CELLS_BASE + 4 * 2), post.data);
    read_register(12'(TX_CELLS_BASE + 4 * 7), post.data);
    for (int link = 0; link < LINKS; link++) read_register(12'(LINK_STS_BASE + 4 * link), post.data);
    write_register(12'(LINK_CFG_BASE + 4 * 5), model.link_config_value(5), 4'hF);

    // route word after the reset
    if (kind != 0) begin
      axi_result_t check;
      axi_read(12'(ROUTE_BASE + 4 * spare_word), check);
      if (pre.resp === RESP_OKAY && check.data !== new_word)
        fail($sformatf("route write answered OKAY across the clk-domain reset, but the word reads %h, expected %h",
                       check.data, new_word));
      else if (check.data !== new_word && check.data !== old_word)
        fail($sformatf("route word after a write cut by the clk-domain reset reads %h, expected %h or %h",
                       check.data, old_word, new_word));
      program_route_word(spare_word, new_word);
      expect_read(12'(ROUTE_BASE + 4 * spare_word), new_word, "route word written again");
    end

    wait_aligned();

    for (int link = 0; link < LINKS; link++) begin
      sources[link].report_every = REPORT_PERIOD;
      sources[link].slots_since_report = REPORT_PERIOD - 1 - $urandom_range(3);
    end
    full_load(1);
    wait_cell_times(2 * REPORT_PERIOD);
    for (int link = 0; link < LINKS; link++) neighbors[link].drain_every = 1;
    wait_cell_times(4 * REPORT_PERIOD);
  endtask

  // A single-cycle clk-domain reset in the first or the second clk cycle after the axi_clk edge
  // that accepts a route-table access, so that it meets the access in the clk domain. A read of
  // another route word is raised in cycle r, the first with rst_n high again, which follows an
  // axi_clk edge after the later reset and falls between two after the earlier one. The cut
  // access may still wait for its response then.
  task automatic access_across_reset(bit write, int late_edge, int word, int other);
    bit [31:0] old_word;
    bit [31:0] new_word;
    bit [31:0] other_word;
    bit [31:0] check;
    bit        address_done;
    bit        data_done;
    bit        cut_done;
    bit        next_raised;
    bit        next_done;
    bit [1:0]  cut_resp;
    bit [1:0]  next_resp;
    bit [31:0] next_data;
    longint    pulse;
    int        waited;
    old_word   = {route_shadow[2*word+1], route_shadow[2*word]};
    other_word = {route_shadow[2*other+1], route_shadow[2*other]};
    new_word   = ~old_word;
    address_done = 0;
    data_done    = !write;
    cut_done     = 0;
    next_raised  = 0;
    next_done    = 0;
    waited       = 0;

    // cut access
    axi_tick();
    if (write) begin
      s_axi_awaddr  = 12'(ROUTE_BASE + 4 * word);
      s_axi_wdata   = new_word;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
    end else begin
      s_axi_araddr  = 12'(ROUTE_BASE + 4 * word);
      s_axi_arvalid = 1'b1;
    end
    forever begin
      bit address_take;
      bit data_take;
      #(SETTLE_NS);
      address_take = write ? (s_axi_awvalid && s_axi_awready) : (s_axi_arvalid && s_axi_arready);
      data_take    = write && s_axi_wvalid && s_axi_wready;
      if ((address_done || address_take) && (data_done || data_take)) begin
        fork
          begin
            if (late_edge) next_cycle();
            clk_reset_request = 1;
            next_cycle();
            clk_reset_request = 0;
          end
        join_none
      end
      axi_tick();
      if (address_take) begin
        address_done  = 1;
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (data_take) begin
        data_done    = 1;
        s_axi_wvalid = 1'b0;
      end
      if (address_done && data_done) break;
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("route word %0d %s before the reset: never accepted", word, write ? "write" : "read"));
        axi_release_pins();
        return;
      end
    end
    axi_last_accept = cycle;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    pulse = clk_reset_assert;

    // Both responses, with the next read raised in cycle r. Handshakes are judged only before a
    // rising edge of axi_clk.
    waited = 0;
    while (!(cut_done && next_done)) begin
      bit next_take;
      if (!next_raised && rst_n && !clk_reset_request && clk_reset_assert == pulse &&
          clk_reset_release > pulse && cycle >= clk_reset_release) begin
        s_axi_araddr  = 12'(ROUTE_BASE + 4 * other);
        s_axi_arvalid = 1'b1;
        next_raised   = 1;
        if (verbose > 0) $display("reset pin low in cycle %0d, next read raised in %0d", pulse, cycle);
      end
      #(SETTLE_NS);
      if (axi_clk !== 1'b0) begin
        next_cycle();
        continue;
      end
      if (write && s_axi_bvalid === 1'b1 && !cut_done) begin
        cut_done = 1;
        cut_resp = s_axi_bresp;
        if (verbose > 0) $display("cut write response %b in cycle %0d", cut_resp, cycle);
      end
      if (s_axi_rvalid === 1'b1) begin
        if (!write && !cut_done) begin
          cut_done = 1;
          cut_resp = s_axi_rresp;
          if (verbose > 0) $display("cut read response %b in cycle %0d", cut_resp, cycle);
        end else if (!next_raised || s_axi_arvalid) begin
          fail("s_axi_rvalid high before the read after the reset was taken");
        end else begin
          next_done = 1;
          next_resp = s_axi_rresp;
          next_data = s_axi_rdata;
          if (verbose > 0) $display("next read response %b in cycle %0d", next_resp, cycle);
        end
      end
      next_take = s_axi_arvalid && s_axi_arready;
      next_cycle();
      if (next_take) begin
        if (verbose > 0) $display("next read accepted at the edge after cycle %0d", cycle - 1);
        axi_last_accept = cycle;
        s_axi_arvalid   = 1'b0;
        s_axi_araddr    = 12'($urandom());
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("bus hung after a single-cycle clk-domain reset in cycle %0d: %s response %s, read after it %s",
                       pulse, write ? "write" : "read", cut_done ? "seen" : "missing", next_done ? "done" : "pending"));
        axi_release_pins();
        return;
      end
    end
    axi_release_pins();

    if (cut_resp !== RESP_SLVERR)
      fail($sformatf("route %s accepted before a single-cycle clk-domain reset in cycle %0d (clk edge %0d after the accept): response %b, expected SLVERR",
                     write ? "write" : "read", pulse, late_edge + 1, cut_resp));
    if (next_resp !== RESP_OKAY || next_data !== other_word)
      fail($sformatf("read raised in cycle r after a single-cycle clk-domain reset in cycle %0d: %h (response %b), expected %h",
                     pulse, next_data, next_resp, other_word));

    // A write cut by the reset may have changed either copy, so it is written again.
    if (write) begin
      axi_result_t result;
      axi_read(12'(ROUTE_BASE + 4 * word), result);
      if (result.data !== old_word && result.data !== new_word)
        fail($sformatf("route word after a write cut by the clk-domain reset reads %h, expected %h or %h",
                       result.data, old_word, new_word));
      program_route_word(word, new_word);
      expect_read(12'(ROUTE_BASE + 4 * word), new_word, "route word written again");
    end
    read_register(12'(RX_CELLS_BASE + 4 * 4), check);
    wait_aligned();
    wait_cell_times(REPORT_HOLD_TIMES + 2 * REPORT_PERIOD);
  endtask

  // Raises an access in the present cycle and follows it to its response, with bready and rready
  // high. Handshakes are judged only before a rising edge of axi_clk.
  task automatic access_now(bit write, bit [11:0] address, bit [31:0] value, output axi_result_t result);
    bit address_done;
    bit data_done;
    int waited;
    result.aborted = 0;
    result.resp    = 2'bxx;
    result.data    = 'x;
    result.taken   = -1;
    address_done   = 0;
    data_done      = !write;
    waited         = 0;
    if (write) begin
      s_axi_awaddr  = address;
      s_axi_wdata   = value;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
    end else begin
      s_axi_araddr  = address;
      s_axi_arvalid = 1'b1;
    end
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;
    forever begin
      bit address_take;
      bit data_take;
      #(SETTLE_NS);
      if (axi_clk !== 1'b0) begin
        next_cycle();
        continue;
      end
      if (write ? (s_axi_bvalid === 1'b1) : (s_axi_rvalid === 1'b1)) begin
        if (!(address_done && data_done)) fail($sformatf("response to the access of %h before it was taken", address));
        result.resp   = write ? s_axi_bresp : s_axi_rresp;
        result.data   = write ? 32'h0 : s_axi_rdata;
        result.finish = cycle;
        break;
      end
      address_take = write ? (s_axi_awvalid && s_axi_awready) : (s_axi_arvalid && s_axi_arready);
      data_take    = write && s_axi_wvalid && s_axi_wready;
      next_cycle();
      if (address_take) begin
        address_done  = 1;
        result.taken  = cycle - 1;
        result.accept = cycle - 1;
        s_axi_awvalid = 1'b0;
        s_axi_arvalid = 1'b0;
      end
      if (data_take) begin
        data_done    = 1;
        s_axi_wvalid = 1'b0;
      end
      if (++waited > AXI_TIMEOUT) begin
        fail($sformatf("access of %h raised in cycle %0d: no response", address, cycle - 2 * waited));
        result.aborted = 1;
        break;
      end
    end
    next_cycle();
    axi_release_pins();
    axi_last_accept = cycle;
  endtask

  // Cycle from now on that follows a rising edge of axi_clk, or falls between two
  function automatic longint cycle_on_edge(longint earliest, bit after_edge);
    longint target;
    target = earliest;
    if ((axi_clk ^ 1'((target - cycle) % 2)) != after_edge) target++;
    return target;
  endfunction

  // A reset of one or two cycles, and an access raised in cycle r, the first with rst_n high
  // again, which either follows a rising edge of axi_clk or falls between two. An INFO read and
  // a LINK_CFG write must return their own response, and the write must read back.
  task automatic first_access(int length, bit after_edge, bit write, int link);
    longint low;
    longint first_high;
    bit [31:0] expected;
    axi_result_t result;
    string access;
    string timing;
    access = write ? "LINK_CFG write" : "INFO read";
    timing = after_edge ? "after an axi_clk edge" : "between axi_clk edges";
    first_high = cycle_on_edge(cycle + 4, after_edge);
    low = first_high - length;
    wait_until(low - 1);
    clk_reset_request = 1;
    wait_until(first_high - 1);
    clk_reset_request = 0;
    wait_until(first_high);
    if (rst_n !== 1'b1 || clk_reset_release != first_high || axi_clk !== after_edge)
      fail($sformatf("bench: cycle r = %0d after a reset from %0d is not as planned", first_high, low));

    if (write) begin
      expected = (model.link_config_value(link) & ~32'h0F00) | (32'(8 + 2 * (length - 1) + after_edge) << 8);
      model.link_config(link, expected);
    end else begin
      expected = {16'h0, 8'(LINKS), 8'(buffer_cells)};
    end
    access_now(write, write ? 12'(LINK_CFG_BASE + 4 * link) : 12'(INFO_ADDR), expected, result);
    $display("clk-domain reset of %0d cycles from %0d, %s raised in cycle r = %0d (%s): address taken at the edge after cycle %0d, response %b",
             length, low, access, first_high, timing, result.taken, result.resp);
    if (!result.aborted && write && result.resp !== RESP_OKAY)
      fail($sformatf("LINK_CFG write raised in cycle r after a clk-domain reset of %0d cycles (%s): response %b, expected OKAY",
                     length, timing, result.resp));
    if (!result.aborted && !write && (result.resp !== RESP_OKAY || result.data !== expected))
      fail($sformatf("INFO read raised in cycle r after a clk-domain reset of %0d cycles (%s): %h with response %b, expected %h with OKAY",
                     length, timing, result.data, result.resp, expected));
    if (!result.aborted && result.resp === RESP_SLVERR && !model.access_may_meet_reset(result.taken, result.finish))
      fail($sformatf("address taken at the edge after cycle %0d met the reset whose pin was low from cycle %0d",
                     result.taken, low));
    if (write) expect_read(12'(LINK_CFG_BASE + 4 * link), expected, "LINK_CFG written in cycle r");
    wait_aligned();
    wait_cell_times(2);
  endtask

  // rst_n low from cycle p to p + 3, where p ends at a rising edge of axi_clk, and a route-table
  // write raised in p + 1, so that its address can be taken at the edge that ends p + 2. It must
  // be done once the reset is over, in both copies of the table.
  task automatic route_write_in_reset(int word, int old_link, int new_link);
    localparam int LENGTH = 4;
    longint low;
    bit [31:0] new_word;
    axi_result_t result;
    rx_job_t low_half;
    rx_job_t high_half;
    new_word = {entry_value(12'(1) << new_link, 2), entry_value(12'(1) << new_link, 1)};
    low = cycle_on_edge(cycle + 4, 1'b0);
    wait_until(low - 1);
    clk_reset_request = 1;
    wait_until(low + 1);
    fork
      begin
        wait_until(low + LENGTH - 1);
        clk_reset_request = 0;
      end
      access_now(1, 12'(ROUTE_BASE + 4 * word), new_word, result);
    join
    $display("clk-domain reset from %0d to %0d, route write raised in cycle %0d: address taken at the edge after cycle %0d, response %b",
             low, low + LENGTH - 1, low + 1, result.taken, result.resp);
    if (result.aborted) return;
    if (result.resp !== RESP_OKAY)
      fail($sformatf("route write taken at the edge after cycle %0d, in a clk-domain reset from cycle %0d to %0d: response %b, expected OKAY",
                     result.taken, low, low + LENGTH - 1, result.resp));
    if (result.resp === RESP_SLVERR && !model.access_may_meet_reset(result.taken, result.finish))
      fail($sformatf("address taken at the edge after cycle %0d met the reset whose pin was low from cycle %0d",
                     result.taken, low));
    model.route_write_begin(2 * word, new_word[15:0]);
    model.route_write_begin(2 * word + 1, new_word[31:16]);
    model.route_write_end(2 * word);
    model.route_write_end(2 * word + 1);
    route_shadow[2 * word]     = new_word[15:0];
    route_shadow[2 * word + 1] = new_word[31:16];
    expect_read(12'(ROUTE_BASE + 4 * word), new_word, "route word written during the clk-domain reset");

    // a lookup from each copy
    wait_aligned();
    low_half  = tb_source::data_job(2 * word, -1);
    high_half = tb_source::data_job(2 * word, -1);
    sources[2].push(low_half);
    sources[8].push(high_half);
    wait_sent(low_half.words[3], 6 * REPORT_PERIOD);
    wait_sent(high_half.words[3], 6 * REPORT_PERIOD);
    if (model.cells_by_tag.exists(low_half.words[3]) && model.cells_by_tag[low_half.words[3]].sent &&
        model.cells_by_tag[low_half.words[3]].egress != new_link)
      fail($sformatf("cell from rx 2 after the route write went to tx %0d, expected %0d",
                     model.cells_by_tag[low_half.words[3]].egress, new_link));
    if (model.cells_by_tag.exists(high_half.words[3]) && model.cells_by_tag[high_half.words[3]].sent &&
        model.cells_by_tag[high_half.words[3]].egress != new_link)
      fail($sformatf("cell from rx 8 after the route write went to tx %0d, expected %0d",
                     model.cells_by_tag[high_half.words[3]].egress, new_link));
    wait_cell_times(2);
  endtask

  task automatic test_reset_core();
    localparam int OLD_LINK = 5;
    localparam int NEW_LINK = 6;
    int spare;
    int other;
    int probe;
    watchdog_limit = 60000;
    setup();
    workload_routes(24);
    spare = spare_word();
    other = spare_word();
    probe = spare_word();
    route_shadow[2 * other]     = 16'h3C5A;
    route_shadow[2 * other + 1] = 16'hC3A5;
    route_shadow[2 * probe]     = entry_value(12'(1) << OLD_LINK, 1);
    route_shadow[2 * probe + 1] = entry_value(12'(1) << OLD_LINK, 2);
    flush_routes(0);
    start_reports();
    wait_cell_times(2 * REPORT_PERIOD);
    full_load(1);
    wait_cell_times(60);
    core_reset_episode(0, spare, 0);
    core_reset_episode(1, spare, 0);
    core_reset_episode(2, spare, 1);
    core_reset_episode(3, spare, 0);
    for (int write = 0; write < 2; write++)
      for (int late_edge = 0; late_edge < 2; late_edge++) access_across_reset(write, late_edge, spare, other);
    for (int length = 1; length <= 2; length++)
      for (int after_edge = 0; after_edge < 2; after_edge++)
        for (int write = 0; write < 2; write++) first_access(length, after_edge, write, LINKS - 1);
    route_write_in_reset(probe, OLD_LINK, NEW_LINK);
    finish_run();
  endtask

  // ==========================================================================
  // Cells in flight at a reset of the clk domain
  // ==========================================================================

  task automatic wait_neighbor_empty(int link);
    int waited;
    waited = 0;
    while (neighbors[link].total > 0 || neighbors[link].in_flight() > 0) begin
      next_cycle();
      if (++waited > DRAIN_TIMEOUT * CELL_CYCLES) begin
        fail($sformatf("neighbor of tx %0d never drained", link));
        return;
      end
    end
  endtask

  // Tx link feeds downstream queue dqueue, which is blocked and holds 10 cells while the last 5
  // sent are still on the link when the reset comes. Sent back to back just before the reset,
  // they reach the neighbor during the first eight cell times after it, so every report of
  // those cell times misses some of them. Cells queued after the reset must stay until the
  // neighbor drains.
  task automatic flight_episode(int link, int rx, int length, int delay_times, int report_phase);
    localparam int HELD = 10;
    localparam int ON_LINK = 5;
    int dqueue;
    int unsigned tags[$];
    int unsigned later[$];
    longint received;
    longint reset_cycle;
    bit [31:0] status;
    dqueue = route_shadow[pin_dest[link]][15:12];

    // empty neighbor and no outstanding cells
    neighbors[link].link_delay = delay_times * CELL_CYCLES;
    neighbors[link].unblock_all();
    neighbors[link].drain_every = 1;
    sources[link].report_every = 1;
    wait_neighbor_empty(link);
    wait_cell_times(RESET_WINDOW + 3);
    sources[link].report_every = 0;
    neighbors[link].block(dqueue);
    wait_cell_times(2);

    for (int k = 0; k < HELD + ON_LINK; k++) begin
      rx_job_t job;
      if (k == HELD) begin
        wait_sent(tags[HELD - 1], HELD + 8);
        while (neighbors[link].occupancy[dqueue] < HELD && neighbors[link].in_flight() > 0) next_cycle();
      end
      job = tb_source::data_job(pin_dest[link], -1);
      tags.push_back(job.words[3]);
      sources[rx].push(job);
    end
    wait_sent(tags[HELD + ON_LINK - 1], ON_LINK + 8);

    // reset in the cycle after the last beat of the last cell
    reset_cycle = model.cells_by_tag[tags[HELD + ON_LINK - 1]].sent_cycle + CELL_CYCLES;
    wait_until(reset_cycle - 1);
    if (neighbors[link].occupancy[dqueue] != HELD || neighbors[link].in_flight() != ON_LINK)
      fail($sformatf("bench: neighbor of tx %0d holds %0d cells with %0d on the link before the reset, expected %0d and %0d",
                     link, neighbors[link].occupancy[dqueue], neighbors[link].in_flight(), HELD, ON_LINK));
    received = neighbors[link].received;
    clk_reset_request = 1;
    wait_cycles(length);
    clk_reset_request = 0;
    sources[link].slot_phase   = report_phase;
    sources[link].report_every = 1;
    wait_aligned();
    if (verbose > 0)
      $display("flight episode: reset of %0d cycles from %0d, link delay %0d cell times, first cell time from %0d",
               length, reset_cycle, delay_times, model.phase0);

    // Cells for the full queue, which must stay here
    for (int k = 0; k < 4; k++) begin
      rx_job_t job;
      job = tb_source::data_job(pin_dest[link], -1);
      later.push_back(job.words[3]);
      sources[rx].push(job);
    end
    wait_cell_times(REPORT_HOLD_TIMES + delay_times + 4);
    read_register(12'(LINK_STS_BASE + 4 * link), status);
    if (neighbors[link].received - received != ON_LINK || neighbors[link].occupancy[dqueue] != HELD + ON_LINK)
      fail($sformatf("tx %0d: after a reset of %0d cycles with %0d cells on a link of %0d cell times, the neighbor received %0d and holds %0d, expected %0d and %0d",
                     link, length, ON_LINK, delay_times, neighbors[link].received - received,
                     neighbors[link].occupancy[dqueue], ON_LINK, HELD + ON_LINK));
    foreach (later[k])
      if (model.cells_by_tag.exists(later[k]) && model.cells_by_tag[later[k]].sent)
        fail($sformatf("tx %0d sent tag %h toward a full queue after the reset", link, later[k]));

    // release
    neighbors[link].unblock_all();
    foreach (later[k]) wait_sent(later[k], 4 * REPORT_PERIOD);
    wait_neighbor_empty(link);
  endtask

  task automatic test_reset_flight();
    localparam int FLIGHT_LINK = 5;
    localparam int FLIGHT_RX = 9;
    int lengths[3];
    int delays[3];
    int phases[9];
    bit [11:0] others;
    lengths = '{1, 2, 4};
    delays  = '{8, 6, 7};
    phases  = '{13, 14, 11, 0, 12, 6, 9, 13, 3};
    watchdog_limit = 60000;
    setup();

    // background traffic that never uses the link under test
    others = ~(12'(1) << FLIGHT_LINK);
    for (int k = 0; k < 16; k++) pool_dest.push_back(add_route(random_reach(3 + k % 4) & others | 12'(1) << (k % 5), $urandom_range(15)));
    flush_routes(0);
    start_reports();
    wait_cell_times(2 * REPORT_PERIOD);
    for (int link = 0; link < LINKS; link++)
      if (link != FLIGHT_LINK && link != FLIGHT_RX) begin
        sources[link].destinations = pool_dest;
        sources[link].load_percent = 30;
        sources[link].full_load    = 1;
      end

    foreach (lengths[l])
      foreach (delays[d])
        flight_episode(FLIGHT_LINK, FLIGHT_RX, lengths[l], delays[d], phases[3 * l + d]);
    neighbors[FLIGHT_LINK].link_delay = 0;
    finish_run();
  endtask

  // ==========================================================================
  // A cell joining a queue while its last cell is granted
  // ==========================================================================

  // Queue (buffer, link) holds only cell A, granted at the step of cell time T. Cell B for the
  // same queue is selected in one of the 16 cycles from phase 3 of T to phase 2 of T + 1, across
  // the grant, A leaving its queue and its dequeue reads. A is sent in T + 1 and B in T + 2.
  // Every buffer is then filled to BUFFER_CELLS, so that a slot freed twice shows as a cell
  // taken beyond the free list or a payload overwritten.
  task automatic test_queue_join();
    localparam int HELD_LINKS = 5;
    int unsigned overcom[LINKS];
    watchdog_limit = 40000;
    setup();
    flush_routes(0);
    start_reports();
    wait_cell_times(2 * REPORT_PERIOD);

    for (int trial = 0; trial < 2 * CELL_CYCLES; trial++) begin
      int offset;
      int buffer;
      int link;
      longint step;
      longint select_first;
      longint select_second;
      rx_job_t first;
      rx_job_t second;
      offset = trial % CELL_CYCLES - 1;
      buffer = (5 * trial) % LINKS;
      link   = (buffer + 1 + 4 * (trial / CELL_CYCLES) + trial % 3) % LINKS;
      step   = future_phase(REQUEST_PHASE, 4 * CELL_CYCLES);
      select_second = step + offset;
      select_first  = select_second - BEATS;
      if (select_first > step - REQUEST_AFTER_SELECT) select_first = step - REQUEST_AFTER_SELECT;
      first  = tb_source::data_job(pin_dest[link], start_for_selection(select_first));
      second = tb_source::data_job(pin_dest[link], start_for_selection(select_second));
      sources[buffer].push(first);
      sources[buffer].push(second);
      wait_until(step + 3 * CELL_CYCLES);
      if (!model.cells_by_tag.exists(first.words[3]) || !model.cells_by_tag[first.words[3]].sent ||
          model.cells_by_tag[first.words[3]].sent_cycle != step + CELL_CYCLES - REQUEST_PHASE)
        fail($sformatf("queue (%0d,%0d): cell A selected in %0d was not sent in the cell time from %0d",
                       buffer, link, select_first, step + CELL_CYCLES - REQUEST_PHASE));
      if (!model.cells_by_tag.exists(second.words[3]) || !model.cells_by_tag[second.words[3]].sent ||
          model.cells_by_tag[second.words[3]].sent_cycle != step + 2 * CELL_CYCLES - REQUEST_PHASE)
        fail($sformatf("queue (%0d,%0d): cell B selected in %0d (phase %0d after A's grant in %0d) was not sent in the cell time from %0d",
                       buffer, link, select_second, model.phase_of(select_second), step,
                       step + 2 * CELL_CYCLES - REQUEST_PHASE));
    end
    for (int link = 0; link < LINKS; link++) begin
      expect_counter(RX_DROPPED_BASE, link, 0, "RX_DROPPED");
      expect_counter(RX_OVERCOM_BASE, link, 0, "RX_OVERCOM");
    end

    // Links held at BUF_SIZE 0 take every cell by overcommit, 15 to a queue.
    for (int link = 0; link < HELD_LINKS; link++) write_link_config(link, model.link_config_value(link) & ~32'h7F);
    for (int buffer = 0; buffer < LINKS; buffer++) begin
      for (int k = 0; k <= buffer_cells; k++)
        sources[buffer].push(tb_source::data_job(pin_dest[(k / LOCAL_QUEUE_CAP) % HELD_LINKS], -1));
      overcom[buffer] = buffer_cells;
    end
    wait_cell_times(buffer_cells + 8);
    for (int buffer = 0; buffer < LINKS; buffer++) begin
      expect_counter(RX_NO_SLOT_BASE, buffer, 1, "RX_NO_SLOT after BUFFER_CELLS cells and one more");
      expect_counter(RX_OVERCOM_BASE, buffer, overcom[buffer], "RX_OVERCOM");
    end
    set_buffer_size((1 << HELD_LINKS) - 1, buffer_cells);
    finish_run();
  endtask

  // ==========================================================================
  // Reset of the axi_clk domain
  // ==========================================================================

  task automatic axi_reset_episode(int kind, int delay, int spare_word, int length);
    axi_result_t pre;
    axi_result_t post;
    longint mark;
    bit [31:0] old_word;
    bit [31:0] new_word;
    mark = axi_last_accept;
    old_word = {route_shadow[2*spare_word+1], route_shadow[2*spare_word]};
    new_word = {4'(1 + $urandom_range(14)), 12'($urandom()), 4'(1 + $urandom_range(14)), 12'($urandom())};
    fork
      begin
        if (kind == 0) axi_read(12'(ROUTE_BASE + 4 * spare_word), pre);
        else axi_write(12'(ROUTE_BASE + 4 * spare_word), new_word, 4'hF, pre);
      end
      begin
        while (axi_last_accept == mark) next_cycle();
        repeat (delay) axi_tick();
        axi_reset_request = 1;
        repeat (length) axi_tick();
        axi_reset_request = 0;
      end
    join

    // counter read right after the reset
    begin
      int link_index;
      axi_read(12'(RX_CELLS_BASE + 4 * 6), post);
      if (verbose > 0)
        $display("axi_clk reset episode %0d/%0d: earlier access %s, reset released in %0d, counter read accepted in %0d",
                 kind, delay, pre.aborted ? "cut" : "completed", axi_reset_release, post.accept);
      if (!post.aborted) begin
        if (post.resp !== RESP_OKAY) fail($sformatf("counter read after the axi_clk reset: response %b", post.resp));
        else if (post.data == old_word || post.data == new_word)
          fail($sformatf("counter read after the axi_clk reset returned the route word %h", post.data));
        else model.counter_read(COUNT_RX_CELLS, 6, post.data, post.accept, post.finish);
      end
    end
    read_register(12'(TX_CELLS_BASE + 4 * 1), post.data);
    expect_read(INFO_ADDR, {16'h0, 8'(LINKS), 8'(buffer_cells)}, "INFO after axi_clk reset");

    // route word after the reset
    begin
      axi_result_t check;
      axi_read(12'(ROUTE_BASE + 4 * spare_word), check);
      if (check.resp !== RESP_OKAY || (check.data !== old_word && check.data !== new_word))
        fail($sformatf("route word after the axi_clk reset is %h, expected %h or %h", check.data, old_word, new_word));
      route_shadow[2*spare_word]   = check.data[15:0];
      route_shadow[2*spare_word+1] = check.data[31:16];
    end
    wait_cell_times(4);
  endtask

  task automatic test_reset_axi();
    int spare;
    watchdog_limit = 60000;
    setup();
    workload_routes(24);
    spare = spare_word();
    route_shadow[2 * spare]     = 16'hA5C3;
    route_shadow[2 * spare + 1] = 16'h5A3C;
    flush_routes(0);
    start_reports();
    wait_cell_times(2 * REPORT_PERIOD);
    full_load(1);
    wait_cell_times(20);
    for (int delay = 0; delay < 6; delay++) axi_reset_episode(delay % 2, delay, spare, RESET_SETTLE + delay % 2);
    for (int delay = 0; delay < 4; delay++) axi_reset_episode(delay % 2, delay, spare, 1 + delay / 2);
    axi_reset_episode(0, 1, spare, 12);
    axi_reset_episode(1, 0, spare, 12);
    wait_cell_times(10);
    finish_run();
  endtask

  // ==========================================================================
  // Full buffer and empty free list
  // ==========================================================================

  // Frees one place downstream of a held queue with a report at a set cycle, and gives the
  // phase 0 of the cell time in which that queue then sends.
  task automatic release_one(int link, int dqueue, output longint send_phase0);
    longint report_cycle;
    longint step;
    sources[link].report_every = 0;
    neighbors[link].remove(dqueue, 1);
    report_cycle = future_phase(6, 2 * CELL_CYCLES);
    sources[link].push(report_job(report_cycle - 2, neighbors[link].snapshot()));
    step = report_cycle + REPORT_DELAY;
    while (model.phase_of(step) != REQUEST_PHASE) step++;
    send_phase0 = step + CELL_CYCLES - REQUEST_PHASE;
    wait_until(send_phase0);
    sources[link].report_every = REPORT_PERIOD;
  endtask

  task automatic test_buffer_fill();
    int targets[$];
    int counts[$];
    int left;
    int last_dest;
    int unsigned no_slot;
    longint send_phase0;
    rx_job_t job;
    no_slot = 0;
    watchdog_limit = 60000;
    setup();
    flush_routes(0);

    // Downstream queues held at cap. Their neighbors report only once full, because no later
    // report can raise an outstanding count.
    left = buffer_cells;
    for (int link = 1; left > 0; link++) begin
      int part;
      part = (left > LOCAL_QUEUE_CAP) ? LOCAL_QUEUE_CAP : left;
      targets.push_back(link);
      counts.push_back(part);
      no_reports[link] = 1;
      left -= part;
    end
    // Rx 0 carries the directed cells, some at set cycles, so it sends no idle report cell that
    // could hold one back. Tx 0 carries nothing here.
    no_reports[0] = 1;
    start_reports();
    foreach (targets[k]) begin
      int dqueue;
      dqueue = route_shadow[pin_dest[targets[k]]][15:12];
      neighbors[targets[k]].preload(dqueue, RESET_QUEUE_CAP);
      neighbors[targets[k]].block(dqueue);
      no_reports[targets[k]] = 0;
      sources[targets[k]].report_every = REPORT_PERIOD;
    end
    wait_cell_times(2 * REPORT_PERIOD + 2);
    last_dest = pin_dest[targets[targets.size()-1]];

    foreach (targets[k])
      for (int n = 0; n < counts[k]; n++) sources[0].push(tb_source::data_job(pin_dest[targets[k]], -1));
    wait_cell_times(buffer_cells + 8);
    if (model.live[0].items.size() != buffer_cells)
      fail($sformatf("model holds %0d cells of buffer 0, expected %0d", model.live[0].items.size(), buffer_cells));

    // one cell too many
    job = tb_source::data_job(last_dest, -1);
    job.fill_report = 1;
    job.words[0][REPORT_VALID_BIT] = 1'b1;
    sources[0].push(job);
    no_slot++;
    wait_cell_times(4);
    expect_counter(RX_NO_SLOT_BASE, 0, no_slot, "RX_NO_SLOT");

    // slot freed by a send, offered one cycle before it is free
    release_one(targets[0], route_shadow[pin_dest[targets[0]]][15:12], send_phase0);
    sources[0].push(tb_source::data_job(last_dest, send_phase0 + SLOT_FREE_PHASE - 1));
    no_slot++;
    wait_cell_times(2);
    sources[0].push(tb_source::data_job(last_dest, -1));
    wait_cell_times(4);
    sources[0].push(tb_source::data_job(last_dest, -1));
    no_slot++;
    wait_cell_times(4);
    expect_counter(RX_NO_SLOT_BASE, 0, no_slot, "RX_NO_SLOT");

    // slot freed by a send, offered in the first cycle it is free
    release_one(targets[0], route_shadow[pin_dest[targets[0]]][15:12], send_phase0);
    sources[0].push(tb_source::data_job(last_dest, send_phase0 + SLOT_FREE_PHASE));
    wait_cell_times(2);
    sources[0].push(tb_source::data_job(last_dest, -1));
    no_slot++;
    wait_cell_times(4);
    expect_counter(RX_NO_SLOT_BASE, 0, no_slot, "RX_NO_SLOT");

    // slot freed by a framing error
    release_one(targets[0], route_shadow[pin_dest[targets[0]]][15:12], send_phase0);
    wait_until(send_phase0 + SLOT_FREE_PHASE);
    job = tb_source::data_job(last_dest, -1);
    job.length = 9;
    sources[0].push(job);
    wait_cell_times(3);
    sources[0].push(tb_source::data_job(last_dest, -1));
    wait_cell_times(4);
    sources[0].push(tb_source::data_job(last_dest, -1));
    no_slot++;
    wait_cell_times(4);
    expect_counter(RX_NO_SLOT_BASE, 0, no_slot, "RX_NO_SLOT");
    expect_counter(RX_FRAMING_BASE, 0, 1, "RX_FRAMING");

    // slot freed by a drop
    release_one(targets[1], route_shadow[pin_dest[targets[1]]][15:12], send_phase0);
    wait_until(send_phase0 + SLOT_FREE_PHASE);
    sources[0].push(tb_source::data_job(none_dest, -1));
    wait_cell_times(3);
    sources[0].push(tb_source::data_job(last_dest, -1));
    wait_cell_times(4);
    sources[0].push(tb_source::data_job(last_dest, -1));
    no_slot++;
    wait_cell_times(4);
    expect_counter(RX_NO_SLOT_BASE, 0, no_slot, "RX_NO_SLOT");
    expect_counter(RX_DROPPED_BASE, 0, 1, "RX_DROPPED");

    // Every other buffer filled to BUFFER_CELLS behind the held links, then one cell more. Most
    // cells follow a one-beat cell, whose slot is freed again, so that a take in the cycle after
    // another meets every fill level.
    for (int link = 1; link < LINKS; link++)
      for (int k = 0; k <= buffer_cells; k++) begin
        if (k < buffer_cells - 2) begin
          rx_job_t cut;
          cut = tb_source::data_job(pin_dest[targets[k % targets.size()]], -1);
          cut.length  = 1;
          cut.restart = 1;
          sources[link].push(cut);
        end
        sources[link].push(tb_source::data_job(pin_dest[targets[k % targets.size()]], -1));
      end
    wait_cell_times(2 * buffer_cells + 6);
    for (int link = 1; link < LINKS; link++) begin
      expect_counter(RX_NO_SLOT_BASE, link, 1, "RX_NO_SLOT");
      expect_counter(RX_FRAMING_BASE, link, buffer_cells - 2, "RX_FRAMING");
    end

    // release everything
    finish_run();
  endtask

  // ==========================================================================
  // Queues at the credit limit
  // ==========================================================================

  // A burst of 15 sends after a zero report takes outstanding to the queue cap. A report at
  // phase 6 of the cell time of the last send is first used by the next request step, whose
  // window holds W - 1 of the burst. It leaves the smaller of 15 and its occupancy plus W - 1,
  // so a following cell is held at an occupancy of 16 - W and sent at one below.
  task automatic window_trials(int link, int rx);
    int windows[3];
    int dqueue;
    windows = '{2, 6, 8};
    dqueue = route_shadow[pin_dest[link]][15:12];
    sources[link].report_every = 0;
    foreach (windows[w])
      for (int hold = 1; hold >= 0; hold--) begin
        int occupancy;
        int unsigned tags[$];
        longint report_cycle;
        rx_job_t job, probe;
        occupancy = hold ? RESET_QUEUE_CAP + 1 - windows[w] : RESET_QUEUE_CAP - windows[w];
        write_link_config(link, (model.link_config_value(link) & ~32'h0007_0000) | (32'(windows[w] - 1) << 16));
        neighbors[link].empty();
        sources[link].push(report_job(future_phase(0, (REPORT_PERIOD + 1) * CELL_CYCLES), '0));
        wait_cell_times(2 * REPORT_PERIOD);

        for (int k = 0; k < RESET_QUEUE_CAP; k++) begin
          job = tb_source::data_job(pin_dest[link], -1);
          tags.push_back(job.words[3]);
          sources[rx].push(job);
        end
        wait_sent(tags[0], 8);
        report_cycle = model.cells_by_tag[tags[0]].sent_cycle + (RESET_QUEUE_CAP - 1) * CELL_CYCLES + 6;
        sources[link].push(report_job(report_cycle - 2, one_queue(dqueue, occupancy)));
        probe = tb_source::data_job(pin_dest[link], start_for_selection(report_cycle + 2 * CELL_CYCLES));
        sources[rx].push(probe);
        wait_sent(tags[RESET_QUEUE_CAP - 1], 20);
        neighbors[link].empty();
        neighbors[link].preload(dqueue, occupancy);
        wait_until(report_cycle + 5 * CELL_CYCLES);
        if (model.cells_by_tag.exists(probe.words[3]) && model.cells_by_tag[probe.words[3]].sent == hold)
          fail($sformatf("W = %0d, occupancy %0d reported after %0d sends in a row: the next cell was %s",
                         windows[w], occupancy, tags.size(), hold ? "sent" : "held"));

        neighbors[link].empty();
        sources[link].push(report_job(future_phase(0, CELL_CYCLES), '0));
        wait_sent(probe.words[3], 6);
      end
    write_link_config(link, (model.link_config_value(link) & ~32'h0007_0000) | (32'(RESET_WINDOW) << 16));
    sources[link].report_every = REPORT_PERIOD;
  endtask

  // Cells toward DQUEUE 15 on a link with BUF_SIZE 12, whose neighbor keeps all it gets and
  // reports every eight cell times. Twelve are sent, the next 15 are placed by overcommit and
  // wait in their queue, and the rest are dropped. The queued cells leave once the neighbor
  // drains.
  task automatic unnamed_bound(int link, int rx, int destination);
    localparam int CELLS = 44;
    localparam int BOUND = 12;
    int unsigned overcommits[LINKS];
    int unsigned dropped[LINKS];
    longint received;
    bit [31:0] value;
    read_register(12'(RX_OVERCOM_BASE + 4 * rx), value);
    overcommits[rx] = value;
    read_register(12'(RX_DROPPED_BASE + 4 * rx), value);
    dropped[rx] = value;
    neighbors[link].drain_every = 0;
    write_link_config(link, (model.link_config_value(link) & ~32'h7F) | BOUND);
    received = neighbors[link].received;

    for (int k = 0; k < CELLS; k++) sources[rx].push(tb_source::data_job(destination, -1));
    wait_cell_times(CELLS + 2 * REPORT_PERIOD);
    $display("DQUEUE 15 on tx %0d with BUF_SIZE %0d: %0d of %0d cells sent, neighbor holds %0d", link, BOUND,
             neighbors[link].received - received, CELLS, neighbors[link].total);
    if (neighbors[link].received - received != BOUND || neighbors[link].total != BOUND)
      fail($sformatf("tx %0d sent %0d cells toward DQUEUE 15 with BUF_SIZE %0d, and its neighbor holds %0d, expected %0d and %0d",
                     link, neighbors[link].received - received, BOUND, neighbors[link].total, BOUND, BOUND));
    expect_counter_step(RX_OVERCOM_BASE, rx, overcommits, LOCAL_QUEUE_CAP, "cells toward DQUEUE 15 placed by overcommit");
    expect_counter_step(RX_DROPPED_BASE, rx, dropped, CELLS - BOUND - LOCAL_QUEUE_CAP, "cells toward DQUEUE 15 dropped");

    // release
    neighbors[link].drain_every = 1;
    wait_cell_times(LOCAL_QUEUE_CAP + 2 * REPORT_PERIOD);
    if (neighbors[link].received - received != BOUND + LOCAL_QUEUE_CAP)
      fail($sformatf("tx %0d sent %0d cells toward DQUEUE 15 once its neighbor drained, expected %0d", link,
                     neighbors[link].received - received, BOUND + LOCAL_QUEUE_CAP));
    write_link_config(link, (model.link_config_value(link) & ~32'h7F) | 32'(buffer_cells));
  endtask

  // Per-queue window of every link and downstream queue, one queue of each link a round, all links
  // at once, with QUEUE_CAP 2 and W = 3. Rx i carries the cells toward tx i - 1 and the zero
  // reports for tx i. Two sends in a row fill the queue's credit. A report at phase 6 two cell
  // times after the second send holds it alone in its window and frees one cell, and a second
  // report two cell times later does the same for that cell. The last cell of the round waits for
  // the release report, which rides on the first cell of the next round.
  //
  // The two checking reports fall at the same phase, 32 cycles apart with one send between them,
  // so a window count that drifts by one a cycle cannot be right at both.
  task automatic queue_window_rounds(int dest[LINKS][NAMED_QUEUES]);
    localparam int CELLS = 5;
    localparam int ROUND = 9;
    int        sent_at[CELLS];
    int unsigned tags[NAMED_QUEUES][LINKS][CELLS];
    longint    first_phase0;
    sent_at = '{2, 3, 6, 8, 10};

    for (int link = 0; link < LINKS; link++)
      write_link_config(link, (model.link_config_value(link) & ~32'h0007_0F00) | (32'd2 << 16) | (32'd2 << 8));
    first_phase0 = future_phase(0, 3 * CELL_CYCLES);
    $display("per-queue window rounds from cycle %0d to %0d", first_phase0 - CELL_CYCLES,
             first_phase0 + (NAMED_QUEUES * ROUND + 5) * CELL_CYCLES);

    // rx jobs of every round, in start order
    for (int round = 0; round <= NAMED_QUEUES; round++) begin
      longint phase0;
      phase0 = first_phase0 + round * ROUND * CELL_CYCLES;
      for (int rx = 0; rx < LINKS; rx++) begin
        int link;
        link = (rx + LINKS - 1) % LINKS;
        // release of the last round, then a report past every window, which clears the counts
        if (round == NAMED_QUEUES) begin
          sources[rx].push(report_job(phase0 - CELL_CYCLES + REQUEST_PHASE, '0));
          sources[rx].push(report_job(phase0 + 3 * CELL_CYCLES + REQUEST_PHASE, '0));
          continue;
        end
        for (int k = 0; k < CELLS; k++) begin
          rx_job_t job;
          job = tb_source::data_job(dest[link][(link + round) % NAMED_QUEUES],
                                    phase0 + (k - 1) * CELL_CYCLES + REQUEST_PHASE);
          if (k == 0) begin
            job.words[0][REPORT_VALID_BIT] = 1'b1;
            job.words[1]                   = '0;
            job.words[2][15:0]             = '0;
          end
          tags[round][link][k] = job.words[3];
          sources[rx].push(job);
        end
        sources[rx].push(report_job(phase0 + 4 * CELL_CYCLES + REQUEST_PHASE, '0));
        sources[rx].push(report_job(phase0 + 6 * CELL_CYCLES + REQUEST_PHASE, '0));
      end
    end

    // Each neighbor forgets its cells at every report, which then counts none of them.
    for (int round = 0; round <= NAMED_QUEUES; round++) begin
      int reports[3];
      reports = (round == NAMED_QUEUES) ? '{-1, 3, 3} : '{-1, 4, 6};
      foreach (reports[r]) begin
        wait_until(first_phase0 + (round * ROUND + reports[r]) * CELL_CYCLES + 6);
        for (int link = 0; link < LINKS; link++) neighbors[link].empty();
      end
    end
    wait_until(first_phase0 + (NAMED_QUEUES * ROUND + 5) * CELL_CYCLES);

    for (int round = 0; round < NAMED_QUEUES; round++)
      for (int link = 0; link < LINKS; link++)
        for (int k = 0; k < CELLS; k++) begin
          longint due;
          int unsigned tag;
          tag = tags[round][link][k];
          due = first_phase0 + (round * ROUND + sent_at[k]) * CELL_CYCLES;
          if (!model.cells_by_tag.exists(tag) || !model.cells_by_tag[tag].sent)
            fail($sformatf("tx %0d, queue %0d, QUEUE_CAP 2, W = 3: cell %0d of the round never sent, due at the tx pins in %0d",
                           link, (link + round) % NAMED_QUEUES, k + 1, due));
          else if (model.cells_by_tag[tag].sent_cycle != due)
            fail($sformatf("tx %0d, queue %0d, QUEUE_CAP 2, W = 3: cell %0d of the round at the tx pins in %0d, expected %0d",
                           link, (link + round) % NAMED_QUEUES, k + 1, model.cells_by_tag[tag].sent_cycle, due));
        end
  endtask

  task automatic test_credit_limit();
    int to_two, to_seven, to_nine, to_all, to_nine_unnamed, to_all_unnamed, to_three, to_one_unnamed;
    longint report_cycle;
    longint step;
    bit [31:0] value;
    bit [31:0] earlier;
    int widths[8];
    int queue_dest[LINKS][NAMED_QUEUES];
    widths = '{1, 4, 3, 8, 2, 6, 5, 7};
    watchdog_limit = 60000;
    setup();
    to_two          = add_route(12'h004, 5);
    to_seven        = add_route(12'h080, 3);
    to_nine         = add_route(12'h200, 9);
    to_all          = add_route(12'h284, 5);
    to_nine_unnamed = add_route(12'h200, 13);
    to_all_unnamed  = add_route(12'h284, 15);
    to_three        = add_route(12'h008, 13);
    to_one_unnamed  = add_route(12'h002, 15);
    for (int link = 0; link < LINKS; link++)
      for (int queue = 0; queue < NAMED_QUEUES; queue++) queue_dest[link][queue] = add_route(12'(1) << link, queue);
    flush_routes(0);

    // Credit window of every link at every width. Each link sends eight cells in a row, and a
    // zero report at phase 6 of the cell time of the last is first used by the next request
    // step, so committed is left at W - 1. Odd ingress ports feed the even links while the even
    // ports carry their reports, then the other way round.
    zero_reports('1, future_phase(6, CELL_CYCLES));
    wait_cell_times(3);
    foreach (widths[w]) begin
      for (int link = 0; link < LINKS; link++)
        write_link_config(link, (model.link_config_value(link) & ~32'h0007_0000) | (32'(widths[w] - 1) << 16));
      for (int half = 0; half < 2; half++) begin
        int unsigned first_tags[LINKS];
        for (int link = half; link < LINKS; link += 2)
          for (int k = 0; k < REPORT_PERIOD; k++) begin
            rx_job_t job;
            job = tb_source::data_job(pin_dest[link], -1);
            if (k == 0) first_tags[link] = job.words[3];
            sources[(link + 1) % LINKS].push(job);
          end
        for (int link = half; link < LINKS; link += 2) begin
          wait_sent(first_tags[link], 4);
          zero_reports(LINKS'(1) << link, model.cells_by_tag[first_tags[link]].sent_cycle +
                                          (REPORT_PERIOD - 1) * CELL_CYCLES + 6);
        end
        wait_cell_times(REPORT_PERIOD + 2);
        for (int link = half; link < LINKS; link += 2) begin
          read_register(12'(LINK_STS_BASE + 4 * link), value);
          if (value[14:8] != widths[w] - 1)
            fail($sformatf("LINK_STS[%0d] committed %0d after eight sends and a report at phase 6 of the cell time of the last, W = %0d, expected %0d",
                           link, value[14:8], widths[w], widths[w] - 1));
        end
      end
      zero_reports('1, future_phase(6, CELL_CYCLES));
      wait_cell_times(3);
    end
    queue_window_rounds(queue_dest);
    for (int link = 0; link < LINKS; link++)
      write_link_config(link, (model.link_config_value(link) & ~32'h0007_0F00) | (32'(RESET_WINDOW) << 16) |
                              (32'(RESET_QUEUE_CAP) << 8));

    no_reports[10] = 1;
    no_reports[11] = 1;

    // The neighbors answer within two cell times, so short windows are safe on links 7 and 9.
    write_link_config(7, (model.link_config_value(7) & ~32'h0007_0F00) | (32'd1 << 16) | (32'd1 << 8));
    write_link_config(9, (model.link_config_value(9) & ~32'h0007_0F7F) | (32'd2 << 16) | (32'd2 << 8) | 32'd3);
    start_reports();
    sources[2].report_every = 2;
    sources[7].report_every = 1;
    sources[9].report_every = 2;
    neighbors[2].preload(5, 13);
    neighbors[2].drain_every = 3;
    neighbors[7].drain_every = 2;
    neighbors[9].drain_every = 2;
    wait_cell_times(2 * REPORT_PERIOD);
    window_trials(4, 5);

    // A report on a link with credit off changes no count. The six cells sent before it are
    // older than the window, so a report taken would clear them.
    sources[4].report_every = 0;
    neighbors[4].empty();
    neighbors[4].drain_every = 0;
    for (int k = 0; k < 6; k++) sources[5].push(tb_source::data_job(pin_dest[4], -1));
    wait_cell_times(2 * REPORT_PERIOD + 2);
    read_register(12'(LINK_STS_BASE + 4 * 4), earlier);
    write_link_config(4, model.link_config_value(4) & ~(32'h1 << 24));
    sources[4].push(report_job(future_phase(0, CELL_CYCLES), '0));
    wait_cell_times(3);
    write_link_config(4, model.link_config_value(4) | (32'h1 << 24));
    wait_cell_times(2);
    read_register(12'(LINK_STS_BASE + 4 * 4), value);
    if (value[14:8] != earlier[14:8] || earlier[14:8] < 7'd6)
      fail($sformatf("LINK_STS[4] committed %0d after a report on the link with credit off, %0d before it",
                     value[14:8], earlier[14:8]));
    neighbors[4].empty();
    neighbors[4].drain_every = 1;
    sources[4].report_every = REPORT_PERIOD;

    // A cell toward a DQUEUE that names no queue stays in committed after its send, whatever the
    // phase of a report around it, until a report whose window no longer holds the send. The
    // trials are seven cell times apart, so each report is past the send of the trial before,
    // and a last report takes committed back to 0.
    sources[3].report_every = 0;
    wait_cell_times(2);
    for (int phase = 0; phase < CELL_CYCLES; phase++) begin
      step = future_phase(REQUEST_PHASE, 3 * CELL_CYCLES);
      sources[6].push(tb_source::data_job(to_three, start_for_selection(step - REQUEST_AFTER_SELECT)));
      sources[3].push(report_job(step - REQUEST_PHASE + phase - 2, '0));
      wait_until(step + 3 * CELL_CYCLES);
      read_register(12'(LINK_STS_BASE + 4 * 3), value);
      if (value[14:8] != 1)
        fail($sformatf("LINK_STS[3] committed %0d after a cell toward DQUEUE 13 granted in %0d and a report in phase %0d, expected 1",
                       value[14:8], step, phase));
    end
    report_cycle = step - REQUEST_PHASE + (RESET_WINDOW + 3) * CELL_CYCLES;
    sources[3].push(report_job(report_cycle - 2, '0));
    wait_until(report_cycle + 2 * CELL_CYCLES);
    read_register(12'(LINK_STS_BASE + 4 * 3), value);
    if (value[14:8] != 0)
      fail($sformatf("LINK_STS[3] committed %0d after a report with beat 2 in %0d, whose window is past the last send, expected 0",
                     value[14:8], report_cycle));
    sources[3].report_every = REPORT_PERIOD;
    unnamed_bound(1, 8, to_one_unnamed);

    // A granted cell frees its place for selections from phase 11. Links 10 and 11, held by one
    // send each at QUEUE_CAP 1, take 15 cells each, and one report frees both. A cell selected at
    // phase 10 of the first grant then finds its queue full, and one selected at phase 11 does not.
    write_link_config(10, (model.link_config_value(10) & ~32'h0F00) | 32'h0100);
    write_link_config(11, (model.link_config_value(11) & ~32'h0F00) | 32'h0100);
    sources[0].push(tb_source::data_job(pin_dest[10], -1));
    sources[1].push(tb_source::data_job(pin_dest[11], -1));
    wait_cell_times(4);
    for (int k = 0; k < LOCAL_QUEUE_CAP; k++) begin
      sources[0].push(tb_source::data_job(pin_dest[10], -1));
      sources[1].push(tb_source::data_job(pin_dest[11], -1));
    end
    wait_cell_times(LOCAL_QUEUE_CAP + 4);
    report_cycle = future_phase(6, 2 * CELL_CYCLES);
    sources[10].push(report_job(report_cycle - 2, '0));
    sources[11].push(report_job(report_cycle - 2, '0));
    step = report_cycle + REPORT_DELAY;
    while (model.phase_of(step) != REQUEST_PHASE) step++;
    sources[0].push(tb_source::data_job(pin_dest[10], start_for_selection(step + PLACE_FREE_PHASE - REQUEST_PHASE - 1)));
    sources[1].push(tb_source::data_job(pin_dest[11], start_for_selection(step + PLACE_FREE_PHASE - REQUEST_PHASE)));
    wait_until(step + 2 * CELL_CYCLES);
    expect_counter(RX_DROPPED_BASE, 0, 1, "RX_DROPPED of a cell selected at phase 10 into a full queue");
    expect_counter(RX_DROPPED_BASE, 1, 0, "RX_DROPPED of a cell selected at phase 11 after a grant");
    write_link_config_live(10, (model.link_config_value(10) & ~32'h0F00) | 32'h0F00);
    write_link_config_live(11, (model.link_config_value(11) & ~32'h0F00) | 32'h0F00);
    no_reports[10] = 0;
    no_reports[11] = 0;
    sources[10].report_every = REPORT_PERIOD;
    sources[11].report_every = REPORT_PERIOD;
    wait_cell_times(2 * LOCAL_QUEUE_CAP);

    for (int link = 0; link < LINKS; link++) begin
      sources[link].destinations = '{to_two, to_seven, to_nine, to_all, to_nine_unnamed, to_all_unnamed};
      sources[link].load_percent = 6;
      sources[link].full_load    = 1;
    end
    wait_cell_times(300);

    // overload toward links 2 and 9
    for (int link = 0; link < LINKS; link++) begin
      sources[link].destinations = '{to_two, to_nine, to_nine_unnamed};
      sources[link].load_percent = 40;
    end
    wait_cell_times(20);
    for (int link = 0; link < LINKS; link++) begin
      sources[link].destinations = '{to_two, to_seven, to_nine, to_all, to_nine_unnamed, to_all_unnamed};
      sources[link].load_percent = 6;
    end
    wait_cell_times(150);
    finish_run();
  endtask

  // ==========================================================================
  // Report timing
  // ==========================================================================

  // Compares one counter with the value read last time plus an expected step
  task automatic expect_counter_step(int base, int link, ref int unsigned last[LINKS], input int unsigned step,
                                     input string what);
    axi_result_t result;
    int link_index;
    int kind;
    axi_read(12'(base + 4 * link), result);
    if (result.aborted) return;
    kind = model.counter_of(12'(base + 4 * link), link_index);
    model.counter_read(kind, link_index, result.data, result.accept, result.finish);
    if (result.resp !== RESP_OKAY || result.data - last[link] !== step)
      fail($sformatf("%s: counter %h rose by %0d (response %b), expected %0d", what, base + 4 * link,
                     result.data - last[link], result.resp, step));
    last[link] = result.data;
  endtask

  // Zero reports on a set of links, beat 2 in the given cycle
  task automatic zero_reports(bit [LINKS-1:0] links, longint beat2);
    for (int link = 0; link < LINKS; link++)
      if (links[link]) begin
        neighbors[link].empty();
        sources[link].push(report_job(beat2 - 2, '0));
      end
  endtask

  task automatic set_buffer_size(bit [LINKS-1:0] links, int cells);
    for (int link = 0; link < LINKS; link++)
      if (links[link]) write_link_config_live(link, (model.link_config_value(link) & ~32'h7F) | 32'(cells));
  endtask

  // The cells of one round-robin trial in the order sent. Each next one must come from the
  // first member after the last one served, in ascending order with wrap, that still has cells.
  task automatic check_rotation(int unsigned tags[$], int members[$], bit by_link, longint from_cycle,
                                string what);
    int unsigned order[$];
    int left[$];
    int last;
    foreach (tags[k]) begin
      if (!model.cells_by_tag.exists(tags[k]) || !model.cells_by_tag[tags[k]].sent) begin
        fail($sformatf("%s: tag %h never sent", what, tags[k]));
        return;
      end
      order.push_back(tags[k]);
    end
    order.sort() with (model.cells_by_tag[item].sent_cycle);
    foreach (members[m]) left.push_back(0);
    foreach (order[k])
      foreach (members[m])
        if ((by_link ? model.cells_by_tag[order[k]].egress : model.cells_by_tag[order[k]].ingress) == members[m])
          left[m]++;
    last = -1;
    foreach (order[k]) begin
      ref_cell item;
      int served;
      item = model.cells_by_tag[order[k]];
      served = -1;
      foreach (members[m]) if ((by_link ? item.egress : item.ingress) == members[m]) served = m;
      if (last >= 0 && item.sent_cycle >= from_cycle) begin
        int expected;
        expected = last;
        for (int step = 1; step <= members.size(); step++) begin
          expected = (last + step) % members.size();
          if (left[expected] > 0) break;
        end
        if (served != expected)
          fail($sformatf("%s: cell time from %0d served %s %0d, expected %0d after %0d", what, item.sent_cycle,
                         by_link ? "link" : "buffer", members[served], members[expected], members[last]));
      end
      left[served]--;
      last = served;
    end
  endtask

  task automatic test_report_timing();
    int unsigned overcommits[LINKS];
    int unsigned dropped[LINKS];
    watchdog_limit = 90000;
    setup();
    flush_routes(0);
    for (int link = 0; link < LINKS; link++) begin
      sources[link].report_every = 0;
      overcommits[link] = 0;
      dropped[link] = 0;
    end

    // Full queues, three per buffer in each of four rounds, so that every buffer meets every
    // link. The first round is held by the no-credit flags and later ones by BUF_SIZE 0. Each
    // queue takes 15 cells by overcommit and drops the 16th. Two start beats in a row follow
    // the first two cells of the first round, while those still hold the lowest slots.
    for (int round = 0; round < 4; round++) begin
      if (round > 0) set_buffer_size('1, 0);
      for (int link = 0; link < LINKS; link++)
        for (int k = 0; k < 3 * (LOCAL_QUEUE_CAP + 1); k++) begin
          sources[link].push(tb_source::data_job(pin_dest[(link + 3 * round + 1 + k % 3) % LINKS], -1));
          if (round == 0 && k == 1) begin
            rx_job_t cut;
            cut = tb_source::data_job(pin_dest[(link + 1) % LINKS], -1);
            cut.length  = 1;
            cut.restart = 1;
            sources[link].push(cut);
          end
        end
      wait_cell_times(3 * (LOCAL_QUEUE_CAP + 1) + 4);
      for (int link = 0; link < LINKS; link++) begin
        expect_counter_step(RX_OVERCOM_BASE, link, overcommits, 3 * LOCAL_QUEUE_CAP, "overcommits into held links");
        expect_counter_step(RX_DROPPED_BASE, link, dropped, 3, "drops at full queues");
      end
      for (int link = 0; link < LINKS; link++) sources[link].report_every = 1;
      if (round > 0) set_buffer_size('1, buffer_cells);
      wait_cell_times(3 * LOCAL_QUEUE_CAP + 6);
      for (int link = 0; link < LINKS; link++) sources[link].report_every = 0;
      zero_reports('1, future_phase(6, (RESET_WINDOW + 2) * CELL_CYCLES));
      wait_cell_times(RESET_WINDOW + 4);
    end

    // Grant round robin. Three neighboring buffers wait with four cells each for a link held
    // at BUF_SIZE 0, and take turns once it is free.
    for (int round = 0; round < 3; round++) begin
      bit [LINKS-1:0] links;
      int unsigned tags[4][$];
      links = '0;
      for (int j = 0; j < 4; j++) links[4 * round + j] = 1'b1;
      set_buffer_size(links, 0);
      for (int k = 0; k < 4; k++)
        for (int buffer = 0; buffer < LINKS; buffer++) begin
          rx_job_t job;
          job = tb_source::data_job(pin_dest[4 * round + buffer / 3], -1);
          tags[buffer / 3].push_back(job.words[3]);
          sources[buffer].push(job);
        end
      wait_cell_times(6);
      set_buffer_size(links, buffer_cells);
      wait_cell_times(16);
      for (int j = 0; j < 4; j++)
        check_rotation(tags[j], '{3 * j, 3 * j + 1, 3 * j + 2}, 0, 0,
                       $sformatf("grants of link %0d", 4 * round + j));
      zero_reports(links, future_phase(6, (RESET_WINDOW + 2) * CELL_CYCLES));
      wait_cell_times(RESET_WINDOW + 4);
    end

    // Accept round robin. With QUEUE_CAP 3, three sends hold each link. A buffer then queues two
    // cells for each of three links, and reports on every link in one cycle free them together.
    for (int link = 0; link < LINKS; link++)
      write_link_config(link, (model.link_config_value(link) & ~32'h0F00) | 32'h0300);
    for (int round = 0; round < 3; round++) begin
      int unsigned tags[4][$];
      for (int link = 0; link < LINKS; link++)
        for (int k = 0; k < 3; k++) sources[link].push(tb_source::data_job(pin_dest[link], -1));
      wait_cell_times(6);
      for (int k = 0; k < 6; k++)
        for (int j = 0; j < 4; j++) begin
          rx_job_t job;
          job = tb_source::data_job(pin_dest[3 * j + k % 3], -1);
          tags[j].push_back(job.words[3]);
          sources[4 * round + j].push(job);
        end
      wait_cell_times(8);
      zero_reports('1, future_phase(6, CELL_CYCLES));
      wait_cell_times(10);
      for (int j = 0; j < 4; j++)
        check_rotation(tags[j], '{3 * j, 3 * j + 1, 3 * j + 2}, 1, 0, $sformatf("accepts of buffer %0d", 4 * round + j));
      zero_reports('1, future_phase(6, (RESET_WINDOW + 2) * CELL_CYCLES));
      wait_cell_times(RESET_WINDOW + 4);
    end

    for (int link = 0; link < LINKS; link++) begin
      bit [31:0] value;
      write_link_config(link, (model.link_config_value(link) & ~32'h0F7F) | 32'h0F04);
      read_register(12'(RX_OVERCOM_BASE + 4 * link), value);
      overcommits[link] = value;
    end

    // Every phase, links turning round. The second pass over the links leaves out the cell at
    // t+5, so that the report lands with no charge beside it.
    for (int round = 0; round < 2 * LINKS; round++) begin
      int phase;
      int select_link;
      int match_link;
      int request_link;
      int early_rx;
      int late_rx;
      int match_rx;
      int request_rx;
      longint report_cycle;
      longint request_select;
      longint step;
      rx_job_t early, late, held, lone;
      phase = round % CELL_CYCLES;
      select_link = round % LINKS;
      match_link = (round + 1) % LINKS;
      request_link = (round + 2) % LINKS;
      early_rx = (round + 3) % LINKS;
      late_rx = (round + 4) % LINKS;
      match_rx = (round + 5) % LINKS;
      request_rx = (round + 6) % LINKS;
      report_cycle = future_phase(phase, 16 * CELL_CYCLES);

      // Links filled by four sends each after a zero report, then a free report at t once the
      // sends have left the window. A report can only lower a count, so the fill is sent.
      neighbors[select_link].empty();
      neighbors[match_link].empty();
      neighbors[request_link].empty();
      sources[select_link].push(report_job(future_phase(0, CELL_CYCLES), '0));
      sources[match_link].push(report_job(future_phase(0, CELL_CYCLES), '0));
      sources[request_link].push(report_job(report_cycle - 2 - 3 * CELL_CYCLES, '0));
      for (int k = 0; k < 4; k++) begin
        longint start;
        start = future_phase(0, 3 * CELL_CYCLES) + (k / 2) * CELL_CYCLES + k % 2;
        sources[(round + 7 + k % 2) % LINKS].push(tb_source::data_job(pin_dest[select_link], start));
        sources[(round + 9 + k % 2) % LINKS].push(tb_source::data_job(pin_dest[match_link], start + 2));
      end

      // held cell for the matcher
      held = tb_source::data_job(pin_dest[match_link], report_cycle - 2 * CELL_CYCLES);
      sources[match_rx].push(held);

      sources[select_link].push(report_job(report_cycle - 2, '0));
      sources[match_link].push(report_job(report_cycle - 2, '0));

      // cells selected at t+5 and t+6
      early = tb_source::data_job(pin_dest[select_link], start_for_selection(report_cycle + REPORT_DELAY - 1));
      late  = tb_source::data_job(pin_dest[select_link], start_for_selection(report_cycle + REPORT_DELAY));
      if (round < LINKS) sources[early_rx].push(early);
      sources[late_rx].push(late);

      // lone cell for the request step
      request_select = report_cycle + 9;
      while (model.phase_of(request_select) != (phase + 7) % CELL_CYCLES) request_select++;
      lone = tb_source::data_job(pin_dest[request_link], start_for_selection(request_select));
      sources[request_rx].push(lone);

      // neighbors drain
      wait_until(report_cycle - 2 - CELL_CYCLES / 2);
      neighbors[select_link].empty();
      neighbors[match_link].empty();

      // held cell released at t+6
      wait_sent(held.words[3], 12);
      step = report_cycle + REPORT_DELAY;
      while (model.phase_of(step) != REQUEST_PHASE) step++;
      if (model.cells_by_tag[held.words[3]].sent_cycle != step + CELL_CYCLES - REQUEST_PHASE)
        fail($sformatf("phase %0d: report on rx %0d with beat 2 in %0d released the held cell in the cell time from %0d, expected %0d",
                       phase, match_link, report_cycle, model.cells_by_tag[held.words[3]].sent_cycle,
                       step + CELL_CYCLES - REQUEST_PHASE));

      wait_sent(lone.words[3], 12);
      step = request_select + REQUEST_AFTER_SELECT;
      while (model.phase_of(step) != REQUEST_PHASE) step++;
      if (model.cells_by_tag[lone.words[3]].sent_cycle != step + CELL_CYCLES - REQUEST_PHASE)
        fail($sformatf("phase %0d: cell from rx %0d selected in %0d sent in the cell time from %0d, expected %0d",
                       phase, request_rx, request_select, model.cells_by_tag[lone.words[3]].sent_cycle,
                       step + CELL_CYCLES - REQUEST_PHASE));

      if (round < LINKS) begin
        wait_sent(early.words[3], 12);
        expect_counter_step(RX_OVERCOM_BASE, early_rx, overcommits, 1,
                            $sformatf("phase %0d: cell from rx %0d selected at t+5 after a report on rx %0d", phase, early_rx, select_link));
      end
      wait_sent(late.words[3], 12);
      expect_counter_step(RX_OVERCOM_BASE, late_rx, overcommits, 0,
                          $sformatf("phase %0d: cell from rx %0d selected at t+6 after a report on rx %0d", phase, late_rx, select_link));
      expect_counter_step(RX_OVERCOM_BASE, match_rx, overcommits, 1,
                          $sformatf("phase %0d: held cell from rx %0d", phase, match_rx));
      wait_cell_times(REPORT_PERIOD);
    end

    // Each buffer in turn has a cell selected in the last cycle before a report cell time,
    // which its report must count.
    for (int buffer = 0; buffer < LINKS; buffer++) begin
      longint report_phase0;
      int ahead;
      ahead = 2;
      while ((model.cell_time + ahead - model.report_base) % REPORT_PERIOD != 0) ahead++;
      report_phase0 = model.phase0 + ahead * CELL_CYCLES;
      sources[buffer].push(tb_source::data_job(pin_dest[8 + buffer % 4], start_for_selection(report_phase0 - 1)));
      wait_until(report_phase0 + CELL_CYCLES);
    end
    finish_run();
  endtask

  // ==========================================================================
  // Framing, drops and arbitration
  // ==========================================================================

  // Six cells offered in one cycle are selected one a cycle in round-robin order of their ingress
  // ports, and the first three make the next request step. The pointer is unknown at first, so
  // every pointer that explains the batches so far is kept.
  task automatic arbitration_trials(int free_links[$]);
    int batches[6][6];
    bit [LINKS-1:0] pointers;
    batches = '{'{0, 1, 2, 3, 4, 5}, '{3, 4, 5, 6, 7, 8}, '{6, 7, 8, 9, 10, 11},
                '{9, 10, 11, 0, 1, 2}, '{1, 3, 5, 7, 9, 11}, '{0, 2, 4, 6, 8, 10}};
    pointers = '1;
    for (int batch = 0; batch < 6; batch++) begin
      longint step;
      longint offer;
      int unsigned tags[6];
      bit [LINKS-1:0] early;
      bit [LINKS-1:0] next_pointers;
      step  = future_phase(REQUEST_PHASE, 3 * CELL_CYCLES);
      offer = step - REQUEST_AFTER_SELECT - 2;
      for (int member = 0; member < 6; member++) begin
        rx_job_t job;
        job = tb_source::data_job(pin_dest[free_links[member]], start_for_selection(offer));
        tags[member] = job.words[3];
        sources[batches[batch][member]].push(job);
      end
      wait_until(step + 2 * CELL_CYCLES);
      early = '0;
      for (int member = 0; member < 6; member++)
        if (model.cells_by_tag.exists(tags[member]) && model.cells_by_tag[tags[member]].sent &&
            model.cells_by_tag[tags[member]].sent_cycle == step + CELL_CYCLES - REQUEST_PHASE)
          early[batches[batch][member]] = 1;
      if ($countones(early) != 3)
        fail($sformatf("six cells offered in cycle %0d: %0d made the request step in %0d, expected 3 (rx %b)",
                       offer, $countones(early), step, early));
      next_pointers = '0;
      for (int pointer = 0; pointer < LINKS; pointer++) begin
        bit [LINKS-1:0] expected;
        int served;
        int last;
        if (!pointers[pointer]) continue;
        expected = '0;
        served = 0;
        last = pointer;
        for (int step_count = 1; step_count <= LINKS; step_count++) begin
          int port;
          port = (pointer + step_count) % LINKS;
          for (int member = 0; member < 6; member++)
            if (batches[batch][member] == port) begin
              if (served < 3) expected[port] = 1;
              served++;
              last = port;
            end
        end
        if (expected == early) next_pointers[last] = 1;
      end
      if (next_pointers == 0)
        fail($sformatf("ingress ports %b were not served in round robin: early %b", pointers, early));
      pointers = (next_pointers == 0) ? '1 : next_pointers;
      wait_cell_times(4);
    end
  endtask

  task automatic test_framing();
    localparam int QUIET_LINK  = 10;
    localparam int FULL_LINK   = 8;
    localparam int CROWD_LINK  = 11;
    int unsigned framing[LINKS];
    int unsigned dropped[LINKS];
    int unsigned overcom[LINKS];
    int crowd[4] = '{0, 1, 2, 4};
    int unsigned crowd_before = 0;
    int unsigned crowd_after = 0;
    axi_result_t result;
    rx_job_t job;
    watchdog_limit = 60000;
    setup();
    workload_routes(16);
    flush_routes(0);
    no_reports[QUIET_LINK] = 1;
    start_reports();
    for (int link = 0; link < LINKS; link++) begin
      framing[link] = 0;
      dropped[link] = 0;
      overcom[link] = 0;
    end
    wait_cell_times(2 * REPORT_PERIOD);

    // reports in cut idle cells
    job = tb_source::idle_job(-1);
    job.length = 2;
    sources[QUIET_LINK].push(job);
    framing[QUIET_LINK]++;
    wait_cell_times(4);
    expect_read(12'(LINK_STS_BASE + 4 * QUIET_LINK), 32'h1, "LINK_STS after a report cut at beat 2");
    job = tb_source::idle_job(-1);
    job.length = 5;
    sources[QUIET_LINK].push(job);
    framing[QUIET_LINK]++;
    wait_cell_times(4);
    read_register(12'(LINK_STS_BASE + 4 * QUIET_LINK), result.data);
    if (result.data[0] !== 1'b0) fail("a report cut after beat 2 did not clear NO_CREDIT");
    no_reports[QUIET_LINK] = 0;
    sources[QUIET_LINK].report_every = REPORT_PERIOD;

    // data cells cut at every beat
    for (int beat = 1; beat < BEATS; beat++) begin
      int link;
      link = beat % LINKS;
      job = tb_source::data_job(pool_dest[$urandom_range(pool_dest.size() - 1)], -1);
      job.length = beat;
      sources[link].push(job);
      framing[link]++;
      job = tb_source::data_job(pool_dest[$urandom_range(pool_dest.size() - 1)], -1);
      job.length  = beat;
      job.restart = 1;
      sources[(link + 5) % LINKS].push(job);
      sources[(link + 5) % LINKS].push(tb_source::data_job(pool_dest[$urandom_range(pool_dest.size() - 1)], -1));
      framing[(link + 5) % LINKS]++;
      sources[(link + 3) % LINKS].push(tb_source::stray_job(-1, 1 + $urandom_range(6)));
      sources[(link + 3) % LINKS].push(tb_source::data_job(pool_dest[$urandom_range(pool_dest.size() - 1)], -1));
      wait_cell_times(2);
    end
    job = tb_source::idle_job(-1);
    job.length  = 7;
    job.restart = 1;
    sources[9].push(job);
    sources[9].push(tb_source::data_job(pin_dest[3], -1));
    framing[9]++;
    wait_cell_times(8);

    // start beats in two cycles running, each taking a slot
    for (int link = 0; link < LINKS; link++) begin
      job = tb_source::data_job(pool_dest[$urandom_range(pool_dest.size() - 1)], -1);
      job.length  = 1;
      job.restart = 1;
      sources[link].push(job);
      sources[link].push(tb_source::data_job(pool_dest[$urandom_range(pool_dest.size() - 1)], -1));
      framing[link]++;
    end
    wait_cell_times(4);
    for (int link = 0; link < LINKS; link++) expect_counter(RX_FRAMING_BASE, link, framing[link], "RX_FRAMING");

    // cells without a route
    for (int k = 0; k < 6; k++) begin
      sources[k * 2].push(tb_source::data_job(none_dest, -1));
      dropped[k * 2]++;
    end
    wait_cell_times(4);

    // overcommit, then drop
    // The neighbor keeps what it gets, so two sends fill BUF_SIZE
    write_link_config(FULL_LINK, (model.link_config_value(FULL_LINK) & ~32'h7F) | 32'd2);
    neighbors[FULL_LINK].drain_every = 0;
    for (int k = 0; k < 2; k++) sources[5].push(tb_source::data_job(pin_dest[FULL_LINK], -1));
    wait_cell_times(2 * REPORT_PERIOD + 2);
    for (int k = 0; k < LOCAL_QUEUE_CAP + 5; k++) sources[3].push(tb_source::data_job(pin_dest[FULL_LINK], -1));
    overcom[3] += LOCAL_QUEUE_CAP;
    dropped[3] += 5;
    wait_cell_times(LOCAL_QUEUE_CAP + 10);
    expect_counter(RX_OVERCOM_BASE, 3, overcom[3], "RX_OVERCOM");
    for (int link = 0; link < LINKS; link++) expect_counter(RX_DROPPED_BASE, link, dropped[link], "RX_DROPPED");

    // four offers, room for one
    write_link_config(CROWD_LINK, (model.link_config_value(CROWD_LINK) & ~32'h7F) | 32'd3);
    neighbors[CROWD_LINK].drain_every = 0;
    for (int k = 0; k < 2; k++) sources[5].push(tb_source::data_job(pin_dest[CROWD_LINK], -1));
    wait_cell_times(2 * REPORT_PERIOD + 2);
    foreach (crowd[k]) begin
      axi_read(12'(RX_OVERCOM_BASE + 4 * crowd[k]), result);
      crowd_before += result.data;
    end
    begin
      longint selection;
      selection = future_phase(9, 4 * CELL_CYCLES);
      foreach (crowd[k]) sources[crowd[k]].push(tb_source::data_job(pin_dest[CROWD_LINK], start_for_selection(selection)));
    end
    wait_cell_times(8);
    foreach (crowd[k]) begin
      axi_read(12'(RX_OVERCOM_BASE + 4 * crowd[k]), result);
      crowd_after += result.data;
    end
    if (crowd_after - crowd_before != 3)
      fail($sformatf("four crowded offers with room for one gave %0d overcommits, expected 3",
                     crowd_after - crowd_before));

    arbitration_trials('{0, 1, 2, 3, 4, 5, 6, 7, 9, 10});

    // background traffic, some of it behind one-beat cells
    for (int link = 0; link < LINKS; link++) begin
      sources[link].destinations = pool_dest;
      sources[link].load_percent = 50;
      sources[link].cut_percent  = 15;
      sources[link].full_load    = 1;
    end
    wait_cell_times(60);
    finish_run();
  endtask

  // ==========================================================================
  // Cell-time sync
  // ==========================================================================

  task automatic test_cell_sync();
    int phases[8];
    int offsets[5];
    int lengths[5];
    phases  = '{3, 8, 14, 0, 12, 11, 13, 6};
    offsets = '{5, 4, 6, 9, 13};
    lengths = '{1, 4, 2, 6, 1};
    watchdog_limit = 60000;
    setup();
    workload_routes(16);
    flush_routes(0);
    start_reports();
    wait_cell_times(2 * REPORT_PERIOD);
    full_load(1);
    wait_cell_times(30);
    sync_enabled = 0;
    wait_cell_times(30);
    sync_enabled = 1;
    wait_cell_times(10);
    expect_read(SYNC_ERRORS_ADDR, 32'h0, "SYNC_ERRORS with pulses in phase 15");

    foreach (phases[k]) begin
      longint pulse;
      pulse = future_phase(phases[k], 3 * CELL_CYCLES);
      sync_hold_until  = pulse + SYNC_SETTLE + CELL_CYCLES;
      sync_force_cycle = pulse;
      wait_until(pulse + SYNC_SETTLE + 6 * CELL_CYCLES);
    end
    expect_read(SYNC_ERRORS_ADDR, 32'($size(phases)), "SYNC_ERRORS after misplaced pulses");

    // Short resets in mid-traffic under the chip's train, released so that its next pulse
    // falls at a chosen distance from the release. The model judges whether the block left
    // reset in step with it.
    sync_train_phase0 = model.phase0;
    sync_train = 1;
    foreach (offsets[k]) begin
      longint pulse;
      longint release_cycle;
      bit [31:0] value;
      pulse = cycle + 4 * CELL_CYCLES;
      while ((pulse - sync_train_phase0) % CELL_CYCLES != CELL_CYCLES - 1) pulse++;
      release_cycle = pulse - offsets[k];
      wait_until(release_cycle - lengths[k] - 1);
      clk_reset_request = 1;
      wait_until(release_cycle - 1);
      clk_reset_request = 0;
      wait_aligned();
      wait_cell_times(6);
      read_register(SYNC_ERRORS_ADDR, value);
      wait_cell_times(4);
    end
    sync_train = 0;
    wait_cell_times(2 * REPORT_PERIOD);
    finish_run();
  endtask

  // ==========================================================================
  // Registers
  // ==========================================================================

  task automatic test_registers();
    localparam int QUIET_LINK = 11;
    int unmapped[] = '{'h830, 'h83C, 'h870, 'h8FC, 'h930, 'h970, 'h9B0, 'h9F0, 'hA30, 'hA70, 'hB00, 'hE00,
                       'hEFC, 'hF08, 'hFFC};
    int read_only[] = '{'h840, 'h86C, 'h900, 'h944, 'h988, 'h9C8, 'hA0C, 'hA50, 'hF00, 'hF04};
    int moving;
    int spare;
    bit [31:0] value;
    axi_result_t write_result;
    axi_result_t read_result;
    watchdog_limit = 80000;
    setup();
    workload_routes(16);
    moving = add_route(12'h010, 3);
    spare  = spare_word();
    flush_routes(1);
    start_reports();
    wait_cell_times(2 * REPORT_PERIOD);

    // register map after reset
    for (int link = 0; link < LINKS; link++) begin
      read_register(12'(LINK_STS_BASE   + 4 * link), value);
      read_register(12'(RX_CELLS_BASE   + 4 * link), value);
      read_register(12'(RX_FRAMING_BASE + 4 * link), value);
      read_register(12'(RX_NO_SLOT_BASE + 4 * link), value);
      read_register(12'(RX_DROPPED_BASE + 4 * link), value);
      read_register(12'(RX_OVERCOM_BASE + 4 * link), value);
      read_register(12'(TX_CELLS_BASE   + 4 * link), value);
    end
    expect_read(SYNC_ERRORS_ADDR, 32'h0, "SYNC_ERRORS");
    for (int low = 1; low < 4; low++)
      expect_read(12'(INFO_ADDR + low), {16'h0, 8'(LINKS), 8'(buffer_cells)}, "INFO with low address bits");

    // unmapped and read-only addresses
    foreach (unmapped[k]) begin
      expect_slverr_read(12'(unmapped[k]));
      write_register(12'(unmapped[k]), $urandom(), 4'hF, RESP_SLVERR);
    end
    foreach (read_only[k]) write_register(12'(read_only[k]), $urandom(), 4'hF, RESP_SLVERR);
    expect_read(INFO_ADDR, {16'h0, 8'(LINKS), 8'(buffer_cells)}, "INFO after a refused write");
    expect_read(SYNC_ERRORS_ADDR, 32'h0, "SYNC_ERRORS after a refused write");
    for (int link = 0; link < LINKS; link++)
      expect_read(12'(LINK_CFG_BASE + 4 * link), model.link_config_value(link), "LINK_CFG after refused writes");

    // LINK_CFG of every link, each field on its own
    for (int field = 0; field < 4; field++)
      for (int link = 0; link < LINKS; link++) begin
        bit [31:0] setting;
        setting = model.link_config_value(link);
        case (field)
          0:       setting[6:0]   = 7'($urandom_range(1, 126));
          1:       setting[11:8]  = ~setting[11:8];
          2:       setting[18:16] = ~setting[18:16];
          default: setting[24]    = ~setting[24];
        endcase
        write_link_config(link, setting);
        expect_read(12'(LINK_CFG_BASE + 4 * link), setting & LINK_CFG_MASK, "LINK_CFG field");
      end
    for (int link = 0; link < LINKS; link++) begin
      write_link_config(link, {7'h0, RESET_CREDIT_EN, 5'h0, 3'(RESET_WINDOW), 4'h0, 4'(RESET_QUEUE_CAP), 1'b0, 7'(buffer_cells)});
      neighbors[link].buf_size  = buffer_cells;
      neighbors[link].queue_cap = RESET_QUEUE_CAP;
    end

    // LINK_CFG fields and strobes
    write_link_config(QUIET_LINK, 32'hFFFF_FFFF);
    expect_read(12'(LINK_CFG_BASE + 4 * QUIET_LINK), LINK_CFG_MASK, "LINK_CFG unlisted bits");
    write_link_config(QUIET_LINK, 32'h0000_0000);
    expect_read(12'(LINK_CFG_BASE + 4 * QUIET_LINK), 32'h0, "LINK_CFG cleared");
    for (int lane = 0; lane < 4; lane++) begin
      write_link_config(QUIET_LINK, $urandom(), 4'(1 << lane));
      expect_read(12'(LINK_CFG_BASE + 4 * QUIET_LINK), model.link_config_value(QUIET_LINK), "LINK_CFG byte strobe");
    end
    write_link_config(QUIET_LINK, $urandom(), 4'h0);
    expect_read(12'(LINK_CFG_BASE + 4 * QUIET_LINK), model.link_config_value(QUIET_LINK), "LINK_CFG zero strobe");
    value = $urandom();
    model.link_config(QUIET_LINK, value & LINK_CFG_MASK);
    write_register(12'(LINK_CFG_BASE + 4 * QUIET_LINK + 3), value, 4'hF);
    expect_read(12'(LINK_CFG_BASE + 4 * QUIET_LINK), value & LINK_CFG_MASK, "LINK_CFG at an unaligned address");
    write_link_config(QUIET_LINK, {7'h0, RESET_CREDIT_EN, 5'h0, 3'(RESET_WINDOW), 4'h0, 4'(RESET_QUEUE_CAP), 1'b0, 7'(buffer_cells)});
    neighbors[QUIET_LINK].buf_size  = buffer_cells;
    neighbors[QUIET_LINK].queue_cap = RESET_QUEUE_CAP;

    // route word strobes
    program_route_word(spare, $urandom());
    for (int strobe = 1; strobe < 16; strobe++) begin
      program_route_word(spare, $urandom(), 4'(strobe));
      expect_read(12'(ROUTE_BASE + 4 * spare), {route_shadow[2*spare+1], route_shadow[2*spare]}, "route word strobe");
    end

    // read and write together
    for (int round = 0; round < 4; round++) begin
      bit [31:0] previous;
      bit [31:0] updated;
      previous = model.link_config_value(QUIET_LINK);
      updated = (previous & ~32'h0F00) | (32'(1 + round) << 8);
      model.link_config(QUIET_LINK, updated);
      fork
        axi_write(12'(LINK_CFG_BASE + 4 * QUIET_LINK), updated, 4'hF, write_result);
        axi_read(12'(LINK_CFG_BASE + 4 * QUIET_LINK), read_result);
      join
      if (write_result.resp !== RESP_OKAY) fail("LINK_CFG write racing a read: response not OKAY");
      if (read_result.resp !== RESP_OKAY || (read_result.data !== previous && read_result.data !== updated))
        fail($sformatf("LINK_CFG read racing a write gave %h, expected %h or %h", read_result.data, previous, updated));
    end
    write_link_config(QUIET_LINK, {7'h0, RESET_CREDIT_EN, 5'h0, 3'(RESET_WINDOW), 4'h0, 4'(RESET_QUEUE_CAP), 1'b0, 7'(buffer_cells)});
    begin
      bit [31:0] previous;
      bit [31:0] updated;
      previous = {route_shadow[2*spare+1], route_shadow[2*spare]};
      updated = ~previous;
      fork
        program_route_word(spare, updated);
        axi_read(12'(ROUTE_BASE + 4 * spare), read_result);
      join
      if (read_result.resp !== RESP_OKAY || (read_result.data !== previous && read_result.data !== updated))
        fail($sformatf("route read racing a write gave %h, expected %h or %h", read_result.data, previous, updated));
    end

    // Every address bit of both route copies: entries that differ from one base in one bit
    // each lead to links of their own, and each is looked up from both halves.
    begin
      int base;
      int walk[$];
      base = -1;
      for (int candidate = 0; candidate < ROUTE_ENTRIES && base < 0; candidate += 2) begin
        bit free;
        free = 1;
        for (int bit_index = -1; bit_index < DEST_BITS; bit_index++) begin
          int entry;
          entry = (bit_index < 0) ? candidate : candidate ^ (1 << bit_index);
          if (route_used[entry] || route_used[entry ^ 1]) free = 0;
        end
        if (free) base = candidate;
      end
      for (int bit_index = -1; bit_index < DEST_BITS; bit_index++) begin
        int entry;
        entry = (bit_index < 0) ? base : base ^ (1 << bit_index);
        walk.push_back(entry);
        route_used[entry] = 1;
        route_used[entry ^ 1] = 1;
        route_shadow[entry] = entry_value(12'(1) << (bit_index + 1), $urandom_range(LINKS - 1));
        for (int k = free_words.size() - 1; k >= 0; k--) if (free_words[k] == entry / 2) free_words.delete(k);
      end
      foreach (walk[k]) program_route_word(walk[k] / 2, {route_shadow[walk[k] | 1], route_shadow[walk[k] & ~1]});
      foreach (walk[k]) begin
        sources[2].push(tb_source::data_job(walk[k], -1));
        sources[8].push(tb_source::data_job(walk[k], -1));
      end
      wait_cell_times(walk.size() + 6);
    end

    // route writes under traffic
    sources[2].destinations = '{moving};
    sources[9].destinations = '{moving};
    sources[2].full_load = 1;
    sources[9].full_load = 1;
    for (int link = 0; link < LINKS; link++)
      if (link != 2 && link != 9) begin
        sources[link].destinations      = pool_dest;
        sources[link].first_destination = pin_dest[(link + 1) % LINKS];
        sources[link].load_percent      = 40;
        sources[link].full_load         = 1;
      end
    wait_cell_times(10);
    for (int round = 0; round < 12; round++) begin
      int word;
      bit [15:0] entry;
      bit [31:0] merged;
      bit [31:0] setting;
      word = moving / 2;
      entry = entry_value((round % 2 == 0) ? 12'h100 : 12'h010, 3);
      merged = (moving % 2) ? {entry, route_shadow[2*word]} : {route_shadow[2*word+1], entry};
      program_route_word(word, merged);
      read_register(12'(RX_CELLS_BASE + 4 * 2), value);
      read_register(12'(TX_CELLS_BASE + 4 * 4), value);
      read_register(12'(RX_CELLS_BASE + 4 * 9), value);
      read_register(12'(TX_CELLS_BASE + 4 * 8), value);

      // LINK_CFG of a busy link
      setting = model.link_config_value(6);
      setting[11:8]  = (round % 2 == 0) ? 4'd8 : 4'(RESET_QUEUE_CAP);
      setting[6:0]   = (round % 3 == 0) ? 7'd40 : 7'(buffer_cells);
      setting[18:16] = (round % 4 == 1) ? 3'd3 : 3'(RESET_WINDOW);
      write_link_config_live(6, setting);
      expect_read(12'(LINK_CFG_BASE + 4 * 6), setting & LINK_CFG_MASK, "LINK_CFG written during traffic");
      read_register(12'(LINK_STS_BASE + 4 * 6), value);
      wait_cycles($urandom_range(40));
    end
    wait_cell_times(10);
    finish_run();
  endtask
