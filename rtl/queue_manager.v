// ----------------------------------------------------------------------------
// queue_manager.v  Linked queues of four buffers and their descriptors
// ----------------------------------------------------------------------------

module queue_manager #(
    parameter DEQUEUE_PHASE = 0,
    parameter GRANT_PHASE   = 12
) (
    input             clk,
    input             rst_n,
    input             test_mode,
    input  [3:0]      phase,
    input             phase_valid,

    input             enqueue_valid,
    input  [3:0]      enqueue_buffer,
    input  [11:0]     enqueue_link,
    input  [5:0]      enqueue_slot,
    input  [3:0]      enqueue_queue,

    input  [4*12-1:0] match,

    output [4*12-1:0]   queue_nonempty,
    output [4*12-1:0]   queue_full,
    output [4*12*4-1:0] report_length,
    output [4*12*4-1:0] head_queue,

    output reg [3:0]      grant_valid,
    output reg [4*12-1:0] grant_link,
    output reg [4*6-1:0]  grant_slot,
    output reg [4*4-1:0]  grant_queue
);

// Queue j of this block is local buffer j / 12, tx link j % 12. Descriptor
// address is local buffer * 64 + slot, and its word holds the next cell's
// downstream queue and slot.
localparam FIFO_DEPTH = 4;

integer j;
integer k;

wire grant_strobe = phase_valid & (phase == GRANT_PHASE[3:0]);

// ----------------------------------------------------------------------------
// Grant capture
// ----------------------------------------------------------------------------

reg  [3:0]      read_needed;
wire [47:0]     length_two;
wire [48*6-1:0] head_slot;

// A cell with a successor at grant time is dequeued by a descriptor read. A
// cell granted alone leaves its queue empty, and the next cell to join sets
// the head itself.
always @(posedge clk) begin
    if (!rst_n) begin
        grant_valid <= 4'd0;
        read_needed <= 4'd0;
    end else if (grant_strobe) begin
        for (k = 0; k < 4; k = k + 1) begin
            grant_valid[k] <= match[12*k +: 12] != 12'd0;
            read_needed[k] <= (match[12*k +: 12] & length_two[12*k +: 12]) != 12'd0;
        end
    end
end

always @(posedge clk) begin
    if (grant_strobe) begin
        grant_link <= match;
        for (k = 0; k < 4; k = k + 1) begin
            grant_slot[6*k +: 6]  <= 6'd0;
            grant_queue[4*k +: 4] <= 4'd0;
            for (j = 0; j < 12; j = j + 1) begin
                if (match[12*k+j]) begin
                    grant_slot[6*k +: 6]  <= head_slot[6*(12*k+j) +: 6];
                    grant_queue[4*k +: 4] <= head_queue[4*(12*k+j) +: 4];
                end
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Descriptor SRAM
// ----------------------------------------------------------------------------

