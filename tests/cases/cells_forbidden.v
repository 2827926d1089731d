// ----------------------------------------------------------------------------
// cells_forbidden.v : netlist with cells outside the approved list
// ----------------------------------------------------------------------------

module cells_forbidden (
  input  wire clk,
  input  wire a,
  input  wire b,
  input  wire c,
  input  wire d,
  output wire q
);

  wire n1;
  wire n2;
  wire n3;

  // Below x1 drive
  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));

  // AOI with a group of three inputs
  AOI31xp67_ASAP7_75t_L u_aoi (.A1(n1), .A2(c), .A3(d), .B(a), .Y(n2));

  // SLVT flop
  DFFHQNx1_ASAP7_75t_SL u_flop (.CLK(clk), .D(n2), .QN(n3));

  INVx2_ASAP7_75t_R u_inv (.A(n3), .Y(q));
  TAPCELL_ASAP7_75t_R u_tap ();

endmodule
