// ----------------------------------------------------------------------------
// route_table.v  Route entries of six links in one SRAM
// ----------------------------------------------------------------------------

module route_table #(
    /* verilator lint_off UNUSEDPARAM */
    parameter FIRST_LINK = 0
    /* verilator lint_on UNUSEDPARAM */
) (
    input              clk,
    input              rst_n,

    input  [5:0]       lookup_valid,
    input  [6*10-1:0]  lookup_dest,
    output [5:0]       result_valid,
    output [6*16-1:0]  result_entry,

    input              access_req,
    input              access_write,
    input  [8:0]       access_word,
    input  [31:0]      access_wdata,
    input  [3:0]       access_wstrb,
    output             access_done,
    output [31:0]      access_rdata,

    input              test_mode
);

localparam PHASE_IDLE   = 2'd0;
localparam PHASE_WAIT   = 2'd1;
localparam PHASE_WRITE  = 2'd2;
localparam PHASE_SERVED = 2'd3;

integer j;
integer b;

// ----------------------------------------------------------------------------
// Lookup requests
// ----------------------------------------------------------------------------

// A new lookup of a link replaces the one still waiting and cancels the one
// in flight, so only the latest lookup of a link is answered.
reg  [5:0]      pending;
reg  [6*10-1:0] pending_dest;
reg  [9:0]      grant_dest;

wire [5:0] grant        = pending & (~pending + 6'd1);
wire       lookup_issue = |pending;

always @* begin
    grant_dest = 10'd0;
    for (j = 0; j < 6; j = j + 1) begin
        grant_dest = grant_dest | (pending_dest[10*j +: 10] & {10{grant[j]}});
    end
end

always @(posedge clk) begin
    for (j = 0; j < 6; j = j + 1) begin
        if (lookup_valid[j]) begin
            pending_dest[10*j +: 10] <= lookup_dest[10*j +: 10];
        end
    end
end

// ----------------------------------------------------------------------------
// Register access
// ----------------------------------------------------------------------------

// Register reads and writes take only cycles that no lookup wants. A write
// reads the word, merges the strobed bytes and writes the whole word back.
reg  [1:0]  phase;
reg  [1:0]  phase_next;
reg  [31:0] merged_half;

wire read_issue  = ~lookup_issue & access_req & (phase == PHASE_IDLE);
wire write_issue = ~lookup_issue & (phase == PHASE_WRITE);

// ----------------------------------------------------------------------------
// SRAM and read pipeline
// ----------------------------------------------------------------------------

reg         sram_ce;
reg         sram_we;
reg  [7:0]  sram_addr;
reg  [63:0] sram_wdata;
wire [63:0] sram_rdata;

reg  [5:0]  link_issued;
reg  [5:0]  link_read;
reg  [5:0]  link_ready;
reg  [1:0]  position_issued;
reg  [1:0]  position_read;
reg  [1:0]  position_ready;
reg         access_issued;
reg         access_read;
reg         access_ready;

reg  [5:0]  result_link;
reg  [15:0] entry;

sram_256x64 u_sram (
    .clk       (clk),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata),
    .test_mode (test_mode)
);

assign access_rdata = access_word[0] ? sram_rdata[63:32] : sram_rdata[31:0];

always @* begin
    for (b = 0; b < 4; b = b + 1) begin
        merged_half[8*b +: 8] = access_wstrb[b] ? access_wdata[8*b +: 8] : access_rdata[8*b +: 8];
    end
end

always @* begin
    phase_next = phase;
    case (phase)
        PHASE_IDLE: begin
            if (read_issue) begin
                phase_next = PHASE_WAIT;
            end
        end

        PHASE_WAIT: begin
            if (access_ready) begin
                phase_next = access_write ? PHASE_WRITE : PHASE_SERVED;
            end
        end

        PHASE_WRITE: begin
            if (write_issue) begin
                phase_next = PHASE_SERVED;
            end
        end

        default: begin
            if (!access_req) begin
                phase_next = PHASE_IDLE;
            end
        end
    endcase
end

always @(posedge clk) begin
    if (!rst_n) begin
        pending       <= 6'd0;
        phase         <= PHASE_IDLE;
        sram_ce       <= 1'b0;
        sram_we       <= 1'b0;
        link_issued   <= 6'd0;
        link_read     <= 6'd0;
        link_ready    <= 6'd0;
        result_link   <= 6'd0;
        access_issued <= 1'b0;
        access_read   <= 1'b0;
        access_ready  <= 1'b0;
    end else begin
        pending       <= lookup_valid | (pending & ~grant);
        phase         <= phase_next;
        sram_ce       <= lookup_issue | read_issue | write_issue;
        sram_we       <= write_issue;
        link_issued   <= grant & ~lookup_valid;
        link_read     <= link_issued & ~lookup_valid;
        link_ready    <= link_read & ~lookup_valid;
        result_link   <= link_ready & ~lookup_valid;
        access_issued <= read_issue;
        access_read   <= access_issued;
        access_ready  <= access_read;
    end
end

always @(posedge clk) begin
    sram_addr       <= lookup_issue ? grant_dest[9:2] : access_word[8:1];
    position_issued <= grant_dest[1:0];
    position_read   <= position_issued;
    position_ready  <= position_read;
    if (access_ready & access_write) begin
        sram_wdata <= access_word[0] ? {merged_half, sram_rdata[31:0]} : {sram_rdata[63:32], merged_half};
    end
    if (|link_ready) begin
        entry <= sram_rdata[16*position_ready +: 16];
    end
end

// Read data is valid in the done cycle of a read, and a write is done in the
// cycle that presents it to the SRAM.
assign access_done  = (access_ready & ~access_write) | sram_we;

assign result_valid = result_link;
assign result_entry = {6{entry}};

endmodule
