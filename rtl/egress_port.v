// ----------------------------------------------------------------------------
// egress_port.v  Header rewrite, report insertion and tx registers
// ----------------------------------------------------------------------------

module egress_port (
    input         clk,
    input         rst_n,
    input         test_mode,

    input  [3:0]  beat,
    input         beat_valid,
    input         report_time,

    input  [31:0] cell_data,
    input         cell_start,
    input         cell_valid,

    input  [47:0] queue_length,

    output reg [31:0] tx_data,
    output reg        tx_start,
    output reg        tx_valid,
    output reg        event_cell
);

// ----------------------------------------------------------------------------
// Report snapshot
// ----------------------------------------------------------------------------

// Beat 1 is built in the cycle of pin phase 0 from the queue lengths as they
// stand after that cycle's enqueue, and the lengths of queues 8 to 11 are kept
// from the same cycle for beat 2.
wire       snapshot_clk;
reg [15:0] snapshot;

clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (beat_valid & (beat == 4'd1)),
    .test_mode (test_mode),
    .gated_clk (snapshot_clk)
);

always @(posedge snapshot_clk) begin
    snapshot <= queue_length[47:32];
end

// ----------------------------------------------------------------------------
// Header rewrite
// ----------------------------------------------------------------------------

wire data_cell   = beat_valid & cell_valid;
wire idle_cell   = beat_valid & ~cell_valid & report_time;
wire send        = data_cell | idle_cell;
wire report_beat = beat_valid & report_time;

reg [31:0] beat_data;

always @* begin
    beat_data = cell_data & {32{data_cell}};
    case (beat)
        4'd0: begin
            beat_data[31] = data_cell & cell_data[31];
            beat_data[30] = report_time;
        end
        4'd1: begin
            if (report_beat) begin
                beat_data = queue_length[31:0];
            end
        end
        4'd2: begin
            if (report_beat) begin
                beat_data[15:0] = snapshot;
            end
        end
        default: begin
        end
    endcase
end

// ----------------------------------------------------------------------------
// Tx registers
// ----------------------------------------------------------------------------

always @(posedge clk) begin
    if (!rst_n) begin
        tx_data    <= 32'd0;
        tx_start   <= 1'b0;
        tx_valid   <= 1'b0;
        event_cell <= 1'b0;
    end else begin
        tx_data    <= beat_data & {32{send}};
        tx_start   <= data_cell ? cell_start : idle_cell & (beat == 4'd0);
        tx_valid   <= send;
        event_cell <= data_cell & cell_start;
    end
end

endmodule
