// ----------------------------------------------------------------------------
// credit_tracker.v  Outstanding and committed cells per egress link
// ----------------------------------------------------------------------------

module credit_tracker #(
    parameter SEND_PHASE     = 14,
    parameter SNAPSHOT_PHASE = 4,
    parameter REPORT_PHASE   = 5
) (
    input              clk,
    input              rst_n,
    input  [3:0]       phase,
    input              phase_valid,

    input  [11:0]      report_valid,
    input  [12*48-1:0] report,

    input  [11:0]      grant_valid,
    input  [12*12-1:0] grant_link,
    input  [12*4-1:0]  grant_queue,

    input  [11:0]      charge,

    input  [12*7-1:0]  buffer_size,
    input  [12*4-1:0]  queue_cap,
    input  [12*3-1:0]  window,
    input  [11:0]      credit_enable,

    output [11:0]      select_ok,
    output [11:0]      link_ok,
    output [12*12-1:0] queue_ok,
    output [11:0]      no_credit,
    output [12*7-1:0]  committed_status
);

integer b;

// entries 0 to last of a send history that went toward queue
function [3:0] window_count;
    input [8:0]  valid;
    input [35:0] queues;
    input [3:0]  last;
    input [3:0]  queue;
    integer k;
    begin
        window_count = 4'd0;
        for (k = 0; k < 9; k = k + 1) begin
            if (valid[k] & (k[3:0] <= last) & (queues[4*k +: 4] == queue)) begin
                window_count = window_count + 4'd1;
            end
        end
    end
endfunction

// entries 0 to last of a send history, whatever their queue
function [3:0] window_sends;
    input [8:0]  valid;
    input [3:0]  last;
    integer k;
    begin
        window_sends = 4'd0;
        for (k = 0; k < 9; k = k + 1) begin
            if (valid[k] & (k[3:0] <= last)) begin
                window_sends = window_sends + 4'd1;
            end
        end
    end
endfunction

