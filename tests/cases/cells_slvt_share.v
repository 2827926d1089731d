// ----------------------------------------------------------------------------
// cells_slvt_share.v : approved cells, SLVT share over the limit
// ----------------------------------------------------------------------------

module cells_slvt_share (
  input  wire clk,
  input  wire a,
  input  wire b,
  output wire q
);

  wire n1;
  wire n2;
  wire n3;

  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL   u_inv1 (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n2), .QN(n3));
  INVx2_ASAP7_75t_L    u_inv2 (.A(n3), .Y(q));
  DECAPx2_ASAP7_75t_R  u_decap ();
  FILLER_ASAP7_75t_R   u_fill ();

endmodule
