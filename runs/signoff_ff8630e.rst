Sign-off of both revisions by make signoff from a clean checkout of ff8630e
===========================================================================

What ran
--------

A clean checkout of commit ``ff8630e`` (the new sequencer, record of the
sequencer's late completion fix, and the narrow top's egress hold budget,
record of the hold at the narrow top's egress ports), with an empty build
folder, on 2026-12-25. Beside it ran the partitions' release runs below and,
in its first half hour, the narrow top's own checks on another checkout::

  make signoff SIGNOFF_ARGS=--record

One uninterrupted run, started at 05:50 and ended at 10:34. It built
synthesis and both levels of both revisions to GDS, the narrow one as the
base's ECO (27 minutes), ran sign-off on the two partitions side by side at
6 jobs (06:17 to 06:56), then on the base top (06:56 to 08:43) and the
narrow top (08:43 to 10:29) at 12 jobs, one after the other, and
then the project's own checks in the recipe's order. The partitions' GDS
are byte for byte those of the clean checkouts of ``cbd2154`` and
``60d121d`` (SHA-256 ``520808bf...`` and ``00d411d4...``); the tops' GDS
are ``e6dbd09b...`` (base, the same as on the clean checkout of
``60d121d``) and ``e16bbc1b...`` (narrow).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS / hold FF, func (ps)
     - figures
   * - ``rce_pipe`` base
     - SIGNOFF PASS (28 checks, lock included)
     - +42.5 / +6.3; shift +1,458.3 / +6.3
     - IR 0.39% / 0.34% (limit 1%); DRC 0 violations on 102 of 510 windows; LVS 0 shorts, 0 of 34,738 nets open; 206.3 mW; the same figures as on ``cbd2154``
   * - ``rce_pipe`` narrow
     - SIGNOFF PASS (29 checks, frozen included)
     - +54.2 / +1.3; shift +1,037.3 / +1.3
     - IR 0.39% / 0.34%; DRC 0 violations on 102 of 510 windows; LVS 0 shorts, 0 of 36,331 nets open; 206.6 mW
   * - ``pampas_rce`` base
     - SIGNOFF PASS (29 checks, lock and levels included)
     - +1.5 / +9.5; shift +386.1 / +9.5
     - IR 1.68% (VDD) / 1.45% (VSS), limit 2%; DRC 0 violations on 948 of 4,736 windows; LVS 0 shorts, 0 of 51,931 nets open; 1,677.9 mW; aspect 3.5115; 5,695.5 um2 of cells
   * - ``pampas_rce`` narrow
     - SIGNOFF PASS (30 checks, lock, levels and frozen included)
     - +30.3 / +10.1; shift +497.4 / +10.1
     - IR 1.71% (VDD) / 1.53% (VSS); DRC 0 violations on 911 of 4,551 windows; LVS 0 shorts, 0 of 49,596 nets open; 1,678.6 mW; aspect 3.371, height 1,220.8 um; 5,467.9 um2 of cells

The base top's worst setup path is ``rst_n`` to the first reset stage at
+1.5 ps, where the flow's final report reads -0.4 ps; the next setup paths
have 31 ps or more (record of the sign-off of the base revision with the
new sequencer). Its worst hold path at FF is inside the register file on
``axi_clk``, +9.5 ps.

Own checks
----------

The recipe then ran the project's own checks on the same layouts, in the
order of ``OWN_CHECKS``, and none printed a FAIL line: scan shift of every
chain at both revisions (56 chains at the top, a 0011 pattern), flat timing
at both levels of both revisions, the SLVT share, the clock reports of all
four layouts, equivalence of all four final netlists with the RTL, the pin
comparison (4,728 west, east and south pins equal, no north pin on either
top), the floorplan check, the four-state reset check and the late
completion tests.

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrow
   * - flat timing, top (38 checks each)
     - 38 of 38; func setup +9.6 ps (``rst_n``), hold +6.6 ps (inside a partition); shift setup +381.2 ps
     - 38 of 38; func setup +10.4 ps, hold +9.4 ps (inside a partition); shift setup +257.9 ps
   * - flat timing, partition (13 checks each)
     - 13 of 13; setup +35.8 ps, hold +6.6 ps
     - 13 of 13; setup +54.3 ps, hold +9.4 ps
   * - SLVT share of the top's cells (limit 35%)
     - 33.63% of 46,843
     - 26.52% of 44,508
   * - cells of the top, hold cells among them (flow's final report)
     - 46,843, 19,435
     - 44,508, 16,609

The recipe's last line read "signoff: 4 of 23 steps failed, 0 open" and
make stopped with an error, although the four verdicts were SIGNOFF PASS:
its count of verdicts wanted ``SIGNOFF PASS`` at the end of the line, where
sign-off's last line goes on with its counts of checks. Commit ``971252a``
mends the count; on this run's verdict files it gives 0 failed, and on a
test with a ``SIGNOFF FAIL`` line and a stopped run it gives 2. The run was
not repeated for it.

Release runs of the partitions
------------------------------

In the same checkout, once the partitions' recorded runs had ended, each
partition was run again with the release bars, at 3 jobs beside the tops'
runs, one after the other::

  signoff run signoff/rce_pipe.toml -j 3 --release --out <outside build/signoff>
  signoff run signoff/rce_pipe.narrow.toml -j 3 --release --out <outside build/signoff>

Both gave SIGNOFF PASS: the base partition with 29 checks (07:10 to 08:23)
and the narrow partition with 30 (08:23 to 09:37), ``record`` included, so
their figures lie within the release bars of the figures just recorded.
The output folders lay outside ``build/signoff``, where the tops' ``levels``
check looks for the partitions' runs. The tops' release runs follow.

Release runs of the tops
------------------------

In the same checkout, after the recorded runs and the partitions' release
runs had ended, each top was run with the release bars, alone on the
machine at 14 jobs, one after the other::

  signoff run signoff/pampas_rce.toml -j 14 --release --out <outside build/signoff>
  signoff run signoff/pampas_rce.narrow.toml -j 14 --release --out <outside build/signoff>

The base top gave SIGNOFF PASS with 30 checks (11:44 to 13:17), ``record``
included, so its figures lie within the release bars of the figures just
recorded (setup +1.5 ps, hold +9.5 ps, the same as in the recorded run).
The narrow top gave SIGNOFF PASS with 31 checks (13:17 to 14:49),
``record`` included (setup +30.3 ps, hold +10.1 ps, as recorded).
``levels`` read the partitions' recorded runs under ``build/signoff``.

At a release only the design's own bench counts for the mutants, not the
extra bench that runs ``late_same_pipe``. The mutant check then
passes at both tops with 29 of 30 over all modules and 18 of 20 in control
logic (survivor 10 of the sequencer's tag phase, which ``late_same_pipe`` catches,
and survivors 91 and 105, record of the bench tests for the surviving
mutants); the bars are 85% and 70%. DRC ran on 948 of the base top's
4,736 windows and on 911 of the narrow top's 4,551, as in the recorded
runs; 1,076,638 and 1,047,474 markers in 14 rules that stock blocks break
too are not judged.

Verdict lines
-------------

The recipe's verdict files of the run (``build/signoff/base.verdicts`` and
``narrow.verdicts``), then the four release runs' last lines::

  rce_pipe: SIGNOFF PASS rce_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  pampas_rce: SIGNOFF PASS pampas_rce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  rce_pipe.narrow: SIGNOFF PASS rce_pipe_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  pampas_rce.narrow: SIGNOFF PASS pampas_rce_narrow: 30 passed; not applicable: antenna, rebuilt, faults, record
  rce_pipe: SIGNOFF PASS rce_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  rce_pipe.narrow: SIGNOFF PASS rce_pipe_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults
  pampas_rce: SIGNOFF PASS pampas_rce: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  pampas_rce.narrow: SIGNOFF PASS pampas_rce_narrow: 31 passed; not applicable: antenna, rebuilt, faults

``antenna`` is not applicable because the kit has no antenna rules;
``rebuilt`` and ``faults`` because none is listed; ``frozen`` at the base
because it freezes nothing; ``record`` in the recorded runs because they
write the record.

Hand-off
--------

``make handoff`` in the same checkout, after the run, wrote 52 views of both
revisions and both levels (routed database, DEF, GDS, LEF, Liberty and SPEF
at the slow, typical and fast corners, netlist, the SDC of each mode) and
their checksums into ``build/handoff``, in about four minutes.
