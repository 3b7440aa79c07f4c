First sign-off run of the top
=============================

``pampas_rce`` was routed to GDS in the base outline with the trunk of `Clock
trunk of the top <top_clock_trunk.rst>`_ and run whole with ``signoff run
signoff/pampas_rce.toml -j 6``, both modes. The run was stopped after 38
minutes, with everything but the gate-level simulation, the equivalence and
RTL checks, power, IR drop and DRC done, because the misses it had shown by
then called for a new layout. Lock, design, bench, coverage, mutants, size,
placement, grid, macros, LVS, routing, corners, clocks, SDC and exceptions
passed. These failed::

  FAIL  parasitics   fail SS: 281 of 64457 loaded nets have no or partial parasitics
                     (unrouted or open?): axi_clk_down_1, axi_clk_down_2, ...
  FAIL  electrical   fail port_buffers: 2 ports meet logic with no buffer or pad
                     between: s_axi_wdata[24], s_axi_wdata[27]
  FAIL  slack        fail setup/func/SS: -0.051451 ns, u_pipe0/out_valid to
                     g_row[0].u_egress.out_data[14]$_SDFF_PP0_/D; 71 of 16918 endpoints miss
                     fail hold/func/FF: -0.012633 ns, g_row[1].u_ingress.out_data[243]$_DFF_P_/QN
                     to u_pipe1/in_desc[243]; 557 of 16974 endpoints miss
                     fail setup/shift/SS: -0.79872 ns, scan_en to g_row[5].u_egress.u_gate.u_cell/SE
  FAIL  constrained  fail crossings/func: clk to axi_clk: no bound on the paths to
                     u_regs.aw_word[10]$_DFFE_PP_/SI

Diagnosis and fixes
-------------------

Parasitics. The trunk script gave each new net the name of the buffer that
drives it. The SPEF name map then held one name twice, and sign-off could
not attach the wires of 281 trunk and leaf nets. Without those wires the
clock arrived early at the top's registers, which is the likely cause of the
setup and hold misses between the partitions and the retiming rows: the
flow's own report, which reads the same layout, gave +22.8 ps setup and
+6.4 ps hold. The nets now carry a name of their own.

Port buffers. Repair had taken away the input buffers of two AXI data ports.
A small hook after the repair (``flow/port_buffers.tcl``) now puts a buffer
back on every input port that meets logic directly: 4 ports at the top and
12 in the partition.

Shift setup. The layout's constraints left ``scan_en`` out of setup, so its
net was never buffered across the 1.1 mm of the top, and the paths took
3.3 ns. The top's layout now bounds ``scan_en`` at 2 ns instead. Flat timing
of that layout gave +502.6 ps in shift at SS instead of -1,043.6 ps.

Crossing. Chain 55 holds the ``axi_clk`` flops, but its ports were timed
against ``clk``, and the functional false path of the scan ports removed the
bound of that crossing. Chain 55's ports now go with ``axi_clk``, with the
tenth of the period that the other scan ports get.

What was not checked
--------------------

DRC, IR drop, power, gate-level simulation and the RTL and equivalence
checks of the top did not finish in this run. The second run, on the layout
with these fixes, is recorded in the runs table.
