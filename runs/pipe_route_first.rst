First clock tree and route of the partition
===========================================

``rce_pipe`` was taken in the base outline from placement through the clock
tree, global and detailed routing to a GDS (``make cts route final``, 8
threads). From the clock tree on, the flow times and repairs at the slow
(SS, 0.63 V, 100 C) and the fast corner (FF, 0.77 V, 25 C) together, with a
hold margin of 10 ps. The tree step repairs nothing itself: its hook marks the
tree as built, reads the SDC again so that the port budgets count from the
mean clock arrival, and then repairs setup and hold and legalizes. Each stage
writes its own timing report at both corners (``<stage>_summary.txt`` and
``<stage>_paths.txt``). One pass from the netlist to the GDS takes about
two minutes and under 1.4 GB.

Clock tree
----------

The tree has 281 buffers in 7 to 8 levels to 6,217 sinks, with an insertion
delay of 277 to 295 ps and 18 ps of skew at the slow corner before
derates. The SRAMs are clocked with the registers (315 ps at most
against 310 ps), so the macros needed no tree of their own. Setting the
clock wires to M5 values before the tree changed nothing, because the
router prices the tree by the layers that it will route it on, so that
hook was dropped.

Hold is paid at the ports. Before repair, 1,084 endpoints missed hold by up
to 48 ps, 755 of them by more than 10 ps: 349 ``s1_desc`` capture registers
behind ``in_desc``, 280 SRAM write-data pins and the table and configuration
inputs. The inputs have a minimum delay of 0 against the register nearest
the mean arrival, and the capture registers beside the pins are clocked 40
to 55 ps later once the 5% clock derates are counted, for example::

  Startpoint: tbl_op_tag[1] (input port clocked by clk)
  Endpoint: u_table_access.op_tag_q[1]$_DFF_P_
    255.54   clock network delay (propagated)   launch
    309.27   clock network delay (propagated)   capture
    -47.83   slack (VIOLATED)

The tree step added 2,866 hold buffers and global routing 1,773 more, 4,677
in all, for 3.6% more cell area. The same input paths are now the worst
setup paths too (``cfg_age_interval[11]``, +23.1 ps behind four hold
buffers), so a larger port budget for hold on either side would free both.

Routing
-------

Global routing ended without overflow in every run: the first left 72
gcell edges over the adjusted capacity by 75 tracks and the last 451 edges
by 460 tracks, all with free tracks, and the tightest gcell of the first
was at 106% of what detailed routing can fill. The first run read +12.3 ps
of setup and +11.3 ps of hold there, for 4,922 um2 of cells. Detailed
routing then stopped after five rounds with 917 violations, every one of
them at the west pins of the flow macros (``fakeregfile_128x64``) of banks 0
and 2, mostly M4 spacing and shorts against the macros' M4 supply bars,
which begin 24 nm behind the 24 nm wide signal pins. Of the 917, 407 were
M4 spacing, 185 M4 shorts and 170 end-of-line keep-outs on M4 and M5.

Two moves of the bank columns showed the cause. Banks whose pins had no M3
or no M5 track running through them failed, wherever they stood against
the supply straps: at the second try bank 0 failed alone (660 violations),
at the third bank 1 (653), each time the column whose M5 track lay 42 nm
off its edge. The columns now start on an odd site that is 5 or 7 in eight,
so that an M3 and an M5 track cross every pin, and stand 33 block grids
(14.256 um) apart, which also keeps every column's pins 0.9 um or more from
the M5 strap pairs. The west gap of the flow bank shrinks from 8.64 um to
7.72 um and the east zone stays 9.0 um wide. Detailed routing then closed
with no violation in five rounds, and the router's own checker found none
on the final database either.

.. list-table::
   :header-rows: 1

   * - run
     - flow bank columns (um)
     - router violations
   * - first route
     - 317.088 + 13.77 n
     - 917 (banks 0 and 2)
   * - second
     - 317.142 + 13.716 n
     - 669 (bank 0)
   * - third
     - 316.170 + 14.364 n
     - 653 (bank 1)
   * - fourth
     - 316.170 + 14.256 n
     - 0

The first timing report of the routed block showed hold failing by 41 ps on
850 endpoints and the clock at half its delay. The report had extracted the
wires without reading them back, so the timer saw no wires at all. It now
writes the extraction to SPEF and reads it for each corner, and so do the
partition views.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS slow (ps)
     - hold WNS slow (ps)
     - setup WNS fast (ps)
     - hold WNS fast (ps)
     - cells
     - cell area (um2)
   * - placement
     - +39.4
     -
     -
     -
     - 25,948
     - 4,474
   * - clock tree
     - +7.7
     - +17.7
     - +158.4
     - +10.0
     - 29,061
     - 4,787
   * - global route
     - +9.7
     - +33.9
     - +159.4
     - +11.4
     - 30,902
     - 4,965
   * - detailed route, extracted
     - +20.5
     - +17.2
     - +164.3
     - +9.2
     - 30,902
     - 4,965

TNS is 0 at every stage and corner. Skew at the registers after routing is
72 ps at the slow corner with derates (225 to 297 ps), and 51 ps at the fast
corner. The GDS was merged with the flow macros left empty.

Partition views
---------------

The views for the top (``make pipe-views``) come from the final database, in
one session a corner, from an SDC without ``set_driving_cell`` and with the
extracted wires read back. Their clock-to-output differs by corner as it
should (``out_*`` rise from 329 ps slow, 206 ps fast). Without the input
drivers the sessions read hold at 0.0 ps (slow) and +3.9 ps (fast) against
+17.2 ps and +9.2 ps with them.

What was not checked
--------------------

Sign-off was not run on the GDS. The router's checker is the only DRC count,
and the kit's own deck was not run. The narrow outline was placed with the
new bank columns but not routed. The router warns that metal lies too near
the die edge in 13 places, which matters only if a partition
ever abuts another. Scan chains are still unstitched. The placement of the
base outline now reads +39.4 ps with a 2.5% SLVT share, against +46.8 ps and
5.1% in `First placement of both levels <place_first.rst>`_, because the
placement now times both corners and the flow bank moved.
