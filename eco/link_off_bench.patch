diff --git a/model/sandbar_ref.sv b/model/sandbar_ref.sv
index c7d7b6f..20fc8ad 100644
--- a/model/sandbar_ref.sv
+++ b/model/sandbar_ref.sv
@@ -46,10 +46,13 @@ package sandbar_ref_pkg;
   localparam int          TX_CELLS_BASE      = 'hA40;     // interface, 8 Registers
   localparam int          INFO_ADDR          = 'hF00;     // interface, 8 Registers
   localparam int          SYNC_ERRORS_ADDR   = 'hF04;     // interface, 8 Registers
-  localparam bit [31:0]   LINK_CFG_MASK      = 32'h0107_0F7F; // interface, 8 Registers
+  localparam bit [31:0]   LINK_CFG_MASK      = 32'h0307_0F7F; // interface, 8 Registers
+  localparam int          LINK_OFF_BIT       = 25;        // interface, 8 Registers
   localparam int          RESET_QUEUE_CAP    = 15;        // interface, 8 Registers
   localparam int          RESET_WINDOW       = 5;         // interface, 8 Registers
   localparam bit          RESET_CREDIT_EN    = 1'b1;      // interface, 8 Registers
+  localparam bit          RESET_LINK_OFF     = 1'b0;      // interface, 8 Registers
+  localparam int          LINK_OFF_AHEAD     = 0;         // interface, 6.1 Link selection
   localparam bit [1:0]    RESP_OKAY          = 2'b00;     // interface, 8 Registers
   localparam bit [1:0]    RESP_SLVERR        = 2'b10;     // interface, 8 Registers
   localparam int          COMMITTED_MAX      = 127;       // interface, 8 Registers
@@ -84,6 +87,7 @@ package sandbar_ref_pkg;
     bit        drop;
     bit        overcommit;
     bit        entry_new;
+    bit        off_new;
     bit [3:0]  egress;
   } outcome_t;
 
@@ -135,6 +139,7 @@ package sandbar_ref_pkg;
     longint      beat15_cycle;
     longint      select_cycle;
     longint      latest_select;
+    int          pointer_before;
     truth_t      has_slot;
     bit          selected;
     bit          loose;
@@ -145,6 +150,7 @@ package sandbar_ref_pkg;
     bit          lost;
     bit          vanished;
     int          egress;
+    int          tx_seen;
     int          dqueue_old;
     int          dqueue_new;
     int          dqueue;
@@ -156,6 +162,7 @@ package sandbar_ref_pkg;
     function new();
       has_slot      = IS_NO;
       egress        = -1;
+      tx_seen       = -1;
       dqueue        = -1;
       release_early = NEVER;
       release_late  = NEVER;
@@ -289,6 +296,7 @@ package sandbar_ref_pkg;
     int          queue_cap[LINKS];
     int          window[LINKS];
     bit          credit_en[LINKS];
+    bit          link_off[LINKS];
     bit          config_moving[LINKS];
     int          buf_size_prior[LINKS];
     int          queue_cap_prior[LINKS];
@@ -298,6 +306,14 @@ package sandbar_ref_pkg;
     longint      route_change_from[ROUTE_ENTRIES];
     longint      route_change_to[ROUTE_ENTRIES];
 
+    // LINK_CFG write that changes LINK_OFF, from its announcement to its response
+    bit          off_announced;
+    bit          off_accepted;
+    bit          bvalid_before;
+    int          off_link;
+    bit          off_value;
+    ref_cell     off_cells[$];
+
     // time and reset
     longint      now;
     int          epoch;
@@ -332,6 +348,7 @@ package sandbar_ref_pkg;
     report_t     pending_reports[$];
     ref_cell     pending_offers[$];
     int          selector_backlog;
+    ref_cell     last_selection[LINKS];
 
     // queues and credit
     cell_list    live[LINKS];
@@ -382,6 +399,9 @@ package sandbar_ref_pkg;
       now          = 0;
       reset_seen   = 0;
       reset_pin_low = 0;
+      off_announced = 0;
+      off_accepted  = 0;
+      bvalid_before = 0;
       for (int link = 0; link < LINKS; link++) begin
         live[link]    = new();
         holders[link] = new();
@@ -434,11 +454,22 @@ package sandbar_ref_pkg;
       pending_offers.delete();
       send_events.delete();
       this_step = null;
+
+      // A write still waiting for its address is taken after the reset. One already taken
+      // that sets LINK_OFF may or may not be done before the reset, which the model can't tell.
+      if (off_announced && off_accepted && off_value != RESET_LINK_OFF)
+        fail($sformatf("bench: a LINK_CFG[%0d] write setting LINK_OFF met a clk-domain reset", off_link));
+      if (off_accepted || off_value == RESET_LINK_OFF) off_announced = 0;
+      off_accepted = 0;
+      off_cells.delete();
+
       for (int link = 0; link < LINKS; link++) begin
         buf_size[link]       = buffer_cells;
         queue_cap[link]      = RESET_QUEUE_CAP;
         window[link]         = RESET_WINDOW;
         credit_en[link]      = RESET_CREDIT_EN;
