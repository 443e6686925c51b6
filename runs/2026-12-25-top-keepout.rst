Top route: the lanes' keep-out in the abstract, and the channel mouths
=====================================================================

The final top of runs/2026-12-25-top-final.rst left 904 router markers
inside the lane edge bands, which ``flow/top/route.tcl`` added after its
first ``pin_access``, when the detailed router had already read the design.
This record covers moving the keep-out into the lane's abstract, the global
route that it gave, and a floorplan change at the mouths of the row channels.
No detailed route was run.

Lane abstract over the whole outline
------------------------------------

``write_abstract_lef -bloat_occupied_layers`` ends the obstruction at the
lane's outermost shapes, ``RECT 0.319 0.067 174.096 69.593`` on M1 to M6
(die 174.096 x 69.93 um). ``flow/lane/views.tcl`` now adds an obstruction
over the lane's die on M1 to M6 to the session's database before it writes
the abstract, and the LEF then reads ``RECT 0 0 174.096 69.93`` on each
layer. The rest of the LEF is unchanged (12 lines differ, all of them
obstructions), the M4 pins at the port edge stay inside the obstruction as
before, and the slow timing model written in the same session is
byte-identical to the main build's. The lane's database is not written.
``flow/top/route.tcl`` no longer adds bands, so pin access, the global route
and the detailed route all read the same keep-out.

The top's grid was built again on a copy of the main build's
``2_scan.odb`` with the full obstruction on the lane master: no supply
shape on M1 to M6 lies inside a lane, against 67 in the main build (for
example the VSS strap on M6 at y 81.639 to 81.927 um, which lies 0.195 um
inside the north edges of ``u_lane0`` and ``u_lane4``, and the M5 straps
that end on it).

Global route with the keep-out
------------------------------

A copy of the main build's ``4_cts.odb`` was loaded with the obstruction
over the whole outline added to the lane master in the session, which stands
in for the new abstract in pin access and the global router. Pin access and
the first full route then ran as ``route.tcl`` runs them (same layers and
adjustments, 60 extra iterations, flow mode), at four threads:

.. code-block:: text

   pin access: 375 s; macro access points 3,231 valid, 0 pins without access (as before)
   global route, first: 37 gcells over capacity, 89 overflows after 60 extra iterations, 1,633 s
       M2 4, M3 4, M4 13, M5 9, M6 29, M7 30; wire 1,236,875 um
   (main build, old abstract, no bands: 0 after 38 extra iterations, wire 1,212,094 um)

The overflowed gcells are not at the link_data_q column beside the east lanes.
Every one stands at the mouth of a row channel into the merge strip: six in
the channel above ``u_lane5`` at x 383.0 to 384.2 um, y 167 to 175 um
(capacity 26 or 22, usage one more), four vertical ones at the lane corners
beside this mouth and the one above ``u_lane6`` (capacity 3 or 8), and 27
gcells of horizontal capacity 0, holding one to four nets each, inside the
corners of ``u_lane5``, ``u_lane6`` and ``u_lane7`` at x 381 to 384 um (y 158
to 164, 175 to 181, 244 to 245 and 257 to 261 um), where the router pushed
nets that found no room in the mouth. The congestion map shows the same: the
darkest gcells fill the mouth and run a few microns into the strip.

