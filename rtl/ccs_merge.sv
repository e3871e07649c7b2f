// Candidate merge and top-k list

module ccs_merge #(
  parameter int K = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                cand0_valid,
  input  logic [103:0]        cand0_key,
  input  logic [27:0]         cand0_count,
  input  logic [8:0]          cand0_index,
  input  logic [31:0]         cand0_tag,
  input  logic [6:0]          cand0_queue,

  input  logic                cand1_valid,
  input  logic [103:0]        cand1_key,
  input  logic [27:0]         cand1_count,
  input  logic [8:0]          cand1_index,
  input  logic [31:0]         cand1_tag,
  input  logic [6:0]          cand1_queue,

  input  logic                cand2_valid,
  input  logic [103:0]        cand2_key,
  input  logic [27:0]         cand2_count,
  input  logic [8:0]          cand2_index,
  input  logic [31:0]         cand2_tag,
  input  logic [6:0]          cand2_queue,

  input  logic                cand3_valid,
  input  logic [103:0]        cand3_key,
  input  logic [27:0]         cand3_count,
  input  logic [8:0]          cand3_index,
  input  logic [31:0]         cand3_tag,
  input  logic [6:0]          cand3_queue,

  output logic                cand_grant0,
  output logic                cand_grant1,
  output logic                cand_grant2,
  output logic                cand_grant3,

  output logic [27:0]         floor_count,

  input  logic                list_clear,
  output logic [K-1:0][181:0] list_entry,
  output logic [K-1:0]        list_valid,
  output logic [4:0]          list_count
);

  // Entry fields as in a history row
  localparam int EntryWidth = 182;
  localparam int CountLsb = 154;
  localparam int MatchWidth = 43;

  // Rotate the grants

  logic [3:0] grant;

  always_ff @(posedge clk) begin
    if (!rst_n) grant <= 4'b0001;
    else grant <= {grant[2:0], grant[3]};
  end

  assign cand_grant0 = grant[0];
  assign cand_grant1 = grant[1];
  assign cand_grant2 = grant[2];
  assign cand_grant3 = grant[3];

  // Capture the pipe buses

  // Capture every bus every cycle with no logic in front, because the buses
  // from the outer pipes use the whole cycle on the wire.
  logic [3:0]                    input_valid;
  logic [3:0][EntryWidth-3:0]    input_data;

  always_ff @(posedge clk) begin
    if (!rst_n) input_valid <= '0;
    else input_valid <= {cand3_valid, cand2_valid, cand1_valid, cand0_valid};
  end

  always_ff @(posedge clk) begin
    input_data[0] <= {cand0_count, cand0_key, cand0_queue, cand0_tag, cand0_index};
    input_data[1] <= {cand1_count, cand1_key, cand1_queue, cand1_tag, cand1_index};
    input_data[2] <= {cand2_count, cand2_key, cand2_queue, cand2_tag, cand2_index};
    input_data[3] <= {cand3_count, cand3_key, cand3_queue, cand3_tag, cand3_index};
  end

  // Gate the list clock

  // Take the enable from flops of its own, because input_valid fans out to
  // the whole select. list_hold is set a cycle ahead of compare_valid and
  // update_valid.
  logic         compare_valid;
  logic         update_valid;
  logic [3:0]   list_inputs;
  logic         list_hold;
  logic         list_clock_enable;
  logic         list_clk;

  always_ff @(posedge clk) begin
    list_inputs <= {cand3_valid, cand2_valid, cand1_valid, cand0_valid};
    list_hold <= (|input_valid) || compare_valid;
  end

  assign list_clock_enable = !rst_n || list_clear || (|list_inputs) || list_hold;

  ccs_clock_gate u_list_gate (
    .clk       (clk),
    .enable    (list_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (list_clk)
  );

  // Select the granted pipe

  // The grant rotation lets at most one pipe send per cycle, so an AND-OR
  // select is enough.
  logic [EntryWidth-1:0] selected_entry;

  always_comb begin
    selected_entry = '0;
    for (int p = 0; p < 4; p++) begin
      if (input_valid[p]) selected_entry = selected_entry | {input_data[p], 2'(p)};
    end
  end

  logic [EntryWidth-1:0] compare_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) compare_valid <= 1'b0;
    else compare_valid <= |input_valid;
  end

  always_ff @(posedge list_clk) begin
    compare_entry <= selected_entry;
  end

  // Hold the update stage

  logic [EntryWidth-1:0] update_entry;
  logic [K-1:0]          update_ge;
  logic [K-1:0]          update_ahead;

  // Decode the update stage

  // ahead_of_place marks the positions before the candidate's new place, and
  // ahead_of_match those before the matched entry (all of them without a match).
  logic [K:0]   update_ge_ext;
  logic [K-1:0] ahead_of_place;
  logic [K-1:0] ahead_of_match;
  logic [K-1:0] at_place;
  logic [K-1:0] take_keep;
  logic [K-1:0] take_up;
  logic [K-1:0] take_down;
  logic [K-1:0] take_new;

  assign update_ge_ext = {1'b0, update_ge};

  for (genvar i = 0; i < K; i++) begin : g_decode
    logic ahead_before;
    logic match_before;

    // At the last entry whose count is >= the candidate's, the new place is
    // one higher when the matched entry leaves from at or above it.
    assign ahead_of_match[i] = update_ahead[i];
    assign ahead_of_place[i] = update_ge_ext[i+1] || (update_ge_ext[i] && ahead_of_match[i]);

    if (i == 0) begin : g_first
      assign ahead_before = 1'b1;
      assign match_before = 1'b1;
    end else begin : g_rest
      assign ahead_before = ahead_of_place[i-1];
      assign match_before = ahead_of_match[i-1];
    end

    assign at_place[i] = !ahead_of_place[i] && ahead_before;

    // Keep only the update-stage candidate on a clear, because it belongs to
    // the new epoch.
    assign take_keep[i] = !list_clear && (!update_valid ||
                          (ahead_of_place[i] && ahead_of_match[i]) ||
                          (!ahead_of_place[i] && !at_place[i] && !match_before));
    assign take_up[i]   = !list_clear && update_valid && ahead_of_place[i] && !ahead_of_match[i];
    assign take_down[i] = !list_clear && update_valid && !ahead_of_place[i] && !at_place[i] && match_before;
    assign take_new[i]  = update_valid && (list_clear ? (i == 0) : at_place[i]);
  end

  // Compare against the current list

  // raw_ahead(i) is set while no entry at or above position i matches.
  logic [K-1:0] raw_match;
  logic [K+1:0] raw_ge;
  logic [K+1:0] raw_ahead;
  logic         new_ge;
  logic         new_match;

  // Offset raw_ge and raw_ahead by one so that positions -1 and K exist.
  assign raw_ge[0] = 1'b0;
  assign raw_ge[K+1] = 1'b0;
  assign raw_ahead[0] = 1'b1;
  assign raw_ahead[K+1] = raw_ahead[K];

  for (genvar i = 0; i < K; i++) begin : g_compare
    assign raw_ge[i+1] = list_valid[i] &&
                         (list_entry[i][EntryWidth-1:CountLsb] >= compare_entry[EntryWidth-1:CountLsb]);
    assign raw_match[i] = list_valid[i] &&
                          (list_entry[i][MatchWidth-1:0] == compare_entry[MatchWidth-1:0]);
    assign raw_ahead[i+1] = ~|raw_match[i:0];
  end

  assign new_ge = update_entry[EntryWidth-1:CountLsb] >= compare_entry[EntryWidth-1:CountLsb];
  assign new_match = update_entry[MatchWidth-1:0] == compare_entry[MatchWidth-1:0];

  // Forward through the update in flight

  // The list changes at the same edge that registers these results, so they
  // are moved exactly as the update moves the entries. The match is carried
  // as its prefix, which keeps the prefix OR out of the update stage. A
  // position whose entry set gains or loses the update-stage candidate takes
  // new_match into account, because that candidate and the entry it replaced
  // share their key.
  logic [K-1:0] next_ge;
  logic [K-1:0] next_ahead;

  for (genvar i = 0; i < K; i++) begin : g_forward
    assign next_ge[i] = (take_keep[i] && raw_ge[i+1]) ||
                        (take_up[i] && raw_ge[i+2]) ||
                        (take_down[i] && raw_ge[i]) ||
                        (take_new[i] && new_ge);
    assign next_ahead[i] = list_clear ? !(update_valid && new_match) :
                           (take_keep[i] && raw_ahead[i+1] &&
                            (!update_valid || ahead_of_place[i] || !new_match)) ||
                           (take_up[i] && (raw_ahead[i+2] || new_match)) ||
                           (take_down[i] && raw_ahead[i] && !new_match) ||
                           (take_new[i] && !new_match &&
                            (ahead_of_match[i] ? raw_ahead[i] : raw_ahead[i+1]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) update_valid <= 1'b0;
    else update_valid <= compare_valid;
  end

  always_ff @(posedge list_clk) begin
    update_entry <= compare_entry;
    update_ge <= next_ge;
    update_ahead <= next_ahead;
  end

  // Move the list entries

  logic [K+1:0][EntryWidth-1:0] list_ext;
  logic [K+1:0]                 valid_ext;
  logic [K-1:0][EntryWidth-1:0] next_entry;
  logic [K-1:0]                 next_valid;

  assign list_ext = {{EntryWidth{1'b0}}, list_entry, {EntryWidth{1'b0}}};
  assign valid_ext = {1'b0, list_valid, 1'b0};

  for (genvar i = 0; i < K; i++) begin : g_move
    assign next_entry[i] = ({EntryWidth{take_keep[i]}} & list_ext[i+1]) |
                           ({EntryWidth{take_up[i]}} & list_ext[i+2]) |
                           ({EntryWidth{take_down[i]}} & list_ext[i]) |
                           ({EntryWidth{take_new[i]}} & update_entry);
    assign next_valid[i] = (take_keep[i] && valid_ext[i+1]) ||
                           (take_up[i] && valid_ext[i+2]) ||
                           (take_down[i] && valid_ext[i]) ||
                           take_new[i];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) list_valid <= '0;
    else list_valid <= next_valid;
  end

  always_ff @(posedge list_clk) begin
    list_entry <= next_entry;
  end

  // Register the floor and entry count

  logic [4:0] valid_total;

  always_comb begin
    valid_total = '0;
    for (int i = 0; i < K; i++) begin
      if (list_valid[i]) valid_total = 5'(i + 1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_count <= '0;
      list_count <= '0;
    end else begin
      floor_count <= list_valid[K-1] ? list_entry[K-1][EntryWidth-1:CountLsb] : 28'd0;
      list_count <= valid_total;
    end
  end

endmodule
