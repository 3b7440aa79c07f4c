Runs
====

This folder keeps the table of the runs of Pampas-RCE and a short record of
each run that decided something. Slack is setup slack at the slow corner (SS,
0.63 V, 100 C) in the functional mode at 700 ps, in picoseconds. Synthesis
runs give the synthesis estimate, with rough wires and an estimated clock
tree. Hold, overflow and DRC counts need a layout, so synthesis runs leave
them empty.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - first synthesis, 6 ways
     - ``rce_pipe``
     - synthesis
     - -8.9
     - -1,965
     -
     -
     -
     - 23,696
     - `First synthesis of both levels <synth_first.rst>`_
   * - first synthesis
     - ``pampas_rce``
     - synthesis
     - +1.0
     - -59
     -
     -
     -
     - 2,533
     - `First synthesis of both levels <synth_first.rst>`_
   * - way count 2 to 7
     - ``rce_pipe``
     - synthesis
     - -12.0 to +1.0
     -
     -
     -
     -
     - 10,358 to 27,020
     - `Partition size by way count <synth_ways.rst>`_
   * - early checks of the constraints
     - both
     - synthesis
     -
     -
     -
     -
     -
     -
     - `Early checks of the constraints on the synthesized netlists <early_constraints.rst>`_

The TNS of a synthesis run is the total over the endpoints that miss by the
fan-out estimate of the wires, before any repair, which is more pessimistic
than the WNS of the layout estimate beside it.
