Clock trunk of the top
======================

``pampas_rce`` was taken in the base outline from placement through the
clock tree, global and detailed routing to a GDS (``make cts-pampas_rce-base
grt-pampas_rce-base route-pampas_rce-base final-pampas_rce-base``, 6
threads), with the partition views written from the routed ``rce_pipe``. It
replaces the stock tree of `First clock tree of the top
<top_clock_first.rst>`_ by the trunk of the specification (Floorplan, clock
and power). The clock stage took 15 s, and the whole top from placement to
GDS about two minutes.

Cause
-----

The stock tree spread one tree of ``clk`` over the whole height of the top.
The partitions' pins came out 200 to 300 ps ahead of the top's registers
but without any plan, the registers themselves spread over 274 ps, and the
``axi_clk`` tree stood about 480 ps ahead of ``clk``. The first tries of a
trunk showed two more faults of the tree builder. It takes a clock gate's
pin as a plain sink, so the 432 ingress registers behind each row's gate
came about 100 ps after the rest of the row. It also builds deep trees over
wide nets: one leaf net of 642 sinks across a whole row took 8 levels and
270 ps.

Fix
---

``flow/top_cts.tcl`` runs before the tree builder and finds every object
by query. It builds these parts:

- A trunk of ``BUFx12f_ASAP7_75t_SL`` from the ``clk`` pin up the west
  column to the middle of the stack, then split in halves down to one tap
  per partition row in the channel below it. Every tap sits behind the same
  wire and the same buffers, and the taps arrive within 0.1 ps of each
  other.
- From each tap, a buffer beside the partition's clock pin, and a branch
  along the channel to the row's middle and from there equally far west
  and east. Each clock gate gets its own feed from the nearer node, and
  the registers of the west, middle and east third of the row get a leaf
  root among them.
- For ``axi_clk``, a copy of the way of ``clk`` to the south tap, up the
  column to the trunk's root and back down, so that the two delays follow
  each other across corners.

The leaf roots and the nets behind the clock gates are the tree builder's
only nets. After the tree, ``flow/cts_repair.tcl`` calls the balance of the
trunk before the constraints are read again. It aims every group of sinks
at the latest group of each corner, a partition counting with its pin plus
the mean of the shortest and longest clock tree path that its timing view
gives. Delay buffers (``BUFx2_ASAP7_75t_L``) go ahead of each group's
driver while they bring the group nearer its target at the corner where it
is furthest off. ``axi_clk`` is then aimed at the ``clk`` registers among
its own. The balance added 125 buffers, one to each partition.

The trunk uses SLVT because every port budget loses the derates of the
whole latency. Every 150 um, ``BUFx12f_ASAP7_75t_SL`` took 34 ps per 100 um
at the slow corner, against 46 ps for ``BUFx16f_ASAP7_75t_L`` every 100 um.
The taps arrive at 386.6 ps (slow) and 286.1 ps (fast).

``flow/clock_report.tcl`` measures every clock at every corner: the
arrival at the registers, at the partitions' pins and inside them, the
skew, the spread of the registers next to the ports against the mean that
the port budgets count from, and the distance between clocks of one family.
It runs at the end of the clock stage of both levels and writes
``4_cts_clocks.txt``, and it runs on its own on any stage with
``CLOCK_REPORT_STAGE``. At the clock stage of the top::

  clk      slow  registers      6225  min   687.0  max   713.1  mean   698.2
  clk      slow  block inside      8  min   708.9  max   709.9  mean   709.4  (pin and insertion)
  clk      slow  block offset     11.3  limit  20.0  PASS
  clk      slow  skew             26.1  limit  70.0  PASS
  clk      fast  block offset     -9.2  limit  20.0  PASS
  axi_clk  slow  after clk        -5.1  limit  20.0  PASS
  axi_clk  fast  after clk       -10.0  limit  20.0  PASS

Hold at the ports
-----------------

Every register beside a port needs about a tenth of the clock latency in
hold padding. Its budget counts from the register nearest the mean arrival,
and the timer takes that register's early arrival against the capture
register's late one with no common path removed, so the 5% derates of both
weigh in full::

  Startpoint: ing2_desc[336] (input port clocked by clk)
    698.1   clock network delay (propagated)   launch, early
    802.5   clock network delay (propagated)   capture, late
    -98.1   slack (VIOLATED)                   behind the stock cap of hold repair

The top's latency cannot fall much below 650 ps at the slow corner, because
the far row lies 1 mm from the pin and the partitions add 260 ps of their
own.
Before repair, 4,229 endpoints miss the 10 ps hold margin. On an earlier
placement, 3,298 of the misses were ingress bits, by up to 89 ps. The stock
cap of hold repair (20% of the cells) stopped at about 6,950 buffers with
hold still at -95 ps, so the top lifts the cap
(``HOLD_BUFFER_PERCENT``). The clock stage then adds 26,870 hold buffers and
global routing 8,722 more. With the kit's ``HB*xp67`` delay cells allowed in
hold repair, the same clock stage needed 11,452 instead of 26,737, on an
earlier placement of the same netlist.

Results
-------

TNS is 0 at every stage and corner. Overflow counts the tracks over the
full capacity of the global-route grid (2 gcell edges ended over the
adjusted capacity by 2 tracks, with free tracks).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ps)
     - hold WNS slow (ps)
     - setup WNS fast (ps)
     - hold WNS fast (ps)
     - hold buffers
     - overflow
     - router violations
   * - stock tree, clock tree (first record)
     - -194.2
     - -98.0
     - +124.2
     - -69.2
     - 6,947
     -
     -
   * - trunk, clock tree
     - +12.2
     - +21.6
     - +153.1
     - +10.1
     - 26,870
     -
     -
   * - trunk, global route
     - +39.0
     - +27.2
     - +160.8
     - +10.0
     - 35,592
     - 0
     -
   * - trunk, detailed route, extracted
     - +13.4
     - +26.6
     - +174.1
     - +5.5
     - 35,592
     - 0
     - 0

The top has 64,113 cells and 6,802 um2 of cell area at the end, of which
35,592 are hold buffers. The clock report on the final database reads
the registers at 583 to 632 ps at the slow corner and the partitions'
registers 35.5 ps after their mean (FAIL against the 20 ps limit), and
10.2 ps after it at the fast corner. Global routing already reads the ports'
registers up to 36.1 ps from the mean (FAIL against 30 ps). The estimate
before routing prices the top's own branches slower than extraction finds
them, so the balance that it sets does not hold to the end, although every
path still meets its timing.

The partition's own clock stage is unchanged by the new hook: its
``4_cts.odb`` is the same byte for byte with and without it. Its clock
report passes, with 22.2 ps of skew at the slow corner.

What failed or was not checked
------------------------------

- This run was made with two changes that lie outside the clock files. The
  M8 and M9 supply straps of the top stand 0.4 um apart, and M8 wants 1.0 um
  between straps wider than 1 um. The first route left 72 such spacing
  violations between VDD and VSS. With 1.0 um there were none. The GDS merge
  also needs the partition's own GDS. Without it, the merge stops on the
  empty ``rce_pipe`` cell.
- Hold buffers make up more than half of the top's cells. Either the kit's
  hold cells or a wider hold budget at the ports would cut them.
- On a placement in which the middle reset stage had moved to the south
  strip, the paths from it to rows 5 to 7 missed setup by up to 95 ps. The
  stage is not held half way up the west column.
- The balance after extraction, the typical corner, the narrow outline and
  sign-off were not run. Clock-pin slew was read at the slow and fast
  corners only, 58.9 ps at most at the clock stage and 33.8 ps on the final
  database.
