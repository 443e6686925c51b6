Tenth layout: the mended RTL to sign-off, with the lane's edge stage
===================================================================

A ``make signoff`` of e7f26d9 with an empty build, in /var/cache/rel12 with
its build in /var/cache/rel12_build, started at 22:25 UTC on 2026-12-28. The
lane's detailed route ended with one marker of a kind that the ninth layout
had too, so a stage was added behind the route (45febd4) and the layout was
finished stage by stage from there. It is therefore not one clean
``make signoff``:

- ``make signoff`` ran every stage of both levels up to the top's ECO stage
  and the lane's first sign-off, at its own thread counts (lane 13, top's
  early stages 2, top 13, lane sign-off 2 cores).
- The lane's new stage ``5_edge`` (``flow/lane/edge.tcl``) ran by hand on a
  copy of this run's ``5_route.odb``, on four threads (00:46 to 01:33 UTC),
  with the script as committed in 45febd4. Its database and reports were
  copied into the build after make had written the stage's stamp, and
  ``make LANE_THREADS=4 lane-final lane-views`` then ran the lane's threshold
  voltage, final, GDS, report and view stages on it (01:34 to 01:41 UTC).
- The top's tree and route stages had read the lane's views from before the
  edge stage, and its ECO stage started at 01:28, before the new views were
  written, so it read the old ones too. Its final stage and its sign-off read
  the new views. The two differ by up to 0.44 ps in the lane's clock arcs
  (for example the FF clock-to-output table of one port: 238.21 against
  238.65 ps at its first index), since the edge stage routed the lane's 55
  clock nets again.
- The lane's sign-off ran again by hand on the new lane (four cores), with
  the same command as make's and the pending rows of cd634c8 (none).

Stage times
-----------

.. code-block:: text

   rdec_lane.1_synth .. 4_cts        22:25:48  22:31:54     6.1 min
   rdec_lane.5_route                 22:31:54  23:14:33    42.7 min (13 threads)
   rdec_lane.5_vt .. views           23:14:33  23:17:42     3.2 min (before the edge stage)
   rdec_top.1_synth .. 3_scan        22:32:05  22:54:03    22.0 min (2 threads)
   rdec_top.4_cts                    23:17:42  23:25:24     7.7 min (13 threads)
   signoff.rdec_lane (first)         23:20:11  23:53:31    33.3 min (2 cores)
   rdec_top.5_route                  23:25:24  01:28:30   123.1 min (13 threads)
   rdec_lane.5_edge                  00:46:30  01:33:30    47 min (4 threads, by hand)
   rdec_lane.5_vt .. views           01:34:09  01:40:36     6.5 min (4 threads)

Lane
----

- Synthesis: 17,980 cells, as in the ninth layout.
- Tree stage: 2.0 min on 13 threads.
- Route: the detailed route ended with **2 violations at one marker** after
  30 iterations: an M4 spacing and end-of-line rule of ``result_value[41]``
  against ``u_row1``'s west edge at (114.899 to 114.912, 34.224 to
  34.248) um. The net's M4 wire ends in a via to M5 on the M5 track at
  x = 114.876 um, 36 nm west of the macro's edge at 114.912 um; the via's M4
  end stands 13 nm from the macro's M4 obstruction. The ninth layout's marker
  was the same via on the same track (``result_value[30]``, y 38.016 um).
- Every macro of the lane stands at x = 864 nm + k * 48 nm and the M5 tracks
  lie at 12 nm + k * 48 nm, so every west edge has an M5 track 36 nm outside
  it and every east edge one 44 nm outside (an M4 end 21 nm from the edge,
  which the rules allow). The route stage's strips already close the last M3
  track beside each side edge; nothing closed the M5 track.
- First sign-off, on the route as it ended (``build/signoff/rdec_lane`` of
  23:53): SIGNOFF FAIL on routing (the 2 violations above) and on LVS, whose
  only failed item was the stale pending row ``rdec_lane:lvs:shorts`` of the
  eighth run (LVS itself found no short). Every other check passed: setup
  +4.84 ps at SS (func and bist), hold +5.76 ps at FF (shift), IR drop
  0.367%, DRC 0.

Edge stage
----------

``flow/lane/edge.tcl`` closes, beside each macro side edge, the M5 track that
lies within 40 nm outside it (7 strips: the six west edges and
``u_program``'s east edge, whose track lies 4 nm outside and was never
usable), takes the wires off the nets with M5 wires or vias on those tracks
and off the route's marked nets, connects one pin of each anew inside an
incremental global route, and routes them again among the kept wires with the ECO stages' marker
passes (``flow/common/eco_route.tcl``).

