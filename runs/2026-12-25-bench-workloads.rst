Throughput workloads with whole beats
=====================================

The workload run gave 31.47 bytes a cycle on block frames of any size up to the
bank. 125 of its 128 frames end in a partial beat, and its window holds 215,127
bytes in 6,771 beats, so it could not pass 31.77 however fast the engine ran.
The figure ``input_bytes_per_cycle`` now comes from a workload whose block
frames are 61 to 64 whole beats long, with the same four-frame interleaving at
full rate, the same schema, fields of exactly 4.000 bytes on average and the
same window. The generator draws the records of a block at random and draws the
last one until it fills the block to the beat boundary, and of four blocks drawn
for each frame it keeps the one that brings the record bytes nearest four a
field. The former workload stays as run ``random_sizes``, unchanged, with the
figure ``input_bytes_per_cycle_random``. Both runs check every output beat
against the model.

.. list-table::
   :header-rows: 1

   * - Case
     - ``workload``
     - ``random_sizes``
   * - Block frames
     - 128
     - 128
   * - Frames ending in a partial beat
     - 0
     - 125
   * - Block-frame bytes and beats
     - 256,064 in 8,002
     - 254,041 in 7,995
   * - Header and records (H + S)
     - 1,936 to 2,032 bytes
     - 1,894 to 2,039 bytes
   * - Fields, bytes a field
     - 63,408, 4.000
     - 62,960, 3.996
   * - Fields a beat
     - 7.92
     - 7.87
   * - Window bytes and beats
     - 217,920 in 6,810 (32.000 a beat)
     - 215,127 in 6,771 (31.772 a beat)
   * - Window cycles
     - 6,922
     - 6,836
   * - Figure (bytes a cycle)
     - 31.482
     - 31.470

The bench refuses a ``workload`` case with a block frame that ends in a partial
beat. With the random-size case copied in place of the workload case, in a
scratch folder outside the repository, the run stops at once::

    case workload: 8045 input beats, 128 block frames (125 ending in a partial beat), ...
    BENCH FAIL workload: case workload: 125 block frames end in a partial beat

The bench already had its twelve runs, so ``reset_both`` became the second half
of ``reset_core``, which now resets the core alone at six points of traffic and
then together with ``trst_n``. Sign-off on commit 5bc8c65
(``signoff run signoff/rdec_top.toml --only design,bench``, ``build/signoff/bench``)::

    PASS  bench        16 of 16 items passed, 44 s
    figures: bench_input_bytes_per_cycle=31.482 bench_cycles=9070 bench_input_bytes_per_cycle_random=31.47 bench_single_frame_bytes_per_cycle=7.973

.. list-table::
   :header-rows: 1

   * - Run
     - Cycles
     - Before (s)
     - After (s)
   * - ``workload``
     - 9,070
     - 0.52
     - 0.50
   * - ``random_sizes``
     - 9,040
     - (was ``workload``)
     - 0.62
   * - ``single``
     - 15,163
     - 0.66
     - 0.79
   * - ``config``
     - 17,340
     - 0.90
     - 0.58
   * - ``small``
     - 2,604
     - 0.10
     - 0.14
   * - ``limits``
     - 27,094
     - 0.86
     - 0.96
   * - ``errors``
     - 1,062
     - 0.07
     - 0.04
   * - ``rows``
     - 11,048
     - 0.38
     - 0.48
   * - ``random``, seed 1
     - 30,730
     - 1.03
     - 1.06
   * - ``bist``
     - 46,037
     - 1.22
     - 1.78
   * - ``reset_core``
     - 19,037
     - 0.33 and 0.25 (``reset_both``)
     - 0.59
   * - ``reset_tap``
     - 77,827
     - 2.57
     - 3.23
   * - All runs
     -
     - 8.9
     - 10.7

The times are Verilator's wall times, with three runs at once on a shared
machine, so they move by a few tenths of a second from one run to the next.

Lost cycles
-----------

The figure stays under 32.0. Counting the window's cycles by cause, with a
monitor in a scratch copy of the bench (not committed), puts every lost cycle on
the broadcast link. The ingress sends each block end beat in a link cycle of
its own, as the interface defines it, and the data beat that it displaces waits
in the link queue while the input stops for a cycle. The link carried 6,810
data beats and 111 end beats in the window, so with end beats on the link the
figure cannot pass 32 x 6,810 / 6,921 = 31.487 on this workload. No beat waited
for a free bank or a credit, so the lanes kept pace with the input.

.. list-table::
   :header-rows: 1

   * - Window count
     - ``workload``
     - ``random_sizes``
   * - cycles
     - 6,922
     - 6,836
   * - input not accepted
     - 112
     - 65
   * - queued beat waits while an end beat takes the link
     - 105
     - 60
   * - end beat still waiting when the next last beat reaches the compare stage
     - 7
     - 5
   * - waits for a free bank or a credit
     - 0
     - 0
   * - end beats sent
     - 111
     - 111
   * - idle link cycles
     - 1
     - 2

Coverage and mutants
--------------------

``signoff run signoff/rdec_top.toml --only design,bench,coverage,mutants`` on
commit 5bc8c65 (``build/signoff/cov``), against the former bench in the
sign-off of runs/2026-12-25-top-final.rst, whose figures are those of
runs/2026-12-23-bench.rst and runs/2026-12-24-mutants.rst:

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - lines
     - 99.37% (1,261 of 1,269)
     - 99.37% (1,261 of 1,269)
   * - branches
     - 97.33% (692 of 711)
     - 97.33% (692 of 711)
   * - mutants, all
     - 28 of 30
     - 28 of 30
   * - mutants, control
     - 20 of 20 (1 set aside)
     - 20 of 20 (1 set aside)

The uncovered lines and branches are the same 19 entries. The draw is the same,
and every mutant has the same verdict. The mutants that ``reset_both`` caught
are now caught by ``reset_core``, ``single``, ``config`` and ``rows``. The two
survivors are still the macro wrappers' test-mode bypass (10 and 16).

The lane's sign-off configuration runs the same bench, and
``signoff run signoff/rdec_lane.toml --only design,bench,coverage,mutants``
(``build/signoff/lane_cov``) gives what it gave before: lines 98.50% (655 of
665), branches 98.58% (347 of 352), mutants 28 of 30 and 19 of 20, with the same
uncovered entries and the same verdict for every mutant.

Gate-level simulation of the bench and the power check were not run. The power
check takes its activity from the run named ``workload``, which is now the
whole-beat workload, so the next sign-off's power and IR drop figures rest on
it.

With the end field
------------------

The same bench on the RTL with the block end word on its own link field
(runs/2026-12-25-end-field.rst), ``signoff run signoff/rdec_top.toml --only
design,bench`` (``build/signoff/bench``): 16 of 16 items pass, and the whole-beat
workload reaches the specification's rate.

.. code-block:: text

   figures: bench_input_bytes_per_cycle=32 bench_cycles=9035
            bench_input_bytes_per_cycle_random=31.772 bench_single_frame_bytes_per_cycle=7.952
   FIGURE input_bytes_per_cycle 32.000

The random-size workload sits at the 31.77 ceiling of its partial last beats.
Coverage and mutants were not run again on this combination.
