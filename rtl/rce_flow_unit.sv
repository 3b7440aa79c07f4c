// Flow unit: bank, forwarding and update loop

module rce_flow_unit
  import rce_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      access,
  input  logic [1:0]                kind,
  input  logic [8:0]                flow,
  input  logic [MASK_W-1:0]         mask,
  input  logic [23:0]               rule_path,
  input  logic [7:0]                rule_index,
  input  logic [15:0]               length,
  input  logic                      clear,
  input  logic [6:0]                clear_row,
  input  logic [FLOW_OP_W-1:0]      op_data,
  output logic                      done,
  output logic [1:0]                done_kind,
  output logic [FLOW_DATA_W-1:0]    entry,
  output logic [FLOW_PARITY_W-1:0]  entry_parity,
  output logic                      parity_error
);

  localparam int PATH_W = F_INDEX - F_PATH;
  localparam int INDEX_W = F_SEQ - F_INDEX;

  // S5 register
  logic                     s5_access;
  logic                     s5_clear;
  logic [1:0]               s5_kind;
  logic [8:0]               s5_flow;
  logic [MASK_W-1:0]        s5_mask;
  logic [PATH_W-1:0]        s5_rule_path;
  logic [INDEX_W-1:0]       s5_rule_index;
  logic [15:0]              s5_length;
  logic [6:0]               s5_clear_row;
  logic                     s5_op_clk;
  logic [FLOW_OP_W-1:0]     s5_op_data;

  // S6 register
  logic                     s6_clk;
  logic                     s6_access;
  logic                     s6_clear;
  logic [1:0]               s6_kind;
  logic [8:0]               s6_flow;
  logic [MASK_W-1:0]        s6_mask;
  logic [PATH_W-1:0]        s6_rule_path;
  logic [INDEX_W-1:0]       s6_rule_index;
  logic [15:0]              s6_length;
  logic [6:0]               s6_clear_row;
  logic [FLOW_DATA_W-1:0]   s6_entry;
  logic                     s6_op_clk;
  logic [FLOW_OP_W-1:0]     s6_op_data;
  logic [FLOW_DATA_W-1:0]   s6_staged;
  logic [AGE_W-1:0]         s6_threshold;
  logic                     s6_inject;
  logic                     s6_perr;
  logic                     s6_from_update;
  logic                     s6_from_writeback1;
  logic                     s6_from_writeback2;
  logic                     s6_from_bank;

  // update register, S8
  logic                     update_clk;
  logic                     update_done;
  logic                     update_clear;
  logic                     update_write;
  logic [FLOW_BANKS-1:0]    update_bank_write;
  logic                     update_perr;
  logic [1:0]               update_kind;
  logic [8:0]               update_flow;
  logic [6:0]               update_row;
  logic                     update_inject;
  logic [FLOW_DATA_W-1:0]   update_entry;

  // write-back registers
  logic                     writeback1_write;
  logic [8:0]               writeback1_flow;
  logic [FLOW_DATA_W-1:0]   writeback1_entry;
  logic [FLOW_DATA_W-1:0]   writeback2_entry;

  // bits 127:122 are stored as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FLOW_W-1:0]        bank_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [FLOW_DATA_W-1:0]   bank_entry;
  logic                     bank_fail;
  logic                     match_s7;
  logic                     match_s8;
  logic                     match_writeback;
  logic [FLOW_DATA_W-1:0]   newest;
  logic                     newest_valid;
  logic                     newest_bad;
  logic [FLOW_DATA_W-1:0]   field_mask;
  logic [FLOW_DATA_W-1:0]   first;
  logic [FLOW_DATA_W-1:0]   advanced;
  logic [FLOW_DATA_W-1:0]   aged;
  logic [FLOW_DATA_W-1:0]   marked;
  logic [FLOW_DATA_W-1:0]   merged;
  logic [FLOW_DATA_W-1:0]   updated;
  logic [AGE_W-1:0]         age_next;
  logic                     s7_write;
  logic [FLOW_PARITY_W-1:0] update_parity;
  logic [FLOW_PARITY_W-1:0] stored_parity;
  logic [FLOW_W-1:0]        write_data;

  // capture the slot in S5
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_access <= 1'b0;
      s5_clear <= 1'b0;
    end else begin
      s5_access <= access;
      s5_clear <= clear;
    end
  end

  always_ff @(posedge clk) begin
    s5_kind <= kind;
    s5_flow <= flow;
    s5_mask <= mask;
    s5_rule_path <= rule_path;
    s5_rule_index <= rule_index;
    s5_length <= length;
    s5_clear_row <= clear_row;
  end

  // carry the operation data of writes and aging
  rce_clock_gate u_s5_op_gate (
    .clk       (clk),
    .enable    (access && (kind == FK_WRITE || kind == FK_AGING)),
    .scan_en   (scan_en),
    .gated_clk (s5_op_clk)
  );

  always_ff @(posedge s5_op_clk) begin
    s5_op_data <= op_data;
  end

  rce_clock_gate u_s6_op_gate (
    .clk       (clk),
    .enable    (s5_access && (s5_kind == FK_WRITE || s5_kind == FK_AGING)),
    .scan_en   (scan_en),
    .gated_clk (s6_op_clk)
  );

  always_ff @(posedge s6_op_clk) begin
    s6_op_data <= s5_op_data;
  end

  assign s6_staged = s6_op_data[FLOW_DATA_W-1:0];
  assign s6_threshold = s6_op_data[AGE_W-1:0];
  assign s6_inject = s6_op_data[FLOW_DATA_W];

  // read the bank in S5 and write it in S8
  rce_flow_bank u_bank (
    .clk          (clk),
    .read_enable  (access),
    .read_flow    (flow),
    .read_data    (bank_data),
    .write_enable (update_bank_write),
    .write_row    (update_row),
    .write_data   (write_data)
  );

  // check the bank data
  assign bank_entry = bank_data[FLOW_DATA_W-1:0];
  assign bank_fail = flow_parity(bank_entry) != bank_data[F_PARITY +: FLOW_PARITY_W];

  // compare with the writes still ahead, nearest first
  // Take the S7 write decision, not the kind: an aging slot that leaves the entry alone must not be
  // forwarded, or a later slot would miss a parity fault in the bank copy that it should have read.
  assign match_s7 = s7_write && (s6_flow == s5_flow);
  assign match_s8 = update_write && (update_flow == s5_flow);
  assign match_writeback = writeback1_write && (writeback1_flow == s5_flow);

  // register the bank data and the forwarding selects in S6
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_access <= 1'b0;
      s6_clear <= 1'b0;
    end else begin
      s6_access <= s5_access;
      s6_clear <= s5_clear;
    end
  end

  rce_clock_gate u_s6_gate (
    .clk       (clk),
    .enable    (s5_access || s5_clear),
    .scan_en   (scan_en),
    .gated_clk (s6_clk)
  );

  always_ff @(posedge s6_clk) begin
    s6_kind <= s5_kind;
    s6_flow <= s5_flow;
    s6_mask <= s5_mask;
    s6_rule_path <= s5_rule_path;
    s6_rule_index <= s5_rule_index;
    s6_length <= s5_length;
    s6_clear_row <= s5_clear_row;
    s6_entry <= bank_entry;
    s6_perr <= bank_fail && !match_s7 && !match_s8 && !match_writeback;
    s6_from_update <= match_s7;
    s6_from_writeback1 <= !match_s7 && match_s8;
    s6_from_writeback2 <= !match_s7 && !match_s8 && match_writeback;
    s6_from_bank <= !match_s7 && !match_s8 && !match_writeback;
  end

  // select the newest entry
  assign newest = ({FLOW_DATA_W{s6_from_update}} & update_entry)
                | ({FLOW_DATA_W{s6_from_writeback1}} & writeback1_entry)
                | ({FLOW_DATA_W{s6_from_writeback2}} & writeback2_entry)
                | ({FLOW_DATA_W{s6_from_bank}} & s6_entry);
  assign newest_valid = newest[F_VALID];
  assign newest_bad = newest[F_BAD];

  // expand the write mask to entry bits
  always_comb begin
    field_mask = '0;
    field_mask[F_VALID] = s6_mask[M_PIN];
    field_mask[F_PATH +: PATH_W] = {PATH_W{s6_mask[M_PIN]}};
    field_mask[F_INDEX +: INDEX_W] = {INDEX_W{s6_mask[M_PIN]}};
    field_mask[F_SEQ +: SEQ_W] = {SEQ_W{s6_mask[M_SEQ]}};
    field_mask[F_COUNT +: COUNT_W] = {COUNT_W{s6_mask[M_COUNT]}};
    field_mask[F_AGE +: AGE_W] = {AGE_W{s6_mask[M_AGE]}};
    field_mask[F_BYTES +: BYTES_W] = {BYTES_W{s6_mask[M_BYTES]}};
  end

  // build the candidate entries
  always_comb begin
    first = '0;
    first[F_VALID] = 1'b1;
    first[F_PATH +: PATH_W] = s6_rule_path;
    first[F_INDEX +: INDEX_W] = s6_rule_index;
    first[F_COUNT +: COUNT_W] = COUNT_W'(1);
    first[F_BYTES +: BYTES_W] = BYTES_W'(s6_length);

    advanced = newest;
    advanced[F_SEQ +: SEQ_W] = newest[F_SEQ +: SEQ_W] + SEQ_W'(1);
    advanced[F_COUNT +: COUNT_W] = newest[F_COUNT +: COUNT_W] + COUNT_W'(1);
    advanced[F_AGE +: AGE_W] = '0;
    advanced[F_BYTES +: BYTES_W] = newest[F_BYTES +: BYTES_W] + BYTES_W'(s6_length);

    if (newest[F_AGE +: AGE_W] == '1) begin
      age_next = newest[F_AGE +: AGE_W];
    end else begin
      age_next = newest[F_AGE +: AGE_W] + AGE_W'(1);
    end
    aged = newest;
    aged[F_AGE +: AGE_W] = age_next;
    aged[F_VALID] = age_next < s6_threshold;

    marked = newest;
    marked[F_BAD] = 1'b1;

    merged = (s6_staged & field_mask) | (newest & ~field_mask);
    if (s6_mask[M_BAD]) begin
      merged[F_BAD] = s6_staged[F_BAD];
    end else begin
      merged[F_BAD] = newest_bad || s6_perr;
    end
  end

  // apply the update rule of the kind
  always_comb begin
    updated = newest;
    s7_write = 1'b0;
    case (s6_kind)
      FK_LOOKUP: begin
        s7_write = 1'b1;
        if (s6_perr) begin
          updated = marked;
        end else if (newest_bad) begin
          updated = newest;
        end else if (!newest_valid) begin
          updated = first;
        end else begin
          updated = advanced;
        end
      end
      FK_AGING: begin
        if (s6_perr) begin
          s7_write = 1'b1;
          updated = marked;
        end else if (newest_valid && !newest_bad) begin
          s7_write = 1'b1;
          updated = aged;
        end
      end
      FK_WRITE: begin
        s7_write = 1'b1;
        updated = merged;
      end
      default: begin
        updated = newest;
      end
    endcase
    s7_write = s7_write && s6_access;
  end

  // load the update register in S7
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_done <= 1'b0;
      update_clear <= 1'b0;
      update_write <= 1'b0;
      update_bank_write <= '0;
      update_perr <= 1'b0;
    end else begin
      update_done <= s6_access;
      update_clear <= s6_clear;
      update_write <= s7_write;
      for (int b = 0; b < FLOW_BANKS; b++) begin
        update_bank_write[b] <= s6_clear || (s7_write && s6_flow[8:7] == 2'(b));
      end
      update_perr <= s6_access && s6_perr;
    end
  end

  rce_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (s6_access || s6_clear),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    update_kind <= s6_kind;
    update_flow <= s6_flow;
    update_row <= s6_clear ? s6_clear_row : s6_flow[6:0];
    update_inject <= s6_kind == FK_WRITE && s6_inject;
    update_entry <= updated;
  end

  // generate the parity and write back in S8
  assign update_parity = flow_parity(update_entry);
  assign stored_parity = update_parity ^ FLOW_PARITY_W'(update_inject);
  assign write_data = update_clear ? '0 : FLOW_W'({stored_parity, update_entry});

  // keep the written entries for distances 2 and 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback1_write <= 1'b0;
    end else begin
      writeback1_write <= update_write;
    end
  end

  always_ff @(posedge clk) begin
    writeback1_flow <= update_flow;
    writeback1_entry <= update_entry;
    writeback2_entry <= writeback1_entry;
  end

  assign done = update_done;
  assign done_kind = update_kind;
  assign entry = update_entry;
  assign entry_parity = update_parity;
  assign parity_error = update_perr;

endmodule
