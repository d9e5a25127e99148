// -----------------------------------------------------------------------------
// gating_ungated.v  Netlist with most flops on the free clock
// -----------------------------------------------------------------------------

module gating_ungated (
  input  wire clk,
  input  wire enable,
  input  wire d,
  output wire q
);

  wire gated_clk;
  wire gated_alias;
  wire buffered_clk;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;

  ICGx1_ASAP7_75t_R    \u_input.gate  (.CLK(clk), .ENA(enable), .SE(1'b0), .GCLK(gated_clk));
  assign gated_alias = gated_clk;
  BUFx2_ASAP7_75t_R    \u_input.clock_buffer  (.A(gated_alias), .Y(buffered_clk));
  DFFHQNx1_ASAP7_75t_L \u_input.first_reg  (.CLK(buffered_clk), .D(d), .QN(q0));
  DFFHQNx1_ASAP7_75t_L \u_input.second_reg  (.CLK(gated_clk), .D(q0), .QN(q1));
  DFFHQNx1_ASAP7_75t_L \u_input.state_reg  (.CLK(clk), .D(q1), .QN(q2));
  DFFHQNx1_ASAP7_75t_L \u_output.valid_reg  (.CLK(clk), .D(q2), .QN(q3));
  DFFHQNx1_ASAP7_75t_L \u_downlink.first_stage  (.CLK(clk), .D(q3), .QN(q4));
  assign q = q4;

endmodule
