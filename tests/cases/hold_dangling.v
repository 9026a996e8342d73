// ----------------------------------------------------------------------------
// hold_dangling.v  A scan hop with a hold buffer, and one hold buffer that
// drives nothing
// ----------------------------------------------------------------------------
module hold_case (clk, axi_clk, enable, data, result);
  input clk;
  input axi_clk;
  input enable;
  input [1:0] data;
  output [1:0] result;
  wire clknet_0_clk;
  wire gated_clk;
  wire hop;
  wire open_end;

  // Clock tree and one gate
  BUFx4f_ASAP7_75t_R clkbuf_0_clk (.A(clk),
    .Y(clknet_0_clk));
  ICGx1_ASAP7_75t_R \u_part.u_gate.u_cell  (.GCLK(gated_clk),
    .CLK(clknet_0_clk),
    .ENA(enable),
    .SE(1'b0));

  // A free-running flop scans into a gated one through a hold buffer
  SDFHx1_ASAP7_75t_R \u_part.value[1]$_DFF_P_  (.CLK(clknet_0_clk),
    .D(data[1]),
    .SE(1'b0),
    .SI(1'b0),
    .QN(result[1]));
  HB1xp67_ASAP7_75t_R hold1 (.A(result[1]),
    .Y(hop));
  SDFHx1_ASAP7_75t_R \u_part.value[0]$_DFFE_PP_  (.CLK(gated_clk),
    .D(data[0]),
    .SE(1'b0),
    .SI(hop),
    .QN(result[0]));

  // The bad part: a hold buffer whose output net has no load
  HB1xp67_ASAP7_75t_R hold2 (.A(data[0]),
    .Y(open_end));
endmodule
