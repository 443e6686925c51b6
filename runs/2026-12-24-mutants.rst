Mutant survivors and the one-cycle BIST reset
=============================================

The mutant run on the RTL of 2026-12-23 left five survivors (26 of 30 over all
modules, 19 of 20 in control logic). Each was worked through at the ports.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Where
     - Outcome
   * - 26
     - ``rdec_parse``, ``base_short[4]`` inverted in lane 4
     - killed: the rows case now has long strings with two-byte lengths at
       every window offset 0 to 31, plain and inside a union
   * - 93
     - ``rdec_dispatch``, ``take_q`` stuck at 0 in ``pointer_seen``
     - killed: the single run ends with a slow block and a burst of eight, each
       held to 1.25 times the slow block's time (the mutant puts two blocks on
       one lane, 4,357 cycles against at most 2,316)
   * - 3
     - ``rdec_resolve``, no reset of ``shift_valid_q``
     - killed once the bench pulses ``bist_mode`` for a single ``clk`` edge
       (below); any longer reset clears the register through the pipeline
   * - 10, 16
     - the macro wrappers' test-mode bypass (fold of ``we``, bypass clock gate)
     - survive: the bypass drives the read data only with ``test_mode`` set,
       and nothing defines the streams in test mode, so the RTL bench cannot
       check it. The netlist scan simulation checks every bypass register's
       capture (``make lane-scan-sim``)

The single-edge case found a fault in the design, not only in the test. A MODE
write followed at once by ``trst_n`` gives a ``bist_mode`` of one ``clk`` cycle.
The lanes took it through one register and the top's units through two, so the
lanes left that reset a cycle before the units entered it; lane 2 landed a beat
that the dispatch then counted again, and its next block ended with flag 1
(``post seq 2 beat 0, error flags 00000001``). ``bist_mode`` now joins the
units' reset one register after its synchronizer (design review T4), and
``reset_tap`` pulses it for 1, 2 and 3 edges.

``signoff run signoff/rdec_top.toml --only lock,design,bench,coverage,mutants``
on commit 2d00305 (``build/signoff/mut_fix``)::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 93.3% by the design's own bench alone
            note: control: 100.0% by the design's own bench alone
    figures: bench_input_bytes_per_cycle=31.47 bench_single_frame_bytes_per_cycle=7.973

Mutants are now 28 of 30 and 20 of 20. The bench's twelve runs take 11.3 s of
simulation together.
