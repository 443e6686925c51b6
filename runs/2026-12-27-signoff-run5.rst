Fifth clean make signoff (stopped at the top's route)
=====================================================

``make signoff`` from a fresh clone of 81c3d76 in /var/cache/rel5, build
/var/cache/rel5_build (empty at the start), standard thread counts (lane 13,
top 13, top early stages 2, sign-off 2 and 11 cores), from 09:08 UTC. The
machine that held the fourth run had been replaced, and that run's build with
it, so the fourth run's top has no sign-off (runs/2026-12-27-signoff-run4.rst).

This run was stopped at 11:20, during the top's route, once its lane route had
shown a cause of router markers that the lane's floorplan can remove. Its
figures below decided the changes that the sixth run carries.

Starts and changes taken in
---------------------------

- 89f51fb (the top's west lane column one site west) was committed while the
  run's top floorplan had already run on the old one. ``make signoff`` was
  stopped at 09:45, during the lane's route; the route's own process was left
  to finish and wrote ``5_route.odb`` at 10:08. The top's early stages were
  run again by ``make top-scan TOP_EARLY_THREADS=2``.
- The top's grid stage then stopped on its bump check: the die is 0.054 um
  narrower (427.248 um), and the sign-off configuration's feed points were the
  old ones. flow/top/bump_sources.py wrote them again (177122e).
- ``make signoff`` was started again at 10:33 with a route clean-up stage for
  the lane (4685d15), which was taken out again (a22ffa4, below), and once more
  at 10:52 without it.

.. code-block:: text

   rdec_lane.1_synth .. 4_cts        09:08:22  09:15:18     7 min
   rdec_lane.5_route                 09:15:18  10:08:43    53.4 min (no stage_times line: its make was stopped)
   rdec_top.1_synth .. 3_scan        10:09:24  10:24:51    15.5 min (second pass, new floorplan)
   rdec_lane.5_vt                    10:52:52  10:54:47     1.9 min
   rdec_lane.6_final, views, GDS     10:54:47  10:55:34     0.8 min
   rdec_top.4_cts                    10:55:30  11:03:03     7.6 min
   rdec_top.5_route                  11:03:03  stopped at 11:20

Lane
----

- Tree stage: it moved 4 tree buffers whose loads all lay across a macro
  (``clkbuf_2_2__f_clk_regs`` from (115.4, 31.6) to (162.9, 18.5) um among
  them, the buffer that detoured round u_row1 in the fourth run). Macro clock
  latency 168.1 to 242.4 ps at SS.
- Route stage: setup +11.1 ps and hold +11.6 ps on its estimates after its
  repairs. The detailed route ended with **4 markers** after 30 iterations,
  all on M4 against u_row1's east edge (x 131.632 um, y 41.6 to 42.6 um): three
  metal spacings and one end-of-line spacing of ``net3099``, ``net1456`` and
  ``net3164``, which pass the macro's north-east corner on their way south.
  From the tenth iteration on every marker stood at that corner (64, 11, 5, 4
  and 4 at iterations 10, 15, 20, 25 and 30); the early markers at u_bank1's
  west edge (x 28.45 um) had gone by then. A picture of the corner showed
  dense M3 and M5 running south beside the macro's east edge.
- Threshold-voltage stage: setup +4.16 ps at SS, hold +7.00 ps at FF (shift),
  no cell swapped ("round 1: 0 swapped").

The lane's sign-off was stopped with the run, before it wrote a report.

Route clean-up trial
~~~~~~~~~~~~~~~~~~~~

A stage between the route and the threshold-voltage stage (flow/lane/clean.tcl
of 4685d15) took the wires off the three marked nets and the 57 clock nets
under the tree's spacing rule, and routed them again in a new session with
every other wire kept, as the ECO stages do (flow/common/eco_route.tcl). No pin
access point had moved. The router stopped on DRT-1231 at
``u_land.in_data_q[152]/SE`` (net ``net353``, untouched) in its first
iteration; with that net's wires off too, it went from 1,132 markers after
iteration 0 to 603, 588, 550, 536, then 525 at iteration 5 and 513 at 10 and
15, many of them on the rerouted clock nets. It was stopped there and the stage
taken out of the chain (a22ffa4).

The cause: gcell slivers at macro edges
---------------------------------------

The global router's gcells are 0.57 um wide from the origin. The lane's
macros sat on a 0.432 um grid, so some side edges left only a sliver of their
gcell column outside the macro. The router still gives such a column tracks,
and the detailed router must then put wires against the macro, as the top's
lane edges showed (runs/2026-12-26-top-edge-columns.rst). Part of each edge's
gcell column outside the macro, in this run:

.. code-block:: text

   macro      west edge  outside   east edge  outside
   u_bank0       0.864    0.294      17.584    0.086
   u_bank1      28.512    0.012      45.232    0.368 (back edge)
   u_program    45.360    0.330 (back)  53.720  0.430
   u_default    64.800    0.390      81.520    0.560 (back edge)
   u_row0       81.648    0.138 (back)  98.368  0.242
   u_row1      114.912    0.342     131.632    0.038

The two edges with markers in this run are the two thinnest slivers that face
open core or a channel: u_row1's east edge (0.038 um, all 4 final markers) and
u_bank1's west edge (0.012 um, early markers).

Change (ff65e0d, flow/lane/floorplan.tcl): each macro moves east by the grid
step until every edge that faces a channel or open core lies on a gcell
boundary or leaves at least 0.2 um outside. The lane's floorplan stage on this
run's synthesized netlist, alone:

.. code-block:: text

   u_bank0    MY  at    1.296  gcell outside west 0.156 east 0.224
   u_bank1    R0  at   28.944  gcell outside west 0.444 east 0.506
   u_program  MY  at   45.792  gcell outside west 0.192 east 0.568
   u_default  R0  at   65.232  gcell outside west 0.252 east 0.128
   u_row0     MY  at   82.080  gcell outside west 0.000 east 0.380
   u_row1     R0  at  116.208  gcell outside west 0.498 east 0.452

u_row1's channel widens from 16.2 to 17.4 um; the outline is unchanged. This
change, and a floor of 0.15 um after it, piled the row buffers' registers into
the row channel's south end and was taken back
(runs/2026-12-27-signoff-run6.rst).

Top
---

On the lane above, with the west lane column at 23.922 um (89f51fb):

- Floorplan: west strip 23.922 um; the lane columns leave 0.552 and 0.204 um
  (west column, west and east edges) and 0.384 and 0.372 um (east column) of
  their gcells outside. The grid stage warned of two vias between M5 and M6
  not inserted at x 197.69 um (PDN-0110), 0.1 um east of the west column's
  east edge; its power grid check passed.
- Tree stage: lane clock pins at 358.9 to 359.3 ps, the lane's registers
  152.4 to 211.8 ps inside (142.7 to 258.7 ps in the fourth run); over all
  partitions **insertion 571.2 ps and skew 59.9 ps** on the stage's estimates
  (632.0 and 116.3 in the fourth run; limits 600 and 100). Setup +2.6 ps at
  SS, hold +10.1 ps at FF, 1,297 hold buffers.
- Route stage: the first global route left no overflow, and the check of the
  router's 0.57 um grid passed. The run was stopped during the final global
  route.
