Seventh run: make signoff on a copy of the sixth run's build
============================================================

``make signoff`` from a fresh clone of 5fee9de in /var/cache/rel8, on a copy
of the build of the run on the fifth run's lane (/var/cache/rel7_build, whose
stages match the files of 5fcca4f), standard thread counts (lane 13, top 13,
top early stages 2, sign-off 2 and 11 cores), from 16:49 UTC. The stamps hash
their inputs' content, so make ran again only the stages whose inputs changed:
the lane from its route stage on, and the top from its tree stage on. The
top's stages up to scan stitching were kept; the lane's early views were
written again, since the clone's files are newer than the copied views, and
came out the same, so the top's early stamps held.

Changes taken in (the first from the start, the others pulled into the clone
at 17:25, before make reached the top's tree stage):

- 5fee9de, lane route: M2 and M4 blocked from pinless macro side edges to the
  gcell boundary where less than 0.2 um of the column lies outside the macro,
  and slew repaired once more after the timing repair, then hold
  (runs/2026-12-27-lane-slew.rst).
- a087acd, flat clock check: clock gates that a mode stops are cut from the
  clock before the skew report.
- 861334d, top tree: a group's common delay is a root buffer; top ECO: its
  incremental global route closes M7 in the lanes' edge columns.

.. code-block:: text

   rdec_lane.5_route                 16:49:46  17:57:37    67.9 min
   rdec_lane.5_vt                    17:57:37  17:59:34     2.0 min
   rdec_lane.6_final, views, GDS     17:59:34  18:00:25     0.9 min

Lane
----

- Route stage: the side-edge blockages went on u_row1's east edge (0.038 um)
  and u_row0's west edge (0.138 um), on M2 and M4. After the timing repair,
  setup +13.4 ps and hold +12.0 ps on its estimates; the second slew pass
  found 8 slew violations and 33 wires over 80 um and inserted 45 buffers in
  39 nets, then 2 more, and the hold pass after it 2 hold buffers (setup
  +13.5 ps, hold +12.0 ps). The detailed route ended with **0 markers** after
  22 iterations: 10,951 after iteration 0, 84 at iterations 10 and 11, 8 at
  14 and 15, then 2, 1 and 0. From iteration 10 on the markers stood at
  u_row1's north-west corner (x 113.9 to 115.1 um, y 42.6 to 43.9 um, shorts
  on M2 to M4 between nets), none at its east edge.
- Threshold-voltage stage: setup +7.19 ps at SS, hold +7.63 ps at FF, on
  extracted parasitics; no cell swapped.
