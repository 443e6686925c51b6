make signoff from a clean checkout of 52f0bc8
=============================================

The first ``make signoff`` on the schedule of one make with three job slots
ran from a clean clone of commit 52f0bc8 with an empty ``build/`` (a link to a
new folder under /var/cache), started at 05:16:56 UTC. An earlier start on
6d87074, at 04:44:59 UTC, was stopped in the lane's route stage
(runs/2026-12-26-row-channel.rst). This run's figures are those of release
1.0.

Its stages reached the top's GDS at 10:10:34 UTC, 4 h 53 min 38 s after the
start. The sign-off parts that then started were stopped at about 10:30, when
the session that ran them ended. At 10:38:45 ``make signoff`` was started again
in the same clone, fast-forwarded to 9df29c3, whose changes since 52f0bc8 were
records only (runs/, the README, ``signoff/pending`` and ``runs/signoff.csv``).
Make found the inputs of every stage unchanged and ran only the sign-off
parts: the lane's and the top's sign-offs, the top's scan simulation and our
own checks, side by side, in 54 min 47 s.

In that resumed run the lane's and the top's sign-offs started at the same
moment, and a sign-off run empties its folder first. The top's power and IR
drop count each lane with the power of the lane's own run, which they read from
``build/signoff/rdec_lane``; they found none and counted the lanes at 0 mW
(37.4 mW for the engine, against 248.3 mW in the last full build). Our scaled
IR check stopped on it (``top macro power 0.0 mW is less than 8 lanes of 26.1
mW``). The top's sign-off was therefore run once more, on the same build and
after the lane's had ended, from 11:36:13 UTC on four cores, with the pending rows
rewritten from this run's figures (0507bbd), and the scaled IR check after it.
The figures below for the top's sign-off are from that run. ``make signoff``
now starts the top's sign-off only after the lane's (496271b).

Stage times
-----------

From the run's ``build/stage_times.log``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Wall time
   * - lane synthesis, floorplan, scan swap, grid
     - 05:16:56
     - 1 min 33 s
   * - lane placement
     - 05:18:30
     - 8 min 0 s
   * - lane clock tree
     - 05:26:30
     - 1 min 42 s
   * - lane views from the tree stage (slow corner)
     - 05:28:12
     - 10 s
   * - top synthesis, floorplan, scan swap, grid
     - 05:28:22
     - 3 min 19 s
   * - top placement
     - 05:31:41
     - 12 min 46 s
   * - top scan stitching
     - 05:44:27
     - 59 s
   * - lane route (thirteen threads)
     - 05:28:12
     - 2 h 53 min 5 s
   * - lane final stage, views of three corners, GDS merge
     - 08:21:17
     - 45 s
   * - top clock tree
     - 08:21:59
     - 7 min 1 s
   * - lane sign-off (two cores)
     - 08:24:25
     - 27 min 54 s
   * - top route (thirteen threads)
     - 08:29:00
     - 1 h 7 min 13 s
   * - top ECO (thirteen threads)
     - 09:36:13
     - 25 min 33 s
   * - top final stage, GDS merge
     - 10:01:46
     - 8 min 48 s
   * - resumed: lane sign-off (two cores)
     - 10:38:45
     - 33 min 9 s
   * - resumed: top sign-off (eleven cores; lanes read at 0 mW)
     - 10:38:45
     - 44 min 37 s
   * - resumed: top scan simulation
     - 10:38:45
     - 53 min 30 s
   * - resumed: our own checks and simulations
     - 11:11:54
     - 21 min 38 s
   * - top sign-off again (four cores)
     - 11:36:13
     - 1 h 30 min 39 s

The lane's detailed route took 2 h 46 min of its 2 h 53 min, with 6 h 37 min
of CPU time: on thirteen threads it kept 2.4 busy on average, since its late
iterations wait on a few crowded windows.

Lane
----

The route stage's repairs on global-route parasitics ended at setup +2.6 ps
and hold +6.0 ps in every mode, after the incremental global route. The
detailed route ran its 30 iterations:

.. code-block:: text

   iteration  0      1     2     3     4     5     6   7   8   9   10  11  12  13  14
   markers    13,228 4,146 3,081 1,462 1,190 1,000 884 803 771 766 711 418 388 291 265
   iteration  15  16  17  18  19  20  21  22  23  24  25  26  27  28  29
   markers    251 251 319 258 172 163 149 139 139 130 185 183 132 119 104

