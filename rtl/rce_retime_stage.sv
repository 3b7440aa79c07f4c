// Retiming register with valid

module rce_retime_stage #(
  parameter int WIDTH = 1,
  parameter bit ZERO_IDLE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  logic             gate_enable;
  logic             gated_clk;
  logic [WIDTH-1:0] load_data;

  // register the valid bit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // choose what the data register loads
  if (ZERO_IDLE) begin : g_zero_idle
    // Keep a copy of the valid bit for the gate enable, so that the valid
    // register drives only its pin.
    (* keep *) logic loaded;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        loaded <= 1'b0;
      end else begin
        loaded <= in_valid;
      end
    end

    // Load zero in reset and in the cycle after each valid word, so that the
    // data reads zero whenever out_valid is low.
    assign gate_enable = in_valid | loaded | !rst_n;
    assign load_data = (in_valid && rst_n) ? in_data : '0;
  end else begin : g_hold
    assign gate_enable = in_valid;
    assign load_data = in_data;
  end

  rce_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_data <= load_data;
  end

endmodule
