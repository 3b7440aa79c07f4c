Pampas-RCE integration notes
============================

These notes are for the chip team that places ``pampas_rce``. The block's
behaviour at its ports is in the Pampas-RCE interface document, and its
architecture in the Pampas-RCE specification.

Clocks
------

``clk`` (700 ps) and ``axi_clk`` (1,400 ps) must come from the same clock
controller, with ``axi_clk`` divided from ``clk`` by two and rising edges
aligned at the ports. The skew between the two clock ports must stay within
20 ps at every corner. The block's constraints add those 20 ps to the setup
and hold uncertainty of every path between the two clocks, so a larger skew
is not covered by sign-off. In scan shift both ports run at 5 ns.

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

Power
-----

The block is fed from the chip's bump array, whose place is assumed here as
the integration assumption that sign-off uses. Each rail has its bumps on a
40 um square grid over the whole block, with the VSS grid offset from the
VDD grid by 20 um in both directions, and each bump's 16 um pad lands on the
block's M9 straps of its own rail (1.6 um wide, a VDD and a VSS strap every
21.6 um). Sign-off feeds each rail at three points on every strap of the rail
under each pad, 280 bumps a rail. ``make bump-sources`` writes these points
from the final layout into the top's sign-off configuration. A coarser bump
array must be analysed again.

The static drop limit of 3% per rail is shared as 1.0% inside each
partition, which is fed over its M6 pins, and 2.0% at the top. Power is
analysed on the testbench's workload, with 4 mW added for each 64 x 256
macro and 1.5 mW for each 128 x 64 macro, and each partition at the top
draws the power of its own sign-off run.

Hand-off views
--------------

``make handoff`` copies the views of the base outline into
``build/handoff``, one folder a level, with a ``SHA256SUMS`` list: the GDS
(the partitions' layouts merged into the top's), the final netlist, the
extracted SPEF, the ``func`` and ``shift`` constraints, the LEF abstract and
Liberty timing views at the slow, typical and fast corner. Each Liberty view
is written in a session with only its own corner loaded, from the final
constraints without their input driving cells, so that no view carries
another corner's delays or the port driver's delay.

The port budgets count from the mean clock arrival at the block's own
registers. In the routed top the ``clk`` registers sit 620.8 to 658.9 ps
(mean 640.8 ps) after the ``clk`` pin at SS and 432.7 to 462.1 ps (mean
445.4 ps) at FF, and the ``axi_clk`` registers 632.6 ps and 434.7 ps on
mean (``make clocks-pampas_rce-base`` on the layout of the third sign-off
run of the top). The Liberty views carry these latencies in their arcs.
