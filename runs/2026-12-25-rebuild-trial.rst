Rebuild on the new RTL (trial)
==============================

The RTL changed in one batch after the last full build (runs/2026-12-25-top-final.rst):
the block end word has its own field on the broadcast link
(runs/2026-12-25-end-field.rst), the merge keeps its granted beat's control in
each lane's store and takes its reset from a register of its own, the top has 18
scan chains, and the ingress takes an empty ``tlast`` beat as the design review
asked (doc/design_review.rst, U1). The RTL is frozen again at 8da3dcb. This record
covers the first build of that RTL, started in ``build/`` while the flow changes of
the same day were merged. It is a trial: the top was built on lane views written
from the lane's tree stage, not its final stage, and neither level reached
sign-off.

RTL checks
----------

``signoff run signoff/rdec_top.toml --only design,bench,coverage,mutants`` on
8da3dcb (``build/signoff/cov``):

.. code-block:: text

   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_input_bytes_per_cycle=32 bench_input_bytes_per_cycle_random=31.772
            lines_percent=99.53 branches_percent=97.59 mutants_percent=93.3 control_mutants_percent=100

The two surviving mutants are the known ones (10 and 16, the macro wrappers'
test-mode bypass and a clock gate's clock pin).

Lane
----

The lane was synthesized, placed and given its tree by ``make lane-final``. Its
first route stage stopped at the global route with 1,359 overflow (M2 787, M3 305,
M4 192, M5 75), nearly all over and between the bank macros and the default table.
The macro wrappers' bypass registers had sunk down the channels' east walls, and
their nets crossed the macros where M2 and M4 have no capacity
(runs/2026-12-25-lane-congestion.rst). With those registers moved to their nets'
centres after global placement, the main build's lane went through the tree
(setup +4.3 ps, hold +6.1 ps) and its route stage's repairs (setup +0.3 ps, hold
+6.0 ps, global route clear).

Its detailed route converges more slowly than the last lane's:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 4
     - 8
     - 11
   * - Last build's lane
     - 10,526
     - 309
     - 238
     - 93
   * - This lane
     - 12,919
     - 1,616
     - 1,103
     - 545

At iteration 17 it had 484 markers, up from 310 at iteration 16, and its late
iterations took about ten minutes each. It was still routing when this record was
written. The lane's ECO stage now
routes only the changed nets but stalls near 870 markers, so it stays out of the
chain (runs/2026-12-25-lane-eco-changed-nets.rst).

Top
---

Synthesis gave the top 38,836 cells of its own (37,714 before), and the lane's
floorplan a die of 173.664 x 70.200 um (12,191 um2 against the goal of 12,300),
one row taller than before for the 402 ports.

``make top-route`` ran with ``TOP_LANE_VIEWS`` and ``TOP_LANE_CHAINS`` pointing at
a copy of the lane's tree-stage views, so that the lane's rebuild would not
restart it. The die is 427.302 x 329.130 um (140,637 um2 against the goal of
141,500), and the bump feed points of ``signoff/rdec_top.toml`` were written
again for it by ``flow/top/bump_sources.py``, whose check stopped the grid stage
until then.

.. list-table::
   :header-rows: 1

   * - Point
     - Result
   * - Placed gate
     - setup +1.5 ps at SS
   * - Scan stage
     - 50 chains, 806 to 828 flops (2.73%)
   * - Tree
     - insertion 602.9 ps, skew 52.4 ps (estimated); setup -22.2 ps, hold -11.4 ps
   * - Global routes
     - 0 gcells over capacity on each of the three full routes
   * - Route stage's gate
     - setup -54.5 ps at SS, hold +41.4 ps, 16 slew pins: misses the closure targets

The scan stage first stopped with DPL-0036: its repair had put a repeater
(``wire18009``) at (234.9, 40.7) um, deep inside ``u_lane4``, out of the
legalizer's reach. The scan, tree and route stages now move such cells across
the nearest lane edge before legal placement, as the placement stage already did
(``legalize`` in ``flow/top/repair.tcl``).

The 16 slew pins are the end word's two constant flag bits, each driven into all
eight lanes by one tie cell, at up to 908 ps. Repair does not buffer a tie net.
The scan stage now gives each load its own tie cell once the chains are stitched;
on a copy of this trial's placement it added 16 TIELO and 44 TIEHI cells and left
no slew violator. The tree stage was run before the merge of the root buffer
change (runs/2026-12-25-top-eco.rst), and the gate's -54.5 ps was not traced to
its paths here.

The top's detailed route started from this gate, on lane views whose abstract
closes the whole outline. It converges as the last build's did, without the bands
that build never read:

.. code-block:: text

   iteration   0      1     2    3    4    5   ...  14   ...  43   44   45
   markers     36,868 9,333 7,891 689 231  181 ...  63   ...  16   16   16

It was still running when this record was written; it can be judged only when it
ends, and the sign-off routing check has not read it.

Not run
-------

No final stage, sign-off or own check ran on this RTL. The top was not rebuilt
with the tie cell and root buffer changes, and its lane views come from the
lane's tree stage.
