// Pampas-RCE reference model

package rce_model_pkg;

  import rce_pkg::*;

  // Latencies that the documents leave open. The bench places a command's
  // operation by filling the pipe until COMMAND_REACH cycles after the CMD
  // handshake, and judges a level that crosses the spine within the window.
  parameter int COMMAND_REACH = 32;
  parameter int SETTING_REACH = 40;
  parameter int LEVEL_WINDOW = 48;
  parameter int COMPLETION_WINDOW = 128;
  parameter int TIMEOUT_SLACK = 64;
  parameter int AGING_GUARD = 24;

  // AXI responses
  parameter logic [1:0] RESP_OKAY = 2'd0;
  parameter logic [1:0] RESP_SLVERR = 2'd2;
  parameter logic [1:0] RESP_DECERR = 2'd3;

  // register addresses
  parameter logic [15:0] A_ID = 16'h0000;
  parameter logic [15:0] A_STATUS = 16'h0004;
  parameter logic [15:0] A_CONTROL = 16'h0008;
  parameter logic [15:0] A_AGE_INTERVAL = 16'h000C;
  parameter logic [15:0] A_AGE_THRESHOLD = 16'h0010;
  parameter logic [15:0] A_IRQ_ENABLE = 16'h0014;
  parameter logic [15:0] A_ERR_SUMMARY = 16'h0018;
  parameter logic [15:0] A_ERR_CLEAR = 16'h001C;
  parameter logic [15:0] A_CMD = 16'h0020;
  parameter logic [15:0] A_CMD_STATUS = 16'h0024;
  parameter logic [15:0] A_STAGE = 16'h0040;
  parameter logic [15:0] A_RDATA = 16'h0080;
  parameter logic [15:0] A_ERR_FLAGS = 16'h0100;
  parameter logic [15:0] A_ERR_COUNT = 16'h0104;
  parameter logic [31:0] ID_VALUE = 32'h52434531;

  // command results
  parameter logic [2:0] CR_NONE = 3'd0;
  parameter logic [2:0] CR_DONE = 3'd1;
  parameter logic [2:0] CR_DATA_ERROR = 3'd2;
  parameter logic [2:0] CR_TIMEOUT = 3'd3;
  parameter logic [2:0] CR_ABORTED = 3'd4;

  parameter int NEVER = 32'h7fff_ffff;
  parameter int INIT_OPERATIONS = 2 * RULE_ROWS;
  parameter int KEY_BYTES = KEY_W / 8;

  typedef struct packed {
    logic [2:0] code;
    logic [2:0] way;
    logic [8:0] index;
    logic [3:0] beat;
    logic [5:0] mask;
    logic [3:0] tag;
  } table_op_t;

  typedef struct packed {
    logic valid;
    logic [RESULT_W-1:0] result;
  } egress_t;

  typedef struct {
    int slot;
    table_op_t op;
    bit error;
    logic [127:0] data;
    logic [31:0] unknown;
  } completion_t;

  // per-byte tables of the way index, built once from rce_pkg::way_index
  logic [5:0] index_table [WAYS][KEY_BYTES][256];
  bit index_table_ready = 0;

  function automatic void build_index_table();
    logic [5:0] column [WAYS][KEY_W];
    logic [KEY_W-1:0] unit;
    for (int w = 0; w < WAYS; w++) begin
      for (int i = 0; i < KEY_W; i++) begin
        unit = '0;
        unit[i] = 1'b1;
        column[w][i] = way_index(unit, w);
      end
      for (int b = 0; b < KEY_BYTES; b++) begin
        for (int v = 0; v < 256; v++) begin
          logic [5:0] x;
          x = '0;
          for (int k = 0; k < 8; k++) begin
            if (v[k]) x ^= column[w][8 * b + k];
          end
          index_table[w][b][v] = x;
        end
      end
    end
    index_table_ready = 1;
  endfunction

  // the CRC is linear with a zero start, so it is the XOR of per-byte terms
  function automatic logic [5:0] fast_index(logic [KEY_W-1:0] key, int way);
    logic [5:0] x;
    x = '0;
    for (int b = 0; b < KEY_BYTES; b++) begin
      x ^= index_table[way][b][key[8 * b +: 8]];
    end
    return x;
  endfunction

  function automatic logic [RULE_W-1:0] rule_row_of(logic [RULE_DATA_W-1:0] data);
    logic [RULE_W-1:0] row;
    row = '0;
    row[RULE_DATA_W-1:0] = data;
    row[E_PARITY +: RULE_PARITY_W] = rule_parity(data);
    return row;
  endfunction

  // value that a level may show, with the time it takes to become certain
  class level_history;
    int cycle[$];
    int window[$];
    logic [63:0] value[$];

    function new(logic [63:0] start);
      cycle.push_back(-NEVER);
      window.push_back(0);
      value.push_back(start);
    endfunction

    function void push(int at, logic [63:0] v, int w);
      if (v === value[value.size() - 1] && at >= cycle[cycle.size() - 1]) return;
      cycle.push_back(at);
      window.push_back(w);
      value.push_back(v);
      if (cycle.size() > 256) begin
        void'(cycle.pop_front());
        void'(window.pop_front());
        void'(value.pop_front());
      end
    endfunction

    function logic [63:0] latest();
      return value[value.size() - 1];
    endfunction

    // a value seen at cycle t is accepted while each later change is still in its window
    function bit ok(int t, logic [63:0] v, logic [63:0] mask);
      for (int i = value.size() - 1; i >= 0; i--) begin
        if (cycle[i] > t) continue;
        if (((value[i] ^ v) & mask) == 0) return 1;
        if (cycle[i] + window[i] < t) return 0;
      end
      return 0;
    endfunction

    function bit settled(int t);
      return cycle[cycle.size() - 1] + window[window.size() - 1] < t;
    endfunction

    function int last_change();
      return cycle[cycle.size() - 1];
    endfunction
  endclass

  // one pipe: its rule ways, flow bank, slot order, aging and error collection
  class rce_pipe_model;
    int number;

    logic [RULE_W-1:0] rule_row [WAYS][RULE_ROWS];
    bit rule_fault [WAYS][RULE_ROWS];
    bit rule_parity_unknown [WAYS][RULE_ROWS];
    logic [FLOW_DATA_W-1:0] flow_entry [FLOWS];
    bit flow_fault [FLOWS];
    int flow_written [FLOWS];

    // settings as the pipe sees them; a new miss_punt is taken somewhere in a window
    bit miss_punt;
    bit miss_punt_next;
    int miss_punt_until;
    logic [RESULT_W-1:0] last_mask;
    bit last_miss;
    bit inject_rule;
    bit inject_flow;
    logic [7:0] threshold;

    // reset and initialization
    bit in_reset;
    int release_cycle;
    int init_first;
    int init_count;
    int init_last_slot;
    int ready_slot;

    // ingress contract
    int run_length;

    // pending table operation
    bit pending;
    table_op_t pending_op;

    // aging
    bit aging;
    int period;
    int next_end;
    int ambiguous;
    int sweep_left;
    int sweep_flow;
    logic [7:0] sweep_threshold;
    int last_sweep_slot;

    // error collection of this pipe
    logic [ERR_W-1:0] flags;
    int count;
    int last_event;
    level_history errors;
    level_history ready_level;

    completion_t completions[$];

    // statistics
    int lookups;
    int hit_count;
    int miss_count;
    int not_ready_count;
    int table_ops;
    int aging_ops;
    int event_count [ERR_W];

    function new(int n);
      number = n;
      errors = new(0);
      ready_level = new(0);
      clear_tables();
      miss_punt = 0;
      miss_punt_next = 0;
      miss_punt_until = -NEVER;
      last_mask = '0;
      inject_rule = 0;
      inject_flow = 0;
      threshold = 0;
      in_reset = 1;
      release_cycle = NEVER;
      init_first = 1;
      init_count = 0;
      init_last_slot = NEVER;
      ready_slot = NEVER;
      run_length = 0;
      pending = 0;
      aging = 0;
      period = 0;
      next_end = NEVER;
      ambiguous = 0;
      sweep_left = 0;
      sweep_flow = 0;
      sweep_threshold = 0;
      last_sweep_slot = -NEVER;
      flags = '0;
      count = 0;
      last_event = -NEVER;
      lookups = 0;
      hit_count = 0;
      miss_count = 0;
      not_ready_count = 0;
      table_ops = 0;
      aging_ops = 0;
      for (int i = 0; i < ERR_W; i++) event_count[i] = 0;
    endfunction

    function void clear_tables();
      for (int w = 0; w < WAYS; w++) begin
        for (int r = 0; r < RULE_ROWS; r++) begin
          rule_row[w][r] = '0;
          rule_fault[w][r] = 0;
          rule_parity_unknown[w][r] = 0;
        end
      end
      for (int f = 0; f < FLOWS; f++) begin
        flow_entry[f] = '0;
        flow_fault[f] = 0;
        flow_written[f] = -1000000;
      end
    endfunction

    // The parity is checked on the bank data only. An operation one to three slots
    // behind the last write of the entry takes it from a forwarding register, so a
    // fault in the bank copy is seen from the fourth slot on.
    function bit bank_fault(int m, int f);
      return flow_fault[f] && m - flow_written[f] >= 4;
    endfunction

    function void write_back(int m, int f, bit faulty);
      flow_written[f] = m;
      flow_fault[f] = faulty;
    endfunction

    // copy for a replay
    function rce_pipe_model clone();
      rce_pipe_model c;
      c = new(number);
      c.rule_row = rule_row;
      c.rule_fault = rule_fault;
      c.rule_parity_unknown = rule_parity_unknown;
      c.flow_entry = flow_entry;
      c.flow_fault = flow_fault;
      c.flow_written = flow_written;
      c.miss_punt = miss_punt;
      c.miss_punt_next = miss_punt_next;
      c.miss_punt_until = miss_punt_until;
      c.inject_rule = inject_rule;
      c.inject_flow = inject_flow;
      c.threshold = threshold;
      c.in_reset = in_reset;
      c.release_cycle = release_cycle;
      c.init_first = init_first;
      c.init_count = init_count;
      c.init_last_slot = init_last_slot;
      c.ready_slot = ready_slot;
      c.run_length = run_length;
      c.pending = pending;
      c.pending_op = pending_op;
      c.aging = aging;
      c.period = period;
      c.next_end = next_end;
      c.ambiguous = ambiguous;
      c.sweep_left = sweep_left;
      c.sweep_flow = sweep_flow;
      c.sweep_threshold = sweep_threshold;
      c.last_sweep_slot = last_sweep_slot;
      c.flags = flags;
      c.count = count;
      c.last_event = last_event;
      c.errors.cycle = errors.cycle;
      c.errors.window = errors.window;
      c.errors.value = errors.value;
      c.ready_level.cycle = ready_level.cycle;
      c.ready_level.window = ready_level.window;
      c.ready_level.value = ready_level.value;
      c.completions = completions;
      c.lookups = lookups;
      c.hit_count = hit_count;
      c.miss_count = miss_count;
      c.not_ready_count = not_ready_count;
      c.table_ops = table_ops;
      c.aging_ops = aging_ops;
      c.event_count = event_count;
      return c;
    endfunction

    function void add_event(int m, int kind);
      flags[kind] = 1'b1;
      if (count < 16'hFFFF) count++;
      last_event = m;
      event_count[kind]++;
      errors.push(m, {flags, 16'(count)}, LEVEL_WINDOW);
    endfunction

    function void clear_errors(int t, int w);
      flags = '0;
      count = 0;
      errors.push(t, 0, w);
    endfunction

    // rst_n first sampled low at the edge that ends cycle t: no slot from t on takes effect
    function void reset_assert(int t);
      in_reset = 1;
      release_cycle = NEVER;
      pending = 0;
      run_length = 0;
      aging = 0;
      next_end = NEVER;
      sweep_left = 0;
      init_count = 0;
      init_last_slot = NEVER;
      ready_slot = NEVER;
      clear_tables();
      flags = '0;
      count = 0;
      errors.push(t, 0, LEVEL_WINDOW);
      ready_level.push(t, 0, LEVEL_WINDOW);
      completions.delete();
    endfunction

    // rst_n high from cycle t on: descriptors from t + 3 are taken, and initialization
    // starts in slot t + init_first
    function void reset_release(int t);
      in_reset = 0;
      release_cycle = t;
    endfunction

    function void schedule_miss_punt(bit value, int from_slot);
      miss_punt = miss_punt_next;
      miss_punt_next = value;
      miss_punt_until = from_slot;
    endfunction

    function void op_arrive(table_op_t op);
      pending = 1;
      pending_op = op;
    endfunction

    // aging: a sweep may start in slot first_slot, and every period cycles after
    function void aging_start(int first_slot, int cycles, int ambiguous_slots);
      aging = 1;
      period = cycles;
      next_end = first_slot;
      ambiguous = ambiguous_slots;
      sweep_left = 0;
      sweep_flow = 0;
    endfunction

    function void aging_stop();
      aging = 0;
      next_end = NEVER;
      sweep_left = 0;
    endfunction

    // slots in which the bench must present a descriptor to keep aging defined
    function bit must_busy(int m);
      if (!aging || in_reset) return 0;
      if (m >= next_end - ambiguous && m < next_end) return 1;
      if (sweep_left > 0 && m >= next_end - AGING_GUARD && m < next_end) return 1;
      return 0;
    endfunction

    function bit is_ready(int m);
      return !in_reset && m >= ready_slot;
    endfunction

    // one slot: a descriptor presented in ingress cycle m, or a free slot
    function egress_t slot(int m, bit valid, logic [DESC_W-1:0] desc, logic [RULE_W-1:0] staged);
      egress_t out;
      out = '0;
      last_mask = '0;
      last_miss = 0;
      if (in_reset || m < release_cycle + init_first) return out;
      if (m >= miss_punt_until) miss_punt = miss_punt_next;

      if (aging && m == next_end) begin
        if (sweep_left > 0) begin
          add_event(m, ERR_AGE_OVERRUN);
        end else begin
          sweep_left = FLOWS;
          sweep_flow = 0;
          sweep_threshold = threshold;
        end
        next_end += period;
      end

      if (valid && m >= release_cycle + RESET_DEPTH) begin
        run_length++;
        if (run_length >= 6 && is_ready(m)) add_event(m, ERR_CONTRACT);
        out = lookup(m, desc);
      end else begin
        run_length = 0;
        free_slot(m, staged);
      end
      return out;
    endfunction

    function egress_t lookup(int m, logic [DESC_W-1:0] desc);
      egress_t out;
      logic [KEY_W-1:0] key;
      logic [5:0] ttl;
      logic [5:0] row [WAYS];
      logic [RULE_W-1:0] entry;
      logic [FLOW_DATA_W-1:0] flow;
      logic [8:0] pointer;
      logic [1:0] action;
      bit parity_error;
      bit expired;
      bit flow_bad;
      int hits;
      int first;

      key = desc[KEY_W-1:0];
      ttl = desc[D_BASE + BASE_TTL +: TTL_W];
      out.valid = 1'b1;
      out.result = '0;
      out.result[R_HANDLE +: 56] = desc[D_HANDLE +: 56];
      out.result[R_PATH +: 24] = desc[D_PATH +: 24];
      out.result[R_INDEX +: 8] = desc[D_INDEX +: 8];
      lookups++;

      if (!is_ready(m)) begin
        out.result[R_TTL +: TTL_W] = ttl;
        out.result[R_PUNT] = 1'b1;
        out.result[R_STATUS +: 4] = ST_NOT_READY;
        not_ready_count++;
        return out;
      end

      expired = ttl <= 1;
      out.result[R_TTL +: TTL_W] = (ttl == 0) ? 6'd0 : ttl - 6'd1;

      parity_error = 0;
      hits = 0;
      first = -1;
      for (int w = 0; w < WAYS; w++) begin
        row[w] = fast_index(key, w);
        entry = rule_row[w][row[w]];
        if (rule_fault[w][row[w]]) parity_error = 1;
        if (entry[E_VALID] && entry[KEY_W-1:0] == key) begin
          hits++;
          if (first < 0) first = w;
        end
      end

      if (parity_error) begin
        add_event(m, ERR_RULE_PARITY);
        out.result[R_PUNT] = 1'b1;
        out.result[R_STATUS +: 4] = ST_RULE_PARITY;
        return out;
      end

      if (hits == 0) begin
        miss_count++;
        out.result[R_DROP] = expired;
        out.result[R_PUNT] = miss_punt;
        last_miss = 1;
        if (m < miss_punt_until && miss_punt != miss_punt_next) last_mask[R_PUNT] = 1'b1;
        out.result[R_STATUS +: 4] = expired ? ST_TTL_EXPIRED : ST_MISS;
        return out;
      end

      hit_count++;
      if (hits > 1) add_event(m, ERR_MULTI_HIT);
      entry = rule_row[first][row[first]];
      action = entry[E_ACTION +: 2];
      out.result[R_WAY +: 3] = 3'(first);
      out.result[R_DROP] = action[A_DROP] | expired;
      out.result[R_PUNT] = action[A_PUNT];
      out.result[R_PATH +: 24] = entry[E_PATH +: 24];
      out.result[R_INDEX +: 8] = entry[E_INDEX +: 8];
      flow_bad = 0;

      if (entry[E_ENABLE]) begin
        pointer = entry[E_POINTER +: 9];
        out.result[R_FLOW +: 9] = pointer;
        flow = flow_entry[pointer];
        if (bank_fault(m, pointer)) begin
          add_event(m, ERR_FLOW_PARITY);
          flow[F_BAD] = 1'b1;
          flow_entry[pointer] = flow;
          flow_bad = 1;
        end else if (flow[F_BAD]) begin
          flow_bad = 1;
        end else if (!flow[F_VALID]) begin
          flow = '0;
          flow[F_VALID] = 1'b1;
          flow[F_PATH +: 24] = entry[E_PATH +: 24];
          flow[F_INDEX +: 8] = entry[E_INDEX +: 8];
          flow[F_COUNT +: COUNT_W] = 1;
          flow[F_BYTES +: BYTES_W] = 32'(desc[D_LENGTH +: 16]);
          flow_entry[pointer] = flow;
        end else begin
          flow[F_SEQ +: SEQ_W] = flow[F_SEQ +: SEQ_W] + 16'd1;
          flow[F_COUNT +: COUNT_W] = flow[F_COUNT +: COUNT_W] + 24'd1;
          flow[F_AGE +: AGE_W] = '0;
          flow[F_BYTES +: BYTES_W] = flow[F_BYTES +: BYTES_W] + 32'(desc[D_LENGTH +: 16]);
          flow_entry[pointer] = flow;
        end
        write_back(m, pointer, 0);
        if (flow_bad) begin
          out.result[R_PATH +: 24] = desc[D_PATH +: 24];
          out.result[R_INDEX +: 8] = desc[D_INDEX +: 8];
          out.result[R_PUNT] = 1'b1;
        end else begin
          out.result[R_PATH +: 24] = flow[F_PATH +: 24];
          out.result[R_INDEX +: 8] = flow[F_INDEX +: 8];
          out.result[R_SEQ +: 16] = flow[F_SEQ +: SEQ_W];
        end
      end

      if (flow_bad) out.result[R_STATUS +: 4] = ST_FLOW_BAD;
      else if (expired) out.result[R_STATUS +: 4] = ST_TTL_EXPIRED;
      else if (hits > 1) out.result[R_STATUS +: 4] = ST_MULTI_HIT;
      else out.result[R_STATUS +: 4] = ST_HIT;
      return out;
    endfunction

    // a free slot goes to initialization, the pending operation or aging
    function void free_slot(int m, logic [RULE_W-1:0] staged);
      if (init_count < INIT_OPERATIONS) begin
        if (init_count < RULE_ROWS) begin
          for (int w = 0; w < WAYS; w++) begin
            rule_row[w][init_count] = '0;
            rule_fault[w][init_count] = 0;
            rule_parity_unknown[w][init_count] = 0;
          end
        end
        for (int b = 0; b < FLOW_BANKS; b++) begin
          flow_entry[b * FLOW_ROWS + init_count] = '0;
          write_back(m, b * FLOW_ROWS + init_count, 0);
        end
        init_count++;
        if (init_count == INIT_OPERATIONS) begin
          init_last_slot = m;
          ready_slot = m + 7;
          ready_level.push(m + 9, 1, LEVEL_WINDOW);
        end
        return;
      end
      if (pending) begin
        pending = 0;
        execute(m, pending_op, staged);
        return;
      end
      if (sweep_left > 0) begin
        age_flow(m, sweep_flow);
        sweep_flow++;
        sweep_left--;
        last_sweep_slot = m;
      end
    endfunction

    function void age_flow(int m, int f);
      logic [FLOW_DATA_W-1:0] flow;
      logic [AGE_W-1:0] age;
      aging_ops++;
      flow = flow_entry[f];
      if (bank_fault(m, f)) begin
        add_event(m, ERR_FLOW_PARITY);
        flow[F_BAD] = 1'b1;
        flow_entry[f] = flow;
        write_back(m, f, 0);
      end else if (flow[F_VALID] && !flow[F_BAD]) begin
        age = flow[F_AGE +: AGE_W];
        if (age != 8'hFF) age++;
        flow[F_AGE +: AGE_W] = age;
        if (age >= sweep_threshold) flow[F_VALID] = 1'b0;
        flow_entry[f] = flow;
        write_back(m, f, 0);
      end
    endfunction

    function void execute(int m, table_op_t op, logic [RULE_W-1:0] staged);
      completion_t c;
      logic [FLOW_DATA_W-1:0] flow;
      logic [FLOW_DATA_W-1:0] written;
      logic [RULE_W-1:0] entry;
      int w;
      int r;
      int f;
      bit failed;

      table_ops++;
      c.slot = m;
      c.op = op;
      c.error = 0;
      c.data = '0;
      c.unknown = '0;
      w = op.way;
      r = op.index[5:0];
      f = op.index;

      case (op.code)
        OP_RULE_WRITE: begin
          rule_row[w][r] = rule_row_of(staged[RULE_DATA_W-1:0]);
          rule_fault[w][r] = inject_rule;
          rule_parity_unknown[w][r] = inject_rule;
        end
        OP_RULE_READ: begin
          entry = rule_row[w][r];
          c.data[31:0] = entry[32 * op.beat +: 32];
          c.error = rule_fault[w][r];
          if (rule_parity_unknown[w][r]) begin
            for (int i = 0; i < 32; i++) begin
              int bit_index;
              bit_index = 32 * op.beat + i;
              if (bit_index >= E_PARITY && bit_index < E_PARITY + RULE_PARITY_W) c.unknown[i] = 1'b1;
            end
          end
        end
        OP_FLOW_WRITE: begin
          flow = flow_entry[f];
          failed = bank_fault(m, f);
          if (failed) add_event(m, ERR_FLOW_PARITY);
          // a data error is reported by reads only, since only they return data
          c.error = 0;
          written = flow;
          if (op.mask[M_PIN]) begin
            written[F_VALID] = staged[F_VALID];
            written[F_PATH +: 24] = staged[F_PATH +: 24];
            written[F_INDEX +: 8] = staged[F_INDEX +: 8];
          end
          if (op.mask[M_SEQ]) written[F_SEQ +: SEQ_W] = staged[F_SEQ +: SEQ_W];
          if (op.mask[M_COUNT]) written[F_COUNT +: COUNT_W] = staged[F_COUNT +: COUNT_W];
          if (op.mask[M_AGE]) written[F_AGE +: AGE_W] = staged[F_AGE +: AGE_W];
          if (op.mask[M_BYTES]) written[F_BYTES +: BYTES_W] = staged[F_BYTES +: BYTES_W];
          if (op.mask[M_BAD]) written[F_BAD] = staged[F_BAD];
          else written[F_BAD] = flow[F_BAD] | failed;
          flow_entry[f] = written;
          write_back(m, f, inject_flow);
        end
        OP_FLOW_READ: begin
          flow = flow_entry[f];
          failed = bank_fault(m, f);
          if (failed) add_event(m, ERR_FLOW_PARITY);
          c.error = failed | flow[F_BAD];
          c.data[FLOW_DATA_W-1:0] = flow;
          c.data[F_PARITY +: FLOW_PARITY_W] = flow_parity(flow);
        end
        default: ;
      endcase
      completions.push_back(c);
    endfunction
  endclass

  // the whole block: eight pipes, the register file and the sequencer
  class rce_model;
    rce_pipe_model pipe [PIPES];

    // register file
    logic [2:0] control;
    logic [15:0] age_interval;
    logic [7:0] age_threshold;
    logic [7:0] irq_enable;
    logic [RULE_W-1:0] staged;

    // command state
    bit busy;
    logic [2:0] result;
    logic [3:0] tag;
    logic [3:0] tag_count;
    int command_pipe;
    table_op_t command_op;
    int command_accept;
    bit command_executed;
    int command_slot;
    logic [31:0] command_unknown;
    logic [31:0] rdata [4];

    // clk side
    bit core_in_reset;
    bit axi_in_reset;
    bit irq_level;

    level_history command_status;
    level_history read_data [4];
    level_history irq_history;
    level_history core_ready;

    function new();
      if (!index_table_ready) build_index_table();
      for (int p = 0; p < PIPES; p++) pipe[p] = new(p);
      command_status = new(0);
      for (int k = 0; k < 4; k++) read_data[k] = new(0);
      irq_history = new(0);
      core_ready = new(0);
      register_reset();
      core_in_reset = 1;
      axi_in_reset = 1;
      irq_level = 0;
      for (int k = 0; k < 4; k++) rdata[k] = '0;
    endfunction

    function void register_reset();
      control = '0;
      age_interval = '0;
      age_threshold = '0;
      irq_enable = '0;
      staged = '0;
      busy = 0;
      result = CR_NONE;
      tag = '0;
      tag_count = '0;
      command_pipe = -1;
      command_executed = 0;
      command_unknown = '0;
    endfunction

    function logic [31:0] command_status_value();
      return {24'd0, tag, result, busy};
    endfunction

    function logic [7:0] summary();
      logic [7:0] s;
      for (int p = 0; p < PIPES; p++) s[p] = |pipe[p].flags;
      return s;
    endfunction

    function bit all_ready(int m);
      for (int p = 0; p < PIPES; p++) begin
        if (!pipe[p].is_ready(m)) return 0;
      end
      return 1;
    endfunction

    function void update_irq(int t);
      bit level;
      level = |(summary() & irq_enable);
      if (level != irq_level) begin
        irq_level = level;
        irq_history.push(t, level, LEVEL_WINDOW);
      end
    endfunction

    function void core_reset_assert(int t);
      core_in_reset = 1;
      for (int p = 0; p < PIPES; p++) pipe[p].reset_assert(t);
      staged = '0;
      for (int k = 0; k < 4; k++) begin
        rdata[k] = '0;
        read_data[k].push(t, 0, LEVEL_WINDOW);
      end
      // the register file sees the core leave ready within two axi_clk cycles of the reset acting
      core_ready.push(t, 0, 12);
      // a completion still inside the pipe when the reset acts never reaches the sequencer
      if (!busy && command_executed && result != CR_ABORTED && t + 4 <= command_slot + 10) begin
        result = CR_ABORTED;
        command_status.push(t, command_status_value(), LEVEL_WINDOW);
      end else if (!busy && command_executed && t < command_slot + 64 && t + 4 > command_slot + 10) begin
        $display("BENCH NOTE rst_n %0d cycles after a command's slot: its end is not defined", t - command_slot);
      end
      if (busy) begin
        busy = 0;
        result = CR_ABORTED;
        command_status.push(t, command_status_value(), LEVEL_WINDOW);
      end
      update_irq(t);
    endfunction

    function void core_reset_release(int t);
      core_in_reset = 0;
      for (int p = 0; p < PIPES; p++) pipe[p].reset_release(t);
    endfunction

    // axi_rst_n sampled low: the register file and sequencer return to reset
    function void axi_reset_assert(int t);
      axi_in_reset = 1;
      register_reset();
      command_status.push(t, 0, 8);
      for (int p = 0; p < PIPES; p++) pipe[p].schedule_miss_punt(0, t + SETTING_REACH);
      for (int p = 0; p < PIPES; p++) begin
        pipe[p].pending = 0;
      end
      update_irq(t);
    endfunction

    function void axi_reset_release(int t);
      axi_in_reset = 0;
    endfunction

    // settings reach the pipes after the bench has let them settle
    function void apply_settings();
      for (int p = 0; p < PIPES; p++) begin
        pipe[p].inject_rule = control[1];
        pipe[p].inject_flow = control[2];
        pipe[p].threshold = age_threshold;
      end
    endfunction

    function bit decoded(logic [15:0] address);
      logic [15:0] a;
      a = {address[15:2], 2'b00};
      if (a <= A_CMD_STATUS) return 1;
      if (a >= A_STAGE && a < A_STAGE + 16'd64) return 1;
      if (a >= A_RDATA && a < A_RDATA + 16'd16) return 1;
      if (a >= A_ERR_FLAGS && a < A_ERR_FLAGS + 16'd64) return 1;
      return 0;
    endfunction

    function logic [31:0] merge(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe);
      logic [31:0] v;
      v = old_value;
      for (int b = 0; b < 4; b++) begin
        if (strobe[b]) v[8 * b +: 8] = data[8 * b +: 8];
      end
      return v;
    endfunction

    // AXI write accepted in cycle t; returns the expected response
    function logic [1:0] write(int t, logic [15:0] address, logic [31:0] data, logic [3:0] strobe, bit ready_now);
      logic [15:0] a;
      a = {address[15:2], 2'b00};
      if (!decoded(a)) return RESP_DECERR;
      case (a)
        A_CONTROL: begin
          control = 3'(merge({29'd0, control}, data, strobe));
          return RESP_OKAY;
        end
        A_AGE_INTERVAL: begin
          age_interval = 16'(merge({16'd0, age_interval}, data, strobe));
          return RESP_OKAY;
        end
        A_AGE_THRESHOLD: begin
          age_threshold = 8'(merge({24'd0, age_threshold}, data, strobe));
          return RESP_OKAY;
        end
        A_IRQ_ENABLE: begin
          irq_enable = 8'(merge({24'd0, irq_enable}, data, strobe));
          update_irq(t);
          return RESP_OKAY;
        end
        A_ERR_CLEAR: begin
          for (int p = 0; p < PIPES; p++) pipe[p].clear_errors(t, LEVEL_WINDOW);
          update_irq(t);
          return RESP_OKAY;
        end
        A_CMD: return command(t, data, strobe, ready_now);
        default: begin
          if (a >= A_STAGE && a < A_STAGE + 16'd64) begin
            if (strobe != 4'hF || !ready_now || busy) return RESP_SLVERR;
            staged[32 * ((a - A_STAGE) >> 2) +: 32] = data;
            return RESP_OKAY;
          end
          return RESP_OKAY;
        end
      endcase
    endfunction

    function logic [1:0] command(int t, logic [31:0] data, logic [3:0] strobe, bit ready_now);
      logic [2:0] code;
      logic [2:0] way;
      logic [8:0] index;
      code = data[2:0];
      way = data[8:6];
      index = data[17:9];
      if (strobe != 4'hF || !ready_now || busy) return RESP_SLVERR;
      if (code > OP_FLOW_READ) return RESP_SLVERR;
      if (code <= OP_RULE_READ && (way >= WAYS || index[8:6] != 0)) return RESP_SLVERR;
      tag_count = tag_count + 4'd1;
      tag = tag_count;
      busy = 1;
      command_pipe = data[5:3];
      command_op.code = code;
      command_op.way = way;
      command_op.index = index;
      command_op.beat = data[21:18];
      command_op.mask = data[27:22];
      command_op.tag = tag;
      command_accept = t;
      command_executed = 0;
      command_status.push(t, command_status_value(), 0);
      return RESP_OKAY;
    endfunction

    // completions and timeouts after the slots of cycle t
    function void collect(int t);
      for (int p = 0; p < PIPES; p++) begin
        while (pipe[p].completions.size() > 0) begin
          completion_t c;
          c = pipe[p].completions.pop_front();
          if (busy && !command_executed && p == command_pipe && c.op.tag == tag) begin
            command_executed = 1;
            command_slot = c.slot;
            if (c.slot - command_accept > TIMEOUT_CYCLES - TIMEOUT_SLACK) begin
              $display("BENCH NOTE pipe %0d command slot %0d too close to its timeout", p, c.slot);
            end
            busy = 0;
            result = c.error ? CR_DATA_ERROR : CR_DONE;
            command_status.push(c.slot, command_status_value(), COMPLETION_WINDOW);
            if (c.op.code == OP_RULE_READ) begin
              rdata[0] = c.data[31:0];
              command_unknown = c.unknown;
              read_data[0].push(c.slot, c.data[31:0], COMPLETION_WINDOW);
            end else if (c.op.code == OP_FLOW_READ) begin
              for (int k = 0; k < 4; k++) begin
                rdata[k] = c.data[32 * k +: 32];
                read_data[k].push(c.slot, c.data[32 * k +: 32], COMPLETION_WINDOW);
              end
              command_unknown = '0;
            end
          end
        end
      end
      if (busy && !command_executed && t == command_accept + TIMEOUT_CYCLES) begin
        busy = 0;
        result = CR_TIMEOUT;
        command_status.push(t, command_status_value(), TIMEOUT_SLACK);
      end
      if (!core_in_reset && core_ready.latest() == 0) begin
        int last;
        bit done;
        done = 1;
        last = 0;
        for (int p = 0; p < PIPES; p++) begin
          if (pipe[p].init_count < INIT_OPERATIONS) done = 0;
          else if (pipe[p].init_last_slot > last) last = pipe[p].init_last_slot;
        end
        if (done) core_ready.push(last + 9, 1, LEVEL_WINDOW);
      end
      update_irq(t);
    endfunction

    // readiness as the register file sees it, when it is certain at cycle t
    function bit ready_certain(int t, output bit value);
      value = core_ready.latest()[0];
      if (core_ready.last_change() > t) begin
        value = !value;
        return core_ready.cycle[core_ready.cycle.size() - 2] + core_ready.window[core_ready.window.size() - 2] < t;
      end
      return core_ready.settled(t);
    endfunction
  endclass

endpackage
