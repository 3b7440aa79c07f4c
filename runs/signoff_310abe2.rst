Sign-off of the mended design by make signoff from a clean checkout of 310abe2
==============================================================================

First run, on 5481613
---------------------

A clean checkout of commit ``5481613`` (the table state mends and their
layouts, record of the table state mends and the layouts that they need),
with an empty build folder, ran ``make signoff SIGNOFF_ARGS=--record`` on
2026-12-26 from 08:04. It built the four GDS of the development build,
byte for byte (SHA-256 ``ac257301...``, ``91c2d415...``, ``ed582196...``
and ``3d04d89b...``), in 19 minutes. Both partitions gave SIGNOFF PASS and
then passed ``--release`` at 3 jobs beside the tops' runs (29 and 30
checks). The base top failed one check::

  FAIL  electrical   12 of 13 items passed, 121 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: ing4_valid

The port's net in each stage's database shows the cause. The flow's port
buffer (``BUFx2``) drove the port's logic up to placement. The hold repair
behind the tree replaced it with a hold buffer, which the flow's port buffer
step accepts. The timing repair after global routing then removed that hold
buffer (179 buffers removed in that step), put the ``AND2x2`` of the
west reset row directly on the port and a new hold buffer beside it. Nothing
after that step looked at the ports again. The narrow top, laid out from
the base's final netlist, kept a buffer on every port, and the base top
passed every other check, among them setup +28.0 ps, hold +6.7 ps, IR 1.54%
and 1.42%, DRC 0 violations on 955 of 4,773 windows and LVS 0 of 51,964
nets open.

The run was stopped during the narrow top's sign-off, once its layout was
to change, and its partial results were not used.

The fix
-------

Commit ``310abe2`` runs the port buffer step again after the repair that
follows global routing, in the tops' hook after global routing, inside an
incremental global route. The partitions do not run it, so their layouts
are unchanged. On the development build it put one buffer back at the base
top (on ``ing4_valid``) and none at the narrow top, and sign-off's
``electrical`` and ``slack`` checks then passed on the base top (``--only``,
13 of 13 and 36 of 36 items).

.. list-table:: Flow's final report, setup SS / hold FF (ps)
   :header-rows: 1

   * - level
     - ``5481613``
     - ``310abe2``
   * - ``pampas_rce`` base
     - +27.4 / +7.0
     - +30.0 / +6.9
   * - ``pampas_rce`` narrow
     - +27.1 / +5.1
     - +27.6 / +5.2

Run on 310abe2
--------------

A clean checkout of commit ``310abe2``, with an empty build folder, ran the
same command on 2026-12-26 from 10:03 to 12:35. It built the four layouts in
11 minutes: both partitions' GDS are those of the first run, byte for byte,
and the tops' GDS are ``6b50da14...`` (base) and ``d199e497...`` (narrow),
the same files as the development build and as the test command's clean
checkout of the same commit. Sign-off ran on the partitions side by side at
6 jobs (10:14 to 10:38), then on the base top (10:38 to 11:38) and the
narrow top (11:38 to 12:31) at 12 jobs, then the project's own checks.

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS / hold FF, func (ps)
     - figures
   * - ``rce_pipe`` base
     - SIGNOFF PASS (28 checks, lock included)
     - +39.2 / +8.6; shift +1,115.9 / +8.6
     - IR 0.39% / 0.35% (limit 1%); DRC 0 violations on 102 of 510 windows; LVS 0 shorts, 0 of 35,859 nets open; 206.5 mW, 186.6 of it macros; 30,914 cells (5,128.6 um2); mutants 29 of 30 and 20 of 20 (survivor 23)
   * - ``rce_pipe`` narrow
     - SIGNOFF PASS (29 checks, frozen included)
     - +36.1 / +7.6; shift +1,185.2 / +7.6
     - IR 0.39% / 0.35%; DRC 0 violations on 102 of 510 windows; LVS 0 shorts, 0 of 37,299 nets open; 206.4 mW; 32,354 cells (5,124.8 um2)
   * - ``pampas_rce`` base
     - SIGNOFF PASS (29 checks, lock and levels included)
     - +28.4 / +7.2; shift +472.9 / +7.2
     - IR 1.54% (VDD) / 1.42% (VSS), limit 2%; DRC 0 violations on 955 of 4,773 windows; LVS 0 shorts, 0 of 51,965 nets open; 1,682.2 mW; aspect 3.535; 46,877 cells (5,885.3 um2); mutants 30 of 30 and 19 of 20, of which 29 of 30 by the design's own bench (survivor 91)
   * - ``pampas_rce`` narrow
     - SIGNOFF PASS (30 checks, lock, levels and frozen included)
     - +28.5 / +5.6; shift +554.0 / +5.6
     - IR 1.71% (VDD) / 1.51% (VSS); DRC 0 violations on 911 of 4,551 windows; LVS 0 shorts, 0 of 49,012 nets open; 1,678.3 mW; aspect 3.394, height 1,229.136 um; 43,924 cells (5,538.8 um2); mutants as at the base top