+        link_off[link]       = RESET_LINK_OFF;
+        last_selection[link] = null;
         config_moving[link]  = 0;
         if (rx_cell[link] != null) rx_cell[link].lost = 1;
         rx_in_cell[link]     = 0;
@@ -515,9 +546,113 @@ package sandbar_ref_pkg;
       value[11:8]  = queue_cap[link];
       value[18:16] = window[link];
       value[24]    = credit_en[link];
+      value[LINK_OFF_BIT] = link_off[link];
       return value;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // LINK_OFF timing
+    // ------------------------------------------------------------------------
+
+    // The bench announces a write that changes LINK_OFF at least a cell time before its
+    // address is raised, so that no cell selected earlier can still meet the change. Each
+    // selection from then on keeps the outcomes of both settings until the response tells
+    // which one it saw.
+    function void link_off_announce(int link, bit value);
+      if (off_announced) fail("bench: a second LINK_OFF write announced before the first one's response");
+      off_announced = 1;
+      off_accepted  = 0;
+      off_link      = link;
+      off_value     = value;
+      note(1, $sformatf("LINK_CFG[%0d] write to LINK_OFF %0d announced", link, value));
+    endfunction
+
+    function void link_off_accepted();
+      if (off_announced) off_accepted = 1;
+    endfunction
+
+    // The access was cut by a reset of the axi_clk domain
+    function void link_off_cut();
+      if (!off_announced) return;
+      if (off_accepted)
+        fail($sformatf("bench: a LINK_CFG[%0d] write that changes LINK_OFF was cut after its accept", off_link));
+      foreach (off_cells[k]) settle_off(off_cells[k], 1, 0);
+      off_cells.delete();
+      off_announced = 0;
+      off_accepted  = 0;
+    endfunction
+
+    // s_axi_bvalid as seen in one cycle, before that cycle's selection. The slave serves one
+    // access at a time, so the first response to rise after the announcement is the write's own.
+    function void write_response(longint cycle_index, bit bvalid);
+      bit rise;
+      rise = bvalid && !bvalid_before;
+      bvalid_before = bvalid;
+      if (!off_announced) return;
+      if (rise) begin
+        foreach (off_cells[k])
+          settle_off(off_cells[k], off_cells[k].select_cycle < cycle_index - LINK_OFF_AHEAD,
+                     off_cells[k].latest_select >= cycle_index - LINK_OFF_AHEAD);
+        off_cells.delete();
+        link_off[off_link] = off_value;
+        off_announced      = 0;
+        off_accepted       = 0;
+        note(1, $sformatf("LINK_OFF[%0d] = %0d from the selection in %0d", off_link, off_value,
+                          cycle_index - LINK_OFF_AHEAD));
+        return;
+      end
+      for (int k = off_cells.size() - 1; k >= 0; k--)
+        if (off_cells[k].latest_select < cycle_index) begin
+          settle_off(off_cells[k], 1, 0);
+          off_cells.delete(k);
+        end
+    endfunction
+
+    function bit [LINKS-1:0] off_mask();
+      bit [LINKS-1:0] mask;
+      for (int link = 0; link < LINKS; link++) mask[link] = link_off[link];
+      return mask;
+    endfunction
+
+    // Keeps the outcomes of the setting that the selection saw
+    function void settle_off(ref_cell item, bit keep_old, bit keep_new);
+      outcome_t kept[$];
+      bit drop_before;
+      foreach (item.outcomes[k])
+        if (item.outcomes[k].off_new ? keep_new : keep_old) begin
+          outcome_t outcome;
+          bit known;
+          outcome = item.outcomes[k];
+          outcome.off_new = 0;
+          known = 0;
+          foreach (kept[m]) if (kept[m] == outcome) known = 1;
+          if (!known) kept.push_back(outcome);
+        end
+      if (kept.size() == 0) begin
+        fail($sformatf("tag %h from rx %0d, selected in %0d to %0d, went where the LINK_OFF setting it saw rules out",
+                       item.tag, item.ingress, item.select_cycle, item.latest_select));
+        return;
+      end
+      drop_before = (item.drop_truth() != IS_NO);
+      item.outcomes = kept;
+      if (item.sent || item.vanished || item.lost) return;
+      refresh_cell(item);
+      if (last_selection[item.ingress] == item) pointer[item.ingress] = pointer_after(item);
+
+      if (item.candidates == 0) begin
+        for (int k = 0; k < live[item.ingress].items.size(); k++)
+          if (live[item.ingress].items[k] == item) begin
+            live[item.ingress].remove_at(k);
+            break;
+          end
+        item.vanished = 1;
+        release_slot(item, item.select_cycle, item.latest_select + RELEASE_LAG);
+      end else if (drop_before && item.drop_truth() == IS_NO && item.has_slot == IS_YES) begin
+        item.release_early = NEVER;
+        release_slot(item, NEVER, item.release_late);
+      end
+    endfunction
+
     // Lookups see the new entry from the accept on, and may see the old one until the response.
     function void route_write_begin(int entry, bit [15:0] value);
       route_prior[entry]       = route[entry];
