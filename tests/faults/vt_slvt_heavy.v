// -----------------------------------------------------------------------------
// vt_slvt_heavy.v  Netlist with half of its cells SLVT
// -----------------------------------------------------------------------------

module vt_slvt_heavy (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire y
);

  wire n1;
  wire n2;
  wire n3;
  wire q;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL    u_inv  (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R     u_buf  (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_L  u_flop (.CLK(clk), .D(n3), .QN(q));
  TAPCELL_ASAP7_75t_R   u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
  DECAPx2_ASAP7_75t_R   u_decap ();
  assign y = q;

endmodule
