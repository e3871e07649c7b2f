// Flat timing case, pipe
module ccs_pipe (clk, d, q);
  input clk;
  input d;
  output q;

  wire n1;
  wire n2;

  DFFHQNx1_ASAP7_75t_R r_in (.CLK(clk), .D(d), .QN(n1));
  INVx1_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R r_out (.CLK(clk), .D(n2), .QN(q));
endmodule
