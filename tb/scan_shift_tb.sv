// Scan shift test of a placed netlist

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_SHIFT_TOP
  localparam int CHAINS = 56;
`else
  localparam int CHAINS = 6;
`endif
  localparam realtime PERIOD = 5ns;
  localparam int MARGIN = 16;
  localparam int REPORT_LIMIT = 4;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // Both clocks run at the shift period with their rising edges aligned.
  // Every other input is left open: with scan_en at 1 no flop reads it.
`ifdef SCAN_SHIFT_TOP
  pampas_rce dut (
    .clk      (clk),
    .axi_clk  (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  rce_pipe dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int length [CHAINS];
  bit inverted [CHAINS];
  int failures [CHAINS];
  int first_known [CHAINS];

  // flush pattern 0011, repeated
  function automatic logic pattern(int cycle);
    return 1'((cycle >> 1) & 1);
  endfunction

  // read the chains traced from the netlist: index, flops, inversion
  task automatic read_chains();
    string path;
    int file;
    int index;
    int count;
    int flip;
    int loaded;
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    loaded = 0;
    while ($fscanf(file, "%d %d %d", index, count, flip) == 3) begin
      if (index < 0 || index >= CHAINS || length[index] >= 0 || count < 1) begin
        $fatal(1, "scan shift: bad line for chain %0d in %s", index, path);
      end
      length[index] = count;
      inverted[index] = flip != 0;
      loaded++;
    end
    $fclose(file);
    if (loaded != CHAINS) begin
      $fatal(1, "scan shift: %s lists %0d chains, the netlist has %0d", path, loaded, CHAINS);
    end
  endtask

  task automatic check(int chain, int cycle);
    logic expected;
    logic seen;
    seen = scan_out[chain];
    if (!$isunknown(seen) && first_known[chain] < 0) begin
      first_known[chain] = cycle + 1;
    end
    if (cycle < length[chain] - 1) begin
      // nothing known may come out before the chain's length
      if (!$isunknown(seen)) begin
        failures[chain]++;
        if (failures[chain] <= REPORT_LIMIT) begin
          $display("scan shift: chain %0d gives %b after %0d clocks, before its length of %0d",
                   chain, seen, cycle + 1, length[chain]);
        end
      end
      return;
    end
    expected = pattern(cycle - length[chain] + 1) ^ inverted[chain];
    if (seen !== expected) begin
      failures[chain]++;
      if (failures[chain] <= REPORT_LIMIT) begin
        $display("scan shift: chain %0d gives %b after %0d clocks, expected %b", chain, seen,
                 cycle + 1, expected);
      end
    end
  endtask

  initial begin
    int longest;
    int cycles;
    int passed;
    int failed;

    read_chains();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = length[chain] > longest ? length[chain] : longest;
      failures[chain] = 0;
      first_known[chain] = -1;
    end
    cycles = longest + MARGIN;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift clocks of %0.1f ns", CHAINS, longest,
             cycles, PERIOD / 1ns);

    // shift: drive scan_in while the clock is low, sample after the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = {CHAINS{pattern(cycle)}};
      #(PERIOD / 2);
      clk = 1'b1;
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check(chain, cycle);
      end
      #(PERIOD / 4);
      clk = 1'b0;
      if ((cycle + 1) % 250 == 0) begin
        $display("scan shift: %0d of %0d clocks", cycle + 1, cycles);
      end
    end

    // report each chain
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %2d  %4d flops  %s  first known bit after %0d clocks  %s", chain,
               length[chain], inverted[chain] ? "inverted" : "direct  ", first_known[chain],
               failures[chain] == 0 ? "pass" : $sformatf("FAIL (%0d bad samples)", failures[chain]));
      if (failures[chain] == 0) begin
        passed++;
      end else begin
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("scan shift: %0d chains fail", failed);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
