// ----------------------------------------------------------------------------
// reset_pipe.v  Register stages of the reset tree
// ----------------------------------------------------------------------------

module reset_pipe #(
    parameter STAGES = 1
) (
    input  clk,
    input  rst_n_in,
    output rst_n_out
);

reg [STAGES-1:0] stage;
integer i;

always @(posedge clk) begin
    stage[0] <= rst_n_in;
    for (i = 1; i < STAGES; i = i + 1) begin
        stage[i] <= stage[i-1];
    end
end

assign rst_n_out = stage[STAGES-1];

endmodule
