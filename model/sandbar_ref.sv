// ----------------------------------------------------------------------------
// sandbar_ref.sv  Reference model of switching, credit and counters
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

package sandbar_ref_pkg;

  // ==========================================================================
  // Numbers taken from the interface specification
  // ==========================================================================

  localparam int          LINKS              = 12;        // interface, 1 Overview
  localparam int          RESET_SETTLE       = 4;         // interface, 2 Clocks and resets
  localparam int          BEATS              = 16;        // interface, 4.1 Framing
  localparam int          HEADER_BEATS       = 3;         // interface, 4.1 Framing
  localparam int          DATA_BIT           = 31;        // interface, 4.2 Header
  localparam int          REPORT_VALID_BIT   = 30;        // interface, 4.2 Header
  localparam int          DEST_BITS          = 10;        // interface, 4.2 Header
  localparam int          OFFER_DELAY        = 3;         // interface, 4.3 Ingress
  localparam int          REPORT_PERIOD      = 8;         // interface, 4.4 Egress
  localparam bit [31:0]   IDLE_BEAT0         = 32'h4000_0000; // interface, 4.4 Egress
  localparam int          ROUTE_ENTRIES      = 1024;      // interface, 5 Route table
  localparam int          NAMED_QUEUES       = 12;        // interface, 5 Route table
  localparam int          LOCAL_QUEUE_CAP    = 15;        // interface, 6.1 Link selection
  localparam int          REPORT_DELAY       = 6;         // interface, 6.2 Credit tracking
  localparam int          REQUEST_PHASE      = 4;         // interface, 6.3 Matching
  localparam int          REQUEST_AFTER_SELECT = 2;       // interface, 6.3 Matching
  localparam int          LEAVE_PHASE        = 9;         // interface, 6.3 Matching
  localparam int          PLACE_FREE_PHASE   = 11;        // interface, 6.3 Matching
  localparam int          SLOT_FREE_PHASE    = 8;         // interface, 6.3 Matching
  localparam int          REPORT_HOLD_TIMES  = 8;         // interface, 6.4 No-credit flag
  localparam int          FIRST_SEND_TIME    = 10;        // interface, 6.4 No-credit flag
  localparam int          CELL_CYCLES        = 16;        // interface, 7 Cell time and cell_sync
  localparam int          SYNC_OUT_DELAY     = 2;         // interface, 7 Cell time and cell_sync
  localparam int          SYNC_SETTLE        = 33;        // interface, 7 Cell time and cell_sync
  localparam int          COMMITTED_PHASE    = 12;        // interface, 7 Cell time and cell_sync
  localparam int          ROUTE_BASE         = 'h000;     // interface, 8 Registers
  localparam int          LINK_CFG_BASE      = 'h800;     // interface, 8 Registers
  localparam int          LINK_STS_BASE      = 'h840;     // interface, 8 Registers
  localparam int          RX_CELLS_BASE      = 'h900;     // interface, 8 Registers
  localparam int          RX_FRAMING_BASE    = 'h940;     // interface, 8 Registers
  localparam int          RX_NO_SLOT_BASE    = 'h980;     // interface, 8 Registers
  localparam int          RX_DROPPED_BASE    = 'h9C0;     // interface, 8 Registers
  localparam int          RX_OVERCOM_BASE    = 'hA00;     // interface, 8 Registers
  localparam int          TX_CELLS_BASE      = 'hA40;     // interface, 8 Registers
  localparam int          INFO_ADDR          = 'hF00;     // interface, 8 Registers
  localparam int          SYNC_ERRORS_ADDR   = 'hF04;     // interface, 8 Registers
  localparam bit [31:0]   LINK_CFG_MASK      = 32'h0107_0F7F; // interface, 8 Registers
  localparam int          RESET_QUEUE_CAP    = 15;        // interface, 8 Registers
  localparam int          RESET_WINDOW       = 5;         // interface, 8 Registers
  localparam bit          RESET_CREDIT_EN    = 1'b1;      // interface, 8 Registers
  localparam bit [1:0]    RESP_OKAY          = 2'b00;     // interface, 8 Registers
  localparam bit [1:0]    RESP_SLVERR        = 2'b10;     // interface, 8 Registers
  localparam int          COMMITTED_MAX      = 127;       // interface, 8 Registers

  // ==========================================================================
  // Model margins where the specification gives no cycle
  // ==========================================================================

  // A counter shows a pin event within one cell time
  localparam int          COUNTER_LAG        = CELL_CYCLES;
  // A slot is released within one cell time of its cause
  localparam int          RELEASE_LAG        = CELL_CYCLES + 4;

  localparam longint      NEVER              = 64'h3fff_ffff_ffff_ffff;

  typedef byte truth_t;
  localparam truth_t      IS_NO    = 0;
  localparam truth_t      IS_YES   = 1;
  localparam truth_t      IS_MAYBE = 2;

  typedef enum int {
    COUNT_RX_CELLS,
    COUNT_RX_FRAMING,
    COUNT_RX_NO_SLOT,
    COUNT_RX_DROPPED,
    COUNT_RX_OVERCOM,
    COUNT_TX_CELLS,
    COUNT_SYNC_ERRORS
  } counter_kind_e;

  typedef struct packed {
    bit        drop;
    bit        overcommit;
    bit        entry_new;
    bit [3:0]  egress;
  } outcome_t;

  typedef struct {
    int          kind;
    int          link;
    int unsigned value;
    longint      accept;
    longint      finish;
    int          epoch;
  } counter_read_t;

  typedef struct {
    int          link;
    bit [47:0]   occupancy;
    longint      arrival;
    longint      arrival_time;
  } report_t;

  typedef struct {
    int          link;
    int          dqueue;
    int unsigned tag;
    longint      beat0;
  } send_event_t;

  function automatic truth_t below(int low, int high, int limit);
    if (high < limit) return IS_YES;
    if (low >= limit) return IS_NO;
    return IS_MAYBE;
  endfunction

  function automatic truth_t truth_and(truth_t a, truth_t b);
    if (a == IS_NO || b == IS_NO) return IS_NO;
    if (a == IS_YES && b == IS_YES) return IS_YES;
    return IS_MAYBE;
  endfunction

  // ==========================================================================
  // One cell seen on an rx link
  // ==========================================================================

  class ref_cell;
    int unsigned tag;
    int          ingress;
    bit [31:0]   words[BEATS];
    bit          data;
    longint      beat0_cycle;
    longint      beat15_cycle;
    longint      select_cycle;
    longint      latest_select;
    truth_t      has_slot;
    bit          selected;
    bit          loose;
    outcome_t    outcomes[$];
    bit [LINKS-1:0] candidates;
    bit          may_vanish;
    bit          sent;
    bit          lost;
    bit          vanished;
    int          egress;
    int          dqueue_old;
    int          dqueue_new;
    int          dqueue;
    longint      sent_time;
    longint      sent_cycle;
    longint      release_early;
    longint      release_late;

    function new();
      has_slot      = IS_NO;
      egress        = -1;
      dqueue        = -1;
      release_early = NEVER;
      release_late  = NEVER;
      select_cycle  = NEVER;
      latest_select = NEVER;
    endfunction

    function bit definite_for(int link);
      return candidates == (LINKS'(1) << link) && !may_vanish;
    endfunction

    function truth_t drop_truth();
      int drops;
      drops = 0;
      if (has_slot == IS_NO) return IS_NO;
      foreach (outcomes[k]) if (outcomes[k].drop) drops++;
      if (drops == 0) return IS_NO;
      if (drops == outcomes.size() && has_slot == IS_YES) return IS_YES;
      return IS_MAYBE;
    endfunction

    function truth_t overcommit_truth();
      int placed;
      placed = 0;
      if (has_slot == IS_NO) return IS_NO;
      foreach (outcomes[k]) if (outcomes[k].overcommit) placed++;
      if (placed == 0) return IS_NO;
      if (placed == outcomes.size() && has_slot == IS_YES) return IS_YES;
      return IS_MAYBE;
    endfunction
  endclass

  // ==========================================================================
  // Lists kept per link
  // ==========================================================================

  // Queues change only through these methods, because one simulator copies a queue that is
  // an element of an array when its methods are called in a loop, and loses the update.
  class cell_list;
    ref_cell     items[$];

    function void push(ref_cell item);
      items.push_back(item);
    endfunction

    function void insert_at(int position, ref_cell item);
      items.insert(position, item);
    endfunction

    function void remove_at(int position);
      items.delete(position);
    endfunction

    function void drop_first();
      void'(items.pop_front());
    endfunction

    function void clear();
      items.delete();
    endfunction

    // cells still inside the design when a reset wipes it
    function void lose_all(bit keep_sent);
      foreach (items[k])
        if (items[k] == null) $display("ERROR model: empty entry in a cell list");
        else if (!(keep_sent && items[k].sent)) items[k].lost = 1;
    endfunction
  endclass

  class send_history;
    longint      times[$];
    int          queues[$];

    function void add(longint time_index, int queue, int keep);
      times.push_back(time_index);
      queues.push_back(queue);
      while (times.size() > keep) begin
        void'(times.pop_front());
        void'(queues.pop_front());
      end
    endfunction

    function void clear();
      times.delete();
      queues.delete();
    endfunction
  endclass

  // ==========================================================================
  // Request state of one matcher step
  // ==========================================================================

  class step_record;
    bit          valid;
    longint      cycle;
    longint      cell_time;
    truth_t      request[LINKS][LINKS];
    ref_cell     first_head[LINKS][LINKS];
    int          head_count[LINKS][LINKS];
    int          head_buffer[$];
    int          head_link[$];
    ref_cell     head_cell[$];
    truth_t      head_credit[$];

    function void add_head(int buffer, int link, ref_cell item, truth_t credit);
      if (head_count[buffer][link] == 0) first_head[buffer][link] = item;
      head_count[buffer][link]++;
      head_buffer.push_back(buffer);
      head_link.push_back(link);
      head_cell.push_back(item);
      head_credit.push_back(credit);
    endfunction

    // index of a cell among the possible heads of one queue, or -1
    function int find_head(int buffer, int link, ref_cell item);
      for (int k = 0; k < head_cell.size(); k++)
        if (head_buffer[k] == buffer && head_link[k] == link && head_cell[k] == item) return k;
      return -1;
    endfunction
  endclass

  // ==========================================================================
  // The model
  // ==========================================================================

  class sandbar_ref;

    // configuration and tables
    int          buffer_cells;
    int          buf_size[LINKS];
    int          queue_cap[LINKS];
    int          window[LINKS];
    bit          credit_en[LINKS];
    bit          config_moving[LINKS];
    int          buf_size_prior[LINKS];
    int          queue_cap_prior[LINKS];
    int          window_prior[LINKS];
    bit [15:0]   route[ROUTE_ENTRIES];
    bit [15:0]   route_prior[ROUTE_ENTRIES];
    longint      route_change_from[ROUTE_ENTRIES];
    longint      route_change_to[ROUTE_ENTRIES];

    // time and reset
    longint      now;
    int          epoch;
    bit          reset_pin_low;
    longint      reset_assert;
    longint      reset_release;
    longint      reset_lows[$];
    bit          reset_seen;
    int          verbose;
    int          errors;

    // cell-time alignment
    bit          aligned;
    longint      phase0;
    longint      cell_time;
    bit          report_known;
    longint      report_base;
    longint      next_start;
    bit          realigning;
    bit          start_optional;
    longint      realign_start;
    longint      realign_deadline;
    longint      steps_trusted_from;
    longint      early_pulse;
    longint      skipped_starts[$];

    // ingress
    bit          rx_in_cell[LINKS];
    int          rx_beat[LINKS];
    ref_cell     rx_cell[LINKS];
    ref_cell     cells_by_tag[int unsigned];
    cell_list    holders[LINKS];
    report_t     pending_reports[$];
    ref_cell     pending_offers[$];
    int          selector_backlog;
    ref_cell     selector_waiting[$];

    // queues and credit
    cell_list    live[LINKS];
    int          pointer[LINKS];
    bit          no_credit[LINKS];
    bit          flag_unknown[LINKS];
    int          out_low[LINKS][LINKS];
    int          out_high[LINKS][LINKS];
    int          total_low[LINKS];
    int          total_high[LINKS];
    send_history history[LINKS];
    longint      flag_changed[LINKS];
    longint      commit_changed[LINKS];
    bit [LINKS-1:0] grant_possible[LINKS];
    longint      place_free_from;
    int          current_sends[LINKS];
    int          current_named[LINKS][NAMED_QUEUES];

    // egress
    int          tx_beat[LINKS];
    bit [31:0]   tx_words[LINKS][BEATS];
    ref_cell     tx_cell[LINKS];
    bit          tx_started_now[LINKS];
    ref_cell     sent_now[LINKS];
    step_record  this_step;
    send_event_t send_events[$];

    // cell_sync
    bit          sync_history[4];

    // counters
    int          event_kind[$];
    int          event_link[$];
    longint      event_cycle[$];
    ref_cell     event_cell[$];
    counter_read_t counter_reads[$];

    // statistics
    longint      data_sent;
    longint      sent_on[LINKS];
    longint      idle_sent;
    longint      selections;
    longint      reports_applied;

    function new();
      verbose      = 0;
      errors       = 0;
      buffer_cells = 64;
      epoch        = 0;
      now          = 0;
      reset_seen   = 0;
      reset_pin_low = 0;
      for (int link = 0; link < LINKS; link++) begin
        live[link]    = new();
        holders[link] = new();
        history[link] = new();
      end
      for (int k = 0; k < ROUTE_ENTRIES; k++) begin
        route[k]             = '0;
        route_prior[k]       = '0;
        route_change_from[k] = -1;
        route_change_to[k]   = -1;
      end
      clear_state();
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string text);
      errors++;
      $display("ERROR model cycle %0d: %s", now, text);
    endfunction

    function void note(int level, string text);
      if (verbose >= level) $display("model %0d: %s", now, text);
    endfunction

    // ------------------------------------------------------------------------
    // State after a reset of the clk domain
    // ------------------------------------------------------------------------

    function void clear_state();
      aligned            = 0;
      phase0             = 0;
      cell_time          = -1;
      report_known       = 0;
      report_base        = 0;
      next_start         = NEVER;
      realigning         = 0;
      start_optional     = 0;
      realign_start      = NEVER;
      steps_trusted_from = NEVER;
      early_pulse        = NEVER;
      place_free_from    = NEVER;
      skipped_starts.delete();
      selector_backlog   = 0;
      selector_waiting.delete();
      pending_reports.delete();
      foreach (pending_offers[k]) pending_offers[k].lost = 1;
      pending_offers.delete();
      send_events.delete();
      this_step = null;
      for (int link = 0; link < LINKS; link++) begin
        buf_size[link]       = buffer_cells;
        queue_cap[link]      = RESET_QUEUE_CAP;
        window[link]         = RESET_WINDOW;
        credit_en[link]      = RESET_CREDIT_EN;
        config_moving[link]  = 0;
        if (rx_cell[link] != null) rx_cell[link].lost = 1;
        rx_in_cell[link]     = 0;
        rx_beat[link]        = 0;
        rx_cell[link]        = null;
        live[link].lose_all(0);
        holders[link].lose_all(1);
        live[link].clear();
        holders[link].clear();
        pointer[link]        = -1;
        no_credit[link]      = 1;
        flag_unknown[link]   = 0;
        history[link].clear();
        flag_changed[link]   = now;
        commit_changed[link] = now;
        grant_possible[link] = '0;
        tx_beat[link]        = -1;
        tx_cell[link]        = null;
        for (int queue = 0; queue < LINKS; queue++) begin
          out_low[link][queue]  = 0;
          out_high[link][queue] = 0;
        end
        total_low[link]      = 0;
        total_high[link]     = 0;
      end
      event_kind.delete();
      event_link.delete();
      event_cycle.delete();
      event_cell.delete();
    endfunction

    function void set_buffer_cells(int cells);
      buffer_cells = cells;
      for (int link = 0; link < LINKS; link++) buf_size[link] = cells;
    endfunction

    // ------------------------------------------------------------------------
    // Register writes from the bench
    // ------------------------------------------------------------------------

    function void link_config(int link, bit [31:0] value);
      buf_size[link]  = value[6:0];
      queue_cap[link] = value[11:8];
      window[link]    = value[18:16];
      credit_en[link] = value[24];
      commit_changed[link] = now;
      flag_changed[link]   = now;
    endfunction

    // A write during traffic takes effect somewhere between its accept and its response,
    // so both settings are allowed until link_config_end.
    function void link_config_begin(int link, bit [31:0] value);
      buf_size_prior[link]  = buf_size[link];
      queue_cap_prior[link] = queue_cap[link];
      window_prior[link]    = window[link];
      link_config(link, value);
      config_moving[link]   = 1;
    endfunction

    function void link_config_end(int link);
      config_moving[link]  = 0;
      commit_changed[link] = now;
    endfunction

    function truth_t below_limit(int low, int high, int limit, int prior_limit, bit moving);
      truth_t result;
      result = below(low, high, limit);
      if (moving && below(low, high, prior_limit) != result) result = IS_MAYBE;
      return result;
    endfunction

    function bit [31:0] link_config_value(int link);
      bit [31:0] value;
      value = '0;
      value[6:0]   = buf_size[link];
      value[11:8]  = queue_cap[link];
      value[18:16] = window[link];
      value[24]    = credit_en[link];
      return value;
    endfunction

    // Lookups see the new entry from the accept on, and may see the old one until the response.
    function void route_write_begin(int entry, bit [15:0] value);
      route_prior[entry]       = route[entry];
      route[entry]             = value;
      route_change_from[entry] = now;
      route_change_to[entry]   = NEVER;
    endfunction

    function void route_write_end(int entry);
      if (route_change_to[entry] == NEVER) route_change_to[entry] = now;
    endfunction

    // ------------------------------------------------------------------------
    // Cell-time helpers
    // ------------------------------------------------------------------------

    function int phase_of(longint cycle);
      longint difference;
      int phase;
      difference = cycle - phase0;
      phase = int'(difference % CELL_CYCLES);
      if (phase < 0) phase += CELL_CYCLES;
      return phase;
    endfunction

    function bit is_report_time(longint time_index);
      return ((time_index - report_base) % REPORT_PERIOD) == 0;
    endfunction

    // ------------------------------------------------------------------------
    // Queue and credit bounds
    // ------------------------------------------------------------------------

    function void queue_bounds(output int low[LINKS][LINKS], output int high[LINKS][LINKS]);
      for (int ingress = 0; ingress < LINKS; ingress++)
        for (int link = 0; link < LINKS; link++) begin
          low[ingress][link]  = 0;
          high[ingress][link] = 0;
        end
      for (int ingress = 0; ingress < LINKS; ingress++)
        for (int k = 0; k < live[ingress].items.size(); k++) begin
          ref_cell item;
          item = live[ingress].items[k];
          for (int link = 0; link < LINKS; link++)
            if (item.candidates[link]) begin
              high[ingress][link]++;
              if (item.definite_for(link)) low[ingress][link]++;
            end
        end
    endfunction

    function void committed_bounds(int link, int queue_low[LINKS][LINKS], int queue_high[LINKS][LINKS],
                                   output int low, output int high);
      low  = 0;
      high = 0;
      for (int ingress = 0; ingress < LINKS; ingress++) begin
        low  += queue_low[ingress][link];
        high += queue_high[ingress][link];
      end
      low  += total_low[link];
      high += total_high[link];
    endfunction

    // A queue below zero counts the sends toward every DQUEUE
    function int sends_since(int link, int queue, longint first_time);
      int count;
      count = 0;
      for (int k = 0; k < history[link].times.size(); k++)
        if (history[link].times[k] >= first_time && (queue < 0 || history[link].queues[k] == queue)) count++;
      return count;
    endfunction

    // ------------------------------------------------------------------------
    // Slots of one buffer
    // ------------------------------------------------------------------------

    function void slot_bounds(int ingress, output int low, output int high);
      low  = 0;
      high = 0;
      while (holders[ingress].items.size() > 0 && holders[ingress].items[0].release_late < now)
        holders[ingress].drop_first();
      for (int k = 0; k < holders[ingress].items.size(); k++) begin
        if (holders[ingress].items[k].release_late > now) high++;
        if (holders[ingress].items[k].release_early > now) low++;
      end
    endfunction

    function void release_slot(ref_cell item, longint early, longint late);
      if (item.has_slot == IS_NO) return;
      if (early < item.release_early) item.release_early = early;
      item.release_late = late;
      // keep holders ordered by release for the pruning loop
      for (int k = 0; k < holders[item.ingress].items.size(); k++)
        if (holders[item.ingress].items[k] == item) begin
          holders[item.ingress].remove_at(k);
          break;
        end
      begin
        int position;
        position = holders[item.ingress].items.size();
        for (int k = 0; k < holders[item.ingress].items.size(); k++)
          if (holders[item.ingress].items[k].release_late > late) begin
            position = k;
            break;
          end
        holders[item.ingress].insert_at(position, item);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------

    function void count_event(int kind, int link, ref_cell item);
      event_kind.push_back(kind);
      event_link.push_back(link);
      event_cycle.push_back(now);
      event_cell.push_back(item);
    endfunction

    function truth_t event_truth(int kind, ref_cell item);
      case (kind)
        COUNT_RX_CELLS:   return item.has_slot;
        COUNT_RX_NO_SLOT: return (item.has_slot == IS_NO) ? IS_YES :
                                 (item.has_slot == IS_MAYBE) ? IS_MAYBE : IS_NO;
        COUNT_RX_DROPPED: return item.drop_truth();
        COUNT_RX_OVERCOM: return item.overcommit_truth();
        default:          return IS_YES;
      endcase
    endfunction

    function void counter_limits(int kind, int link, longint accept, longint finish,
                                 output int low, output int high);
      longint late_edge = finish + ((kind == COUNT_TX_CELLS) ? CELL_CYCLES : 0);
      low  = 0;
      high = 0;
      for (int k = 0; k < event_cycle.size(); k++) begin
        truth_t truth;
        truth = IS_YES;
        if (event_kind[k] != kind || event_link[k] != link) continue;
        if (event_cell[k] != null) truth = event_truth(kind, event_cell[k]);
        if (truth == IS_YES && event_cycle[k] <= accept - COUNTER_LAG) low++;
        if (truth != IS_NO && event_cycle[k] <= late_edge) high++;
      end
    endfunction

    // A counter read is judged when the run ends, once every cell is resolved.
    function void counter_read(int kind, int link, int unsigned value, longint accept, longint finish);
      counter_read_t record;
      record.kind   = kind;
      record.link   = link;
      record.value  = value;
      record.accept = accept;
      record.finish = finish;
      record.epoch  = epoch;
      counter_reads.push_back(record);
    endfunction

    function void judge_counter_reads();
      counter_read_t kept[$];
      foreach (counter_reads[k]) begin
        counter_read_t record;
        int low, high;
        record = counter_reads[k];
        if (record.epoch != epoch) continue;
        counter_limits(record.kind, record.link, record.accept, record.finish, low, high);
        if (record.value < low || record.value > high)
          fail($sformatf("counter %s[%0d] read %0d (accepted %0d, returned %0d), expected %0d to %0d",
                         counter_name(record.kind), record.link, record.value, record.accept,
                         record.finish, low, high));
        else
          note(2, $sformatf("counter %s[%0d] = %0d within %0d..%0d", counter_name(record.kind),
                            record.link, record.value, low, high));
      end
      counter_reads.delete();
    endfunction

    function string counter_name(int kind);
      case (kind)
        COUNT_RX_CELLS:    return "RX_CELLS";
        COUNT_RX_FRAMING:  return "RX_FRAMING";
        COUNT_RX_NO_SLOT:  return "RX_NO_SLOT";
        COUNT_RX_DROPPED:  return "RX_DROPPED";
        COUNT_RX_OVERCOM:  return "RX_OVERCOM";
        COUNT_TX_CELLS:    return "TX_CELLS";
        default:           return "SYNC_ERRORS";
      endcase
    endfunction

    // Map an address to a counter, or -1 for any other register
    function int counter_of(int address, output int link);
      int word;
      word = address & 'hFFC;
      link = 0;
      if (word == SYNC_ERRORS_ADDR) return COUNT_SYNC_ERRORS;
      if (word >= RX_CELLS_BASE && word < RX_CELLS_BASE + 4 * LINKS) begin
        link = (word - RX_CELLS_BASE) / 4;   return COUNT_RX_CELLS;
      end
      if (word >= RX_FRAMING_BASE && word < RX_FRAMING_BASE + 4 * LINKS) begin
        link = (word - RX_FRAMING_BASE) / 4; return COUNT_RX_FRAMING;
      end
      if (word >= RX_NO_SLOT_BASE && word < RX_NO_SLOT_BASE + 4 * LINKS) begin
        link = (word - RX_NO_SLOT_BASE) / 4; return COUNT_RX_NO_SLOT;
      end
      if (word >= RX_DROPPED_BASE && word < RX_DROPPED_BASE + 4 * LINKS) begin
        link = (word - RX_DROPPED_BASE) / 4; return COUNT_RX_DROPPED;
      end
      if (word >= RX_OVERCOM_BASE && word < RX_OVERCOM_BASE + 4 * LINKS) begin
        link = (word - RX_OVERCOM_BASE) / 4; return COUNT_RX_OVERCOM;
      end
      if (word >= TX_CELLS_BASE && word < TX_CELLS_BASE + 4 * LINKS) begin
        link = (word - TX_CELLS_BASE) / 4;   return COUNT_TX_CELLS;
      end
      return -1;
    endfunction

    // LINK_STS is judged only where nothing moved it during the access
    function void link_status_read(int link, bit [31:0] value, longint accept, longint finish);
      int queue_low[LINKS][LINKS], queue_high[LINKS][LINKS];
      int low, high;
      if (value & ~32'h0000_7F01) fail($sformatf("LINK_STS[%0d] = %h has unlisted bits set", link, value));
      if (flag_changed[link] < accept - CELL_CYCLES && !flag_unknown[link] && value[0] != no_credit[link])
        fail($sformatf("LINK_STS[%0d] NO_CREDIT = %0d, expected %0d", link, value[0], no_credit[link]));
      if (!credit_en[link] || commit_changed[link] >= accept - CELL_CYCLES) return;
      queue_bounds(queue_low, queue_high);
      committed_bounds(link, queue_low, queue_high, low, high);
      if (low > COMMITTED_MAX)  low  = COMMITTED_MAX;
      if (high > COMMITTED_MAX) high = COMMITTED_MAX;
      if (int'(value[14:8]) < low || int'(value[14:8]) > high)
        fail($sformatf("LINK_STS[%0d] committed = %0d, expected %0d to %0d", link, value[14:8], low, high));
    endfunction

    // ------------------------------------------------------------------------
    // Link selection
    // ------------------------------------------------------------------------

    function outcome_t pick(int start, bit [LINKS-1:0] reach, bit [LINKS-1:0] queue_ok,
                            bit [LINKS-1:0] credit_ok, bit entry_new);
      outcome_t result;
      result = '0;
      result.entry_new = entry_new;
      for (int step = 1; step <= LINKS; step++) begin
        int link;
        link = (start + step) % LINKS;
        if (reach[link] && queue_ok[link] && credit_ok[link]) begin
          result.egress = link;
          return result;
        end
      end
      for (int step = 1; step <= LINKS; step++) begin
        int link;
        link = (start + step) % LINKS;
        if (reach[link] && queue_ok[link]) begin
          result.egress     = link;
          result.overcommit = 1;
          return result;
        end
      end
      result.drop = 1;
      return result;
    endfunction

    function void add_outcome(ref_cell item, outcome_t outcome);
      foreach (item.outcomes[k]) if (item.outcomes[k] == outcome) return;
      item.outcomes.push_back(outcome);
    endfunction

    function void refresh_cell(ref_cell item);
      int drops;
      drops = 0;
      item.candidates = '0;
      foreach (item.outcomes[k]) begin
        if (item.outcomes[k].drop) drops++;
        else item.candidates[item.outcomes[k].egress] = 1;
      end
      item.may_vanish = (drops > 0) || (item.has_slot == IS_MAYBE);
    endfunction

    // A lookup falls between beat 0 and the selection, a write between its accept and its response.
    function void route_options(ref_cell item, output bit [15:0] entries[$], output bit news[$]);
      int index;
      index = item.words[0][DEST_BITS-1:0];
      entries.delete();
      news.delete();
      if (route_change_from[index] >= 0 && item.beat0_cycle <= route_change_to[index]) begin
        entries.push_back(route_prior[index]);
        news.push_back(0);
      end
      entries.push_back(route[index]);
      news.push_back(1);
    endfunction

    function void select_cell(ref_cell item, bit loose);
      int queue_low[LINKS][LINKS], queue_high[LINKS][LINKS];
      int committed_low[LINKS], committed_high[LINKS];
      bit [15:0] entries[$];
      bit news[$];
      int ingress = item.ingress;
      int pointers[$];

      item.select_cycle = now;
      item.selected     = 1;
      item.loose        = loose;
      selections++;
      route_options(item, entries, news);
      queue_bounds(queue_low, queue_high);
      for (int link = 0; link < LINKS; link++) begin
        int low, high;
        committed_bounds(link, queue_low, queue_high, low, high);
        committed_low[link]  = low;
        committed_high[link] = high;
      end
      // A granted cell frees its place for selections from phase 11, though the model learns which
      // one it was only at its send.
      if (now >= place_free_from)
        for (int link = 0; link < LINKS; link++)
          if (grant_possible[ingress][link] && queue_low[ingress][link] > 0) queue_low[ingress][link]--;

      if (pointer[ingress] >= 0 && !loose) pointers.push_back(pointer[ingress]);
      else for (int start = 0; start < LINKS; start++) pointers.push_back(start);

      foreach (entries[option]) begin
        bit [LINKS-1:0] reach;
        truth_t queue_ok[LINKS], credit_ok[LINKS];
        int unknown_link[$];
        int unknown_kind[$];
        reach = entries[option][LINKS-1:0];
        for (int link = 0; link < LINKS; link++) begin
          queue_ok[link]  = below(queue_low[ingress][link], queue_high[ingress][link], LOCAL_QUEUE_CAP);
          credit_ok[link] = IS_YES;
          if (credit_en[link]) begin
            if (no_credit[link] && !flag_unknown[link]) credit_ok[link] = IS_NO;
            else credit_ok[link] = below_limit(committed_low[link], committed_high[link], buf_size[link],
                                               buf_size_prior[link], config_moving[link]);
            if (flag_unknown[link] && credit_ok[link] == IS_YES) credit_ok[link] = IS_MAYBE;
          end
          if (reach[link])
            note(3, $sformatf("  link %0d: queue %0d..%0d committed %0d..%0d outstanding %0d..%0d no_credit %0d", link,
                              queue_low[ingress][link], queue_high[ingress][link], committed_low[link],
                              committed_high[link], total_low[link], total_high[link], no_credit[link]));
          if (reach[link] && queue_ok[link] == IS_MAYBE)  begin unknown_link.push_back(link); unknown_kind.push_back(0); end
          if (reach[link] && credit_ok[link] == IS_MAYBE) begin unknown_link.push_back(link); unknown_kind.push_back(1); end
        end

        // Crowded offers are served in an order the model cannot know, so any place is allowed.
        if (loose || unknown_link.size() > 10) begin
          bit drop_possible;
          drop_possible = 1;
          for (int link = 0; link < LINKS; link++) begin
            outcome_t outcome;
            if (!reach[link] || queue_ok[link] == IS_NO) continue;
            if (queue_ok[link] == IS_YES) drop_possible = 0;
            outcome = '0;
            outcome.egress    = link;
            outcome.entry_new = news[option];
            add_outcome(item, outcome);
            outcome.overcommit = 1;
            add_outcome(item, outcome);
          end
          if (drop_possible) begin
            outcome_t outcome;
            outcome = '0;
            outcome.drop      = 1;
            outcome.entry_new = news[option];
            add_outcome(item, outcome);
          end
          continue;
        end

        for (int assignment = 0; assignment < (1 << unknown_link.size()); assignment++) begin
          bit [LINKS-1:0] queue_bits, credit_bits;
          for (int link = 0; link < LINKS; link++) begin
            queue_bits[link]  = (queue_ok[link] == IS_YES);
            credit_bits[link] = (credit_ok[link] == IS_YES);
          end
          foreach (unknown_link[k])
            if (assignment[k]) begin
              if (unknown_kind[k] == 0) queue_bits[unknown_link[k]] = 1;
              else credit_bits[unknown_link[k]] = 1;
            end
          foreach (pointers[p])
            add_outcome(item, pick(pointers[p], reach, queue_bits, credit_bits, news[option]));
        end
      end

      refresh_cell(item);
      item.dqueue_old = int'(entries[0][15:12]);
      item.dqueue_new = int'(entries[entries.size()-1][15:12]);
      if (item.dqueue_old == item.dqueue_new) item.dqueue = item.dqueue_new;

      // pointer after the pick
      begin
        int first;
        bit same;
        first = -2;
        same = 1;
        foreach (item.outcomes[k]) begin
          int value;
          value = item.outcomes[k].drop ? pointer[ingress] : int'(item.outcomes[k].egress);
          if (first == -2) first = value;
          else if (value != first) same = 0;
        end
        pointer[ingress] = same ? first : -1;
      end

      if (item.drop_truth() != IS_NO) count_event(COUNT_RX_DROPPED, ingress, item);
      if (item.overcommit_truth() != IS_NO) count_event(COUNT_RX_OVERCOM, ingress, item);

      if (item.candidates != 0) begin
        live[ingress].push(item);
        for (int link = 0; link < LINKS; link++) if (item.candidates[link]) commit_changed[link] = now;
      end
      if (item.drop_truth() == IS_YES) begin
        item.vanished = 1;
        release_slot(item, now, now + RELEASE_LAG);
      end else if (item.drop_truth() == IS_MAYBE) begin
        release_slot(item, now, NEVER);
      end
      note(2, $sformatf("select rx %0d tag %h dest %0d (entry %h) -> candidates %b vanish %0d pointer %0d%s",
                        ingress, item.tag, item.words[0][DEST_BITS-1:0], entries[entries.size()-1], item.candidates,
                        item.may_vanish, pointer[ingress], loose ? " (crowded)" : ""));
    endfunction

    // ------------------------------------------------------------------------
    // Credit reports
    // ------------------------------------------------------------------------

    // Cell times that the design may have started where the model saw none
    function int skipped_starts_in(longint first, longint last);
      int count;
      count = 0;
      foreach (skipped_starts[k]) if (skipped_starts[k] >= first && skipped_starts[k] <= last) count++;
      return count;
    endfunction

    // Reports of the first eight cell times after a reset are dropped, whatever W is
    function truth_t report_discarded(report_t report);
      longint first_index;
      longint last_index;
      if (report.arrival_time < 0) return IS_YES;
      first_index = report.arrival_time;
      last_index  = first_index + skipped_starts_in(0, first_index);
      if (last_index < REPORT_HOLD_TIMES) return IS_YES;
      if (first_index >= REPORT_HOLD_TIMES) return IS_NO;
      return IS_MAYBE;
    endfunction

    // The window ends with the cell time R of the first request step from this cycle on, and
    // holds the sends whose beat 0 is at the tx pins in R - W + 1 to R. Sends of R not yet seen
    // are added when they are seen. In a realignment wait R is the cell time not yet begun, and
    // the high bound keeps one cell time more there.
    function void recent_sends(int link, int queue, output int low, output int high);
      int shortest;
      int longest;
      int shift;
      longint last;
      shortest = window[link] + 1;
      longest  = window[link] + 1;
      if (config_moving[link] && window_prior[link] + 1 < shortest) shortest = window_prior[link] + 1;
      if (config_moving[link] && window_prior[link] + 1 > longest)  longest  = window_prior[link] + 1;
      last = cell_time;
      if (now - phase0 > REQUEST_PHASE) last++;
      shift = skipped_starts_in(last - longest + 1, cell_time);
      low  = sends_since(link, queue, last - shortest + 1 + shift);
      high = sends_since(link, queue, last - longest + 1);
      if (now - phase0 >= CELL_CYCLES || realigning) high = sends_since(link, queue, cell_time - longest + 1);
    endfunction

    // A report lowers a count to the occupancy plus the window, or sets it after the no-credit flag.
    // The counts go in and out by value, because one simulator mixes up array elements passed as
    // inout arguments in a loop.
    function void lower_count(int occupancy, int recent_low, int recent_high, truth_t dropped, bit first,
                              bit unknown, int low, int high, output int new_low, output int new_high);
      if (first) begin
        new_low  = occupancy;
        new_high = occupancy;
      end else begin
        new_low  = (occupancy + recent_low  < low)  ? occupancy + recent_low  : low;
        new_high = (occupancy + recent_high < high) ? occupancy + recent_high : high;
        if (unknown) begin
          if (occupancy < new_low)  new_low  = occupancy;
          if (occupancy > new_high) new_high = occupancy;
        end
      end
      if (dropped == IS_MAYBE) begin
        if (low < new_low)   new_low  = low;
        if (high > new_high) new_high = high;
      end
    endfunction

    function void apply_report(report_t report);
      int link;
      truth_t dropped;
      link = report.link;

      // disabled link or first cell times after a reset
      if (!credit_en[link]) begin
        if (no_credit[link]) flag_unknown[link] = 1;
        note(2, $sformatf("report on link %0d ignored, credit disabled", link));
        return;
      end
      dropped = report_discarded(report);
      if (dropped == IS_YES) begin
        note(2, $sformatf("report on link %0d discarded after the reset", link));
        return;
      end

      // per-queue counts, then the link total over every DQUEUE
      begin
        bit first;
        int occupancy_sum;
        int recent_low, recent_high;
        int new_low, new_high;
        first = no_credit[link] && !flag_unknown[link];
        occupancy_sum = 0;
        for (int queue = 0; queue < LINKS; queue++) begin
          int occupancy;
          occupancy = report.occupancy[4*queue +: 4];
          occupancy_sum += occupancy;
          recent_sends(link, queue, recent_low, recent_high);
          lower_count(occupancy, recent_low, recent_high, dropped, first, flag_unknown[link],
                      out_low[link][queue], out_high[link][queue], new_low, new_high);
          out_low[link][queue]  = new_low;
          out_high[link][queue] = new_high;
        end
        recent_sends(link, -1, recent_low, recent_high);
        lower_count(occupancy_sum, recent_low, recent_high, dropped, first, flag_unknown[link],
                    total_low[link], total_high[link], new_low, new_high);
        total_low[link]  = new_low;
        total_high[link] = new_high;
      end

      flag_changed[link] = now;
      if (dropped == IS_MAYBE) begin
        if (no_credit[link]) flag_unknown[link] = 1;
      end else begin
        no_credit[link]    = 0;
        flag_unknown[link] = 0;
      end
      commit_changed[link] = now;
      reports_applied++;
      if (dropped == IS_MAYBE) note(2, $sformatf("report on link %0d applied or discarded: %h", link, report.occupancy));
      else note(2, $sformatf("report on link %0d applied: %h", link, report.occupancy));
    endfunction

    // ------------------------------------------------------------------------
    // Matcher step
    // ------------------------------------------------------------------------

    // The send of the current cell time may not be counted yet at its own step.
    function truth_t credit_truth(int link, int dqueue);
      truth_t result;
      if (!credit_en[link]) return IS_YES;
      if (no_credit[link] && !flag_unknown[link]) return IS_NO;
      if (dqueue < 0) return IS_MAYBE;
      // a DQUEUE that names no queue is held by the link total alone
      result = IS_YES;
      if (dqueue < NAMED_QUEUES)
        result = below_limit(out_low[link][dqueue] - current_named[link][dqueue], out_high[link][dqueue],
                             queue_cap[link], queue_cap_prior[link], config_moving[link]);
      result = truth_and(result, below_limit(total_low[link] - current_sends[link], total_high[link], buf_size[link],
                                             buf_size_prior[link], config_moving[link]));
      if (flag_unknown[link] && result == IS_YES) result = IS_MAYBE;
      return result;
    endfunction

    function void matcher_step();
      step_record record;
      record = new();
      for (int link = 0; link < LINKS; link++) begin
        current_sends[link] = sends_since(link, -1, cell_time);
        for (int queue = 0; queue < NAMED_QUEUES; queue++) current_named[link][queue] = sends_since(link, queue, cell_time);
      end
      record.valid     = (now >= steps_trusted_from);
      record.cycle     = now;
      record.cell_time = cell_time;
      for (int buffer = 0; buffer < LINKS; buffer++) begin
        grant_possible[buffer] = '0;
        for (int link = 0; link < LINKS; link++) begin
          bit definite;
          int yes, no;
          definite = 0;
          yes = 0;
          no = 0;
          for (int k = 0; k < live[buffer].items.size(); k++) begin
            ref_cell item;
            truth_t credit;
            item = live[buffer].items[k];
            if (!item.candidates[link]) continue;
            if (item.select_cycle + REQUEST_AFTER_SELECT > now) break;
            credit = credit_truth(link, item.dqueue);
            // a crowded offer may still be waiting for the selector
            if (item.latest_select + REQUEST_AFTER_SELECT > now && credit == IS_YES) credit = IS_MAYBE;
            record.add_head(buffer, link, item, credit);
            if (credit == IS_YES) yes++;
            if (credit == IS_NO) no++;
            if (item.definite_for(link)) begin
              definite = 1;
              break;
            end
          end
          if (record.head_count[buffer][link] == 0 || no == record.head_count[buffer][link])
            record.request[buffer][link] = IS_NO;
          else if (definite && yes == record.head_count[buffer][link])
            record.request[buffer][link] = IS_YES;
          else
            record.request[buffer][link] = IS_MAYBE;
          if (record.request[buffer][link] != IS_NO) grant_possible[buffer][link] = 1;
        end
      end
      this_step = record;
      place_free_from = now + PLACE_FREE_PHASE - REQUEST_PHASE;
      if (verbose >= 4)
        for (int buffer = 0; buffer < LINKS; buffer++)
          for (int link = 0; link < LINKS; link++)
            if (record.head_count[buffer][link] > 0)
              note(4, $sformatf("  step: queue (%0d,%0d) head %h request %0d", buffer, link,
                                record.first_head[buffer][link].tag, record.request[buffer][link]));
    endfunction

    // Judge the sends of this cell time against the step of the one before
    function void judge_matches();
      step_record record;
      bit [LINKS-1:0] busy_buffer;
      record = this_step;
      busy_buffer = '0;
      for (int link = 0; link < LINKS; link++) begin
        ref_cell item;
        item = sent_now[link];
        if (item == null) continue;
        if (busy_buffer[item.ingress])
          fail($sformatf("buffer %0d sends two cells in cell time %0d", item.ingress, cell_time));
        busy_buffer[item.ingress] = 1;
      end
      for (int buffer = 0; buffer < LINKS; buffer++) grant_possible[buffer] = '0;
      if (record == null || !record.valid || record.cell_time != cell_time - 1) return;
      for (int link = 0; link < LINKS; link++) begin
        ref_cell item;
        int found;
        item = sent_now[link];
        found = -1;
        if (item == null) continue;
        found = record.find_head(item.ingress, link, item);
        if (found < 0) begin
          if (item.select_cycle + REQUEST_AFTER_SELECT > record.cycle)
            fail($sformatf("tx %0d sent tag %h selected in %0d, too late for the request step in %0d",
                           link, item.tag, item.select_cycle, record.cycle));
          else
            fail($sformatf("tx %0d sent tag %h, which was not at the head of queue (%0d,%0d) at the step in %0d",
                           link, item.tag, item.ingress, link, record.cycle));
        end else if (record.head_credit[found] == IS_NO) begin
          fail($sformatf("tx %0d sent tag %h without credit at the step in %0d (no-credit flag or outstanding at its limit)",
                         link, item.tag, record.cycle));
        end
      end
      for (int link = 0; link < LINKS; link++) begin
        bit served;
        string requesters;
        served = (sent_now[link] != null);
        requesters = "";
        for (int buffer = 0; buffer < LINKS; buffer++) begin
          if (record.request[buffer][link] == IS_YES)
            requesters = {requesters, $sformatf(" buffer %0d (head %h)", buffer, record.first_head[buffer][link].tag)};
          if (record.request[buffer][link] != IS_NO && busy_buffer[buffer]) served = 1;
        end
        if (requesters != "" && !served)
          fail($sformatf("tx %0d left idle although at the step in %0d it had the certain request of%s, and no requesting buffer was matched",
                         link, record.cycle, requesters));
      end
    endfunction

    // ------------------------------------------------------------------------
    // Egress observation
    // ------------------------------------------------------------------------

    function void resolve_sent(ref_cell item, int link);
      outcome_t kept[$];
      int ingress;
      int position;
      ingress = item.ingress;
      position = -1;

      foreach (item.outcomes[k]) if (!item.outcomes[k].drop && item.outcomes[k].egress == link) kept.push_back(item.outcomes[k]);
      item.outcomes = kept;
      item.candidates = LINKS'(1) << link;
      item.may_vanish = 0;
      if (item.has_slot == IS_MAYBE) item.has_slot = IS_YES;
      if (item.dqueue < 0) begin
        bit old_seen, new_seen;
        old_seen = 0;
        new_seen = 0;
        foreach (kept[k]) if (kept[k].entry_new) new_seen = 1; else old_seen = 1;
        item.dqueue = new_seen ? item.dqueue_new : item.dqueue_old;
        if (old_seen && new_seen) fail("bench: racing route entries must keep DQUEUE");
      end

      for (int k = 0; k < live[ingress].items.size(); k++) if (live[ingress].items[k] == item) begin position = k; break; end
      for (int k = 0; k < position; k++) begin
        ref_cell older;
        older = live[ingress].items[k];
        if (!older.candidates[link]) continue;
        if (older.definite_for(link)) begin
          fail($sformatf("tx %0d sent tag %h ahead of older tag %h of the same queue (%0d,%0d)",
                         link, item.tag, older.tag, ingress, link));
          continue;
        end
        begin
          outcome_t others[$];
          foreach (older.outcomes[m])
            if (older.outcomes[m].drop || older.outcomes[m].egress != link) others.push_back(older.outcomes[m]);
          older.outcomes = others;
          refresh_cell(older);
        end
      end
      live[ingress].remove_at(position);
      for (int k = live[ingress].items.size() - 1; k >= 0; k--)
        if (live[ingress].items[k].candidates == 0) begin
          ref_cell gone;
          gone = live[ingress].items[k];
          if (!gone.may_vanish) fail($sformatf("tag %h has no place left", gone.tag));
          gone.vanished = 1;
          begin
            outcome_t drops[$];
            foreach (gone.outcomes[m]) if (gone.outcomes[m].drop) drops.push_back(gone.outcomes[m]);
            gone.outcomes = drops;
          end
          release_slot(gone, gone.select_cycle, now);
          live[ingress].remove_at(k);
        end
    endfunction

    function void push_send(int link, ref_cell item, int dqueue);
      send_event_t sent;
      sent.link   = link;
      sent.dqueue = dqueue;
      sent.tag    = item.tag;
      sent.beat0  = phase0;
      send_events.push_back(sent);
    endfunction

    // Every data cell at the tx pins reaches the neighbor, also one that the model did not
    // expect, so that the neighbor's bounds go on after a first failure.
    function void observe_data(int link, ref_cell item);
      int dqueue;
      int fallback;
      fallback = (item.dqueue >= 0) ? item.dqueue : int'(route[item.words[0][DEST_BITS-1:0]][15:12]);
      if (item.sent) begin
        fail($sformatf("tx %0d sent tag %h a second time (first on tx %0d in cell time %0d)",
                       link, item.tag, item.egress, item.sent_time));
        push_send(link, item, fallback);
        return;
      end
      if (item.lost) begin
        fail($sformatf("tx %0d sent tag %h, which a clk-domain reset should have discarded", link, item.tag));
        push_send(link, item, fallback);
        return;
      end
      if (item.vanished || !item.selected) begin
        fail($sformatf("tx %0d sent tag %h, which was discarded or never offered", link, item.tag));
        push_send(link, item, fallback);
        return;
      end
      if (!item.candidates[link]) begin
        fail($sformatf("tx %0d sent tag %h from rx %0d dest %0d, expected one of links %b",
                       link, item.tag, item.ingress, item.words[0][DEST_BITS-1:0], item.candidates));
        item.sent   = 1;
        item.egress = link;
        push_send(link, item, fallback);
        return;
      end
      if (credit_en[link] && cell_time + skipped_starts_in(0, cell_time) < FIRST_SEND_TIME)
        fail($sformatf("tx %0d sent tag %h in cell time %0d after the reset, before cell time %0d",
                       link, item.tag, cell_time, FIRST_SEND_TIME));
      resolve_sent(item, link);
      item.sent       = 1;
      item.egress     = link;
      item.sent_time  = cell_time;
      item.sent_cycle = phase0;
      sent_now[link]  = item;
      data_sent++;
      sent_on[link]++;
      release_slot(item, phase0 + SLOT_FREE_PHASE, phase0 + SLOT_FREE_PHASE);
      dqueue = item.dqueue;
      // A send toward a DQUEUE that names no queue counts in the link total alone.
      if (credit_en[link]) begin
        total_low[link]++;
        total_high[link]++;
      end
      if (credit_en[link] && dqueue < NAMED_QUEUES) begin
        out_low[link][dqueue]++;
        out_high[link][dqueue]++;
      end
      if (credit_en[link]) history[link].add(cell_time, dqueue, 2 * REPORT_PERIOD + 4);
      begin
        longint saved;
        saved = now;
        now = phase0;
        count_event(COUNT_TX_CELLS, link, item);
        now = saved;
      end
      push_send(link, item, dqueue);
      note(2, $sformatf("tx %0d sends tag %h from rx %0d (dq %0d) in cell time %0d", link, item.tag,
                        item.ingress, dqueue, cell_time));
    endfunction

    // Report of buffer e as it stood at phase 0 of this cell time
    function void judge_report(int link, bit [47:0] report);
      int low[LINKS], high[LINKS];
      for (int queue = 0; queue < LINKS; queue++) begin
        low[queue]  = 0;
        high[queue] = 0;
      end
      for (int k = 0; k < live[link].items.size(); k++) begin
        ref_cell item;
        item = live[link].items[k];
        if (item.select_cycle > phase0) continue;
        for (int queue = 0; queue < LINKS; queue++)
          if (item.candidates[queue]) begin
            high[queue]++;
            if (item.definite_for(queue) && item.latest_select < phase0) low[queue]++;
          end
      end
      for (int queue = 0; queue < LINKS; queue++)
        if (int'(report[4*queue +: 4]) < low[queue] || int'(report[4*queue +: 4]) > high[queue])
          fail($sformatf("tx %0d report for queue (%0d,%0d) is %0d, expected %0d to %0d (report %h)",
                         link, link, queue, report[4*queue +: 4], low[queue], high[queue], report));
    endfunction

    function void start_cell_time();
      cell_time++;
      phase0     = now;
      next_start = now + CELL_CYCLES;
      for (int link = 0; link < LINKS; link++) sent_now[link] = null;
      note(3, $sformatf("cell time %0d begins", cell_time));
    endfunction

    // Cell-time boundaries come first in a cycle, ahead of reports and selections
    function void advance_cell_time(bit [11:0] tx_start, bit [11:0] tx_valid);
      // alignment from the first cell after a reset
      if (!aligned) begin
        if (tx_start != 0) begin
          aligned    = 1;
          cell_time  = -1;
          start_cell_time();
          report_known = 1;
          report_base  = cell_time;
          steps_trusted_from = now + REQUEST_PHASE;
          if (tx_start != '1)
            fail($sformatf("first cell time after reset: tx_start %b, every link must send its report", tx_start));
          judge_early_pulse();
        end else begin
          if (tx_valid != 0) fail($sformatf("tx_valid %b before the first cell time", tx_valid));
        end
      end else if (now == next_start) begin
        // After a misplaced cell_sync the first new phase 0 may pass without a cell time.
        bit optional;
        optional = start_optional;
        if (!start_optional || tx_start != 0) start_cell_time();
        else begin
          next_start = now + CELL_CYCLES;
          skipped_starts.push_back(cell_time);
        end
        start_optional = 0;
        if (realign_start != NEVER) begin
          next_start    = realign_start;
          realign_start = NEVER;
        end else if (!optional) realigning = 0;
      end

    endfunction

    function void egress_cycle(bit [383:0] tx_data, bit [11:0] tx_start, bit [11:0] tx_valid);
      int phase;
      bit report_time;

      if (!aligned) return;

      phase = int'(now - phase0);
      report_time = report_known && is_report_time(cell_time);

      for (int link = 0; link < LINKS; link++) begin
        bit [31:0] word;
        bit start;
        bit valid;
        word = tx_data[32*link +: 32];
        start = tx_start[link];
        valid = tx_valid[link];
        tx_started_now[link] = 0;

        if (phase >= CELL_CYCLES) begin
          // waiting for the new alignment
          if (valid || start) fail($sformatf("tx %0d active while waiting for the new cell-time alignment", link));
          continue;
        end
        if (phase == 0) begin
          if (tx_beat[link] >= 0 && tx_beat[link] < BEATS)
            fail($sformatf("tx %0d cell cut short at beat %0d", link, tx_beat[link]));
          tx_beat[link] = -1;
          if (start && !valid) fail($sformatf("tx %0d start without valid", link));
          if (valid && !start) fail($sformatf("tx %0d valid without start at phase 0", link));
          if (valid && start) begin
            tx_beat[link] = 0;
            tx_cell[link] = null;
            tx_started_now[link] = 1;
          end
          if (report_time && !(valid && start))
            fail($sformatf("tx %0d sends nothing in report cell time %0d", link, cell_time));
        end else begin
          if (start) fail($sformatf("tx %0d start at phase %0d", link, phase));
          if (tx_beat[link] < 0) begin
            if (valid) fail($sformatf("tx %0d valid outside a cell at phase %0d", link, phase));
            continue;
          end
          if (!valid) begin
            fail($sformatf("tx %0d valid low at beat %0d", link, phase));
            tx_beat[link] = -1;
            continue;
          end
        end
        if (tx_beat[link] < 0) continue;

        tx_words[link][phase] = word;
        tx_beat[link] = phase + 1;
      end

      // kind and report flag
      if (phase == 0) begin
        bit any_report;
        any_report = 0;
        for (int link = 0; link < LINKS; link++)
          if (tx_started_now[link] && tx_words[link][0][REPORT_VALID_BIT]) any_report = 1;
        if (!report_known && any_report) begin
          report_known = 1;
          report_base  = cell_time;
          report_time  = 1;
          for (int link = 0; link < LINKS; link++)
            if (!tx_started_now[link]) fail($sformatf("tx %0d sends nothing in report cell time %0d", link, cell_time));
        end
        for (int link = 0; link < LINKS; link++) begin
          if (!tx_started_now[link]) continue;
          if (report_known && tx_words[link][0][REPORT_VALID_BIT] != report_time)
            fail($sformatf("tx %0d REPORT_VALID = %0d in cell time %0d (report cell time %0d)", link,
                           tx_words[link][0][REPORT_VALID_BIT], cell_time, report_time));
          if (!tx_words[link][0][DATA_BIT]) begin
            if (!report_time) fail($sformatf("tx %0d idle cell outside a report cell time", link));
            if (tx_words[link][0] != IDLE_BEAT0)
              fail($sformatf("tx %0d idle cell beat 0 = %h, expected %h", link, tx_words[link][0], IDLE_BEAT0));
          end
        end
      end

      // cells, reports and matches
      if (phase == HEADER_BEATS) begin
        for (int link = 0; link < LINKS; link++) begin
          if (tx_beat[link] != HEADER_BEATS + 1) continue;
          if (!tx_words[link][0][DATA_BIT]) continue;
          if (!cells_by_tag.exists(tx_words[link][3])) begin
            fail($sformatf("tx %0d data cell with unknown payload tag %h (beat 0 %h)", link,
                           tx_words[link][3], tx_words[link][0]));
            tx_beat[link] = -2;
            continue;
          end
          tx_cell[link] = cells_by_tag[tx_words[link][3]];
          observe_data(link, tx_cell[link]);
        end
        for (int link = 0; link < LINKS; link++) begin
          bit [47:0] report;
          if (tx_beat[link] != HEADER_BEATS + 1) continue;
          report = {tx_words[link][2][15:0], tx_words[link][1]};
          if (!tx_words[link][0][DATA_BIT]) begin
            idle_sent++;
            if (tx_words[link][2][31:16] != 0)
              fail($sformatf("tx %0d idle cell beat 2 free bits %h, expected zero", link, tx_words[link][2][31:16]));
            judge_report(link, report);
          end else if (tx_cell[link] != null) begin
            ref_cell item;
            item = tx_cell[link];
            if (tx_words[link][0][29:0] != item.words[0][29:0])
              fail($sformatf("tx %0d tag %h beat 0 = %h, received %h", link, item.tag, tx_words[link][0], item.words[0]));
            if (tx_words[link][2][31:16] != item.words[2][31:16])
              fail($sformatf("tx %0d tag %h beat 2 free bits = %h, received %h", link, item.tag,
                             tx_words[link][2][31:16], item.words[2][31:16]));
            if (tx_words[link][0][REPORT_VALID_BIT]) judge_report(link, report);
            else if (report != {item.words[2][15:0], item.words[1]})
              fail($sformatf("tx %0d tag %h REPORT = %h, received %h", link, item.tag, report,
                             {item.words[2][15:0], item.words[1]}));
          end
        end
        judge_matches();
      end

      // payload
      if (phase >= HEADER_BEATS && phase < BEATS)
        for (int link = 0; link < LINKS; link++) begin
          if (tx_beat[link] != phase + 1) continue;
          if (!tx_words[link][0][DATA_BIT]) begin
            if (tx_words[link][phase] != 0)
              fail($sformatf("tx %0d idle cell beat %0d = %h, expected zero", link, phase, tx_words[link][phase]));
          end else if (tx_cell[link] != null && tx_words[link][phase] != tx_cell[link].words[phase]) begin
            fail($sformatf("tx %0d tag %h beat %0d = %h, received %h", link, tx_cell[link].tag, phase,
                           tx_words[link][phase], tx_cell[link].words[phase]));
          end
        end

      if (phase == REQUEST_PHASE) matcher_step();
    endfunction

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------

    function void framing_error(int link);
      ref_cell item;
      item = rx_cell[link];
      count_event(COUNT_RX_FRAMING, link, null);
      rx_in_cell[link] = 0;
      if (item != null) begin
        item.vanished = 1;
        release_slot(item, now, now + RELEASE_LAG);
      end
      rx_cell[link] = null;
      note(2, $sformatf("rx %0d framing error", link));
    endfunction

    function void begin_cell(int link, bit [31:0] word);
      ref_cell item;
      item = new();
      item.ingress     = link;
      item.words[0]    = word;
      item.data        = word[DATA_BIT];
      item.beat0_cycle = now;
      if (item.data) begin
        int low, high;
        slot_bounds(link, low, high);
        if (high < buffer_cells) item.has_slot = IS_YES;
        else if (low >= buffer_cells) item.has_slot = IS_NO;
        else item.has_slot = IS_MAYBE;
        if (item.has_slot != IS_NO) begin
          if (item.has_slot == IS_MAYBE) item.release_early = now;
          holders[link].push(item);
          release_slot(item, item.release_early, NEVER);
        end
        if (item.has_slot != IS_YES) count_event(COUNT_RX_NO_SLOT, link, item);
        if (item.has_slot != IS_YES)
          note(1, $sformatf("rx %0d data cell finds the free list %s", link,
                            item.has_slot == IS_NO ? "empty" : "possibly empty"));
      end
      rx_cell[link]    = item;
      rx_in_cell[link] = 1;
      rx_beat[link]    = 1;
    endfunction

    function void continue_cell(int link, bit [31:0] word);
      ref_cell item;
      int beat;
      item = rx_cell[link];
      beat = rx_beat[link];
      item.words[beat] = word;
      if (beat == 2 && item.words[0][REPORT_VALID_BIT]) begin
        report_t report;
        report.link         = link;
        report.occupancy    = {word[15:0], item.words[1]};
        report.arrival      = now;
        report.arrival_time = aligned ? cell_time : -1;
        pending_reports.push_back(report);
      end
      if (beat == BEATS - 1) begin
        item.beat15_cycle = now;
        rx_in_cell[link]  = 0;
        rx_cell[link]     = null;
        if (item.data) begin
          item.tag = item.words[3];
          if (cells_by_tag.exists(item.tag) && !cells_by_tag[item.tag].lost && !cells_by_tag[item.tag].vanished)
            fail($sformatf("bench: payload tag %h reused", item.tag));
          cells_by_tag[item.tag] = item;
          count_event(COUNT_RX_CELLS, link, item);
          if (item.has_slot != IS_NO) pending_offers.push_back(item);
          else item.vanished = 1;
        end
      end else begin
        rx_beat[link] = beat + 1;
      end
    endfunction

    function void ingress_cycle(bit [383:0] rx_data, bit [11:0] rx_start, bit [11:0] rx_valid);
      for (int link = 0; link < LINKS; link++) begin
        bit [31:0] word;
        word = rx_data[32*link +: 32];
        if (rx_valid[link] && rx_start[link]) begin
          if (rx_in_cell[link]) framing_error(link);
          begin_cell(link, word);
        end else if (rx_valid[link]) begin
          if (rx_in_cell[link]) continue_cell(link, word);
        end else if (rx_in_cell[link]) begin
          framing_error(link);
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // cell_sync
    // ------------------------------------------------------------------------

    // A pulse in phase 12 to 14 comes after the next cell time was committed, which then runs
    // before the wait for the new alignment.
    function void begin_realign(longint pulse);
      int phase;
      phase = int'(pulse - phase0);
      count_event(COUNT_SYNC_ERRORS, 0, null);
      note(1, $sformatf("cell_sync_in at phase %0d: realign", phase));
      realigning         = 1;
      report_known       = 0;
      realign_deadline   = pulse + SYNC_SETTLE + (REPORT_PERIOD + 1) * CELL_CYCLES;
      steps_trusted_from = pulse + SYNC_SETTLE + 2 * CELL_CYCLES;
      if (phase >= COMMITTED_PHASE) begin
        start_optional = 0;
        realign_start  = pulse + SYNC_SETTLE;
      end else begin
        start_optional = 1;
        next_start     = pulse + 1 + CELL_CYCLES;
      end
    endfunction

    function void sync_cycle(bit sync_in);
      if (!sync_in || realigning) return;
      if (!aligned) begin
        if (early_pulse == NEVER) early_pulse = now;
        return;
      end
      if (int'(now - phase0) == CELL_CYCLES - 1) return;
      begin_realign(now);
    endfunction

    // The first pulse after a reset, seen before the first cell time, is judged against it.
    function void judge_early_pulse();
      longint saved;
      int phase;
      if (early_pulse == NEVER) return;
      phase = phase_of(early_pulse);
      saved = now;
      now = early_pulse;
      if (phase != CELL_CYCLES - 1) begin
        count_event(COUNT_SYNC_ERRORS, 0, null);
        note(1, $sformatf("first cell_sync_in after the reset at phase %0d of the cell time before: realign", phase));
        if (early_pulse < phase0 - CELL_CYCLES)
          fail($sformatf("bench: cell_sync_in in %0d, more than a cell time before the first cell time in %0d",
                         early_pulse, phase0));
        else if (phase < COMMITTED_PHASE)
          fail($sformatf("first cell time after the reset began in %0d, although cell_sync_in in %0d called for a wait",
                         phase0, early_pulse));
        realigning         = 1;
        report_known       = 0;
        start_optional     = 0;
        next_start         = early_pulse + SYNC_SETTLE;
        realign_deadline   = early_pulse + SYNC_SETTLE + (REPORT_PERIOD + 1) * CELL_CYCLES;
        steps_trusted_from = early_pulse + SYNC_SETTLE + 2 * CELL_CYCLES;
      end
      now = saved;
      early_pulse = NEVER;
    endfunction

    // ------------------------------------------------------------------------
    // One clock cycle
    // ------------------------------------------------------------------------

    function void cycle(longint cycle_index, bit rst_n,
                        bit [383:0] rx_data, bit [11:0] rx_start, bit [11:0] rx_valid,
                        bit [383:0] tx_data, bit [11:0] tx_start, bit [11:0] tx_valid,
                        bit sync_in, bit sync_out);
      now = cycle_index;

      // cell_sync_out follows the pin through resets too
      if (now > SYNC_OUT_DELAY && sync_out != sync_history[SYNC_OUT_DELAY - 1])
        fail($sformatf("cell_sync_out = %0d, cell_sync_in %0d cycles earlier was %0d", sync_out,
                       SYNC_OUT_DELAY, sync_history[SYNC_OUT_DELAY - 1]));
      for (int k = 3; k > 0; k--) sync_history[k] = sync_history[k-1];
      sync_history[0] = sync_in;

      // reset of the clk domain
      if (!rst_n && !reset_pin_low) begin
        reset_pin_low = 1;
        reset_assert  = now;
        reset_lows.push_back(now);
        judge_counter_reads();
        epoch++;
        clear_state();
        note(1, "clk-domain reset asserted");
      end
      if (rst_n && reset_pin_low) begin
        reset_pin_low = 0;
        reset_release = now;
        reset_seen    = 1;
        note(1, "clk-domain reset released");
      end
      if (!reset_seen) return;

      // tx_start low and tx_data zero whenever tx_valid is low
      for (int link = 0; link < LINKS; link++)
        if (!tx_valid[link] && (tx_start[link] || tx_data[32*link +: 32] != 0))
          fail($sformatf("tx %0d valid low with start %0d and data %h", link, tx_start[link], tx_data[32*link +: 32]));

      if (reset_pin_low || now < reset_release + RESET_SETTLE) begin
        if (now >= reset_assert + RESET_SETTLE && (reset_pin_low || now <= reset_release)) begin
          if (tx_valid != 0 || tx_start != 0 || tx_data != 0)
            fail($sformatf("tx not quiet in reset: valid %b start %b", tx_valid, tx_start));
        end
        return;
      end

      advance_cell_time(tx_start, tx_valid);

      // reports reach the selector and the matcher
      while (pending_reports.size() > 0 && pending_reports[0].arrival + REPORT_DELAY <= now) begin
        if (pending_reports[0].arrival + REPORT_DELAY == now) apply_report(pending_reports[0]);
        void'(pending_reports.pop_front());
      end

      // one selection a cycle
      begin
        ref_cell offered[$];
        while (pending_offers.size() > 0 && pending_offers[0].beat15_cycle + OFFER_DELAY <= now)
          offered.push_back(pending_offers.pop_front());
        // The ingress ports are served in round robin, so a cell still waiting may be passed by
        // every cell offered after it, and is selected by the end of the whole backlog.
        if (offered.size() > 0 || selector_backlog > 0) begin
          bit crowded;
          crowded = (offered.size() + selector_backlog) > 1;
          foreach (offered[k]) begin
            select_cell(offered[k], crowded);
            selector_waiting.push_back(offered[k]);
          end
          selector_backlog += offered.size();
          for (int k = selector_waiting.size() - 1; k >= 0; k--)
            if (selector_waiting[k].latest_select < now && selector_waiting[k].latest_select != NEVER)
              selector_waiting.delete(k);
            else
              selector_waiting[k].latest_select = now + selector_backlog - 1;
        end
        if (selector_backlog > 0) selector_backlog--;
      end

      egress_cycle(tx_data, tx_start, tx_valid);
      if (aligned && !report_known && now > realign_deadline) begin
        fail("no report cell time within eight cell times of the new alignment");
        report_known = 1;
      end
      ingress_cycle(rx_data, rx_start, rx_valid);
      sync_cycle(sync_in);
    endfunction

    // ------------------------------------------------------------------------
    // AXI access and a reset of the clk domain
    // ------------------------------------------------------------------------

    // An address taken at the axi_clk edge that ends cycle taken can meet a clk-domain reset, and
    // be answered SLVERR, only if that edge is at or before the rising edge of clk that ends cycle
    // p, the first cycle with the pin low, and the reset comes before the response. An address
    // taken later is held and performed after the reset.
    function bit access_may_meet_reset(longint taken, longint response);
      foreach (reset_lows[k]) if (reset_lows[k] >= taken && reset_lows[k] <= response) return 1;
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function int certain_live_cells();
      int count;
      count = 0;
      for (int link = 0; link < LINKS; link++)
        for (int k = 0; k < live[link].items.size(); k++) if (!live[link].items[k].may_vanish) count++;
      return count;
    endfunction

    // Cells still queued after the drain must have been dropped or refused
    function void settle();
      for (int link = 0; link < LINKS; link++) begin
        for (int k = live[link].items.size() - 1; k >= 0; k--) begin
          ref_cell item;
          item = live[link].items[k];
          if (!item.may_vanish) begin
            fail($sformatf("tag %h from rx %0d (links %b) was never sent", item.tag, link, item.candidates));
            continue;
          end
          begin
            outcome_t drops[$];
            foreach (item.outcomes[m]) if (item.outcomes[m].drop) drops.push_back(item.outcomes[m]);
            if (drops.size() == 0) item.has_slot = IS_NO;
            else item.outcomes = drops;
            item.vanished = 1;
          end
          live[link].remove_at(k);
        end
      end
      judge_counter_reads();
    endfunction

  endclass

endpackage
