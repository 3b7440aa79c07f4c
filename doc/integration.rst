Pampas-RCE integration notes
============================

These notes are for the chip team that places ``pampas_rce``. The block's
behaviour at its ports is in the Pampas-RCE interface document, and its
architecture in the Pampas-RCE specification.

Revisions
---------

The block comes in two revisions of the same logic. Use the base revision
unless the block's north neighbour on your chip gains an SRAM bank. The
narrow revision is for that case and gives up the north 4% of the base
height at the same width.

.. list-table::
   :header-rows: 1

   * - revision
     - top outline (um)
     - height over width
   * - base
     - 362.16 x 1,280.352
     - 3.54
   * - narrow
     - 362.16 x 1,229.136
     - 3.39

The west, east and south pins of the top keep exactly the same name, layer,
shape and coordinates in both revisions, and neither revision has a pin on
its north edge. Your wiring to the block is therefore the same for both.

The narrow revision is made as an ECO from the final netlists of the base
revision, with the RTL frozen. Only placement, buffering and sizing differ,
and the scan order is the base's. Its partitions are placed again at 58%
utilization in their shorter core, and the partitions' own pins can move.
Take every view from one revision.

Clocks
------

``clk`` (700 ps) and ``axi_clk`` (1,400 ps) must come from the same clock
controller, with ``axi_clk`` divided from ``clk`` by two and rising edges
aligned at the ports. The skew between the two clock ports must stay within
20 ps at every corner. The block's constraints add those 20 ps to the setup
and hold uncertainty of every path between the two clocks, so a larger skew
is not covered by sign-off. In scan shift both ports run at 5 ns.

The clock reports of the routed tops (``make clocks-pampas_rce-base`` and
``make clocks-pampas_rce-narrow``, on the layouts of the sign-off runs of
commit ``480ca76``) give these latencies of the top's registers after their
clock port, with early and late arrival averaged and derates included:

.. list-table::
   :header-rows: 1

   * - revision
     - clock
     - SS, range (mean), ps
     - FF, range (mean), ps
   * - base
     - ``clk``
     - 644.5 to 692.2 (662.6)
     - 448.0 to 484.8 (464.0)
   * - base
     - ``axi_clk``
     - 636.3 to 650.4 (644.8)
     - 440.6 to 455.6 (450.0)
   * - narrow
     - ``clk``
     - 596.3 to 641.5 (619.5)
     - 421.7 to 451.4 (436.2)
   * - narrow
     - ``axi_clk``
     - 603.3 to 618.7 (612.8)
     - 423.5 to 428.4 (426.6)

The partitions' registers sit 652.6 ps (SS) and 460.9 ps (FF) after the
``clk`` port on mean in the base revision, and 616.7 ps and 440.2 ps in the
narrow one. The Liberty views of each revision carry its latencies in their
arcs.

Resets
------

Both resets are synchronous and active low. ``rst_n`` is sampled on ``clk``
and must be held low for at least 16 ``clk`` cycles. ``axi_rst_n`` is
sampled on ``axi_clk`` and must be held low for at least 32 ``axi_clk``
cycles. They can be asserted and released independently. Software must wait
for ``STATUS.core_ready`` before it issues table commands.

Port environment
----------------

Every input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and every output as
loaded with 4 fF. The budgets are those of the requirements: ingress input
delay 280 ps, egress output delay 315 ps, AXI4-Lite and ``irq`` 700 ps in and
out, each counted from the mean clock arrival at the block's port registers.
The flow's final timing report reads the constraints again on the routed
tree, so that the budgets count from the routed arrival, and times the
layout with sign-off's own extraction.

Traffic
-------

Each ingress port may carry at most five descriptors in any six consecutive
``clk`` cycles. A sender that breaks this is still served, but table commands
then wait and can end with a timeout, and the pipe counts a contract error.

Scan
----

The block has 56 chains, each from its own ``scan_in`` pin to its own
``scan_out`` pin on the south edge: six through each partition and eight
through the top's own flops (chain 55 holds the ``axi_clk`` flops alone).
Hold ``scan_en`` at 0 in functional operation. ``scan_out`` carries chain data
only while ``scan_en`` is 1, so the chip must not read it in functional
operation. In shift, ``scan_en``, ``scan_in`` and ``scan_out`` are timed with
2.5 ns on each side of the 5 ns shift clocks, chain 55's ports against
``axi_clk`` and the others against ``clk``. Each chain inverts once per
flop, because the kit's scan flops have only an inverted output, so a chain of
odd length returns its input inverted.

The narrow revision has the same 56 chains on the same ports, with the same
flops in the same order as the base revision, so one set of shift patterns
serves both.

Power
-----