@@ -777,10 +912,11 @@ package sandbar_ref_pkg;
     endfunction
 
     function outcome_t pick(int start, bit [LINKS-1:0] reach, bit [LINKS-1:0] queue_ok,
-                            bit [LINKS-1:0] credit_ok, bit entry_new);
+                            bit [LINKS-1:0] credit_ok, bit entry_new, bit off_new);
       outcome_t result;
       result = '0;
       result.entry_new = entry_new;
+      result.off_new   = off_new;
       for (int step = 1; step <= LINKS; step++) begin
         int link;
         link = (start + step) % LINKS;
@@ -802,6 +938,19 @@ package sandbar_ref_pkg;
       return result;
     endfunction
 
+    // A drop leaves the pointer where it was
+    function int pointer_after(ref_cell item);
+      int first;
+      first = -2;
+      foreach (item.outcomes[k]) begin
+        int value;
+        value = item.outcomes[k].drop ? item.pointer_before : int'(item.outcomes[k].egress);
+        if (first == -2) first = value;
+        else if (value != first) return -1;
+      end
+      return first;
+    endfunction
+
     function void add_outcome(ref_cell item, outcome_t outcome);
       foreach (item.outcomes[k]) if (item.outcomes[k] == outcome) return;
       item.outcomes.push_back(outcome);
@@ -840,6 +989,8 @@ package sandbar_ref_pkg;
       int ingress = item.ingress;
       int pointers[$];
       bit [LINKS-1:0] unnamed;
+      bit [LINKS-1:0] off_masks[$];
+      bit off_tags[$];
 
       item.select_cycle = now;
       item.selected     = 1;
@@ -866,12 +1017,27 @@ package sandbar_ref_pkg;
       if (pointer[ingress] >= 0 && !loose) pointers.push_back(pointer[ingress]);
       else for (int start = 0; start < LINKS; start++) pointers.push_back(start);
 
-      foreach (entries[option]) begin
+      // LINK_OFF before and after an announced write
+      off_masks.push_back(off_mask());
+      off_tags.push_back(0);
+      if (off_announced) begin
+        bit [LINKS-1:0] changed;
+        changed = off_mask();
+        changed[off_link] = off_value;
+        off_masks.push_back(changed);
+        off_tags.push_back(1);
+      end
+
+      for (int pass = 0; pass < entries.size() * off_masks.size(); pass++) begin
         bit [LINKS-1:0] reach;
         truth_t queue_ok[LINKS], credit_ok[LINKS];
         int unknown_link[$];
         int unknown_kind[$];
-        reach = entries[option][LINKS-1:0];
+        int option;
+        int variant;
+        option  = pass / off_masks.size();
+        variant = pass % off_masks.size();
+        reach   = entries[option][LINKS-1:0] & ~off_masks[variant];
         for (int link = 0; link < LINKS; link++) begin
           int low, high;
           queue_ok[link]  = below(queue_low[ingress][link], queue_high[ingress][link], LOCAL_QUEUE_CAP);
@@ -903,6 +1069,7 @@ package sandbar_ref_pkg;
             outcome = '0;
             outcome.egress    = link;
             outcome.entry_new = news[option];
+            outcome.off_new   = off_tags[variant];
             add_outcome(item, outcome);
             outcome.overcommit = 1;
             add_outcome(item, outcome);
@@ -912,6 +1079,7 @@ package sandbar_ref_pkg;
             outcome = '0;
             outcome.drop      = 1;
             outcome.entry_new = news[option];
+            outcome.off_new   = off_tags[variant];
             add_outcome(item, outcome);
           end
           continue;
@@ -929,7 +1097,7 @@ package sandbar_ref_pkg;
               else credit_bits[unknown_link[k]] = 1;
             end
           foreach (pointers[p])
-            add_outcome(item, pick(pointers[p], reach, queue_bits, credit_bits, news[option]));
+            add_outcome(item, pick(pointers[p], reach, queue_bits, credit_bits, news[option], off_tags[variant]));
         end
       end
 
@@ -938,20 +1106,10 @@ package sandbar_ref_pkg;
       item.dqueue_new = int'(entries[entries.size()-1][15:12]);
       if (item.dqueue_old == item.dqueue_new) item.dqueue = item.dqueue_new;
 
-      // pointer after the pick
-      begin
-        int first;
-        bit same;
-        first = -2;
-        same = 1;
-        foreach (item.outcomes[k]) begin
-          int value;
-          value = item.outcomes[k].drop ? pointer[ingress] : int'(item.outcomes[k].egress);
-          if (first == -2) first = value;
-          else if (value != first) same = 0;
-        end
-        pointer[ingress] = same ? first : -1;
-      end
+      item.pointer_before     = pointer[ingress];
+      pointer[ingress]        = pointer_after(item);
+      last_selection[ingress] = item;
+      if (off_masks.size() > 1) off_cells.push_back(item);
 
       if (item.drop_truth() != IS_NO) count_event(COUNT_RX_DROPPED, ingress, item);
       if (item.overcommit_truth() != IS_NO) count_event(COUNT_RX_OVERCOM, ingress, item);