94 of the last 104 markers lie at x 20 to 30 um and y 40 to 50 um, the east
half of the bank channel's mouth beside ``u_bank1``'s top corner; the row
channel's mouth keeps 3. The placement there holds 396 cells on 55.2 um2 of
the 100 um2 from x 22 to 32 um and y 42 to 52 um, 70 of them bypass
registers, against 245 cells on 35.7 um2 and 49 bypass registers in the last
build's lane. With the row buffers' registers kept in their own channel, the
bank buffers' registers, which still move to the centres of their nets, landed
more densely in the bank channel's mouth.

Extracted, at each mode's worst corner (``build/rdec_lane/reports/6_final_*.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Setup TNS (ps)
     - Hold at FF (ps)
   * - func
     - -34.9
     - -80.9
     - +1.2
   * - bist
     - -34.9
     - -80.9
     - +1.2
   * - shift
     - +5,042.3
     - 0
     - +1.2

Hold now passes at FF in every mode (the last build's lane: -12.9 ps, 64
endpoints). Seven setup endpoints miss, all but one of them macro write data;
the worst runs from ``_31533_`` through an ``INVx1`` that drives 4.3 fF with
108.7 ps of slew to ``u_program.u_macro/wd_in[0]``, a path that the lane's ECO
stage, still out of the chain, would size.

``make signoff`` ran the lane's sign-off (``signoff run signoff/rdec_lane.toml
-j 2``) beside the top's tree and route stages, in 27 min 54 s:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 0.63543 % (at most 0.6), 4.45 mV at clkbuf_leaf_6_clk (135.216, 25.92)
   OPEN  electrical   13 of 19 items passed
           fail slew/func/SS: 5 pins over; worst _25487_/B1 0.5157 ns (at most 0.32), _26916_/A2 0.4796 ns
   OPEN  slack        52 of 54 items passed
           fail setup/func/SS: -0.034931 ns, _31533_/QN to u_program.u_macro/wd_in[0]; 7 of 6102 endpoints miss
   OPEN  lvs          6 of 7 items passed
           fail shorts: 17 shorts: net1730 to net3671, _01059_ to net1978 to net2185 to u_bank0.macro_wdata[21], ...
   OPEN  routing      4 of 19 items passed
   FAIL  drc          3 of 6 items passed
           fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (27.28, 46.81) ...
           fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (28.55, 48.92)
           fail pending/rule/M4.AUX.3: nothing fails under the pending row rdec_lane:drc:rule/M4.AUX.3: remove the row
   FAIL  record       16 of 18 items passed
           fail cell_area_um2: 2869.5, recorded as 2805 (within 56.1)
           fail wire_length_um: 1.9763e+05, recorded as 1.8877e+05 (within 3.78e+03)
   SIGNOFF FAIL rdec_lane (not signed off): 21 passed; failed: ir, drc, record;
     open: routing, lvs, slack, electrical

Size, structure, grid, design, power, equivalence, macros, placement, RTL
comparison, crossings, parasitics, corners, coverage, exceptions, clocks,
constraints, SDC, bench (15 of 15 items), gate simulation (24 of 24) and
mutants passed.

- The DRC errors and LVS shorts lie at the bank channel's mouth, at the router
  markers above.
- The record item wants the new cell area and wire length; a run with
  ``--only size,routing --record`` on this build wrote them to
  runs/signoff.csv.
- The VSS drop of 0.635% against the lane's 0.6% share is new: the last
  build's lane read 0.36%. Its worst point is a clock buffer at (135.2, 25.9)
  um, in the core east of ``u_row1``, on rails that start beside the macro's
  back edge with no M5 pair over their first 5 um (traced in
  runs/2026-12-26-lane-mouth.rst).

The resumed ``make signoff`` ran the lane's sign-off again on the same
database, in 33 min 9 s, with the pending rows written from the first one. Every
item came out as before, with the rows in place: ``SIGNOFF OPEN rdec_lane (not
signed off): 22 passed; open: routing, ir, drc, lvs, slack, electrical``. Its
figures: power 26.14 mW (17.02 mW in the macros), 98 router violations in the
sign-off's count, 5 DRC errors, lines 98.8% and branches 98.9% covered,
93.3% of the drawn mutants and 95.0% of the control mutants caught, clock
latency 265.8 ps and skew 67.9 ps at SS.

Top
---

