// Bad input for checks/slvt_share.py: two of three logic cells are SLVT (67%), and the tap
// and fill cells must not count
module slvt_share_over (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
endmodule
