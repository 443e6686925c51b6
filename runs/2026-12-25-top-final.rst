Top detailed route, final stage and sign-off of both levels
===========================================================

The build of runs/2026-12-25-top-merge-density.rst that passed the route
stage's gate (committed placement at target 0.5, 44 um merge strip) was
stopped by the end of a session in iteration 0 of its detailed route. This
record covers its restart from the database saved before the gate, the
detailed route, the final stage and one ``make signoff`` of both levels.
Seven threads for the top's stages.

Build and restart
-----------------

The build ran in a scratch worktree whose flow matched the committed one
except for comments in ``flow/top/place.tcl``. Its top build folder was moved
into the main build folder, and the two stamp lines that name
worktree-specific content (the hash of ``place.tcl`` and the path of the
lane's chain list) were rewritten, keeping the stamps' dates. Each top stamp
up to the tree was then computed again by ``flow/common/stamp.sh`` into a
scratch file and compared with the moved one: all seven were equal, and only
``5_route.stamp`` differed, by the hash of ``route.tcl`` changed below.

``flow/top/route.tcl`` now restarts, when run by hand with
``TOP_ROUTE_RESUME=grt``, from ``5_grt.odb``, which the stage writes just
before its gate. The database keeps the final global route as route guides
(50,439 nets, 681,896 guides, the same count that the stopped run's detailed
router read). The gate's overflow counts and its timing on global-route
parasitics are not in the database, so the restart goes on only where the log
named by ``TOP_ROUTE_GATE_LOG`` shows the earlier run's gate passed. Run with
a log that holds no gate line, it stopped:

.. code-block:: text

   Error: route.tcl, 282 /tmp/nogate.log does not show a global route gate that passed

With the earlier run's log it printed ``gate of the run that wrote 5_grt.odb:
global route meets the closure targets``, found no antenna violation (as the
earlier run had) and added the 144 lane edge obstructions.

Detailed route
--------------

.. code-block:: text

   markers after iterations 0 to 9:  36,567  9,796  8,011  408  130  80  45  45  25  25
   after iterations 10 to 42:        25 to 9
   after iterations 43 to 60:        6 (iterations 61 to 64 skipped)
   elapsed: 2 h 53 min (12 h 26 min of CPU); peak memory 16.9 GB
   wire: 1,092,171 um; vias: 819,858; antennas: 0 net and 0 pin violations

Iterations 0 and 1 took about 10 minutes each. Three of the late tile
iterations took most of the last hour: 43 (20 min, 5 threads' worth of CPU),
51 (15 min) and 58 (30 min), the last two at under two threads' worth. The
six markers left are all on M6 at a lane's edge:

.. code-block:: text

   Short          u_lane5 / net16165  (383.669, 107.328) - (383.837, 107.360)
   Short          u_lane5 / net16639  (383.733, 114.688) - (383.837, 114.720)
   Short          u_lane5 / net17802  (383.797, 155.008) - (383.837, 155.040)
   Short          u_lane6 / net16802  (383.733, 230.144) - (383.837, 230.176)
   Short          u_lane7 / net15908  (383.669, 281.728) - (383.837, 281.760)
   Metal spacing  u_lane2 / net11152  (198.072, 213.888) - (198.133, 213.920)

The east lanes are mirrored, so their abstract's M6 obstruction ends at
x 383.837 um, 0.319 um inside the outline (384.156 um), and the lane edge
band closes M6 for another 0.12 um. Each of the five shorted nets runs from a
row channel up M7 over the lane's edge and turns onto M6 to reach a
``link_data_q`` register or a gate in the merge strip (net16165: driver
``wire16168`` at (316.05, 92.10) um, load ``u_merge.link_data_q[40]`` at
(386.60, 125.66) um). Its M6 stub under the M7 via lies 0.04 to 0.17 um inside
the obstruction. The global router does not see the bands, so its guides put
the turn in the 0.57 um gcell column that holds the edge. The spacing marker
is an M6 wire of the dispatch's broadcast net beside ``u_lane2``'s east edge.

Final stage (make top-final)
----------------------------

``flow/top/final.tcl`` placed 1,028,479 fillers, wrote the database, DEF,
netlist and SPEF, and timed each mode on the extracted parasitics
(``reports/6_final_timing.rpt``):

.. code-block:: text

   func   ss  setup    -75.3 ps  tns    -2748.8 ps  hold     20.2 ps
   func   ff  setup    174.3 ps  tns        0.0 ps  hold     -5.1 ps
   func   tt  setup    109.1 ps  tns        0.0 ps  hold      6.9 ps
   shift  ss  setup    381.8 ps  tns        0.0 ps  hold     20.2 ps
   shift  ff  setup    656.4 ps  tns        0.0 ps  hold     -5.1 ps
   bist   ss  setup    -75.3 ps  tns    -2748.8 ps  hold     20.2 ps
   bist   ff  setup    174.3 ps  tns        0.0 ps  hold     -5.1 ps
   slew: one pin over 320 ps at SS (_43810_/A, 320.6 ps)
   flow's own static drop estimate (default sources): VDD 3.13%, VSS 6.44%

Setup fell from -9.5 ps on the global route's parasitics to -75.3 ps
extracted, as on the first final top (runs/2026-12-24-top-route.rst).

The first sign-off run on this database found the netlist's output ports
joined to their own buffers: ``flow/top/stitch.tcl`` moves a buffered output
port onto the buffer's new output net and leaves the port's name on the
driver's net, and a Verilog netlist takes a net of a port's name for the port.
Structure read 18 combinational loops (16 ``scan_out`` bits, ``m_axis_tvalid``,
``s_axis_tready``) and 18 nets with two drivers. That run was stopped.
``final.tcl`` now renames each net that carries a port's name without
reaching the port (``<port>_core``) before it writes any file; it renamed 18.
The scan stage should keep the name on the port's net, as the lane's does; it
was left as it is so that this build stays the committed flow's.

The same run listed the 34 scan lockup latches, which the specification asks
for, as unlisted latches; ``signoff/rdec_top.toml`` now allows
``scan_lockup_*``.

Sign-off of both levels (make signoff)
--------------------------------------

``make -j4 SIGNOFF_CORES=14 signoff`` ran after the final stage was rebuilt
with the net renaming (14:44 to 15:59). The lane's part (its databases
unchanged since runs/2026-12-25-lane-eco-reroute.rst) ended SIGNOFF OPEN:
25 checks passed; routing (5 markers), slack (setup -22.2 ps, hold -3.0 ps)
and electrical (54 slew pins) are open, each on its listed row.

The top's part ended SIGNOFF FAIL after 39 minutes. Passed: lock, size,
design, bench (16 of 16), coverage, placement, mutants, grid, exceptions,
constrained, sdc, corners. Failed only on listed rows that no longer fail,
each of which the check asks to remove: structure, equivalence, the RTL
comparison, gate simulation of the final netlist, macros (lane abstract),
power, LVS (no short), parasitics, DRC (V1.S.3) and clocks. The record check
failed on figures not yet recorded. Open:

.. code-block:: text

   crossings   125 crossings in func and bist, 123 in shift, without an entry
   slack       setup -75.3 ps at SS in func and bist (106 of 32,021 endpoints, TNS -2,748 ps),
               worst u_merge.beat_mask_q[1] to u_merge.popped_starts_q[1];
               hold -4.9 ps at FF in every mode, one endpoint (scan_in[32] to u_dispatch.done_bank_q[4]/SI)
   electrical  one pin over 320 ps at SS in each mode (_43810_/A, 320.6 ps)
   ir          static drop 5.59% on VDD (39.1 mV at u_lane6), 6.64% on VSS (46.5 mV at u_lane3), at most 1.8%
   routing     910 markers (below)
   levels      the lane's report says OPEN
   goals       input bytes a cycle 31.47 against 32
   figures     power 248.3 mW (209.0 in the lanes' macros), clock skew 74.5 ps, port skew 46.0 ps,
               clock slew 48.9 ps, 1,092,172 um of wire, 819,858 vias

The worst setup path runs 957 ps from ``beat_mask_q[1]`` through a buffer of
34 fanout, an OR4, three wire buffers and an AND-OR cone to
``popped_starts_q[1]``, and its clock arrives 91 ps earlier at the capturing
register (511.7 ps) than at the launching one (602.7 ps).

Crossings
~~~~~~~~~

``signoff/rdec_top.toml`` had no crossing entries. It now lists the core
reset synchronizer (func and bist only; in shift ``test_mode`` passes
``rst_n`` straight to the core and the constraints time it as a scan input),
the BIST start toggle and the lanes' BIST done bits as synchronizers, the lane
mask and the lanes' BIST status as qualified, and the mode bits as static.
The mode bits cross through two-stage synchronizers too, but every mode's
constraints hold those flops constant, so the check found a first stage that
feeds nothing and could not trace them; they are taken on the reason, and
the report prints them as not verified. ``signoff run signoff/rdec_top.toml
--only crossings`` (``build/signoff/crossings_try``) then passed 12 of 13
items; the 13th was the stale open row.

Router markers
~~~~~~~~~~~~~~

The sign-off routing check found 910 markers where the detailed router
reported 6. Six are the router's own, wires against a lane's abstract
obstruction. The other 904 are wires inside the lane edge bands: 467 at the
east lanes' east edges, 343 along the lanes' north and south edges, 85 at the
west lanes' west edges and 15 at the spine. The route stage runs
``pin_access`` at its start, and the detailed router reads the design then,
once; the bands, added just before ``detailed_route``, were never read by it.
The log shows one ``Reading design`` (DRT-0150), before the bands. The bands
went into the database, where the check judges them. So since the bands were
moved after the global route (runs/2026-12-25-top-merge-density.rst), no
detailed router has seen them. This build's LVS, which traces the GDS's metal
to the cells' pins and not inside the lane, found no short.

A detailed route from the same ``5_grt.odb`` without the early pin access, so
that the router reads the design after the bands, was started in a scratch
worktree (``Reading design`` now follows ``lane edge obstructions: 144``). It
had not ended when this was written:

.. code-block:: text

   markers after iterations 0 to 9: 41,567  10,997  9,535  2,112  1,612  1,457  1,394  1,358  1,342  1,054
   (without the bands:             36,567   9,796  8,011    408    130     80     45     45     25     25)
   iteration 5 report, 1,457 markers by 10 um square: x 380, y 160: 379; x 380, y 250: 172; x 380, y 240: 167;
   x 20, y 150: 116; x 380, y 80: 86; x 30, y 150: 86; the rest under 75 a square

The markers gather where the row channels open into the east and west
strips, at the lanes' corners, where the bands narrow the mouth of each
channel and the global route, which does not see them, sent more nets than
fit. The global router needs the bands' loss of capacity there, without the
whole band as an obstruction, which overflowed the 0.57 um gcell columns at
the east lanes' edges (runs/2026-12-25-top-merge-density.rst).

Sign-off of the top again, open items updated
---------------------------------------------

The open items were brought up to date (rows that no longer fail removed,
new figures on the others) and the crossings listed as above. Then
``signoff run signoff/rdec_top.toml -j 10 --out build/signoff/rdec_top
--record`` ran on the same databases (15:32 to 16:24):

.. code-block:: text

   SIGNOFF OPEN rdec_top (not signed off): 23 passed; open: routing, ir, slack, electrical, levels, goals
   PASS  structure 7 of 7, crossings 12 of 12, equiv 6 of 6, rtl 6 of 6, gatesim 24 of 24,
         power 4 of 4, lvs 7 of 7, parasitics 3 of 3, macros 7 of 7, clocks 24 of 24,
         drc 3 of 3 (284 of 1,419 windows), exceptions, constrained, sdc, corners, grid
   record: 17 figures written to runs/signoff.csv

Each open item is the same as in the ``make signoff`` run and stands on its
row. The report of the ``make signoff`` run itself was kept beside it.

Our own checks (make signoff-own)
---------------------------------

``signoff-own`` ran in the same ``make signoff``, on ``6_final`` of both
levels:

.. code-block:: text

   lane-check, top-check           every floorplan and scan item passes (top: 23 of 23, chains 775 to 797 flops, 2.84%)
   scan-chain-lengths              PASS top.chains 51/51, lane_chains 32/32, chain_lengths 775-797, 2.84%
   vt-mix                          PASS lane 9.38%, top 11.78% SLVT
   ir-scaled                       PASS lane 0.643%; FAIL top 8.296% <= 2.250%
   flat-timing func ss             setup -75.3 ps (TNS -3,288.8), hold +16.2 ps, 0 nets without parasitics
                                   skew 235.6 ps (u_merge.m_valid 574.4 ps against u_gate_output's clock gate 328.7 ps)
                                   insertion 614.6 ps at u_lane4's program macro
   flat-timing func ff             setup +155.9 ps, hold -17.1 ps (TNS -57.9), worst scan_in[32] to u_dispatch.done_bank_q[4]/SI
   flat-timing shift ss / ff       setup +606.2 / +755.9 ps, hold +16.2 / -17.1 ps
   flat-timing bist ss / ff        setup -75.3 / +155.9 ps, hold +16.2 / -17.1 ps
   lane-scan-sim                   PASS 4 chains, 3,185 flops, shift, capture and unload
   bist-netlist-sim                PASS lane 5 reports macro 3 address 167, the other lanes pass
   reset-4state                    PASS control outputs known after rst_n (8 clk) and trst_n (one tck)
   top-scan-sim                    stopped by its 1,800 s limit after the flush and the first capture,
                                   at which all 40,205 flops held their model values

The top's scan simulation was run again by hand on the same netlists with a
9,000 s limit (``make top-scan-sim SIM_TOP_SCAN_DIR=build/sim/top_scan_long
SIM_TIMEOUT=9000``, beside the sign-off run of the top):

.. code-block:: text

   after flush: all 40205 flops hold their model values
   capture: 15854 of 40205 flops clocked
   after first capture: all 40205 flops hold their model values
   after load: all 40205 flops hold their model values
   capture: 17749 of 40205 flops clocked
   after second capture: all 40205 flops hold their model values
   chain 0: 796 flops, the unknown bit reached scan_out after 796 shifts ... chain 50: 775 flops, ... after 775 shifts
   PASS top scan: 51 chains, 40205 flops, shift, capture and unload
   elapsed: 2,732 s

``flow/sim.mk`` now gives the top's scan simulation a limit of 5,400 s
(``SIM_TOP_SCAN_TIMEOUT``); the other simulations keep 1,800 s.

The flat hold figure at FF is worse than sign-off's (-4.9 ps) on the same
endpoint; the flat session times each lane from its own netlist and SPEF,
where sign-off uses the lane's Liberty views. After the worst endpoint come
u_ingress's skid and input registers (-5.4 to -1.7 ps) and the lanes' own
``u_land.in_data_q[254]/SI`` (-1.7 ps), the lane's listed hold endpoint.
