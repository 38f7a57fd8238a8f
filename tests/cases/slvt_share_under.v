// checks/slvt_share.py passes this: one of four logic cells is SLVT (25%), and the SLVT
// decap does not count
module slvt_share_under (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_R u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_L u_buf (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R u_out (.A(n3), .Y(y));
  DECAPx10_ASAP7_75t_SL u_decap ();
endmodule
