// ----------------------------------------------------------------------------
// gating_gated_clock.v  Clock tree, one gate and two flops
// ----------------------------------------------------------------------------
module gating_case (clk, axi_clk, enable, data, result);
  input clk;
  input axi_clk;
  input enable;
  input [1:0] data;
  output [1:0] result;
  wire clknet_0_clk;
  wire gated_clk;

  // Clock tree and one gate
  BUFx4f_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
  ICGx1_ASAP7_75t_R \u_part.u_gate.u_cell  (.GCLK(gated_clk),
    .CLK(clknet_0_clk),
    .ENA(enable),
    .SE(1'b0));

  // Gated and free-running flops
  DFFHQNx1_ASAP7_75t_R \u_part.value[0]$_DFFE_PP_  (.CLK(gated_clk),
    .D(data[0]),
    .QN(result[0]));
  DFFHQNx1_ASAP7_75t_R \u_part.value[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(data[1]),
    .QN(result[1]));
endmodule
