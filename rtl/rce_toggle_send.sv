// Event toggle, sending side

module rce_toggle_send (
  input  logic clk,
  input  logic rst_n,
  input  logic send,
  output logic toggle
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle <= 1'b0;
    end else if (send) begin
      toggle <= ~toggle;
    end
  end

endmodule
