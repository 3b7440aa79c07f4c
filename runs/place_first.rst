First placement of both levels
==============================

Both levels were floorplanned and placed at full size from the synthesized
netlists, in the base and the narrow outline (``make floorplan place narrow``,
8 threads, about three minutes for all four). Slack is setup slack at the
slow corner from the placement report (``place_summary.txt``), with scan
flops swapped in, clock gates on ``scan_en``, 5% OCV and the uncertainty of
the SDC, and ideal clocks.

Six ways
--------

The first runs used the six-way netlists. All four placements met the clock,
once a fault in the macro hook was mended: the hook had overwritten the stock
macro step's halo variable, so soft blockages of up to 17.9 um covered the
compare channels and left 4,665 um2 of free area for the cells. With the
hook's own variables renamed and the stock halo set to zero, the free area
rose to 17,771 um2, the partition's SLVT share fell from 16.4% to 1.1%, and
a scratch global route overflowed 33 tracks instead of 1,214.

Seven ways
----------

``WAYS`` was then set to 7 (see `Partition size by way count
<synth_ways.rst>`_). The partition widens from 330.5 um to 376.3 um, and the
top from 357.0 um to 402.8 um. The first placement of the top missed by
144 ps on two endpoints::

  Startpoint: u_reset_pin.stage_q$_DFF_P_
  Endpoint: g_row[7].u_reset_row.stage_q$_DFF_P_
    805.3   data arrival time
    661.3   data required time
   -144.0   slack (VIOLATED)

The first reset stage sits beside the ``rst_n`` pin in the south strip, at
(114.8, 5.1) um, and the row stage of pipe 7 was placed at (368.6, 872.6) um
to reach both the pipe's reset pin and the row's registers: about 1,120 um of
wire, repeated by 24 buffers, in one cycle. At six ways the same hop was
shorter and passed. The RTL now stages the reset once more half way up the
west column (``u_reset_middle``), the rows take it from there, and the south
strip's own logic takes one more stage too, so that every ``clk`` register
still leaves reset on the same edge. The window after ``rst_n`` in which
descriptors get no result grows from three cycles to four, and the
specification and the interface say so.

.. list-table::
   :header-rows: 1

   * - level, outline
     - WNS before (ps)
     - WNS after (ps)
     - TNS after (ps)
     - cells
     - utilization
     - SLVT share
   * - ``rce_pipe`` base
     - +46.8
     - +46.8
     - 0
     - 25,482
     - 58.0%
     - 5.1%
   * - ``rce_pipe`` narrow
     - +52.7
     - +52.7
     - 0
     - 25,614
     - 60.2%
     - 6.2%
   * - ``pampas_rce`` base
     - -144.0
     - +60.3
     - 0
     - 23,621
     - 87.7%
     - 0.9%
   * - ``pampas_rce`` narrow
     - -39.4
     - +56.7
     - 0
     - 23,868
     - 88.0%
     - 1.6%

The partition's utilization is counted over the core with macros and taps,
from a start of 56% (base) and 58% (narrow). The top's counts the eight
partitions as macros.

Later runs time placement at both corners and move the flow-bank columns
(`First clock tree and route of the partition <pipe_route_first.rst>`_), so the partition's
base placement now reads +39.4 ps and 2.5% SLVT; the table above is the run
described here.

What was not checked
--------------------

Hold, the clock trees, routing and the fast corner were not run. Scan chains
are swapped but not stitched, so the chain checks read "not stitched".
