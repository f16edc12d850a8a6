// One SLVT cell among RVT and LVT cells, for the Vt mix check
module vt_mix_slvt (
  input  clk,
  input  a,
  input  b,
  output q
);

  wire d;
  wire n;

  NAND2x1_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n));
  INVx2_ASAP7_75t_SL u_inv (.A(n), .Y(d));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(d), .QN(q));

endmodule
