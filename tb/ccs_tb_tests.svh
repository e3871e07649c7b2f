// Sampler testbench runs

  // Common setups
  task automatic setup_sampling();
    congest_queues(0, 127);
    all_rates(16'hFFFF);
    for (int i = 0; i < span(7); i++) all_write(P_BOUND + 12'(4 * i), 32'(20'h20000 * (i + 1)));
  endtask

  task automatic seed_pipes(input logic [63:0] base);
    for (int p = 0; p < span(4); p++) begin
      pipe_write(p, P_SEED_LO, base[31:0] ^ 32'(p * 32'h0101_0101));
      pipe_write(p, P_SEED_HI, base[63:32] + 32'(p));
    end
  endtask

  task automatic fill_pools();
    for (int p = 0; p < span(4); p++) begin
      for (int i = 0; i < span(16); i++) pool_key[p][i] = group_key(4 * p + i / 4, i % 4);
      for (int i = 16; i < span(48); i++) pool_key[p][i] = rng_key();
    end
  endtask

  task automatic irq_settle();
    irq_check = 0;
    steps(12);
    irq_check = 1;
  endtask

  task automatic sparse_send(input int p, input logic [103:0] key, input int length, input int queue);
    send(p, key, length, 20'h100, queue);
    steps(48);
  endtask

  // Peek the indexes that a pipe's pool covers
  task automatic check_pool_entries(input int p, input string label);
    check_vote(p, index_of(group_key(4 * p, 0)), label);
    check_vote(p, index_of(group_key(4 * p + 1, 0)), label);
    check_vote(p, index_of(group_key(4 * p + 2, 0)), label);
    check_vote(p, index_of(group_key(4 * p + 3, 0)), label);
    for (int i = 16; i < span(48); i += 6) check_vote(p, index_of(pool_key[p][i]), label);
  endtask

  // Rebuild the list model from the final entries that a dense phase touched
  task automatic settle_list();
    int          order_pipe [$];
    int          order_index [$];
    logic [27:0] best;
    int          pick;
    lm_n = 0;
    for (int p = 0; p < span(4); p++)
      for (int i = 0; i < span(512); i++)
        if (sb_touched[p][i]) begin
          order_pipe.push_back(p);
          order_index.push_back(i);
        end
    while (order_pipe.size() != 0) begin
      pick = 0;
      best = 0;
      for (int j = 0; j < order_pipe.size(); j++)
        if (sb_count[order_pipe[j]][order_index[j]] > best) begin
          best = sb_count[order_pipe[j]][order_index[j]];
          pick = j;
        end
      lm_candidate(order_pipe[pick], 9'(order_index[pick]), sb_tag[order_pipe[pick]][order_index[pick]],
                   sb_queue[order_pipe[pick]][order_index[pick]], sb_key[order_pipe[pick]][order_index[pick]], best);
      order_pipe.delete(pick);
      order_index.delete(pick);
    end
    lm_exact = 1;
  endtask

  function automatic void clear_touched();
    for (int p = 0; p < span(4); p++)
      for (int i = 0; i < span(512); i++) sb_touched[p][i] = 0;
  endfunction

  // Check that a snapshot of unknown content is consistent in itself
  task automatic check_snapshot_consistent(input string label);
    logic [255:0] row;
    logic [27:0]  previous;
    logic [31:0]  info;
    int           slot;
    reg_read(A_EPOCH_INFO, info);
    slot = info[7:0];
    previous = COUNT_MAX;
    for (int r = 0; r < top_k; r++) begin
      read_row(slot * top_k + r, row);
      if (!row[182]) begin
        mismatch($sformatf("%s rank %0d invalid in a full list", label, r));
        continue;
      end
      if (row[187:183] != 5'(r) || row[219:204] != info[31:16])
        mismatch($sformatf("%s rank %0d row carries rank %0d sequence %0d", label, r, row[187:183], row[219:204]));
      if (row[181:154] > previous)
        mismatch($sformatf("%s rank %0d count %0d above the rank before", label, r, row[181:154]));
      previous = row[181:154];
      if (signature(row[153:50]) !== {row[42:11], row[10:2]})
        mismatch($sformatf("%s rank %0d index and tag do not belong to its key", label, r));
      if (row[255:220] != 0) mismatch($sformatf("%s rank %0d reserved bits set", label, r));
    end
  endtask

  // Sustained workload
  task automatic test_workload();
    logic [31:0] start [4][COUNTERS];
    longint      delta_cycles [4];
    longint      intake;
    longint      update;
    longint      drops;
    longint      window_start_ns;
    longint      quiet_start_ns;
    longint      window_end_ns;
    longint      intake_low;
    longint      update_low;

    setup_sampling();
    seed_pipes(64'h5EED_0000_0000_0001);
    fill_pools();
    for (int p = 0; p < span(4); p++) sb_cand_exact[p] = 0;
    checkpoint("setup");

    // Run traffic into steady state
    traffic_mode = T_WORKLOAD;
    steps(200);

    // Open the window. A copy can only be read after it is taken, so the start copies are read
    // at the beginning of the measured span and the quiet part follows.
    copy_counters();
    window_start_ns = longint'($time);
    for (int p = 0; p < span(4); p++)
      for (int c = 0; c < span(COUNTERS); c++) start[p][c] = 0;
    for (int p = 0; p < span(4); p++) begin
      pipe_read(p, P_COUNTERS + 4 * C_DEC, start[p][C_DEC]);
      pipe_read(p, P_COUNTERS + 4 * C_DROP, start[p][C_DROP]);
      pipe_read(p, P_COUNTERS + 4 * C_HIT, start[p][C_HIT]);
      pipe_read(p, P_COUNTERS + 4 * C_MISS, start[p][C_MISS]);
      pipe_read(p, P_COUNTERS + 4 * C_CYC, start[p][C_CYC]);
    end
    quiet_start_ns = longint'($time);
    $display("%s: window open, start copies read, no access for 2000 cycles", test_name);
    steps(2000);

    // Close the window
    copy_counters();
    window_end_ns = longint'($time);
    read_counters(0, COUNTERS - 1);
    steps(40);
    drain();

    intake_low = 1000;
    update_low = 1000;
    drops = 0;
    for (int p = 0; p < span(4); p++) begin
      delta_cycles[p] = longint'(seen_counter[p][C_CYC] - start[p][C_CYC]);
      if (delta_cycles[p] < 2000) mismatch($sformatf("pipe %0d window %0d cycles, below 2000", p, delta_cycles[p]));
      intake = longint'(seen_counter[p][C_DEC] - start[p][C_DEC]) * 1000 / delta_cycles[p];
      update = longint'((seen_counter[p][C_HIT] - start[p][C_HIT]) + (seen_counter[p][C_MISS] - start[p][C_MISS])) * 1000 / delta_cycles[p];
      drops += longint'(seen_counter[p][C_DROP] - start[p][C_DROP]);
      $display("%s: pipe %0d window %0d cycles, intake %0d, update %0d permille", test_name, p, delta_cycles[p], intake, update);
      if (intake < intake_low) intake_low = intake;
      if (update < update_low) update_low = update;
    end
    $display("FIGURE intake_permille %0d", intake_low);
    $display("FIGURE update_permille %0d", update_low);
    $display("FIGURE sample_drops %0d", drops);
    $display("FIGURE window_start_ns %0d", quiet_start_ns);
    $display("FIGURE window_end_ns %0d", window_end_ns);
    if (intake_low != 1000) mismatch($sformatf("intake %0d permille, the target is 1000", intake_low));
    if (update_low != 1000) mismatch($sformatf("update %0d permille, the target is 1000", update_low));
    if (drops != 0) mismatch($sformatf("%0d samples dropped in the window", drops));
    checkpoint("measured window");

    // Compare the whole run with the scoreboard
    check_counters("workload");
    for (int p = 0; p < span(4); p++) check_pool_entries(p, "workload");
    for (int p = 0; p < span(4); p++) begin
      check_ring(p, 3 + 40 * p, "workload");
      check_ring(p, 127 - p, "workload");
    end
    check_read(A_LIST_COUNT, 32'(top_k), "workload LIST_COUNT");
    snapshot_unchecked("workload");
    check_snapshot_consistent("workload snapshot");
    checkpoint("scoreboard");
  endtask

  // End an epoch whose list the model does not know
  task automatic snapshot_unchecked(input string label);
    int slot;
    if (!epochs_on) begin
      reg_write(A_EPOCH_LENGTH, 32'(epoch_step));
      epochs_on = 1;
    end
    lm_exact = 0;
    jump_time(epoch_step);
    slot = model_epoch();
    wait_epoch(hm_sequence, label);
    steps(4);
    clear_epoch_done();
  endtask

  // Descriptors at full rate with nothing congested
  task automatic test_idle();
    logic [31:0] tag;
    logic [27:0] count;
    logic [3:0]  age;
    logic [3:0]  first_age [4][4];
    logic [31:0] status;
    bit          seen_running;
    bit          seen_stopped;
    int          low;
    int          high;
    int          idle_sweep;
    int          idle_cycles;
    int          idle_lead;
    int          passes;

    congest_queues(0, 3);
    all_rates(16'hFFFF);
    checkpoint("setup");

    // Create four entries per pipe before the idle phase
    for (int g = 0; g < span(4); g++)
      for (int p = 0; p < span(4); p++) send(p, group_key(g, p), 200 + 10 * g + p, 5, g);
    steps(48);
    for (int p = 0; p < span(4); p++) send(p, group_key(4, p), 333, 7, 1);
    traffic_mode = T_IDLE;
    steps(60);
    for (int p = 0; p < span(4); p++) check_vote(p, index_of(group_key(4, p)), "sample before idle");
    checkpoint("entries created");

    // Start the sweep and run the idle window without accesses. A power run may ask for a
    // longer sweep period, and then the window covers exactly one period.
    if ($value$plusargs("sweep_period=%d", idle_sweep)) begin
      idle_lead = idle_sweep / 2;
      idle_cycles = idle_sweep;
    end else begin
      idle_sweep = 700;
      idle_lead = 0;
      idle_cycles = 2400;
    end
    all_write(P_SWEEP, 32'(idle_sweep));
    for (int p = 0; p < span(4); p++) sb_age_exact[p] = 0;
    $display("FIGURE idle_sweep_period %0d", idle_sweep);
    steps(idle_lead);
    $display("FIGURE idle_start_ns %0d", longint'($time));
    steps(idle_cycles);
    $display("FIGURE idle_end_ns %0d", longint'($time));
    checkpoint("idle window");
    passes = (idle_lead + idle_cycles) / idle_sweep;

    // Ages rise with the sweep, counts stay
    for (int p = 0; p < span(4); p++)
      for (int g = 0; g < span(4); g++) begin
        peek_vote(p, index_of(group_key(g, p)), tag, count, age);
        first_age[p][g] = age;
        if (tag !== tag_of(group_key(g, p)) || count !== 28'(200 + 10 * g + p))
          mismatch($sformatf("idle pipe %0d entry %0d tag %08h count %0d changed", p, g, tag, count));
        if (age < passes - 1 || age > passes + 2)
          mismatch($sformatf("idle pipe %0d entry %0d age %0d after %0d sweep periods", p, g, age, passes));
      end

    // Return to the short period for the status and ageing checks
    if (idle_sweep != 700) begin
      all_write(P_SWEEP, 32'd700);
      steps(1400);
      for (int p = 0; p < span(4); p++)
        for (int g = 0; g < span(4); g++) begin
          peek_vote(p, index_of(group_key(g, p)), tag, count, age);
          first_age[p][g] = age;
        end
    end
    seen_running = 0;
    seen_stopped = 0;
    for (int i = 0; i < span(14); i++) begin
      steps(97);
      pipe_read(i % 4, P_STATUS, status);
      if (status[1]) seen_running = 1;
      else seen_stopped = 1;
      if (status[0]) mismatch("PIPE_STATUS shows the clear engine busy in idle");
    end
    if (!seen_running || !seen_stopped) mismatch("PIPE_STATUS sweep bit never changed while the sweep ran");
    for (int p = 0; p < span(4); p++)
      for (int g = 0; g < span(4); g++) begin
        peek_vote(p, index_of(group_key(g, p)), tag, count, age);
        if (age < first_age[p][g] + 1 || age > first_age[p][g] + 4)
          mismatch($sformatf("idle pipe %0d entry %0d age went from %0d to %0d in two periods", p, g, first_age[p][g], age));
      end
    traffic_mode = T_OFF;
    steps(20);
    check_counters("idle");
    check_list_state("idle");
    traffic_mode = T_IDLE;
    checkpoint("sweep in idle");

    // Reset the core in idle
    core_reset(16);
    for (int p = 0; p < span(4); p++) sb_exact[p] = 0;
    irq_check = 0;
    check_read(pipe_addr(0, P_THRESHOLD), 32'hFFFFF, "THRESHOLD0 after the reset in idle");
    check_open_time("THRESHOLD0 read after rst_n in idle");
    wait_ready();
    irq_settle();
    steps(300);
    for (int p = 0; p < span(4); p++) begin
      check_read(pipe_addr(p, P_SWEEP), 32'h0, "SWEEP_PERIOD after the reset");
      check_read(pipe_addr(p, P_STATUS), 32'h0, "PIPE_STATUS after the reset");
      for (int g = 0; g < span(5); g++) check_vote(p, index_of(group_key(g, p)), "after the reset in idle");
    end
    traffic_mode = T_OFF;
    steps(20);
    check_counters("after the reset in idle");
    check_list_state("after the reset in idle");
    checkpoint("reset in idle");
  endtask

  // Resets alone, in traffic and in transactions
  longint ar_count = 0;

  task automatic wait_ar(input longint ar_before);
    int waited;
    waited = 0;
    while (ar_count == ar_before && waited < 20000) begin
      @(clk_post);
      waited++;
    end
  endtask

  always @(axi_pre) if (s_axi_arvalid && s_axi_arready && axi_rst_n) ar_count++;

  task automatic check_reset_values(input string label);
    for (int p = 0; p < span(4); p++) begin
      check_read(pipe_addr(p, P_SEED_LO), 32'h0, {label, " SEED_LO"});
      check_read(pipe_addr(p, P_SEED_HI), 32'h0, {label, " SEED_HI"});
      check_read(pipe_addr(p, P_SWEEP), 32'h0, {label, " SWEEP_PERIOD"});
      check_read(pipe_addr(p, P_BOUND + 12'h8), 32'h0, {label, " BAND_BOUND2"});
      check_read(pipe_addr(p, P_RATE + 12'h1C), 32'h0, {label, " RATE7"});
      check_read(pipe_addr(p, P_RING_SELECT), 32'h0, {label, " RING_SELECT"});
      check_read(pipe_addr(p, P_RING_INFO), 32'h0, {label, " RING_INFO"});
      check_read(pipe_addr(p, P_VOTE_SELECT), 32'h0, {label, " VOTE_SELECT"});
      check_read(pipe_addr(p, P_VOTE_DATA0), 32'h0, {label, " VOTE_DATA0"});
      check_read(pipe_addr(p, P_VOTE_DATA1), 32'h0, {label, " VOTE_DATA1"});
      check_read(pipe_addr(p, P_THRESHOLD + 12'h14), 32'hFFFFF, {label, " THRESHOLD5"});
      check_read(pipe_addr(p, P_THRESHOLD + 12'h1FC), 32'hFFFFF, {label, " THRESHOLD127"});
      check_read(pipe_addr(p, P_STATUS), 32'h0, {label, " PIPE_STATUS"});
    end
    check_read(A_STATUS, 32'h0, {label, " STATUS"});
    check_read(A_IRQ_ENABLE, 32'h0, {label, " IRQ_ENABLE"});
    check_read(A_EPOCH_LENGTH, 32'h0, {label, " EPOCH_LENGTH"});
    check_read(A_EPOCH_INFO, 32'h0, {label, " EPOCH_INFO"});
    check_read(A_HIST_SELECT, 32'h0, {label, " HIST_SELECT"});
    check_read(A_FLOOR, 32'h0, {label, " FLOOR"});
    check_read(A_LIST_COUNT, 32'h0, {label, " LIST_COUNT"});
  endtask

  task automatic test_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    longint      ar_before;
    int          cut_parity [2];
    int          whole;
    int          offset;
    int          parity;
    logic [31:0] old_value;

    // Load state that a reset must clear
    setup_sampling();
    seed_pipes(64'h0BAD_F00D_0000_0001);
    fill_pools();
    for (int p = 0; p < span(4); p++) sb_cand_exact[p] = 0;
    set_irq_enable(1);
    traffic_mode = T_WORKLOAD;
    steps(300);
    snapshot_unchecked("before the core reset");
    all_write(P_SWEEP, 32'd3000);
    reg_write(A_HIST_SELECT, 32'h5);
    for (int p = 0; p < span(4); p++) begin
      pipe_write(p, P_RING_SELECT, 32'h0C);
      pipe_write(p, P_VOTE_SELECT, 32'(index_of(pool_key[p][3])));
    end
    jump_time(epoch_step);
    void'(model_epoch());
    wait_epoch(hm_sequence, "before the core reset");
    irq_settle();
    checkpoint("loaded");

    // rst_n alone in traffic, then an access in the first cycle after it
    irq_check = 0;
    core_reset(12);
    for (int p = 0; p < span(4); p++) sb_exact[p] = 0;
    tb_time = 0;
    check_read(A_TOP_ID, TOP_ID, "first access after rst_n");
    check_open_time("first access after rst_n in traffic");
    for (int p = 0; p < span(4); p++) desc_since_ready[p] = 0;
    irq_settle();
    if (irq !== 1'b0) mismatch("irq high after rst_n");
    steps(200);
    check_reset_values("after rst_n in traffic");
    for (int p = 0; p < span(4); p++)
      for (int g = 0; g < span(4); g++) check_vote(p, index_of(group_key(4 * p + g, 0)), "after rst_n in traffic");
    traffic_mode = T_OFF;
    steps(20);
    check_counters("after rst_n in traffic");
    checkpoint("rst_n in traffic");

    // A write last before rst_n must not be replayed, whatever the parity of accesses
    for (int accesses = 1; accesses <= span(4); accesses++) begin
      core_reset(10);
      for (int i = 1; i < accesses; i++) check_read(A_TOP_ID, TOP_ID, "access before the write");
      reg_write(pipe_addr(1, P_THRESHOLD + 12'h1C), 32'h12345);
      core_reset(10);
      check_read(pipe_addr(1, P_THRESHOLD + 12'h1C), 32'hFFFFF, $sformatf("THRESHOLD7 after %0d accesses and rst_n", accesses));
      check_open_time($sformatf("THRESHOLD7 read after %0d accesses and rst_n", accesses));
      for (int i = 1; i < accesses; i++) check_read(A_TOP_ID, TOP_ID, "access before the write");
      reg_write(A_IRQ_ENABLE, 32'h1);
      core_reset(10);
      check_read(A_IRQ_ENABLE, 32'h0, $sformatf("IRQ_ENABLE after %0d accesses and rst_n", accesses));
    end
    checkpoint("no replay after rst_n");

    // rst_n in every cycle of a pipe register read held by RREADY
    cut_parity = '{0, 0};
    whole = 0;
    for (int trial = 0; trial < span(43); trial++) begin
      // Step the reset through the read, and repeat the first eight offsets with the other
      // parity of the request toggle that the cut read carries
      offset = (trial < 32) ? trial : (trial < 35) ? 32 + 4 * (trial - 32) : trial - 35;
      parity = (trial < 35) ? offset % 2 : 1 - offset % 2;
      reg_write(pipe_addr(2, P_THRESHOLD + 12'h14), 32'h0ABCD);
      if (parity == 1) check_read(A_TOP_ID, TOP_ID, "access that turns the toggle parity");
      ar_before = ar_count;
      fork
        axi_read_resp(pipe_addr(2, P_THRESHOLD + 12'h14), data, resp, 40);
        begin
          wait_ar(ar_before);
          repeat (offset) @(clk_post);
          core_reset(10);
        end
      join
      if (resp == RESP_SLVERR) cut_parity[parity]++;
      else if (resp == RESP_OKAY && data == 32'h0ABCD) whole++;
      else mismatch($sformatf("read cut by rst_n at %0d answered %0d data %08h", offset, resp, data));
      check_read(pipe_addr(2, P_THRESHOLD + 12'h14), 32'hFFFFF, $sformatf("THRESHOLD5 after rst_n at %0d", offset));
      check_open_time($sformatf("THRESHOLD5 read after rst_n at %0d", offset));
    end
    $display("%s: read under rst_n answered whole %0d times, SLVERR %0d and %0d times with toggle parities 1 and 0",
             test_name, whole, cut_parity[0], cut_parity[1]);
    if (cut_parity[0] == 0 || cut_parity[1] == 0) mismatch("a read cut by rst_n was not answered SLVERR with both toggle parities");

    // A read presented as rst_n falls is answered before the reset or after the clear
    for (int offset = 0; offset < span(6); offset++) begin
      reg_write(pipe_addr(2, P_THRESHOLD + 12'h14), 32'h0ABCD);
      fork
        axi_read_resp(pipe_addr(2, P_THRESHOLD + 12'h14), data, resp);
        begin
          repeat (offset) @(clk_post);
          core_reset(10);
        end
      join
      if (!(resp == RESP_SLVERR || (resp == RESP_OKAY && (data == 32'h0ABCD || data == 32'hFFFFF))))
        mismatch($sformatf("read presented %0d cycles before rst_n answered %0d data %08h", offset, resp, data));
    end
    checkpoint("rst_n in a held read");

    // axi_rst_n alone in traffic
    workload_depth_min = 20'h1000;
    setup_sampling();
    fill_pools();
    for (int p = 0; p < span(4); p++) sb_cand_exact[p] = 0;
    set_irq_enable(1);
    traffic_mode = T_WORKLOAD;
    steps(100);
    snapshot_unchecked("before axi_rst_n");
    reg_write(A_STATUS, 32'h0);
    jump_time(epoch_step);
    void'(model_epoch());
    wait_epoch(hm_sequence, "before axi_rst_n");
    irq_settle();
    irq_check = 0;
    axi_reset(4);
    check_read(A_TOP_ID, TOP_ID, "first access after axi_rst_n");
    irq_settle();
    checkpoint("axi_rst_n in traffic");

    // axi_rst_n in the middle of reads and writes
    pipe_write(3, P_THRESHOLD + 12'h14, 32'h0BEEF);
    for (int offset = 0; offset < span(12); offset++) begin
      ar_before = ar_count;
      fork
        axi_read_resp(pipe_addr(3, P_THRESHOLD + 12'h14), data, resp);
        begin
          wait_ar(ar_before);
          repeat (offset) @(axi_post);
          irq_check = 0;
          axi_reset(3);
        end
      join
      check_read(A_TOP_ID, TOP_ID, $sformatf("first read after axi_rst_n at %0d in a read", offset));
      check_read(pipe_addr(3, P_THRESHOLD + 12'h14), 32'h0BEEF, "THRESHOLD5 after axi_rst_n");
      irq_settle();
    end
    old_value = 32'(sb_threshold[3][6]);
    for (int offset = 0; offset < span(12); offset++) begin
      fork
        axi_write_resp(pipe_addr(3, P_THRESHOLD + 12'h18), 32'(12'h100 + offset), 4'hF, resp);
        begin
          repeat (offset + 1) @(axi_post);
          irq_check = 0;
          axi_reset(3);
        end
      join
      check_read(A_TOP_ID, TOP_ID, $sformatf("first read after axi_rst_n at %0d in a write", offset));
      reg_read(pipe_addr(3, P_THRESHOLD + 12'h18), data);
      if (data != old_value && data != 32'(12'h100 + offset))
        mismatch($sformatf("THRESHOLD6 %08h after a write cut by axi_rst_n", data));
      old_value = data;
      sb_threshold[3][6] = data[19:0];
      irq_settle();
    end
    checkpoint("axi_rst_n in transactions");

    // Sampling went on through every axi_rst_n
    drain();
    check_counters("after axi_rst_n");
    for (int p = 0; p < span(4); p++) check_pool_entries(p, "after axi_rst_n");
    checkpoint("core state kept");
  endtask

  // Access while a flow runs. An access that is not answered in time is a miss, and the flow then
  // stops so that the access can complete and the run can go on.
  longint load_access_limit = 400;

  task automatic load_access(input bit write, input logic [15:0] addr, input logic [31:0] data, input string label,
                             output logic [31:0] rdata);
    logic [1:0] resp;
    bit         done;
    longint     waited;
    traffic_mode = T_FLOW;
    done = 0;
    fork
      begin
        axi_access(write, addr, data, 4'hF, 0, rdata, resp);
        done = 1;
      end
      begin
        waited = 0;
        while (!done && waited < load_access_limit) begin
          @(clk_post);
          waited++;
        end
        if (!done) begin
          mismatch($sformatf("%s not answered in %0d clk cycles of traffic", label, load_access_limit));
          traffic_mode = T_OFF;
          waited = 0;
          while (!done) begin
            @(clk_post);
            waited++;
          end
          $display("%s: %s answered %0d clk cycles after the flow stopped", test_name, label, waited);
        end
      end
    join
    if (resp != RESP_OKAY) mismatch($sformatf("%s answered %0d", label, resp));
  endtask

  // Compare a latency under load with the same access with no traffic. The pipe answers a
  // VOTE_SELECT one clk cycle later when an update uses its bank, which the slave may pass on one
  // axi_clk cycle later, so two clk edges are allowed. Top registers get the same allowance.
  task automatic check_load_latency(input string label, input longint seen, input longint quiet);
    $display("%s: %s answered after %0d clk edges under load, %0d with no traffic, bound %0d", test_name, label, seen,
             quiet, quiet + 2);
    if (seen > quiet + 2) mismatch($sformatf("%s answered after %0d clk edges under load, bound %0d", label, seen, quiet + 2));
  endtask

  // Peek one entry while a flow runs
  task automatic load_peek(input int p, input logic [8:0] index, input longint quiet, input string label,
                           output logic [31:0] tag, output logic [27:0] count, output logic [3:0] age);
    logic [31:0] word;
    load_access(1, pipe_addr(p, P_VOTE_SELECT), 32'(index), {label, " VOTE_SELECT"}, word);
    check_load_latency({label, " VOTE_SELECT"}, b_edge - aw_edge, quiet);
    load_access(0, pipe_addr(p, P_VOTE_DATA0), 32'h0, {label, " VOTE_DATA0"}, tag);
    load_access(0, pipe_addr(p, P_VOTE_DATA1), 32'h0, {label, " VOTE_DATA1"}, word);
    count = word[31:4];
    age = word[3:0];
  endtask

  // VOTE_SELECT reads while one flow updates its bank in every cycle, with EPOCH_DONE and irq set.
  // Each peek costs the vote pipeline one FIFO entry at full sampling, and three stay within the
  // six of headroom, so nothing may be dropped.
  task automatic peek_under_load();
    int           pipe;
    logic [103:0] key;
    logic [103:0] neighbour;
    logic [8:0]   own_index;
    logic [8:0]   other_index;
    logic [8:0]   candidate;
    longint       quiet_peek [2];
    longint       quiet_read;
    longint       quiet_clear;
    longint       flow_start;
    longint       flow_cycles;
    longint       fell;
    logic [31:0]  tag;
    logic [27:0]  count;
    logic [3:0]   age;
    logic [27:0]  first_count;
    logic [31:0]  data;

    // Reset, then congest every queue and sample every descriptor
    pipe = 0;
    irq_check = 0;
    core_reset(12);
    wait_ready();
    irq_settle();
    congest_queues(0, 127);
    all_rates(16'hFFFF);

    // Create the flow's entry and a second entry in the same bank
    key = group_key(9, 2);
    own_index = index_of(key);
    neighbour = '0;
    other_index = own_index;
    for (int i = 0; i < span(64); i++) begin
      candidate = index_of(key_table[i][103:0]);
      if (other_index == own_index && candidate[8:7] == own_index[8:7] && candidate != own_index) begin
        neighbour = key_table[i][103:0];
        other_index = candidate;
      end
    end
    if (other_index == own_index) begin
      mismatch("no case key shares the flow's bank");
      finish_run();
    end
    sparse_send(pipe, key, 1, 5);
    sparse_send(pipe, neighbour, 300, 6);

    // Measure each access with no traffic
    check_vote(pipe, own_index, "flow's entry with no traffic");
    quiet_peek[0] = b_edge - aw_edge;
    check_vote(pipe, other_index, "second entry with no traffic");
    quiet_peek[1] = b_edge - aw_edge;
    check_read(A_STATUS, 32'h0, "STATUS with no traffic");
    quiet_read = answer_edge - request_edge;
    reg_write(A_STATUS, 32'h1);
    quiet_clear = answer_edge - request_edge;
    $display("%s: with no traffic, VOTE_SELECT answered %0d and %0d clk edges after the handshake", test_name, quiet_peek[0],
             quiet_peek[1]);
    $display("%s: with no traffic, STATUS read %0d and STATUS clear %0d clk edges after VALID", test_name, quiet_read,
             quiet_clear);

    // End one epoch with the interrupt enabled
    set_irq_enable(1);
    reg_write(A_EPOCH_LENGTH, 32'(epoch_step));
    epochs_on = 1;
    jump_time(epoch_step);
    void'(model_epoch());
    wait_epoch(hm_sequence, "epoch before the flow");
    irq_settle();
    check_read(A_STATUS, 32'h1, "STATUS after the epoch");
    if (irq !== 1'b1) mismatch("irq low with EPOCH_DONE and IRQ_ENABLE set");
    checkpoint("EPOCH_DONE and irq set");

    // Start the flow at cycle t and peek its own entry at t + 20
    sb_cand_exact[pipe] = 0;
    flow_key[pipe] = key;
    flow_length[pipe] = 1;
    flow_queue[pipe] = 5;
    flow_every[pipe] = 1;
    flow_phase[pipe] = 0;
    traffic_pipes = 4'(1 << pipe);
    traffic_mode = T_FLOW;
    @(stepped);
    flow_start = cycle;
    steps(19);
    $display("%s: one flow on pipe %0d from cycle %0d, index %03h and index %03h in bank %0d", test_name, pipe, flow_start,
             own_index, other_index, own_index[8:7]);
    load_peek(pipe, own_index, quiet_peek[0], "flow's index at t + 20", tag, count, age);
    $display("%s: first VOTE_SELECT taken at t + %0d, count %0d", test_name, aw_edge - flow_start, count);
    if (tag !== tag_of(key) || count < 28'd1 || count > sb_count[pipe][own_index] || age != 0)
      mismatch($sformatf("flow's entry under load: tag %08h count %0d age %0d, expected tag %08h count 1..%0d age 0", tag,
                         count, age, tag_of(key), sb_count[pipe][own_index]));
    first_count = count;

    // Read STATUS and clear EPOCH_DONE behind it, still under load
    load_access(0, A_STATUS, 32'h0, "STATUS read", data);
    check_load_latency("STATUS read", answer_edge - request_edge, quiet_read);
    expect_equal("STATUS under load", 64'(data), 64'h1);
    irq_check = 0;
    load_access(1, A_STATUS, 32'h1, "STATUS clear", data);
    check_load_latency("STATUS clear", answer_edge - request_edge, quiet_clear);
    epoch_done_model = 0;
    fell = 0;
    while (irq !== 1'b0 && fell < 12) begin
      @(clk_post);
      fell++;
    end
    $display("%s: irq low %0d clk cycles after the clear was answered", test_name, fell);
    if (irq !== 1'b0) mismatch("irq still high 12 clk cycles after the clear was answered");
    irq_check = 1;

    // Peek the other index in the bank, then the flow's index again
    load_peek(pipe, other_index, quiet_peek[1], "second index in the bank", tag, count, age);
    if (tag !== sb_tag[pipe][other_index] || count !== sb_count[pipe][other_index] || age !== sb_age[pipe][other_index])
      mismatch($sformatf("second entry under load: tag %08h count %0d age %0d, expected tag %08h count %0d age %0d", tag,
                         count, age, sb_tag[pipe][other_index], sb_count[pipe][other_index], sb_age[pipe][other_index]));
    load_peek(pipe, own_index, quiet_peek[0], "flow's index again", tag, count, age);
    if (tag !== tag_of(key) || count <= first_count || count > sb_count[pipe][own_index] || age != 0)
      mismatch($sformatf("flow's entry under load again: tag %08h count %0d age %0d, expected tag %08h count %0d..%0d age 0",
                         tag, count, age, tag_of(key), first_count + 1, sb_count[pipe][own_index]));
    checkpoint("peeks under load");

    // Stop the flow and compare the pipe with the scoreboard
    flow_cycles = cycle - flow_start;
    drain();
    traffic_pipes = 4'hF;
    check_counters("peeks under load");
    $display("%s: pipe %0d sampled %0d and dropped %0d samples in all, with three peeks in %0d cycles of the flow", test_name,
             pipe, seen_counter[pipe][C_SAMP], seen_counter[pipe][C_DROP], flow_cycles);
    if (seen_counter[pipe][C_DROP] != 0) mismatch($sformatf("three peeks under load dropped %0d samples", seen_counter[pipe][C_DROP]));
    check_vote(pipe, own_index, "flow's entry after the peeks");
    check_vote(pipe, other_index, "second entry after the peeks");
    check_read(A_STATUS, 32'h0, "STATUS after the clear");
    checkpoint("VOTE_SELECT under one flow");
  endtask

  // Register map and decode
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [11:0] unmapped [17] = '{12'h014, 12'h018, 12'h03C, 12'h060, 12'h07C, 12'h088, 12'h0AC, 12'h0FC, 12'h32C, 12'hFFC,
                                   12'h400, 12'h500, 12'h6FC, 12'h900, 12'hA04, 12'hD00, 12'hE7C};
    logic [15:0] top_unmapped [8] = '{16'h001C, 16'h0048, 16'h0100, 16'h0FFC, 16'h6000, 16'h8000, 16'hC010, 16'hFFFC};
    int          latency_odd;
    int          latency_even;
    longint      started;
    logic [31:0] word;
    logic [27:0] previous;

    // Pipe registers keep their own bits
    for (int p = 0; p < span(4); p++) begin
      pipe_write(p, P_SEED_LO, 32'hA5A5_5A5A ^ 32'(p));
      pipe_write(p, P_SEED_HI, 32'h5A5A_A5A5 + 32'(p << 8));
      pipe_write(p, P_SWEEP, 32'hFFFF_FFFF);
      for (int i = 0; i < span(7); i++) pipe_write(p, P_BOUND + 12'(4 * i), 32'hFFF0_0000 | 32'(i * 32'h1111 + p));
      for (int i = 0; i < span(8); i++) pipe_write(p, P_RATE + 12'(4 * i), 32'hABCD_0000 | 32'(i * 32'h0F0F + p));
      for (int q = 0; q < span(128); q += 21) pipe_write(p, P_THRESHOLD + 12'(4 * q), 32'hFFF0_0000 | 32'(q * 32'h0101 + p));
      pipe_write(p, P_THRESHOLD + 12'h1FC, 32'h0007_7777 + 32'(p));
      pipe_write(p, P_VOTE_SELECT, 32'hFFFF_FE00 | 32'(9'h155 + p));
      pipe_write(p, P_RING_SELECT, 32'hFFFF_FE00 | 32'(9'h0AA + p));
    end
    for (int p = 0; p < span(4); p++) begin
      check_read(pipe_addr(p, P_SEED_LO), 32'hA5A5_5A5A ^ 32'(p), "SEED_LO");
      check_read(pipe_addr(p, P_SEED_HI), 32'h5A5A_A5A5 + 32'(p << 8), "SEED_HI");
      check_read(pipe_addr(p, P_SWEEP), 32'h00FF_FFFF, "SWEEP_PERIOD");
      for (int i = 0; i < span(7); i++) check_read(pipe_addr(p, P_BOUND + 12'(4 * i)), 32'(20'(i * 32'h1111 + p)), "BAND_BOUND");
      for (int i = 0; i < span(8); i++) check_read(pipe_addr(p, P_RATE + 12'(4 * i)), 32'(16'(i * 32'h0F0F + p)), "RATE");
      for (int q = 0; q < span(128); q += 21) check_read(pipe_addr(p, P_THRESHOLD + 12'(4 * q)), 32'(20'(q * 32'h0101 + p)), "THRESHOLD");
      check_read(pipe_addr(p, P_THRESHOLD + 12'h1FC), 32'h0007_7777 + 32'(p), "THRESHOLD127");
      check_read(pipe_addr(p, P_VOTE_SELECT), 32'(9'h155 + p), "VOTE_SELECT");
      check_read(pipe_addr(p, P_RING_SELECT), 32'(9'h0AA + p), "RING_SELECT");
      check_read(pipe_addr(p, P_CTRL), 32'h0, "PIPE_CTRL");
      pipe_read(p, P_STATUS, data);
      if (data[31:2] != 0 || data[0] != 0) mismatch($sformatf("PIPE_STATUS %08h with the clear long done", data));
    end
    all_write(P_SWEEP, 32'h0);
    checkpoint("pipe register fields");

    // Unmapped pipe offsets read 0 and ignore writes
    for (int p = 0; p < span(4); p++)
      for (int i = 0; i < span(17); i++) begin
        axi_write_resp(pipe_addr(p, unmapped[i]), 32'hFFFF_FFFF, 4'hF, resp);
        if (resp != RESP_OKAY) mismatch($sformatf("unmapped pipe write %03h answered %0d", unmapped[i], resp));
        check_read(pipe_addr(p, unmapped[i]), 32'h0, "unmapped pipe offset");
      end
    for (int p = 0; p < span(4); p++) begin
      check_read(pipe_addr(p, P_BOUND + 12'h18), 32'(20'(6 * 32'h1111 + p)), "BAND_BOUND6 after unmapped writes");
      check_read(pipe_addr(p, P_SWEEP), 32'h0, "SWEEP_PERIOD after unmapped writes");
      check_read(pipe_addr(p, P_THRESHOLD), 32'(p), "THRESHOLD0 after unmapped writes");
    end
    checkpoint("pipe decode");

    // Top registers
    check_read(A_STATUS, 32'h0, "STATUS");
    reg_write(A_IRQ_ENABLE, 32'hFFFF_FFFF);
    check_read(A_IRQ_ENABLE, 32'h1, "IRQ_ENABLE");
    reg_write(A_IRQ_ENABLE, 32'h0);
    check_read(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    reg_write(A_EPOCH_LENGTH, 32'hFFFF_FFFF);
    check_read(A_EPOCH_LENGTH, 32'h0000_FFFF, "EPOCH_LENGTH");
    reg_write(A_EPOCH_LENGTH, 32'h0);
    check_read(A_EPOCH_LENGTH, 32'h0, "EPOCH_LENGTH");
    reg_write(A_HIST_SELECT, 32'hFFFF_FF5A);
    check_read(A_HIST_SELECT, 32'h5A, "HIST_SELECT");
    check_read(A_EPOCH_INFO, 32'h0, "EPOCH_INFO");
    check_read(A_FLOOR, 32'h0, "FLOOR");
    check_read(A_LIST_COUNT, 32'h0, "LIST_COUNT");
    check_read(A_TOP_ID, TOP_ID, "TOP_ID");

    // Errors
    for (int i = 0; i < span(8); i++) begin
      axi_write_resp(top_unmapped[i], 32'h1, 4'hF, resp);
      if (resp != RESP_SLVERR) mismatch($sformatf("write %04h answered %0d, not SLVERR", top_unmapped[i], resp));
      axi_read_resp(top_unmapped[i], data, resp);
      if (resp != RESP_SLVERR) mismatch($sformatf("read %04h answered %0d, not SLVERR", top_unmapped[i], resp));
    end
    axi_read_resp(A_BROADCAST | 16'h300, data, resp);
    if (resp != RESP_SLVERR) mismatch("broadcast read not answered SLVERR");
    axi_read_resp(A_BROADCAST | 16'h100, data, resp);
    if (resp != RESP_SLVERR) mismatch("broadcast read not answered SLVERR");
    axi_write_resp(A_IRQ_ENABLE, 32'h1, 4'h1, resp);
    if (resp != RESP_SLVERR) mismatch("partial write of IRQ_ENABLE not answered SLVERR");
    check_read(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after a partial write");
    axi_write_resp(pipe_addr(2, P_THRESHOLD + 12'h10), 32'h0, 4'hE, resp);
    if (resp != RESP_SLVERR) mismatch("partial write of THRESHOLD4 not answered SLVERR");
    check_read(pipe_addr(2, P_THRESHOLD + 12'h10), 32'hFFFFF, "THRESHOLD4 after a partial write");
    axi_write_resp(A_BROADCAST | 16'(P_THRESHOLD + 12'h10), 32'h0, 4'h7, resp);
    if (resp != RESP_SLVERR) mismatch("partial broadcast write not answered SLVERR");
    for (int p = 0; p < span(4); p++) check_read(pipe_addr(p, P_THRESHOLD + 12'h10), 32'hFFFFF, "THRESHOLD4 after a partial broadcast");
    axi_write_resp(A_EPOCH_LENGTH, 32'h10, 4'h0, resp);
    if (resp != RESP_SLVERR) mismatch("write with no strobes not answered SLVERR");
    check_read(A_EPOCH_LENGTH, 32'h0, "EPOCH_LENGTH after a write with no strobes");
    checkpoint("top registers and errors");

    // Broadcast writes reach every pipe
    all_write(P_THRESHOLD + 12'h20, 32'h0_1357);
    for (int p = 0; p < span(4); p++) check_read(pipe_addr(p, P_THRESHOLD + 12'h20), 32'h0_1357, "broadcast THRESHOLD8");

    // Rings with their stamps
    congest_queues(0, 127);
    all_rates(16'hFFFF);
    for (int n = 0; n < span(6); n++) begin
      tb_time = 16'(16'h1A5 * (n + 1) + 16'h3000);
      steps(12);
      for (int p = 0; p < span(4); p++) send(p, rng_key(), 100 + 17 * n + p, 5 + n, (n % 2 == 0) ? 10 + p : 100 + p);
      steps(4);
      for (int p = 0; p < span(4); p++) send(p, rng_key(), 1000 + n, 20'hFFFFF, 63 + (n % 2));
      steps(40);
    end
    for (int p = 0; p < span(4); p++) begin
      check_ring(p, 10 + p, "ring");
      check_ring(p, 100 + p, "ring");
      check_ring(p, 63, "ring");
      check_ring(p, 64, "ring");
      check_ring(p, 77, "ring");
    end
    check_counters("rings");

    // A control write without COPY leaves the copies
    for (int p = 0; p < span(4); p++) send(p, rng_key(), 100, 20'h10, 9);
    steps(40);
    reg_write(A_BROADCAST | 16'(P_CTRL), 32'hFFFF_FFFE);
    for (int p = 0; p < span(4); p++) begin
      check_read(pipe_addr(p, P_COUNTERS + 12'(4 * C_DESC)), seen_counter[p][C_DESC], "DESCRIPTORS copy after a control write without COPY");
      check_read(pipe_addr(p, P_COUNTERS + 12'(4 * C_CYC)), seen_counter[p][C_CYC], "CYCLES copy after a control write without COPY");
    end
    checkpoint("rings");

    // Latency of responses, odd and even in clk cycles
    latency_odd = 0;
    latency_even = 0;
    flow_key[1] = group_key(3, 2);
    flow_length[1] = 40;
    flow_queue[1] = 2;
    sparse_send(1, flow_key[1], 40, 2);
    previous = 40;
    sb_cand_exact[1] = 0;
    for (int i = 0; i < span(16); i++) begin
      flow_every[1] = 2 + i % 3;
      flow_phase[1] = i % 2;
      traffic_pipes = 4'b0010;
      traffic_mode = T_FLOW;
      steps(i % 5);
      started = cycle;
      pipe_write(1, P_VOTE_SELECT, 32'(index_of(flow_key[1])));
      if ((cycle - started) % 2 == 1) latency_odd++;
      else latency_even++;
      pipe_read(1, P_VOTE_DATA0, data);
      pipe_read(1, P_VOTE_DATA1, word);
      if (data !== tag_of(flow_key[1]) || word[31:4] < previous || word[31:4] > sb_count[1][index_of(flow_key[1])] || word[3:0] != 0)
        mismatch($sformatf("peek under updates: tag %08h count %0d age %0d, count expected %0d..%0d", data, word[31:4],
                           word[3:0], previous, sb_count[1][index_of(flow_key[1])]));
      previous = word[31:4];
    end
    traffic_mode = T_OFF;
    traffic_pipes = 4'hF;
    drain();
    $display("%s: VOTE_SELECT writes took an odd number of clk cycles %0d times, even %0d times", test_name, latency_odd, latency_even);
    check_counters("latency");
    check_vote(1, index_of(flow_key[1]), "flow under peeks");
    checkpoint("response latency");

    // Peek while one flow fills its bank
    peek_under_load();
  endtask

  // Sampler decisions
  task automatic test_sampler();
    logic [63:0] mix_seed [4] = '{64'h00C0_FFEE_0008, 64'h00C0_FFEE_0009, 64'h00C0_FFEE_000A, 64'h00C0_FFEE_000B};
    logic [63:0] sparse_seed [4] = '{64'h0000_0000_0000_0001, 64'h1234_5678_9ABC_DEF0,
                                     64'h2468_ACE0_1357_9BDF, 64'hFFFF_FFFF_0000_0001};
    logic [31:0] start [4][COUNTERS];
    logic [31:0] value;
    int          base;
    int          back_to_back;
    int          rank;
    int          depths [16];
    logic [103:0] key;

    // Draws from the reset state, then from an all-zero seed
    congest_queues(0, 63);
    all_rates(16'h4000);
    for (int p = 0; p < span(4); p++) sb_cand_exact[p] = 0;
    for (int round = 0; round < span(2); round++) begin
      for (int n = 0; n < span(150); n++) begin
        for (int p = 0; p < span(4); p++) begin
          do key = rng_key(); while (index_of(key) == index_of(group_key(8 + p, 0)) || index_of(key) == index_of(group_key(12 + p, 0)));
          send(p, key, rng_range(1, 16383), rng_range(1, 20'hFFFFF), rng_range(0, 63));
        end
        steps(1);
      end
      drain();
      check_counters(round == 0 ? "draws after reset" : "draws after a zero seed");
      all_write(P_SEED_LO, 32'h0);
      all_write(P_SEED_HI, 32'h0);
    end
    all_rates(16'h0);
    snapshot_unchecked("draws after reset");
    checkpoint("reset and zero seeds");

    // Long and short packets, against the model's results
    all_write(P_RATE + 12'h1C, 32'hFFFE);
    for (int p = 0; p < span(4); p++) begin
      pipe_write(p, P_SEED_LO, mix_seed[p][31:0]);
      pipe_write(p, P_SEED_HI, mix_seed[p][63:32]);
      sb_cand_exact[p] = 0;
    end
    clear_touched();
    for (int p = 0; p < span(4); p++)
      for (int c = 0; c < span(COUNTERS); c++) start[p][c] = sb_counter[p][c];
    mix_limit = 5850;
    traffic_mode = T_MIX;
    steps(5850);
    drain();
    for (int p = 0; p < span(4); p++) begin
      base = 6 * p;
      expect_equal($sformatf("model mix pipe %0d SAMPLES", p), 64'(sb_counter[p][C_SAMP] - start[p][C_SAMP]), 64'(mix_table[base]));
      expect_equal($sformatf("model mix pipe %0d HITS", p), 64'(sb_counter[p][C_HIT] - start[p][C_HIT]), 64'(mix_table[base + 1]));
      expect_equal($sformatf("model mix pipe %0d MISSES", p), 64'(sb_counter[p][C_MISS] - start[p][C_MISS]), 64'(mix_table[base + 2]));
      expect_equal($sformatf("model mix pipe %0d REPLACEMENTS", p), 64'(sb_counter[p][C_REPL] - start[p][C_REPL]), 64'(mix_table[base + 3]));
      expect_equal($sformatf("model mix pipe %0d long count", p), 64'(sb_count[p][index_of(group_key(8 + p, 0))]), 64'(mix_table[base + 4]));
      expect_equal($sformatf("model mix pipe %0d short count", p), 64'(sb_count[p][index_of(group_key(12 + p, 0))]), 64'(mix_table[base + 5]));
      check_vote(p, index_of(group_key(8 + p, 0)), "mix long flow");
      check_vote(p, index_of(group_key(12 + p, 0)), "mix short flow");
    end
    checkpoint("model agrees with the bench on the mix");
    check_counters("mix");
    settle_list();
    expect_equal("mix list length", 64'(lm_n), 64'(mix_table[24]));
    for (int r = 0; r < lm_n && r < 16; r++) begin
      rank = (mix_table[25 + 2 * r][0] == 1'b0) ? 8 : 12;
      if (lm_pipe[r] != mix_table[25 + 2 * r][5:4] || lm_key[r] != group_key(rank + int'(mix_table[25 + 2 * r][5:4]), 0) ||
          lm_count[r] != mix_table[26 + 2 * r][27:0])
        mismatch($sformatf("mix rank %0d differs between the bench and the model", r));
    end
    for (int p = 0; p < span(4); p++) sb_cand_exact[p] = 1;
    snapshot("mix list");
    checkpoint("byte weighting mix");

    // Samples at a product of 2^20 against the model's draws
    all_rates(16'd1024);
    congest_queues(0, 7);
    for (int p = 0; p < span(4); p++) begin
      pipe_write(p, P_SEED_LO, sparse_seed[p][31:0]);
      pipe_write(p, P_SEED_HI, sparse_seed[p][63:32]);
      sb_decision_number[p] = 0;
      sb_sample_log[p].delete();
      sparse_serial[p] = 0;
      sb_cand_exact[p] = 0;
      for (int c = 0; c < span(COUNTERS); c++) start[p][c] = sb_counter[p][c];
    end
    sparse_queue_base = 0;
    traffic_mode = T_SPARSE;
    steps(4100);
    drain();
    back_to_back = 0;
    for (int p = 0; p < span(4); p++) begin
      expect_equal($sformatf("pipe %0d samples at 2^20 against the model", p), 64'(sb_sample_log[p].size()), 64'(sparse_table[33 * p]));
      for (int i = 0; i < sb_sample_log[p].size() && i < 32; i++) begin
        expect_equal($sformatf("pipe %0d sample %0d decision number", p, i), 64'(sb_sample_log[p][i]), 64'(sparse_table[33 * p + 1 + i]));
        if (i > 0 && sb_sample_log[p][i] == sb_sample_log[p][i - 1] + 1) back_to_back++;
      end
      $display("%s: pipe %0d sampled %0d of 4096 decisions at 2^20", test_name, p, sb_sample_log[p].size());
    end
    if (back_to_back != 0) mismatch($sformatf("%0d samples followed a sample at 2^20", back_to_back));
    check_counters("product 2^20");
    for (int p = 0; p < span(4); p++) for (int q = 0; q < span(8); q += 3) check_ring(p, q, "product 2^20");
    checkpoint("draws at 2^20");

    // Bands select their rates
    for (int i = 0; i < span(7); i++) all_write(P_BOUND + 12'(4 * i), 32'(20'h01000 * (i + 1) + 20'h10 * i));
    for (int i = 0; i < span(16); i++) depths[i] = 0;
    for (int target = 0; target < span(8); target++) begin
      for (int b = 0; b < span(8); b++) all_write(P_RATE + 12'(4 * b), (b == target) ? 32'hFFFF : 32'h0);
      for (int i = 0; i < span(7); i++) begin
        for (int n = 0; n <= i; n++) begin
          for (int p = 0; p < span(4); p++) send(p, rng_key(), 300 + i, 20'h01000 * (i + 1) + 20'h10 * i, i);
          steps(1);
        end
        for (int p = 0; p < span(4); p++) send(p, rng_key(), 300 + i, 20'h01000 * (i + 1) + 20'h10 * i - 1, i);
        steps(1);
      end
      for (int p = 0; p < span(4); p++) send(p, rng_key(), 999, 20'hFFFFF, 7);
      steps(60);
    end
    check_counters("bands");
    check_ring(0, 3, "bands");
    check_ring(2, 6, "bands");
    checkpoint("band selection");

    // Thresholds compare by greater than
    for (int p = 0; p < span(4); p++)
      for (int q = 0; q < span(8); q++) pipe_write(p, P_THRESHOLD + 12'(4 * q), 32'(20'h00400 * (q + 1) + 20'(p * 3)));
    all_rates(16'hFFFF);
    for (int q = 0; q < span(8); q++)
      for (int d = -1; d <= span(1); d++) begin
        for (int p = 0; p < span(4); p++) send(p, rng_key(), 500, 20'h00400 * (q + 1) + p * 3 + d, q);
        steps(1);
      end
    steps(60);
    check_counters("thresholds");
    checkpoint("threshold compare");

    // Products below and above the draw
    for (int i = 0; i < span(8); i++) all_write(P_RATE + 12'(4 * i), 32'(16'h0400 * (i + 1) + 16'h0123 * i));
    for (int n = 0; n < span(600); n++) begin
      for (int p = 0; p < span(4); p++) send(p, rng_key(), rng_range(1, 16383), rng_range(0, 20'hFFFFF), rng_range(0, 7));
      steps(1);
    end
    drain();
    check_counters("products");
    for (int p = 0; p < span(4); p++) check_ring(p, 2 + p, "products");
    checkpoint("product compare");
  endtask

  // Vote table rules, sweep and forwarding
  task automatic test_vote();
    logic [31:0] tag;
    logic [27:0] count;
    logic [3:0]  age;
    logic [31:0] status;
    logic [103:0] key_a;
    logic [103:0] key_b;
    logic [3:0]  g_age;
    logic [3:0]  f_age;
    longint      miss_cycles;
    longint      sweep_start;
    int          waited;

    congest_queues(0, 7);
    all_rates(16'hFFFF);
    checkpoint("setup");

    // Hit, miss and replacement rules
    key_a = group_key(4, 0);
    key_b = group_key(4, 1);
    for (int p = 0; p < span(4); p += 2) begin
      sparse_send(p, key_a, 1000, 1);
      sparse_send(p, key_a, 500, 1);
      sparse_send(p, key_b, 600, 2);
      check_vote(p, index_of(key_a), "miss that decrements");
      sparse_send(p, key_b, 900, 2);
      check_vote(p, index_of(key_a), "miss that replaces at an equal count");
      sparse_send(p, key_a, 100, 1);
      sparse_send(p, key_a, 800, 1);
      check_vote(p, index_of(key_a), "replacement at an equal count");
      sparse_send(p, key_a, 16383, 3);
      sparse_send(p, key_a, 16383, 3);
      check_vote(p, index_of(key_a), "hits");
    end
    check_counters("vote rules");
    check_list_state("vote rules");

    // A miss that only decrements offers nothing
    sparse_send(1, group_key(5, 0), 9000, 4);
    sparse_send(1, group_key(5, 1), 64, 5);
    check_vote(1, index_of(group_key(5, 0)), "decrement by another flow");
    check_counters("decrement offers nothing");
    snapshot("decrement offers nothing");
    checkpoint("vote rules");

    // Entries for the sweep tests, created with the sweep off
    sparse_send(3, group_key(7, 0), 5000, 1);
    sparse_send(3, group_key(3, 0), 5000, 1);
    sparse_send(3, group_key(6, 2), 50, 1);
    sparse_send(0, group_key(1, 3), 700, 1);
    sparse_send(0, group_key(2, 3), 800, 1);
    all_write(P_SWEEP, 32'h0);
    pipe_write(3, P_SWEEP, 32'h1);
    sweep_start = cycle;
    for (int p = 0; p < span(4); p++) sb_age_exact[p] = 0;

    // Updates and sweeps meet on one entry
    pipe_write(1, P_SWEEP, 32'h1);
    sb_cand_exact[1] = 0;
    flow_key[1] = group_key(6, 0);
    flow_length[1] = 100;
    flow_queue[1] = 6;
    flow_phase[1] = 0;
    traffic_pipes = 4'b0010;
    traffic_mode = T_FLOW;
    for (int every = 4; every >= 2; every--) begin
      flow_every[1] = every;
      steps(1100);
    end
    flow_key[1] = group_key(6, 1);
    flow_length[1] = 1;
    flow_every[1] = 5;
    send(1, group_key(7, 3), 500, 20'h100, 7);
    miss_cycles = cycle;
    steps(6200);
    traffic_mode = T_OFF;
    miss_cycles = cycle - miss_cycles;
    pipe_write(1, P_SWEEP, 32'h0);
    waited = 0;
    do begin
      pipe_read(1, P_STATUS, status);
      waited++;
    end while (status[1] && waited < 100);
    peek_vote(1, index_of(group_key(6, 0)), tag, count, age);
    if (tag !== sb_tag[1][index_of(group_key(6, 0))] || count !== sb_count[1][index_of(group_key(6, 0))])
      mismatch($sformatf("entry under updates and sweeps: tag %08h count %0d, expected %08h %0d", tag, count,
                         sb_tag[1][index_of(group_key(6, 0))], sb_count[1][index_of(group_key(6, 0))]));
    peek_vote(1, index_of(group_key(7, 3)), tag, count, g_age);
    if (age + 1 < g_age || age > g_age + 1 || g_age < 9)
      mismatch($sformatf("entry aged %0d in %0d cycles of misses and sweeps, an untouched entry %0d", age, miss_cycles, g_age));
    checkpoint("updates and sweeps on one entry");

    // A bank in use every cycle holds the sweep back
    pipe_write(0, P_SWEEP, 32'h1);
    sb_cand_exact[0] = 0;
    flow_key[0] = group_key(5, 2);
    flow_length[0] = 10;
    flow_queue[0] = 1;
    flow_every[0] = 1;
    flow_phase[0] = 0;
    traffic_pipes = 4'b0001;
    traffic_mode = T_FLOW;
    steps(900);
    peek_vote(0, index_of(group_key(2, 3)), tag, count, g_age);
    if (g_age != 1) mismatch($sformatf("entry in a free bank aged %0d while a pass is held, expected 1", g_age));
    traffic_mode = T_OFF;
    traffic_pipes = 4'hF;
    steps(1700);
    pipe_write(0, P_SWEEP, 32'h0);
    waited = 0;
    do begin
      pipe_read(0, P_STATUS, status);
      waited++;
    end while (status[1] && waited < 100);
    peek_vote(0, index_of(group_key(1, 3)), tag, count, f_age);
    peek_vote(0, index_of(group_key(2, 3)), tag, count, g_age);
    if (f_age < 2 || f_age > g_age + 1 || g_age > f_age + 1)
      mismatch($sformatf("after the pause the held bank's entry aged %0d and the free bank's %0d", f_age, g_age));
    check_vote(0, index_of(group_key(5, 2)), "flow in the held bank");
    checkpoint("sweep held by a busy bank");

    // Stale misses need the forwarded age. End the epoch first, because pipes 0 and 1 offered
    // candidates that the list model did not follow, and a full list would raise the floor.
    while (cycle < sweep_start + 17 * 530) steps(100);
    snapshot_unchecked("before the stale misses");
    pipe_write(3, P_SWEEP, 32'h0);
    waited = 0;
    do begin
      pipe_read(3, P_STATUS, status);
      waited++;
    end while (status[1] && waited < 100);
    for (int i = 0; i < span(512); i++) sb_age[3][i] = 15;
    sb_age_exact[3] = 1;
    check_vote(3, index_of(group_key(7, 0)), "aged entry");
    check_vote(3, index_of(group_key(3, 0)), "aged entry");
    check_vote(3, index_of(group_key(15, 2)), "aged empty entry");
    send(3, group_key(7, 0), 100, 20'h100, 1);
    send(3, group_key(7, 1), 10, 20'h100, 1);
    steps(48);
    check_vote(3, index_of(group_key(7, 0)), "hit then miss");
    sparse_send(3, group_key(3, 1), 10, 1);
    check_vote(3, index_of(group_key(3, 0)), "stale miss");
    sparse_send(3, group_key(6, 3), 100, 1);
    check_vote(3, index_of(group_key(6, 2)), "stale miss that replaces");
    sparse_send(3, group_key(15, 0), 100, 1);
    check_vote(3, index_of(group_key(15, 0)), "miss on an aged empty entry");
    expect_equal("stale misses counted by the bench", 64'(sb_counter[3][C_STALE]), 64'h2);
    check_counters("stale misses");
    checkpoint("stale misses");
  endtask

  // Floor trials
  localparam int FLOOR_OFFSETS = 24;
  localparam int FLOOR_FIRST = -7;
  logic [103:0] floor_fill [KMAX];
  logic [103:0] floor_filler;

  // End a full list's epoch with time_base stepped offset cycles after a probe descriptor in pipe 0
  // (before it if negative), and see whether the probe was offered. The probe's count is below
  // the old floor and above 0.
  task automatic floor_trial(input int offset, input bit followed, output bit offered);
    logic [103:0] probe;
    logic [31:0]  data;
    int           probe_length;
    string        label;

    if (followed) label = $sformatf("floor offset %0d with samples behind", offset);
    else label = $sformatf("floor offset %0d alone", offset);

    // Fill the list from pipes 1 to 3
    for (int i = 0; i < top_k; i++) begin
      send(1 + i % 3, floor_fill[i], 6000 + 100 * i, 20'h100, 1 + i % 3);
      steps(4);
    end
    steps(60);
    if (lm_n != top_k || lm_floor() <= 28'd2000) mismatch($sformatf("%s: list model holds %0d entries, floor %0d", label, lm_n, lm_floor()));
    check_read(A_FLOOR, 32'(lm_floor()), {label, " FLOOR before the epoch end"});

    // Send the probe and end the epoch around it
    do probe = rng_key(); while (sb_count[0][index_of(probe)] != 0 || index_of(probe) == index_of(floor_filler));
    probe_length = 1000 + offset - FLOOR_FIRST;
    sb_cand_exact[0] = 0;
    irq_check = 0;
    if (offset <= 0) begin
      jump_time(epoch_step);
      void'(model_epoch());
      steps(-offset);
    end
    send(0, probe, probe_length, 20'h100, 4);
    fork
      begin
        if (followed) for (int n = 0; n < span(12); n++) send(0, floor_filler, 1, 20'h100, 5);
      end
      begin
        if (offset > 0) begin
          steps(offset - 1);
          jump_time(epoch_step);
          // the probe cannot enter the ended list, whatever floor it met
          lm_exact = 1;
          void'(model_epoch());
        end
      end
    join
    steps(60);
    wait_epoch(hm_sequence, label);

    // A probe that met floor 0 is the only entry of the new list
    reg_read(A_LIST_COUNT, data);
    if (data > 1) mismatch($sformatf("%s: LIST_COUNT %0d after the epoch end, expected 0 or 1", label, data));
    offered = (data == 1);
    if (offered) begin
      lm_candidate(0, index_of(probe), tag_of(probe), 7'd4, probe, 28'(probe_length));
      sb_counter[0][C_CAND]++;
    end
    sb_cand_exact[0] = 1;
    lm_exact = 1;
    check_read(A_FLOOR, 32'(lm_floor()), {label, " FLOOR after the epoch end"});
    clear_epoch_done();
  endtask

  // Top-k list rules
  task automatic test_list();
    logic [31:0]  data;
    logic [255:0] row;
    logic [103:0] keys [24];
    int           counts [24];
    int           burst;
    logic [31:0]  candidates;
    logic [31:0]  drops;
    int           used [512];
    logic [103:0] resident;
    bit           offered_alone [FLOOR_OFFSETS];
    bit           offered_followed [FLOOR_OFFSETS];
    int           last_alone;
    int           last_followed;
    bit           offered_again;

    congest_queues(0, 7);
    all_rates(16'hFFFF);
    checkpoint("setup");

    // A listed flow that falls through misses moves down
    sparse_send(0, group_key(8, 0), 10000, 1);
    sparse_send(1, group_key(9, 0), 8000, 2);
    for (int i = 0; i < span(4); i++) sparse_send(0, group_key(8, 1), 1500, 3);
    sparse_send(0, group_key(8, 0), 100, 1);
    check_list_state("move down");
    sparse_send(2, group_key(10, 0), 5000, 4);
    if (lm_n != 3 || lm_key[0] != group_key(9, 0) || lm_key[1] != group_key(10, 0) || lm_key[2] != group_key(8, 0) || lm_count[2] != 4100)
      mismatch("list model does not give Y 8000, new 5000, X 4100");
    snapshot("move down");
    checkpoint("listed flow moves down");

    // A listed flow that falls below six others moves down past all of them
    for (int i = 0; i < span(7); i++) begin
      do keys[i] = rng_key();
      while (sb_count[(i == 0) ? 2 : i % 3][index_of(keys[i])] != 0 ||
             (i >= 4 && index_of(keys[i]) == index_of(keys[i - 3])) ||
             (i % 3 == 2 && index_of(keys[i]) == index_of(keys[0])));
    end
    do keys[7] = rng_key(); while (index_of(keys[7]) != index_of(keys[0]) || tag_of(keys[7]) == tag_of(keys[0]));
    sparse_send(2, keys[0], 10000, 4);
    for (int i = 1; i < span(7); i++) sparse_send(i % 3, keys[i], 9200 - 200 * i, 4);
    sparse_send(2, keys[7], 4000, 4);
    sparse_send(2, keys[0], 100, 4);
    if (lm_n != 7 || lm_key[6] != keys[0] || lm_count[6] != 6100) mismatch("list model does not put the fallen flow last");
    check_list_state("move down past six");
    snapshot("move down past six");

    // An equal count after an update goes behind the entry that had it first
    sparse_send(3, group_key(11, 0), 5000, 1);
    sparse_send(3, group_key(12, 0), 5000, 1);
    sparse_send(3, group_key(11, 1), 1000, 1);
    sparse_send(3, group_key(11, 0), 1000, 1);
    if (lm_key[0] != group_key(12, 0)) mismatch("list model does not put the re-updated flow second");
    snapshot("equal counts");

    // Equal counts from neighbouring grant slots keep their order of arrival. The second flow is
    // sent four cycles after the first, so it can never arrive first, and the phase steps through
    // the grant rotation so that some pairs arrive in consecutive cycles.
    for (int phase = 0; phase < span(4); phase++) begin
      for (int p = 0; p < span(4); p++) begin
        do keys[0] = rng_key(); while (sb_count[p][index_of(keys[0])] != 0);
        do keys[1] = rng_key(); while (sb_count[(p + 1) % 4][index_of(keys[1])] != 0);
        send(p, keys[0], 3000 + 100 * phase + 10 * p, 20'h100, 1);
        steps(4);
        send((p + 1) % 4, keys[1], 3000 + 100 * phase + 10 * p, 20'h100, 2);
        steps(48);
      end
      steps(phase + 1);
      check_list_state("equal counts close together");
      snapshot("equal counts close together");
    end
    checkpoint("equal counts");

    // Evict and raise the floor with more flows than entries
    for (int i = 0; i < span(512); i++) used[i] = 0;
    for (int i = 0; i < top_k + 6; i++) begin
      do keys[i] = rng_key(); while (used[index_of(keys[i])] != 0);
      used[index_of(keys[i])] = 1;
      counts[i] = 1000 + 37 * ((i * 29) % (top_k + 6));
    end
    for (int i = 0; i < top_k + 6; i++) begin
      sparse_send(i % 4, keys[i], counts[i], i % 8);
      if (i % 5 == 4) check_list_state($sformatf("after %0d inserts", i + 1));
    end
    sparse_send(1, keys[1], 1, 1);
    sparse_send(2, keys[2], 5, 2);
    check_list_state("full list");
    check_counters("full list");
    snapshot("full list");

    // One entry short of full keeps the floor at zero
    for (int i = 0; i < top_k - 1; i++) begin
      do keys[i] = rng_key(); while (sb_count[i % 4][index_of(keys[i])] != 0);
      sparse_send(i % 4, keys[i], 100 + 3 * i, i % 8);
    end
    check_list_state("one entry short of full");
    check_counters("one entry short of full");
    snapshot("one entry short of full");
    checkpoint("eviction and floor");

    // A burst of new flows fills the candidate buffer
    burst = (top_k < 12) ? top_k : 12;
    for (int i = 0; i < span(512); i++) used[i] = 0;
    for (int i = 0; i < burst; i++) begin
      do keys[i] = rng_key(); while (used[index_of(keys[i])] != 0 || sb_count[2][index_of(keys[i])] != 0);
      used[index_of(keys[i])] = 1;
    end
    sb_cand_exact[2] = 0;
    for (int i = 0; i < burst; i++) send(2, keys[i], 2000 + 10 * i, 20'h100, 3);
    steps(80);
    pipe_write(2, P_CTRL, 32'h1);
    pipe_read(2, P_COUNTERS + 4 * C_CAND, candidates);
    pipe_read(2, P_COUNTERS + 4 * C_CDROP, drops);
    if (candidates - sb_counter[2][C_CAND] + drops - sb_counter[2][C_CDROP] != 32'(burst) || drops == sb_counter[2][C_CDROP])
      mismatch($sformatf("burst of %0d new flows: %0d candidates and %0d drops", burst,
                         candidates - sb_counter[2][C_CAND], drops - sb_counter[2][C_CDROP]));
    $display("%s: burst of %0d new flows sent %0d candidates and dropped %0d", test_name, burst,
             candidates - sb_counter[2][C_CAND], drops - sb_counter[2][C_CDROP]);
    sb_counter[2][C_CAND] = candidates;
    sb_counter[2][C_CDROP] = drops;
    sb_cand_exact[2] = 1;
    lm_n = 0;
    lm_exact = 1;
    for (int i = 0; i < burst; i++) sparse_send(2, keys[i], 3 + i, 3);
    check_list_state("dropped candidates offered again");
    check_counters("dropped candidates offered again");
    snapshot("dropped candidates offered again");
    checkpoint("candidate drops");

    // Counts that cross while candidates arrive in consecutive cycles. Flow j starts highest for
    // j = 0 and grows fastest for j = 7, and all meet near 15000 at the end, so the order changes
    // through many moves up until the last candidates. Every pipe offers in its own grant slot,
    // and the final counts 15000 + 7 j are all different.
    for (int i = 0; i < span(512); i++) used[i] = 0;
    for (int j = 0; j < span(8); j++) begin
      do keys[j] = rng_key(); while (used[index_of(keys[j])] != 0 || sb_count[j % 4][index_of(keys[j])] != 0);
      used[index_of(keys[j])] = 1;
    end
    clear_touched();
    for (int p = 0; p < span(4); p++) sb_cand_exact[p] = 0;
    for (int j = 0; j < span(8); j++) sparse_send(j % 4, keys[j], 12000 - 1493 * j, 1);
    for (int n = 0; n < span(300); n++) begin
      for (int p = 0; p < span(4); p++) send(p, keys[p + 4 * (n % 2)], 20 + 10 * (p + 4 * (n % 2)), 20'h100, 1);
      steps(1);
    end
    steps(80);
    settle_list();
    copy_counters();
    for (int p = 0; p < span(4); p++) begin
      sb_cand_exact[p] = 1;
      pipe_read(p, P_COUNTERS + 4 * C_CAND, candidates);
      pipe_read(p, P_COUNTERS + 4 * C_CDROP, drops);
      sb_counter[p][C_CAND] = candidates;
      sb_counter[p][C_CDROP] = drops;
    end
    for (int j = 0; j < span(8); j++)
      if (lm_count[j] != 28'(15000 + 7 * (7 - j))) mismatch($sformatf("list model rank %0d count %0d", j, lm_count[j]));
    check_list_state("crossing counts");
    snapshot("crossing counts");
    checkpoint("crossing counts");

    // A candidate for the index leaving in the grant cycle, in every pipe at once. Each pipe has
    // its own grant phase, and the stop cycle steps through the four-cycle grant period.
    for (int trial = 0; trial < span(8); trial++) begin
      clear_touched();
      for (int p = 0; p < span(4); p++) begin
        sb_cand_exact[p] = 0;
        flow_key[p] = group_key(13, p);
        flow_length[p] = 100 + trial + 7 * p;
        flow_queue[p] = 5 + p;
        flow_every[p] = 1;
        flow_phase[p] = 0;
      end
      traffic_mode = T_FLOW;
      steps(20 + trial);
      traffic_mode = T_OFF;
      steps(80);
      settle_list();
      copy_counters();
      for (int p = 0; p < span(4); p++) begin
        sb_cand_exact[p] = 1;
        pipe_read(p, P_COUNTERS + 4 * C_CAND, candidates);
        pipe_read(p, P_COUNTERS + 4 * C_CDROP, drops);
        sb_counter[p][C_CAND] = candidates;
        sb_counter[p][C_CDROP] = drops;
      end
      check_list_state($sformatf("grant trial %0d", trial));
      snapshot($sformatf("grant trial %0d", trial));
    end
    check_counters("grant trials");
    checkpoint("candidate for the departing index");

    // The floor falls from a full list's last count to 0 around a probe of a smaller count in pipe
    // 0, with the epoch end one cycle later in each trial. Each offset runs once with the probe
    // alone, so that the FIFO is empty from its pop to its compare, and once with samples behind
    // it that keep the FIFO busy. The compare takes the floor of its own cycle, so the last offset
    // at which the probe is offered must be the same in both.
    for (int i = 0; i < span(512); i++) used[i] = 0;
    do resident = rng_key(); while (sb_count[0][index_of(resident)] != 0);
    do floor_filler = rng_key(); while (index_of(floor_filler) != index_of(resident) || tag_of(floor_filler) == tag_of(resident));
    for (int i = 0; i < top_k; i++) begin
      do floor_fill[i] = rng_key();
      while (used[index_of(floor_fill[i])] != 0 || sb_count[1 + i % 3][index_of(floor_fill[i])] != 0);
      used[index_of(floor_fill[i])] = 1;
    end
    sparse_send(0, resident, 16000, 2);
    snapshot("floor trial resident");
    for (int step = 0; step < span(FLOOR_OFFSETS); step++) begin
      floor_trial(FLOOR_FIRST + step, 0, offered_alone[step]);
      floor_trial(FLOOR_FIRST + step, 1, offered_followed[step]);
    end

    // Compare the two sweeps
    last_alone = FLOOR_FIRST - 1;
    last_followed = FLOOR_FIRST - 1;
    for (int step = 0; step < span(FLOOR_OFFSETS); step++) begin
      if (offered_alone[step]) last_alone = FLOOR_FIRST + step;
      if (offered_followed[step]) last_followed = FLOOR_FIRST + step;
    end
    $display("%s: floor falls around a probe: offered up to offset %0d alone, %0d with samples behind", test_name,
             last_alone, last_followed);
    for (int step = 0; step < span(FLOOR_OFFSETS); step++) begin
      if (offered_alone[step] != (FLOOR_FIRST + step <= last_alone) || offered_followed[step] != (FLOOR_FIRST + step <= last_followed))
        mismatch($sformatf("floor offset %0d: the probe is offered after an offset at which it was not", FLOOR_FIRST + step));
      if (offered_alone[step] && !offered_followed[step])
        mismatch($sformatf("floor offset %0d: probe offered alone, not offered with samples behind", FLOOR_FIRST + step));
      if (!offered_alone[step] && offered_followed[step])
        mismatch($sformatf("floor offset %0d: probe not offered alone, offered with samples behind", FLOOR_FIRST + step));
    end
    if (last_followed < FLOOR_FIRST || last_followed == FLOOR_FIRST + FLOOR_OFFSETS - 1)
      mismatch($sformatf("floor trials: offsets %0d to %0d do not bracket the compare", FLOOR_FIRST,
                         FLOOR_FIRST + FLOOR_OFFSETS - 1));

    // A probe that met floor 0 is listed with its own count
    floor_trial(0, 0, offered_again);
    if (!offered_again) mismatch("floor offset 0 repeated: the probe was not offered");
    snapshot("probe in the new list");
    check_counters("floor trials");
    checkpoint("floor behind the last sample");
  endtask

  // Epochs, history and interrupts
  task automatic test_epoch();
    logic [31:0]  data;
    logic [31:0]  status;
    logic [255:0] row;
    logic [255:0] old_row;
    logic [1:0]   resp;
    int           slot;
    int           previous_slot;
    int           row_number;
    bit           busy_seen;
    bit           irq_seen;
    int           lost;
    int           early;
    int           late;
    logic [27:0]  final_count;
    logic [27:0]  first_count;
    logic [27:0]  second_count;
    logic [15:0]  epoch_number;
    logic [15:0]  stamp;
    int           epochs_seen;

    congest_queues(0, 7);
    all_rates(16'hFFFF);
    set_irq_enable(1);
    irq_settle();
    checkpoint("setup");

    // One epoch with a short list
    sparse_send(0, group_key(0, 0), 3000, 1);
    sparse_send(1, group_key(1, 0), 2000, 2);
    sparse_send(2, group_key(2, 0), 2500, 3);
    check_read(A_EPOCH_INFO, 32'h0, "EPOCH_INFO before any epoch");
    irq_check = 0;
    snapshot("first epoch");
    irq_settle();
    if (irq !== 1'b0) mismatch("irq still high after the clear");
    checkpoint("first epoch");

    // irq follows EPOCH_DONE, and the history ring wraps
    for (int n = 0; n < top_epochs + 2; n++) begin
      sparse_send(n % 4, group_key(n % 16, 2), 100 + n, 1);
      irq_check = 0;
      jump_time(epoch_step);
      slot = model_epoch();
      wait_epoch(hm_sequence, "ring wrap");
      irq_settle();
      if (irq !== 1'b1) mismatch("irq low with EPOCH_DONE and IRQ_ENABLE set");
      check_read(A_EPOCH_INFO, {16'(hm_sequence), 8'h0, 8'(slot)}, "EPOCH_INFO in the ring");
      if (n % 5 == 0 || n >= top_epochs) begin
        check_row(slot * top_k, 1, "ring wrap");
        check_row(slot * top_k + 1, 1, "ring wrap");
      end
      if (n == 3) begin
        set_irq_enable(0);
        if (irq !== 1'b0) mismatch("irq high with IRQ_ENABLE clear");
        set_irq_enable(1);
      end
      clear_epoch_done();
    end
    checkpoint("history ring");

    // History reads that meet a snapshot write
    busy_seen = 0;
    for (int offset = 0; offset < span(10); offset++) begin
      sparse_send(offset % 4, group_key(offset, 3), 400 + offset, 2);
      sparse_send((offset + 1) % 4, group_key(offset + 1, 3), 300 + offset, 2);
      previous_slot = (hm_next_slot + top_epochs - 1) % top_epochs;
      row_number = (offset % 2 == 0) ? previous_slot * top_k : hm_next_slot * top_k + 1;
      old_row = hm_row[row_number];
      irq_check = 0;
      fork
        begin
          jump_time(epoch_step);
          slot = model_epoch();
        end
        begin
          repeat (offset) @(axi_post);
          if (offset % 3 == 0) begin
            reg_read(A_STATUS, status);
            if (status[2]) busy_seen = 1;
          end
          read_row(row_number, row);
        end
      join
      if (offset % 2 == 0) begin
        if (!row_match(row, hm_row[row_number])) mismatch($sformatf("history row %0d read during a snapshot %064h, expected %064h", row_number, row, hm_row[row_number]));
      end else if (!row_match(row, hm_row[row_number]) && !(hm_known[row_number] && row_match(row, old_row))) begin
        mismatch($sformatf("history row %0d read during its own write %064h, neither old nor new", row_number, row));
      end
      wait_epoch(hm_sequence, "read during a snapshot");
      clear_epoch_done();
    end
    if (!busy_seen) mismatch("SNAPSHOT_BUSY never seen while a snapshot was written");
    checkpoint("history read during a snapshot");

    // A candidate in the epoch-end cycle joins the new list
    for (int offset = 0; offset < span(24); offset++) begin
      flow_key[2] = group_key(14, 1);
      flow_length[2] = 64 + offset;
      flow_queue[2] = 4;
      flow_every[2] = 1;
      flow_phase[2] = 0;
      sb_cand_exact[2] = 0;
      traffic_pipes = 4'b0100;
      traffic_mode = T_FLOW;
      steps(8);
      traffic_mode = T_OFF;
      traffic_pipes = 4'hF;
      steps(offset);
      irq_check = 0;
      jump_time(epoch_step);
      void'(model_epoch());
      steps(80);
      jump_time(epoch_step);
      lm_exact = 0;
      void'(model_epoch());
      wait_epoch(hm_sequence, "candidate at the epoch end");
      final_count = sb_count[2][index_of(group_key(14, 1))];
      read_row(((hm_next_slot + 2 * top_epochs - 2) % top_epochs) * top_k, row);
      first_count = row[182] ? row[181:154] : 28'h0;
      read_row(((hm_next_slot + top_epochs - 1) % top_epochs) * top_k, old_row);
      second_count = old_row[182] ? old_row[181:154] : 28'h0;
      if (!(second_count == final_count || (first_count == final_count && !old_row[182])))
        mismatch($sformatf("candidate %0d cycles before the epoch end: lists hold %0d and %0d, final count %0d",
                           offset, first_count, second_count, final_count));
      clear_epoch_done();
    end
    sb_cand_exact[2] = 1;
    checkpoint("candidate at the epoch end");

    // Write-1-to-clear next to the set of EPOCH_DONE. The trials step the clear by one clk cycle
    // across the set, but the ports do not show which trial meets it in the same cycle. A lost set
    // shows as EPOCH_DONE clear with irq never high. One such trial is allowed, because a clear one
    // cycle after the set can hide a one-cycle EPOCH_DONE from the axi_clk irq flop.
    lost = 0;
    early = 0;
    late = 0;
    for (int trial = 0; trial < span(40); trial++) begin
      irq_check = 0;
      irq_seen = 0;
      @(axi_post);
      if (trial % 2 == 1) @(clk_post);
      fork
        begin
          tb_time = tb_time + 16'(epoch_step);
          void'(model_epoch());
        end
        begin
          repeat (trial / 2) @(axi_post);
          axi_write_resp(A_STATUS, 32'h1, 4'hF, resp);
        end
        begin
          repeat (top_k + 60) begin
            @(axi_post);
            if (irq) irq_seen = 1;
          end
        end
      join
      wait_epoch(hm_sequence, "clear next to the set");
      reg_read(A_STATUS, status);
      if (status[0]) early++;
      else if (irq_seen) late++;
      else lost++;
      if (status[0]) begin
        reg_write(A_STATUS, 32'h1);
      end
      epoch_done_model = 0;
      irq_settle();
    end
    $display("%s: clear next to the set: set kept %0d, cleared after irq %0d, never seen %0d", test_name, early, late, lost);
    if (early == 0 || late == 0) mismatch("the clears did not bracket the set of EPOCH_DONE");
    if (lost > 1) mismatch($sformatf("EPOCH_DONE lost %0d times to a clear in the same cycle", lost));
    checkpoint("clear next to the set");

    // Epoch length 1 with time running
    reg_write(A_EPOCH_LENGTH, 32'h1);
    for (int p = 0; p < span(4); p++) begin
      flow_key[p] = group_key(p + 4, 0);
      flow_length[p] = 200 + p;
      flow_queue[p] = p;
      flow_every[p] = 5 + p;
      flow_phase[p] = p;
      sb_cand_exact[p] = 0;
    end
    sb_ts_exact = 0;
    irq_check = 0;
    traffic_mode = T_FLOW;
    for (int i = 0; i < span(700); i++) begin
      @(stepped);
      tb_time = tb_time + 16'h1;
    end
    traffic_mode = T_OFF;
    reg_write(A_EPOCH_LENGTH, 32'h0);
    steps(top_k + 20);
    reg_read(A_EPOCH_INFO, data);
    epoch_number = data[31:16];
    epochs_seen = int'(epoch_number) - hm_sequence;
    $display("%s: %0d epochs of length 1 in 700 cycles", test_name, epochs_seen);
    if (epochs_seen < 700 / (top_k + 8) || epochs_seen > 700 / top_k + 3)
      mismatch($sformatf("%0d epochs of length 1 in 700 cycles with K %0d", epochs_seen, top_k));
    if (int'(data[7:0]) != (int'(epoch_number) - 1) % top_epochs) mismatch("EPOCH_INFO slot does not follow the sequence");
    stamp = 0;
    for (int back = top_epochs - 1; back >= 0; back--) begin
      slot = (int'(data[7:0]) + top_epochs - back) % top_epochs;
      read_row(slot * top_k, row);
      read_row(slot * top_k + top_k - 1, old_row);
      if (row[219:204] != 16'(int'(epoch_number) - back) || old_row[219:204] != row[219:204] || old_row[203:188] != row[203:188])
        mismatch($sformatf("slot %0d rows carry sequences %0d and %0d, expected %0d", slot, row[219:204], old_row[219:204],
                           int'(epoch_number) - back));
      if (row[187:183] != 0 || old_row[187:183] != 5'(top_k - 1)) mismatch($sformatf("slot %0d rows carry wrong ranks", slot));
      if (back != top_epochs - 1 && (16'(row[203:188] - stamp) < 16'(top_k - 1) || 16'(row[203:188] - stamp) > 16'(top_k + 8)))
        mismatch($sformatf("slot %0d stamp %0d follows %0d, expected a gap of K-1 to K+8", slot, row[203:188], stamp));
      stamp = row[203:188];
    end
    for (int p = 0; p < span(4); p++) check_vote(p, index_of(flow_key[p]), "epochs of length 1");
    checkpoint("epoch length 1");
  endtask

  // Sample with known contents for every ring slot
  function automatic logic [103:0] sweep_key(input int p, input int queue, input int n);
    logic [31:0] id;
    logic [31:0] word [4];
    id = 32'(p * 1024 + queue * 8 + n);
    for (int k = 0; k < span(4); k++) word[k] = (id + 32'(k) * 32'h0001_0000) * 32'h9E37_79B1;
    return {word[3], word[2], word[1], word[0][7:0]};
  endfunction

  function automatic int sweep_length(input int p, input int queue, input int n);
    return 100 + 2048 * p + 8 * queue + n;
  endfunction

  // Stream one sample into every queue of every pipe, pair 0 first. Ring reads meanwhile go to
  // the pair being written, so that each read meets a ring write on its pair.
  bit sweep_streaming = 0;
  int sweep_position = 0;

  task automatic sweep_stream(input int n, input logic [15:0] stamp);
    int queue;
    int reads;
    tb_time = stamp;
    steps(8);
    sweep_streaming = 1;
    reads = 0;
    fork
      begin
        for (int i = 0; i < span(128); i++) begin
          sweep_position = i;
          for (int p = 0; p < span(4); p++) begin
            queue = (i / 64) * 64 + ((i % 64) * 29 + 16 * p) % 64;
            send(p, sweep_key(p, queue, n), sweep_length(p, queue, n), 20'h1, queue);
          end
          steps(1);

          // Leave a gap now and then, so that the ring reads never fill a FIFO
          if (i % 16 == 15) steps(1);
        end
        sweep_streaming = 0;
      end
      begin
        while (sweep_streaming) begin
          pipe_write(reads % 4, P_RING_SELECT, 32'(((sweep_position / 64) * 64 + (reads * 37) % 64) * 4 + (reads / 4) % 4));
          reads++;
        end
      end
    join
    steps(40);
    $display("%s: sample %0d streamed into every queue with %0d ring reads", test_name, n, reads);
  endtask

  // Read RING_INFO of every queue of every pipe, and one data word of one slot in the first two passes
  longint ring_select_latency [4];

  task automatic sweep_check(input int pass, input string label);
    logic [31:0] info;
    logic [31:0] data;
    logic [31:0] expected;
    int          slot;
    int          word;
    for (int p = 0; p < span(4); p++) begin
      ring_select_latency[p] = 1000;
      for (int queue = 0; queue < span(128); queue++) begin
        slot = (pass == 1) ? (queue + p) % 3 : (pass == 2) ? 3 : 0;
        word = (pass == 2) ? 1 + (queue + p) % 3 : 0;

        // Leave a decision that is not sampled at the FIFO head, with the queue about to be read.
        // The ring read must not count it in that queue, which the next pass would show.
        send(p, rng_key(), 64, 20'hFFFFF, queue);
        pipe_write(p, P_RING_SELECT, 32'(queue * 4 + slot));
        if (b_edge - aw_edge < ring_select_latency[p]) ring_select_latency[p] = b_edge - aw_edge;
        pipe_read(p, P_RING_INFO, info);
        if (info !== {27'h0, sb_fill[p][queue], sb_pointer[p][queue]})
          mismatch($sformatf("%s pipe %0d queue %0d RING_INFO %08h, expected fill %0d pointer %0d", label, p, queue, info,
                             sb_fill[p][queue], sb_pointer[p][queue]));
        if (pass == 3) continue;
        pipe_read(p, P_RING_DATA + 12'(4 * word), data);
        expected = sb_ring[p][queue][slot][32 * word +: 32];
        if (data !== expected)
          mismatch($sformatf("%s pipe %0d queue %0d slot %0d RING_DATA%0d %08h, expected %08h", label, p, queue, slot, word,
                             data, expected));
      end
      $display("%s: %s, pipe %0d swept", test_name, label, p);
    end
  endtask

  // Compare select write responses with that of a register that answers at once. A select write
  // is answered only when its data is staged, which needs a macro read or a pass through the vote
  // pipeline, so it must come later than the register's answer.
  task automatic check_select_latency(input string label);
    longint register_latency;
    longint peek_latency;
    for (int p = 0; p < span(4); p++) begin
      pipe_write(p, P_THRESHOLD + 12'h1FC, 32'(sb_threshold[p][127]));
      register_latency = b_edge - aw_edge;
      pipe_write(p, P_VOTE_SELECT, 32'h0);
      peek_latency = b_edge - aw_edge;
      $display("%s: pipe %0d write responses after %0d clk edges for THRESHOLD127, %0d for RING_SELECT, %0d for VOTE_SELECT",
               test_name, p, register_latency, ring_select_latency[p], peek_latency);
      if (ring_select_latency[p] <= register_latency || peek_latency <= register_latency)
        mismatch($sformatf("%s pipe %0d select write answered as early as a register write", label, p));
    end
  endtask

  // Ring reads during sustained sampling
  task automatic test_ringload();
    logic [31:0] start [4][COUNTERS];
    logic [31:0] data;
    logic [31:0] held_info [4];
    longint      delta;

    // Every queue at its reset threshold, which no depth passes
    for (int queue = 0; queue < span(128); queue++) begin
      for (int p = 0; p < span(4); p++) send(p, rng_key(), 500, 20'hFFFFF, queue);
      steps(1);
    end
    steps(20);
    check_counters("reset thresholds");

    setup_sampling();
    seed_pipes(64'h0000_0000_0F1F_0001);
    fill_pools();
    for (int p = 0; p < span(4); p++) sb_cand_exact[p] = 0;

    // Every slot of every queue. The passes leave each queue at pointer 3 and fill 3, then at
    // pointer 0 and fill 4, then at pointer 1 with the fill held at 4, so every bit of both
    // fields is seen at 0 and at 1. Band 7 has rate 0 here, for the decisions left unsampled.
    all_write(P_RATE + 12'h1C, 32'h0);
    for (int n = 0; n < span(3); n++) sweep_stream(n, 16'h02A5);
    sweep_check(1, "three samples per queue");
    check_select_latency("ring sweep");
    checkpoint("ring sweep with three samples");
    sweep_stream(3, 16'h015A);
    sweep_check(2, "four samples per queue");
    checkpoint("ring sweep with four samples");
    sweep_stream(4, 16'h03C3);
    sweep_check(3, "five samples per queue");
    all_write(P_RATE + 12'h1C, 32'hFFFF);

    // RING_INFO keeps the state captured by RING_SELECT while the queue takes two more samples
    for (int p = 0; p < span(4); p++) pipe_write(p, P_RING_SELECT, 32'((9 + p) * 4));
    for (int p = 0; p < span(4); p++) held_info[p] = {27'h0, sb_fill[p][9 + p], sb_pointer[p][9 + p]};
    for (int n = 5; n < span(7); n++) begin
      for (int p = 0; p < span(4); p++) send(p, sweep_key(p, 9 + p, n), sweep_length(p, 9 + p, n), 20'h1, 9 + p);
      steps(1);
    end
    steps(40);
    for (int p = 0; p < span(4); p++) begin
      pipe_read(p, P_RING_INFO, data);
      if (data !== held_info[p])
        mismatch($sformatf("pipe %0d RING_INFO %08h after a sample to the selected queue, captured %08h", p, data, held_info[p]));
    end
    check_counters("ring sweep");
    checkpoint("ring sweep with five samples");

    // Known samples in queues that the workload leaves alone
    for (int p = 0; p < span(4); p++) begin
      send(p, rng_key(), 777 + p, 20'h00500, 120 + p);
      steps(2);
      send(p, rng_key(), 888 + p, 20'h00600, 120 + p);
    end
    steps(60);
    workload_queue_max = 119;
    checkpoint("setup");

    // Window with four ring reads per pipe
    traffic_mode = T_WORKLOAD;
    steps(200);
    copy_counters();
    read_counters(0, COUNTERS - 1);
    for (int p = 0; p < span(4); p++)
      for (int c = 0; c < span(COUNTERS); c++) start[p][c] = seen_counter[p][c];
    for (int p = 0; p < span(4); p++) check_ring(p, 120 + p, "ring read under load");
    steps(300);
    copy_counters();
    read_counters(0, COUNTERS - 1);
    for (int p = 0; p < span(4); p++) begin
      delta = longint'(seen_counter[p][C_CYC] - start[p][C_CYC]);
      $display("%s: pipe %0d, %0d cycles with ring reads: %0d decisions, %0d updates, %0d drops", test_name, p, delta,
               seen_counter[p][C_DEC] - start[p][C_DEC],
               (seen_counter[p][C_HIT] - start[p][C_HIT]) + (seen_counter[p][C_MISS] - start[p][C_MISS]),
               seen_counter[p][C_DROP] - start[p][C_DROP]);
      if (longint'((seen_counter[p][C_HIT] - start[p][C_HIT]) + (seen_counter[p][C_MISS] - start[p][C_MISS])) != delta)
        mismatch($sformatf("pipe %0d vote updates fell behind during ring reads", p));
      if (longint'(seen_counter[p][C_DEC] - start[p][C_DEC]) != delta)
        mismatch($sformatf("pipe %0d decisions fell behind during ring reads", p));
      if (seen_counter[p][C_DROP] != start[p][C_DROP]) mismatch($sformatf("pipe %0d dropped samples for four ring reads", p));
    end
    drain();
    check_counters("ring reads under load");
    for (int p = 0; p < span(4); p++) begin
      check_pool_entries(p, "ring reads under load");
      check_ring(p, 5 + p, "ring reads under load");
      check_ring(p, 60 + p, "ring reads under load");
    end
    checkpoint("four ring reads");

    // Twelve ring reads on every pipe overflow each FIFO, with every sample bound for the read pair
    workload_queue_min = 64;
    traffic_mode = T_WORKLOAD;
    steps(100);
    for (int i = 0; i < span(48); i++) pipe_write(i % 4, P_RING_SELECT, 32'((121 * 4) + (i / 4) % 4));
    steps(20);
    drain();
    copy_counters();
    read_counters(0, COUNTERS - 1);
    for (int p = 0; p < span(4); p++) begin
      // The bench counts every decision of this phase as a sample, and earlier ones exactly
      if (seen_counter[p][C_DEC] - seen_counter[p][C_SAMP] - seen_counter[p][C_DROP] != sb_counter[p][C_DEC] - sb_counter[p][C_SAMP])
        mismatch($sformatf("pipe %0d: decisions %0d differ from samples %0d, drops %0d and %0d unsampled decisions", p,
                           seen_counter[p][C_DEC], seen_counter[p][C_SAMP], seen_counter[p][C_DROP],
                           sb_counter[p][C_DEC] - sb_counter[p][C_SAMP]));
      if (seen_counter[p][C_HIT] + seen_counter[p][C_MISS] != seen_counter[p][C_SAMP])
        mismatch($sformatf("pipe %0d: updates differ from samples", p));
    end
    // Six reads use up the FIFO's headroom and each later one drops a sample
    for (int p = 0; p < span(4); p++) begin
      delta = longint'(seen_counter[p][C_DROP]);
      $display("%s: pipe %0d, twelve ring reads at full sampling dropped %0d samples", test_name, p, delta);
      if (delta != 6) mismatch($sformatf("pipe %0d: twelve ring reads dropped %0d samples, expected 6", p, delta));
    end
    checkpoint("ring reads overflow");
  endtask

  // Counts that saturate fill the list
  logic [103:0] sat_key [4][6];
  int           sat_flows;
  longint       sat_left [4];

  task automatic test_saturation();
    int           used [512];
    int           order [24];
    logic [31:0]  candidates;
    logic [103:0] newcomer;

    congest_queues(0, 7);
    all_rates(16'hFFFF);
    sat_flows = top_k / 4 + ((top_k % 4) != 0);
    for (int i = 0; i < span(512); i++) used[i] = 0;
    for (int i = 0; i < top_k; i++) begin
      do sat_key[i % 4][i / 4] = rng_key(); while (used[index_of(sat_key[i % 4][i / 4])] != 0);
      used[index_of(sat_key[i % 4][i / 4])] = 1;
    end
    do newcomer = rng_key(); while (used[index_of(newcomer)] != 0);
    for (int p = 0; p < span(4); p++) sb_cand_exact[p] = 0;
    clear_touched();
    checkpoint("setup");

    // Bring every flow to 16383 hits of 16383 bytes
    for (int n = 0; n < 16383 * sat_flows; n++) begin
      for (int p = 0; p < span(4); p++)
        if (p + 4 * (n % sat_flows) < top_k) send(p, sat_key[p][n % sat_flows], 16383, 20'h100, n % 8);
      @(stepped);
      if (n % 16383 == 0) $display("%s: %0d of %0d rounds", test_name, n, 16383 * sat_flows);
    end
    drain();
    settle_list();
    for (int p = 0; p < span(4); p++) begin
      sb_cand_exact[p] = 1;
      pipe_write(p, P_CTRL, 32'h1);
      pipe_read(p, P_COUNTERS + 4 * C_CAND, candidates);
      sb_counter[p][C_CAND] = candidates;
      pipe_read(p, P_COUNTERS + 4 * C_CDROP, candidates);
      sb_counter[p][C_CDROP] = candidates;
    end
    check_list_state("near saturation");
    check_counters("near saturation");
    checkpoint("near saturation");

    // Separate the counts, then saturate in a chosen order
    for (int i = 0; i < top_k; i++) sparse_send(i % 4, sat_key[i % 4][i / 4], 1000 + 100 * i, 1);
    for (int i = 0; i < top_k; i++) order[i] = (i * 29 + 3) % top_k;
    for (int i = 0; i < top_k; i++) begin
      sparse_send(order[i] % 4, sat_key[order[i] % 4][order[i] / 4], 16383, 2);
      sparse_send(order[i] % 4, sat_key[order[i] % 4][order[i] / 4], 16383, 2);
    end
    check_list_state("saturated");
    expect_equal("FLOOR model", 64'(lm_floor()), 64'(COUNT_MAX));

    // Nothing passes a saturated floor
    sparse_send(1, newcomer, 16383, 3);
    sparse_send(1, newcomer, 16383, 3);
    sparse_send(order[0] % 4, sat_key[order[0] % 4][order[0] / 4], 16383, 2);
    for (int i = 0; i < top_k; i++) check_vote(i % 4, index_of(sat_key[i % 4][i / 4]), "saturated flow");
    check_vote(1, index_of(newcomer), "flow under a saturated floor");
    check_counters("saturated");
    snapshot("saturated list");
    checkpoint("saturated list");
  endtask