@@ -1260,6 +1418,7 @@ package sandbar_ref_pkg;
 
     function void observe_data(int link, ref_cell item);
       int dqueue;
+      if (item.tx_seen < 0) item.tx_seen = link;
       if (item.sent) begin
         fail($sformatf("tx %0d sent tag %h a second time (first on tx %0d in cell time %0d)",
                        link, item.tag, item.egress, item.sent_time));
diff --git a/tb/sandbar_fe_tb.sv b/tb/sandbar_fe_tb.sv
index 5624409..b297947 100644
--- a/tb/sandbar_fe_tb.sv
+++ b/tb/sandbar_fe_tb.sv
@@ -18,6 +18,7 @@ module sandbar_fe_tb;
   localparam int     ALIGN_TIMEOUT     = 200;
   localparam int     DRAIN_TIMEOUT     = 600;
   localparam int     ERROR_TAIL        = 400;
+  localparam int     LINK_OFF_NOTICE   = 16;
   int                error_tail;
   localparam real    THROUGHPUT_GOAL   = 11.9;
 
@@ -167,11 +168,16 @@ module sandbar_fe_tb;
   bit          hold_write_data;
   longint      config_settle;
   longint      last_activity;
+  bit          bvalid_high;
+  longint      bvalid_rise;
+  longint      data_starts[LINKS];
 
   typedef struct {
     bit [31:0]   data;
     bit [1:0]    resp;
+    longint      raised;
     longint      accept;
+    longint      response;
     longint      finish;
     bit          aborted;
   } axi_result_t;
@@ -278,6 +284,15 @@ module sandbar_fe_tb;
       if (cycle >= clk_reset_release && cycle < clk_reset_release + RESET_SETTLE) sync_next = 1'b0;
     end
 
+    // data cells at the tx pins, counted apart from the model
+    for (int link = 0; link < LINKS; link++)
+      if (tx_valid[link] === 1'b1 && tx_start[link] === 1'b1 && tx_data[32 * link + DATA_BIT] === 1'b1) data_starts[link]++;
+
+    // write responses time LINK_OFF
+    if (s_axi_bvalid === 1'b1 && !bvalid_high) bvalid_rise = cycle;
+    bvalid_high = (s_axi_bvalid === 1'b1);
+    model.write_response(cycle, bvalid_high);
+
     model.cycle(cycle, !clk_reset_request, rx_next, start_next, valid_next,
                 tx_data, tx_start, tx_valid, sync_next, cell_sync_out);
 
@@ -383,11 +398,25 @@ module sandbar_fe_tb;
     int hold         = $urandom_range(1) ? $urandom_range(3, 1) : 0;
     bit seen         = 0;
     bit [1:0] seen_resp;
+    int off_link     = 0;
+    bit off_change   = 0;
     if (order < 0) order = $urandom_range(2);
     result.aborted = 0;
     result.resp    = 2'bxx;
     result.data    = '0;
+
+    // The model needs a cell time of notice before a write that changes LINK_OFF.
+    if (int'(address & 12'hFFC) >= LINK_CFG_BASE && int'(address & 12'hFFC) < LINK_CFG_BASE + 4 * LINKS) begin
+      off_link   = (int'(address & 12'hFFC) - LINK_CFG_BASE) / 4;
+      off_change = strobe[3] && data[LINK_OFF_BIT] != model.link_off[off_link];
+    end
+    if (off_change) begin
+      model.link_off_announce(off_link, data[LINK_OFF_BIT]);
+      wait_cycles(LINK_OFF_NOTICE);
+    end
+
     axi_tick();
+    result.raised = cycle;
     s_axi_awaddr  = address;
     s_axi_wdata   = data;
     s_axi_wstrb   = strobe;
@@ -403,6 +432,7 @@ module sandbar_fe_tb;
       if (axi_in_reset) begin
         axi_release_pins();
         result.aborted = 1;
+        if (off_change) model.link_off_cut();
         return;
       end
       if (address_take) begin
@@ -431,11 +461,13 @@ module sandbar_fe_tb;
         fail($sformatf("AXI write to %h: no address or data handshake", address));
         axi_release_pins();
         result.aborted = 1;
+        if (off_change) model.link_off_cut();
         return;
       end
     end
     result.accept   = cycle;
     axi_last_accept = cycle;
+    if (off_change) model.link_off_accepted();
     if (route_word >= 0) begin
       model.route_write_begin(2 * route_word,     route_value[15:0]);
       model.route_write_begin(2 * route_word + 1, route_value[31:16]);
@@ -448,8 +480,9 @@ module sandbar_fe_tb;
       if (seen && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== seen_resp))
         fail("s_axi_bvalid or s_axi_bresp changed before its handshake");
       if (s_axi_bvalid && s_axi_bready) begin
-        result.resp   = s_axi_bresp;
-        result.finish = cycle;
+        result.resp     = s_axi_bresp;
+        result.response = bvalid_rise;
+        result.finish   = cycle;
         if (route_word >= 0) begin
           model.route_change_to[2 * route_word]     = cycle + 2;
           model.route_change_to[2 * route_word + 1] = cycle + 2;
