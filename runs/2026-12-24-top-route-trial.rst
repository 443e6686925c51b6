Top route stage: trial on provisional lane views
================================================

The last top build stopped at its global-route gate (runs/2026-12-24-top-rebuild.rst).
To find out why before the next full build, we ran the top from synthesis
to the clock tree, then the route stage several times, in a scratch build.
The lane views came from the clock-tree database of the current lane build
(``4_cts.odb``), one session per corner. They serve this trial only: the
lane's routed views give a different latency. Timing is on global-route
parasitics.

Runtimes on this machine at seven threads: synthesis to the clock tree
28 minutes (placement 14, tree 9). In the route stage, pin access took 2 to
11 minutes, each full global route 9.5 to 11, and the first hold repair 25 to
50.

Overflow
--------

.. list-table::
   :header-rows: 1

   * - Global route
     - Gcells over capacity
   * - 30 iterations, M7 kept 2 um clear of each lane's open edge
     - 4 (13 overflows, all in the gcell column at x 383.04 to 383.61 um,
       which straddles the obstruction edge of u_lane4 to u_lane7)
   * - 30 iterations, no M7 restriction
     - 1 (inside u_lane5's open edge)
   * - the same with the gcell grid's origin on that edge, or the column
       blocked for the router
     - no change
   * - 60 iterations, both trees tried
     - 0 (clear after the 34th iteration)

A region adjustment takes only its share of a gcell, so a strip narrower
than a gcell did nothing. An incremental route writes no congestion report,
even with overflow left in the grid, so the last build's checks after its
incremental routes read nothing. The stage now routes every net once more
after the repairs, with 60 iterations, and judges that route, which the
detailed router then follows.

Hold against setup in the merge
-------------------------------

In the tree stage, hold repaired in shift mode at 10 ns had put hold buffers
in front of 343 ``u_merge.read_beat_q`` registers, whose other inputs set the
worst setup at 1 ns. Hold is now repaired in the flow and bist modes at 1 ns,
and shift gets a pass of its own only at endpoints that the flow mode meets
(none on this build, where every mode had the same 1,316 hold endpoints).

The remaining miss is in the tree. At FF, ``read_beat_q[144]`` is launched
from ``g_lane[7].g_column[2].g_entry[1].entry_q[16]`` through ``u_gate_entry``
at 394.6 ps and captured through ``u_gate_read`` at 539.4 ps, 145 ps of skew
on a 119 ps path. Its setup path from ``beat_lanes_q`` meets the hold path at a
NAND2, after which the repair puts its buffers, so they delay both. Hold
repair stayed at -20.4 ps there for hundreds of iterations.

.. list-table::
   :header-rows: 1

   * - Point
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - First route, before repair
     - -155.2 (func and bist)
     - -30.2
   * - After slew and setup repair
     - +2.5
     - not read
   * - First hold repair, 1,236 buffers
     - not read
     - met with the 15 ps margin
   * - After the first incremental route
     - +0.36 (37 endpoints repaired)
     - -39.0, then stuck at -20.4

One other hold miss, -74.7 ps at ``write_q[0]/SI``, came from a clock stage
that took 110 ps at FF in one route against about 30 ps in the others, with
the same placement: the clock net detoured in the congested corner. The
global router gives clock nets no priority.

Flow changes
------------

* ``route.tcl``: 60 iterations for each full route, a full route after the
  repairs judged for overflow, and the gate. The gate stops the build on any
  overflow or on timing too far off to be worth a detailed route (setup under
  -100 ps at SS, hold under -50 ps). It prints misses of the closure targets
  and lets the build go on to GDS and sign-off, which judge them.
* ``repair.tcl``: hold repair in the flow and bist modes, with a setup
  margin, and the shift pass described above. Slew sizing reads global-route
  parasitics when routes exist.
* ``cts.tcl``: the tree stage's repair keeps 100 ps of setup when it adds
  hold buffers. That cut the ``read_beat_q`` registers behind hold buffers
  only from 343 to 318.

Not run: antennas, detailed route, extraction and sign-off of this trial.
Insertion over all partitions was 642.3 ps (limit 600) and skew 82.7 ps on
placement estimates, with utilization at 79% after the tree.
