Eighth run: clean make signoff of e423078
=========================================

``make signoff`` from a fresh clone of e423078 in /var/cache/rel10, with an
empty build (/var/cache/rel10_build), standard thread counts (lane 13, top 13,
top early stages 2, sign-off 2 and 11 cores), from 22:51 UTC on 2026-12-27.
It carries the top's tree change of 1b4eb1f: the lockup latches balanced at
their falling edge in zones of their own, and the spine's delay chain one
BUFx16f and BUFx4f behind it (runs/2026-12-27-top-lockup-edge.rst). The
pending rows of the top's port skew, VDD drop and scaled drop had been
removed (e423078).

From 00:35 to 02:25 a scratch lane route of six threads ran beside this run's
top (runs/2026-12-28-lane-top-edge.rst), so the top's route and ECO stages
shared the machine: 19 threads on 15 cores for most of that time.

.. code-block:: text

   rdec_lane.1_synth .. 4_cts        22:51:15  22:57:34     6.3 min
   rdec_top.1_synth .. 3_scan        22:57:45  23:12:21    14.6 min (beside the lane's route)
   rdec_lane.5_route                 22:57:34  00:09:43    72.2 min
   rdec_lane.5_vt                    00:09:43  00:11:38     1.9 min
   rdec_lane.6_final, views, GDS     00:11:38  00:12:27     0.8 min
   rdec_top.4_cts                    00:12:22  00:21:44     9.4 min
   signoff.rdec_lane                 00:15:17  00:47:18    32.0 min
   rdec_top.5_route                  00:21:44  01:24:59    63.3 min
   rdec_top.5_eco                    01:24:59  02:34:25    69.4 min
   rdec_top.6_final, GDS             02:34:25  02:53:11    18.8 min
   signoff.own                       02:53:11  03:30:44    37.5 min (all pass)
   signoff.rdec_top                  02:53:11  03:45:19    52.1 min
   top scan simulation               02:53     still running at 03:50

Lane
----

- The stages up to the tree are the same, byte for byte, as the seventh
  run's (``4_cts.odb`` has the same SHA-256), and so is the route stage's log
  up to its detailed route. The detailed route then differed from its first
  iteration (10,959 markers against 10,951) and ended with **6 markers** after
  its 30 iterations: 79 at iterations 10 and 11, 23, 16, 15, 14, 9, then 6 from
  iteration 21 on. All stand at ``u_row1``'s north-west corner (x 114.6 to
  115.0 um, y 42.5 to 42.75 um; shorts on M2 to M4 among ``delaynet_2_clk``,
  ``net1817``, ``u_row0.bypass_fold[2]``, ``clknet_leaf_6_clk``,
  ``net3275`` and ``_02996_``) and at its west edge (an M4 spacing of
  ``_09189_`` to the macro at y 36.5 um).
- Threshold-voltage stage: setup +6.81 ps at SS, hold +7.97 ps at FF on
  extracted parasitics, no cell swapped.
- Lane sign-off in the run: **SIGNOFF FAIL**. Failed: routing (7 router
  violations: the 6 markers, one of them counted twice, as M4 spacing and
  end-of-line spacing) and LVS (2 shorts, at those markers). Everything else
  passed, among them slack (setup +6.8 ps at SS, hold +8.0 ps at FF), IR drop
  (0.384%), DRC, electrical and the figures of record.

Top
---

- Tree stage: the same tree as the scratch run d of
  runs/2026-12-27-top-lockup-edge.rst on this run's lane views: lane pins at
  374.8 ps, target 548.3 ps, **insertion 572.9 ps and skew 51.1 ps** over all
  partitions, port registers 529.5 to 569.5 ps around a mean of 541.9 ps
  (estimates at SS). Setup +2.3 ps at SS and hold +10.2 ps at FF after 1,556
  hold buffers.
