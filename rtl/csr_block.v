// ----------------------------------------------------------------------------
// csr_block.v  Link registers, counters and the core side of AXI
// ----------------------------------------------------------------------------

module csr_block #(
    parameter BUFFER_CELLS = 64
) (
    input              clk,
    input              rst_n,
    input              rst_n_early,
    input              test_mode,

    output [12*7-1:0]  cfg_buf_size,
    output [12*4-1:0]  cfg_queue_cap,
    output [12*3-1:0]  cfg_window,
    output [11:0]      cfg_credit_en,
    input  [11:0]      sts_no_credit,
    input  [12*7-1:0]  sts_committed,

    input  [11:0]      ev_rx_cell,
    input  [11:0]      ev_rx_framing,
    input  [11:0]      ev_rx_no_slot,
    input  [11:0]      ev_rx_dropped,
    input  [11:0]      ev_rx_overcommit,
    input  [11:0]      ev_tx_cell,
    input              ev_sync_error,

    output             access_req,
    output             access_write,
    output [8:0]       access_word,
    output [31:0]      access_wdata,
    output [3:0]       access_wstrb,
    input              access_done_low,
    input              access_done_high,
    input  [31:0]      access_rdata,

    input              csr_request,
    input              csr_write,
    input  [9:0]       csr_address,
    input  [31:0]      csr_wdata,
    input  [3:0]       csr_wstrb,
    output             csr_done,
    output             csr_error,
    output [31:0]      csr_rdata,
    output             csr_busy,
    output             core_in_reset
);

localparam STATE_HOLD   = 2'd0;
localparam STATE_IDLE   = 2'd1;
localparam STATE_GATHER = 2'd2;
localparam STATE_ROUTE  = 2'd3;

localparam [7:0] LINK_COUNT     = 8'd12;
localparam [7:0] BUFFER_FIELD   = BUFFER_CELLS;
localparam [6:0] BUF_SIZE_RESET = BUFFER_CELLS;

integer e;
integer g;

// ----------------------------------------------------------------------------
// Address decode
// ----------------------------------------------------------------------------

// The request fields are stable from the request edge until the answer. They
// are registered here first, because they come from axi_clk registers with one
// core cycle to cross, and decoded from that copy a cycle later. An access
// starts once the request has been seen for two cycles, when the decode is
// ready.
reg  [9:0] address_held;
reg        write_held;

always @(posedge clk) begin
    address_held <= csr_address;
    write_held   <= csr_write;
end

wire [5:0] block       = address_held[9:4];
wire [3:0] index       = address_held[3:0];
wire       index_valid = index < 4'd12;

