Rule macros' clock offset and the trunk's routed aim
====================================================

Two clock changes, each run with ``make final-rce_pipe-base`` and ``make
final-pampas_rce-base`` (8 threads) on the frozen RTL, followed by ``make
clocks-rce_pipe-base clocks-pampas_rce-base``. The figures before come from
the clean-checkout CI run of commit ``c8981d4``, which rebuilt both levels
from the netlist.

Rule macros clocked ahead inside ``rce_pipe``
---------------------------------------------

The architecture lets the rule macros be clocked ahead of the registers,
with the offset found from the S3 and S4 slack; until now the tree clocked
them with the registers. On the routed partition of ``c8981d4`` the worst
S3 slack into each macro was 83 to 209 ps at SS and the worst S4 slack out
of it 47 to 77 ps, so every macro had slack to move from S3 to S4.

``flow/macro_offset.tcl`` runs behind the tree, once the constraints are
read with the tree marked as built. Each macro's wanted offset is half the
difference of its S3 and S4 slack, at most 40 ps. The tree builder had given
each rule macro a leaf buffer of its own; the script feeds that buffer from a
net up to three levels higher, nearest first, with the buffer as built or a
smaller one, and keeps a move only if the macro's clock comes earlier and no
other sink of the new net is slowed by more than 6 ps.

