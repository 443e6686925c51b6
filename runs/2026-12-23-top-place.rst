First placements of the top
===========================

The top was synthesized by ORFS with the eight lanes as hardened macros (the
lane's abstract and its timing views from the placed lane), then floorplanned,
given its power grid and placed by our own stages (``make top-place``). The die
is 395.3 x 327.5 um, the plan's 412 x 340 um rebuilt around the placed lane of
173.7 x 69.9 um, with the lanes in two columns, the west column R0 and the east
column MY. The floorplan check (``flow/check/floorplan.tcl``) measured the spine
at 11.99 um, the row channels at 11.86 um, the west and south rings at 11.99 and
11.90 um and the east strip at 24.03 um, with every pin on its edge. It fails on
the chains, because the top's 13,127 flops are not swapped to scan flops and no
chain is stitched at the top yet.

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst setup at SS, func (ps)
     - Worst path
   * - stock adder map, first RTL
     - -1190
     - merge record index, a 16-bit chain of half adders after the gather over all lanes
   * - adders left to ABC, first RTL (18:05 database)
     - -384
     - ingress marker offset fanning out to the aligner
   * - adders left to ABC, 19:00 database
     - -239.3 (TNS -10,574)
     - ingress accept logic to the sequence counter; dispatch -230.8, merge -81.3
   * - committed flow on the timing-fixed RTL (19:53 database)
     - -414.2 (+2.2 as OpenSTA first reports it)
     - lane 4 ``out_end`` to the merge's ``beat_mask_q``; ingress +2.2, dispatch +13.6, merge internal +4.9

The merge in the 24 um east strip, first placed with fences too tight for its
slot store, failed legalization (DPL-0017) until the fences were relaxed.
Splitting the worst paths into logic, repeaters and wire showed three causes:
the record index subtraction (depth), the gather across the 340 um strip into
the pin register (distance and fanout), and a round trip from the ingress's take
decision to the dispatch at the centre and back (distance). The RTL was changed
for each (a read-out register in the merge, a registered take in the dispatch,
the marker offset looked up a stage earlier in the ingress). The committed
flow then placed the top with the top's own paths at +2.2 ps or better in func
and bist and +769 ps in shift. OpenSTA reports the whole design at +2.2 ps, but
that figure is wrong: the lane's timing view carries a clock tree arc of 754 ps
while its output arcs were written without that latency, so with ideal clocks
at the top every path leaving a lane looks 754 ps better than it is. With the
latency put back (``flow/top/report.tcl``), the worst path runs from lane 4's
``out_end`` over about 380 ps of repeated wire to the east strip and then
through about 11 gate levels of the merge before its first register, at
-414.2 ps. The top therefore still misses the -50 ps gate. Two fixes follow from
this: the merge must register each row link as it arrives, as the plan's lane
boundary budget says, and the lane's views must be written after its clock tree
so that latency and output arcs agree.

A trial global route of the top, capped at 10 iterations, did not converge:
62,451 overflow (M2 30,553, M3 13,907, M4 12,188), almost all in the middle row
channel and over lanes 1 and 2. The ingress with its 300-bit output to the
dispatch does not fit a 12 um channel, and the lanes block M1 to M6, so
nothing crosses them. The 295 input pins need about 28 um of edge at two M4
tracks apart and spread about 8 um above and below the channel's mouth.

Hold was -17.9 ps with ideal clocks, for the clock tree stage to repair. The picture in ``runs/img/top_place.png`` is the placement density map.
The top synthesizes 34,821 cells of its own after the timing changes, against
the plan's estimate of 15,000, mostly the merge's slot store and read-out.
