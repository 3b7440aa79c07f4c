Bench tests for the surviving mutants, and a late table completion
===================================================================

Sign-off's mutants check passed at both levels, but the partition left five
of its 50 drawn mutants alive (3, 19 and 23 of the 30 over all modules, 100
and 102 of the 20 in control logic) and the top two of its control mutants
(91 and 105), in the sign-off runs on the clean checkout of commit
``cbd2154``. Each survivor was traced to the behaviour that no test
exercised, and the bench gained three tests. The search for a test for
mutant 91 found a defect of the design.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test saw it
     - outcome
   * - 3
     - bit 4 of way 5's row index stuck at 0 (``rce_pipe.sv``)
     - no test placed two rules in rows that differ only in that bit
     - caught by ``rule_rows``
   * - 19
     - rule parity no longer masks ``hit`` (``rce_nsh_rewrite.sv``)
     - no faulted row sat beside a hit in a higher way
     - caught by ``rule_rows``
   * - 100
     - ``flow_write_busy`` ignores stages S2 to S4 (``rce_pipe.sv``)
     - no ``axi_rst_n`` fell while a flow write was in flight
     - caught by ``clear_writes``
   * - 102
     - bit 2 of the aging prescaler's increment inverted (``rce_table_access.sv``)
     - no test measured the length of one ``AGE_INTERVAL`` unit
     - caught by ``age_unit``
   * - 105
     - ``clear_held`` never set (``rce_table_access.sv``, top draw)
     - visible only if ``tbl_clear`` ends while a flow write is in flight, which needs ``axi_rst_n`` low for fewer than 4 ``axi_clk`` cycles; the interface requires 32
     - open, equivalent under the reset rule (see below)
   * - 23
     - bit 2 of the initialization row inverted (``rce_table_access.sv``)
     - initialization then clears row r xor 4 in place of row r, which still clears all 128 rows before ``core_ready`` rises, and nothing reads a bank before that
     - open, equivalent by argument, no decided proof
   * - 91
     - ``complete_any`` stuck at 1 in the pipe's completion error (top draw)
     - visible only in a late completion of a timed-out flow read, where the design itself breaks the specification (below)
     - open

The new tests are ``rule_rows`` (a rule in rows 0, 1, 2, 4, 8, 16 and 32 of
every way on all pipes, then a faulted row in way 2 beside a hit in way 4,
which must punt), ``clear_writes`` (``axi_rst_n`` at offsets -12 to +4
cycles from a flow write's slot on every pipe; the entry must hold the old
or the new word, with one switch from dropped to written) and ``age_unit``
(``AGE_INTERVAL`` of one unit held for 62 cycles must start no sweep, for 66
cycles exactly one). Each was run on a copy of the RTL with its mutant
applied by hand and failed, for example::

  pipe 0 flow 181 after axi_rst_n at offset -2: word 00000000, expected 03030001 (dropped) or 00002969 (written)

and passes on the RTL. The existing tests are unchanged, so the bench
figures stay 10 cycles and 1.1905 G descriptors/s a pipe.

.. list-table::
   :header-rows: 1

   * - run (``--only``, on the layouts of ``cbd2154``)
     - before
     - after
   * - ``rce_pipe`` mutants, all / control
     - 27 of 30 / 18 of 20
     - 29 of 30 / 20 of 20 (survivor 23)
   * - ``rce_pipe`` narrow mutants
     - 27 of 30 / 18 of 20
     - survivor 23 only
   * - ``pampas_rce`` mutants, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 18 of 20 (survivors 91, 105)
   * - ``pampas_rce`` design, bench, coverage
     - pass
     - pass, 11 bench runs
   * - ``pampas_rce`` gatesim (final netlists)
     - 16 of 16 items
     - 22 of 22 items
   * - ``rce_pipe`` gatesim (final netlists)
     - 16 of 16 items
     - 22 of 22 items

Mutant 105 was compared with the RTL by a model checker outside the
project, on the table access and the pipe's flow-write busy chain: with no
rule on the inputs a bounded check found the difference at step 132 (a
one-cycle clear during a flow write); assuming that a clear lasts at least
8 cycles, an unbounded proof passed, and a cover check showed that a clear
can still meet a write in flight. Sign-off's own check takes no input rule,
so 105 stays a survivor. For mutant 23 the equivalence tool compares the
SRAM models at their pins and reports the changed address, so it cannot
decide the question; no proof with the memories modelled was run.

Late completion of a timed-out table read
-----------------------------------------

A flow read on pipe 4 was held behind a full pipe until it timed out, 15
rule reads brought its tag back, and a flow read on pipe 5 then took that
tag while pipe 4 got its slot at offsets from -24 to -1 cycles of the
second read's handshake. The new bench test ``late_completion`` expects the
second read to end done with pipe 5's entry, as the specification's table
access section requires. On the RTL it fails at 14 of the 24 offsets::

  ERROR cycle 22642: offset -13: pipe 5's flow read (tag 15) ended with 2 and RDATA 00c80000 00201c00 00180014 35803401, expected done and 00c80000 00201c00 00180014 35803401
  ERROR cycle 26310: offset -11: pipe 5's flow read (tag 1) ended with 2 and RDATA 00b40000 00100c00 00080004 2eeb6eb7, expected done and 00c80000 00201c00 00180014 35803401
  44646 cycles, 380876 checks, 42480 results matched, 411 commands
  BENCH FAIL

The timed-out operation stays pending in pipe 4 and is performed in its next
free slot, and the sequencer takes any completion with the awaited tag. The
specification's bound of 33 cycles from timeout to late completion leaves
out the wait for a slot, which has no bound while the sender breaks the
ingress contract. The fix belongs in the sequencer at the top, so both tops
must be laid out and signed off again; until then the test runs as ``make
late-completion`` in CI and in ``make signoff`` and is listed in
``signoff/pending``, and the integration notes give software a reset of the
AXI side after each timeout. With ``axi_rst_n`` asserted for 32 ``axi_clk``
cycles after each timeout, a trial copy of the test passed at all 24
offsets; that trial is not part of the bench.

Not run
-------

Whole sign-off runs with the new tests (only the checks in the table ran
with them); the narrow top's mutants check
(same RTL and bench as the base top's); a proof of mutant 23 with the
memories modelled.