@@ -466,6 +499,7 @@ module sandbar_fe_tb;
       if (axi_in_reset) begin
         axi_release_pins();
         result.aborted = 1;
+        if (off_change) model.link_off_cut();
         return;
       end
       if (hold > 0) begin
@@ -479,6 +513,7 @@ module sandbar_fe_tb;
         fail($sformatf("AXI write to %h: no response", address));
         axi_release_pins();
         result.aborted = 1;
+        if (off_change) model.link_off_cut();
         return;
       end
     end
@@ -877,6 +912,8 @@ module sandbar_fe_tb;
     hold_write_data   = 0;
     config_settle     = 0;
     last_activity     = 0;
+    bvalid_high       = 0;
+    bvalid_rise       = -1;
     buffer_cells      = 64;
     rst_n             = 1'b0;
     axi_rst_n         = 1'b0;
@@ -907,6 +944,7 @@ module sandbar_fe_tb;
       sources[link]   = new(link, neighbors[link]);
       sources[link].report_every = 0;
       no_reports[link] = 0;
+      data_starts[link] = 0;
     end
     for (int entry = 0; entry < ROUTE_ENTRIES; entry++) begin
       route_shadow[entry] = '0;
diff --git a/tb/sandbar_fe_tests.svh b/tb/sandbar_fe_tests.svh
index d9943ad..06dad84 100644
--- a/tb/sandbar_fe_tests.svh
+++ b/tb/sandbar_fe_tests.svh
@@ -539,15 +539,32 @@
     wait_cell_times(2 * REPORT_PERIOD);
     full_load(1);
     wait_cell_times(60);
