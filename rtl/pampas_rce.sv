// Pampas-RCE top level

module pampas_rce
  import rce_pkg::*;
(
  input  logic                   clk,
  input  logic                   axi_clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,

  // ingress, west
  input  logic                   ing0_valid,
  input  logic [DESC_W-1:0]      ing0_desc,
  input  logic                   ing1_valid,
  input  logic [DESC_W-1:0]      ing1_desc,
  input  logic                   ing2_valid,
  input  logic [DESC_W-1:0]      ing2_desc,
  input  logic                   ing3_valid,
  input  logic [DESC_W-1:0]      ing3_desc,
  input  logic                   ing4_valid,
  input  logic [DESC_W-1:0]      ing4_desc,
  input  logic                   ing5_valid,
  input  logic [DESC_W-1:0]      ing5_desc,
  input  logic                   ing6_valid,
  input  logic [DESC_W-1:0]      ing6_desc,
  input  logic                   ing7_valid,
  input  logic [DESC_W-1:0]      ing7_desc,

  // egress, east
  output logic                   egr0_valid,
  output logic [RESULT_W-1:0]    egr0_result,
  output logic                   egr1_valid,
  output logic [RESULT_W-1:0]    egr1_result,
  output logic                   egr2_valid,
  output logic [RESULT_W-1:0]    egr2_result,
  output logic                   egr3_valid,
  output logic [RESULT_W-1:0]    egr3_result,
  output logic                   egr4_valid,
  output logic [RESULT_W-1:0]    egr4_result,
  output logic                   egr5_valid,
  output logic [RESULT_W-1:0]    egr5_result,
  output logic                   egr6_valid,
  output logic [RESULT_W-1:0]    egr6_result,
  output logic                   egr7_valid,
  output logic [RESULT_W-1:0]    egr7_result,

  // AXI4-Lite
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [15:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [15:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,
  output logic                   irq,

  // scan
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int PIPE_W = $clog2(PIPES);
  localparam int OP_W = $bits(OP_RULE_WRITE);
  localparam int WAY_W = $clog2(WAYS);
  localparam int INDEX_W = $clog2(FLOWS);
  localparam int BEAT_W = $clog2(BEATS);
  localparam int DATA_W = RULE_W / BEATS;
  localparam int READ_BEATS = FLOW_W / DATA_W;
  localparam int RSP_BEAT_W = $clog2(READ_BEATS);
  localparam int RESULT_CODE_W = 3;
  localparam int INTERVAL_W = 16;
  localparam int ERR_COUNT_W = 16;
  localparam int TOP_CHAINS = TOP_CLK_CHAINS + TOP_AXI_CHAINS;

  logic                          reset_pin_n;
  logic                          reset_middle_n;
  logic                          reset_strip_n;
  logic                          reset_strip_late_n;
  logic                          reset_sequencer_n;
  logic                          reset_errors_n;
  logic                          row_reset_n [PIPES];
  logic                          west_reset_n [PIPES];
  logic                          east_reset_n [PIPES];

  logic                          ing_valid [PIPES];
  logic [DESC_W-1:0]             ing_desc [PIPES];
  logic                          t0_valid [PIPES];
  logic [DESC_W-1:0]             t0_desc [PIPES];
  logic                          pipe_out_valid [PIPES];
  logic [RESULT_W-1:0]           pipe_out_result [PIPES];
  logic                          egr_valid [PIPES];
  logic [RESULT_W-1:0]           egr_result [PIPES];

  logic                          bus_clear [PIPES+1];
  logic                          bus_beat_valid [PIPES+1];
  logic [BEAT_W-1:0]             bus_beat_index [PIPES+1];
  logic [DATA_W-1:0]             bus_beat_data [PIPES+1];
  logic                          bus_op_valid [PIPES+1];
  logic [PIPE_W-1:0]             bus_op_pipe [PIPES+1];
  logic [OP_W-1:0]               bus_op_code [PIPES+1];
  logic [WAY_W-1:0]              bus_op_way [PIPES+1];
  logic [INDEX_W-1:0]            bus_op_index [PIPES+1];
  logic [BEAT_W-1:0]             bus_op_beat [PIPES+1];
  logic [MASK_W-1:0]             bus_op_mask [PIPES+1];
  logic [TAG_W-1:0]              bus_op_tag [PIPES+1];
  logic                          bus_miss_punt [PIPES+1];
  logic                          bus_inject_rule_parity [PIPES+1];
  logic                          bus_inject_flow_parity [PIPES+1];
  logic [INTERVAL_W-1:0]         bus_age_interval [PIPES+1];
  logic [AGE_W-1:0]              bus_age_threshold [PIPES+1];
  logic                          pipe_op_valid [PIPES];

  logic                          back_rsp_valid [PIPES+1];
  logic [TAG_W-1:0]              back_rsp_tag [PIPES+1];
  logic [RSP_BEAT_W-1:0]         back_rsp_beat [PIPES+1];
  logic                          back_rsp_last [PIPES+1];
  logic                          back_rsp_error [PIPES+1];
  logic [DATA_W-1:0]             back_rsp_data [PIPES+1];
  logic [PIPES-1:0]              back_ready [PIPES+1];
  logic [PIPES*ERR_W-1:0]        back_err [PIPES+1];
  logic                          pipe_rsp_valid [PIPES];
  logic [TAG_W-1:0]              pipe_rsp_tag [PIPES];
  logic [RSP_BEAT_W-1:0]         pipe_rsp_beat [PIPES];
  logic                          pipe_rsp_last [PIPES];
  logic                          pipe_rsp_error [PIPES];
  logic [DATA_W-1:0]             pipe_rsp_data [PIPES];
  logic                          pipe_ready [PIPES];
  logic [ERR_W-1:0]              pipe_err [PIPES];

  logic                          axi_up;
  logic                          axi_level;
  logic                          cmd_toggle;
  logic [OP_W-1:0]               cmd_code;
  logic [PIPE_W-1:0]             cmd_pipe;
  logic [WAY_W-1:0]              cmd_way;
  logic [INDEX_W-1:0]            cmd_index;
  logic [BEAT_W-1:0]             cmd_beat;
  logic [MASK_W-1:0]             cmd_mask;
  logic [TAG_W-1:0]              cmd_tag;
  logic                          beat_toggle;
  logic [BEAT_W-1:0]             beat_index;
  logic [DATA_W-1:0]             beat_data;
  logic                          clear_toggle;
  logic                          clk_up;
  logic                          core_ready;
  logic [PIPES-1:0]              pipe_ready_level;
  logic                          done_toggle;
  logic [TAG_W-1:0]              done_tag;
  logic [RESULT_CODE_W-1:0]      done_result;
  logic [READ_BEATS*DATA_W-1:0]  read_data;
  logic [PIPES*ERR_W-1:0]        err_flags;
  logic [PIPES*ERR_COUNT_W-1:0]  err_counts;
  logic                          unused_inputs;

  // stage the reset in the south strip
  rce_reset_stage u_reset_pin (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (reset_pin_n)
  );

  rce_reset_stage u_reset_strip (
    .clk       (clk),
    .rst_in_n  (reset_pin_n),
    .rst_out_n (reset_strip_n)
  );

  rce_reset_stage u_reset_strip_late (
    .clk       (clk),
    .rst_in_n  (reset_strip_n),
    .rst_out_n (reset_strip_late_n)
  );

  rce_reset_stage u_reset_sequencer (
    .clk       (clk),
    .rst_in_n  (reset_strip_late_n),
    .rst_out_n (reset_sequencer_n)
  );

  rce_reset_stage u_reset_errors (
    .clk       (clk),
    .rst_in_n  (reset_strip_late_n),
    .rst_out_n (reset_errors_n)
  );

  // Stage the reset once more half way up the west column. The south strip
  // is about 1 mm from the north row, more than one cycle of repeated wire,
  // so the rows take the reset from this middle stage instead of the pin stage.
  rce_reset_stage u_reset_middle (
    .clk       (clk),
    .rst_in_n  (reset_pin_n),
    .rst_out_n (reset_middle_n)
  );

  // Retime the register file's reset onto clk once, so that the clk side
  // fans it out from a register of its own.
  rce_reset_stage u_axi_level (
    .clk       (clk),
    .rst_in_n  (axi_up),
    .rst_out_n (axi_level)
  );

  // gather the per-pipe ports
  assign ing_valid[0] = ing0_valid;
  assign ing_desc[0] = ing0_desc;
  assign ing_valid[1] = ing1_valid;
  assign ing_desc[1] = ing1_desc;
  assign ing_valid[2] = ing2_valid;
  assign ing_desc[2] = ing2_desc;
  assign ing_valid[3] = ing3_valid;
  assign ing_desc[3] = ing3_desc;
  assign ing_valid[4] = ing4_valid;
  assign ing_desc[4] = ing4_desc;
  assign ing_valid[5] = ing5_valid;
  assign ing_desc[5] = ing5_desc;
  assign ing_valid[6] = ing6_valid;
  assign ing_desc[6] = ing6_desc;
  assign ing_valid[7] = ing7_valid;
  assign ing_desc[7] = ing7_desc;
  assign egr0_valid = egr_valid[0];
  assign egr0_result = egr_result[0];
  assign egr1_valid = egr_valid[1];
  assign egr1_result = egr_result[1];
  assign egr2_valid = egr_valid[2];
  assign egr2_result = egr_result[2];
  assign egr3_valid = egr_valid[3];
  assign egr3_result = egr_result[3];
  assign egr4_valid = egr_valid[4];
  assign egr4_result = egr_result[4];
  assign egr5_valid = egr_valid[5];
  assign egr5_result = egr_result[5];
  assign egr6_valid = egr_valid[6];
  assign egr6_result = egr_result[6];
  assign egr7_valid = egr_valid[7];
  assign egr7_result = egr_result[7];

  // run the register file on axi_clk
  rce_axi_regs u_regs (
    .axi_clk            (axi_clk),
    .axi_rst_n          (axi_rst_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_wstrb        (s_axi_wstrb),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .irq                (irq),
    .axi_up             (axi_up),
    .cmd_toggle         (cmd_toggle),
    .cmd_code           (cmd_code),
    .cmd_pipe           (cmd_pipe),
    .cmd_way            (cmd_way),
    .cmd_index          (cmd_index),
    .cmd_beat           (cmd_beat),
    .cmd_mask           (cmd_mask),
    .cmd_tag            (cmd_tag),
    .beat_toggle        (beat_toggle),
    .beat_index         (beat_index),
    .beat_data          (beat_data),
    .clear_toggle       (clear_toggle),
    .miss_punt          (bus_miss_punt[0]),
    .inject_rule_parity (bus_inject_rule_parity[0]),
    .inject_flow_parity (bus_inject_flow_parity[0]),
    .age_interval       (bus_age_interval[0]),
    .age_threshold      (bus_age_threshold[0]),
    .clk_up             (clk_up),
    .core_ready         (core_ready),
    .pipe_ready         (pipe_ready_level),
    .done_toggle        (done_toggle),
    .done_tag           (done_tag),
    .done_result        (done_result),
    .read_data          (read_data),
    .err_flags          (err_flags),
    .err_counts         (err_counts)
  );

  // sequence table commands in the south strip
  rce_sequencer u_sequencer (
    .clk            (clk),
    .rst_n          (reset_sequencer_n),
    .axi_up         (axi_level),
    .cmd_toggle     (cmd_toggle),
    .cmd_code       (cmd_code),
    .cmd_pipe       (cmd_pipe),
    .cmd_way        (cmd_way),
    .cmd_index      (cmd_index),
    .cmd_beat       (cmd_beat),
    .cmd_mask       (cmd_mask),
    .cmd_tag        (cmd_tag),
    .beat_toggle    (beat_toggle),
    .beat_index     (beat_index),
    .beat_data      (beat_data),
    .tbl_clear      (bus_clear[0]),
    .tbl_beat_valid (bus_beat_valid[0]),
    .tbl_beat_index (bus_beat_index[0]),
    .tbl_beat_data  (bus_beat_data[0]),
    .tbl_op_valid   (bus_op_valid[0]),
    .tbl_op_pipe    (bus_op_pipe[0]),
    .tbl_op_code    (bus_op_code[0]),
    .tbl_op_way     (bus_op_way[0]),
    .tbl_op_index   (bus_op_index[0]),
    .tbl_op_beat    (bus_op_beat[0]),
    .tbl_op_mask    (bus_op_mask[0]),
    .tbl_op_tag     (bus_op_tag[0]),
    .rsp_valid      (back_rsp_valid[0]),
    .rsp_tag        (back_rsp_tag[0]),
    .rsp_beat       (back_rsp_beat[0]),
    .rsp_last       (back_rsp_last[0]),
    .rsp_error      (back_rsp_error[0]),
    .rsp_data       (back_rsp_data[0]),
    .ready          (back_ready[0]),
    .clk_up         (clk_up),
    .core_ready     (core_ready),
    .pipe_ready     (pipe_ready_level),
    .done_toggle    (done_toggle),
    .done_tag       (done_tag),
    .done_result    (done_result),
    .read_data      (read_data)
  );

  // collect errors in the south strip
  rce_error_collect u_errors (
    .clk          (clk),
    .rst_n        (reset_errors_n),
    .axi_up       (axi_level),
    .clear_toggle (clear_toggle),
    .events       (back_err[0]),
    .flags        (err_flags),
    .counts       (err_counts)
  );

  // tie off the return path north of the last row
  assign back_rsp_valid[PIPES] = '0;
  assign back_rsp_tag[PIPES] = '0;
  assign back_rsp_beat[PIPES] = '0;
  assign back_rsp_last[PIPES] = '0;
  assign back_rsp_error[PIPES] = '0;
  assign back_rsp_data[PIPES] = '0;
  assign back_ready[PIPES] = '0;
  assign back_err[PIPES] = '0;

  for (genvar n = 0; n < PIPES; n++) begin : g_row
    // stage the reset in the row
    rce_reset_stage u_reset_row (
      .clk       (clk),
      .rst_in_n  (reset_middle_n),
      .rst_out_n (row_reset_n[n])
    );

    rce_reset_stage u_reset_west (
      .clk       (clk),
      .rst_in_n  (row_reset_n[n]),
      .rst_out_n (west_reset_n[n])
    );

    rce_reset_stage u_reset_east (
      .clk       (clk),
      .rst_in_n  (row_reset_n[n]),
      .rst_out_n (east_reset_n[n])
    );

    // Retime descriptors in the west column (T0). No pipe reads the base
    // header's fields around the TTL, so they are not retimed and the
    // partition gets zero there.
    logic [DESC_READ_W-1:0] ing_read;
    logic [DESC_READ_W-1:0] t0_read;

    assign ing_read = {ing_desc[n][DESC_W-1:D_HANDLE], ing_desc[n][D_BASE+BASE_TTL +: TTL_W], ing_desc[n][D_BASE-1:0]};

    rce_retime_stage #(
      .WIDTH     (DESC_READ_W),
      .ZERO_IDLE (1'b0)
    ) u_ingress (
      .clk       (clk),
      .rst_n     (west_reset_n[n]),
      .scan_en   (scan_en),
      .in_valid  (ing_valid[n]),
      .in_data   (ing_read),
      .out_valid (t0_valid[n]),
      .out_data  (t0_read)
    );

    assign t0_desc[n] = {t0_read[DESC_READ_W-1 -: DESC_W-D_HANDLE], BASE_UPPER_W'(0), t0_read[D_BASE +: TTL_W], BASE_TTL'(0), t0_read[D_BASE-1:0]};

    // retime results in the east column (T9)
    rce_retime_stage #(
      .WIDTH     (RESULT_W),
      .ZERO_IDLE (1'b1)
    ) u_egress (
      .clk       (clk),
      .rst_n     (east_reset_n[n]),
      .scan_en   (scan_en),
      .in_valid  (pipe_out_valid[n]),
      .in_data   (pipe_out_result[n]),
      .out_valid (egr_valid[n]),
      .out_data  (egr_result[n])
    );

    // carry the control spine up the east column
    rce_spine_stage #(
      .ROW (n)
    ) u_spine (
      .clk                      (clk),
      .rst_n                    (east_reset_n[n]),
      .south_clear              (bus_clear[n]),
      .south_beat_valid         (bus_beat_valid[n]),
      .south_beat_index         (bus_beat_index[n]),
      .south_beat_data          (bus_beat_data[n]),
      .south_op_valid           (bus_op_valid[n]),
      .south_op_pipe            (bus_op_pipe[n]),
      .south_op_code            (bus_op_code[n]),
      .south_op_way             (bus_op_way[n]),
      .south_op_index           (bus_op_index[n]),
      .south_op_beat            (bus_op_beat[n]),
      .south_op_mask            (bus_op_mask[n]),
      .south_op_tag             (bus_op_tag[n]),
      .south_miss_punt          (bus_miss_punt[n]),
      .south_inject_rule_parity (bus_inject_rule_parity[n]),
      .south_inject_flow_parity (bus_inject_flow_parity[n]),
      .south_age_interval       (bus_age_interval[n]),
      .south_age_threshold      (bus_age_threshold[n]),
      .north_clear              (bus_clear[n+1]),
      .north_beat_valid         (bus_beat_valid[n+1]),
      .north_beat_index         (bus_beat_index[n+1]),
      .north_beat_data          (bus_beat_data[n+1]),
      .north_op_valid           (bus_op_valid[n+1]),
      .north_op_pipe            (bus_op_pipe[n+1]),
      .north_op_code            (bus_op_code[n+1]),
      .north_op_way             (bus_op_way[n+1]),
      .north_op_index           (bus_op_index[n+1]),
      .north_op_beat            (bus_op_beat[n+1]),
      .north_op_mask            (bus_op_mask[n+1]),
      .north_op_tag             (bus_op_tag[n+1]),
      .north_miss_punt          (bus_miss_punt[n+1]),
      .north_inject_rule_parity (bus_inject_rule_parity[n+1]),
      .north_inject_flow_parity (bus_inject_flow_parity[n+1]),
      .north_age_interval       (bus_age_interval[n+1]),
      .north_age_threshold      (bus_age_threshold[n+1]),
      .pipe_op_valid            (pipe_op_valid[n]),
      .north_rsp_valid          (back_rsp_valid[n+1]),
      .north_rsp_tag            (back_rsp_tag[n+1]),
      .north_rsp_beat           (back_rsp_beat[n+1]),
      .north_rsp_last           (back_rsp_last[n+1]),
      .north_rsp_error          (back_rsp_error[n+1]),
      .north_rsp_data           (back_rsp_data[n+1]),
      .north_ready              (back_ready[n+1]),
      .north_err                (back_err[n+1]),
      .pipe_rsp_valid           (pipe_rsp_valid[n]),
      .pipe_rsp_tag             (pipe_rsp_tag[n]),
      .pipe_rsp_beat            (pipe_rsp_beat[n]),
      .pipe_rsp_last            (pipe_rsp_last[n]),
      .pipe_rsp_error           (pipe_rsp_error[n]),
      .pipe_rsp_data            (pipe_rsp_data[n]),
      .pipe_ready               (pipe_ready[n]),
      .pipe_err                 (pipe_err[n]),
      .south_rsp_valid          (back_rsp_valid[n]),
      .south_rsp_tag            (back_rsp_tag[n]),
      .south_rsp_beat           (back_rsp_beat[n]),
      .south_rsp_last           (back_rsp_last[n]),
      .south_rsp_error          (back_rsp_error[n]),
      .south_rsp_data           (back_rsp_data[n]),
      .south_ready              (back_ready[n]),
      .south_err                (back_err[n])
    );
  end

  // connect the partitions, south to north
  rce_pipe u_pipe0 (
    .clk                    (clk),
    .rst_n                  (row_reset_n[0]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[0*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out               (scan_out[0*PIPE_CHAINS +: PIPE_CHAINS]),
    .in_valid               (t0_valid[0]),
    .in_desc                (t0_desc[0]),
    .out_valid              (pipe_out_valid[0]),
    .out_result             (pipe_out_result[0]),
    .tbl_clear              (bus_clear[1]),
    .tbl_beat_valid         (bus_beat_valid[1]),
    .tbl_beat_index         (bus_beat_index[1]),
    .tbl_beat_data          (bus_beat_data[1]),
    .tbl_op_valid           (pipe_op_valid[0]),
    .tbl_op_code            (bus_op_code[1]),
    .tbl_op_way             (bus_op_way[1]),
    .tbl_op_index           (bus_op_index[1]),
    .tbl_op_beat            (bus_op_beat[1]),
    .tbl_op_mask            (bus_op_mask[1]),
    .tbl_op_tag             (bus_op_tag[1]),
    .tbl_rsp_valid          (pipe_rsp_valid[0]),
    .tbl_rsp_tag            (pipe_rsp_tag[0]),
    .tbl_rsp_beat           (pipe_rsp_beat[0]),
    .tbl_rsp_last           (pipe_rsp_last[0]),
    .tbl_rsp_error          (pipe_rsp_error[0]),
    .tbl_rsp_data           (pipe_rsp_data[0]),
    .tbl_ready              (pipe_ready[0]),
    .cfg_miss_punt          (bus_miss_punt[1]),
    .cfg_inject_rule_parity (bus_inject_rule_parity[1]),
    .cfg_inject_flow_parity (bus_inject_flow_parity[1]),
    .cfg_age_interval       (bus_age_interval[1]),
    .cfg_age_threshold      (bus_age_threshold[1]),
    .err_event              (pipe_err[0])
  );

  rce_pipe u_pipe1 (
    .clk                    (clk),
    .rst_n                  (row_reset_n[1]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[1*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out               (scan_out[1*PIPE_CHAINS +: PIPE_CHAINS]),
    .in_valid               (t0_valid[1]),
    .in_desc                (t0_desc[1]),
    .out_valid              (pipe_out_valid[1]),
    .out_result             (pipe_out_result[1]),
    .tbl_clear              (bus_clear[2]),
    .tbl_beat_valid         (bus_beat_valid[2]),
    .tbl_beat_index         (bus_beat_index[2]),
    .tbl_beat_data          (bus_beat_data[2]),
    .tbl_op_valid           (pipe_op_valid[1]),
    .tbl_op_code            (bus_op_code[2]),
    .tbl_op_way             (bus_op_way[2]),
    .tbl_op_index           (bus_op_index[2]),
    .tbl_op_beat            (bus_op_beat[2]),
    .tbl_op_mask            (bus_op_mask[2]),
    .tbl_op_tag             (bus_op_tag[2]),
    .tbl_rsp_valid          (pipe_rsp_valid[1]),
    .tbl_rsp_tag            (pipe_rsp_tag[1]),
    .tbl_rsp_beat           (pipe_rsp_beat[1]),
    .tbl_rsp_last           (pipe_rsp_last[1]),
    .tbl_rsp_error          (pipe_rsp_error[1]),
    .tbl_rsp_data           (pipe_rsp_data[1]),
    .tbl_ready              (pipe_ready[1]),
    .cfg_miss_punt          (bus_miss_punt[2]),
    .cfg_inject_rule_parity (bus_inject_rule_parity[2]),
    .cfg_inject_flow_parity (bus_inject_flow_parity[2]),
    .cfg_age_interval       (bus_age_interval[2]),
    .cfg_age_threshold      (bus_age_threshold[2]),
    .err_event              (pipe_err[1])
  );

  rce_pipe u_pipe2 (
    .clk                    (clk),
    .rst_n                  (row_reset_n[2]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[2*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out               (scan_out[2*PIPE_CHAINS +: PIPE_CHAINS]),
    .in_valid               (t0_valid[2]),
    .in_desc                (t0_desc[2]),
    .out_valid              (pipe_out_valid[2]),
    .out_result             (pipe_out_result[2]),
    .tbl_clear              (bus_clear[3]),
    .tbl_beat_valid         (bus_beat_valid[3]),
    .tbl_beat_index         (bus_beat_index[3]),
    .tbl_beat_data          (bus_beat_data[3]),
    .tbl_op_valid           (pipe_op_valid[2]),
    .tbl_op_code            (bus_op_code[3]),
    .tbl_op_way             (bus_op_way[3]),
    .tbl_op_index           (bus_op_index[3]),
    .tbl_op_beat            (bus_op_beat[3]),
    .tbl_op_mask            (bus_op_mask[3]),
    .tbl_op_tag             (bus_op_tag[3]),
    .tbl_rsp_valid          (pipe_rsp_valid[2]),
    .tbl_rsp_tag            (pipe_rsp_tag[2]),
    .tbl_rsp_beat           (pipe_rsp_beat[2]),
    .tbl_rsp_last           (pipe_rsp_last[2]),
    .tbl_rsp_error          (pipe_rsp_error[2]),
    .tbl_rsp_data           (pipe_rsp_data[2]),
    .tbl_ready              (pipe_ready[2]),
    .cfg_miss_punt          (bus_miss_punt[3]),
    .cfg_inject_rule_parity (bus_inject_rule_parity[3]),
    .cfg_inject_flow_parity (bus_inject_flow_parity[3]),
    .cfg_age_interval       (bus_age_interval[3]),
    .cfg_age_threshold      (bus_age_threshold[3]),
    .err_event              (pipe_err[2])
  );

  rce_pipe u_pipe3 (
    .clk                    (clk),
    .rst_n                  (row_reset_n[3]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[3*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out               (scan_out[3*PIPE_CHAINS +: PIPE_CHAINS]),
    .in_valid               (t0_valid[3]),
    .in_desc                (t0_desc[3]),
    .out_valid              (pipe_out_valid[3]),
    .out_result             (pipe_out_result[3]),
    .tbl_clear              (bus_clear[4]),
    .tbl_beat_valid         (bus_beat_valid[4]),
    .tbl_beat_index         (bus_beat_index[4]),
    .tbl_beat_data          (bus_beat_data[4]),
    .tbl_op_valid           (pipe_op_valid[3]),
    .tbl_op_code            (bus_op_code[4]),
    .tbl_op_way             (bus_op_way[4]),
    .tbl_op_index           (bus_op_index[4]),
    .tbl_op_beat            (bus_op_beat[4]),
    .tbl_op_mask            (bus_op_mask[4]),
    .tbl_op_tag             (bus_op_tag[4]),
    .tbl_rsp_valid          (pipe_rsp_valid[3]),
    .tbl_rsp_tag            (pipe_rsp_tag[3]),
    .tbl_rsp_beat           (pipe_rsp_beat[3]),
    .tbl_rsp_last           (pipe_rsp_last[3]),
    .tbl_rsp_error          (pipe_rsp_error[3]),
    .tbl_rsp_data           (pipe_rsp_data[3]),
    .tbl_ready              (pipe_ready[3]),
    .cfg_miss_punt          (bus_miss_punt[4]),
    .cfg_inject_rule_parity (bus_inject_rule_parity[4]),
    .cfg_inject_flow_parity (bus_inject_flow_parity[4]),
    .cfg_age_interval       (bus_age_interval[4]),
    .cfg_age_threshold      (bus_age_threshold[4]),
    .err_event              (pipe_err[3])
  );

  rce_pipe u_pipe4 (
    .clk                    (clk),
    .rst_n                  (row_reset_n[4]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[4*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out               (scan_out[4*PIPE_CHAINS +: PIPE_CHAINS]),
    .in_valid               (t0_valid[4]),
    .in_desc                (t0_desc[4]),
    .out_valid              (pipe_out_valid[4]),
    .out_result             (pipe_out_result[4]),
    .tbl_clear              (bus_clear[5]),
    .tbl_beat_valid         (bus_beat_valid[5]),
    .tbl_beat_index         (bus_beat_index[5]),
    .tbl_beat_data          (bus_beat_data[5]),
    .tbl_op_valid           (pipe_op_valid[4]),
    .tbl_op_code            (bus_op_code[5]),
    .tbl_op_way             (bus_op_way[5]),
    .tbl_op_index           (bus_op_index[5]),
    .tbl_op_beat            (bus_op_beat[5]),
    .tbl_op_mask            (bus_op_mask[5]),
    .tbl_op_tag             (bus_op_tag[5]),
    .tbl_rsp_valid          (pipe_rsp_valid[4]),
    .tbl_rsp_tag            (pipe_rsp_tag[4]),
    .tbl_rsp_beat           (pipe_rsp_beat[4]),
    .tbl_rsp_last           (pipe_rsp_last[4]),
    .tbl_rsp_error          (pipe_rsp_error[4]),
    .tbl_rsp_data           (pipe_rsp_data[4]),
    .tbl_ready              (pipe_ready[4]),
    .cfg_miss_punt          (bus_miss_punt[5]),
    .cfg_inject_rule_parity (bus_inject_rule_parity[5]),
    .cfg_inject_flow_parity (bus_inject_flow_parity[5]),
    .cfg_age_interval       (bus_age_interval[5]),
    .cfg_age_threshold      (bus_age_threshold[5]),
    .err_event              (pipe_err[4])
  );

  rce_pipe u_pipe5 (
    .clk                    (clk),
    .rst_n                  (row_reset_n[5]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[5*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out               (scan_out[5*PIPE_CHAINS +: PIPE_CHAINS]),
    .in_valid               (t0_valid[5]),
    .in_desc                (t0_desc[5]),
    .out_valid              (pipe_out_valid[5]),
    .out_result             (pipe_out_result[5]),
    .tbl_clear              (bus_clear[6]),
    .tbl_beat_valid         (bus_beat_valid[6]),
    .tbl_beat_index         (bus_beat_index[6]),
    .tbl_beat_data          (bus_beat_data[6]),
    .tbl_op_valid           (pipe_op_valid[5]),
    .tbl_op_code            (bus_op_code[6]),
    .tbl_op_way             (bus_op_way[6]),
    .tbl_op_index           (bus_op_index[6]),
    .tbl_op_beat            (bus_op_beat[6]),
    .tbl_op_mask            (bus_op_mask[6]),
    .tbl_op_tag             (bus_op_tag[6]),
    .tbl_rsp_valid          (pipe_rsp_valid[5]),
    .tbl_rsp_tag            (pipe_rsp_tag[5]),
    .tbl_rsp_beat           (pipe_rsp_beat[5]),
    .tbl_rsp_last           (pipe_rsp_last[5]),
    .tbl_rsp_error          (pipe_rsp_error[5]),
    .tbl_rsp_data           (pipe_rsp_data[5]),
    .tbl_ready              (pipe_ready[5]),
    .cfg_miss_punt          (bus_miss_punt[6]),
    .cfg_inject_rule_parity (bus_inject_rule_parity[6]),
    .cfg_inject_flow_parity (bus_inject_flow_parity[6]),
    .cfg_age_interval       (bus_age_interval[6]),
    .cfg_age_threshold      (bus_age_threshold[6]),
    .err_event              (pipe_err[5])
  );

  rce_pipe u_pipe6 (
    .clk                    (clk),
    .rst_n                  (row_reset_n[6]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[6*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out               (scan_out[6*PIPE_CHAINS +: PIPE_CHAINS]),
    .in_valid               (t0_valid[6]),
    .in_desc                (t0_desc[6]),
    .out_valid              (pipe_out_valid[6]),
    .out_result             (pipe_out_result[6]),
    .tbl_clear              (bus_clear[7]),
    .tbl_beat_valid         (bus_beat_valid[7]),
    .tbl_beat_index         (bus_beat_index[7]),
    .tbl_beat_data          (bus_beat_data[7]),
    .tbl_op_valid           (pipe_op_valid[6]),
    .tbl_op_code            (bus_op_code[7]),
    .tbl_op_way             (bus_op_way[7]),
    .tbl_op_index           (bus_op_index[7]),
    .tbl_op_beat            (bus_op_beat[7]),
    .tbl_op_mask            (bus_op_mask[7]),
    .tbl_op_tag             (bus_op_tag[7]),
    .tbl_rsp_valid          (pipe_rsp_valid[6]),
    .tbl_rsp_tag            (pipe_rsp_tag[6]),
    .tbl_rsp_beat           (pipe_rsp_beat[6]),
    .tbl_rsp_last           (pipe_rsp_last[6]),
    .tbl_rsp_error          (pipe_rsp_error[6]),
    .tbl_rsp_data           (pipe_rsp_data[6]),
    .tbl_ready              (pipe_ready[6]),
    .cfg_miss_punt          (bus_miss_punt[7]),
    .cfg_inject_rule_parity (bus_inject_rule_parity[7]),
    .cfg_inject_flow_parity (bus_inject_flow_parity[7]),
    .cfg_age_interval       (bus_age_interval[7]),
    .cfg_age_threshold      (bus_age_threshold[7]),
    .err_event              (pipe_err[6])
  );

  rce_pipe u_pipe7 (
    .clk                    (clk),
    .rst_n                  (row_reset_n[7]),
    .scan_en                (scan_en),
    .scan_in                (scan_in[7*PIPE_CHAINS +: PIPE_CHAINS]),
    .scan_out               (scan_out[7*PIPE_CHAINS +: PIPE_CHAINS]),
    .in_valid               (t0_valid[7]),
    .in_desc                (t0_desc[7]),
    .out_valid              (pipe_out_valid[7]),
    .out_result             (pipe_out_result[7]),
    .tbl_clear              (bus_clear[8]),
    .tbl_beat_valid         (bus_beat_valid[8]),
    .tbl_beat_index         (bus_beat_index[8]),
    .tbl_beat_data          (bus_beat_data[8]),
    .tbl_op_valid           (pipe_op_valid[7]),
    .tbl_op_code            (bus_op_code[8]),
    .tbl_op_way             (bus_op_way[8]),
    .tbl_op_index           (bus_op_index[8]),
    .tbl_op_beat            (bus_op_beat[8]),
    .tbl_op_mask            (bus_op_mask[8]),
    .tbl_op_tag             (bus_op_tag[8]),
    .tbl_rsp_valid          (pipe_rsp_valid[7]),
    .tbl_rsp_tag            (pipe_rsp_tag[7]),
    .tbl_rsp_beat           (pipe_rsp_beat[7]),
    .tbl_rsp_last           (pipe_rsp_last[7]),
    .tbl_rsp_error          (pipe_rsp_error[7]),
    .tbl_rsp_data           (pipe_rsp_data[7]),
    .tbl_ready              (pipe_ready[7]),
    .cfg_miss_punt          (bus_miss_punt[8]),
    .cfg_inject_rule_parity (bus_inject_rule_parity[8]),
    .cfg_inject_flow_parity (bus_inject_flow_parity[8]),
    .cfg_age_interval       (bus_age_interval[8]),
    .cfg_age_threshold      (bus_age_threshold[8]),
    .err_event              (pipe_err[7])
  );

  // The top's own chains are stitched after synthesis, so their outputs
  // are tied off here and their inputs are left unread.
  assign scan_out[PIPES*PIPE_CHAINS +: TOP_CHAINS] = '0;

  assign unused_inputs = ^{scan_in[PIPES*PIPE_CHAINS +: TOP_CHAINS], bus_op_valid[PIPES], bus_op_pipe[PIPES]};

endmodule
