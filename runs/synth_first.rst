First synthesis of both levels
==============================

Both levels were synthesized at full size (six ways) from the first complete
RTL, at the slow corner (SS, 0.63 V, 100 C) with LVT cells, the functional
constraints at 700 ps and every register kept by name. The top was built with
``rce_pipe`` as a black box. ``make synth`` repeats the runs, which take a few
seconds each.

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - clock gates
     - cell area (um2)
     - macro area (um2)
   * - ``rce_pipe``
     - 18,658
     - 5,772
     - 28
     - 3,286
     - 20,410
   * - ``pampas_rce``
     - 15,860
     - 6,649
     - 16
     - 2,533
     - eight partitions

Every register maps to ``DFFHQNx1`` to ``DFFHQNx3``, so the flow can swap each
one for its scan twin, and no other flop or latch is used. The partition's
netlist was proved equal to its RTL (``make equiv-rce_pipe``, about 5 s, with
``scan_en`` held at 0).

The partition's cell area is 3,286 um2, well under the 5,400 um2 that the
first outline assumed.

Worst setup paths
-----------------

Two timers were read. The synthesis estimate places the cells roughly, counts
wires and a clock tree, and buffers long nets as layout would. The static
timer (OpenROAD's sta) reads the netlist with ideal clocks and pin loads only.
Both use the slow Liberty, the derates and the uncertainty of the SDC.

.. list-table:: ``rce_pipe``, worst path of each stage
   :header-rows: 1

   * - stage
     - start
     - end
     - estimate (ps)
     - netlist alone (ps)
   * - S7 update loop
     - ``u_flow_unit.s6_from_bank``
     - ``u_flow_unit.update_entry[103]``
     - +4.7
     - +95.2
   * - S4 compare
     - ``g_way[0].u_way.u_ram_a.u_macro/rd_out[226]``
     - ``g_way[0].u_way.hit``
     -
     - +45.9
   * - S5 way select to the bank address
     - ``g_way[2].u_way.hit``
     - ``u_flow_unit.s5_flow[1]``
     -
     - +59.0
   * - S2 hash
     - ``s1_desc[45]``
     - ``mem_index[15]``
     -
     - +119.6
   * - S6 bank read and parity
     - ``u_bank.g_bank[2].u_low.u_macro/rdata_out[1]``
     - ``u_flow_unit.s6_perr``
     -
     - +108.5
   * - S8 bank write
     - ``u_flow_unit.update_entry[3]``
     - ``u_bank.g_bank[0].u_high.u_macro/wdata_in[50]``
     -
     - +272.1
   * - outputs
     - ``out_result[75]``
     - port ``out_result[75]``
     - -8.9
     -

.. list-table:: ``pampas_rce``
   :header-rows: 1

   * - path
     - start
     - end
     - estimate (ps)
     - netlist alone (ps)
   * - error counter reset
     - ``u_reset_errors.stage_q``
     - ``u_errors.g_pipe[3].count_q[10]``
     - +1.0
     -
   * - error counter increment
     - ``u_errors.g_pipe[4].count_q[0]``
     - ``u_errors.g_pipe[4].count_q[15]``
     -
     - +84.7
   * - egress
     - ``g_row[6].u_egress.out_data[123]``
     - port ``egr6_result[123]``
     - +9.1
     -
   * - ``clk`` to ``axi_clk``
     - ``u_sequencer.core_ready``
     - ``u_regs.cmd_tag[2]``
     -
     - +256.2

The estimate's only misses are the partition's output ports, by 9 ps. They
are an artefact: before the clock tree, the port budgets count from the bare
clock, and the estimate adds the depth of its own tree to the launching
register. At sign-off the budgets count from the mean arrival at the port
registers, so the tree depth cancels, and the output path (a register, an
inverter and the pin) needs 85 ps of the 329 ps that it has.

The tightest internal paths are the S7 update loop and the error counters of
the top, each with a few picoseconds by the estimate. Both should be watched
after placement.

What was not checked
--------------------

Hold was not looked at, since the clock tree does not exist yet. The top's
paths into and out of the partitions were not timed, because the partition
has no timing view at synthesis.