With the outline closed, a net between the lanes' rows and the strip can
cross the east lanes' outer edge (x 384.156 um) only inside a row channel or
the south ring, since M7 is vertical and M8 has no capacity. The old
abstract left a 0.319 um strip open along that edge, the global router
crossed there too, and the detailed router followed (467 of the sign-off
markers are wires inside the bands at the east lanes' east edges). Horizontal
use of the mouths (M2, M4 and M6, summed over the channel's gcell rows at
x 383.0 um, capacity and usage as the router stores them, usage including
its derating):

.. list-table::
   :header-rows: 1

   * - Mouth
     - Capacity
     - Old abstract
     - Whole outline
     - Whole outline, no cells in the last 12 um
   * - south ring
     - 743
     - 341
     - 381
     - 321
   * - above ``u_lane4``
     - 780
     - 708
     - 694
     - 615
   * - above ``u_lane5``
     - 744
     - 721
     - 732
     - 600
   * - above ``u_lane6``
     - 779
     - 746
     - 749
     - 688

Why the mouths are full
-----------------------

On ``4_cts.odb``, 1,663 nets have pins on both sides of x 384.156 um (by
the centres of their pins). Their
westmost pins all stand in a channel: 128 in the ring, 448 above ``u_lane4``,
560 above ``u_lane5`` and 525 above ``u_lane6``. In the channels' last 20 um
(x 364 to 384 um) stand 208 repeaters whose every connection lies in the
strip, 249 in x 300 to 384 um, 198 of them within 15 um of the strip. The
placed database (``3_place.odb``) has the same 249, so the placer spilled
them from the strip, which it fills near its target density, into the free
ends of the channels. Each of them takes two nets through a mouth that
every row link must also pass.

Two fixes on copies of the same ``4_cts.odb``, each legalized
(``detailed_placement``) and then routed as above. They were tested by
legalizing, not by a new placement:

.. list-table::
   :header-rows: 1

   * - Copy
     - Nets across x 384.156 um
     - Setup, hold (placement estimates)
     - First global route
     - Route time
   * - as placed
     - 1,663
     - +0.76 ps, +7.70 ps
     - 37 gcells over capacity after 60 extra iterations
     - 1,633 s
   * - placement blockage over the last 12 um of each channel at the strip
     - 1,263
     - +0.84 ps, +7.70 ps
     - 0, clear after 17 extra iterations (wire 1,195,889 um)
     - 296 s
   * - the strip's cells moved from the channels to the strip's edge
     - 1,179
     - +0.70 ps, +7.70 ps
     - 0, clear after 17 extra iterations (wire 1,190,883 um)
     - 280 s

Legalization moved cells by 7.6 um at most in the first. Pin access took
467 and 479 s at two threads.

``flow/top/floorplan.tcl`` now leaves the last 12 um of each row channel and
of the south ring at the strip without rows (the rows there are cut and
their two ends kept), which holds every later stage's cells out of the
mouths and keeps the rails off M1 and M2 there. A placement blockage alone
would not do: ``cut_rows`` cuts rows only around macros, so taps stay under
a blockage and fail the placement check. The west strip was left as it is:
its channels hold 18 cells whose every connection lies in the west strip,
and 443 nets cross the west lanes' outer edge.

A narrow placement blockage along the east lanes' east edges was not pursued.
The rows there already stop 0.54 um from the lanes, the merge's fence begins
2.16 um from them, and its ``link_data_q`` column stands at the fence's edge
(x 386.3 um, about 400 of the 512 registers), while the overflow lay in the
mouths. The east lanes' outer edge lies 0.024 um west of a gcell boundary, so
the gcell that holds it is 96% lane, and the router's blockage there matches
the lane's.

Rebuild from the floorplan (scratch, four threads)
--------------------------------------------------

The top was built again from the main build's synthesized netlist with the
committed floorplan, the new abstract (written by ``flow/lane/views.tcl``
from the lane's ``6_final.odb``) and the lane's timing views, stage by stage
as ``flow/top.mk`` runs them but at four threads and by hand, in a scratch
build folder. The rows of the channels' last 12 um are gone (157 rows split,
314 more end caps, 1,764 taps against 1,929), no supply shape on M1 to M6
lies inside a lane, none on M1 or M2 in the mouths (322 in the main build),
and the grid's shapes are all connected. The top's floorplan and scan check
(``flow/check/floorplan.tcl``) passed 23 of 23 items on its ``3_scan.odb``,
and ``signoff run signoff/rdec_top.toml --early`` on the same database passed
the tap rule (2 of 2 items, every one of 43,554 cells within the kit's
distance), constrained, exceptions and sdc.

.. list-table::
   :header-rows: 1

   * - Point
     - Main build
     - Rebuild
   * - placed gate, setup at SS
     - +0.7 ps
     - +4.3 ps
   * - placement stage's congestion route (10 iterations)
     - 64 overflows
     - 0
   * - strip-only repeaters in the channels after placement
     - 249
     - 133 (71 of them at x 360 to 372 um, just west of the mouths)
   * - nets across x 384.156 um after placement, after the tree
     - 1,635, 1,663
     - 1,196, 1,224
   * - after the tree: setup at SS, hold at FF, hold buffers
     - +0.8 ps, +10.2 ps, 1,811
     - +3.2 ps, +10.0 ps, 1,521
   * - insertion, skew over all partitions
     - 619.3 ps, 71.0 ps
     - 619.2 ps, 71.0 ps
   * - pin access (lane access points, pins without access)
     - 3,231, 0
     - 3,231, 0 (238 s)
   * - first global route
     - 0 after 38 extra iterations, old abstract, no bands
     - 0 after 3 extra iterations, 86 s, wire 1,180,598 um

Stage times at four threads: placement 847 s, scan stitching 36 s, tree
424 s. The mouths' horizontal use at x 383.0 um in the rebuild's first route
was 277, 546, 600 and 628 from the ring up, against the capacities above.

Route stage to its gate (rebuild)
---------------------------------

A copy of the committed ``flow/top/route.tcl`` that ends before the antennas
then ran on the rebuild's tree database (19:32 to 19:55, four threads):

.. code-block:: text

   global route, first: 0 gcells over capacity      (clear after 3 extra iterations, 92 s)
   [INFO RSZ-0038] Inserted 482 buffers in 421 nets.
   [INFO RSZ-0032] Inserted 371 hold buffers.
   global route, repaired: 0 gcells over capacity   (2, 46 s)
   [INFO RSZ-0038] Inserted 56 buffers in 157 nets.
   [INFO RSZ-0032] Inserted 68 hold buffers.
   global route, final: 0 gcells over capacity      (2, 49 s)
   global route, repair 1: 0 congestion warnings
   repair 1 on the final route: setup 3.8 ps at SS, 0 pins over the slew limit
   global route meets the closure targets

Gate report (``reports/5_grt_timing.rpt``):

.. code-block:: text

   func   ss  setup      3.8 ps  tns        0.0 ps  hold     44.5 ps
   func   ff  setup    183.6 ps  tns        0.0 ps  hold     12.8 ps
   func   tt  setup    120.0 ps  tns        0.0 ps  hold     27.5 ps
   shift  ss  setup    390.5 ps  tns        0.0 ps  hold     23.5 ps
   bist   ss  setup      3.8 ps  tns        0.0 ps  hold     44.5 ps

The main build's stage needed 38, 27 and 40 extra iterations for the same
three routes and two repair rounds on the final route (-24.0, then
-9.5 ps), and its gate read -9.5 ps of setup at SS and +9.8 ps of hold at FF
(runs/2026-12-25-top-final.rst). Design area after the stage:
107,733 um2 (77%).

Not run
-------

The detailed route was not run, so neither its markers nor the sign-off
routing check of a top built this way are known. The rebuild reused the main
build's synthesized netlist and ran its stages by hand at four threads, not
through ``make``, and made neither the placement reports of the shift and
bist modes nor the pictures. The trials on the main build's tree database put
the obstruction on the lane master in the session instead of reading the
written LEF, and judged the mouths by legalizing, not by a new placement.
