// AXI4-Lite slave and register file

module rce_axi_regs
  import rce_pkg::*;
#(
  localparam int PIPE_W = $clog2(PIPES),
  localparam int OP_W = $bits(OP_RULE_WRITE),
  localparam int WAY_W = $clog2(WAYS),
  localparam int INDEX_W = $clog2(FLOWS),
  localparam int BEAT_W = $clog2(BEATS),
  localparam int DATA_W = RULE_W / BEATS,
  localparam int READ_BEATS = FLOW_W / DATA_W,
  localparam int RESULT_CODE_W = 3,
  localparam int INTERVAL_W = 16,
  localparam int ERR_COUNT_W = 16
) (
  input  logic                         axi_clk,
  input  logic                         axi_rst_n,

  // AXI4-Lite
  input  logic                         s_axi_awvalid,
  output logic                         s_axi_awready,
  input  logic [15:0]                  s_axi_awaddr,
  input  logic                         s_axi_wvalid,
  output logic                         s_axi_wready,
  input  logic [31:0]                  s_axi_wdata,
  input  logic [3:0]                   s_axi_wstrb,
  output logic                         s_axi_bvalid,
  input  logic                         s_axi_bready,
  output logic [1:0]                   s_axi_bresp,
  input  logic                         s_axi_arvalid,
  output logic                         s_axi_arready,
  input  logic [15:0]                  s_axi_araddr,
  output logic                         s_axi_rvalid,
  input  logic                         s_axi_rready,
  output logic [31:0]                  s_axi_rdata,
  output logic [1:0]                   s_axi_rresp,
  output logic                         irq,

  // to the clk side
  output logic                         axi_up,
  output logic                         cmd_toggle,
  output logic [OP_W-1:0]              cmd_code,
  output logic [PIPE_W-1:0]            cmd_pipe,
  output logic [WAY_W-1:0]             cmd_way,
  output logic [INDEX_W-1:0]           cmd_index,
  output logic [BEAT_W-1:0]            cmd_beat,
  output logic [MASK_W-1:0]            cmd_mask,
  output logic [TAG_W-1:0]             cmd_tag,
  output logic                         beat_toggle,
  output logic [BEAT_W-1:0]            beat_index,
  output logic [DATA_W-1:0]            beat_data,
  output logic                         clear_toggle,
  output logic                         miss_punt,
  output logic                         inject_rule_parity,
  output logic                         inject_flow_parity,
  output logic [INTERVAL_W-1:0]        age_interval,
  output logic [AGE_W-1:0]             age_threshold,

  // from the clk side
  input  logic                         clk_up,
  input  logic                         core_ready,
  input  logic [PIPES-1:0]             pipe_ready,
  input  logic                         done_toggle,
  input  logic [TAG_W-1:0]             done_tag,
  input  logic [RESULT_CODE_W-1:0]     done_result,
  input  logic [READ_BEATS*DATA_W-1:0] read_data,
  input  logic [PIPES*ERR_W-1:0]       err_flags,
  input  logic [PIPES*ERR_COUNT_W-1:0] err_counts
);

  localparam int WORD_W = 14;

  // register map, byte addresses
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL = 16'h0008;
  localparam logic [15:0] ADDR_AGE_INTERVAL = 16'h000C;
  localparam logic [15:0] ADDR_AGE_THRESHOLD = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] ADDR_ERR_SUMMARY = 16'h0018;
  localparam logic [15:0] ADDR_ERR_CLEAR = 16'h001C;
  localparam logic [15:0] ADDR_CMD = 16'h0020;
  localparam logic [15:0] ADDR_CMD_STATUS = 16'h0024;
  localparam logic [15:0] ADDR_STAGE = 16'h0040;
  localparam logic [15:0] ADDR_RDATA = 16'h0080;
  localparam logic [15:0] ADDR_ERR = 16'h0100;

  localparam logic [31:0] ID_VALUE = 32'h5243_4531;

  // CMD fields
  localparam int CMD_CODE = 0;
  localparam int CMD_PIPE = 3;
  localparam int CMD_WAY = 6;
  localparam int CMD_INDEX = 9;
  localparam int CMD_BEAT = 18;
  localparam int CMD_MASK = 22;

  // STATUS and CMD_STATUS fields
  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_BUSY = 1;
  localparam int STATUS_PIPE_READY = 8;
  localparam int CMD_STATUS_BUSY = 0;
  localparam int CMD_STATUS_RESULT = 1;
  localparam int CMD_STATUS_TAG = 4;

  localparam logic [RESULT_CODE_W-1:0] RESULT_ABORTED = 3'd4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  typedef enum logic [3:0] {
    REG_ID,
    REG_STATUS,
    REG_CONTROL,
    REG_AGE_INTERVAL,
    REG_AGE_THRESHOLD,
    REG_IRQ_ENABLE,
    REG_ERR_SUMMARY,
    REG_ERR_CLEAR,
    REG_CMD,
    REG_CMD_STATUS,
    REG_STAGE,
    REG_RDATA,
    REG_ERR_FLAGS,
    REG_ERR_COUNT,
    REG_NONE
  } register_e;

  // decode a word address
  function automatic register_e decode(input logic [WORD_W-1:0] word);
    register_e found;
    found = REG_NONE;
    case (word)
      ADDR_ID[15:2]: found = REG_ID;
      ADDR_STATUS[15:2]: found = REG_STATUS;
      ADDR_CONTROL[15:2]: found = REG_CONTROL;
      ADDR_AGE_INTERVAL[15:2]: found = REG_AGE_INTERVAL;
      ADDR_AGE_THRESHOLD[15:2]: found = REG_AGE_THRESHOLD;
      ADDR_IRQ_ENABLE[15:2]: found = REG_IRQ_ENABLE;
      ADDR_ERR_SUMMARY[15:2]: found = REG_ERR_SUMMARY;
      ADDR_ERR_CLEAR[15:2]: found = REG_ERR_CLEAR;
      ADDR_CMD[15:2]: found = REG_CMD;
      ADDR_CMD_STATUS[15:2]: found = REG_CMD_STATUS;
      default: found = REG_NONE;
    endcase
    if (word[WORD_W-1:4] == ADDR_STAGE[15:6]) begin
      found = REG_STAGE;
    end
    if (word[WORD_W-1:2] == ADDR_RDATA[15:4]) begin
      found = REG_RDATA;
    end
    if (word[WORD_W-1:4] == ADDR_ERR[15:6]) begin
      found = word[0] ? REG_ERR_COUNT : REG_ERR_FLAGS;
    end
    return found;
  endfunction

  logic                     aw_full;
  logic [WORD_W-1:0]        aw_word;
  logic                     w_full;
  logic [31:0]              w_data;
  logic [3:0]               w_strb;
  logic                     b_valid;
  logic [1:0]               b_resp;
  logic                     ar_full;
  logic [WORD_W-1:0]        ar_word;
  logic                     r_valid;
  logic [31:0]              r_data;
  logic [1:0]               r_resp;

  logic                     write_now;
  register_e                write_register;
  register_e                read_register;
  logic                     full_word;
  logic                     rule_operation;
  logic                     cmd_fields_ok;
  logic                     cmd_ok;
  logic                     stage_ok;
  logic                     cmd_accept;
  logic                     stage_accept;
  logic                     clear_send;
  logic [1:0]               write_resp;
  logic [31:0]              read_value;
  logic [1:0]               read_resp;

  logic [OP_W-1:0]          new_code;
  logic [WAY_W-1:0]         new_way;
  logic [INDEX_W-1:0]       new_index;

  logic                     busy;
  logic [RESULT_CODE_W-1:0] result;
  logic                     done_taken;
  logic [PIPES-1:0]         summary;
  logic [PIPES-1:0]         irq_enable;
  logic [2:0]               control;
  logic                     unused_address;

  // Only aligned words are decoded, so the byte offset is left unread.
  assign unused_address = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

  // register the reset
  always_ff @(posedge axi_clk) begin
    axi_up <= axi_rst_n;
  end

  // drive the channel handshakes
  assign s_axi_awready = axi_up && !aw_full && !b_valid;
  assign s_axi_wready = axi_up && !w_full && !b_valid;
  assign s_axi_arready = axi_up && !ar_full && !r_valid;
  assign s_axi_bvalid = axi_up && b_valid;
  assign s_axi_bresp = b_resp;
  assign s_axi_rvalid = axi_up && r_valid;
  assign s_axi_rdata = r_data;
  assign s_axi_rresp = r_resp;

  // hold write address and data, in either order
  always_ff @(posedge axi_clk) begin
    if (!axi_up) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else if (write_now) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
    end else begin
      aw_full <= aw_full || (s_axi_awvalid && s_axi_awready);
      w_full <= w_full || (s_axi_wvalid && s_axi_wready);
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      aw_word <= s_axi_awaddr[15:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      w_data <= s_axi_wdata;
      w_strb <= s_axi_wstrb;
    end
  end

  assign write_now = aw_full && w_full;

  // check the write
  assign write_register = decode(aw_word);
  assign full_word = (w_strb == 4'hF);
  assign new_code = w_data[CMD_CODE +: OP_W];
  assign new_way = w_data[CMD_WAY +: WAY_W];
  assign new_index = w_data[CMD_INDEX +: INDEX_W];
  assign rule_operation = (new_code == OP_RULE_WRITE) || (new_code == OP_RULE_READ);
  assign cmd_fields_ok = (new_code <= OP_FLOW_READ)
                      && (!rule_operation || ((new_way < WAY_W'(WAYS)) && (new_index < INDEX_W'(RULE_ROWS))));
  assign cmd_ok = full_word && core_ready && !busy && cmd_fields_ok;
  assign stage_ok = full_word && core_ready && !busy;

  assign cmd_accept = write_now && (write_register == REG_CMD) && cmd_ok;
  assign stage_accept = write_now && (write_register == REG_STAGE) && stage_ok;
  assign clear_send = write_now && (write_register == REG_ERR_CLEAR);

  always_comb begin
    write_resp = RESP_OKAY;
    if (write_register == REG_NONE) begin
      write_resp = RESP_DECERR;
    end else if ((write_register == REG_CMD) && !cmd_ok) begin
      write_resp = RESP_SLVERR;
    end else if ((write_register == REG_STAGE) && !stage_ok) begin
      write_resp = RESP_SLVERR;
    end
  end

  // answer the write
  always_ff @(posedge axi_clk) begin
    if (!axi_up) begin
      b_valid <= 1'b0;
      b_resp <= RESP_OKAY;
    end else if (write_now) begin
      b_valid <= 1'b1;
      b_resp <= write_resp;
    end else if (s_axi_bready) begin
      b_valid <= 1'b0;
    end
  end

  // write the settings
  always_ff @(posedge axi_clk) begin
    if (!axi_up) begin
      control <= '0;
      age_interval <= '0;
      age_threshold <= '0;
      irq_enable <= '0;
    end else if (write_now) begin
      if ((write_register == REG_CONTROL) && w_strb[0]) begin
        control <= w_data[2:0];
      end
      if ((write_register == REG_AGE_INTERVAL) && w_strb[0]) begin
        age_interval[7:0] <= w_data[7:0];
      end
      if ((write_register == REG_AGE_INTERVAL) && w_strb[1]) begin
        age_interval[15:8] <= w_data[15:8];
      end
      if ((write_register == REG_AGE_THRESHOLD) && w_strb[0]) begin
        age_threshold <= w_data[AGE_W-1:0];
      end
      if ((write_register == REG_IRQ_ENABLE) && w_strb[0]) begin
        irq_enable <= w_data[PIPES-1:0];
      end
    end
  end

  assign miss_punt = control[0];
  assign inject_rule_parity = control[1];
  assign inject_flow_parity = control[2];

  // hold the command fields until the next command
  always_ff @(posedge axi_clk) begin
    if (!axi_up) begin
      cmd_code <= '0;
      cmd_pipe <= '0;
      cmd_way <= '0;
      cmd_index <= '0;
      cmd_beat <= '0;
      cmd_mask <= '0;
    end else if (cmd_accept) begin
      cmd_code <= new_code;
      cmd_pipe <= w_data[CMD_PIPE +: PIPE_W];
      cmd_way <= new_way;
      cmd_index <= new_index;
      cmd_beat <= w_data[CMD_BEAT +: BEAT_W];
      cmd_mask <= w_data[CMD_MASK +: MASK_W];
    end
  end

  // hold the stage beat until the next beat
  always_ff @(posedge axi_clk) begin
    if (!axi_up) begin
      beat_index <= '0;
      beat_data <= '0;
    end else if (stage_accept) begin
      beat_index <= aw_word[BEAT_W-1:0];
      beat_data <= w_data;
    end
  end

  // send events to the clk side
  rce_toggle_send u_cmd_send (
    .clk    (axi_clk),
    .rst_n  (axi_up),
    .send   (cmd_accept),
    .toggle (cmd_toggle)
  );

  rce_toggle_send u_beat_send (
    .clk    (axi_clk),
    .rst_n  (axi_up),
    .send   (stage_accept),
    .toggle (beat_toggle)
  );

  rce_toggle_send u_clear_send (
    .clk    (axi_clk),
    .rst_n  (axi_up),
    .send   (clear_send),
    .toggle (clear_toggle)
  );

  // receive completions from the clk side
  rce_toggle_receive u_done_receive (
    .clk       (axi_clk),
    .local_up  (axi_up),
    .remote_up (clk_up),
    .toggle    (done_toggle),
    .taken     (done_taken)
  );

  // track the command state and tag
  always_ff @(posedge axi_clk) begin
    if (!axi_up) begin
      busy <= 1'b0;
      result <= '0;
      cmd_tag <= '0;
    end else if (cmd_accept) begin
      busy <= 1'b1;
      cmd_tag <= cmd_tag + 1'b1;
    end else if (busy && done_taken && (done_tag == cmd_tag)) begin
      busy <= 1'b0;
      result <= done_result;
    end else if (busy && !core_ready) begin
      busy <= 1'b0;
      result <= RESULT_ABORTED;
    end
  end

  // summarize errors and raise the interrupt
  for (genvar p = 0; p < PIPES; p++) begin : g_summary
    assign summary[p] = |err_flags[p*ERR_W +: ERR_W];
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_up) begin
      irq <= 1'b0;
    end else begin
      irq <= |(summary & irq_enable);
    end
  end

  // hold the read address
  always_ff @(posedge axi_clk) begin
    if (!axi_up) begin
      ar_full <= 1'b0;
    end else if (ar_full) begin
      ar_full <= 1'b0;
    end else begin
      ar_full <= s_axi_arvalid && s_axi_arready;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      ar_word <= s_axi_araddr[15:2];
    end
  end

  // select the read data
  assign read_register = decode(ar_word);

  always_comb begin
    read_value = '0;
    read_resp = RESP_OKAY;
    case (read_register)
      REG_ID: begin
        read_value = ID_VALUE;
      end
      REG_STATUS: begin
        read_value[STATUS_CORE_READY] = core_ready;
        read_value[STATUS_BUSY] = busy;
        read_value[STATUS_PIPE_READY +: PIPES] = pipe_ready;
      end
      REG_CONTROL: begin
        read_value[2:0] = control;
      end
      REG_AGE_INTERVAL: begin
        read_value[INTERVAL_W-1:0] = age_interval;
      end
      REG_AGE_THRESHOLD: begin
        read_value[AGE_W-1:0] = age_threshold;
      end
      REG_IRQ_ENABLE: begin
        read_value[PIPES-1:0] = irq_enable;
      end
      REG_ERR_SUMMARY: begin
        read_value[PIPES-1:0] = summary;
      end
      REG_CMD_STATUS: begin
        read_value[CMD_STATUS_BUSY] = busy;
        read_value[CMD_STATUS_RESULT +: RESULT_CODE_W] = result;
        read_value[CMD_STATUS_TAG +: TAG_W] = cmd_tag;
      end
      REG_RDATA: begin
        read_value = read_data[ar_word[1:0]*DATA_W +: DATA_W];
      end
      REG_ERR_FLAGS: begin
        read_value[ERR_W-1:0] = err_flags[ar_word[PIPE_W:1]*ERR_W +: ERR_W];
      end
      REG_ERR_COUNT: begin
        read_value[ERR_COUNT_W-1:0] = err_counts[ar_word[PIPE_W:1]*ERR_COUNT_W +: ERR_COUNT_W];
      end
      REG_NONE: begin
        read_resp = RESP_DECERR;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  // Sample the read on the edge after the address, as the writes act, so a
  // read and a write of one register in the same cycle return the old value.
  always_ff @(posedge axi_clk) begin
    if (!axi_up) begin
      r_valid <= 1'b0;
      r_data <= '0;
      r_resp <= RESP_OKAY;
    end else if (ar_full) begin
      r_valid <= 1'b1;
      r_data <= read_value;
      r_resp <= read_resp;
    end else if (s_axi_rready) begin
      r_valid <= 1'b0;
    end
  end

endmodule