// Local buffer k is read in the cycle after DEQUEUE_PHASE + k, and its head is
// updated two cycles later from the read data.
wire [3:0] read_offset = phase - DEQUEUE_PHASE[3:0];
wire       read_load   = phase_valid & (read_offset < 4'd4) & read_needed[read_offset[1:0]];
wire [3:0] update_offset = phase - DEQUEUE_PHASE[3:0] - 4'd3;
wire       update_phase  = phase_valid & (update_offset < 4'd4);

reg         sram_ce;
reg         sram_we;
reg  [7:0]  sram_addr;
reg  [9:0]  sram_wdata;
/* verilator lint_off UNUSEDSIGNAL */
wire [31:0] sram_rdata;
/* verilator lint_on UNUSEDSIGNAL */

sram_256x32 u_sram (
    .clk       (clk),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     ({22'd0, sram_wdata}),
    .rdata     (sram_rdata),
    .test_mode (test_mode)
);

// ----------------------------------------------------------------------------
// Descriptor writes
// ----------------------------------------------------------------------------

// Linking a cell behind the tail writes desc[tail]. Writes wait in a small
// queue during the four read cycles. At most four build up there, because a
// port is selected at most once in 5 cycles and twice in 21, so the queue is
// empty again before the next read cycles.
wire       link_request;
wire [7:0] link_address;
wire [9:0] link_data = {enqueue_queue, enqueue_slot};

reg  [FIFO_DEPTH-1:0]    fifo_valid;
reg  [8*FIFO_DEPTH-1:0]  fifo_address;
reg  [10*FIFO_DEPTH-1:0] fifo_data;
reg  [1:0]               fifo_read;
reg  [1:0]               fifo_write;

wire fifo_empty = fifo_valid == {FIFO_DEPTH{1'b0}};
wire fifo_pop   = ~read_load & ~fifo_empty;
wire direct     = ~read_load & fifo_empty & link_request;
wire fifo_push  = link_request & ~direct;

always @(posedge clk) begin
    if (!rst_n) begin
        fifo_valid <= {FIFO_DEPTH{1'b0}};
        fifo_read  <= 2'd0;
        fifo_write <= 2'd0;
    end else begin
        for (k = 0; k < 4; k = k + 1) begin
            if (fifo_pop && fifo_read == k[1:0]) begin
                fifo_valid[k] <= 1'b0;
            end
            if (fifo_push && fifo_write == k[1:0]) begin
                fifo_valid[k] <= 1'b1;
            end
        end
        if (fifo_pop) begin
            fifo_read <= fifo_read + 2'd1;
        end
        if (fifo_push) begin
            fifo_write <= fifo_write + 2'd1;
        end
    end
end

always @(posedge clk) begin
    for (j = 0; j < 4; j = j + 1) begin
        if (fifo_push && fifo_write == j[1:0]) begin
            fifo_address[8*j +: 8] <= link_address;
            fifo_data[10*j +: 10]  <= link_data;
        end
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        sram_ce <= 1'b0;
        sram_we <= 1'b0;
    end else begin
        sram_ce <= read_load | fifo_pop | direct;
        sram_we <= ~read_load;
    end
end

always @(posedge clk) begin
    if (read_load) begin
        sram_addr <= {read_offset[1:0], grant_slot[6*read_offset[1:0] +: 6]};
    end else if (fifo_pop) begin
        sram_addr  <= fifo_address[8*fifo_read +: 8];
        sram_wdata <= fifo_data[10*fifo_read +: 10];
    end else begin
        sram_addr  <= link_address;
        sram_wdata <= link_data;
    end
end

// ----------------------------------------------------------------------------
// Dequeue update
// ----------------------------------------------------------------------------

// A dequeue read cannot find its descriptor still waiting in the write queue.
// The successor of a granted cell joined by phase 11, since a cell that joins
// in the grant cycle of a one-cell queue becomes the head without a write.
// The queue drains in order and holds at most four writes, so that write is
// done in phases 12 to 15, before the reads in phases 1 to 4. A check below
// watches this.
wire [9:0] next_cell    = sram_rdata[9:0];
wire [3:0] update_ready = read_needed & ({3'd0, update_phase} << update_offset[1:0]);

// ----------------------------------------------------------------------------
// Queue state
// ----------------------------------------------------------------------------

// The length drops at the grant. A cell that joins in the grant cycle of a
// single-cell queue finds it empty and becomes the head. Reports take the
// lengths with the enqueue of the same cycle, so that a cell selected in the
// cycle before pin phase 0 counts in a report of that cell time.
wire [47:0]     join_hit;
wire [48*6-1:0] tail_of_hit;

genvar q;
generate
    for (q = 0; q < 48; q = q + 1) begin : g_queue
        localparam BUFFER = q / 12;
        localparam LINK   = q % 12;

        reg [3:0] length;
        reg [5:0] head;
        reg [5:0] tail;
        reg [3:0] head_downstream;

        wire       enqueue     = enqueue_valid & enqueue_buffer[BUFFER] & enqueue_link[LINK];
        wire       granted     = grant_strobe & match[q];
        wire       dequeue     = update_ready[BUFFER] & grant_link[q];
        wire       empty       = (length == 4'd0) | ((length == 4'd1) & granted);
        wire [3:0] length_next = length + {3'd0, enqueue} - {3'd0, granted};

        always @(posedge clk) begin
            if (!rst_n) begin
                length <= 4'd0;
            end else begin
                length <= length_next;
            end
        end

        always @(posedge clk) begin
            if (enqueue & empty) begin
                head            <= enqueue_slot;
                head_downstream <= enqueue_queue;
            end else if (dequeue) begin
                head            <= next_cell[5:0];
                head_downstream <= next_cell[9:6];
            end
            if (enqueue) begin
                tail <= enqueue_slot;
            end
        end

        assign join_hit[q]             = enqueue & ~empty;
        assign tail_of_hit[6*q +: 6]   = tail & {6{enqueue}};
        assign length_two[q]           = length[3:1] != 3'd0;
        assign head_slot[6*q +: 6]     = head;
        assign queue_nonempty[q]       = length != 4'd0;
        assign queue_full[q]           = length == 4'd15;
        assign report_length[4*q +: 4] = length_next;
        assign head_queue[4*q +: 4]    = head_downstream;

        always @(posedge clk) begin
            if (rst_n) begin
                assert (!(granted & (length == 4'd0)));
                assert (!(dequeue & enqueue & empty));
                assert (!(enqueue & ~granted & (length == 4'd15)));
            end
        end
    end
endgenerate

reg [5:0] link_tail;
reg [1:0] link_buffer;

always @* begin
    link_tail   = 6'd0;
    link_buffer = 2'd0;
    for (k = 0; k < 48; k = k + 1) begin
        link_tail = link_tail | tail_of_hit[6*k +: 6];
    end
    for (k = 0; k < 4; k = k + 1) begin
        if (enqueue_buffer[k]) begin
            link_buffer = k[1:0];
        end
    end
end

assign link_request = join_hit != 48'd0;
assign link_address = {link_buffer, link_tail};

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------

always @(posedge clk) begin
    if (rst_n) begin
        assert (!(fifo_push & ~fifo_pop & (fifo_valid == {FIFO_DEPTH{1'b1}})));
        for (k = 0; k < 4; k = k + 1) begin
            assert (!(link_request & grant_valid[k] & (link_address == {k[1:0], grant_slot[6*k +: 6]})));
        end
        for (k = 0; k < FIFO_DEPTH; k = k + 1) begin
            assert (!(sram_ce & ~sram_we & fifo_valid[k] & (fifo_address[8*k +: 8] == sram_addr)));
        end
    end
end

endmodule
