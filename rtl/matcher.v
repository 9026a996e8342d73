// ----------------------------------------------------------------------------
// matcher.v  Two-iteration round-robin match of buffers to links
// ----------------------------------------------------------------------------

module matcher #(
    parameter REQUEST_PHASE = 7
) (
    input                clk,
    input                rst_n,
    input  [3:0]         phase,
    input                phase_valid,

    input  [12*12-1:0]   queue_nonempty,
    input  [12*12*4-1:0] head_queue,
    input  [11:0]        link_ok,
    input  [12*12-1:0]   queue_ok,

    output reg [12*12-1:0] match
);

// Vectors of 144 bits are indexed buffer * 12 + link, but queue_ok is
// indexed link * 12 + downstream queue.
integer b;
integer e;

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

function [11:0] round_robin;
    input [11:0] request;
    input [3:0]  pointer;
    reg   [11:0] priority_mask;
    begin
        priority_mask = from_pointer(pointer);
        if ((request & priority_mask) != 12'd0) begin
            round_robin = lowest_bit(request & priority_mask);
        end else begin
            round_robin = lowest_bit(request);
        end
    end
endfunction

// pointer one beyond the granted or accepted position
function [3:0] next_pointer;
    input [11:0] onehot;
    integer k;
    begin
        next_pointer = 4'd0;
        for (k = 0; k < 11; k = k + 1) begin
            if (onehot[k]) begin
                next_pointer = next_pointer | (k[3:0] + 4'd1);
            end
        end
    end
endfunction

// ----------------------------------------------------------------------------
// Steps of the cell time
// ----------------------------------------------------------------------------

wire request_step = phase_valid & (phase == REQUEST_PHASE[3:0]);
wire first_grant  = phase_valid & (phase == REQUEST_PHASE[3:0] + 4'd1);
wire first_accept = phase_valid & (phase == REQUEST_PHASE[3:0] + 4'd2);
wire last_grant   = phase_valid & (phase == REQUEST_PHASE[3:0] + 4'd3);
wire last_accept  = phase_valid & (phase == REQUEST_PHASE[3:0] + 4'd4);

// ----------------------------------------------------------------------------
// Requests
// ----------------------------------------------------------------------------

// Downstream queues 12 to 15 do not exist, so a head cell routed to one is
// held by the link's total alone.
reg [143:0] request;
reg [143:0] request_next;
reg [15:0]  link_queue_ok;

always @* begin
    for (e = 0; e < 12; e = e + 1) begin
        link_queue_ok = {4'hF, queue_ok[12*e +: 12]};
        for (b = 0; b < 12; b = b + 1) begin
            request_next[12*b+e] = queue_nonempty[12*b+e] & link_ok[e] & link_queue_ok[head_queue[4*(12*b+e) +: 4]];
        end
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        request <= 144'd0;
    end else if (request_step) begin
        request <= request_next;
    end
end

// ----------------------------------------------------------------------------
// Grant and accept
// ----------------------------------------------------------------------------

// The second iteration offers only buffers and links that the first left
// unmatched. Pointers move only on grants accepted in the first iteration.
reg  [143:0] grant;
wire [143:0] grant_next;
wire [143:0] accept_next;
wire [11:0]  buffer_free;
wire [11:0]  link_free;

genvar row;
genvar column;

generate
    for (row = 0; row < 12; row = row + 1) begin : g_buffer
        reg  [3:0]  accept_pointer;
        wire [11:0] accept_row = round_robin(grant[12*row +: 12], accept_pointer);

        assign buffer_free[row]           = first_grant | (match[12*row +: 12] == 12'd0);
        assign accept_next[12*row +: 12]  = accept_row;

        always @(posedge clk) begin
            if (!rst_n) begin
                accept_pointer <= 4'd0;
            end else if (first_accept && accept_row != 12'd0) begin
                accept_pointer <= next_pointer(accept_row);
            end
        end
    end

    for (column = 0; column < 12; column = column + 1) begin : g_link
        reg  [3:0]  grant_pointer;
        wire [11:0] matched;
        wire [11:0] offered;
        wire [11:0] accepted;
        wire [11:0] granted;

        for (row = 0; row < 12; row = row + 1) begin : g_bit
            assign matched[row]                = match[12*row+column];
            assign offered[row]                = request[12*row+column] & buffer_free[row];
            assign accepted[row]               = accept_next[12*row+column];
            assign grant_next[12*row+column]   = granted[row];
        end

        assign link_free[column] = first_grant | (matched == 12'd0);
        assign granted           = round_robin(offered & {12{link_free[column]}}, grant_pointer);

        always @(posedge clk) begin
            if (!rst_n) begin
                grant_pointer <= 4'd0;
            end else if (first_accept && accepted != 12'd0) begin
                grant_pointer <= next_pointer(accepted);
            end
        end
    end
endgenerate

always @(posedge clk) begin
    if (!rst_n) begin
        grant <= 144'd0;
        match <= 144'd0;
    end else begin
        if (first_grant | last_grant) begin
            grant <= grant_next;
        end
        if (first_accept) begin
            match <= accept_next;
        end else if (last_accept) begin
            match <= match | accept_next;
        end
    end
end

endmodule