The top's stages up to scan stitching ran on the lane views of its tree stage
while the lane routed. Its tree stage, on the lane's final views, read setup
-22.1 ps at SS (one endpoint, the merge's output clock gate enable) and hold
+10.1 ps at FF in every mode, with an estimated insertion of 621.0 ps and skew
of 91.4 ps over all partitions (``reports/4_cts_tree.rpt``). The lanes'
registers read 207.3 to 267.1 ps after the lane's clock pin. The route stage's
repairs ended at setup -20.0 ps at SS (TNS -30.1 ps, two endpoints on that same
enable) and hold +12.2 ps at FF in every mode, with the global route clear of
overflow (``reports/5_grt_timing.rpt``); the last build's gate read -61.6 ps.

The route stage took 1 h 7 min (08:29:00 to 09:36:13 UTC), its detailed route
33 min on thirteen threads (4 h 33 min of CPU). It ran its 30 iterations:

.. code-block:: text

   iteration  0      1     2     3   4   5  6  7  8  9  10 ... 29
   markers    34,212 8,760 7,249 505 108 95 85 81 78 45 17 ... 8

All eight markers lie at the lanes' edges, against 26 in the last build: seven
shorts with a lane's obstruction (a via stack from M2 to M6 on net ``_11116_``
at ``u_lane1``'s edge at x 24.0 um, and M6 at x 197.6 um on ``u_lane1`` and
``u_lane3``) and one M6 spacing at ``u_lane5``. The ECO stage's extraction of
the routed top read setup -12.8 ps at SS (TNS -41.8 ps) and hold -2.8 ps at
FF in every mode (``eco/before.rpt``), against -54.4 ps and -1.9 ps on the
last build's route.

The ECO stage repaired on those extracted parasitics to setup +12.3 ps at SS and
hold +5.3 ps at FF on its estimates, with 14 new cells, one resized and nine of
another threshold voltage only; 32 nets changed and 16 of them lost their
wires. Its detailed route of the changed nets ran in the new session without a
pin lacking an access point, so no full route was needed, and ended with nine
markers: the route stage's eight and one short of its own on M6
(``net21370``). No net was left without wires (``reports/5_eco.rpt``).

The top's sign-off, run again after the lane's on the same build
(``signoff run signoff/rdec_top.toml -j 4``, 1 h 30 min 39 s), read each lane
with the 26.14 mW of the lane's own run:

.. code-block:: text

   PASS  power        4 of 4 items passed
           note: each rdec_lane counts with the 26.14 mW of its own run
   PASS  slack        63 of 63 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 284 of the die's 1419 windows; --seed draws others
   OPEN  routing      5 of 11 items passed
           fail rules/Metal_Spacing/M6: 1 ... inst:u_lane5 and net15182 at 383.320 102.480 um
           fail rules/Short/M2 to M5: 1 each ... _11116_ and inst:u_lane1 at 24.1 to 24.2, 157.0 um
           fail rules/Short/M6: 4 ... _11116_ at u_lane1, net11858 at u_lane1 (197.630, 154.000),
                net12060 at u_lane3 (197.630, 318.352) and 1 more
   OPEN  levels       0 of 1 items passed
           fail rdec_lane: .../signoff/rdec_lane/report.json says OPEN
   FAIL  record       19 of 20 items passed
           fail setup_slack_ns: 0.004775, recorded as -0.054421 (within 0.02)
   SIGNOFF FAIL rdec_top (not signed off): 26 passed; failed: record; open: routing, levels

Design, size, structure, equivalence, RTL comparison, placement, grid,
crossings, macros, parasitics, corners, clocks, constraints, SDC, exceptions,
bench (15 of 15 items), coverage (99.5% of lines, 97.6% of branches), gate
simulation (24 of 24), mutants (93.3% of the draw, 100% of the control
mutants) and goals passed. Setup is +4.8 ps at SS and hold +4.5 ps at FF; the
static drop is 1.02% on VDD and 1.08% on VSS (7.12 and 7.58 mV) against 1.8%,
fed at the bumps. The engine's power on the workload run is 246.5 mW, 209.1 mW
of it in the lanes. The sign-off's own clock figures: mean register arrival
524.1 ps at SS, 424.7 ps at TT and 374.5 ps at FF, skew 123.0 ps, port skew
74.2 ps, clock slew 50.2 ps. The record item wants the new setup slack; a run
with ``--only power,slack --record`` on this build wrote it, with the power, to
runs/signoff.csv.

