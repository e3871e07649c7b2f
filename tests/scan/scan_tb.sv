// Scan shift testbench

`timescale 1ns/10ps

module scan_tb;

  localparam int MAX_CHAINS = 64;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [`SCAN_WIDTH-1:0] scan_in = '0;
  wire  [`SCAN_WIDTH-1:0] scan_out;

  // Drive axi_clk from clk because both run at 10 ns, aligned, in shift mode. The functional
  // inputs stay floating, since SE high selects SI and an unknown D never reaches QN.
`ifdef HAS_AXI_CLK
  `DUT u_dut (.clk(clk), .axi_clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`else
  `DUT u_dut (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`endif

  // Chain table: port, length and inversion per line
  logic [31:0] table_words [3*MAX_CHAINS];
  int chain_count;
  int port [MAX_CHAINS];
  int length [MAX_CHAINS];
  bit invert [MAX_CHAINS];
  int mismatches [MAX_CHAINS];
  int first_mismatch [MAX_CHAINS];
  int longest;
  int pattern_length;
  int offset;

  localparam int MAX_PATTERN = 4096;
  bit expected [MAX_CHAINS][MAX_PATTERN];

  always #5 clk = ~clk;

  initial begin
    if (!$value$plusargs("chains=%d", chain_count)) $fatal(1, "scan_tb: no +chains");
    $readmemh("chains.hex", table_words);
    longest = 0;
    for (int chain = 0; chain < chain_count; chain++) begin
      port[chain] = table_words[3 * chain];
      length[chain] = table_words[3 * chain + 1];
      invert[chain] = table_words[3 * chain + 2][0];
      if (length[chain] > longest) longest = length[chain];
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end
    pattern_length = longest + 400;
    $display("scan_tb: %0d chains, longest %0d, pattern %0d bits, %0d shift cycles",
             chain_count, longest, pattern_length, pattern_length + longest);

    if (pattern_length > MAX_PATTERN) $fatal(1, "scan_tb: chain of %0d flops is too long", longest);

    // Build patterns: alternating bits, walking ones, then an LFSR seeded by the chain
    for (int chain = 0; chain < chain_count; chain++) begin
      logic [15:0] state;
      state = 16'hACE1 ^ 16'(chain * 16'h2F3B + 1);
      for (int index = 0; index < pattern_length; index++) begin
        if (index < 64) expected[chain][index] = index[0];
        else if (index < 320) expected[chain][index] = ((index - 64) % 16) == ((index - 64) / 16 % 16);
        else begin
          state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
          expected[chain][index] = state[0];
        end
      end
    end

    // Shift with scan_en high, drive and sample on the falling edge
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < chain_count; chain++) begin
        offset = cycle - length[chain];
        if (offset >= 0 && offset < pattern_length) begin
          if (scan_out[port[chain]] !== (expected[chain][offset] ^ invert[chain])) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        scan_in[port[chain]] = cycle < pattern_length ? expected[chain][cycle] : 1'b0;
      end
      if (cycle % 500 == 0) begin
        $display("scan_tb: cycle %0d", cycle);
        $fflush();
      end
    end

    for (int chain = 0; chain < chain_count; chain++)
      $display("scan_tb: chain %0d length %0d %s mismatches %0d first at cycle %0d",
               port[chain], length[chain], mismatches[chain] == 0 ? "PASS" : "FAIL",
               mismatches[chain], first_mismatch[chain]);
    $display("scan_tb: done");
    $finish;
  end

endmodule
