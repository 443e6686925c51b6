Top on the frozen RTL: staged build and sign-off
================================================

This record covers the top (``rdec_top``) of the RTL frozen at 8da3dcb, built in
``build/`` in one session beside the lane of runs/2026-12-26-lane-build.rst. It
is a staged build, not a clean ``make signoff``:

- The top's stages up to the detailed route ran under make on views written from
  the lane's tree stage (``4_cts.odb``), so that the top could start while the
  lane routed. The lane's final abstract came out byte for byte the same as the
  early one. Its final timing models put the lane's registers 13 to 28 ps later
  than the early ones (clock tree path 219.3 to 292.4 ps at SS, against 206.0 to
  264.6 ps).
- The tree stage of this build ran a flow commit that marked the clock tree's
  buffers untouchable (9ab747a, since reverted), so ``global_connect`` skipped
  their supply pins (ODB-0383) in the tree and route stages.
- The database that went to sign-off is the route stage's, with a scratch step
  that made those cells touchable again, and the final stage run on it. The ECO
  stage did not run on it (see below).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 38,836 cells of the top's own (module area 58,989.5 um2)
   * - Placement
     - placed gate +7.8 ps at SS
   * - Scan
     - 50 chains, 806 to 828 flops (2.73%)
   * - Tree
     - estimated insertion 591.7 ps, skew 59.8 ps over all partitions; setup -5.9 ps
       (``u_merge.u_gate_output.u_icg/ENA``), hold +10.0 ps after repair
   * - Global routes
     - 0 gcells over capacity on each of the three full routes
   * - Route stage's gate
     - setup -61.6 ps at SS, hold +11.9 ps at FF, no slew violation: misses the
       closure targets
   * - Detailed route
     - 30 iterations in 56 min 49 s on seven threads (peak 14.7 GB), 26 markers

The detailed route went 35,512, 8,456, 7,119, 591, 179 ... 26 at iteration 22
and stayed there. All 26 markers are wires of the top against a lane's own
obstruction at the lanes' pins: 23 at the east edge of the west lanes (x 197.2
to 197.7 um) and three at the west edge of ``u_lane1`` and the east edge of
``u_lane5``, on M4, M5 and M6. The lane's pins are 0.24 um long M4 stubs at its
edge, and the router reached them with a via on the pin, whose M5 and M6 shapes
then stand inside the lane's outline. A route that allows no via inside an M4 pin
(``-via_in_pin_top_layer M3``) would reach them along M4 from outside; it has not
been run.

Clock clone
-----------

The first trial build's gate (-54.5 ps) and this build's both had a scan path at
the head of the list: ``scan_lockup_35_0``, a lockup latch on the late west
branch, into ``core_rst_n_q/SI`` on the spine, with 320 ps of skew against it.
``core_rst_n_q`` is the only register of ``clock_spine_zone_5``. The tree
builder cloned that zone's root and fed the clone from the trunk, so the delay
buffers that balance the zone went in front of the original alone, and the
register took its clock at 282 ps against about 590 ps for the rest. A probe run
of the tree stage on ``3_scan.odb`` showed the clone appear in
``clock_tree_synthesis`` itself, not in repair. The tree stage now moves each
clone's loads back to the zone root it was cloned from (``flow/top/cts.tcl``);
on the same probe the register went back to its zone. The first attempt, which
marked the tree's buffers untouchable against repair, rested on the wrong cause
and broke the supply connections, and was reverted.

ECO stage
---------

The ECO stage ran three times on copies of ``5_route.odb``, each through a
scratch copy of ``flow/top/eco.tcl`` that first made the tree's cells touchable
again and took back the clone:

.. list-table::
   :header-rows: 1

   * - Run
     - Views
     - Extracted, before
     - After the repairs (estimates)
     - Detailed route
   * - 1
     - tree stage
     - setup -54.4 ps, hold -1.9 ps
     - setup -24.5 ps (``u_gate_output`` enable), hold +7.7 ps
     - stopped on DRT-1231 at two SE pins; the stage's retry looked the cell
       up by its unescaped name, found nothing and stopped
   * - 2
     - tree stage
     - as run 1
     - as run 1
     - the retry took the wires off 334 nets around the two pins and passed
       them; stopped by hand in favour of run 3
   * - 3
     - final
     - setup -54.4 ps, hold -1.9 ps
     - setup +4.3 ps, hold +4.8 ps, with two clock gates moved to SLVT
     - its first retry passed the two SE pins and stopped at another; its second
       retry went 11,304, 5,054, 4,810 ... and stood at 4,561 markers from
       iteration 9 to 14, and was stopped by hand

The lane's final views did not move the worst paths, which lie in the merge.
With the clock gates of ``u_merge.u_gate_output`` and ``u_gate_skid`` in SLVT,
whose enable setup at SS is about 20 ps shorter, the repairs met setup for the
first time on this top. The stage now does that swap itself
(``swap_gate_vt`` in ``flow/top/repair.tcl``).

