// Sample draw LFSR

module ccs_draw_lfsr (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        seed_load,
  input  logic [63:0] seed,
  input  logic        advance,
  output logic [29:0] draw
);

  // Set the feedback taps of the degree-64 polynomial
  localparam logic [63:0] LFSR_TAPS = 64'hBE1D_BBA2_C679_0FA5;

  localparam int STEPS = 64;

  // Find the state bits whose parity gives each bit after STEPS single steps
  function automatic logic [64*64-1:0] advance_rows(input logic [63:0] taps);
    logic [63:0] rows [64];
    logic [63:0] feedback;
    logic [64*64-1:0] packed_rows;
    for (int i = 0; i < 64; i++) rows[i] = 64'd1 << i;
    for (int step = 0; step < STEPS; step++) begin
      feedback = '0;
      for (int j = 0; j < 64; j++) begin
        if (taps[j]) feedback = feedback ^ rows[j];
      end
      for (int i = 63; i > 0; i--) rows[i] = rows[i-1];
      rows[0] = feedback;
    end
    for (int i = 0; i < 64; i++) packed_rows[64*i +: 64] = rows[i];
    return packed_rows;
  endfunction

  localparam logic [64*64-1:0] ADVANCE_ROWS = advance_rows(LFSR_TAPS);

  logic [63:0] state;
  logic [63:0] state_advanced;

  // Jump STEPS single steps through one XOR layer
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      state_advanced[i] = ^(state & ADVANCE_ROWS[64*i +: 64]);
    end
  end

  // Load the seed, else step once per draw
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= 64'd1;
    end else if (seed_load) begin
      state <= (seed == 64'd0) ? 64'd1 : seed;
    end else if (advance) begin
      state <= state_advanced;
    end
  end

  assign draw = state[29:0];

endmodule
