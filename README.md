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

The design is not signed off. The last `make signoff` took both levels to GDS
and through the sign-off command and our own checks on the RTL of commit
74f1c05 (runs/2026-12-25-top-final.rst). The lane ended SIGNOFF OPEN (setup
-22.2 ps, hold -3.0 ps at FF, 54 slew pins, five router markers). The top ended
SIGNOFF OPEN once its open rows were brought up to date, with setup -75.3 ps at
SS in the merge, hold -4.9 ps at FF, one slew pin, IR drop of 5.59% and 6.64%
against 1.8%, and 910 routing markers, 904 of them inside lane edge bands that
its detailed router never read. It passed structure, equivalence, the RTL
comparison, gate simulation, crossings, LVS, DRC, power, parasitics and clocks.
Of our own checks, flat timing, flat insertion, the top's scaled IR drop and the
top's scan simulation (stopped by its time limit) failed there.

The RTL then changed in one batch, for the throughput, the merge's long paths
and the design review, and is frozen again at commit 8da3dcb (`git log
8da3dcb..HEAD -- rtl/` is empty). The block end word now travels on its own
field of the broadcast link, so the workload run, whose block frames all end on
a beat boundary, reaches the specification's 32.0 bytes a cycle; the
random-size workload reaches 31.77, the ceiling of its partial last beats
(runs/2026-12-25-end-field.rst, runs/2026-12-25-bench-workloads.rst). The merge
keeps its granted beat's control in each lane's store and takes its reset from a
register of its own, which removes the cause of all 106 failing setup endpoints
except a lane credit path and the output gate's enable (the figures are from a
placement trial). The top has 18 scan chains. The design review of these
changes (doc/design_review.rst, U1 to U3) found an empty `tlast` beat flagged
wrongly, an old fault now fixed and covered by run `errors`. On 8da3dcb the bench
passes 16 of 16 items, coverage is 99.5% of lines and 97.6% of branches, and the
mutant draws are caught 28 of 30 and 20 of 20 (runs/2026-12-25-rebuild-trial.rst).

The flow changed with it. The lane's abstract obstructs M1 to M6 over its whole
outline, and the last 12 um of each row channel at the merge strip has no rows
(runs/2026-12-25-top-keepout.rst). The top's grid is sized for the measured load
and the sign-off feeds it at the bump pads; built on a copy of the last routed top
it read 1.02% and 1.07% (runs/2026-12-25-top-grid.rst). The top's constraints put
a 320 ps slew limit on the lanes' pins, which their timing model lacks. A new
top ECO stage, in the chain, took a copy of the last routed top from -75.3 to
-24.3 ps of setup with hold met (runs/2026-12-25-top-eco.rst). The flat checks
now use sign-off's port references and measure skew between sinks only. The
lane's placement moves the macro wrappers' bypass registers to their nets
(runs/2026-12-25-lane-congestion.rst). The lane's ECO stage routes only the
changed nets, but stalls near 870 markers and stays out of the chain
(runs/2026-12-25-lane-eco-changed-nets.rst). `make handoff` writes the views for
chip integration (runs/2026-12-25-handoff.rst).

