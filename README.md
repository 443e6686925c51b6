# Record decoder engine

A schema-resolving record decoder for a data-center streaming offload card, in
ASAP7 at 1.0 GHz. Container blocks of schema-encoded records arrive on a 256-bit
AXI4-Stream; the top (`rdec_top`) checks each block's header and sync marker
and hands it to one of eight hardened decode lanes (`rdec_lane`), which walk
the writer fields, promote the values to the reader's types and fill reader-order
64-bit slots. The top packs the rows onto a 512-bit AXI4-Stream, tagged with
block sequence and record index. Each lane has six SRAMs (48 in all); the
engine has full scan, a JTAG TAP and a March C- BIST controller per lane.

![Routed lane, M1 to M7 of its GDS](runs/img/lane_final.png)

![Routed top, M1 to M7 of its GDS](runs/img/top_final.png)

## Release 1.0

This is release 1.0 of the engine: the design as built and checked by one
`make signoff` from a clean checkout of commit 52f0bc8, with an empty
`build/` (runs/2026-12-26-signoff-run.rst). Every figure in the table below
comes from that run unless its row names another record. The RTL is frozen at
commit 8da3dcb (`git log 8da3dcb..HEAD -- rtl/` is empty). The flow, the
constraints and the sign-off configurations of the release commit are those of
52f0bc8, except that `make signoff` now starts the top's sign-off only once
the lane's has ended (below). `make handoff` on the same build wrote every
view for chip integration (runs/2026-12-26-handoff.rst), and
*Record decoder engine: integration* gives their figures.

**The engine is not signed off.** Neither level reaches SIGNOFF PASS, and two
of our own checks fail:

- `rdec_lane`: SIGNOFF OPEN, 22 items passed. Open on routing (104 router
  markers after 30 iterations, 94 of them at the mouth of the channel between
  `u_bank0` and `u_bank1`), LVS (17 shorts at those markers), DRC (4 M4 and 1
  V4 spacing errors there), IR drop (VSS 0.635% against the lane's 0.6% share,
  VDD 0.509%), slack (setup -34.9 ps at SS in func and bist, 7 endpoints, TNS
  -80.9 ps) and electrical (5 pins over the 320 ps slew limit, worst 515.7
  ps). Hold passes at +1.2 ps at FF. The lane's ECO stage, which repairs on
  extracted parasitics, is not in the chain.
- `rdec_top`: SIGNOFF FAIL, 26 items passed, failed on its record alone: the setup
  slack of record was the staged build's -54.4 ps, and this run's was
  recorded after it. Its setup (+4.8 ps at SS) and hold (+4.5 ps at
  FF), slew, LVS, DRC and IR drop (1.02% on VDD, 1.08% on VSS against 1.8%)
  pass. Routing stays open on 9 router markers, all where the top's wires meet
  a lane's edge, and levels stays open since the lane is not signed off.
- Our own checks: flat timing over both levels fails on setup at SS (-30.1 ps
  at `u_program.u_macro/wd_in[0]` of each lane, the lane's own miss), on clock
  skew (117.5 ps against 100, inside the merge strip) and on insertion (613.9
  ps against 600, at a merge register); hold passes in every mode. The scan
  simulations of both final netlists (4 chains and 3,224 flops in the lane; 50
  chains and 40,685 flops in the top, shift, capture and unload), the BIST run
  with a stuck bit (lane 5 reports macro 3, address 167), the four-state reset
  run, chain lengths (806 to 828 flops, 2.73%), SLVT shares (12.04% and
  10.38%), the floorplan checks and the top's scaled IR drop (1.355% against
  2.25%) pass. The lane's scaled IR drop fails: 0.794% against 0.75%, from its
  0.635% on VSS.

Every miss stands in `signoff/pending` with its figure and cause. The release
record fails these bars of the specification: both levels signed off in one
full run, the clock tree's skew and insertion across the partitions, setup at
SS and the slew limit inside the lane, no router marker at either level, no DRC
or LVS error in the lane, and the lane's share of the IR drop.

