// Indirect table access sequencer

module rce_sequencer
  import rce_pkg::*;
#(
  localparam int PIPE_W = $clog2(PIPES),
  localparam int OP_W = $bits(OP_RULE_WRITE),
  localparam int WAY_W = $clog2(WAYS),
  localparam int INDEX_W = $clog2(FLOWS),
  localparam int BEAT_W = $clog2(BEATS),
  localparam int DATA_W = RULE_W / BEATS,
  localparam int READ_BEATS = FLOW_W / DATA_W,
  localparam int RSP_BEAT_W = $clog2(READ_BEATS),
  localparam int RESULT_CODE_W = 3,
  localparam int TIMER_W = $clog2(TIMEOUT_CYCLES)
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         axi_up,

  // command and stage beat from the register file
  input  logic                         cmd_toggle,
  input  logic [OP_W-1:0]              cmd_code,
  input  logic [PIPE_W-1:0]            cmd_pipe,
  input  logic [WAY_W-1:0]             cmd_way,
  input  logic [INDEX_W-1:0]           cmd_index,
  input  logic [BEAT_W-1:0]            cmd_beat,
  input  logic [MASK_W-1:0]            cmd_mask,
  input  logic [TAG_W-1:0]             cmd_tag,
  input  logic                         beat_toggle,
  input  logic [BEAT_W-1:0]            beat_index,
  input  logic [DATA_W-1:0]            beat_data,

  // table bus into the spine
  output logic                         tbl_clear,
  output logic                         tbl_beat_valid,
  output logic [BEAT_W-1:0]            tbl_beat_index,
  output logic [DATA_W-1:0]            tbl_beat_data,
  output logic                         tbl_op_valid,
  output logic [PIPE_W-1:0]            tbl_op_pipe,
  output logic [OP_W-1:0]              tbl_op_code,
  output logic [WAY_W-1:0]             tbl_op_way,
  output logic [INDEX_W-1:0]           tbl_op_index,
  output logic [BEAT_W-1:0]            tbl_op_beat,
  output logic [MASK_W-1:0]            tbl_op_mask,
  output logic [TAG_W-1:0]             tbl_op_tag,

  // completions and ready bits from the spine
  input  logic                         rsp_valid,
  input  logic [TAG_W-1:0]             rsp_tag,
  input  logic [RSP_BEAT_W-1:0]        rsp_beat,
  input  logic                         rsp_last,
  input  logic                         rsp_error,
  input  logic [DATA_W-1:0]            rsp_data,
  input  logic [PIPES-1:0]             ready,

  // state read by the register file
  output logic                         clk_up,
  output logic                         core_ready,
  output logic [PIPES-1:0]             pipe_ready,
  output logic                         done_toggle,
  output logic [TAG_W-1:0]             done_tag,
  output logic [RESULT_CODE_W-1:0]     done_result,
  output logic [READ_BEATS*DATA_W-1:0] read_data
);

  localparam logic [RESULT_CODE_W-1:0] RESULT_DONE = 3'd1;
  localparam logic [RESULT_CODE_W-1:0] RESULT_DATA_ERROR = 3'd2;
  localparam logic [RESULT_CODE_W-1:0] RESULT_TIMEOUT = 3'd3;

  logic                               cmd_taken;
  logic                               beat_taken;
  logic                               waiting;
  logic [TAG_W-1:0]                   wait_tag;
  logic [TAG_W-1:0]                   wait_bus_tag;
  logic [PIPES-1:0]                   tag_phase;
  logic [TAG_W-1:0]                   send_tag;
  logic                               wait_rule_read;
  logic                               wait_flow_read;
  logic [TIMER_W-1:0]                 timer;
  logic [READ_BEATS-2:0]              beats_seen;
  logic [(READ_BEATS-1)*DATA_W-1:0]   beats_held;
  logic                               error_seen;
  logic                               rsp_match;
  logic                               rsp_final;
  logic                               timed_out;
  logic                               finish;

  // receive events from the register file
  rce_toggle_receive u_cmd_receive (
    .clk       (clk),
    .local_up  (rst_n),
    .remote_up (axi_up),
    .toggle    (cmd_toggle),
    .taken     (cmd_taken)
  );

  rce_toggle_receive u_beat_receive (
    .clk       (clk),
    .local_up  (rst_n),
    .remote_up (axi_up),
    .toggle    (beat_toggle),
    .taken     (beat_taken)
  );

  // drive the bus controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_clear <= 1'b0;
      tbl_beat_valid <= 1'b0;
      tbl_op_valid <= 1'b0;
    end else begin
      tbl_clear <= !axi_up;
      tbl_beat_valid <= beat_taken;
      tbl_op_valid <= cmd_taken;
    end
  end

  // Tag the operation on the bus with its pipe and that pipe's phase bit,
  // which fill the four tag bits. The register file's tag only goes back to
  // CMD_STATUS.
  assign send_tag = TAG_W'({cmd_pipe, tag_phase[cmd_pipe]});

  // Load the bus data in every cycle. The register file holds it from the
  // event until the next one, which cannot come before it is sent.
  always_ff @(posedge clk) begin
    tbl_beat_index <= beat_index;
    tbl_beat_data <= beat_data;
    tbl_op_pipe <= cmd_pipe;
    tbl_op_code <= cmd_code;
    tbl_op_way <= cmd_way;
    tbl_op_index <= cmd_index;
    tbl_op_beat <= cmd_beat;
    tbl_op_mask <= cmd_mask;
    tbl_op_tag <= send_tag;
  end

  // Flip a pipe's phase when its operation times out, so that the operation,
  // which may still complete, never matches a later one to that pipe. An
  // older timed-out operation with the new phase is gone by then: the later
  // operation reached the pipe and replaced it, or found it already in a
  // slot, about 1,000 cycles before this timeout.
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_up) begin
      tag_phase <= '0;
    end else begin
      for (int pipe = 0; pipe < PIPES; pipe++) begin
        if (timed_out && (wait_bus_tag[TAG_W-1:1] == PIPE_W'(pipe))) begin
          tag_phase[pipe] <= !tag_phase[pipe];
        end
      end
    end
  end

  // match completion beats
  assign rsp_match = waiting && axi_up && rsp_valid && (rsp_tag == wait_bus_tag);
  assign rsp_final = rsp_match && (!wait_flow_read || (rsp_last && (&beats_seen)));
  assign timed_out = waiting && axi_up && !rsp_final && (timer == TIMER_W'(TIMEOUT_CYCLES - 1));
  assign finish = rsp_final || timed_out;

  // track the command
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_up) begin
      waiting <= 1'b0;
      wait_tag <= '0;
      wait_bus_tag <= '0;
      wait_rule_read <= 1'b0;
      wait_flow_read <= 1'b0;
      timer <= '0;
      beats_seen <= '0;
      error_seen <= 1'b0;
    end else if (cmd_taken) begin
      waiting <= 1'b1;
      wait_tag <= cmd_tag;
      wait_bus_tag <= send_tag;
      wait_rule_read <= (cmd_code == OP_RULE_READ);
      wait_flow_read <= (cmd_code == OP_FLOW_READ);
      timer <= '0;
      beats_seen <= '0;
      error_seen <= 1'b0;
    end else if (finish) begin
      waiting <= 1'b0;
    end else if (waiting) begin
      timer <= timer + 1'b1;
      if (rsp_match) begin
        error_seen <= error_seen | rsp_error;
        if (!rsp_last && (rsp_beat < RSP_BEAT_W'(READ_BEATS - 1))) begin
          beats_seen[rsp_beat] <= 1'b1;
        end
      end
    end
  end

  // Hold the first beats of a flow read. Each beat has its own constant
  // slice, so that no reader of the RTL has to resolve a variable part-select.
  always_ff @(posedge clk) begin
    for (int beat = 0; beat < READ_BEATS - 1; beat++) begin
      if (rsp_match && !rsp_last && (rsp_beat == RSP_BEAT_W'(beat))) begin
        beats_held[beat*DATA_W +: DATA_W] <= rsp_data;
      end
    end
  end

  // Change the read data only when a read ends with done or data error, and
  // clear it with either reset.
  always_ff @(posedge clk) begin
    if (!rst_n || !axi_up) begin
      read_data <= '0;
    end else if (rsp_final && wait_flow_read) begin
      read_data <= {rsp_data, beats_held};
    end else if (rsp_final && wait_rule_read) begin
      read_data <= (READ_BEATS*DATA_W)'(rsp_data);
    end
  end

  // report the completion to the register file
  rce_toggle_send u_done_send (
    .clk    (clk),
    .rst_n  (rst_n),
    .send   (finish),
    .toggle (done_toggle)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_tag <= '0;
      done_result <= '0;
    end else if (rsp_final) begin
      done_tag <= wait_tag;
      done_result <= (error_seen || rsp_error) ? RESULT_DATA_ERROR : RESULT_DONE;
    end else if (timed_out) begin
      done_tag <= wait_tag;
      done_result <= RESULT_TIMEOUT;
    end
  end

  // register the ready bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_up <= 1'b0;
      core_ready <= 1'b0;
      pipe_ready <= '0;
    end else begin
      clk_up <= 1'b1;
      core_ready <= &ready;
      pipe_ready <= ready;
    end
  end

endmodule
