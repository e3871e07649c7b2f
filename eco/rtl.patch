diff -ruN a/rtl/ccs_regfile.sv b/rtl/ccs_regfile.sv
--- a/rtl/ccs_regfile.sv
+++ b/rtl/ccs_regfile.sv
@@ -20,6 +20,7 @@
 
   output logic [15:0]      epoch_length,
   input  logic             snapshot_busy,
+  input  logic             snapshot_taken,
   input  logic             epoch_done,
   input  logic [15:0]      epoch_sequence,
   input  logic [7:0]       epoch_slot,
@@ -100,6 +101,7 @@
   logic [3:0]      pipe_remaining;
   logic [31:0]     pipe_read_data;
   logic            history_overrun;
+  logic            history_overrun_q;
 
   // clear this side of the link on axi_rst_n and in the zero window after rst_n
   assign link_clear = handshake_zero | ~link_rst_n;
@@ -113,8 +115,22 @@
   assign aligned   = request_addr[1:0] == 2'b00;
   assign top_space = aligned & (window == 4'h0);
 
-  // tie the history overrun bit low until revision B drives it from a spare flop
-  assign history_overrun = 1'b0;
+  // set HIST_OVERRUN over a write-1-to-clear in the same cycle
+  // A snapshot held back by the writer is taken in the cycle of the last
+  // epoch's done pulse, so that pulse counts as pending beside EPOCH_DONE.
+  // The flag takes clk with no gate, because the snapshot sets it and a write
+  // clears it, and no clock gate in the band is open for both.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      history_overrun_q <= 1'b0;
+    end else if (snapshot_taken & (epoch_done_q | epoch_done)) begin
+      history_overrun_q <= 1'b1;
+    end else if (start & request_write & status_write & request_wdata[STATUS_HIST_OVERRUN]) begin
+      history_overrun_q <= 1'b0;
+    end
+  end
+
+  assign history_overrun = history_overrun_q;
 
   // select top read data
   always_comb begin
diff -ruN a/rtl/ccs_top.sv b/rtl/ccs_top.sv
--- a/rtl/ccs_top.sv
+++ b/rtl/ccs_top.sv
@@ -182,6 +182,7 @@
     .irq_enable        (irq_enable),
     .epoch_length      (epoch_length),
     .snapshot_busy     (snapshot_busy),
+    .snapshot_taken    (snapshot_taken),
     .epoch_done        (epoch_done),
     .epoch_sequence    (epoch_sequence),
     .epoch_slot        (epoch_slot),
diff -ruN a/rtl/ccs_vote.sv b/rtl/ccs_vote.sv
--- a/rtl/ccs_vote.sv
+++ b/rtl/ccs_vote.sv
@@ -436,13 +436,14 @@
   assign count_remainder = entry_count - {14'd0, v3_length};
   assign count_within = entry_count <= {14'd0, v3_length};
 
-  // Revision B ORs vote_stale into vote_replace, so both nets keep their names
-  assign vote_replace = ~vote_hit & count_within;
+  // Replace a stale resident at once. The OR is the only gate that revision B
+  // adds here, because a replacement already writes the length as the count.
   assign vote_stale = ~vote_hit & entry_resident & (&entry_age);
+  assign vote_replace = (~vote_hit & count_within) | vote_stale;
 
   logic vote_decrement;
 
-  // Decode the decrement from vote_replace, so that the revision B OR
+  // Decode the decrement from vote_replace, so that a stale replacement
   // also turns the decrement off
   assign vote_decrement = ~vote_hit & ~vote_replace;
   assign result = ({64{vote_hit}} & {v3_tag, count_saturated, 4'd0})
