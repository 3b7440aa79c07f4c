Table state mends and the layouts that they need
================================================

Defects and fixes
-----------------

Two defects of the partition's table access showed at the documented ports
with legal input.

``axi_rst_n`` alone during an aging sweep returned ``AGE_THRESHOLD`` and
``AGE_INTERVAL`` to 0. The settings reach each pipe through plain registers,
a running sweep goes on to flow 511 whatever the interval, and each aging
operation compared the new age with the threshold as it stood in S7, so
every valid flow that the rest of the sweep visited was invalidated. The
table access now takes ``AGE_THRESHOLD`` when a sweep starts, and the
sweep's aging slots carry that threshold to S7.

A flow write merged the staging register into its entry in S7, five cycles
after its slot, so beats that reached the pipe in between went into the
stored entry. A flow write now takes staged bits 113:0 and
``inject_flow_parity`` in its S2 slot and carries them with the operation
to the merge. Flow writes and aging slots share the carry registers (115
bits in each of S2, S3, S4, S5 and S6, clock-gated, 575 flops a partition).
With no late read of the staging register left, the hold-back of
``tbl_clear`` behind a flow write in flight was removed. The other settings
were read for the same fault: ``inject_rule_parity`` is taken by a rule
write in S2 already, ``miss_punt`` acts on results and not on table state,
and the injection bits' reset value of 0 stores good parity.

.. list-table:: Bench cases on the RTL before and after the mend
   :header-rows: 1

   * - case
     - RTL of 04de462
     - RTL of 9ad455d
   * - ``aging_axi_reset``: flows 10, 300, 400, 500 of pipe 0, ``axi_rst_n`` near flow 200 of the sweep
     - 3 errors: flows 300, 400 and 500 valid 0, age 1
     - pass: all four valid, age 1
   * - ``write_staging``: entry B staged k = 1 to 7 cycles after a late flow write's slot
     - 5 errors: k = 1 to 5 store B's beat 0
     - pass: A stored at every k
   * - ``aging`` and ``clear_writes`` with the same cases inside
     - 3 and 2 errors
     - pass
   * - partition table bench ``rce_pipe_table_tb``, ``staged_beats``: each of beats 0 to 15 changed from 2 cycles before to 6 after a flow write's slot
     - 119 errors: changes up to 3 cycles after the slot reach the entry
     - pass
   * - the same bench, ``back_to_back``: flow writes in consecutive slots, and a write behind a flow read
     - 41 errors
     - pass
   * - the same bench, ``clear_in_flight``: ``tbl_clear`` from one cycle before to eight after a flow write is presented
     - 15 errors (the dropped operations pass)
     - pass
   * - the same bench, ``parity_inject``: ``inject_flow_parity`` changed from 1 cycle before to 6 after the slot
     - 24 errors: changes up to 4 cycles after the slot reach the entry
     - pass

The partition's table bench was added after the sign-off below. It drives
one ``rce_pipe`` at its table port, where every beat can change in any
cycle, whereas the top reaches the staging register through the sequencer,
so that only beat 0 of the next entry lands within five cycles of a slot.
``make table-state`` runs all four cases in 7,000 cycles.

The reference model now ages with the threshold of the sweep's start. On
the RTL of 9ad455d all twelve runs of the bench, ``late_same_pipe``, both
new cases and the four-state reset check pass.

Sign-off of the mended RTL from a clean checkout of 9ad455d
-----------------------------------------------------------

A clean checkout of ``9ad455d``, with an empty build folder, ran
``make signoff SIGNOFF_ARGS=--record`` on 2026-12-26 from 02:48 to 05:41. It
built synthesis and both levels of both revisions on the frozen outline
(3,574.4 um2 of cells), signed off the partitions side by side and then the
two tops, and ran the project's own checks. All four levels gave SIGNOFF
PASS:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS / hold FF, func (ps)
     - figures
   * - ``rce_pipe`` base
     - SIGNOFF PASS (28 checks)
     - +53.5 / +7.7; shift +1,127.5
     - IR 0.39% / 0.34%; LVS 0 of 35,360 nets open; 206.0 mW; 21,408 cells synthesized
   * - ``rce_pipe`` narrow
     - SIGNOFF PASS (29 checks)
     - +58.5 / +5.0; shift +1,075.4
     - LVS 0 of 37,107 nets open; 206.5 mW
   * - ``pampas_rce`` base
     - SIGNOFF PASS (29 checks)
     - +19.9 / +6.9; shift +440.3
     - IR 1.67% / 1.44%; DRC 0 violations on 948 of 4,736 windows; LVS 0 of 50,588 nets open; 1,676.2 mW
   * - ``pampas_rce`` narrow
     - SIGNOFF PASS (30 checks)
     - +30.4 / +9.4; shift +547.5
     - IR 1.71% / 1.53%; DRC 0 violations on 911 of 4,551 windows; LVS 0 of 48,564 nets open

