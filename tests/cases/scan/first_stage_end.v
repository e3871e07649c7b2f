// Scan case: the axi_clk chain ends on the flop that captures a clk flop
module scan_first_stage (clk, axi_clk, scan_en, scan_in, scan_out);
  input clk;
  input axi_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire low;
  wire chain0_q0;
  wire chain1_q0;
  wire crossing;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  // Chain 0 on clk
  SDFHx1_ASAP7_75t_R chain0_flop0 (.QN(chain0_q0), .D(low), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.QN(scan_out[0]), .D(low), .SE(scan_en), .SI(chain0_q0), .CLK(clk));

  // Chain 1 on axi_clk, its last flop taking chain0_flop0 through a buffer
  BUFx2_ASAP7_75t_R crossing_buffer (.A(chain0_q0), .Y(crossing));
  SDFHx1_ASAP7_75t_R chain1_flop0 (.QN(chain1_q0), .D(low), .SE(scan_en), .SI(scan_in[1]), .CLK(axi_clk));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.QN(scan_out[1]), .D(crossing), .SE(scan_en), .SI(chain1_q0), .CLK(axi_clk));
endmodule
