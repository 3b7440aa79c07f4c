// Flow bank macros and read multiplexer

module rce_flow_bank
  import rce_pkg::*;
(
  input  logic                  clk,
  input  logic                  read_enable,
  input  logic [8:0]            read_flow,
  output logic [FLOW_W-1:0]     read_data,
  input  logic [FLOW_BANKS-1:0] write_enable,
  input  logic [6:0]            write_row,
  input  logic [FLOW_W-1:0]     write_data
);

  logic [FLOW_BANKS-1:0] bank_read;
  logic [1:0]            read_bank;
  logic [FLOW_W-1:0]     bank_data [FLOW_BANKS];

  // read only the addressed bank
  always_comb begin
    for (int b = 0; b < FLOW_BANKS; b++) begin
      bank_read[b] = read_enable && (read_flow[8:7] == 2'(b));
    end
  end

  // remember which bank answers on the next cycle
  always_ff @(posedge clk) begin
    read_bank <= read_flow[8:7];
  end

  // place the low and high halves of each bank
  for (genvar b = 0; b < FLOW_BANKS; b++) begin : g_bank
    rce_flow_ram u_low (
      .clk          (clk),
      .read_enable  (bank_read[b]),
      .read_index   (read_flow[6:0]),
      .read_data    (bank_data[b][FLOW_HALF_W-1:0]),
      .write_enable (write_enable[b]),
      .write_index  (write_row),
      .write_data   (write_data[FLOW_HALF_W-1:0])
    );

    rce_flow_ram u_high (
      .clk          (clk),
      .read_enable  (bank_read[b]),
      .read_index   (read_flow[6:0]),
      .read_data    (bank_data[b][FLOW_W-1:FLOW_HALF_W]),
      .write_enable (write_enable[b]),
      .write_index  (write_row),
      .write_data   (write_data[FLOW_W-1:FLOW_HALF_W])
    );
  end

  // select the bank that was read
  assign read_data = bank_data[read_bank];

endmodule
