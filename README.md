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

The design is not signed off. The RTL is frozen at commit 8da3dcb (`git log
8da3dcb..HEAD -- rtl/` is empty). Its last change, in one batch, put the block
end word on its own field of the broadcast link, so the workload run, whose
block frames all end on a beat boundary, reaches the specification's 32.0 bytes
a cycle and the random-size workload 31.77, the ceiling of its partial last
beats (runs/2026-12-25-end-field.rst, runs/2026-12-25-bench-workloads.rst). It
also moved the merge's control into each lane's store, gave the top 18 scan
chains and fixed an empty `tlast` beat that the design review found
(doc/design_review.rst, U1 to U3).

Both levels of this RTL have been built to GDS and through the sign-off
command, in a staged build and not yet in one clean `make signoff`
(runs/2026-12-26-lane-build.rst, runs/2026-12-26-top-build.rst):

- The lane ended SIGNOFF FAIL. Its detailed route left 34 markers, all at the
  mouth of the channel between `u_row0` and `u_row1`, which also give the nine
  LVS shorts and two DRC bends. Setup is -26.1 ps at SS, hold -12.9 ps at FF and
  15 pins are over the slew limit, since the ECO stage that repairs on extracted
  parasitics is not in the chain yet. Structure, equivalence, crossings, grid,
  IR drop, power, bench, gate simulation and mutants passed.
- The top was built on the lane's tree-stage views and signed off without its ECO
  stage. It ended SIGNOFF FAIL
  on one LVS short and two items since put right (the record of figures, and a
  stale pending row for IR drop, which now passes at 1.02% and 1.09%), with
  routing, slack, electrical and levels open. Its detailed route left 26
  markers, all where the router reached the lanes' M4 edge pins with a via.
  Setup is -54.4 ps at SS and hold -0.9 ps at FF, and 20 pins are up to 16 ps
  over the slew limit. The ECO stage's repairs met timing on their estimates
  with the lane's final views, but its detailed route stopped on pins without
  an access point. DRC, structure, equivalence, crossings, the scaled IR drop
  (1.364%) and the flat insertion (596.6 ps) passed. The flat skew (319.9 ps)
  comes from one register left on a clone of its zone root, which the tree
  stage now takes back.

A first `make signoff` from a clean checkout, of commit 52f0bc8, started at
05:17 UTC on 2026-12-26 (runs/2026-12-26-signoff-run.rst). Its record holds the
lane in full and the top through its ECO stage; the rest of that run was
still going when it was written. The top's route stage left 8 router markers,
all at the lanes' edges (26 in the staged build), and its extraction read setup
-12.8 ps at SS and hold -2.8 ps at FF before the ECO stage (-54.4 ps and -1.9 ps
in the staged build). Its ECO stage repaired to +12.3 ps and +5.3 ps on
estimates and routed the changed nets in 25 min, with one marker of its own. Before it, the row buffers' channel was widened to
16.2 um and their bypass registers kept inside it, which took the lane's
markers out of that channel's mouth and its hold from -12.9 ps to +1.2 ps, but
left 104 markers at the bank channel's mouth instead
(runs/2026-12-26-row-channel.rst):

- The lane ended SIGNOFF FAIL on IR drop (VSS 0.635% against its 0.6% share,
  at a clock buffer east of `u_row1`), DRC (five errors at the bank channel's
  mouth) and two figures of record (since recorded). Routing (104 markers), LVS
  (17 shorts at those markers), slack (setup -34.9 ps at SS, 7 endpoints) and
  electrical (5 slew pins, worst 515.7 ps) stood open. The detailed route took
  2 h 46 min on thirteen threads. Hold passed at +1.2 ps at FF.
- The top's ECO stage now routes the whole top again on its guides when a pin
  has no access point; a trial on the staged build's route repeated the route
  stage's first iteration (runs/2026-12-26-top-eco-reroute.rst).

