Lane: slew pins round u_row1 and the markers at its east edge
==============================================================

The fifth clean run's lane, signed off on a copy of its build
(runs/2026-12-27-signoff-run6.rst), failed on 8 slew pins at SS and on 4
router markers at u_row1's east edge. Three scratch sessions on that lane's
``5_route.odb`` (a copy of /var/cache/rel5_build outside the repository, four
threads, beside one other job) traced the slew pins. The changes that they led
to are in flow/lane/route.tcl, and the seventh run's lane carries them
(runs/2026-12-27-signoff-run7.rst).

Slew pins
---------

The 8 pins are the outputs of four AO21x1 cells in the row channel west of
u_row1 and the A2 inputs of four AO21x1 cells east of it. At SS on the
extracted parasitics of ``5_route.spef``, in func:

.. code-block:: text

   _26490_/A2   437.53 ps   (driver _26484_/Y 411.38 ps)
   _26546_/A2   397.96 ps   (driver _26542_/Y 383.48 ps)
   _26524_/A2   374.24 ps   (driver _26520_/Y 363.00 ps)
   _26342_/A2   343.21 ps   (driver _26338_/Y 334.02 ps)

Net ``_08942_`` runs from (112, 15) um to (137, 30) um, 40 um of half
perimeter, and its routed wire is 128.7 um long: it climbs the row channel to
the band above u_row1 and comes back down east of the macro. It carries
25.0 fF of wire.

- **Threshold voltage alone is not enough.** With ``_26484_`` as
  AO21x1 in SLVT, ``_26490_/A2`` read 325.0 ps, still over the 320 ps limit, so
  the threshold-voltage stage, which moves no cell, cannot mend these nets.
- **Global-route parasitics see them.** A new global route of the same
  database, with the route stage's layers and adjustments, read 392.1 ps at
  ``_26490_/A2`` and the same 8 pins over the limit (22.4 fF of wire on
  ``_08942_``). The route stage's slew repair runs before its timing repair,
  whose placement and incremental reroute came after it; the stage did not
  check slew again.
- **A second slew pass finds them.** ``repair_design`` at the route stage's
  margin and wire cut (70% of the limit, 80 um) on that global route found 16
  slew violations and 68 wires over 80 um, and inserted 85 buffers in 74 nets,
  then 8, 3 and 1 more in the case-analysis passes.

Change (flow/lane/route.tcl): after the timing repair, slew is repaired once
more at the same margin and cut, with its legal placement and incremental
route, and hold is repaired once more at the stage's 12 ps margin in each mode.

Markers at u_row1's east edge
-----------------------------

All 4 markers of the fifth run's lane route stood on M4 between x 131.632 um,
u_row1's east edge, and 131.641 to 131.701 um: wires that end at a via on the
first M5 track east of the edge, 0.044 um from it. The gcell column that holds
the edge leaves only 0.038 um outside the macro, and that edge has no pins.

Change (flow/lane/route.tcl): on a side edge without pins that leaves less than
0.2 um of its gcell column outside the macro, M2 and M4 are blocked from the
edge to the gcell boundary, over the macro's height. On this floorplan that
blocks u_row1's east edge (0.038 um) and u_row0's west edge (0.138 um, which
faces u_default 0.128 um away); the stage's first lines, run alone on the
fifth run's ``4_cts.odb``, printed:

.. code-block:: text

   side edges blocked on M2 and M4 out to the gcell boundary: u_row0.u_macro west M2 0.138,
   u_row0.u_macro west M4 0.138, u_row1.u_macro east M2 0.038, u_row1.u_macro east M4 0.038

The stage now also checks after its first global route that the gcells start
at 0 with 0.57 um, as the blockages assume.
