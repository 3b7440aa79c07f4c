// Pampas-RCE pipe

module rce_pipe
  import rce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [PIPE_CHAINS-1:0] scan_in,
  output logic [PIPE_CHAINS-1:0] scan_out,
  input  logic                   in_valid,
  input  logic [DESC_W-1:0]      in_desc,
  output logic                   out_valid,
  output logic [RESULT_W-1:0]    out_result,
  input  logic                   tbl_clear,
  input  logic                   tbl_beat_valid,
  input  logic [3:0]             tbl_beat_index,
  input  logic [31:0]            tbl_beat_data,
  input  logic                   tbl_op_valid,
  input  logic [2:0]             tbl_op_code,
  input  logic [2:0]             tbl_op_way,
  input  logic [8:0]             tbl_op_index,
  input  logic [3:0]             tbl_op_beat,
  input  logic [MASK_W-1:0]      tbl_op_mask,
  input  logic [TAG_W-1:0]       tbl_op_tag,
  output logic                   tbl_rsp_valid,
  output logic [TAG_W-1:0]       tbl_rsp_tag,
  output logic [1:0]             tbl_rsp_beat,
  output logic                   tbl_rsp_last,
  output logic                   tbl_rsp_error,
  output logic [31:0]            tbl_rsp_data,
  output logic                   tbl_ready,
  input  logic                   cfg_miss_punt,
  input  logic                   cfg_inject_rule_parity,
  input  logic                   cfg_inject_flow_parity,
  input  logic [15:0]            cfg_age_interval,
  input  logic [AGE_W-1:0]       cfg_age_threshold,
  output logic [ERR_W-1:0]       err_event
);

  localparam int HANDLE_W = D_LENGTH - D_HANDLE;
  localparam int PATH_W = D_INDEX - D_PATH;
  localparam int INDEX_W = D_BASE - D_INDEX;
  localparam int LENGTH_W = DESC_W - D_LENGTH;
  localparam int POINTER_W = P_ENABLE - P_POINTER;
  localparam int ROW_W = $clog2(FLOW_ROWS);
  localparam int WAY_INDEX_W = $clog2(RULE_ROWS);
  localparam int CONTRACT_CYCLES = 6;

  typedef struct packed {
    logic descriptor;
    logic lookup;
    logic init;
    logic init_last;
    logic rule_write;
    logic rule_read;
    logic flow_write;
    logic flow_read;
    logic aging;
  } slot_t;

  typedef struct packed {
    logic [HANDLE_W-1:0] handle;
    logic [PATH_W-1:0]   path;
    logic [INDEX_W-1:0]  index;
    logic [TTL_W-1:0]    ttl;
  } fields_t;

  typedef struct packed {
    logic                 any_hit;
    logic                 multi_hit;
    logic                 parity_error;
    logic [2:0]           way;
    logic [PAYLOAD_W-1:0] rule;
    logic [31:0]          beat;
    logic                 beat_error;
  } select_t;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // third stage of the reset pipeline
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // settings
  logic               miss_punt;
  logic               inject_rule_parity;
  logic               inject_flow_parity;
  logic [15:0]        age_interval;
  logic [AGE_W-1:0]   age_threshold;

  always_ff @(posedge clk) begin
    miss_punt <= cfg_miss_punt;
    inject_rule_parity <= cfg_inject_rule_parity;
    inject_flow_parity <= cfg_inject_flow_parity;
    age_interval <= cfg_age_interval;
    age_threshold <= cfg_age_threshold;
  end

  // S1 capture
  logic              s1_valid;
  logic [DESC_W-1:0] s1_desc;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_desc <= in_desc;
  end

  // slot control down the pipe
  slot_t                  control [2:7];
  fields_t                fields [2:7];
  logic [LENGTH_W-1:0]    length [2:4];
  logic [ROW_W-1:0]       row [2:4];
  logic [2:0]             way [2:4];
  logic [8:0]             flow [2:4];
  logic [MASK_W-1:0]      mask [2:4];
  logic [TAG_W-1:0]       tag [2:7];
  logic [3:0]             s2_beat;
  select_t                select [5:7];

  // table access and slot arbitration
  logic                   ready;
  logic                   slot_init;
  logic                   slot_init_last;
  logic [ROW_W-1:0]       slot_row;
  logic                   slot_rule_write;
  logic                   slot_rule_read;
  logic                   slot_flow_write;
  logic                   slot_flow_read;
  logic                   slot_aging;
  logic [2:0]             slot_way;
  logic [8:0]             slot_index;
  logic [3:0]             slot_beat;
  logic [MASK_W-1:0]      slot_mask;
  logic [TAG_W-1:0]       slot_tag;
  logic [RULE_DATA_W-1:0] staged;
  logic                   age_overrun;
  logic [AGE_W-1:0]       sweep_threshold;
  logic                   flow_read_ahead;
  logic                   slot_lookup;

  logic [FLOW_DATA_W-1:0]   flow_entry;
  logic [FLOW_PARITY_W-1:0] flow_entry_parity;
  logic                     flow_parity_error;

  assign flow_read_ahead = control[2].flow_read | control[3].flow_read | control[4].flow_read;

  rce_table_access u_table_access (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .tbl_clear           (tbl_clear),
    .tbl_beat_valid      (tbl_beat_valid),
    .tbl_beat_index      (tbl_beat_index),
    .tbl_beat_data       (tbl_beat_data),
    .tbl_op_valid        (tbl_op_valid),
    .tbl_op_code         (tbl_op_code),
    .tbl_op_way          (tbl_op_way),
    .tbl_op_index        (tbl_op_index),
    .tbl_op_beat         (tbl_op_beat),
    .tbl_op_mask         (tbl_op_mask),
    .tbl_op_tag          (tbl_op_tag),
    .tbl_rsp_valid       (tbl_rsp_valid),
    .tbl_rsp_tag         (tbl_rsp_tag),
    .tbl_rsp_beat        (tbl_rsp_beat),
    .tbl_rsp_last        (tbl_rsp_last),
    .tbl_rsp_error       (tbl_rsp_error),
    .tbl_rsp_data        (tbl_rsp_data),
    .tbl_ready           (tbl_ready),
    .age_interval        (age_interval),
    .age_threshold       (age_threshold),
    .descriptor          (s1_valid),
    .flow_read_ahead     (flow_read_ahead),
    .ready               (ready),
    .slot_init           (slot_init),
    .slot_init_last      (slot_init_last),
    .slot_row            (slot_row),
    .slot_rule_write     (slot_rule_write),
    .slot_rule_read      (slot_rule_read),
    .slot_flow_write     (slot_flow_write),
    .slot_flow_read      (slot_flow_read),
    .slot_aging          (slot_aging),
    .slot_way            (slot_way),
    .slot_index          (slot_index),
    .slot_beat           (slot_beat),
    .slot_mask           (slot_mask),
    .slot_tag            (slot_tag),
    .staged              (staged),
    .sweep_threshold     (sweep_threshold),
    .age_overrun         (age_overrun),
    .init_done           (control[7].init_last),
    .complete_rule_write (control[7].rule_write),
    .complete_rule_read  (control[7].rule_read),
    .complete_flow_write (control[7].flow_write),
    .complete_flow_read  (control[7].flow_read),
    .complete_tag        (tag[7]),
    .rule_beat           (select[7].beat),
    .rule_beat_error     (select[7].beat_error),
    .flow_entry          (flow_entry),
    .flow_entry_parity   (flow_entry_parity),
    .flow_parity_error   (flow_parity_error)
  );

  // flag the sixth descriptor in six consecutive cycles
  // The five cycles before the one in S1 are the slots now in S2 to S6. A
  // descriptor taken while the pipe is not ready raises no error, but still
  // counts towards the run of the ones after it.
  logic contract_error;

  always_comb begin
    contract_error = slot_lookup;
    for (int s = 2; s < 2 + CONTRACT_CYCLES - 1; s++) begin
      contract_error &= control[s].descriptor;
    end
  end

  // S2 slot
  // A descriptor that arrives before initialization has finished keeps its
  // slot but leaves the macros and the flow bank alone.
  slot_t   slot;
  fields_t s1_fields;

  assign slot_lookup = s1_valid & ready;

  always_comb begin
    slot.descriptor = s1_valid;
    slot.lookup = slot_lookup;
    slot.init = slot_init;
    slot.init_last = slot_init_last;
    slot.rule_write = slot_rule_write;
    slot.rule_read = slot_rule_read;
    slot.flow_write = slot_flow_write;
    slot.flow_read = slot_flow_read;
    slot.aging = slot_aging;
  end

  assign s1_fields.handle = s1_desc[D_HANDLE +: HANDLE_W];
  assign s1_fields.path = s1_desc[D_PATH +: PATH_W];
  assign s1_fields.index = s1_desc[D_INDEX +: INDEX_W];
  assign s1_fields.ttl = s1_desc[D_BASE + BASE_TTL +: TTL_W];

  // control registers, S2 to S7
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      for (int s = 2; s <= 7; s++) begin
        control[s] <= '0;
      end
    end else begin
      control[2] <= slot;
      for (int s = 3; s <= 7; s++) begin
        control[s] <= control[s - 1];
      end
    end
  end

  // slot data registers
  always_ff @(posedge clk) begin
    fields[2] <= s1_fields;
    length[2] <= s1_desc[D_LENGTH +: LENGTH_W];
    row[2] <= slot_row;
    way[2] <= slot_way;
    flow[2] <= slot_index;
    mask[2] <= slot_mask;
    tag[2] <= slot_tag;
    s2_beat <= slot_beat;
    for (int s = 3; s <= 7; s++) begin
      fields[s] <= fields[s - 1];
      tag[s] <= tag[s - 1];
    end
    for (int s = 3; s <= 4; s++) begin
      length[s] <= length[s - 1];
      row[s] <= row[s - 1];
      way[s] <= way[s - 1];
      flow[s] <= flow[s - 1];
      mask[s] <= mask[s - 1];
    end
  end

  // S2 row bus
  logic                     row_bus_load;
  logic                     row_bus_clk;
  logic [RULE_PARITY_W-1:0] write_parity;
  logic [RULE_USED_W-1:0]   row_bus_next;
  logic [RULE_USED_W-1:0]   row_bus_q;
  logic [RULE_W-1:0]        row_bus;

  assign write_parity = rule_parity(staged) ^ RULE_PARITY_W'(inject_rule_parity);
  assign row_bus_load = slot_lookup | slot_rule_write | slot_init;
  assign row_bus_next = ({RULE_USED_W{slot_lookup}} & RULE_USED_W'(s1_desc[KEY_W-1:0]))
                      | ({RULE_USED_W{slot_rule_write}} & {write_parity, staged});

  rce_clock_gate u_row_bus_gate (
    .clk       (clk),
    .enable    (row_bus_load),
    .scan_en   (scan_en),
    .gated_clk (row_bus_clk)
  );

  always_ff @(posedge row_bus_clk) begin
    row_bus_q <= row_bus_next;
  end

  assign row_bus = RULE_W'(row_bus_q);

  // S2 to S4 flow operation data
  // A flow write takes its staged fields and the parity injection in its S2
  // slot, and an aging slot the threshold of its sweep. Both ride with the
  // operation to the flow unit, so that staging and settings may change
  // behind it.
  logic [FLOW_OP_W-1:0] op_data_next;
  logic [FLOW_OP_W-1:0] op_data2;
  logic [FLOW_OP_W-1:0] op_data3;
  logic [FLOW_OP_W-1:0] op_data4;
  logic                 op_data2_clk;
  logic                 op_data3_clk;
  logic                 op_data4_clk;

  assign op_data_next = slot_flow_write ? {inject_flow_parity, staged[FLOW_DATA_W-1:0]}
                                        : FLOW_OP_W'(sweep_threshold);

  rce_clock_gate u_op_data2_gate (
    .clk       (clk),
    .enable    (slot_flow_write | slot_aging),
    .scan_en   (scan_en),
    .gated_clk (op_data2_clk)
  );

  rce_clock_gate u_op_data3_gate (
    .clk       (clk),
    .enable    (control[2].flow_write | control[2].aging),
    .scan_en   (scan_en),
    .gated_clk (op_data3_clk)
  );

  rce_clock_gate u_op_data4_gate (
    .clk       (clk),
    .enable    (control[3].flow_write | control[3].aging),
    .scan_en   (scan_en),
    .gated_clk (op_data4_clk)
  );

  always_ff @(posedge op_data2_clk) begin
    op_data2 <= op_data_next;
  end

  always_ff @(posedge op_data3_clk) begin
    op_data3 <= op_data2;
  end

  always_ff @(posedge op_data4_clk) begin
    op_data4 <= op_data3;
  end

  // S2 way index registers
  logic [WAYS-1:0][5:0] hash_index;
  logic                 init_rule_row;
  logic [WAYS-1:0]      mem_enable;
  logic [WAYS-1:0]      mem_write;
  logic [WAYS-1:0][5:0] mem_index;

  rce_hash u_hash (
    .key   (s1_desc[KEY_W-1:0]),
    .index (hash_index)
  );

  assign init_rule_row = slot_init & (slot_row < ROW_W'(RULE_ROWS));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mem_enable <= '0;
      mem_write <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        mem_enable[w] <= slot_lookup | init_rule_row | ((slot_rule_write | slot_rule_read) & (slot_way == 3'(w)));
        mem_write[w] <= init_rule_row | (slot_rule_write & (slot_way == 3'(w)));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < WAYS; w++) begin
      if (slot_lookup) begin
        mem_index[w] <= hash_index[w];
      end else if (slot_init) begin
        mem_index[w] <= slot_row[WAY_INDEX_W-1:0];
      end else begin
        mem_index[w] <= slot_index[WAY_INDEX_W-1:0];
      end
    end
  end

  // S3 compare and beat registers
  logic [WAYS-1:0] beat_load;
  logic [3:0]      s3_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_load <= '0;
    end else begin
      for (int w = 0; w < WAYS; w++) begin
        beat_load[w] <= control[2].rule_read & (way[2] == 3'(w));
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_beat <= s2_beat;
  end

  // rule ways
  logic [WAYS-1:0]                hit;
  logic [WAYS-1:0]                rule_parity_error;
  logic [WAYS-1:0][PAYLOAD_W-1:0] payload;
  logic [WAYS-1:0][31:0]          beat_data;

  for (genvar w = 0; w < WAYS; w++) begin : g_way
    rce_rule_way u_way (
      .clk          (clk),
      .scan_en      (scan_en),
      .mem_enable   (mem_enable[w]),
      .mem_write    (mem_write[w]),
      .mem_index    (mem_index[w]),
      .row_bus      (row_bus),
      .key_load     (control[2].lookup),
      .compare      (control[3].lookup),
      .beat_load    (beat_load[w]),
      .beat         (s3_beat),
      .hit          (hit[w]),
      .parity_error (rule_parity_error[w]),
      .payload      (payload[w]),
      .beat_data    (beat_data[w])
    );
  end

  // S5 way select
  select_t s5_select;

  rce_way_select u_way_select (
    .hit               (hit),
    .parity_error      (rule_parity_error),
    .payload           (payload),
    .beat_data         (beat_data),
    .read_way          (way[4]),
    .any_hit           (s5_select.any_hit),
    .multi_hit         (s5_select.multi_hit),
    .any_parity_error  (s5_select.parity_error),
    .way               (s5_select.way),
    .selected          (s5_select.rule),
    .beat              (s5_select.beat),
    .beat_parity_error (s5_select.beat_error)
  );

  always_ff @(posedge clk) begin
    select[5] <= s5_select;
    for (int s = 6; s <= 7; s++) begin
      select[s] <= select[s - 1];
    end
  end

  // S5 flow access
  logic       flow_access;
  logic [1:0] flow_kind;
  logic [8:0] flow_number;
  logic       flow_done;

  assign flow_access = (control[4].lookup & s5_select.any_hit & s5_select.rule[P_ENABLE] & !s5_select.parity_error)
                     | control[4].aging
                     | control[4].flow_write
                     | control[4].flow_read;

  always_comb begin
    if (control[4].aging) begin
      flow_kind = FK_AGING;
    end else if (control[4].flow_write) begin
      flow_kind = FK_WRITE;
    end else if (control[4].flow_read) begin
      flow_kind = FK_READ;
    end else begin
      flow_kind = FK_LOOKUP;
    end
  end

  assign flow_number = control[4].lookup ? s5_select.rule[P_POINTER +: POINTER_W] : flow[4];

  // The slot control already gives the kind of a finished access, and the
  // unit's copy stays unread.
  logic [1:0] unused_done_kind;

  rce_flow_unit u_flow_unit (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .access         (flow_access),
    .kind           (flow_kind),
    .flow           (flow_number),
    .mask           (mask[4]),
    .rule_path      (s5_select.rule[P_PATH +: PATH_W]),
    .rule_index     (s5_select.rule[P_INDEX +: INDEX_W]),
    .length         (length[4]),
    .clear          (control[4].init),
    .clear_row      (row[4]),
    .op_data        (op_data4),
    .done           (flow_done),
    .done_kind      (unused_done_kind),
    .entry          (flow_entry),
    .entry_parity   (flow_entry_parity),
    .parity_error   (flow_parity_error)
  );

  // S8 NSH rewrite and result register
  logic [RESULT_W-1:0] result;
  logic                result_valid;

  rce_nsh_rewrite u_nsh_rewrite (
    .ready             (control[7].lookup),
    .any_hit           (select[7].any_hit),
    .multi_hit         (select[7].multi_hit),
    .rule_parity_error (select[7].parity_error),
    .way               (select[7].way),
    .rule              (select[7].rule),
    .handle            (fields[7].handle),
    .path              (fields[7].path),
    .index             (fields[7].index),
    .ttl               (fields[7].ttl),
    .miss_punt         (miss_punt),
    .flow_entry        (flow_entry),
    .flow_parity_error (flow_parity_error),
    .result            (result)
  );

  assign result_valid = reset_n & control[7].descriptor;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= control[7].descriptor;
    end
  end

  always_ff @(posedge clk) begin
    out_result <= {RESULT_W{result_valid}} & result;
  end

  // error events
  logic [ERR_W-1:0] error_next;

  always_comb begin
    error_next = '0;
    error_next[ERR_RULE_PARITY] = control[5].lookup & select[5].parity_error;
    error_next[ERR_MULTI_HIT] = control[5].lookup & select[5].multi_hit & !select[5].parity_error;
    error_next[ERR_FLOW_PARITY] = flow_done & flow_parity_error;
    error_next[ERR_CONTRACT] = contract_error;
    error_next[ERR_AGE_OVERRUN] = age_overrun;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err_event <= '0;
    end else begin
      err_event <= error_next;
    end
  end

  // unread inputs
  logic unused_inputs;

  assign unused_inputs = ^{scan_in, s1_desc[D_BASE +: BASE_TTL], s1_desc[D_BASE + BASE_TTL + TTL_W +: D_HANDLE - D_BASE - BASE_TTL - TTL_W]};

endmodule
