// ----------------------------------------------------------------------------
// crossbar.v  Buffer buses selected at each egress link
// ----------------------------------------------------------------------------

module crossbar #(
    parameter SELECT_PHASE = 0
) (
    input              clk,
    input              rst_n,
    input  [3:0]       phase,
    input              phase_valid,

    input  [12*12-1:0] match,

    input  [12*32-1:0] bus_data,
    input  [11:0]      bus_start,
    input  [11:0]      bus_valid,

    output reg [12*32-1:0] link_data,
    output reg [11:0]      link_start,
    output reg [11:0]      link_valid
);

integer b;
integer e;

// ----------------------------------------------------------------------------
// Selects
// ----------------------------------------------------------------------------

// The match of cell time T holds until the matcher's next accept. The select
// of link e (indexed e * 12 + buffer) changes in the phase when beat 0 of the
// cell sent in T + 1 is on the buses.
reg [143:0] select;

always @(posedge clk) begin
    if (!rst_n) begin
        select <= 144'd0;
    end else if (phase_valid & (phase == SELECT_PHASE[3:0])) begin
        for (e = 0; e < 12; e = e + 1) begin
            for (b = 0; b < 12; b = b + 1) begin
                select[12*e+b] <= match[12*b+e];
            end
        end
    end
end

// ----------------------------------------------------------------------------
// Link registers
// ----------------------------------------------------------------------------

reg [12*32-1:0] data_next;
reg [11:0]      start_next;
reg [11:0]      valid_next;

always @* begin
    data_next  = {12*32{1'b0}};
    start_next = 12'd0;
    valid_next = 12'd0;
    for (e = 0; e < 12; e = e + 1) begin
        for (b = 0; b < 12; b = b + 1) begin
            data_next[32*e +: 32] = data_next[32*e +: 32] | (bus_data[32*b +: 32] & {32{select[12*e+b]}});
            start_next[e]         = start_next[e] | (bus_start[b] & select[12*e+b]);
            valid_next[e]         = valid_next[e] | (bus_valid[b] & select[12*e+b]);
        end
    end
end

always @(posedge clk) begin
    if (!rst_n) begin
        link_start <= 12'd0;
        link_valid <= 12'd0;
    end else begin
        link_start <= start_next;
        link_valid <= valid_next;
    end
end

always @(posedge clk) begin
    link_data <= data_next;
end

endmodule
