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

## Status

**The engine is not signed off.** The last layout that reached GDS at both
levels is that of the eighth clean `make signoff`, of commit e423078
(runs/2026-12-27-signoff-run8.rst). The RTL has changed since then, so no
finished layout is of the current RTL:

- A block sequence number that comes back after 65,536 blocks is no longer
  output while the older block with that number is still in flight
  (rtl/top/rdec_dispatch.v, rtl/top/rdec_merge.v). The host's limits on frames
  left open across a wrap are in *Record decoder engine: interface*, Block
  frames.
- The stream handshakes close from the cycle after the synchronized
  `bist_mode` rises, so no beat is taken at the edge that resets the ingress
  and none leaves a merge in reset (rtl/top/rdec_top.v).
- The top has 19 scan chains of its own, 51 in all, since the new registers
  would have made 18 chains 7% longer than the lanes'.

The constraints and the grid have changed too. The functional mode and the
layout flow's mode leave `bist_mode` free at both levels, so the paths from its
synchronizer to the units' resets, the handshakes and the lanes, and inside
each lane to every functional flop, are timed in one cycle (*Record decoder
engine: plan*, Test modes). The top's bumps are one 50 um array shared by both
rails, 32 VDD and 31 VSS bumps in a checkerboard (plan, Power grid and IR
drop). The lane's detailed route stands with the markers that it ends with;
the lane's ECO stage (`flow/lane/eco.tcl`) routes the marked nets again only
when it runs a repair round, which it does when slew, capacitance, setup or
hold (under 4 ps) miss on the extracted route.

The RTL is frozen at da985b4 (`git log da985b4..HEAD -- rtl/` is empty). The
bench on it passes (16 of 16 items, run with `make bench`), with the cases that fail on
the RTL of e423078 (the limits and reset_tap runs).

A ninth layout, of the current tree but made stage by stage rather than by one
clean `make signoff` (runs/2026-12-28-layout-run9.rst), has taken the lane to
GDS and the top through placement and scan stitching. Its lane ends its
detailed route with one router marker (an M4 line end 13 nm from `u_row1`'s
west edge) and reads setup +0.50 ps at SS and hold +6.2 ps at FF on extracted
parasitics. The top's tree and route stages were still running when this was
written, so no layout of the current tree has finished.

On the eighth run's layout, of e423078:

- `rdec_lane`: SIGNOFF FAIL on routing (6 router markers at `u_row1`'s
  north-west corner and one M4 spacing at its west edge) and LVS (2 shorts
  there). Setup +6.8 ps at SS, hold +8.0 ps at FF and IR drop 0.384% passed.
- `rdec_top`: SIGNOFF FAIL on levels alone, since the lane's report is FAIL,
  with 28 checks passed, among them setup +14.8 ps at SS, hold +6.3 ps at FF,
  port register skew 28.4 ps, IR drop 1.355% on VDD and 1.079% on VSS (on the
  earlier bump map), routing, DRC and LVS.
- Our own checks passed: flat setup +10.5 ps and hold +6.3 ps, flat clock
  skew 76.2 ps and insertion 557.4 ps at SS, SLVT shares 13.85% (lane) and
  10.19% (top), and the floorplan, chain, lane scan, BIST and reset checks.
  The top's scan simulation and the scaled drop check had not ended.

