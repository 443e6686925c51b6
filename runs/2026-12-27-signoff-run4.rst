Fourth clean make signoff (partial)
===================================

``make signoff`` from a fresh clone in /var/cache/rel4, build
/var/cache/rel4_build (empty at the start), log /var/cache/rel4_make.log,
standard thread counts (lane 13, top 13, top early stages 2, sign-off 2 and 11
cores).

Starts
------

Three starts stopped early and were run again from an empty build, each with
the fix committed:

.. code-block:: text

   commit    start (UTC)        stopped at                     cause
   20aa8ec   2026-12-26 22:30   lane placement, 3 min          corner blockages: 55 cells outside rows (DPL-0033)
   dd4b3b2   2026-12-26 22:46   stopped by hand in the route   capacity cut from 0.5 um below the macros wrapped round (GRT-0113/0114)
   dd4b3b2   2026-12-26 22:57   lane route, 23:27              incremental global route overflowed inside the corner cut (GRT-0116)
   c03d35c   2026-12-27 00:05   running at landing

(runs/2026-12-26-lane-corners.rst). The run of c03d35c took in two later
commits by ``git pull`` in its clone before the stages that read them had
started: 66ab22b (bench and test cases only, before the lane's sign-off) and
c0e7671, whose route stage of the top was already in the clone from the
previous start. No file that a finished stage had read changed.

Wall times
----------

.. code-block:: text

   rdec_lane.1_synth .. 4_cts        00:05:15  00:12:22     7 min
   rdec_top.1_synth .. 3_scan        00:12:33  00:30:03    17.5 min (beside the lane's route)
   rdec_lane.5_route                 00:12:22  01:26:06    73.7 min
   rdec_lane.5_vt                    01:26:06  01:28:56     2.8 min
   rdec_lane.6_final, views, GDS     01:28:56  01:29:49     0.9 min
   rdec_top.4_cts                    01:29:44  01:37:58     8.2 min
   signoff.rdec_lane (2 cores)       01:32:33  02:01:50    29.3 min
   rdec_top.5_route                  01:37:58  02:51:33    73.6 min
   rdec_top.5_eco                    02:51:33  03:42:59    51.4 min (full reroute after DRT-1231)
   rdec_top.6_final                  03:42:59  running

Lane
----

- Placement: 11 corner blockages, 1 left out over an end cap at u_bank0's west
  corner on the die's edge.
- Tree stage: latest sink 264.6 ps at SS (register ``u_land.target_q[1][0]``),
  against 240.9 ps in the third run; setup +6.8 ps, hold +6.0 ps.
- Route stage: setup +9.8 ps, hold +11.4 ps after its repairs (the hold pass
  now runs again after the last setup pass). The detailed route ended with
  **no marker** after 30 iterations, 4 at iteration 21; none at u_row1's
  corners after iteration 15.
- Threshold-voltage stage: -2.47 to +2.93 ps at SS with 21 cells swapped,
  hold at FF 6.64 ps.

Lane sign-off: **SIGNOFF FAIL** on three checks. Routing, DRC, IR (0.412%),
power (26.57 mW), slack (setup +2.9 ps at SS, hold +6.6 ps at FF) and the rest
passed.

.. code-block:: text

   lvs/wells         9 n-wells reach no tap: 59.265,45.09 um, 59.265,44.55 um, 36.882,45.09 um, 90.018,45.09 um, ...
   clocks/port_skew  func and bist, SS 62.9 ps, TT 65.8 ps, FF 71.1 ps (at most 50); u_mbist.bist_fail at 282.5 ps, mean 219.5 ps at SS; 66 of 389 port registers over
   electrical/slew   SS: _26354_/A2 341.2 ps, _26350_/Y 332.2 ps (at most 320); FF: clkbuf_leaf_22_clk_regs/A 329.3 ps and 4 more

The figures: clock latency 219.5 ps, skew 98.3 ps, cell area 2,987.3 um2,
198,473 um of wire.

Causes, read in scratch sessions:

- Wells: the filler leaves a placement blockage empty, and the row pieces
  between two corner blockages above the channels (x 53.7 to 64.8 um and
  the like, y 44.3 to 45.2 um) have no tap of their own. ``flow/lane/final.tcl``
  now removes the blockages before the fill. The final stage run again with it
  on this run's threshold-voltage database (scratch clone /var/cache/s4/fin,
  4 threads) gave a lane whose ``signoff ... --only lvs`` passed 7 of 7 items.
- Clock: the routed lane's latest register is ``u_parse.block_end_q[0]`` at
  307.7 ps at SS, 43 ps after the tree stage's estimate. On its path the net
  ``clknet_2_2__leaf_clk_regs`` takes 99.4 ps of wire and reaches its leaf
  buffers with 300 ps of slew. Its driver ``clkbuf_2_2__f_clk_regs`` stands at
  (112.3, 31.6) um in the row channel, west of u_row1, and all 13 of its leaf
  buffers at x 145 to 170 um, east of the macro, so the net goes round the
  macro's north corner. The tree builder had put it on the macro and the
  legalization moved it to the west side. The same net gives the slew misses
  at FF. ``flow/lane/cts.tcl`` now moves a tree buffer whose every load lies
  across a macro to the centre of its loads before the legalization. On this
  run's placement (scratch, 4 threads) it moved 4 buffers. A global route of
  each tree database with clock arrivals on its parasitics (scratch):

  .. code-block:: text

     tree database           registers SS     gated SS        SRAMs SS        latest
     this run's              194.0 - 336.6    196.1 - 272.5   184.2 - 255.2   336.6
     with the buffers moved  199.5 - 256.6    195.9 - 264.4   181.3 - 255.9   264.4

  Neither change has been through a route and sign-off yet.

The lane's view gave the top a clock tree path of 142.7 to 258.7 ps (158.6 to
215.8 in the third run).

