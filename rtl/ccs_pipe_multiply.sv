// Length times rate in carry-save form

module ccs_pipe_multiply (
  input  logic [13:0] length,
  input  logic [15:0] rate,
  output logic [30:0] sum,
  output logic [30:0] carry
);

  localparam int LEVELS = 6;

  // Rows left after each full-adder layer
  function automatic int rows_at(input int level);
    case (level)
      0:       return 14;
      1:       return 10;
      2:       return 7;
      3:       return 5;
      4:       return 4;
      5:       return 3;
      default: return 2;
    endcase
  endfunction

  // Form partial products
  logic [30:0] partial [14];

  for (genvar row = 0; row < 14; row++) begin : g_partial
    assign partial[row] = length[row] ? (31'(rate) << row) : 31'd0;
  end

  // Reduce three rows to two per full-adder layer
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int GROUPS = rows_at(level) / 3;
    localparam int PASSED = rows_at(level) - 3 * GROUPS;

    logic [30:0] rows_in [14];
    logic [30:0] rows_out [14];

    if (level == 0) begin : g_first
      assign rows_in = partial;
    end else begin : g_next
      assign rows_in = g_level[level-1].rows_out;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_adder
      logic [30:0] a;
      logic [30:0] b;
      logic [30:0] c;
      logic [29:0] majority;

      assign a = rows_in[3*group];
      assign b = rows_in[3*group+1];
      assign c = rows_in[3*group+2];
      assign majority = (a[29:0] & b[29:0]) | (a[29:0] & c[29:0]) | (b[29:0] & c[29:0]);

      assign rows_out[2*group]   = a ^ b ^ c;
      assign rows_out[2*group+1] = {majority, 1'b0};
    end

    for (genvar row = 0; row < PASSED; row++) begin : g_pass
      assign rows_out[2*GROUPS+row] = rows_in[3*GROUPS+row];
    end

    for (genvar row = rows_at(level + 1); row < 14; row++) begin : g_unused
      assign rows_out[row] = 31'd0;
    end
  end

  assign sum   = g_level[LEVELS-1].rows_out[0];
  assign carry = g_level[LEVELS-1].rows_out[1];

endmodule
