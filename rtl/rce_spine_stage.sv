// Control spine, one partition row

module rce_spine_stage
  import rce_pkg::*;
#(
  parameter int ROW = 0,
  localparam int PIPE_W = $clog2(PIPES),
  localparam int OP_W = $bits(OP_RULE_WRITE),
  localparam int WAY_W = $clog2(WAYS),
  localparam int INDEX_W = $clog2(FLOWS),
  localparam int BEAT_W = $clog2(BEATS),
  localparam int DATA_W = RULE_W / BEATS,
  localparam int RSP_BEAT_W = $clog2(FLOW_W / DATA_W),
  localparam int INTERVAL_W = 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // table bus and settings from the south
  input  logic                    south_clear,
  input  logic                    south_beat_valid,
  input  logic [BEAT_W-1:0]       south_beat_index,
  input  logic [DATA_W-1:0]       south_beat_data,
  input  logic                    south_op_valid,
  input  logic [PIPE_W-1:0]       south_op_pipe,
  input  logic [OP_W-1:0]         south_op_code,
  input  logic [WAY_W-1:0]        south_op_way,
  input  logic [INDEX_W-1:0]      south_op_index,
  input  logic [BEAT_W-1:0]       south_op_beat,
  input  logic [MASK_W-1:0]       south_op_mask,
  input  logic [TAG_W-1:0]        south_op_tag,
  input  logic                    south_miss_punt,
  input  logic                    south_inject_rule_parity,
  input  logic                    south_inject_flow_parity,
  input  logic [INTERVAL_W-1:0]   south_age_interval,
  input  logic [AGE_W-1:0]        south_age_threshold,

  // the same, registered, to the north and to this row's pipe
  output logic                    north_clear,
  output logic                    north_beat_valid,
  output logic [BEAT_W-1:0]       north_beat_index,
  output logic [DATA_W-1:0]       north_beat_data,
  output logic                    north_op_valid,
  output logic [PIPE_W-1:0]       north_op_pipe,
  output logic [OP_W-1:0]         north_op_code,
  output logic [WAY_W-1:0]        north_op_way,
  output logic [INDEX_W-1:0]      north_op_index,
  output logic [BEAT_W-1:0]       north_op_beat,
  output logic [MASK_W-1:0]       north_op_mask,
  output logic [TAG_W-1:0]        north_op_tag,
  output logic                    north_miss_punt,
  output logic                    north_inject_rule_parity,
  output logic                    north_inject_flow_parity,
  output logic [INTERVAL_W-1:0]   north_age_interval,
  output logic [AGE_W-1:0]        north_age_threshold,
  output logic                    pipe_op_valid,

  // completions, ready bits and error events from the north
  input  logic                    north_rsp_valid,
  input  logic [TAG_W-1:0]        north_rsp_tag,
  input  logic [RSP_BEAT_W-1:0]   north_rsp_beat,
  input  logic                    north_rsp_last,
  input  logic                    north_rsp_error,
  input  logic [DATA_W-1:0]       north_rsp_data,
  input  logic [PIPES-1:0]        north_ready,
  input  logic [PIPES*ERR_W-1:0]  north_err,

  // the same from this row's pipe
  input  logic                    pipe_rsp_valid,
  input  logic [TAG_W-1:0]        pipe_rsp_tag,
  input  logic [RSP_BEAT_W-1:0]   pipe_rsp_beat,
  input  logic                    pipe_rsp_last,
  input  logic                    pipe_rsp_error,
  input  logic [DATA_W-1:0]       pipe_rsp_data,
  input  logic                    pipe_ready,
  input  logic [ERR_W-1:0]        pipe_err,

  // merged, registered, to the south
  output logic                    south_rsp_valid,
  output logic [TAG_W-1:0]        south_rsp_tag,
  output logic [RSP_BEAT_W-1:0]   south_rsp_beat,
  output logic                    south_rsp_last,
  output logic                    south_rsp_error,
  output logic [DATA_W-1:0]       south_rsp_data,
  output logic [PIPES-1:0]        south_ready,
  output logic [PIPES*ERR_W-1:0]  south_err
);

  logic unused_north;

  // pass the bus controls north
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_clear <= 1'b0;
      north_beat_valid <= 1'b0;
      north_op_valid <= 1'b0;
    end else begin
      north_clear <= south_clear;
      north_beat_valid <= south_beat_valid;
      north_op_valid <= south_op_valid;
    end
  end

  // pass the bus data and settings north
  always_ff @(posedge clk) begin
    north_beat_index <= south_beat_index;
    north_beat_data <= south_beat_data;
    north_op_pipe <= south_op_pipe;
    north_op_code <= south_op_code;
    north_op_way <= south_op_way;
    north_op_index <= south_op_index;
    north_op_beat <= south_op_beat;
    north_op_mask <= south_op_mask;
    north_op_tag <= south_op_tag;
    north_miss_punt <= south_miss_punt;
    north_inject_rule_parity <= south_inject_rule_parity;
    north_inject_flow_parity <= south_inject_flow_parity;
    north_age_interval <= south_age_interval;
    north_age_threshold <= south_age_threshold;
  end

  // pass only this row's operations to the pipe
  assign pipe_op_valid = north_op_valid && (north_op_pipe == PIPE_W'(ROW));

  // pass the completion valid south
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      south_rsp_valid <= 1'b0;
    end else begin
      south_rsp_valid <= pipe_rsp_valid | north_rsp_valid;
    end
  end

  // pass ready bits and error events south
  // Only this row and the rows to the north have registers. The bits of the
  // rows further south are constant zero.
  for (genvar b = 0; b < PIPES; b++) begin : g_return
    if (b < ROW) begin : g_zero
      assign south_ready[b] = 1'b0;
      assign south_err[b*ERR_W +: ERR_W] = '0;
    end else begin : g_register
      logic             ready_q;
      logic [ERR_W-1:0] err_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ready_q <= 1'b0;
          err_q <= '0;
        end else if (b == ROW) begin
          ready_q <= pipe_ready;
          err_q <= pipe_err;
        end else begin
          ready_q <= north_ready[b];
          err_q <= north_err[b*ERR_W +: ERR_W];
        end
      end

      assign south_ready[b] = ready_q;
      assign south_err[b*ERR_W +: ERR_W] = err_q;
    end
  end

  assign unused_north = ^{north_ready[ROW:0], north_err[(ROW+1)*ERR_W-1:0]};

  // pass the completion beat south, nearer pipe first
  always_ff @(posedge clk) begin
    if (pipe_rsp_valid) begin
      south_rsp_tag <= pipe_rsp_tag;
      south_rsp_beat <= pipe_rsp_beat;
      south_rsp_last <= pipe_rsp_last;
      south_rsp_error <= pipe_rsp_error;
      south_rsp_data <= pipe_rsp_data;
    end else begin
      south_rsp_tag <= north_rsp_tag;
      south_rsp_beat <= north_rsp_beat;
      south_rsp_last <= north_rsp_last;
      south_rsp_error <= north_rsp_error;
      south_rsp_data <= north_rsp_data;
    end
  end

endmodule