- Lane sign-off in the run (``signoff run signoff/rdec_lane.toml -j 2``,
  18:00 to 18:37): **SIGNOFF FAIL**, 25 checks passed. Every check of the
  design passed; routing and electrical failed only because nothing failed
  under their pending rows (``rdec_lane:routing:*``,
  ``rdec_lane:electrical:slew/*``), and record was open on its pending rows
  (cell area 2,893.6 against 3,020.4 um2, wire length 192,960 against 200,870
  um). Those rows were removed (d737f51).
- The same sign-off with ``--record`` on the same build (18:37 to 19:08, two
  cores, beside the top's route): **SIGNOFF PASS**, 27 checks passed; lock was
  not applicable there, since the clone has no locked limits beside it, and
  ``signoff run signoff/rdec_lane.toml --only lock,design`` in the repository
  passed both. Its figures, now in runs/signoff.csv:

.. code-block:: text

   SIGNOFF PASS rdec_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   figures: bench_input_bytes_per_cycle=32 bench_cycles=9035 bench_input_bytes_per_cycle_random=31.772
   bench_single_frame_bytes_per_cycle=7.952 synth_cells=17980 die_area_um2=12191 core_area_um2=11884
   cell_area_um2=2893.6 wire_length_um=1.9296e+05 power_mw=26.039 period_ns=1 setup_slack_ns=0.007186
   hold_slack_ns=0.007628 timed_endpoints=22353 exceptions=5 excepted_endpoints=0

The layout picture runs/img/lane_final.png is this lane's GDS
(``flow/common/gds_image.py`` at 900 pixels).

Top
---

.. code-block:: text

   rdec_top.4_cts                    18:00:20  18:08:23     8.1 min
   rdec_top.5_route                  18:08:23  18:56:49    48.4 min
   rdec_top.5_eco (first, stopped)   18:56:49  about 19:35
   rdec_top.5_eco (second)           19:43:09  20:32:54    49.7 min
   rdec_top.6_final, GDS             20:32:54  20:44:12    11.3 min

- Tree stage: lane clock pins at 374.1 ps, the lane's registers 147.1 to
  198.2 ps inside; over all partitions **insertion 572.4 ps and skew 51.5 ps**
  on the stage's estimates (571.2 and 59.9 on the sixth run's lane). The
  spine group's common delay is now a BUFx16f. Port registers 528.5 to
  568.0 ps around a mean of 541.1 ps, 3 moved. Setup +2.8 ps at SS, hold
  +10.1 ps at FF after 1,563 hold buffers. A scratch global route of the same
  tree stage on the sixth run's lane views (two threads, outside the
  repository) read 192.9 ps of slew at ``clock_spine_zone_n1/A``, where the
  sixth run's route stage had read 385.1 ps, and no clock pin over the limit.
- Route stage: the first, repaired and final global routes left no overflow;
  setup +2.0 ps at SS after the first repair on the final route, **no pin
  over the slew limit** (17, all on the spine's common delay net, in the sixth
  run), and the stage met its closure targets. The detailed route ended with
  **0 markers** after 9 iterations (34,666 after iteration 0, 10 at
  iterations 6 and 7). The stage's log was lost: a later ``make top-final``
  (below) started the stage again before it was stopped, and its ``-log``
  emptied the file; the figures here were read from it before.
- First ECO (eco.tcl of 861334d): on extracted parasitics setup -7.5 ps at SS
  and hold +0.4 ps at FF (shift) before its repairs, +12.3 and +10.5 ps on
  its estimates after them (13 new cells, 2 moved or resized, 3 threshold
  voltage swaps). Its detailed route stopped four times on DRT-1231, on
  untouched pins of the merge's entry registers (``SE`` of
  ``g_lane[0].g_column[1].g_entry[2].entry_q[1]``, ``g_lane[6].g_column[5]
  .g_entry[1].entry_q[26]`` and ``g_lane[7].g_column[6].g_entry[0]
  .entry_q[62]``, ``D`` of ``g_lane[4].g_column[2].g_entry[0].entry_q[60]``),
  each about 1.5 min into its first iteration. The third route named two pins
  and only the first net lost its wires, so the fourth stopped on the second,
  and the stage then took the wires off all 50,406 routed signal nets to route
  the whole top again. ``make signoff`` was stopped there.
- Change (2fe6744): every net that a route's DRT-1231 errors name loses its
  wires, and the top's ECO tries up to 10 such routes before a whole reroute.
  ``make top-final TOP_THREADS=13`` ran the ECO and final stages again. The
  route stage's stamp had been written by the older makefile, without
  flow/top/edge_columns.tcl in its list, so make started the route stage
  again; it was stopped, the stamp was written by the new makefile's list and
  ``5_route.odb`` touched, since route.tcl and edge_columns.tcl were the same
  as when the stage ran (no change to them since 861334d).
- Second ECO: the same repairs; three routes stopped on DRT-1231 (the third
  named two pins, whose nets both lost their wires), and the fourth ran
  through: 1,332 markers from its fourth iteration to its thirtieth, all the
  ECO's own, in the merge strip (x 380 to 420 um), on 319 nets. Their 317
  signal nets lost their wires, and the next route ended with **0 markers**
  (4,421 after iteration 0, then 290, 174, 3, 2, 2 and 0). No net was left
  without wires.
- Final stage: the flow's own drop analysis read 1.45% on VDD and 0.93% on VSS
  at SS.

The layout picture runs/img/top_final.png is this top's GDS
(``flow/common/gds_image.py`` at 900 pixels).

Top sign-off
------------

``signoff run signoff/rdec_top.toml --record -j 11 --out build/signoff/rdec_top``
on the build, after flow/top/bump_sources.py passed its bump check, from 20:46
to 21:29 UTC (2,518 s for its longest check, routing), with the top's pending
rows taken out beforehand (abbb87c) on the ECO's and the route stage's
figures: **SIGNOFF FAIL**, 26 checks passed.

.. code-block:: text

   SIGNOFF FAIL rdec_top (not signed off): 26 passed; failed: ir, clocks; not applicable: lock, frozen,
   antenna, rebuilt, faults, record
   clocks port_skew/func/SS/clk fail 0.059466 ns (at most 0.05), scan_lockup_30_0/CLK at 0.573,
   mean 0.5135; 18 of 1244 port registers over            (bist the same)
   ir drop/VDD fail 1.8084 % (at most 1.8), 12.7 mV at place11526 (198.45, 153.9)
   ir drop/VSS pass 1.0791 % (at most 1.8), 7.55 mV at u_lane3 (110.754, 291.885)
   electrical slew/func/SS: 0 pins over; worst clock_spine_zone_0_delay_3_0/A 0.299 ns (at most 0.32)
   routing rules: 0 violations; opens: 0 of 50448 signal nets open
   levels: rdec_lane report.json says PASS
   figures: synth_cells=38828 die_area_um2=1.4062e+05 core_area_um2=1.4021e+05 cell_area_um2=9873.2
   wire_length_um=1.026e+06 power_mw=245.21 period_ns=1 setup_slack_ns=0.001902 hold_slack_ns=0.010674
   timed_endpoints=1.1533e+05 exceptions=11 excepted_endpoints=950 max_delays_ns=1 multicycles=19

- The spine's common delay fixed the slew (8 pins over in the sixth run, now
  none; worst clock pin 299 ps) but not the port skew, which grew from 54.9 to
  59.5 ps: the port registers' mean came to 513.5 ps against 541.1 ps on the
  tree stage's estimates, while ``scan_lockup_30_0`` came to 573.0 ps (568.0
  estimated at most). The cause is not yet traced further.
- ``place11526`` (BUFx3, at (198.288, 153.63) um) stands in the row of
  ``clock_spine_delay_0_0``, now a BUFx16f at (199.8, 153.63) um, among the
  spine's broadcast buffers; the sixth run read 1.377% of VDD drop with a
  BUFx4f in that place.
- The figures were written to runs/signoff.csv. Pending rows
  ``rdec_top:clocks:port_skew/*`` and ``rdec_top:ir:drop/VDD`` hold the two
  misses.

Own checks
----------

``make -j 2 signoff-own-run signoff-scan-run`` in the clone, beside the top's
sign-off. Flat timing, each lane with its own SPEF, passed in every mode and
corner: func setup +1.9 ps and hold +38.7 ps at SS, hold +7.6 ps at FF; shift
hold +38.7 and +7.6 ps; clock skew **74.3 ps** and insertion **556.1 ps** at SS
(at ``u_merge.g_lane[5].g_column[1].g_entry[1].entry_q[39]``), a spread of
81.5 ps over 37,975 sinks; the flat clock check no longer stops on a stopped
register. SLVT shares 13.85% (lane) and 10.27% (top), chain lengths 806 to
828 flops (2.73%), the floorplan checks, the lane scan simulation (4 chains,
3,224 flops), the BIST run with a stuck bit (lane 5 reports macro 3, address
167) and the four-state reset run passed: 83 PASS lines and no FAIL.

The top scan simulation on the final netlists (``top-scan-sim``, started
20:46, ended by 21:48) passed: 50 chains, 40,685 flops, shift, capture and
unload. The scaled drop check (``make ir-scaled``, after both sign-offs)
passed the lane at 0.480% (0.384% scaled by 1.25) and **failed the top at
2.261%** against 2.25% (1.808% at 245.2 mW, scaled by 1.25), which follows
the sign-off's VDD drop miss; it stands as pending row ``ir-scaled-top``.
