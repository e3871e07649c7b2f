// Vote table pipeline

module ccs_vote (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         sample_valid,
  output logic         sample_ready,
  input  logic [103:0] sample_key,
  input  logic [13:0]  sample_length,
  input  logic [6:0]   sample_queue,

  input  logic [23:0]  sweep_period,
  input  logic [27:0]  floor_count,

  input  logic         peek_request,
  input  logic [8:0]   peek_index,
  output logic         peek_done,
  output logic [31:0]  peek_tag,
  output logic [27:0]  peek_count,
  output logic [3:0]   peek_age,

  output logic         clear_busy,
  output logic         sweep_running,

  output logic         count_hit,
  output logic         count_miss,
  output logic         count_replace,
  output logic         count_stale,
  output logic         count_update,

  output logic         offer_valid,
  output logic [103:0] offer_key,
  output logic [27:0]  offer_count,
  output logic [8:0]   offer_index,
  output logic [31:0]  offer_tag,
  output logic [6:0]   offer_queue
);

  localparam int SOURCES = 7;

  // Forwarding sources: the bank data, then the update and sweep
  // results of the last three cycles, newest first
  localparam int SOURCE_BANK = 0;
  localparam int SOURCE_R1 = 1;
  localparam int SOURCE_R1_SWEEP = 2;
  localparam int SOURCE_R2 = 3;
  localparam int SOURCE_R2_SWEEP = 4;
  localparam int SOURCE_R3 = 5;
  localparam int SOURCE_R3_SWEEP = 6;

  // Reset register and root clock gate
  logic reset_n_q;
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  ccs_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // Clear engine
  logic       clear_busy_q;
  logic [6:0] clear_address;
  logic       clear_write;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      clear_busy_q <= 1'b1;
      clear_address <= '0;
    end else if (clear_busy_q) begin
      clear_address <= clear_address + 7'd1;
      if (&clear_address) clear_busy_q <= 1'b0;
    end
  end

  assign clear_write = reset_n_q & clear_busy_q;
  assign clear_busy = clear_busy_q;

  // V0 sample register
  logic         sample_take;
  logic         v0_valid;
  logic [103:0] v0_key;
  logic [13:0]  v0_length;
  logic [6:0]   v0_queue;

  // A peek request holds the next sample in the FIFO for one cycle, so that
  // the update two cycles later leaves every bank free for the peek
  assign sample_ready = reset_n_q & ~clear_busy_q & ~peek_request;
  assign sample_take = sample_valid & sample_ready;

  always_ff @(posedge clk) begin
    if (!reset_n_q) v0_valid <= 1'b0;
    else v0_valid <= sample_take;
  end

  always_ff @(posedge gated_clk) begin
    if (sample_take) begin
      v0_key <= sample_key;
      v0_length <= sample_length;
      v0_queue <= sample_queue;
    end
  end

  // V1 hash
  logic [40:0]  v0_signature;
  logic         v1_valid;
  logic [103:0] v1_key;
  logic [13:0]  v1_length;
  logic [6:0]   v1_queue;
  logic [31:0]  v1_tag;
  logic [8:0]   v1_index;

  ccs_hash u_hash (
    .key       (v0_key),
    .signature (v0_signature)
  );

  always_ff @(posedge clk) begin
    if (!reset_n_q) v1_valid <= 1'b0;
    else v1_valid <= v0_valid;
  end

  always_ff @(posedge gated_clk) begin
    v1_key <= v0_key;
    v1_length <= v0_length;
    v1_queue <= v0_queue;
    v1_tag <= v0_signature[40:9];
    v1_index <= v0_signature[8:0];
  end

  // Sweep timer
  logic [23:0] sweep_timer;
  logic        sweep_pending;
  logic        sweep_fire;
  logic        sweep_start;

  assign sweep_fire = (sweep_period != 24'd0) && ({1'b0, sweep_timer} + 25'd1 >= {1'b0, sweep_period});

  always_ff @(posedge clk) begin
    if (!reset_n_q || sweep_period == 24'd0) begin
      sweep_timer <= '0;
      sweep_pending <= 1'b0;
    end else begin
      sweep_timer <= sweep_fire ? 24'd0 : sweep_timer + 24'd1;
      sweep_pending <= (sweep_pending & ~sweep_start) | sweep_fire;
    end
  end

  // Side slot: a peek, else a sweep, in a bank that the update leaves free.
  // The peek issues one or two cycles after its request: the cycle that the
  // request holds the FIFO reaches V1 as a cycle with no update.
  logic       side_allowed;
  logic [3:0] update_bank_busy;
  logic       peek_pending;
  logic [8:0] peek_index_q;
  logic       peek_issue;
  logic       sweep_running_q;
  logic [3:0] sweep_bank_done;
  logic [6:0] sweep_pointer [4];
  logic [1:0] sweep_next_bank;
  logic       sweep_found;
  logic [1:0] sweep_bank;
  logic       sweep_issue;
  logic       side_issue;
  logic [8:0] side_index;

  assign side_allowed = reset_n_q & ~clear_busy_q;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      update_bank_busy[b] = v1_valid && v1_index[8:7] == 2'(b);
    end
  end

  assign peek_issue = side_allowed & peek_pending & ~update_bank_busy[peek_index_q[8:7]];

  // pick the first free bank from the round-robin pointer
  always_comb begin
    logic [1:0] bank;
    sweep_found = 1'b0;
    sweep_bank = sweep_next_bank;
    for (int offset = 0; offset < 4; offset++) begin
      bank = sweep_next_bank + 2'(offset);
      if (!sweep_found && !sweep_bank_done[bank] && !update_bank_busy[bank]) begin
        sweep_found = 1'b1;
        sweep_bank = bank;
      end
    end
  end

  assign sweep_issue = side_allowed & sweep_running_q & ~peek_issue & sweep_found;
  assign side_issue = peek_issue | sweep_issue;
  assign side_index = peek_issue ? peek_index_q : {sweep_bank, sweep_pointer[sweep_bank]};
  assign sweep_start = side_allowed & sweep_pending & ~sweep_running_q;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      sweep_running_q <= 1'b0;
      sweep_bank_done <= '0;
      sweep_next_bank <= '0;
      for (int b = 0; b < 4; b++) sweep_pointer[b] <= '0;
    end else if (sweep_start) begin
      sweep_running_q <= 1'b1;
      sweep_bank_done <= '0;
      for (int b = 0; b < 4; b++) sweep_pointer[b] <= '0;
    end else if (sweep_issue) begin
      sweep_pointer[sweep_bank] <= sweep_pointer[sweep_bank] + 7'd1;
      sweep_next_bank <= sweep_bank + 2'd1;
      if (&sweep_pointer[sweep_bank]) begin
        sweep_bank_done[sweep_bank] <= 1'b1;
        if ((sweep_bank_done | (4'b1 << sweep_bank)) == 4'hF) sweep_running_q <= 1'b0;
      end
    end
  end

  assign sweep_running = sweep_running_q;

  // Peek request
  always_ff @(posedge clk) begin
    if (!reset_n_q) peek_pending <= 1'b0;
    else if (peek_request) peek_pending <= 1'b1;
    else if (peek_issue) peek_pending <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (peek_request) peek_index_q <= peek_index;
  end

  // V2 bank read
  logic [3:0]   bank_read_enable;
  logic [6:0]   bank_read_address [4];
  logic [63:0]  bank_read_data [4];
  logic [3:0]   bank_write_enable;
  logic [6:0]   bank_write_address [4];
  logic [63:0]  bank_write_data [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_read_enable[b] = update_bank_busy[b] | (side_issue && side_index[8:7] == 2'(b));
      bank_read_address[b] = update_bank_busy[b] ? v1_index[6:0] : side_index[6:0];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    ccs_vote_bank u_bank (
      .clk           (clk),
      .read_enable   (bank_read_enable[b]),
      .read_addr     (bank_read_address[b]),
      .read_data     (bank_read_data[b]),
      .write_enable  (bank_write_enable[b]),
      .write_addr    (bank_write_address[b]),
      .write_data    (bank_write_data[b])
    );
  end

  logic         v2_valid;
  logic [103:0] v2_key;
  logic [13:0]  v2_length;
  logic [6:0]   v2_queue;
  logic [31:0]  v2_tag;
  logic [8:0]   v2_index;
  logic         v2_side_valid;
  logic         v2_side_peek;
  logic [8:0]   v2_side_index;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      v2_valid <= 1'b0;
      v2_side_valid <= 1'b0;
    end else begin
      v2_valid <= v1_valid;
      v2_side_valid <= side_issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    v2_key <= v1_key;
    v2_length <= v1_length;
    v2_queue <= v1_queue;
    v2_tag <= v1_tag;
    v2_index <= v1_index;
    v2_side_peek <= peek_issue;
    v2_side_index <= side_index;
  end

  // V3 read data and forwarding select
  logic         v3_valid;
  logic [103:0] v3_key;
  logic [13:0]  v3_length;
  logic [6:0]   v3_queue;
  logic [31:0]  v3_tag;
  logic [8:0]   v3_index;
  logic [63:0]  v3_data;
  logic [SOURCES-1:0] v3_select;
  logic         v3_side_valid;
  logic         v3_side_peek;
  logic [8:0]   v3_side_index;
  logic [63:0]  v3_side_data;
  logic [SOURCES-1:0] v3_side_select;
  logic         v3_data_resident;

  logic         r1_valid;
  logic [8:0]   r1_index;
  logic [63:0]  r1_entry;
  logic         r1_resident;
  logic         r1_sweep_valid;
  logic [8:0]   r1_sweep_index;
  logic [63:0]  r1_sweep_entry;
  logic         r1_sweep_resident;
  logic         r2_valid;
  logic [8:0]   r2_index;
  logic [63:0]  r2_entry;
  logic         r2_resident;
  logic         r2_sweep_valid;
  logic [8:0]   r2_sweep_index;
  logic [63:0]  r2_sweep_entry;
  logic         r2_sweep_resident;
  logic [63:0]  r3_entry;
  logic         r3_resident;
  logic [63:0]  r3_sweep_entry;
  logic         r3_sweep_resident;

  // Select the newest result for an index one cycle ahead. The
  // operations now in V4, R1 and R2 are R1, R2 and R3 next cycle, so the
  // compare stays out of the V4 loop.
  function automatic logic [SOURCES-1:0] forward_select(input logic [8:0] index);
    logic [SOURCES-1:0] match;
    logic [SOURCES-1:0] select;
    match[SOURCE_BANK] = 1'b0;
    match[SOURCE_R1] = v3_valid && v3_index == index;
    match[SOURCE_R1_SWEEP] = v3_side_valid && !v3_side_peek && v3_side_index == index;
    match[SOURCE_R2] = r1_valid && r1_index == index;
    match[SOURCE_R2_SWEEP] = r1_sweep_valid && r1_sweep_index == index;
    match[SOURCE_R3] = r2_valid && r2_index == index;
    match[SOURCE_R3_SWEEP] = r2_sweep_valid && r2_sweep_index == index;
    select = SOURCES'(1) << SOURCE_BANK;
    for (int s = SOURCES - 1; s > SOURCE_BANK; s--) begin
      if (match[s]) select = SOURCES'(1) << s;
    end
    return select;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      v3_valid <= 1'b0;
      v3_side_valid <= 1'b0;
    end else begin
      v3_valid <= v2_valid;
      v3_side_valid <= v2_side_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    v3_key <= v2_key;
    v3_length <= v2_length;
    v3_queue <= v2_queue;
    v3_tag <= v2_tag;
    v3_index <= v2_index;
    v3_data <= bank_read_data[v2_index[8:7]];
    v3_data_resident <= |bank_read_data[v2_index[8:7]][31:4];
    v3_select <= forward_select(v2_index);
    v3_side_peek <= v2_side_peek;
    v3_side_index <= v2_side_index;
    v3_side_data <= bank_read_data[v2_side_index[8:7]];
    v3_side_select <= forward_select(v2_side_index);
  end

  // V4 forward select
  logic [63:0] entry;
  logic [63:0] side_entry;

  always_comb begin
    entry = ({64{v3_select[SOURCE_BANK]}} & v3_data)
          | ({64{v3_select[SOURCE_R1]}} & r1_entry)
          | ({64{v3_select[SOURCE_R1_SWEEP]}} & r1_sweep_entry)
          | ({64{v3_select[SOURCE_R2]}} & r2_entry)
          | ({64{v3_select[SOURCE_R2_SWEEP]}} & r2_sweep_entry)
          | ({64{v3_select[SOURCE_R3]}} & r3_entry)
          | ({64{v3_select[SOURCE_R3_SWEEP]}} & r3_sweep_entry);
    side_entry = ({64{v3_side_select[SOURCE_BANK]}} & v3_side_data)
               | ({64{v3_side_select[SOURCE_R1]}} & r1_entry)
               | ({64{v3_side_select[SOURCE_R1_SWEEP]}} & r1_sweep_entry)
               | ({64{v3_side_select[SOURCE_R2]}} & r2_entry)
               | ({64{v3_side_select[SOURCE_R2_SWEEP]}} & r2_sweep_entry)
               | ({64{v3_side_select[SOURCE_R3]}} & r3_entry)
               | ({64{v3_side_select[SOURCE_R3_SWEEP]}} & r3_sweep_entry);
  end

  // V4 update
  logic [31:0] entry_tag;
  logic [27:0] entry_count;
  logic [3:0]  entry_age;
  logic        entry_resident;
  logic        vote_hit;
  logic [28:0] count_sum;
  logic [27:0] count_saturated;
  logic [27:0] count_remainder;
  logic        count_within;
  (* keep *) logic vote_replace;
  (* keep *) logic vote_stale;
  logic [63:0] result;

  assign entry_tag = entry[63:32];
  assign entry_count = entry[31:4];
  assign entry_age = entry[3:0];

  // Compare the tag and test the count of every source before the
  // select, to keep the mux out of the hit path
  logic [SOURCES-1:0] source_resident;
  logic [SOURCES-1:0] source_tag_match;

  assign source_resident[SOURCE_BANK] = v3_data_resident;
  assign source_resident[SOURCE_R1] = r1_resident;
  assign source_resident[SOURCE_R1_SWEEP] = r1_sweep_resident;
  assign source_resident[SOURCE_R2] = r2_resident;
  assign source_resident[SOURCE_R2_SWEEP] = r2_sweep_resident;
  assign source_resident[SOURCE_R3] = r3_resident;
  assign source_resident[SOURCE_R3_SWEEP] = r3_sweep_resident;

  assign source_tag_match[SOURCE_BANK] = v3_data[63:32] == v3_tag;
  assign source_tag_match[SOURCE_R1] = r1_entry[63:32] == v3_tag;
  assign source_tag_match[SOURCE_R1_SWEEP] = r1_sweep_entry[63:32] == v3_tag;
  assign source_tag_match[SOURCE_R2] = r2_entry[63:32] == v3_tag;
  assign source_tag_match[SOURCE_R2_SWEEP] = r2_sweep_entry[63:32] == v3_tag;
  assign source_tag_match[SOURCE_R3] = r3_entry[63:32] == v3_tag;
  assign source_tag_match[SOURCE_R3_SWEEP] = r3_sweep_entry[63:32] == v3_tag;

  assign entry_resident = |(v3_select & source_resident);
  assign vote_hit = |(v3_select & source_resident & source_tag_match);
  assign count_sum = {1'b0, entry_count} + {15'd0, v3_length};
  assign count_saturated = count_sum[27:0] | {28{count_sum[28]}};
  assign count_remainder = entry_count - {14'd0, v3_length};
  assign count_within = entry_count <= {14'd0, v3_length};

  // Revision B ORs vote_stale into vote_replace, so both nets keep their names
  assign vote_replace = ~vote_hit & count_within;
  assign vote_stale = ~vote_hit & entry_resident & (&entry_age);

  logic vote_decrement;

  // Decode the decrement from vote_replace, so that the revision B OR
  // also turns the decrement off
  assign vote_decrement = ~vote_hit & ~vote_replace;
  assign result = ({64{vote_hit}} & {v3_tag, count_saturated, 4'd0})
                | ({64{vote_replace}} & {v3_tag, 14'd0, v3_length, 4'd0})
                | ({64{vote_decrement}} & {entry_tag, count_remainder, entry_age});

  // V4 sweep and peek
  logic [63:0] side_result;
  logic [3:0]  side_age;

  assign side_age = side_entry[3:0];
  assign side_result = {side_entry[63:4], side_age + {3'd0, ~&side_age}};

  // V4 result registers
  logic         r1_offer;
  logic [103:0] r1_key;
  logic [6:0]   r1_queue;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      r1_valid <= 1'b0;
      r1_sweep_valid <= 1'b0;
      r2_valid <= 1'b0;
      r2_sweep_valid <= 1'b0;
    end else begin
      r1_valid <= v3_valid;
      r1_sweep_valid <= v3_side_valid & ~v3_side_peek;
      r2_valid <= r1_valid;
      r2_sweep_valid <= r1_sweep_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    r1_index <= v3_index;
    r1_entry <= result;
    r1_resident <= ~vote_replace | (v3_length != 14'd0);
    r1_offer <= vote_hit | vote_replace;
    r1_key <= v3_key;
    r1_queue <= v3_queue;
    r1_sweep_index <= v3_side_index;
    r1_sweep_entry <= side_result;
    r1_sweep_resident <= |side_entry[31:4];
    r2_index <= r1_index;
    r2_entry <= r1_entry;
    r2_resident <= r1_resident;
    r2_sweep_index <= r1_sweep_index;
    r2_sweep_entry <= r1_sweep_entry;
    r2_sweep_resident <= r1_sweep_resident;
    r3_entry <= r2_entry;
    r3_resident <= r2_resident;
    r3_sweep_entry <= r2_sweep_entry;
    r3_sweep_resident <= r2_sweep_resident;
  end

  // Counter pulses
  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      count_hit <= 1'b0;
      count_miss <= 1'b0;
      count_replace <= 1'b0;
      count_stale <= 1'b0;
      count_update <= 1'b0;
    end else begin
      count_hit <= v3_valid & vote_hit;
      count_miss <= v3_valid & ~vote_hit;
      count_replace <= v3_valid & vote_replace;
      count_stale <= v3_valid & vote_stale;
      count_update <= v3_valid;
    end
  end

  // Peek data
  always_ff @(posedge clk) begin
    if (!reset_n_q) peek_done <= 1'b0;
    else peek_done <= v3_side_valid & v3_side_peek;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n_q) begin
      peek_tag <= '0;
      peek_count <= '0;
      peek_age <= '0;
    end else if (v3_side_valid && v3_side_peek) begin
      peek_tag <= side_entry[63:32];
      peek_count <= side_entry[31:4];
      peek_age <= side_entry[3:0];
    end
  end

  // V5 write back, or clear
  always_comb begin
    logic update_here;
    logic sweep_here;
    for (int b = 0; b < 4; b++) begin
      update_here = r1_valid && r1_index[8:7] == 2'(b);
      sweep_here = r1_sweep_valid && r1_sweep_index[8:7] == 2'(b);
      bank_write_enable[b] = update_here | sweep_here | clear_write;
      bank_write_address[b] = update_here ? r1_index[6:0] : sweep_here ? r1_sweep_index[6:0] : clear_address;
      bank_write_data[b] = ({64{update_here}} & r1_entry) | ({64{sweep_here}} & r1_sweep_entry);
    end
  end

  // Candidate offer
  assign offer_valid = r1_valid & r1_offer & (r1_entry[31:4] > floor_count);
  assign offer_key = r1_key;
  assign offer_count = r1_entry[31:4];
  assign offer_index = r1_index;
  assign offer_tag = r1_entry[63:32];
  assign offer_queue = r1_queue;

  // Root gate enable. gate_hold is set a cycle ahead of the reset, the
  // clear, the sweep, a pending peek and every valid stage, and may stay set
  // a cycle longer. The FIFO's registered non-empty flag stands for
  // sample_take, so the enable is an OR of three flops.
  logic gate_next;
  logic gate_hold;

  assign gate_next = ~rst_n | ~reset_n_q | clear_busy_q | peek_request | peek_pending
                   | sweep_pending | sweep_running_q | sample_valid
                   | v0_valid | v1_valid | v2_valid | v3_valid | r1_valid
                   | v2_side_valid | v3_side_valid | r1_sweep_valid;

  always_ff @(posedge clk) begin
    gate_hold <= gate_next;
  end

  assign gate_enable = gate_hold | sample_valid | peek_request;

endmodule
