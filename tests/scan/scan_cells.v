// Scan flop wrappers for simulation

// Delay QN by 10 ps because the netlist's clock tree has no delay in simulation. Without it a
// flop whose clock arrives a few delta cycles late would take its neighbour's new value.
`timescale 1ns/10ps

module scan_sim_SDFHx1 (output QN, input D, SE, SI, CLK);
  wire model_qn;
  SDFHx1_ASAP7_75t_R u_model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = model_qn;
endmodule

module scan_sim_SDFHx2 (output QN, input D, SE, SI, CLK);
  wire model_qn;
  SDFHx2_ASAP7_75t_R u_model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = model_qn;
endmodule

module scan_sim_SDFHx3 (output QN, input D, SE, SI, CLK);
  wire model_qn;
  SDFHx3_ASAP7_75t_R u_model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = model_qn;
endmodule

module scan_sim_SDFHx4 (output QN, input D, SE, SI, CLK);
  wire model_qn;
  SDFHx4_ASAP7_75t_R u_model (.QN(model_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = model_qn;
endmodule
