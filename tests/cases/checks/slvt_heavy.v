// SLVT-heavy netlist, 3 of 5 cells
module slvt_heavy (a, b, y);
  input a;
  input b;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  NAND2x1_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  NOR2x1_ASAP7_75t_R u_nor (.A(n3), .B(a), .Y(n4));
  INVx1_ASAP7_75t_L u_out (.A(n4), .Y(y));
endmodule
