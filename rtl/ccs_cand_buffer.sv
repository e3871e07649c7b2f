// Candidate buffer

module ccs_cand_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         offer_valid,
  input  logic [103:0] offer_key,
  input  logic [27:0]  offer_count,
  input  logic [8:0]   offer_index,
  input  logic [31:0]  offer_tag,
  input  logic [6:0]   offer_queue,

  input  logic         grant,
  output logic         cand_valid,
  output logic [103:0] cand_key,
  output logic [27:0]  cand_count,
  output logic [8:0]   cand_index,
  output logic [31:0]  cand_tag,
  output logic [6:0]   cand_queue,
  output logic         cand_drop
);

  localparam int ENTRIES = 4;
  localparam int WIDTH = 104 + 28 + 9 + 32 + 7;
  localparam int INDEX_LOW = 32 + 7;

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

  // Entries, oldest in slot 0
  logic [ENTRIES-1:0] entry_valid;
  logic [WIDTH-1:0]   entry_data [ENTRIES];
  logic [8:0]         entry_index [ENTRIES];
  logic [WIDTH-1:0]   offer_data;

  assign offer_data = {offer_key, offer_count, offer_index, offer_tag, offer_queue};

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      entry_index[i] = entry_data[i][INDEX_LOW +: 9];
    end
  end

  // Match the offer against waiting entries. The entry that leaves in a
  // grant cycle is not matched, so a newer offer for it takes a new slot.
  logic               leaving;
  logic [ENTRIES-1:0] match;
  logic               matched;
  logic [2:0]         occupied;
  logic [2:0]         free_slot;
  logic               accept;

  assign leaving = grant & entry_valid[0];

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      match[i] = entry_valid[i] && entry_index[i] == offer_index && !(leaving && i == 0);
    end
    occupied = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      occupied = occupied + {2'd0, entry_valid[i]};
    end
  end

  assign matched = |match;
  assign free_slot = occupied - {2'd0, leaving};
  assign accept = matched | (free_slot != 3'(ENTRIES));

  // Shift on a grant and write the offer
  logic [ENTRIES-1:0] next_valid;
  logic [ENTRIES-1:0] write_slot;
  logic [ENTRIES-1:0] shifted_valid;
  logic [ENTRIES-1:0] shifted_match;

  assign shifted_valid = leaving ? {1'b0, entry_valid[ENTRIES-1:1]} : entry_valid;
  assign shifted_match = leaving ? {1'b0, match[ENTRIES-1:1]} : match;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      write_slot[i] = offer_valid && (matched ? shifted_match[i] : free_slot == 3'(i));
    end
  end

  assign next_valid = shifted_valid | write_slot;

  always_ff @(posedge clk) begin
    if (!reset_n_q) begin
      entry_valid <= '0;
      cand_valid <= 1'b0;
      cand_drop <= 1'b0;
    end else begin
      entry_valid <= next_valid;
      cand_valid <= leaving;
      cand_drop <= offer_valid & ~accept;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (write_slot[i]) entry_data[i] <= offer_data;
      else if (leaving && i < ENTRIES - 1) entry_data[i] <= entry_data[i + 1];
    end
  end

  // Output registers
  always_ff @(posedge gated_clk) begin
    if (!reset_n_q) begin
      {cand_key, cand_count, cand_index, cand_tag, cand_queue} <= '0;
    end else if (leaving) begin
      {cand_key, cand_count, cand_index, cand_tag, cand_queue} <= entry_data[0];
    end
  end

  // Root gate enable
  assign gate_enable = ~reset_n_q | offer_valid | (|entry_valid);

endmodule
