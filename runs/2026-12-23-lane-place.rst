First placed lane and the lane count
====================================

The lane was synthesized by ORFS (flattened, RVT first with LVT and SLVT, no
stock adder map) and taken through our own floorplan, scan swap, power grid and
placement stages (``make lane-place``), six threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 17,889 including the 6 macros; 3,156 flops, 25 clock gates
   * - Synthesized Vt mix
     - RVT 14,259, LVT 397, SLVT 3,227 (18.0%)
   * - Core and die
     - 171.936 x 68.850 um core (2.50:1), 173.664 x 69.930 um die
   * - Utilization
     - 51.9% at the floorplan, 54% placed (cells, taps and macros over the core)
   * - Placed cells
     - 17,641 without the 1,841 taps and end caps and the macros; SLVT 12.9%
   * - Scan
     - 3,154 SDFHx1 in four chains of 788 and 789; 2 static registers off the chains
   * - Setup at SS, func and bist
     - WNS +39.2 ps, TNS 0
   * - Setup at SS, shift
     - WNS +4,860 ps
   * - Hold at FF, ideal clocks
     - -10.8 ps, TNS -29.9 ps, on four scan inputs (for the clock tree stage)
   * - Global route overflow (trial)
     - 1,051 (M2 518, M3 251, M4 206, M5 76)

The worst setup paths end on the write data of the banks, program store and
default table, through the landing unit's word select (fanout 14 to 24), at
+39 to +51 ps. The parse loop has about 130 ps to spare.

The first placement left 2,342 supply pins of the placement and repair
buffers on no net. The placement gate (``flow/check/gate.tcl``) failed on it,
and ``flow/lane/place.tcl`` now connects them before writing the database.

Most of the remaining global-route overflow is about 90 nets crossing the row
buffer macros sideways, where M2 and M4 have no capacity. Detailed routing has
not been run.

Lane count
~~~~~~~~~~

The plan sets ``LANES`` from the placed counts of both levels so that the
engine comes nearest 207,000 placed cells. A lane places 17,641 cells and the
top synthesizes 33,174 cells of its own (its placed count is not final yet).
Eight lanes give about 174,000, seven about 157,000 and six about 139,000, so
``LANES`` stays at 8, the highest legal value. The lane is smaller than the
24,000 of the estimate and the top larger than its 15,000, mostly in the
merge's slot store (8 lanes x 14 entries x 66 bits).
