Partition sign-off
==================

``rce_pipe`` was rebuilt in the base outline at the commit that adds the
port buffers and the trunk's own net names (``make FLOW_CORES=6
final-pampas_rce-base``, which builds the partition to GDS first), with the
scan chains stitched and the layout's constraints holding ``scan_en`` free
for hold repair. It was then run whole with ``signoff run
signoff/rce_pipe.toml -j 4 --record`` (26 minutes), which wrote the
partition's row of ``runs/signoff.csv``. The verdict is SIGNOFF PASS. The
report's check lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 26 s
  PASS  size         2 of 2 items passed, 28 s
  PASS  structure    7 of 7 items passed, 31 s
  PASS  grid         7 of 7 items passed, 42 s
  PASS  design       14 of 14 items passed, 49 s
  PASS  lvs          7 of 7 items passed, 126 s
  PASS  parasitics   3 of 3 items passed, 326 s
  PASS  electrical   13 of 13 items passed, 326 s
  PASS  slack        36 of 36 items passed, 327 s
  PASS  corners      11 of 11 items passed, 327 s
  PASS  crossings    4 of 4 items passed, 611 s
  PASS  equiv        6 of 6 items passed, 616 s
  PASS  rtl          7 of 7 items passed, 667 s
  PASS  routing      6 of 6 items passed, 707 s
  PASS  macros       11 of 11 items passed, 708 s
  PASS  bench        11 of 11 items passed, 759 s
  PASS  power        3 of 3 items passed, 803 s
  PASS  coverage     3 of 3 items passed, 938 s
  PASS  exceptions   3 of 3 items passed, 964 s
  PASS  clocks       10 of 10 items passed, 964 s
  PASS  constrained  19 of 19 items passed, 964 s
  PASS  sdc          20 of 20 items passed, 965 s
  PASS  ir           2 of 2 items passed, 1052 s
  PASS  gatesim      16 of 16 items passed, 1189 s
  PASS  mutants      2 of 2 items passed, 1504 s
  PASS  drc          3 of 3 items passed, 1515 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rce_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup slack, func, SS
     - +42.2 ps
   * - hold slack, func, SS / FF
     - +26.4 / +9.1 ps
   * - setup / hold slack, shift, SS / FF
     - +1,214.8 / +9.1 ps
   * - clock latency, skew, port skew (SS)
     - 273 ps, 34 ps, 23 ps
   * - placed cells, cell area, utilization
     - 30,434, 4,915 um2, 59.2% (cells, taps and macros over the core)
   * - wire length, router violations, DRC violations
     - 647 mm, 0, 0
   * - power, of it macros
     - 206.1 mW, 186.6 mW (estimate: the macros have a typical view only)
   * - static IR drop
     - 0.96% (limit 1.0%)
   * - lines, branches, mutants (all, control)
     - 100%, 100%, 90%, 90%

The macros' power is their Liberty's internal power plus the 4 mW and
1.5 mW that the requirements give for each, since sign-off adds the figure
of ``power.macro_mw`` to what Liberty states. The requirements' own figures
alone would give 68 mW of macro power a partition, so the power and the IR
drop here are on the high side.


Sign-off with the rule macros clocked ahead
-------------------------------------------

After the rule macros' clock offset (see `Rule macros' clock offset and the
trunk's routed aim <clock_offsets.rst>`_), the partition was rebuilt with
``make final-rce_pipe-base`` (8 threads) at commit ``d9652c8`` and run whole
again with ``signoff run signoff/rce_pipe.toml -j 4 --record --out
build/signoff/rce_pipe`` (58 minutes, beside layout runs of the top), which
replaced the partition's row of ``runs/signoff.csv``. The verdict is SIGNOFF
PASS::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 53 s
  PASS  size         2 of 2 items passed, 59 s
  PASS  structure    7 of 7 items passed, 64 s
  PASS  grid         7 of 7 items passed, 77 s
  PASS  design       14 of 14 items passed, 90 s
  PASS  crossings    4 of 4 items passed, 110 s
  PASS  lvs          7 of 7 items passed, 260 s
  PASS  equiv        6 of 6 items passed, 509 s
  PASS  parasitics   3 of 3 items passed, 1261 s
  PASS  electrical   13 of 13 items passed, 1261 s
  PASS  slack        36 of 36 items passed, 1263 s
  PASS  corners      11 of 11 items passed, 1263 s
  PASS  power        3 of 3 items passed, 1284 s
  PASS  coverage     3 of 3 items passed, 1570 s
  PASS  bench        11 of 11 items passed, 1656 s
  PASS  exceptions   3 of 3 items passed, 1799 s
  PASS  clocks       10 of 10 items passed, 1799 s
  PASS  constrained  19 of 19 items passed, 1799 s
  PASS  sdc          20 of 20 items passed, 1800 s
  PASS  rtl          7 of 7 items passed, 1898 s
  PASS  ir           2 of 2 items passed, 1978 s
  PASS  routing      6 of 6 items passed, 2082 s
  PASS  macros       11 of 11 items passed, 2090 s
  PASS  gatesim      16 of 16 items passed, 2613 s
  PASS  mutants      2 of 2 items passed, 3475 s
  PASS  drc          3 of 3 items passed, 3490 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS rce_pipe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup slack, func, SS
     - +53.8 ps (``g_bank[2]`` flow macro to ``s6_perr``)
   * - hold slack, func, SS / FF
     - +23.5 / +8.5 ps
   * - setup / hold slack, shift, SS / FF
     - +1,227.9 / +8.5 ps
   * - clock latency, skew, port skew (SS)
     - 275 ps, 36 ps, 24 ps
   * - placed cells, cell area, utilization
     - 30,393, 4,953 um2, 59.2% (cells, taps and macros over the core)
   * - wire length, router violations, DRC violations
     - 646 mm, 0, 0
   * - power, of it macros
     - 206.2 mW, 186.6 mW (estimate: the macros have a typical view only)
   * - static IR drop
     - 0.50% (limit 1.0%)
   * - lines, branches, mutants (all, control)
     - 100%, 100%, 90%, 90%

The partition's GDS was then written again by a final stage that shared its
input stamp with the top's (same DEF and netlist, new header time), so the
run was repeated on that GDS at commit ``62b96a0`` with ``-j 6`` (40
minutes): SIGNOFF PASS again, with the same 28 checks and the same figures.

What was not checked
--------------------

The narrow outline has not been signed off; it is placed only.
