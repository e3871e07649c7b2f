// Power case: a tap cell with a signal connection
module ccs_pipe (clk, desc_valid, cand_valid);
  input clk;
  input desc_valid;
  output cand_valid;

  wire valid_n;

  INVx1_ASAP7_75t_R valid_inverter (.A(desc_valid), .Y(valid_n));
  SDFHx1_ASAP7_75t_L valid_reg (.CLK(clk), .D(valid_n), .SE(1'b0), .SI(1'b0), .QN(cand_valid));
  TAPCELL_ASAP7_75t_L TAP_0 ();
  TAPCELL_ASAP7_75t_L TAP_1 (.A(valid_n));
  FILLERxp5_ASAP7_75t_R FILLER_0 ();
endmodule
