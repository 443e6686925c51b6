make signoff from a clean checkout of 52f0bc8
=============================================

The first ``make signoff`` on the schedule of one make with three job slots
ran from a clean clone of commit 52f0bc8 with an empty ``build/`` (a link to a
new folder under /var/cache), started at 05:16:56 UTC. An earlier start on
6d87074, at 04:44:59 UTC, was stopped in the lane's route stage
(runs/2026-12-26-row-channel.rst).

This record was written while the run's top stages were still running: it
holds the lane in full, with its sign-off, and the top through its route
stage, its ECO stage and its final stage's wall time. The top's sign-off, and
our own checks and simulations on the final databases, which started at 10:10
UTC, are not in it.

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
  um, in the core east of ``u_row1``, which the wider row channel moved 5.6 um
  east. Why the drop there grew is not yet traced.

Top, so far
-----------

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

``runs/img/lane_final.png`` is this run's lane GDS at 900 pixels, drawn by
``flow/common/gds_image.py`` (the ``lane-image`` target's command); the top's
picture is still the staged build's.
