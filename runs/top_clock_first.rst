First clock tree of the top
===========================

``pampas_rce`` was taken in the base outline through the clock tree
(``make cts-pampas_rce-base``), with the same two corners, hold margin and
repair hook as the partition, and with the partition views written from
the routed ``rce_pipe`` (see `First clock tree and route of the partition
<pipe_route_first.rst>`_). The slow corner reads ``rce_pipe_slow.lib`` and the
fast corner ``rce_pipe_fast.lib``. The stage took a minute.

The stock tree does not give the clock plan of the specification. It built
one tree of 12 to 21 levels for ``clk`` over the whole height of the top,
with the partitions' clock pins at 283 to 453 ps and the top's own
registers at 483 to 757 ps before derates, 274 ps of skew. The
``axi_clk`` tree came out at 294 to 298 ps, so the two clocks, which are
timed as one family, stand about 480 ps apart at the south strip.

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - slow
     - -194.2
     - -11,609
     - -98.0
     - -260,653
   * - fast
     - +124.2
     - 0
     - -69.2
     - -158,028

109 endpoints miss setup and 3,121 miss hold, after 6,947 hold buffers. The
setup misses are the ``clk`` to ``axi_clk`` paths of the error counters and
the sequencer into the register file::

  Startpoint: u_errors.g_pipe[4].count_q[0]$_SDFF_PP0_   (clk, 782.1 ps)
  Endpoint: u_regs.r_data[0]$_SDFFE_PP0P_                (axi_clk, 268.9 ps)
    -194.2   slack (VIOLATED)

The hold misses are the ingress and egress rows, whose registers are
clocked up to 105 ps after the register nearest the mean arrival that the
port budgets count from::

  Startpoint: ing7_desc[405] (input port clocked by clk)
  Endpoint: g_row[7].u_ingress.out_data[405]$_DFF_P_
    685.8   input external delay at the mean arrival
    790.6   clock network delay (propagated)   capture
    -96.7   slack (VIOLATED)

A trial that only bounded the skew of the tree (not kept in the flow) held
the registers of ``clk`` to 14 ps among themselves but left the partitions'
pins 280 ps apart from them, and hold before repair fell to -579 ps at the
table bus from the partitions. The tree's settings alone did not close this.
The next run needs the trunk of the specification (Floorplan, clock and
power): buffers placed up the west column, one tap a partition row in the
channel below it, each partition's clock pin driven ahead by its own
insertion delay, the south strip on a tap of the trunk, and the ``axi_clk``
tree delayed to the same arrival. The taps are then given to the tree
builder as its only nets.

What was not checked
--------------------

Global and detailed routing of the top were not run, and neither was
sign-off.
