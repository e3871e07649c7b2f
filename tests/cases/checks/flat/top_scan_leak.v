// Flat timing case, top: a scan input that reaches a register's D pin, which function mode must not hold at a
// constant. Written for checks/flat_timing.tcl's scan-input trace; the rest is top.v.
module ccs_top (clk, din, dout, scan_in);
  input clk;
  input din;
  output dout;
  input [0:0] scan_in;

  wire ck;
  wire a;
  wire b;
  wire c;
  wire l;

  BUFx4_ASAP7_75t_R cb (.A(clk), .Y(ck));
  DFFHQNx1_ASAP7_75t_R t_in (.CLK(ck), .D(din), .QN(a));
  ccs_pipe u_pipe0 (.clk(ck), .d(a), .q(b));
  ccs_pipe u_pipe1 (.clk(ck), .d(b), .q(c));
  DFFHQNx1_ASAP7_75t_R t_out (.CLK(ck), .D(c), .QN(dout));
  DFFHQNx1_ASAP7_75t_R t_leak (.CLK(ck), .D(scan_in[0]), .QN(l));
endmodule
