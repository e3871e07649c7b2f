diff -ruN a/tb/ccs_tb.sv b/tb/ccs_tb.sv
--- a/tb/ccs_tb.sv
+++ b/tb/ccs_tb.sv
@@ -324,6 +324,7 @@
   bit           irq_check = 1'b0;
   bit           irq_enable_model = 1'b0;
   bit           epoch_done_model = 1'b0;
+  bit           overrun_model = 1'b0;
 
   function automatic logic [27:0] lm_floor();
     return (lm_n == top_k) ? lm_count[top_k - 1] : 28'h0;
@@ -441,16 +442,18 @@
     epochs_on = 0;
     irq_enable_model = 0;
     epoch_done_model = 0;
+    overrun_model = 0;
     for (int r = 0; r < span(256); r++) hm_known[r] = 0;
   endfunction
 
-  // Vote update by the revision A rule
+  // Vote update by the revision B rule
   function automatic void sb_vote(input int p, input logic [103:0] key, input logic [13:0] length, input logic [6:0] queue);
     logic [40:0] sig;
     logic [8:0]  index;
     logic [31:0] tag;
     logic [28:0] sum;
     logic        offer;
+    logic        stale;
     sig = signature(key);
     index = sig[8:0];
     tag = sig[40:9];
@@ -463,8 +466,9 @@
       offer = 1;
     end else begin
       sb_counter[p][C_MISS]++;
