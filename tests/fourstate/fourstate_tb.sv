// Four-state reset bench
`timescale 1ns/1ps

module fourstate_tb;

  localparam int RESET_CYCLES = 40;
  localparam int SETTLE_CYCLES = 16;
  localparam int RUN_CYCLES = 700;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  logic         desc_valid  [4];
  logic [103:0] desc_key    [4];
  logic [13:0]  desc_length [4];
  logic [19:0]  desc_depth  [4];
  logic [6:0]   desc_queue  [4];
  logic [15:0]  time_base = 16'h0;

  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr = 16'h0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = 32'h0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b1;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr = 16'h0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        irq;
  logic [43:0] scan_out;

  ccs_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .desc0_valid   (desc_valid[0]),
    .desc0_key     (desc_key[0]),
    .desc0_length  (desc_length[0]),
    .desc0_depth   (desc_depth[0]),
    .desc0_queue   (desc_queue[0]),
    .desc1_valid   (desc_valid[1]),
    .desc1_key     (desc_key[1]),
    .desc1_length  (desc_length[1]),
    .desc1_depth   (desc_depth[1]),
    .desc1_queue   (desc_queue[1]),
    .desc2_valid   (desc_valid[2]),
    .desc2_key     (desc_key[2]),
    .desc2_length  (desc_length[2]),
    .desc2_depth   (desc_depth[2]),
    .desc2_queue   (desc_queue[2]),
    .desc3_valid   (desc_valid[3]),
    .desc3_key     (desc_key[3]),
    .desc3_length  (desc_length[3]),
    .desc3_depth   (desc_depth[3]),
    .desc3_queue   (desc_queue[3]),
    .time_base     (time_base),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       (44'h0),
    .scan_out      (scan_out)
  );

  // Clocks with aligned rising edges, axi_clk = clk / 2
  always begin
    clk = 1'b1;
    axi_clk = ~axi_clk;
    #0.471;
    clk = 1'b0;
    #0.472;
  end

  int cycle = 0;
  int unknown_count = 0;
  bit checking = 1'b0;
  int rvalid_seen = 0;
  int bvalid_seen = 0;
  int cand_seen = 0;
  int cfg_seen = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Report one unknown control output
  task automatic flag(input string name, input logic [31:0] value, input int width);
    unknown_count++;
    if (unknown_count <= 20) begin
      string bits;
      bits = $sformatf("%b", value);
      $display("UNKNOWN cycle %0d %s = %s", cycle, name, bits.substr(32 - width, 31));
    end
  endtask

  // Sample every control output just before each clk edge
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown(irq)) flag("irq", 32'(irq), 1);
      if ($isunknown(s_axi_awready)) flag("s_axi_awready", 32'(s_axi_awready), 1);
      if ($isunknown(s_axi_wready)) flag("s_axi_wready", 32'(s_axi_wready), 1);
      if ($isunknown(s_axi_arready)) flag("s_axi_arready", 32'(s_axi_arready), 1);
      if ($isunknown(s_axi_bvalid)) flag("s_axi_bvalid", 32'(s_axi_bvalid), 1);
      if ($isunknown(s_axi_rvalid)) flag("s_axi_rvalid", 32'(s_axi_rvalid), 1);
      if ($isunknown(s_axi_bresp)) flag("s_axi_bresp", 32'(s_axi_bresp), 2);
      if ($isunknown(s_axi_rresp)) flag("s_axi_rresp", 32'(s_axi_rresp), 2);
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata)) flag("s_axi_rdata with rvalid", s_axi_rdata, 32);

      if ($isunknown(dut.u_pipe0.cand_valid)) flag("u_pipe0.cand_valid", 32'(dut.u_pipe0.cand_valid), 1);
      if ($isunknown(dut.u_pipe1.cand_valid)) flag("u_pipe1.cand_valid", 32'(dut.u_pipe1.cand_valid), 1);
      if ($isunknown(dut.u_pipe2.cand_valid)) flag("u_pipe2.cand_valid", 32'(dut.u_pipe2.cand_valid), 1);
      if ($isunknown(dut.u_pipe3.cand_valid)) flag("u_pipe3.cand_valid", 32'(dut.u_pipe3.cand_valid), 1);
      if ($isunknown(dut.u_pipe0.cfg_rvalid)) flag("u_pipe0.cfg_rvalid", 32'(dut.u_pipe0.cfg_rvalid), 1);
      if ($isunknown(dut.u_pipe1.cfg_rvalid)) flag("u_pipe1.cfg_rvalid", 32'(dut.u_pipe1.cfg_rvalid), 1);
      if ($isunknown(dut.u_pipe2.cfg_rvalid)) flag("u_pipe2.cfg_rvalid", 32'(dut.u_pipe2.cfg_rvalid), 1);
      if ($isunknown(dut.u_pipe3.cfg_rvalid)) flag("u_pipe3.cfg_rvalid", 32'(dut.u_pipe3.cfg_rvalid), 1);
      if (dut.u_pipe0.cand_valid === 1'b1 && $isunknown(dut.u_pipe0.cand_count))
        flag("u_pipe0.cand_count with cand_valid", 32'(dut.u_pipe0.cand_count), 28);
      if (dut.u_pipe0.cfg_rvalid === 1'b1 && $isunknown(dut.u_pipe0.cfg_rdata))
        flag("u_pipe0.cfg_rdata with cfg_rvalid", dut.u_pipe0.cfg_rdata, 32);

      if (s_axi_rvalid === 1'b1) rvalid_seen++;
      if (s_axi_bvalid === 1'b1) bvalid_seen++;
      if (dut.u_pipe0.cand_valid === 1'b1) cand_seen++;
      if (dut.u_pipe0.cfg_rvalid === 1'b1) cfg_seen++;
    end
  end

  // Descriptors at full rate, every field known
  always @(posedge clk) begin
    time_base <= time_base + 16'd1;
    for (int p = 0; p < 4; p++) begin
      desc_valid[p]  <= rst_n;
      desc_key[p]    <= {8'(p), 32'h0BAD_F00D, 64'(cycle % 24)};
      desc_length[p] <= 14'(64 + 8 * (cycle % 180));
      desc_depth[p]  <= 20'(1000 + cycle % 4000);
      desc_queue[p]  <= 7'(cycle % 4);
    end
  end

  initial begin
    for (int p = 0; p < 4; p++) begin
      desc_valid[p]  = 1'b0;
      desc_key[p]    = '0;
      desc_length[p] = '0;
      desc_depth[p]  = '0;
      desc_queue[p]  = '0;
    end
  end

  // One AXI write, waiting for the slave to open
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    @(posedge axi_clk);
    s_axi_awaddr  <= address;
    s_axi_wdata   <= data;
    s_axi_awvalid <= 1'b1;
    s_axi_wvalid  <= 1'b1;
    do @(posedge axi_clk); while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid  <= 1'b0;
    do @(posedge axi_clk); while (s_axi_bvalid !== 1'b1);
    $display("write %04h = %08h, bresp %b at cycle %0d", address, data, s_axi_bresp, cycle);
  endtask

  // One AXI read
  task automatic axi_read(input logic [15:0] address);
    @(posedge axi_clk);
    s_axi_araddr  <= address;
    s_axi_arvalid <= 1'b1;
    do @(posedge axi_clk); while (s_axi_arready !== 1'b1);
    s_axi_arvalid <= 1'b0;
    do @(posedge axi_clk); while (s_axi_rvalid !== 1'b1);
    $display("read %04h = %08h, rresp %b at cycle %0d", address, s_axi_rdata, s_axi_rresp, cycle);
  endtask

  initial begin
    int start;

    // Hold both resets with the clocks running
    $display("fourstate: both resets low for %0d clk cycles", RESET_CYCLES);
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    $display("fourstate: checking control outputs from cycle %0d", cycle);
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk);

    // Release both resets on an edge that both clocks share
    while (axi_clk !== 1'b1) @(posedge clk);
    rst_n <= 1'b1;
    axi_rst_n <= 1'b1;
    start = cycle;
    $display("fourstate: resets released at cycle %0d", cycle);

    // Congest queue 0 in every pipe at rate all ones, then read back
    axi_write(16'h5100, 32'h0);
    axi_write(16'h505C, 32'hFFFF);
    axi_write(16'h000C, 32'h1);
    axi_read(16'h0000);
    axi_read(16'h1004);
    axi_read(16'h2328);

    while (cycle < start + RUN_CYCLES) @(posedge clk);
    checking = 1'b0;
    $display("fourstate: %0d cycles after release, rvalid %0d, bvalid %0d, pipe 0 cand_valid %0d, cfg_rvalid %0d",
             cycle - start, rvalid_seen, bvalid_seen, cand_seen, cfg_seen);

    if (unknown_count != 0) $display("FOURSTATE FAIL %0d unknown control output samples", unknown_count);
    else if (rvalid_seen == 0 || bvalid_seen == 0 || cand_seen == 0 || cfg_seen == 0)
      $display("FOURSTATE FAIL an output never asserted, so the run proves too little");
    else $display("FOURSTATE PASS");
    $finish;
  end

  // Stop a hung access
  initial begin
    #5000;
    $display("FOURSTATE FAIL watchdog at cycle %0d", cycle);
    $finish;
  end

endmodule
