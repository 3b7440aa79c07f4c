Third sign-off run of the top
=============================

Between the second and this run, the top was changed in four steps, each
taken through ``make final-pampas_rce-base`` (8 threads, 5 to 7 minutes from
synthesis to GDS) and judged on the flow's final report:

.. list-table::
   :header-rows: 1

   * - step (commit)
     - setup WNS, SS
     - hold WNS, FF
     - hold buffers
     - cells
     - cell area (um2)
   * - partition with the rule macros clocked ahead (``d9652c8``)
     - +10.7 ps
     - +1.5 ps
     - 35,264
     - 63,768
     - 7,158.3
   * - trunk aimed at routed arrivals (``5e22121``)
     - +15.7 ps
     - +9.0 ps
     - 34,548
     - 62,921
     - 7,217.5
   * - HB delay cells for hold repair (``7676a2e``)
     - +9.4 ps
     - +7.3 ps
     - 16,019
     - 45,043
     - 5,601.2
   * - hold cell swap on the routed database (``554dcc6``)
     - +30.0 ps
     - +7.3 ps
     - 16,019
     - 45,043
     - 5,601.2

The first two are in `Rule macros' clock offset and the trunk's routed aim
<clock_offsets.rst>`_.

Delay cells for hold repair
---------------------------

More than half of the top's cells were hold buffers, because every register
beside a port is clocked about 600 ps after the clock pin and the 5% derates
on both clock paths then need several tens of ps of padding on each port
bit. The platform bans every ``*xp*`` cell, which takes out the kit's delay
cells ``HB1xp67`` to ``HB4xp67``. The top's hold repair behind the tree now
may use them (``HOLD_DELAY_CELLS``; the global route stage bans them again).
Hold buffers fell from 34,548 to 16,019 and the cell area by 22%. A try
with ``HB1xp67`` to ``HB3xp67`` only gave 20,899 hold buffers and +2.1 ps of
setup, so all four stay.

The delay cells are slow on a falling edge at SS (``HB4xp67``: 80 ps)
against their rising edge at FF (30 ps), so the padding that hold needs at
FF costs more setup at SS. After this step, flat timing across the
partitions missed setup at ``g_row[1].u_ingress.out_valid`` by 6.0 ps,
which the top's own report showed at +9.4 ps with 46.2 ps of hold slack at
FF: the path was padded well past its hold need.

Hold cell swap on the routed database
-------------------------------------

``flow/eco_hold_swap.tcl`` runs in the final stage, after the filled and
routed database is loaded and extracted and before it is written as the
final one. On every path under 30 ps of setup slack at SS it swaps each cell
that hold repair added for its SLVT flavour, which has the same footprint
and pins, so no cell moves and no wire changes. A swap stays only if every
path through the cell keeps 10 ps of hold at FF. The final report of the
stage (``6_eco_swap.txt``)::

  ECO: SLVT flavours of hold cells on paths below 30 ps of setup slack at SS, keeping 10 ps of hold at FF
  cells swapped   2127
  cells put back  0 (hold would fall below the margin)
  paths examined  543, below the target after: 0
  setup WNS slow  9.4 -> 30.0 ps
  hold WNS fast   7.3 -> 7.3 ps

The top's SLVT share rose to 15.3% of its cells (4.3% over all levels,
limit 35%). On the same layout the project's own checks all passed:
``make clocks-pampas_rce-base`` (partitions 6.3 ps after the top's registers
at SS and -4.1 ps at FF, skew 38.0 ps), ``make flat-timing`` (38 and 13
checks; func setup +14.6 ps, hold +8.8 ps flat), ``make scan-shift``,
``make equiv-pampas_rce-final`` and ``make check-floorplan``.

No swap was taken back in that run, so the same stage was run once more on
a scratch copy with a hold margin of 60 ps (``make final-pampas_rce-base
ECO_HOLD_MARGIN_PS=60``) to see the guard act: it took back 2,076 of the
swaps and kept 51, and setup stayed at +9.4 ps with 536 paths left under the
target.