.. list-table::
   :header-rows: 1

   * - Trial, on this run's ``5_route.odb``, four threads
     - Result
   * - Without the pins connected anew
     - 1 net on the closed tracks (``result_value[41]``), 55 clock nets routed
       again under their spacing rule; 443 violations after the first
       iteration, 19 at the fifth (at ``u_row1``'s north-west corner), **0
       markers** at the end (41 min). The script was changed on disk while
       it ran, so its database was not used.
   * - With the pins connected anew in an incremental global route (the
       script of 45febd4)
     - The same net and clock nets; the net's guides came out as before
       (the global router gave it the same path past the corner); 443, 50,
       27 ... 1 violations, **0 markers** at the end (47 min). Its database
       is this layout's ``5_edge.odb``.

After the edge stage, on extracted parasitics (``5_vt.rpt``): setup -2.02 ps
at SS before the threshold-voltage swaps and +4.99 ps after 8 swaps, hold
+5.82 ps at FF (was -1.98, +4.84 and +6.27 before the edge stage).

Top
---

- Synthesis 42,341 cells; placement and scan stitching as in the ninth
  layout's (51 chains of 806 to 818 flops).
- Tree stage (23:17 to 23:25, on the lane views from before the edge stage):
  setup +1.1 ps at SS and hold +10.0 ps at FF in func (``4_cts_timing.rpt``).
  The tree's spine zones 0 and 1 end at 617.1 and 615.8 ps at SS, against
  513.8 to 566.6 ps for the spine's other zones and 522.9 to 577.5 ps for the
  west and east groups. Their three registers stand in the west strip, at
  x = 29 to 38 um (zone 1's is ``u_test_sync.start_q``; the flat check's
  latest sink, ``core_rst_n_q``, at 620.6 ps, is one of zone 0's two), while the spine runs at x = 190 to 203 um; each zone's root and
  delay buffers are placed at the centre of its loads, so the spine's delay
  net ``clock_spine_delay_0_0_out`` runs from x = 198.6 to 29.4 um (about
  477 um of wire, 151 um of it on M7).
- Route (23:25 to 01:28, 2 h 3 min): global route and its three repairs took
  1 h 21 min; setup +1.9 ps at SS on global-route parasitics. The detailed
  route ended with **7 violations**, all on ``in_data[174]``, whose M7 wire
  drops to M4 at x = 197.328 um, 0.26 um inside ``u_lane1``'s east edge,
  onto the lane's obstruction and the pin access wire of ``net12864``.
- ECO (01:28 to 02:21, on the lane views from before the edge stage): on
  extracted parasitics setup was -33.2 ps at SS (11 endpoints, the lanes'
  ``in_data`` and ``in_end_data`` pins) and hold -17.8 ps at FF; 8 cells
  swapped threshold voltage, 26 buffers added. Its route passes took the
  marked nets off twice and ended with **0 markers** and no net without
  wires.
- Final stage (02:21 to 02:31, on the new lane views): setup **-1.1 ps** at
  SS in func and bist (TNS -1.5 ps), hold +9.2 ps at FF; the stage's slew
  report lists ``clkbuf_0_tck/A`` at 619.0 ps (its input net runs from
  ``wire17770`` at (114.0, 90.7) um to (198.2, 160.9) um, about 360 um),
  ``clock_spine_zone_0_delay_1_0/A`` at 457.1 ps and
  ``clock_spine_zone_1_delay_1_0/A`` at 429.0 ps, against 320 ps. Clock
  latency in func at SS 296.3 to 651.6 ps (``6_final_clock.rpt``, all
  corners loaded). Static drop 1.30% on VDD and 1.02% on VSS at SS.

make's own-check and scan sub-makes, started when the top's final stage
ended, found the top's tree stamp changed (the lane views had changed under
it) and began the top's tree stage again, twice at once. Both were stopped
after 3 to 4 minutes, before they wrote a database; they had rewritten
``4_cts.log`` and ``reports/4_cts_tree.rpt``, so the tree report in the
build is the stopped run's (its west zones and spine zone 0 read as the first
run's did, and its lane registers 0.4 ps later). The sign-off and our checks then ran by hand, with make's
commands and ``-o`` on the top's tree, route and ECO databases.

Sign-off
--------

Both runs read ``signoff/pending`` of cd634c8, which was empty.

- ``rdec_lane`` (by hand on four cores, 01:41 to 01:57): **SIGNOFF PASS**, 29
  checks passed. Setup +4.99 ps at SS, hold +5.13 ps at FF, IR drop 0.367%,
  0 router violations, DRC and LVS clean, clock skew 68.4 ps, coverage 99.1%
  of lines and 99.2% of branches, 100% of the mutant draws.
- ``rdec_top`` (by hand on eleven cores with ``--record``, 02:36 to 03:22):
  **SIGNOFF FAIL**, 27 checks passed, failed slack and electrical:

  .. code-block:: text

     fail setup/func/SS: -0.001078 ns (at least 0), u_dispatch.in_data[71]$_DFF_P_/QN to u_lane3/in_data[71]; 2 of 33972 endpoints miss, by 0.001472 ns in all
     fail setup/bist/SS: -0.001078 ns (at least 0), (the same path)
     fail slew/func/SS: 3 pins over; worst clkbuf_0_tck/A 0.6189 ns (at most 0.32), clock_spine_zone_0_delay_1_0/A 0.4571 ns (at most 0.32)
     (the same three pins in every mode and corner)
     pass port_skew/func/SS/clk 0.029878 ns (at most 0.05); 0 of 1248 port registers over
     pass drop/VDD 1.5631 % (at most 1.8), 10.9 mV at _49943_ (198.396, 132.3)
     pass drop/VSS 1.2724 % (at most 1.8), 8.91 mV at u_lane6 (296.406, 209.709)
     pass mutants all 90 % (at least 85), 27 of 30 caught
     pass mutants control 95 % (at least 70), 19 of 20 caught
     pass coverage lines 99.55 %, branches 97.696 %

  Hold +8.2 ps at FF. Routing 0 violations, DRC 0, LVS, crossings (with the
  synchroniser entry for ``bist_mode``), levels (the lane's report says PASS)
  passed. The surviving mutants: ``rdec_dispatch.v`` lines 182, 290 (draw)
  and 287 (control), in the sequence-number logic, and ``rdec_resolve.v``
  line 238 in lane 6.
- Scaled drop check (``make ir-scaled``): lane 0.458%, top 1.954% against
  2.25%, both pass.

Our own checks (by hand, 02:36 to 03:03)
-----------------------------------------

.. code-block:: text

   FAIL flat.func.ss.setup wns -63.1 tns -860.2 ps >=0
   FAIL flat.bist.ss.setup wns -63.1 tns -806.1 ps >=0
   PASS flat.func.ff.hold wns 6.4 tns 0.0 ps
   FAIL flat.lanes.clock_skew 144.9 ps <100.0 ps
   FAIL flat.lanes.clock_insertion 620.6 ps at core_rst_n_q$_DFF_P_/CLK <600.0 ps
     bist_mode paths from the synchronizer: worst setup slack 124.0 ps   (func, SS)
     bist_mode paths from the lanes: worst setup slack 241.2 ps          (func, SS)
     bist_mode paths from the synchronizer: worst hold slack 52.6 ps     (func, FF)
     bist_mode paths from the lanes: worst hold slack 57.5 ps            (func, FF)
   PASS lane.slvt_share 14.20%
   PASS top.slvt_share 10.49%
   PASS top.chain_lengths 806-818,1.49%
   PASS lane scan: 4 chains, 3224 flops, shift, capture and unload
   PASS bist: lane 5 reports macro 3 address 167, the other lanes pass
   PASS reset: control outputs known after rst_n (8 clk) and trst_n (one tck)

The flat setup path is the sign-off's: the dispatch register launches at
569.4 ps, crosses the top over three BUFx16f wire buffers (151.6 ps on one
wire) and is captured in lane 3 at 510.7 ps. The hand-off's lane model check
reads the lane's model up to 71.8 ps more optimistic than flat timing on the
link inputs at SS, which is the gap between -1.1 and -63.1 ps. The top's scan
simulation (by hand, 02:36 to 03:33):

.. code-block:: text

   PASS top scan: 51 chains, 41325 flops, shift, capture and unload

Hand-off
--------

``make handoff`` with ``-o`` on the top's tree, route and ECO databases, by
hand, 03:09 to 03:29: the views of both levels from the final databases and
``lane_model.txt`` (link setup up to +71.8 ps optimistic at SS, hold up to
+37.5 ps).

The README's pictures, ``runs/img/lane_final.png`` and
``runs/img/top_final.png``, are this layout's GDS files drawn by
``flow/common/gds_image.py`` at 900 pixels.