// Each strobe is decoded from the phase before it and registered in every
// link, which takes the phase decode and its fan-out off the landing paths.
// Stall cycles come only after phase 15, so a phase P above 0 always follows
// phase P-1 directly.
wire send_strobe_next  = phase_valid & (phase == SEND_PHASE[3:0] - 4'd1);
wire shift_strobe_next = phase_valid & (phase == 4'd14);
wire snap_strobe_next  = phase_valid & (phase == SNAPSHOT_PHASE[3:0] - 4'd1);
wire quiet_strobe_next = phase_valid & (phase == REPORT_PHASE[3:0] - 4'd2);
wire after_snap_next   = phase_valid & (phase >= SNAPSHOT_PHASE[3:0] - 4'd1) & (phase != 4'd15);


// ----------------------------------------------------------------------------
// Sends by egress link
// ----------------------------------------------------------------------------

// The queue managers hold each buffer's grant from the cycle after the grant
// phase on, far from here, so the grants are turned into sends by link and
// registered first. A send is counted once, in the send phase, and only on a
// link with credit enabled.
reg [11:0]     grant_hit;
reg [12*4-1:0] grant_to;
reg [11:0]     send_hit;
reg [12*4-1:0] send_queue;

always @* begin
    grant_hit = 12'd0;
    grant_to  = 48'd0;
    for (b = 0; b < 12; b = b + 1) begin
        grant_hit = grant_hit | (grant_link[12*b +: 12] & {12{grant_valid[b]}});
    end
    for (b = 0; b < 144; b = b + 1) begin
        grant_to[4*(b%12) +: 4] = grant_to[4*(b%12) +: 4] | (grant_queue[4*(b/12) +: 4] & {4{grant_link[b]}});
    end
end

always @(posedge clk) begin
    send_hit   <= grant_hit;
    send_queue <= grant_to;
end

genvar e;
genvar q;
generate
    for (e = 0; e < 12; e = e + 1) begin : g_link
        reg        send_strobe;
        reg        shift_strobe;
        reg        snap_strobe;
        reg        quiet_strobe;
        reg        after_snap;

        always @(posedge clk) begin
            if (!rst_n) begin
                send_strobe  <= 1'b0;
                shift_strobe <= 1'b0;
                snap_strobe  <= 1'b0;
                quiet_strobe <= 1'b0;
                after_snap   <= 1'b0;
            end else begin
                send_strobe  <= send_strobe_next;
                shift_strobe <= shift_strobe_next;
                snap_strobe  <= snap_strobe_next;
                quiet_strobe <= quiet_strobe_next;
                after_snap   <= after_snap_next;
            end
        end

        // Local copies of the link's settings, a cycle behind the register
        // block, so that its wires to this unit get a cycle of their own
        reg        enabled;
        reg  [6:0] size;
        reg  [3:0] cap;

        always @(posedge clk) begin
            enabled <= credit_enable[e];
            size    <= buffer_size[7*e +: 7];
            cap     <= queue_cap[4*e +: 4];
        end

        wire       send      = send_strobe & send_hit[e] & enabled;
        wire [3:0] send_to   = send_queue[4*e +: 4];
        wire [3:0] last      = {1'b0, window[3*e +: 3]} + 4'd1;

        // --------------------------------------------------------------------
        // Reports used
        // --------------------------------------------------------------------

        // Reports whose beat 2 reaches the pins in cell times 0 to 7 after a
        // reset are dropped, since cells sent just before it may still be on
        // the link and missing from both the neighbor's snapshot and the
        // cleared send history. A beat 2 of pin phase 0 arrives here in
        // REPORT_PHASE, so the count steps one phase earlier, and it starts
        // at 9 because reports of pin cell time 7 still arrive early in
        // counter cell time 8. A link with credit off takes no report.
        reg  [3:0] quiet_left;

        always @(posedge clk) begin
            if (!rst_n) begin
                quiet_left <= 4'd9;
            end else if (quiet_strobe && quiet_left != 4'd0) begin
                quiet_left <= quiet_left - 4'd1;
            end
        end

        wire report_taken = report_valid[e] & enabled & (quiet_left == 4'd0);

        reg  [59:0] outstanding;
        reg  [47:0] recent;
        reg  [3:0]  recent_all;
        reg  [3:0]  window_sent;
        reg  [7:0]  queued;
        reg  [8:0]  committed;
        reg         credit_wait;
        reg         below_cap;
        reg  [11:0] queue_below_cap;

        // --------------------------------------------------------------------
        // Send history
        // --------------------------------------------------------------------

        // Entry 0 is the current cell time. The shift at the end of phase 15
        // opens a new entry, so stall cycles already belong to the next one.
        reg [8:0]  history_valid;
        reg [35:0] history_queue;

        always @(posedge clk) begin
            if (!rst_n) begin
                history_valid <= 9'd0;
            end else if (shift_strobe) begin
                history_valid <= {history_valid[7:0], 1'b0};
            end else if (send_strobe) begin
                history_valid[0] <= send;
            end
        end

        always @(posedge clk) begin
            if (shift_strobe) begin
                history_queue <= {history_queue[31:0], 4'd0};
            end else if (send_strobe) begin
                history_queue[3:0] <= send_to;
            end
        end

        // --------------------------------------------------------------------
        // Sends in the window, by downstream queue
        // --------------------------------------------------------------------

        // A report counts the grants of the W request steps before the first
        // one that uses it. Entry k holds the grant of k cell times ago. The
        // matcher's snapshot is taken in snap_strobe, so a report from that
        // cycle to the shift is first used in the next cell time and counts
        // entries 0 to W - 1, and one in phases 0 to 3 or a stall counts
        // entries 0 to W.
        //
        // recent counts the entries 0 to window_last, which is W, by queue,
        // and recent_all whatever the queue. A send enters at entry 0, and the
        // shift moves entry window_last out. A new WINDOW is taken one entry a
        // cycle outside those two phases, so each count moves by one at most,
        // and a write of WINDOW is in force within nine cycles.
        reg  [3:0] window_last;
        wire       step        = ~shift_strobe & ~send_strobe;
        wire       widen       = (window_last < last) & step;
        wire       narrow      = (window_last > last) & step;
        wire [3:0] edge_index  = widen ? window_last + 4'd1 : window_last;
        wire       edge_valid  = history_valid[edge_index];
        wire [3:0] edge_queue  = history_queue[4*edge_index +: 4];
        wire       tail_valid  = history_valid[window_last];
        wire [3:0] tail_queue  = history_queue[4*window_last +: 4];

        always @(posedge clk) begin
            if (!rst_n) begin
                window_last <= 4'd6;
            end else if (widen) begin
                window_last <= window_last + 4'd1;
            end else if (narrow) begin
                window_last <= window_last - 4'd1;
            end
        end

        // --------------------------------------------------------------------
        // Stage A: window counts and outstanding counts
        // --------------------------------------------------------------------

        for (q = 0; q < 12; q = q + 1) begin : g_queue
            wire       sent_now   = send & (send_to == q);
            wire       edge_here  = edge_valid & (edge_queue == q);
            wire       tail_here  = tail_valid & (tail_queue == q);
            wire       gained     = sent_now | (widen & edge_here);
            wire       lost       = (shift_strobe | narrow) & edge_here;
            wire [3:0] in_window  = recent[4*q +: 4];
            wire [4:0] occupancy  = {1'b0, report[48*e + 4*q +: 4]};
            wire [4:0] current    = outstanding[5*q +: 5];
            wire [3:0] counted    = in_window - {3'd0, after_snap & tail_here};
            wire [4:0] reset_to   = occupancy + {1'b0, counted};
            wire [4:0] kept_to    = (reset_to < current) ? reset_to : current;
            wire [4:0] count_from = ~report_taken ? current : (credit_wait ? reset_to : kept_to);

            always @(posedge clk) begin
                if (!rst_n) begin
                    recent[4*q +: 4] <= 4'd0;
                end else begin
                    recent[4*q +: 4] <= in_window + {{3{lost}}, gained | lost};
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    outstanding[5*q +: 5] <= 5'd0;
                end else begin
                    outstanding[5*q +: 5] <= count_from + {4'd0, sent_now};
                end
            end

            // Snapshot for the matcher three cycles before its request step,
            // which so takes exactly the reports whose beat 2 reached the
            // pins six or more cycles before it
            always @(posedge clk) begin
                if (!rst_n) begin
                    queue_below_cap[q] <= 1'b0;
                end else if (snap_strobe) begin
                    queue_below_cap[q] <= current < {1'b0, cap};
                end
            end

            always @(posedge clk) begin
                if (rst_n & (window_last == last)) begin
                    assert (in_window == window_count(history_valid, history_queue, window_last, q));
                end
            end
        end

        // Sends in the window whatever their queue, for the link total
        wire       gained_any  = send | (widen & edge_valid);
        wire       lost_any    = (shift_strobe | narrow) & edge_valid;
        wire [3:0] counted_all = recent_all - {3'd0, after_snap & tail_valid};

        always @(posedge clk) begin
            if (!rst_n) begin
                recent_all <= 4'd0;
            end else begin
                recent_all <= recent_all + {{3{lost_any}}, gained_any | lost_any};
            end
        end

        always @(posedge clk) begin
            window_sent <= counted_all + {3'd0, send};
        end

        always @(posedge clk) begin
            if (rst_n & (window_last == last)) begin
                assert (recent_all == window_sends(history_valid, window_last));
            end
        end

        // --------------------------------------------------------------------
        // Stages B and C: committed count from the report
        // --------------------------------------------------------------------

        // committed is queued plus the link total, the cells sent on the link
        // that no report has accounted for, whatever their queue. A send
        // leaves it unchanged. The reported occupancies are added in pairs of
        // three in stage A, and the sum cycle adds them to queued and to the
        // sends of the window and of the report's cycle. The charges of the
        // sum cycle and the next are added at landing, and that of the
        // landing cycle last. The report keeps the smaller total, so the sum
        // is compared with committed less the charge since the sum cycle, in
        // a cycle of its own before landing.
        reg        sum_valid;
        reg        partial_valid;
        reg        land_valid;
        reg [5:0]  partial0;
        reg [5:0]  partial1;
        reg [5:0]  partial2;
        reg [5:0]  partial3;
        reg [8:0]  land_committed;
        reg        land_lower;
        reg [1:0]  charge_seen;

        wire [47:0] reported = report[48*e +: 48];

        always @(posedge clk) begin
            if (!rst_n) begin
                sum_valid     <= 1'b0;
                partial_valid <= 1'b0;
                land_valid    <= 1'b0;
            end else begin
                sum_valid     <= report_taken;
                partial_valid <= sum_valid;
                land_valid    <= partial_valid;
            end
        end

        always @(posedge clk) begin
            partial0    <= {2'd0, reported[3:0]}   + {2'd0, reported[7:4]}   + {2'd0, reported[11:8]};
            partial1    <= {2'd0, reported[15:12]} + {2'd0, reported[19:16]} + {2'd0, reported[23:20]};
            partial2    <= {2'd0, reported[27:24]} + {2'd0, reported[31:28]} + {2'd0, reported[35:32]};
            partial3    <= {2'd0, reported[39:36]} + {2'd0, reported[43:40]} + {2'd0, reported[47:44]};
            land_lower  <= credit_wait | (land_committed < (committed - {8'd0, charge_seen[0]}));
            charge_seen <= {charge_seen[0], charge[e]};
        end

        always @(posedge clk) begin
            if (sum_valid) begin
                land_committed <= {3'd0, partial0} + {3'd0, partial1} + {3'd0, partial2} + {3'd0, partial3}
                                  + {1'd0, queued} + {5'd0, window_sent};
            end
        end

        // --------------------------------------------------------------------
        // Stage D: landing, and the per-cycle counts
        // --------------------------------------------------------------------

        // The first report after the no-credit flag lands without the
        // comparison
        wire [8:0] landed           = land_committed + {8'd0, charge_seen[1]} + {8'd0, charge_seen[0]};
        wire       land_kept        = land_valid & land_lower;
        wire [8:0] base_committed   = land_kept ? landed : committed;
        wire       credit_wait_next = credit_wait & ~land_valid;

        // Every count that the charges of this cycle can make is compared
        // with the size from registers alone, and the late bits only select a
        // result. Offsets run from 0 to +3.
        wire [8:0] size_wide = {2'd0, size};
        wire [3:0] land_fits;
        wire [1:0] hold_fits;

        assign land_fits[0] = land_committed < size_wide;
        assign land_fits[1] = (land_committed + 9'd1) < size_wide;
        assign land_fits[2] = (land_committed + 9'd2) < size_wide;
        assign land_fits[3] = (land_committed + 9'd3) < size_wide;
        assign hold_fits[0] = committed < size_wide;
        assign hold_fits[1] = (committed + 9'd1) < size_wide;

        wire [1:0] land_index = {1'b0, charge_seen[1]} + {1'b0, charge_seen[0]};
        wire       fits_now   = land_kept ? land_fits[land_index] : hold_fits[0];
        wire       fits_after = land_kept ? land_fits[land_index + 2'd1] : hold_fits[1];
        wire       open_now   = ~enabled | (~credit_wait_next & fits_now);
        wire       open_after = ~enabled | (~credit_wait_next & fits_after);

        // The selector's charge arrives late in the cycle, so it only picks
        // between two flags computed beforehand.
        always @(posedge clk) begin
            if (!rst_n) begin
                queued      <= 8'd0;
                committed   <= 9'd0;
                credit_wait <= 1'b1;
                below_cap   <= 1'b0;
            end else begin
                queued      <= queued + {7'd0, charge[e]} - {7'd0, send};
                committed   <= base_committed + {8'd0, charge[e]};
                credit_wait <= credit_wait_next;
                below_cap   <= charge[e] ? open_after : open_now;
            end
        end

        // --------------------------------------------------------------------
        // Outputs
        // --------------------------------------------------------------------

        // committed less queued is the link total
        wire [8:0] outstanding_sum = committed - {1'b0, queued};

        assign select_ok[e]               = below_cap;
        assign link_ok[e]                 = ~enabled | (~credit_wait & (outstanding_sum < {2'd0, size}));
        assign queue_ok[12*e +: 12]       = queue_below_cap | {12{~enabled}};
        assign no_credit[e]               = credit_wait;
        assign committed_status[7*e +: 7] = (committed[8:7] != 2'd0) ? 7'h7F : committed[6:0];
    end
endgenerate

endmodule
