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

Tree of the merge's wide clock gates
------------------------------------

The skew behind the ``read_beat_q`` misses came from three clock gates of the
merge (read, skid and output), each clocking about 570 registers in a column
6 to 21 um wide over the 300 um height of the east strip. The tree builder
grows a single subtree under each gate, and the read gate's registers spread
from 415.6 to 468.7 ps at FF (the entry gates' registers, 401 to 431 ps). The
read gate's far end also set the top's last register, 98 ps after the lanes'
last, which put three delay buffers ahead of the lanes.

``cts.tcl`` now moves a gate whose registers span more than 150 um to their
middle and gives its registers seven zones, each with a root buffer on the
gate's net, balanced like the other zones, and each such gate is a zone by
itself on its branch. A repeater line under the gate was tried first. The
builder buffered it again and the far zones came 37 ps after the near ones
(insertion 619.3 ps, 1,797 hold buffers). The lanes' delay count is now rounded
up. Rounded down, the top's last register came 28.5 ps after the lanes' last
with no lane delay, and the skew was 117.9 ps. Figures are from the tree stage
on the same provisional views, placement parasitics, SS unless marked.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Insertion over all partitions
     - 642.3 ps
     - 604.3 ps
   * - Skew over all partitions
     - 82.7 ps
     - 66.6 ps
   * - Read, skid and output gates' registers at FF
     - 415.6 to 468.7, 375.7 to 443.4, 398.2 to 424.7 ps
     - 382.3 to 395.6, 383.1 to 399.3, 384.9 to 398.9 ps
   * - ``read_beat_q[144]`` hold at FF
     - -27.8 ps
     - +39.4 ps
   * - Hold endpoints found by the repair, hold buffers
     - 1,316, 4,369
     - 618, 1,710
   * - func and bist setup at SS, hold at FF after repair
     - +1.0, +8.6 ps
     - +4.4, +10.2 ps

Of the 618 hold endpoints left, 585 are the ``s_axis`` inputs into
``u_ingress``. Their minimum input delay is 0 from the mean port register,
and the 5% derate alone costs about 45 ps at FF. Two kinds of path got less
setup before repair, which closed both: far ``read_beat_q`` registers (-16.7 to
-53.2 ps on ``read_beat_q[541]``) and the wide gates' enables, whose gates now
sit about 200 ps ahead of their registers (``u_gate_output`` from
``m_axis_tready`` -59.6 to -99.7 ps). The last 4.3 ps of insertion come from
the lane's own last register.