A first try moved the macro's clock pin itself up the tree. The pin's 25 fF
then hung on weak middle buffers (``BUFx2`` to ``BUFx5``): four macros came
18 to 55 ps later instead of earlier, and the register skew rose from 22.2
to 54.8 ps. Moving the leaf buffer instead, with a 3 ps tolerance, kept only
one move, because a ``BUFx12f`` input slows its new neighbours by 4 to 14
ps; 6 ps kept seven. The table at the tree (``4_cts_macro_offset.txt``,
slack at the tree's estimate, before repair)::

  macro                         arrival  S3     S4   wanted  arrival offset   S3     S4
  g_way[0].u_way.u_ram_b.u_macro  322.9 154.0   28.1   40.0   288.2   34.7  126.3   63.5
  g_way[1].u_way.u_ram_a.u_macro  326.9 107.9   23.3   40.0   302.9   24.0   86.6   48.0
  g_way[2].u_way.u_ram_a.u_macro  329.1 188.6   47.4   40.0   288.5   40.6  153.5   94.2
  g_way[3].u_way.u_ram_b.u_macro  332.1 215.9   10.4   40.0   300.0   32.1  188.2   43.2
  g_way[4].u_way.u_ram_b.u_macro  324.2  98.9   40.1   29.4   292.6   31.6   70.8   73.1
  moved 7 of 14 leaf buffers, removed 1 clock buffers, offsets -4.2 to 40.6 ps

Seven macros stay where the tree put them: four want under 17 ps, which no
level gives, and three found no level that slows its neighbours by 6 ps or
less. The macros' moves interact, since several share the nets above them,
so g_way[3].u_ram_a ended 4.2 ps later than built.

.. list-table:: ``rce_pipe`` after routing (flow's final report)
   :header-rows: 1

   * - figure
     - before (``c8981d4``)
     - with the offset
   * - setup WNS at SS
     - +46.6 ps
     - +49.7 ps
   * - hold WNS at FF
     - +8.9 ps
     - +8.8 ps
   * - hold buffers
     - 4,162
     - 4,156
   * - cells, cell area
     - 30,434, 4,915.2 um2
     - 30,393, 4,953.2 um2
   * - register skew at SS (clock report)
     - 22.2 ps at the tree
     - 45.7 ps routed (limit 70)

The hold buffers barely moved, because most of them sit at the partition's
ports, not at the macro inputs.

The top's trunk aimed at routed arrivals
----------------------------------------

After routing, the top's clock report failed its own balance limit: the
partitions' registers sat 38.1 ps behind the top's at SS (limit 20), with
67.7 ps of skew. At the tree the offset had been 14.2 ps. Between the tree's
placement estimate and the routed, extracted layout the top's registers' mean
arrival fell from 686.7 to 609.1 ps at SS (a ratio of 0.887) and from 488.2
to 427.6 ps at FF (0.876), and the partition pins' from 446.5 to 392.8 ps
(0.880) and 321.2 to 280.0 ps (0.872). The partitions' insertion behind their
pins comes from their routed views and does not move. Pricing the clock wires
as M5 (``set_wire_rc -clock``) changed nothing: the router's estimate prices
clock trunks by the layers it will route them on.

The balance now counts each partition's insertion divided by the ratio of
routed to estimated delay of the top's own clock (``TRUNK_ESTIMATE_RATIO =
0.88``), so it aims at the routed arrivals. At the tree the partitions then
sit 17.5 ps (SS) and 23.2 ps (FF) ahead of the top's registers by the
estimate, which the stage's own clock report marks as a miss, and after
routing:

.. list-table:: ``pampas_rce`` after routing (clock report and flow's final report)
   :header-rows: 1

   * - figure
     - before
     - aimed at routed arrivals
   * - partitions after the top's registers, SS / FF
     - +38.1 / +13.9 ps
     - +5.2 / -4.7 ps
   * - ``clk`` skew, SS / FF
     - 67.7 / 33.7 ps
     - 40.2 / 39.2 ps
   * - ``axi_clk`` after ``clk``, SS / FF
     - -10.9 / -12.0 ps
     - -12.1 / -13.0 ps
   * - setup WNS at SS
     - +10.7 ps
     - +15.7 ps
   * - hold WNS at FF
     - +1.5 ps
     - +9.0 ps
   * - hold buffers, cells
     - 35,264, 63,768
     - 34,548, 62,921

The "before" column is the top rebuilt on the partition with the macro
offset. On the partition of ``c8981d4`` the same top had setup +37.5 ps,
hold +7.1 ps and 32,425 hold buffers; its worst setup path after the new
partition view was a counter in the error collection whose two flops hang on
the east leaf trees of rows 0 and 1, 74 ps apart at SS with the derates.

Flat timing across the partitions
---------------------------------

``make flat-timing-pampas_rce`` (4 threads, under two minutes) on the top
aimed at routed arrivals passed in the functional mode: the egress output
hold that missed by 9.7 ps at FF now passes, because the budgets' mean
arrival, which the flat run takes over the partitions' registers as well,
moved with the balance. In shift, ``scan_out[55]`` still missed hold by
7.6 ps (SS) and 25.6 ps (FF): the shift constraints budgeted every scan port
against ``clk``, while chain 55 holds the ``axi_clk`` flops, so that path took
the 28 ps hold uncertainty between the clocks and a partition register as its
reference. The shift constraints now put chain 55's ports on ``axi_clk``, as
the functional ones already did. The layout is unchanged by that (the top's
final report is the same to the digit), and the flat run then passed all 38
checks::

  PASS func slow setup: WNS 17.2 ps, TNS 0.0 ps, 0 failing endpoints, worst at g_row[0].u_spine.south_rsp_data[24]$_DFF_P_/D
  PASS func slow hold: WNS 23.0 ps, TNS 0.0 ps, 0 failing endpoints, worst at u_pipe0/beat_load[0]$_SDFF_PP0_/SI
  PASS func fast setup: WNS 155.5 ps, TNS 0.0 ps, 0 failing endpoints, worst at u_reset_pin.stage_q$_DFF_P_/D
  PASS func fast hold: WNS 8.8 ps, TNS 0.0 ps, 0 failing endpoints, worst at u_pipe2/u_flow_unit.update_clear$_SDFF_PP0_/SI
  PASS shift slow setup: WNS 223.0 ps, TNS 0.0 ps, 0 failing endpoints, worst at u_pipe2/u_table_access.u_hold_gate.u_cell/SE
  PASS shift slow hold: WNS 23.0 ps, TNS 0.0 ps, 0 failing endpoints, worst at u_pipe0/beat_load[0]$_SDFF_PP0_/SI
  PASS shift fast setup: WNS 1105.7 ps, TNS 0.0 ps, 0 failing endpoints, worst at u_pipe0/g_way[0].u_way.key_register[227]$_DFF_P_/SE
  PASS shift fast hold: WNS 8.8 ps, TNS 0.0 ps, 0 failing endpoints, worst at u_pipe2/u_flow_unit.update_clear$_SDFF_PP0_/SI
