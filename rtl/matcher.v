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
reg  [143:0] grant_next;
reg  [143:0] accept_next;
reg  [11:0]  buffer_free;
reg  [11:0]  link_free;
reg  [11:0]  grant_column;
reg  [11:0]  accept_column;
reg  [11:0]  accept_row;
reg  [47:0]  grant_pointer;
reg  [47:0]  accept_pointer;
reg  [47:0]  grant_pointer_next;
reg  [47:0]  accept_pointer_next;

always @* begin
    for (b = 0; b < 12; b = b + 1) begin
        buffer_free[b] = first_grant | (match[12*b +: 12] == 12'd0);
    end
    for (e = 0; e < 12; e = e + 1) begin
        link_free[e] = 1'b1;
        for (b = 0; b < 12; b = b + 1) begin
            link_free[e] = link_free[e] & ~match[12*b+e];
        end
        link_free[e] = link_free[e] | first_grant;
    end
    for (e = 0; e < 12; e = e + 1) begin
        for (b = 0; b < 12; b = b + 1) begin
            grant_column[b] = request[12*b+e] & buffer_free[b] & link_free[e];
        end
        grant_column = round_robin(grant_column, grant_pointer[4*e +: 4]);
        for (b = 0; b < 12; b = b + 1) begin
            grant_next[12*b+e] = grant_column[b];
        end
    end
end

always @* begin
    accept_pointer_next = accept_pointer;
    grant_pointer_next  = grant_pointer;
    for (b = 0; b < 12; b = b + 1) begin
        accept_row = round_robin(grant[12*b +: 12], accept_pointer[4*b +: 4]);
        accept_next[12*b +: 12] = accept_row;
        if (accept_row != 12'd0) begin
            accept_pointer_next[4*b +: 4] = next_pointer(accept_row);
        end
    end
    for (e = 0; e < 12; e = e + 1) begin
        for (b = 0; b < 12; b = b + 1) begin
            accept_column[b] = accept_next[12*b+e];
        end
        if (accept_column != 12'd0) begin
            grant_pointer_next[4*e +: 4] = next_pointer(accept_column);
        end
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        grant          <= 144'd0;
        match          <= 144'd0;
        grant_pointer  <= 48'd0;
        accept_pointer <= 48'd0;
    end else begin
        if (first_grant | last_grant) begin
            grant <= grant_next;
        end
        if (first_accept) begin
            match          <= accept_next;
            grant_pointer  <= grant_pointer_next;
            accept_pointer <= accept_pointer_next;
        end else if (last_accept) begin
            match <= match | accept_next;
        end
    end
end

endmodule