The first top sign-off of the resumed run (44 min 37 s on eleven cores) gave
the same items except power, IR drop and levels, which read the lanes at 0 mW
or without their report, and it failed LVS, slack and electrical only on
pending rows of the staged build that had nothing left under them.

Our own checks and simulations
------------------------------

These ran in the resumed ``make signoff`` on the final databases of both
levels (``flat-timing``, ``vt-mix``, ``scan-chain-lengths``, ``lane-check``,
``top-check``, ``lane-scan-sim``, ``bist-netlist-sim``, ``reset-4state`` and,
beside them, ``top-scan-sim``), and ``ir-scaled`` after the top's second
sign-off.

.. code-block:: text

   FAIL flat.func.ss.setup wns -30.1 tns -464.3 ps >=0
   PASS flat.func.ss.hold wns 14.9 tns 0.0 ps
   FAIL flat.func.ss.clock_skew 117.5 ps <100.0 ps
   FAIL flat.func.ss.clock_insertion 613.9 ps at u_merge.g_lane[4].g_column[1].g_entry[2].entry_q[42]$_DFF_P_/CLK <600.0 ps
   PASS flat.func.ff.setup wns 170.3 tns 0.0 ps
   PASS flat.func.ff.hold wns 2.5 tns 0.0 ps
   PASS flat.shift.ss.setup wns 614.4 tns 0.0 ps
   PASS flat.shift.ff.hold wns 2.5 tns 0.0 ps
   FAIL flat.bist.ss.setup wns -30.1 tns -437.8 ps >=0
   PASS lane.slvt_share 12.04%
   PASS top.slvt_share 10.38%
   PASS top.chain_lengths 806-828,2.73%
   PASS lane scan: 4 chains, 3224 flops, shift, capture and unload
   PASS top scan: 50 chains, 40685 flops, shift, capture and unload
   PASS bist: lane 5 reports macro 3 address 167, the other lanes pass
   PASS reset: control outputs known after rst_n (8 clk) and trst_n (one tck)
   FAIL lane.ir_drop_scaled 0.794% <=0.750%
   PASS top.ir_drop_scaled 1.355%

Every floorplan item of ``lane-check`` and ``top-check`` passed (lane
utilization 57.10%, aspect 2.474, keep-outs, ports; top die 427.302 x 329.130
um, spine 11.988 um, row channels 11.976 um, south ring 11.904 um, pins by
edge, 50 chains). The flat setup misses are the lane's own, at
``u_program.u_macro/wd_in[0]`` of every lane. Flat, the registers of the top
lie at 462.7 to 613.9 ps at SS and those of the lanes, SRAMs included, at 489.3
to 572.4 ps; the skew pair is ``u_merge.link_data_q[378]`` (501.5 ps) and
``u_merge.g_lane[5].g_column[1].g_entry[0].entry_q[58]`` (609.0 ps), both in
the merge strip. At FF the spread is 323.2 to 443.3 ps and the skew 92.1 ps.

From the simulation logs:

.. code-block:: text

   capture: 18048 of 40685 flops clocked
   after first capture: all 40685 flops hold their model values
   capture: u_lane0.u_bank0 bypass register took 0af1694dacac3385 from its pins, 34 of 64 bits changed
   chain 49: 828 flops, the unknown bit reached scan_out after 828 shifts
   PASS top scan: 50 chains, 40685 flops, shift, capture and unload

   rdec_bist_tb.dut.u_lane5.u_default.u_macro.$unm_blk_9: bit 41 of word 167 stuck at 0
   BIST_STATUS 0001000114ef00010001000100010001
   PASS bist: lane 5 reports macro 3 address 167, the other lanes pass

   core: 91 control outputs checked at 64 clk edges after rst_n rose
   tap: tdo known from trst_n through an IDCODE read
   PASS reset: control outputs known after rst_n (8 clk) and trst_n (one tck)

The top's scan simulation took 53 min 30 s, inside its 5,400 s limit, so it
passed inside ``make signoff`` for the first time (the staged build's passed
only in a run by hand with a longer limit).

``runs/img/lane_final.png`` is this run's lane GDS at 900 pixels, drawn by
``flow/common/gds_image.py`` (the ``lane-image`` target's command); ``runs/img/top_final.png`` is the top's GDS of this run, drawn the same way
(``make top-image``).
