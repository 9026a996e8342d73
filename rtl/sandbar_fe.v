// ----------------------------------------------------------------------------
// sandbar_fe.v  Twelve-link shared-buffer fabric element slice
// ----------------------------------------------------------------------------

module sandbar_fe #(
    parameter BUFFER_CELLS = 48
) (
    input          clk,
    input          axi_clk,
    input          rst_n,
    input          axi_rst_n,

    input  [383:0] rx_data,
    input  [11:0]  rx_start,
    input  [11:0]  rx_valid,

    output [383:0] tx_data,
    output [11:0]  tx_start,
    output [11:0]  tx_valid,

    input  [11:0]  s_axi_awaddr,
    input          s_axi_awvalid,
    output         s_axi_awready,
    input  [31:0]  s_axi_wdata,
    input  [3:0]   s_axi_wstrb,
    input          s_axi_wvalid,
    output         s_axi_wready,
    output [1:0]   s_axi_bresp,
    output         s_axi_bvalid,
    input          s_axi_bready,
    input  [11:0]  s_axi_araddr,
    input          s_axi_arvalid,
    output         s_axi_arready,
    output [31:0]  s_axi_rdata,
    output [1:0]   s_axi_rresp,
    output         s_axi_rvalid,
    input          s_axi_rready,

    input          cell_sync_in,
    output         cell_sync_out,

    /* verilator lint_off UNUSEDSIGNAL */
    input          scan_en,
    /* verilator lint_on UNUSEDSIGNAL */
    input          test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  [15:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [15:0]  scan_out
);

// ----------------------------------------------------------------------------
// Cell-time plan
// ----------------------------------------------------------------------------

// The phase counter leads the tx pins by the serializer, crossbar and tx
// registers. The request step falls at pin phase 4. The match is taken by the
// queue managers in the cycle after the last accept, the credit tracker counts
// the sends two cycles later, and it snapshots the per-queue credit for the
// matcher three cycles before the request step. A report reaches the credit
// tracker two cycles after its beat 2 is at the rx pins.
localparam PIN_LEAD       = 3;
localparam REQUEST_PHASE  = 4 + PIN_LEAD;
localparam GRANT_PHASE    = REQUEST_PHASE + 5;
localparam SEND_PHASE     = GRANT_PHASE + 2;
localparam SNAPSHOT_PHASE = REQUEST_PHASE - 3;
localparam REPORT_PHASE   = PIN_LEAD + 2;
localparam DEQUEUE_PHASE  = 0;
localparam SELECT_PHASE   = 0;

// Scan chains are stitched after synthesis
assign scan_out = 16'd0;

// ----------------------------------------------------------------------------
// Resets
// ----------------------------------------------------------------------------

// One entry register per domain. Each clk unit gets two more stages of its
// own, so every clk register leaves reset three cycles after the pin. The AXI
// slave takes the entry register itself: with a longer tree a short reset
// would reach it after the pin is released, and drop an address it had just
// taken in the first cycle after the reset.
wire core_reset;
wire axi_reset;
wire timer_reset;
wire selector_reset;
wire credit_reset;
wire matcher_reset;
wire crossbar_reset;
wire route_low_reset;
wire route_high_reset;
wire csr_reset;

reset_pipe #(.STAGES(1)) u_reset_entry (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_reset)
);

reset_pipe #(.STAGES(1)) u_axi_reset_entry (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .rst_n_out (axi_reset)
);

reset_pipe #(.STAGES(2)) u_timer_reset (
    .clk       (clk),
    .rst_n_in  (core_reset),
    .rst_n_out (timer_reset)
);

reset_pipe #(.STAGES(2)) u_selector_reset (
    .clk       (clk),
    .rst_n_in  (core_reset),
    .rst_n_out (selector_reset)
);

reset_pipe #(.STAGES(2)) u_credit_reset (
    .clk       (clk),
    .rst_n_in  (core_reset),
    .rst_n_out (credit_reset)
);

