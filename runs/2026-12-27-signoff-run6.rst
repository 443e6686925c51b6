Sixth clean make signoff
========================

``make signoff`` from a fresh clone of ff65e0d in /var/cache/rel6, build
/var/cache/rel6_build (empty at the start), standard thread counts, from 11:20
UTC. It carries the changes that the fifth run decided
(runs/2026-12-27-signoff-run5.rst): the top's west lane column one site west,
the top ECO's routing procedures, and the lane's macros moved off gcell slivers.

First attempt: lane floorplan with a 0.2 um sliver floor (ff65e0d)
-------------------------------------------------------------------

Macros at 1.296, 28.944, 45.792, 65.232, 82.080 and 116.208 um: every macro one
grid step (0.432 um) east of the fifth run's, and u_row1 three, so that its
east edge left 0.452 um of its gcell outside. The row channel widened from
16.544 to 17.408 um.

- The lane's route stage stopped in the incremental global route after its
  timing repair: ``[ERROR GRT-0183] Net clknet_0_u_row0.bypass_clk: heap
  underflow during 3D maze routing``.
- With the tree's spacing rule taken off every net before the first global
  route (3b4bef6, 55 nets), the route stage passed that point (setup +9.7 ps,
  hold +10.5 ps on its estimates after the repairs), but its detailed route
  stood at 4,509, 2,445, 2,027 markers after iterations 0 to 2 and 1,458 after
  iteration 10, against 231 at iteration 5 in the fifth run. Of the 1,242 in
  the report after iteration 10, 830 lay in the row channel's south end
  (x 100 to 120 um, y 0 to 10 um), 203 at the port edge's north end (x 160 to
  180 um, y 60 to 70 um) and 180 at u_row1's north-west corner. The tree
  stage's placement showed the row buffers' cells piled in a wedge against
  u_row1's west edge in the channel's south 9 um, where the fifth run had them
  spread up the channel's east wall. The route was stopped at 12:42.

Both changes were taken back (56a9c39 reverts the spacing rule's removal), and
the sliver floor lowered to 0.15 um (df6ef14): every macro then moves exactly
one grid step from the fifth run's, every channel keeps its width, and
u_row1's east edge leaves 0.176 um of its gcell outside (0.038 um in the fifth
run).

Second attempt (df6ef14)
------------------------

``make signoff`` again in the same clone from 12:45, which redoes the lane from
its floorplan and the top from its synthesis (the top's early stages read the
lane's tree-stage views).

The lane's route stood at 12,098 markers after iteration 0 and 4,339 after
iteration 1, against 11,079 and 2,488 in the fifth run. The tree stage's
placement again showed the row buffers' registers piled in the row channel's
south end. The run was stopped at 13:16.

Placement trials
----------------

The lane's floorplan and placement stages alone (two threads, from this run's
synthesized netlist; ``make build/rdec_lane/3_place.odb`` in scratch clones),
counting the row buffers' bypass registers (``u_row*.bypass_q``, 128 in all)
in the 10 um of the row channel west of u_row1 and the south 9 um:

.. code-block:: text

   floorplan                                            registers there
   fifth run's (81c3d76), this placement at 2 threads              10
   fifth run's, its own placement at 13 threads                    10
   only u_row1 one step east (115.344 um)                           67
   every macro one step east (df6ef14, u_row1 at 115.344 um)        76

The placement does not depend on the thread count here, and any move of
u_row1 off 114.912 um piles the registers up, whether or not the channel's
width changes. The cause in the placement stage is not found. The lane's
floorplan is back to the fifth run's (00a9cdd), which leaves the 0.038 um
sliver at u_row1's east edge and the fifth run's 4 markers there open.

Top on the fifth run's lane
---------------------------

Since the lane's stages are again those of 81c3d76, the fifth run's build
(lane through its views, top through its tree stage) matches the current
files. A copy of it (/var/cache/rel7_build, sign-off folder emptied) in a
clone of 00a9cdd runs ``make signoff`` from 13:17, which starts at the top's
route; the lane's views and reports were written again, since the clone's
files are newer than the copied build.

Lane sign-off (the fifth run's lane)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/rdec_lane.toml -j 2`` from ``make signoff`` in the copy,
13:17 to about 13:50: **SIGNOFF FAIL**.

- routing: the 4 router markers at u_row1's east edge (pending row).
- electrical: 8 pins over the 320 ps slew limit at SS in every mode, worst
  ``_26490_/A2`` 437.5 ps and ``_26484_/Y`` 411.4 ps, an AO21x1 in the row
  channel driving a load east of u_row1 round the macro (pending row).
- record: cell area 2,887.7 against 3,020.4 um2 and wire 193,445 against
  200,870 um recorded from the second run (pending rows).
- lvs and clocks failed only because nothing failed under their pending rows
  any more: the n-well taps (the final stage's removal of the corner
  blockages before the fill) and the port registers' skew (the tree stage's
  buffer moves) are fixed, and both rows are removed.

