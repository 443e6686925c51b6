Lane route: markers at u_row1's north corners
=============================================

The third clean ``make signoff`` (05a53d8, build /var/cache/rel3_build) routed
the lane with 18 router markers after 30 iterations (0 in the second clean run,
3 in the tree study's trial A). ``reports/5_route_drc.rpt`` of that build puts
every one at u_row1's two north corners. The macro's box is x 114.912 to
131.632 um, y 0.576 to 42.576 um; the rows above it start 1 um higher.

.. code-block:: text

   M2 shorts    x 131.58-131.78, y 42.65-42.75   (5)   x 114.58-114.90, y 42.65-43.13 (2)
   M3 shorts    x 131.69-132.07, y 42.46-43.18   (4)   x 114.80, y 42.57-42.67        (1)
   M4 spacing / end of line against u_row1.u_macro, x 131.632 (y 41.52, 42.29), x 114.899 (y 40.03)
   V4 cut spacing  delaynet_0_clk at (114.70, 42.80); clknet_0_u_resolve.output_clk at (115.78, 50.86)

The router stood at 18 from its 22nd iteration to its 30th.

What stands at the corners
--------------------------

Read from the routed database and its DEF with two scratch scripts
(/var/cache/s4/corner):

- Above the north-west corner the first rows hold wire buffers of up to x16
  (``wire3486`` BUFx16f at x 114.912, y 43.74; ``wire3533`` BUFx12f beside it),
  the top's clock root buffer ``clkbuf_1_1__f_clk`` and ``delaybuf_2_clk``
  (BUFx12f, x 116.9 to 118.9), and the row channel's bypass registers end at
  its east side (x 111.9 to 113.6).
- The row channel's placement region reaches 6 um above the macros and ends at
  u_row1's west edge, so its cells are packed up to the corner.
- Signal nets with wires in the 1 um strip above u_row1, within 2 um of its
  corners: 50 (west) and 55 (east) in the third run, 49 and 45 in the second.
  Over the macro only M5 is free, and it runs north and south, so every
  east-west net between the row channel and the east part of the lane turns
  in this strip.

Routed again from scratch
-------------------------

A scratch session (/var/cache/s4/cleanA/clean.tcl, 13 threads) took the
wires off the 21 marked nets, the 159 nets with a wire within 0.3 um of a
marker, and the nets under the clock's spacing rule (215 nets), and ran the
detailed router again on the same guides. It started at 2,728 markers and stood
at 141 from its fifth iteration to its eighth, when it was stopped. All 141
were at the same two corners: at the fifth iteration 106 in the 5 um square
around the north-west corner (54 of them on M4) and 35 around the north-east
one. So the corners have less room than the global route counted, and routing
again does not find it.

Change
------

- ``flow/lane/place.tcl``: a placement blockage at each of the six macros'
  north corners, 2 um to each side of the corner, from the first row above the
  macro's halo (1 um) to 2.6 um above the macro's top edge, before global
  placement. The blockages stay in the database, so every later legalization
  keeps the corners free.
- A cut of half the global-route capacity of M2 to M4 at the same corners was
  tried with them and taken out again (below).

The first form of the blockages (20aa8ec) started at the macro's top edge and
reached into the channels' placement regions. The fourth clean run stopped on
it in the placement stage, where the detailed placer left 55 cells outside
its rows (DPL-0004, then DPL-0033): an end cap of a row that the halo cuts, and
cells of the row channel's group, which had lost room at its north-east
corner. The blockages now start at the first row above the halo, stop at the
edge of a channel's region, and a blockage that would cover a tap or end cap
is left out: 11 placed, 1 left out at u_bank0's west corner on the die's edge.
A scratch run of the placement and its repair at 13 threads from the third
run's grid database then passed its placement check (worst setup slack 25.7
ps after placement, 35.7 ps in the third run).

The capacity cut
----------------

``flow/lane/route.tcl`` at dd4b3b2 also took half of M2, M3 and M4 off the
global route within 2 um of each north corner, from 10 nm above the macro to
2.6 um above it. The router adjusts only the gcells strictly inside such a box
(runs/2026-12-26-top-edge-columns.rst). A box that reached 0.5 um down over the
macro, in the first form, made the router wrap the capacity of 147 edges round
to its largest value (GRT-0113, GRT-0114). With the final boxes a scratch
global route of the third run's lane printed neither warning and left no
overflow. In the fourth clean run, though, the incremental global route after
the route stage's timing repair ended with overflow of 1 in four gcells at
x 129.96 to 132.81 um, y 43.89 to 44.46 um, inside the cut at u_row1's
north-east corner, and the stage stopped there (GRT-0116, 23:27 UTC). The cut
is taken out; the blockages stay.

The same run's route stage read hold +0.1 ps in every mode after its repairs,
against +11.9 ps in the third run: its hold pass met +12.0 ps, and the setup
pass after it swapped 34 cells to faster thresholds. ``flow/lane/repair.tcl``
now runs the hold pass once more after the last setup pass.
