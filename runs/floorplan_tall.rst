Base floorplan at about 3.5 to 1
================================

The first base outline was 402.8 x 1,146.4 um (2.85 to 1), because seven way
columns at a 44.064 um pitch and a flow bank of four columns made the
partition 376.2 um wide and therefore short. The specification asks for a top
about 3.5 times as tall as wide at the same partition area, so the partition
core must be about 336 um wide and 147 um tall. The flow bank now stands as
two columns of four macros, which the taller partition allows, and the
candidates differ in the way pitch. Each was taken through global routing of
the partition with the same netlist and settings (eight threads).

Candidates
----------

.. list-table::
   :header-rows: 1

   * - candidate
     - way pitch / compare channel (um)
     - partition, base and narrow (um)
     - top, base (um, height / width)
     - setup WNS at GRT (ps)
     - hold WNS SS / FF (ps)
     - cells / hold buffers
     - congestion at GRT
   * - A
     - 44.064 / 10.8
     - 347.8 wide; the narrow core at 58% is 136.9 um tall
     - not built
     -
     -
     -
     -
   * - B (chosen)
     - 42.336 / 9.072
     - 335.664 x 146.88 and x 141.21
     - 362.16 x 1,271.712 (3.51)
     - +37.4
     - +21.5 / +10.0
     - 29,925 / 3,771
     - 69 edges over, tightest gcell 107% at (90, 92)
   * - C
     - 43.2 / 9.936
     - 341.712 x 144.45 and x 139.05
     - 368.208 x 1,252.272 (3.40)
     - +25.1
     - +27.9 / +10.0
     - 30,459 / 4,123
     - 53 edges over, tightest gcell 106% at (137, 25)

Candidate A cannot be built: a stack of four flow macros on the 2.16 um macro
grid is 137.28 um tall and needs 137.82 um with its clearance, while the narrow
core at 58% of a 347.8 um wide partition is 136.9 um tall. B meets the aspect
target directly and came out 12 ps ahead of C at global routing with 352 fewer
hold buffers, so the narrower compare channel (6.9 um between halos, against
8.7) costs nothing that global routing can see. In both the worst paths are the
rule macros' S4 compare (``u_ram_a`` to ``hit``) and the flow bank's S5 and S6
paths (+39 to +46 ps in B).

B was then reviewed by worked cases before it was built (see the design review,
rows 17 to 22). The one fault shown was the flow columns' clearance to the M5
strap pairs: with the old 7.722 um gap after the narrower way pitch the columns
stood 0.76 and 0.62 um from the pairs, under the 0.9 um that the floorplan
keeps. The gap is now 8.154 um and the east margin 8.424 um, which keeps the
width at 335.664 um and puts the columns 1.19 and 1.05 um from the pairs.

Clock insertion
---------------

The taller top lengthens the trunk from 1,008 to 1,117 um, and the registers
beside the ports moved later with it. Two attacks on the insertion were tried
on the routed top (figures from each run's clock report, SS and FF, derates
included).

.. list-table::
   :header-rows: 1

   * - run
     - registers, mean (ps)
     - partition pins, mean (ps)
     - partition insertion, SS (ps)
     - hold cells / cells at the top
   * - old outline (third sign-off layout)
     - 609.1 / 427.6
     - 392.8 / 280.0
     - about 216
     - 16,019 / 45,043
   * - new outline, LVT partition tree
     - 660.9 / 459.6
     - 423.6 / 300.9
     - 243.7
     - 21,639 / 49,152
   * - SLVT partition tree, trunk rule at double width on M6 and M7
     - 658.8 / 459.4
     - 422.0 / 301.2
     - 212.6
     - 13,613 / 41,231
   * - SLVT partition tree, delay cells for hold alone (layout of the sign-off runs)
     - 662.6 / 464.0
     - 431.4 / 307.9
     - 221.2
     - 21,483 / 48,611

Inside the partition the tree now takes SLVT buffers and its own wires on M5
and M6: the partition's registers sit 230.2 ps after its clock pin at SS,
against 271.9 ps with the LVT tree (154.4 against 167.9 ps at FF), and it needs
625 fewer hold buffers. The trunk rule brought nothing after routing: the
router had already put the trunk on M7 and M6 with the stock rule, and it
routed every segment of the wide rule as a taper at the default width, so the
routed arrivals stayed where they were while the tree's estimate fell by
120 ps. The top's hold cells fell only because its hold repair at the tree
worked from that lower estimate, and the partitions then stood 24.2 ps before
the top's registers at SS, which the clock report fails. The trunk rule was
dropped.

A third attempt left the hold repair to the global route stage, whose clock
wires are nearer the routed ones than the placement's estimate, so that the
repair behind the tree would not pad against the estimate's 744 ps where the
routed registers sit at 654 ps. It added 18,319 hold cells instead of 21,975,
but after routing 42 endpoints missed hold at FF by up to 3.6 ps in sign-off's
view, with no repair left to mend them. It was not taken.

Delay cells in setup repair
---------------------------

Flat timing of the first routed top on this floorplan failed in shift: the
``scan_out`` nets of the partitions' chains run from the north partitions to
the south edge, and the repair behind the tree, which had the kit's delay
cells freed for hold, buffered those long wires with chains of ``HB1xp67``
cells, 2.3 ns of them on ``scan_out[38]``::

  FAIL shift slow setup: WNS -118.9 ps, TNS -240.7 ps, 4 failing endpoints, worst at scan_out[38]

In func the same path kept 1,033 ps of hold slack at FF, so none of that delay
was wanted. The repair behind the tree now runs setup and slew first with the
platform's bans in place, and frees the delay cells for its hold pass alone.

