Bench, coverage and mutants on the first full RTL
=================================================

The twelve runs of ``tb/rdec_top_tb.sv`` were run through
``signoff run signoff/rdec_top.toml --only lock,design,bench``. All passed in
8.5 s of simulation. The first coverage build then failed the workload run
with all-ones slots::

    BENCH FAIL workload: case workload seq 2 beat 0: tdata slot 0 ffffffffffffffff,
    expected 000000000005ebb1

The cause was not in the design's behaviour. Verilator 5.046 miscompiles a loop
that reads and writes the same part-select at a position returned by a
function, once ``--coverage-line`` stops it folding the function. The merge's
column read-out was written that way. We rewrote it as one generate block a
column and proved the new logic equal to the old with Yosys.

The first mutant draw caught 23 of 30 general mutants and 17 of 20 control
mutants. New tests followed for each survivor: bad string and bytes lengths on
every lane, a loading frame waiting for a block on bank 1, every rounding
position of long to float, one- and two-beat blocks with output stalls, a
second BIST status capture, and an extra bench whose own macro models carry
stuck bits so that BIST reports a known lane, macro and address.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - bench
     - 12 of 12 runs
     - 12 of 12 runs, plus 2 fault runs
   * - coverage
     - could not run (miscompile)
     - lines 99.4%, branches 97.2%
   * - mutants
     - 23 of 30, 17 of 20
     - 27 of 30, 20 of 20

Three survivors remain. Two change only the test-mode bypass register of the
macro wrappers, which the interface does not make observable outside scan. One
drops the reset of a resolve pipeline valid bit that the pipeline clears by
itself in the second reset cycle; a functional reset always lasts at least two
cycles behind the synchronizer. The scan simulation on the final netlist, which
would exercise the bypass, has not been run yet.
