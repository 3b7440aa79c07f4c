// Reset pipeline stage

module rce_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  // Keep every stage as a register of its own, because equal stages would
  // otherwise be joined by synthesis and lose their separate loads.
  (* keep *) logic stage_q;

  always_ff @(posedge clk) begin
    stage_q <= rst_in_n;
  end

  assign rst_out_n = stage_q;

endmodule
