// ----------------------------------------------------------------------------
// link_selector.v  Round-robin egress choice and charge
// ----------------------------------------------------------------------------

module link_selector (
    input              clk,
    input              rst_n,

    input  [11:0]      offer_valid,
    input  [12*6-1:0]  offer_slot,
    input  [12*12-1:0] offer_reach,
    input  [12*4-1:0]  offer_queue,

    input  [12*12-1:0] queue_full,
    input  [11:0]      select_ok,
    input  [11:0]      credit_enable,
    output [11:0]      charge,

    output reg         enqueue_valid,
    output reg [11:0]  enqueue_buffer,
    output reg [11:0]  enqueue_link,
    output reg [5:0]   enqueue_slot,
    output reg [3:0]   enqueue_queue,
    output reg [11:0]  drop_valid,
    output reg [5:0]   drop_slot,
    output reg [11:0]  overcommit
);

integer i;

// lowest set bit, from a parallel prefix OR
function [11:0] lowest_bit;
    input [11:0] vector;
    reg   [11:0] below;
    begin
        below       = vector << 1;
        below       = below | (below << 1);
        below       = below | (below << 2);
        below       = below | (below << 4);
        below       = below | (below << 8);
        lowest_bit  = vector & ~below;
    end
endfunction

// positions at or above the pointer
function [11:0] from_pointer;
    input [3:0] pointer;
    integer k;
    begin
        for (k = 0; k < 12; k = k + 1) begin
            from_pointer[k] = k[3:0] >= pointer;
        end
    end
endfunction

// first requester at or above the priority mask, else the first of all
function [11:0] round_robin;
    input [11:0] request;
    input [11:0] priority_mask;
    begin
        if ((request & priority_mask) != 12'd0) begin
            round_robin = lowest_bit(request & priority_mask);
        end else begin
            round_robin = lowest_bit(request);
        end
    end
endfunction

// position one beyond a one-hot choice, wrapping after link 11
function [3:0] next_index;
    input [11:0] onehot;
    integer k;
    begin
        next_index = 4'd0;
        for (k = 0; k < 11; k = k + 1) begin
            if (onehot[k]) begin
                next_index = next_index | (k[3:0] + 4'd1);
            end
        end
    end
endfunction

// ----------------------------------------------------------------------------
// Offer arbitration
// ----------------------------------------------------------------------------

// An ingress port offers at most one cell every 16 cycles, and an offer waits
// at most 11 cycles here, so one pending flag per port is enough.
reg  [11:0] pending;
reg  [3:0]  ingress_pointer;

wire [11:0] candidates   = pending | offer_valid;
wire [11:0] ingress_mask = from_pointer(ingress_pointer);
wire [11:0] chosen       = round_robin(candidates, ingress_mask);

always @(posedge clk) begin
    if (!rst_n) begin
        pending         <= 12'd0;
        ingress_pointer <= 4'd0;
    end else begin
        pending <= candidates & ~chosen;
        if (candidates != 12'd0) begin
            ingress_pointer <= next_index(chosen);
        end
    end
end

// ----------------------------------------------------------------------------
// Cell of the chosen port
// ----------------------------------------------------------------------------

// Each port's search starts one link after its last choice
reg [47:0] link_start;
reg [5:0]  chosen_slot;
reg [11:0] chosen_reach;
reg [3:0]  chosen_queue;
reg [11:0] chosen_full;
reg [3:0]  chosen_start;

always @* begin
    chosen_slot    = 6'd0;
    chosen_reach   = 12'd0;
    chosen_queue   = 4'd0;
    chosen_full    = 12'd0;
    chosen_start   = 4'd0;
    for (i = 0; i < 12; i = i + 1) begin
        chosen_slot    = chosen_slot    | (offer_slot[6*i +: 6]    & {6{chosen[i]}});
        chosen_reach   = chosen_reach   | (offer_reach[12*i +: 12] & {12{chosen[i]}});
        chosen_queue   = chosen_queue   | (offer_queue[4*i +: 4]   & {4{chosen[i]}});
        chosen_full    = chosen_full    | (queue_full[12*i +: 12]  & {12{chosen[i]}});
        chosen_start   = chosen_start   | (link_start[4*i +: 4]    & {4{chosen[i]}});
    end
end

reg        stage_valid;
reg [11:0] stage_ingress;
reg [11:0] stage_open;
reg [11:0] stage_mask;
reg [5:0]  stage_slot;
reg [3:0]  stage_queue;

always @(posedge clk) begin
    if (!rst_n) begin
        stage_valid <= 1'b0;
    end else begin
        stage_valid <= candidates != 12'd0;
    end
end

always @(posedge clk) begin
    stage_ingress <= chosen;
    stage_open    <= chosen_reach & ~chosen_full;
    stage_mask    <= from_pointer(chosen_start);
    stage_slot    <= chosen_slot;
    stage_queue   <= chosen_queue;
end

// ----------------------------------------------------------------------------
// Selection and charge
// ----------------------------------------------------------------------------

// The block's one-cycle loop: registered credit flags, the pick and the
// charge that corrects those flags for the next cycle.
wire [11:0] eligible      = stage_open & select_ok;
wire [11:0] pick_eligible = round_robin(eligible, stage_mask);
wire [11:0] pick_open     = round_robin(stage_open, stage_mask);
wire        any_eligible  = eligible != 12'd0;
wire        any_open      = stage_open != 12'd0;
wire [11:0] selected      = any_eligible ? pick_eligible : pick_open;

assign charge = selected & credit_enable & {12{stage_valid}};

always @(posedge clk) begin
    if (!rst_n) begin
        link_start <= 48'd0;
    end else if (stage_valid & any_open) begin
        for (i = 0; i < 12; i = i + 1) begin
            if (stage_ingress[i]) begin
                link_start[4*i +: 4] <= next_index(selected);
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Results
// ----------------------------------------------------------------------------

always @(posedge clk) begin
    if (!rst_n) begin
        enqueue_valid <= 1'b0;
        drop_valid    <= 12'd0;
        overcommit    <= 12'd0;
    end else begin
        enqueue_valid <= stage_valid & any_open;
        drop_valid    <= stage_ingress & {12{stage_valid & ~any_open}};
        overcommit    <= stage_ingress & {12{stage_valid & any_open & ~any_eligible}};
    end
end

always @(posedge clk) begin
    enqueue_buffer <= stage_ingress;
    enqueue_link   <= selected;
    enqueue_slot   <= stage_slot;
    enqueue_queue  <= stage_queue;
    drop_slot      <= stage_slot;
end

endmodule
