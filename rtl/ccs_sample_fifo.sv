// Sample FIFO with ring and vote read pointers

module ccs_sample_fifo (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic         write_sample,
  input  logic [134:0] write_entry,
  output logic         sample_pushed,
  output logic         sample_dropped,

  output logic         ring_valid,
  output logic [134:0] ring_entry,
  input  logic         ring_take,

  output logic         vote_valid,
  output logic [134:0] vote_entry,
  input  logic         vote_take
);

  logic [3:0] write_pointer;
  logic [3:0] ring_pointer;
  logic [3:0] vote_pointer;
  logic       full;

  // Flag full while either reader is a whole lap behind
  assign full = (write_pointer == {~ring_pointer[3], ring_pointer[2:0]})
              | (write_pointer == {~vote_pointer[3], vote_pointer[2:0]});

  assign sample_pushed  = write_valid & write_sample & ~full;
  assign sample_dropped = write_valid & write_sample & full;

  assign ring_valid = ring_pointer != write_pointer;
  assign vote_valid = vote_pointer != write_pointer;

  // Advance the pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      ring_pointer  <= '0;
      vote_pointer  <= '0;
    end else begin
      if (sample_pushed) write_pointer <= write_pointer + 4'd1;
      if (ring_take & ring_valid) ring_pointer <= ring_pointer + 4'd1;
      if (vote_take & vote_valid) vote_pointer <= vote_pointer + 4'd1;
    end
  end

  // Gate each storage entry in place of a load enable
  logic [134:0] storage [8];

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic         entry_clk;
    logic [134:0] entry;

    // Write every decision into the free slot; only a sample moves the
    // pointer, so the write stays off the draw compare path.
    ccs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_valid && !full && write_pointer[2:0] == 3'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry;
    end

    assign storage[i] = entry;
  end

  assign ring_entry = storage[ring_pointer[2:0]];
  assign vote_entry = storage[vote_pointer[2:0]];

endmodule
