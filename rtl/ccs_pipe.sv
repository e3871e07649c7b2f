// Pipe partition

module ccs_pipe (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          scan_en,
  // Scan inputs are stitched by the flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]    scan_out,

  input  logic          desc_valid,
  input  logic [103:0]  desc_key,
  input  logic [13:0]   desc_length,
  input  logic [19:0]   desc_depth,
  input  logic [6:0]    desc_queue,

  // Only the low ten bits stamp samples
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   time_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [27:0]   floor_count,

  input  logic          cand_grant,
  output logic          cand_valid,
  output logic [103:0]  cand_key,
  output logic [27:0]   cand_count,
  output logic [8:0]    cand_index,
  output logic [31:0]   cand_tag,
  output logic [6:0]    cand_queue,

  input  logic          cfg_valid,
  input  logic          cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]   cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]   cfg_wdata,
  output logic          cfg_rvalid,
  output logic [31:0]   cfg_rdata
);

  // Tie the scan outputs until the flow stitches the chains
  assign scan_out = '0;

  // Register the reset where it enters
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Capture the inputs from the top
  logic [9:0]  timestamp;
  logic [27:0] floor_count_in;
  logic        grant_in;
  logic        cfg_valid_in;
  logic        cfg_write_in;
  logic [11:2] cfg_addr_in;
  logic [31:0] cfg_wdata_in;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grant_in     <= 1'b0;
      cfg_valid_in <= 1'b0;
    end else begin
      grant_in     <= cand_grant;
      cfg_valid_in <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    timestamp      <= time_base[9:0];
    floor_count_in <= floor_count;
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      cfg_write_in <= cfg_write;
      cfg_addr_in  <= cfg_addr[11:2];
      cfg_wdata_in <= cfg_wdata;
    end
  end

  // Decode the configuration bus
  logic           seed_load;
  logic [63:0]    seed;
  logic [23:0]    sweep_period;
  logic [7*20-1:0] band_bounds;
  logic [8*16-1:0] band_rates;
  logic           threshold_write;
  logic [6:0]     threshold_write_index;
  logic [19:0]    threshold_write_data;
  logic           threshold_read;
  logic [6:0]     threshold_read_index;
  logic [19:0]    threshold_read_data;
  logic           ring_read_request;
  logic [8:0]     ring_select;
  logic           ring_read_done;
  logic [127:0]   ring_read_data;
  logic [4:0]     ring_read_info;
  logic           peek_request;
  logic [8:0]     peek_index;
  logic           peek_done;
  logic [31:0]    peek_tag;
  logic [27:0]    peek_count;
  logic [3:0]     peek_age;
  logic           clear_busy;
  logic           sweep_running;
  logic           descriptor_taken;
  logic           decision_valid;
  logic           decision_sample;
  logic [134:0]   decision_entry;
  logic           sample_pushed;
  logic           sample_dropped;
  logic           cand_drop;
  logic           count_hit;
  logic           count_miss;
  logic           count_replace;
  logic           count_stale;

  ccs_pipe_regs u_regs (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .cfg_valid             (cfg_valid_in),
    .cfg_write             (cfg_write_in),
    .cfg_word              (cfg_addr_in),
    .cfg_wdata             (cfg_wdata_in),
    .cfg_rvalid            (cfg_rvalid),
    .cfg_rdata             (cfg_rdata),
    .seed_load             (seed_load),
    .seed                  (seed),
    .sweep_period          (sweep_period),
    .band_bounds           (band_bounds),
    .band_rates            (band_rates),
    .threshold_write       (threshold_write),
    .threshold_write_index (threshold_write_index),
    .threshold_write_data  (threshold_write_data),
    .threshold_read        (threshold_read),
    .threshold_read_index  (threshold_read_index),
    .threshold_read_data   (threshold_read_data),
    .ring_read_request     (ring_read_request),
    .ring_select           (ring_select),
    .ring_read_done        (ring_read_done),
    .ring_read_data        (ring_read_data),
    .ring_read_info        (ring_read_info),
    .vote_peek_request     (peek_request),
    .vote_select           (peek_index),
    .vote_peek_done        (peek_done),
    .vote_tag              (peek_tag),
    .vote_count            (peek_count),
    .vote_age              (peek_age),
    .clear_busy            (clear_busy),
    .sweep_running         (sweep_running),
    .count_descriptor      (descriptor_taken),
    .count_decision        (decision_valid),
    .count_sample          (sample_pushed),
    .count_sample_drop     (sample_dropped),
    .count_candidate       (cand_valid),
    .count_candidate_drop  (cand_drop),
    .count_hit             (count_hit),
    .count_miss            (count_miss),
    .count_replacement     (count_replace),
    .count_stale_miss      (count_stale)
  );

  // Take descriptors and decide samples
  logic intake_open;

  assign intake_open = reset_n & ~clear_busy;

  ccs_intake u_intake (
    .clk                   (clk),
    .reset_n               (reset_n),
    .scan_en               (scan_en),
    .intake_open           (intake_open),
    .desc_valid            (desc_valid),
    .desc_key              (desc_key),
    .desc_length           (desc_length),
    .desc_depth            (desc_depth),
    .desc_queue            (desc_queue),
    .timestamp             (timestamp),
    .threshold_write       (threshold_write),
    .threshold_write_index (threshold_write_index),
    .threshold_write_data  (threshold_write_data),
    .threshold_read        (threshold_read),
    .threshold_read_index  (threshold_read_index),
    .threshold_read_data   (threshold_read_data),
    .band_bounds           (band_bounds),
    .band_rates            (band_rates),
    .seed_load             (seed_load),
    .seed                  (seed),
    .decision_valid        (decision_valid),
    .decision_sample       (decision_sample),
    .decision_entry        (decision_entry),
    .descriptor_taken      (descriptor_taken)
  );

  // Queue samples for the rings and the vote table
  logic         ring_valid;
  logic [134:0] ring_entry;
  logic         ring_take;
  logic         vote_valid;
  // The vote pipeline has no use for the timestamp
  /* verilator lint_off UNUSEDSIGNAL */
  logic [134:0] vote_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         vote_take;

  ccs_sample_fifo u_fifo (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .write_valid    (decision_valid),
    .write_sample   (decision_sample),
    .write_entry    (decision_entry),
    .sample_pushed  (sample_pushed),
    .sample_dropped (sample_dropped),
    .ring_valid     (ring_valid),
    .ring_entry     (ring_entry),
    .ring_take      (ring_take),
    .vote_valid     (vote_valid),
    .vote_entry     (vote_entry),
    .vote_take      (vote_take)
  );

  // Write the rings
  ccs_ring u_ring (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .sample_valid (ring_valid),
    .sample_entry (ring_entry),
    .sample_take  (ring_take),
    .read_request (ring_read_request),
    .read_select  (ring_select),
    .read_done    (ring_read_done),
    .read_data    (ring_read_data),
    .read_info    (ring_read_info)
  );

  // Vote samples into the table
  logic         offer_valid;
  logic [103:0] offer_key;
  logic [27:0]  offer_count;
  logic [8:0]   offer_index;
  logic [31:0]  offer_tag;
  logic [6:0]   offer_queue;
  // HITS plus MISSES already count updates
  /* verilator lint_off UNUSEDSIGNAL */
  logic         count_update;
  /* verilator lint_on UNUSEDSIGNAL */

  ccs_vote u_vote (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .sample_valid  (vote_valid),
    .sample_ready  (vote_take),
    .sample_key    (vote_entry[127:24]),
    .sample_length (vote_entry[23:10]),
    .sample_queue  (vote_entry[134:128]),
    .sweep_period  (sweep_period),
    .floor_count   (floor_count_in),
    .peek_request  (peek_request),
    .peek_index    (peek_index),
    .peek_done     (peek_done),
    .peek_tag      (peek_tag),
    .peek_count    (peek_count),
    .peek_age      (peek_age),
    .clear_busy    (clear_busy),
    .sweep_running (sweep_running),
    .count_hit     (count_hit),
    .count_miss    (count_miss),
    .count_replace (count_replace),
    .count_stale   (count_stale),
    .count_update  (count_update),
    .offer_valid   (offer_valid),
    .offer_key     (offer_key),
    .offer_count   (offer_count),
    .offer_index   (offer_index),
    .offer_tag     (offer_tag),
    .offer_queue   (offer_queue)
  );

  // Buffer candidates, whose flops drive the candidate ports
  ccs_cand_buffer u_cand (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .offer_valid (offer_valid),
    .offer_key   (offer_key),
    .offer_count (offer_count),
    .offer_index (offer_index),
    .offer_tag   (offer_tag),
    .offer_queue (offer_queue),
    .grant       (grant_in),
    .cand_valid  (cand_valid),
    .cand_key    (cand_key),
    .cand_count  (cand_count),
    .cand_index  (cand_index),
    .cand_tag    (cand_tag),
    .cand_queue  (cand_queue),
    .cand_drop   (cand_drop)
  );

endmodule