- Route stage: no overflow; after the first repair on the final route setup
  +8.0 ps at SS and no pin over the slew limit; the stage met its closure
  targets. The detailed route ended with **0 markers** at iteration 13
  (34,462 after iteration 0, then 8,997, 6,858, 258, 14, 8, 8 and 1 up to
  iteration 12).
- ECO stage: on extracted parasitics setup -4.0 ps at SS (TNS -6.5 ps) and
  hold -5.3 ps at FF before its repairs, +14.5 and +6.0 ps on its estimates
  after them (11 new cells, 1 moved or resized, 2 threshold-voltage swaps).
  Three routes stopped on DRT-1231 (``net15324``, ``net17470``,
  ``net15034``, each net's wires taken off in turn); the fourth ran through
  with 1,111 markers, all the ECO's own, whose 259 nets lost their wires, and
  the next route ended with **0 markers** (3,467 after iteration 0, then 295,
  100, 18, 18 and 0).
- Final stage: the flow's own drop analysis read 1.17% on VDD and 0.93% on
  VSS at SS (1.45% and 0.93% in the seventh run).

Top sign-off
------------

``signoff run signoff/rdec_top.toml -j 11 --out build/signoff/rdec_top`` in
the run, after flow/top/bump_sources.py passed its bump check, from 02:53:11
to 03:45:19 UTC (52.1 min; routing its longest check at 3,118 s, DRC 2,775 s):
**SIGNOFF FAIL**, 28 checks passed, failed only on levels, since the lane's
report is FAIL (pending row ``rdec_top:levels:rdec_lane``, added after the
run).

.. code-block:: text

   slack     setup +14.8 ps at SS (func and bist, u_dispatch.block_output_q[3]), hold +6.3 ps at FF
   clocks    port_skew/func/SS/clk pass 0.028393 ns (at most 0.05), u_merge.out_beat_q[463]$_DFF_P_/CLK
             at 0.4796, mean 0.508; 0 of 1244 port registers over
   ir        drop/VDD pass 1.3549 % (at most 1.8), 9.48 mV at clock_spine_delay_0_2 (199.368, 133.92)
             drop/VSS pass 1.079 % (at most 1.8), 7.55 mV at u_lane3 (110.754, 291.885)
   routing   rules: 0 violations; opens: 0 of 50372 signal nets open
   electrical slew/func/SS: 0 pins over; worst clock_spine_zone_0_delay_3_0/A 0.3154 ns (at most 0.32)
   figures   cell_area_um2=9855.4 power_mw=244.6 port_skew_ns=0.0367 clock_skew_ns=0.0659

DRC, LVS, the grid, power, sdc and the figures of record passed too. The
worst clock slew, 315.4 ps against 320 at ``clock_spine_zone_0_delay_3_0/A``,
has 4.6 ps to spare. This run was not made with ``--record``; the top's
figures in runs/signoff.csv are still the seventh run's.

Own checks
----------

``make signoff-own-run`` passed (status 0), among its checks:

- Flat timing in every mode and corner: setup +10.5 ps at SS, hold +6.3 ps
  at FF.
- Flat clock at SS: skew **76.2 ps** (limit 100), between
  ``u_lane5/u_land.end_data_q[33]`` at 538.6 ps and ``scan_lockup_20_0`` at
  455.8 ps at its rising edge; insertion 557.4 ps at
  ``u_lane7/u_bank1.u_macro/clk``. The lockups' rising edge now comes about
  44 ps before the rest, since the tree balances them at their falling edge;
  this pair sets the skew, with 23.8 ps to spare.
- The lane scan, BIST and four-state reset simulations, the SLVT shares,
  chain lengths and floorplan checks.

The top's scan simulation and the scaled drop check, which follows the top's
sign-off, had not ended when this record was written.

Next
----

- The lane's route: the north-west corner of ``u_row1`` (see
  runs/2026-12-28-lane-top-edge.rst for what was tried).
- The top's tree change holds: on this run's build the top's sign-off
  passes every check but levels, port skew (28.4 ps) and VDD drop (1.355%)
  among them.
