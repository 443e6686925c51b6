Lane to detailed route and GDS
==============================

The lane was rebuilt from synthesis with ``make lane-final`` after three
changes, and detailed routing ran to the end for the first time. Figures are
from ``build/rdec_lane`` (logs ``3_place.log``, ``3_place_repair.log``,
``4_cts.log``, ``5_route.log`` and the reports beside them). Timing is at SS
for setup and FF for hold, in the modes' own constraints.

Changes
-------

The BIST compare, from the SRAM read data to the six miss flags, missed setup
by 121.8 ps at global route in the previous build (one endpoint, an AND tree of
six levels behind a 240 ps clock-to-output). ``rdec_mbist`` now compares in two
registered steps, each 16-bit group first and then the groups of each macro.
The bench passes 16 of 16 items and the mutant counts are unchanged (28 of 30,
20 of 20).

Detailed routing of the previous build kept three to five markers at
``u_bank1``'s north-west corner for over twenty iterations. The M5 strap pair
stood 0.1 um from the macro's pin edge there, and its via stacks to the M1
rails above the macro left the channel's wires no way round the corner. Four of
the six pin edges lay within a strap pair of the 5.4 um pitch. ``pdn.tcl`` now
places the pair at the offset furthest from every pin edge (2.352 um, 1.644 um
clearance). The trial global route after placement fell from 110 to 1 overflow.

The repair after placement crashed (signal 11 in ``dbNetwork::net``) in the
session that stitches the scan chains, on the new netlist, and ran cleanly on
the written database in a fresh session. Placement is now two sessions,
``place.tcl`` and ``place_repair.tcl``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Other
   * - placement (in-session, flow constraints)
     - +6.8
     - n/a
     - trial global route overflow 1, 54% utilization, chains 796 to 797
   * - placement, per mode
     - func and bist +39.2, shift +4,860
     - -10.8 (before the tree)
     -
   * - clock tree, in-session
     - +2.3 (flow and bist)
     - +6.0
     - 670 hold endpoints, 892 hold buffers, 6,623 um2
   * - global route, after repair
     - -0.0 (flow and bist)
     - +3.5 (shift)
     - overflow 0; 44 + 12 + 2 slew buffers, 467 hold buffers

Detailed route, first pass of 30 iterations: 10,169 violations after the first
iteration, 627 after the fourth, 29 after the fifteenth and 16 at the end. All
of the last ones lie on the macros' pin edges: ``u_bank1``'s west edge
(x 28.5 um) and its north-west corner (y 42.58 um), and ``u_row1``'s west edge
(x 109.3 um), as M2 to M4 spacing and shorts against the macro obstruction.
The M5 strap moved away, so the corner itself is the trap: wires leaving the
channel's mouth run on the tracks that graze the macro's top edge.

The second pass, which took the wires off the ten nets that carried markers
and routed again, restarted from 133 violations and was at 30 after fifteen
iterations, so it does worse than the first pass left. It is to leave
``route.tcl``, and the last violations are to be fixed by an ECO stage on the
routed database. The second pass ended after 21 iterations with 29 markers,
and the stage wrote ``5_route.odb`` and ``6_final`` (database, DEF, netlist,
SPEF, GDS) from that.

Final timing from the flow's own per-mode reports (``reports/6_final_*.rpt``,
extracted parasitics): setup +12.1 ps at SS in func and bist, +4,805 ps in
shift; hold +1.0 ps at FF in every mode. The timing views for the top were
written from ``6_final``, one corner a session: the lane's clock pin to its
registers is 310.5 to 334.3 ps at SS, against 257.6 to 272.0 ps in the views
from the earlier clock-tree database that the top was built with this time.

Sign-off
--------

