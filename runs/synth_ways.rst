Partition size by way count
===========================

The partition was synthesized at every way count from 2 to 7, to choose the
one whose cell count comes nearest the 36,000 cells planned for
``rce_pipe``. Each run took the RTL as it stands, with ``WAYS`` changed in a
copy of the constants package, at the slow corner (SS, 0.63 V, 100 C), LVT
cells only, and the functional constraints of the partition at 700 ps. You
can repeat it with ``make ways``, which leaves each netlist in
``build/synth/ways/N``.

.. list-table::
   :header-rows: 1

   * - WAYS
     - cells
     - registers
     - area (um2, macros included)
     - macros
   * - 2
     - 12,156
     - 4,112
     - 10,358
     - 12
   * - 3
     - 13,827
     - 4,527
     - 13,695
     - 14
   * - 4
     - 15,385
     - 4,942
     - 17,024
     - 16
   * - 5
     - 17,093
     - 5,357
     - 20,365
     - 18
   * - 6
     - 18,658
     - 5,772
     - 23,696
     - 20
   * - 7
     - 20,214
     - 6,187
     - 27,020
     - 22

Each way adds about 1,560 cells, 415 registers (the 328-bit key register, the
44-bit payload and the 32-bit beat register among them) and two rule macros.
The counts are of the synthesized netlist, before scan flops, the clock tree,
port buffers and hold repair, which the layout adds.

Choice
------

No way count reaches the plan. The largest, 7, gives 20,214 cells, and is the
nearest to 36,000. Six ways give 18,658. The plan's figure rested on an
estimate of the logic, and the RTL is about half of it at every way count.

Moving from 6 to 7 ways changes more than the cell count. A pipe then holds 22
macros (14 rule macros), the key registers grow to 2,296, and the macro area
of a pipe rises by 3,112 um2. The partition's outline is therefore derived
from the way count and the synthesized area. The constants package now sets
``WAYS`` to 7, and `Synthesis at seven ways <synth_seven_ways.rst>`_ gives the
netlists that the layout reads.

What was not checked
--------------------

The way counts other than 6 were not simulated, placed or timed beyond the
synthesis estimate. Slack at the other counts moves by tens of picoseconds
from run to run of the estimate and is not a basis for the choice.
