// Error flags and counts per pipe

module rce_error_collect
  import rce_pkg::*;
#(
  localparam int ERR_COUNT_W = 16
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     axi_up,
  input  logic                     clear_toggle,
  input  logic [PIPES*ERR_W-1:0]   events,
  output logic [PIPES*ERR_W-1:0]   flags,
  output logic [PIPES*ERR_COUNT_W-1:0] counts
);

  localparam int ADD_W = $clog2(ERR_W + 1);

  logic clear_taken;
  logic clear;

  // receive the clear from the register file
  rce_toggle_receive u_clear_receive (
    .clk       (clk),
    .local_up  (rst_n),
    .remote_up (axi_up),
    .toggle    (clear_toggle),
    .taken     (clear_taken)
  );

  // Register the clear before it fans out, because it starts on axi_clk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b0;
    end else begin
      clear <= clear_taken;
    end
  end

  for (genvar p = 0; p < PIPES; p++) begin : g_pipe
    logic [ERR_W-1:0]             pipe_events;
    logic [ADD_W-1:0]             added;
    logic [ERR_W-1:0]             events_q;
    logic [ADD_W-1:0]             added_q;
    logic [ADD_W:0]               low_sum;
    logic [ERR_COUNT_W-ADD_W-1:0] high;
    logic                         overflow;
    logic [ERR_COUNT_W-1:0]       count_next;
    logic [ERR_W-1:0]             flag_q;
    logic [ERR_COUNT_W-1:0]       count_q;

    assign pipe_events = events[p*ERR_W +: ERR_W];

    // count the event bits of this cycle
    always_comb begin
      added = '0;
      for (int i = 0; i < ERR_W; i++) begin
        added = added + ADD_W'(pipe_events[i]);
      end
    end

    // Register the events with their number, so that the saturating sum
    // starts from a register and fits one cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        events_q <= '0;
        added_q <= '0;
      end else begin
        events_q <= pipe_events;
        added_q <= added;
      end
    end

    // Add into the low bits and carry into an increment of the high bits,
    // which keeps the saturating sum short.
    assign low_sum = {1'b0, count_q[ADD_W-1:0]} + {1'b0, added_q};
    assign high = count_q[ERR_COUNT_W-1:ADD_W];
    assign overflow = low_sum[ADD_W] && (&high);
    assign count_next = overflow ? '1 : {high + (ERR_COUNT_W-ADD_W)'(low_sum[ADD_W]), low_sum[ADD_W-1:0]};

    // An event in the cycle of a clear is kept, so the clear loads that
    // cycle's events rather than zero.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flag_q <= '0;
        count_q <= '0;
      end else if (clear) begin
        flag_q <= events_q;
        count_q <= ERR_COUNT_W'(added_q);
      end else begin
        flag_q <= flag_q | events_q;
        count_q <= count_next;
      end
    end

    assign flags[p*ERR_W +: ERR_W] = flag_q;
    assign counts[p*ERR_COUNT_W +: ERR_COUNT_W] = count_q;
  end

endmodule
