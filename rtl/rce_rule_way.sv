// Rule way

module rce_rule_way
  import rce_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 mem_enable,
  input  logic                 mem_write,
  input  logic [5:0]           mem_index,
  input  logic [RULE_W-1:0]    row_bus,
  input  logic                 key_load,
  input  logic                 compare,
  input  logic                 beat_load,
  input  logic [3:0]           beat,
  output logic                 hit,
  output logic                 parity_error,
  output logic [PAYLOAD_W-1:0] payload,
  output logic [31:0]          beat_data
);

  localparam int PADDED_W = RULE_PARITY_W * RULE_PARITY_GROUP;
  localparam int PATH_W = E_INDEX - E_PATH;
  localparam int INDEX_W = E_ACTION - E_INDEX;
  localparam int ACTION_W = E_POINTER - E_ACTION;
  localparam int POINTER_W = E_ENABLE - E_POINTER;

  logic [RULE_W-1:0] read_data;
  logic key_clk;
  logic [KEY_W-1:0] key_register;
  logic [KEY_W-1:0] key_difference;
  logic key_equal;
  logic [PADDED_W-1:0] parity_data;
  logic [RULE_PARITY_W-1:0] group_error;
  logic parity_failed;
  logic beat_clk;

  // store each row over macros A and B
  rce_rule_ram u_ram_a (
    .clk        (clk),
    .enable     (mem_enable),
    .write      (mem_write),
    .index      (mem_index),
    .write_data (row_bus[RULE_HALF_W-1:0]),
    .read_data  (read_data[RULE_HALF_W-1:0])
  );

  rce_rule_ram u_ram_b (
    .clk        (clk),
    .enable     (mem_enable),
    .write      (mem_write),
    .index      (mem_index),
    .write_data (row_bus[RULE_W-1:RULE_HALF_W]),
    .read_data  (read_data[RULE_W-1:RULE_HALF_W])
  );

  // gate the key register clock
  rce_clock_gate u_key_gate (
    .clk       (clk),
    .enable    (key_load),
    .scan_en   (scan_en),
    .gated_clk (key_clk)
  );

  // The row bus changes on the edge where the macros sample it, so the
  // compare must only ever see this copy of the key.
  always_ff @(posedge key_clk) begin
    key_register <= row_bus[KEY_W-1:0];
  end

  // compare the key
  assign key_difference = read_data[E_KEY +: KEY_W] ^ key_register;
  assign key_equal = ~|key_difference;

  // check parity over whole groups
  assign parity_data = PADDED_W'(read_data[RULE_DATA_W-1:0]);

  always_comb begin
    for (int g = 0; g < RULE_PARITY_W; g++) begin
      group_error[g] = ^{parity_data[g * RULE_PARITY_GROUP +: RULE_PARITY_GROUP], read_data[E_PARITY + g]};
    end
  end

  assign parity_failed = |group_error;

  // register hit, parity error and payload
  always_ff @(posedge clk) begin
    hit <= compare & read_data[E_VALID] & key_equal & ~parity_failed;
    parity_error <= (compare | beat_load) & parity_failed;
    payload[P_PATH +: PATH_W] <= read_data[E_PATH +: PATH_W];
    payload[P_INDEX +: INDEX_W] <= read_data[E_INDEX +: INDEX_W];
    payload[P_ACTION +: ACTION_W] <= read_data[E_ACTION +: ACTION_W];
    payload[P_POINTER +: POINTER_W] <= read_data[E_POINTER +: POINTER_W];
    payload[P_ENABLE] <= read_data[E_ENABLE];
  end

  // capture the beat of a rule read
  rce_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_load),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= read_data[32 * beat +: 32];
  end

endmodule