reset_pipe #(.STAGES(2)) u_matcher_reset (
    .clk       (clk),
    .rst_n_in  (core_reset),
    .rst_n_out (matcher_reset)
);

reset_pipe #(.STAGES(2)) u_crossbar_reset (
    .clk       (clk),
    .rst_n_in  (core_reset),
    .rst_n_out (crossbar_reset)
);

reset_pipe #(.STAGES(2)) u_route_low_reset (
    .clk       (clk),
    .rst_n_in  (core_reset),
    .rst_n_out (route_low_reset)
);

reset_pipe #(.STAGES(2)) u_route_high_reset (
    .clk       (clk),
    .rst_n_in  (core_reset),
    .rst_n_out (route_high_reset)
);

reset_pipe #(.STAGES(2)) u_csr_reset (
    .clk       (clk),
    .rst_n_in  (core_reset),
    .rst_n_out (csr_reset)
);

// ----------------------------------------------------------------------------
// Cell time
// ----------------------------------------------------------------------------

wire [3:0] phase;
wire       phase_valid;
wire [3:0] egress_phase;
wire       egress_valid;
wire       egress_report;
wire       ev_sync_error;

cell_timer #(
    .PIN_LEAD (PIN_LEAD)
) u_cell_timer (
    .clk           (clk),
    .rst_n         (timer_reset),
    .cell_sync_in  (cell_sync_in),
    .cell_sync_out (cell_sync_out),
    .phase         (phase),
    .phase_valid   (phase_valid),
    .egress_phase  (egress_phase),
    .egress_valid  (egress_valid),
    .egress_report (egress_report),
    .sync_error    (ev_sync_error)
);

// ----------------------------------------------------------------------------
// Nets between units
// ----------------------------------------------------------------------------

// Link vectors are packed by link. Queue vectors are packed by buffer * 12 +
// tx link, so the queues of buffer e are bits 12e to 12e + 11.
wire [11:0]      lookup_valid;
wire [12*10-1:0] lookup_dest;
wire [11:0]      result_valid;
wire [12*16-1:0] result_entry;

wire [11:0]      offer_valid;
wire [12*6-1:0]  offer_slot;
wire [12*12-1:0] offer_reach;
wire [12*4-1:0]  offer_queue;

wire [11:0]      report_valid;
wire [12*48-1:0] report;

wire [11:0]      ev_rx_framing;
wire [11:0]      ev_rx_no_slot;
wire [11:0]      ev_rx_overcommit;
wire [11:0]      ev_tx_cell;

wire             enqueue_valid;
wire [11:0]      enqueue_buffer;
wire [11:0]      enqueue_link;
wire [5:0]       enqueue_slot;
wire [3:0]       enqueue_queue;
wire [11:0]      drop_valid;
wire [5:0]       drop_slot;
wire [11:0]      charge;

wire [12*12-1:0]   queue_nonempty;
wire [12*12-1:0]   queue_full;
wire [12*12*4-1:0] report_length;
wire [12*12*4-1:0] head_queue;

wire [11:0]      grant_valid;
wire [12*12-1:0] grant_link;
wire [12*6-1:0]  grant_slot;
wire [12*4-1:0]  grant_queue;
wire [12*12-1:0] match;

wire [11:0]      select_ok;
wire [11:0]      link_ok;
wire [12*12-1:0] queue_ok;

wire [12*32-1:0] bus_data;
wire [11:0]      bus_start;
wire [11:0]      bus_valid;
wire [12*32-1:0] link_data;
wire [11:0]      link_start;
wire [11:0]      link_valid;

wire [12*7-1:0]  cfg_buf_size;
wire [12*4-1:0]  cfg_queue_cap;
wire [12*3-1:0]  cfg_window;
wire [11:0]      cfg_credit_en;
wire [11:0]      sts_no_credit;
wire [12*7-1:0]  sts_committed;

// ----------------------------------------------------------------------------
// Links: ingress, buffer and egress
// ----------------------------------------------------------------------------

