Sign-off of both revisions on a clean checkout of commit cbd2154
================================================================

What ran
--------

A clean checkout of commit ``cbd2154`` (the narrow top's ``scan_en`` bound,
record of the narrow top's scan enable bound) with an empty build folder, on
2026-12-24:

1. ``make signoff SIGNOFF_ARGS="--record --release"`` built every layout:
   synthesis, both levels of the base revision and of the narrow revision to
   GDS, the narrow one as the base's ECO. Sign-off then refused each of the
   four runs at once ("CI and releases compare figures with the record; write
   it in a run of your own"): a run that records its figures cannot also
   apply the release bars, which compare figures with the record. The run was
   stopped there.
2. ``make signoff SIGNOFF_ARGS=--record`` in the same checkout rebuilt no
   layout (the checksum stamps were unchanged) and ran the four sign-off
   runs, the two revisions side by side. Both partitions passed. The base
   top's run was killed by the machine's out-of-memory killer after 909 s,
   with 15 checks passed, while a test of the routed hold repair on a copy of
   the narrow top's database ran beside it (the test in the record of the
   narrow top's scan enable bound). Later the disk filled up: the narrow top's run
   stopped with "No space left on device", a first rerun of the base top
   stopped with write errors in DRC, and the project's own checks that the
   recipe ran then failed on the same cause.
3. Once old build folders of earlier sessions were deleted (66 GB free), the
   two tops were run again in the same checkout, on the same layouts, by the
   command lines of the recipe::

     signoff run signoff/pampas_rce.toml -j 7 --record --out build/signoff/pampas_rce
     signoff run signoff/pampas_rce.narrow.toml -j 7 --record --out build/signoff/pampas_rce.narrow

   and the project's own checks were run one after another by their make
   targets, in the recipe's order (``OWN_CHECKS`` in the Makefile).

4. On 2026-12-25 the base top was run once more, alone on the machine, in
   the same checkout and on the same layouts, by the recipe's command line
   (``signoff run signoff/pampas_rce.toml -j 7 --record --out
   build/signoff/pampas_rce``). A link from the checkout's parent folder to
   the locked limits let the ``lock`` check compare them; the earlier runs
   in this checkout had found no locked copy and left ``lock`` not
   applicable. The run took 2 hours 40 minutes, its largest process held
   17 GB, and the machine's memory in use peaked at 42 GB while a second top
   run and a bench run went beside it.

So every verdict below comes from the same checkout and the same layouts as
built from clean, but not from one uninterrupted ``make signoff``.

The partitions' GDS are byte for byte those of the earlier clean-checkout
run of commit ``3aec55a`` (SHA-256 ``520808bf...`` for the base partition,
``00d411d4...`` for the narrow one), on which ``signoff run --release``
passed at both (record of the sign-off of both revisions from a clean
checkout).

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - level
     - verdict
     - setup SS / hold FF, func (ps)
     - figures
   * - ``rce_pipe`` base
     - SIGNOFF PASS (27 checks; lock, frozen, antenna, rebuilt, levels, faults and record not applicable)
     - +42.5 / +6.3
     - IR and DRC pass; 49,302 um2, 4,873.8 um2 of cells, 206.3 mW
   * - ``rce_pipe`` narrow
     - SIGNOFF PASS (28 checks, frozen included)
     - +54.2 / +1.3
     - 47,399 um2, 4,969 um2 of cells, 206.6 mW
   * - ``pampas_rce`` base
     - SIGNOFF PASS (29 checks, lock and levels included; frozen, antenna, rebuilt, faults and record not applicable; DRC 9,577 s into the run)
     - +25.9 / +10.2
     - IR 1.68% VDD / 1.45% VSS (limit 2%); DRC 0 violations of 258 rules on 948 of the die's 4,736 windows; LVS 0 shorts, 0 of 50,605 nets open; 460,563 um2, aspect 3.511, 5,700.2 um2 of cells, 1,678.1 mW
   * - ``pampas_rce`` narrow
     - SIGNOFF PASS (29 checks, frozen and levels included; lock, antenna, rebuilt, faults and record not applicable; DRC 11,449 s into the run)
     - +11.2 / +10.2
     - IR 1.71% VDD / 1.53% VSS (limit 2%); DRC 0 markers of 258 rules on the sampled windows; LVS 0 shorts, 0 of 52,184 nets open; 442,137 um2, aspect 3.371, 5,645.4 um2 of cells, 1,679.5 mW

The narrow top's run is whole and gives SIGNOFF PASS; its last lines::

  PASS  drc          3 of 3 items passed, 11449 s
  SIGNOFF PASS pampas_rce_narrow: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The base top's fifth run is whole and gives SIGNOFF PASS; its last lines::

  PASS  drc          3 of 3 items passed, 9577 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        5 of 5 items passed, 0 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pampas_rce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its worst items: setup in ``func`` at SS +25.9 ps (``ing4_desc[31]`` to a
row's ingress register), hold in ``func`` at FF +10.2 ps (between two
ingress registers of row 0 on the scan path), shift setup +463.8 ps. The
deck's 1,078,574 markers of 14 rules that stock blocks also break are not
judged by sign-off. Its earlier runs on these layouts were lost: the first
was killed by the out-of-memory killer after 909 s (beside the test), the
second stopped on the full disk, the third was killed again by the
out-of-memory killer after 1,642 s with only the two tops' runs side by
side on the machine, and the fourth had passed 25 checks and was still in
DRC when the session ended.
``make signoff`` now runs the tops one after the other.

Own checks
----------

On the same layouts, each by its make target, all 18 passed:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - narrow
   * - scan shift of every chain (``scan-shift``, ``scan-shift-narrow``)
     - pass
     - pass
   * - flat timing, partition: func setup SS / hold FF, shift setup SS (ps)
     - 13 of 13: +35.8 / +6.6, +1,446.8
     - 13 of 13: +54.3 / +9.4, +1,019.2
   * - flat timing, top with the eight partitions flat: func setup SS / hold FF, shift setup SS / hold FF (ps)
     - 38 of 38: +13.7 / +6.6, +358.3 / +6.6
     - 38 of 38: +22.8 / +9.4, +288.3 / +9.4
   * - SLVT share of the top (limit 35%), over all levels
     - 34.50% of 45,517 cells; 7.40% of 283,445
     - 31.48% of 47,096 cells; 7.45% of 297,768
   * - clock reports of both levels
     - pass
     - pass
   * - equivalence of both final netlists with the RTL
     - pass
     - pass
   * - pin comparison of the two tops, floorplan check, four-state reset check
     - pass
     - pass

Hand-off views
--------------

``make handoff`` ran in the same checkout on the same layouts: 52 view files
of both revisions and both levels (routed database as ODB and DEF, GDS,
LEF, Liberty at the slow, typical and fast corner, each written in a session
of its own, final netlist, SPEF under each corner's name, the constraints of
both modes) and their ``SHA256SUMS``, 2.1 GB in ``build/handoff``. The
views are built files and are not committed. ``make routed-images`` drew
the routed pictures again from these layouts; they equal the committed ones
byte for byte.

Not run
-------

- ``signoff run --release`` at either top. A narrow top's release run at 4 jobs beside the base top's recorded run was stopped after 17 passed checks, since its DRC at that pace would not have ended inside the session. The base top's release run at 12 jobs, after its recorded run, was stopped after 21 passed checks, once the late table completion had been mended in the RTL and these layouts no longer matched it (record of the sign-off of the base revision with the new sequencer).
