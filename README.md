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

**The engine is not signed off.** The tenth layout
(runs/2026-12-29-layout-run10.rst) is the first finished layout of the current
tree. Its RTL is frozen at da985b4 (`git log da985b4..HEAD -- rtl/` is empty),
which holds these mends:

- A block sequence number that comes back after 65,536 blocks is no longer
  output while the older block with that number is still in flight
  (rtl/top/rdec_dispatch.v, rtl/top/rdec_merge.v). The host's limits on frames
  left open across a wrap are in *Record decoder engine: interface*, Block
  frames.
- The stream handshakes close from the cycle after the synchronized
  `bist_mode` rises, so no beat is taken at the edge that resets the ingress
  and none leaves a merge in reset (rtl/top/rdec_top.v).
- The functional mode and the layout flow's mode leave `bist_mode` free at
  both levels, so its paths from the synchronizer to the units' resets, the
  handshakes and the lanes, and inside each lane to every functional flop, are
  timed in one cycle (*Record decoder engine: plan*, Test modes).
- The top's bumps are one 50 um array shared by both rails, 32 VDD and 31 VSS
  bumps in a checkerboard (plan, Power grid and IR drop).

The bench on that RTL passes (16 of 16 items, `make bench`, and in both
levels' sign-off runs of the tenth layout), with the cases that fail on the RTL
of e423078 (the limits and reset_tap runs).

The tenth layout was made by `make signoff` from an empty build up to the
top's ECO stage, and stage by stage from the lane's new edge stage on (the
record says what ran where):

- `rdec_lane`: **SIGNOFF PASS**, 29 checks passed: setup +4.99 ps at SS, hold
  +5.13 ps at FF, IR drop 0.367%, 0 router violations, DRC and LVS clean.
  The lane's detailed route is now followed by an edge stage
  (`flow/lane/edge.tcl`), which closes the M5 track 36 nm outside each macro's
  west edge and routes the nets that used it again. The route had ended with
  one M4 line end 13 nm from `u_row1`'s edge, as the ninth layout's had.
- `rdec_top`: **SIGNOFF FAIL**, 27 checks passed, failed slack and electrical. Setup misses by 1.08 ps at SS in func and
  bist (2 endpoints, `u_dispatch.in_data[71]` into lanes 3 and 7), and three
  clock pins exceed the 320 ps slew limit in every mode and corner
  (`clkbuf_0_tck/A` 618.9 ps, the spine's zone 0 and 1 delay buffers 457.1 and
  429.0 ps at SS). Hold +8.2 ps, port register skew
  29.9 ps in func at SS (42.9 ps at FF) against 50, static drop on the shared
  bump array 1.563% on VDD and 1.272% on VSS against 1.8% (1.954% scaled
  against 2.25%), routing, DRC, LVS, crossings and the mutant runs (90% of
  the draw and 95% of control mutants) pass. Both misses stand in `signoff/pending`.
- Our own checks: flat timing misses setup by 63.1 ps at SS in func and bist
  (the same path) and the clock targets, skew 144.9 ps against 100 and
  insertion 620.6 ps against 600 at `core_rst_n_q`; flat hold passes (+6.4 ps
  at FF, +37.1 ps at SS). In flat timing `bist_mode`'s paths meet one cycle
  with room: from the synchronizer setup +124.0 ps at SS and hold +52.6 ps at
  FF, from the lanes' static registers +241.2 ps and +57.5 ps. The SLVT
  shares (14.20% lane, 10.49% top), the floorplan and chain checks (51 chains
  of 806 to 818 flops, 1.49% apart), the lane's scan simulation, the BIST run
  with a stuck bit and the four-state reset run pass on the final netlists.
  The top's scan simulation on the final netlists passes: 51 chains, 41,325
  flops, shift, capture and unload.

The top's misses come from its clock tree stage and one long path, and no
stage of this layout mends them: the tree makes two spine zones of three
registers (`core_rst_n_q` among them) that placement put in the west strip,
160 um from the spine, and places each zone's root and delay buffers at its
loads, so the spine's delay net runs about 477 um and those registers are
clocked last (620.6 ps at SS in flat timing, against 593.5 ps for the latest
lane register); the tck root's input net runs about
360 um from a repair buffer. The setup path crosses the top from the dispatch
over three wire buffers into a lane register clocked early. The record gives
the figures.

The lane's ECO stage (`flow/lane/eco.tcl`, `make lane-eco`) is out of the
chain to the final stage and runs on the current tree's `5_route.odb`; the
tenth layout did not use it.

The last layout before this one that reached GDS at both levels is the
eighth clean `make signoff`, of e423078 (runs/2026-12-27-signoff-run8.rst),
whose netlists do not hold the mends above. Release 1.0 (commit 29f5738, the
clean `make signoff` of 52f0bc8, runs/2026-12-26-signoff-run.rst) keeps its own
README and records. The records of every later run are under runs/, and
runs/table.rst lists them.

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS after routing (lane) | 1.0 GHz, slack at least 0 | +4.99 ps at sign-off | runs/2026-12-29-layout-run10.rst |
| Hold at every corner (lane) | at least 0 | +5.13 ps at sign-off | runs/2026-12-29-layout-run10.rst |
| Lane sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | runs/2026-12-29-layout-run10.rst |
| Lane IR drop | 0.6% (lane share) | 0.367% at sign-off | runs/2026-12-29-layout-run10.rst |
| Lane SLVT share | under 25% | 14.20% | runs/2026-12-29-layout-run10.rst |
| Core clock, setup at SS after placement (lane) | slack at least -50 ps at placement | func +35.8 ps | runs/2026-12-26-signoff-run.rst |
| Lane cells | about 24,000 | 17,980 synthesized, 20,665 placed with the tree and repair buffers | runs/2026-12-29-layout-run10.rst |
| Lane utilization at the floorplan | 52% | 51.9% (57.5% in the sign-off's placement figure) | runs/2026-12-26-signoff-run.rst; 57.5%: runs/2026-12-29-layout-run10.rst |
| Lane outline | about 2.5:1 | core 171.936 x 69.120 um (2.49:1), die 173.664 x 70.200 um | runs/2026-12-26-signoff-run.rst |
| Input throughput, workload run | 32.0 bytes a cycle | 32.0 (whole-beat frames); 31.77 on random block sizes, whose partial last beats cap it at 31.77 | runs/2026-12-29-layout-run10.rst |
| Bench on the RTL | all runs pass | 16 of 16 items at both levels | runs/2026-12-29-layout-run10.rst |
| Mutants caught | 85% and 70% | lane 100% of its draw and of control mutants; top 90% of its draw (27 of 30) and 95% of control mutants (19 of 20); the 4 survivors are under Open items | runs/2026-12-29-layout-run10.rst |
| Coverage | 90% lines and branches | lane 99.1% and 99.2%; top 99.5% and 97.7% | runs/2026-12-29-layout-run10.rst |
| Scan chains (lane) | within 3% | 4 chains of 806 flops; shift, capture and unload pass on the final netlist | runs/2026-12-29-layout-run10.rst |
| Top route | no overflow, no router marker | no overflow; 7 router violations after the route, 0 after the ECO's route passes | runs/2026-12-29-layout-run10.rst |
| Clock skew and insertion over all partitions (flat, extracted) | skew under 100 ps, insertion under 600 ps | **missed**: func at SS skew 144.9 ps, insertion 620.6 ps | runs/2026-12-29-layout-run10.rst |
| Top setup and hold after routing | at least 0 | **setup missed**: sign-off -1.08 ps at SS, hold +8.2 ps; flat: setup -63.1 ps, hold +6.4 ps | runs/2026-12-29-layout-run10.rst |
| Port register skew (top) | within 50 ps of the mean | 29.9 ps in func at SS (at most 42.9 ps, at FF), 0 of 1,248 registers over | runs/2026-12-29-layout-run10.rst |
| SLVT share (top) | under 25% | 10.49% | runs/2026-12-29-layout-run10.rst |
| Scan chains (all) | within 3% | 51 chains of 806 to 818 flops (1.49%) | runs/2026-12-29-layout-run10.rst |
| Top sign-off | SIGNOFF PASS | FAIL: setup (-1.08 ps, 2 endpoints) and clock slew (3 pins), now in `signoff/pending`; 27 checks passed | runs/2026-12-29-layout-run10.rst |
| Top IR drop | 1.8% (top share) | 1.563% VDD, 1.272% VSS at sign-off on the shared bump array; scaled check 1.954% against 2.25% | runs/2026-12-29-layout-run10.rst |
| Scan and BIST on the final netlists | pass | lane scan, BIST with a stuck bit, four-state reset and the top's scan (51 chains, 41,325 flops) pass | runs/2026-12-29-layout-run10.rst |
| Top channels between lanes | at most 12 um | spine 11.988 um, row channels 11.976 um, south ring 11.904 um; west strip 23.976 um, east strip 44.010 um | runs/2026-12-26-signoff-run.rst |
| Top cells of its own (synthesized) | about 15,000 (size check: at most 45,000) | 42,341 | runs/2026-12-29-layout-run10.rst |
| Die area | lane at most 12,300 um2, top at most 141,500 um2 | lane 173.664 x 70.200 um (12,191 um2), top 427.302 x 329.130 um (140,638 um2) | runs/2026-12-26-signoff-run.rst |

Each row names the run that gave its figure. The rows of release 1.0's run
give figures that the tenth layout's record does not restate: the lane's
placement slack and the floorplans, which have not changed since.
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

The lane's route stage is followed by its edge stage (`make lane-edge`,
`flow/lane/edge.tcl`), which closes the M5 track just outside each macro's
west edge and routes the nets that used it, and the route's marked nets, again
among the kept wires; the threshold-voltage stage reads its `5_edge.odb`.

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

Open items stand in `signoff/pending` with their figures: the top's setup
and clock slew rows of its sign-off, and our own flat timing, clock skew and
insertion rows. Also open, from the tenth layout's runs:

- Four mutants survive the top's sign-off draw: three in the dispatch's
  sequence-number logic (`rdec_dispatch.v` lines 182, 287 and 290: an entry's
  busy-or-bound term, the head entry's order bit and an entry's number match
  stuck at 1)
  and one in the lane (`rdec_resolve.v` line 238, `shift_valid_q`'s reset
  stuck off). No test for them has been written yet.
- The lane's timing model reads the top's paths into the lanes' link inputs
  more optimistically than flat timing, by up to 71.8 ps of setup at SS
  (`lane_model.txt` of the tenth layout's hand-off): the sign-off's worst
  setup is -1.08 ps, flat timing's -63.1 ps on the same path (*Record decoder
  engine: integration*, Open items).
- The tenth layout was finished stage by stage, not by one clean
  `make signoff` (its record says what ran where).