Release 1.0 (commit 29f5738, the clean `make signoff` of 52f0bc8,
runs/2026-12-26-signoff-run.rst) keeps its own README and records. The
records of every later run are under runs/, and runs/table.rst lists them.

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS after routing (lane) | 1.0 GHz, slack at least 0 | +6.8 ps at sign-off | runs/2026-12-27-signoff-run8.rst |
| Hold at every corner (lane) | at least 0 | +8.0 ps at FF at sign-off | runs/2026-12-27-signoff-run8.rst |
| Lane sign-off | SIGNOFF PASS | FAIL: routing (7 router violations at 6 markers) and LVS (2 shorts), at their pending rows | runs/2026-12-27-signoff-run8.rst |
| Lane IR drop | 0.6% (lane share) | 0.384% at sign-off | runs/2026-12-27-signoff-run8.rst |
| Lane SLVT share | under 25% | 13.85% | runs/2026-12-27-signoff-run8.rst |
| Core clock, setup at SS after placement (lane) | slack at least -50 ps at placement | func +35.8 ps | runs/2026-12-26-signoff-run.rst |
| Lane cells | about 24,000 | 17,980 synthesized, 20,387 placed with the tree and repair buffers | runs/2026-12-26-signoff-run.rst |
| Lane utilization at the floorplan | 52% | 51.9% (57.1% in the sign-off's placement figure) | runs/2026-12-26-signoff-run.rst |
| Lane outline | about 2.5:1 | core 171.936 x 69.120 um (2.49:1), die 173.664 x 70.200 um | runs/2026-12-26-signoff-run.rst |
| Input throughput, workload run | 32.0 bytes a cycle | 32.0 (whole-beat frames); 31.77 on random block sizes, whose partial last beats cap it at 31.77; the same on the current RTL (`make bench`) | runs/2026-12-26-signoff-run.rst |
| Bench on the RTL | all runs pass | 16 of 16 items on the current RTL (`make bench`); 15 of 15 at both levels on the release RTL | runs/2026-12-26-signoff-run.rst |
| Mutants caught | 85% and 70% | release RTL: lane 93.3% of its draw, 95.0% of control mutants; top 93.3% and 100%; not run by a recorded run on the current RTL | runs/2026-12-26-signoff-run.rst |
| Coverage | 90% lines and branches | release RTL: lane 98.8% and 98.9%; top 99.5% and 97.6%; not run by a recorded run on the current RTL | runs/2026-12-26-signoff-run.rst |
| Scan chains (lane) | within 3% | 4 chains of 806 flops; shift, capture and unload pass on the final netlist | runs/2026-12-27-signoff-run8.rst |
| Top route | no overflow, no router marker | no overflow; 0 router markers after the route and after the ECO | runs/2026-12-27-signoff-run8.rst |
| Clock skew and insertion over all partitions (flat, extracted) | skew under 100 ps, insertion under 600 ps | func at SS: skew 76.2 ps, insertion 557.4 ps | runs/2026-12-27-signoff-run8.rst |
| Top setup and hold after routing | at least 0 | sign-off: setup +14.8 ps at SS, hold +6.3 ps at FF; flat: setup +10.5 ps, hold +6.3 ps | runs/2026-12-27-signoff-run8.rst |
| Port register skew (top) | within 50 ps of the mean | 28.4 ps, 0 of 1,244 registers over | runs/2026-12-27-signoff-run8.rst |
| SLVT share (top) | under 25% | 10.19% | runs/2026-12-27-signoff-run8.rst |
| Scan chains (all) | within 3% | 50 chains of 806 to 828 flops (2.73%) in the release; the current RTL's 19 top chains come to 817 or 818 flops at placement | runs/2026-12-26-signoff-run.rst |
| Top sign-off | SIGNOFF PASS | FAIL on levels alone (the lane's report is FAIL); 28 checks passed | runs/2026-12-27-signoff-run8.rst |
| Top IR drop | 1.8% (top share) | 1.355% VDD, 1.079% VSS at sign-off, on separate bump arrays of 63 VDD and 48 VSS bumps that the current grid replaces | runs/2026-12-27-signoff-run8.rst |
| Scan and BIST on the final netlists | pass | lane scan, BIST with a stuck bit and four-state reset pass; the top's scan simulation had not ended | runs/2026-12-27-signoff-run8.rst |
| Top channels between lanes | at most 12 um | spine 11.988 um, row channels 11.976 um, south ring 11.904 um; west strip 23.976 um, east strip 44.010 um | runs/2026-12-26-signoff-run.rst |
| Top cells of its own (synthesized) | about 15,000 (size check: at most 45,000) | 38,828 in the release; 42,341 on the current RTL (synthesis in this session's layout run) | runs/2026-12-26-signoff-run.rst |
| Die area | lane at most 12,300 um2, top at most 141,500 um2 | lane 173.664 x 70.200 um (12,191 um2), top 427.302 x 329.130 um (140,638 um2) | runs/2026-12-26-signoff-run.rst |

Each row names the run that gave its figure. The eighth run's figures are of
the layout of e423078, before the RTL, constraint and grid changes above.
Figures that rest on the SRAMs' typical-only timing views are estimates.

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
| `study/` | Scripts of the scratch tree-stage runs that runs/2026-12-26-top-tree-lane-depth.rst records; they patch the tree stage of commit f1915f4 and read the second clean run's build, and neither make nor CI runs them |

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