The run's stages, from an empty `build/` to the top's GDS, took 4 h 53 min
(05:16:56 to 10:10:34 UTC on 2026-12-26), the lane's detailed route 2 h 46 min
of it. The session that ran it ended during the sign-off parts, and `make
signoff` was started again in the same clone, at 9df29c3, whose changes since
52f0bc8 were records only: make found every stage's inputs unchanged and ran
only the sign-off parts, 54 min 47 s side by side. In that resumed run the
lane's and the top's sign-offs started together, and since a run empties its
folder first, the top's power and IR drop read the lanes at 0 mW, which our
scaled IR check caught. The top's sign-off was therefore run once more on the
same build after the lane's, in 1 h 30 min 39 s on four cores, and its figures are
the ones quoted; `make signoff` now orders the two.

Scratch builds after the run point at the lane's next changes, which the
release does not contain: with the bypass registers kept under a density cap
and out of the channels' mouths, the lane's detailed route ended with 3
markers, and with an M5 pair added where the rows start east of `u_row1` as
well, with none (runs/2026-12-26-lane-mouth.rst).

### After release 1.0

The commits after the `v1.0` tag change the flow and are not in the release:

- `make signoff` orders the top's sign-off after the lane's.
- The lane places its bypass registers under a density cap and out of the
  channels' mouths, and adds an M5 pair where the rows start east of `u_row1`
  (runs/2026-12-26-lane-mouth.rst).
- The lane's route stage cuts wires at 80 um and repairs setup and hold with
  10 and 12 ps of margin.
- A threshold-voltage stage (`make lane-vt`, `flow/lane/vt.tcl`) follows the
  lane's route. On extracted parasitics it swaps each cell on a setup path
  under 10 ps at SS to the SLVT cell of its footprint, and undoes a swap that
  brings a hold path under its floor. No cell moves and no wire changes, so
  the final stage only fills, extracts and writes the GDS.
- The clock trees (runs/2026-12-26-top-tree-lane-depth.rst): the lane's tree
  uses SLVT buffers, its clock gates become `ICGx2_ASAP7_75t_SL` and it has
  no dummy loads. The top's tree does the same for its gates, cuts its spine
  zones by width as well as height, and delays the lanes once more after the
  first balance round. On the tree stage's estimates this took the top from
  605.5 to 564.6 ps of insertion and from 116.4 to 41.7 ps of skew. None of
  it has been routed yet.
- The bench catches every mutant of both draws: the `config` run lands
  one-beat blocks behind configuration beats, and the `bist` run checks the
  macros' bypass registers on known inputs (runs/2026-12-26-mutant-tests.rst).

