// ----------------------------------------------------------------------------
// fakeram_256x128.v  Behavioral model of the 256x128 SRAM macro
// ----------------------------------------------------------------------------

// A write replaces the whole word, and a read returns the word after the edge
// that samples it. After a cycle without a read, rd_out is undefined: the model
// drives X there, which a two-state simulator turns into a changing pattern, so
// logic that relies on a held output fails. Unknown controls corrupt the array.

module fakeram_256x128 (
    output reg [127:0] rd_out,
    input      [7:0]   addr_in,
    input              we_in,
    input      [127:0] wd_in,
    input              clk,
    input              ce_in
);

reg [127:0] memory [0:255];
reg [31:0] noise;
integer    word;

initial begin
    noise = 32'hACE1_2468;
end

always @(posedge clk) begin
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
end

always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && $isunknown({we_in, addr_in}))) begin
        for (word = 0; word < 256; word = word + 1) begin
            memory[word] <= {128{1'bx}};
        end
        rd_out <= {128{1'bx}};
    end else if (ce_in && !we_in) begin
        rd_out <= memory[addr_in];
    end else begin
        if (ce_in) begin
            memory[addr_in] <= wd_in;
        end
        rd_out <= {4{noise}} ^ {128{1'bx}};
    end
end

endmodule
