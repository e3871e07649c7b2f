// Sampler top-level testbench
`timescale 1ns/1ps

module ccs_tb;

  // Fixed formats
  localparam logic [40:0] SIG_POLY  = 41'h05A3C96E1D7;
  localparam logic [63:0] LFSR_TAPS = 64'hBE1D_BBA2_C679_0FA5;
  localparam logic [27:0] COUNT_MAX = 28'hFFF_FFFF;
  localparam logic [31:0] TOP_ID    = 32'h4343_5341;
  localparam int          KMAX      = 24;

  // Top registers
  localparam logic [15:0] A_TOP_ID       = 16'h0000;
  localparam logic [15:0] A_TOP_PARAMS   = 16'h0004;
  localparam logic [15:0] A_STATUS       = 16'h0008;
  localparam logic [15:0] A_IRQ_ENABLE   = 16'h000C;
  localparam logic [15:0] A_EPOCH_LENGTH = 16'h0010;
  localparam logic [15:0] A_EPOCH_INFO   = 16'h0014;
  localparam logic [15:0] A_HIST_SELECT  = 16'h0018;
  localparam logic [15:0] A_HIST_DATA    = 16'h0020;
  localparam logic [15:0] A_FLOOR        = 16'h0040;
  localparam logic [15:0] A_LIST_COUNT   = 16'h0044;
  localparam logic [15:0] A_BROADCAST    = 16'h5000;

  // Pipe registers
  localparam logic [11:0] P_CTRL        = 12'h000;
  localparam logic [11:0] P_STATUS      = 12'h004;
  localparam logic [11:0] P_SEED_LO     = 12'h008;
  localparam logic [11:0] P_SEED_HI     = 12'h00C;
  localparam logic [11:0] P_SWEEP       = 12'h010;
  localparam logic [11:0] P_BOUND       = 12'h020;
  localparam logic [11:0] P_RATE        = 12'h040;
  localparam logic [11:0] P_RING_SELECT = 12'h080;
  localparam logic [11:0] P_RING_INFO   = 12'h084;
  localparam logic [11:0] P_RING_DATA   = 12'h090;
  localparam logic [11:0] P_VOTE_SELECT = 12'h0A0;
  localparam logic [11:0] P_VOTE_DATA0  = 12'h0A4;
  localparam logic [11:0] P_VOTE_DATA1  = 12'h0A8;
  localparam logic [11:0] P_THRESHOLD   = 12'h100;
  localparam logic [11:0] P_COUNTERS    = 12'h300;

  // Counter order in the map
  localparam int C_DESC = 0, C_DEC = 1, C_SAMP = 2, C_DROP = 3, C_CAND = 4, C_CDROP = 5;
  localparam int C_HIT = 6, C_MISS = 7, C_REPL = 8, C_STALE = 9, C_CYC = 10, COUNTERS = 11;
  string counter_name [COUNTERS] = '{"DESCRIPTORS", "DECISIONS", "SAMPLES", "SAMPLE_DROPS", "CANDIDATES",
                                     "CANDIDATE_DROPS", "HITS", "MISSES", "REPLACEMENTS", "STALE_MISSES", "CYCLES"};

  localparam int RESP_OKAY = 0, RESP_SLVERR = 2;

  // Traffic modes
  localparam int T_OFF = 0, T_WORKLOAD = 1, T_IDLE = 2, T_FLOW = 3, T_SPARSE = 4, T_MIX = 5;

  // DUT ports
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic         desc_valid  [4];
  logic [103:0] desc_key    [4];
  logic [13:0]  desc_length [4];
  logic [19:0]  desc_depth  [4];
  logic [6:0]   desc_queue  [4];
  logic [15:0]  time_base = 16'h0;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = 16'h0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0]  s_axi_wstrb = 4'h0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = 16'h0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic [48:0] scan_out;

  ccs_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .desc0_valid   (desc_valid[0]),
    .desc0_key     (desc_key[0]),
    .desc0_length  (desc_length[0]),
    .desc0_depth   (desc_depth[0]),
    .desc0_queue   (desc_queue[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_key     (desc_key[1]),
    .desc1_length  (desc_length[1]),
    .desc1_depth   (desc_depth[1]),
    .desc1_queue   (desc_queue[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_key     (desc_key[2]),
    .desc2_length  (desc_length[2]),
    .desc2_depth   (desc_depth[2]),
    .desc2_queue   (desc_queue[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_key     (desc_key[3]),
    .desc3_length  (desc_length[3]),
    .desc3_depth   (desc_depth[3]),
    .desc3_queue   (desc_queue[3]),
    .time_base     (time_base),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (49'h0),
    .scan_out      (scan_out)
  );

  // Run control
  string   test_name;
  longint  cycle = 0;
  longint  watchdog_cycles = 400000;
  int      watchdog_sweep;
  int      errors = 0;
  int      period_ps = 943;

  bit finished = 1'b0;

  task automatic finish_run();
    if (finished) return;
    finished = 1;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d mismatches", test_name, errors);
    $finish;
  endtask

  task automatic mismatch(input string what);
    errors++;
    $display("MISMATCH %s cycle %0d: %s", test_name, cycle, what);
  endtask

  task automatic checkpoint(input string phase);
    if (errors != 0) begin
      $display("%s: phase %s failed", test_name, phase);
      finish_run();
    end else begin
      $display("%s: %s done at cycle %0d", test_name, phase, cycle);
    end
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) mismatch($sformatf("%s read %0h, expected %0h", what, seen, expected));
  endtask

  // Clocks with aligned rising edges. The bench drives and samples at falling edges of clk, so
  // that no bench process races the flops of the design: AXI requests go out in the first half
  // of the axi_clk period and handshakes are sampled in the second half.
  event clk_post;
  event axi_post;
  event axi_pre;

  initial begin
    real period_ns;
    real high_ns;
    real low_ns;
    if ($value$plusargs("period_ns=%f", period_ns)) period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ns);
      clk = 1'b0;
      ->clk_post;
      if (axi_clk) ->axi_post;
      else ->axi_pre;
      #(low_ns);
    end
  end

  // Stop a hung run, or one with too many mismatches to read
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      $display("%s: watchdog expired after %0d cycles", test_name, cycle);
      errors++;
      finish_run();
    end
    if (errors >= 25) finish_run();
  end

  // Read loop bounds from a variable set at run time. Verilator inlines every task, and loops with
  // constant bounds would also be unrolled at each call site, which makes the C++ too large to build.
  int span_offset = 0;

  function automatic int span(input int limit);
    return limit + span_offset;
  endfunction

  // Bench random source
  logic [63:0] rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic logic [63:0] rng();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state;
  endfunction

  function automatic int rng_range(input int low, input int high);
    return low + int'(rng() % 64'(high - low + 1));
  endfunction

  function automatic logic [103:0] rng_key();
    logic [63:0] high;
    logic [63:0] low;
    high = rng();
    low = rng();
    return {high[39:0], low};
  endfunction

  // Case files
  logic [151:0] key_table [0:63];
  logic [31:0]  lfsr_table [0:31];
  logic [31:0]  sparse_table [0:131];
  logic [31:0]  mix_table [0:64];

  function automatic logic [103:0] group_key(input int group, input int member);
    return key_table[group * 4 + member][103:0];
  endfunction

  // Signature and LFSR
  function automatic logic [40:0] signature(input logic [103:0] key);
    logic [40:0] crc;
    logic feedback;
    crc = '0;
    for (int b = 103; b >= 0; b--) begin
      feedback = key[b] ^ crc[40];
      crc = {crc[39:0], 1'b0} ^ (feedback ? SIG_POLY : 41'h0);
    end
    return crc;
  endfunction

  function automatic logic [8:0] index_of(input logic [103:0] key);
    logic [40:0] sig;
    sig = signature(key);
    return sig[8:0];
  endfunction

  function automatic logic [31:0] tag_of(input logic [103:0] key);
    logic [40:0] sig;
    sig = signature(key);
    return sig[40:9];
  endfunction

  function automatic logic [63:0] lfsr_advance(input logic [63:0] state);
    for (int i = 0; i < span(64); i++) state = {state[62:0], ^(state & LFSR_TAPS)};
    return state;
  endfunction

  // Scoreboard state per pipe
  logic [19:0]  sb_threshold [4][128];
  logic [19:0]  sb_bound     [4][7];
  logic [15:0]  sb_rate      [4][8];
  logic [31:0]  sb_seed_lo   [4];
  logic [31:0]  sb_seed_hi   [4];
  logic [63:0]  sb_lfsr      [4];
  logic [23:0]  sb_sweep     [4];
  logic [31:0]  sb_counter   [4][COUNTERS];
  logic [31:0]  sb_tag       [4][512];
  logic [27:0]  sb_count     [4][512];
  logic [3:0]   sb_age       [4][512];
  logic [103:0] sb_key       [4][512];
  logic [6:0]   sb_queue     [4][512];
  bit           sb_touched   [4][512];
  logic [127:0] sb_ring      [4][128][4];
  logic [1:0]   sb_pointer   [4][128];
  logic [2:0]   sb_fill      [4][128];
  bit           sb_exact     [4];
  bit           sb_cand_exact[4];
  bit           sb_age_exact [4];
  bit           sb_ts_exact;
  longint       sb_decision_number [4];
  int           sb_sample_log [4][$];
  longint       desc_since_ready [4];

  // Top model
  int           top_k = 16;
  int           top_epochs = 16;
  int           lm_n = 0;
  logic [1:0]   lm_pipe  [KMAX];
  logic [8:0]   lm_index [KMAX];
  logic [31:0]  lm_tag   [KMAX];
  logic [6:0]   lm_queue [KMAX];
  logic [103:0] lm_key   [KMAX];
  logic [27:0]  lm_count [KMAX];
  bit           lm_exact = 1'b1;
  logic [255:0] hm_row   [256];
  bit           hm_known [256];
  int           hm_sequence = 0;
  int           hm_next_slot = 0;
  logic [15:0]  tb_time = 16'h0;
  bit           epochs_on = 1'b0;
  // step time_base by an odd amount, so that stamps move many bits from epoch to epoch
  int           epoch_step = 16'h0137;
  bit           irq_check = 1'b0;
  bit           irq_enable_model = 1'b0;
  bit           epoch_done_model = 1'b0;

  function automatic logic [27:0] lm_floor();
    return (lm_n == top_k) ? lm_count[top_k - 1] : 28'h0;
  endfunction

  function automatic void lm_remove(input int position);
    for (int i = position; i < lm_n - 1; i++) begin
      lm_pipe[i] = lm_pipe[i + 1];
      lm_index[i] = lm_index[i + 1];
      lm_tag[i] = lm_tag[i + 1];
      lm_queue[i] = lm_queue[i + 1];
      lm_key[i] = lm_key[i + 1];
      lm_count[i] = lm_count[i + 1];
    end
    lm_n--;
  endfunction

  function automatic void lm_place(input int pipe, input logic [8:0] index, input logic [31:0] tag,
                                   input logic [6:0] queue, input logic [103:0] key, input logic [27:0] count);
    int position;
    position = 0;
    for (int i = 0; i < lm_n; i++) if (lm_count[i] >= count) position = i + 1;
    for (int i = lm_n; i > position; i--) begin
      lm_pipe[i] = lm_pipe[i - 1];
      lm_index[i] = lm_index[i - 1];
      lm_tag[i] = lm_tag[i - 1];
      lm_queue[i] = lm_queue[i - 1];
      lm_key[i] = lm_key[i - 1];
      lm_count[i] = lm_count[i - 1];
    end
    lm_pipe[position] = 2'(pipe);
    lm_index[position] = index;
    lm_tag[position] = tag;
    lm_queue[position] = queue;
    lm_key[position] = key;
    lm_count[position] = count;
    lm_n++;
  endfunction

  // Apply one candidate by the list rule
  function automatic void lm_candidate(input int pipe, input logic [8:0] index, input logic [31:0] tag,
                                       input logic [6:0] queue, input logic [103:0] key, input logic [27:0] count);
    for (int i = 0; i < lm_n; i++) begin
      if (lm_pipe[i] == 2'(pipe) && lm_index[i] == index && lm_tag[i] == tag) begin
        lm_remove(i);
        lm_place(pipe, index, tag, queue, key, count);
        return;
      end
    end
    if (lm_n < top_k) lm_place(pipe, index, tag, queue, key, count);
    else if (count > lm_count[top_k - 1]) begin
      lm_n--;
      lm_place(pipe, index, tag, queue, key, count);
    end
  endfunction

  function automatic int lm_find(input int pipe, input logic [103:0] key);
    for (int i = 0; i < lm_n; i++) if (lm_pipe[i] == 2'(pipe) && lm_key[i] == key) return i;
    return -1;
  endfunction

  function automatic logic [255:0] history_row(input int rank, input logic [15:0] stamp, input logic [15:0] epoch_number);
    logic [255:0] row;
    row = '0;
    row[187:183] = 5'(rank);
    row[203:188] = stamp;
    row[219:204] = epoch_number;
    if (rank < lm_n) begin
      row[1:0] = lm_pipe[rank];
      row[10:2] = lm_index[rank];
      row[42:11] = lm_tag[rank];
      row[49:43] = lm_queue[rank];
      row[153:50] = lm_key[rank];
      row[181:154] = lm_count[rank];
      row[182] = 1'b1;
    end
    return row;
  endfunction

  // Scoreboard reset, as rst_n leaves every pipe
  function automatic void sb_reset();
    for (int p = 0; p < span(4); p++) begin
      for (int q = 0; q < span(128); q++) begin
        sb_threshold[p][q] = 20'hFFFFF;
        sb_pointer[p][q] = 0;
        sb_fill[p][q] = 0;
      end
      for (int i = 0; i < span(7); i++) sb_bound[p][i] = 0;
      for (int i = 0; i < span(8); i++) sb_rate[p][i] = 0;
      for (int i = 0; i < span(512); i++) begin
        sb_tag[p][i] = 0;
        sb_count[p][i] = 0;
        sb_age[p][i] = 0;
        sb_key[p][i] = 0;
        sb_queue[p][i] = 0;
        sb_touched[p][i] = 0;
      end
      for (int c = 0; c < span(COUNTERS); c++) sb_counter[p][c] = 0;
      sb_seed_lo[p] = 0;
      sb_seed_hi[p] = 0;
      sb_lfsr[p] = 64'h1;
      sb_sweep[p] = 0;
      sb_exact[p] = 1;
      sb_cand_exact[p] = 1;
      sb_age_exact[p] = 1;
      sb_decision_number[p] = 0;
      sb_sample_log[p].delete();
      desc_since_ready[p] = 0;
    end
    sb_ts_exact = 1;
    lm_n = 0;
    lm_exact = 1;
    hm_sequence = 0;
    hm_next_slot = 0;
    epochs_on = 0;
    irq_enable_model = 0;
    epoch_done_model = 0;
    for (int r = 0; r < span(256); r++) hm_known[r] = 0;
  endfunction

  // Vote update by the revision A rule
  function automatic void sb_vote(input int p, input logic [103:0] key, input logic [13:0] length, input logic [6:0] queue);
    logic [40:0] sig;
    logic [8:0]  index;
    logic [31:0] tag;
    logic [28:0] sum;
    logic        offer;
    sig = signature(key);
    index = sig[8:0];
    tag = sig[40:9];
    offer = 0;
    if (sb_count[p][index] != 0 && sb_tag[p][index] == tag) begin
      sum = {1'b0, sb_count[p][index]} + 29'(length);
      sb_count[p][index] = sum[28] ? COUNT_MAX : sum[27:0];
      sb_age[p][index] = 0;
      sb_counter[p][C_HIT]++;
      offer = 1;
    end else begin
      sb_counter[p][C_MISS]++;
      if (sb_count[p][index] != 0 && sb_age[p][index] == 15) sb_counter[p][C_STALE]++;
      if (sb_count[p][index] <= 28'(length)) begin
        sb_tag[p][index] = tag;
        sb_count[p][index] = 28'(length);
        sb_age[p][index] = 0;
        sb_counter[p][C_REPL]++;
        offer = 1;
      end else begin
        sb_count[p][index] = sb_count[p][index] - 28'(length);
      end
    end
    if (offer) begin
      sb_key[p][index] = key;
      sb_queue[p][index] = queue;
      sb_touched[p][index] = 1;
      if (sb_cand_exact[p]) begin
        if (sb_count[p][index] > lm_floor()) begin
          sb_counter[p][C_CAND]++;
          lm_candidate(p, index, tag, queue, key, sb_count[p][index]);
        end
      end else begin
        lm_exact = 0;
      end
    end
  endfunction

  // Sample decision for one accepted descriptor
  function automatic void sb_descriptor(input int p, input logic [103:0] key, input logic [13:0] length,
                                        input logic [19:0] depth, input logic [6:0] queue);
    int          band;
    logic [15:0] rate;
    logic [29:0] draw;
    logic [29:0] product;
    int          slot;
    sb_counter[p][C_DESC]++;
    desc_since_ready[p]++;
    if (depth <= sb_threshold[p][queue]) return;
    sb_counter[p][C_DEC]++;
    band = 0;
    for (int i = 0; i < span(7); i++) if (depth >= sb_bound[p][i]) band++;
    rate = sb_rate[p][band];
    draw = sb_lfsr[p][29:0];
    sb_lfsr[p] = lfsr_advance(sb_lfsr[p]);
    product = 30'(length) * 30'(rate);
    sb_decision_number[p]++;
    if (!(rate == 16'hFFFF || draw < product)) return;
    sb_sample_log[p].push_back(int'(sb_decision_number[p] - 1));
    sb_counter[p][C_SAMP]++;
    slot = sb_pointer[p][queue];
    sb_ring[p][queue][slot] = {key, length, tb_time[9:0]};
    sb_pointer[p][queue] = 2'(slot + 1);
    if (sb_fill[p][queue] < 4) sb_fill[p][queue]++;
    sb_vote(p, key, length, queue);
  endfunction

  // Descriptor driver
  logic         next_valid  [4];
  logic [103:0] next_key    [4];
  logic [13:0]  next_length [4];
  logic [19:0]  next_depth  [4];
  logic [6:0]   next_queue  [4];
  event         stepped;

  int           traffic_mode = T_OFF;
  bit [3:0]     traffic_pipes = 4'hF;
  logic [103:0] pool_key [4][48];
  int           pool_size = 48;
  logic [103:0] flow_key [4];
  int           flow_length [4];
  int           flow_every [4];
  int           flow_phase [4];
  int           flow_queue [4];
  longint       mix_number [4];
  longint       mix_limit = 0;
  int           sparse_queue_base = 0;
  int           workload_depth_min = 1;
  int           workload_queue_min = 0;
  int           workload_queue_max = 127;
  longint       sparse_serial [4];

  task automatic send(input int p, input logic [103:0] key, input int length, input int depth, input int queue);
    while (next_valid[p]) @(stepped);
    next_valid[p] = 1;
    next_key[p] = key;
    next_length[p] = 14'(length);
    next_depth[p] = 20'(depth);
    next_queue[p] = 7'(queue);
  endtask

  task automatic steps(input int count);
    repeat (count) @(stepped);
  endtask

  function automatic void generate_traffic(input int p);
    int pick;
    if (next_valid[p] || !traffic_pipes[p]) return;
    case (traffic_mode)
      T_WORKLOAD: begin
        pick = rng_range(0, pool_size - 1);
        next_key[p] = pool_key[p][pick];
        next_length[p] = 14'(rng_range(64, 9000));
        next_depth[p] = 20'(rng_range(workload_depth_min, 20'hFFFFF));
        next_queue[p] = 7'(rng_range(workload_queue_min, workload_queue_max));
        next_valid[p] = 1;
      end
      T_IDLE: begin
        next_key[p] = rng_key();
        next_length[p] = 14'(rng_range(64, 9000));
        next_queue[p] = 7'(rng());
        next_depth[p] = (next_queue[p] < 8) ? 20'h0 : 20'(rng());
        next_valid[p] = 1;
      end
      T_FLOW: begin
        if (flow_every[p] != 0 && (cycle % flow_every[p]) == flow_phase[p]) begin
          next_key[p] = flow_key[p];
          next_length[p] = 14'(flow_length[p]);
          next_depth[p] = 20'h100;
          next_queue[p] = 7'(flow_queue[p]);
          next_valid[p] = 1;
        end
      end
      T_SPARSE: begin
        if (sparse_serial[p] < 4096) begin
          next_key[p] = {8'(p), 32'hCAFE_0000, 64'(sparse_serial[p])};
          next_length[p] = 14'd1024;
          next_depth[p] = 20'(rng_range(1, 20'hFFFFF));
          next_queue[p] = 7'(sparse_queue_base + int'(sparse_serial[p] % 8));
          next_valid[p] = 1;
          sparse_serial[p]++;
        end
      end
      T_MIX: begin
        if (mix_number[p] < mix_limit) begin
          if (mix_number[p] % 234 == 117) begin
            next_key[p] = group_key(8 + p, 0);
            next_length[p] = 14'd1500;
          end else begin
            next_key[p] = group_key(12 + p, 0);
            next_length[p] = 14'(64 + p);
          end
          next_depth[p] = 20'(20'h100 + mix_number[p] % 64);
          next_queue[p] = 7'(p * 16 + int'(mix_number[p] % 16));
          next_valid[p] = 1;
          mix_number[p]++;
        end
      end
      default: ;
    endcase
  endfunction

  initial begin : traffic
    for (int p = 0; p < span(4); p++) begin
      desc_valid[p] = 0;
      desc_key[p] = 0;
      desc_length[p] = 0;
      desc_depth[p] = 0;
      desc_queue[p] = 0;
      next_valid[p] = 0;
      flow_every[p] = 0;
      sparse_serial[p] = 0;
      mix_number[p] = 0;
    end
    forever begin
      @(clk_post);
      time_base = tb_time;
      for (int p = 0; p < span(4); p++) begin
        generate_traffic(p);
        desc_valid[p] = next_valid[p];
        desc_key[p] = next_key[p];
        desc_length[p] = next_length[p];
        desc_depth[p] = next_depth[p];
        desc_queue[p] = next_queue[p];
        if (next_valid[p]) sb_descriptor(p, next_key[p], next_length[p], next_depth[p], next_queue[p]);
        next_valid[p] = 0;
      end
      ->stepped;
    end
  end

  // Wait until the traffic pipeline has emptied
  task automatic drain();
    traffic_mode = T_OFF;
    steps(80);
  endtask

  // AXI master, one server process so that every access site stays small
  bit          axi_busy = 1'b0;
  bit          axi_request = 1'b0;
  bit          request_write;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  logic [3:0]  request_strb;
  int          request_hold;
  bit          request_track = 1'b0;
  logic [31:0] answer_data;
  logic [1:0]  answer_resp;
  longint      aw_cycle = 0;
  longint      ar_edge = 0;
  longint      aw_edge = 0;
  longint      b_edge = 0;
  longint      request_edge = 0;
  longint      answer_edge = 0;
  int          axi_timeout = 6000;
  bit          axi_aborted = 1'b0;

  task automatic axi_access(input bit write, input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int hold, output logic [31:0] rdata, output logic [1:0] resp);
    while (axi_busy) @(axi_post);
    axi_busy = 1;
    request_write = write;
    request_addr = addr;
    request_data = data;
    request_strb = strb;
    request_hold = hold;
    axi_request = 1;
    while (axi_request) @(axi_post);
    rdata = answer_data;
    resp = answer_resp;
    axi_busy = 0;
  endtask

  task automatic axi_write_resp(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                output logic [1:0] resp);
    logic [31:0] unused;
    axi_access(1, addr, data, strb, 0, unused, resp);
  endtask

  task automatic axi_read_resp(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp,
                               input int hold = 0);
    axi_access(0, addr, 32'h0, 4'h0, hold, data, resp);
  endtask

  task automatic serve_write();
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    int waited;
    s_axi_awvalid = 1;
    s_axi_awaddr = request_addr;
    s_axi_wvalid = 1;
    s_axi_wdata = request_data;
    s_axi_wstrb = request_strb;
    s_axi_bready = 1;
    aw_done = 0;
    w_done = 0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(axi_pre);
      aw_taken = s_axi_awvalid && s_axi_awready;
      w_taken = s_axi_wvalid && s_axi_wready;
      if (aw_taken) aw_edge = cycle + 1;
      @(axi_post);
      if (!axi_rst_n) begin
        axi_aborted = 1;
        break;
      end
      if (aw_taken) begin
        aw_done = 1;
        aw_cycle = cycle;
        s_axi_awvalid = 0;
      end
      if (w_taken) begin
        w_done = 1;
        s_axi_wvalid = 0;
      end
      if (++waited > axi_timeout) begin
        mismatch($sformatf("write %04h not accepted", request_addr));
        finish_run();
      end
    end
    waited = 0;
    while (!axi_aborted) begin
      @(axi_pre);
      aw_taken = s_axi_bvalid && s_axi_bready;
      answer_resp = s_axi_bresp;
      if (aw_taken) b_edge = cycle + 1;
      @(axi_post);
      if (!axi_rst_n) begin
        axi_aborted = 1;
        break;
      end
      if (aw_taken) break;
      if (++waited > axi_timeout) begin
        mismatch($sformatf("write %04h never answered", request_addr));
        finish_run();
      end
    end
  endtask

  task automatic serve_read();
    int waited;
    bit taken;
    s_axi_arvalid = 1;
    s_axi_araddr = request_addr;
    s_axi_rready = (request_hold == 0);
    waited = 0;
    forever begin
      @(axi_pre);
      taken = s_axi_arvalid && s_axi_arready;
      if (taken) ar_edge = cycle + 1;
      @(axi_post);
      if (!axi_rst_n) begin
        axi_aborted = 1;
        break;
      end
      if (taken) break;
      if (++waited > axi_timeout) begin
        mismatch($sformatf("read %04h not accepted", request_addr));
        finish_run();
      end
    end
    s_axi_arvalid = 0;
    waited = 0;
    while (!axi_aborted) begin
      @(axi_pre);
      taken = s_axi_rvalid && s_axi_rready;
      answer_data = s_axi_rdata;
      answer_resp = s_axi_rresp;
      @(axi_post);
      if (!axi_rst_n) begin
        axi_aborted = 1;
        break;
      end
      if (taken) break;
      waited++;
      if (waited == request_hold) s_axi_rready = 1;
      if (waited > axi_timeout + request_hold) begin
        mismatch($sformatf("read %04h never answered", request_addr));
        finish_run();
      end
    end
  endtask

  initial begin : axi_server
    forever begin
      @(axi_post);
      if (axi_request) begin
        axi_aborted = 0;
        answer_resp = 2'b11;
        answer_data = 32'h0;
        request_edge = cycle;
        if (request_write) serve_write();
        else serve_read();
        answer_edge = cycle;
        if (request_track && request_write && answer_resp == RESP_OKAY) begin
          if (request_addr[15:12] == 4'h5)
            for (int p = 0; p < 4; p++) sb_pipe_write(p, request_addr[11:0], request_data);
          else
            sb_pipe_write(int'(request_addr[15:12]) - 1, request_addr[11:0], request_data);
        end
        request_track = 0;
        s_axi_awvalid = 0;
        s_axi_wvalid = 0;
        s_axi_arvalid = 0;
        s_axi_bready = 0;
        s_axi_rready = 0;
        axi_request = 0;
      end
    end
  end

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write_resp(addr, data, 4'hF, resp);
    if (resp != RESP_OKAY) mismatch($sformatf("write %04h answered %0d", addr, resp));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read_resp(addr, data, resp);
    if (resp != RESP_OKAY) mismatch($sformatf("read %04h answered %0d", addr, resp));
  endtask

  task automatic check_read(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== expected) mismatch($sformatf("%s at %04h read %08h, expected %08h", what, addr, data, expected));
  endtask

  function automatic logic [15:0] pipe_addr(input int p, input logic [11:0] offset);
    return 16'(16'h1000 * (p + 1)) | 16'(offset);
  endfunction

  // Pipe register writes that the scoreboard follows
  function automatic void sb_pipe_write(input int p, input logic [11:0] offset, input logic [31:0] data);
    if (offset == P_SEED_LO) sb_seed_lo[p] = data;
    else if (offset == P_SEED_HI) begin
      sb_seed_hi[p] = data;
      sb_lfsr[p] = {data, sb_seed_lo[p]};
      if (sb_lfsr[p] == 0) sb_lfsr[p] = 64'h1;
    end else if (offset == P_SWEEP) sb_sweep[p] = data[23:0];
    else if (offset >= P_BOUND && offset <= P_BOUND + 12'h18) sb_bound[p][(offset - P_BOUND) >> 2] = data[19:0];
    else if (offset >= P_RATE && offset <= P_RATE + 12'h1C) sb_rate[p][(offset - P_RATE) >> 2] = data[15:0];
    else if (offset >= P_THRESHOLD && offset <= P_THRESHOLD + 12'h1FC)
      sb_threshold[p][(offset - P_THRESHOLD) >> 2] = data[19:0];
  endfunction

  task automatic pipe_write(input int p, input logic [11:0] offset, input logic [31:0] data);
    request_track = 1;
    reg_write(pipe_addr(p, offset), data);
  endtask

  task automatic pipe_read(input int p, input logic [11:0] offset, output logic [31:0] data);
    reg_read(pipe_addr(p, offset), data);
  endtask

  task automatic all_write(input logic [11:0] offset, input logic [31:0] data);
    request_track = 1;
    reg_write(A_BROADCAST | 16'(offset), data);
  endtask

  // Counter copies
  logic [31:0] seen_counter [4][COUNTERS];
  longint      copy_cycle = 0;
  longint      last_copy_cycle = -1;
  logic [31:0] last_cycles [4];
  longint      reset_release_cycle = 0;

  task automatic copy_counters();
    all_write(P_CTRL, 32'h1);
    copy_cycle = aw_cycle;
  endtask

  task automatic read_counters(input int first, input int last);
    for (int p = 0; p < span(4); p++)
      for (int c = first; c <= last; c++) pipe_read(p, P_COUNTERS + 12'(4 * c), seen_counter[p][c]);
  endtask

  // Compare every counter with the scoreboard
  task automatic check_counters(input string label);
    longint low;
    longint high;
    copy_counters();
    read_counters(0, COUNTERS - 1);
    for (int p = 0; p < span(4); p++) begin
      for (int c = 0; c < span(C_CYC); c++) begin
        if (c == C_CAND || c == C_CDROP) continue;
        if (c == C_DESC && !sb_exact[p]) begin
          if (seen_counter[p][c] > sb_counter[p][c] || seen_counter[p][c] < 32'(desc_since_ready[p]))
            mismatch($sformatf("%s pipe %0d DESCRIPTORS %0d outside %0d..%0d", label, p, seen_counter[p][c],
                               desc_since_ready[p], sb_counter[p][c]));
          continue;
        end
        if (c == C_STALE && !sb_age_exact[p]) continue;
        if (seen_counter[p][c] !== sb_counter[p][c])
          mismatch($sformatf("%s pipe %0d %s %0d, expected %0d", label, p, counter_name[c],
                             seen_counter[p][c], sb_counter[p][c]));
      end
      if (sb_cand_exact[p]) begin
        expect_equal($sformatf("%s pipe %0d CANDIDATES", label, p), 64'(seen_counter[p][C_CAND]), 64'(sb_counter[p][C_CAND]));
        expect_equal($sformatf("%s pipe %0d CANDIDATE_DROPS", label, p), 64'(seen_counter[p][C_CDROP]), 64'(sb_counter[p][C_CDROP]));
      end
      if (64'(seen_counter[p][C_CAND]) + 64'(seen_counter[p][C_CDROP]) > 64'(seen_counter[p][C_HIT]) + 64'(seen_counter[p][C_REPL]))
        mismatch($sformatf("%s pipe %0d CANDIDATES %0d + CANDIDATE_DROPS %0d exceed hits %0d + replacements %0d", label, p,
                           seen_counter[p][C_CAND], seen_counter[p][C_CDROP], seen_counter[p][C_HIT], seen_counter[p][C_REPL]));
      if (seen_counter[p][C_MISS] < seen_counter[p][C_REPL] || seen_counter[p][C_MISS] < seen_counter[p][C_STALE])
        mismatch($sformatf("%s pipe %0d MISSES %0d below REPLACEMENTS or STALE_MISSES", label, p, seen_counter[p][C_MISS]));
      if (seen_counter[p][C_CYC] !== seen_counter[0][C_CYC])
        mismatch($sformatf("%s pipe %0d CYCLES %0d differs from pipe 0 %0d", label, p, seen_counter[p][C_CYC], seen_counter[0][C_CYC]));
      low = copy_cycle - reset_release_cycle - 24;
      high = copy_cycle - reset_release_cycle + 64;
      if (longint'(seen_counter[p][C_CYC]) < low || longint'(seen_counter[p][C_CYC]) > high)
        mismatch($sformatf("%s pipe %0d CYCLES %0d outside %0d..%0d", label, p, seen_counter[p][C_CYC], low, high));
      if (last_copy_cycle >= 0 && longint'(seen_counter[p][C_CYC] - last_cycles[p]) != copy_cycle - last_copy_cycle)
        mismatch($sformatf("%s pipe %0d CYCLES moved %0d between copies, the bench counted %0d", label, p,
                           seen_counter[p][C_CYC] - last_cycles[p], copy_cycle - last_copy_cycle));
      last_cycles[p] = seen_counter[p][C_CYC];
    end
    last_copy_cycle = copy_cycle;
  endtask

  // Vote entry peek
  task automatic peek_vote(input int p, input logic [8:0] index, output logic [31:0] tag,
                           output logic [27:0] count, output logic [3:0] age);
    logic [31:0] word;
    pipe_write(p, P_VOTE_SELECT, 32'(index));
    pipe_read(p, P_VOTE_DATA0, tag);
    pipe_read(p, P_VOTE_DATA1, word);
    count = word[31:4];
    age = word[3:0];
  endtask

  task automatic check_vote(input int p, input logic [8:0] index, input string label);
    logic [31:0] tag;
    logic [27:0] count;
    logic [3:0]  age;
    peek_vote(p, index, tag, count, age);
    if (tag !== sb_tag[p][index] || count !== sb_count[p][index] || (sb_age_exact[p] && age !== sb_age[p][index]))
      mismatch($sformatf("%s pipe %0d entry %03h read tag %08h count %0d age %0d, expected tag %08h count %0d age %0d",
                         label, p, index, tag, count, age, sb_tag[p][index], sb_count[p][index], sb_age[p][index]));
  endtask

  // Ring slot read
  task automatic check_ring(input int p, input int queue, input string label);
    logic [31:0]  info;
    logic [127:0] data;
    for (int slot = 0; slot < span(4); slot++) begin
      pipe_write(p, P_RING_SELECT, 32'(queue * 4 + slot));
      pipe_read(p, P_RING_INFO, info);
      if (info !== {27'h0, sb_fill[p][queue], sb_pointer[p][queue]})
        mismatch($sformatf("%s pipe %0d queue %0d RING_INFO %08h, expected fill %0d pointer %0d", label, p, queue,
                           info, sb_fill[p][queue], sb_pointer[p][queue]));
      if (slot >= sb_fill[p][queue]) continue;
      for (int w = 0; w < span(4); w++) pipe_read(p, P_RING_DATA + 12'(4 * w), data[32 * w +: 32]);
      if (!sb_ts_exact) data[9:0] = sb_ring[p][queue][slot][9:0];
      if (data !== sb_ring[p][queue][slot])
        mismatch($sformatf("%s pipe %0d queue %0d slot %0d ring %032h, expected %032h", label, p, queue, slot,
                           data, sb_ring[p][queue][slot]));
    end
  endtask

  // Top list state without a snapshot
  task automatic check_list_state(input string label);
    check_read(A_LIST_COUNT, 32'(lm_n), {label, " LIST_COUNT"});
    check_read(A_FLOOR, 32'(lm_floor()), {label, " FLOOR"});
  endtask

  // History row read
  task automatic read_row(input int row, output logic [255:0] data);
    reg_write(A_HIST_SELECT, 32'(row));
    for (int w = 0; w < span(8); w++) reg_read(A_HIST_DATA + 16'(4 * w), data[32 * w +: 32]);
  endtask

  // Jump time_base to end one epoch
  task automatic jump_time(input int delta);
    @(stepped);
    tb_time = tb_time + 16'(delta);
  endtask

  task automatic wait_epoch(input int epoch_number, input string label);
    logic [31:0] info;
    int tries;
    tries = 0;
    do begin
      reg_read(A_EPOCH_INFO, info);
      if (++tries > 200) begin
        mismatch($sformatf("%s epoch %0d never written, EPOCH_INFO %08h", label, epoch_number, info));
        finish_run();
      end
    end while (info[31:16] != 16'(epoch_number));
  endtask

  // Model of one epoch end
  function automatic int model_epoch();
    int slot;
    slot = hm_next_slot;
    hm_sequence++;
    for (int r = 0; r < top_k; r++) begin
      hm_row[slot * top_k + r] = history_row(r, tb_time, 16'(hm_sequence));
      hm_known[slot * top_k + r] = lm_exact;
    end
    hm_next_slot = (slot + 1) % top_epochs;
    lm_n = 0;
    lm_exact = 1;
    epoch_done_model = 1;
    irq_check = 0;
    return slot;
  endfunction

  function automatic bit row_match(input logic [255:0] data, input logic [255:0] expected);
    if (!expected[182]) data[181:0] = '0;
    return data === expected;
  endfunction

  // Compare one stored history row
  task automatic check_row(input int row, input int valid_rows, input string label);
    logic [255:0] data;
    logic [255:0] expected;
    int           rank;
    rank = row % top_k;
    if (!hm_known[row]) return;
    expected = hm_row[row];
    if (rank < valid_rows || rank == valid_rows) begin
      read_row(row, data);
      if (!expected[182]) data[181:0] = '0;
      if (data !== expected)
        mismatch($sformatf("%s history row %0d read %064h, expected %064h", label, row, data, expected));
    end
  endtask

  // Clear EPOCH_DONE and let irq follow
  task automatic clear_epoch_done();
    irq_check = 0;
    reg_write(A_STATUS, 32'h1);
    epoch_done_model = 0;
    repeat (12) @(clk_post);
    irq_check = 1;
  endtask

  task automatic set_irq_enable(input bit enable);
    irq_check = 0;
    reg_write(A_IRQ_ENABLE, 32'(enable));
    irq_enable_model = enable;
    repeat (12) @(clk_post);
    irq_check = 1;
  endtask

  // End an epoch and compare the snapshot
  task automatic snapshot(input string label);
    int          slot;
    int          valid_rows;
    logic [31:0] info;
    logic [31:0] status;
    irq_check = 0;
    if (!epochs_on) begin
      reg_write(A_EPOCH_LENGTH, 32'(epoch_step));
      epochs_on = 1;
    end
    valid_rows = lm_n;
    jump_time(epoch_step);
    slot = model_epoch();
    wait_epoch(hm_sequence, label);
    steps(4);
    reg_read(A_EPOCH_INFO, info);
    expect_equal({label, " EPOCH_INFO"}, 64'(info), 64'({16'(hm_sequence), 8'h0, 8'(slot)}));
    reg_read(A_STATUS, status);
    expect_equal({label, " STATUS after the snapshot"}, 64'(status), 64'h1);
    for (int r = 0; r < top_k && r <= valid_rows; r++) check_row(slot * top_k + r, valid_rows, label);
    check_list_state({label, " after the snapshot"});
    clear_epoch_done();
    check_read(A_STATUS, 32'h0, {label, " STATUS after the clear"});
  endtask

  // irq follows EPOCH_DONE and IRQ_ENABLE
  always @(axi_pre) begin
    if (irq_check && axi_rst_n && rst_n && irq !== (epoch_done_model & irq_enable_model)) begin
      irq_check = 0;
      mismatch($sformatf("irq %b, expected %b", irq, epoch_done_model & irq_enable_model));
    end
  end

  // AXI protocol watch
  int           writes_open = 0;
  int           reads_open = 0;
  logic         last_bvalid = 0;
  logic         last_bready = 0;
  logic [1:0]   last_bresp = 0;
  logic         last_rvalid = 0;
  logic         last_rready = 0;
  logic [33:0]  last_r = 0;
  int           rst_low_edges = 0;
  int           rst_high_edges = 0;
  bit           accept_forbidden = 0;
  bit           watch_axi = 0;

  always @(axi_pre) begin
    // forbid readiness from the second edge that sees rst_n low until the clear has ended
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_high_edges++;
      if (rst_high_edges > 64) rst_low_edges = 0;
    end
    accept_forbidden = rst_low_edges >= 2 && rst_high_edges <= 64;

    if (!axi_rst_n || !watch_axi) begin
      writes_open = 0;
      reads_open = 0;
      last_bvalid = 0;
      last_rvalid = 0;
    end else begin
      if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp !== last_bresp))
        mismatch("BVALID or BRESP changed before the handshake");
      if (last_rvalid && !last_rready && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} !== last_r))
        mismatch("RVALID, RRESP or RDATA changed before the handshake");
      if (s_axi_bvalid && writes_open == 0) mismatch("BVALID with no write open");
      if (s_axi_rvalid && reads_open == 0) mismatch("RVALID with no read open");
      if (s_axi_bvalid && s_axi_bready) writes_open--;
      if (s_axi_rvalid && s_axi_rready) reads_open--;
      if (s_axi_awvalid && s_axi_awready) writes_open++;
      if (s_axi_arvalid && s_axi_arready) reads_open++;
      if (accept_forbidden && axi_rst_n && (s_axi_awready || s_axi_wready || s_axi_arready))
        mismatch("the slave is ready while the core is in reset or clearing");
      last_bvalid = s_axi_bvalid;
      last_bready = s_axi_bready;
      last_bresp = s_axi_bresp;
      last_rvalid = s_axi_rvalid;
      last_rready = s_axi_rready;
      last_r = {s_axi_rresp, s_axi_rdata};
    end
  end


  // READY after rst_n. The core leaves reset at least two clk cycles after rst_n is registered
  // high, and READY stays low for 160 cycles more, so the earliest handshake edge is 163 edges
  // after the first edge that samples rst_n high. The upper bound is the bench's own allowance
  // for the staging of rst_n and the axi_clk READY flop, which the specification leaves open.
  localparam int OPEN_MIN = 163;
  localparam int OPEN_MAX = 170;

  longint rst_release_edge = 0;

  always @(axi_pre) begin
    if (rst_n && axi_rst_n && (s_axi_awready || s_axi_wready || s_axi_arready) &&
        cycle + 1 - rst_release_edge < OPEN_MIN)
      mismatch($sformatf("READY high %0d clk edges after rst_n rose, the earliest is %0d", cycle + 1 - rst_release_edge,
                         OPEN_MIN));
  end

  // Check the first read after a reset, presented while READY was still low
  task automatic check_open_time(input string label);
    longint opened;
    opened = ar_edge - rst_release_edge;
    $display("%s: %s accepted %0d clk edges after rst_n rose", test_name, label, opened);
    if (opened < OPEN_MIN || opened > OPEN_MAX)
      mismatch($sformatf("%s accepted %0d clk edges after rst_n rose, expected %0d..%0d", label, opened, OPEN_MIN, OPEN_MAX));
  endtask

  // Resets
  task automatic core_reset(input int length);
    @(clk_post);
    rst_n = 0;
    repeat (length) @(clk_post);
    rst_n = 1;
    rst_release_edge = cycle + 1;
    reset_release_cycle = cycle + 1;
    last_copy_cycle = -1;
    sb_reset();
  endtask

  task automatic axi_reset(input int length);
    @(axi_post);
    axi_rst_n = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    s_axi_bready = 0;
    s_axi_rready = 0;
    repeat (length) @(axi_post);
    axi_rst_n = 1;
  endtask

  // Wait until the slave answers after a reset, then count accepted descriptors from there
  task automatic wait_ready();
    logic [31:0] data;
    check_read(A_TOP_ID, TOP_ID, "TOP_ID");
    for (int p = 0; p < span(4); p++) desc_since_ready[p] = 0;
  endtask

  task automatic start_up();
    logic [31:0] params;
    sb_reset();
    repeat (8) @(axi_post);
    rst_n = 1;
    axi_rst_n = 1;
    rst_release_edge = cycle + 1;
    @(clk_post);
    reset_release_cycle = cycle;
    wait_ready();
    check_open_time("first read after the power-up reset");
    reg_read(A_TOP_PARAMS, params);
    top_k = params[7:0];
    if (top_k < 8 || top_k > KMAX) begin
      mismatch($sformatf("TOP_PARAMS K %0d outside 8..24", top_k));
      finish_run();
    end
    top_epochs = 256 / top_k;
    irq_check = 1;
    watch_axi = 1;
    expect_equal("TOP_PARAMS", 64'(params), 64'({8'h0, 8'(top_epochs), 8'h0, 8'(top_k)}));
    $display("%s: out of reset at cycle %0d, K %0d, %0d history epochs", test_name, cycle, top_k, top_epochs);
  endtask

  // Common setups
  task automatic congest_queues(input int first, input int last);
    for (int q = first; q <= last; q++) all_write(P_THRESHOLD + 12'(4 * q), 32'h0);
  endtask

  task automatic all_rates(input logic [15:0] rate);
    for (int b = 0; b < span(8); b++) all_write(P_RATE + 12'(4 * b), 32'(rate));
  endtask

  // Check the case files against the bench's own functions
  task automatic check_cases();
    logic [63:0] state;
    for (int i = 0; i < span(64); i++)
      if (signature(key_table[i][103:0]) !== key_table[i][144:104])
        mismatch($sformatf("key %0d: bench signature %011h, case file %011h", i, signature(key_table[i][103:0]),
                           key_table[i][144:104]));
    state = 64'h0123_4567_89AB_CDEF;
    for (int i = 0; i < span(16); i++) begin
      if (32'(state[29:0]) !== lfsr_table[i]) mismatch($sformatf("LFSR draw %0d differs from the case file", i));
      state = lfsr_advance(state);
    end
    state = 64'h1;
    for (int i = 16; i < span(32); i++) begin
      if (32'(state[29:0]) !== lfsr_table[i]) mismatch($sformatf("LFSR draw %0d after seed 0 differs", i));
      state = lfsr_advance(state);
    end
    checkpoint("case files");
  endtask

  `include "ccs_tb_tests.svh"

  // Run dispatch
  bit test_ready = 1'b0;

  initial begin
    $readmemh("tests/cases/keys.hex", key_table);
    $readmemh("tests/cases/lfsr.hex", lfsr_table);
    $readmemh("tests/cases/sparse.hex", sparse_table);
    $readmemh("tests/cases/mix.hex", mix_table);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    watchdog_cycles = (test_name == "saturation" || test_name == "ringload") ? 150000 : 60000;
    if ($value$plusargs("sweep_period=%d", watchdog_sweep)) watchdog_cycles += 2 * watchdog_sweep;
    span_offset = 0;
    $display("%s: starting, clk period %0d ps", test_name, period_ps);
    check_cases();
    start_up();
    test_ready = 1;
  end

  // One process per run keeps each generated function small

  initial begin
    wait (test_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "reset") begin
      test_reset();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "sampler") begin
      test_sampler();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "vote") begin
      test_vote();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "list") begin
      test_list();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "epoch") begin
      test_epoch();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "ringload") begin
      test_ringload();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (test_name == "saturation") begin
      test_saturation();
      finish_run();
    end
  end

  initial begin
    wait (test_ready);
    if (!(test_name inside {"workload", "idle", "reset", "registers", "sampler", "vote", "list", "epoch", "ringload",
                            "saturation"})) begin
      mismatch($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
