// ----------------------------------------------------------------------------
// cell_buffer.v  Buffer SRAM, free list and serializer of one link
// ----------------------------------------------------------------------------

module cell_buffer #(
    parameter BUFFER_CELLS = 64
) (
    input          clk,
    input          rst_n,
    input          test_mode,
    input  [3:0]   phase,
    input          phase_valid,

    output reg       slot_available,
    output reg [5:0] free_slot,
    input            slot_take,
    input            discard_valid,
    input  [5:0]     discard_slot,
    input            drop_valid,
    input  [5:0]     drop_slot,

    input          word_valid,
    input  [127:0] word_data,
    input  [7:0]   word_address,

    input          grant_valid,
    input  [5:0]   grant_slot,

    output reg [31:0] bus_data,
    output reg        bus_start,
    output reg        bus_valid
);

function [BUFFER_CELLS-1:0] slot_bit;
    input [5:0] index;
    begin
        slot_bit = {{(BUFFER_CELLS-1){1'b0}}, 1'b1} << index;
    end
endfunction

// lowest index among eight
function [2:0] first_of_eight;
    input [7:0] group;
    integer k;
    begin
        first_of_eight = 3'd0;
        for (k = 7; k >= 0; k = k - 1) begin
            if (group[k]) begin
                first_of_eight = k[2:0];
            end
        end
    end
endfunction

// lowest free slot in two levels of eight, to keep the encoder shallow
function [5:0] first_free;
    input [BUFFER_CELLS-1:0] map;
    reg   [63:0] padded;
    reg   [7:0]  group_any;
    reg   [23:0] group_first;
    reg   [2:0]  group;
    integer g;
    begin
        padded = {{(64-BUFFER_CELLS){1'b0}}, map};
        for (g = 0; g < 8; g = g + 1) begin
            group_any[g]     = padded[8*g +: 8] != 8'd0;
            group_first[3*g +: 3] = first_of_eight(padded[8*g +: 8]);
        end
        group      = first_of_eight(group_any);
        first_free = {group, group_first[3*group +: 3]};
    end
endfunction

// ----------------------------------------------------------------------------
// Read slots
// ----------------------------------------------------------------------------

// The granted cell's words are read in phases 14, 2, 6 and 10, so that each
// word reaches the read register as the serializer needs it and a stall after
// phase 15 only holds word 0 there longer. The address register loads one
// cycle earlier, in phases 13, 1, 5 and 9.
wire [1:0] read_word = phase[3:2] + 2'd1;
wire       read_load = phase_valid & (phase[1:0] == 2'd1) & grant_valid;
wire       read_last = phase_valid & (phase == 4'd10) & grant_valid;

// ----------------------------------------------------------------------------
// Buffer SRAM
// ----------------------------------------------------------------------------

// A word that completes while the address register takes a read is written
// one cycle later. Words complete at least four cycles apart.
reg          sram_ce;
reg          sram_we;
reg  [7:0]   sram_addr;
reg  [127:0] sram_wdata;
wire [127:0] sram_rdata;
reg          write_waiting;
reg  [7:0]   waiting_address;
wire         wdata_clk;

sram_256x128 u_sram (
    .clk       (clk),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata),
    .test_mode (test_mode)
);

clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (word_valid),
    .test_mode (test_mode),
    .gated_clk (wdata_clk)
);

always @(posedge wdata_clk) begin
    sram_wdata <= word_data;
end

always @(posedge clk) begin
    if (!rst_n) begin
        sram_ce       <= 1'b0;
        sram_we       <= 1'b0;
        write_waiting <= 1'b0;
    end else begin
        sram_ce       <= read_load | word_valid | write_waiting;
        sram_we       <= ~read_load;
        write_waiting <= read_load & word_valid;
    end
end

always @(posedge clk) begin
    if (word_valid) begin
        waiting_address <= word_address;
    end
end

always @(posedge clk) begin
    if (read_load) begin
        sram_addr <= {grant_slot, read_word};
    end else if (word_valid) begin
        sram_addr <= word_address;
    end else begin
        sram_addr <= waiting_address;
    end
end

// ----------------------------------------------------------------------------
// Free list
// ----------------------------------------------------------------------------

// The next free slot is found a cycle ahead. A slot freed in one cycle can be
// taken from the second cycle after it. Both outcomes of a take are searched
// from registered state, so the late take only selects between them.
reg  [BUFFER_CELLS-1:0] free_map;
wire [BUFFER_CELLS-1:0] take_bit    = slot_take ? slot_bit(free_slot) : {BUFFER_CELLS{1'b0}};
wire [BUFFER_CELLS-1:0] discard_bit = discard_valid ? slot_bit(discard_slot) : {BUFFER_CELLS{1'b0}};
wire [BUFFER_CELLS-1:0] drop_bit    = drop_valid ? slot_bit(drop_slot) : {BUFFER_CELLS{1'b0}};
wire [BUFFER_CELLS-1:0] read_bit    = read_last ? slot_bit(grant_slot) : {BUFFER_CELLS{1'b0}};
wire [BUFFER_CELLS-1:0] remaining   = free_map & ~take_bit;
wire [BUFFER_CELLS-1:0] after_take  = free_map & ~slot_bit(free_slot);
wire [5:0]              first_kept  = first_free(free_map);
wire [5:0]              first_after = first_free(after_take);
wire                    any_kept    = free_map != {BUFFER_CELLS{1'b0}};
wire                    any_after   = after_take != {BUFFER_CELLS{1'b0}};

always @(posedge clk) begin
    if (!rst_n) begin
        free_map       <= {BUFFER_CELLS{1'b1}};
        slot_available <= 1'b1;
        free_slot      <= 6'd0;
    end else begin
        free_map       <= remaining | discard_bit | drop_bit | read_bit;
        slot_available <= slot_take ? any_after : any_kept;
        free_slot      <= slot_take ? first_after : first_kept;
    end
end

// ----------------------------------------------------------------------------
// Serializer
// ----------------------------------------------------------------------------

// The cell granted in one cell time is sent in the next, beat k leaving here
// in phase k and reaching the tx pins three cycles later.
reg sending;

always @(posedge clk) begin
    if (!rst_n) begin
        sending   <= 1'b0;
        bus_valid <= 1'b0;
        bus_start <= 1'b0;
    end else begin
        if (phase_valid & (phase == 4'd15)) begin
            sending <= grant_valid;
        end
        bus_valid <= phase_valid & sending;
        bus_start <= phase_valid & sending & (phase == 4'd0);
    end
end

always @(posedge clk) begin
    bus_data <= sram_rdata[32*phase[1:0] +: 32];
end

// ----------------------------------------------------------------------------
// Checks
// ----------------------------------------------------------------------------

always @(posedge clk) begin
    if (rst_n) begin
        assert (!(slot_take & ~slot_available));
        assert (!(word_valid & write_waiting));
        assert ((free_map & (discard_bit | drop_bit | read_bit)) == {BUFFER_CELLS{1'b0}});
        assert ((discard_bit & drop_bit) == {BUFFER_CELLS{1'b0}});
        assert ((discard_bit & read_bit) == {BUFFER_CELLS{1'b0}});
        assert ((drop_bit & read_bit) == {BUFFER_CELLS{1'b0}});
    end
end

endmodule