-      if (sb_count[p][index] != 0 && sb_age[p][index] == 15) sb_counter[p][C_STALE]++;
-      if (sb_count[p][index] <= 28'(length)) begin
+      stale = sb_count[p][index] != 0 && sb_age[p][index] == 15;
+      if (stale) sb_counter[p][C_STALE]++;
+      if (sb_count[p][index] <= 28'(length) || stale) begin
         sb_tag[p][index] = tag;
         sb_count[p][index] = 28'(length);
         sb_age[p][index] = 0;
@@ -1014,6 +1018,7 @@
     hm_next_slot = (slot + 1) % top_epochs;
     lm_n = 0;
     lm_exact = 1;
+    if (epoch_done_model) overrun_model = 1;
     epoch_done_model = 1;
     irq_check = 0;
     return slot;
@@ -1076,11 +1081,11 @@
     reg_read(A_EPOCH_INFO, info);
     expect_equal({label, " EPOCH_INFO"}, 64'(info), 64'({16'(hm_sequence), 8'h0, 8'(slot)}));
     reg_read(A_STATUS, status);
-    expect_equal({label, " STATUS after the snapshot"}, 64'(status), 64'h1);
+    expect_equal({label, " STATUS after the snapshot"}, 64'(status), {62'h0, overrun_model, 1'b1});
     for (int r = 0; r < top_k && r <= valid_rows; r++) check_row(slot * top_k + r, valid_rows, label);
     check_list_state({label, " after the snapshot"});
     clear_epoch_done();
-    check_read(A_STATUS, 32'h0, {label, " STATUS after the clear"});
+    check_read(A_STATUS, {30'h0, overrun_model, 1'b0}, {label, " STATUS after the clear"});
   endtask
 
   // irq follows EPOCH_DONE and IRQ_ENABLE
@@ -1254,6 +1259,7 @@
   endtask
 
   `include "ccs_tb_tests.svh"
+  `include "ccs_tb_rev_b.svh"
 
   // Run dispatch
   bit test_ready = 1'b0;
@@ -1357,8 +1363,24 @@
 
   initial begin
     wait (test_ready);
+    if (test_name == "rev_b_vote") begin
+      test_rev_b_vote();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_ready);
+    if (test_name == "rev_b_overrun") begin
+      test_rev_b_overrun();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (test_ready);
     if (!(test_name inside {"workload", "idle", "reset", "registers", "sampler", "vote", "list", "epoch", "ringload",
-                            "saturation"})) begin
+                            "saturation", "rev_b_vote", "rev_b_overrun"})) begin
       mismatch($sformatf("unknown test %s", test_name));
       finish_run();
     end
diff -ruN a/tb/ccs_tb_rev_b.svh b/tb/ccs_tb_rev_b.svh
--- a/tb/ccs_tb_rev_b.svh
+++ b/tb/ccs_tb_rev_b.svh
@@ -0,0 +1,350 @@
+// Revision B testbench runs
+
+  // Find a key on one index, the serial-th with its own tag there
+  function automatic logic [103:0] key_on_index(input logic [8:0] index, input int serial);
+    logic [103:0] key;
+    int           found;
+    found = 0;
+    for (longint n = 0; n < 64'd10000000; n++) begin
+      key = {8'hB7, 32'(index), 64'(n)};
+      if (index_of(key) == index) begin
+        if (found == serial) return key;
+        found++;
+      end
+    end
+    return '0;
+  endfunction
+
+  // Wait for the sweep of one pipe to finish its pass
+  task automatic wait_sweep_stopped(input int p, input string label);
+    logic [31:0] status;
+    int          waited;
+    waited = 0;
+    do begin
+      pipe_read(p, P_STATUS, status);
+      waited++;
+    end while (status[1] && waited < 200);
+    if (status[1]) mismatch($sformatf("%s: the sweep of pipe %0d never stopped", label, p));
+  endtask
+
+  // Pipe of the stale replacement runs
+  localparam int P = 2;
+
+  // Stale replacement in the vote table
+  task automatic test_rev_b_vote();
+    logic [8:0]   old_index [4] = '{9'h011, 9'h112, 9'h1A3, 9'h034};
+    logic [8:0]   young_index;
+    logic [103:0] old_key [4];
+    logic [103:0] young_key;
+    logic [103:0] newcomer;
+    logic [103:0] second;
+    logic [31:0]  tag;
+    logic [27:0]  count;
+    logic [3:0]   age;
+    logic [31:0]  counters_before [COUNTERS];
+    int           polls;
+    int           samples;
+    int           decrements;
+
+    congest_queues(0, 7);
+    all_rates(16'hFFFF);
+    young_index = {2'd1, 7'd1};
+    for (int i = 0; i < span(4); i++) old_key[i] = key_on_index(old_index[i], 0);
+    young_key = key_on_index(young_index, 0);
+    checkpoint("setup");
+
+    // Age four residents to 15 and a younger one to exactly 14. The younger one sits at bank
+    // address 1, which each pass reaches in its first few cycles, so that the sweep can be stopped
+    // in the pass that takes it to 14.
+    for (int i = 0; i < span(4); i++) sparse_send(P, old_key[i], 5000 + 100 * i, 1);
+    pipe_write(P, P_SWEEP, 32'h1);
+    sb_age_exact[P] = 0;
+    polls = 0;
+    do begin
+      peek_vote(P, old_index[0], tag, count, age);
+      polls++;
+    end while (age == 0 && polls < 100);
+    sparse_send(P, young_key, 9000, 2);
+    polls = 0;
+    do begin
+      peek_vote(P, young_index, tag, count, age);
+      polls++;
+    end while (age < 14 && polls < 2000);
+    pipe_write(P, P_SWEEP, 32'h0);
+    wait_sweep_stopped(P, "ageing");
+    for (int i = 0; i < span(512); i++) sb_age[P][i] = 15;
+    sb_age[P][young_index] = 14;
+    sb_age_exact[P] = 1;
+    check_vote(P, young_index, "resident aged to 14");
+    for (int i = 0; i < span(4); i++) check_vote(P, old_index[i], "resident aged to 15");
+    if (errors != 0) begin
+      $display("%s: the younger resident did not stop at age 14 (%0d polls)", test_name, polls);
+      finish_run();
+    end
+    check_counters("ageing");
+    snapshot("residents");
+    checkpoint("residents aged");
+
+    // A miss on a resident of age 15 replaces it and offers the newcomer
+    newcomer = key_on_index(old_index[0], 1);
+    sparse_send(P, newcomer, 700, 3);
+    check_vote(P, old_index[0], "miss at age 15");
+
+    // A miss on a resident of age 14 subtracts
+    sparse_send(P, key_on_index(young_index, 1), 600, 3);
+    check_vote(P, young_index, "miss at age 14");
+    if (sb_count[P][young_index] != 28'(9000 - 600)) mismatch("the bench replaced at age 14");
+
+    // Two misses in a row: the second sees the first one's replacement at age 0 and subtracts
+    newcomer = key_on_index(old_index[1], 1);
+    second = key_on_index(old_index[1], 2);
+    send(P, newcomer, 800, 20'h100, 3);
+    send(P, second, 300, 20'h100, 3);
+    steps(48);
+    check_vote(P, old_index[1], "two misses in a row");
+
+    // A replacement and a hit by the same newcomer in a row
+    newcomer = key_on_index(old_index[2], 1);
+    send(P, newcomer, 900, 20'h100, 4);
+    send(P, newcomer, 900, 20'h100, 4);
+    steps(48);
+    check_vote(P, old_index[2], "replacement then hit");
+
+    // A hit returns the age to 0, so a miss in the next cycle subtracts
+    send(P, old_key[3], 100, 20'h100, 5);
+    send(P, key_on_index(old_index[3], 1), 40, 20'h100, 5);
+    steps(48);
+    check_vote(P, old_index[3], "hit then miss on an aged resident");
+    expect_equal("stale misses counted by the bench", 64'(sb_counter[P][C_STALE]), 64'h3);
+    check_counters("stale replacements");
+
+    // The replacements' candidates reach the list and its snapshot
+    check_list_state("stale replacements");
+    snapshot("stale replacements");
+    checkpoint("stale replacements");
+
+    // Misses every other cycle while a pass takes the age-14 resident to 15. Its bank is free only
+    // between two misses, so the first miss after the sweep's visit reads the table one cycle later
+    // and finds age 15 only through the forwarding path. The ports do not show which miss that is,
+    // so the results are checked for one consistent replacement point.
+    for (int c = 0; c < span(COUNTERS); c++) counters_before[c] = sb_counter[P][c];
+    sb_age_exact[P] = 0;
+    samples = 0;
+    flow_key[P] = key_on_index(young_index, 3);
+    flow_length[P] = 64;
+    flow_queue[P] = 6;
+    flow_every[P] = 2;
+    flow_phase[P] = 0;
+    sb_cand_exact[P] = 0;
+    traffic_pipes = 4'b0100;
+    traffic_mode = T_FLOW;
+    steps(20);
+    pipe_write(P, P_SWEEP, 32'h1);
+    steps(300);
+    pipe_write(P, P_SWEEP, 32'h0);
+    traffic_mode = T_OFF;
+    traffic_pipes = 4'hF;
+    drain();
+    wait_sweep_stopped(P, "forwarded age");
+    samples = int'(sb_counter[P][C_HIT] - counters_before[C_HIT] + sb_counter[P][C_MISS] - counters_before[C_MISS]);
+    copy_counters();
+    read_counters(C_HIT, C_STALE);
+    peek_vote(P, young_index, tag, count, age);
+    decrements = samples - int'(count / 64);
+    $display("%s: %0d misses subtracted before the swept age replaced the resident, %0d samples", test_name,
+             decrements, samples);
+
+    // The resident's 8,400 bytes allow 130 subtractions of 64, so a replacement before that is a stale one
+    if (tag !== tag_of(flow_key[P]) || count % 64 != 0 || decrements < 1 || decrements > 130 || decrements >= samples)
+      mismatch($sformatf("forwarded age: entry tag %08h count %0d after %0d samples of 64 bytes", tag, count, samples));
+    expect_equal("forwarded age REPLACEMENTS", 64'(seen_counter[P][C_REPL] - counters_before[C_REPL]), 64'h1);
+    expect_equal("forwarded age STALE_MISSES", 64'(seen_counter[P][C_STALE] - counters_before[C_STALE]), 64'h1);
+    expect_equal("forwarded age MISSES", 64'(seen_counter[P][C_MISS] - counters_before[C_MISS]), 64'(decrements + 1));
+    expect_equal("forwarded age HITS", 64'(seen_counter[P][C_HIT] - counters_before[C_HIT]), 64'(samples - decrements - 1));
+
+    // Take the measured results into the scoreboard
+    sb_tag[P][young_index] = tag;
+    sb_count[P][young_index] = count;
+    sb_age_exact[P] = 0;
+    for (int c = C_HIT; c <= C_STALE; c++) sb_counter[P][c] = seen_counter[P][c];
+    check_counters("forwarded age");
+    snapshot_unchecked("forwarded age");
+    checkpoint("age forwarded from the sweep");
+  endtask
+
+  // Status of one overrun trial
+  task automatic read_flags(output bit done, output bit overrun);
+    logic [31:0] status;
+    reg_read(A_STATUS, status);
+    done = status[0];
+    overrun = status[1];
+  endtask
+
+  // End one epoch and wait for its rows
+  task automatic end_epoch(input string label);
+    irq_check = 0;
+    if (!epochs_on) begin
+      reg_write(A_EPOCH_LENGTH, 32'(epoch_step));
+      epochs_on = 1;
+    end
+    lm_exact = 0;
+    jump_time(epoch_step);
+    void'(model_epoch());
+    wait_epoch(hm_sequence, label);
+    steps(4);
+    irq_settle();
+  endtask
+
+  task automatic expect_status(input string label);
+    check_read(A_STATUS, {30'h0, overrun_model, epoch_done_model}, {label, " STATUS"});
+  endtask
+
+  // History overrun flag in STATUS
+  task automatic test_rev_b_overrun();
+    bit          done;
+    bit          overrun;
+    int          outcome [32];
+    int          same_cycle;
+    int          phase;
+    bit          ordered;
+
+    set_irq_enable(1);
+    checkpoint("setup");
+
+    // Set: the second epoch ends while the first one's EPOCH_DONE is set. irq follows EPOCH_DONE alone.
+    end_epoch("first epoch");
+    expect_status("first epoch");
+    end_epoch("second epoch");
+    if (!overrun_model) mismatch("the bench did not predict the overrun");
+    expect_status("second epoch");
+    checkpoint("overrun set");
+
+    // Clear: write 1 to bit 1. Bit 0 and a write of 0 leave it.
+    clear_epoch_done();
+    expect_status("EPOCH_DONE cleared");
+    reg_write(A_STATUS, 32'h0);
+    expect_status("write of 0");
+    reg_write(A_STATUS, 32'hFFFF_FFFD);
+    expect_status("write of 1 to every bit but bit 1");
+    reg_write(A_STATUS, 32'h2);
+    overrun_model = 0;
+    expect_status("HIST_OVERRUN cleared");
+    checkpoint("overrun clear");
+
+    // Without a pending EPOCH_DONE an epoch end sets nothing
+    end_epoch("epoch after the clears");
+    expect_status("epoch after the clears");
+    checkpoint("no overrun");
+
+    // Set and clear in one cycle. Each trial starts with EPOCH_DONE set, ends an epoch at a stepped
+    // offset from a write of 3 to STATUS, and reads the flags when the epoch is written. The write
+    // lands before the snapshot (EPOCH_DONE is then cleared first and nothing is set), in its cycle
+    // (set wins), or after it (the flag is cleared, and EPOCH_DONE too if it was already set again).
+    // So exactly one trial ends with both flags set.
+    for (int trial = 0; trial < span(32); trial++) begin
+      irq_check = 0;
+      @(axi_post);
+      fork
+        begin
+          repeat (trial + 1) @(stepped);
+          tb_time = tb_time + 16'(epoch_step);
+          lm_exact = 0;
+          void'(model_epoch());
+        end
+        begin
+          repeat (4) @(axi_pre);
+          reg_write(A_STATUS, 32'h3);
+        end
+      join
+      wait_epoch(hm_sequence, "set and clear");
+      steps(4);
+      read_flags(done, overrun);
+      outcome[trial] = 2 * int'(done) + int'(overrun);
+
+      // restore EPOCH_DONE set and HIST_OVERRUN clear
+      if (overrun) reg_write(A_STATUS, 32'h2);
+      epoch_done_model = done;
+      overrun_model = 0;
+      if (!done) begin
+        lm_exact = 0;
+        end_epoch("restore");
+      end
+      irq_settle();
+      expect_status("restored");
+    end
+    same_cycle = 0;
+    phase = 0;
+    ordered = 1;
+    for (int trial = 0; trial < span(32); trial++) begin
+      $write("%0d", outcome[trial]);
+      if (outcome[trial] == 3) same_cycle++;
+      if (outcome[trial] == 1) ordered = 0;
+
+      // 0 (written after the new EPOCH_DONE), then 2, then one 3, then 2 (written before the snapshot)
+      if (outcome[trial] == 0 && phase != 0) ordered = 0;
+      if (outcome[trial] == 2 && phase == 0) phase = 1;
+      if (outcome[trial] == 3) begin
+        if (phase != 1) ordered = 0;
+        phase = 2;
+      end
+      if (outcome[trial] == 2 && phase == 2) phase = 3;
+    end
+    $display("");
+    for (int trial = 0; trial < span(32); trial++)
+      if (outcome[trial] == 3) $display("%s: the set met the clear at trial %0d", test_name, trial);
+    $display("%s: set and clear trials give flags 3 (both set) %0d times", test_name, same_cycle);
+    if (same_cycle != 1 || !ordered || phase != 3)
+      mismatch("the clear trials did not show exactly one set winning over a clear in the same cycle");
+    checkpoint("set and clear in one cycle");
+
+    // A snapshot held back by the writer is taken in the cycle of the last epoch's done pulse
+    irq_check = 0;
+    reg_write(A_STATUS, 32'h3);
+    epoch_done_model = 0;
+    overrun_model = 0;
+    irq_settle();
+    irq_check = 0;
+    lm_exact = 0;
+    jump_time(epoch_step);
+    void'(model_epoch());
+    steps(2);
+    jump_time(epoch_step);
+    void'(model_epoch());
+    wait_epoch(hm_sequence, "epoch end during the write");
+    steps(4);
+    irq_settle();
+    expect_status("epoch end during the write");
+    checkpoint("epoch end during the write");
+
+    // axi_rst_n in traffic keeps the flags, and the first access after it reads them
+    traffic_mode = T_IDLE;
+    for (int p = 0; p < span(4); p++) sb_exact[p] = 0;
+    irq_check = 0;
+    axi_reset(4);
+    expect_status("first access after axi_rst_n");
+    irq_settle();
+    checkpoint("axi_rst_n");
+
+    // rst_n in traffic clears them, and the first access after it reads 0
+    irq_check = 0;
+    core_reset(12);
+    for (int p = 0; p < span(4); p++) sb_exact[p] = 0;
+    check_read(A_STATUS, 32'h0, "first access after rst_n STATUS");
+    check_open_time("STATUS read after rst_n");
+    irq_settle();
+    traffic_mode = T_OFF;
+    checkpoint("rst_n");
+
+    // The flag works again after the reset
+    set_irq_enable(1);
+    end_epoch("first epoch after rst_n");
+    end_epoch("second epoch after rst_n");
+    expect_status("overrun after rst_n");
+    irq_check = 0;
+    reg_write(A_STATUS, 32'h3);
+    epoch_done_model = 0;
+    overrun_model = 0;
+    irq_settle();
+    expect_status("both cleared after rst_n");
+    checkpoint("overrun after rst_n");
+  endtask
diff -ruN a/tb/ccs_tb_tests.svh b/tb/ccs_tb_tests.svh
--- a/tb/ccs_tb_tests.svh
+++ b/tb/ccs_tb_tests.svh
@@ -1399,6 +1399,13 @@
       stamp = row[203:188];
     end
     for (int p = 0; p < span(4); p++) check_vote(p, index_of(flow_key[p]), "epochs of length 1");
+
+    // Epochs of length 1 end while EPOCH_DONE is set, so the history overruns
+    check_read(A_STATUS, 32'h3, "STATUS after epochs of length 1");
+    reg_write(A_STATUS, 32'h3);
+    check_read(A_STATUS, 32'h0, "STATUS after clearing both flags");
+    epoch_done_model = 0;
+    overrun_model = 0;
     checkpoint("epoch length 1");
   endtask
 
diff -ruN a/tb/ccs_vote_tb.sv b/tb/ccs_vote_tb.sv
--- a/tb/ccs_vote_tb.sv
+++ b/tb/ccs_vote_tb.sv
@@ -0,0 +1,340 @@
+// Vote pipeline testbench
+`timescale 1ns/1ps
+
+module ccs_vote_tb;
+
+  localparam logic [40:0] SIG_POLY = 41'h05A3C96E1D7;
+  localparam int          AGED_PASSES = 14;
+
+  logic         clk = 1'b0;
+  logic         rst_n = 1'b0;
+  logic         sample_valid = 1'b0;
+  logic         sample_ready;
+  logic [103:0] sample_key = '0;
+  logic [13:0]  sample_length = '0;
+  logic [6:0]   sample_queue = 7'd5;
+  logic [23:0]  sweep_period = '0;
+  logic [27:0]  floor_count = '0;
+  logic         peek_request = 1'b0;
+  logic [8:0]   peek_index = '0;
+  logic         peek_done;
+  logic [31:0]  peek_tag;
+  logic [27:0]  peek_count;
+  logic [3:0]   peek_age;
+  logic         clear_busy;
+  logic         sweep_running;
+  logic         count_hit;
+  logic         count_miss;
+  logic         count_replace;
+  logic         count_stale;
+  logic         count_update;
+  logic         offer_valid;
+  logic [103:0] offer_key;
+  logic [27:0]  offer_count;
+  logic [8:0]   offer_index;
+  logic [31:0]  offer_tag;
+  logic [6:0]   offer_queue;
+
+  ccs_vote dut (
+    .clk           (clk),
+    .rst_n         (rst_n),
+    .scan_en       (1'b0),
+    .sample_valid  (sample_valid),
+    .sample_ready  (sample_ready),
+    .sample_key    (sample_key),
+    .sample_length (sample_length),
+    .sample_queue  (sample_queue),
+    .sweep_period  (sweep_period),
+    .floor_count   (floor_count),
+    .peek_request  (peek_request),
+    .peek_index    (peek_index),
+    .peek_done     (peek_done),
+    .peek_tag      (peek_tag),
+    .peek_count    (peek_count),
+    .peek_age      (peek_age),
+    .clear_busy    (clear_busy),
+    .sweep_running (sweep_running),
+    .count_hit     (count_hit),
+    .count_miss    (count_miss),
+    .count_replace (count_replace),
+    .count_stale   (count_stale),
+    .count_update  (count_update),
+    .offer_valid   (offer_valid),
+    .offer_key     (offer_key),
+    .offer_count   (offer_count),
+    .offer_index   (offer_index),
+    .offer_tag     (offer_tag),
+    .offer_queue   (offer_queue)
+  );
+
+  // The bench drives and samples at falling edges, so cycle n is the one that edge n starts
+  always #0.5 clk = ~clk;
+
+  longint cycle = 0;
+  int     errors = 0;
+
+  always @(posedge clk) cycle <= cycle + 1;
+
+  // Event counts and the last offer
+  int           hits;
+  int           misses;
+  int           replacements;
+  int           stale_misses;
+  int           offers;
+  logic [103:0] last_offer_key;
+  logic [27:0]  last_offer_count;
+  logic [31:0]  last_offer_tag;
+  logic [8:0]   last_offer_index;
+
+  always @(negedge clk) begin
+    if (rst_n) begin
+      hits += int'(count_hit);
+      misses += int'(count_miss);
+      replacements += int'(count_replace);
+      stale_misses += int'(count_stale);
+      if (offer_valid) begin
+        offers++;
+        last_offer_key = offer_key;
+        last_offer_count = offer_count;
+        last_offer_tag = offer_tag;
+        last_offer_index = offer_index;
+      end
+    end
+  end
+
+  // Stop a hung run
+  initial begin
+    #2000000;
+    $display("vote: watchdog expired at cycle %0d", cycle);
+    $display("BENCH FAIL");
+    $finish;
+  end
+
+  function automatic logic [40:0] signature(input logic [103:0] key);
+    logic [40:0] crc;
+    logic feedback;
+    crc = '0;
+    for (int b = 103; b >= 0; b--) begin
+      feedback = key[b] ^ crc[40];
+      crc = {crc[39:0], 1'b0} ^ (feedback ? SIG_POLY : 41'h0);
+    end
+    return crc;
+  endfunction
+
+  // Find the serial-th key on one index, each with its own tag
+  function automatic logic [103:0] key_on(input logic [8:0] index, input int serial);
+    logic [103:0] key;
+    logic [40:0]  sig;
+    int           found;
+    found = 0;
+    for (longint n = 0; n < 64'd10000000; n++) begin
+      key = {8'hB5, 32'(index), 64'(n)};
+      sig = signature(key);
+      if (sig[8:0] == index) begin
+        if (found == serial) return key;
+        found++;
+      end
+    end
+    return '0;
+  endfunction
+
+  task automatic mismatch(input string what);
+    errors++;
+    $display("MISMATCH cycle %0d: %s", cycle, what);
+  endtask
+
+  task automatic expect_int(input string what, input longint seen, input longint expected);
+    if (seen != expected) mismatch($sformatf("%s %0d, expected %0d", what, seen, expected));
+  endtask
+
+  // Reset, and wait for the clear engine
+  task automatic reset_vote();
+    @(negedge clk);
+    sweep_period = '0;
+    rst_n = 1'b0;
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    @(negedge clk);
+    while (clear_busy || !sample_ready) @(negedge clk);
+    hits = 0;
+    misses = 0;
+    replacements = 0;
+    stale_misses = 0;
+    offers = 0;
+  endtask
+
+  // Present one sample for the next rising edge, and return that edge's number
+  task automatic send(input logic [103:0] key, input int length, output longint taken);
+    sample_valid = 1'b1;
+    sample_key = key;
+    sample_length = 14'(length);
+    taken = cycle + 1;
+    @(negedge clk);
+    sample_valid = 1'b0;
+  endtask
+
+  task automatic peek(input logic [8:0] index, output logic [31:0] tag, output logic [27:0] count,
+                      output logic [3:0] age);
+    peek_request = 1'b1;
+    peek_index = index;
+    @(negedge clk);
+    peek_request = 1'b0;
+    while (!peek_done) @(negedge clk);
+    tag = peek_tag;
+    count = peek_count;
+    age = peek_age;
+  endtask
+
+  task automatic expect_entry(input string label, input logic [8:0] index, input logic [103:0] key,
+                              input int count, input int age);
+    logic [31:0] tag;
+    logic [27:0] seen_count;
+    logic [3:0]  seen_age;
+    logic [40:0] sig;
+    sig = signature(key);
+    peek(index, tag, seen_count, seen_age);
+    if (tag !== sig[40:9] || seen_count !== 28'(count) || seen_age !== 4'(age))
+      mismatch($sformatf("%s entry %03h tag %08h count %0d age %0d, expected tag %08h count %0d age %0d", label, index,
+                         tag, seen_count, seen_age, sig[40:9], count, age));
+  endtask
+
+  // Count whole sweep passes by the rising edges of sweep_running
+  task automatic wait_pass_start(output longint started);
+    while (sweep_running) @(negedge clk);
+    while (!sweep_running) @(negedge clk);
+    started = cycle;
+  endtask
+
+  task automatic wait_sweep_idle();
+    while (sweep_running) @(negedge clk);
+    repeat (8) @(negedge clk);
+  endtask
+
+  // Index of the entry under test: bank 1, bank address 2. A pass that starts in cycle r with no update
+  // and no peek in its way reaches it in cycle r + 4 x 2 + 1.
+  localparam logic [8:0] INDEX = {2'd1, 7'd2};
+  localparam int         VISIT = 4 * 2 + 1;
+  localparam int         RESIDENT_COUNT = 16000;
+
+  // Age the entry to 14 with the sweep running back to back, and return the start of the pass that
+  // takes it to 15
+  task automatic age_to_fourteen(input logic [103:0] resident, output longint started);
+    longint taken;
+    reset_vote();
+    send(resident, RESIDENT_COUNT, taken);
+    repeat (12) @(negedge clk);
+    expect_entry("created", INDEX, resident, RESIDENT_COUNT, 0);
+    sweep_period = 24'd1;
+    for (int pass = 0; pass < AGED_PASSES; pass++) wait_pass_start(started);
+    wait_pass_start(started);
+    sweep_period = '0;
+  endtask
+
+  // A miss whose update reads the table distance cycles after the sweep's visit, from -2 to 5.
+  // Distances 1 to 3 take the swept age from the forwarding path, 4 and up from the bank.
+  task automatic miss_at_distance(input int distance, input int second);
+    logic [103:0] resident;
+    logic [103:0] newcomer;
+    logic [103:0] other;
+    longint       started;
+    longint       taken;
+    string        label;
+    string        after;
+    resident = key_on(INDEX, 0);
+    newcomer = key_on(INDEX, 1);
+    other = key_on(INDEX, 2);
+    after = "";
+    if (second == 1) after = ", then a second miss";
+    if (second == 2) after = ", then a hit";
+    label = $sformatf("distance %0d%s", distance, after);
+    $display("vote: %s", label);
+    age_to_fourteen(resident, started);
+
+    // An update reads the table in the cycle after the sample's edge
+    while (cycle + 1 < started + VISIT + distance - 1) @(negedge clk);
+    send(newcomer, 700, taken);
+    if (taken != started + VISIT + distance - 1) mismatch($sformatf("%s sample taken at edge %0d, wanted %0d", label,
+                                                                    taken, started + VISIT + distance - 1));
+    if (second == 1) send(other, 300, taken);
+    if (second == 2) send(newcomer, 700, taken);
+    wait_sweep_idle();
+
+    if (distance <= 0) begin
+      expect_entry(label, INDEX, resident, RESIDENT_COUNT - 700, 15);
+      expect_int({label, " replacements"}, replacements, 1);
+      expect_int({label, " stale misses"}, stale_misses, 0);
+      expect_int({label, " offers"}, offers, 1);
+    end else if (second == 0) begin
+      expect_entry(label, INDEX, newcomer, 700, 0);
+      expect_int({label, " replacements"}, replacements, 2);
+      expect_int({label, " stale misses"}, stale_misses, 1);
+      expect_int({label, " offers"}, offers, 2);
+      if (last_offer_key !== newcomer || last_offer_count !== 28'd700 || last_offer_index !== INDEX)
+        mismatch($sformatf("%s offer key %026h count %0d index %03h", label, last_offer_key, last_offer_count,
+                           last_offer_index));
+    end else if (second == 1) begin
+      expect_entry(label, INDEX, newcomer, 400, 0);
+      expect_int({label, " replacements"}, replacements, 2);
+      expect_int({label, " stale misses"}, stale_misses, 1);
+      expect_int({label, " misses"}, misses, 3);
+      expect_int({label, " offers"}, offers, 2);
+    end else begin
+      expect_entry(label, INDEX, newcomer, 1400, 0);
+      expect_int({label, " replacements"}, replacements, 2);
+      expect_int({label, " stale misses"}, stale_misses, 1);
+      expect_int({label, " hits"}, hits, 1);
+      expect_int({label, " offers"}, offers, 3);
+      if (last_offer_count !== 28'd1400) mismatch($sformatf("%s hit offered count %0d", label, last_offer_count));
+    end
+  endtask
+
+  // Misses on an entry that the bank holds at age 15, with the sweep stopped
+  task automatic aged_entry_cases();
+    logic [103:0] resident;
+    logic [103:0] newcomer;
+    longint       started;
+    longint       taken;
+    $display("vote: age 15 from the bank, and a hit then a miss");
+    resident = key_on(INDEX, 0);
+    newcomer = key_on(INDEX, 1);
+    age_to_fourteen(resident, started);
+    wait_sweep_idle();
+    sweep_period = 24'd1;
+    wait_pass_start(started);
+    sweep_period = '0;
+    wait_sweep_idle();
+    expect_entry("aged", INDEX, resident, RESIDENT_COUNT, 15);
+
+    // A hit returns the age to 0, so the miss in the next cycle subtracts
+    send(resident, 100, taken);
+    send(newcomer, 40, taken);
+    repeat (12) @(negedge clk);
+    expect_entry("hit then miss", INDEX, resident, RESIDENT_COUNT + 60, 0);
+    expect_int("hit then miss stale misses", stale_misses, 0);
+
+    // Age it again and miss on it from the bank
+    sweep_period = 24'd1;
+    for (int pass = 0; pass < 15; pass++) wait_pass_start(started);
+    sweep_period = '0;
+    wait_sweep_idle();
+    expect_entry("aged again", INDEX, resident, RESIDENT_COUNT + 60, 15);
+    send(newcomer, 40, taken);
+    repeat (12) @(negedge clk);
+    expect_entry("miss at age 15 from the bank", INDEX, newcomer, 40, 0);
+    expect_int("miss at age 15 stale misses", stale_misses, 1);
+    expect_int("miss at age 15 replacements", replacements, 2);
+  endtask
+
+  initial begin
+    $display("vote: starting");
+    for (int distance = -2; distance <= 5; distance++) miss_at_distance(distance, 0);
+    for (int second = 1; second <= 2; second++) miss_at_distance(1, second);
+    miss_at_distance(3, 1);
+    aged_entry_cases();
+    $display("vote: %0d mismatches at cycle %0d", errors, cycle);
+    if (errors == 0) $display("BENCH PASS");
+    else $display("BENCH FAIL");
+    $finish;
+  end
+
+endmodule