Figures: setup +4.16 ps at SS and hold +7.0 ps at FF (shift), clock latency
222.7 ps, skew 60.0 ps, port skew 41.9 ps (limit 50), clock slew 27.0 ps, IR
drop 0.388%, power 26.04 mW, DRC clean, mutants 100% and 100%, line and
branch coverage 99.1% and 99.2%.

Top route
~~~~~~~~~

``rdec_top.5_route`` 13:17:25 to 14:15:06 (57.7 min). Final global route: M7
capacity 1,635,223 against 1,645,981 in the first (the lanes' edge columns
closed), no overflow. Repairs on it left setup **+1.7 ps at SS** and 17 pins
over the slew limit through three rounds (the gate passed with that miss;
the fourth run had -18.8 ps there). The detailed route's markers by
iteration: 35,271, 8,374, 7,081, 358, 32, 5, 5, then **0** at the eighth
(fourth run: 2 at u_lane1's west edge after 30; second run: 13). With the west
lane column one site west, no lane edge leaves a sliver of a gcell outside.

Top ECO
~~~~~~~

``rdec_top.5_eco`` 14:15:06 to 15:13:53 (58.8 min), the first run of the
stage's new routing procedures (flow/common/eco_route.tcl):

.. code-block:: text

   flow mode, extracted: setup -16.3 ps at SS, hold -3.2 ps at FF (shift at SS -6.7 ps)
   flow mode, after the repairs: setup 20.2 ps at SS, hold 8.1 ps at FF (estimates)
   cells: 20 new, 1 moved or resized, 4 of another threshold voltage only, 0 removed
   nets: 44 changed, 22 of them lost their wires
   pin access: 0 routed nets with a pin whose access point moved lost their wires
   attempt 1: DRT-1231 at u_merge.g_lane[4].g_column[1].g_entry[2].entry_q[63]/D; its net lost its wires
   attempt 2: 1,991, 755, 655, then 606 markers from iteration 3 to 30, all in the merge strip
   pass 2: the 285 nets of those markers lost their wires; 3 markers
   pass 3: the 1 net of those lost its wires again; 3 markers

No full reroute was needed, against the fourth run's 33 markers after one.
The 3 markers left are shorts on M4, M5 and M6 of ``net20306`` against
u_lane1's obstruction at (197.27 to 197.35, 148.46 to 148.52) um: the net of
a new wire buffer (``wire20308``, BUFx16f) reaches ``u_lane1/in_data[143]``,
whose M4 pin runs from 197.346 to 197.586 um, and the router stacked its vias
at the pin's inner end, so that their pads reach 0.08 um past the pin into the
lane's keep-out. The route stage reaches the same pins without markers.

Final stage 15:13:53 to 15:25:10, GDS by 15:25:35. Layout picture of the
top's final database (the stage's own picture, reduced to 32 colours):
runs/img/top_final_run6.png.

Top sign-off
~~~~~~~~~~~~

``signoff run signoff/rdec_top.toml -j 11`` from ``make signoff``, 15:26 to
16:09: **SIGNOFF FAIL**, 24 checks passed.

.. code-block:: text

   FAIL  clocks       port_skew/func/SS/clk and bist: 54.9 ps (at most 50), scan_lockup_30_0/CLK at 559.1, mean 504.2; 5 of 1244 port registers over
   FAIL  electrical   slew at SS in every mode: 8 pins over; worst clock_spine_zone_n1/A 351.6 ps, clock_spine_zone_4_delay_1_0/A 326.1 ps (at most 320)
   OPEN  routing      the ECO's 3 shorts of net20306 against u_lane1 (pending row)
   FAIL  levels       the lane's report says FAIL
   FAIL  record       cell area 9852.3 um2, recorded as 10178

Passed among others: slack (63 of 63; setup +4.8 ps, hold +4.3 ps), drc,
lvs, ir (1.377%), power (245.1 mW), grid, corners, parasitics, sdc,
constrained, exceptions, crossings, equivalence, gate-level simulation,
mutants and coverage. Clock latency 504.2 ps and skew 85.1 ps in the
sign-off's figures.

The project's own checks in the same ``make signoff``: every floorplan, scan
chain, threshold-voltage, scan simulation, BIST and reset check passed. The
flat timing passed in every mode and corner (func at SS: setup +4.8 ps, hold
+29.7 ps; at FF hold +6.4 ps; shift at FF hold +4.3 ps), but its clock check
in func at SS stopped with an error: with the clock gates' enables
disconnected, report_clock_skew named ``u_lane1/u_row0.bypass_q[1]`` as the
hold skew's target, a register whose clock is stopped in that mode and which
the check leaves out of its sinks. Before that it read an insertion of
556.1 ps (limit 600), a spread of 88.7 ps over 37,975 sinks (limit 100) and a
setup skew of 85.7 ps. This is a fault of the check, listed under
``top-clock-skew`` in signoff/pending and not yet mended.
