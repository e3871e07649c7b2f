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

  // Advance the pointers
  logic [3:0] write_pointer_next;
  logic [3:0] ring_pointer_next;
  logic [3:0] vote_pointer_next;

  assign write_pointer_next = write_pointer + 4'(sample_pushed);
  assign ring_pointer_next  = ring_pointer + 4'(ring_take & ring_valid);
  assign vote_pointer_next  = vote_pointer + 4'(vote_take & vote_valid);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      ring_pointer  <= '0;
      vote_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      ring_pointer  <= ring_pointer_next;
      vote_pointer  <= vote_pointer_next;
    end
  end

  // Register the flags that clock gates use. Each is formed from the next
  // pointers, so it equals its pointer compare in every cycle.
  logic       ring_nonempty;
  logic       vote_nonempty;
  logic [7:0] entry_open;
  logic       full_next;

  assign full_next = (write_pointer_next == {~ring_pointer_next[3], ring_pointer_next[2:0]})
                   | (write_pointer_next == {~vote_pointer_next[3], vote_pointer_next[2:0]});

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_nonempty <= 1'b0;
      vote_nonempty <= 1'b0;
      entry_open <= 8'b1;
    end else begin
      ring_nonempty <= ring_pointer_next != write_pointer_next;
      vote_nonempty <= vote_pointer_next != write_pointer_next;
      for (int i = 0; i < 8; i++) entry_open[i] <= !full_next && write_pointer_next[2:0] == 3'(i);
    end
  end

  assign ring_valid = ring_nonempty;
  assign vote_valid = vote_nonempty;

  // Gate each storage entry in place of a load enable
  logic [134:0] storage [8];

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic         entry_clk;
    logic [134:0] entry;

    // Write every decision into the free slot; only a sample moves the
    // pointer, so the write stays off the draw compare path.
    ccs_clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (write_valid && entry_open[i]),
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
