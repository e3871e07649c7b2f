// Flow key signature

module ccs_hash (
  input  logic [103:0] key,
  output logic [40:0]  signature
);

  localparam logic [40:0] POLY = 41'h05A3C96E1D7;

  // Shift one key in from bit 103 down to bit 0, starting from zero
  function automatic logic [40:0] serial_crc(input logic [103:0] value);
    logic [40:0] crc;
    logic        feedback;
    crc = '0;
    for (int b = 103; b >= 0; b--) begin
      feedback = value[b] ^ crc[40];
      crc = {crc[39:0], 1'b0} ^ (feedback ? POLY : 41'h0);
    end
    return crc;
  endfunction

  // The CRC is linear with a zero start, so each signature bit is the
  // parity of a fixed set of key bits. Build each set at elaboration to
  // get balanced XOR trees instead of a 104-deep chain.
  function automatic logic [103:0] key_mask(input logic [5:0] bit_index);
    logic [103:0] mask;
    logic [40:0]  column;
    for (int j = 0; j < 104; j++) begin
      column  = serial_crc(104'(1) << j);
      mask[j] = column[bit_index];
    end
    return mask;
  endfunction

  for (genvar i = 0; i < 41; i++) begin : g_bit
    localparam logic [103:0] MASK = key_mask(6'(i));

    assign signature[i] = ^(key & MASK);
  end

endmodule
