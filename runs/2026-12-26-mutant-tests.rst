Mutant survivors of the release sign-offs
=========================================

The sign-offs of the second clean run left three survivors in the lane's draw
(28 of 30 over all modules, 19 of 20 in control logic) and two in the top's (28
of 30, 20 of 20). Each got a better test. The RTL and the draw are unchanged.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Where
     - Why no run saw it
     - Test that now fails on it
   * - lane 91 (control)
     - ``rdec_land``, the slot 1 term of ``pending[1]`` stuck at 0
     - A bank 1 block could start while its last beat still waited in slot 1.
       Landing writes take the bank port before reads, so the parse read stale
       words only where the slot ahead held a configuration beat, and no case
       had a bank 1 block land behind one.
     - ``config``: 48 rounds in which a one-beat block for bank 1 lands behind a
       program beat while its lane is idle with bank 0 busy
   * - lane 2
     - ``rdec_fetch``, ``write_valid`` stuck at 1 in ``bank0_we``
     - A bank 0 read became a write of the landing data. The read returned the
       old word, which is never read again before it lands anew, so only the
       bypass register's ``we`` bit showed it.
     - ``bist``: BIST with ``test_mode`` after case ``bypass_slot`` (lane 0
       reports macro 0, expected 2)
   * - lane 7
     - ``ram_256x32``, bit 22 of the program store's fold stuck at 1
     - The parse reads bits 14:0 of a program word, and BIST with
       ``test_mode`` checked only the failing address.
     - ``bist``: BIST with ``test_mode`` after case ``bypass_zero`` (macro 2,
       expected 0)
   * - top 10
     - ``ram_256x32``, ``we`` of lane 1's program fold stuck at 1
     - as lane 7
     - as lane 7, in lane 1
   * - top 16
     - ``rdec_clock_gate``, ``clk`` stuck at 1 at lane 1's row buffer 1 bypass gate
     - The register kept its start value, which no run read.
     - as lane 7, in lane 1 (macro 5); the mutant run starts every register at
       all ones, and from zeros the frozen register equals the expected one

The bypass test sets every lane's macro inputs before BIST with both MODE bits
set. A lane held in reset drives its macros with the enables low, the data of
its last beat, the bank address at its fetch position and the program address
at the first field of its last block's schema. Case ``bypass_zero`` leaves all
of these at zero in every lane, and case ``bypass_slot`` leaves only slot 1 in
the program address. The first failing read is then macro 0 in the third March
element, and macro 2 in the second. *Record decoder engine: interface*, section
Test access port, now gives that rule where it said that the failing macro was
not defined.

Each new check was first seen to fail on its mutant, planted by hand in one
lane of a scratch copy of the RTL and built with the bench outside the
repository, and to pass on the design from zeros, all ones and a random start.

Sign-off on commit 836602d, each with ``-j 2``::

    signoff run signoff/rdec_lane.toml --only design,bench --out build/chk_bench_lane
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        15 of 15 items passed, 52 s

    signoff run signoff/rdec_lane.toml --only mutants --out build/chk_mutants_lane
    PASS  mutants      2 of 2 items passed, 161 s        (30 of 30, 20 of 20)

    signoff run signoff/rdec_top.toml --only design,bench --out build/chk_bench_top
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 58 s

    signoff run signoff/rdec_top.toml --only mutants --out build/chk_mutants_top
    PASS  mutants      2 of 2 items passed, 860 s        (30 of 30, 20 of 20)
            note: control: set aside by rule, without proof, and redrawn: 98

The failing runs of the mutants check name the new checks, for example lane
mutant 2 (``test=bist``, all registers starting at one)::

    BENCH FAIL bist: bypass registers on slot 1: lane 0 status 0003 (macro 0 address 0), expected 000b

and lane mutant 91 (``test=config``)::

    BENCH FAIL config: case config seq 195 beat 0: tdata slot 0 0000000000000003, expected ffffffffffffffce

The bench's twelve runs took 11.3 s of simulation together in the lane's bench
check. The ``bist`` run took 2.0 s and ``config`` 1.3 s, against 1.3 s and 0.7 s
in the second clean run's lane sign-off.

The new runs were also simulated on netlists, since the bypass cases set
registers that no reset clears. The lane's gate-level simulation ran on the
second clean run's synthesized and final netlists (copied into ``build/rdec_lane``
from that build, whose RTL is this one), and coverage on the sources::

    signoff run signoff/rdec_lane.toml --only gatesim,coverage --out build/chk_gatesim_lane
    PASS  coverage     3 of 3 items passed, 224 s        (lines 99.1%, branches 99.2%)
    PASS  gatesim      24 of 24 items passed, 445 s

The top's ran on the synthesized and final netlists of the current build of
this RTL (the top's, with the lanes' views and GDS, copied into ``build``), where
the lanes are simulated from their RTL::

    signoff run signoff/rdec_top.toml --only gatesim,coverage --out build/chk_gatesim_top
    PASS  coverage     3 of 3 items passed, 339 s        (lines 99.5%, branches 97.6%)
    PASS  gatesim      24 of 24 items passed, 477 s

Not run here: ``make signoff`` and the other checks of either level.