genvar i;
generate
    for (i = 0; i < 12; i = i + 1) begin : g_link
        wire         link_reset;
        wire         slot_available;
        wire [5:0]   free_slot;
        wire         slot_take;
        wire         discard_valid;
        wire [5:0]   discard_slot;
        wire         word_valid;
        wire [127:0] word_data;
        wire [7:0]   word_address;

        reset_pipe #(.STAGES(2)) u_reset (
            .clk       (clk),
            .rst_n_in  (core_reset),
            .rst_n_out (link_reset)
        );

        ingress_port u_ingress_port (
            .clk            (clk),
            .rst_n          (link_reset),
            .test_mode      (test_mode),
            .rx_data        (rx_data[32*i +: 32]),
            .rx_start       (rx_start[i]),
            .rx_valid       (rx_valid[i]),
            .slot_available (slot_available),
            .free_slot      (free_slot),
            .slot_take      (slot_take),
            .discard_valid  (discard_valid),
            .discard_slot   (discard_slot),
            .word_valid     (word_valid),
            .word_data      (word_data),
            .word_address   (word_address),
            .lookup_valid   (lookup_valid[i]),
            .lookup_dest    (lookup_dest[10*i +: 10]),
            .result_valid   (result_valid[i]),
            .result_entry   (result_entry[16*i +: 16]),
            .offer_valid    (offer_valid[i]),
            .offer_slot     (offer_slot[6*i +: 6]),
            .offer_reach    (offer_reach[12*i +: 12]),
            .offer_queue    (offer_queue[4*i +: 4]),
            .report_valid   (report_valid[i]),
            .report         (report[48*i +: 48]),
            .event_framing  (ev_rx_framing[i]),
            .event_no_slot  (ev_rx_no_slot[i])
        );

        cell_buffer #(
            .BUFFER_CELLS (BUFFER_CELLS)
        ) u_cell_buffer (
            .clk            (clk),
            .rst_n          (link_reset),
            .test_mode      (test_mode),
            .phase          (phase),
            .phase_valid    (phase_valid),
            .slot_available (slot_available),
            .free_slot      (free_slot),
            .slot_take      (slot_take),
            .discard_valid  (discard_valid),
            .discard_slot   (discard_slot),
            .drop_valid     (drop_valid[i]),
            .drop_slot      (drop_slot),
            .word_valid     (word_valid),
            .word_data      (word_data),
            .word_address   (word_address),
            .grant_valid    (grant_valid[i]),
            .grant_slot     (grant_slot[6*i +: 6]),
            .bus_data       (bus_data[32*i +: 32]),
            .bus_start      (bus_start[i]),
            .bus_valid      (bus_valid[i])
        );

        egress_port u_egress_port (
            .clk          (clk),
            .rst_n        (link_reset),
            .test_mode    (test_mode),
            .beat         (egress_phase),
            .beat_valid   (egress_valid),
            .report_time  (egress_report),
            .cell_data    (link_data[32*i +: 32]),
            .cell_start   (link_start[i]),
            .cell_valid   (link_valid[i]),
            .queue_length (report_length[48*i +: 48]),
            .tx_data      (tx_data[32*i +: 32]),
            .tx_start     (tx_start[i]),
            .tx_valid     (tx_valid[i]),
            .event_cell   (ev_tx_cell[i])
        );
    end
endgenerate

// ----------------------------------------------------------------------------
// Route tables
// ----------------------------------------------------------------------------

// Both copies take every register access. The CSR block waits for both done
// pulses, and read data comes from the low copy.
wire        access_req;
wire        access_write;
wire [8:0]  access_word;
wire [31:0] access_wdata;
wire [3:0]  access_wstrb;
wire        access_done_low;
wire        access_done_high;
wire [31:0] access_rdata;

/* verilator lint_off UNUSEDSIGNAL */
wire [31:0] access_rdata_high;
/* verilator lint_on UNUSEDSIGNAL */