The table below still gives the release's figures. A second clean
`make signoff`, of b458ae3, has built the lane with the first three changes;
the threshold-voltage stage was then added to the same build, since make
reruns only the stages whose inputs change (runs/2026-12-26-signoff-run2.rst).
On that build **the lane is signed off: SIGNOFF PASS**, 28 items passed. Its
detailed route ended with no marker, setup is +6.1 ps at SS (11 cells swapped
to SLVT on the one failing path), hold +6.0 ps at FF, IR drop 0.536%, and LVS,
DRC and slew pass. Its clock latency grew from 265.8 to 281.1 ps. The top of
that build was routed (13 router markers, all at the lanes' edges), and its
ECO stage left setup at -23.4 ps on the enable of the merge's output clock
gate. That run was stopped during the ECO stage's reroute, so its top has no
sign-off. Two ways of keeping the top's vias off the lanes' edges did not
remove the markers (runs/2026-12-26-top-edge-vias.rst).

A third clean `make signoff`, of 05a53d8 with all the changes above
(runs/2026-12-26-signoff-run3.rst, partial), reproduced the study's lane tree
(latest sink 240.9 ps at SS, skew 58.3 ps), but its lane route ended with 18
router markers at the north corners of `u_row1`. Its top tree stage estimated
583.4 ps of insertion and 65.2 ps of skew. That run ended with the session,
during the top's route.

Later changes, each with its record:

- The lane keeps cells out of the first rows above each macro's north corners
  by placement blockages, and removes them before the fill
  (runs/2026-12-26-lane-corners.rst).
- The lane's timing repair runs its hold pass once more after its last setup
  pass.
- The top's final global route has no M7 in the gcell columns that hold the
  lanes' east and west edges, where its router markers stood
  (runs/2026-12-26-top-edge-columns.rst).
- The lane's tree stage moves a tree buffer whose every load lies across a
  macro to the centre of its loads.

A fourth clean `make signoff`, of c03d35c (runs/2026-12-27-signoff-run4.rst,
partial), routed the lane with no marker. The lane's sign-off failed on
three checks: 9 n-wells without a tap between the corner blockages, port
register skew of 62.9 to 71.1 ps against 50, and 7 pins over the slew limit.
Setup was +2.9 ps at SS and hold +6.6 ps at FF. Both causes are fixed in the
flow since, as the last two items above; a scratch run of each passed
(LVS on the refilled lane; latest sink 264.4 ps against 336.6 ps on
global-route parasitics), but no full run has used them yet. The top of that
run reached its detailed route with setup -18.8 ps at SS on global-route
parasitics. Its detailed route ended with 2 router markers, both at the west
edge of `u_lane1`, against 13 in the second run. Its ECO stage took setup at SS from -35.9
to -0.4 ps and hold at FF from -2.4 to +8.9 ps on its estimates, and then had
to route the whole top again (DRT-1231). That reroute ended with 33 markers,
28 of them between the top's own nets, so the top would not have passed its routing
check. The machine that held the run was replaced during the top's final
stage, and the run's build with it, so that top has no sign-off.

Changes since the fourth run, each with its record:

- The top's west lane column moves one site west (23.922 um), so that no lane
  edge leaves a sliver of a gcell column outside the lane; the route stage
  checks the global router's 0.57 um grid that this assumes
  (runs/2026-12-27-signoff-run5.rst).
- The top's ECO stage gives its new cells pin access before its detailed
  route, reroutes a net whose wire ends at a pin's moved access point, takes
  the wires off only the net of a pin that DRT-1231 names (the whole top is
  routed again only after three such errors), and routes the nets of its own
  markers again, twice at most. These procedures, shared with the lane's ECO
  stage, are in `flow/common/eco_route.tcl`. Not yet run on a routed top.

A fifth clean `make signoff` (runs/2026-12-27-signoff-run5.rst, stopped at the
top's route) routed the lane with 4 markers, all against `u_row1`'s east edge,
which left only 0.038 um of its gcell column outside the macro. On that lane
the top's tree stage estimated **571.2 ps of insertion and 59.9 ps of skew**
(limits 600 and 100 ps). A route clean-up stage that routed the marked nets
again in a session of its own stalled near 513 markers and was taken out. A
sixth run (runs/2026-12-27-signoff-run6.rst) moved the lane's macros off such
slivers; with `u_row1` moved at all, the row buffers' registers piled into the
south end of its channel at placement, and the lane's route stood at 1,458
markers after ten iterations in one attempt and at 4,339 after one in the
next. The lane's floorplan is back to the fifth run's; the seventh run cleared
its 4 markers with blockages in the route stage (below).

On a copy of the fifth run's build, whose stages match the current files, the
lane's sign-off fails on routing (those 4 markers), slew (8 pins at SS, worst
437.5 ps, on a net round `u_row1`) and its figures of record (cell area and
wire length moved since they were recorded); its wells and port skew now
pass, setup is +4.2 ps at SS, hold +7.0 ps at FF and IR drop 0.388%. The
top's route on that lane ends with **no router marker** after 8 iterations,
with setup +1.7 ps at SS on global-route parasitics
(runs/2026-12-27-signoff-run6.rst). Its ECO stage, the first with the new
routing procedures, needed no full reroute and left 3 markers, where a new
net's vias stand at the inner end of a lane pin. The top's sign-off on that
build: **SIGNOFF FAIL**, 24 checks passed, among them slack (setup +4.8 ps,
hold +4.3 ps), DRC, LVS and IR (1.377%); failed on port register skew
(54.9 ps against 50), 8 clock spine pins over the slew limit (worst
351.6 ps), the lane's level and its figures of record, with routing open on
those 3 markers. The flat timing passed in every mode and corner and read an
insertion of 556.1 ps and a spread of 88.7 ps, but its clock check stopped on
an error of its own, fixed since (below).

Changes since the sixth run, each with its record:

- The lane's route stage blocks M2 and M4 from a macro's side edge without
  pins to the gcell boundary where less than 0.2 um of the column lies outside
  the macro (`u_row1`'s east edge left 0.038 um), and repairs slew once more
  after its timing repair, then hold (runs/2026-12-27-lane-slew.rst).
- The top's tree drives each group's common delay with a root buffer: on the
  spine a BUFx4f had driven 398 um of wire to every zone root, which gave the
  sixth run's 8 clock slew pins and its late spine registers.
- The top's ECO stage closes M7 in the lanes' edge columns in its incremental
  global route, as the route stage's final route does
  (`flow/top/edge_columns.tcl`), and routes again every net that a DRT-1231
  names, up to 10 routes, before it routes the whole top again.
- The flat clock check cuts a clock gate that the mode stops from the clock
  before its skew report, so that its registers stay out of it.

A seventh `make signoff` ran on a copy of the sixth run's build
(runs/2026-12-27-signoff-run7.rst). Make reran only the stages whose inputs
had changed: the lane from its route stage on and the top from its tree stage
on. It is not a clean run. The lane's detailed route ended with **no marker**
after 22 iterations; setup is +7.2 ps at SS and hold +7.6 ps at FF on
extracted parasitics, and no pin is over the slew limit. **The lane is signed
off: SIGNOFF PASS**, 27 checks passed, in a run with `--record` on that
build; the run before it failed only on the pending rows that had nothing left
under them. The top's tree stage estimated 572.4 ps of insertion and 51.5 ps
of skew. Its route ended with no marker and no slew pin. Its ECO stage then
stopped on DRT-1231 in three routes. The fourth route ran through, and its
1,332 markers of its own were cleared by routing their 317 nets again: **0
markers**. The flat timing passes in every mode and corner: setup +1.9 ps at
SS, hold +7.6 ps at FF, clock skew 74.3 ps and insertion 556.1 ps at SS.
The top's sign-off on that build, run with `--record` after its ECO:
**SIGNOFF FAIL**, 26 checks passed, among them slack (63 of 63; setup +1.9
ps at SS, hold +10.7 ps), routing (no violation), electrical (no slew pin),
DRC, LVS and levels (the lane's report is PASS). It failed on two checks:
port register skew of 59.5 ps against 50 at SS (`scan_lockup_30_0` on the
spine's branch, 18 of 1,244 registers over), and VDD drop of 1.808% against
1.8%, in the spine beside the new BUFx16f of the spine's common delay. Both
stand in `signoff/pending`. Our own checks passed on that build, the top's scan
simulation (50 chains, 40,685 flops) among them, except the scaled drop check:
the top's 1.808% scaled by 1.25 reads 2.261% against 2.25% (the lane 0.480%).

The top's tree now balances the lanes' lockup latches at their falling edge,
which port budgets count, in zones of their own, and keeps the spine's delay
chain to one BUFx16f with BUFx4f behind it
(runs/2026-12-27-top-lockup-edge.rst). An eighth `make signoff`, clean, of
e423078 (runs/2026-12-27-signoff-run8.rst) then took both levels to GDS in
4 h 2 min. **The lane is not signed off on that run**: its detailed route,
on a tree stage identical byte for byte to the seventh run's, ended with 6
router markers at `u_row1`'s north-west corner, and its sign-off fails on
routing and LVS (2 shorts there); setup +6.8 ps, hold +8.0 ps and IR drop
0.384% pass. The detailed router does not repeat itself on this lane, and a
blockage over the macros' top-edge sliver made it worse
(runs/2026-12-28-lane-top-edge.rst). The top routed with no marker, and its
ECO ended with none. Its sign-off: **SIGNOFF FAIL on levels alone**, since
the lane's report is FAIL; 28 checks passed, among them slack (setup +14.8 ps
at SS, hold +6.3 ps at FF), port register skew (28.4 ps against 50), IR drop
(1.355% on VDD, 1.079% on VSS), routing, electrical, DRC and LVS. Our own checks
passed on that build: flat setup +10.5 ps and hold +6.3 ps, flat clock skew
76.2 ps and insertion 557.4 ps at SS, SLVT shares 13.85% and 10.19%, and the
floorplan, chain, lane scan, BIST and reset checks; the top's scan simulation
and the scaled drop check had not ended. The open items stand in
`signoff/pending`.

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS after routing (lane) | 1.0 GHz, slack at least 0 | func and bist -34.9 ps at sign-off, 7 endpoints (TNS -80.9 ps), all but one on SRAM write data, without the ECO stage (pending) | runs/2026-12-26-signoff-run.rst |
| Hold at every corner (lane) | at least 0 | +1.2 ps at FF in every mode at sign-off | runs/2026-12-26-signoff-run.rst |
| Lane sign-off | SIGNOFF PASS | OPEN: routing (104 markers), lvs (17 shorts), drc (4 M4.S.2, 1 V4.S.1-2-3), ir (VSS 0.635%), slack, electrical (5 slew pins, worst 515.7 ps), all at their pending rows | runs/2026-12-26-signoff-run.rst |
| Lane IR drop | 0.6% (lane share) | 0.509% VDD, 0.635% VSS at sign-off, both at a clock buffer at (135.2, 25.9) um east of `u_row1` (pending); 0.794% scaled to 1.25 times the higher load, against 0.75% (fails) | runs/2026-12-26-signoff-run.rst |
| Lane SLVT share | under 25% | 12.04% | runs/2026-12-26-signoff-run.rst |
| Core clock, setup at SS after placement (lane) | 1.0 GHz, slack at least -50 ps at placement | func +35.8 ps | runs/2026-12-26-signoff-run.rst |
| Lane cells | about 24,000 | 17,980 synthesized, 20,387 placed with the tree and repair buffers (sign-off's size and placement figures) | runs/2026-12-26-signoff-run.rst |
| Lane utilization at the floorplan | 52% | 51.9% (57.1% in the sign-off's placement figure) | runs/2026-12-26-signoff-run.rst |
| Lane outline | about 2.5:1 | core 171.936 x 69.120 um (2.49:1), die 173.664 x 70.200 um | runs/2026-12-26-signoff-run.rst |
| Input throughput, workload run | 32.0 bytes a cycle | 32.0 (whole-beat frames); 31.77 on random block sizes, whose partial last beats cap it at 31.77 | runs/2026-12-26-signoff-run.rst |
| Bench on the RTL | all runs pass | 15 of 15 items at both levels | runs/2026-12-26-signoff-run.rst |
| Mutants caught | 85% and 70% | lane 93.3% of its draw, 95.0% of control mutants; top 93.3% and 100% | runs/2026-12-26-signoff-run.rst |
| Coverage | 90% lines and branches | lane 98.8% and 98.9%; top 99.5% and 97.6% | runs/2026-12-26-signoff-run.rst |
| Scan chains (lane) | within 3% | 4 chains of 806 flops; shift, capture and unload pass on the final netlist | runs/2026-12-26-signoff-run.rst |
| Top route | no overflow, no router marker | global route clear of overflow; 9 router markers, all at the lanes' edges (pending) | runs/2026-12-26-signoff-run.rst |
| Clock skew and insertion over all partitions (flat, extracted) | skew under 100 ps, insertion under 600 ps | func at SS: insertion 613.9 ps and skew 117.5 ps, both inside the merge strip (pending); at FF 443.3 ps and 92.1 ps | runs/2026-12-26-signoff-run.rst |
| Top setup and hold after routing | at least 0 | sign-off: setup +4.8 ps at SS, hold +4.5 ps at FF; flat: setup -30.1 ps inside the lanes (pending), hold +2.5 ps at FF | runs/2026-12-26-signoff-run.rst |
| SLVT share (top) | under 25% | 10.38% | runs/2026-12-26-signoff-run.rst |
| Scan chains (all) | within 3% | 50 chains of 806 to 828 flops (2.73%) | runs/2026-12-26-signoff-run.rst |
| Top sign-off | SIGNOFF PASS | FAIL on its record alone (the setup slack of record was the staged build's; since recorded); open: routing (9 markers), levels (the lane is OPEN); LVS, DRC, slack, electrical, IR drop and the other items pass | runs/2026-12-26-signoff-run.rst |
| Top IR drop | 1.8% (top share) | 1.02% VDD, 1.08% VSS at sign-off, fed at the bumps; 1.355% scaled to 1.25 times the higher load, against 2.25% | runs/2026-12-26-signoff-run.rst |
| Scan and BIST on the final netlists | pass | lane scan (4 chains, 3,224 flops), top scan (50 chains, 40,685 flops; shift, capture and unload), BIST with a stuck bit (lane 5 reports macro 3, address 167) and four-state power-up all pass | runs/2026-12-26-signoff-run.rst |
| Core clock, setup at SS after placement (top, with scan flops) | slack at least -50 ps at placement | func +11.2 ps | runs/2026-12-26-signoff-run.rst |
| Top channels between lanes | at most 12 um | spine 11.988 um, row channels 11.976 um, south ring 11.904 um; west strip 23.976 um, east strip 44.010 um | runs/2026-12-26-signoff-run.rst |
| Top cells of its own (synthesized) | about 15,000 (size check: at most 45,000) | 38,828 | runs/2026-12-26-signoff-run.rst |
| Die area | lane at most 12,300 um2, top at most 141,500 um2 | lane 173.664 x 70.200 um (12,191 um2), top 427.302 x 329.130 um (140,638 um2) | runs/2026-12-26-signoff-run.rst |

Each row names the run that gave its figure: the clean `make signoff` of
52f0bc8 and its records. Figures that rest on the SRAMs' typical-only timing
views are estimates.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the top (`rtl/top`), the lane (`rtl/lane`) and the wrappers (`rtl/common`) |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | Generated bench cases (written by `model/gen_cases.py`) |
| `tb/` | Self-checking top-level bench and the memory models for BIST fault runs |
| `flow/` | Constraints by mode (`flow/sdc`), ORFS synthesis settings and our own OpenROAD stages |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Plan, interface, design review and integration notes |
| `runs/` | Run table and records |
| `study/` | Scripts of the scratch tree-stage runs that runs/2026-12-26-top-tree-lane-depth.rst records |

## Building

The tools are the machine's: OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD,
Yosys, Verilator, KLayout and the ASAP7 platform. The sign-off tool is the
machine's `signoff` command, which the project needs and never wraps.

    make cases          # regenerate the bench cases from the model
    make lint           # Verilator lint of the RTL
    make bench          # the bench on the RTL, through signoff
    make lane-place     # lane: synthesis, floorplan, scan swap, grid, placement
    make top-place      # top: synthesis with the lane as a macro, floorplan, scan swap, grid, placement
    make lane-check top-check   # floorplan and scan targets on the placed databases
    make lane-scan-sim bist-netlist-sim reset-4state   # netlist simulations (Icarus)
    make signoff-checks # flat timing, clock skew and insertion, SLVT share, scaled IR drop, chain lengths
    make signoff        # both levels to GDS, the sign-off of each and our own checks and simulations, side by side
    make handoff        # views for chip integration from the final databases (below)

Each stage saves its database, and make reruns a stage when the content of its
inputs changes. The top's route stage saves `5_grt_repaired.odb` after its
first repairs and `5_grt.odb` before its gate. Run by hand with
`TOP_ROUTE_RESUME=repaired`, `flow/top/route.tcl` starts from the first at the
final global route; with `TOP_ROUTE_RESUME=grt` and `TOP_ROUTE_GATE_LOG` naming
the log of the run that wrote `5_grt.odb`, it starts from the second at the
antennas and the detailed route, and only where that log shows the gate passed.
make sets neither.

`make signoff` runs as one make with three job slots, and it sets each job's
threads so that the jobs running together ask for at most the machine's 15.
The top's stages up to scan stitching start from lane views written from the
lane's tree stage (`make lane-views-early`, in `build/rdec_lane/views_early`)
while the lane routes, and the stages from the clock tree on wait for the
final views. The lane's sign-off runs beside the top's tree and route stages,
and our own checks beside the top's sign-off. A part that fails is printed as
`FAIL signoff-lane`, `FAIL signoff-top` or `FAIL signoff-own`, and the other
parts go on. Every stage and sign-off part appends its name, start and end
time (UTC) and wall time to `build/stage_times.log`. The schedule and its
expected times are in *Record decoder engine: plan*, section Build schedule.

The top's ECO stage (`make top-eco`, `flow/top/eco.tcl`) follows the route
stage: it repairs slew, setup and hold on the routed top's extracted
parasitics, legalizes only the cells it adds or resizes and routes again only
the nets whose pins changed. The final stage starts from its `5_eco.odb`.

The test command that CI runs is `bash .ci/run`.

## Hand-off

`make handoff` (also `make all`) rebuilds whatever is stale up to the final
stages and writes under `build/handoff`:

| File | Contents |
|---|---|
| `rdec_lane/rdec_lane.gds`, `rdec_top/rdec_top.gds` | layout of each level; the top's holds the lane's, and the SRAMs are empty cells |
| `rdec_lane/rdec_lane.lef`, `rdec_top/rdec_top.lef` | abstracts of the lane and of the top |
| `rdec_lane/rdec_lane_{ss,tt,ff}.lib`, `rdec_top/rdec_top_{ss,tt,ff}.lib` | timing models at each corner, each written in a session of its own |
| `rdec_lane/rdec_lane.v`, `rdec_top/rdec_top.v` | final netlists, without fill and tap cells |
| `rdec_lane/rdec_lane.spef`, `rdec_top/rdec_top.spef` | extracted parasitics, one set for every corner |
| `rdec_lane/rdec_lane_{func,shift,bist}.sdc`, `rdec_top/rdec_top_{func,shift,bist}.sdc` | constraints of each mode as the timer reads them on the final database |
| `rdec_top/rdec_top_bumps.csv` | bump list of the top's grid |
| `lane_model.txt` | the lane's timing model against flat timing in the top, by corner (`make lane-model`) |
| `SHA256SUMS` | checksums of the views |

The lane's abstract and models are the final views, which the top's stages
read from the clock tree on (`make lane-views`); the top's come from
`make top-views`. What a chip team
needs beyond the files is in *Record decoder engine: integration*. The hand-off
of release 1.0 is recorded in runs/2026-12-26-handoff.rst (19 min on one job
slot, on the clean run's build).

## Open items

Open items stand in `signoff/pending` with their figures.
