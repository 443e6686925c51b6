make signoff from a clean checkout of b458ae3 (partial)
=======================================================

The second ``make signoff`` from a clean clone, with an empty ``build/`` (a
link to a new folder under /var/cache), ran on commit b458ae3, which carries the
lane's changes of runs/2026-12-26-lane-mouth.rst: the bypass registers under a
density cap and out of the channels' mouths, the row-start M5 pair, and the
route stage's 80 um wire limit with 10 and 12 ps of setup and hold margin. It
started at 13:29:27 UTC.

The lane was taken to SIGNOFF PASS on this build, with a threshold-voltage
stage added after its route. The top was routed, but its ECO stage was stopped
before the final stage, so the top has no sign-off here; the record says why.

Stage times
-----------

From the run's ``build/stage_times.log``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Wall time
   * - lane synthesis, floorplan, scan swap, grid
     - 13:29:28
     - 1 min 40 s
   * - lane placement
     - 13:31:08
     - 4 min 35 s
   * - lane clock tree
     - 13:35:43
     - 1 min 56 s
   * - top synthesis to scan stitching, on the lane's tree-stage views
     - 13:37:50
     - 15 min 21 s
   * - lane route (thirteen threads)
     - 13:37:39
     - 1 h 18 min 59 s
   * - lane final stage, views of three corners, GDS merge
     - 14:56:38
     - 50 s

The lane reached its GDS 1 h 28 min after the start, against 3 h 5 min in the
clean run of 52f0bc8. Its detailed route took 1 h 8 min (5 h 11 min of CPU)
and ended with no marker after 29 iterations:

.. code-block:: text

   iteration  0      1     2     3    4    5    6    7    8    9    10
   markers    12,176 3,554 2,689 675  396  253  208  183  161  154  128
   iteration  11   12   13   14   15   16   17   18   19   20   21 ... 26  27  28  29
   markers    108  105  90   66   49   44   133  29   17   15   12 ... 12  2   2   0

At the tenth iteration 58 of the 128 markers were at the bank channel's mouth
and 36 at the row channel's; trial B of runs/2026-12-26-lane-mouth.rst had 84
then and ended at the 21st iteration. The wire limit's buffers (the slew repair
found 458 long wires and inserted 1,035 buffers in its first two passes) made
the route slower to converge.

Lane
----

The route stage's repairs ended at setup +10.5 ps and hold +12.0 ps in every
mode on global-route parasitics. Extracted, in the final stage's reports
(``build/rdec_lane/reports/6_final_*.rpt``): setup -0.0 ps at SS in func (one
endpoint, ``u_default.u_macro/wd_in[8]``, slack under 0.05 ps), hold +7.2 ps at
FF, and in shift hold +6.0 ps at FF.

