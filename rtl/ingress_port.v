// ----------------------------------------------------------------------------
// ingress_port.v  Rx framing, word assembly and report capture
// ----------------------------------------------------------------------------

module ingress_port (
    input          clk,
    input          rst_n,
    input          test_mode,

    input  [31:0]  rx_data,
    input          rx_start,
    input          rx_valid,

    input          slot_available,
    input  [5:0]   free_slot,
    output         slot_take,
    output reg     discard_valid,
    output reg [5:0] discard_slot,

    output         word_valid,
    output [127:0] word_data,
    output [7:0]   word_address,

    output reg       lookup_valid,
    output reg [9:0] lookup_dest,
    input            result_valid,
    input  [15:0]    result_entry,

    output reg        offer_valid,
    output reg [5:0]  offer_slot,
    output reg [11:0] offer_reach,
    output reg [3:0]  offer_queue,

    output reg     report_valid,
    output [47:0]  report,

    output reg     event_framing,
    output reg     event_no_slot
);

// ----------------------------------------------------------------------------
// Input registers
// ----------------------------------------------------------------------------

reg [31:0] data;
reg        start;
reg        valid;

always @(posedge clk) begin
    data <= rx_data;
end

always @(posedge clk) begin
    if (!rst_n) begin
        start <= 1'b0;
        valid <= 1'b0;
    end else begin
        start <= rx_start;
        valid <= rx_valid;
    end
end

// ----------------------------------------------------------------------------
// Framing
// ----------------------------------------------------------------------------

// beat holds the index of the next beat of the cell in progress
reg       in_cell;
reg [3:0] beat;
reg       has_slot;
reg [5:0] slot;
reg       report_flag;

wire       start_beat    = valid & start;
wire       next_beat     = valid & ~start & in_cell;
wire       framing_error = in_cell & (~valid | start);
wire       last_beat     = next_beat & (beat == 4'd15);
wire       new_data      = start_beat & data[31];
wire [1:0] beat_in_word  = start_beat ? 2'd0 : beat[1:0];

assign slot_take = new_data & slot_available;

always @(posedge clk) begin
    if (!rst_n) begin
        in_cell     <= 1'b0;
        beat        <= 4'd0;
        has_slot    <= 1'b0;
        report_flag <= 1'b0;
    end else if (start_beat) begin
        in_cell     <= 1'b1;
        beat        <= 4'd1;
        has_slot    <= slot_take;
        report_flag <= data[30];
    end else if (next_beat) begin
        in_cell <= ~last_beat;
        beat    <= beat + 4'd1;
    end else if (framing_error) begin
        in_cell <= 1'b0;
    end
end

always @(posedge clk) begin
    if (slot_take) begin
        slot <= free_slot;
    end
end

// ----------------------------------------------------------------------------
// Route lookup
// ----------------------------------------------------------------------------

// The route table answers only the latest lookup of a link, within 12 cycles,
// so the entry is in place before beat 15 of the same cell.
reg [15:0] route_entry;
reg        route_ready;

always @(posedge clk) begin
    if (!rst_n) begin
        lookup_valid <= 1'b0;
        route_ready  <= 1'b0;
    end else begin
        lookup_valid <= slot_take;
        route_ready  <= (route_ready | result_valid) & ~slot_take;
    end
end

always @(posedge clk) begin
    if (slot_take) begin
        lookup_dest <= data[9:0];
    end
    if (result_valid) begin
        route_entry <= result_entry;
    end
end

// ----------------------------------------------------------------------------
// Word assembly
// ----------------------------------------------------------------------------

// Beats 0 to 2 of each word wait in gated banks, and beat 3 completes the
// word straight from the input register.
wire [2:0] bank_clk;
reg [31:0] bank0;
reg [31:0] bank1;
reg [31:0] bank2;

genvar w;
generate
    for (w = 0; w < 3; w = w + 1) begin : g_bank
        clock_gate u_gate (
            .clk       (clk),
            .enable    ((start_beat | next_beat) & (beat_in_word == w)),
            .test_mode (test_mode),
            .gated_clk (bank_clk[w])
        );
    end
endgenerate

always @(posedge bank_clk[0]) begin
    bank0 <= data;
end

always @(posedge bank_clk[1]) begin
    bank1 <= data;
end

always @(posedge bank_clk[2]) begin
    bank2 <= data;
end

assign word_valid   = next_beat & (beat[1:0] == 2'd3) & has_slot;
assign word_data    = {data, bank2, bank1, bank0};
assign word_address = {slot, beat[3:2]};

// ----------------------------------------------------------------------------
// Credit report
// ----------------------------------------------------------------------------

// Taken at beat 2 of any cell with REPORT_VALID, whatever follows
wire       report_clk;
wire       report_low  = next_beat & report_flag & (beat == 4'd1);
wire       report_high = next_beat & report_flag & (beat == 4'd2);
reg [47:0] report_bank;

clock_gate u_report_gate (
    .clk       (clk),
    .enable    (report_low | report_high),
    .test_mode (test_mode),
    .gated_clk (report_clk)
);

always @(posedge report_clk) begin
    if (beat[0]) begin
        report_bank[31:0] <= data;
    end else begin
        report_bank[47:32] <= data[15:0];
    end
end

assign report = report_bank;

// ----------------------------------------------------------------------------
// Offer, discards and events
// ----------------------------------------------------------------------------

always @(posedge clk) begin
    if (!rst_n) begin
        offer_valid   <= 1'b0;
        report_valid  <= 1'b0;
        discard_valid <= 1'b0;
        event_framing <= 1'b0;
        event_no_slot <= 1'b0;
    end else begin
        offer_valid   <= last_beat & has_slot;
        report_valid  <= report_high;
        discard_valid <= framing_error & has_slot;
        event_framing <= framing_error;
        event_no_slot <= new_data & ~slot_available;
    end
end

always @(posedge clk) begin
    if (last_beat) begin
        offer_slot  <= slot;
        offer_reach <= route_entry[11:0];
        offer_queue <= route_entry[15:12];
    end
    if (framing_error) begin
        discard_slot <= slot;
    end
end

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------

always @(posedge clk) begin
    if (rst_n) begin
        assert (!(last_beat & has_slot & ~route_ready));
    end
end

endmodule