A first build of the new RTL is under way (runs/2026-12-25-rebuild-trial.rst).
The lane's detailed route converges more slowly than the last lane's, and the
top, built on the lane's tree-stage views as a trial, passed its route stage's
gate at -54.5 ps of setup; its detailed route, the first to see the closed lane
outline, had 16 markers at iteration 45. No figure of the table below comes from the new RTL
unless its run says so. Every miss stands in `signoff/pending`.

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS after routing (lane) | 1.0 GHz, slack at least 0 | func and bist -22.2 ps at sign-off, one endpoint (pending) | runs/2026-12-24-lane-eco.rst |
| Hold at every corner (lane) | at least 0 | -3.0 ps at FF in every mode at sign-off, one endpoint (pending) | runs/2026-12-24-lane-eco.rst |
| Lane sign-off | SIGNOFF PASS | OPEN: slack (setup -22.2 ps, hold -3.0 ps), 54 slew pins, 5 router markers, each on its listed row (pending) | runs/2026-12-25-top-final.rst |
| Lane IR drop | 0.6% (lane share) | 0.53% VDD, 0.43% VSS at sign-off | runs/2026-12-24-lane-closure.rst |
| Lane SLVT share | under 25% | 9.38% | runs/2026-12-25-top-final.rst |
| Core clock, setup at SS after placement (lane) | 1.0 GHz, slack at least -50 ps at placement | func and bist +39.2 ps | runs/2026-12-24-lane-route.rst |
| Lane cells (placed, no taps or fill) | about 24,000 | 17,699 | runs/2026-12-23-clean-place.rst |
| Lane utilization at the floorplan | 52% | 51.9% (54% placed) | runs/2026-12-23-lane-place.rst |
| Lane outline | about 2.5:1 | 172.4 x 68.9 um core (2.50:1) | runs/2026-12-23-clean-place.rst |
| Input throughput, workload run | 32.0 bytes a cycle | 32.0 (whole-beat frames); 31.77 on random block sizes, whose partial last beats cap it at 31.77 | runs/2026-12-25-bench-workloads.rst |
| Bench on the RTL | all runs pass | 12 runs, 16 of 16 items on the RTL of 8da3dcb | runs/2026-12-25-rebuild-trial.rst |
| Mutants caught | 85% and 70% | top draw 28 of 30, 20 of 20 on the RTL of 8da3dcb; lane draw 28 of 30, 19 of 20 before the end field (runs/2026-12-25-bench-workloads.rst) | runs/2026-12-25-rebuild-trial.rst |
| Coverage | 90% lines and branches | 99.5%, 97.6% on the RTL of 8da3dcb | runs/2026-12-25-rebuild-trial.rst |
| Scan chains (lane) | within 3% | 796 to 797 flops; shift, capture and unload pass on the final netlist | runs/2026-12-24-lane-route.rst |
| Top route | no overflow, no router marker | global route: 0 on each of three full routes; detailed route: 6 markers; sign-off routing check: 910, of which 904 lie inside the lane edge bands that the router never read (pending) | runs/2026-12-25-top-final.rst |
| Clock skew and insertion over all partitions (flat, extracted) | skew under 100 ps, insertion under 600 ps | 87.2 ps skew between register, latch and SRAM clock pins, 614.6 ps insertion at a lane's program macro (pending); the sign-off figure for clock skew is 74.5 ps | runs/2026-12-25-top-eco.rst |
| Top setup and hold after routing | at least 0 | sign-off: setup -75.3 ps at SS (106 endpoints), hold -4.9 ps at FF (one endpoint); flat across the partitions: -75.3 ps and -4.9 ps; after the ECO stage on a copy, final stage's timing: -24.3 ps and +6.8 ps (pending) | runs/2026-12-25-top-eco.rst |
| SLVT share (top) | under 25% | 11.78% | runs/2026-12-25-top-final.rst |
| Scan chains (all) | within 3% | 775 to 797 flops (2.84%) on the final databases | runs/2026-12-25-top-final.rst |
| Top sign-off | SIGNOFF PASS | see the status above (pending) | runs/2026-12-25-top-final.rst |
| Top IR drop | 1.8% (top share) | 5.59% VDD, 6.64% VSS at sign-off; 8.30% at 1.25 times the higher of the decode and BIST loads, against 2.25% (pending). The sized grid, built on a copy of the final top and fed at the bump pads: 1.02% VDD, 1.07% VSS (the top not yet rebuilt with it) | runs/2026-12-25-top-final.rst, runs/2026-12-25-top-grid.rst |
| Scan and BIST on the final netlists | pass | lane scan, BIST with a stuck bit (lane 5, macro 3, address 167) and four-state power-up pass; top scan stopped at its 30 minute limit in make signoff, passed in 2,732 s with a longer limit, now 5,400 s (pending) | runs/2026-12-25-top-final.rst |
| Core clock, setup at SS after placement (top, with scan flops) | slack at least -50 ps at placement | func +0.7 ps (44 um merge strip, target 0.5) | runs/2026-12-25-top-merge-density.rst |
| Top channels between lanes | at most 12 um | 11.86 to 11.99 um; west strip 24 um, east strip 44 um (die 428.2 x 327.5 um) | runs/2026-12-25-top-merge-density.rst |
| Top cells of its own (synthesized) | about 15,000 (size check: at most 45,000) | 38,836 on the RTL of 8da3dcb (37,714 before) | runs/2026-12-25-rebuild-trial.rst |
| Die area | lane at most 12,300 um2, top at most 141,500 um2 | lane 173.664 x 70.200 um (12,191 um2), top 427.302 x 329.130 um (140,637 um2), floorplans of the new RTL | runs/2026-12-25-rebuild-trial.rst |

Each row names the run that gave its figure. Rows that name runs/2026-12-25-top-final.rst or earlier come from the last full build, on the RTL of 74f1c05.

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
