// Epoch snapshot and history

module ccs_snapshot #(
  parameter int K = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [15:0]         time_base,
  input  logic [15:0]         epoch_length,

  input  logic [K-1:0][181:0] list_entry,
  input  logic [K-1:0]        list_valid,

  (* keep *)
  output logic                snapshot_taken,
  output logic                snapshot_busy,
  output logic                epoch_done,
  output logic [15:0]         epoch_sequence,
  output logic [7:0]          epoch_slot,

  input  logic                hist_read_request,
  input  logic [7:0]          hist_read_row,
  output logic                hist_read_done,
  output logic [255:0]        hist_read_data
);

  localparam int EntryWidth = 182;
  localparam int Epochs = 256 / K;
  localparam logic [7:0] LastSlot = 8'(Epochs - 1);
  localparam logic [7:0] LastBase = 8'((Epochs - 1) * K);
  localparam int RankBits = $clog2(K);

  // Time the epoch

  logic        writer_active;
  logic [15:0] epoch_start;
  logic [15:0] elapsed;
  logic        epoch_due;
  logic        take_snapshot;

  assign elapsed = time_base - epoch_start;
  assign epoch_due = (epoch_length != 16'd0) && (elapsed >= epoch_length);

  // Hold an epoch end while rows of the previous one are still to be read
  // from the shadow. The last of them reaches the macros one edge before the
  // earliest next copy.
  assign take_snapshot = epoch_due && !snapshot_taken && !writer_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_start <= '0;
      snapshot_taken <= 1'b0;
    end else begin
      snapshot_taken <= take_snapshot;
      if (take_snapshot || epoch_length == 16'd0) epoch_start <= time_base;
    end
  end

  // Copy the list into the shadow

  logic shadow_clock_enable;
  logic shadow_clk;

  assign shadow_clock_enable = !rst_n || snapshot_taken;

  ccs_clock_gate u_shadow_gate (
    .clk       (clk),
    .enable    (shadow_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (shadow_clk)
  );

  // The shadow loads only through its clock gate, so it needs no load mux.
  logic [K-1:0][EntryWidth-1:0] shadow_entry;
  logic [15:0]                  shadow_stamp;
  logic [K-1:1]                 shadow_valid;

  always_ff @(posedge shadow_clk) begin
    shadow_entry <= list_entry;
    shadow_stamp <= epoch_start;
  end

  // Rank 0's valid bit goes straight into rank_valid, so only ranks 1 and up
  // are kept here.
  always_ff @(posedge clk) begin
    if (!rst_n) shadow_valid <= '0;
    else if (snapshot_taken) shadow_valid <= list_valid[K-1:1];
  end

  // Count epochs and history slots

  // Reset to the last slot so that the first epoch is written to slot 0.
  // The row base steps by K from 0, so its bits below the rank's are always
  // 0 and only the bits above them are stored.
  logic [15:0] row_sequence;
  logic [7:0]  row_slot;
  logic [7-RankBits:0] row_base_high;
  logic [7:0]  row_base;

  assign row_base = {row_base_high, RankBits'(0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_sequence <= '0;
      row_slot <= LastSlot;
      row_base_high <= LastBase[7:RankBits];
    end else if (snapshot_taken) begin
      row_sequence <= row_sequence + 16'd1;
      if (row_slot == LastSlot) begin
        row_slot <= '0;
        row_base_high <= '0;
      end else begin
        row_slot <= row_slot + 8'd1;
        row_base_high <= row_base_high + 1'b1;
      end
    end
  end

  // Step through the ranks

  // Keep the rank both as a count, for the row address and field, and as a
  // one-hot select from flops, because each select bit fans out to 182 mux
  // inputs. The valid bit of the rank has its own flop for the same reason,
  // since it masks all entry bits.
  logic [4:0]   rank;
  logic [K-1:0] rank_select;
  logic         rank_valid;
  logic         next_rank_valid;
  logic         last_rank;

  assign last_rank = rank_select[K-1];
  assign next_rank_valid = |(shadow_valid[K-1:1] & rank_select[K-2:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writer_active <= 1'b0;
      rank <= '0;
      rank_select <= '0;
      rank_valid <= 1'b0;
    end else if (snapshot_taken) begin
      writer_active <= 1'b1;
      rank <= '0;
      rank_select <= K'(1);
      rank_valid <= list_valid[0];
    end else if (writer_active) begin
      writer_active <= !last_rank;
      rank <= rank + 5'd1;
      rank_select <= rank_select << 1;
      rank_valid <= next_rank_valid;
    end
  end

  // Build the row of this rank

  logic [EntryWidth-1:0] row_entry;
  logic [255:0]          row_data;

  always_comb begin
    row_entry = '0;
    for (int r = 0; r < K; r++) begin
      row_entry = row_entry | (shadow_entry[r] & {EntryWidth{rank_select[r]}});
    end
  end

  // Zero the fields of an empty rank, because its shadow entry is stale.
  assign row_data = {36'd0, row_sequence, shadow_stamp, rank, rank_valid,
                     row_entry & {EntryWidth{rank_valid}}};

  // Drive the history port

  logic writer_clock_enable;
  logic writer_clk;

  assign writer_clock_enable = !rst_n || writer_active;

  ccs_clock_gate u_writer_gate (
    .clk       (clk),
    .enable    (writer_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (writer_clk)
  );

  logic [255:0] port_wdata;
  logic         port_ce;
  logic         port_we;
  logic         port_last;
  logic [7:0]   port_addr;
  logic         read_pending;
  logic [7:0]   read_row;
  logic         read_in_port;

  always_ff @(posedge writer_clk) begin
    port_wdata <= row_data;
  end

  // Give the port to the writer first. A read waits at most one burst of K
  // rows, because the next epoch end cannot start a burst before it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
      port_last <= 1'b0;
      port_addr <= '0;
      read_in_port <= 1'b0;
    end else if (writer_active) begin
      port_ce <= 1'b1;
      port_we <= 1'b1;
      port_last <= last_rank;
      port_addr <= row_base + 8'(rank);
      read_in_port <= 1'b0;
    end else if (read_pending) begin
      port_ce <= 1'b1;
      port_we <= 1'b0;
      port_last <= 1'b0;
      port_addr <= read_row;
      read_in_port <= 1'b1;
    end else begin
      port_ce <= 1'b0;
      port_we <= 1'b0;
      port_last <= 1'b0;
      read_in_port <= 1'b0;
    end
  end

  // Instantiate the history macros

  logic [127:0] rdata_low;
  logic [127:0] rdata_high;

  ccs_hist_ram u_hist_low (
    .clk   (clk),
    .ce    (port_ce),
    .we    (port_we),
    .addr  (port_addr),
    .wdata (port_wdata[127:0]),
    .rdata (rdata_low)
  );

  ccs_hist_ram u_hist_high (
    .clk   (clk),
    .ce    (port_ce),
    .we    (port_we),
    .addr  (port_addr),
    .wdata (port_wdata[255:128]),
    .rdata (rdata_high)
  );

  // Report the epoch written

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_done <= 1'b0;
      snapshot_busy <= 1'b0;
      epoch_sequence <= '0;
      epoch_slot <= '0;
    end else begin
      epoch_done <= port_last;
      snapshot_busy <= snapshot_taken || writer_active;
      if (port_last) begin
        epoch_sequence <= row_sequence;
        epoch_slot <= row_slot;
      end
    end
  end

  // Stage a history read

  logic read_ready;
  logic read_clock_enable;
  logic read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_row <= '0;
      read_ready <= 1'b0;
      hist_read_done <= 1'b0;
    end else begin
      if (hist_read_request) begin
        read_pending <= 1'b1;
        read_row <= hist_read_row;
      end else if (!writer_active) begin
        read_pending <= 1'b0;
      end
      read_ready <= read_in_port;
      hist_read_done <= read_ready;
    end
  end

  assign read_clock_enable = !rst_n || read_ready;

  ccs_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_clock_enable),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) hist_read_data <= '0;
    else hist_read_data <= {rdata_high, rdata_low};
  end

endmodule
