The narrow top's scan enable bound
==================================

Development build of commit ``cbd2154`` (the narrow top's layout built again
from its flow constraints, every other layout as at ``79c96e4``), run on
2026-12-24.

Cause
-----

Flat timing of the narrow top (``make flat-timing-pampas_rce-narrow``) missed
shift setup at SS by 73.3 ps at 178 SE pins inside the partitions (record of
the top's supply grid and the routed hold repair). The worst path, to
``u_pipe3/g_way[0].u_way.payload[28]``, read from ``shift_paths.txt``:

- 2,500 ps of input delay after the mean clock arrival (684.5 ps);
- 1,062 ps on the top, from the ``scan_en`` pin to the partition's pin, most
  of it a string of BUFx2 and BUFx3 rebuffers;
- 1,345 ps inside the narrow partition, a chain of fourteen buffers, each
  driving 33 to 66 SE pins and the next buffer;
- against 5,000 ps of period, 599.5 ps of capture latency, 21 ps of
  uncertainty and 45 ps of setup time.

The base partition's part of the same path is 910 ps and the base top's
1,082 ps, so that the base passes with 358.3 ps to spare. The partition's
flow leaves setup from ``scan_en`` free, since sign-off judges it in shift
at 2.5 ns, where the narrow partition passes on its own. The top's flow
bounds ``scan_en`` at 2 ns, but only to the top's own scan flops: the
partitions' timing views hold no setup check on ``scan_en``, so their pins
are no path end.

The bound that was tried before (600 ps from ``scan_en`` to the partitions'
pins) counts from the input delay's reference, the mean clock arrival of
about 680 ps, so it could not be met, and the flow's final report read it as
-728.4 ps of setup at 9 endpoints.

Change
------

The narrow top's flow constraints (the ECO's addition to the top's flow
constraints) now bound the top's part at 1,550 ps from the port to the
partitions' ``scan_en`` pins, that is, about 870 ps after the mean clock
arrival. They also keep 15 ps more on the egress ports (330 ps of output
delay in place of 315), since flat timing takes the mean clock arrival over
the partitions' registers too, about 70 ps ahead of the egress registers'
clock, and read 2.2 ps of setup short at ``egr6_result[9]``. Both lines serve
the layout only; sign-off and flat timing read the project's constraints of
each mode. The base revision is unchanged.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - narrow top at ``79c96e4``
     - narrow top at ``cbd2154``
   * - flow final report, setup / hold (ps)
     - +22.3 / +10.3
     - +10.8 / +10.2
   * - sign-off ``--only slack``, setup / hold (ps)
     - +23.3 / +10.3
     - +11.2 / +10.2 (36 of 36 items)
   * - flat timing, shift setup at SS (ps)
     - -73.3 (178 endpoints)
     - +288.3
   * - flat timing, func setup at SS (ps)
     - -2.2 (9 endpoints)
     - +22.8
   * - flat timing, checks passed
     - 36 of 38
     - 38 of 38
   * - cells / hold buffers
     - 47,361 / not recorded
     - 47,096 / 19,091
   * - routed hold repair
     - 2,470 cells
     - 2,441 cells for 28 endpoints, hold -8.7 to +10.2 ps
   * - SLVT share of the top (``make slvt-share-narrow``, limit 35%)
     - 23.66%
     - 31.48% of 47,096 cells; 7.45% of 297,768 over all levels (4 of 4 pass)
   * - pin comparison (``make compare-pins``)
     - pass
     - pass, no pin on the narrow north edge

Sign-off's setup slack fell by 12 ps, since the worst path moved away from
the egress ports; it stays above the flow's own margin. The whole sign-off
run of this layout is in the record of the release run.

The routed hold repair
----------------------

Its log on this layout shows where the extra cells come from: the repair
found 28 endpoints below its 5 ps margin, and had them above the margin
after its eighth pass (hold WNS +9.6 ps, 291 buffers), but went on for
sixteen more passes, to 2,441 buffers and 2,464 resized cells, while the
worst hold slack moved only to +10.2 ps. The excess is thus in the repair's
passes after the margin was met, not in the failing endpoints: by default
the repair keeps hold slack in hand at endpoints that already meet the
margin. On a copy of the same routed database and extraction, the repair
restricted to the endpoints that miss the margin took 3 buffers and 14
resized cells for the same 28 endpoints, hold -8.7 to +5.2 ps in the ECO's
estimate (not routed; the option and the test are in the tools' notes). The
flow does not use it yet, since it would change the layouts of the sign-off
runs of this commit; it stays a listed weakness with its cure known.
