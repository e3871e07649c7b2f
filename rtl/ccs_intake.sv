// Descriptor intake and sample decision

module ccs_intake (
  input  logic           clk,
  input  logic           reset_n,
  input  logic           scan_en,
  input  logic           intake_open,

  input  logic           desc_valid,
  input  logic [103:0]   desc_key,
  input  logic [13:0]    desc_length,
  input  logic [19:0]   desc_depth,
  input  logic [6:0]     desc_queue,
  input  logic [9:0]     timestamp,

  input  logic           threshold_write,
  input  logic [6:0]     threshold_write_index,
  input  logic [19:0]    threshold_write_data,
  input  logic           threshold_read,
  input  logic [6:0]     threshold_read_index,
  output logic [19:0]    threshold_read_data,

  input  logic [7*20-1:0] band_bounds,
  input  logic [8*16-1:0] band_rates,

  input  logic           seed_load,
  input  logic [63:0]    seed,

  output logic           decision_valid,
  output logic           decision_sample,
  output logic [134:0]   decision_entry,
  output logic           descriptor_taken
);

  // Register the descriptor at the pins. Key, length, depth and queue
  // alternate between two slots, so that a descriptor stays in I0 for two
  // cycles and I2 loads a congested one straight from its slot.
  logic                 valid0;
  logic                 slot_pointer;
  logic [1:0][103:0]    key0;
  logic [1:0][13:0]     length0;
  logic [1:0][19:0]     band_depth0;
  logic [1:0][6:0]      queue0;
  logic [19:0]          depth0;
  logic [7:0]           queue_low;
  logic [15:0]          queue_high;

  always_ff @(posedge clk) begin
    if (!reset_n) valid0 <= 1'b0;
    else valid0 <= desc_valid & intake_open;
  end

  // Point at the slot for the next descriptor
  always_ff @(posedge clk) begin
    if (!reset_n) slot_pointer <= 1'b0;
    else if (desc_valid) slot_pointer <= ~slot_pointer;
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot
    logic         slot_clk;
    logic [103:0] key;
    logic [13:0]  length;
    logic [19:0]  depth;
    logic [6:0]   queue;

    ccs_clock_gate u_slot_gate (
      .clk       (clk),
      .enable    (desc_valid && slot_pointer == 1'(s)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      key    <= desc_key;
      length <= desc_length;
      depth  <= desc_depth;
      queue  <= desc_queue;
    end

    assign key0[s]        = key;
    assign length0[s]     = length;
    assign band_depth0[s] = depth;
    assign queue0[s]      = queue;
  end

  // Keep one depth for the threshold compare
  always_ff @(posedge clk) begin
    if (desc_valid) depth0 <= desc_depth;
  end

  // Decode the queue in two groups at the pins, which keeps the decoder
  // off the threshold compare in I1
  always_ff @(posedge clk) begin
    if (desc_valid) begin
      for (int i = 0; i < 8; i++) queue_low[i] <= desc_queue[2:0] == 3'(i);
      for (int i = 0; i < 16; i++) queue_high[i] <= desc_queue[6:3] == 4'(i);
    end
  end

  assign descriptor_taken = valid0;

  // Gate the threshold array, written only by configuration
  logic threshold_clk;

  ccs_clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (threshold_write | !reset_n),
    .scan_en   (scan_en),
    .gated_clk (threshold_clk)
  );

  // Hold the queue thresholds
  logic [19:0] threshold [128];
  logic [19:0] threshold_next;

  // Each entry has its own gate in place of a load enable, which saves a
  // multiplexer on every one of the 2,560 flops. Reset opens every gate.
  assign threshold_next = reset_n ? threshold_write_data : 20'hFFFFF;

  for (genvar q = 0; q < 128; q++) begin : g_threshold
    logic        entry_clk;
    logic [19:0] value;

    ccs_clock_gate u_entry_gate (
      .clk       (threshold_clk),
      .enable    ((threshold_write && threshold_write_index == 7'(q)) || !reset_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= threshold_next;
    end

    assign threshold[q] = value;
  end

  // Register the configuration read port
  always_ff @(posedge clk) begin
    if (threshold_read) threshold_read_data <= threshold[threshold_read_index];
  end

  // Combine the two decoded groups of the queue
  logic [127:0] queue_select;

  always_comb begin
    for (int q = 0; q < 128; q++) queue_select[q] = queue_high[q / 8] & queue_low[q % 8];
  end

  // Read the queue threshold as an AND-OR of one-hot selected entries. A
  // new queue then moves two select lines, where a mux tree would move
  // every select of a level.
  logic [19:0] queue_threshold;

  always_comb begin
    queue_threshold = '0;
    for (int q = 0; q < 128; q++) queue_threshold = queue_threshold | (threshold[q] & {20{queue_select[q]}});
  end

  // Compare depth with the queue threshold
  logic congested;

  assign congested = valid0 & (depth0 > queue_threshold);

  // Gate the sampler stages
  logic       valid1;
  logic [1:0] slot_select1;
  logic       valid2;
  logic       valid3;
  logic       sampler_hold;
  logic       sampler_enable;
  logic       sampler_clk;

  // The gate opens for the stages behind I1 only. sampler_hold is set a
  // cycle ahead of valid2 and valid3, so the enable is an OR of flops.
  assign sampler_enable = valid1 | sampler_hold | seed_load | !reset_n;

  ccs_clock_gate u_sampler_gate (
    .clk       (clk),
    .enable    (sampler_enable),
    .scan_en   (scan_en),
    .gated_clk (sampler_clk)
  );

  // Track valid stages on the free clock. slot_select1 marks the slot of a
  // congested descriptor in I1, which is the slot the pointer has left.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid1 <= 1'b0;
      slot_select1 <= '0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
    end else begin
      valid1 <= congested;
      slot_select1 <= {congested & ~slot_pointer, congested & slot_pointer};
      valid2 <= valid1;
      valid3 <= valid2;
    end
  end

  always_ff @(posedge clk) begin
    sampler_hold <= valid1 | valid2;
  end

  // Read the I1 descriptor from its slot. The one-hot select is zero in
  // idle, so the slot read and the band compares hold still.
  logic [103:0] key1;
  logic [13:0]  length1;
  logic [19:0]  depth1;
  logic [6:0]   queue1;

  always_comb begin
    key1    = '0;
    length1 = '0;
    depth1  = '0;
    queue1  = '0;
    for (int s = 0; s < 2; s++) begin
      key1    = key1 | (key0[s] & {104{slot_select1[s]}});
      length1 = length1 | (length0[s] & {14{slot_select1[s]}});
      depth1  = depth1 | (band_depth0[s] & {20{slot_select1[s]}});
      queue1  = queue1 | (queue0[s] & {7{slot_select1[s]}});
    end
  end

  // Count the bands at or below depth in I2, which only congested
  // descriptors reach, so the compares hold still in idle
  logic [2:0] band;

  always_comb begin
    band = '0;
    for (int i = 0; i < 7; i++) begin
      band = band + 3'(depth1 >= band_bounds[20*i +: 20]);
    end
  end

  // Select the band's rate
  logic [15:0] rate;

  assign rate = band_rates[16*band +: 16];

  logic [103:0] key2;
  logic [13:0]  length2;
  logic [6:0]   queue2;
  logic [15:0]  rate2;

  always_ff @(posedge sampler_clk) begin
    key2    <= key1;
    length2 <= length1;
    queue2  <= queue1;
    rate2   <= rate;
  end

  // Multiply length by rate
  logic [30:0] product_sum;
  logic [30:0] product_carry;

  ccs_pipe_multiply u_multiply (
    .length (length2),
    .rate   (rate2),
    .sum    (product_sum),
    .carry  (product_carry)
  );

  logic [103:0] key3;
  logic [13:0]  length3;
  logic [6:0]   queue3;
  logic [30:0]  sum3;
  logic [30:0]  carry3;
  logic         rate_full3;

  always_ff @(posedge sampler_clk) begin
    key3       <= key2;
    length3    <= length2;
    queue3     <= queue2;
    sum3       <= product_sum;
    carry3     <= product_carry;
    rate_full3 <= &rate2;
  end

  // Draw once per decision
  logic [29:0] draw;

  ccs_draw_lfsr u_lfsr (
    .clk       (sampler_clk),
    .reset_n   (reset_n),
    .seed_load (seed_load),
    .seed      (seed),
    .advance   (valid3),
    .draw      (draw)
  );

  // Product and draw are below 2^30, so bit 30 of sum + carry - draw - 1 is
  // set exactly when the draw is not below the product.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [30:0] margin;
  /* verilator lint_on UNUSEDSIGNAL */

  assign margin = sum3 + carry3 + ~{1'b0, draw};

  assign decision_valid  = valid3;
  assign decision_sample = rate_full3 | ~margin[30];
  assign decision_entry  = {queue3, key3, length3, timestamp};

endmodule