The base top's worst setup path runs from ``ing7_desc[287]`` to its west
retiming register, and its worst hold path lies inside the register file on
``axi_clk`` (``s_axi_araddr[7]``). The narrow top's worst setup path is
``rst_n`` to the first reset stage and its worst hold path is again in the
register file (``s_axi_wdata[10]``). The flow's final reports read +30.0 /
+6.9 ps at the base top and +27.6 / +5.2 ps at the narrow top, within 2 ps
of sign-off's setup at both.

In the same checkout, once the partitions' recorded runs had ended, both
partitions passed ``signoff run --release`` at 3 jobs each, side by side
beside the base top's run (10:40 to 11:30; 29 and 30 checks, ``record``
included). The base top's release run followed the recorded runs (below);
the narrow top's was not made.

The verdict files of the recipe (``build/signoff/base.verdicts`` and
``narrow.verdicts``), then the last lines of the partitions' release runs::

  rce_pipe: SIGNOFF PASS rce_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  pampas_rce: SIGNOFF PASS pampas_rce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  rce_pipe.narrow: SIGNOFF PASS rce_pipe_narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  pampas_rce.narrow: SIGNOFF PASS pampas_rce_narrow: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS rce_pipe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS rce_pipe_narrow: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks
----------

The recipe then ran the project's own checks on the same layouts and ended
with "signoff: 0 of 24 steps failed, 0 open": scan shift of every chain of
both revisions, flat timing, the SLVT share, the clock reports of all four
layouts, equivalence of all four final netlists with the RTL, the pin
comparison (4,728 west, east and south pins at equal coordinates), the
floorplan check, the four-state reset check, ``make late-completion`` and
``make table-state`` with the partition's table bench.

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrow
   * - flat timing, top (38 checks each)
     - 38 of 38; func setup +20.4 ps, hold +7.7 ps; shift setup +377.1 ps
     - 38 of 38; func setup +19.1 ps, hold +7.2 ps; shift setup +435.8 ps
   * - flat timing, partition (13 checks each)
     - 13 of 13; setup +36.7 ps, hold +6.8 ps
     - 13 of 13; setup +36.1 ps, hold +7.9 ps
   * - SLVT share of the top's cells (limit 35%)
     - 29.87% of 46,877
     - 19.46% of 43,924
   * - cells of the top, hold cells among them (flow's final report)
     - 46,877, 19,521
     - 43,924, 16,645
   * - scan chains
     - 6 of 1,128 to 1,129 flops a partition; 7 of 891 and one ``axi_clk`` chain of 218 at the top
     - the base's chains

``make handoff`` in the same checkout then wrote the 52 views of both
revisions and their ``SHA256SUMS``. The GDS among them are the four files
above.

Mutant 91 of the tops' draw clears ``tbl_rsp_error`` on beats 1 to 3 of a
flow read. The sequencer ORs the error over a completion's beats, so the
top's ports do not show it. After this run, the partition's table bench
was made to require the error bit on every beat of a completion or on
none, as the interface now states, and with the mutant applied to the RTL
by hand it fails on three reads::

  ERROR cycle 6597: flow read of flow 0x0ac presented in cycle 6585 (read back) set tbl_rsp_error on some of its beats only

Sign-off draws the mutant only at the top, whose bench cannot see it, so it
stays a survivor of the tops' mutant check.

The test command (``make ci``) on a clean checkout of ``c50e6a0``, with an
empty build folder and an empty home, passed 30 of 30 steps in 33 minutes
beside a sign-off run, and built the same tops' GDS (``6b50da14...`` and
``d199e497...``).

Release run of the base top
---------------------------

In the same checkout, after the recorded runs, the base top ran with the
release bars at 14 jobs (12:38 to 13:38, beside the test command)::

  SIGNOFF PASS pampas_rce: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed 19 of 19 items, so its figures lie within the release
bars of those just recorded. At a release the mutant check counts the
design's own bench alone: 96.7% over all modules and 95.0% in control logic
(survivor 91).

Not run
-------

The narrow top's ``--release`` run of this design. It takes about an hour
at 14 jobs and did not fit in the session after the base top's. Its
recorded run gave the same mutant figures by the design's own bench alone
as the base top's.
