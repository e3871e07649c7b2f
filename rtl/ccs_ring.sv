// Per-queue sample rings

module ccs_ring (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         sample_valid,
  input  logic [134:0] sample_entry,
  output logic         sample_take,

  input  logic         read_request,
  input  logic [8:0]   read_select,
  output logic         read_done,
  output logic [127:0] read_data,
  output logic [4:0]   read_info
);

  // Split the FIFO entry
  logic [6:0]   sample_queue;
  logic [127:0] sample_data;

  assign sample_queue = sample_entry[134:128];
  assign sample_data  = sample_entry[127:0];

  // Step the ring read, one stage per cycle
  logic read_access;
  logic read_capture;
  logic read_pair;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_access  <= 1'b0;
      read_capture <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      read_access  <= read_request;
      read_capture <= read_access;
      read_done    <= read_capture;
    end
  end

  // Take the FIFO head unless a ring read claims its pair this cycle
  assign sample_take = sample_valid & ~(read_request & (read_select[8] == sample_queue[6]));

  // Gate the pointers and port registers. ring_hold is set a cycle ahead of
  // read_access and read_capture, so the enable is an OR of flops.
  logic ring_hold;
  logic ring_enable;
  logic ring_clk;

  always_ff @(posedge clk) begin
    ring_hold <= read_request | read_access;
  end

  assign ring_enable = sample_valid | read_request | ring_hold | !reset_n;

  ccs_clock_gate u_ring_gate (
    .clk       (clk),
    .enable    (ring_enable),
    .scan_en   (scan_en),
    .gated_clk (ring_clk)
  );

  // Count writes per queue. The five flops of a queue take a load enable,
  // because a gate of their own would sit on the FIFO head's queue compare.
  logic [1:0] write_slot [128];
  logic [2:0] fill_count [128];

  for (genvar q = 0; q < 128; q++) begin : g_queue
    logic [1:0] slot;
    logic [2:0] fill;

    always_ff @(posedge ring_clk) begin
      if (!reset_n) begin
        slot <= '0;
        fill <= '0;
      end else if (sample_take && sample_queue == 7'(q)) begin
        slot <= slot + 2'd1;
        fill <= fill + 3'(fill != 3'd4);
      end
    end

    assign write_slot[q] = slot;
    assign fill_count[q] = fill;
  end

  // Load the port registers, one address per pair and one shared word
  logic [1:0]   port_enable;
  logic [1:0]   port_write;
  logic [7:0]   port_address [2];
  logic [127:0] port_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_enable <= '0;
      port_write  <= '0;
    end else begin
      for (int pair = 0; pair < 2; pair++) begin
        port_enable[pair] <= (read_request & (read_select[8] == 1'(pair)))
                           | (sample_take & (sample_queue[6] == 1'(pair)));
        port_write[pair]  <= sample_take & (sample_queue[6] == 1'(pair));
      end
    end
  end

  // Address and data load whenever the gate is open and count only with
  // port_enable and port_write, which keeps sample_take off 144 flop inputs.
  always_ff @(posedge ring_clk) begin
    port_data <= sample_data;

    for (int pair = 0; pair < 2; pair++) begin
      if (read_request && read_select[8] == 1'(pair)) begin
        port_address[pair] <= read_select[7:0];
      end else begin
        port_address[pair] <= {sample_queue[5:0], write_slot[sample_queue]};
      end
    end

    if (read_request) read_pair <= read_select[8];
  end

  // Place the low and high word of each pair
  logic [63:0] ram_read [2][2];

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    for (genvar half = 0; half < 2; half++) begin : g_half
      ccs_ring_ram u_ram (
        .clk   (clk),
        .ce    (port_enable[pair]),
        .we    (port_write[pair]),
        .addr  (port_address[pair]),
        .wdata (port_data[64*half +: 64]),
        .rdata (ram_read[pair][half])
      );
    end
  end

  // Stage the read result
  always_ff @(posedge ring_clk) begin
    if (!reset_n) begin
      read_data <= '0;
      read_info <= '0;
    end else begin
      if (read_request) read_info <= {fill_count[read_select[8:2]], write_slot[read_select[8:2]]};
      if (read_capture) read_data <= {ram_read[read_pair][1], ram_read[read_pair][0]};
    end
  end

endmodule
