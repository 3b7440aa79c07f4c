Sign-off of the base revision with the new sequencer, commit 60d121d
=====================================================================

What ran
--------

Commit ``60d121d`` mends the late table completion in the top's sequencer
(record of the sequencer's late completion fix). A clean checkout of it ran
``make ci`` from an empty build folder on 2026-12-25: 29 steps passed, none
open or failed, in 42 minutes with sign-off runs beside it. In that
checkout, on the layouts that CI had just built, the base revision was then
run through sign-off by the recipe's command lines, the partition at 6 jobs
and, a minute later, the top at 12 jobs beside it::

  signoff run signoff/rce_pipe.toml -j 6 --record --out build/signoff/rce_pipe
  signoff run signoff/pampas_rce.toml -j 12 --record --out build/signoff/pampas_rce

The partitions' GDS of both revisions are byte for byte those of the
clean checkout of ``cbd2154`` (SHA-256 ``520808bf...`` and ``00d411d4...``),
since the partition's RTL did not change. The base top is new: its
synthesized netlist holds the new sequencer, and its layout was made again
from it by the same flow.

Verdicts
--------

The partition gives SIGNOFF PASS. The top's run ended with SIGNOFF FAIL on
one check, ``levels``, and every other check passed:

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS / hold FF, func (ps)
     - figures
   * - ``rce_pipe`` base
     - SIGNOFF PASS (28 checks, lock included)
     - +42.5 / +6.3
     - IR 0.39% / 0.34% (limit 1%); DRC 0 violations; LVS 0 shorts, 0 of 34,738 nets open; 206.3 mW, the same figures as on ``cbd2154``
   * - ``pampas_rce`` base
     - SIGNOFF FAIL: 28 passed, ``levels`` failed
     - +1.5 / +9.5; shift setup +386.1
     - DRC 0 violations on 948 of 4,736 windows (1 hour 45 minutes in all, DRC 57 minutes at 12 jobs); LVS 0 shorts, 0 of 51,931 nets open; 460,563 um2, aspect 3.511, 5,695.5 um2 of cells

The failing lines::

  FAIL  levels       0 of 1 items passed, 0 s
          fail rce_pipe: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL pampas_rce (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Sign-off copies the project when a run starts, and the partition's run,
under ``build/signoff/rce_pipe``, had not ended then, so the top's run found
no judgement of the partition's GDS. Once the partition's run had ended,
``signoff run signoff/pampas_rce.toml --only levels`` passed (1 of 1
items). The recipe runs the partition first for this reason; running the two
side by side was a mistake of this run, not a fault of the layout.

Because the top found no partition run, it counted the partitions without
their own power: its power reads 27.4 mW and its IR drop 0.38% (VDD) and
0.41% (VSS), against 1,678.1 mW and 1.68% / 1.45% in the passing run of
``cbd2154``, whose grid this layout shares. These two figures are therefore
not valid, and ``runs/signoff.csv`` keeps the base top's figures of
``cbd2154``.

The worst setup path is ``rst_n`` to the first reset stage at +1.5 ps,
where the flow's final report reads -0.4 ps; the other setup paths have
31 ps or more. The base top's run took 17 GB in its largest process, and the
machine's memory in use peaked at 38.5 GB with the partition's run and CI
beside it.

Own checks on these layouts
---------------------------

Run by CI on the same checkout and layouts, and by their make targets
after it:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift of every chain, base (``scan-shift``) and narrow (``scan-shift-narrow``)
     - pass, pass
   * - flat timing, base partition and top (``flat-timing-rce_pipe``, ``flat-timing-pampas_rce``)
     - pass, top 38 of 38: func setup +9.6 ps, hold +6.6 ps, shift setup +381.2 ps
   * - flat timing, narrow partition (``flat-timing-rce_pipe-narrow``)
     - pass
   * - flat timing, narrow top (``flat-timing-pampas_rce-narrow``)
     - fails: 36 of 38, hold at FF -12.5 ps at 127 endpoints in both modes, worst ``egr1_result[50]``
   * - SLVT share, base (``slvt-share``), narrow (``slvt-share-narrow``)
     - pass; base top 33.63% of 46,843 cells (limit 35%)
   * - clock reports of both levels of both revisions
     - pass
   * - equivalence of the four final netlists with the RTL
     - pass
   * - pin comparison, floorplan check, four-state reset check, late completion tests
     - pass

The narrow top's flat timing measures each egress port's hold against the
clock arrival of ``u_pipe5/fields[2][58]``, a register inside a partition
that lies at the mean arrival of every register of the flat design (484 ps
at FF), while the egress registers are clocked at 413 ps. The flow and
sign-off read the partitions as timing views, choose a register of the top
(``g_row[1].u_ingress.out_data[168]``) and see the same ports meet hold. The
narrow ECO kept 15,765 hold cells at the top, against 19,435 at the base top
and 19,091 at the narrow top of ``cbd2154``, which had passed with +9.4 ps.
The cause of the lower count has not been found.

Not run
-------

- A whole base top run after the partition's, which is what the recipe does
  and what signs the top off; there was no time left for it in the session.
- Sign-off of the narrow revision at either level on this commit; its
  partition's GDS is byte for byte the one signed off on ``cbd2154``.
- ``signoff run --release`` at any level: the base top's release run on the
  layouts of ``cbd2154`` was stopped after 21 passed checks, since those
  layouts carry the earlier sequencer, and the narrow top's after 17.
