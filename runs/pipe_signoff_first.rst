First sign-off run of the partition
===================================

``rce_pipe`` was rebuilt in the base outline from the RTL of commit
``e4ca1f7`` (the contract error gated by ready) with ``make FLOW_CORES=6
final-rce_pipe-base``, which took 1.5 minutes from synthesis to GDS, and
then run whole with ``signoff run signoff/rce_pipe.toml -j 4`` (22
minutes). The chains were not stitched yet, so every scan flop's SI pin was
open and ``scan_out`` was constant.

Most checks passed on this first run, and their pending rows had to go:
placement, macros, grid, routing, antenna, DRC (0 violations), LVS, power,
IR, corners, parasitics, clocks, electrical, SDC, exceptions, equivalence,
the RTL check, crossings, gate-level simulation, coverage (100% of lines and
branches of the partition's modules, through the top's bench) and mutants
(90% over all modules and 90% in control logic). What failed::

  OPEN  structure    fail undriven: 6187 undriven nets and pins ...: age_interval[0]$_DFF_P_.SI ...
  OPEN  constrained  fail endpoints/func: 6187 endpoints are unconstrained: age_interval[0]$_DFF_P_/SI ...
  OPEN  slack        fail hold/shift/SS: -0.010406 ns (at least 0), scan_en to
                     g_way[6].u_way.key_register[296]$_DFF_P_/SE; 2 of 15940 endpoints miss

The structure and constrained misses wait for the scan chains. The
unread descriptor bits (the base header around its TTL) are now listed
under ``[[allow]]`` with their reason, and the top no longer retimes them.
The shift hold miss comes from the flow, which repairs hold with the
functional constraints only, where ``scan_en`` is held at 0. The repair
after the clock tree needs a hold pass with the shift constraints too.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - value
   * - setup slack, func, SS
     - +45.4 ps
   * - hold slack, func, SS / TT / FF
     - +25.0 / +18.2 / +10.8 ps
   * - hold slack, shift, SS / TT / FF
     - -10.4 / -7.7 / -5.9 ps
   * - clock latency and skew, SS
     - 295 ps, 34 ps
   * - port skew
     - 22 ps
   * - placed cells, cell area
     - 30,441, 4,933 um2
   * - utilization (cells, taps and macros over the core)
     - 59.2%
   * - wire length, router violations
     - 643 mm, 0
   * - power, of it macros
     - 206.2 mW, 186.6 mW (estimate: the macros have a typical view only)
   * - static IR drop
     - 0.93% (limit 1.0%)

What was not checked
--------------------

The scan chains and the shift simulation did not exist yet, and the
record row in ``runs/signoff.csv`` was not written, since the run failed.
