Narrow revision as an ECO
=========================

The narrow revision gives up the north 4% of the base top's height and keeps
every west, east and south pin. It starts at each level from the base's final
netlist, never from synthesis, and may change only placement, buffering,
sizing and scan order. Each attempt below was taken through routing at both
levels, then judged by the equivalence prover against the RTL and by
sign-off's ``frozen`` check against the base's final DEF (``--only frozen``).

.. list-table::
   :header-rows: 1

   * - attempt
     - equivalence, partition
     - equivalence, top
     - frozen, partition
   * - buffers out, chains unstitched and stitched again by the narrow placement
     - not equivalent (4,956 points differ)
     - not equivalent
     - logic: 5,963 changes
   * - buffers out, the base's chains kept
     - equivalent
     -
     - logic: 885 changes
   * - as above, repairs held to sizing, buffering, cloning and pin swaps
     - equivalent
     - equivalent
     - pass (logic; pins at the top)

Stitching the chains again gave every scan flop a new SI input, which the
frozen logic check counts as a change of logic (``age_interval[0] (its cell
or an input differs)``), and the netlist of that attempt was not equivalent to
the RTL. The cause was not traced further, because keeping the base's order
removes the need: the buffers between flops are the only cells that the
stitching added, and the narrow revision keeps the same chains, so one set of
shift patterns serves both revisions. With the chains kept, the router's
repairs rebuilt 885 cones of logic (``g_way[0].u_way.hit (its logic differs
from remap9290.Y ...)``); the narrow revision now sets the router to keep the
logic, and the frozen check passes at both levels.

Hold of the narrow top
----------------------

The narrow top's first routed layout on the final base met hold at FF by
0.5 ps in sign-off's view. Rebuilt on the base whose hold repair frees the
delay cells only for hold, it missed by 14.0 ps at 56 endpoints, all of them
crossings from ``axi_clk`` registers to ``clk`` registers
(``u_regs.u_cmd_send.toggle`` to ``u_sequencer.wait_flow_read``). Sign-off's
extraction put the ``axi_clk`` registers 13 to 17 ps ahead of the ``clk``
registers. The router's own repair on the routed layout, with its own
extraction and the constraints read again, saw those paths at +8.7 ps and
changed nothing, so it was not kept. The narrow top's layout flow now repairs
the hold of these crossings against 20 ps more uncertainty than sign-off's, in
an addition to a copy of the base's flow constraints.
