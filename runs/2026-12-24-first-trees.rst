First clock trees of both levels
================================

The stages after placement were written and run for the first time on the
placed lane and top. Neither level has reached GDS yet: the lane's detailed
route and the top's global route were still running when this record was
written. Figures are from the stage logs under ``build/rdec_lane`` and
``build/rdec_top``; timing is at SS for setup and FF for hold, with the modes'
own constraints, and rests on placement or global-route parasitics.

Lane
----

The tree is built from LVT buffers with the SRAMs left on the register tree,
since they land inside the registers' spread. The builder saw no clock through
the bypass clock gates while ``test_mode`` was held at 0 by case analysis and
padded them with 45 delay buffers (bypass gates at 578 to 628 ps against 190 to
256 ps for the rest), so the tree is built with ``test_mode`` free.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup func / bist (ps)
     - Hold (ps)
     - Notes
   * - cts-1, SRAM clocks hung on a leaf after the tree
     - not reported
     - 914 endpoints, 1,380 buffers
     - bank SRAM clock at 534 ps against registers from 146 ps; stopped
   * - cts-3
     - +21.3 / +2.4
     - shift -15.4
     - the BIST mode's case analysis on ``scan_en`` stayed for the later modes,
       so shift paths were not repaired
   * - cts-5 and later
     - +21.3 / +2.4
     - +4.2
     - ``scan_en`` case analysis undone before each mode; 982 hold buffers
   * - route-3, after repair on global-route parasitics
     - +3.7 / -121.8 (one endpoint)
     - +6.0
     - global route overflow 0 in 45 s; detailed route 71 violations after
       the sixth pass, 43 after the eighth

Register clock latency at SS is 256 to 314 ps (mean 291 ps, no derate). The
first global routes of the lane did not converge: about 370 nets between the
row buffers' channel and the logic east of ``u_row1`` tried the path through
the macro. The channel groups' join rule (commit 6f522c3) and adjustments of
0.15, 0.25, 0.05 and 0.20 on M2 to M5 routed it with no overflow.

Top
---

The top's 14,726 scan flops are stitched into 19 chains of 775 and 776 flops
(1.81% from the lanes' 788 and 789). The first stitch walked rows across the
east strip, interleaving flops of different clock gates, and shift hold at FF
had 6,025 scan-input misses down to -74.6 ps before repair. Ordered by clock
gate first, 75 remained. A DLLx2 lockup latch ends each lane chain and sits
where a top chain crosses branches.

The trunk runs from the clock pin along the south ring and up the spine
(BUFx16f every 90 um, M7), and an H-tree reaches the eight lane clock pins at
about 272 ps. Each strip is cut into zones fed by a line of repeaters, each zone
with its own subtree. Trials of the branch structure, late arrival at SS with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Branch feed
     - Zones
     - West mean (ps)
     - East min / mean / max (ps)
   * - one root per group
     - 1
     - 509
     - 577 / 630 / 668
   * - H-tree in the strip, zones by sink count
     - 4
     - 541
     - 455 / 642 / 687
   * - line along the strip, zones of 60 um and 800 registers, LVT
     - 22
     - 505
     - 441 / 551 / 609

With the lanes' own 172 to 280 ps inside, the first full tree stage gave an
insertion of 588 ps and a spread over all partitions of 144.5 ps, against the
specification's 100 ps. The late zones sit behind the merge's largest clock
gates at the north end of the east strip. After repair in every mode (3,053
hold buffers) setup read -129.4 ps in func and bist on the reset's bound, whose
input delay had taken the tree's reference latency; the constraint now counts
from the clock edge (commit e0b9972). The other func paths were within
-17.2 ps (``m_axis_tready`` into two clock gates clocked about 70 ps before
their registers). Shift setup +347.1 ps, hold +4.8 ps at FF.

Open: the top's skew (144.5 ps), the lane's one BIST path after global route,
detailed routing of both levels, GDS, views from the routed lane, and the full
sign-off runs.
