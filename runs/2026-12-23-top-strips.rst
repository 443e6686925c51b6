Top placement with west and east strips
=======================================

The top was placed again after the merge began to register every row link
(``make top-place``, lanes from the placed lane's views, 6 threads). Each row
below is one placement with a trial global route of 10 congestion iterations.
Timing is at SS in ``func`` with 5% OCV, 30 ps of setup uncertainty and ideal
clocks. The gate figure also counts paths from the lane outputs with the lane
view's pre-tree clock arc put back (``flow/top/report.tcl``).

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Worst setup (ps)
     - Overflow
     - Where it bound
   * - A
     - ingress along the middle row channel, dispatch at the centre crossing, east strip 24 um
     - -358.1
     - 71,196
     - ingress ``in_beat_q`` to ``issue_bus_q`` across its 170 um fence; the channel's mouth
   * - B
     - ingress in a band of a 24 um west strip, dispatch at the centre crossing
     - -102.3 (top's own -26.2)
     - 34,511
     - lane 3 ``scan_out`` to its pin; the channel's mouth and the centre crossing
   * - C
     - ingress and dispatch together in the west band
     - -33.0 (top's own +12.5)
     - 8,986
     - lane 7 ``scan_out``; vertical tracks in the east strip (8,776)
   * - D
     - east strip 32 um
     - -33.3 (top's own +5.7)
     - 1,120
     - lane 7 ``scan_out``; scan nets from pins under lane 0 (capacity 0)
   * - E
     - lane scan pins at the spine's south end; top flops swapped to ``SDFHx1``
     - -1.2
     - 42
     - merge ``beat_mask_q`` to ``read_beat_q``; in ``shift`` -248.6 ns on ``scan_en``
   * - F
     - placement and repair read the layout flow's constraints, with ``scan_en`` free
     - +3.1
     - 375
     - merge ``beat_lanes_q`` to ``read_beat_q``, 12 levels of OR trees

Run A showed two causes. The ingress fence stretched 170 um along the middle
row channel, so its own paths crossed it with six repeaters, and about 630 nets
crossed the mouth of that channel against about 740 horizontal tracks on M2, M4
and M6. Of those, 300 were the ingress's registered bus and about 220 were
control nets between the ingress and the dispatch at the centre. Moving the
ingress into a 24 um west strip (B) shortened its paths but left the mouth and
the centre crossing full. With the dispatch in the same band (C), only the
registered broadcast bus and a few control nets leave the strip, and the
overflow moved to the east strip, where the merge filled 71% of 24 um. At 32 um
(D) it fell to 1,120, nearly all of it scan nets whose pins lay under lane 0.
The die is now 415.3 x 327.5 um against the plan's 412 x 340; the channels
between lanes stay at 11.86 to 11.99 um.

In run E the top's 14,726 functional flops were swapped to scan flops before
placement (154 stay off the chains: the TAP and the mode synchronizers). The
lanes' chain pins moved to the spine's south end. Repair read the functional
constraints, where ``scan_en`` is held low, so the enable's 14,900 loads were
never buffered and shift timing read -248.6 ns. Run F places and repairs under
a flow mode with ``scan_en`` free (``flow/sdc/rdec_top_flow.sdc``), as the lane
does. Its reports also carry a new exception: ``scan_out`` gets ten cycles at
1 ns, since the tester reads it only in shift at 10 ns and each chain will end
on a low-transparent lockup latch.

Run F, from ``build/rdec_top/reports/3_place_*.log``::

    mode func   worst slack max 3.05   tns max 0.00   worst slack min -6.06
    mode shift  worst slack max 743.00 tns max 0.00   worst slack min -8.30
    mode bist   worst slack max 3.05   tns max 0.00   worst slack min -6.06
    ingress   64.5 ps   dispatch 96.2 ps   merge 3.1 ps   lanes 139.8 ps   ports 12.0 ps
    lane out 193.0 ps  u_lane4/out_valid -> u_merge.link_valid_q[4]
    Total  5826976 1410384 24.20%  0 / 3 / 375   (M3 364, M5 11)

The placed top meets the -50 ps gate with scan flops, clock gates and OCV.
Not yet done: the top's chains are not stitched, the clock is ideal, and hold
(-8.3 ps) waits for the tree. The lane views are still the pre-tree ones, so
paths from the lanes rest on the arc that the report puts back. The placed top
has 40,448 cells with its well taps; its synthesized netlist has 37,714, within
the size check's 1.5 times the planned 30,000 (``signoff run --only size``). The
picture in ``runs/img/top_place.png`` is run F's placement density.
