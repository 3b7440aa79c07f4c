Synthesis at seven ways
=======================

Once the constants package set ``WAYS`` to 7 and the top gained its middle
reset stage, both levels were synthesized again with the same settings as the
first run: slow corner (SS, 0.63 V, 100 C), LVT cells, the functional
constraints at 700 ps, every register kept by name, and the partition as a
black box at the top. These are the netlists that the layout reads
(``build/synth/rce_pipe/rce_pipe.v`` and ``build/synth/pampas_rce/pampas_rce.v``).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - registers
     - clock gates
     - cell area (um2)
     - macro area (um2)
   * - ``rce_pipe``, 6 ways (first run)
     - 18,658
     - 5,772
     - 28
     - 3,286
     - 20,410
   * - ``rce_pipe``, 7 ways
     - 20,214
     - 6,187
     - 30
     - 3,574
     - 23,445
   * - ``pampas_rce``
     - 15,887
     - 6,651
     - 16
     - 2,533
     - eight partitions

Every register is a ``DFFHQNx1`` to ``DFFHQNx3``. The partition's netlist was
proved equal to its RTL again (``make equiv-rce_pipe``, with ``scan_en`` held
at 0). The sizes stay far inside the sign-off limits, which allow 1.5 times
the planned cells (108,000 for the partition and 66,000 for the top).

Worst setup paths
-----------------

As in the first run, the synthesis estimate (rough placement, wires and an
estimated tree) and the static timer on the netlist alone (ideal clocks, pin
loads) were read.

.. list-table:: ``rce_pipe``, worst path of each stage
   :header-rows: 1

   * - stage
     - start
     - end
     - estimate (ps)
     - netlist alone (ps)
   * - S2 hash
     - ``s1_desc[170]``
     - ``mem_index[36]``
     - +1.8
     - +144.1
   * - S7 update loop
     - ``u_flow_unit.s6_from_update``
     - ``u_flow_unit.update_entry[96]``
     - +2.3
     - +81.3
   * - S5 way select to the bank address
     - ``g_way[0].u_way.hit``
     - ``u_flow_unit.s5_flow[0]``
     -
     - +50.8
   * - S4 compare
     - ``g_way[0].u_way.u_ram_a.u_macro/rd_out[118]``
     - ``g_way[0].u_way.hit``
     -
     - +57.7
   * - S6 bank read and parity
     - ``u_bank.g_bank[2].u_low.u_macro/rdata_out[32]``
     - ``u_flow_unit.s6_perr``
     -
     - +96.1
   * - S8 bank write
     - ``u_flow_unit.update_entry[41]``
     - ``u_bank.g_bank[0].u_high.u_macro/wdata_in[52]``
     -
     - +273.6
   * - outputs
     - ``out_result[56]``
     - port ``out_result[56]``
     - -12.0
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
     - ``u_errors.g_pipe[4].count_q[14]``
     - +1.7
     -
   * - error counter increment
     - ``u_errors.g_pipe[7].count_q[0]``
     - ``u_errors.g_pipe[7].count_q[15]``
     - +15.4
     - +76.9
   * - egress
     - ``g_row[1].u_egress.out_data[41]``
     - port ``egr1_result[41]``
     - +9.9
     -
   * - ``clk`` to ``axi_clk``
     - ``u_sequencer.core_ready``
     - ``u_regs.cmd_tag[3]``
     -
     - +244.6

The seventh way moved the tightest path of the partition from the S7 update
loop to the S2 hash, whose row bus and index registers now feed one more way.
The misses at the partition's output ports are the artefact described in
`First synthesis of both levels <synth_first.rst>`_: the estimate counts its
own tree depth against a budget that sign-off counts from the mean clock
arrival.

What was not checked
--------------------

Hold, and the top's paths into and out of the partitions, as in the first
run.