Top
---

- Tree stage: lane clock pins at 373 ps, estimate over all partitions 632.0 ps
  of insertion and 116.3 ps of skew, most of it the lane's own spread above;
  setup -27.8 ps at SS (``u_lane7/scan_in[0]``), hold +10.0 ps at FF.
- Route stage: the 16 gcell columns at the lanes' east and west edges were
  closed to M7 (M7 capacity 1,636,560 in the final global route against
  1,647,318 in the first), with no overflow in any full route. Repairs on the
  final route left setup -18.8 ps at SS (``u_merge.u_gate_skid.u_icg/ENA``),
  hold +13.7 ps at FF and 12 pins over the slew limit; the gate let the
  detailed route start.

- Detailed route (73.6 min, to 02:51:33): markers by iteration 36,667, 8,678,
  7,246, 360, 89, 18, 18, then 2 from the eighth iteration to the thirtieth
  (second clean run: 13 at the end, release 1.0: 8). **None stands at an east
  edge.** Both are at u_lane1's west edge, the column with only 0.036 um
  outside the lane:

  .. code-block:: text

     Metal Spacing  net _11074_ against u_lane1, M2, (23.963, 157.860) - (23.976, 157.878)
     Short          net _11103_ against u_lane1, M6, (23.976, 155.072) - (23.979, 155.104)

  They come in on M2 and M6, horizontal layers, which the change leaves open
  in that column. The west edges carry no pins, so those layers can be closed
  there too, or the lanes moved 36 nm west so that the west column's west edge
  falls on a gcell boundary. Neither is tried yet.

- ECO stage (from 02:51:33): on extracted parasitics setup -35.9 ps at SS and
  hold -2.4 ps at FF; after its repairs (11 new cells, 3 moved or resized, 2
  threshold swaps, 31 nets changed) setup -0.4 ps at SS and hold +8.9 ps at FF
  on its estimates. Its detailed route then met a pin without an access point
  (DRT-1231) and took the wires off all 50,782 signal nets to route the top
  again on its guides, as in the second run. The stage ended at 03:42:59
  (51.4 min) with **33 markers**: 1 of the route stage's (u_lane1's west edge,
  M6), 4 more against u_lane1's west edge (M2 and M6 shorts and spacing), and
  28 between signal nets of the top, among them 6 M2 shorts of net20973 with
  ``in_data[155]`` and net12757 at y 168.3 um in a row channel, 5 M2 shorts of
  net16879 with net12038 and 4 M5 shorts of net13624 with net12444. A full
  reroute on the route stage's guides therefore ends worse than the route
  stage itself (2).

The final stage started at 03:43 UTC. The machine that held the run was then
replaced, and its build folder went with it, so the top of this run has no
final database and no sign-off figures.