The detailed route after the repairs is the stage's weak point on this top.
In a new session the router finds no access point for a few pins (DRT-1231),
and stops. The stage's retry now strips the wires of every net on the named cell
and its neighbours within 2 um and routes again. That passes the named pins, but
run 3 then met another pin (``u_merge.g_lane[4].g_column[1].g_entry[2].entry_q[41]/D``)
after its first iteration, and the route after the second retry stalled at 4,561
markers. The stripped nets are not new to the global router's incremental route,
which has already ended when the retry strips them, so they may have been left
without guides; that is a reading of the counts, not checked in the router. The
retry as written therefore does not serve, and the stage did not finish in the
session. A trial that routed the 12 nets of the route stage's lane-edge
markers again with no via inside an M4 pin stopped the same way
(``place14572/Y``).

Sign-off
--------

The database signed off is ``5_route.odb`` with its tree cells made touchable,
through the final stage (``flow/top/final.tcl``) and the GDS merge with the
lane's final GDS, copied into ``build/rdec_top``. The final stage's timing read
setup -54.4 ps at SS and hold -1.9 ps at FF. ``signoff run signoff/rdec_top.toml
-j 8`` took 46.5 minutes beside the ECO runs and our own checks:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail shorts: 1 shorts: net11629 to net11859
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row rdec_top:ir: remove the row
   OPEN  electrical   10 of 19 items passed
           fail slew/func/SS: 20 pins over; worst u_lane5/in_data[214] 0.3354 ns (at most 0.32)
   OPEN  slack        58 of 63 items passed
           fail setup/func/SS: -0.054421 ns, u_merge.g_lane[7].beat_mask_q[3]$_SDFFCE_PN0P_/QN
                to u_merge.read_beat_q[219]$_DFF_P_/D; 64 of 32683 endpoints miss, by 1.311 ns in all
           fail hold/func/FF: -0.000873 ns, scan_in[32] to lane_rst_n_q$_DFF_P_/SI; 1 endpoint
   OPEN  routing      5 of 10 items passed
   PASS  drc          3 of 3 items passed
   OPEN  levels       0 of 1 items passed
   FAIL  record       14 of 19 items passed
   SIGNOFF FAIL rdec_top (not signed off): 23 passed; failed: ir, lvs, record;
                open: routing, slack, electrical, levels

- IR drop passes for the first time: 1.02% on VDD and 1.09% on VSS at 247.7 mW,
  fed at the bumps, against the top's 1.8%, with the grid of
  runs/2026-12-25-top-grid.rst. The check failed only because the pending row
  for the old 6.64% still stood; the row is gone.
- The LVS short and the routing check's 26 violations are the detailed route's
  markers at the lanes' pins (above).
- The slew pins are all within 16 ps of the limit, and the setup and hold misses
  are those that the ECO stage repairs (above), which did not finish.
- The record item failed on the new random-size figure and on setup slack and
  excepted endpoints, which moved. A run with ``--only bench,slack,exceptions
  --record`` wrote the new figures to runs/signoff.csv.
- Structure, equivalence, bench (16 of 16 items), coverage (99.5% of lines,
  97.6% of branches), mutants (93.3% and 100%), RTL comparison, gate simulation,
  crossings, grid, placement, macros, power, parasitics, corners, clocks,
  constraints and DRC passed. The sign-off's own skew figure is 310.7 ps, the
  same cloned register.

Our own checks
--------------

On both final databases (``make -k`` of the checks, with make told not to
rebuild the databases):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (each lane from its netlist and SPEF)
     - setup -54.4 ps at SS in func and bist; hold -12.9 ps at FF in every mode,
       inside the lanes; shift at SS and setup at FF pass
   * - Flat clock, func at SS
     - insertion 596.6 ps (pass, under 600); skew 319.9 ps (fail), the cloned
       ``core_rst_n_q``
   * - SLVT share
     - lane 12.15%, top 10.37% (pass)
   * - Scaled IR drop (1.25 times the higher load)
     - lane 0.450%, top 1.364% (pass)
   * - Chains
     - 50 chains, 806 to 828 flops (2.73%), 14,893 of 14,893 top flops (pass)
   * - Floorplan and scan targets
     - every item of ``lane-check`` and ``top-check`` passes: spine 11.988 um,
       row channels 11.976 um, south ring 11.904 um, west strip 23.976 um, east
       strip 44.010 um, lane aspect 2.474, lane utilization 56.85%
   * - Lane scan simulation
     - 4 chains, 3,224 flops, shift, capture and unload pass
   * - Top scan simulation
     - 50 chains, 40,685 flops, shift, capture and unload pass, in about 46 minutes
       against its 5,400 s limit
   * - BIST simulation with a stuck bit
     - pass: lane 5 reports macro 3, address 167, the other lanes pass
   * - Four-state reset run
     - pass: control outputs known after ``rst_n`` (8 clk) and ``trst_n`` (one tck)

From the top scan simulation's log:

.. code-block:: text

   chain 49: 828 flops, the unknown bit reached scan_out after 828 shifts
   PASS top scan: 50 chains, 40685 flops, shift, capture and unload
   PASS bist: lane 5 reports macro 3 address 167, the other lanes pass
   PASS reset: control outputs known after rst_n (8 clk) and trst_n (one tck)

The first flat run counted 24 cells under ``u_lane*``: the scan stage names the
tie cells of a lane's pins after the lane. The check now finds the lanes by their
cell, and its rerun reads ``flat.*.lanes 8/8`` with the same slacks.
