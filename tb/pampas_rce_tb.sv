// Pampas-RCE top-level testbench

module pampas_rce_tb;

  import rce_pkg::*;
  import rce_model_pkg::*;

  localparam int MODE_IDLE = 0;
  localparam int MODE_RATE = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_SCRIPT = 3;
  localparam int MODE_PROBE = 4;

  localparam int AXI_LIMIT = 256;
  localparam int CYCLE_LIMIT = 60000;
  localparam int ERROR_LIMIT = 40;
  localparam int RING = 16;

  typedef struct packed {
    logic valid;
    logic [DESC_W-1:0] desc;
  } slot_entry_t;

  typedef struct {
    logic [KEY_W-1:0] key;
    int way;
    logic [23:0] path;
    logic [7:0] index;
    logic [1:0] action;
    logic [8:0] pointer;
    bit enable;
    bit valid;
  } rule_t;

  // scheduled ingress of one pipe, by cycle
  class pipe_script;
    slot_entry_t at [int];
    bit movable [int];
  endclass

  // keys that a pipe's traffic draws from
  class key_pool;
    logic [KEY_W-1:0] keys [$];
    int miss_percent;
    int low_ttl_percent;
  endclass

  // the aging probe of one pipe
  class probe_record;
    bit active;
    bit found;
    int start;
    int found_slot;
    logic [KEY_W-1:0] key;
    rce_pipe_model snapshot;
    slot_entry_t log [$];
    egress_t seen [$];
  endclass

  // clocks and ports
  logic clk;
  logic axi_clk;
  logic pin_rst_n;
  logic pin_axi_rst_n;
  logic pin_ing_valid [PIPES];
  logic [DESC_W-1:0] pin_ing_desc [PIPES];
  logic pin_egr_valid [PIPES];
  logic [RESULT_W-1:0] pin_egr_result [PIPES];
  logic pin_s_axi_awvalid;
  logic pin_s_axi_awready;
  logic [15:0] pin_s_axi_awaddr;
  logic pin_s_axi_wvalid;
  logic pin_s_axi_wready;
  logic [31:0] pin_s_axi_wdata;
  logic [3:0] pin_s_axi_wstrb;
  logic pin_s_axi_bvalid;
  logic pin_s_axi_bready;
  logic [1:0] pin_s_axi_bresp;
  logic pin_s_axi_arvalid;
  logic pin_s_axi_arready;
  logic [15:0] pin_s_axi_araddr;
  logic pin_s_axi_rvalid;
  logic pin_s_axi_rready;
  logic [31:0] pin_s_axi_rdata;
  logic [1:0] pin_s_axi_rresp;
  logic pin_irq;
  logic scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  pampas_rce dut (
    .clk (clk),
    .axi_clk (axi_clk),
    .rst_n (pin_rst_n),
    .axi_rst_n (pin_axi_rst_n),
    .ing0_valid (pin_ing_valid[0]),
    .ing0_desc (pin_ing_desc[0]),
    .ing1_valid (pin_ing_valid[1]),
    .ing1_desc (pin_ing_desc[1]),
    .ing2_valid (pin_ing_valid[2]),
    .ing2_desc (pin_ing_desc[2]),
    .ing3_valid (pin_ing_valid[3]),
    .ing3_desc (pin_ing_desc[3]),
    .ing4_valid (pin_ing_valid[4]),
    .ing4_desc (pin_ing_desc[4]),
    .ing5_valid (pin_ing_valid[5]),
    .ing5_desc (pin_ing_desc[5]),
    .ing6_valid (pin_ing_valid[6]),
    .ing6_desc (pin_ing_desc[6]),
    .ing7_valid (pin_ing_valid[7]),
    .ing7_desc (pin_ing_desc[7]),
    .egr0_valid (pin_egr_valid[0]),
    .egr0_result (pin_egr_result[0]),
    .egr1_valid (pin_egr_valid[1]),
    .egr1_result (pin_egr_result[1]),
    .egr2_valid (pin_egr_valid[2]),
    .egr2_result (pin_egr_result[2]),
    .egr3_valid (pin_egr_valid[3]),
    .egr3_result (pin_egr_result[3]),
    .egr4_valid (pin_egr_valid[4]),
    .egr4_result (pin_egr_result[4]),
    .egr5_valid (pin_egr_valid[5]),
    .egr5_result (pin_egr_result[5]),
    .egr6_valid (pin_egr_valid[6]),
    .egr6_result (pin_egr_result[6]),
    .egr7_valid (pin_egr_valid[7]),
    .egr7_result (pin_egr_result[7]),
    .s_axi_awvalid (pin_s_axi_awvalid),
    .s_axi_awready (pin_s_axi_awready),
    .s_axi_awaddr (pin_s_axi_awaddr),
    .s_axi_wvalid (pin_s_axi_wvalid),
    .s_axi_wready (pin_s_axi_wready),
    .s_axi_wdata (pin_s_axi_wdata),
    .s_axi_wstrb (pin_s_axi_wstrb),
    .s_axi_bvalid (pin_s_axi_bvalid),
    .s_axi_bready (pin_s_axi_bready),
    .s_axi_bresp (pin_s_axi_bresp),
    .s_axi_arvalid (pin_s_axi_arvalid),
    .s_axi_arready (pin_s_axi_arready),
    .s_axi_araddr (pin_s_axi_araddr),
    .s_axi_rvalid (pin_s_axi_rvalid),
    .s_axi_rready (pin_s_axi_rready),
    .s_axi_rdata (pin_s_axi_rdata),
    .s_axi_rresp (pin_s_axi_rresp),
    .irq (pin_irq),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  // The bench lives in a class so that its tasks are compiled once each rather
  // than copied into every place that calls them; the module only moves port values.
  class pampas_rce_bench;

    // port values as the bench sees and drives them
    logic axi_clk;
    logic rst_n;
    logic axi_rst_n;
    logic ing_valid [PIPES];
    logic [DESC_W-1:0] ing_desc [PIPES];
    logic egr_valid [PIPES];
    logic [RESULT_W-1:0] egr_result [PIPES];
    logic s_axi_awvalid;
    logic s_axi_awready;
    logic [15:0] s_axi_awaddr;
    logic s_axi_wvalid;
    logic s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic [3:0] s_axi_wstrb;
    logic s_axi_bvalid;
    logic s_axi_bready;
    logic [1:0] s_axi_bresp;
    logic s_axi_arvalid;
    logic s_axi_arready;
    logic [15:0] s_axi_araddr;
    logic s_axi_rvalid;
    logic s_axi_rready;
    logic [31:0] s_axi_rdata;
    logic [1:0] s_axi_rresp;
    logic irq;


    // bench state
    rce_model model;
    string test_name;
    int seed;
    real period_ns;
    event cycle_done;
    real half_ns;
    real sample_ns;
    int cycle;
    int error_total;
    int check_total;
    bit egress_check;
    bit axi_check;
    int axi_reset_cycle;
    int axi_release_cycle;
    int core_reset_cycle;
    int handle_count;
    int mode [PIPES];
    int load [PIPES];
    int phase [PIPES];
    int fill_until [PIPES];
    int arrival_cycle [PIPES];
    table_op_t arrival_op [PIPES];
    logic [4:0] recent [PIPES];
    pipe_script script [PIPES];
    key_pool pool [PIPES];
    probe_record probe [PIPES];
    egress_t expect_ring [PIPES][RING];
    logic [RESULT_W-1:0] mask_ring [PIPES][RING];
    bit miss_ring [PIPES][RING];
    logic [55:0] ingress_handle [PIPES][RING];
    bit ingress_seen [PIPES][RING];
    int last_arrival;
    int last_handshake;
    int bready_delay;
    int rready_delay;
    int matched [PIPES];
    int window_start;
    int window_end;
    int latency_min;
    int latency_max;
    int result_total;
    int command_count;
    int print_budget;
    bit irq_watch;
    bit verbose;
    int last_not_ready [PIPES];
    // first slot of initialization after rst_n: t + 1 or t + 2, learned once and then held
    int init_first_learned;
    bit init_open [PIPES];
    rce_pipe_model init_other [PIPES];
    egress_t other_ring [PIPES][RING];
    bit fill_after_init [PIPES];
    // cycles from a CMD handshake to the first slot that its operation can take, once learned
    int reach [PIPES];
    bit reach_probe [PIPES];
    int reach_hit [PIPES];
    logic [7:0] probe_freeze;

    // reporting
    function automatic void fail(string message);
      error_total++;
      if (print_budget > 0) begin
        print_budget--;
        $display("ERROR cycle %0d: %s", cycle, message);
      end
      if (error_total >= ERROR_LIMIT) begin
        $display("too many errors, stopping");
        $display("BENCH FAIL");
        $fatal(1, "pampas_rce_tb: %0d errors", error_total);
      end
    endfunction

    function automatic string result_text(logic [RESULT_W-1:0] r);
      return $sformatf("handle=%h path=%h index=%h ttl=%0d drop=%0b punt=%0b status=%0d way=%0d flow=%0d seq=%0d",
        r[R_HANDLE +: 56], r[R_PATH +: 24], r[R_INDEX +: 8], r[R_TTL +: TTL_W], r[R_DROP], r[R_PUNT],
        r[R_STATUS +: 4], r[R_WAY +: 3], r[R_FLOW +: 9], r[R_SEQ +: 16]);
    endfunction

    function automatic logic [31:0] random_word();
      return $urandom;
    endfunction

    function automatic logic [KEY_W-1:0] random_key();
      logic [KEY_W-1:0] k;
      for (int i = 0; i < KEY_W; i += 32) k[i +: 32] = $urandom;
      return k;
    endfunction

    function automatic logic [DESC_W-1:0] make_desc(int p, logic [KEY_W-1:0] key, int ttl);
      logic [DESC_W-1:0] d;
      for (int i = 0; i < DESC_W; i += 32) d[i +: 32] = $urandom;
      d[KEY_W-1:0] = key;
      d[D_BASE + BASE_TTL +: TTL_W] = 6'(ttl);
      handle_count++;
      d[D_HANDLE +: 56] = {8'(p), 32'($urandom), 16'(handle_count)};
      return d;
    endfunction

    function automatic int random_ttl(int low_percent);
      int r;
      r = $urandom % 100;
      if (r < low_percent / 2) return 0;
      if (r < low_percent) return 1;
      return 2 + ($urandom % 62);
    endfunction

    function automatic logic [DESC_W-1:0] pool_desc(int p);
      logic [KEY_W-1:0] key;
      if (pool[p].keys.size() == 0 || ($urandom % 100) < pool[p].miss_percent) key = random_key();
      else key = pool[p].keys[$urandom % pool[p].keys.size()];
      return make_desc(p, key, random_ttl(pool[p].low_ttl_percent));
    endfunction

    function automatic bit contract_room(int p);
      return $countones(recent[p]) < 5;
    endfunction

    // egress against the model, every cycle
    function automatic void check_egress();
      for (int p = 0; p < PIPES; p++) begin
        egress_t expected;
        egress_t seen;
        logic [RESULT_W-1:0] mask;
        expected = expect_ring[p][cycle % RING];
        mask = mask_ring[p][cycle % RING];
        expect_ring[p][cycle % RING] = '0;
        mask_ring[p][cycle % RING] = '0;
        seen.valid = egr_valid[p];
        seen.result = egr_result[p];
        if (probe[p].active && cycle >= probe[p].start + 10) begin
          probe_observe(p, seen);
          continue;
        end
        if (!egress_check) continue;
        if (reach_probe[p]) begin
          if (seen.valid && seen.result[R_STATUS +: 4] == ST_HIT && reach_hit[p] == NEVER) reach_hit[p] = cycle - 10;
          continue;
        end
        if (init_open[p]) begin
          egress_t other;
          bit first_fits;
          bit second_fits;
          other = other_ring[p][cycle % RING];
          first_fits = seen.valid === expected.valid && (seen.result & ~mask) === ((expected.valid ? expected.result : '0) & ~mask);
          second_fits = seen.valid === other.valid && (seen.result & ~mask) === ((other.valid ? other.result : '0) & ~mask);
          if (first_fits != second_fits) begin
            init_choose(p, first_fits ? 1 : 2);
            if (second_fits) expected = other;
          end
        end
        if (verbose && seen.valid && seen.result[R_STATUS +: 4] == ST_NOT_READY) last_not_ready[p] = cycle;
        if (verbose && seen.valid && seen.result[R_STATUS +: 4] != ST_NOT_READY && last_not_ready[p] > 0) begin
          $display("  pipe %0d: last not-ready result in cycle %0d (slot %0d), model ready from slot %0d, last initialization slot %0d",
            p, last_not_ready[p], last_not_ready[p] - 10, model.pipe[p].ready_slot, model.pipe[p].init_last_slot);
          last_not_ready[p] = 0;
        end
        check_total++;
        if (seen.valid !== expected.valid || (seen.result & ~mask) !== ((expected.valid ? expected.result : '0) & ~mask)) begin
          fail($sformatf("pipe %0d egress valid %b expected %b\n  seen     %s\n  expected %s", p, seen.valid,
            expected.valid, result_text(seen.result), result_text(expected.result)));
        end else if (expected.valid) begin
          result_total++;
          if (cycle >= window_start + 10 && cycle < window_end + 10) matched[p]++;
          measure_latency(p, seen.result);
        end
      end
    endfunction

    function automatic void measure_latency(int p, logic [RESULT_W-1:0] r);
      for (int back = 0; back < RING; back++) begin
        int c;
        c = cycle - back;
        if (c < 0) break;
        if (ingress_seen[p][c % RING] && ingress_handle[p][c % RING] == r[R_HANDLE +: 56]) begin
          if (back < latency_min) latency_min = back;
          if (back > latency_max) latency_max = back;
          return;
        end
      end
    endfunction

    // AXI ports while axi_rst_n holds the register file in reset
    function automatic void check_axi_side();
      if (!axi_check) return;
      if (axi_reset_cycle != NEVER && cycle >= axi_reset_cycle + 2 && (axi_release_cycle == NEVER || cycle < axi_release_cycle)) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail("AXI ready high while axi_rst_n is asserted");
        if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
          fail("AXI response valid while axi_rst_n is asserted");
      end
      if (axi_clk === 1'b0 && irq_watch) begin
        check_total++;
        if (!model.irq_history.ok(cycle, {63'd0, irq}, 64'h1)) fail($sformatf("irq %b not expected", irq));
      end
    endfunction

    // the work of every clk cycle, at its falling edge: check, drive the AXI agent and the ingress
    function automatic void cycle_work();
      cycle++;
      // Judge each side only once its first reset has reached the ports. From a
      // random start the egress registers clear on the edge that ends cycle c + 4
      // and the AXI side's registers on its second edge with axi_rst_n low.
      if (!egress_check && core_reset_cycle != NEVER && cycle > core_reset_cycle + RESET_DEPTH) egress_check = 1;
      if (!axi_check && axi_reset_cycle != NEVER && cycle >= axi_reset_cycle + 2) axi_check = 1;
      check_egress();
      check_axi_side();
      agent_step();
      for (int p = 0; p < PIPES; p++) drive_pipe(p);
      model.collect(cycle);
      if (cycle > CYCLE_LIMIT) begin
        $display("watchdog: cycle limit reached");
        $display("BENCH FAIL");
        $fatal(1, "pampas_rce_tb: watchdog");
      end
    endfunction

    task automatic tick();
      @(cycle_done);
    endtask

    function automatic void drive_pipe(int p);
      slot_entry_t e;
      bit force_busy;
      bit scripted;
      egress_t out;

      if (arrival_cycle[p] == cycle) begin
        model.pipe[p].op_arrive(arrival_op[p]);
        arrival_cycle[p] = NEVER;
      end
      if (fill_after_init[p] && model.pipe[p].init_count == INIT_OPERATIONS) begin
        fill_until[p] = NEVER;
        fill_after_init[p] = 0;
      end

      force_busy = model.pipe[p].must_busy(cycle) || (mode[p] != MODE_SCRIPT && fill_until[p] >= cycle);
      scripted = 0;
      e.valid = 1'b0;
      for (int i = 0; i < DESC_W; i += 32) e.desc[i +: 32] = $urandom;
      case (mode[p])
        MODE_IDLE: e.valid = force_busy;
        MODE_RATE: e.valid = force_busy || ((cycle + phase[p]) % 6 != 0 && contract_room(p));
        MODE_RANDOM: e.valid = force_busy || (($urandom % 100) < load[p] && contract_room(p));
        MODE_SCRIPT: begin
          if (script[p].at.exists(cycle)) begin
            e = script[p].at[cycle];
            script[p].at.delete(cycle);
            scripted = e.valid;
            if (!e.valid && force_busy) begin
              // a free slot that only has to follow a command's arrival moves past the guard
              if (script[p].movable.exists(cycle) && !script[p].at.exists(cycle + 1)) begin
                script[p].at[cycle + 1] = e;
                script[p].movable[cycle + 1] = 1;
              end else begin
                fail($sformatf("bench: scripted free slot of pipe %0d falls in an aging guard", p));
              end
              e.valid = 1'b1;
            end
            if (script[p].movable.exists(cycle)) script[p].movable.delete(cycle);
          end else begin
            e.valid = force_busy || fill_until[p] >= cycle;
          end
        end
        MODE_PROBE: begin
          e.valid = ((cycle - probe[p].start) % 2) == 0;
          if (e.valid) begin
            e.desc = make_desc(p, probe[p].key, 2 + ($urandom % 60));
            scripted = 1;
          end
        end
        default: ;
      endcase
      if (e.valid && !scripted) e.desc = pool_desc(p);

      ing_valid[p] = e.valid;
      ing_desc[p] = e.desc;
      recent[p] = {recent[p][3:0], e.valid};
      ingress_seen[p][cycle % RING] = e.valid;
      ingress_handle[p][cycle % RING] = e.desc[D_HANDLE +: 56];
      if (probe[p].active) probe[p].log.push_back(e);

      out = model.pipe[p].slot(cycle, e.valid, e.desc, model.staged);
      expect_ring[p][(cycle + 10) % RING] = out;
      if (init_open[p]) begin
        other_ring[p][(cycle + 10) % RING] = init_other[p].slot(cycle, e.valid, e.desc, model.staged);
        init_other[p].completions.delete();
        // once both have initialized and every differing result is out, the two agree
        if (model.pipe[p].is_ready(cycle - 12) && init_other[p].is_ready(cycle - 12)) init_open[p] = 0;
      end
      mask_ring[p][(cycle + 10) % RING] = model.pipe[p].last_mask;
      miss_ring[p][(cycle + 10) % RING] = model.pipe[p].last_miss;
    endfunction

    task automatic run(int n);
      repeat (n) tick();
    endtask

    task automatic axi_align();
      if (axi_clk !== 1'b0) tick();
    endtask

    // advance to the next falling clk edge that is followed by a rising axi_clk edge
    task automatic axi_phase();
      do tick(); while (axi_clk !== 1'b0);
    endtask

    // AXI4-Lite master: one request at a time, stepped at the falling clk edge ahead
    // of each rising axi_clk edge; handshakes are judged from values sampled just
    // before that edge
    localparam int AXI_NONE = 0;
    localparam int AXI_WRITE = 1;
    localparam int AXI_READ = 2;
    localparam int AXI_BOTH = 3;

    int agent_kind;
    int agent_state;
    bit agent_raw;
    bit agent_abort;
    bit agent_done;
    bit agent_presenting;
    logic [15:0] agent_address;
    logic [15:0] agent_read_address;
    logic [31:0] agent_data;
    logic [3:0] agent_strobe;
    logic [1:0] agent_response;
    logic [31:0] agent_read_data;
    logic [1:0] agent_read_response;
    logic [31:0] agent_collision_value;
    int agent_write_edge;
    int agent_read_edge;
    int agent_waited;
    int agent_b_delay;
    int agent_r_delay;
    bit agent_aw_done;
    bit agent_w_done;
    bit agent_ar_done;
    bit agent_b_done;
    bit agent_r_done;
    bit pre_awready;
    bit pre_wready;
    bit pre_arready;
    bit pre_bvalid;
    bit pre_rvalid;
    logic [1:0] pre_bresp;
    logic [1:0] pre_rresp;
    logic [31:0] pre_rdata;
    int pre_cycle;


    function automatic void agent_step();
      bit writes;
      bit reads;
      int edge_cycle;
      if (agent_kind == AXI_NONE || agent_done || axi_clk !== 1'b0) return;
      writes = agent_kind == AXI_WRITE || agent_kind == AXI_BOTH;
      reads = agent_kind == AXI_READ || agent_kind == AXI_BOTH;
      edge_cycle = pre_cycle + 1;

      if (agent_state == 1) begin
        if (s_axi_arvalid && pre_arready) begin
          agent_ar_done = 1;
          agent_read_edge = edge_cycle;
          // a read accepted with or before the write sees the old value
          agent_collision_value = expected_read_value(agent_read_address);
        end
        if (s_axi_awvalid && pre_awready) agent_aw_done = 1;
        if (s_axi_wvalid && pre_wready) agent_w_done = 1;
        if (writes && agent_aw_done && agent_w_done && agent_write_edge == NEVER) begin
          agent_write_edge = edge_cycle;
          last_handshake = edge_cycle;
          if (!agent_raw) write_handshake(agent_address, agent_data, agent_strobe, edge_cycle);
        end
        if (agent_aw_done) s_axi_awvalid = 1'b0;
        if (agent_w_done) s_axi_wvalid = 1'b0;
        if (agent_ar_done) s_axi_arvalid = 1'b0;
        if ((!writes || (agent_aw_done && agent_w_done)) && (!reads || agent_ar_done)) begin
          agent_state = 2;
          agent_waited = 0;
          agent_b_delay = bready_delay > 0 ? $urandom % (bready_delay + 1) : 0;
          agent_r_delay = rready_delay > 0 ? $urandom % (rready_delay + 1) : 0;
          s_axi_bready = agent_b_delay == 0;
          s_axi_rready = agent_r_delay == 0;
          return;
        end
        agent_waited++;
        if (agent_abort || agent_waited > AXI_LIMIT) begin
          if (!agent_abort) fail($sformatf("AXI request to %h not accepted", agent_address));
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_arvalid = 1'b0;
          agent_done = 1;
        end
        return;
      end

      if (agent_state == 2) begin
        if (writes && !agent_b_done && s_axi_bready && pre_bvalid) begin
          agent_b_done = 1;
          agent_response = pre_bresp;
        end
        if (reads && !agent_r_done && s_axi_rready && pre_rvalid) begin
          agent_r_done = 1;
          agent_read_data = pre_rdata;
          agent_read_response = pre_rresp;
        end
        if (agent_b_delay > 0) agent_b_delay--;
        if (agent_r_delay > 0) agent_r_delay--;
        s_axi_bready = agent_b_delay == 0 || agent_b_done;
        s_axi_rready = agent_r_delay == 0 || agent_r_done;
        if ((!writes || agent_b_done) && (!reads || agent_r_done)) begin
          s_axi_bready = 1'b1;
          s_axi_rready = 1'b1;
          agent_done = 1;
          if (agent_raw) return;
          if (writes) check_write_response(agent_address, agent_response);
          if (agent_kind == AXI_READ) begin
            check_read(agent_read_address, agent_read_data, agent_read_response, agent_read_edge);
          end else if (agent_kind == AXI_BOTH) begin
            check_total++;
            $display("  write accepted in cycle %0d, read in cycle %0d", agent_write_edge, agent_read_edge);
            if (agent_read_response !== RESP_OKAY || agent_read_data !== agent_collision_value)
              fail($sformatf("read of %h next to a write gave %h, expected %h", agent_read_address, agent_read_data,
                agent_collision_value));
          end
          return;
        end
        agent_waited++;
        if (agent_abort || agent_waited > AXI_LIMIT) begin
          if (!agent_abort) fail($sformatf("AXI request to %h gave no response", agent_address));
          s_axi_bready = 1'b1;
          s_axi_rready = 1'b1;
          agent_done = 1;
        end
        return;
      end

      // present the request
      agent_presenting = 1;
      agent_state = 1;
      agent_waited = 0;
      if (writes) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = agent_address;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = agent_data;
        s_axi_wstrb = agent_strobe;
      end
      if (reads) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = agent_read_address;
      end
    endfunction

    function automatic void agent_start(int kind, logic [15:0] address, logic [31:0] data, logic [3:0] strobe,
                                        logic [15:0] read_address, bit raw);
      agent_kind = kind;
      agent_state = 0;
      agent_raw = raw;
      agent_abort = 0;
      agent_done = 0;
      agent_presenting = 0;
      agent_address = address;
      agent_data = data;
      agent_strobe = strobe;
      agent_read_address = read_address;
      agent_write_edge = NEVER;
      agent_read_edge = NEVER;
      agent_aw_done = 0;
      agent_w_done = 0;
      agent_ar_done = 0;
      agent_b_done = 0;
      agent_r_done = 0;
      agent_response = 2'bxx;
      agent_read_response = 2'bxx;
      agent_read_data = 'x;
    endfunction

    task automatic agent_wait();
      while (!agent_done) tick();
      agent_kind = AXI_NONE;
    endtask

    // model side of a write, at its handshake
    logic [1:0] expected_response;

    function automatic void write_handshake(logic [15:0] address, logic [31:0] data, logic [3:0] strobe, int t);
      bit ready;
      bit certain;
      logic [15:0] a;
      a = {address[15:2], 2'b00};
      certain = model.ready_certain(t, ready);
      if (!certain && (a == A_CMD || (a >= A_STAGE && a < A_STAGE + 16'd64)))
        fail("bench: command or stage write while readiness is unsettled");
      expected_response = model.write(t, address, data, strobe, ready);
      if (a == A_CONTROL) begin
        for (int p = 0; p < PIPES; p++) begin
          bit changed;
          changed = model.control[0] != model.pipe[p].miss_punt_next;
          model.pipe[p].schedule_miss_punt(model.control[0], t + SETTING_REACH);
          // the pipe may take the setting in any stage, so misses already in flight may see it too
          if (changed) begin
            for (int c = cycle + 1; c <= cycle + 10; c++) begin
              if (miss_ring[p][c % RING]) mask_ring[p][c % RING][R_PUNT] = 1'b1;
            end
          end
        end
      end
      if (a == A_CMD && expected_response == RESP_OKAY) begin
        command_count++;
        if ((mode[model.command_pipe] == MODE_IDLE || (mode[model.command_pipe] == MODE_SCRIPT && script[model.command_pipe].at.size() == 0))
            && fill_until[model.command_pipe] < t && !model.pipe[model.command_pipe].aging) begin
          // an idle pipe has no other slot user, so the operation may run at once
          model.pipe[model.command_pipe].op_arrive(model.command_op);
          last_arrival = t;
        end else begin
          arrival_cycle[model.command_pipe] = t + COMMAND_REACH;
          arrival_op[model.command_pipe] = model.command_op;
          last_arrival = t + COMMAND_REACH;
          if (mode[model.command_pipe] != MODE_SCRIPT) fill_until[model.command_pipe] = t + COMMAND_REACH - 1;
        end
      end
    endfunction

    function automatic void check_write_response(logic [15:0] address, logic [1:0] response);
      check_total++;
      if (response !== expected_response)
        fail($sformatf("write to %h answered %0d, expected %0d", address, response, expected_response));
    endfunction

    // value of a register read at handshake t
    function automatic void check_read(logic [15:0] address, logic [31:0] data, logic [1:0] response, int t);
      logic [15:0] a;
      bit good;
      a = {address[15:2], 2'b00};
      check_total++;
      if (!model.decoded(a)) begin
        if (response !== RESP_DECERR) fail($sformatf("read of %h answered %0d, expected DECERR", address, response));
        return;
      end
      if (response !== RESP_OKAY) begin
        fail($sformatf("read of %h answered %0d, expected OKAY", address, response));
        return;
      end
      good = 1;
      if (a == A_ID) good = data === ID_VALUE;
      else if (a == A_STATUS) begin
        good = data[31:16] === 0 && data[7:2] === 0;
        good &= model.core_ready.ok(t, {63'd0, data[0]}, 64'h1);
        good &= model.command_status.ok(t, {63'd0, data[1]}, 64'h1);
        for (int p = 0; p < PIPES; p++) good &= model.pipe[p].ready_level.ok(t, {63'd0, data[8 + p]}, 64'h1);
      end
      else if (a == A_CONTROL) good = data === {29'd0, model.control};
      else if (a == A_AGE_INTERVAL) good = data === {16'd0, model.age_interval};
      else if (a == A_AGE_THRESHOLD) good = data === {24'd0, model.age_threshold};
      else if (a == A_IRQ_ENABLE) good = data === {24'd0, model.irq_enable};
      else if (a == A_ERR_SUMMARY) begin
        good = data[31:8] === 0;
        for (int p = 0; p < PIPES; p++) good &= flags_nonzero_ok(p, t, data[p]);
      end
      else if (a == A_ERR_CLEAR || a == A_CMD || (a >= A_STAGE && a < A_STAGE + 16'd64)) good = data === 0;
      else if (a == A_CMD_STATUS) good = model.command_status.ok(t, {32'd0, data}, 64'hFFFF_FFFF);
      else if (a >= A_RDATA && a < A_RDATA + 16'd16) begin
        int k;
        k = (a - A_RDATA) >> 2;
        good = model.read_data[k].ok(t, {32'd0, data}, {32'd0, k == 0 ? ~model.command_unknown : 32'hFFFF_FFFF});
      end
      else if (a >= A_ERR_FLAGS && a < A_ERR_FLAGS + 16'd64) begin
        int p;
        p = (a - A_ERR_FLAGS) >> 3;
        if (a[2] == 1'b0) begin
          good = data[31:ERR_W] === 0 && model.pipe[p].errors.ok(t, {43'd0, data[ERR_W-1:0], 16'd0}, 64'h1F_0000);
        end else begin
          good = data[31:16] === 0 && model.pipe[p].errors.ok(t, {48'd0, data[15:0]}, 64'hFFFF);
        end
      end
      if (!good) fail($sformatf("read of %h gave %h, %s", address, data, expected_text(a)));
    endfunction

    function automatic bit flags_nonzero_ok(int p, int t, logic seen);
      level_history h;
      h = model.pipe[p].errors;
      for (int i = h.value.size() - 1; i >= 0; i--) begin
        if (h.cycle[i] > t) continue;
        if ((h.value[i][20:16] != 0) == seen) return 1;
        if (h.cycle[i] + h.window[i] < t) return 0;
      end
      return 0;
    endfunction

    function automatic string expected_text(logic [15:0] a);
      if (a == A_CMD_STATUS) return $sformatf("model %h", model.command_status.latest());
      if (a >= A_RDATA && a < A_RDATA + 16'd16) return $sformatf("model %h", model.read_data[(a - A_RDATA) >> 2].latest());
      if (a >= A_ERR_FLAGS && a < A_ERR_FLAGS + 16'd64) return $sformatf("model flags %b count %0d",
        model.pipe[(a - A_ERR_FLAGS) >> 3].flags, model.pipe[(a - A_ERR_FLAGS) >> 3].count);
      if (a == A_STATUS) return $sformatf("model core_ready %0d busy %0d", model.core_ready.latest(), model.busy);
      if (a == A_ERR_SUMMARY) return $sformatf("model %b", model.summary());
      return $sformatf("model control %h interval %h threshold %h enable %h", model.control, model.age_interval,
        model.age_threshold, model.irq_enable);
    endfunction

    task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
      agent_start(AXI_WRITE, address, data, strobe, '0, 0);
      agent_wait();
    endtask

    task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
      agent_start(AXI_READ, '0, '0, '0, address, 0);
      agent_wait();
      data = agent_read_data;
    endtask

    // a read that the model does not judge
    task automatic raw_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
      agent_start(AXI_READ, '0, '0, '0, address, 1);
      agent_wait();
      data = agent_read_data;
      response = agent_read_response;
    endtask

    task automatic reg_check(input logic [15:0] address);
      logic [31:0] data;
      reg_read(address, data);
    endtask

    // a write and a read presented in the same axi_clk cycle
    task automatic reg_write_read(input logic [15:0] write_address, input logic [31:0] data, input logic [3:0] strobe,
                                  input logic [15:0] read_address);
      agent_start(AXI_BOTH, write_address, data, strobe, read_address, 0);
      agent_wait();
    endtask

    function automatic logic [31:0] expected_read_value(logic [15:0] address);
      logic [15:0] a;
      a = {address[15:2], 2'b00};
      if (a == A_CONTROL) return {29'd0, model.control};
      if (a == A_AGE_INTERVAL) return {16'd0, model.age_interval};
      if (a == A_AGE_THRESHOLD) return {24'd0, model.age_threshold};
      if (a == A_IRQ_ENABLE) return {24'd0, model.irq_enable};
      if (a == A_ID) return ID_VALUE;
      return 0;
    endfunction

    // table commands
    function automatic logic [31:0] command_word(logic [2:0] code, int p, int way, int index, int beat, logic [5:0] mask);
      return {4'd0, mask, 4'(beat), 9'(index), 3'(way), 3'(p), code};
    endfunction

    task automatic command(input logic [2:0] code, input int p, input int way, input int index, input int beat = 0,
                           input logic [5:0] mask = 6'h3F);
      reg_write(A_CMD, command_word(code, p, way, index, beat, mask));
    endtask

    // poll CMD_STATUS until the command has ended
    task automatic wait_command(output logic [2:0] result, input int limit = 400);
      logic [31:0] data;
      int start;
      start = cycle;
      forever begin
        reg_read(A_CMD_STATUS, data);
        if (data[0] !== 1'b1) break;
        if (cycle - start > limit) begin
          fail($sformatf("command still busy after %0d cycles", cycle - start));
          break;
        end
      end
      result = data[3:1];
      if (verbose) $display("  command tag %0d ended with %0d in cycle %0d", data[7:4], result, cycle);
    endtask

    task automatic finish_command();
      logic [2:0] result;
      wait_command(result);
    endtask

    task automatic read_rdata(int words);
      for (int k = 0; k < words; k++) reg_check(A_RDATA + 16'(4 * k));
    endtask

    // staged entry: write the beats that differ
    task automatic stage(logic [RULE_W-1:0] value, int first_beat, int last_beat);
      for (int k = first_beat; k <= last_beat; k++) begin
        if (value[32 * k +: 32] !== model.staged[32 * k +: 32]) reg_write(A_STAGE + 16'(4 * k), value[32 * k +: 32]);
      end
    endtask

    function automatic logic [RULE_DATA_W-1:0] rule_data(rule_t r);
      logic [RULE_DATA_W-1:0] d;
      d = '0;
      d[KEY_W-1:0] = r.key;
      d[E_PATH +: 24] = r.path;
      d[E_INDEX +: 8] = r.index;
      d[E_ACTION +: 2] = r.action;
      d[E_POINTER +: 9] = r.pointer;
      d[E_ENABLE] = r.enable;
      d[E_VALID] = r.valid;
      return d;
    endfunction

    function automatic rule_t make_rule(logic [KEY_W-1:0] key, int way, logic [1:0] action, bit enable, int pointer);
      rule_t r;
      r.key = key;
      r.way = way;
      r.path = 24'($urandom);
      r.index = 8'($urandom);
      r.action = action;
      r.pointer = 9'(pointer);
      r.enable = enable;
      r.valid = 1;
      return r;
    endfunction

    // a key whose row in the way is free in every pipe of the mask
    function automatic logic [KEY_W-1:0] free_key(int way, logic [7:0] pipes);
      logic [KEY_W-1:0] key;
      for (int tries = 0; tries < 1000; tries++) begin
        bit free;
        key = random_key();
        free = 1;
        for (int p = 0; p < PIPES; p++) begin
          if (pipes[p] && model.pipe[p].rule_row[way][fast_index(key, way)][E_VALID]) free = 0;
        end
        if (free) return key;
      end
      fail("bench: no free row");
      return key;
    endfunction

    // a key that shares its row in the way with another key
    function automatic logic [KEY_W-1:0] same_row_key(logic [KEY_W-1:0] other, int way);
      logic [KEY_W-1:0] key;
      for (int tries = 0; tries < 10000; tries++) begin
        key = random_key();
        if (fast_index(key, way) == fast_index(other, way) && key != other) return key;
      end
      fail("bench: no key shares the row");
      return key;
    endfunction

    task automatic write_rule(logic [7:0] pipes, rule_t r, int row = -1);
      stage({139'd0, rule_data(r)}, 0, 11);
      for (int p = 0; p < PIPES; p++) begin
        if (pipes[p]) begin
          command(OP_RULE_WRITE, p, r.way, row >= 0 ? row : fast_index(r.key, r.way));
          finish_command();
        end
      end
    endtask

    task automatic read_rule(int p, int way, int row, int beat);
      command(OP_RULE_READ, p, way, row, beat);
      finish_command();
      reg_check(A_RDATA);
    endtask

    function automatic logic [FLOW_DATA_W-1:0] flow_fields(bit valid, bit bad, int path, int index, int seq, int count,
                                                          int age, int bytes);
      logic [FLOW_DATA_W-1:0] f;
      f = '0;
      f[F_VALID] = valid;
      f[F_BAD] = bad;
      f[F_PATH +: 24] = 24'(path);
      f[F_INDEX +: 8] = 8'(index);
      f[F_SEQ +: SEQ_W] = 16'(seq);
      f[F_COUNT +: COUNT_W] = 24'(count);
      f[F_AGE +: AGE_W] = 8'(age);
      f[F_BYTES +: BYTES_W] = 32'(bytes);
      return f;
    endfunction

    task automatic stage_flow(logic [FLOW_DATA_W-1:0] fields);
      logic [RULE_W-1:0] v;
      v = model.staged;
      v[127:0] = {14'd0, fields};
      stage(v, 0, 3);
    endtask

    task automatic write_flow(int p, int flow, logic [5:0] mask, logic [FLOW_DATA_W-1:0] fields);
      stage_flow(fields);
      command(OP_FLOW_WRITE, p, 0, flow, 0, mask);
      finish_command();
    endtask

    task automatic read_flow(int p, int flow);
      command(OP_FLOW_READ, p, 0, flow);
      finish_command();
      read_rdata(4);
    endtask

    // error registers once the events have settled
    task automatic wait_errors_settled();
      int start;
      start = cycle;
      forever begin
        bit settled;
        settled = 1;
        for (int p = 0; p < PIPES; p++) begin
          if (!model.pipe[p].errors.settled(cycle - 2)) settled = 0;
        end
        if (settled) break;
        if (cycle - start > 4000) begin
          fail("bench: error events never settle");
          break;
        end
        tick();
      end
    endtask

    task automatic check_errors();
      wait_errors_settled();
      reg_check(A_ERR_SUMMARY);
      for (int p = 0; p < PIPES; p++) begin
        reg_check(A_ERR_FLAGS + 16'(8 * p));
        reg_check(A_ERR_COUNT + 16'(8 * p));
      end
    endtask

    task automatic clear_errors();
      wait_errors_settled();
      reg_write(A_ERR_CLEAR, 32'h1);
      run(LEVEL_WINDOW);
    endtask

    task automatic all_modes(int m);
      for (int p = 0; p < PIPES; p++) mode[p] = m;
    endtask

    // a setting reaches the pipes within SETTING_REACH cycles; the caller keeps the
    // traffic insensitive to it meanwhile
    task automatic set_register(logic [15:0] address, logic [31:0] value);
      reg_write(address, value);
      run(SETTING_REACH);
      model.apply_settings();
    endtask

    task automatic set_control(logic [2:0] value);
      reg_write(A_CONTROL, {29'd0, value});
      run(SETTING_REACH);
      model.apply_settings();
    endtask

    // wait for STATUS.core_ready
    task automatic wait_ready();
      logic [31:0] data;
      int start;
      start = cycle;
      forever begin
        bit ready;
        if (model.ready_certain(cycle, ready) && ready) break;
        if (cycle - start > 3000) begin
          fail("model never ready");
          break;
        end
        tick();
      end
      forever begin
        reg_read(A_STATUS, data);
        if (data[0] === 1'b1) break;
        if (cycle - start > 3000) begin
          fail("core_ready never rose");
          break;
        end
      end
    endtask

    // resets
    task automatic kill_expected(int from);
      for (int p = 0; p < PIPES; p++) begin
        for (int c = from; c < from + RING; c++) expect_ring[p][c % RING] = '0;
        arrival_cycle[p] = NEVER;
      end
    endtask

    function automatic void core_reset_begin();
      rst_n = 1'b0;
      core_reset_cycle = cycle;
      model.core_reset_assert(cycle);
      // results due up to cycle + 4 still leave, because the egress registers clear on the edge that ends it
      for (int p = 0; p < PIPES; p++) begin
        for (int c = cycle + 5; c <= cycle + 10; c++) begin
          expect_ring[p][c % RING] = '0;
          mask_ring[p][c % RING] = '0;
        end
        arrival_cycle[p] = NEVER;
        fill_until[p] = 0;
      end
    endfunction

    function automatic void core_reset_end();
      rst_n = 1'b1;
      model.core_reset_release(cycle);
      for (int p = 0; p < PIPES; p++) begin
        if (init_first_learned != 0) begin
          model.pipe[p].init_first = init_first_learned;
        end else begin
          init_other[p] = model.pipe[p].clone();
          init_other[p].init_first = 2;
          init_open[p] = 1;
          for (int c = 0; c < RING; c++) other_ring[p][c] = expect_ring[p][c];
        end
      end
    endfunction

    // the results have told which slot starts initialization
    function automatic void init_choose(int p, int first);
      if (init_first_learned != 0 && init_first_learned != first)
        fail($sformatf("pipe %0d starts initialization in slot %0d after rst_n, other pipes in slot %0d", p, first,
          init_first_learned));
      if (init_first_learned == 0) $display("  initialization starts in the slot %0d after rst_n rises", first);
      init_first_learned = first;
      if (first == 2) begin
        model.pipe[p] = init_other[p];
        for (int c = 0; c < RING; c++) expect_ring[p][c] = other_ring[p][c];
      end
      init_open[p] = 0;
      for (int q = 0; q < PIPES; q++) begin
        if (init_open[q]) begin
          if (first == 2) begin
            model.pipe[q] = init_other[q];
            for (int c = 0; c < RING; c++) expect_ring[q][c] = other_ring[q][c];
          end
          init_open[q] = 0;
        end
      end
    endfunction

    // axi_rst_n is driven on a falling clk edge ahead of a rising axi_clk edge
    function automatic void axi_reset_begin();
      axi_rst_n = 1'b0;
      axi_reset_cycle = cycle + 1;
      axi_release_cycle = NEVER;
      model.axi_reset_assert(cycle + 1);
      for (int p = 0; p < PIPES; p++) arrival_cycle[p] = NEVER;
    endfunction

    function automatic void axi_reset_end();
      axi_rst_n = 1'b1;
      axi_release_cycle = cycle + 1;
      model.axi_reset_release(cycle + 1);
    endfunction

    task automatic core_reset(int cycles = 16);
      core_reset_begin();
      run(cycles);
      core_reset_end();
    endtask

    task automatic axi_reset(int axi_cycles = 32);
      axi_align();
      axi_reset_begin();
      repeat (axi_cycles) axi_phase();
      axi_reset_end();
    endtask

    task automatic both_resets(int core_cycles = 16, int axi_cycles = 32);
      int core_end;
      axi_align();
      axi_reset_begin();
      core_reset_begin();
      core_end = cycle + core_cycles;
      repeat (axi_cycles) begin
        tick();
        if (cycle == core_end) core_reset_end();
        tick();
        if (cycle == core_end) core_reset_end();
      end
      while (cycle < core_end) tick();
      if (rst_n !== 1'b1) core_reset_end();
      axi_reset_end();
    endtask

    // start of every run: both resets at their minimum length
    task automatic start_resets(bit axi_first = 0);
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      axi_reset_cycle = 1;
      core_reset_cycle = 0;
      model.core_reset_assert(0);
      model.axi_reset_assert(1);
      if (axi_first) begin
        repeat (32) axi_phase();
        axi_reset_end();
        run(8);
        core_reset_end();
      end else begin
        run(16);
        core_reset_end();
        while (cycle < 64) tick();
        axi_align();
        axi_reset_end();
      end
      wait_ready();
    endtask

    // aging probe: find the slot in which the first sweep of every pipe starts
    task automatic aging_probe(int interval, logic [7:0] threshold_after);
      rule_t r;
      logic [KEY_W-1:0] key;
      int limit;
      int missing;
      $display("aging probe, interval %0d", interval);
      key = free_key(0, 8'hFF);
      r = make_rule(key, 0, 2'b00, 1, 0);
      write_rule(8'hFF, r);
      set_register(A_AGE_THRESHOLD, 1);

      // pin flow 0 before the probe
      for (int p = 0; p < PIPES; p++) begin
        mode[p] = MODE_SCRIPT;
        fill_until[p] = 0;
        script[p].at[cycle + 2] = '{1'b1, make_desc(p, key, 40)};
      end
      run(14);

      for (int p = 0; p < PIPES; p++) begin
        probe[p].snapshot = model.pipe[p].clone();
        probe[p].start = cycle + 1;
        probe[p].key = key;
        probe[p].found = 0;
        probe[p].log.delete();
        probe[p].seen.delete();
        probe[p].active = 1;
        mode[p] = MODE_PROBE;
      end
      reg_write(A_AGE_INTERVAL, interval);
      limit = cycle + interval * AGE_UNIT + 400;
      forever begin
        missing = 0;
        for (int p = 0; p < PIPES; p++) if (!probe[p].found) missing++;
        if (missing == 0) break;
        if (cycle > limit) begin
          for (int p = 0; p < PIPES; p++) begin
            if (!probe[p].found) begin
              fail($sformatf("pipe %0d: no aging operation seen within the interval", p));
              probe[p].active = 0;
              probe[p].found = 1;
            end
          end
          break;
        end
        tick();
      end
      run(12);
      set_register(A_AGE_THRESHOLD, threshold_after);
    endtask

    // an aging operation has shown up as a re-pinned flow 0
    function automatic void probe_observe(int p, egress_t seen);
      probe[p].seen.push_back(seen);
      if (probe[p].found) return;
      if (seen.valid && seen.result[R_STATUS +: 4] == ST_HIT && seen.result[R_SEQ +: 16] == 0) begin
        int slot;
        int i;
        slot = cycle - 10;
        i = slot - probe[p].start;
        if (i < 1 || !probe[p].log[i].valid || probe[p].log[i - 1].valid) begin
          fail($sformatf("pipe %0d: probe saw a new flow at slot %0d out of pattern", p, slot));
          probe[p].found = 1;
          probe[p].active = 0;
          return;
        end
        probe[p].found = 1;
        probe[p].found_slot = slot - 1;
        $display("  pipe %0d: first aging operation in slot %0d, %0d cycles after the probe began", p, slot - 1,
          slot - 1 - probe[p].start);
        probe_replay(p);
      end
    endfunction

    // replay the probe into the model with the sweep start now known
    function automatic void probe_replay(int p);
      rce_pipe_model m;
      m = probe[p].snapshot;
      m.aging_start(probe[p].found_slot, model.age_interval * AGE_UNIT, 1);
      model.pipe[p] = m;
      for (int i = 0; i < probe[p].log.size(); i++) begin
        egress_t out;
        int t;
        t = probe[p].start + i;
        out = m.slot(t, probe[p].log[i].valid, probe[p].log[i].desc, model.staged);
        if (t + 10 <= cycle) begin
          egress_t seen;
          seen = probe[p].seen[i];
          check_total++;
          if (seen.valid !== out.valid || seen.result !== (out.valid ? out.result : '0))
            fail($sformatf("pipe %0d probe replay, slot %0d\n  seen     %s\n  expected %s", p, t, result_text(seen.result),
              result_text(out.result)));
          else if (out.valid) result_total++;
        end else begin
          expect_ring[p][(t + 10) % RING] = out;
          mask_ring[p][(t + 10) % RING] = m.last_mask;
        end
      end
      probe[p].active = 0;
      mode[p] = MODE_SCRIPT;
      fill_until[p] = probe_freeze[p] ? NEVER : 0;
    endfunction

    // schedule one slot of a scripted pipe
    function automatic void at(int p, int c, bit valid, logic [KEY_W-1:0] key = '0, int ttl = 40);
      slot_entry_t e;
      e.valid = valid;
      e.desc = valid ? make_desc(p, key, ttl) : '0;
      script[p].at[c] = e;
    endfunction

    function automatic void script_clear(int p);
      script[p].at.delete();
      script[p].movable.delete();
    endfunction

    // a free slot for a command's operation, moved past an aging guard if need be
    function automatic void at_free(int p, int c);
      at(p, c, 0);
      script[p].movable[c] = 1;
    endfunction

    // a command whose operation takes a chosen slot: the pipe is filled until the
    // operation has surely arrived, and the first free slot then goes to it
    task automatic exact_command(input logic [2:0] code, input int p, input int way, input int index, input int beat,
                                 input logic [5:0] mask, output int arrival);
      mode[p] = MODE_SCRIPT;
      fill_until[p] = NEVER;
      command(code, p, way, index, beat, mask);
      arrival = last_arrival;
    endtask

    // ---------------------------------------------------------------- workload

    task automatic test_workload();
      rule_t rules [8];
      real rate;
      real lowest;
      start_resets();
      set_control(3'b001);
      reg_write(A_IRQ_ENABLE, 32'hFF);

      // rules in every way; seven of them pin a flow
      $display("installing the rule set");
      for (int i = 0; i < 8; i++) begin
        int way;
        logic [1:0] action;
        way = i % WAYS;
        action = (i == 5) ? 2'b10 : (i == 6) ? 2'b01 : 2'b00;
        rules[i] = make_rule(free_key(way, 8'hFF), way, action, i != 7, 37 * i + 5);
        write_rule(8'hFF, rules[i]);
        for (int p = 0; p < PIPES; p++) pool[p].keys.push_back(rules[i].key);
      end
      for (int p = 0; p < PIPES; p++) begin
        pool[p].miss_percent = 15;
        pool[p].low_ttl_percent = 2;
      end

      $display("sustained traffic, five descriptors in six cycles on every pipe");
      all_modes(MODE_RATE);
      window_start = cycle + 1;
      window_end = window_start + 3000;
      $display("FIGURE traffic_start_ns %0.1f", (window_start + 0.5) * period_ns);
      run(3000 + 12);
      all_modes(MODE_IDLE);
      $display("FIGURE traffic_end_ns %0.1f", (window_end + 10.5) * period_ns);
      run(12);
      check_errors();
      for (int p = 0; p < PIPES; p += 7) begin
        read_flow(p, rules[0].pointer);
        read_flow(p, rules[4].pointer);
      end

      lowest = 1.0e9;
      for (int p = 0; p < PIPES; p++) begin
        rate = matched[p] / ((window_end - window_start) * period_ns);
        $display("  pipe %0d: %0d results matched in %0d cycles", p, matched[p], window_end - window_start);
        if (rate < lowest) lowest = rate;
      end
      if (latency_min != latency_max) fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
      if (latency_max != 10) fail($sformatf("latency %0d cycles", latency_max));
      $display("FIGURE pipe_gdesc_per_s %0.4f", lowest);
      $display("FIGURE latency_cycles %0d", latency_max);
    endtask

    // ---------------------------------------------------------------- random

    // Commands in this run place their operation through a filled window, so the
    // order against lookups and aging on the same row or flow is always defined.
    task automatic test_random();
      int flows [16];
      int commands;
      logic [2:0] result;
      start_resets();
      bready_delay = 3;
      rready_delay = 3;
      for (int i = 0; i < 16; i++) flows[i] = 1 + ($urandom % (FLOWS - 1));

      $display("installing random rules");
      for (int i = 0; i < 12; i++) begin
        rule_t r;
        int way;
        logic [7:0] pipes;
        way = $urandom % WAYS;
        pipes = 8'($urandom) | 8'h01;
        r = make_rule(free_key(way, pipes), way, 2'($urandom), ($urandom % 100) < 75, flows[$urandom % 16]);
        if (i == 3) r.valid = 0;
        write_rule(pipes, r);
        for (int p = 0; p < PIPES; p++) pool[p].keys.push_back(r.key);
        // the same key in a second way gives multiple hits
        if (i % 5 == 4) begin
          int other;
          other = (way + 1 + ($urandom % (WAYS - 1))) % WAYS;
          r.way = other;
          r.path = 24'($urandom);
          write_rule(pipes & free_mask(r.key, other, pipes), r);
        end
      end

      aging_probe(16, 3);

      $display("random traffic with table commands");
      for (int p = 0; p < PIPES; p++) begin
        mode[p] = MODE_RANDOM;
        load[p] = 40 + ($urandom % 44);
        pool[p].miss_percent = 20;
        pool[p].low_ttl_percent = 8;
      end
      commands = 36;
      for (int n = 0; n < commands; n++) begin
        int p;
        int choice;
        run(10 + ($urandom % 60));
        p = $urandom % PIPES;
        choice = $urandom % 100;
        if (choice < 25) begin
          rule_t r;
          int way;
          int row;
          way = $urandom % WAYS;
          r = make_rule(random_key(), way, 2'($urandom), ($urandom % 100) < 70, flows[$urandom % 16]);
          row = fast_index(r.key, way);
          if (choice < 5) begin
            // a key stored in another row never hits
            row = (row + 1 + ($urandom % 63)) % RULE_ROWS;
          end else if (choice < 9) begin
            r.valid = 0;
          end
          pool[p].keys.push_back(r.key);
          stage({139'd0, rule_data(r)}, 0, 11);
          command(OP_RULE_WRITE, p, way, row);
          finish_command();
        end else if (choice < 45) begin
          command(OP_RULE_READ, p, $urandom % WAYS, $urandom % RULE_ROWS, $urandom % BEATS);
          finish_command();
          reg_check(A_RDATA);
        end else if (choice < 72) begin
          logic [FLOW_DATA_W-1:0] f;
          f = flow_fields(($urandom % 100) < 85, ($urandom % 100) < 15, $urandom, $urandom, $urandom, $urandom,
            $urandom % 3, $urandom);
          stage_flow(f);
          command(OP_FLOW_WRITE, p, $urandom % 8, flows[$urandom % 16], 0, 6'($urandom));
          finish_command();
        end else begin
          command(OP_FLOW_READ, p, 0, flows[$urandom % 16]);
          finish_command();
          read_rdata(4);
        end
        if (n % 6 == 5) begin
          reg_check(A_STATUS);
          reg_check(A_ERR_SUMMARY);
          reg_check(A_ERR_COUNT + 16'(8 * ($urandom % PIPES)));
        end
        if (n % 12 == 11) set_control({2'b00, ~model.control[0]});
      end

      all_modes(MODE_IDLE);
      run(12);
      check_errors();
      for (int p = 0; p < PIPES; p += 3) read_flow(p, flows[$urandom % 16]);
      reg_check(A_CMD_STATUS);
      $display("  lookups %0d, hits %0d, aging operations %0d", total_lookups(), total_hits(), total_aging());
    endtask

    function automatic logic [7:0] free_mask(logic [KEY_W-1:0] key, int way, logic [7:0] pipes);
      logic [7:0] m;
      m = '0;
      for (int p = 0; p < PIPES; p++) m[p] = pipes[p] && !model.pipe[p].rule_row[way][fast_index(key, way)][E_VALID];
      return m;
    endfunction

    function automatic int total_lookups();
      int n;
      n = 0;
      for (int p = 0; p < PIPES; p++) n += model.pipe[p].lookups;
      return n;
    endfunction

    function automatic int total_hits();
      int n;
      n = 0;
      for (int p = 0; p < PIPES; p++) n += model.pipe[p].hit_count;
      return n;
    endfunction

    function automatic int total_aging();
      int n;
      n = 0;
      for (int p = 0; p < PIPES; p++) n += model.pipe[p].aging_ops;
      return n;
    endfunction

    // ---------------------------------------------------------------- distance

    task automatic test_distance();
      logic [KEY_W-1:0] a_key [WAYS];
      logic [KEY_W-1:0] b_key [WAYS];
      logic [KEY_W-1:0] c_key [WAYS];
      logic [KEY_W-1:0] key1;
      logic [KEY_W-1:0] key2;
      logic [KEY_W-1:0] key3;
      logic [7:0] pipes;
      int t;
      int flow_a;
      int flow_b;
      rule_t r;
      start_resets();
      pipes = 8'b0010_0001;

      // back-to-back lookups: the second key is the rule stored in the row that the first reads
      $display("back-to-back lookups at spacings 1 to 6");
      for (int w = 0; w < WAYS; w++) begin
        int next;
        next = (w + 1) % WAYS;
        a_key[w] = random_key();
        b_key[w] = same_row_key(a_key[w], w);
        while (model.pipe[0].rule_row[w][fast_index(b_key[w], w)][E_VALID]) b_key[w] = same_row_key(a_key[w], w);
        write_rule(pipes, make_rule(b_key[w], w, 2'b00, 0, 0));
        c_key[w] = same_row_key(a_key[w], w);
        while (model.pipe[0].rule_row[next][fast_index(c_key[w], next)][E_VALID] || c_key[w] == b_key[w])
          c_key[w] = same_row_key(a_key[w], w);
        write_rule(pipes, make_rule(c_key[w], next, 2'b00, 0, 0));
      end
      for (int p = 0; p < PIPES; p++) if (pipes[p]) mode[p] = MODE_SCRIPT;
      t = cycle + 4;
      for (int s = 1; s <= 6; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          for (int p = 0; p < PIPES; p++) begin
            if (!pipes[p]) continue;
            at(p, t, 1, a_key[w]);
            at(p, t + s, 1, b_key[w]);
            at(p, t + s + 7, 1, c_key[w]);
            at(p, t + 2 * s + 7, 1, b_key[w]);
          end
          t += 2 * s + 16;
        end
      end
      while (cycle < t + 12) tick();

      // lookups on one flow at distances 1 to 6
      $display("lookups on one flow at distances 1 to 6");
      flow_a = 77;
      flow_b = 300;
      key1 = free_key(1, pipes);
      write_rule(pipes, make_rule(key1, 1, 2'b00, 1, flow_a));
      key2 = free_key(4, pipes);
      write_rule(pipes, make_rule(key2, 4, 2'b00, 1, flow_a));
      key3 = free_key(2, pipes);
      write_rule(pipes, make_rule(key3, 2, 2'b00, 1, flow_b));
      t = cycle + 4;
      for (int d = 1; d <= 6; d++) begin
        for (int p = 0; p < PIPES; p++) begin
          if (!pipes[p]) continue;
          at(p, t, 1, key1);
          at(p, t + d, 1, (d % 2) ? key2 : key1);
          at(p, t + d + 8, 1, key2);
          at(p, t + d + 9, 1, key1);
          at(p, t + d + 10, 1, key2);
        end
        t += d + 20;
      end
      while (cycle < t + 12) tick();

      // table operations at distances 1 to 4 from a lookup, both ways round
      $display("flow reads and writes at distances 1 to 5 from a lookup");
      for (int d = 1; d <= 5; d++) begin
        for (int order = 0; order < 4; order++) begin
          int p;
          int arrival;
          logic [2:0] code;
          p = (d + order) % 2 ? 0 : 5;
          code = (order < 2) ? OP_FLOW_READ : OP_FLOW_WRITE;
          if (code == OP_FLOW_WRITE) stage_flow(flow_fields(1, 0, $urandom, $urandom, 1000 * d + order, 5000 + d, 3, $urandom));
          script_clear(p);
          exact_command(code, p, 0, flow_a, 0, (order == 2) ? 6'b000110 : 6'b011111, arrival);
          if (order % 2 == 0) begin
            // lookup first, the operation d slots later
            at(p, arrival, 1, key1);
            for (int i = 1; i < d; i++) at(p, arrival + i, 1, key3);
            at(p, arrival + d, 0);
          end else begin
            at(p, arrival, 0);
            for (int i = 1; i < d; i++) at(p, arrival + i, 1, key3);
            at(p, arrival + d, 1, key2);
          end
          at(p, arrival + d + 1, 1, key1);
          at(p, arrival + d + 2, 0);
          at(p, arrival + d + 3, 1, key2);
          fill_until[p] = arrival + d + 3;
          finish_command();
          if (code == OP_FLOW_READ) read_rdata(4);
          run(4);
        end
      end
      for (int p = 0; p < PIPES; p++) if (pipes[p]) fill_until[p] = 0;
      run(12);
      script_read_flow(0, flow_a);
      script_read_flow(5, flow_a);

      // re-pin a live flow under full traffic; sequence and count carry on
      $display("re-pinning a live flow under full traffic");
      pool[5].keys.delete();
      pool[5].keys.push_back(key1);
      pool[5].keys.push_back(key2);
      pool[5].keys.push_back(key3);
      pool[5].miss_percent = 10;
      pool[5].low_ttl_percent = 0;
      mode[5] = MODE_RATE;
      run(60);
      stage_flow(flow_fields(1, 0, 24'hABCDE, 8'h42, 0, 0, 0, 0));
      command(OP_FLOW_WRITE, 5, 0, flow_a, 0, 6'b000001);
      finish_command();
      run(120);
      mode[5] = MODE_SCRIPT;
      script_clear(5);
      fill_until[5] = 0;
      run(12);
      script_read_flow(5, flow_a);

      // a flow entry with a parity fault
      parity_fault_cases(0, key3, key1, flow_b);
      check_errors();
    endtask

    // a command on a scripted pipe: the operation takes the first slot after its arrival
    task automatic script_command(input logic [2:0] code, input int p, input int way, input int index, input int beat,
                                  input logic [5:0] mask);
      int arrival;
      script_clear(p);
      exact_command(code, p, way, index, beat, mask, arrival);
      at_free(p, arrival);
      fill_until[p] = arrival - 1;
      finish_command();
    endtask

    task automatic script_read_flow(int p, int flow);
      script_command(OP_FLOW_READ, p, 0, flow, 0, 0);
      read_rdata(4);
    endtask

    task automatic script_write_flow(int p, int flow, logic [5:0] mask, logic [FLOW_DATA_W-1:0] fields);
      stage_flow(fields);
      script_command(OP_FLOW_WRITE, p, 0, flow, 0, mask);
    endtask

    // inject a flow parity fault, then reach the entry at distances 1 to 3
    task automatic parity_fault_cases(int p, logic [KEY_W-1:0] key, logic [KEY_W-1:0] other, int flow);
      int arrival;
      $display("flow parity faults on pipe %0d", p);
      for (int d = 1; d <= 3; d++) begin
        // the first lookup reads the faulted bank copy; lookups d and d + 1 slots
        // behind it take the bad entry from the forwarding registers
        set_control(3'b100);
        stage_flow(flow_fields(1, 0, 24'h1000 + d, d, 0, 0, 0, 0));
        script_clear(p);
        exact_command(OP_FLOW_WRITE, p, 0, flow, 0, 6'b100001, arrival);
        at(p, arrival, 0);
        at(p, arrival + 3 + d, 1, key);
        for (int i = 1; i < d; i++) at(p, arrival + 3 + d + i, 1, other);
        at(p, arrival + 3 + 2 * d, 1, key);
        at(p, arrival + 4 + 2 * d, 1, key);
        fill_until[p] = arrival + 4 + 2 * d;
        finish_command();
        set_control(3'b000);

        // a read d slots after a lookup of the bad flow
        script_clear(p);
        exact_command(OP_FLOW_READ, p, 0, flow, 0, 0, arrival);
        at(p, arrival, 1, key);
        for (int i = 1; i < d; i++) at(p, arrival + i, 1, other);
        at(p, arrival + d, 0);
        fill_until[p] = arrival + d;
        finish_command();
        read_rdata(4);

        // the faulted entry read straight from the bank: counted, reported, left as it is
        if (d == 1) begin
          set_control(3'b100);
          script_write_flow(p, flow, 6'b000001, flow_fields(1, 0, 24'h2222, 8'h22, 0, 0, 0, 0));
          set_control(3'b000);
          script_read_flow(p, flow);
          script_clear(p);
          at(p, cycle + 3, 1, key);
          at(p, cycle + 5, 1, key);
          run(20);
        end

        // software rewrites the bad field; packets follow the flow again
        script_write_flow(p, flow, 6'b100000, flow_fields(0, 0, 0, 0, 0, 0, 0, 0));
        script_clear(p);
        at(p, cycle + 3, 1, key);
        at(p, cycle + 4, 1, key);
        run(20);

        // a lookup d slots behind the faulted write takes the forwarded copy, and its
        // own write replaces the faulted one in the bank
        set_control(3'b100);
        stage_flow(flow_fields(1, 0, 24'h3000 + d, d, 0, 0, 0, 0));
        script_clear(p);
        exact_command(OP_FLOW_WRITE, p, 0, flow, 0, 6'b000001, arrival);
        at(p, arrival, 0);
        for (int i = 1; i < d; i++) at(p, arrival + i, 1, other);
        at(p, arrival + d, 1, key);
        at(p, arrival + d + 6, 1, key);
        fill_until[p] = arrival + d + 6;
        finish_command();
        set_control(3'b000);
        script_read_flow(p, flow);
      end
    endtask
    // ---------------------------------------------------------------- aging

    // free slots that move the sweep of a filled pipe on to a flow, starting at cycle t
    function automatic int advance_sweep(int p, int flow, int t);
      int steps;
      steps = flow - model.pipe[p].sweep_flow;
      if (steps < 0 || model.pipe[p].sweep_left < steps + 1) begin
        fail($sformatf("bench: sweep of pipe %0d is past flow %0d", p, flow));
        return t;
      end
      for (int i = 0; i < steps; i++) begin
        at(p, t, 0);
        t += 2;
      end
      return t;
    endfunction

    // first cycle from which a scripted stretch of the given length stays clear of the aging guard
    function automatic int clear_start(int p, int t, int length);
      int guard;
      guard = model.pipe[p].next_end - AGING_GUARD - 4;
      if (t + length >= guard && t <= model.pipe[p].next_end + 2) t = model.pipe[p].next_end + 4;
      return t;
    endfunction

    task automatic wait_until(int t);
      while (cycle < t) tick();
    endtask

    // Learn the reach of pipe p. A rule write is issued while the pipe alternates
    // free slots and lookups of the rule's key; the first hit follows the slot
    // that the write took. Two passes, with the free slots on either parity of
    // the handshake, pin the reach to one cycle. The pipe's results are not
    // judged meanwhile, and the write enters the model at the slot found.
    task automatic learn_reach(int p);
      int found [2];
      int handshake [2];
      int start;
      int parity;
      logic [KEY_W-1:0] key;
      rule_t r;
      for (int pass = 0; pass < 2; pass++) begin
        key = free_key(0, 8'(1 << p));
        r = make_rule(key, 0, 2'b00, 0, 0);
        stage({139'd0, rule_data(r)}, 0, 11);
        mode[p] = MODE_SCRIPT;
        script_clear(p);
        fill_until[p] = 0;
        parity = last_handshake % 2;
        start = cycle + 2;
        for (int c = start; c < start + 80; c++) begin
          if ((c - parity + 2) % 2 == pass) at(p, c, 0);
          else at(p, c, 1, key);
        end
        reach_hit[p] = NEVER;
        reach_probe[p] = 1;
        agent_start(AXI_WRITE, A_CMD, command_word(OP_RULE_WRITE, p, 0, fast_index(key, 0), 0, 0), 4'hF, '0, 0);
        while (agent_write_edge == NEVER && !agent_done) tick();
        handshake[pass] = agent_write_edge;
        arrival_cycle[p] = NEVER;
        if (handshake[pass] % 2 != parity) fail("bench: CMD handshake on an unexpected clk phase");
        agent_wait();
        wait_until(start + 80 + 12);
        reach_probe[p] = 0;
        if (reach_hit[p] == NEVER || reach_hit[p] <= handshake[pass] + 1) begin
          fail($sformatf("bench: pipe %0d shows no hit after its rule write", p));
          return;
        end
        found[pass] = reach_hit[p] - 1;
        model.pipe[p].execute(found[pass], model.command_op, model.staged);
        finish_command();
      end
      // each pass bounds the reach to the slot found or the one before it
      if (found[0] - handshake[0] == found[1] - handshake[1] - 1) reach[p] = found[1] - handshake[1] - 1;
      else if (found[1] - handshake[1] == found[0] - handshake[0] - 1) reach[p] = found[0] - handshake[0] - 1;
      else fail($sformatf("bench: pipe %0d reach passes disagree (%0d and %0d)", p, found[0] - handshake[0],
        found[1] - handshake[1]));
      $display("  pipe %0d: an operation can take the slot %0d cycles after its CMD handshake", p, reach[p]);
      script_clear(p);
      fill_until[p] = 0;
    endtask

    task automatic test_aging();
      logic [KEY_W-1:0] keys [4];
      int flows [4];
      int spacing [4][2];
      logic [7:0] pipes;
      int t;
      int arrival;
      start_resets();
      pipes = 8'b0100_0100;
      spacing = '{'{1, 4}, '{2, 3}, '{3, 2}, '{4, 1}};
      for (int i = 0; i < 4; i++) begin
        flows[i] = 64 + 16 * i;
        keys[i] = free_key(i + 1, pipes);
        write_rule(pipes, make_rule(keys[i], i + 1, 2'b00, 1, flows[i]));
      end
      for (int p = 0; p < PIPES; p++) pool[p].keys.push_back(keys[0]);

      $display("reach of a command to the scripted pipes");
      for (int p = 0; p < PIPES; p++) if (pipes[p]) learn_reach(p);

      probe_freeze = pipes;
      aging_probe(12, 1);

      // hold the sweep of the scripted pipes still between cases
      for (int p = 0; p < PIPES; p++) begin
        if (pipes[p]) fill_until[p] = NEVER;
      end

      // lookup, aging d slots later, lookup d' slots after that
      $display("aging next to lookups at distances 1 to 4");
      for (int i = 0; i < 4; i++) begin
        int done;
        done = cycle;
        for (int p = 0; p < PIPES; p++) begin
          int d;
          int e;
          if (!pipes[p]) continue;
          d = spacing[i][0];
          e = spacing[i][1];
          t = clear_start(p, cycle + 6, 2 * (flows[i] - model.pipe[p].sweep_flow) + 16);
          t = advance_sweep(p, flows[i], t);
          at(p, t, 1, keys[i]);
          at(p, t + d, 0);
          at(p, t + d + e, 1, keys[i]);
          at(p, t + d + e + 2, 1, keys[i]);
          if (t + d + e + 4 > done) done = t + d + e + 4;
        end
        wait_until(done);
      end

      // a table operation, then aging of its flow d slots later
      $display("aging after flow writes and reads at distances 1 to 4");
      for (int d = 1; d <= 4; d++) begin
        int p;
        int flow;
        p = d % 2 ? 2 : 6;
        flow = 140 + 8 * d;
        script_clear(p);
        t = clear_start(p, cycle + 6, 2 * (flow - model.pipe[p].sweep_flow) + 120);
        t = advance_sweep(p, flow, t);
        wait_until(t + 2);
        stage_flow(flow_fields(1, 0, 24'h3000 + d, d, 0, 0, 0, 0));
        exact_command(OP_FLOW_WRITE, p, 0, flow, 0, 6'b000001, arrival);
        at(p, arrival, 0);
        at(p, arrival + d, 0);
        finish_command();
        check_aged(p, flow, arrival + d);
        script_read_flow_filled(p, flow);
      end
      for (int d = 1; d <= 2; d++) begin
        int p;
        int flow;
        p = d % 2 ? 6 : 2;
        flow = 190 + 4 * d;
        script_clear(p);
        t = clear_start(p, cycle + 6, 2 * (flow - model.pipe[p].sweep_flow) + 120);
        t = advance_sweep(p, flow, t);
        wait_until(t + 2);
        exact_command(OP_FLOW_READ, p, 0, flow, 0, 0, arrival);
        at(p, arrival, 0);
        at(p, arrival + d, 0);
        finish_command();
        read_rdata(4);
        check_aged(p, flow, arrival + d);
      end

      // aging of a flow, then a flow write or read of it d slots later
      $display("flow writes and reads at distances 1 to 4 behind aging");
      for (int d = 1; d <= 4; d++) begin
        for (int code = OP_FLOW_WRITE; code <= OP_FLOW_READ; code++) begin
          int p;
          int flow;
          int slot;
          p = d % 2 ? 2 : 6;
          flow = 200 + 8 * ((d - 1) / 2) + 2 * (code - OP_FLOW_WRITE) + 4 * ((d - 1) % 2);
          script_write_flow_filled(p, flow, 6'b111111, flow_fields(1, 0, 24'h6000 + flow, d, 7, 8, 0, 9));
          script_clear(p);
          t = clear_start(p, cycle + 6, 2 * (flow - model.pipe[p].sweep_flow) + 120);
          t = advance_sweep(p, flow, t);
          wait_until(t + 2);
          if (code == OP_FLOW_WRITE) stage_flow(flow_fields(1, 0, 24'h6100 + flow, d, 1000 + d, 2000 + d, 9, 9));
          agent_start(AXI_WRITE, A_CMD, command_word(3'(code), p, 0, flow, 0, 6'b000110), 4'hF, '0, 0);
          while (agent_write_edge == NEVER && !agent_done) tick();
          slot = agent_write_edge + reach[p];
          if (slot - d <= cycle + 1) fail($sformatf("bench: pipe %0d reach %0d leaves no room for aging ahead", p, reach[p]));
          arrival_cycle[p] = slot;
          at(p, slot - d, 0);
          at(p, slot, 0);
          agent_wait();
          finish_command();
          if (code == OP_FLOW_READ) read_rdata(4);
          check_aged(p, flow, slot - d);
          script_read_flow_filled(p, flow);
        end
      end

      // a parity fault and aging: one to three slots behind the write the aging
      // operation takes the forwarded copy, from the fourth slot on it reads the bank
      $display("aging of a flow with a parity fault at distances 1 to 6");
      for (int d = 1; d <= 3; d++) begin
        for (int from_bank = 0; from_bank < 2; from_bank++) begin
          int p;
          int flow;
          int distance;
          p = d % 2 ? 2 : 6;
          flow = 220 + 8 * d + 4 * from_bank;
          distance = from_bank ? d + 3 : d;
          set_control(3'b100);
          script_clear(p);
          t = clear_start(p, cycle + 6, 2 * (flow - model.pipe[p].sweep_flow) + 120);
          t = advance_sweep(p, flow, t);
          wait_until(t + 2);
          stage_flow(flow_fields(1, 0, 24'h4000 + d, d, 0, 0, 0, 0));
          exact_command(OP_FLOW_WRITE, p, 0, flow, 0, 6'b100001, arrival);
          at(p, arrival, 0);
          at(p, arrival + distance, 0);
          finish_command();
          check_aged(p, flow, arrival + distance);
          set_control(3'b000);
          script_read_flow_filled(p, flow);
          script_write_flow_filled(p, flow, 6'b100000, flow_fields(0, 0, 0, 0, 0, 0, 0, 0));
          script_read_flow_filled(p, flow);
        end
      end

      // a threshold above one: the age counts up and saturates
      $display("threshold 4: counting, saturation, bad and idle flows");
      set_register(A_AGE_THRESHOLD, 4);
      begin
        int flows2 [4];
        logic [FLOW_DATA_W-1:0] fields [4];
        flows2 = '{300, 308, 316, 324};
        fields[0] = flow_fields(1, 0, 24'h5001, 1, 7, 8, 2, 9);
        fields[1] = flow_fields(1, 0, 24'h5002, 2, 7, 8, 255, 9);
        fields[2] = flow_fields(1, 1, 24'h5003, 3, 7, 8, 5, 9);
        fields[3] = flow_fields(0, 0, 24'h5004, 4, 7, 8, 0, 9);
        for (int i = 0; i < 4; i++) begin
          int p;
          p = i % 2 ? 6 : 2;
          script_write_flow_filled(p, flows2[i], 6'b111111, fields[i]);
          script_clear(p);
          t = clear_start(p, cycle + 6, 2 * (flows2[i] - model.pipe[p].sweep_flow) + 16);
          t = advance_sweep(p, flows2[i], t);
          at(p, t, 0);
          wait_until(t + 4);
          check_aged(p, flows2[i], t);
          script_read_flow_filled(p, flows2[i]);
        end
      end

      // overruns: a held sweep overruns every interval; traffic at the contract rate
      // takes longer than an interval too
      $display("sweeps under traffic, with overruns");
      for (int p = 0; p < PIPES; p++) begin
        script_clear(p);
        fill_until[p] = 0;
        mode[p] = MODE_IDLE;
      end
      run(600);
      all_modes(MODE_RATE);
      run(1700);
      all_modes(MODE_IDLE);
      run(12);
      check_errors();
      for (int p = 0; p < PIPES; p++) begin
        if (model.pipe[p].event_count[ERR_AGE_OVERRUN] == 0) fail($sformatf("bench: no overrun on pipe %0d", p));
      end

      // from a clean start, axi_rst_n alone in the middle of a sweep
      $display("both resets");
      both_resets();
      wait_ready();
      aging_axi_reset_case();
    endtask

    task automatic check_aged(int p, int flow, int slot);
      if (model.pipe[p].last_sweep_slot != slot || model.pipe[p].sweep_flow != flow + 1)
        fail($sformatf("bench: pipe %0d aged flow %0d in slot %0d, planned flow %0d in slot %0d", p,
          model.pipe[p].sweep_flow - 1, model.pipe[p].last_sweep_slot, flow, slot));
    endtask

    // a command on a pipe held full: only the slot after its arrival is free
    task automatic script_read_flow_filled(int p, int flow);
      int arrival;
      script_clear(p);
      exact_command(OP_FLOW_READ, p, 0, flow, 0, 0, arrival);
      at_free(p, arrival);
      finish_command();
      read_rdata(4);
    endtask

    task automatic script_write_flow_filled(int p, int flow, logic [5:0] mask, logic [FLOW_DATA_W-1:0] fields);
      int arrival;
      stage_flow(fields);
      script_clear(p);
      exact_command(OP_FLOW_WRITE, p, 0, flow, 0, mask, arrival);
      at_free(p, arrival);
      finish_command();
    endtask

    // ---------------------------------------------------------------- axi_rst_n during an aging sweep

    // Pipe 0's sweep starts SWEEP_INTERVAL x AGE_UNIT cycles after the
    // AGE_INTERVAL setting reaches the pipe, which is a few cycles after its
    // handshake, and an idle pipe ages one flow a cycle. axi_rst_n therefore
    // falls about SWEEP_RESET_FLOW cycles into the sweep, with the sweep well
    // past flow 120 and short of flow 300. The timing is a cycle count from
    // the handshake alone; the bench looks at no signal inside the block.
    // (Watched once from outside the bench: pipe 0's first aging operation
    // came 1,028 cycles after the handshake, and the register file's reset
    // values reached the pipe with the sweep at flow 202.)
    localparam int SWEEP_INTERVAL = 16;
    localparam int SWEEP_RESET_FLOW = 200;
    localparam int SWEEP_MARGIN = 64;

    // a flow read whose entry the bench judges itself: CMD_STATUS goes past the
    // model, RDATA does not
    task automatic read_flow_raw(input int p, input int flow, output logic [2:0] result, output logic [127:0] entry);
      logic [31:0] word;
      logic [1:0] response;
      command(OP_FLOW_READ, p, 0, flow);
      wait_command(result);
      entry = '0;
      for (int k = 0; k < 4; k++) begin
        raw_read(A_RDATA + 16'(4 * k), word, response);
        if (response !== RESP_OKAY) fail($sformatf("read of RDATA[%0d] answered %0d", k, response));
        entry[32 * k +: 32] = word;
      end
    endtask

    // axi_rst_n alone while pipe 0 sweeps its flows. The register file returns
    // to its reset values while the tables go on, so every flow keeps valid and
    // its path, with the age it had before the sweep or one more, and no error
    // is logged. Wants the core ready, the register file at its reset values,
    // no sweep running and pipe 0 idle.
    task automatic aging_axi_reset_case();
      int flows [4];
      logic [FLOW_DATA_W-1:0] fields;
      logic [FLOW_DATA_W-1:0] seen;
      logic [FLOW_DATA_W-1:0] age_mask;
      logic [127:0] entry;
      logic [2:0] result;
      int handshake;
      int sweep_start;
      flows = '{10, 300, 400, 500};
      fields = flow_fields(1, 0, 24'hA9E5A0, 8'h5A, 11, 22, 0, 33);
      age_mask = '0;
      age_mask[F_AGE +: AGE_W] = '1;
      $display("axi_rst_n alone during an aging sweep of pipe 0");
      reg_write(A_IRQ_ENABLE, 32'hFF);
      for (int i = 0; i < 4; i++) write_flow(0, flows[i], 6'b111111, fields);
      for (int i = 0; i < 4; i++) read_flow(0, flows[i]);
      set_register(A_AGE_THRESHOLD, 200);
      reg_write(A_AGE_INTERVAL, SWEEP_INTERVAL);
      handshake = last_handshake;
      sweep_start = handshake + SWEEP_INTERVAL * AGE_UNIT;
      $display("  AGE_INTERVAL %0d written in cycle %0d, sweep from about cycle %0d", SWEEP_INTERVAL, handshake, sweep_start);
      wait_until(sweep_start + SWEEP_RESET_FLOW);
      axi_reset();
      $display("  axi_rst_n low from cycle %0d to %0d, near flow %0d of the sweep", axi_reset_cycle, axi_release_cycle,
        axi_reset_cycle - sweep_start);
      // axi_rst_n cleared IRQ_ENABLE: enable it again so that an error flag shows
      reg_write(A_IRQ_ENABLE, 32'hFF);
      wait_until(sweep_start + FLOWS + SWEEP_MARGIN);
      for (int i = 0; i < 4; i++) begin
        read_flow_raw(0, flows[i], result, entry);
        seen = entry[FLOW_DATA_W-1:0];
        $display("  flow %0d: valid %0b age %0d path %h", flows[i], seen[F_VALID], seen[F_AGE +: AGE_W], seen[F_PATH +: 24]);
        check_total++;
        if (result !== CR_DONE || !seen[F_VALID] || seen[F_AGE +: AGE_W] > 1 || (seen & ~age_mask) !== (fields & ~age_mask)
            || entry[F_PARITY +: FLOW_PARITY_W] !== flow_parity(seen) || entry[127:FLOW_USED_W] !== '0)
          fail($sformatf("pipe 0 flow %0d after axi_rst_n during its sweep: result %0d, entry %h, expected valid with age 0 or 1 and the rest of %h",
            flows[i], result, entry, fields));
        // the model does not age: it takes what was read
        model.pipe[0].flow_entry[flows[i]] = seen;
      end
      check_errors();
      reg_write(A_IRQ_ENABLE, 32'h0);
    endtask

    task automatic test_aging_axi_reset();
      start_resets();
      aging_axi_reset_case();
    endtask

    // ---------------------------------------------------------------- errors

    task automatic test_errors();
      logic [31:0] value;
      logic [KEY_W-1:0] plain;
      logic [KEY_W-1:0] dropped;
      logic [KEY_W-1:0] punted;
      logic [KEY_W-1:0] both;
      logic [KEY_W-1:0] pinned;
      logic [KEY_W-1:0] pinned_punt;
      logic [KEY_W-1:0] twice;
      logic [KEY_W-1:0] invalid;
      logic [KEY_W-1:0] misplaced;
      logic [KEY_W-1:0] faulty;
      logic [KEY_W-1:0] neighbour;
      logic [KEY_W-1:0] everywhere;
      logic [KEY_W-1:0] keys [$];
      logic [7:0] pipes;
      rule_t r;
      int t;
      int arrival;
      logic [15:0] unmapped [10];
      start_resets();

      $display("register reset values");
      reg_check(A_ID);
      reg_check(A_STATUS);
      reg_check(A_CONTROL);
      reg_check(A_AGE_INTERVAL);
      reg_check(A_AGE_THRESHOLD);
      reg_check(A_IRQ_ENABLE);
      reg_check(A_ERR_SUMMARY);
      reg_check(A_CMD_STATUS);
      read_rdata(4);
      for (int p = 0; p < PIPES; p++) begin
        reg_check(A_ERR_FLAGS + 16'(8 * p));
        reg_check(A_ERR_COUNT + 16'(8 * p));
      end

      $display("read-write registers with byte strobes");
      reg_write(A_CONTROL, 32'hFFFF_FFFF, 4'h2);
      reg_check(A_CONTROL);
      reg_write(A_CONTROL, 32'hFFFF_FFFE, 4'h1);
      reg_check(A_CONTROL);
      reg_write(A_CONTROL, 32'h0000_0001, 4'hE);
      reg_check(A_CONTROL);
      reg_write(A_CONTROL | 16'h3, 32'h0000_0001, 4'h1);
      reg_check(A_CONTROL | 16'h1);
      reg_write(A_AGE_INTERVAL, 32'hFFFF_9A3C, 4'h2);
      reg_check(A_AGE_INTERVAL);
      reg_write(A_AGE_INTERVAL, 32'h1234_5678, 4'h5);
      reg_check(A_AGE_INTERVAL);
      reg_write(A_AGE_INTERVAL, 32'h0, 4'hF);
      reg_check(A_AGE_INTERVAL);
      reg_write(A_AGE_THRESHOLD, 32'hFFFF_FFA5, 4'hF);
      reg_check(A_AGE_THRESHOLD);
      reg_write(A_AGE_THRESHOLD, 32'h0000_0000, 4'hE);
      reg_check(A_AGE_THRESHOLD);
      reg_write(A_IRQ_ENABLE, 32'h0000_3C00, 4'h2);
      reg_check(A_IRQ_ENABLE);
      reg_write(A_IRQ_ENABLE, 32'h0000_013C, 4'h1);
      reg_check(A_IRQ_ENABLE);
      reg_write(A_IRQ_ENABLE, 32'h0, 4'hF);
      reg_write(A_AGE_THRESHOLD, 32'h0, 4'hF);
      set_control(3'b000);

      $display("unmapped addresses, write-only and read-only registers");
      unmapped = '{16'h0028, 16'h002C, 16'h003C, 16'h0090, 16'h00FC, 16'h0140, 16'h0184, 16'h0FFC, 16'h8000, 16'hFFFC};
      for (int i = 0; i < 10; i++) begin
        reg_write(unmapped[i], 32'hFFFF_FFFF);
        reg_check(unmapped[i]);
      end
      reg_check(A_CONTROL);
      reg_check(A_IRQ_ENABLE);
      reg_check(A_ERR_CLEAR);
      reg_check(A_CMD);
      reg_check(A_STAGE);
      reg_check(A_STAGE + 16'd60);
      reg_write(A_ID, 32'h0);
      reg_write(A_STATUS, 32'hFFFF);
      reg_write(A_CMD_STATUS, 32'hFF);
      reg_write(A_RDATA, 32'h1);
      reg_write(A_ERR_FLAGS + 16'd8, 32'h1F);
      reg_write(A_ERR_COUNT, 32'h5);
      reg_write(A_ERR_SUMMARY, 32'hFF);
      reg_check(A_ID);
      reg_check(A_STATUS);
      reg_check(A_CMD_STATUS);
      reg_check(A_RDATA);
      reg_check(A_ERR_FLAGS + 16'd8);
      reg_check(A_ERR_COUNT);
      reg_check(A_ERR_SUMMARY);

      $display("a read and a write of one register in the same cycle");
      reg_write_read(A_IRQ_ENABLE, 32'h5A, 4'hF, A_IRQ_ENABLE);
      reg_write_read(A_IRQ_ENABLE, 32'h00, 4'hF, A_IRQ_ENABLE);
      reg_write_read(A_AGE_THRESHOLD, 32'h33, 4'hF, A_AGE_THRESHOLD);
      reg_write(A_AGE_THRESHOLD, 32'h0);

      $display("SLVERR on commands and stage beats");
      reg_write(A_STAGE + 16'd4, 32'hDEAD_BEEF, 4'h7);
      reg_write(A_STAGE, 32'h1234_5678, 4'h1);
      reg_write(A_CMD, command_word(OP_FLOW_READ, 0, 0, 1, 0, 0), 4'h7);
      reg_write(A_CMD, command_word(OP_FLOW_READ, 0, 0, 1, 0, 0), 4'h0);
      for (int code = 4; code < 8; code++) reg_write(A_CMD, command_word(3'(code), 1, 0, 1, 0, 0));
      reg_write(A_CMD, command_word(OP_RULE_WRITE, 2, 6, 1, 0, 0));
      reg_write(A_CMD, command_word(OP_RULE_READ, 2, 7, 1, 0, 0));
      reg_write(A_CMD, command_word(OP_RULE_WRITE, 2, 1, 64, 0, 0));
      reg_write(A_CMD, command_word(OP_RULE_READ, 2, 1, 320, 0, 0));
      reg_check(A_CMD_STATUS);
      // the way field means nothing to a flow operation
      command(OP_FLOW_READ, 3, 7, 511);
      finish_command();
      read_rdata(4);

      // a command held pending: a second command and a beat are refused
      script_clear(3);
      exact_command(OP_FLOW_READ, 3, 0, 5, 0, 0, arrival);
      reg_check(A_CMD_STATUS);
      reg_write(A_CMD, command_word(OP_FLOW_READ, 4, 0, 6, 0, 0));
      reg_write(A_STAGE, 32'h1111_2222);
      reg_check(A_STATUS);
      reg_check(A_CMD_STATUS);
      at(3, cycle + 4 > arrival ? cycle + 4 : arrival, 0);
      finish_command();
      read_rdata(4);
      fill_until[3] = 0;

      $display("lookup outcomes: actions, flows, multiple hits, misses, TTL");
      pipes = 8'b0001_0010;
      plain = free_key(0, pipes);
      write_rule(pipes, make_rule(plain, 0, 2'b00, 0, 0));
      dropped = free_key(1, pipes);
      write_rule(pipes, make_rule(dropped, 1, 2'b01, 0, 0));
      punted = free_key(2, pipes);
      write_rule(pipes, make_rule(punted, 2, 2'b10, 0, 0));
      both = free_key(3, pipes);
      write_rule(pipes, make_rule(both, 3, 2'b11, 1, 8));
      pinned = free_key(4, pipes);
      write_rule(pipes, make_rule(pinned, 4, 2'b00, 1, 9));
      pinned_punt = free_key(5, pipes);
      write_rule(pipes, make_rule(pinned_punt, 5, 2'b10, 1, 10));
      twice = free_key(2, pipes);
      while (model.pipe[1].rule_row[5][fast_index(twice, 5)][E_VALID]) twice = free_key(2, pipes);
      r = make_rule(twice, 2, 2'b00, 1, 11);
      write_rule(pipes, r);
      r.way = 5;
      r.path = 24'h777777;
      write_rule(pipes, r);
      invalid = free_key(0, pipes);
      r = make_rule(invalid, 0, 2'b00, 0, 0);
      r.valid = 0;
      write_rule(pipes, r);
      misplaced = free_key(3, pipes);
      while (model.pipe[1].rule_row[3][(fast_index(misplaced, 3) + 1) % RULE_ROWS][E_VALID]) misplaced = free_key(3, pipes);
      write_rule(pipes, make_rule(misplaced, 3, 2'b00, 0, 0), (fast_index(misplaced, 3) + 1) % RULE_ROWS);
      keys = {plain, dropped, punted, both, pinned, pinned_punt, twice, invalid, misplaced, random_key()};
      for (int miss_punt = 0; miss_punt < 2; miss_punt++) begin
        set_control({2'b00, 1'(miss_punt)});
        lookup_sweep(pipes, keys);
      end
      // a bad flow punts; the action's drop and the TTL drop still apply
      write_flow(1, 10, 6'b100001, flow_fields(1, 1, 24'h606060, 8'h60, 0, 0, 0, 0));
      write_flow(4, 11, 6'b100001, flow_fields(1, 1, 24'h616161, 8'h61, 0, 0, 0, 0));
      write_flow(1, 8, 6'b100001, flow_fields(1, 1, 24'h626262, 8'h62, 0, 0, 0, 0));
      keys = {pinned_punt, twice, both};
      lookup_sweep(pipes, keys);

      $display("rule parity");
      set_control(3'b011);
      faulty = free_key(2, pipes);
      while (fast_index(faulty, 2) == fast_index(twice, 2)) faulty = free_key(2, pipes);
      write_rule(8'b0000_0010, make_rule(faulty, 2, 2'b00, 0, 0));
      set_control(3'b001);
      neighbour = same_row_key(faulty, 2);
      keys = {faulty, neighbour, plain};
      lookup_sweep(8'b0000_0010, keys);
      read_rule(1, 2, fast_index(faulty, 2), 0);
      read_rule(1, 2, fast_index(faulty, 2), 11);
      read_rule(1, 2, fast_index(faulty, 2), 12);
      read_rule(1, 2, fast_index(faulty, 2), 15);
      write_rule(8'b0000_0010, make_rule(faulty, 2, 2'b01, 0, 0));
      read_rule(1, 2, fast_index(faulty, 2), 11);
      keys = {faulty, neighbour};
      lookup_sweep(8'b0000_0010, keys);
      read_rule(4, 5, fast_index(twice, 5), 10);
      read_rule(4, 3, (fast_index(misplaced, 3) + 1) % RULE_ROWS, 0);

      // one rule with a pinned flow in every pipe: bad, then faulted in the bank
      $display("bad and faulted flows on every pipe");
      everywhere = free_key(6, 8'hFF);
      write_rule(8'hFF, make_rule(everywhere, 6, 2'b01, 1, 100));
      keys = {everywhere};
      lookup_sweep(8'hFF, keys);
      for (int p = 0; p < PIPES; p++) write_flow(p, 100, 6'b100001, flow_fields(1, 1, 24'h6600 + p, p, 0, 0, 0, 0));
      lookup_sweep(8'hFF, keys);
      set_control(3'b101);
      for (int p = 0; p < PIPES; p++) write_flow(p, 100, 6'b100001, flow_fields(1, 0, 24'h6700 + p, p, 0, 0, 0, 0));
      set_control(3'b001);
      lookup_sweep(8'hFF, keys);
      for (int p = 0; p < PIPES; p++) read_flow(p, 100);
      check_errors();
    endtask

    // every key at TTL 0, 1, 2 and 40 on the scripted pipes
    task automatic lookup_sweep(logic [7:0] pipes, logic [KEY_W-1:0] keys [$]);
      int t;
      int ttl [4];
      ttl = '{0, 1, 2, 40};
      t = cycle + 4;
      for (int p = 0; p < PIPES; p++) begin
        if (!pipes[p]) continue;
        mode[p] = MODE_SCRIPT;
        fill_until[p] = 0;
        for (int i = 0; i < keys.size(); i++) begin
          for (int j = 0; j < 4; j++) at(p, t + 8 * i + 2 * j, 1, keys[i], ttl[j]);
        end
      end
      wait_until(t + 8 * keys.size() + 12);
    endtask
    // ---------------------------------------------------------------- clears and irq

    // contract events scheduled so that the last lands in cycle x
    function automatic void contract_events(int p, int x, int events);
      for (int c = x - 5; c < x + events; c++) at(p, c, 1, random_key());
    endfunction

    // counts of a trial, read straight from the ports; the model is brought level with them
    task automatic read_trial_counts(output int counts [PIPES]);
      logic [31:0] data;
      logic [1:0] response;
      for (int p = 0; p < PIPES; p++) begin
        raw_read(A_ERR_COUNT + 16'(8 * p), data, response);
        counts[p] = data[15:0];
        if (response !== RESP_OKAY || data[31:16] !== 0) fail($sformatf("ERR_COUNT[%0d] read %h response %0d", p, data, response));
        raw_read(A_ERR_FLAGS + 16'(8 * p), data, response);
        if (data !== (counts[p] > 0 ? 32'h8 : 32'h0)) fail($sformatf("ERR_FLAGS[%0d] %h with count %0d", p, data, counts[p]));
        model.pipe[p].flags = counts[p] > 0 ? 5'b01000 : 5'b00000;
        model.pipe[p].count = counts[p];
        model.pipe[p].errors.push(cycle, {model.pipe[p].flags, 16'(counts[p])}, 0);
      end
    endtask

    // one trial: an ERR_CLEAR presented at plan, contract events at offsets from its handshake
    task automatic clear_trial(int handshake_delay, int offsets [PIPES], int events, output int counts [PIPES]);
      int plan;
      axi_align();
      plan = cycle + 40;
      for (int p = 0; p < PIPES; p++) contract_events(p, plan + handshake_delay + offsets[p], events);
      wait_until(plan);
      if (axi_clk !== 1'b0) fail("bench: trial not aligned");
      reg_write(A_ERR_CLEAR, 32'h1);
      if (last_handshake != plan + handshake_delay) fail($sformatf("bench: ERR_CLEAR took %0d cycles, %0d before", last_handshake - plan, handshake_delay));
      run(LEVEL_WINDOW);
      read_trial_counts(counts);
    endtask

    task automatic test_clears();
      int handshake_delay;
      int start;
      int offsets [PIPES];
      int counts [PIPES];
      int coarse [PIPES][11];
      int first_one [PIPES];
      int threshold [PIPES];
      logic [KEY_W-1:0] key;
      int arrival;
      start_resets();
      all_modes(MODE_SCRIPT);
      reg_write(A_IRQ_ENABLE, 32'hFF);

      // the time from presenting a write to its handshake, with the port idle
      axi_align();
      start = cycle;
      reg_write(A_ERR_CLEAR, 32'h1);
      handshake_delay = last_handshake - start;
      run(LEVEL_WINDOW);
      irq_watch = 0;

      $display("error events around a clear: coarse sweep");
      for (int i = 0; i < 11; i++) begin
        for (int p = 0; p < PIPES; p++) offsets[p] = -26 + 3 * i;
        clear_trial(handshake_delay, offsets, 1, counts);
        for (int p = 0; p < PIPES; p++) coarse[p][i] = counts[p];
      end
      for (int p = 0; p < PIPES; p++) begin
        first_one[p] = NEVER;
        for (int i = 0; i < 11; i++) begin
          if (coarse[p][i] > 1) fail($sformatf("pipe %0d: one event counted %0d times", p, coarse[p][i]));
          if (coarse[p][i] == 1 && first_one[p] == NEVER) first_one[p] = -26 + 3 * i;
          if (coarse[p][i] == 0 && first_one[p] != NEVER) fail($sformatf("pipe %0d: an event after a kept one was cleared", p));
        end
        if (first_one[p] == NEVER || first_one[p] == -26) begin
          fail($sformatf("pipe %0d: no edge between cleared and kept events in the sweep", p));
          first_one[p] = 0;
        end
      end

      $display("error events around a clear: each cycle near the edge");
      for (int p = 0; p < PIPES; p++) threshold[p] = NEVER;
      for (int i = 0; i < 6; i++) begin
        for (int p = 0; p < PIPES; p++) offsets[p] = first_one[p] - 4 + i;
        clear_trial(handshake_delay, offsets, 1, counts);
        for (int p = 0; p < PIPES; p++) begin
          if (counts[p] > 1) fail($sformatf("pipe %0d: one event counted %0d times", p, counts[p]));
          if (counts[p] == 1 && threshold[p] == NEVER) threshold[p] = offsets[p];
          if (counts[p] == 0 && threshold[p] != NEVER) fail($sformatf("pipe %0d: an event after a kept one was cleared", p));
          if (counts[p] == 0 && offsets[p] >= first_one[p]) fail($sformatf("pipe %0d: event at offset %0d cleared", p, offsets[p]));
        end
      end
      for (int p = 0; p < PIPES; p++) begin
        if (threshold[p] == NEVER) begin
          fail($sformatf("pipe %0d: no kept event near the edge", p));
          threshold[p] = first_one[p];
        end
        $display("  pipe %0d: events from offset %0d on survive the clear", p, threshold[p]);
      end

      $display("two events in consecutive cycles around a clear");
      for (int i = 0; i < 4; i++) begin
        for (int p = 0; p < PIPES; p++) offsets[p] = threshold[p] - 2 + i;
        clear_trial(handshake_delay, offsets, 2, counts);
        for (int p = 0; p < PIPES; p++) begin
          int expected;
          expected = (offsets[p] >= threshold[p]) + (offsets[p] + 1 >= threshold[p]);
          check_total++;
          if (counts[p] != expected)
            fail($sformatf("pipe %0d: events at offsets %0d and %0d left count %0d, expected %0d", p, offsets[p],
              offsets[p] + 1, counts[p], expected));
        end
      end

      clear_errors();
      run(LEVEL_WINDOW);
      irq_watch = 1;

      // irq from events at both clk phases, and its enable
      $display("irq raised and cleared at both clk phases");
      reg_write(A_IRQ_ENABLE, 32'h08);
      for (int parity = 0; parity < 2; parity++) begin
        int x;
        x = cycle + 20;
        if (x % 2 != parity) x++;
        contract_events(3, x, 1);
        contract_events(1, x, 1);
        wait_until(x + LEVEL_WINDOW);
        if (irq !== 1'b1) fail("irq low with an enabled pipe flagged");
        reg_check(A_ERR_SUMMARY);
        clear_errors();
        if (irq !== 1'b0) fail("irq high after ERR_CLEAR");
      end
      reg_write(A_IRQ_ENABLE, 32'h01);
      contract_events(5, cycle + 12, 1);
      run(LEVEL_WINDOW + 12);
      if (irq !== 1'b0) fail("irq high for a pipe that is not enabled");
      reg_check(A_ERR_SUMMARY);
      reg_write(A_IRQ_ENABLE, 32'h20);
      run(LEVEL_WINDOW);
      if (irq !== 1'b1) fail("irq low after enabling a flagged pipe");
      reg_write(A_IRQ_ENABLE, 32'h00);
      run(LEVEL_WINDOW);
      if (irq !== 1'b0) fail("irq high with every pipe disabled");
      clear_errors();

      // each command with its slot on either clk phase runs exactly once
      $display("commands on both clk phases");
      key = free_key(3, 8'h10);
      write_rule(8'h10, make_rule(key, 3, 2'b00, 1, 33));
      for (int code = 0; code < 4; code++) begin
        for (int parity = 0; parity < 2; parity++) begin
          int s;
          if (code == OP_RULE_WRITE) stage({139'd0, rule_data(make_rule(key, 3, 2'b00, 1, 33))}, 0, 11);
          if (code == OP_FLOW_WRITE) stage_flow(flow_fields(1, 0, 24'h100 * (parity + 1), 7, 100 * (parity + 1), 9, 0, 0));
          script_clear(4);
          exact_command(3'(code), 4, 3, code < 2 ? fast_index(key, 3) : 33, 5, 6'b000011, arrival);
          s = arrival + ((arrival % 2 == parity) ? 0 : 1);
          at(4, s, 0);
          at(4, s + 1, 1, key);
          at(4, s + 2, 1, key);
          at(4, s + 4, 0);
          at(4, s + 6, 1, key);
          fill_until[4] = s + 6;
          finish_command();
          if (code == OP_RULE_READ) reg_check(A_RDATA);
          if (code == OP_FLOW_READ) read_rdata(4);
          reg_check(A_CMD_STATUS);
        end
      end
      check_errors();

      // Every lookup of a faulted row is an event, and every descriptor past the
      // fifth in a row is another, so each pipe counts two events a cycle.
      $display("error counts saturate at 0xFFFF");
      clear_errors();
      set_control(3'b010);
      key = free_key(0, 8'hFF);
      write_rule(8'hFF, make_rule(key, 0, 2'b00, 0, 0));
      set_control(3'b000);
      for (int p = 0; p < PIPES; p++) begin
        pool[p].keys.delete();
        pool[p].keys.push_back(key);
        pool[p].miss_percent = 0;
        pool[p].low_ttl_percent = 0;
        script_clear(p);
        fill_until[p] = cycle + 32800;
      end
      wait_until(fill_until[0] + 12);
      for (int p = 0; p < PIPES; p++) begin
        fill_until[p] = 0;
        if (model.pipe[p].count != 16'hFFFF) fail($sformatf("bench: pipe %0d counted only %0d events", p, model.pipe[p].count));
      end
      check_errors();
    endtask

    // ---------------------------------------------------------------- resets

    task automatic test_resets();
      logic [KEY_W-1:0] window_key;
      logic [KEY_W-1:0] key1;
      logic [KEY_W-1:0] key2;
      logic [KEY_W-1:0] ghost_key;
      int ghost_row;
      int arrival;
      logic [2:0] result;
      logic [31:0] data;
      bit ready_now;

      // Start with rst_n alone, the register file left as it powered up, and give
      // axi_rst_n alone once rst_n is released. The pipes stay not ready until well
      // after the register file is reset, so its start state cannot reach a result.
      $display("rst_n alone from power-up, descriptors in the window after it and through initialization");
      core_reset_cycle = 0;
      model.core_reset_assert(0);
      all_modes(MODE_SCRIPT);
      window_key = random_key();
      for (int p = 0; p < PIPES; p++) begin
        for (int c = 16; c < 20; c++) at(p, c, 1, window_key);
      end
      run(16);
      core_reset_end();
      run(3);
      all_modes(MODE_RATE);
      while (cycle < 40) tick();
      $display("axi_rst_n alone, with the pipes initializing");
      axi_reset();
      if (!model.ready_certain(cycle, ready_now) || ready_now) fail("bench: the core may be ready before the register file was reset");
      // the first AXI accesses after the release, while the pipes initialize
      reg_write(A_CMD, command_word(OP_FLOW_READ, 0, 0, 1, 0, 0));
      reg_write(A_STAGE, 32'h5555_AAAA);
      reg_check(A_STATUS);
      reg_check(A_CMD_STATUS);
      wait_ready();
      run(60);
      all_modes(MODE_IDLE);
      run(12);
      check_errors();
      for (int p = 0; p < PIPES; p++) begin
        if (model.pipe[p].not_ready_count == 0) fail($sformatf("bench: pipe %0d saw no descriptor before ready", p));
      end

      // state for the resets to keep or clear
      key1 = free_key(0, 8'h81);
      write_rule(8'h81, make_rule(key1, 0, 2'b00, 1, 3));
      key2 = free_key(5, 8'h81);
      write_rule(8'h81, make_rule(key2, 5, 2'b10, 0, 0));
      for (int p = 0; p < PIPES; p++) begin
        pool[p].keys.delete();
        pool[p].keys.push_back(key1);
        pool[p].keys.push_back(key2);
      end
      set_control(3'b001);
      set_register(A_AGE_THRESHOLD, 5);
      reg_write(A_IRQ_ENABLE, 32'h0F);
      all_modes(MODE_RATE);
      fill_until[0] = cycle + 10;
      run(60);
      read_flow(7, 3);
      run(80);

      // Rows whose index bits alternate, so that a clear that misses any row bit
      // leaves one of them as it was.
      $display("flows and rule rows for initialization to clear");
      for (int p = 0; p < PIPES; p++) begin
        write_flow(p, 9'h055, 6'b011111, flow_fields(1, 0, 24'h7100 + p, p, 1, 2, 3, 4));
        write_flow(p, 9'h12A, 6'b011111, flow_fields(1, 0, 24'h7200 + p, p, 5, 6, 7, 8));
      end
      write_rule(8'hFF, make_rule(random_key(), 3, 2'b11, 1, 9), 6'h2A);
      write_rule(8'hFF, make_rule(random_key(), 3, 2'b11, 1, 9), 6'h15);
      // leave a stage beat on the table bus for rst_n to clear behind
      reg_write(A_STAGE + 16'd40, 32'hA5C3_5A3C);

      $display("rst_n alone in mid-traffic");
      core_reset();
      // the first AXI accesses after rst_n: refused commands, kept settings
      reg_write(A_CMD, command_word(OP_RULE_READ, 0, 0, 0, 0, 0));
      reg_write(A_STAGE + 16'd8, 32'h1);
      reg_check(A_STATUS);
      reg_check(A_CONTROL);
      reg_check(A_AGE_THRESHOLD);
      reg_check(A_IRQ_ENABLE);
      reg_check(A_CMD_STATUS);
      reg_check(A_ERR_COUNT);
      read_rdata(4);
      all_modes(MODE_RANDOM);
      for (int p = 0; p < PIPES; p++) load[p] = 50;
      wait_ready();
      run(80);
      check_errors();
      reg_check(A_CONTROL);
      read_rule(0, 0, fast_index(key1, 0), 0);

      $display("entries and staged beats after initialization");
      for (int p = 0; p < PIPES; p++) begin
        read_flow(p, 9'h055);
        read_flow(p, 9'h12A);
        read_rule(p, 3, 6'h2A, 0);
        read_rule(p, 3, 6'h15, 11);
      end
      // A rule whose beat 10 is zero leaves that beat unwritten, so the rows show
      // whether the staged beat was cleared while the bus still held its old value.
      begin
        rule_t r;
        r = make_rule(random_key(), 3, 2'b00, 0, 0);
        r.key[KEY_W-1 -: 8] = '0;
        r.path = '0;
        write_rule(8'hFF, r, 6'h2A);
        for (int p = 0; p < PIPES; p++) read_rule(p, 3, 6'h2A, 10);
      end

      $display("axi_rst_n alone in mid-traffic");
      all_modes(MODE_IDLE);
      set_control(3'b000);
      write_rule(8'h81, make_rule(key1, 0, 2'b00, 1, 3));
      all_modes(MODE_RATE);
      fill_until[7] = cycle + 10;
      run(60);
      axi_reset();
      // a command in the first axi_clk cycle after the release
      command(OP_RULE_READ, 0, 0, fast_index(key1, 0), 1);
      finish_command();
      reg_check(A_RDATA);
      reg_check(A_CONTROL);
      reg_check(A_IRQ_ENABLE);
      reg_check(A_AGE_THRESHOLD);
      check_errors();

      // a clear toggle left at one must not clear errors logged before axi_rst_n
      $display("axi_rst_n with the clear toggle at one");
      reg_write(A_ERR_CLEAR, 32'h1);
      run(LEVEL_WINDOW);
      fill_until[2] = cycle + 12;
      run(LEVEL_WINDOW);
      check_errors();
      axi_reset();
      run(LEVEL_WINDOW);
      check_errors();

      // a command toggle left at one must not start a command after rst_n
      $display("rst_n with the command toggle at one");
      all_modes(MODE_IDLE);
      run(12);
      ghost_row = 17;
      stage({139'd0, rule_data(make_rule(random_key(), 2, 2'b00, 0, 0))}, 0, 11);
      command(OP_RULE_WRITE, 7, 2, ghost_row);
      finish_command();
      core_reset();
      mode[7] = MODE_RANDOM;
      load[7] = 60;
      fill_after_init[7] = 1;
      wait_ready();
      ghost_key = random_key();
      while (fast_index(ghost_key, 2) != ghost_row) ghost_key = random_key();
      stage({139'd0, rule_data(make_rule(ghost_key, 2, 2'b01, 0, 0))}, 0, 11);
      run(40);
      mode[7] = MODE_SCRIPT;
      fill_until[7] = 0;
      run(20);
      at(7, cycle + 3, 1, ghost_key);
      at(7, cycle + 5, 1, ghost_key);
      run(20);
      read_rule(7, 2, ghost_row, 0);
      read_rule(7, 2, ghost_row, 10);

      // a sender breaking the contract with a command pending: timeout, and the
      // operation still runs in the pipe's next free slot
      $display("timeout with every cycle taken");
      stage_flow(flow_fields(1, 0, 24'h55, 5, 1234, 0, 0, 0));
      script_clear(3);
      exact_command(OP_FLOW_WRITE, 3, 0, 55, 0, 6'b000011, arrival);
      wait_command(result, TIMEOUT_CYCLES + 400);
      if (result !== CR_TIMEOUT) fail($sformatf("command ended with %0d, expected a timeout", result));

      // Sixteen commands on, the tag of the timed-out write comes round again. Its
      // completion then reaches the sequencer while a flow read with that tag waits,
      // and must not end the read.
      $display("a late completion with the tag of a waiting flow read");
      for (int n = 0; n < 15; n++) begin
        command(OP_RULE_READ, (n % 3 == 2) ? 4 : n % 3, n % WAYS, n, n % BEATS);
        finish_command();
        reg_check(A_RDATA);
      end
      script_clear(5);
      exact_command(OP_FLOW_READ, 5, 0, 9'h12A, 0, 0, arrival);
      if (model.tag != model.pipe[3].pending_op.tag) fail("bench: the flow read does not reuse the timed-out tag");
      at(3, cycle + 2, 0);
      fill_until[3] = cycle + 4;
      arrival = arrival > cycle + 40 ? arrival : cycle + 40;
      at(5, arrival, 0);
      fill_until[5] = arrival + 1;
      finish_command();
      read_rdata(4);
      reg_check(A_CMD_STATUS);
      run(20);
      script_read_flow(3, 55);
      check_errors();
    endtask

    // ---------------------------------------------------------------- reset stages

    localparam int KIND_CORE = 0;
    localparam int KIND_AXI = 1;
    localparam int KIND_BOTH = 2;

    function automatic void reset_begin(int kind);
      if (kind != KIND_CORE) axi_reset_begin();
      if (kind != KIND_AXI) core_reset_begin();
    endfunction

    // finish the resets that reset_begin started, at their minimum lengths
    task automatic reset_finish(int kind);
      int core_end;
      int axi_end;
      core_end = kind != KIND_AXI ? core_reset_cycle + 16 : NEVER;
      axi_end = kind != KIND_CORE ? axi_reset_cycle + 63 : NEVER;
      while (rst_n !== 1'b1 || axi_rst_n !== 1'b1) begin
        tick();
        if (rst_n !== 1'b1 && cycle >= core_end) core_reset_end();
        if (axi_rst_n !== 1'b1 && cycle >= axi_end && axi_clk === 1'b0) axi_reset_end();
      end
    endtask

    // a rule write on pipe 6 with a reset of the given kind at a given point of its life
    task automatic reset_stage_case(int kind, int stage_point, int offset, logic [KEY_W-1:0] old_key,
                                    logic [KEY_W-1:0] new_key, int row);
      logic [31:0] data;
      int handshake;
      int arrival;
      string kinds [3];
      kinds = '{"rst_n", "axi_rst_n", "both resets"};
      $display("  %s, stage %0d, offset %0d", kinds[kind], stage_point, offset);
      stage({139'd0, rule_data(make_rule(new_key, 1, 2'b00, 0, 0))}, 0, 11);
      script_clear(6);
      mode[6] = MODE_SCRIPT;
      fill_until[6] = NEVER;
      data = command_word(OP_RULE_WRITE, 6, 1, row, 0, 0);

      if (stage_point == 0) begin
        // the reset starts in the cycle in which the write is presented
        agent_start(AXI_WRITE, A_CMD, data, 4'hF, '0, 1);
        while (!agent_presenting) tick();
        reset_begin(kind);
        axi_phase();
        if (kind == KIND_CORE) begin
          if (agent_write_edge == NEVER) begin
            fail("write presented with rst_n asserted not accepted at once");
          end else begin
            void'(model.write(agent_write_edge, A_CMD, data, 4'hF, 1));
            model.core_reset_assert(agent_write_edge);
          end
        end
      end else begin
        agent_start(AXI_WRITE, A_CMD, data, 4'hF, '0, 0);
        while (agent_write_edge == NEVER && !agent_done) tick();
        handshake = agent_write_edge;
        arrival = last_arrival;
        if (stage_point == 3) begin
          // the operation runs; the reset catches its completion on the way back
          at(6, arrival, 0);
          wait_until(arrival + offset);
        end else begin
          wait_until(handshake + offset);
        end
        if (kind != KIND_CORE) axi_align();
        reset_begin(kind);
      end
      agent_abort = 1;
      agent_wait();
      reset_finish(kind);
      fill_until[6] = NEVER;
      if (stage_point == 3 && kind == KIND_CORE) settle_completion(offset);

      // a free slot right after the release: an operation that the reset failed to drop would run here
      at(6, cycle + 2, 0);
      // a command in the first axi_clk cycle after the release
      command(OP_RULE_READ, 6, 1, row, 0);
      if (kind == KIND_AXI) begin
        at(6, last_arrival, 0);
        finish_command();
        reg_check(A_RDATA);
      end
      reg_check(A_CMD_STATUS);
      if (kind != KIND_AXI) begin
        fill_until[6] = 0;
        wait_ready();
        read_rule_filled(6, 1, row, 0);
      end
      if (model.pipe[6].rule_row[1][row][KEY_W-1:0] != old_key) begin
        fill_until[6] = NEVER;
        stage({139'd0, rule_data(make_rule(old_key, 1, 2'b00, 0, 0))}, 0, 11);
        script_clear(6);
        exact_command(OP_RULE_WRITE, 6, 1, row, 0, 0, arrival);
        at(6, arrival, 0);
        finish_command();
      end
      fill_until[6] = NEVER;
    endtask

    // rst_n on a completion's way back: the command ends aborted while the pipe
    // or the spine still holds the completion, done once the register file has
    // taken it, and never aborted at a later point than one that gave done
    int completion_done_from;

    task automatic settle_completion(int offset);
      logic [31:0] data;
      logic [1:0] response;
      raw_read(A_CMD_STATUS, data, response);
      check_total++;
      if (response !== RESP_OKAY || data[0] !== 1'b0 || data[7:4] !== model.tag
          || (data[3:1] !== CR_DONE && data[3:1] !== CR_ABORTED)) begin
        fail($sformatf("CMD_STATUS %h after rst_n on a completion's way back", data));
        return;
      end
      if (model.result == CR_ABORTED && data[3:1] !== CR_ABORTED)
        fail($sformatf("command done although rst_n reached the pipe ahead of its completion (offset %0d)", offset));
      if (data[3:1] === CR_DONE && completion_done_from == NEVER) begin
        completion_done_from = offset;
        $display("  completions at offset %0d and later reach the register file ahead of rst_n", offset);
      end
      if (data[3:1] === CR_ABORTED && completion_done_from != NEVER)
        fail($sformatf("command aborted at offset %0d, done at offset %0d", offset, completion_done_from));
      model.result = data[3:1];
      model.command_status.push(cycle, model.command_status_value(), 0);
    endtask

    // rst_n, axi_rst_n or both at each cycle of an ERR_CLEAR transfer: a clear
    // that was accepted acts once, and none acts after the release
    task automatic reset_clear_case(int kind, int offset);
      int handshake;
      string kinds [3];
      kinds = '{"rst_n", "axi_rst_n", "both resets"};
      $display("  %s, ERR_CLEAR handshake plus %0d", kinds[kind], offset);
      script_clear(1);
      mode[1] = MODE_SCRIPT;
      contract_events(1, cycle + 10, 1);
      run(LEVEL_WINDOW + 12);
      wait_errors_settled();
      agent_start(AXI_WRITE, A_ERR_CLEAR, 32'h1, 4'hF, '0, 0);
      while (agent_write_edge == NEVER && !agent_done) tick();
      handshake = agent_write_edge;
      wait_until(handshake + offset);
      if (kind != KIND_CORE) axi_align();
      reset_begin(kind);
      agent_abort = 1;
      agent_wait();
      reset_finish(kind);
      if (kind != KIND_AXI) wait_ready();
      // an event after the release must stay counted
      contract_events(1, cycle + 10, 1);
      run(LEVEL_WINDOW + 12);
      check_errors();
    endtask

    task automatic read_rule_filled(int p, int way, int row, int beat);
      int arrival;
      script_clear(p);
      exact_command(OP_RULE_READ, p, way, row, beat, 0, arrival);
      at_free(p, arrival);
      fill_until[p] = NEVER;
      finish_command();
      reg_check(A_RDATA);
    endtask

    task automatic test_reset_stages();
      logic [KEY_W-1:0] old_key;
      logic [KEY_W-1:0] new_key;
      int row;
      // axi_rst_n alone from power-up, then rst_n alone; the clk side runs from its
      // start state until rst_n, so neither its ports nor the register file's
      // view of it are judged before then
      $display("axi_rst_n alone from power-up, then rst_n alone");
      axi_reset_cycle = 1;
      model.axi_reset_assert(1);
      repeat (32) axi_phase();
      axi_reset_end();
      run(8);
      core_reset();
      wait_ready();
      old_key = random_key();
      row = fast_index(old_key, 1);
      new_key = same_row_key(old_key, 1);
      write_rule(8'h40, make_rule(old_key, 1, 2'b00, 0, 0));
      mode[6] = MODE_SCRIPT;
      fill_until[6] = NEVER;
      $display("resets with a table command at each stage");
      for (int kind = 0; kind < 3; kind++) begin
        // presented, crossing in each cycle, pending in the pipe, completion returning
        reset_stage_case(kind, 0, 0, old_key, new_key, row);
        for (int offset = 0; offset < 4; offset++) reset_stage_case(kind, 1, offset, old_key, new_key, row);
        reset_stage_case(kind, 2, 40, old_key, new_key, row);
        completion_done_from = NEVER;
        for (int offset = 5; offset <= 22; offset++) reset_stage_case(kind, 3, offset, old_key, new_key, row);
      end
      fill_until[6] = 0;
      run(20);
      check_errors();

      $display("resets in each cycle of an ERR_CLEAR transfer");
      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset < 4; offset++) reset_clear_case(kind, offset);
      end
    endtask

    // ---------------------------------------------------------------- rule rows

    // a random key whose index in the way is the given row
    function automatic logic [KEY_W-1:0] row_key(int way, int row);
      logic [KEY_W-1:0] key;
      for (int tries = 0; tries < 10000; tries++) begin
        key = random_key();
        if (fast_index(key, way) == 6'(row)) return key;
      end
      fail($sformatf("bench: no key for row %0d of way %0d", row, way));
      return key;
    endfunction

    task automatic test_rule_rows();
      logic [KEY_W-1:0] keys [$];
      logic [KEY_W-1:0] faulty;
      logic [KEY_W-1:0] beside;
      start_resets();

      // Row 0 and each row 2^b hold a rule of their own, so an index bit stuck
      // at either value puts two of the rules in one row and loses the first.
      $display("rules in rows 0, 1, 2, 4, 8, 16 and 32 of every way");
      for (int way = 0; way < WAYS; way++) begin
        for (int b = -1; b < 6; b++) begin
          logic [KEY_W-1:0] key;
          key = row_key(way, b < 0 ? 0 : 1 << b);
          write_rule(8'hFF, make_rule(key, way, 2'b00, 0, 0));
          keys.push_back(key);
        end
      end
      lookup_sweep(8'hFF, keys);

      // The lookup hits in way 4 and reads a faulted row in way 2. The punt
      // must carry none of the hit's way, flow, path or drop.
      $display("a faulted row in way 2 beside a hit in way 4");
      faulty = free_key(2, 8'hFF);
      set_control(3'b010);
      write_rule(8'hFF, make_rule(faulty, 2, 2'b00, 0, 0));
      set_control(3'b000);
      beside = same_row_key(faulty, 2);
      while (model.pipe[0].rule_row[4][fast_index(beside, 4)][E_VALID]) beside = same_row_key(faulty, 2);
      write_rule(8'hFF, make_rule(beside, 4, 2'b01, 1, 77));
      keys = {beside, faulty};
      lookup_sweep(8'hFF, keys);
      check_errors();
    endtask

    // ---------------------------------------------------------------- clears and flow writes

    localparam int CLEAR_OFFSET_LOW = -12;
    localparam int CLEAR_OFFSET_HIGH = 4;

    // One trial on pipe p: a flow write of the pin fields takes its slot, and
    // axi_rst_n falls offset cycles later (earlier, for a negative offset). The
    // entry is read back past the model and must hold the old word or the new
    // one. The model then takes what was read.
    task automatic clear_write_trial(input int p, input int flow, input int offset, input logic [23:0] path,
                                     inout logic [31:0] word, output bit written);
      logic [FLOW_DATA_W-1:0] fields;
      logic [31:0] new_word;
      logic [31:0] data;
      logic [1:0] response;
      logic [2:0] result;
      int arrival;
      int reset_at;
      int aligned;

      fields = flow_fields(1, 0, path, 0, 0, 0, 0, 0);
      new_word = fields[31:0];
      stage_flow(fields);
      script_clear(p);
      exact_command(OP_FLOW_WRITE, p, 0, flow, 0, 6'b000001, arrival);

      // axi_rst_n changes only ahead of a rising axi_clk edge
      aligned = (axi_clk === 1'b0) ? cycle % 2 : (cycle + 1) % 2;
      reset_at = arrival + 2 + (offset > 0 ? offset : 0);
      if (reset_at % 2 != aligned) reset_at++;
      at(p, reset_at - offset, 0);
      wait_until(reset_at);
      if (axi_clk !== 1'b0) fail("bench: axi_rst_n trial not aligned");
      axi_reset_begin();
      repeat (32) axi_phase();
      axi_reset_end();
      script_clear(p);
      fill_until[p] = 0;

      command(OP_FLOW_READ, p, 0, flow);
      wait_command(result);
      raw_read(A_RDATA, data, response);
      check_total++;
      written = data === new_word;
      if (response !== RESP_OKAY || (data !== new_word && data !== word)) begin
        fail($sformatf("pipe %0d flow %0d after axi_rst_n at offset %0d: word %h, expected %h (dropped) or %h (written)",
          p, flow, offset, data, word, new_word));
        return;
      end
      model.pipe[p].flow_entry[flow][31:0] = data;
      word = data;
    endtask

    task automatic test_clear_writes();
      int flow;
      logic [31:0] word [PIPES];
      start_resets();
      all_modes(MODE_SCRIPT);
      flow = 9'h0B5;
      for (int p = 0; p < PIPES; p++) begin
        logic [FLOW_DATA_W-1:0] fields;
        fields = flow_fields(1, 0, 24'hC0C000 + p, 0, 3, 4, 5, 6);
        write_flow(p, flow, 6'b111111, fields);
        word[p] = fields[31:0];
      end

      // axi_rst_n drops an operation that is still pending. One that already has
      // its slot finishes with the fields staged for it, even where the clear of
      // the staged entry reaches the pipe while the write is in flight.
      $display("axi_rst_n at offsets %0d to %0d from a flow write's slot", CLEAR_OFFSET_LOW, CLEAR_OFFSET_HIGH);
      for (int p = 0; p < PIPES; p++) begin
        int first_written;
        first_written = NEVER;
        for (int offset = CLEAR_OFFSET_LOW; offset <= CLEAR_OFFSET_HIGH; offset++) begin
          bit written;
          clear_write_trial(p, flow, offset, {8'(p), 8'(offset - CLEAR_OFFSET_LOW), 8'h5A}, word[p], written);
          if (written && first_written == NEVER) first_written = offset;
          if (!written && first_written != NEVER)
            fail($sformatf("pipe %0d: write dropped at offset %0d, done at offset %0d", p, offset, first_written));
        end
        if (first_written == NEVER || first_written == CLEAR_OFFSET_LOW)
          fail($sformatf("pipe %0d: no edge between dropped and finished writes", p));
        else
          $display("  pipe %0d: writes with axi_rst_n from offset %0d on finish", p, first_written);
      end

      // a flow write keeps the entry staged for it when the next one is staged
      // one and four cycles after its slot
      write_staging_case(7, 9'h0C7, 1, 4, 3);
      check_errors();
    endtask

    // ---------------------------------------------------------------- flow write staging

    // A flow write takes the staged entry in its slot: the pipe reads the
    // staging register in S2, so a beat that reaches the pipe after the slot
    // never reaches the entry. At the top a STAGE write is refused while a
    // command is busy, so the write is made late: pipe p is held full, against
    // the ingress contract, until its flow write of entry A has timed out;
    // software then stages entry B (beats 0 to 3 in turn, eight cycles apart),
    // and the pipe frees one slot offset cycles from the handshake of B's
    // beat 0. The flow must then hold exactly A.
    //
    // A beat and an operation cross to the pipe over the same table bus, so a
    // beat accepted in cycle h is in the staging register from the S2 of the
    // slot h + reach[p] on, reach[p] being the learned reach of a command
    // (learn_reach). A slot at offset reach[p] - k is therefore k cycles ahead
    // of beat 0 in the pipe, and for k >= 1 ahead of every beat of B (the later
    // beats come eight cycles apart). The trials take k from 1 to 5, the
    // cycles after the slot's S2 in which the staging register changes; k = 6
    // and 7 are controls that hold A on either reading of the slot. The reach
    // is a learned count, and the trials rest on a beat being no faster than an
    // operation over the same bus; at k = 0 the slot would rightly take beat 0.
    localparam int STAGING_K_LOW = 1;
    localparam int STAGING_K_HIGH = 7;

    function automatic logic [FLOW_DATA_W-1:0] staging_entry(bit second, int k);
      if (!second) return flow_fields(1, 0, 24'hA0A000 + 24'(k), 8'hA1, 16'hA2A2, 24'hA3A3A3, 8'hA4, 32'hA5A5A5A5);
      return flow_fields(1, 0, 24'hB0B000 + 24'(k), 8'hB1, 16'hB2B2, 24'hB3B3B3, 8'hB4, 32'hB5B5B5B5);
    endfunction

    // one trial with the slot k cycles ahead of B's beat 0 in the pipe
    task automatic write_staging_trial(input int p, input int flow, input int k);
      logic [FLOW_DATA_W-1:0] a;
      logic [FLOW_DATA_W-1:0] b;
      logic [FLOW_DATA_W-1:0] seen;
      logic [127:0] b_word;
      logic [127:0] seen_word;
      logic [127:0] entry;
      logic [3:0] from_b;
      logic [2:0] result;
      int offset;
      int arrival;
      int start;
      int delay;
      int slot;
      int handshake [4];
      a = staging_entry(0, k);
      b = staging_entry(1, k);
      b_word = {14'd0, b};
      offset = reach[p] - k;

      // the flow write of A times out behind the full pipe
      stage_flow(a);
      script_clear(p);
      exact_command(OP_FLOW_WRITE, p, 0, flow, 0, 6'b111111, arrival);
      wait_command(result, TIMEOUT_CYCLES + 400);
      if (result !== CR_TIMEOUT) fail($sformatf("pipe %0d's flow write ended with %0d, expected a timeout", p, result));

      // cycles from an aligned start to a write's handshake
      axi_align();
      start = cycle;
      reg_write(A_IRQ_ENABLE, {24'd0, model.irq_enable});
      delay = last_handshake - start;

      // stage B, with one free slot offset cycles from the handshake of its beat 0
      axi_align();
      start = cycle + 30;
      slot = start + delay + offset;
      at(p, slot, 0);
      wait_until(start);
      if (axi_clk !== 1'b0) fail("bench: staging trial not aligned");
      for (int beat = 0; beat < 4; beat++) begin
        reg_write(A_STAGE + 16'(4 * beat), b_word[32 * beat +: 32]);
        handshake[beat] = last_handshake;
      end
      if (handshake[0] != start + delay) fail($sformatf("bench: STAGE handshake %0d, planned %0d", handshake[0] - start, delay));

      // let the pipe go and read the flow past the model
      wait_until(slot + 12);
      script_clear(p);
      fill_until[p] = 0;
      run(20);
      read_flow_raw(p, flow, result, entry);
      seen = entry[FLOW_DATA_W-1:0];
      seen_word = {14'd0, seen};
      for (int beat = 0; beat < 4; beat++) from_b[beat] = seen_word[32 * beat +: 32] === b_word[32 * beat +: 32];
      $display("  pipe %0d, k %0d: free slot in cycle %0d, B's beats accepted in cycles %0d %0d %0d %0d; beats from B %b", p, k,
        slot, handshake[0], handshake[1], handshake[2], handshake[3], from_b);
      check_total++;
      if (result !== CR_DONE || seen !== a)
        fail($sformatf("pipe %0d flow %0d written with A, B's beat 0 staged %0d cycles after the slot: result %0d, entry %h, expected A %h (B %h, beats from B %b)",
          p, flow, k, result, seen, a, b, from_b));
      // the model took the staged entry of its own slot: it takes what was read
      model.pipe[p].flow_entry[flow] = seen;
    endtask

    // the trials of one pipe, B's beat 0 in the staging register k cycles after the slot
    task automatic write_staging_case(int p, int flow, int k_low, int k_high, int k_step = 1);
      $display("flow writes on pipe %0d made late behind a full pipe, entry B staged %0d to %0d cycles after the slot", p, k_low,
        k_high);
      if (reach[p] == 0) learn_reach(p);
      for (int k = k_low; k <= k_high; k += k_step) write_staging_trial(p, flow, k);
    endtask

    task automatic test_write_staging();
      start_resets();
      all_modes(MODE_SCRIPT);
      write_staging_case(0, 9'h0C7, STAGING_K_LOW, STAGING_K_HIGH);
      check_errors();
    endtask

    // ---------------------------------------------------------------- aging unit

    // AGE_INTERVAL at one unit for the given clk cycles, from one write handshake to the next
    task automatic interval_window(int cycles);
      int start;
      int delay;
      int first;
      axi_align();
      start = cycle;
      reg_write(A_AGE_INTERVAL, 32'h1);
      delay = last_handshake - start;
      first = last_handshake;
      wait_until(first + cycles - delay);
      if (axi_clk !== 1'b0) fail("bench: interval window not aligned");
      reg_write(A_AGE_INTERVAL, 32'h0);
      if (last_handshake != first + cycles)
        fail($sformatf("bench: AGE_INTERVAL held %0d cycles, planned %0d", last_handshake - first, cycles));
    endtask

    // An interval of one unit is 64 cycles. Held for 62 it starts no sweep, held
    // for 66 it starts one, which ages the one valid flow of each pipe.
    task automatic test_age_unit();
      int flow;
      start_resets();
      set_register(A_AGE_THRESHOLD, 200);
      flow = 9'h14D;
      for (int p = 0; p < PIPES; p++) write_flow(p, flow, 6'b111111, flow_fields(1, 0, 24'hA9E000 + p, p, 1, 2, 0, 3));

      $display("AGE_INTERVAL of one unit for 62 cycles");
      interval_window(62);
      run(700);
      for (int p = 0; p < PIPES; p++) read_flow(p, flow);

      $display("AGE_INTERVAL of one unit for 66 cycles");
      interval_window(66);
      run(700);
      // the sweep has passed each pipe's flow once, with the threshold of its start
      for (int p = 0; p < PIPES; p++) begin
        model.pipe[p].sweep_threshold = model.age_threshold;
        model.pipe[p].age_flow(cycle, flow);
        read_flow(p, flow);
      end
      check_errors();
    endtask

    // ---------------------------------------------------------------- late completions

    // poll CMD_STATUS past the model
    task automatic raw_wait_command(output logic [31:0] status);
      logic [1:0] response;
      int start;
      start = cycle;
      forever begin
        raw_read(A_CMD_STATUS, status, response);
        if (status[0] !== 1'b1) break;
        if (cycle - start > 3000) begin
          fail($sformatf("command still busy after %0d cycles", cycle - start));
          break;
        end
      end
    endtask

    // A flow read on pipe 4 waits behind a full pipe until it times out. Fifteen
    // commands later a flow read on pipe 5 carries the same tag, and pipe 4 gets
    // its slot offset cycles from that read's handshake. The late completion
    // must not end the waiting read, which must end done with pipe 5's entry.
    localparam int LATE_OFFSET_LOW = -24;
    localparam int LATE_OFFSET_HIGH = -1;

    task automatic test_late_completion();
      logic [31:0] status;
      logic [31:0] expected [4];
      logic [31:0] words [4];
      logic [1:0] response;
      int arrival;
      int start;
      int delay;
      int handshake;
      int bad_flow;
      int good_flow;
      start_resets();
      all_modes(MODE_SCRIPT);
      bad_flow = 9'h033;
      good_flow = 9'h044;
      write_flow(4, bad_flow, 6'b111111, flow_fields(1, 1, 24'hBADBAD, 8'h0B, 1, 2, 3, 4));
      write_flow(5, good_flow, 6'b111111, flow_fields(1, 0, 24'h600D00, 8'h0D, 5, 6, 7, 8));

      // Take pipe 5's entry as read without a late completion
      read_flow(5, good_flow);
      for (int w = 0; w < 4; w++) raw_read(A_RDATA + 16'(4 * w), expected[w], response);

      axi_align();
      start = cycle;
      reg_write(A_IRQ_ENABLE, 32'h0);
      delay = last_handshake - start;
      for (int offset = LATE_OFFSET_LOW; offset <= LATE_OFFSET_HIGH; offset++) begin
        $display("late flow read on pipe 4 at offset %0d from pipe 5's read", offset);

        // Hold pipe 4 full until its read times out
        script_clear(4);
        exact_command(OP_FLOW_READ, 4, 0, bad_flow, 0, 0, arrival);
        raw_wait_command(status);
        if (status[3:1] !== CR_TIMEOUT) fail($sformatf("offset %0d: pipe 4's read ended with %0d, expected a timeout", offset, status[3:1]));
        model.busy = 0;
        model.result = CR_TIMEOUT;
        model.command_status.push(cycle, model.command_status_value(), 0);

        // Wrap the tag with fifteen rule reads
        for (int n = 0; n < 15; n++) begin
          command(OP_RULE_READ, n % 3, n % WAYS, n, n % BEATS);
          finish_command();
        end

        // Read pipe 5 with the timed-out tag while pipe 4 takes its slot
        axi_align();
        start = cycle + 30;
        at(4, start + delay + offset, 0);
        wait_until(start);
        if (axi_clk !== 1'b0) fail("bench: late read not aligned");
        script_clear(5);
        mode[5] = MODE_SCRIPT;
        fill_until[5] = NEVER;
        command(OP_FLOW_READ, 5, 0, good_flow);
        handshake = last_handshake;
        if (handshake != start + delay) fail($sformatf("bench: handshake %0d, planned %0d", handshake - start, delay));
        at(5, handshake + 60, 0);
        raw_wait_command(status);
        for (int w = 0; w < 4; w++) raw_read(A_RDATA + 16'(4 * w), words[w], response);
        check_total++;
        if (status[3:1] !== CR_DONE || words != expected)
          fail($sformatf("offset %0d: pipe 5's flow read (tag %0d) ended with %0d and RDATA %h %h %h %h, expected done and %h %h %h %h",
            offset, status[7:4], status[3:1], words[3], words[2], words[1], words[0],
            expected[3], expected[2], expected[1], expected[0]));

        // Let both pipes go and resynchronize the model
        run(40);
        script_clear(4);
        script_clear(5);
        fill_until[4] = 0;
        fill_until[5] = 0;
        model.busy = 0;
        model.result = status[3:1];
        model.command_status.push(cycle, model.command_status_value(), 0);
        run(200);
      end
    endtask

    // The same on one pipe: pipe 4's second flow read carries the timed-out
    // read's tag, and pipe 4 frees one slot offset cycles from its handshake.
    // A slot ahead of the second read's arrival goes to the first read, whose
    // completion must be dropped; a later slot goes to the second read, which
    // has replaced the first. Either way the second read ends done with its
    // own entry.
    localparam int SAME_OFFSET_LOW = -16;
    localparam int SAME_OFFSET_HIGH = 9;

    task automatic test_late_same_pipe();
      logic [31:0] status;
      logic [31:0] expected [4];
      logic [31:0] words [4];
      logic [1:0] response;
      int arrival;
      int start;
      int delay;
      int handshake;
      int bad_flow;
      int good_flow;
      start_resets();
      all_modes(MODE_SCRIPT);
      bad_flow = 9'h033;
      good_flow = 9'h044;
      write_flow(4, bad_flow, 6'b111111, flow_fields(1, 1, 24'hBADBAD, 8'h0B, 1, 2, 3, 4));
      write_flow(4, good_flow, 6'b111111, flow_fields(1, 0, 24'h600D00, 8'h0D, 5, 6, 7, 8));

      // take the good entry as read without a late completion
      read_flow(4, good_flow);
      for (int w = 0; w < 4; w++) raw_read(A_RDATA + 16'(4 * w), expected[w], response);

      axi_align();
      start = cycle;
      reg_write(A_IRQ_ENABLE, 32'h0);
      delay = last_handshake - start;
      for (int offset = SAME_OFFSET_LOW; offset <= SAME_OFFSET_HIGH; offset++) begin
        $display("free slot on pipe 4 at offset %0d from its second read", offset);

        // hold pipe 4 full until its first read times out
        script_clear(4);
        exact_command(OP_FLOW_READ, 4, 0, bad_flow, 0, 0, arrival);
        raw_wait_command(status);
        if (status[3:1] !== CR_TIMEOUT) fail($sformatf("offset %0d: pipe 4's first read ended with %0d, expected a timeout", offset, status[3:1]));
        model.busy = 0;
        model.result = CR_TIMEOUT;
        model.command_status.push(cycle, model.command_status_value(), 0);

        // wrap the tag with fifteen rule reads
        for (int n = 0; n < 15; n++) begin
          command(OP_RULE_READ, n % 3, n % WAYS, n, n % BEATS);
          finish_command();
        end

        // read the good entry with the timed-out tag, one free slot near its arrival
        axi_align();
        start = cycle + 30;
        script_clear(4);
        at(4, start + delay + offset, 0);
        wait_until(start);
        if (axi_clk !== 1'b0) fail("bench: late read not aligned");
        command(OP_FLOW_READ, 4, 0, good_flow);
        handshake = last_handshake;
        if (handshake != start + delay) fail($sformatf("bench: handshake %0d, planned %0d", handshake - start, delay));
        at(4, handshake + 60, 0);
        raw_wait_command(status);
        for (int w = 0; w < 4; w++) raw_read(A_RDATA + 16'(4 * w), words[w], response);
        check_total++;
        if (status[3:1] !== CR_DONE || words != expected)
          fail($sformatf("offset %0d: pipe 4's second read (tag %0d) ended with %0d and RDATA %h %h %h %h, expected done and %h %h %h %h",
            offset, status[7:4], status[3:1], words[3], words[2], words[1], words[0],
            expected[3], expected[2], expected[1], expected[0]));

        // let the pipe go and resynchronize the model
        run(40);
        script_clear(4);
        fill_until[4] = 0;
        model.busy = 0;
        model.result = status[3:1];
        model.command_status.push(cycle, model.command_status_value(), 0);
        run(200);
      end
    endtask

    // AXI outputs sampled just ahead of a rising axi_clk edge
    function automatic void sample(int at_cycle, logic awready, logic wready, logic arready, logic bvalid, logic rvalid,
                                   logic [1:0] bresp, logic [1:0] rresp, logic [31:0] rdata);
      pre_awready = awready === 1'b1;
      pre_wready = wready === 1'b1;
      pre_arready = arready === 1'b1;
      pre_bvalid = bvalid === 1'b1;
      pre_rvalid = rvalid === 1'b1;
      pre_bresp = bresp;
      pre_rresp = rresp;
      pre_rdata = rdata;
      pre_cycle = at_cycle;
    endfunction


    // the fast index against the package's definition
    function automatic void check_hash();
      for (int i = 0; i < 20; i++) begin
        logic [KEY_W-1:0] key;
        key = random_key();
        for (int w = 0; w < WAYS; w++) begin
          if (fast_index(key, w) != way_index(key, w)) fail("bench: fast index differs from way_index");
        end
      end
    endfunction

    function new(real period);
      period_ns = period;
      half_ns = period / 2.0;
      sample_ns = period / 4.0;
      rst_n = 1'b0;
      axi_rst_n = 1'b0;
      s_axi_awvalid = 1'b0;
      s_axi_awaddr = '0;
      s_axi_wvalid = 1'b0;
      s_axi_wdata = '0;
      s_axi_wstrb = '0;
      s_axi_bready = 1'b1;
      s_axi_arvalid = 1'b0;
      s_axi_araddr = '0;
      s_axi_rready = 1'b1;
      cycle = 0;
      error_total = 0;
      check_total = 0;
      egress_check = 0;
      axi_check = 0;
      axi_reset_cycle = NEVER;
      axi_release_cycle = NEVER;
      core_reset_cycle = NEVER;
      handle_count = 0;
      last_arrival = 0;
      last_handshake = 0;
      bready_delay = 0;
      rready_delay = 0;
      window_start = NEVER;
      window_end = NEVER;
      latency_min = NEVER;
      latency_max = 0;
      result_total = 0;
      command_count = 0;
      print_budget = 30;
      irq_watch = 1;
      probe_freeze = '0;
      agent_kind = AXI_NONE;
      agent_done = 1;
      pre_cycle = 0;
      init_first_learned = 0;
      expected_response = RESP_OKAY;
      for (int p = 0; p < PIPES; p++) begin
        ing_valid[p] = 1'b0;
        ing_desc[p] = '0;
        mode[p] = MODE_IDLE;
        load[p] = 80;
        phase[p] = p;
        fill_until[p] = 0;
        arrival_cycle[p] = NEVER;
        arrival_op[p] = '0;
        recent[p] = '0;
        matched[p] = 0;
        fill_after_init[p] = 0;
        reach[p] = 0;
        reach_probe[p] = 0;
        reach_hit[p] = NEVER;
        script[p] = new();
        pool[p] = new();
        pool[p].miss_percent = 20;
        pool[p].low_ttl_percent = 4;
        probe[p] = new();
        probe[p].active = 0;
        for (int c = 0; c < RING; c++) begin
          expect_ring[p][c] = '0;
          mask_ring[p][c] = '0;
          ingress_seen[p][c] = 0;
          ingress_handle[p][c] = '0;
        end
      end
      for (int p = 0; p < PIPES; p++) init_open[p] = 0;
      if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      // the single-reset runs hold the other reset high from time zero
      if (test_name == "resets") axi_rst_n = 1'b1;
      if (test_name == "reset_stages") rst_n = 1'b1;
      verbose = $test$plusargs("verbose");
      void'($urandom(seed));
      model = new();
    endfunction

    task automatic main();
      check_hash();
      $display("test %s, seed %0d", test_name, seed);

      case (test_name)
        "workload": test_workload();
        "random": test_random();
        "distance": test_distance();
        "aging": test_aging();
        "errors": test_errors();
        "clears": test_clears();
        "resets": test_resets();
        "reset_stages": test_reset_stages();
        "rule_rows": test_rule_rows();
        "clear_writes": test_clear_writes();
        "age_unit": test_age_unit();
        "late_completion": test_late_completion();
        "late_same_pipe": test_late_same_pipe();
        "aging_axi_reset": test_aging_axi_reset();
        "write_staging": test_write_staging();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      run(20);
      $display("%0d cycles, %0d checks, %0d results matched, %0d commands", cycle, check_total, result_total, command_count);
      if (error_total > 0) begin
        $display("BENCH FAIL");
        $fatal(1, "pampas_rce_tb: %0d errors", error_total);
      end
      $display("BENCH PASS");
      $finish;
    endtask
  endclass

  pampas_rce_bench bench;

  function automatic void drive_pins();
    pin_rst_n = bench.rst_n;
    pin_axi_rst_n = bench.axi_rst_n;
    pin_s_axi_awvalid = bench.s_axi_awvalid;
    pin_s_axi_awaddr = bench.s_axi_awaddr;
    pin_s_axi_wvalid = bench.s_axi_wvalid;
    pin_s_axi_wdata = bench.s_axi_wdata;
    pin_s_axi_wstrb = bench.s_axi_wstrb;
    pin_s_axi_bready = bench.s_axi_bready;
    pin_s_axi_arvalid = bench.s_axi_arvalid;
    pin_s_axi_araddr = bench.s_axi_araddr;
    pin_s_axi_rready = bench.s_axi_rready;
    for (int p = 0; p < PIPES; p++) begin
      pin_ing_valid[p] = bench.ing_valid[p];
      pin_ing_desc[p] = bench.ing_desc[p];
    end
  endfunction

  // clocks: axi_clk is clk divided by two, with rising edges aligned
  initial begin
    real period;
    clk = 1'b0;
    axi_clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.7;
    bench = new(period);
    drive_pins();
    fork
      bench.main();
    join_none
    forever begin
      #(period / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period / 2.0);
      clk = 1'b0;
    end
  end

  // the bench works at the falling clk edge on what the ports show
  always @(negedge clk) begin
    // the first value given to clk at time zero is no falling edge
    if ($time > 0) begin
      bench.axi_clk = axi_clk;
      bench.s_axi_awready = pin_s_axi_awready;
      bench.s_axi_wready = pin_s_axi_wready;
      bench.s_axi_bvalid = pin_s_axi_bvalid;
      bench.s_axi_bresp = pin_s_axi_bresp;
      bench.s_axi_arready = pin_s_axi_arready;
      bench.s_axi_rvalid = pin_s_axi_rvalid;
      bench.s_axi_rdata = pin_s_axi_rdata;
      bench.s_axi_rresp = pin_s_axi_rresp;
      bench.irq = pin_irq;
      for (int p = 0; p < PIPES; p++) begin
        bench.egr_valid[p] = pin_egr_valid[p];
        bench.egr_result[p] = pin_egr_result[p];
      end
      bench.cycle_work();
      -> bench.cycle_done;
    end
  end

  // drive what the bench chose once its cycle work is done, and sample the AXI
  // outputs just ahead of the rising axi_clk edge
  always begin
    @(negedge clk);
    if ($time == 0) @(negedge clk);
    #(bench.period_ns / 8.0);
    drive_pins();
    #(bench.period_ns / 8.0);
    if (axi_clk === 1'b0) begin
      bench.sample(bench.cycle, pin_s_axi_awready, pin_s_axi_wready, pin_s_axi_arready, pin_s_axi_bvalid,
        pin_s_axi_rvalid, pin_s_axi_bresp, pin_s_axi_rresp, pin_s_axi_rdata);
    end
  end

endmodule
