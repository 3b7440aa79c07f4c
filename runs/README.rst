Runs
====

This folder keeps the table of the runs of Pampas-RCE and a short record of
each run that decided something. Slack is setup slack at the slow corner (SS,
0.63 V, 100 C) in the functional mode at 700 ps, in picoseconds. Synthesis
runs give the synthesis estimate, with rough wires and an estimated clock
tree. Hold, overflow and DRC counts need a layout, so synthesis runs leave
them empty.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, 6 ways
     - ``rce_pipe``
     - synthesis
     - -8.9
     - -1,965
     -
     -
     -
     - 23,696
     - `First synthesis of both levels <synth_first.rst>`_
   * - first synthesis
     - ``pampas_rce``
     - synthesis
     - +1.0
     - -59
     -
     -
     -
     - 2,533
     - `First synthesis of both levels <synth_first.rst>`_
   * - synthesis, 7 ways
     - ``rce_pipe``
     - synthesis
     - -12.0
     - -2,711
     -
     -
     -
     - 27,020
     - `Synthesis at seven ways <synth_seven_ways.rst>`_
   * - synthesis, 7 ways
     - ``pampas_rce``
     - synthesis
     - +1.7
     - -9
     -
     -
     -
     - 2,533
     - `Synthesis at seven ways <synth_seven_ways.rst>`_
   * - way count 2 to 7
     - ``rce_pipe``
     - synthesis
     - -12.0 to +1.0
     -
     -
     -
     -
     - 10,358 to 27,020
     - `Partition size by way count <synth_ways.rst>`_
   * - early checks of the constraints
     - both
     - synthesis
     -
     -
     -
     -
     -
     -
     - `Early checks of the constraints <early_constraints.rst>`_
   * - early checks on the placed base outline
     - both
     - placement
     -
     -
     -
     -
     -
     -
     - `Early checks of the constraints <early_constraints.rst>`_
   * - first clock tree and route
     - ``rce_pipe``
     - detailed route
     - +12.3
     - 0
     - +11.3
     - 0
     - 917
     - 4,922
     - `First clock tree and route of the partition <pipe_route_first.rst>`_
   * - flow bank on the track phase
     - ``rce_pipe``
     - GDS
     - +20.5
     - 0
     - +9.2
     - 0
     - 0
     - 4,965
     - `First clock tree and route of the partition <pipe_route_first.rst>`_
   * - first clock tree
     - ``pampas_rce``
     - clock tree
     - -194.2
     - -11,609
     - -98.0
     -
     -
     - 4,470
     - `First clock tree of the top <top_clock_first.rst>`_

   * - first sign-off run, chains not stitched
     - ``rce_pipe``
     - sign-off
     - +45.4
     - 0
     - -10.4 (shift)
     - 0
     - 0
     - 4,933
     - `First sign-off run of the partition <pipe_signoff_first.rst>`_
   * - trunk and route
     - ``pampas_rce``
     - GDS
     - +13.4
     - 0
     - +5.5
     - 0
     - 0
     - 6,802
     - `Clock trunk of the top <top_clock_trunk.rst>`_

   * - partition sign-off
     - ``rce_pipe``
     - SIGNOFF PASS
     - +42.2
     - 0
     - +9.1
     - 0
     - 0
     - 4,915
     - `Partition sign-off <pipe_signoff.rst>`_

   * - top, first sign-off run (stopped before DRC)
     - ``pampas_rce``
     - sign-off
     - -51.5
     - -1,645
     - -12.6
     - 0
     -
     - 6,985
     - `First sign-off run of the top <top_signoff_first.rst>`_
   * - top, second sign-off run
     - ``pampas_rce``
     - sign-off (26 checks pass)
     - +38.0
     - 0
     - +7.2
     - 0
     - 0
     - 6,879
     - `Second sign-off run of the top <top_signoff_second.rst>`_
   * - partition, rule macros clocked ahead, sign-off
     - ``rce_pipe``
     - SIGNOFF PASS
     - +53.8
     - 0
     - +8.5
     - 0
     - 0
     - 4,953
     - `Partition sign-off <pipe_signoff.rst>`_
   * - top, trunk aimed at routed arrivals
     - ``pampas_rce``
     - GDS
     - +15.7
     - 0
     - +9.0
     - 0
     - 0
     - 7,218
     - `Rule macros' clock offset and the trunk's routed aim <clock_offsets.rst>`_
   * - top, HB delay cells for hold repair
     - ``pampas_rce``
     - GDS
     - +9.4
     - 0
     - +7.3
     - 0
     - 0
     - 5,601
     - `Third sign-off run of the top <top_signoff_third.rst>`_
   * - top, hold cell swap on the routed database
     - ``pampas_rce``
     - GDS
     - +30.0
     - 0
     - +7.3
     - 0
     - 0
     - 5,601
     - `Third sign-off run of the top <top_signoff_third.rst>`_
   * - top, third sign-off run
     - ``pampas_rce``
     - sign-off (28 checks pass; levels open)
     - +14.3
     - 0
     - +7.4
     - 0
     - 0
     - 5,601
     - `Third sign-off run of the top <top_signoff_third.rst>`_
   * - partition, 3.5 to 1 candidate B, way pitch 42.336 um
     - ``rce_pipe``
     - global route
     - +37.4
     - 0
     - +10.0
     - 69
     -
     - 4,882
     - `Base floorplan at about 3.5 to 1 <floorplan_tall.rst>`_
   * - partition, 3.5 to 1 candidate C, way pitch 43.2 um
     - ``rce_pipe``
     - global route
     - +25.1
     - 0
     - +10.0
     - 53
     -
     - 4,945
     - `Base floorplan at about 3.5 to 1 <floorplan_tall.rst>`_
   * - top on candidate B, LVT partition tree
     - ``pampas_rce``
     - GDS
     - +30.0
     - 0
     - +3.8
     - 0
     - 0
     - 5,858
     - `Base floorplan at about 3.5 to 1 <floorplan_tall.rst>`_
   * - top, SLVT partition tree and a wide trunk rule
     - ``pampas_rce``
     - GDS
     - +30.0
     - 0
     - +4.4
     - 0
     - 0
     - 5,100
     - `Base floorplan at about 3.5 to 1 <floorplan_tall.rst>`_
   * - partition, chosen floorplan, SLVT tree, final report in sign-off's view
     - ``rce_pipe``
     - GDS
     - +41.3
     - 0
     - +6.2
     - 43
     - 0
     - 4,874
     - `Base floorplan at about 3.5 to 1 <floorplan_tall.rst>`_
   * - top, final report in sign-off's view
     - ``pampas_rce``
     - GDS
     - +30.0
     - 0
     - +0.8
     - 0
     - 0
     - 5,874
     - `Base floorplan at about 3.5 to 1 <floorplan_tall.rst>`_
   * - top, hold repair on global routes
     - ``pampas_rce``
     - GDS
     - +43.0
     - 0
     - -3.6
     - 0
     - 0
     - 5,411
     - `Base floorplan at about 3.5 to 1 <floorplan_tall.rst>`_
   * - partition, base, sign-off from a clean checkout
     - ``rce_pipe``
     - SIGNOFF PASS
     - +42.5
     - 0
     - +6.3
     - 43
     - 0
     - 4,874
     - `Sign-off of both revisions from a clean checkout <signoff_revisions.rst>`_
   * - partition, narrow, sign-off from a clean checkout
     - ``rce_pipe``
     - SIGNOFF PASS
     - +54.2
     - 0
     - +1.3
     - 60
     - 0
     - 4,969
     - `Sign-off of both revisions from a clean checkout <signoff_revisions.rst>`_
   * - top, base, sign-off from a clean checkout
     - ``pampas_rce``
     - sign-off stopped (20 checks pass, IR 7.79% fails)
     - +31.1
     - 0
     - +6.1
     - 0
     - 0
     - 6,029
     - `Sign-off of both revisions from a clean checkout <signoff_revisions.rst>`_
   * - top, narrow, sign-off from a clean checkout
     - ``pampas_rce``
     - sign-off stopped (19 checks pass, IR 7.14% fails)
     - +23.2
     - 0
     - +8.1
     - 0
     - 0
     - 5,336
     - `Sign-off of both revisions from a clean checkout <signoff_revisions.rst>`_
   * - top, base, M8 and M9 straps 2 um every 6.48 um (trial)
     - ``pampas_rce``
     - IR check alone: VDD 3.22%, VSS under 2%
     - +30.2
     - 0
     - -8.1
     - 0
     - 0
     -
     - `Sign-off of both revisions from a clean checkout <signoff_revisions.rst>`_
   * - top, base, M7 pair over the partitions' middle, M8 and M9 2 um every 6.48 um, routed hold repair (``ed038e8``)
     - ``pampas_rce``
     - final; sign-off IR 1.68% / 1.45%, slack +27.8 / +10.2, DRC 0 on 948 windows
     - +28.0
     - 0
     - +10.3
     - 0
     - 0
     - 5,700
     - `The top's supply grid and the routed hold repair <top_grid_hold.rst>`_
   * - top, narrow, the same grid and repair (``ed038e8``)
     - ``pampas_rce``
     - final; sign-off IR 1.71% / 1.53%, slack +23.3 / +10.3
     - +22.3
     - 0
     - +10.3
     - 0
     - 0
     - 5,723
     - `The top's supply grid and the routed hold repair <top_grid_hold.rst>`_
   * - top, narrow, 600 ps bound from ``scan_en`` to the partitions' pins (not kept)
     - ``pampas_rce``
     - final
     - -728.4
     - -4,179.6
     - +9.6
     - 0
     - 0
     - 5,601
     - `The top's supply grid and the routed hold repair <top_grid_hold.rst>`_
   * - top, narrow, ``scan_en`` bound at 1.55 ns to the partitions' pins, 15 ps more on the egress ports (``cbd2154``)
     - ``pampas_rce``
     - final; sign-off slack +11.2 / +10.2, flat timing 38 of 38
     - +10.8
     - 0
     - +10.2
     - 0
     - 0
     - 5,645
     - `The narrow top's scan enable bound <narrow_scan_en.rst>`_
   * - partitions and tops of both revisions, sign-off on a clean checkout of ``cbd2154``
     - both
     - sign-off: both partitions and the narrow top SIGNOFF PASS; base top's run not ended
     -
     -
     -
     -
     -
     -
     - `Sign-off of both revisions on a clean checkout of commit cbd2154 <signoff_clean_cbd2154.rst>`_
   * - bench tests for the surviving mutants; late completion test
     - both
     - bench (``--only`` mutants, bench, gatesim); late completion fails at 14 of 24 offsets
     -
     -
     -
     -
     -
     -
     - `Bench tests for the surviving mutants, and a late table completion <bench_mutants.rst>`_
   * - base revision with the new sequencer, sign-off on a clean checkout of ``60d121d``
     - both
     - sign-off: partition SIGNOFF PASS; top 28 checks pass, ``levels`` failed (partition's run not ended when the top's began)
     - +1.5
     -
     - +9.5
     -
     - 0
     - 5,696
     - `Sign-off of the base revision with the new sequencer, commit 60d121d <signoff_60d121d.rst>`_
   * - sequencer's late completion fix, synthesis of the top
     - ``pampas_rce``
     - synthesis; bench passes, late completion tests at every offset
     - +8.0
     -
     -
     -
     -
     - 2,471
     - `The sequencer's late completion fix <sequencer_late_completion.rst>`_
   * - top, narrow, egress ports held also against the control strip's reset register (``ff8630e``)
     - ``pampas_rce``
     - GDS; flat timing 38 of 38
     - +30.0
     - 0
     - +10.1
     - 0
     - 0
     - 5,468
     - `Hold at the narrow top's egress ports <narrow_egress_hold.rst>`_
   * - both revisions, ``make signoff`` from a clean checkout of ``ff8630e``, base top
     - ``pampas_rce``
     - SIGNOFF PASS (29 checks)
     - +1.5
     - 0
     - +9.5
     - 0
     - 0
     - 5,696
     - `Sign-off of both revisions by make signoff from a clean checkout of ff8630e <signoff_ff8630e.rst>`_
   * - the same run, narrow top
     - ``pampas_rce``
     - SIGNOFF PASS (30 checks)
     - +30.3
     - 0
     - +10.1
     - 0
     - 0
     - 5,468
     - `Sign-off of both revisions by make signoff from a clean checkout of ff8630e <signoff_ff8630e.rst>`_
   * - the same run, partitions of both revisions, and their release runs
     - ``rce_pipe``
     - SIGNOFF PASS (28 and 29 checks; release 29 and 30)
     - +42.5 / +54.2
     - 0
     - +6.3 / +1.3
     - 0
     - 0
     - 4,874 / 4,969
     - `Sign-off of both revisions by make signoff from a clean checkout of ff8630e <signoff_ff8630e.rst>`_
   * - the same checkout, release runs of both tops
     - ``pampas_rce``
     - SIGNOFF PASS (base 30 checks, narrow 31, ``record`` included)
     - +1.5 / +30.3
     - 0
     - +9.5 / +10.1
     - 0
     - 0
     - 5,696 / 5,468
     - `Sign-off of both revisions by make signoff from a clean checkout of ff8630e <signoff_ff8630e.rst>`_
   * - mended table access, ``make signoff`` from a clean checkout of ``9ad455d``, partitions and their release runs
     - ``rce_pipe``
     - SIGNOFF PASS (28 and 29 checks; release 29 and 30)
     - +53.5 / +58.5
     - 0
     - +7.7 / +5.0
     - 0
     - 0
     - 5,084 / 5,184
     - `Table state mends and the layouts that they need <table_state_mends.rst>`_
   * - the same run, tops; own checks: base top flat hold -9.4 ps at the egress ports, floorplan check failed
     - ``pampas_rce``
     - SIGNOFF PASS (29 and 30 checks)
     - +19.9 / +30.4
     - 0
     - +6.9 / +9.4
     - 0
     - 0
     - 5,694 / 5,492
     - `Table state mends and the layouts that they need <table_state_mends.rst>`_
   * - outline from the mended netlist, both tops' egress and scan_en lines, ECO without clock inverters (development build of ``3561725``), partitions
     - ``rce_pipe``
     - GDS; flat timing 13 of 13
     - +39.1 / +36.1
     - 0
     - +7.7 / +7.6
     - 0
     - 0
     - 5,129 / 5,125
     - `Table state mends and the layouts that they need <table_state_mends.rst>`_
   * - the same build, tops
     - ``pampas_rce``
     - GDS; flat timing 38 of 38
     - +27.4 / +27.1
     - 0
     - +7.0 / +5.1
     - 0
     - 0
     - 5,885 / 5,539
     - `Table state mends and the layouts that they need <table_state_mends.rst>`_
   * - first ``make signoff`` of the mended design, clean checkout of ``5481613``, partitions and their release runs
     - ``rce_pipe``
     - SIGNOFF PASS (28 and 29 checks; release 29 and 30)
     - +39.2 / +36.1
     - 0
     - +8.6 / +7.6
     - 0
     - 0
     - 5,129 / 5,125
     - `Sign-off of the mended design by make signoff from a clean checkout of 310abe2 <signoff_310abe2.rst>`_
   * - the same run, base top: ``electrical`` failed at one input port without a buffer (``ing4_valid``); stopped before the narrow top
     - ``pampas_rce``
     - SIGNOFF FAIL (28 of 29 checks)
     - +28.0 / -
     - 0
     - +6.7 / -
     - 0
     - 0
     - 5,885 / -
     - `Sign-off of the mended design by make signoff from a clean checkout of 310abe2 <signoff_310abe2.rst>`_
   * - port buffers again after the repair that follows global routing, ``make signoff`` from a clean checkout of ``310abe2``, partitions and their release runs
     - ``rce_pipe``
     - SIGNOFF PASS (28 and 29 checks; release 29 and 30)
     - +39.2 / +36.1
     - 0
     - +8.6 / +7.6
     - 0
     - 0
     - 5,129 / 5,125
     - `Sign-off of the mended design by make signoff from a clean checkout of 310abe2 <signoff_310abe2.rst>`_
   * - the same run, tops, and the base top's release run; own checks pass
     - ``pampas_rce``
     - SIGNOFF PASS (29 and 30 checks; base release 30)
     - +28.4 / +28.5
     - 0
     - +7.2 / +5.6
     - 0
     - 0
     - 5,885 / 5,539
     - `Sign-off of the mended design by make signoff from a clean checkout of 310abe2 <signoff_310abe2.rst>`_

The TNS of a synthesis run is the total over the endpoints that miss by the
fan-out estimate of the wires, before any repair, which is more pessimistic
than the WNS of the layout estimate beside it.

From the clock tree on, hold WNS is the worse of the slow and the fast
corner, and setup WNS and TNS are those of the slow corner. A layout run's
slack is that of its last stage, on global routes up to detailed routing
and on extracted wires after it, and its area is the standard-cell area.
Overflow counts the tracks over the full capacity of the global-route
grid, and DRC the router's violations after detailed routing.
