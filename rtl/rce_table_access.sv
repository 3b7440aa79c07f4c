// Table access, initialization and aging

module rce_table_access
  import rce_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  // table bus pins
  input  logic                     tbl_clear,
  input  logic                     tbl_beat_valid,
  input  logic [3:0]               tbl_beat_index,
  input  logic [31:0]              tbl_beat_data,
  input  logic                     tbl_op_valid,
  input  logic [2:0]               tbl_op_code,
  input  logic [2:0]               tbl_op_way,
  input  logic [8:0]               tbl_op_index,
  input  logic [3:0]               tbl_op_beat,
  input  logic [MASK_W-1:0]        tbl_op_mask,
  input  logic [TAG_W-1:0]         tbl_op_tag,
  output logic                     tbl_rsp_valid,
  output logic [TAG_W-1:0]         tbl_rsp_tag,
  output logic [1:0]               tbl_rsp_beat,
  output logic                     tbl_rsp_last,
  output logic                     tbl_rsp_error,
  output logic [31:0]              tbl_rsp_data,
  output logic                     tbl_ready,

  // registered settings
  input  logic [15:0]              age_interval,
  input  logic [AGE_W-1:0]         age_threshold,

  // slot arbitration for S2
  input  logic                     descriptor,
  input  logic                     flow_read_ahead,
  output logic                     ready,
  output logic                     slot_init,
  output logic                     slot_init_last,
  output logic [$clog2(FLOW_ROWS)-1:0] slot_row,
  output logic                     slot_rule_write,
  output logic                     slot_rule_read,
  output logic                     slot_flow_write,
  output logic                     slot_flow_read,
  output logic                     slot_aging,
  output logic [2:0]               slot_way,
  output logic [8:0]               slot_index,
  output logic [3:0]               slot_beat,
  output logic [MASK_W-1:0]        slot_mask,
  output logic [TAG_W-1:0]         slot_tag,
  output logic [RULE_DATA_W-1:0]   staged,
  output logic [AGE_W-1:0]         sweep_threshold,
  output logic                     age_overrun,

  // slot in S8
  input  logic                     init_done,
  input  logic                     complete_rule_write,
  input  logic                     complete_rule_read,
  input  logic                     complete_flow_write,
  input  logic                     complete_flow_read,
  input  logic [TAG_W-1:0]         complete_tag,
  input  logic [31:0]              rule_beat,
  input  logic                     rule_beat_error,
  input  logic [FLOW_DATA_W-1:0]   flow_entry,
  input  logic [FLOW_PARITY_W-1:0] flow_entry_parity,
  input  logic                     flow_parity_error
);

  localparam int STAGE_BEATS = (RULE_DATA_W + 31) / 32;
  localparam int ROW_W = $clog2(FLOW_ROWS);
  localparam int FLOW_INDEX_W = $clog2(FLOWS);
  localparam int PRESCALE_W = $clog2(AGE_UNIT);
  localparam int HOLD_W = FLOW_USED_W - 32;

  // table bus input registers
  logic                 clear_q;
  logic                 beat_valid_q;
  logic [3:0]           beat_index_q;
  logic [31:0]          beat_data_q;
  logic                 op_valid_q;
  logic [2:0]           op_code_q;
  logic [2:0]           op_way_q;
  logic [8:0]           op_index_q;
  logic [3:0]           op_beat_q;
  logic [MASK_W-1:0]    op_mask_q;
  logic [TAG_W-1:0]     op_tag_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      clear_q <= 1'b0;
      beat_valid_q <= 1'b0;
      op_valid_q <= 1'b0;
    end else begin
      clear_q <= tbl_clear;
      beat_valid_q <= tbl_beat_valid;
      op_valid_q <= tbl_op_valid;
    end
  end

  always_ff @(posedge clk) begin
    beat_index_q <= tbl_beat_index;
    beat_data_q <= tbl_beat_data;
    op_code_q <= tbl_op_code;
    op_way_q <= tbl_op_way;
    op_index_q <= tbl_op_index;
    op_beat_q <= tbl_op_beat;
    op_mask_q <= tbl_op_mask;
    op_tag_q <= tbl_op_tag;
  end

  // staging clear
  logic stage_clear;

  assign stage_clear = !reset_n | clear_q;

  // staging register, one clock gate per beat
  // Bits past RULE_DATA_W-1 are never read and are not kept.
  for (genvar k = 0; k < STAGE_BEATS; k++) begin : g_stage
    localparam int LOW = 32 * k;
    localparam int WIDTH = (RULE_DATA_W - LOW < 32) ? RULE_DATA_W - LOW : 32;

    logic             load;
    logic             beat_clk;
    logic [WIDTH-1:0] beat_q;

    assign load = stage_clear | (beat_valid_q & (beat_index_q == 4'(k)));

    rce_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      beat_q <= stage_clear ? '0 : beat_data_q[WIDTH-1:0];
    end

    assign staged[LOW +: WIDTH] = beat_q;
  end

  // pending operation
  logic                 pending_valid;
  logic                 pending_rule_write;
  logic                 pending_rule_read;
  logic                 pending_flow_write;
  logic                 pending_flow_read;
  logic [2:0]           pending_way;
  logic [8:0]           pending_index;
  logic [3:0]           pending_beat;
  logic [MASK_W-1:0]    pending_mask;
  logic [TAG_W-1:0]     pending_tag;
  logic                 op_known;
  logic                 grant_op;

  assign op_known = (op_code_q <= OP_FLOW_READ);

  // latch an operation, replacing a pending one
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
    end else if (clear_q) begin
      pending_valid <= 1'b0;
    end else if (op_valid_q) begin
      pending_valid <= op_known;
    end else if (grant_op) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (op_valid_q) begin
      pending_rule_write <= (op_code_q == OP_RULE_WRITE);
      pending_rule_read <= (op_code_q == OP_RULE_READ);
      pending_flow_write <= (op_code_q == OP_FLOW_WRITE);
      pending_flow_read <= (op_code_q == OP_FLOW_READ);
      pending_way <= op_way_q;
      pending_index <= op_index_q;
      pending_beat <= op_beat_q;
      pending_mask <= op_mask_q;
      pending_tag <= op_tag_q;
    end
  end

  // initialization counter
  logic             init_active;
  logic [ROW_W-1:0] init_row;
  logic             init_last;
  logic             grant_init;

  assign init_last = (init_row == ROW_W'(FLOW_ROWS - 1));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_row <= '0;
    end else if (grant_init) begin
      init_active <= !init_last;
      init_row <= init_row + 1'b1;
    end
  end

  // ready once the last clear has been written
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else if (init_done) begin
      ready <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tbl_ready <= 1'b0;
    end else begin
      tbl_ready <= ready;
    end
  end

  // aging timer
  // The unit count changes once in AGE_UNIT cycles. Register its compare
  // with the interval to keep the adder out of the grant path.
  logic                  timer_on;
  logic [PRESCALE_W-1:0] prescale;
  logic [15:0]           units;
  logic                  unit_end;
  logic                  last_unit;
  logic                  interval_end;

  assign timer_on = ready & (age_interval != '0);
  assign unit_end = (prescale == PRESCALE_W'(AGE_UNIT - 1));
  assign interval_end = timer_on & unit_end & last_unit;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      last_unit <= 1'b0;
    end else begin
      last_unit <= ({1'b0, units} + 17'd1 >= {1'b0, age_interval});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || !timer_on) begin
      prescale <= '0;
      units <= '0;
    end else begin
      prescale <= prescale + 1'b1;
      if (interval_end) begin
        units <= '0;
      end else if (unit_end) begin
        units <= units + 1'b1;
      end
    end
  end

  // aging sweep
  // A sweep keeps the threshold of its start and runs to the last flow, so
  // that settings cleared by axi_rst_n in mid-sweep leave the flows alone.
  logic                    sweep_running;
  logic [FLOW_INDEX_W-1:0] sweep_flow;
  logic                    sweep_last;
  logic                    grant_aging;

  assign sweep_last = (sweep_flow == FLOW_INDEX_W'(FLOWS - 1));
  assign age_overrun = interval_end & sweep_running;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_running <= 1'b0;
      sweep_flow <= '0;
    end else if (grant_aging) begin
      sweep_running <= !sweep_last;
      sweep_flow <= sweep_flow + 1'b1;
    end else if (interval_end) begin
      sweep_running <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (interval_end && !sweep_running) begin
      sweep_threshold <= age_threshold;
    end
  end

  // slot arbitration in priority order
  // An operation is held back while a flow read is one to three slots ahead,
  // because its completion would land on that read's later beats.
  logic free;
  logic op_eligible;

  assign free = !descriptor;
  assign op_eligible = ready & pending_valid & !clear_q & !flow_read_ahead;
  assign grant_init = free & init_active;
  assign grant_op = free & !init_active & op_eligible;
  assign grant_aging = free & !init_active & !op_eligible & ready & sweep_running;

  assign slot_init = grant_init;
  assign slot_init_last = grant_init & init_last;
  assign slot_row = init_row;
  assign slot_rule_write = grant_op & pending_rule_write;
  assign slot_rule_read = grant_op & pending_rule_read;
  assign slot_flow_write = grant_op & pending_flow_write;
  assign slot_flow_read = grant_op & pending_flow_read;
  assign slot_aging = grant_aging;
  assign slot_way = pending_way;
  assign slot_index = grant_aging ? sweep_flow : ({FLOW_INDEX_W{grant_op}} & pending_index);
  assign slot_beat = pending_beat;
  assign slot_mask = {MASK_W{slot_flow_write}} & pending_mask;
  assign slot_tag = pending_tag;

  // flow read beats 1 to 3
  logic [FLOW_USED_W-1:0] flow_word;
  logic              hold_clk;
  logic [HOLD_W-1:0] hold_word;
  logic              hold_error;
  logic [TAG_W-1:0]  hold_tag;
  logic [1:0]        burst;
  logic              burst_active;
  logic [FLOW_W-1:0] hold_full;
  logic              flow_read_error;

  assign flow_word = {flow_entry_parity, flow_entry};
  assign flow_read_error = flow_parity_error | flow_entry[F_BAD];

  rce_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (complete_flow_read),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_word <= flow_word[FLOW_USED_W-1:32];
    hold_error <= flow_read_error;
    hold_tag <= complete_tag;
  end

  assign hold_full = FLOW_W'({hold_word, 32'd0});
  assign burst_active = (burst != 2'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      burst <= 2'd0;
    end else if (complete_flow_read) begin
      burst <= 2'd1;
    end else if (burst_active) begin
      burst <= burst + 2'd1;
    end
  end

  // completion beat register
  logic complete_any;

  assign complete_any = complete_rule_write | complete_rule_read | complete_flow_write | complete_flow_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tbl_rsp_valid <= 1'b0;
    end else begin
      tbl_rsp_valid <= complete_any | burst_active;
    end
  end

  always_ff @(posedge clk) begin
    if (complete_any) begin
      tbl_rsp_tag <= complete_tag;
      tbl_rsp_beat <= 2'd0;
      tbl_rsp_last <= !complete_flow_read;
      tbl_rsp_error <= (complete_rule_read & rule_beat_error) | (complete_flow_read & flow_read_error);
      tbl_rsp_data <= ({32{complete_rule_read}} & rule_beat) | ({32{complete_flow_read}} & flow_word[31:0]);
    end else if (burst_active) begin
      tbl_rsp_tag <= hold_tag;
      tbl_rsp_beat <= burst;
      tbl_rsp_last <= (burst == 2'd3);
      tbl_rsp_error <= hold_error;
      tbl_rsp_data <= hold_full[32 * burst +: 32];
    end else begin
      tbl_rsp_tag <= '0;
      tbl_rsp_beat <= 2'd0;
      tbl_rsp_last <= 1'b0;
      tbl_rsp_error <= 1'b0;
      tbl_rsp_data <= '0;
    end
  end

endmodule
