diff --git a/rtl/csr_block.v b/rtl/csr_block.v
index 7959fd0..e2dc41f 100644
--- a/rtl/csr_block.v
+++ b/rtl/csr_block.v
@@ -14,6 +14,7 @@ module csr_block #(
     output [12*4-1:0]  cfg_queue_cap,
     output [12*3-1:0]  cfg_window,
     output [11:0]      cfg_credit_en,
+    output [11:0]      cfg_link_off,
     input  [11:0]      sts_no_credit,
     input  [12*7-1:0]  sts_committed,
 
@@ -220,6 +221,7 @@ reg [12*7-1:0] buf_size;
 reg [12*4-1:0] queue_cap;
 reg [12*3-1:0] window;
 reg [11:0]     credit_en;
+reg [11:0]     link_off;
 
 always @(posedge clk) begin
     for (e = 0; e < 12; e = e + 1) begin
@@ -228,6 +230,7 @@ always @(posedge clk) begin
             queue_cap[4*e +: 4] <= 4'd15;
             window[3*e +: 3]    <= 3'd5;
             credit_en[e]        <= 1'b1;
+            link_off[e]         <= 1'b0;
         end else if (cfg_write & decode_link[e]) begin
             if (csr_wstrb[0]) begin
                 buf_size[7*e +: 7] <= csr_wdata[6:0];
@@ -240,6 +243,7 @@ always @(posedge clk) begin
             end
             if (csr_wstrb[3]) begin
                 credit_en[e] <= csr_wdata[24];
+                link_off[e]  <= csr_wdata[25];
             end
         end
     end
@@ -249,6 +253,7 @@ assign cfg_buf_size  = buf_size;
 assign cfg_queue_cap = queue_cap;
 assign cfg_window    = window;
 assign cfg_credit_en = credit_en;
+assign cfg_link_off  = link_off;
 
 // ----------------------------------------------------------------------------
 // Event counters
@@ -322,18 +327,18 @@ end
 
 // First step picks the link within each group, second picks the group
 reg [6*32-1:0] link_count;
-reg [14:0]     link_cfg;
+reg [15:0]     link_cfg;
 reg [7:0]      link_sts;
 reg [6*32-1:0] link_count_next;
-reg [14:0]     link_cfg_next;
+reg [15:0]     link_cfg_next;
 reg [7:0]      link_sts_next;
 reg [31:0]     count_value;
-reg [14:0]     cfg_value;
+reg [15:0]     cfg_value;
 reg [7:0]      sts_value;
 
 always @* begin
     link_count_next = {6*32{1'b0}};
-    link_cfg_next   = 15'd0;
+    link_cfg_next   = 16'd0;
     link_sts_next   = 8'd0;
     for (g = 0; g < 6; g = g + 1) begin
         for (e = 0; e < 12; e = e + 1) begin
@@ -342,9 +347,9 @@ always @* begin
         end
     end
     for (e = 0; e < 12; e = e + 1) begin
-        cfg_value     = {credit_en[e], window[3*e +: 3], queue_cap[4*e +: 4], buf_size[7*e +: 7]};
+        cfg_value     = {link_off[e], credit_en[e], window[3*e +: 3], queue_cap[4*e +: 4], buf_size[7*e +: 7]};
         sts_value     = {sts_committed[7*e +: 7], sts_no_credit[e]};
-        link_cfg_next = link_cfg_next | (cfg_value & {15{decode_link[e]}});
+        link_cfg_next = link_cfg_next | (cfg_value & {16{decode_link[e]}});
         link_sts_next = link_sts_next | (sts_value & {8{decode_link[e]}});
     end
 end
@@ -355,7 +360,7 @@ always @(posedge clk) begin
     link_sts   <= link_sts_next;
 end
 
-wire [31:0] cfg_word  = {7'd0, link_cfg[14], 5'd0, link_cfg[13:11], 4'd0, link_cfg[10:7], 1'b0, link_cfg[6:0]};
+wire [31:0] cfg_word  = {6'd0, link_cfg[15:14], 5'd0, link_cfg[13:11], 4'd0, link_cfg[10:7], 1'b0, link_cfg[6:0]};
 wire [31:0] sts_word  = {17'd0, link_sts[7:1], 7'd0, link_sts[0]};
 wire [31:0] info_word = {16'd0, LINK_COUNT, BUFFER_FIELD};
 
diff --git a/rtl/link_selector.v b/rtl/link_selector.v
index 9022ba3..78244a4 100644
--- a/rtl/link_selector.v
+++ b/rtl/link_selector.v
@@ -14,6 +14,7 @@ module link_selector (
     input  [12*12-1:0] queue_full,
     input  [11:0]      select_ok,
     input  [11:0]      credit_enable,
+    input  [11:0]      link_off,
     output [11:0]      charge,
 
     output reg         enqueue_valid,
@@ -149,7 +150,7 @@ end
 
 always @(posedge clk) begin
     stage_ingress <= chosen;
-    stage_open    <= chosen_reach & ~chosen_full;
+    stage_open    <= chosen_reach & ~chosen_full & ~link_off;
     stage_mask    <= from_pointer(chosen_start);
     stage_slot    <= chosen_slot;
     stage_queue   <= chosen_queue;
diff --git a/rtl/sandbar_fe.v b/rtl/sandbar_fe.v
index f73ddb6..17cfb63 100644
--- a/rtl/sandbar_fe.v
+++ b/rtl/sandbar_fe.v
@@ -236,6 +236,7 @@ wire [12*7-1:0]  cfg_buf_size;
 wire [12*4-1:0]  cfg_queue_cap;
 wire [12*3-1:0]  cfg_window;
 wire [11:0]      cfg_credit_en;
+wire [11:0]      cfg_link_off;
 wire [11:0]      sts_no_credit;
 wire [12*7-1:0]  sts_committed;
 
@@ -406,6 +407,7 @@ link_selector u_link_selector (
     .queue_full     (queue_full),
     .select_ok      (select_ok),
     .credit_enable  (cfg_credit_en),
+    .link_off       (cfg_link_off),
     .charge         (charge),
     .enqueue_valid  (enqueue_valid),
     .enqueue_buffer (enqueue_buffer),
@@ -545,6 +547,7 @@ csr_block #(
     .cfg_queue_cap    (cfg_queue_cap),
     .cfg_window       (cfg_window),
     .cfg_credit_en    (cfg_credit_en),
+    .cfg_link_off     (cfg_link_off),
     .sts_no_credit    (sts_no_credit),
     .sts_committed    (sts_committed),
     .ev_rx_cell       (offer_valid),
