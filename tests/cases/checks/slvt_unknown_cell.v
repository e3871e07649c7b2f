// Netlist with a cell from no known library
module slvt_unknown_cell (a, y);
  input a;
  output y;
  wire n1;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  buf_x4 u_buf (.A(n1), .X(y));
endmodule
