Top route stage through its gate
================================

The top of runs/2026-12-24-top-build.rst (synthesis to the tree on the routed
lane's views, lane built without its ECO) was taken through the route stage
again, with the stage reworked three times on the way. Seven threads. Timing
figures are at global route unless said otherwise.

Full routes after the repairs (make top-route, 23:45 to 00:31)
--------------------------------------------------------------

The incremental routes after the repairs were replaced by full routes of
every net with 60 iterations:

.. code-block:: text

   global route, first: 0 gcells over capacity        (11 min 49 s)
   [INFO RSZ-0038] Inserted 734 buffers in 573 nets.
   [INFO RSZ-0032] Inserted 316 hold buffers.           (setup -17.1 ps at u_merge.u_gate_output.u_icg/ENA)
   global route, repaired: 0 gcells over capacity     (7 min 10 s)
   [INFO RSZ-0038] Inserted 221 buffers in 233 nets.
   [INFO RSZ-0032] Inserted 178 hold buffers.           (setup -13.8 ps)
   global route, final: 0 gcells over capacity        (6 min 21 s)
   Error: route.tcl, 176 global route stops the build (...): func ss setup -178.5 hold 36.6; bist ss setup -178.5 hold 36.6

No overflow was left, but the final route sent seven lane outputs bound for
``u_merge.link_data_q`` round the lanes. ``net15730`` (``u_lane5`` through
two repeaters to ``link_data_q[372]``, 88 um of half perimeter) left the row
channel at y 93 um going west, climbed the centre channel to the next row
channel at y 164 um, ran east along it and came down the merge strip: about
480 um of guides, 1,476 ps of slew at SS. Every full route needs 35 to 40 of
its extra iterations to clear the crowding where the row channels meet the
merge strip, and resolves it by such detours, on different nets each time.

Final route trials on the repaired database
-------------------------------------------

The same ``5_grt_repaired.odb`` routed once more in a scratch session,
timing on its global-route parasitics, func at SS:

.. list-table::
   :header-rows: 1

   * - Final route
     - Setup (ps)
     - Hold FF (ps)
     - Route time
   * - estimates from the stored guides, before routing
     - -13.0
     - -1.4
     - n/a
   * - 60 iterations, as the stage
     - -183.8
     - -11.2
     - 188 s
   * - the same with ``-critical_nets_percentage 10``
     - -78.6
     - -16.5
     - 760 s
   * - full capacity on every layer in the strip x 370 to 400 um, with and
       without critical nets
     - not read (stopped after 23 extra iterations and 17 minutes)
     - not read
     - over 17 min

The final route now routes the 10% most critical nets first.

One repair on the final route (restarted from the repaired database)
--------------------------------------------------------------------

The stage was started again from its own ``5_grt_repaired.odb``
(``TOP_ROUTE_RESUME=repaired``). One repair on the final route's parasitics
took setup from -38.4 to -18.1 ps with 93 slew buffers and 12 hold buffers.
The incremental route of those changes left no congestion warning, yet
rerouted the new buffers' nets and the cells that legalisation had moved
along detours (scan inputs of ``u_merge`` entry registers at up to 831 ps of
slew), and the gate stopped the build at -119.2 ps.

An earlier version of this step counted the router's congestion warning
(GRT-0115) in the stage's log file. OpenROAD writes that file in blocks: a
test session wrote an INFO and a WARNING line and read 0 bytes of its log
after each. The stage now captures the messages with ``utl::teeStringBegin``,
which counted the warning in the same test.

Repairs until the incremental route holds (restarted again, 02:06)
------------------------------------------------------------------

The repair now runs again on each incremental route, up to three times:

.. code-block:: text

   global route, final: 0 gcells over capacity
   global route, repair 1: 0 congestion warnings
   repair 1 on the final route: setup -119.2 ps at SS, 131 pins over the slew limit
   global route, repair 2: 0 congestion warnings
   repair 2 on the final route: setup -23.9 ps at SS, 32 pins over the slew limit
   global route, repair 3: 0 congestion warnings
   repair 3 on the final route: setup -18.7 ps at SS, 4 pins over the slew limit

Gate report (``reports/5_grt_timing.rpt``):

.. code-block:: text

   func   ss  setup    -18.7 ps  tns      -41.4 ps  hold     39.0 ps
   func   ff  setup    143.9 ps  tns        0.0 ps  hold    -10.7 ps
   func   tt  setup     99.3 ps  tns        0.0 ps  hold      8.9 ps
   shift  ss  setup    382.9 ps  tns        0.0 ps  hold     39.0 ps
   bist   ss  setup    -18.7 ps  tns      -41.4 ps  hold     39.0 ps
   global route misses the closure targets (setup -20 ps at SS, hold -5 ps, no slew or capacitance violation):
   func ff setup 143.9 hold -10.7; shift ff setup 659.1 hold -10.7; bist ff setup 143.9 hold -10.7;
   4 pins over a slew or capacitance limit

The four slew pins are an entry register's scan input in ``u_merge``
(748 ps), two pins of one net at 704 ps and a repeater at 341 ps. The gate let
the build go on to the detailed route.

The part of the stage before ``5_grt_repaired.odb`` is unchanged in the
committed script, which a ``make`` from the tree stage runs whole; it has
not been run from the tree stage in that form.

Detailed route (02:39 to 04:08, stopped)
----------------------------------------

Markers after each iteration:

.. code-block:: text

   iteration   0      1      2      3      4      5      6      7      8
   markers  64922  32416  31510  12527   9186   8253   7320   6663   5929

From the fifth iteration on each took about 8 minutes and cut the markers by
about a tenth, so the route would have needed hours more and was stopped in
its ninth iteration. No ``5_route.odb`` was written. Of the 8,253 markers
after the fifth iteration (``reports/5_route_drc.rpt-5.rpt``), 8,231 lie east
of x 375 um, in the merge strip, and 22 elsewhere: 3,584 end-of-line
keep-out, 2,234 shorts, 754 metal spacing, 738 end-of-line spacing, 693 cut
spacing, 156 cut shorts.

The merge strip
---------------

Cells of ``5_grt.odb`` by region (centre of each cell; the lanes excluded):

.. list-table::
   :header-rows: 1

   * - Region
     - Cells
     - Cell area (um2)
   * - east strip, x 384.2 to 415.9 um (31.7 x 327 um, 10,366 um2)
     - 33,376
     - 7,326 (4,422 in ``u_merge``)
   * - west strip
     - 12,100
     - 1,928
   * - spine
     - 1,844
     - 258
   * - row channels
     - 2,854
     - 469

Within the strip, by instance name: 11,992 flops of ``u_merge`` (4,375 um2,
its entry, link and beat registers), 13,090 synthesized gates (1,395 um2),
1,923 clock buffers (617 um2) and 1,068 clock loads (110 um2), 2,220
placement and 1,638 wire repeaters (575 um2), 386 slew buffers (99 um2) and
573 hold buffers (42 um2).

The strip holds two thirds of the top's cells at 71% of its area, and takes
every row link through the mouths of the row channels along its west edge.
The global router clears it only by detours, and the detailed router does not
clear it in useful time. The next step is the floorplan: a wider strip at a
lower density, though the global route's crowding lies elsewhere (below).

Where the global router starts congested
----------------------------------------

The first route's database (``5_grt_first.odb``) routed again in a scratch
session with no extra iterations left 9,645 gcells over capacity, all
horizontal, each at capacity 0 with one net: 8,100 of them at x 184 to 200 um,
inside the east ends of the west column's lanes, where their pins stand on M4
within the lanes' obstruction, 448 at x 208 to 216 um at the east column's pin
edge, 951 at x 368 to 408 um at the merge strip's edge, and 146 elsewhere.
The router's extra iterations are spent mostly on the lanes' pin edges, not
on the strip. Not yet traced: why the west column's pin gcells overflow
eighteen times as often as the east column's.

Wider merge strip (scratch build, not committed)
------------------------------------------------

The top was built again from synthesis in a scratch worktree with a 48 um
east strip (die 432.2 x 327.5 um), on the same lane views:

.. list-table::
   :header-rows: 1

   * - Point
     - 32 um strip (this build)
     - 48 um strip
   * - setup at SS, placement
     - +1.5 ps
     - +6.5 ps
   * - setup at SS after the tree's repair
     - +1.5 ps
     - -38.4 ps
   * - hold buffers in the tree stage
     - 1,845
     - 1,647
   * - extra iterations of the first global route
     - 37
     - more than 44 (still running when stopped)

A wider strip did not shorten the first global route, which fits the
congestion found at the lanes' pin edges. The trial was stopped before its
first global route ended.