``signoff run signoff/rdec_lane.toml -j 8 --record`` on this build: SIGNOFF
FAIL, 19 checks passed (among them equiv, gatesim 24 of 24, sdc,
constrained, exceptions, crossings, corners, power at 25.88 mW, macros, grid,
placement) and eight failed. Each miss stands in ``signoff/pending`` or
``tb/pending``.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - routing, lvs
     - 13 router markers, 5 shorts
     - macro pin edges at ``u_bank1`` and ``u_row1``, as above
   * - drc
     - 40 V1.S.3 markers in 36 sampled windows
     - a 5.4 um diagonal pattern along the straps, not yet traced
   * - ir
     - 0.947% VDD, 0.924% VSS (lane share 0.6%)
     - M5 and M6 straps at 5.4 um are too sparse over the logic band
   * - slack
     - shift hold -39.2 ps FF, -30.8 TT, -19.8 SS
     - the flow's OpenSTA passes no edge through a gate with SE held at 1,
       so the bypass registers' shift paths are never repaired
   * - clocks
     - port skew 63.8 ps SS, 69.0 FF (limit 50)
     - port registers are not balanced apart from the rest of the tree
   * - electrical
     - 79 pins over the 320 ps slew limit (worst 369 ps); four ports
       without a buffer
     - slew repaired on global-route parasitics without margin
   * - mutants
     - 25 of 30 (83.3%) in the lane's own draw
     - six survivors in parse, fetch, the wrappers and land

Own checks on the final lane database and netlist: floorplan check
(``make lane-check LANE_CHECK_DB=build/rdec_lane/6_final.odb``) passes every
item but utilization, 56.64% against its 51.5 to 56.0% window, which was set
for the placed database; SLVT share 9.45% (``flow/check/vt_mix.tcl``); lane
scan simulation on ``6_final.v`` passes (4 chains, 3,185 flops, shift, capture
and unload); BIST through the TAP with the RTL top around the final lane
netlists passes (lane 5 reports macro 3, address 167); the four-state reset
simulation passes. The flat timing, skew, scaled IR and top chain checks need
the top's final database and did not run.

The layout picture ``runs/img/lane_final.png`` is made from the GDS by
``flow/common/gds_image.py`` (``make lane-image``).

Causes traced after the run
---------------------------

Each cause below was traced on this build's databases in scratch sessions.
None of the fixes has been through a rebuild, routing or sign-off yet.

* IR drop. The worst drop is on the M1 rails in the band above ``u_bank1``:
  with no M2 rails, the 18 nm M1 rail alone carries the current between M5
  straps 5.4 um apart. In OpenROAD's drop analysis from the same M6 pins
  (default activity, so relative figures only), M2 rails over the M1 rails took
  the drop from 1.10% / 1.31% to 0.55% / 0.65%, about 0.47% at sign-off's
  load; halving the M5 pitch reached only 0.87% / 0.98%. Global route on the
  clock-tree database still had no overflow with the M2 rails.
* Shift hold. In shift, ``test_mode`` holds the bypass gates' enable at 1, and
  OpenSTA passes no clock edge through such a gate, so the flow's shift mode
  found no path to ``u_mbist.group_miss_q[3]/SI``. With ``test_mode`` left
  free in shift, the path reads -38.7 ps (sign-off -39.2), and the flow's hold
  repair mends it with 66 buffers.
* Slew. The bypass registers' nets read up to 1.9 times their global-route
  slew once extracted. A slew margin of 30% at global route brought 74 of the
  79 pins under 224 ps there (218 buffers).
* Port buffers. The flow has no ``buffer_ports`` step; ``in_valid`` drives a
  clock gate's enable directly, and each ``scan_out`` shares its last flop's
  net with an inverter.
* Port skew. Only four port registers (``bist_start_q``, ``in_valid_q``,
  ``rst_n_q``, ``credit_q``) hang on the ungated register tree, on leaves of
  one level-2 buffer whose net spans 60 um; most port registers sit behind the
  land input gate, which sets the mean. No fix found yet.
* V1.S.3. All 40 markers sit at the ends of the V1 arrays under the M5 strap
  pair, whose cuts are 3 and 15 nm off the M1 track grid, 27 nm corner to
  corner from a router's pin via (rule 30 nm). Strap centres on the M1 track
  grid put all 35,680 stack cuts on it.
* Routing markers. The macros sit on the M4 grid with their top edge at
  42.576 um, so an M2 track at 42.579 overlaps the macro obstruction and M3
  tracks run flush against the west pin edges; the markers fall exactly on
  these tracks. Thin routing obstructions on those tracks are the proposed fix.

The lane's mutant draw now catches 27 of 30 with the bench's new lengths and
window cases. Two survivors change only test-mode behaviour that no port shows
(the program store's bypass fold, the lane's ``test_mode`` register stuck at
0); for the other two (bank 0's write enable held during a read, land's
pending flag) no port difference was found by reading the RTL, which is not a
proof.
