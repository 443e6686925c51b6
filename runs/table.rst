Run table
=========

One row a run that decided something. Timing is at SS with 5% OCV and the
specification's uncertainty, in the ``func`` mode unless the record says
otherwise. Figures that rest on the SRAMs' typical-only views are estimates.

.. list-table::
   :header-rows: 1

   * - Record
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - 2026-12-23-bench
     - top
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 2026-12-23-throughput
     - top
     - RTL bench, workload run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 2026-12-23-lane-place
     - lane
     - global and detailed placement
     - +39.2
     - 0
     - -10.8 (FF, ideal clocks)
     - 1,051 (trial global route)
     - not run
     - 6,365 (2,503 cells, 3,862 macros)
   * - 2026-12-23-top-place
     - top
     - global and detailed placement
     - -239.3
     - -10,574
     - -20.7 (FF, ideal clocks)
     - not run
     - not run
     - not recorded
   * - 2026-12-23-top-place (19:53)
     - top
     - global and detailed placement
     - -414.2 (lane output latency restored)
     - not recorded
     - -17.9 (ideal clocks)
     - 62,451 (trial global route)
     - not run
     - not recorded
   * - 2026-12-23-top-strips (run A)
     - top
     - global and detailed placement, trial global route
     - -358.1
     - not recorded
     - not recorded
     - 71,196
     - not run
     - not recorded
   * - 2026-12-23-top-strips (run F)
     - top
     - global and detailed placement with scan flops, trial global route
     - +3.1
     - 0
     - -8.3 (shift, ideal clocks)
     - 375
     - not run
     - not recorded
   * - 2026-12-23-clean-place (lane, f0ad5a0)
     - lane
     - global and detailed placement, trial global route
     - +75.8 (bist -6.2)
     - 0 (bist -6.2)
     - -12.1 (FF, ideal clocks)
     - 110
     - not run
     - not recorded
   * - 2026-12-23-clean-place (top, 5ab09a5)
     - top
     - global and detailed placement with scan flops, trial global route
     - +0.4
     - 0
     - -8.0 (ideal clocks)
     - 401
     - not run
     - not recorded
   * - 2026-12-24-mutants
     - top
     - RTL bench, coverage, mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 2026-12-24-first-trees (lane route-3)
     - lane
     - clock tree, global route and repair; detailed route running
     - +3.7 (bist -121.8)
     - -121.8 (bist)
     - +6.0
     - 0 (global route)
     - 43 (detailed route, eighth pass)
     - not recorded
   * - 2026-12-24-first-trees (top)
     - top
     - scan chains, clock tree and repair
     - -129.4 (reset bound, since fixed)
     - -304.9
     - +4.8
     - not run
     - not run
     - 106,742 (with lanes)
   * - 2026-12-24-lane-route
     - lane
     - GDS and full sign-off
     - +12.1
     - 0
     - -39.2 (shift, FF, sign-off)
     - 0
     - 13 router markers, 40 DRC (sampled)
     - 2,805 cells, 12,175 die
   * - 2026-12-24-top-route
     - top
     - GDS; sign-off stopped in netlist checks
     - -106.4 (extracted, 182 nets without parasitics)
     - not read
     - -21.3
     - 0
     - 1 router marker
     - 106,883 (with lanes, after the tree)
   * - 2026-12-24-lane-closure (every port buffered)
     - lane
     - detailed route, stopped at the 17th iteration
     - +0.6 (global route)
     - 0
     - +5.0 (global route)
     - 0 (M4 adjustment 0)
     - 917 router markers at the 16th iteration
     - 6,694 (56%, after the tree)
   * - 2026-12-24-lane-closure (seven port buffers)
     - lane
     - GDS and full sign-off
     - -2.2 (extracted)
     - -2.2
     - +3.3 (FF, every mode)
     - 0
     - 2 router markers, 0 DRC (sampled)
     - 6,727 (57%)
   * - 2026-12-24-top-rebuild
     - top
     - repair at global route, gate failed
     - -395.9 (global route)
     - -29,561
     - -26.7 (FF, global route)
     - 1 gcell
     - not run
     - 107,369 (79%, after the tree)
   * - 2026-12-24-lane-tree-trials
     - lane
     - clock tree trials (placement parasitics)
     - +2.0 (current tree), +11.8 to +14.5 (trials)
     - 0
     - +6.0
     - not run
     - not run
     - 6,643 (current tree)
   * - 2026-12-24-top-route-trial
     - top
     - route stage on provisional lane views, gate not reached
     - +0.36 (global route, after repair)
     - not read
     - -20.4 (FF, global route)
     - 0 (60 iterations)
     - not run
     - not recorded (79% after the tree)
   * - 2026-12-24-lane-eco (rebuild)
     - lane
     - GDS and full sign-off
     - -22.2 (extracted)
     - -22.2
     - -3.0 (FF, every mode)
     - 0
     - 5 router markers, 0 DRC (sampled)
     - 6,721 (57%)
   * - 2026-12-24-top-build
     - top
     - route stage, repair after the incremental route (running)
     - -838.2 (global route, after the incremental route)
     - -74,951
     - +15.0 (FF, before the incremental route)
     - 0 (first route), congested (incremental route)
     - not run
     - 107,285 (79%, after the tree)
   * - 2026-12-25-lane-eco-reroute
     - lane
     - ECO on the routed lane, whole lane routed again (out of the chain)
     - -26.2 (extracted)
     - not read
     - +1.8 (FF)
     - 0
     - 14 router markers
     - 6,734 (57%)
   * - 2026-12-25-top-route
     - top
     - route stage through its gate; detailed route stopped in its ninth iteration
     - -18.7 (global route, after three repairs on the final route)
     - -41.4
     - -10.7 (FF, global route)
     - 0 (each of three full routes)
     - 5,929 router markers after 8 iterations, all but a few in the merge strip
     - 107,624 (79%)
   * - 2026-12-25-top-merge-density
     - top
     - 44 um merge strip through its gate; detailed route stopped in its third iteration; placement trials (a trial at target 0.42 routed to 12 markers after 28 iterations)
     - -29.6 (global route, after three repairs on the final route)
     - -47.9
     - +5.6 (FF, global route)
     - 0 (each of three full routes)
     - 34,660 router markers after 2 iterations
     - 107,616 (77%)
   * - 2026-12-25-top-final
     - top
     - detailed route, final stage and one make signoff of both levels (lane OPEN; top FAIL on open rows that no longer failed, then OPEN with the rows updated)
     - -75.3 (sign-off, extracted)
     - -2,748
     - -4.9 (FF, sign-off)
     - 0 (each of three full routes)
     - 6 router markers; 910 in the sign-off routing check (904 inside the lane edge bands)
     - 107,824 (77%)
   * - 2026-12-25-end-field
     - top
     - RTL bench, coverage and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 2026-12-25-bench-workloads
     - top
     - RTL bench, coverage, mutants (workload with whole beats)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 2026-12-25-top-grid
     - top
     - power grid rebuilt on a copy of the routed final top, sign-off drop check only (VDD 1.02%, VSS 1.07% at the bump pads)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - 2026-12-25-handoff
     - both
     - hand-off views of the final databases of 2026-12-25-top-final, and the lane's timing model against flat timing (up to 153.7 ps optimistic for setup at SS)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 2026-12-25-top-keepout
     - top
     - scratch rebuild from the floorplan on the lane abstract closed over its outline, channel mouths without rows; route stage to its gate, no detailed route
     - +3.8 (global route)
     - 0
     - +12.8 (FF, global route)
     - 0 on each of three full routes (3, 2 and 2 extra iterations); 37 gcells with the outline closed on the main build's placement
     - n/a (no detailed route)
     - 107,733 (77%)
   * - 2026-12-25-lane-congestion
     - lane
     - global route and its repairs (scratch, no detailed route)
     - -3.5
     - -4.9
     - +5.3 (FF)
     - 0
     - not run
     - 6,669 (56%) after the tree
   * - 2026-12-25-top-eco
     - top
     - ECO stage on a copy of the routed top, then the final stage; tree stage trial with a root buffer as the lanes' delay
     - -24.3 (final stage, extracted)
     - -681.4
     - +6.8 (FF, final stage)
     - n/a (incremental route)
     - 6 router markers, the route stage's own
     - 107,829 (77%)
   * - 2026-12-25-lane-eco-changed-nets
     - lane
     - ECO stage routing only the changed nets (out of the chain): repairs done, detailed route stalled near 870 markers; route stage trial with via keep-outs and closed margin bands, stopped in its detailed route
     - -22.2 (sign-off, unchanged); +10.5 (ECO, estimated before its route)
     - not read
     - -3.0 (FF, sign-off); +6.0 (ECO, estimated before its route)
     - 0 (trial global route)
     - 5 at sign-off; ECO route 869 after its retry's ninth iteration; trial route 154 after sixteen
     - 6,734 (57%)
   * - 2026-12-25-rebuild-trial
     - both
     - new RTL: lane through its route stage's repairs (detailed route running); top on the lane's tree-stage views to its route stage's gate (detailed route running)
     - -54.5 (top, global route)
     - not recorded
     - +41.4 (top, global route)
     - 0 (lane and top)
     - lane 484 markers at iteration 17, top 16 at iteration 45, both still routing
     - top die 140,637, lane die 12,191
   * - 2026-12-26-lane-eco
     - lane (previous RTL)
     - ECO stage routing only the changed nets, with the clock nets under a spacing rule routed again and the via keep-outs gone (out of the chain): repairs done, first detailed route at 14 markers, second route of the marked nets stopped in its first iteration
     - -22.2 (before the ECO, extracted); +10.5 (ECO, estimated before its route)
     - not read
     - -3.0 (FF, before the ECO); +6.0 (ECO, estimated before its route)
     - n/a (incremental route)
     - ECO route 14 after its first route of 30 iterations; 869 in the stalled run; route stage 5
     - not read
   * - 2026-12-26-lane-build
     - lane
     - GDS and full sign-off on the frozen RTL (8da3dcb)
     - -26.1 (sign-off, 26 endpoints)
     - -268.4
     - -12.9 (FF, every mode, sign-off)
     - 0
     - 34 router markers, 9 LVS shorts and 2 DRC bends at the mouth of the u_row0 and u_row1 channel
     - 6,756 (57%), die 12,191
   * - 2026-12-26-top-build
     - top
     - staged build on the lane's tree-stage views, GDS and full sign-off without the ECO stage (frozen RTL, 8da3dcb)
     - -54.4 (sign-off, 64 endpoints)
     - -1,311 (sign-off)
     - -0.9 (FF, sign-off, one endpoint)
     - 0 (three full routes)
     - 26 router markers at the lanes' edge pins, 1 LVS short, DRC clean (sampled)
     - 140,638 die, 10,030 cells (76.9%)
   * - 2026-12-26-row-channel
     - lane
     - scratch placement and global route with the row channel at 16.2 um and the row buffers' registers kept in it
     - +16.9 (tree estimate)
     - 0
     - -39.3 (shift, first global route)
     - 0
     - n/a
     - die 12,191
   * - 2026-12-26-top-eco-reroute
     - top
     - ECO stage on the staged build's route, stopped in the full reroute's first iteration
     - +4.0 (estimate)
     - n/a
     - +4.8 (estimate)
     - 0
     - 35,462 markers after the first iteration (stopped)
     - n/a
   * - 2026-12-26-signoff-run
     - lane
     - clean ``make signoff`` of 52f0bc8: GDS and full sign-off (SIGNOFF OPEN)
     - -34.9 (sign-off, 7 endpoints)
     - -80.9 (sign-off)
     - +1.2 (FF, sign-off)
     - 0
     - 104 router markers (98 in the sign-off's count), 17 LVS shorts, 5 DRC errors, all but a few at the bank channel's mouth
     - 2,869.5 cells (57.1%), die 12,191
   * - 2026-12-26-signoff-run
     - top
     - clean ``make signoff`` of 52f0bc8: GDS, ECO stage and full sign-off (SIGNOFF FAIL on its record of figures; routing and levels open)
     - +4.8 (sign-off); flat -30.1 inside the lanes
     - 0 (sign-off); flat -464.3
     - +4.5 (FF, sign-off); flat +2.5
     - 0
     - 9 router markers at the lanes' edges, LVS clean, DRC clean (sampled)
     - 10,107 cells, die 140,638
   * - 2026-12-26-handoff
     - both
     - ``make handoff`` on the clean run's build; lane model against flat timing
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 2026-12-26-lane-mouth (trial A)
     - lane
     - scratch route with the bypass registers under a density cap and out of the channels' mouths
     - -14.1 (estimate at the route stage's end)
     - -14.1 (estimate)
     - +5.1 (estimate)
     - 0
     - 3 router markers at u_row1's corner after 30 iterations
     - die 12,191
   * - 2026-12-26-lane-mouth (trial B)
     - lane
     - scratch route as trial A with an M5 pair where the rows start east of u_row1, final stage and lane sign-off (SIGNOFF FAIL on stale rows; slack and electrical open)
     - -2.2 (sign-off, one endpoint)
     - -2.2 (sign-off)
     - -2.2 (FF, sign-off, two endpoints)
     - 0
     - 0 router markers, LVS and DRC clean (sampled), IR 0.54% VDD, 0.48% VSS
     - die 12,191
   * - 2026-12-26-top-tree-zones
     - top
     - scratch tree stage with gated and plain sinks in zones of their own, on the clean run's scan database
     - -36.2 (tree estimate)
     - -36.2 (tree estimate)
     - +10.1 (FF, tree estimate)
     - n/a
     - n/a
     - n/a
   * - 2026-12-26-signoff-run2
     - lane
     - clean ``make signoff`` of b458ae3, then the threshold-voltage stage on the same build: GDS and sign-off, SIGNOFF PASS
     - +6.1 (sign-off)
     - 0
     - +6.0 (sign-off)
     - 0
     - 0 router markers, LVS and DRC clean, IR 0.536%
     - 3,020.4 cells (58.4%), die 12,191
   * - 2026-12-26-signoff-run2
     - top
     - route stage (nine threads) and the ECO stage's repairs; stopped in the ECO stage's full reroute
     - -23.4 (ECO repairs, extracted; ``u_merge.u_gate_output.u_icg/ENA``)
     - -62.8 (ECO repairs)
     - +8.0 (ECO repairs)
     - 0
     - 13 router markers after the route stage, all at the lanes' edges
     - n/a
   * - 2026-12-26-top-edge-vias
     - top
     - detailed route: via rings (stopped at iteration 17), M7 bands (scratch, 30 iterations)
     - n/a
     - n/a
     - n/a
     - 0
     - rings 249 to 301 markers from iteration 10 to 17; bands 13, as without them
     - n/a
   * - 2026-12-26-top-tree-lane-depth
     - top
     - tree stage, scratch, seven variants on the second clean run's placed top; best run's estimates insertion 564.6 ps, skew 41.7 ps
     - +4.5 (best run, estimate)
     - n/a
     - +10.0 (estimate)
     - n/a
     - n/a
     - n/a
   * - 2026-12-26-signoff-run3
     - lane
     - clean ``make signoff`` of 05a53d8 with the SLVT trees: lane route (run still going when recorded)
     - +3.7 (tree stage, estimate)
     - 0 (tree stage)
     - +6.0 (tree stage)
     - 0
     - 18 router markers at u_row1's north corners
     - n/a
   * - 2026-12-26-signoff-run3
     - top
     - clean ``make signoff`` of 05a53d8: tree stage on the routed SLVT lane; estimates insertion 583.4 ps, skew 65.2 ps
     - +1.3 (tree stage, estimate)
     - 0 (tree stage)
     - +9.9 (tree stage)
     - n/a
     - n/a
     - n/a
   * - 2026-12-26-mutant-tests
     - lane
     - RTL bench, mutants (30 of 30, 20 of 20), coverage, gate-level simulation on the second clean run's netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 2026-12-26-mutant-tests
     - top
     - RTL bench, mutants (30 of 30, 20 of 20), coverage, gate-level simulation of the current build's netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 2026-12-27-signoff-run4
     - lane
     - clean ``make signoff`` of c03d35c: corner blockages; route with 0 markers; sign-off FAIL on wells, port skew and slew (SS +2.9 ps, FF hold +6.6 ps)
     - +2.9
     - 0
     - +6.6
     - 0
     - 0
     - 2987.3
   * - 2026-12-27-signoff-run4
     - top
     - same run: tree stage estimates 632.0 ps insertion, 116.3 ps skew; route with M7 closed in the lanes' edge columns, 2 router markers at u_lane1's west edge; ECO full reroute after DRT-1231, 33 markers
     - -18.8 (global route)
     - -49.4 (global route)
     - +13.7 (global route)
     - 0
     - 2 router markers
     - n/a
   * - 2026-12-27-signoff-run5
     - lane
     - clean ``make signoff`` of 81c3d76, stopped at the top's route: lane route with 4 markers at u_row1's east edge (a 0.038 um gcell sliver); threshold-voltage stage, no swap
     - +4.2 (extracted)
     - 0
     - +7.0 (FF)
     - 0
     - 4 router markers
     - n/a
   * - 2026-12-27-signoff-run5
     - top
     - same run: tree stage estimates 571.2 ps insertion, 59.9 ps skew; stopped during the final global route
     - +2.6 (tree stage)
     - 0
     - +10.1 (tree stage)
     - 0 (first global route)
     - n/a
     - n/a
   * - 2026-12-27-signoff-run6
     - lane
     - first attempt, macros at a 0.2 um sliver floor: GRT-0183 with the tree's spacing rule; without it 1,458 markers after 10 iterations, stopped
     - +9.7 (global route)
     - 0
     - +10.5 (global route)
     - 0
     - 1,458 markers at iteration 10
     - n/a
   * - 2026-12-27-signoff-run6
     - lane
     - fifth run's lane signed off on a copy of its build: FAIL on routing (4 markers), slew (8 pins), record; wells and port skew pass
     - +4.2
     - 0
     - +7.0
     - 0
     - 4 router markers
     - 2887.7
   * - 2026-12-27-signoff-run6
     - top
     - top on that lane: route 0 markers, ECO 3 (lane pin via stack); sign-off FAIL on port skew 54.9 ps, 8 clock slew pins, levels, record; flat 556.1 ps insertion, 88.7 ps spread
     - +4.8
     - 0
     - +4.3
     - 0
     - 3 router markers
     - 9852.3
   * - 2026-12-27-signoff-run7
     - lane
     - route 0 markers after 22 iterations; sign-off with --record: SIGNOFF PASS, 27 passed
     - +7.2
     - 0
     - +7.6
     - 0
     - 0
     - 2893.6
   * - 2026-12-27-signoff-run7
     - top
     - route 0 markers, ECO 0 after its marker pass; sign-off with --record: FAIL on port skew 59.5 ps and VDD drop 1.808%, 26 passed; flat 556.1 ps insertion, 74.3 ps skew
     - +1.9
     - 0
     - +10.7
     - 0
     - 0
     - 9873.2
   * - 2026-12-27-top-lockup-edge
     - top
     - tree stage only, four scratch runs: lockups balanced at their falling edge, port registers 529.5 to 569.5 ps around 541.9 ps, skew 51.5 ps (estimates)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 2026-12-27-signoff-run8
     - lane
     - clean run: route 6 markers after 30 iterations at u_row1's north-west corner; sign-off FAIL on routing and LVS (2 shorts), the rest passes
     - +6.8
     - 0
     - +8.0
     - 0
     - 6 router markers
     - 2893.6
   * - 2026-12-27-signoff-run8
     - top
     - clean run: route 0 markers, ECO 0; sign-off FAIL on levels alone (the lane), 28 passed, port skew 28.4 ps, VDD drop 1.355%; flat skew 76.2 ps, insertion 557.4 ps
     - +14.8
     - 0
     - +6.3
     - 0
     - 0 router markers
     - 9855.4
   * - 2026-12-28-lane-top-edge
     - lane
     - scratch route with M2 and M4 blocked over the macros' top-edge slivers: 11 markers at iteration 27, stopped; not taken
     - n/a
     - n/a
     - n/a
     - 0
     - 11 router markers
     - n/a
   * - 2026-12-28-layout-run9
     - lane
     - stage by stage: route 1 marker (M4 line end 13 nm from u_row1's west edge); extracted setup +0.50 ps, hold +6.20 ps; the top's tree and route stages and both sign-offs were still running when the session ended, with no result kept
     - +0.5
     - 0
     - +6.2
     - 0
     - 1 router marker
     - n/a
   * - 2026-12-29-layout-run10
     - lane
     - make signoff, then the new edge stage by hand: route 1 marker (the same kind), edge stage 0; SIGNOFF PASS, 29 checks passed, IR 0.367%
     - +5.0
     - 0
     - +5.1
     - 0
     - 0 router markers
     - 2915.0
   * - 2026-12-29-layout-run10
     - top
     - make signoff to the ECO, then by hand: route 7 violations, ECO 0; sign-off FAIL on setup (2 endpoints) and clock slew (3 pins); flat setup -63.1 ps, skew 144.9 ps, insertion 620.6 ps
     - -1.1
     - -1.5
     - +8.2
     - 0
     - 0 router markers
     - 10015.1