route_table #(
    .FIRST_LINK (0)
) u_route_table_low (
    .clk          (clk),
    .rst_n        (route_low_reset),
    .lookup_valid (lookup_valid[5:0]),
    .lookup_dest  (lookup_dest[59:0]),
    .result_valid (result_valid[5:0]),
    .result_entry (result_entry[95:0]),
    .access_req   (access_req),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_wstrb (access_wstrb),
    .access_done  (access_done_low),
    .access_rdata (access_rdata),
    .test_mode    (test_mode)
);

route_table #(
    .FIRST_LINK (6)
) u_route_table_high (
    .clk          (clk),
    .rst_n        (route_high_reset),
    .lookup_valid (lookup_valid[11:6]),
    .lookup_dest  (lookup_dest[119:60]),
    .result_valid (result_valid[11:6]),
    .result_entry (result_entry[191:96]),
    .access_req   (access_req),
    .access_write (access_write),
    .access_word  (access_word),
    .access_wdata (access_wdata),
    .access_wstrb (access_wstrb),
    .access_done  (access_done_high),
    .access_rdata (access_rdata_high),
    .test_mode    (test_mode)
);

// ----------------------------------------------------------------------------
// Link selection and credit
// ----------------------------------------------------------------------------

link_selector u_link_selector (
    .clk            (clk),
    .rst_n          (selector_reset),
    .offer_valid    (offer_valid),
    .offer_slot     (offer_slot),
    .offer_reach    (offer_reach),
    .offer_queue    (offer_queue),
    .queue_full     (queue_full),
    .select_ok      (select_ok),
    .credit_enable  (cfg_credit_en),
    .charge         (charge),
    .enqueue_valid  (enqueue_valid),
    .enqueue_buffer (enqueue_buffer),
    .enqueue_link   (enqueue_link),
    .enqueue_slot   (enqueue_slot),
    .enqueue_queue  (enqueue_queue),
    .drop_valid     (drop_valid),
    .drop_slot      (drop_slot),
    .overcommit     (ev_rx_overcommit)
);

credit_tracker #(
    .SEND_PHASE     (SEND_PHASE),
    .SNAPSHOT_PHASE (SNAPSHOT_PHASE),
    .REPORT_PHASE   (REPORT_PHASE)
) u_credit_tracker (
    .clk              (clk),
    .rst_n            (credit_reset),
    .phase            (phase),
    .phase_valid      (phase_valid),
    .report_valid     (report_valid),
    .report           (report),
    .grant_valid      (grant_valid),
    .grant_link       (grant_link),
    .grant_queue      (grant_queue),
    .charge           (charge),
    .buffer_size      (cfg_buf_size),
    .queue_cap        (cfg_queue_cap),
    .window           (cfg_window),
    .credit_enable    (cfg_credit_en),
    .select_ok        (select_ok),
    .link_ok          (link_ok),
    .queue_ok         (queue_ok),
    .no_credit        (sts_no_credit),
    .committed_status (sts_committed)
);

// ----------------------------------------------------------------------------
// Queues of four buffers each
// ----------------------------------------------------------------------------

genvar k;
generate
    for (k = 0; k < 3; k = k + 1) begin : g_queue
        wire queue_reset;

        reset_pipe #(.STAGES(2)) u_reset (
            .clk       (clk),
            .rst_n_in  (core_reset),
            .rst_n_out (queue_reset)
        );

        queue_manager #(
            .DEQUEUE_PHASE (DEQUEUE_PHASE),
            .GRANT_PHASE   (GRANT_PHASE)
        ) u_queue_manager (
            .clk            (clk),
            .rst_n          (queue_reset),
            .test_mode      (test_mode),
            .phase          (phase),
            .phase_valid    (phase_valid),
            .enqueue_valid  (enqueue_valid),
            .enqueue_buffer (enqueue_buffer[4*k +: 4]),
            .enqueue_link   (enqueue_link),
            .enqueue_slot   (enqueue_slot),
            .enqueue_queue  (enqueue_queue),
            .match          (match[48*k +: 48]),
            .queue_nonempty (queue_nonempty[48*k +: 48]),
            .queue_full     (queue_full[48*k +: 48]),
            .report_length  (report_length[192*k +: 192]),
            .head_queue     (head_queue[192*k +: 192]),
            .grant_valid    (grant_valid[4*k +: 4]),
            .grant_link     (grant_link[48*k +: 48]),
            .grant_slot     (grant_slot[24*k +: 24]),
            .grant_queue    (grant_queue[16*k +: 16])
        );
    end
