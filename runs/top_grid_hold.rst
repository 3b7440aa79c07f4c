The top's supply grid and the routed hold repair
================================================

Runs in the development build on 2026-12-24, layouts of commit ``ed038e8``
(narrow top: the same commit's flow). Each figure names the run that gave it.

Cause of the top's IR drop
--------------------------

The IR-only trial of the last record (M8 and M9 at 2 um every 6.48 um, M7
pairs as before) left 22.5 mV of drop at ``u_pipe7``. Its voltage file puts
every partition's worst node at the partition's middle (181.994 um), 17 to 21
mV below the top's own cells, which sat at 0.695 V or more. Sign-off's drop
analysis gives a hardened block one current node, tied to the middle of
each of its supply shapes. The partition's VDD and VSS pins are M6 straps
across its full width, so every strap's share (about 6 mA) entered M6 at
x = 182.088 um, and the nearest M7 straps of its rail stood at 177.76 and
186.4 um: 4.3 um of 0.288 um M6 each way, at 0.38 ohm a square, carried
about 3 mA each (current file of that run). That is the 17 mV.

Change (``flow/top_pdn.tcl``)
-----------------------------

- The M7 pairs keep their width, spacing and 8.64 um pitch, and their offset
  is taken from the partitions' middle line: the VSS strap at 181.76 um and
  the VDD strap at 182.40 um, a third of a micron either side of it (offset
  6.8 um, printed by the floorplan's power grid step).
- M8 and M9: the kit's widest straps, 2 um with 1 um spacing, every 6.48 um
  (were 1.6 um every 21.6 um). The bump sources were taken again from the new
  grid (``make bump-sources``; base 2,418 VDD and 2,511 VSS points, narrow
  2,340 and 2,430).

Results (``signoff run ... --only ir`` and ``--only drc``):

.. list-table::
   :header-rows: 1

   * - run
     - VDD
     - VSS
     - note
   * - base top, ``--only ir`` (1,728 s)
     - 1.68% (11.7 mV at ``u_pipe7``)
     - 1.45%
     - 1.68 W, each partition at its run's 206.3 mW; only the stale pending row failed
   * - narrow top, ``--only ir`` (1,795 s)
     - 1.71%
     - 1.53%
     - same load; only the stale pending row failed
   * - base top, ``--only drc`` (4,692 s)
     - 0 violations
     -
     - the deck ran on 948 of the die's 4,736 windows

Both tops' IR rows were then taken out of ``signoff/pending``.

Hold after routing
------------------

The rebuild with the new grid changed placement (the M7 straps moved), and
its final report read hold at FF of -3.4 ps on ten ``egr6_result`` ports
(setup +30.0 ps; 43,214 cells, 15,995 hold cells). The repair behind the tree
works on estimated clock wires, and a register's routed arrival moves by more
than its 10 ps margin; the earlier trial missed by 8.1 ps on ``axi_rst_n`` for
the same reason.

``flow/eco_route_hold.tcl`` now runs on each top's routed database before
the final stage: sign-off's extraction at both corners, the constraints read
again on the routed tree, hold repair of every endpoint under 5 ps, new cells
placed with every other cell locked, the wires of the nets they touch
destroyed, incremental global and detailed routing, fill, and extraction
again.

.. list-table::
   :header-rows: 1

   * - top
     - endpoints under 5 ps
     - cells added
     - final report, setup SS / hold FF
     - sign-off ``--only slack``
   * - base
     - 59 (worst -3.4 ps)
     - 2,303 (1,412 HB1, 488 HB2, 400 BUFx2, 3 HB3)
     - +28.0 / +10.3 ps; 45,517 cells, 18,298 hold cells
     - setup +27.8 ps, hold +10.2 ps, 36 of 36 items
   * - narrow
     - 9 (worst +4.5 ps)
     - 2,470
     - +22.3 / +10.3 ps; 47,361 cells, 19,522 hold cells
     - setup +23.3 ps, hold +10.3 ps

The detailed router ended with no violation in both. The repair adds far
more cells than the failing endpoints need; why was not found, and it stays
a weakness in the README.

Flat timing (``make flat-timing-pampas_rce``, ``flat-timing-pampas_rce-narrow``)
---------------------------------------------------------------------------------

- Base top: 38 of 38 pass.
- Narrow top: 36 of 38. Shift setup at SS misses by 73.3 ps at 178 SE pins
  inside the partitions: the path from ``scan_en`` takes 1,035 ps of the top's
  tree (a string of BUFx2 on the top's ``scan_en`` net) and 1,389 ps of the
  partition's, against about 2,350 ps of room. The flow times ``scan_en`` only
  to the partitions' pins, whose views hold it constant, under a 2 ns bound.
  Func setup misses by 2.2 ps at ``egr6_result[9]``, where flat timing takes
  the mean clock arrival over every register of the partitions as well.
- Tried and not kept: a 600 ps bound from ``scan_en`` to the partitions' pins
  in the narrow top's flow constraints. The flow's final report then read
  -728.4 ps of setup at 9 endpoints, so the change was taken back and the
  narrow top built again from the committed files.

Other checks of sign-off, each group run on its own
---------------------------------------------------

On the same layouts (``signoff run ... -j 4 --only
clocks,sdc,levels,goals,electrical,constrained,exceptions,grid,routing,macros,placement``,
with ``lvs`` for the base top and ``frozen`` for the narrow one), each
partition's passing run of the clean checkout (the same GDS) in place:

- base top: placement, grid, electrical, macros, lvs, routing, exceptions,
  clocks (16 items), constrained, sdc and levels pass (11 groups, 3,206 s);
- narrow top: the same groups without lvs, with frozen, pass (11 groups,
  2,950 s);
- ``goals`` ends in error on both, only because a run limited by ``--only``
  measures no bench figures (``bench_pipe_gdesc_per_s``,
  ``bench_latency_cycles``); the layout goals among them pass.

SLVT share
----------

The clean-checkout CI run of commit ``5603500`` failed one step: the base
top's SLVT share was 35.58% (16,196 of 45,517 cells) against 35%, because
the hold cell swap of the final stage, which turns hold cells on paths under
30 ps of setup slack into SLVT, now also met the routed hold repair's cells.
The swap is now bounded (``ECO_SLVT_SHARE_MAX`` = 0.345): it takes paths
worst first and stops at 15,703 SLVT cells of 45,517 (34.50%), leaving 493
candidates. The base top's final report then reads setup +26.1 ps and hold
+10.3 ps (was +28.0 ps). Sign-off's slack was not run again on that layout.

Not run in this session: whole sign-off runs of either top (about 2.2 hours
each), so neither top is signed off yet, and no run was recorded.
