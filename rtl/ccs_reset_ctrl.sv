// Reset staging for both clocks

module ccs_reset_ctrl (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  output logic       core_rst_n,
  output logic [3:0] pipe_rst_n,
  output logic       handshake_zero,
  output logic       link_rst_n,
  output logic       slave_rst_n,
  output logic       accept_enable
);

  localparam int OPEN_DELAY = 160;

  logic [2:0] core_stage_q;
  logic [3:0] pipe_rst_n_q;
  logic       handshake_zero_q;
  logic [7:0] open_count_q;
  logic       access_open_q;
  logic       link_rst_n_q;
  logic       slave_rst_n_q;
  logic       accept_enable_q;

  // stage rst_n so the slave stops accepting before the core enters reset
  always_ff @(posedge clk) begin
    core_stage_q <= {core_stage_q[1:0], rst_n};
  end

  // copy the core reset once per pipe, each copy a register of its own
  for (genvar p = 0; p < 4; p++) begin : g_pipe_reset
    always_ff @(posedge clk) begin
      pipe_rst_n_q[p] <= core_stage_q[1];
    end
  end

  // zero both sides' toggles for two clk cycles before the core leaves reset
  // Two clk cycles contain exactly one axi_clk edge, so the slave zeroes its toggles once.
  always_ff @(posedge clk) begin
    handshake_zero_q <= rst_n & ~core_stage_q[1];
  end

  // hold off new accesses while the pipes clear their vote tables
  always_ff @(posedge clk) begin
    if (!core_stage_q[2]) begin
      open_count_q  <= '0;
      access_open_q <= 1'b0;
    end else if (!access_open_q) begin
      open_count_q  <= open_count_q + 8'd1;
      access_open_q <= open_count_q == 8'(OPEN_DELAY - 1);
    end
  end

  // register axi_rst_n where it enters
  always_ff @(posedge axi_clk) begin
    slave_rst_n_q <= axi_rst_n;
  end

  // pass the slave's reset to the register file's side of the link
  always_ff @(posedge clk) begin
    link_rst_n_q <= slave_rst_n_q;
  end

  // register rst_n into axi_clk to gate the READY outputs
  always_ff @(posedge axi_clk) begin
    accept_enable_q <= rst_n & access_open_q;
  end

  assign core_rst_n     = core_stage_q[2];
  assign pipe_rst_n     = pipe_rst_n_q;
  assign handshake_zero = handshake_zero_q;
  assign link_rst_n     = link_rst_n_q;
  assign slave_rst_n    = slave_rst_n_q;
  assign accept_enable  = accept_enable_q;

endmodule