endgenerate

// ----------------------------------------------------------------------------
// Matching and crossbar
// ----------------------------------------------------------------------------

matcher #(
    .REQUEST_PHASE (REQUEST_PHASE)
) u_matcher (
    .clk            (clk),
    .rst_n          (matcher_reset),
    .phase          (phase),
    .phase_valid    (phase_valid),
    .queue_nonempty (queue_nonempty),
    .head_queue     (head_queue),
    .link_ok        (link_ok),
    .queue_ok       (queue_ok),
    .match          (match)
);

crossbar #(
    .SELECT_PHASE (SELECT_PHASE)
) u_crossbar (
    .clk         (clk),
    .rst_n       (crossbar_reset),
    .phase       (phase),
    .phase_valid (phase_valid),
    .match       (match),
    .bus_data    (bus_data),
    .bus_start   (bus_start),
    .bus_valid   (bus_valid),
    .link_data   (link_data),
    .link_start  (link_start),
    .link_valid  (link_valid)
);

// ----------------------------------------------------------------------------
// Registers and AXI4-Lite
// ----------------------------------------------------------------------------

wire        csr_request;
wire        csr_write;
wire [9:0]  csr_address;
wire [31:0] csr_wdata;
wire [3:0]  csr_wstrb;
wire        csr_done;
wire        csr_error;
wire [31:0] csr_rdata;
wire        csr_busy;
wire        core_in_reset;

csr_block #(
    .BUFFER_CELLS (BUFFER_CELLS)
) u_csr_block (
    .clk              (clk),
    .rst_n            (csr_reset),
    .rst_n_early      (core_reset),
    .test_mode        (test_mode),
    .cfg_buf_size     (cfg_buf_size),
    .cfg_queue_cap    (cfg_queue_cap),
    .cfg_window       (cfg_window),
    .cfg_credit_en    (cfg_credit_en),
    .sts_no_credit    (sts_no_credit),
    .sts_committed    (sts_committed),
    .ev_rx_cell       (offer_valid),
    .ev_rx_framing    (ev_rx_framing),
    .ev_rx_no_slot    (ev_rx_no_slot),
    .ev_rx_dropped    (drop_valid),
    .ev_rx_overcommit (ev_rx_overcommit),
    .ev_tx_cell       (ev_tx_cell),
    .ev_sync_error    (ev_sync_error),
    .access_req       (access_req),
    .access_write     (access_write),
    .access_word      (access_word),
    .access_wdata     (access_wdata),
    .access_wstrb     (access_wstrb),
    .access_done_low  (access_done_low),
    .access_done_high (access_done_high),
    .access_rdata     (access_rdata),
    .csr_request      (csr_request),
    .csr_write        (csr_write),
    .csr_address      (csr_address),
    .csr_wdata        (csr_wdata),
    .csr_wstrb        (csr_wstrb),
    .csr_done         (csr_done),
    .csr_error        (csr_error),
    .csr_rdata        (csr_rdata),
    .csr_busy         (csr_busy),
    .core_in_reset    (core_in_reset)
);

axi_slave u_axi_slave (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_reset),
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
    .csr_request   (csr_request),
    .csr_write     (csr_write),
    .csr_address   (csr_address),
    .csr_wdata     (csr_wdata),
    .csr_wstrb     (csr_wstrb),
    .csr_done      (csr_done),
    .csr_error     (csr_error),
    .csr_rdata     (csr_rdata),
    .csr_busy      (csr_busy),
    .core_in_reset (core_in_reset)
);

endmodule
