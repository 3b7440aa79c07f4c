Sign-off of both revisions from a clean checkout
================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of commit
``3aec55a`` with an empty build folder: synthesis, both levels of the base
revision and of the narrow revision to GDS, then the two revisions' sign-off
runs side by side, the partition before its top (``-j 6`` for a partition,
``-j 7`` for a top). Before the narrow chain reached its top, the narrow top
was rebuilt in the same checkout at commit ``480ca76``, whose only change is
the narrow top's flow constraints (its crossings' hold, see the record of the
narrow revision); every other layout stayed as built. The clean build
reproduced the partition's DEF and GDS byte for byte
(``520808bf...`` for the GDS), so a rebuilt layout meets its sign-off run.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS / hold FF, func (ps)
     - shift (ps)
     - IR
     - cells, area
   * - ``rce_pipe`` base
     - SIGNOFF PASS (27 checks; lock, frozen, antenna, rebuilt, levels, faults and record not applicable)
     - +42.5 / +6.3
     - +1,458.3 / +6.3
     - 0.39%
     - 29,741, 4,873.8 um2
   * - ``rce_pipe`` narrow
     - SIGNOFF PASS (28 checks, frozen included)
     - +54.2 / +1.3
     - +1,037.3 / +1.3
     - 0.39%
     - 31,334, 4,969.0 um2
   * - ``pampas_rce`` base
     - stopped: 20 checks passed, ``ir`` failed
     - +31.1 / +6.1
     - +1,126.6 / +6.1
     - 7.79% VDD, 5.56% VSS (limit 2%)
     - 48,611
   * - ``pampas_rce`` narrow
     - stopped: 19 checks passed, frozen among them, ``ir`` failed
     - +23.2 / +8.1
     - +1,137.4 / +8.1
     - 7.14% VDD, 5.37% VSS
     - 42,197

The partitions' runs are whole. The tops' runs were stopped once ``ir`` had
failed, before DRC, the clock checks, the constraint checks, ``levels``,
``goals`` and ``record`` had ended, so their other figures stand as
partial results::

  FAIL  ir           0 of 2 items passed, 1639 s
          fail drop/VDD: 7.7927 % (at most 2), 54.5 mV at u_pipe7 (181.994, 1195.87)
          fail drop/VSS: 5.5551 % (at most 2), 38.9 mV at u_pipe7 (181.963, 1195.85)

The narrow partition's frozen check against the base's final DEF passed with
4,496 cells added, 2,903 removed, 5,425 resized and 26,808 moved, and 40,037
nets routed again.

The flow's final report now predicts sign-off within 5 ps of setup at both
levels of both revisions: +41.3 against +42.5 ps (base partition), +54.2
against +54.2 (narrow partition), +30.0 against +31.1 (base top), +23.0
against +23.2 (narrow top). Hold agrees within 0.1 ps at the partitions and
the base top, and the narrow top's report reads 6 ps less than sign-off.

The top's IR drop
-----------------

Earlier runs of the top passed ``ir`` at 0.84% and 1.36%, but the third
run's total power was 26.7 mW: its ``levels`` check found no passing run of
the partition on the GDS that it merged, so no partition's power was
loaded. With the partitions' runs passing on the same GDS, each partition
draws the 206.3 mW of its own run, and the top's grid carries 1.68 W from the
bump array. The 1.6 um M8 and M9 straps every 21.6 um spread that current
badly: the top's own cells at the north-east corner dropped 4.8%, and the
partitions' middles 7.8%. Of each partition's 206.3 mW, 186.6 mW is macro
power, the macros' own views with the specification's 4 mW and 1.5 mW a macro
added on top, which counts the macros about twice.

A trial in the development build widened the M8 and M9 straps to the kit's
widest, 2 um, every 6.48 um, with the bump array's source points taken again
from that grid (2,418 for VDD and 2,511 for VSS, against 837). Sign-off's IR
check alone (``--only ir``) then read::

  FAIL  ir           1 of 2 items passed, 1650 s
          fail drop/VDD: 3.2184 % (at most 2), 22.5 mV at u_pipe7 (181.994, 1195.87)

VSS passed. The same trial's routing left ``axi_rst_n`` missing hold at FF by
8.1 ps in the flow's final report (the ``axi_clk`` domain's mean arrival
moved), and a flow-only hold uncertainty of 16 ps on that domain made it
worse (-12.1 ps at four ``axi_clk`` inputs), so neither change was taken into
the flow. Both tops' IR drop stays open in ``signoff/pending``.

Own checks
----------

The project's own checks of ``make signoff`` did not run in it, because the
run was stopped. Each was then run on its own in the same checkout, on the
same layouts (commit ``5cf077c``, whose changes after ``480ca76`` are
records, documents and top views only):

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrow
   * - scan shift of every chain (``scan-shift``)
     - pass
     - pass
   * - flat timing, partition
     - pass
     - pass
   * - flat timing, top with the eight partitions flat
     - 38 of 38 pass
     - 37 of 38: shift setup at SS misses by 51.0 ps at 103 ``SE`` pins inside the partitions (``u_pipe1/g_way[0].u_way.payload[28]``)
   * - SLVT share, clock reports of both levels
     - pass
     - pass
   * - equivalence of both final netlists
     - pass
     - pass
   * - pin comparison, floorplan check, four-state reset check
     - pass
     - pass

The narrow top's ``scan_en`` reaches the partitions' scan flops later than
the base's: its tree was built again in the ECO, and the flow bounds the
top's part of it at 2 ns while the partition's part and the 2.5 ns input
delay take the rest of the 5 ns shift period. It is a listed miss of the
narrow revision.

Not run
-------

The tops' DRC, clock, constraint, ``levels``, ``goals`` and ``record``
checks did not end, and no ``--release`` run of either top was made.

Release runs
------------

``signoff run --release`` ran afterwards in the same checkout on both
partitions (``-j 6`` each, side by side), with the same figures as above:
``rce_pipe`` base SIGNOFF PASS (28 checks, record among them) and
``rce_pipe`` narrow SIGNOFF PASS (29 checks). No release bar rejected a
row.
