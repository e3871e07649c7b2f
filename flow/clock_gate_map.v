// Clock gate wrapper mapping

module ccs_clock_gate (
  input  clk,
  input  enable,
  input  scan_en,
  output gated_clk
);

  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
