Placement of both levels from a clean checkout
==============================================

A clean clone of commit 5ab09a5 ran ``.ci/run`` (13 of 13 steps passed in about
11 minutes) and then ``make top-place`` in the same build folder, so the top
was placed from committed scripts with the views of the lane that CI had just
placed. The lane was then placed again with the setup repair in the BIST mode
added to ``flow/lane/place.tcl`` (commit f0ad5a0). Timing is at SS with 5% OCV,
the specification's uncertainty and ideal clocks; hold is at FF.

.. list-table::
   :header-rows: 1

   * - Level
     - func setup (ps)
     - bist setup (ps)
     - shift setup (ps)
     - Hold (ps)
     - Overflow
     - Cells
   * - lane, 5ab09a5
     - +75.8
     - -279.2
     - +4,935.2
     - -12.1
     - 104
     - 17,699 and 6 SRAMs
   * - lane, f0ad5a0
     - +75.8
     - -6.2
     - +4,935.2
     - -12.1
     - 110
     - 17,699 and 6 SRAMs
   * - top, 5ab09a5
     - +0.4
     - +0.4
     - +738.1
     - -8.0
     - 401
     - 40,416 and 8 lanes
   * - top, cd3b02e
     - +12.0
     - +12.0
     - +748.6
     - -8.2
     - 605
     - not counted

The lane's BIST miss was one path, from the default table's read data through
the 64-bit compare to ``u_mbist.miss_q[3]``. The flow mode that placement times
holds ``bist_mode`` low, so that compare was never seen by the timing-driven
placer or by repair. A setup repair under the BIST constraints after
``repair_design`` resized 18 cells and left -6.2 ps; the clock tree stage
repairs every mode again.

The top's worst func path is now ``m_axis_tready`` to ``u_merge.m_last`` at
+0.4 ps; ingress +81.6, dispatch +112.7 and the lane inputs +155.2 ps. Paths
from the lane outputs into the merge's new input registers have 252.9 ps or
more. The die is 416.2 x 327.5 um, with the spine at 11.99 um, the row
channels at 11.86 um and the south ring at 11.90 um.

Counts for ``LANES``: 8 x 17,705 + 40,416 = 182,056 placed cells without taps,
against the planned 207,000. Seven lanes would give 164,351, so ``LANES``
stays at 8. The lane's floorplan report gives 51.9% utilization and a core of
172.4 x 68.9 um (2.50:1), with four chains of 788 and 789 flops.

The top was placed once more at cd3b02e, after the fix of the one-cycle BIST
reset (design review T4) and the reset bound's new input delay, with the lane
views of f0ad5a0: +12.0 ps in func and bist, overflow 605.

Hold is left to the clock tree stages. Nothing here was routed.
