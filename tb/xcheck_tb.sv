// Four-state reset check of Pampas-RCE

module pampas_rce_xcheck;

  timeunit 1ps;
  timeprecision 1ps;

  import rce_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 32;
  localparam int SETTLE_CYCLES = 8;
  localparam int READY_LIMIT = 800;
  localparam int POLL_MARGIN = 64;
  localparam int TRAFFIC_CYCLES = 480;
  localparam int WINDOW = 6;
  localparam int LATENCY = 10;
  localparam int DRAIN_CYCLES = 4 * LATENCY;
  localparam int READ_GAP = 5;
  localparam int AXI_WAIT_LIMIT = 64;
  localparam int REPORT_LIMIT = 20;

  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_PIPE_READY = 8;

  // clocks, rising edges aligned
  logic clk = 1'b0;
  logic axi_clk = 1'b0;

  always begin
    #350ps;
    clk = 1'b1;
    axi_clk = !axi_clk;
    #350ps;
    clk = 1'b0;
  end

  // ports
  logic                   rst_n;
  logic                   axi_rst_n;
  logic                   ing_valid [PIPES];
  logic [DESC_W-1:0]      ing_desc [PIPES];
  logic                   egr_valid [PIPES];
  logic [RESULT_W-1:0]    egr_result [PIPES];
  logic                   s_axi_awvalid;
  logic                   s_axi_awready;
  logic [15:0]            s_axi_awaddr;
  logic                   s_axi_wvalid;
  logic                   s_axi_wready;
  logic [31:0]            s_axi_wdata;
  logic [3:0]             s_axi_wstrb;
  logic                   s_axi_bvalid;
  logic                   s_axi_bready;
  logic [1:0]             s_axi_bresp;
  logic                   s_axi_arvalid;
  logic                   s_axi_arready;
  logic [15:0]            s_axi_araddr;
  logic                   s_axi_rvalid;
  logic                   s_axi_rready;
  logic [31:0]            s_axi_rdata;
  logic [1:0]             s_axi_rresp;
  logic                   irq;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  pampas_rce u_dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .ing0_valid    (ing_valid[0]),
    .ing0_desc     (ing_desc[0]),
    .ing1_valid    (ing_valid[1]),
    .ing1_desc     (ing_desc[1]),
    .ing2_valid    (ing_valid[2]),
    .ing2_desc     (ing_desc[2]),
    .ing3_valid    (ing_valid[3]),
    .ing3_desc     (ing_desc[3]),
    .ing4_valid    (ing_valid[4]),
    .ing4_desc     (ing_desc[4]),
    .ing5_valid    (ing_valid[5]),
    .ing5_desc     (ing_desc[5]),
    .ing6_valid    (ing_valid[6]),
    .ing6_desc     (ing_desc[6]),
    .ing7_valid    (ing_valid[7]),
    .ing7_desc     (ing_desc[7]),
    .egr0_valid    (egr_valid[0]),
    .egr0_result   (egr_result[0]),
    .egr1_valid    (egr_valid[1]),
    .egr1_result   (egr_result[1]),
    .egr2_valid    (egr_valid[2]),
    .egr2_result   (egr_result[2]),
    .egr3_valid    (egr_valid[3]),
    .egr3_result   (egr_result[3]),
    .egr4_valid    (egr_valid[4]),
    .egr4_result   (egr_result[4]),
    .egr5_valid    (egr_valid[5]),
    .egr5_result   (egr_result[5]),
    .egr6_valid    (egr_valid[6]),
    .egr6_result   (egr_result[6]),
    .egr7_valid    (egr_valid[7]),
    .egr7_result   (egr_result[7]),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run state
  int unsigned cycle = 0;
  int unsigned release_cycle = 0;
  int unsigned axi_release_cycle = 0;
  int unsigned ready_cycle = 0;
  bit          released = 1'b0;
  bit          axi_released = 1'b0;
  bit          core_ready_seen = 1'b0;
  bit          traffic_done = 1'b0;
  int unsigned failures = 0;
  string       first_failure = "";
  int unsigned sent [PIPES];
  int unsigned received [PIPES];
  int unsigned status_reads = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // record one failed check
  function automatic void fail(input string what);
    if (failures == 0) begin
      first_failure = $sformatf("%s at clk cycle %0d (%0t)", what, cycle, $realtime);
    end
    if (failures < REPORT_LIMIT) begin
      $display("xcheck: FAIL clk cycle %0d (%0t): %s", cycle, $realtime, what);
    end
    failures++;
  endfunction

  // Sample on the falling edge of clk, half a cycle after every output of
  // either clock has settled.
  always @(negedge clk) begin
    if (cycle == SETTLE_CYCLES) begin
      $display("xcheck: checking the control outputs from clk cycle %0d on", cycle);
    end
    if (cycle >= SETTLE_CYCLES) begin
      for (int n = 0; n < PIPES; n++) begin
        if ($isunknown(egr_valid[n])) begin
          fail($sformatf("egr%0d_valid is %b", n, egr_valid[n]));
        end else if (egr_valid[n]) begin
          received[n]++;
          if ($isunknown(egr_result[n])) begin
            fail($sformatf("egr%0d_result has X or Z while valid: %h", n, egr_result[n]));
          end
        end else if (egr_result[n] !== '0) begin
          fail($sformatf("egr%0d_result is not zero while idle: %h", n, egr_result[n]));
        end
      end

      if ($isunknown(s_axi_awready)) fail($sformatf("s_axi_awready is %b", s_axi_awready));
      if ($isunknown(s_axi_wready)) fail($sformatf("s_axi_wready is %b", s_axi_wready));
      if ($isunknown(s_axi_arready)) fail($sformatf("s_axi_arready is %b", s_axi_arready));
      if ($isunknown(irq)) fail($sformatf("irq is %b", irq));

      if ($isunknown(s_axi_bvalid)) begin
        fail($sformatf("s_axi_bvalid is %b", s_axi_bvalid));
      end else if (s_axi_bvalid && $isunknown(s_axi_bresp)) begin
        fail($sformatf("s_axi_bresp is %b while valid", s_axi_bresp));
      end

      if ($isunknown(s_axi_rvalid)) begin
        fail($sformatf("s_axi_rvalid is %b", s_axi_rvalid));
      end else if (s_axi_rvalid && $isunknown({s_axi_rresp, s_axi_rdata})) begin
        fail($sformatf("s_axi_rresp %b, s_axi_rdata %h while valid", s_axi_rresp, s_axi_rdata));
      end
    end
  end

  // resets and idle inputs
  initial begin
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    for (int n = 0; n < PIPES; n++) begin
      ing_valid[n] = 1'b0;
      ing_desc[n] = 'x;
      sent[n] = 0;
      received[n] = 0;
    end
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    s_axi_rready = 1'b0;
    $timeformat(-9, 3, " ns", 0);
    $display("xcheck: both resets asserted, rst_n for %0d clk cycles, axi_rst_n for %0d axi_clk cycles",
             RESET_CYCLES, AXI_RESET_CYCLES);
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    release_cycle = cycle + 1;
    released = 1'b1;
    $display("xcheck: rst_n released after clk cycle %0d", release_cycle);
  end

  initial begin
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
    axi_release_cycle = cycle + 1;
    axi_released = 1'b1;
    $display("xcheck: axi_rst_n released after clk cycle %0d", axi_release_cycle);
  end

  // read one register over AXI4-Lite, on axi_clk
  // Ready is raised only while a response is awaited, so that a valid
  // register left unknown by reset stays unknown instead of being cleared by
  // a handshake that no request asked for.
  task automatic read_register(input logic [15:0] address, output logic [31:0] data, output bit ok);
    bit accepted;
    accepted = 1'b0;
    ok = 1'b0;
    data = 'x;

    // address phase
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    for (int waited = 0; waited < AXI_WAIT_LIMIT && !accepted; waited++) begin
      @(posedge axi_clk);
      accepted = (s_axi_arready === 1'b1);
    end
    s_axi_arvalid <= 1'b0;
    s_axi_araddr <= 'x;

    // data phase
    if (accepted) begin
      s_axi_rready <= 1'b1;
      for (int waited = 0; waited < AXI_WAIT_LIMIT && !ok; waited++) begin
        @(posedge axi_clk);
        if (s_axi_rvalid === 1'b1) begin
          data = s_axi_rdata;
          ok = 1'b1;
        end
      end
      s_axi_rready <= 1'b0;
    end
  endtask

  // poll STATUS from the first axi_clk cycle after release
  initial begin
    logic [31:0] status;
    bit          ok;

    wait (axi_released);
    while (!traffic_done) begin
      read_register(STATUS_ADDRESS, status, ok);
      if (!ok) begin
        fail("STATUS read got no response");
        break;
      end
      status_reads++;
      if (status_reads == 1) begin
        $display("xcheck: first STATUS read %h at clk cycle %0d", status, cycle);
      end
      if (!core_ready_seen && status[STATUS_CORE_READY] === 1'b1) begin
        core_ready_seen = 1'b1;
        ready_cycle = cycle;
        $display("xcheck: STATUS.core_ready read as 1 at clk cycle %0d, %0d cycles after rst_n release, pipe_ready %b",
                 ready_cycle, ready_cycle - release_cycle, status[STATUS_PIPE_READY +: PIPES]);
      end else if (core_ready_seen && status[STATUS_CORE_READY] !== 1'b1) begin
        fail($sformatf("STATUS.core_ready fell after it had risen: %h", status));
      end
      repeat (READ_GAP) @(posedge axi_clk);
    end
  end

  // descriptor with every field known
  function automatic logic [DESC_W-1:0] random_descriptor();
    logic [DESC_W+31:0] bits;
    for (int i = 0; i < DESC_W; i += 32) begin
      bits[i +: 32] = $urandom();
    end
    return bits[DESC_W-1:0];
  endfunction

  // traffic: five descriptors in six cycles on every pipe, phases staggered
  initial begin
    wait (core_ready_seen);
    @(posedge clk);
    $display("xcheck: traffic starts at clk cycle %0d, %0d cycles on %0d pipes", cycle, TRAFFIC_CYCLES, PIPES);
    for (int t = 0; t < TRAFFIC_CYCLES; t++) begin
      for (int n = 0; n < PIPES; n++) begin
        if ((t + n) % WINDOW != WINDOW - 1) begin
          ing_valid[n] <= 1'b1;
          ing_desc[n] <= random_descriptor();
          sent[n]++;
        end else begin
          ing_valid[n] <= 1'b0;
          ing_desc[n] <= 'x;
        end
      end
      if (t % 100 == 99) begin
        $display("xcheck: clk cycle %0d, %0d descriptors sent on pipe 0, %0d results, %0d STATUS reads, %0d failures",
                 cycle, sent[0], received[0], status_reads, failures);
      end
      @(posedge clk);
    end
    for (int n = 0; n < PIPES; n++) begin
      ing_valid[n] <= 1'b0;
      ing_desc[n] <= 'x;
    end
    repeat (DRAIN_CYCLES) @(posedge clk);
    traffic_done = 1'b1;
    finish_run();
  end

  // give up when the core never becomes ready
  initial begin
    wait (released);
    repeat (READY_LIMIT + POLL_MARGIN) @(posedge clk);
    if (!core_ready_seen) begin
      fail($sformatf("STATUS.core_ready not read as 1 within %0d clk cycles of rst_n release",
                     READY_LIMIT + POLL_MARGIN));
      finish_run();
    end
  end

  // judge the run
  task automatic finish_run();
    for (int n = 0; n < PIPES; n++) begin
      if (received[n] != sent[n]) begin
        fail($sformatf("pipe %0d gave %0d results for %0d descriptors", n, received[n], sent[n]));
      end
    end
    if (status_reads == 0) begin
      fail("no STATUS read completed");
    end
    $display("xcheck: %0d clk cycles checked, %0d STATUS reads", cycle - SETTLE_CYCLES, status_reads);
    for (int n = 0; n < PIPES; n++) begin
      $display("xcheck: pipe %0d, %0d descriptors, %0d results", n, sent[n], received[n]);
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $error("%0d failed checks, first: %s", failures, first_failure);
      $display("XCHECK FAIL");
    end
    $finish;
  endtask

endmodule
