Top merge strip: width, lane edge bands and placement density
=============================================================

The detailed route of runs/2026-12-25-top-route.rst stopped converging in
the merge strip. This record covers a rebuild of the top from its floorplan
with a wider strip, a change to the route stage that the rebuild showed
to be needed, and five placement trials on the strip's density. Every build
uses the synthesized netlist and the lane views of that record (routed lane,
no ECO). Seven threads each. Timing is func at SS unless said otherwise.

Where the 32 um strip's markers were
------------------------------------

The iteration 5 report of the stopped detailed route (8,253 markers) was
read by position and layer:

.. code-block:: text

   x:  384-416 um: 8,231    elsewhere: 22
   y:  60-80: 2,088   80-100: 5,040   100-120: 625   others: under 250 a band
   layers: M2 1,349  M3 2,551  M4 2,177  M5 943  M6 272  M7 85  V2-V6 849
   types: end-of-line keep-out 3,584, short 2,234, spacing 754,
          end-of-line spacing 738, cut spacing 693, cut short 156

Most markers stand where the lowest row channel (y 82 to 94 um) meets the
strip. The strip's cell density, by 10 um bands of 5_grt.odb, was 0.59 to
0.75, highest at y 70 to 100 um (0.75).

44 um strip (make top-route)
----------------------------

``flow/top/floorplan.tcl`` now makes the east strip 44 um wide (die
428.2 x 327.5 um, against 416.2 x 327.5 um). The east fence holds 5,037 um2
of cells in 13,595 um2 after synthesis (37%). The floorplan check
(``flow/check/floorplan.tcl``, top level, on this build's 3_scan.odb with the
lane's 3_place.odb) passed 23 of 23 items, the east strip at 44.010 um.

.. list-table::
   :header-rows: 1

   * - Point
     - 32 um strip (runs/2026-12-25-top-route.rst)
     - 44 um strip
   * - setup at SS, placement
     - +1.5 ps
     - +8.9 ps
   * - setup at SS after the tree's repair
     - +1.5 ps
     - -15.9 ps, one endpoint
   * - insertion, skew over all partitions
     - 619.2 ps, 71.0 ps
     - 619.0 ps, 70.9 ps

The endpoint after the tree is ``u_merge.u_gate_output.u_icg/ENA``: the
``m_axis_tready`` input, 500 ps after the port registers' clock (587.7 ps
here), reaches the output register's clock gate, whose own clock arrives at
321.6 ps, through five cells (-17.5 ps on a check from placement
estimates).

The first route stage run (old route.tcl) ended its first global route with
6 gcells over capacity after 60 extra iterations, all at x 383.61 to
384.18 um, y 101 to 124 um, with capacity 0. That gcell holds the outer edge
of u_lane5 (x 384.156 um) and the route stage's band obstruction at x 383.837
to 383.957 um on M1 to M6, which cut every horizontal track of it. The run
was stopped.

Route stage change (commit "Top route stage: lane edge bands ..."): the
bands are added just before the detailed route, and only the final full
route's overflow (and congestion left by the repairs' incremental routes)
stops the stage. The rerun from the same tree database:

.. code-block:: text

   global route, first:    0 gcells over capacity   (clear after 8 extra iterations)
   global route, repaired: 0 gcells over capacity   (9)
   global route, final:    0 gcells over capacity   (10)
   repair 1 on the final route: setup -34.3 ps at SS, 27 pins over the slew limit
   repair 2 on the final route: setup -29.6 ps at SS, 16 pins over the slew limit
   repair 3 on the final route: setup -29.6 ps at SS, 0 pins over the slew limit
   func ss setup -29.6 ps (tns -47.9 ps, 2 endpoints at u_gate_output)  hold at FF +5.6 ps
   lane edge obstructions: 144
   detailed route: iteration 0 63,732 markers (13 min 35 s), iteration 1 34,660 (12 min 46 s)

The 32 um build's full routes needed 37 to 60 extra iterations. Its
detailed route had 64,922 and 32,416 markers after the same two iterations,
so the wider strip gained nothing there, and the run was stopped in
iteration 2.

Why the wider strip did not help
--------------------------------

The strip's cell density by 10 um band (x from 384.7 um), 44 um build:

.. code-block:: text

   y um        0    20   40   60   80   100  120  140  160  180  200  220  240  260  280  300  320
   3_place   0.01 0.05 0.38 0.54 0.57 0.62 0.65 0.62 0.58 0.60 0.58 0.55 0.49 0.35 0.24 0.20 0.18
   5_grt     0.01 0.07 0.43 0.65 0.71 0.74 0.83 0.78 0.67 0.71 0.65 0.70 0.55 0.40 0.26 0.24 0.18

The global placer spreads cells only until no bin exceeds its target
(``-density 0.6``), so it packed the merge into the middle of the strip at
about 0.6 and left its ends nearly empty. The strip's cells then grew from
6,196 um2 at placement to 7,059 um2 after the tree and 7,393 um2 after the
global route (29,703, 33,442 and 36,245 cells; 11,992 flops), and the middle
reached 0.65 to 0.83, denser than the 32 um strip, whose fence was full at
placement.

Placement trials on the 44 um strip
-----------------------------------

Each was built in a scratch worktree from the floorplan, uncommitted.

