// Clock gate wrapper

module ccs_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  logic enable_latched;

  // hold the enable while the clock is high
  always_latch begin
    if (!clk) enable_latched = enable | scan_en;
  end

  assign gated_clk = clk & enable_latched;

endmodule
