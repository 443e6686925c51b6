Lane global route with the end field
====================================

The lane built with the block end word on its own link field passed its stages
through the clock tree (placed setup +20.0 ps, tree setup +2.1 ps, hold +6.0
ps), but the global route of ``flow/lane/route.tcl`` ended with 1,359 overflow
after 30 extra iterations and the stage stopped with GRT-0116. The lane before
the end field had the same placement, tree and route scripts and routed clean
after 10 extra iterations. This record traces the overflow to the placement of
the macro wrappers' bypass registers and takes them out of the macro channels.

Figures are from scratch sessions on copies of that build's databases, with
three or four threads where its stages had six. Global route was judged by
``route.tcl``'s own layers, adjustments, edge blockages and ``pin_access``, run
alone up to ``global_route``.

Cause
-----

The overflow lies at x 0 to 70 um and y 10 to 50 um: horizontal overflow on
gcells over ``u_bank0``, ``u_bank1`` and ``u_program``, where M2 and M4 have no
capacity, and vertical overflow at the mouths of the bank channel and the
program and table channel. The route stage's congestion report names 567 nets
on the overflowed gcells, 2,361 times in all. Nets of the bypass registers take
1,158 of these entries, the macros' write data 331.

.. list-table::
   :header-rows: 1

   * - Nets on overflowed gcells
     - Nets
     - Gcell entries
   * - bypass register data (one write data bit to three or four registers)
     - 47
     - 583
   * - bypass register outputs (read logic in the band, scan chain)
     - 114
     - 563
   * - other bypass register nets
     - 5
     - 12
   * - macro write data (``wd_in``)
     - 74
     - 331
   * - other macro pins
     - 14
     - 27
   * - other nets
     - 313
     - 845

The wrappers' bypass registers join the channel groups in ``place.tcl`` by
their instance names, but none of their pins is on a macro. Their data is the
write data, which ``u_bank0``, ``u_bank1``, ``u_default`` and ``u_program``
share, and their outputs go to the read logic in the band. In the lane before
the end field the banks', program store's and table's registers sat in the
channels' mouths (y 39 to 48 um). In the new lane they sank down the channels'
east walls, to y 25 um in the bank channel and 27 um in the program and table
channel. A data net such as ``net1263`` then joins registers at (25.9, 37.7)
and (60.5, 35.2) from a driver at (44.4, 46.0), and the scan chain, stitched by
height, hops between the two channels at the same depth. Both cross the macros,
and the bypass nets take the channels' vertical tracks that the write data
needs.

They sank because the new placement is more compact. Its routability mode found
the least congestion at its first iteration and went back to it, so the final
placement kept no inflation (0 um2, against 305 um2 or 10.9% in the lane
before), and the HPWL at its last timing-driven step fell from 122.3 to 110.3
mm. The band's west end (x 0 to 30 um, y 45 to 70 um) stayed empty, and the
channel cells, pulled east, filled the channels downwards along the east wall.
The other candidates do not explain the map. The die is one row taller, the
macros stand where they stood, the layer adjustments are those of the lane
before, and the new ports lie at the east edge, 100 um from the overflow.

The placer takes its timing-driven and routability steps from the overflow
averaged over its four regions (the core and the three channels). Its first
timing-driven repair ran at an average of 0.635 while the core still stood at
0.96, and the routability snapshot was taken at iteration 34. We first took the
bypass registers out of the groups before global placement. The lighter
channels then started at 0.35, 0.50 and 0.28, the average was 0.524 at the
first iteration, both steps ran there, and the placer stopped on divergence
(GPL-0307).

Change
------

``place.tcl`` keeps the bypass registers and their clock gates in the groups
for global placement. After it, each register leaves its group and moves to the
centre of the other cells on its data and output nets, and each gate to the
centre of its registers, before the scan chains are stitched. Detailed
placement in ``place_repair.tcl`` legalizes them. Global placement itself ran
as before, to the same HPWL of 110,300,847 at its last timing-driven step. In
the bank channel the registers now stand at y 47 to 54 um, and in the other
channels they stand where the centre of their nets falls: 45 of the program
store's and table's 96 in the channel's mouth, and 84 of the row buffers' 128
in their channel over y 25 to 48 um. The centres of 78 of the row buffers'
registers fall over the row buffers, so the repair session puts them back in
the channel's group.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - global route of ``route.tcl``, overflow
     - 1,359 (main build), 1,500 (scratch run)
     - 0 after 9 extra iterations
   * - overflow by layer (scratch run)
     - M2 893, M3 362, M4 188, M5 57
     - 0
   * - global route wire length (scratch run before)
     - 242,464 um
     - 214,667 um
   * - demand M2, M3, M4, M5 (scratch run before)
     - 100,632, 130,741, 83,754, 26,223
     - 83,005, 107,443, 86,052, 30,639
   * - trial global route after placement, overflow
     - 374 (47 in the lane before the end field)
     - 2
   * - setup at placement, func and bist, SS
     - +20.0 ps
     - +21.3 ps
   * - hold at placement before the tree, FF
     - -12.6 ps
     - -12.6 ps
   * - clock tree stage, in-session, flow and bist
     - setup +2.1 ps, hold +6.0 ps
     - setup +4.3 ps, hold +6.1 ps
   * - clock tree, per mode (``4_cts_*.rpt``)
     - func and bist +4.4 ps at SS, hold +4.5 ps at FF
     - func and bist +6.7 ps at SS, hold +4.8 ps at FF
   * - hold buffers of the tree stage
     - 1,123
     - 1,285
   * - area after the tree
     - 6,653 um2 (56%)
     - 6,669 um2 (56%)

We then ran ``route.tcl`` in a scratch copy up to its antenna step, on the new
tree. Its first global route again ended with no overflow (214,736 um), though
its congestion report file lists one gcell at (62.1, 51.3) with 15 wires on 14
tracks. The slew repair added 352 buffers and resized 128 cells, setup repair 4
buffers and hold repair 8, and the incremental global routes after each repair
wrote no congestion report and no warning. Setup in flow and bist ends at -3.5
ps (TNS -4.9 ps) and hold at +5.3 ps, where the route log of the lane before
the end field read -2.1 ps and +6.0 ps at the same point.

The tree stage inserts 162 more hold buffers, which we have not traced.
Placement took 1.5 minutes, its repair session one, the tree 2.2 and the global
route 26 s after 1.5 minutes of pin access. The scratch global route of the old
placement ran for 11 minutes.

Not run
-------

``make lane-route`` was not run. A scratch run of the whole of ``route.tcl``
on four threads repeated the figures above through the antenna check (no
violation), and we stopped it when its detailed route reached 6.5 GB in the
first iteration. The detailed route of the lane before the end field took 8 to
11 GB on eight threads. The detailed route, the final stage, the per-mode
reports after routing and sign-off have not seen this placement.

On the placed database, the floorplan check (``make lane-check``) and the
placement gate (``make lane-gate``) pass, and the lane scan simulation (``make
lane-scan-sim``) passes on all four chains of 806 flops, with the bypass
registers of all six macros captured.
