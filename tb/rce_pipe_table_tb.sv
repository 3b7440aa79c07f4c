// rce_pipe table state testbench

module rce_pipe_table_tb;

  import rce_pkg::*;

  localparam real PERIOD = 0.7;
  localparam int CYCLE_LIMIT = 40000;
  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT = 1000;
  localparam int COMPLETION_LIMIT = 100;
  localparam int DROP_WINDOW = 60;
  localparam int PRINT_LIMIT = 40;
  localparam int READ_SPACING = 5;
  localparam int EVENT_SPACING = 12;
  localparam int TAGS = 1 << TAG_W;
  localparam int STAGE_W = BEATS * 32;
  localparam int FLOW_STRIDE = 167;
  localparam logic [MASK_W-1:0] FULL_MASK = '1;

  // pins
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   scan_en = 1'b0;
  logic [PIPE_CHAINS-1:0] scan_in = '0;
  logic [PIPE_CHAINS-1:0] scan_out;
  logic                   in_valid = 1'b0;
  logic [DESC_W-1:0]      in_desc = '0;
  logic                   out_valid;
  logic [RESULT_W-1:0]    out_result;
  logic                   tbl_clear = 1'b0;
  logic                   tbl_beat_valid = 1'b0;
  logic [3:0]             tbl_beat_index = '0;
  logic [31:0]            tbl_beat_data = '0;
  logic                   tbl_op_valid = 1'b0;
  logic [2:0]             tbl_op_code = '0;
  logic [2:0]             tbl_op_way = '0;
  logic [8:0]             tbl_op_index = '0;
  logic [3:0]             tbl_op_beat = '0;
  logic [MASK_W-1:0]      tbl_op_mask = '0;
  logic [TAG_W-1:0]       tbl_op_tag = '0;
  logic                   tbl_rsp_valid;
  logic [TAG_W-1:0]       tbl_rsp_tag;
  logic [1:0]             tbl_rsp_beat;
  logic                   tbl_rsp_last;
  logic                   tbl_rsp_error;
  logic [31:0]            tbl_rsp_data;
  logic                   tbl_ready;
  logic                   cfg_miss_punt = 1'b0;
  logic                   cfg_inject_rule_parity = 1'b0;
  logic                   cfg_inject_flow_parity = 1'b0;
  logic [15:0]            cfg_age_interval = '0;
  logic [AGE_W-1:0]       cfg_age_threshold = '0;
  logic [ERR_W-1:0]       err_event;

  rce_pipe dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (scan_en),
    .scan_in                (scan_in),
    .scan_out               (scan_out),
    .in_valid               (in_valid),
    .in_desc                (in_desc),
    .out_valid              (out_valid),
    .out_result             (out_result),
    .tbl_clear              (tbl_clear),
    .tbl_beat_valid         (tbl_beat_valid),
    .tbl_beat_index         (tbl_beat_index),
    .tbl_beat_data          (tbl_beat_data),
    .tbl_op_valid           (tbl_op_valid),
    .tbl_op_code            (tbl_op_code),
    .tbl_op_way             (tbl_op_way),
    .tbl_op_index           (tbl_op_index),
    .tbl_op_beat            (tbl_op_beat),
    .tbl_op_mask            (tbl_op_mask),
    .tbl_op_tag             (tbl_op_tag),
    .tbl_rsp_valid          (tbl_rsp_valid),
    .tbl_rsp_tag            (tbl_rsp_tag),
    .tbl_rsp_beat           (tbl_rsp_beat),
    .tbl_rsp_last           (tbl_rsp_last),
    .tbl_rsp_error          (tbl_rsp_error),
    .tbl_rsp_data           (tbl_rsp_data),
    .tbl_ready              (tbl_ready),
    .cfg_miss_punt          (cfg_miss_punt),
    .cfg_inject_rule_parity (cfg_inject_rule_parity),
    .cfg_inject_flow_parity (cfg_inject_flow_parity),
    .cfg_age_interval       (cfg_age_interval),
    .cfg_age_threshold      (cfg_age_threshold),
    .err_event              (err_event)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // one table operation, planned for the cycle in which it is presented
  typedef struct {
    logic [2:0]        code;
    int                flow;
    logic [MASK_W-1:0] mask;
    int                presented;
    int                slot;
    int                tag;
    string             label;
  } op_t;

  // cycle count, stepped on every rising edge
  int cycle = 0;
  event tick;

  always @(posedge clk) cycle <= cycle + 1;

  // plans by cycle
  int                op_at [int];
  int                beat_index_at [int];
  logic [31:0]       beat_data_at [int];
  bit                clear_at [int];
  bit                inject_at [int];
  bit                desc_at [int];

  // operations, completions and tags
  op_t               ops [int];
  int                op_count;
  int                ledger [$];
  int                done_at [int];
  logic [FLOW_W-1:0] done_data [int];
  bit                done_error [int];
  int                tag_owner [TAGS];
  int                next_tag;
  logic [FLOW_W-1:0] rsp_data [TAGS];
  bit                rsp_error [TAGS];
  bit                rsp_error_every [TAGS];
  int                rsp_count [TAGS];

  // staging register and injection as presented, by cycle
  logic [STAGE_W-1:0] stage;
  logic [STAGE_W-1:0] stage_history [int];
  bit                 inject_level;
  bit                 inject_history [int];
  logic [STAGE_W-1:0] plan_stage;

  // expected flow table
  logic [FLOW_DATA_W-1:0] flow_entry [int];
  bit                     flow_fault [int];
  int                     flow_writer [int];
  logic [FLOW_DATA_W-1:0] read_expect [int];
  bit                     read_fault [int];
  int                     read_writer [int];

  // run state
  bit    armed;
  int    error_total;
  int    flow_count;
  int    desc_total;
  int    result_total;
  int    parity_events [$];
  string test_name;
  int    seed;

  // ---------------------------------------------------------------- reporting

  function automatic void fail(string message);
    error_total++;
    if (error_total <= PRINT_LIMIT) $display("ERROR cycle %0d: %s", cycle, message);
    else if (error_total == PRINT_LIMIT + 1) $display("further errors are counted, not printed");
  endfunction

  function automatic string op_name(logic [2:0] code);
    case (code)
      OP_FLOW_WRITE: return "flow write";
      OP_FLOW_READ: return "flow read";
      OP_RULE_WRITE: return "rule write";
      default: return "rule read";
    endcase
  endfunction

  function automatic string op_text(int id);
    return $sformatf("%s of flow 0x%03h presented in cycle %0d (%s)", op_name(ops[id].code), ops[id].flow,
      ops[id].presented, ops[id].label);
  endfunction

  function automatic string offset_text(int offset, string base = "slot");
    if (offset == 0) return base;
    if (offset > 0) return $sformatf("%s+%0d", base, offset);
    return $sformatf("%s-%0d", base, -offset);
  endfunction

  // ---------------------------------------------------------------- pins

  function automatic logic [DESC_W-1:0] descriptor(int number);
    logic [DESC_W-1:0] desc;
    desc = '0;
    desc[D_HANDLE +: 32] = number;
    desc[D_BASE + BASE_TTL +: TTL_W] = 6'd20;
    desc[D_LENGTH +: 16] = 16'd64;
    return desc;
  endfunction

  // take the next free tag, round robin
  function automatic int take_tag(int id);
    int tag;
    for (int n = 0; n < TAGS; n++) begin
      tag = (next_tag + n) % TAGS;
      if (tag_owner[tag] < 0) begin
        next_tag = (tag + 1) % TAGS;
        tag_owner[tag] = id;
        rsp_count[tag] = 0;
        rsp_error[tag] = 1'b0;
        rsp_error_every[tag] = 1'b1;
        rsp_data[tag] = '0;
        return tag;
      end
    end
    fail($sformatf("bench: no free tag for %s", op_text(id)));
    return 0;
  endfunction

  function automatic void drive_inputs();
    int id;

    // drive the table port
    tbl_beat_valid = beat_index_at.exists(cycle);
    tbl_beat_index = tbl_beat_valid ? 4'(beat_index_at[cycle]) : 4'd0;
    tbl_beat_data = tbl_beat_valid ? beat_data_at[cycle] : 32'd0;
    tbl_clear = clear_at.exists(cycle);
    tbl_op_valid = op_at.exists(cycle);
    tbl_op_code = '0;
    tbl_op_index = '0;
    tbl_op_mask = '0;
    tbl_op_tag = '0;
    if (tbl_op_valid) begin
      id = op_at[cycle];
      ops[id].tag = take_tag(id);
      tbl_op_code = ops[id].code;
      tbl_op_index = 9'(ops[id].flow);
      tbl_op_mask = ops[id].mask;
      tbl_op_tag = TAG_W'(ops[id].tag);
    end

    // drive settings and descriptors
    if (inject_at.exists(cycle)) inject_level = inject_at[cycle];
    cfg_inject_flow_parity = inject_level;
    in_valid = desc_at.exists(cycle);
    in_desc = in_valid ? descriptor(cycle) : '0;
    if (in_valid) desc_total++;

    // Record the staged entry as presented. A clear wins over a beat in its own cycle.
    if (tbl_clear) stage = '0;
    else if (tbl_beat_valid) stage[32 * tbl_beat_index +: 32] = tbl_beat_data;
    stage_history[cycle] = stage;
    inject_history[cycle] = inject_level;
  endfunction

  function automatic void close_completion(int tag);
    int id;
    int expected_beats;
    id = tag_owner[tag];
    expected_beats = ops[id].code == OP_FLOW_READ ? 4 : 1;
    if (rsp_count[tag] != expected_beats)
      fail($sformatf("%s completed with %0d beats, expected %0d", op_text(id), rsp_count[tag], expected_beats));
    if (ops[id].slot < 0) fail($sformatf("%s completed, but the clear should have dropped it", op_text(id)));
    if (rsp_error[tag] != rsp_error_every[tag])
      fail($sformatf("%s set tbl_rsp_error on some of its beats only", op_text(id)));
    done_at[id] = cycle;
    done_data[id] = rsp_data[tag];
    done_error[id] = rsp_error[tag];
    tag_owner[tag] = -1;
  endfunction

  function automatic void watch_outputs();
    int tag;
    int id;
    if (!armed) return;

    // check for unknown outputs
    if ($isunknown({tbl_rsp_valid, out_valid, err_event, tbl_ready}))
      fail($sformatf("unknown output: tbl_rsp_valid %b out_valid %b err_event %b tbl_ready %b", tbl_rsp_valid,
        out_valid, err_event, tbl_ready));
    if (tbl_ready !== 1'b1) fail("tbl_ready fell");
    if (out_valid === 1'b1) result_total++;
    if (err_event[ERR_FLOW_PARITY] === 1'b1) parity_events.push_back(cycle);
    if ((err_event & ~(ERR_W'(1) << ERR_FLOW_PARITY)) != '0) fail($sformatf("unexpected error event %b", err_event));

    // collect completion beats
    if (tbl_rsp_valid === 1'b1) begin
      tag = tbl_rsp_tag;
      id = tag_owner[tag];
      if (id < 0) begin
        fail($sformatf("completion beat %0d with tag %0d, which no operation holds", tbl_rsp_beat, tag));
      end else begin
        if (tbl_rsp_beat != 2'(rsp_count[tag]))
          fail($sformatf("%s: completion beat %0d, expected beat %0d", op_text(id), tbl_rsp_beat, rsp_count[tag]));
        rsp_data[tag][32 * tbl_rsp_beat +: 32] = tbl_rsp_data;
        rsp_error[tag] |= tbl_rsp_error;
        rsp_error_every[tag] &= tbl_rsp_error;
        rsp_count[tag]++;
        if (tbl_rsp_last === 1'b1 || rsp_count[tag] >= 4) close_completion(tag);
      end
    end

    // free the tags of dropped operations and time out lost completions
    for (int t = 0; t < TAGS; t++) begin
      id = tag_owner[t];
      if (id < 0) continue;
      if (ops[id].slot < 0 && cycle - ops[id].presented > DROP_WINDOW) begin
        tag_owner[t] = -1;
      end else if (ops[id].slot >= 0 && cycle - ops[id].presented > COMPLETION_LIMIT) begin
        fail($sformatf("timeout: no completion with tag %0d for %s within %0d cycles", t, op_text(id),
          COMPLETION_LIMIT));
        tag_owner[t] = -1;
      end
    end
  endfunction

  // Sample outputs and drive inputs at the falling edge, so that each input is
  // presented for the next rising edge.
  always @(negedge clk) begin
    watch_outputs();
    drive_inputs();
    -> tick;
  end

  initial begin
    #(PERIOD * CYCLE_LIMIT);
    $display("rce_pipe_table_tb: FAIL (watchdog after %0d cycles)", CYCLE_LIMIT);
    $fatal(1, "rce_pipe_table_tb: watchdog");
  end

  // ---------------------------------------------------------------- planning

  function automatic void plan_beat(int at, int index, logic [31:0] data);
    if (at <= cycle) fail($sformatf("bench: beat planned for cycle %0d at cycle %0d", at, cycle));
    if (beat_index_at.exists(at)) fail($sformatf("bench: two beats planned for cycle %0d", at));
    beat_index_at[at] = index;
    beat_data_at[at] = data;
    plan_stage[32 * index +: 32] = data;
  endfunction

  function automatic void plan_clear(int at);
    if (at <= cycle) fail($sformatf("bench: clear planned for cycle %0d at cycle %0d", at, cycle));
    clear_at[at] = 1'b1;
    plan_stage = '0;
  endfunction

  function automatic void plan_inject(int at, bit level);
    if (at <= cycle) fail($sformatf("bench: injection planned for cycle %0d at cycle %0d", at, cycle));
    inject_at[at] = level;
  endfunction

  // present five descriptors from the cycle before the operation, so that its slot is the gap after them
  function automatic int plan_hold(int presented);
    for (int at = presented - 1; at <= presented + 3; at++) desc_at[at] = 1'b1;
    return presented + 5;
  endfunction

  function automatic int plan_op(int at, logic [2:0] code, int flow, logic [MASK_W-1:0] mask, int slot,
    string label);
    int id;
    if (at <= cycle) fail($sformatf("bench: operation planned for cycle %0d at cycle %0d", at, cycle));
    if (op_at.exists(at)) fail($sformatf("bench: two operations planned for cycle %0d", at));
    id = op_count++;
    ops[id] = '{code: code, flow: flow, mask: mask, presented: at, slot: slot, tag: -1, label: label};
    op_at[at] = id;
    ledger.push_back(id);
    return id;
  endfunction

  // Draw a random entry with the bad bit clear. Staged bits 127:114 get random
  // data too, which a flow write must ignore.
  function automatic logic [FLOW_W-1:0] random_entry();
    logic [FLOW_W-1:0] entry;
    for (int w = 0; w < 4; w++) entry[32 * w +: 32] = $urandom();
    entry[F_BAD] = 1'b0;
    return entry;
  endfunction

  // pick a beat value that differs from the planned one
  function automatic logic [31:0] other_beat(int index);
    logic [31:0] change;
    change = $urandom() | 32'h0100_0010;
    if (index == 0) change[F_BAD] = 1'b0;
    return plan_stage[32 * index +: 32] ^ change;
  endfunction

  // stage beats 0 to 3 of an entry, one a cycle
  function automatic void plan_entry(int at, logic [FLOW_W-1:0] entry);
    for (int w = 0; w < 4; w++) plan_beat(at + w, w, entry[32 * w +: 32]);
  endfunction

  function automatic int new_flow();
    return (flow_count++ * FLOW_STRIDE + 5) % FLOWS;
  endfunction

  // plan reads of the flows, one every spacing cycles
  function automatic int plan_reads(int at, int flows [$], int spacing, string label);
    foreach (flows[n]) begin
      void'(plan_op(at, OP_FLOW_READ, flows[n], '0, at + 2, label));
      at += spacing;
    end
    return at;
  endfunction

  // ---------------------------------------------------------------- checking

  function automatic logic [FLOW_DATA_W-1:0] merge(logic [FLOW_DATA_W-1:0] old, logic [FLOW_DATA_W-1:0] staged,
    logic [MASK_W-1:0] mask);
    logic [FLOW_DATA_W-1:0] entry;
    int field;
    for (int i = 0; i < FLOW_DATA_W; i++) begin
      if (i == F_BAD) field = M_BAD;
      else if (i < F_SEQ) field = M_PIN;
      else if (i < F_COUNT) field = M_SEQ;
      else if (i < F_AGE) field = M_COUNT;
      else if (i < F_BYTES) field = M_AGE;
      else field = M_BYTES;
      entry[i] = mask[field] ? staged[i] : old[i];
    end
    return entry;
  endfunction

  function automatic logic [FLOW_DATA_W-1:0] staged_at(int at);
    return stage_history.exists(at) ? stage_history[at][FLOW_DATA_W-1:0] : '0;
  endfunction

  // Apply the batch in slot order. A flow write takes the staging register as
  // it stands in the write's slot, which holds the beats presented up to two
  // cycles before (pin register, then staging register), and the injection
  // setting presented one cycle before (pin register).
  function automatic void settle();
    int order [$];
    int id;
    int flow;
    int position;
    logic [FLOW_DATA_W-1:0] entry;
    bit fault;

    // sort by slot
    foreach (ledger[n]) begin
      id = ledger[n];
      if (ops[id].slot < 0) continue;
      position = order.size();
      while (position > 0 && ops[order[position - 1]].slot > ops[id].slot) position--;
      order.insert(position, id);
    end

    foreach (order[n]) begin
      id = order[n];
      flow = ops[id].flow;
      entry = flow_entry.exists(flow) ? flow_entry[flow] : '0;
      fault = flow_fault.exists(flow) ? flow_fault[flow] : 1'b0;
      if (ops[id].code == OP_FLOW_READ) begin
        read_expect[id] = entry;
        read_fault[id] = fault;
        read_writer[id] = flow_writer.exists(flow) ? flow_writer[flow] : -1;
      end else begin
        entry = merge(entry, staged_at(ops[id].slot - 2), ops[id].mask);
        if (fault && !ops[id].mask[M_BAD]) entry[F_BAD] = 1'b1;
        flow_entry[flow] = entry;
        flow_fault[flow] = inject_history.exists(ops[id].slot - 1) ? inject_history[ops[id].slot - 1] : 1'b0;
        flow_writer[flow] = id;
      end
    end
  endfunction

  // find where in the staging history near its slot a full-mask write's entry came from
  function automatic string staged_source(int writer, logic [FLOW_DATA_W-1:0] got);
    string text;
    int slot;
    if (writer < 0) return "flow not written since reset";
    slot = ops[writer].slot;
    text = "";
    for (int at = slot - 8; at <= slot + 8; at++) begin
      if (stage_history.exists(at) && stage_history[at][FLOW_DATA_W-1:0] == got)
        text = {text, " ", offset_text(at - slot)};
    end
    if (text == "") return "matches no staged entry near the slot";
    return {"matches the beats presented up to", text};
  endfunction

  function automatic int events_between(int first, int last);
    int count;
    count = 0;
    foreach (parity_events[n]) if (parity_events[n] >= first && parity_events[n] <= last) count++;
    return count;
  endfunction

  function automatic int check_reads(bit check_events);
    int id;
    int writer;
    int count;
    int checked;
    logic [FLOW_W-1:0] expected;
    bit expected_error;
    checked = 0;
    foreach (ledger[n]) begin
      id = ledger[n];
      if (ops[id].code != OP_FLOW_READ || !done_at.exists(id) || !read_expect.exists(id)) continue;
      checked++;
      expected = {6'd0, flow_parity(read_expect[id]), read_expect[id]};
      expected_error = read_fault[id] | read_expect[id][F_BAD];
      writer = read_writer[id];
      if (done_data[id] !== expected || done_error[id] !== expected_error) begin
        fail($sformatf("%s returned %h error %0b, expected %h error %0b; last written by %s, slot cycle %0d; %s",
          op_text(id), done_data[id], done_error[id], expected, expected_error,
          writer < 0 ? "none" : op_text(writer), writer < 0 ? -1 : ops[writer].slot,
          staged_source(writer, done_data[id][FLOW_DATA_W-1:0])));
      end
      if (check_events) begin
        count = events_between(ops[id].slot + 1, ops[id].slot + EVENT_SPACING);
        if (count != int'(read_fault[id]))
          fail($sformatf("%s: %0d flow parity events, expected %0d", op_text(id), count, read_fault[id]));
      end
    end
    return checked;
  endfunction

  task automatic run_until(int at);
    while (cycle < at) @(tick);
  endtask

  // run the batch out and check every read in it
  task automatic finish_batch(bit check_events, output int checked);
    int last;
    int busy;
    last = cycle;
    foreach (ledger[n]) if (ops[ledger[n]].presented > last) last = ops[ledger[n]].presented;
    run_until(last + 2);

    // wait until every tag is free
    do begin
      @(tick);
      busy = 0;
      for (int t = 0; t < TAGS; t++) if (tag_owner[t] >= 0) busy++;
    end while (busy > 0);

    foreach (ledger[n]) begin
      if (ops[ledger[n]].slot >= 0 && ops[ledger[n]].tag < 0)
        fail($sformatf("bench: %s was never presented", op_text(ledger[n])));
    end
    settle();
    checked = check_reads(check_events);
    ledger.delete();
  endtask

  task automatic reset_pipe();
    int start;
    armed = 1'b0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(tick);

    // empty the plans and the models
    op_at.delete();
    beat_index_at.delete();
    beat_data_at.delete();
    clear_at.delete();
    inject_at.delete();
    desc_at.delete();
    ledger.delete();
    stage_history.delete();
    inject_history.delete();
    flow_entry.delete();
    flow_fault.delete();
    flow_writer.delete();
    read_expect.delete();
    read_fault.delete();
    read_writer.delete();
    parity_events.delete();
    for (int t = 0; t < TAGS; t++) tag_owner[t] = -1;
    stage = '0;
    plan_stage = '0;
    inject_level = 1'b0;
    flow_count = 0;
    desc_total = 0;
    result_total = 0;

    rst_n = 1'b1;
    start = cycle;
    while (tbl_ready !== 1'b1) begin
      if (cycle - start > READY_LIMIT) begin
        fail($sformatf("tbl_ready still low %0d cycles after rst_n rose", READY_LIMIT));
        break;
      end
      @(tick);
    end
    $display("  pipe ready %0d cycles after rst_n rose", cycle - start);
    armed = 1'b1;
    repeat (4) @(tick);
  endtask

  task automatic end_case(string name, int errors_before);
    repeat (20) @(tick);
    if (result_total != desc_total)
      fail($sformatf("%s: %0d descriptors gave %0d results", name, desc_total, result_total));
    $display("%s: %0d errors", name, error_total - errors_before);
  endtask

  // ---------------------------------------------------------------- staged_beats

  // Stage entry A, write it to a new flow with a full mask and change one beat
  // at slot+offset. The flow must hold the entry of the slot. A control write
  // after the trial shows that the change reached the staging register.
  task automatic staged_beats_trials(bit held, int offset_low, int offset_high, int beat_count, ref int at,
    ref int flows [$]);
    int presented;
    int slot;
    int flow;
    string label;
    for (int offset = offset_low; offset <= offset_high; offset++) begin
      for (int beat = 0; beat < beat_count; beat++) begin
        label = $sformatf("%s pipe, beat %0d changed at %s", held ? "held" : "idle", beat, offset_text(offset));
        plan_entry(at, random_entry());
        presented = held ? at + 5 : at + 4;
        slot = held ? plan_hold(presented) : presented + 2;
        flow = new_flow();
        flows.push_back(flow);
        void'(plan_op(presented, OP_FLOW_WRITE, flow, FULL_MASK, slot, label));
        plan_beat(slot + offset, beat, other_beat(beat));
        if (beat < 4) begin
          flow = new_flow();
          flows.push_back(flow);
          void'(plan_op(slot + 7, OP_FLOW_WRITE, flow, FULL_MASK, slot + 9, {label, ", control write"}));
          at = slot + 11;
        end else begin
          at = slot + 9;
        end
      end
    end
  endtask

  task automatic test_staged_beats();
    int at;
    int flows [$];
    int checked;
    int errors_before;
    errors_before = error_total;
    $display("case staged_beats");
    reset_pipe();

    $display("  idle pipe: every beat index changed at slot-2 to slot+6 (slot = presented+2)");
    at = cycle + 4;
    staged_beats_trials(1'b0, -2, 6, BEATS, at, flows);
    at = plan_reads(at + 4, flows, READ_SPACING, "read back");
    finish_batch(1'b0, checked);
    $display("  idle pipe: %0d flows read back, %0d errors so far", checked, error_total - errors_before);

    $display("  held pipe: beats 0 to 3 changed at slot-4 to slot+6 (slot = gap after five descriptors)");
    flows.delete();
    at = cycle + 8;
    staged_beats_trials(1'b1, -4, 6, 4, at, flows);
    at = plan_reads(at + 4, flows, READ_SPACING, "read back");
    finish_batch(1'b0, checked);
    $display("  held pipe: %0d flows read back", checked);
    end_case("staged_beats", errors_before);
  endtask

  // ---------------------------------------------------------------- back_to_back

  task automatic test_back_to_back();
    int at;
    int presented;
    int flows [$];
    int round_flows [4];
    int pattern [6];
    logic [MASK_W-1:0] masks [6];
    int first;
    int other;
    int second_slot;
    int checked;
    int errors_before;
    errors_before = error_total;
    $display("case back_to_back");
    reset_pipe();

    // choose flows and masks of six writes in consecutive slots
    pattern = '{0, 1, 0, 2, 2, 3};
    masks = '{FULL_MASK, FULL_MASK, FULL_MASK, FULL_MASK, 6'b000010, 6'b010101};

    $display("  six flow writes in consecutive slots, one beat changed every cycle");
    at = cycle + 4;
    for (int round = 0; round < 4; round++) begin
      for (int n = 0; n < 4; n++) begin
        round_flows[n] = new_flow();
        flows.push_back(round_flows[n]);
      end
      plan_entry(at, random_entry());
      presented = at + 4;
      for (int n = 0; n < 6; n++) begin
        void'(plan_op(presented + n, OP_FLOW_WRITE, round_flows[pattern[n]], masks[n], presented + n + 2,
          $sformatf("round %0d, write %0d of six", round, n)));
      end
      for (int n = 0; n < 8; n++) plan_beat(presented + n, n % 4, other_beat(n % 4));
      at = presented + 12;
    end
    at = plan_reads(at + 4, flows, READ_SPACING, "read back");
    finish_batch(1'b0, checked);
    $display("  consecutive slots: %0d flows read back", checked);

    // A flow read in the slot after a write blocks the next three slots, so a
    // second write presented d cycles after the first takes slot
    // max(presented + d + 2, read slot + 4).
    $display("  write, read of the same flow in the next slot, second write 2 to 6 cycles after the first");
    flows.delete();
    at = cycle + 4;
    for (int same = 0; same < 2; same++) begin
      for (int distance = 2; distance <= 6; distance++) begin
        first = new_flow();
        flows.push_back(first);
        if (same) begin
          other = first;
        end else begin
          other = new_flow();
          flows.push_back(other);
        end
        plan_entry(at, random_entry());
        presented = at + 4;
        void'(plan_op(presented, OP_FLOW_WRITE, first, FULL_MASK, presented + 2,
          $sformatf("first write, second %0d cycles later", distance)));
        void'(plan_op(presented + 1, OP_FLOW_READ, first, '0, presented + 3,
          $sformatf("read between writes, second %0d cycles later", distance)));
        second_slot = presented + distance + 2 > presented + 7 ? presented + distance + 2 : presented + 7;
        void'(plan_op(presented + distance, OP_FLOW_WRITE, other, FULL_MASK, second_slot,
          $sformatf("second write %0d cycles after the first, %s flow", distance, same ? "same" : "other")));
        for (int n = 0; n < distance + 8; n++) plan_beat(presented + n, n % 4, other_beat(n % 4));
        at = presented + distance + 12;
      end
    end
    at = plan_reads(at + 4, flows, READ_SPACING, "read back");
    finish_batch(1'b0, checked);
    $display("  read between writes: %0d reads checked", checked);
    end_case("back_to_back", errors_before);
  endtask

  // ---------------------------------------------------------------- clear_in_flight

  // Write entry O to a flow, then stage A, present a write of A and assert
  // tbl_clear at clear_cycle. Beats 1, 2 and 3 are presented in the cycle
  // before the clear, in its own cycle and in the cycle after. A control write
  // afterwards stores what the cleared staging register holds.
  task automatic clear_trial(bit held, int clear_offset, ref int at, ref int flows [$]);
    int flow;
    int control;
    int presented;
    int slot;
    int clear_cycle;
    int control_at;
    bit dropped;
    string label;
    flow = new_flow();
    control = new_flow();
    flows.push_back(flow);
    flows.push_back(control);

    // write the old entry O
    plan_entry(at, random_entry());
    void'(plan_op(at + 4, OP_FLOW_WRITE, flow, FULL_MASK, at + 6, "old entry"));
    at += 10;

    // stage entry A and present its write
    plan_entry(at, random_entry());
    presented = held ? at + 5 : at + 6;
    slot = held ? plan_hold(presented) : presented + 2;
    clear_cycle = held ? slot + clear_offset : presented + clear_offset;
    dropped = clear_cycle >= presented && clear_cycle < slot;
    if (held) label = $sformatf("held pipe, tbl_clear at %s", offset_text(clear_offset));
    else label = $sformatf("idle pipe, tbl_clear at %s (%s)", offset_text(clear_offset, "presented"),
      offset_text(clear_cycle - slot));
    void'(plan_op(presented, OP_FLOW_WRITE, flow, FULL_MASK, dropped ? -1 : slot, label));

    // present beats around the clear
    plan_beat(clear_cycle - 1, 1, other_beat(1));
    plan_beat(clear_cycle, 2, other_beat(2));
    plan_clear(clear_cycle);
    plan_beat(clear_cycle + 1, 3, other_beat(3));

    // write the cleared staging to a control flow
    control_at = (clear_cycle + 1 > slot ? clear_cycle + 1 : slot) + 3;
    void'(plan_op(control_at, OP_FLOW_WRITE, control, FULL_MASK, control_at + 2, {label, ", control write"}));
    at = control_at + 6;
  endtask

  task automatic test_clear_in_flight();
    int at;
    int flows [$];
    int checked;
    int errors_before;
    errors_before = error_total;
    $display("case clear_in_flight");
    reset_pipe();

    $display("  idle pipe: tbl_clear at presented-1 to presented+8 of a flow write (slot = presented+2)");
    at = cycle + 4;
    for (int offset = -1; offset <= 8; offset++) clear_trial(1'b0, offset, at, flows);
    $display("  held pipe: tbl_clear at slot-3, slot-1, slot and slot+2 of a pending flow write");
    at += 4;
    clear_trial(1'b1, -3, at, flows);
    clear_trial(1'b1, -1, at, flows);
    clear_trial(1'b1, 0, at, flows);
    clear_trial(1'b1, 2, at, flows);
    at = plan_reads(at + 4, flows, READ_SPACING, "read back");
    finish_batch(1'b0, checked);
    $display("  %0d flows read back", checked);
    end_case("clear_in_flight", errors_before);
  endtask

  // ---------------------------------------------------------------- parity_inject

  // Hold injection at level up to the write's slot and change it at
  // slot+offset. A later read must report a data error and one flow parity
  // event only when injection was set in the slot.
  task automatic inject_trial(bit held, bit level, int offset, ref int at, ref int flows [$]);
    int presented;
    int slot;
    int flow;
    string label;
    flow = new_flow();
    flows.push_back(flow);
    plan_inject(at, level);
    plan_entry(at, random_entry());
    presented = held ? at + 5 : at + 4;
    slot = held ? plan_hold(presented) : presented + 2;
    label = $sformatf("%s pipe, injection %0b, changed at %s", held ? "held" : "idle", level, offset_text(offset));
    void'(plan_op(presented, OP_FLOW_WRITE, flow, FULL_MASK, slot, label));
    plan_inject(slot + offset, !level);
    at = slot + 9;
  endtask

  task automatic test_parity_inject();
    int at;
    int flows [$];
    int checked;
    int expected;
    int errors_before;
    errors_before = error_total;
    $display("case parity_inject");
    reset_pipe();

    $display("  idle pipe: cfg_inject_flow_parity changed at slot-1 to slot+6, from 1 and from 0");
    at = cycle + 4;
    for (int level = 1; level >= 0; level--) begin
      for (int offset = -1; offset <= 6; offset++) inject_trial(1'b0, level[0], offset, at, flows);
    end
    $display("  held pipe: cfg_inject_flow_parity changed at slot-3 and at slot");
    at += 4;
    for (int level = 1; level >= 0; level--) begin
      inject_trial(1'b1, level[0], -3, at, flows);
      inject_trial(1'b1, level[0], 0, at, flows);
    end
    plan_inject(at, 1'b0);

    // space the reads so that their flow parity events can be told apart
    at = plan_reads(at + 8, flows, EVENT_SPACING, "read back");
    finish_batch(1'b1, checked);
    expected = 0;
    foreach (read_fault[id]) expected += read_fault[id];
    if (parity_events.size() != expected)
      fail($sformatf("parity_inject: %0d flow parity events in all, expected %0d", parity_events.size(), expected));
    $display("  %0d flows read back, %0d with injected parity", checked, expected);
    end_case("parity_inject", errors_before);
  endtask

  // ---------------------------------------------------------------- main

  initial begin
    string names [$];
    bit known;
    for (int t = 0; t < TAGS; t++) tag_owner[t] = -1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "all";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("rce_pipe_table_tb: test %s, seed %0d", test_name, seed);
    @(tick);

    names = '{"staged_beats", "back_to_back", "clear_in_flight", "parity_inject"};
    known = test_name == "all";
    foreach (names[n]) begin
      if (test_name != "all" && test_name != names[n]) continue;
      known = 1'b1;
      case (names[n])
        "staged_beats": test_staged_beats();
        "back_to_back": test_back_to_back();
        "clear_in_flight": test_clear_in_flight();
        "parity_inject": test_parity_inject();
      endcase
    end
    if (!known) fail($sformatf("unknown test %s", test_name));

    $display("%0d cycles, %0d operations", cycle, op_count);
    if (error_total > 0) begin
      $display("rce_pipe_table_tb: FAIL (%0d errors)", error_total);
      $fatal(1, "rce_pipe_table_tb: %0d errors", error_total);
    end
    $display("rce_pipe_table_tb: PASS");
    $finish;
  end

endmodule
