Early checks of the constraints
===============================

The constraints of both modes were first held to the sign-off limits on the
synthesized netlists, before any layout existed::

   signoff run signoff/rce_pipe.toml --early build/synth/rce_pipe/rce_pipe.v
   signoff run signoff/pampas_rce.toml --early build/synth/pampas_rce/pampas_rce.v

Such a run judges the lock, ``sdc``, ``constrained`` and ``exceptions`` in
both modes, with ideal clocks, and takes under a minute a level.

First run
---------

``constrained`` and ``exceptions`` passed at both levels. ``sdc`` failed at
both, with lines such as these::

   fail input_delay/func: cfg_age_interval[0], ... and 500 more: no [[timing.port]] gives input_ns
   fail driver/func: ...; clk: no set_driving_cell for both edges, min and max
   fail input_delay/shift: ing0_desc[0], ... and 3461 more: no [[timing.port]] gives input_ns

Two causes stood behind them. The sign-off limits of the partition give no
port budgets, and those of the top give budgets only in ``func`` and only for
the ingress, egress, AXI4-Lite and interrupt ports, so the check had nothing
to hold the other delays, the drivers and the loads to. And the clock ports
had no driving cell, because the constraints had left them out on purpose.

Fixes
-----

The project's sign-off configurations now state the remaining budgets as
``[[timing.port]]`` entries: half the period each way at every partition
port, the resets, the scan ports in both modes, the functional ports in
``shift`` with their functional budgets, and the driver and load of the
specification for every port. The clock ports are now driven by
``BUFx4_ASAP7_75t_L`` like every other input, which the check requires. The
partition's timing views must therefore be written from a copy of its
constraints without the driving cell.

The second run then failed on the top's scan ports in ``func``, which had
been given the whole period (a budget of 0 ps)::

   fail input_delay/func: scan_in[0], ... and 45 more: [0, 0] ns as written at SS (max above 0)

They now get 70 ps, a tenth of the period. That is enough for the check, and
leaves the scan outputs of the northern partitions time for their long wires
to the south edge in a mode where they carry nothing.

.. list-table::
   :header-rows: 1

   * - level
     - ``sdc`` before
     - ``sdc`` after
     - ``constrained``
     - ``exceptions``
   * - ``rce_pipe``
     - 12 of 20
     - 20 of 20
     - 19 of 19
     - 3 of 3
   * - ``pampas_rce``
     - 13 of 21
     - 21 of 21
     - 12 of 12
     - 3 of 3

Both levels end with ``SIGNOFF PARTIAL``, the best that an early run gives.

Placed layouts
--------------

The same checks were then run on the placed base outline of each level, at
seven ways, with the partition's placed timing view at the top. Both passed,
taps included:

.. list-table::
   :header-rows: 1

   * - level
     - ``placement`` (taps)
     - ``sdc``
     - ``constrained``
     - ``exceptions``
   * - ``rce_pipe``
     - 2 of 2, 25,482 cells
     - 20 of 20
     - 19 of 19
     - 3 of 3
   * - ``pampas_rce``
     - 2 of 2, 23,621 cells
     - 21 of 21
     - 19 of 19
     - 3 of 3

What was not checked
--------------------

The scan chains are not stitched yet, so the scan inputs of the flops drive
nothing and were not judged (6,187 in the partition, 6,699 at the top), nor
whether the scan outputs have a path. The early runs of CI repeat these checks
at every landing.
