// ----------------------------------------------------------------------------
// cell_timer.v  Cell-time phase counter and cell_sync alignment
// ----------------------------------------------------------------------------

module cell_timer #(
    parameter PIN_LEAD = 3
) (
    input            clk,
    input            rst_n,
    input            cell_sync_in,
    output           cell_sync_out,

    output reg [3:0] phase,
    output reg       phase_valid,
    output reg [3:0] egress_phase,
    output reg       egress_valid,
    output reg       egress_report,
    output reg       sync_error
);

// The phase counter leads the tx pins by PIN_LEAD cycles. A pulse at the pins
// in the cycle of pin phase 15 is seen one cycle later, at counter phase
// PIN_LEAD.
localparam [3:0] SYNC_PHASE = PIN_LEAD;

// ----------------------------------------------------------------------------
// Sync pipeline
// ----------------------------------------------------------------------------

// No reset, so that the pulse still passes east while this slice is in reset
reg sync_in;
reg sync_out;

always @(posedge clk) begin
    sync_in  <= cell_sync_in;
    sync_out <= sync_in;
end

assign cell_sync_out = sync_out;

// ----------------------------------------------------------------------------
// Reference phase
// ----------------------------------------------------------------------------

// The reference runs without stalls and is set by every pulse. The phase
// counter finishes its cell time and then waits for the reference.
reg  [3:0] reference;
wire [3:0] reference_next = sync_in ? SYNC_PHASE + 4'd1 : reference + 4'd1;

always @(posedge clk) begin
    if (!rst_n) begin
        reference  <= 4'd0;
        sync_error <= 1'b0;
    end else begin
        reference  <= reference_next;
        sync_error <= sync_in & (reference != SYNC_PHASE);
    end
end

// ----------------------------------------------------------------------------
// Phase counter
// ----------------------------------------------------------------------------

reg [2:0] cell_count;

always @(posedge clk) begin
    if (!rst_n) begin
        phase       <= 4'd0;
        phase_valid <= 1'b1;
        cell_count  <= 3'd0;
    end else if (phase_valid & (phase != 4'd15)) begin
        phase <= phase + 4'd1;
    end else if (reference_next == 4'd0) begin
        phase       <= 4'd0;
        phase_valid <= 1'b1;
        cell_count  <= cell_count + 3'd1;
    end else begin
        phase_valid <= 1'b0;
    end
end

wire report_time = cell_count == 3'd0;

// ----------------------------------------------------------------------------
// Egress copy
// ----------------------------------------------------------------------------

// The egress registers hold beat k two cycles after the counter showed k
reg [3:0] phase_delayed;
reg       valid_delayed;
reg       report_delayed;

always @(posedge clk) begin
    if (!rst_n) begin
        valid_delayed <= 1'b0;
        egress_valid  <= 1'b0;
    end else begin
        valid_delayed <= phase_valid;
        egress_valid  <= valid_delayed;
    end
end

always @(posedge clk) begin
    phase_delayed  <= phase;
    egress_phase   <= phase_delayed;
    report_delayed <= report_time;
    egress_report  <= report_delayed;
end

endmodule
