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

The placed top, as a cell density map: [runs/img/top_place.png](runs/img/top_place.png).

The design is not signed off. The lane has been taken to GDS and through
four full sign-off runs. The last two (runs/2026-12-24-lane-eco.rst, and
`make signoff-lane` in runs/2026-12-25-lane-eco-reroute.rst) pass structure,
equivalence, LVS, DRC, IR drop, crossings, port skew and the bench on the
netlist, and leave open one setup endpoint (-22.2 ps), one hold endpoint at FF
(-3.0 ps), 54 slew pins and five router markers, each listed in
`signoff/pending`. The lane's ECO stage (`flow/lane/eco.tcl`) met hold and
mended most slew pins, but left setup at -26.2 ps and 14 router markers, so it
stays out of the chain (runs/2026-12-25-lane-eco-reroute.rst). The top reached
GDS once by an earlier flow, with the lane's earlier views
(runs/2026-12-24-top-route.rst). On the current flow and the routed lane's
views, the top has not yet been routed in detail. With the merge packed at
the placer's old target density of 0.6, the detailed route did not converge
in the merge strip, on a 32 um strip and on a 44 um one (34,660 markers after
two iterations). The strip is now 44 um wide (die 428.2 x 327.5 um), the
placement's target is 0.5 with a second repair after repeaters are moved off
the lanes, and the merge lies at 0.41 to 0.50 over the whole strip. The
placed gate reads +0.7 ps, and the route stage's gate -9.5 ps of setup at SS
and +9.8 ps of hold at FF with no overflow. A trial at a target of 0.42
routed to 12 markers after 28 iterations; the detailed route of the
committed flow had not ended when this was written
(runs/2026-12-25-top-merge-density.rst).

The RTL is frozen at commit 74f1c05. Later commits change the flow, the
constraints, the checks and the documents, not `rtl/`. Coverage runs in CI from
that commit on. The workload's throughput stays below the 32.0 bytes a cycle of
its limit (31.47), which an average over a finite workload cannot reach, as
`signoff/pending` explains.

## Targets against results

| Target | Limit | Result | Run |
|---|---|---|---|
| Core clock, setup at SS after routing (lane) | 1.0 GHz, slack at least 0 | func and bist -22.2 ps at sign-off, one endpoint (pending) | runs/2026-12-24-lane-eco.rst |
| Hold at every corner (lane) | at least 0 | -3.0 ps at FF in every mode at sign-off, one endpoint (pending) | runs/2026-12-24-lane-eco.rst |
| Lane sign-off | SIGNOFF PASS | FAIL: slack (setup -22.2 ps, hold -3.0 ps), 54 slew pins, 5 router markers (pending) | runs/2026-12-24-lane-eco.rst |
| Lane IR drop | 0.6% (lane share) | 0.53% VDD, 0.43% VSS at sign-off | runs/2026-12-24-lane-closure.rst |
| Lane SLVT share | under 25% | 9.45% | runs/2026-12-24-lane-route.rst |
| Core clock, setup at SS after placement (lane) | 1.0 GHz, slack at least -50 ps at placement | func and bist +39.2 ps | runs/2026-12-24-lane-route.rst |
| Lane cells (placed, no taps or fill) | about 24,000 | 17,699 | runs/2026-12-23-clean-place.rst |
| Lane utilization at the floorplan | 52% | 51.9% (54% placed) | runs/2026-12-23-lane-place.rst |
| Lane outline | about 2.5:1 | 172.4 x 68.9 um core (2.50:1) | runs/2026-12-23-clean-place.rst |
| Input throughput, workload run | 32.0 bytes a cycle | 31.47 (pending) | runs/2026-12-23-throughput.rst |
| Bench on the RTL | all runs pass | 12 of 12 | runs/2026-12-23-bench.rst |
| Mutants caught | 85% and 70% | top draw 28 of 30, 20 of 20 (runs/2026-12-24-mutants.rst); lane draw 28 of 30, 19 of 20 | runs/2026-12-24-lane-closure.rst |
| Coverage | 90% lines and branches | 99.4%, 97.2% | runs/2026-12-23-bench.rst |
| Scan chains (lane) | within 3% | 796 to 797 flops; shift, capture and unload pass on the final netlist | runs/2026-12-24-lane-route.rst |
| Top global route | no overflow | 0 on each of the three full routes (44 um merge strip); setup -29.6 ps at SS, hold +5.6 ps at FF and no slew pin after three repairs on the final route; the detailed route after it did not converge in the merge strip (pending) | runs/2026-12-25-top-merge-density.rst |
| Top clock tree (placement parasitics) | skew under 100 ps, insertion under 600 ps | 71.0 ps skew, 619.3 ps insertion on the routed lane's views, 44 um merge strip at target 0.5 (pending) | runs/2026-12-25-top-merge-density.rst |
| Top setup and hold after routing | at least 0 | -106.4 ps setup, -21.3 ps hold (extracted, wrong SPEF on 182 clock nets; pending) | runs/2026-12-24-top-route.rst |
| SLVT share (top) | under 25% | 11.50% | runs/2026-12-24-top-route.rst |
| Scan chains (all) | within 3% | 775 to 797 flops (2.84%) on the final databases | runs/2026-12-24-top-route.rst |
| Core clock, setup at SS after placement (top, with scan flops) | slack at least -50 ps at placement | func +0.7 ps (44 um merge strip, target 0.5) | runs/2026-12-25-top-merge-density.rst |
| Top channels between lanes | at most 12 um | 11.86 to 11.99 um; west strip 24 um, east strip 44 um (die 428.2 x 327.5 um) | runs/2026-12-25-top-merge-density.rst |
| Top cells of its own (synthesized) | about 15,000 (size check: at most 45,000) | 37,714 | runs/2026-12-23-top-strips.rst |

Targets not yet measured: skew and insertion across all partitions on the
final databases, flat timing across the hierarchy, the scaled IR drop of both
levels, and the top's scan simulation on its final netlist.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog of the top (`rtl/top`), the lane (`rtl/lane`) and the wrappers (`rtl/common`) |
| `model/` | Python reference model and the case generator |
| `tests/cases/` | Generated bench cases (written by `model/gen_cases.py`) |
| `tb/` | Self-checking top-level bench and the memory models for BIST fault runs |
| `flow/` | Constraints by mode (`flow/sdc`), ORFS synthesis settings and our own OpenROAD stages |
| `signoff/` | Sign-off configurations and the locked limits |
| `doc/` | Plan, interface and design review |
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
    make signoff        # both levels to GDS, the sign-off of each, then our own checks and simulations

Each stage saves its database, and make reruns a stage when the content of its
inputs changes. The top's route stage saves `5_grt_repaired.odb` after its
first repairs and `5_grt.odb` before its gate. Run by hand with
`TOP_ROUTE_RESUME=repaired`, `flow/top/route.tcl` starts from the first at the
final global route; with `TOP_ROUTE_RESUME=grt` and `TOP_ROUTE_GATE_LOG` naming
the log of the run that wrote `5_grt.odb`, it starts from the second at the
antennas and the detailed route, and only where that log shows the gate passed.
make sets neither.

The test command that CI runs is `bash .ci/run`.

## Open items

Open items stand in `signoff/pending` with their figures.