The block is fed from the chip's bump array, whose place is assumed here as
the integration assumption that sign-off uses. Each rail has its bumps on a
40 um square grid over the whole block, with the VSS grid offset from the
VDD grid by 20 um in both directions, and each bump's 16 um pad lands on the
block's M9 straps of its own rail (2 um wide, a VDD and a VSS strap every
6.48 um, over M8 straps alike). Sign-off feeds each rail at three points on every strap of the rail
under each pad, 279 bumps a rail on the base top and 270 on the narrow top. ``make bump-sources``
writes these points from the final layouts of both revisions' tops into the
sign-off configuration of each. A coarser bump array must be analysed again.

The static drop limit of 3% per rail is shared as 1.0% inside each
partition, which is fed over its M6 pins, and 2.0% at the top. Power is
analysed on the testbench's workload, with 4 mW added for each 64 x 256
macro and 1.5 mW for each 128 x 64 macro, and each partition at the top
draws the power of its own sign-off run. Sign-off's analysis draws a
partition's current from the middle of each of its M6 supply straps, which
run the partition's full width, so the top's M7 straps come in pairs every
8.64 um with one pair straddling the partitions' middle line. On the
layouts of commit ``ed038e8`` the top's IR check read 1.68% (VDD) and 1.45%
(VSS) on the base top and 1.71% and 1.53% on the narrow top, each partition
drawing 206.3 mW (the record of the top's grid and routed hold repair, in
the runs). On the signed-off layouts of commit ``310abe2`` it read 1.54% and
1.42% on the base top and 1.71% and 1.51% on the narrow top, each
partition drawing 206.5 mW.

Hand-off views
--------------

``make handoff`` writes the views of both revisions and both levels into
``build/handoff/base/<level>`` and ``build/handoff/narrow/<level>``, with a
``SHA256SUMS`` list of every file.

The views written from the layouts of commit ``ff8630e`` have the earlier,
lower outline (base top 362.16 x 1,271.712 um, narrow 362.16 x
1,220.832 um, with the pins placed for it) and the two table state defects that the specification's table access and aging sections now
rule out. In those views ``axi_rst_n`` alone during an aging sweep
invalidates every valid flow that the rest of the sweep visits, and a late
flow write takes beats staged in the five cycles after its slot. If you use
them, write ``AGE_INTERVAL`` to 0 and wait 3,072 ``clk`` cycles before you
assert ``axi_rst_n`` alone, and follow the advice on timed-out writes under
Late table completions.

The views that ``make handoff`` writes from the signed-off layouts of commit
``310abe2`` carry both table state mends and the current outline (base top
362.16 x 1,280.352 um, narrow top 362.16 x 1,229.136 um, partition
335.664 x 147.96 um and 335.664 x 142.29 um). Use these.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ODB and DEF
     - the routed database, in the router's own format and as DEF
   * - GDS
     - the layout, for the top with the partitions' layouts merged in
   * - LEF
     - the abstract
   * - Liberty
     - timing at the slow, typical and fast corner
   * - Verilog
     - the final netlist
   * - SPEF
     - the extracted parasitics, one file a corner under the corner's name
   * - SDC
     - the ``func`` and ``shift`` constraints

Each Liberty view is written in a session with only its own corner loaded,
from the final constraints without their input driving cells, so that no
view carries another corner's delays or the port driver's delay. ASAP7 has
one extraction rule set, so one extraction serves every corner, and the
same parasitics are given once for each corner.

Late table completions
----------------------

A table command ends with timeout when the sender breaks the ingress contract
and keeps a pipe full for 1,024 ``clk`` cycles, or when a late completion of
such a pipe meets the awaited beat of a command to a farther pipe, whose
traffic is legal (specification, Tags). An operation timed out behind a full
pipe stays pending there and is performed in the pipe's next free slot,
however late that is, unless a later command to the same pipe replaces it. A
timed-out write can therefore still land. It takes the staged entry as it
stands in its slot, which may already hold beats staged after the timeout,
so send another command to that pipe (a flow read, for example) before you
stage again, and read the entry back before you rely on it.

The sequencer drops the late completion whatever the tags in ``CMD_STATUS``
show, and the bench tests ``late_completion`` and ``late_same_pipe`` (``make
late-completion``) check this. The layouts signed off from commit
``ff8630e`` and ``310abe2`` and the hand-off views that ``make handoff``
writes from them (52 files and their checksums) carry this sequencer. The top's layouts of
commit ``cbd2154`` and
the hand-off views built from them predate that sequencer. In those, a late
completion that arrives while the sixteenth later command is busy ends that
command, which carries the same tag, and a flow read can then end with a
data error and with another pipe's entry in ``RDATA``. If you use those views, assert
``axi_rst_n`` for at least 32 ``axi_clk`` cycles after a command ends with
timeout and before the next table command, then restore the register
settings, since the register file returns to its reset values. The reset
drops the pending operation in every pipe.

Estimates
---------

The SRAM macros have only a typical timing view, derated by 10%. Every
timing path into or out of a macro rests on that view and is an estimate, in
both revisions. Power and IR drop count the SRAM views' own power and, on
top of it, the power per macro that sign-off adds from the specification
(see Power), so they are estimates on the high side.