wire       is_route = ~address_held[9];
wire       is_cfg   = (block == 6'h20) & index_valid;
wire       is_sts   = (block == 6'h21) & index_valid;
wire       is_info  = address_held == 10'h3C0;
wire       is_sync  = address_held == 10'h3C1;
reg  [5:0] is_count;

always @* begin
    for (g = 0; g < 6; g = g + 1) begin
        is_count[g] = (block == 6'h24 + g[5:0]) & index_valid;
    end
end

wire is_mapped   = is_route | is_cfg | is_sts | (|is_count) | is_info | is_sync;
wire is_writable = is_route | is_cfg;

reg        decode_route;
reg        decode_cfg;
reg        decode_sts;
reg        decode_info;
reg        decode_sync;
reg [5:0]  decode_count;
reg        decode_error;
reg [11:0] decode_link;

always @(posedge clk) begin
    decode_route <= is_route;
    decode_cfg   <= is_cfg;
    decode_sts   <= is_sts;
    decode_info  <= is_info;
    decode_sync  <= is_sync;
    decode_count <= is_count;
    decode_error <= ~is_mapped | (write_held & ~is_writable);
    for (e = 0; e < 12; e = e + 1) begin
        decode_link[e] <= index == e[3:0];
    end
end

// ----------------------------------------------------------------------------
// Access sequence
// ----------------------------------------------------------------------------

// request_seen has no reset, so that after a reset of this domain a request
// from before it is seen as still raised and is never started.
reg        request_seen;
reg        request_decoded;
reg [1:0]  state;
reg        done;
reg        reset_pending;
reg        reset_hold;
reg        low_done_seen;
reg        high_done_seen;
reg [31:0] read_data;
reg [31:0] gather_value;

wire start         = (state == STATE_IDLE) & request_seen & request_decoded;
wire finish_now    = start & (decode_error | (csr_write & ~decode_route));
wire cfg_write     = start & decode_cfg & csr_write;
wire low_done_all  = low_done_seen | access_done_low;
wire high_done_all = high_done_seen | access_done_high;
wire route_done    = (state == STATE_ROUTE) & low_done_all & high_done_all;
wire answer        = finish_now | (state == STATE_GATHER) | route_done;

// The core counts as in reset from the early tap of the reset tree until a
// cycle after this block leaves reset, so the slave stops taking addresses
// before any register behind it is reset.
always @(posedge clk) begin
    request_seen    <= csr_request;
    request_decoded <= request_seen;
    reset_pending <= ~rst_n_early | (reset_pending & rst_n);
    reset_hold    <= ~rst_n;
end

always @(posedge clk) begin
    if (!rst_n) begin
        state <= STATE_HOLD;
    end else begin
        case (state)
            STATE_HOLD: begin
                if (!request_seen) begin
                    state <= STATE_IDLE;
                end
            end

            STATE_IDLE: begin
                if (finish_now) begin
                    state <= STATE_HOLD;
                end else if (start & decode_route) begin
                    state <= STATE_ROUTE;
                end else if (start) begin
                    state <= STATE_GATHER;
                end
            end

            STATE_GATHER: begin
                state <= STATE_HOLD;
            end

            default: begin
                if (route_done) begin
                    state <= STATE_HOLD;
                end
            end
        endcase
    end
end

// The answer survives a reset of this domain until the request drops, so an
// access finished before the reset still returns its own response.
always @(posedge clk) begin
    done           <= (rst_n & answer) | (done & request_seen);
    low_done_seen  <= (state == STATE_ROUTE) & low_done_all;
    high_done_seen <= (state == STATE_ROUTE) & high_done_all;
    if (state == STATE_GATHER) begin
        read_data <= gather_value;
    end
    if ((state == STATE_ROUTE) & access_done_low) begin
        read_data <= access_rdata;
    end
end

assign access_req    = state == STATE_ROUTE;
assign access_write  = csr_write;
assign access_word   = csr_address[8:0];
assign access_wdata  = csr_wdata;
assign access_wstrb  = csr_wstrb;

assign csr_done      = done;
assign csr_error     = decode_error;
assign csr_rdata     = read_data;
assign csr_busy      = (state != STATE_IDLE) | done | request_seen;
assign core_in_reset = ~rst_n_early | reset_pending | ~rst_n | reset_hold;

// ----------------------------------------------------------------------------
// Link configuration
// ----------------------------------------------------------------------------

reg [12*7-1:0] buf_size;
reg [12*4-1:0] queue_cap;
reg [12*3-1:0] window;
reg [11:0]     credit_en;

always @(posedge clk) begin
    for (e = 0; e < 12; e = e + 1) begin
        if (!rst_n) begin
            buf_size[7*e +: 7]  <= BUF_SIZE_RESET;
            queue_cap[4*e +: 4] <= 4'd15;
            window[3*e +: 3]    <= 3'd5;
            credit_en[e]        <= 1'b1;
        end else if (cfg_write & decode_link[e]) begin
            if (csr_wstrb[0]) begin
                buf_size[7*e +: 7] <= csr_wdata[6:0];
            end
            if (csr_wstrb[1]) begin
                queue_cap[4*e +: 4] <= csr_wdata[11:8];
            end
            if (csr_wstrb[2]) begin
                window[3*e +: 3] <= csr_wdata[18:16];
            end
            if (csr_wstrb[3]) begin
                credit_en[e] <= csr_wdata[24];
            end
        end
    end
end

assign cfg_buf_size  = buf_size;
assign cfg_queue_cap = queue_cap;
assign cfg_window    = window;
assign cfg_credit_en = credit_en;

// ----------------------------------------------------------------------------
// Event counters
// ----------------------------------------------------------------------------

// Counter n is group n / 12 (RX_CELLS first, TX_CELLS last) of link n % 12
reg [71:0]      event_seen;
reg             sync_event_seen;
reg [72*32-1:0] count;
reg [31:0]      sync_errors;

wire [71:0] events = {ev_tx_cell, ev_rx_overcommit, ev_rx_dropped, ev_rx_no_slot, ev_rx_framing, ev_rx_cell};

// The event register is reset with the counters. Otherwise, after a reset of
// a single cycle, an event that a unit still showed in its reset cycle would
// be counted in the first cycle after it.
always @(posedge clk) begin
    if (!rst_n) begin
        event_seen      <= 72'd0;
        sync_event_seen <= 1'b0;
    end else begin
        event_seen      <= events;
        sync_event_seen <= ev_sync_error;
    end
end

// Each counter holds behind a clock gate of its own, which its event and the
// reset open. Synthesis folds the enable of a counter into its increment and
// would leave every counter clocked in every cycle.
wire [71:0] count_clk;
wire        sync_errors_clk;

genvar c;
generate
    for (c = 0; c < 72; c = c + 1) begin : g_count
        clock_gate u_gate (
            .clk       (clk),
            .enable    (event_seen[c] | ~rst_n),
            .test_mode (test_mode),
            .gated_clk (count_clk[c])
        );

        always @(posedge count_clk[c]) begin
            if (!rst_n) begin
                count[32*c +: 32] <= 32'd0;
            end else begin
                count[32*c +: 32] <= count[32*c +: 32] + 32'd1;
            end
        end
    end
endgenerate

clock_gate u_sync_errors_gate (
    .clk       (clk),
    .enable    (sync_event_seen | ~rst_n),
    .test_mode (test_mode),
    .gated_clk (sync_errors_clk)
);

always @(posedge sync_errors_clk) begin
    if (!rst_n) begin
        sync_errors <= 32'd0;
    end else begin
        sync_errors <= sync_errors + 32'd1;
    end
end

// ----------------------------------------------------------------------------
// Read path
// ----------------------------------------------------------------------------

// First step picks the link within each group, second picks the group
reg [6*32-1:0] link_count;
reg [14:0]     link_cfg;
reg [7:0]      link_sts;
reg [6*32-1:0] link_count_next;
reg [14:0]     link_cfg_next;
reg [7:0]      link_sts_next;
reg [31:0]     count_value;
reg [14:0]     cfg_value;
reg [7:0]      sts_value;

always @* begin
    link_count_next = {6*32{1'b0}};
    link_cfg_next   = 15'd0;
    link_sts_next   = 8'd0;
    for (g = 0; g < 6; g = g + 1) begin
        for (e = 0; e < 12; e = e + 1) begin
            count_value                 = count[32*(12*g+e) +: 32] & {32{decode_link[e]}};
            link_count_next[32*g +: 32] = link_count_next[32*g +: 32] | count_value;
        end
    end
    for (e = 0; e < 12; e = e + 1) begin
        cfg_value     = {credit_en[e], window[3*e +: 3], queue_cap[4*e +: 4], buf_size[7*e +: 7]};
        sts_value     = {sts_committed[7*e +: 7], sts_no_credit[e]};
        link_cfg_next = link_cfg_next | (cfg_value & {15{decode_link[e]}});
        link_sts_next = link_sts_next | (sts_value & {8{decode_link[e]}});
    end
end

always @(posedge clk) begin
    link_count <= link_count_next;
    link_cfg   <= link_cfg_next;
    link_sts   <= link_sts_next;
end

wire [31:0] cfg_word  = {7'd0, link_cfg[14], 5'd0, link_cfg[13:11], 4'd0, link_cfg[10:7], 1'b0, link_cfg[6:0]};
wire [31:0] sts_word  = {17'd0, link_sts[7:1], 7'd0, link_sts[0]};
wire [31:0] info_word = {16'd0, LINK_COUNT, BUFFER_FIELD};

always @* begin
    gather_value = cfg_word & {32{decode_cfg}};
    gather_value = gather_value | (sts_word & {32{decode_sts}});
    gather_value = gather_value | (info_word & {32{decode_info}});
    gather_value = gather_value | (sync_errors & {32{decode_sync}});
    for (g = 0; g < 6; g = g + 1) begin
        gather_value = gather_value | (link_count[32*g +: 32] & {32{decode_count[g]}});
    end
end

endmodule