.. list-table::
   :header-rows: 1

   * - Trial
     - Strip density at placement
     - Setup at SS, placement (budget -50 ps)
     - Later
   * - global target 0.42, west band sized at 40% (from 50%)
     - not read
     - -63.4 ps, ``u_dispatch.in_kind[0]`` to ``u_merge.g_lane[1].tag_write_q``
     - taken on by hand, below
   * - global target 0.5, west band at 45%
     - not read
     - -68.4 ps, ``u_dispatch.in_kind[0]`` to ``u_lane0/in_kind[0]``
     - stopped by the placed gate
   * - global target 0.5, west band at 50%
     - 0.41 to 0.50 over y 10 to 300 um
     - -106.7 ps, the same broadcast to ``u_lane0``
     - stopped by the placed gate
   * - target 0.6, routability-driven placement
     - 0.42 to 0.62 over y 50 to 260 um (inflation +0.16%)
     - +16.2 ps
     - stopped; little change from the 44 um build
   * - all cells at 0.6, then the merge's group alone at 0.45 with every
       other cell held
     - 0.45 to 0.55 over y 10 to 300 um
     - -2,069.5 ps, ``u_dispatch.take_q`` to ``next_lane[0]``
     - stopped by the placed gate

The second pass of the last trial spread the merge's gates that feed the
dispatch's lane choice along the whole strip, so that path crossed the die
twice through 35 repeaters. A lower target for the whole top spread the
broadcast's repeaters and the dispatch too, and its repeater chains to the
lanes missed the placed budget. The placement stage's repair only sizes and
swaps cells. With rebuffering allowed in its first pass (``repair_timing``
without ``-sequence``, target 0.42, west band at 40%) that pass ended at
+0.65 ps in the flow mode, and the placed gate still read -63.4 ps on the
same ``in_kind[0]`` to ``tag_write_q`` path in func mode; the difference
between the two was not traced.

A 52 um strip was built beside these at target 0.6 (placement +14.6 ps,
after the tree +3.2 ps) and stopped at its first global route, since the
target, not the width, sets the density of the merge's cells.

Target 0.42 past the placed gate (diagnostic)
---------------------------------------------

The first trial was taken on by hand past its placed gate
(``make -o build/rdec_top/3_place.odb top-route``), to see the timing and the
router on a sparser strip. It cannot land: it misses the placed budget.

.. code-block:: text

   after the tree's repair: setup +1.2 ps at SS, hold +10.0 ps at FF, insertion 619.5 ps, skew 71.0 ps
   first global route: 0 gcells over capacity
   repair on it: setup -176.3 ps at SS (u_ingress.marker_q[50]), 418 endpoints, then -100.8 ps
                 (u_ingress.marker_q[86]), 360 endpoints, after 1,800 iterations
   repaired route: 0 gcells over capacity (clear after 22 extra iterations; first 26, final 28)
   repair 1 on the final route: setup +1.3 ps at SS, 1 pin over the slew limit
   repair 2 on the final route: setup +1.3 ps at SS, 0 pins over the slew limit
   gate: global route meets the closure targets; hold at FF +13.6 ps, at TT +22.7 ps
   strip density after the final route: 0.43 to 0.62 by 10 um band, 34,564 cells, 7,381 um2
   detailed route: iterations 0 to 7: 32,575, 6,866, 5,964, 438, 171, 127, 131, 111 markers
                   (44 um strip at target 0.6: 63,732 and 34,660 after iterations 0 and 1);
                   30 after about 14 iterations, 12 after 28, still running when this was recorded

The ingress lost setup at the first global route, in a west band made taller
for the lower target, and the repairs on the later routes won it back.
Iterations 4 to 7 took 20 s to 4 min each. Of the 127 markers in the
iteration 5 report, 85 stand at x 380 to 400 um, y 160 to 180 um, most of
them shorts on M2, M3 and M6 at x 383.5 to 385.3 um, y 162.7 to 163.6 um:
the northeast corner of ``u_lane5`` (384.156, 163.626 um), where the nets
from the row channel above it turn into the strip. The lane edge bands,
which the global router no longer sees, close part of that corner to the
detailed router. Another 30 stand at the west lanes' pin edges
(x 180 to 200 um).

Target 0.5 with a sizing repair after the moves (committed)
-----------------------------------------------------------

The repeaters that the placement stage's repair puts on the dispatch's
broadcast stand over the lanes, and the stage then moves each one to the
nearest edge of its lane. On the 0.42 trial ``wire15820`` and ``wire15819``
moved from y 291 and 304 um (over ``u_lane3``) to the channel at y 256 um,
and ``wire15761`` from 313 to 256 um, which left stages of 82 to 139 ps on
the path to ``tag_write_q``. Allowing the first repair to rebuffer did not
change that path (-63.4 ps, the same cells). ``flow/top/place.tcl`` now
places at the target of 0.5, the west band's own utilization, and sizes the
paths again after the moves and the legalization (``repair_design``, then
``repair_timing`` with unbuffer, sizeup, swap and Vt swap):

.. code-block:: text

   cells moved off the lanes: 1,405
   placed gate: worst setup slack +0.7 ps, limit -50 ps      (-106.7 ps at 0.5 without the second repair)
   strip density at placement: 0.41 to 0.50 by 10 um band over y 10 to 300 um, 30,354 cells, 6,408 um2

The same build was taken on by ``make top-route`` in its scratch worktree:

.. code-block:: text

   after the tree's repair: setup +0.8 ps at SS, hold +10.2 ps at FF, insertion 619.3 ps, skew 71.0 ps
   global route, first:    0 gcells over capacity   (clear after 38 extra iterations)
   global route, repaired: 0 gcells over capacity   (27)
   global route, final:    0 gcells over capacity   (40)
   repair 2 on the final route: setup -9.5 ps at SS, 0 pins over the slew limit
   gate: global route meets the closure targets; func and bist setup -9.5 ps at SS (one endpoint), hold +9.8 ps at FF

Its detailed route was still running when this record was written.