In the same checkout both partitions then passed ``signoff run --release``
(29 and 30 checks, at 3 jobs beside the tops' runs). The mutant check of
the tops caught 29 of 30 over all modules and 19 of 20 in control logic
with the design's own bench alone (survivor 91); the partition's survivor
is 23, as before.

The recipe ended with "signoff: 2 of 24 steps failed, 0 open":

- ``flat-timing``: the base top missed hold at FF by 9.4 ps at 129 egress
  ports, worst ``egr5_result[11]``, in both modes. The base top's egress
  budgets counted only from the flow's pick of reference register, which
  the new tree put in an egress row (the weakness that the README listed
  after the record of the hold at the narrow top's egress ports). The narrow
  top passed with the second hold budget that its flow constraints carry.
- ``check-floorplan``: the synthesized partition has 3,765.7 um2 of cells,
  5.4% over the 3,574.4 um2 that the outline was set from (2% allowed), and
  the narrow partition's starting utilization is 58.65% against 58% within
  0.5 points. The 575 flops of the mend account for 191 um2.

A variant of the mend with one register of staged fields (a flow write kept
five slots behind the previous one) and a carried threshold was also
synthesized and laid out in a development build. Its netlist came out
larger (3,815.9 um2 of cells, although it held 412 flops fewer), and with
the egress hold budget in both tops its base top missed shift setup in flat
timing by 443.7 ps at partition clock gates: the partition's own
``scan_en`` tree took 1.51 ns there and the top's part 1.20 ns, under the
base top's 2 ns bound. The variant was dropped.

What changed
------------

- The partition outline is set again from the mended netlist, 3,765.7 um2
  of cells at 56% and 58%. The base partition is 335.664 x 147.96 um (was
  146.88 um tall) and the narrow one 142.29 um (was 141.21 um); the base top
  is 362.16 x 1,280.352 um (3.54 to 1) and the narrow top 1,229.136 um, 0.96
  of it. The narrow levels' outline goals follow.
- The tops' layout constraints (additions of the layout flow) carry for both
  tops what only the narrow top had: the egress ports' second hold budget
  against the control strip's reset register, and the 1.55 ns bound on the
  top's part of ``scan_en`` to the partitions' pins. The narrow top's
  constraints are unchanged in effect (the constraints that the router
  writes out for its routed layout are the same, line for line).
- The top's clock trunk widens its search for the core clock registers
  beside another clock's sinks in 10 um steps. On the new outline the narrow
  top's ``axi_clk`` sinks held no ``clk`` register in their box, and the
  clock tree stage stopped there.
- The narrow ECO takes the clock trees' inverter pairs out of the base's
  final netlist as well as its buffers. The base top built on the new
  outline has three inverters and three CKINVDC cells in one ``axi_clk``
  leaf tree; with them left in, the narrow top's ``axi_clk`` port net drove
  two inverters, and its clock trunk stopped at the clock tree stage ("no
  core clock register lies among the sinks of another clock").
- The tops' bump sources were written again from their new DEF.

Results
-------

A development build of the tree of commit ``3561725`` on 2026-12-26 took
both levels of both revisions to GDS on the new outline. The narrow
partition had no inverter pair, so the ECO's new step left it as before.
Figures are the flow's final reports and the project's own checks;
``signoff`` did not run on these layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - ``rce_pipe`` base
     - ``rce_pipe`` narrow
     - ``pampas_rce`` base
     - ``pampas_rce`` narrow
   * - flow's final report, setup SS / hold FF (ps)
     - +39.1 / +7.7
     - +36.1 / +7.6
     - +27.4 / +7.0
     - +27.1 / +5.1
   * - cells, of them hold cells
     - 30,914, 3,867
     - 32,354, 3,191
     - 46,876, 19,521
     - 43,924, 16,645
   * - flat timing: func setup / hold, shift setup (ps)
     - +36.7 / +6.8, +1,099.1
     - +36.1 / +7.9, +1,169.5
     - +19.2 / +7.7, +373.3
     - +17.0 / +6.1, +433.7
   * - SLVT share (limit 35%)
     - 2.42%
     - 5.06%
     - 29.56%
     - 19.64%

The floorplan check passes (outline area 3,765.7 um2 against 3,765.7;
starting utilization 55.97% and 58.20%), and so do the pin comparison of
the two tops and the tops' flat timing in all 38 checks each.

The test command (``make ci``) on a clean checkout of ``b232593``, with an
empty build folder and an empty home, built the same four GDS, byte for
byte (SHA-256 ``ac257301...``, ``91c2d415...``, ``ed582196...`` and
``3d04d89b...`` for the base and narrow partition and the base and narrow
top), and passed 30 of 30 steps in 26 minutes, among them the scan shift of
the base's chains, the clock reports, equivalence of all four final
netlists with the RTL, the pin comparison and ``make table-state``.

``signoff`` did not run on these layouts in the development build. The
sign-off of the final design, from clean checkouts of ``5481613`` and then
``310abe2``, is in the record of the sign-off of the mended design by make
signoff from a clean checkout of 310abe2.
