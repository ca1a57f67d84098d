// ----------------------------------------------------------------------------
// vt_share_slvt_heavy.v : netlist with 30% SLVT cells for vt_share.py
// ----------------------------------------------------------------------------

module sgpm (a, y);
  input a;
  output y;
  wire n1, n2, n3, n4, n5, n6, n7, n8, n9;

  INVx1_ASAP7_75t_SL   u_inv1 (.A(a),  .Y(n1));
  INVx1_ASAP7_75t_SL   u_inv2 (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL   u_buf3 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_R    u_inv4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R    u_inv5 (.A(n4), .Y(n5));
  BUFx2_ASAP7_75t_R    u_buf6 (.A(n5), .Y(n6));
  NAND2xp5_ASAP7_75t_R u_nand7 (.A(n6), .B(a), .Y(n7));
  INVx1_ASAP7_75t_R    u_inv8 (.A(n7), .Y(n8));
  INVx1_ASAP7_75t_L    u_inv9 (.A(n8), .Y(n9));
  BUFx2_ASAP7_75t_L    u_buf10 (.A(n9), .Y(y));
  TAPCELL_ASAP7_75t_L  u_tap11 ();
  TAPCELL_ASAP7_75t_L  u_tap12 ();
endmodule
