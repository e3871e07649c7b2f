// Port skew case, top
module ccs_top (clk, din, dout);
  input clk;
  input din;
  output dout;

  wire ck;
  wire a;
  wire b;

  BUFx4_ASAP7_75t_R cb (.A(clk), .Y(ck));
  DFFHQNx1_ASAP7_75t_R t_in (.CLK(ck), .D(din), .QN(a));
  ccs_pipe u_pipe0 (.clk(ck), .d(a), .q(b));
  DFFHQNx1_ASAP7_75t_R t_out (.CLK(ck), .D(b), .QN(dout));
endmodule
