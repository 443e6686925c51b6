Top route: the gcell columns at the lanes' edges
================================================

The top's route stage has ended with router markers at the lanes' edges in
every build: 8 in release 1.0's route stage, 13 in the second clean run's
(runs/2026-12-26-signoff-run2.rst). Rings of closed vias and bands of closed M7
did not remove them (runs/2026-12-26-top-edge-vias.rst).

What the markers have in common
-------------------------------

The second clean run's route database (/var/cache/rel2_build/rdec_top/
5_route.odb), written out as DEF in a scratch session, shows net ``net16563``
from ``u_merge.link_data_q[70]`` in the row channel at y 91 um to a wire buffer
in the east strip at (385.7, 120.5):

.. code-block:: text

   NEW M6 ( 325932 91024 ) ( 383184 * )
   NEW M7 ( 383184 91024 ) ( * 110672 )
   NEW M6 ( 383184 110672 ) ( 383388 * )
   NEW M5 ( 383388 110672 ) ( * 120252 )

It climbs on M7 0.108 um inside u_lane5's east edge (x 383.292 um) and turns to
M6 there, inside the lane's M6 obstruction: the short of 0.135 by 0.032 um in
the marker report. ``net16220`` and ``net16477`` do the same.

The global router's gcells are 0.57 um square from the origin (the congestion
reports' boxes). Each lane edge falls inside a gcell column:

.. code-block:: text

   edge                          column            part outside the lane   markers (run 2)
   west column, west edge 23.976  23.94-24.51       0.036 um                3
   west column, east edge 197.640 197.22-197.79     0.150 um                4
   east column, west edge 209.628 209.19-209.76     0.438 um                0
   east column, east edge 383.292 383.04-383.61     0.318 um                6

The lanes leave M7 free, so the global router counts a whole column of M7
there, and it takes a via down to M6 as free wherever the M6 edge out of the
gcell is free, which it is outside the lane. The detailed router must then put
the via into the part of the column outside the lane, and where that part is
narrow it leaves the pad or the stub inside. The edge with the widest outside
part has no marker.

Change
------

``flow/top/route.tcl``: after the first global route, which sets the grid, the
gcell column that holds each lane's east or west edge gets an adjustment of
1.0 on M7 over the lane's height (16 columns), so that the final route turns
nets from M7 to M6 only in columns wholly outside a lane. The lanes' views and
every stage before the route are unchanged.

The router's region adjustment
------------------------------

A first form gave each column a region 10 nm inside its edges. A scratch
global route of the second run's repaired database (``TOP_ROUTE_RESUME=
repaired``, two threads) printed the same M7 capacity as that run's final
route, 1,647,318. Four global routes of the lane from the third run's tree
database, with one adjustment of 1.0 on M5 in the column from 57.00 to 57.57
um, show how the router reads a region:

.. code-block:: text

   region x (um)      M5 capacity after adjustments
   none               209,534
   57.01 - 57.56      209,534
   57.00 - 57.58      209,534
   56.99 - 57.58      209,054
   56.715 - 57.855    209,054

It adjusts only the gcells strictly between the two that hold the region's
corners. Each column's region therefore reaches half a column into both
neighbours, and the stage stops when the final route's M7 capacity is not
below the first route's.

On the lane, an adjustment box that reached 0.5 um down over a macro, where
M2 and M4 have no capacity left, made the router wrap the reduced capacity
round to its largest value (GRT-0113 and GRT-0114, 147 edges, with M2's
derated capacity printed as 3,450,904 against 293,641). Both route stages now
stop on those warnings.