The sign-off run
----------------

The top of commit ``554dcc6`` was run whole with ``signoff run
signoff/pampas_rce.toml -j 8 --record --out build/signoff/pampas_rce``, both
modes (133 minutes, 100 of them in DRC over 943 windows). The partition's
second passing run had finished before it started. The report's check
lines::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 81 s
  PASS  design       14 of 14 items passed, 87 s
  PASS  structure    7 of 7 items passed, 101 s
  PASS  equiv        6 of 6 items passed, 230 s
  PASS  parasitics   3 of 3 items passed, 236 s
  PASS  electrical   13 of 13 items passed, 239 s
  PASS  slack        36 of 36 items passed, 244 s
  PASS  corners      11 of 11 items passed, 244 s
  PASS  placement    4 of 4 items passed, 260 s
  PASS  crossings    5 of 5 items passed, 302 s
  PASS  grid         7 of 7 items passed, 476 s
  PASS  rtl          6 of 6 items passed, 848 s
  PASS  bench        12 of 12 items passed, 921 s
  PASS  coverage     3 of 3 items passed, 927 s
  PASS  macros       7 of 7 items passed, 1010 s
  PASS  power        4 of 4 items passed, 1020 s
  PASS  gatesim      16 of 16 items passed, 1088 s
  PASS  routing      6 of 6 items passed, 1386 s
  PASS  ir           2 of 2 items passed, 1646 s
  PASS  mutants      2 of 2 items passed, 1670 s
  PASS  lvs          7 of 7 items passed, 1962 s
  PASS  exceptions   3 of 3 items passed, 2855 s
  PASS  clocks       16 of 16 items passed, 2856 s
  PASS  constrained  19 of 19 items passed, 2856 s
  PASS  sdc          21 of 21 items passed, 2861 s
  PASS  drc          3 of 3 items passed, 7951 s
  OPEN  levels       0 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       0 of 1 items passed, 0 s
  SIGNOFF FAIL pampas_rce (not signed off): 28 passed; failed: record; open: levels; not applicable: frozen, antenna, rebuilt, faults

Every check of the design passed: timing in both modes at every corner,
DRC, LVS, IR drop, power, equivalence, the gate-level simulation, the bench,
coverage and mutants. Two checks did not:

- ``levels`` stayed open: no run of ``rce_pipe`` had judged the partition GDS
  that the top merged. The top's build before this run had written the
  partition's GDS again, because its final stage then shared one input
  stamp with the top's, whose hook had changed. The DEF and netlist were the
  same to the byte (``6877461b...``), but the GDS header carries the time
  of writing, so the file is not the one that the partition's run judged.
  The final stage now has a stamp for each level, the partition's run was
  started again on the current GDS, and the next whole run of the top
  judges it (``signoff/pending``).
- ``record`` failed because ``signoff/pending`` still held its row for the
  record when the run started; nothing else failed under it, and the row
  was removed. The figures were written to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup slack, func, SS
     - +14.3 ps (``ing4_desc[352]`` to ``g_row[4].u_ingress.out_data[330]``)
   * - hold slack, func, SS / FF
     - +27.5 / +7.4 ps (``s_axi_wdata[13]`` to ``u_regs.w_data[13]``)
   * - setup / hold slack, shift, SS / FF
     - +73.7 / +7.4 ps
   * - clock latency, skew, port skew (SS)
     - 667 ps, 39 ps, 23 ps
   * - placed cells, cell area
     - 45,043, 5,601 um2
   * - wire length, router violations, DRC violations
     - 485 mm, 0, 0
   * - power of the top's own cells (each partition counts with its own run)
     - 26.7 mW
   * - static IR drop under the bump array of the integration notes
     - 0.84% (VDD), 1.16% (VSS), limit 2.0%

The flow's own final report gave +30.0 ps of setup after the swap; sign-off
reads +14.3 ps on an ingress input path. The 15.7 ps between the two has not
been traced yet; the swap's target is judged on the flow's timing.
