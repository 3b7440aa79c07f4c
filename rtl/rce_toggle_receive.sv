// Event toggle, receiving side

module rce_toggle_receive (
  input  logic clk,
  input  logic local_up,
  input  logic remote_up,
  input  logic toggle,
  output logic taken
);

  logic seen;

  // Copy the toggle in every cycle, also while either side is in reset, so
  // that a reset of one side alone never creates an event.
  always_ff @(posedge clk) begin
    seen <= toggle;
  end

  assign taken = local_up & remote_up & (toggle ^ seen);

endmodule
