// Way index hash

module rce_hash
  import rce_pkg::*;
(
  input  logic [KEY_W-1:0]     key,
  output logic [WAYS-1:0][5:0] index
);

  // Key bits that feed bit 'position' of the CRC of 'way'. The CRC starts at
  // zero, so it is linear in the key and key bit i adds x^(i+6) mod the
  // polynomial. Each index bit is then one balanced XOR over a fixed mask.
  function automatic logic [KEY_W-1:0] tap_mask(input logic [2:0] way, input logic [2:0] position);
    logic [5:0] remainder;
    logic [KEY_W-1:0] mask;
    remainder = HASH_POLY[way];
    for (int i = 0; i < KEY_W; i++) begin
      mask[i] = remainder[position];
      remainder = {remainder[4:0], 1'b0} ^ (remainder[5] ? HASH_POLY[way] : 6'd0);
    end
    return mask;
  endfunction

  // reduce each index bit over its taps
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    for (genvar b = 0; b < 6; b++) begin : g_bit
      localparam logic [KEY_W-1:0] TAPS = tap_mask(3'(w), 3'(b));
      assign index[w][b] = ^(key & TAPS);
    end
  end

endmodule
