The sequencer's late completion fix
===================================

A table operation that times out behind a full pipe stays pending and is
performed in the pipe's next free slot. The sequencer sent the register
file's 4-bit tag on the table bus and took any completion beat with the
awaited tag, so once 15 more commands had brought that tag back, the late
completion could end the sixteenth command. The bench test
``late_completion`` failed at 14 of its 24 offsets (record of the bench
tests for the surviving mutants).

Fix
---

The sequencer now chooses the tag that it puts on the table bus: the pipe
number in bits 3:1 and a phase bit of that pipe in bit 0. The phase of a
pipe flips when an operation to that pipe times out, and either reset
clears it. Completion beats are matched against this bus tag, and the
register file's tag goes only to ``CMD_STATUS``, so no software-visible
field or rule changes. A later command to another pipe waits for another
pipe number, and a later command to the same pipe for the other phase. The
phase comes back only with a second timeout on the same pipe, and the
second operation reached the pipe within ten cycles of being sent, so the
older one was replaced there, or had its slot and completed, about 990
cycles before that timeout. The specification's table access section gives
the cases.

The change is 8 phase registers, a 4-bit register of the awaited bus tag
and a multiplexer on ``cmd_pipe`` in ``rtl/rce_sequencer.sv``. The partition,
the spine and the register file are unchanged.

Two other designs were weighed. Dropping the pending operation on a
timeout needs ``tbl_clear``, which also clears every pipe's staged entry,
or an operation code that the partition documents no behaviour for. A
table of remembered tags with a search for a free one is larger and puts a
priority encoder in the tag path. Neither was built.

Tests
-----

``late_completion`` was run unchanged. A new test ``late_same_pipe`` sends
the second flow read to the same pipe, pipe 4, with a free slot from 16
cycles before to 9 cycles after its handshake. Up to offset 7 the slot goes
to the timed-out read ahead of the second read's arrival, so its
completion comes back while the second read waits, and from offset 8 the
second read has replaced it. ``late_completion`` alone does not reach the
phase bit, because its two reads are on different pipes; with the flip
taken out of the RTL by hand, ``late_same_pipe`` failed at the same 22
offsets as on the earlier sequencer and ``late_completion`` passed. On the
earlier sequencer::

  ERROR cycle 5804: offset -14: pipe 4's second read (tag 6) ended with 2 and RDATA 00c80000 00201c00 00180014 35803401, expected done and ...
  ERROR cycle 11342: offset -11: pipe 4's second read (tag 9) ended with 2 and RDATA 00b40000 00100c00 00080004 2eeb6eb7, expected done and ...

The simulator runs (``make sim``) of the eleven other tests give the same
cycle and check counts as before.

.. list-table::
   :header-rows: 1

   * - simulator run
     - earlier sequencer
     - new sequencer
   * - ``late_completion``
     - fail at 14 of 24 offsets (-14 to -1), 44,646 cycles
     - pass, 45,342 cycles, 386,792 checks
   * - ``late_same_pipe``
     - fail at 22 of 26 offsets (-14 to 7), 47,850 cycles
     - pass, 48,978 cycles, 417,813 checks
   * - workload, random, distance, aging, errors, clears, resets, reset_stages, rule_rows, clear_writes, age_unit
     - pass
     - pass, same cycles and checks
   * - ``make xcheck``
     - pass
     - pass

Sign-off's function checks
--------------------------

``signoff run signoff/pampas_rce.toml -j 4 --only
design,bench,coverage,mutants,crossings,structure`` ran twice. The first run
had the twelve bench runs alone, and the second had ``late_same_pipe`` added
as an extra bench. Under Verilator the twelve runs give the same cycle
counts as in the simulator, and ``late_same_pipe`` also passes there
(48,978 cycles).

.. list-table::
   :header-rows: 1

   * - check
     - twelve runs
     - with ``late_same_pipe``
   * - design, bench
     - pass, 12 runs
     - pass
   * - coverage
     - lines 817 of 817, branches 246 of 247
     - the same
   * - mutants, all
     - 29 of 30 (survivor 10)
     - 30 of 30
   * - mutants, control
     - 18 of 20 (survivors 91, 105)
     - 18 of 20 (survivors 91, 105)

Mutant 10 is new to the draw::

  survivor 10 (all): rtl/rce_sequencer.sv:149: u_sequencer.tag_phase[4] stuck at 0 in 'tag_phase[pipe] <= !tag_phase[pipe];'

``late_same_pipe`` catches it at the same 22 offsets as the earlier
sequencer fails. The design's bench already holds twelve runs, the most
that sign-off takes, so both tops' sign-off configurations run the test as
an extra bench. That counts for coverage and mutants but not at a release,
where the figure is 29 of 30. Survivors 91 and 105 are those of the earlier
record, and ``late_same_pipe`` does not catch 91 either.

The branch that is not covered is the arm at ``rce_sequencer.sv:187`` that
takes a matched last beat that does not end the awaited flow read. The
earlier sequencer also matched a single-beat late completion that carried
the awaited read's tag, as in the ``errors`` test's timed-out flow write, and
the earlier coverage runs reached every branch. Now only a flow read that
lost a beat in a spine collision reaches this arm, and no test makes such a
collision.

``structure`` and ``crossings`` failed to run, because they read the top's
routed DEF, which does not exist for this RTL.

Synthesis
---------

The top was synthesized again (``make synth-pampas_rce``) and compared with
the netlist of the same scripts on the earlier RTL:

.. list-table::
   :header-rows: 1

   * - figure
     - earlier sequencer
     - new sequencer
   * - cells
     - 15,493
     - 15,543
   * - registers
     - 6,443
     - 6,455
   * - area (um2)
     - 2,463.9
     - 2,470.7
   * - setup WNS of the estimate (ps)
     - -4.0
     - +8.0

The worst path of both netlists is in error collection (``u_errors``
counters), which did not change, so the difference in WNS is the
estimate's spread and not the sequencer. The new registers' worst setup
slack in the estimate is 233 ps at ``tag_phase``, 219 ps at
``wait_bus_tag`` and 397 ps at ``tbl_op_tag``.

Not run
-------

Neither top was laid out or signed off again, so the layouts, final
netlists, hand-off views and sign-off figures of both tops still describe
the earlier sequencer. No equivalence proof, gate-level simulation or scan
simulation was run on the new netlist, and sign-off's ``lock``, ``gatesim``,
``structure`` and ``crossings`` did not run. The narrow top's function checks
were not run. The partition's sign-off bench uses the same testbench and
therefore the new sequencer, and was not run again.
