// Scan case: chain 1 runs from a clk flop into an axi_clk flop
module scan_mixed (clk, axi_clk, scan_en, scan_in, scan_out);
  input clk;
  input axi_clk;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire low;
  wire chain0_q0;
  wire chain1_q0;

  TIELOx1_ASAP7_75t_R tie (.L(low));

  // Chain 0 on clk
  SDFHx1_ASAP7_75t_R chain0_flop0 (.QN(chain0_q0), .D(low), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R chain0_flop1 (.QN(scan_out[0]), .D(low), .SE(scan_en), .SI(chain0_q0), .CLK(clk));

  // Chain 1 from clk to axi_clk
  SDFHx1_ASAP7_75t_R chain1_flop0 (.QN(chain1_q0), .D(low), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  SDFHx1_ASAP7_75t_R chain1_flop1 (.QN(scan_out[1]), .D(low), .SE(scan_en), .SI(chain1_q0), .CLK(axi_clk));
endmodule
