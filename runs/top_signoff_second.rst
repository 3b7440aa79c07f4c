Second sign-off run of the top
==============================

``pampas_rce`` was rebuilt in the base outline with the fixes of `First
sign-off run of the top <top_signoff_first.rst>`_ (``make FLOW_CORES=6
final-pampas_rce-base`` at commit ``4e17a3c``, 5 minutes from synthesis to
the merged GDS, the partition included), and run whole with ``signoff run
signoff/pampas_rce.toml -j 6``, both modes, after the partition's own run had
passed on the same GDS (`Partition sign-off <pipe_signoff.rst>`_). The flow's
final report gave setup +37.5 ps at SS and hold +7.1 ps at FF, with 32,425
hold buffers among 60,943 cells.

The report's check lines::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 31 s
  FAIL  structure    6 of 7 items passed, 36 s
  PASS  placement    4 of 4 items passed, 51 s
  PASS  design       14 of 14 items passed, 59 s
  PASS  equiv        6 of 6 items passed, 97 s
  FAIL  crossings    3 of 4 items passed, 150 s
  PASS  parasitics   3 of 3 items passed, 177 s
  PASS  electrical   13 of 13 items passed, 177 s
  PASS  slack        36 of 36 items passed, 179 s
  PASS  corners      11 of 11 items passed, 179 s
  PASS  grid         7 of 7 items passed, 257 s
  PASS  macros       7 of 7 items passed, 402 s
  PASS  rtl          6 of 6 items passed, 474 s
  PASS  coverage     3 of 3 items passed, 646 s
  PASS  bench        12 of 12 items passed, 689 s
  PASS  power        4 of 4 items passed, 808 s
  PASS  lvs          7 of 7 items passed, 835 s
  PASS  routing      6 of 6 items passed, 867 s
  PASS  gatesim      16 of 16 items passed, 956 s
  PASS  ir           2 of 2 items passed, 1156 s
  PASS  exceptions   3 of 3 items passed, 1378 s
  PASS  clocks       16 of 16 items passed, 1378 s
  PASS  constrained  19 of 19 items passed, 1378 s
  PASS  sdc          21 of 21 items passed, 1381 s
  PASS  mutants      2 of 2 items passed, 1980 s
  PASS  drc          3 of 3 items passed, 5048 s
  OPEN  levels       0 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  OPEN  record       0 of 1 items passed, 0 s
  SIGNOFF FAIL pampas_rce (not signed off): 26 passed; failed: structure, crossings; open: levels, rec

Timing, parasitics, port buffers and the crossing of chain 55 are clean now:
setup +38.0 ps at SS and hold +7.2 ps at FF in func, +1,565.3 ps and +7.2 ps
in shift, which confirms that the lost trunk parasitics caused the first
run's timing misses. The static drop under the bump array of the integration
notes is 1.36% on VDD and 1.29% on VSS, against 2.0% for the top.
DRC passed with 0 violations (642,066 markers in 14 rules that stock blocks
break too, which sign-off does not judge), LVS and routing are clean, and
the run took 84 minutes, most of them in DRC.

Two checks failed on configuration that was missing, and the top's
configuration now has both entries:

- structure: ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` are unread,
  because every register is a word at a word address. They are listed under
  ``[[allow]]`` with that reason.
- crossings: the functional false path on the scan ports makes sign-off take
  ``scan_in`` as an asynchronous input into the partitions' first scan flops
  (48 crossings). In func ``scan_en`` is held at 0, so no flop takes SI;
  ``scan_in`` is listed as a static input in func, which sign-off prints as
  not verified.

A run of those two checks alone (``--only structure,crossings``) passes on
the same layout. The levels check found no run of the partition on this GDS,
because the partition's passing run finished while this run of the top was
already under way, and the record row was not written because the run
failed. Both stand in ``signoff/pending`` until the next whole run.

The project's own checks on this layout: the scan shift simulation passes
all 56 chains; the final netlist is proved equal to the RTL; the SLVT share
is 5.1% at the top and 4.3% in all. Flat timing across the partitions misses
output hold at the egress ports by 9.7 ps at FF, and the clock report shows
the partitions' flops 40.7 ps after the top's at SS, both listed in
``signoff/pending``.
