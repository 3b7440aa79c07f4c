Pampas-RCE design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was read from the plan
later. The base floorplan at about 3.5 to 1 was reviewed before it was built,
by a reviewer who had not written it, who worked six cases through it (areas
and ratios of both outlines, pin spans of both outlines, band and channel
widths, the flow bank's wires in the S5 to S7 loop, the trunk's length and
insertion, and the middle reset stage's region) and showed one fault (row
17). Rows 18 to 21 come from the runs of the first full pass. Each row gives the failing case as it stood in the plan, how severe it
was, what the design does about it, and the test or run that covers it. The
rows marked as open name the item in ``signoff/pending`` or ``tb/pending``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - The comparators read the key from the row bus, which is reloaded on the edge on which the macros sample. With lookups A and B in consecutive cycles, A's row is compared with B's key, so A misses, or hits falsely when B's key matches A's row.
     - high
     - Each way has its own 328-bit key register, loaded from the row bus on the macros' sampling edge, and the compare reads only that register (2,296 registers a pipe at seven ways).
     - Bench: back-to-back lookups where the second key matches the first descriptor's row, at spacings of 1 to 6 cycles.
   * - 2
     - A single-cycle ``axi_clk`` strobe is seen by two ``clk`` edges, so a command runs twice, a beat lands in the wrong slot, or a clear wipes an event counted on the first edge.
     - high
     - Every event between the clocks is a toggle, taken once where the receiver sees it change; every level is held until acknowledged.
     - Bench: each command and clear issued on both ``clk`` phases, with an error event on each ``clk`` edge inside one ``axi_clk`` cycle.
   * - 3
     - ``scan_en`` passed through registered partition inputs and spine flops. In shift those flops load their chain neighbour, so the pipe's internal ``scan_en`` follows the shifted data.
     - high
     - ``scan_en`` is an unregistered, buffered net from the south pin to every scan flop and clock gate.
     - Scan shift simulation of every chain of both final netlists with a 0011 flush (``make scan-shift``, in CI); the RTL registers no ``scan_en``.
   * - 4
     - A table operation spans both resets: released together, a write accepted in the first AXI cycle reaches pipe 7 in reset; ``rst_n`` alone leaves the register file busy forever; a short ``axi_rst_n`` lets the old completion end the next command; a sender filling every cycle stalls the sequencer for all pipes.
     - high
     - Tags checked both ways, sequencer and staging cleared by either reset, a core-ready bit with SLVERR while low, no AXI response waiting on a table operation, a timeout per operation, and minimum reset lengths derived from the drain time.
     - Bench: each reset alone and both at minimum length with a table operation at each stage, a command in the first cycle after each reset, and a contract-breaking sender with a command pending.
   * - 5
     - ``irq`` came from error collection on ``clk`` and left on an ``axi_clk`` port; launched from the mid-period ``clk`` edge it missed the 700 ps output budget by about 130 ps.
     - medium
     - ``irq`` is a register on ``axi_clk`` in the register file, held to the AXI output budget.
     - Sign-off timing of ``irq`` in ``func``; bench: interrupt raised and cleared by events on both ``clk`` phases.
   * - 6
     - Only the pipes had the delayed reset, so a descriptor in the first cycle after ``rst_n`` rose was captured by the west retiming and then cleared in S1, with no result.
     - medium
     - The retiming columns, spine and sequencer leave reset from taps of the same depth as the pipes, and the specification states the window of four cycles with no result.
     - Bench: a descriptor in every cycle of the window and in the first cycle after it.
   * - 7
     - Lookups during initialization read rows that were not yet cleared, giving parity errors and ``irq`` after every reset, and unknown hit and write enables in four-state simulation.
     - medium
     - While a pipe is not ready its descriptors leave the macros alone, raise no error and update nothing, and ready rises once the last clear is written.
     - Bench: full-rate traffic through initialization with no error counted; the four-state reset simulation (first full pass).
   * - 8
     - The rule stack (46.8 + 46 + 46.8 um) fits the 142 um base core but overhangs the 137 um narrow core, so the macros would move in the narrow revision.
     - medium
     - The macro rows are placed for the narrow core in both outlines, with a 41 um band and a strip of plain rows at the north of the base.
     - Narrow placement from the first floorplan, and the floorplan check comparing macro coordinates in both outlines.
   * - 9
     - Compare channels and retiming columns leave row segments under 14 um that the stock tap step skips, so their cells break the 30 um tap rule.
     - medium
     - Taps are placed by script in every short row segment.
     - ``signoff run --early`` on each placed level in CI (tap rule).
   * - 10
     - The top had one scan pair, but no chain may mix ``clk`` and ``axi_clk`` registers, and a single ``clk`` chain would hold about 38,000 flops.
     - medium
     - 56 chains: six a pipe on their own south pins, seven ``clk`` chains and one ``axi_clk`` chain at the top, about 1,000 flops each.
     - Scan shift simulation and the chain check in CI (first full pass).
   * - 11
     - An override write replaced the whole entry. Re-pinning a live flow's path takes about 115 cycles from read to write, and the write set the sequence and count back by the lookups that landed meanwhile.
     - medium
     - The flow write carries a field mask and is merged in S7 with the newest entry.
     - Bench: a path re-pin of a live flow under full traffic, with sequence and count checked afterwards.
   * - 12
     - An update wrote fresh parity over an entry whose bits had flipped in the bank, so the wrong pinned path became valid data and was forwarded at distances 1 to 3 without a punt.
     - high
     - S6 checks the bank data's parity; a failed entry is written back with its bad bit set under fresh parity, forwarded with it, counted once, and its packets punt until software rewrites the bit.
     - Bench: a flow written with injected parity, then lookups, aging and reads on it at distances 1 to 3.
   * - 13
     - A reset of one clock domain alone returned its toggles to zero while the other side kept its copies, so the change looked like an event: a clear that wiped a logged error, or a command that nobody issued.
     - high
     - While either side is in reset every receiver copies the incoming toggle and takes no event.
     - Bench: an odd number of clears, an error, then ``axi_rst_n`` alone; a command toggle at 1, then ``rst_n`` alone.
   * - 14
     - The two clock ports come from separate chip branches, but both clocks start at their ports at time zero, so the skew between them was in no check, and a crossing with zero hold slack could fail on silicon.
     - medium
     - The integration notes bound the port skew to 20 ps, and the constraints add it to the uncertainty between the two clocks in both directions.
     - Sign-off timing in ``func`` (inter-clock uncertainty in the constraints).
   * - 15
     - The top's IR analysis had no load for the eight partitions, whose macros alone draw about 60 mW each, so the M7 to M9 grid would pass without the current that it carries.
     - medium
     - Each partition is loaded at the top with its own measured power, macros and cells, over its M6 supply pins.
     - Top-level IR analysis of sign-off. The earlier passing runs had loaded no partition, and with each partition at its own run's power (206.3 mW) the top dropped 7.79% against 2%. Fixed at commit ``ed038e8``: M8 and M9 straps of 2 um every 6.48 um, and an M7 pair over the partitions' middle line, where sign-off draws each partition's current; sign-off's IR check (``--only ir``) then read 1.68% on the base top and 1.71% on the narrow top. The whole runs of both tops are still to be made.
   * - 16
     - ``scan_en`` was held by case analysis in both modes, so no mode timed it, and flops far from the pin could switch a shift cycle late.
     - medium
     - In ``shift`` ``scan_en`` has input delays and is timed to every scan flop and clock gate at 5 ns; only ``func`` holds it at 0.
     - Sign-off timing in ``shift``.
   * - 17
     - With the way pitch cut from 44.064 to 42.336 um and the 7.722 um gap after the last way column kept, the flow bank's columns stood 0.76 and 0.62 um from the M5 strap pairs, under the 0.9 um at which the router reached their 24 nm pins cleanly.
     - low
     - The gap is 8.154 um and the east margin 8.424 um, which keeps the partition 335.664 um wide and the columns 1.19 and 1.05 um from the pairs.
     - Partition routing with no router violation, and sign-off DRC of the partition (see the runs).
   * - 18
     - The top's port registers sit about 650 ps after the ``clk`` pin, and every port budget takes the 5% derates on both clock paths with no common path, so each port path needs about 65 ps of hold padding at FF. The taller outline lengthens the trunk from 1,008 to 1,117 um and made it worse: 21,639 of the top's 49,152 cells were hold cells.
     - medium
     - The partition's tree takes SLVT buffers and M5 and M6, which cuts the partition's insertion from 272 to 230 ps at SS. A double-width trunk rule on M6 and M7 was tried and brought nothing, because the router had the trunk on M7 already and tapered every wide segment. The trunk's length is set by the south clock pin and the north partition, so the padding stays; it is listed among the weaknesses.
     - Clock reports and cell counts of each run in the record of the base floorplan at about 3.5 to 1.
   * - 19
     - The flow's final report of the top read +30.0 ps of setup where sign-off read +14.3 ps. The reference pin of the port budgets was chosen once at the tree from placement estimates and kept in every later SDC (10.3 ps), and the router's extraction shapes long wires differently from sign-off's (5.5 ps), which the hold cell swap then spent as if it were slack.
     - medium
     - The final report and the hold cell swap read OpenROAD's extraction of the routed layout at both corners, as sign-off does, and read the constraints again on the routed tree.
     - Flow final report against sign-off on the same layout at both levels (see the runs).
   * - 20
     - One placement put the middle reset stage in the south strip, and the rows' reset then missed setup by 95 ps.
     - medium
     - A placement region holds the stage in the west column, 10 um tall, half way up the top, in both outlines.
     - Floorplan check on both placed tops (``make check-floorplan``, in CI).
   * - 21
     - Power and IR count each SRAM view's own power and add the specification's 4 mW for each 64 x 256 macro and 1.5 mW for each 128 x 64 macro on top, so the same macros are counted twice.
     - low
     - None. The power and IR figures are stated as estimates on the high side wherever they stand.
     - Sign-off power and IR of both levels.
   * - 22
     - A table operation that times out behind a full pipe stays pending and is performed in the pipe's next free slot, however late. Once 15 more commands bring its tag back, its completion ends the command that carries that tag, which row 4's tags were meant to prevent. The specification's bound of 33 cycles from timeout to late completion holds only while the pipe has free slots. Found while looking for a test for a mutant of the sequencer's completion check that survived sign-off's draw.
     - high
     - The sequencer tags each operation on the table bus with its pipe number and a phase bit of that pipe, which flips when an operation to the pipe times out, and keeps the register file's tag for ``CMD_STATUS``. A later command to another pipe or to the same pipe then waits for another tag, and the older operation is gone before the phase comes back. The top must be laid out and signed off again.
     - Bench tests ``late_completion`` (in sign-off's bench) and ``late_same_pipe`` (``make late-completion``): both pass at every offset, and fail at 14 of 24 and 22 of 26 offsets on the earlier sequencer.