+    write_link_config_live(8, model.link_config_value(8) | (32'h1 << LINK_OFF_BIT));
     core_reset_episode(0, spare, 0);
+    link_on_after_reset(8);
     core_reset_episode(1, spare, 0);
     core_reset_episode(2, spare, 1);
     core_reset_episode(3, spare, 0);
     for (int write = 0; write < 2; write++)
       for (int late_edge = 0; late_edge < 2; late_edge++) access_across_reset(write, late_edge, spare, other);
+    link_off_under_load(3);
     finish_run();
   endtask
 
+  // LINK_OFF set before the reset reads 0 after it, and the link takes cells again.
+  task automatic link_on_after_reset(int link);
+    axi_result_t result;
+    rx_job_t job;
+    axi_read(12'(LINK_CFG_BASE + 4 * link), result);
+    if (result.resp !== RESP_OKAY || result.data[LINK_OFF_BIT] !== RESET_LINK_OFF)
+      fail($sformatf("LINK_CFG[%0d] = %h after a clk-domain reset, expected LINK_OFF %0d", link, result.data, RESET_LINK_OFF));
+    job = tb_source::data_job(pin_dest[link], -1);
+    sources[(link + 1) % LINKS].push(job);
+    wait_sent(job.words[3], 4 * LOCAL_QUEUE_CAP);
+    if (model.cells_by_tag[job.words[3]].tx_seen != link)
+      fail($sformatf("cell toward tx %0d after a clk-domain reset went to %0d", link, model.cells_by_tag[job.words[3]].tx_seen));
+  endtask
+
   // ==========================================================================
   // Cells in flight at a reset of the clk domain
   // ==========================================================================
@@ -1723,6 +1740,241 @@
     finish_run();
   endtask
 
+  // ==========================================================================
+  // LINK_OFF
+  // ==========================================================================
+
+  // Cells toward one destination are selected one a cycle around the response of a write that
+  // changes LINK_OFF of a link that they reach. Those selected two or more cycles before
+  // s_axi_bvalid first rises must see the old setting, and those from the cycle before it on
+  // the new one. The links they must take are given for both, -1 for a drop. Reports on the
+  // reached links stop meanwhile, so that their committed counts move only by charges.
+  task automatic link_off_trial(int link, bit value, int destination, int before_link, int after_link,
+                                ref int unsigned dropped[LINKS]);
+    localparam int SPREAD = 5;
+    axi_result_t result;
+    bit [31:0] setting;
+    bit [31:0] status;
+    bit [LINKS-1:0] reach;
+    int report_every[LINKS];
+    int committed[LINKS];
+    int charges[LINKS];
+    int drops[LINKS];
+    int ports[$];
+    int unsigned tags[$];
+    longint selects[$];
+    int delay;
+    longint start;
+    longint raised;
+    longint response;
+    longint last_old;
+    longint first_new;
+
+    reach = route_shadow[destination][LINKS-1:0];
+    if (model.link_off[link] == value) fail($sformatf("bench: LINK_OFF[%0d] is already %0d", link, value));
+    for (int port = 0; port < LINKS; port++) begin
+      charges[port] = 0;
+      drops[port]   = 0;
+      report_every[port] = sources[port].report_every;
+      if (reach[port]) sources[port].report_every = 0;
+    end
+
+    // response delay of a LINK_CFG write that changes nothing
+    setting = model.link_config_value(link);
+    axi_write(12'(LINK_CFG_BASE + 4 * link), setting, 4'hF, result, 0);
+    if (result.aborted || result.resp !== RESP_OKAY) fail($sformatf("LINK_CFG[%0d] write: response %b", link, result.resp));
+    delay = int'(result.response - result.raised);
+    for (int port = 0; port < LINKS; port++)
+      if (reach[port]) begin
+        read_register(12'(LINK_STS_BASE + 4 * port), status);
+        committed[port] = status[14:8];
+      end
+
+    // cells for the cycles around the response
+    start = cycle + 2 * CELL_CYCLES;
+    raised = start + LINK_OFF_NOTICE + 1;
+    if ((axi_clk ^ 1'((raised - cycle) % 2)) !== 1'b0) raised++;
+    response = raised + delay;
+    for (int port = 0; port < LINKS; port++) ports.push_back(port);
+    ports.shuffle();
+    for (int k = 0; k <= 2 * SPREAD; k++) begin
+      rx_job_t job;
+      selects.push_back(response - LINK_OFF_AHEAD - SPREAD + k);
+      job = tb_source::data_job(destination, start_for_selection(selects[k]));
+      tags.push_back(job.words[3]);
+      sources[ports[k]].push(job);
+    end
+
+    wait_until(start);
+    setting[LINK_OFF_BIT] = value;
+    axi_write(12'(LINK_CFG_BASE + 4 * link), setting, 4'hF, result, 0);
+    if (result.aborted || result.resp !== RESP_OKAY) fail($sformatf("LINK_CFG[%0d] write: response %b", link, result.resp));
+    if (result.raised != raised || result.response <= response - SPREAD || result.response > response + SPREAD)
+      fail($sformatf("bench: LINK_CFG[%0d] write raised in %0d with s_axi_bvalid from %0d, planned for %0d and %0d",
+                     link, result.raised, result.response, raised, response));
+    response = result.response;
+    wait_until(selects[2 * SPREAD] + (2 * SPREAD + 4) * CELL_CYCLES);
+
+    last_old  = -1;
+    first_new = -1;
+    foreach (tags[k]) begin
+      int went;
+      int expected;
+      went = -1;
+      if (model.cells_by_tag.exists(tags[k])) went = model.cells_by_tag[tags[k]].tx_seen;
+      expected = (selects[k] >= response - LINK_OFF_AHEAD) ? after_link : before_link;
+      if (went != expected)
+        fail($sformatf("LINK_OFF[%0d] = %0d with s_axi_bvalid first high in %0d: cell from rx %0d selected in %0d went to %0d, expected %0d (-1 is a drop)",
+                       link, value, response, ports[k], selects[k], went, expected));
+      if (went == before_link) last_old = selects[k];
+      if (went == after_link && first_new < 0) first_new = selects[k];
+      if (expected >= 0) charges[expected]++;
+      else drops[ports[k]]++;
+    end
+    $display("LINK_OFF[%0d] = %0d: s_axi_bvalid first high in %0d, last selection with the old setting in %0d, first with the new in %0d",
+             link, value, response, last_old, first_new);
+
+    // counters and charges
+    for (int port = 0; port < LINKS; port++)
+      expect_counter_step(RX_DROPPED_BASE, port, dropped, drops[port], $sformatf("LINK_OFF[%0d] = %0d", link, value));
+    for (int port = 0; port < LINKS; port++)
+      if (reach[port]) begin
+        read_register(12'(LINK_STS_BASE + 4 * port), status);
+        if (int'(status[14:8]) != committed[port] + charges[port])
+          fail($sformatf("LINK_OFF[%0d] = %0d: LINK_STS[%0d] committed went from %0d to %0d, expected %0d charges",
+                         link, value, port, committed[port], status[14:8], charges[port]));
+        sources[port].report_every = report_every[port];
+      end
+  endtask
+
+  // A cell toward link 3 sets the pointer of one ingress port, and cells toward a destination
+  // that reaches links 3, 4 and 9 then take the links in turn, passing over those that are off.
+  task automatic link_off_rotation(int ingress, int destination, int expected[$]);
+    rx_job_t job;
+    int unsigned tags[$];
+    job = tb_source::data_job(pin_dest[3], -1);
+    sources[ingress].push(job);
+    foreach (expected[k]) begin
+      job = tb_source::data_job(destination, -1);
+      tags.push_back(job.words[3]);
+      sources[ingress].push(job);
+    end
+    foreach (tags[k]) wait_sent(tags[k], 8);
+    foreach (tags[k])
+      if (!model.cells_by_tag.exists(tags[k]) || model.cells_by_tag[tags[k]].tx_seen != expected[k])
+        fail($sformatf("round robin of rx %0d with LINK_OFF %b: cell %0d went to tx %0d, expected %0d", ingress,
+                       model.off_mask(), k, model.cells_by_tag.exists(tags[k]) ? model.cells_by_tag[tags[k]].tx_seen : -1,
+                       expected[k]));
+  endtask
+
+  function automatic int cells_for(int link);
+    int count;
+    count = 0;
+    for (int ingress = 0; ingress < LINKS; ingress++)
+      foreach (model.live[ingress].items[k]) if (model.live[ingress].items[k].candidates[link]) count++;
+    return count;
+  endfunction
+
+  // One link off and on again under full load over every link. Cells already queued for it
+  // must still leave on it, no later selection may choose or charge it, and the other links
+  // must keep their rate.
+  task automatic link_off_under_load(int link);
+    localparam int WINDOW = 100;
+    localparam int BACK_ON = 40;
+    int uniform[$];
+    int unsigned directed[$];
+    axi_result_t result;
+    bit [31:0] setting;
+    bit [31:0] status;
+    longint response;
+    longint previous[LINKS];
+    longint moved;
+    int drained;
+    int waited;
+    real rate;
+
+    for (int k = 0; k < 8; k++) uniform.push_back(add_route(12'hFFF, $urandom_range(15)));
+    foreach (uniform[k]) program_route_word(uniform[k] / 2, {route_shadow[uniform[k] | 1], route_shadow[uniform[k] & ~1]});
+    for (int rx = 0; rx < LINKS; rx++) begin
+      sources[rx].destinations = uniform;
+      sources[rx].load_percent = 100;
+      sources[rx].full_load    = 1;
+    end
+    wait_cell_times(20);
+
+    // off
+    setting = model.link_config_value(link);
+    setting[LINK_OFF_BIT] = 1'b1;
+    axi_write(12'(LINK_CFG_BASE + 4 * link), setting, 4'hF, result);
+    if (result.aborted || result.resp !== RESP_OKAY) fail($sformatf("LINK_CFG[%0d] write: response %b", link, result.resp));
+    response = result.response;
+    for (int k = 0; k < 4; k++) begin
+      rx_job_t job;
+      job = tb_source::data_job(pin_dest[link], -1);
+      directed.push_back(job.words[3]);
+      sources[(link + 1 + k) % LINKS].push(job);
+    end
+
+    // queued cells drain
+    waited = 0;
+    while (cells_for(link) > 0) begin
+      next_cycle();
+      if (++waited > DRAIN_TIMEOUT * CELL_CYCLES) begin
+        fail($sformatf("tx %0d: %0d cells still queued long after LINK_OFF was set", link, cells_for(link)));
+        break;
+      end
+    end
+    foreach (directed[k])
+      if (model.cells_by_tag.exists(directed[k]) && model.cells_by_tag[directed[k]].tx_seen >= 0)
+        fail($sformatf("tx %0d: cell %h toward a destination reached only by the off link was sent", link, directed[k]));
+    drained = 0;
+    foreach (model.cells_by_tag[tag])
+      if (model.cells_by_tag[tag].tx_seen == link && model.cells_by_tag[tag].sent_cycle >= response) begin
+        drained++;
+        if (model.cells_by_tag[tag].select_cycle >= response - LINK_OFF_AHEAD)
+          fail($sformatf("tx %0d: cell %h selected in %0d went to the link, LINK_OFF set with s_axi_bvalid from %0d",
+                         link, tag, model.cells_by_tag[tag].select_cycle, response));
+      end
+    $display("tx %0d off from %0d: %0d queued cells left on it in the %0d cycles to the end of its queues", link,
+             response - LINK_OFF_AHEAD, drained, waited);
+
+    // Full load keeps cells queued for every link, so some must still leave on the off link.
+    if (drained == 0) fail($sformatf("tx %0d: no queued cell left on it after LINK_OFF was set", link));
+
+    // rate of the other links
+    wait_until(future_phase(REQUEST_PHASE, 0));
+    for (int tx = 0; tx < LINKS; tx++) previous[tx] = data_starts[tx];
+    wait_cell_times(WINDOW);
+    moved = 0;
+    for (int tx = 0; tx < LINKS; tx++) if (tx != link) moved += data_starts[tx] - previous[tx];
+    rate = real'(moved) / WINDOW;
+    $display("FIGURE link_off_cells_per_cell_time %0.3f", rate);
+    if (data_starts[link] != previous[link])
+      fail($sformatf("tx %0d sent %0d cells with LINK_OFF set and its queues drained", link,
+                     data_starts[link] - previous[link]));
+    if (rate < THROUGHPUT_GOAL * (LINKS - 1) / LINKS)
+      fail($sformatf("full load with tx %0d off moved %0.3f cells per cell time on the other links", link, rate));
+    read_register(12'(LINK_STS_BASE + 4 * link), status);
+    if (status[14:8] != 0) fail($sformatf("LINK_STS[%0d] committed %0d with the link off and drained", link, status[14:8]));
+    foreach (directed[k]) read_register(12'(RX_DROPPED_BASE + 4 * ((link + 1 + k) % LINKS)), status);
+
+    // on again
+    setting[LINK_OFF_BIT] = 1'b0;
+    axi_write(12'(LINK_CFG_BASE + 4 * link), setting, 4'hF, result);
+    if (result.aborted || result.resp !== RESP_OKAY) fail($sformatf("LINK_CFG[%0d] write: response %b", link, result.resp));
+    wait_cell_times(10);
+    wait_until(future_phase(REQUEST_PHASE, 0));
+    for (int tx = 0; tx < LINKS; tx++) previous[tx] = data_starts[tx];
+    wait_cell_times(BACK_ON);
+    moved = 0;
+    for (int tx = 0; tx < LINKS; tx++) moved += data_starts[tx] - previous[tx];
+    $display("tx %0d on again: %0.3f cells per cell time, %0d of them on tx %0d in %0d cell times", link,
+             real'(moved) / BACK_ON, data_starts[link] - previous[link], link, BACK_ON);
+    if (data_starts[link] - previous[link] < BACK_ON / 2)
+      fail($sformatf("tx %0d sent %0d cells in %0d cell times after LINK_OFF was cleared", link,
+                     data_starts[link] - previous[link], BACK_ON));
+  endtask
+
   // ==========================================================================
   // Registers
   // ==========================================================================
@@ -1772,7 +2024,7 @@
       expect_read(12'(LINK_CFG_BASE + 4 * link), model.link_config_value(link), "LINK_CFG after refused writes");
 
     // LINK_CFG of every link, each field on its own
-    for (int field = 0; field < 4; field++)
+    for (int field = 0; field < 5; field++)
       for (int link = 0; link < LINKS; link++) begin
         bit [31:0] setting;
         setting = model.link_config_value(link);
@@ -1780,7 +2032,8 @@
           0:       setting[6:0]   = 7'($urandom_range(1, 126));
           1:       setting[11:8]  = ~setting[11:8];
           2:       setting[18:16] = ~setting[18:16];
-          default: setting[24]    = ~setting[24];
+          3:       setting[24]    = ~setting[24];
+          default: setting[LINK_OFF_BIT] = ~setting[LINK_OFF_BIT];
         endcase
         write_link_config(link, setting);
         expect_read(12'(LINK_CFG_BASE + 4 * link), setting & LINK_CFG_MASK, "LINK_CFG field");
@@ -1810,6 +2063,19 @@
     neighbors[QUIET_LINK].buf_size  = buffer_cells;
     neighbors[QUIET_LINK].queue_cap = RESET_QUEUE_CAP;
 
+    // LINK_OFF is written with CREDIT_EN through byte lane 3, and only through it
+    write_link_config(QUIET_LINK, 32'hFFFF_FFFF, 4'h7);
+    expect_read(12'(LINK_CFG_BASE + 4 * QUIET_LINK), 32'h0107_0F7F, "LINK_CFG after all ones without lane 3");
+    write_link_config(QUIET_LINK, 32'h0200_0000, 4'h8);
+    expect_read(12'(LINK_CFG_BASE + 4 * QUIET_LINK), 32'h0207_0F7F, "LINK_CFG after LINK_OFF set through lane 3");
+    write_link_config(QUIET_LINK, 32'h0000_0000, 4'h7);
+    expect_read(12'(LINK_CFG_BASE + 4 * QUIET_LINK), 32'h0200_0000, "LINK_CFG after zeros without lane 3");
+    write_link_config(QUIET_LINK, 32'hFDFF_FFFF, 4'h8);
+    expect_read(12'(LINK_CFG_BASE + 4 * QUIET_LINK), 32'h0100_0000, "LINK_CFG after LINK_OFF cleared through lane 3");
+    write_link_config(QUIET_LINK, {7'h0, RESET_CREDIT_EN, 5'h0, 3'(RESET_WINDOW), 4'h0, 4'(RESET_QUEUE_CAP), 1'b0, 7'(buffer_cells)});
+    neighbors[QUIET_LINK].buf_size  = buffer_cells;
+    neighbors[QUIET_LINK].queue_cap = RESET_QUEUE_CAP;
+
     // route word strobes
     program_route_word(spare, $urandom());
     for (int strobe = 1; strobe < 16; strobe++) begin
@@ -1879,6 +2145,27 @@
       wait_cell_times(walk.size() + 6);
     end
 
+    // LINK_OFF around the write response, and round robin past an off link
+    begin
+      int unsigned dropped[LINKS];
+      int both;
+      int three;
+      both  = add_route(12'h210, $urandom_range(LINKS - 1));
+      three = add_route(12'h218, $urandom_range(LINKS - 1));
+      program_route_word(both / 2, {route_shadow[both | 1], route_shadow[both & ~1]});
+      program_route_word(three / 2, {route_shadow[three | 1], route_shadow[three & ~1]});
+      for (int port = 0; port < LINKS; port++) begin
+        read_register(12'(RX_DROPPED_BASE + 4 * port), value);
+        dropped[port] = value;
+      end
+      link_off_trial(4, 1, pin_dest[4], 4, -1, dropped);
+      link_off_rotation(7, three, '{9, 3, 9, 3});
+      link_off_trial(9, 1, both, 9, -1, dropped);
+      link_off_trial(4, 0, both, -1, 4, dropped);
+      link_off_trial(9, 0, pin_dest[9], -1, 9, dropped);
+      link_off_rotation(7, three, '{4, 9, 3, 4});
+    end
+
     // route writes under traffic
     sources[2].destinations = '{moving};
     sources[9].destinations = '{moving};
