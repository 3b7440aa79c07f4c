Hold at the narrow top's egress ports
=====================================

What failed
-----------

On the clean checkout of ``60d121d`` (record of the sign-off of the base
revision with the new sequencer), the project's flat timing of the narrow
top (``make flat-timing-pampas_rce-narrow``) failed hold at FF in both modes:
-12.5 ps, 127 failing endpoints, all egress ports of row 1, worst
``egr1_result[50]``. The flow's final report of the same layout read hold
+9.8 ps, and the base top's flat timing passed.

What was read
-------------

The worst path in flat timing, at FF::

  412.7   clock network delay  g_row[1].u_egress.out_data[50]/CLK (launch, early)
  462.6   data arrival time    egr1_result[50], no hold cell on the path
  484.0   clock network delay  u_pipe5/fields[2][58]/CLK (reference, late)
  -16.9   clock reconvergence pessimism
  475.1   data required time   slack -12.5

The constraints count the port budgets from the register nearest the mean
clock arrival, which sign-off's helper picks on the layout that it times.
Flat timing sees every partition register, so its pick is a partition
register, which shares only the root of the tree with the top's egress
registers (16.9 ps of common path credited). The flow times the top with the
partitions as timing views, and its pick on the routed narrow top was
``g_row[1].u_egress.out_data[7]``, an egress register of row 1 itself: the
same path, timed in the flow's view of the final stage, read +37.1 ps, with
57.2 ps of common path credited. The row's egress registers therefore got no
hold cells, although an outside register shares none of that branch.

Timing queries on the routed layouts of that checkout gave the worst egress
hold slack of each row at FF (ps), in the flow's view of the final stage and
in flat timing:

.. list-table::
   :header-rows: 1

   * - row
     - flow, its own reference
     - flow, also against ``u_reset_strip.stage_q``
     - flow, that reference and 20 ps more
     - flat timing
   * - 0
     - 30.4
     - 22.2
     - 2.2
     - 6.9
   * - 1
     - 33.5
     - 3.8
     - -16.2
     - -12.5
   * - 2
     - 39.7
     - 39.7
     - 30.9
     - 13.3
   * - 3
     - 35.9
     - 35.9
     - 18.1
     - 10.0
   * - 4 to 7
     - 32.5 to 44.3
     - 28.9 to 40.7
     - 8.9 to 20.7
     - 35.7 to 53.0

The base top's pick was the control strip's reset register, and its egress
ports carried an HB2 hold cell each; their flat hold slack at FF was
+26.8 ps or more. Taking the sign-off extraction instead of the router's
for both levels in flat timing moved row 1 from -12.5 to -13.8 ps, so the
parasitics are not the cause.

What changed
------------

The narrow top's layout constraints (``eco/pampas_rce.narrow_flow.sdc``) add
a second hold budget on the egress ports, against the control strip's reset
register, which shares only the trunk with every row, and 20 ps stricter:
with that reference the flow still read row 1 about 16 ps better than flat
timing, and the routed repair keeps only 5 ps. The line adds no setup budget
and serves the layout only; sign-off and flat timing read the constraints of
``constraints/`` unchanged. The base revision is not changed.

Result
------

The narrow top was built again from its floorplan on the same checkout
(commit ``ff8630e``; the partitions' layouts are unchanged):

- flow's final report: setup +30.0 ps, hold +10.1 ps at FF (was +9.8),
  44,508 cells, of them 16,609 hold cells (was 43,494 and 15,765).
- ``make flat-timing-pampas_rce-narrow``: 38 of 38 pass; func setup
  +10.4 ps at SS (``g_row[7].u_ingress.out_data[175]``, was +18.6 ps), hold
  +9.4 ps at FF inside a partition; no egress port among the worst paths.
- The clean checkout of ``ff8630e`` that ``make signoff`` builds gave the
  same GDS, byte for byte, for all four layouts (SHA-256 of the narrow top
  ``e16bbc1b...``).

Open: the base top's egress budget still counts from its own pick only; its
flat hold at the egress ports is +26.8 ps, so nothing fails today, but a
change of the base's tree could put its pick in a row as well.