The flow changes of the staged build are in its two records: the tree stage takes back
a clone that the tree builder made of a zone root, the top's ECO stage moves
clock gates whose enable misses setup to SLVT and retries after a pin without
an access point, the top's detailed route stops at 30 iterations, and `make
signoff` runs its parts side by side with each stage's wall time in
`build/stage_times.log`. The lane's ECO stage now converges on the previous
RTL's lane to 14 markers, but in two hours on four threads
(runs/2026-12-26-lane-eco.rst). Every miss stands in `signoff/pending`. No
figure of the table below comes from the new RTL unless its run says so.

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS after routing (lane) | 1.0 GHz, slack at least 0 | func and bist -34.9 ps at sign-off, 7 endpoints (TNS -80.9 ps), without the ECO stage (pending) | runs/2026-12-26-signoff-run.rst |
| Hold at every corner (lane) | at least 0 | +1.2 ps at FF in every mode at sign-off | runs/2026-12-26-signoff-run.rst |
| Lane sign-off | SIGNOFF PASS | FAIL: ir (VSS 0.635%), drc (4 M4 spacing, 1 V4 spacing at the bank channel's mouth), record (cell area and wire length, since recorded); open: routing (104 markers), lvs (17 shorts), slack, electrical (5 slew pins, worst 515.7 ps) (pending) | runs/2026-12-26-signoff-run.rst |
| Lane IR drop | 0.6% (lane share) | 0.509% VDD, 0.635% VSS at sign-off, both at a clock buffer at (135.2, 25.9) um east of u_row1 (pending); 0.45% scaled on the staged build | runs/2026-12-26-signoff-run.rst, runs/2026-12-26-top-build.rst |
| Lane SLVT share | under 25% | 12.15% | runs/2026-12-26-top-build.rst |
| Core clock, setup at SS after placement (lane) | 1.0 GHz, slack at least -50 ps at placement | func and bist +39.2 ps | runs/2026-12-24-lane-route.rst |
| Lane cells (placed, no taps or fill) | about 24,000 | 17,699 | runs/2026-12-23-clean-place.rst |
| Lane utilization at the floorplan | 52% | 51.9% (54% placed) | runs/2026-12-23-lane-place.rst |
| Lane outline | about 2.5:1 | 172.4 x 68.9 um core (2.50:1) | runs/2026-12-23-clean-place.rst |
| Input throughput, workload run | 32.0 bytes a cycle | 32.0 (whole-beat frames); 31.77 on random block sizes, whose partial last beats cap it at 31.77 | runs/2026-12-25-bench-workloads.rst |
| Bench on the RTL | all runs pass | 12 runs, 16 of 16 items on the RTL of 8da3dcb | runs/2026-12-25-rebuild-trial.rst |
| Mutants caught | 85% and 70% | top draw 28 of 30, 20 of 20 on the RTL of 8da3dcb; lane draw 28 of 30, 19 of 20 before the end field (runs/2026-12-25-bench-workloads.rst) | runs/2026-12-25-rebuild-trial.rst |
| Coverage | 90% lines and branches | 99.5%, 97.6% on the RTL of 8da3dcb | runs/2026-12-25-rebuild-trial.rst |
| Scan chains (lane) | within 3% | 4 chains of 806 flops; shift, capture and unload pass on the final netlist | runs/2026-12-26-top-build.rst |
| Top route | no overflow, no router marker | route stage of the clean run: global route clear of overflow, detailed route 8 markers after 30 iterations, all at the lanes' edges (pending); the staged build's 26 markers read as 26 routing violations and one LVS short at its sign-off | runs/2026-12-26-signoff-run.rst, runs/2026-12-26-top-build.rst |
| Clock skew and insertion over all partitions (flat, extracted) | skew under 100 ps, insertion under 600 ps | insertion 596.6 ps (pass); skew 319.9 ps from the one register that the tree builder left on a clone of its zone root, which the tree stage now takes back (pending, not rebuilt) | runs/2026-12-26-top-build.rst |
| Top setup and hold after routing | at least 0 | sign-off without the ECO stage: setup -54.4 ps at SS (64 endpoints), hold -0.9 ps at FF (one endpoint); flat: -54.4 ps and -12.9 ps (inside the lanes); the ECO stage's repairs reached +4.3 ps and +4.8 ps on their estimates but its detailed route did not finish (pending) | runs/2026-12-26-top-build.rst |
| SLVT share (top) | under 25% | 10.37% | runs/2026-12-26-top-build.rst |
| Scan chains (all) | within 3% | 806 to 828 flops (2.73%) on the final databases | runs/2026-12-26-top-build.rst |
| Top sign-off | SIGNOFF PASS | FAIL: lvs (one short at a lane pin), record (since recorded), ir (a stale pending row, since removed; the drop passes); open: slack, electrical (20 slew pins), routing, levels (pending) | runs/2026-12-26-top-build.rst |
| Top IR drop | 1.8% (top share) | 1.02% VDD, 1.09% VSS at sign-off, fed at the bumps; 1.364% scaled to 1.25 times the higher load, against 2.25% | runs/2026-12-26-top-build.rst |
| Scan and BIST on the final netlists | pass | on the staged build's final netlists: lane scan (4 chains, 3,224 flops), top scan (50 chains, 40,685 flops, shift, capture and unload, inside its 5,400 s limit), BIST with a stuck bit (lane 5 reports macro 3, address 167) and four-state power-up all pass | runs/2026-12-26-top-build.rst |
| Core clock, setup at SS after placement (top, with scan flops) | slack at least -50 ps at placement | func +7.8 ps | runs/2026-12-26-top-build.rst |
| Top channels between lanes | at most 12 um | spine 11.988 um, row channels 11.976 um, south ring 11.904 um; west strip 23.976 um, east strip 44.010 um (die 427.302 x 329.130 um) | runs/2026-12-26-top-build.rst |
| Top cells of its own (synthesized) | about 15,000 (size check: at most 45,000) | 38,836 on the RTL of 8da3dcb (37,714 before) | runs/2026-12-25-rebuild-trial.rst |
| Die area | lane at most 12,300 um2, top at most 141,500 um2 | lane 173.664 x 70.200 um (12,191 um2), top 427.302 x 329.130 um (140,638 um2) | runs/2026-12-26-lane-build.rst, runs/2026-12-26-top-build.rst |

Each row names the run that gave its figure. Rows that name runs/2026-12-26-signoff-run.rst come from the clean `make signoff` of 52f0bc8; rows that name runs/2026-12-26-lane-build.rst or runs/2026-12-26-top-build.rst come from the staged build of the frozen RTL (8da3dcb); rows that name runs/2026-12-25-top-final.rst or earlier come from the last full build, on the RTL of 74f1c05.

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
needs beyond the files is in *Record decoder engine: integration*; the first hand-off is
recorded in runs/2026-12-25-handoff.rst.

## Open items

Open items stand in `signoff/pending` with their figures.