``make signoff`` ran the lane's sign-off (``signoff run signoff/rdec_lane.toml
-j 2``) from 15:00:21 to 15:29:08 UTC, beside the top's tree and route stages,
with the pending rows of release 1.0:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed
           fail pending/shorts: nothing fails under the pending row rdec_lane:lvs:shorts: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row rdec_lane:routing:*: remove the row
   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row rdec_lane:electrical:slew/*: remove the row
   OPEN  slack        52 of 54 items passed
           fail setup/func/SS: -2.4e-05 ns (at least 0), _31533_/QN to u_default.u_macro/wd_in[8]; 1 of 6093 endpoints miss
           fail setup/bist/SS: -2.4e-05 ns (at least 0), _31533_/QN to u_default.u_macro/wd_in[8]; 1 of 5932 endpoints miss
   FAIL  ir           2 of 3 items passed
           fail pending/drop/VSS: nothing fails under the pending row rdec_lane:ir:drop/VSS: remove the row
   FAIL  drc          3 of 5 items passed
           fail pending/rule/M4.S.2: nothing fails under the pending row rdec_lane:drc:rule/M4.S.2: remove the row
           fail pending/rule/V4.S.1-2-3: nothing fails under the pending row rdec_lane:drc:rule/V4.S.1-2-3: remove the row
   FAIL  record       16 of 18 items passed
           fail cell_area_um2: 3020.4, recorded as 2869.5 (within 57.4)
           fail setup_slack_ns: -2.4e-05, recorded as -0.022224 (within 0.02)
   SIGNOFF FAIL rdec_lane (not signed off): 21 passed; failed: routing, ir, drc, lvs, electrical,
     record; open: slack

Routing, LVS, DRC, slew and IR drop now pass: each of those items fails only on
a pending row of release 1.0 that has nothing left under it. The static drop is
0.54% on VDD and 0.49% on VSS. Hold passes at +6.0 ps. One miss is left: setup
at SS in func and bist by 0.024 ps at one endpoint, ``_31533_/QN`` to
``u_default.u_macro/wd_in[8]``, an SRAM write data pin, whose timing rests on
the SRAM's typical-only view. The other figures: cell area 3,020.4 um2 (2,869.5
in release 1.0, the 80 um wire limit's buffers), 21,710 placed cells, 200,870
um of wire, power 26.34 mW, clock latency 281.1 ps (265.8) and skew 59.8 ps
(67.9) at SS, coverage and mutants as in release 1.0. Runs of ``signoff run
signoff/rdec_lane.toml --only size,slack``, ``--only routing`` and ``--only
placement``, each with ``--record``, on this build wrote the new cell area,
wire length and slacks to runs/signoff.csv.

Threshold-voltage stage and the lane's sign-off
-----------------------------------------------

The session that ran the build ended during the top's detailed route. The next
session added the lane's threshold-voltage stage (``flow/lane/vt.tcl``, commit
9122f7b) between the route and the final stage, fast-forwarded the clone to
it, and ran ``make lane-final lane-views`` with the build's GDS there
(``LANE_THREADS=4``). make reran only the new stage and the stages after it.

The stage extracted the routed lane and timed it in func, bist and shift at
SS, TT and FF (``build/rdec_lane/reports/5_vt.rpt``). It read setup -0.02 ps
at SS, the sign-off's figure, and swapped 11 cells on the one failing path to
SLVT of the same footprint, in 3 min 41 s:

.. code-block:: text

   round 1: 11 swapped, 0 undone for hold, 11 swapped in all, worst setup at SS 6.11 ps
   round 2: 0 swapped, 0 undone for hold, 11 swapped in all, worst setup at SS 6.11 ps

   _18726_ OR2x2_ASAP7_75t_R -> OR2x2_ASAP7_75t_SL      place1265 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
   _18728_ OA211x2_ASAP7_75t_R -> OA211x2_ASAP7_75t_SL  place1423 BUFx5_ASAP7_75t_L -> BUFx5_ASAP7_75t_SL
   _18729_ OR3x1_ASAP7_75t_R -> OR3x1_ASAP7_75t_SL      place1698 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_SL
   _18735_ AND3x1_ASAP7_75t_R -> AND3x1_ASAP7_75t_SL    place1700 BUFx6f_ASAP7_75t_L -> BUFx6f_ASAP7_75t_SL
   _18749_ INVx1_ASAP7_75t_R -> INVx1_ASAP7_75t_SL      wire3475, wire3476 BUFx12f_ASAP7_75t_R -> _SL

The path is then SLVT from end to end, so the stage stopped at +6.1 ps, under
its 10 ps margin. Hold stayed as it was (+6.0 ps at FF in shift). No cell
moved and no wire changed. The lane's three timing models and its abstract
came out byte for byte as before, since the swapped cells lie on no port's
path, so the top's stages kept their inputs.

``make signoff`` was then started again in the clone at bfff72d (the top's
route stage with via rings, below). Its lane sign-off (16:43 to 17:10 UTC)
passed every item but slack, which failed only on the pending row of the
0.024 ps miss: nothing was left under it. With that row and the top's levels
row removed (e552467), the lane's sign-off was run once more on the same
build, the same command that make runs, from 17:12 to 17:41 UTC:

.. code-block:: text

   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  ir           2 of 2 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS rdec_lane: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures: setup +6.1 ps at SS in func and bist, hold +6.0 ps at FF in
shift, IR drop 0.536%, power 26.34 mW, cell area 3,020.4 um2, 21,710 placed
cells, 200,870 um of wire, no router marker, no DRC error, clock latency 281.1
ps and skew 59.8 ps at SS.

Top
---

The top's tree stage ran from 14:57:25 to 15:06:07 UTC on the new lane's final
views. Its estimates: the lanes' clock pins at 304.9 ps and their registers
212.6 to 281.7 ps after them (207.3 to 267.1 in release 1.0), insertion 605.5
ps and skew 116.4 ps over all partitions (the spine group alone spans 489.1 to
596.1 ps), setup -21.0 ps at SS (TNS -37.7 ps) and hold +10.0 ps at FF. The
route stage started at 15:06:07. Its global routes were clear of congestion,
and its gate after the repairs on the final route read setup -70.2 ps at SS
(TNS -139.6 ps, 3 endpoints, worst ``u_lane7/scan_in[2]`` in func) and hold
+6.9 ps at FF (``reports/5_grt_timing.rpt``), against -20.0 ps in release 1.0.
That misses the stage's closure targets but not its stop limit, so the detailed
route went on. The session ended during it.

In the next session the route stage ran three more times on the same tree
stage, each time from its start:

* at 16:18 UTC on ten threads, as ``make build/rdec_top/5_route.odb``, for
  its figures alone. It was stopped at its global route once the
  threshold-voltage stage had shown that the lane's views stayed the same.
* at 16:43 UTC on thirteen threads inside ``make signoff`` at bfff72d, with
  the via rings of runs/2026-12-26-top-edge-vias.rst. Its gate read as before
  (setup -70.2 ps, hold +6.9 ps). Its detailed route stood at 249 to 301
  markers from the 10th to the 17th iteration, and it was stopped at 18:14.
* at 18:15 UTC on nine threads inside ``make signoff`` at f40c2dc, with the
  rings taken out and four threads left for the scratch trial of M7 bands. It
  ended at 19:47:52 (1 h 32 min) with the same gate and 13 markers after 30
  iterations, all at the lanes' edges: 11 M6 shorts and spacings of V6 pads
  at the east edges of u_lane1, u_lane5 and u_lane6 and beside u_lane1's west
  edge, and an M4 and an M2 spacing to the lanes' obstruction beside their
  pins (``reports/5_route_drc.rpt``). Release 1.0's route stage had left 8.

The top's ECO stage followed at 19:47. On the extracted route it read setup
-25.3 ps at SS (TNS -476.6 ps) and hold -11.5 ps at SS and -11.0 ps at FF, in
func and bist alike. Its repairs added 15 cells and swapped 8 to another
threshold voltage, after which hold met (+8.0 ps) but setup stayed at -23.4
ps at one endpoint, ``u_merge.u_gate_output.u_icg/ENA``, the enable of the
merge's output clock gate, which the tree stage had already read as its worst
(``reports/5_eco.rpt`` and the stage's log). Its detailed route found a pin
without an access point (DRT-1231, the SE pin of
``u_merge.g_lane[1].g_column[1].g_entry[1].entry_q[34]``), so the stage took
the wires off all 50,326 routed signal nets and routed the top again on its
guides.

That run was stopped at 20:16 UTC, during the ECO stage's full route, to free
the machine for a third clean ``make signoff`` with the tree changes of
runs/2026-12-26-top-tree-lane-depth.rst, whose tree stage estimates put that
gate's enable at +4.5 ps. So this build's top has no final stage and no
sign-off.

Where the run ended
-------------------

The clone is /var/cache/rel2, its build /var/cache/rel2_build, and its logs
/var/cache/rel2_make.log (the first session), /var/cache/rel2_make3.log (the
ring trial) and /var/cache/rel2_make4.log (the last route and ECO stages). The
lane's databases, views, GDS and sign-off (SIGNOFF PASS) are complete; the
top's last complete stage is its route stage.
