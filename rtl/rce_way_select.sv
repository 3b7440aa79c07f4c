// Way select

module rce_way_select
  import rce_pkg::*;
(
  input  logic [WAYS-1:0]                hit,
  input  logic [WAYS-1:0]                parity_error,
  input  logic [WAYS-1:0][PAYLOAD_W-1:0] payload,
  input  logic [WAYS-1:0][31:0]          beat_data,
  input  logic [2:0]                     read_way,
  output logic                           any_hit,
  output logic                           multi_hit,
  output logic                           any_parity_error,
  output logic [2:0]                     way,
  output logic [PAYLOAD_W-1:0]           selected,
  output logic [31:0]                    beat,
  output logic                           beat_parity_error
);

  logic [WAYS-1:0] winner;
  logic [WAYS-1:0] read_select;

  // mark the lowest hit from the hits below each way
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      winner[w] = hit[w] & ~|(hit & WAYS'((1 << w) - 1));
    end
  end

  // flag hits and parity errors
  assign any_hit = |hit;
  assign multi_hit = |(hit & ~winner);
  assign any_parity_error = |parity_error;

  // encode the winner and select its payload
  always_comb begin
    way = '0;
    selected = '0;
    for (int w = 0; w < WAYS; w++) begin
      way |= {3{winner[w]}} & 3'(w);
      selected |= {PAYLOAD_W{winner[w]}} & payload[w];
    end
  end

  // select the beat of the read way; a way number past the last selects nothing
  always_comb begin
    beat = '0;
    beat_parity_error = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      read_select[w] = (read_way == 3'(w));
      beat |= {32{read_select[w]}} & beat_data[w];
      beat_parity_error |= read_select[w] & parity_error[w];
    end
  end

endmodule
