// Pipe configuration registers and counters

module ccs_pipe_regs (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,

  input  logic           cfg_valid,
  input  logic           cfg_write,
  input  logic [11:2]    cfg_word,
  input  logic [31:0]    cfg_wdata,
  output logic           cfg_rvalid,
  output logic [31:0]    cfg_rdata,

  output logic           seed_load,
  output logic [63:0]    seed,
  output logic [23:0]    sweep_period,
  output logic [7*20-1:0] band_bounds,
  output logic [8*16-1:0] band_rates,

  output logic           threshold_write,
  output logic [6:0]     threshold_write_index,
  output logic [19:0]    threshold_write_data,
  output logic           threshold_read,
  output logic [6:0]     threshold_read_index,
  input  logic [19:0]    threshold_read_data,

  output logic           ring_read_request,
  output logic [8:0]     ring_select,
  input  logic           ring_read_done,
  input  logic [127:0]   ring_read_data,
  input  logic [4:0]     ring_read_info,

  output logic           vote_peek_request,
  output logic [8:0]     vote_select,
  input  logic           vote_peek_done,
  input  logic [31:0]    vote_tag,
  input  logic [27:0]    vote_count,
  input  logic [3:0]     vote_age,

  input  logic           clear_busy,
  input  logic           sweep_running,

  input  logic           count_descriptor,
  input  logic           count_decision,
  input  logic           count_sample,
  input  logic           count_sample_drop,
  input  logic           count_candidate,
  input  logic           count_candidate_drop,
  input  logic           count_hit,
  input  logic           count_miss,
  input  logic           count_replacement,
  input  logic           count_stale_miss
);

  localparam int COUNTERS = 11;

  // Decode the access
  logic [9:0] word;
  logic       write_access;
  logic       read_access;
  logic       threshold_word;

  assign word           = cfg_word;
  assign write_access   = cfg_valid & cfg_write;
  assign read_access    = cfg_valid & ~cfg_write;
  assign threshold_word = (word[9:8] == 2'b00) & (word[7] ^ word[6]);

  logic write_control;
  logic write_seed_low;
  logic write_seed_high;
  logic write_sweep;
  logic write_bound;
  logic write_rate;
  logic write_ring_select;
  logic write_vote_select;

  assign write_control     = write_access & (word == 10'h000);
  assign write_seed_low    = write_access & (word == 10'h002);
  assign write_seed_high   = write_access & (word == 10'h003);
  assign write_sweep       = write_access & (word == 10'h004);
  assign write_bound       = write_access & (word[9:3] == 7'h01) & (word[2:0] != 3'd7);
  assign write_rate        = write_access & (word[9:3] == 7'h02);
  assign write_ring_select = write_access & (word == 10'h020);
  assign write_vote_select = write_access & (word == 10'h028);

  assign threshold_write       = write_access & threshold_word;
  assign threshold_write_index = {word[7], word[5:0]};
  assign threshold_write_data  = cfg_wdata[19:0];
  assign threshold_read        = read_access & threshold_word;
  assign threshold_read_index  = {word[7], word[5:0]};

  // Gate the configuration registers
  logic config_clk;

  ccs_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (write_access | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // Write the configuration registers
  always_ff @(posedge config_clk) begin
    if (!reset_n) begin
      seed         <= '0;
      sweep_period <= '0;
      band_bounds  <= '0;
      band_rates   <= '0;
      ring_select  <= '0;
      vote_select  <= '0;
    end else begin
      if (write_seed_low)    seed[31:0]   <= cfg_wdata;
      if (write_seed_high)   seed[63:32]  <= cfg_wdata;
      if (write_sweep)       sweep_period <= cfg_wdata[23:0];
      for (int band = 0; band < 7; band++) begin
        if (write_bound && word[2:0] == 3'(band)) band_bounds[20*band +: 20] <= cfg_wdata[19:0];
      end
      for (int band = 0; band < 8; band++) begin
        if (write_rate && word[2:0] == 3'(band)) band_rates[16*band +: 16] <= cfg_wdata[15:0];
      end
      if (write_ring_select) ring_select  <= cfg_wdata[8:0];
      if (write_vote_select) vote_select  <= cfg_wdata[8:0];
    end
  end

  // Start the seed load, ring read and table peek
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seed_load         <= 1'b0;
      ring_read_request <= 1'b0;
      vote_peek_request <= 1'b0;
    end else begin
      seed_load         <= write_seed_high;
      ring_read_request <= write_ring_select;
      vote_peek_request <= write_vote_select;
    end
  end

  // Count events
  logic [COUNTERS-1:0] count_event;
  logic [31:0]         live_count [COUNTERS];
  logic [31:0]         copy_count [COUNTERS];

  // Register the count pulses, so every live counter lags by the same cycle
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_event <= '0;
    end else begin
      count_event <= {1'b1,
                      count_stale_miss,
                      count_replacement,
                      count_miss,
                      count_hit,
                      count_candidate_drop,
                      count_candidate,
                      count_sample_drop,
                      count_sample,
                      count_decision,
                      count_descriptor};
    end
  end

  // Clock each live counter only when it counts, so that idle clocks just
  // the descriptor and cycle counters. The gate is the count enable.
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic        counter_clk;
    logic [31:0] count;

    ccs_clock_gate u_counter_gate (
      .clk       (clk),
      .enable    (count_event[i] | !reset_n),
      .scan_en   (scan_en),
      .gated_clk (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!reset_n) count <= '0;
      else count <= count + 32'd1;
    end

    assign live_count[i] = count;
  end

  // Copy every counter in one cycle, with the gate as the load enable
  logic copy_counters;
  logic copy_clk;

  assign copy_counters = write_control & cfg_wdata[0];

  ccs_clock_gate u_copy_gate (
    .clk       (clk),
    .enable    (copy_counters | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    for (int i = 0; i < COUNTERS; i++) begin
      if (!reset_n) copy_count[i] <= '0;
      else copy_count[i] <= live_count[i];
    end
  end

  // Hold the read address for the answer cycle
  logic       answer_pending;
  logic       answer_read;
  logic [9:0] answer_word;
  logic       ring_wait;
  logic       vote_wait;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      answer_pending <= 1'b0;
      answer_read    <= 1'b0;
      ring_wait      <= 1'b0;
      vote_wait      <= 1'b0;
    end else begin
      answer_pending <= cfg_valid & ~write_ring_select & ~write_vote_select;
      answer_read    <= read_access;
      if (write_ring_select) ring_wait <= 1'b1;
      else if (ring_read_done) ring_wait <= 1'b0;
      if (write_vote_select) vote_wait <= 1'b1;
      else if (vote_peek_done) vote_wait <= 1'b0;
    end
  end

  // Select the read word
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (answer_word == 10'h001) begin
      read_word = {30'd0, sweep_running, clear_busy};
    end else if (answer_word == 10'h002) begin
      read_word = seed[31:0];
    end else if (answer_word == 10'h003) begin
      read_word = seed[63:32];
    end else if (answer_word == 10'h004) begin
      read_word = {8'd0, sweep_period};
    end else if (answer_word[9:3] == 7'h01 && answer_word[2:0] != 3'd7) begin
      for (int band = 0; band < 7; band++) begin
        if (answer_word[2:0] == 3'(band)) read_word = {12'd0, band_bounds[20*band +: 20]};
      end
    end else if (answer_word[9:3] == 7'h02) begin
      for (int band = 0; band < 8; band++) begin
        if (answer_word[2:0] == 3'(band)) read_word = {16'd0, band_rates[16*band +: 16]};
      end
    end else if (answer_word == 10'h020) begin
      read_word = {23'd0, ring_select};
    end else if (answer_word == 10'h021) begin
      read_word = {27'd0, ring_read_info};
    end else if (answer_word[9:2] == 8'h09) begin
      read_word = ring_read_data[32*answer_word[1:0] +: 32];
    end else if (answer_word == 10'h028) begin
      read_word = {23'd0, vote_select};
    end else if (answer_word == 10'h029) begin
      read_word = vote_tag;
    end else if (answer_word == 10'h02A) begin
      read_word = {vote_count, vote_age};
    end else if (answer_word[9:8] == 2'b00 && (answer_word[7] ^ answer_word[6])) begin
      read_word = {12'd0, threshold_read_data};
    end else if (answer_word[9:4] == 6'h0C && answer_word[3:0] < 4'(COUNTERS)) begin
      read_word = copy_count[answer_word[3:0]];
    end
  end

  // Answer every access with one pulse
  logic answer_now;

  assign answer_now = answer_pending | (ring_wait & ring_read_done) | (vote_wait & vote_peek_done);

  always_ff @(posedge clk) begin
    if (!reset_n) cfg_rvalid <= 1'b0;
    else cfg_rvalid <= answer_now;
  end

  // Gate the read data, which changes only when an answer is formed
  logic answer_clk;

  ccs_clock_gate u_answer_gate (
    .clk       (clk),
    .enable    (cfg_valid | answer_pending | ring_wait | vote_wait | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (read_access) answer_word <= word;
  end

  always_ff @(posedge answer_clk) begin
    if (!reset_n) cfg_rdata <= '0;
    else if (answer_now) cfg_rdata <= (answer_pending & answer_read) ? read_word : 32'd0;
  end

endmodule
