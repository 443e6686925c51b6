Top route: vias at the lanes' edges
===================================

Release 1.0's top kept 9 router markers after its route and ECO stages
(runs/2026-12-26-signoff-run.rst), all where the top's wires meet a lane. The
top's final DEF of that run shows what they are.

Cause
-----

Eight markers are M6 pads of V6 vias at a lane's east edge. Net ``net11858``
reaches its pin ``in_data[198]`` on u_lane1's east edge (x 197.640 um) on M4
from inside the pin, climbs at x 197.772 to M6, and runs 0.124 um west on M6
to an M7 wire at x 197.648, which runs 71 um along the lane's edge:

.. code-block:: text

   NEW M4 ( 197628 153756 0 ) ( 197772 * )
   NEW M5 ( 197772 153756 ) ( * 153872 )
   NEW M6 ( 197648 154000 ) ( 197772 * )
   NEW M7 ( 197648 83024 ) ( * 154000 )

M7 runs over the lanes, since their abstract closes M1 to M6 only. An M7
track 8 nm outside the edge is therefore free, and the V6 pad under it (0.027
um each side of the cut on M6) reaches 19 nm into the lane's M6 obstruction.
The other M6 markers are the same at u_lane3 and u_lane5, and one is the M6
spacing (0.032 um) of such a pad 52 nm off the edge. The ninth is a via stack
of net ``_11116_`` from M2 to M6 at x 24.19 um, 0.21 um inside u_lane1's west
edge, again under an M7 wire over the lane.

First attempt: vias closed in a ring
------------------------------------

``flow/top/route.tcl`` at bfff72d closed V2 to V6 in a ring from 0.5 um inside
to 0.15 um outside each lane's outline, so that no via pad could reach a lane.
It ran as the route stage of the second clean run's top (``make signoff`` in
/var/cache/rel2, 13 threads, from 16:43 UTC). The global route and its gate
were as before (setup -70.2 ps at SS, hold +6.9 ps at FF). The detailed
route's markers by iteration, against release 1.0's route stage:

.. code-block:: text

   iteration    0      1     2     3    4    5    6    7    8    9    10   11   12   13   14   15   16   17
   rings        35,082 9,262 7,673 787  440  385  382  372  363  334  310  308  301  294  273  255  249  296
   release 1.0  34,212 8,760 7,249 505  108  95   85   81   78   45   17   17   11   11   10   10   9    9

At the 15th iteration 186 of the 255 markers involved the rings: 156 cuts in
them (68 V2, 20 V3, 37 V4, 28 V5, 33 V6), mostly V2 access vias of cells
placed against a lane's edge and via stacks just inside u_lane1's east edge,
and 60 metal shorts with the lanes. Cuts by position: 60 at x 197 um (the east
edges of u_lane1 and u_lane3), 44 at x 383 um (u_lane5 and u_lane7), 19 at x
23 um (the west edges). The router treats a closed cut layer as a cost, not a
wall, and a cell's pin within 0.15 um of a lane has no other access. The run
was stopped at its 18th iteration and the change reverted (f40c2dc).

Second attempt: M7 kept off the edges (scratch)
-----------------------------------------------

Only M7 tracks next to a lane's edge make the marked vias, and no cell has a
pin on M7. So the scratch trial closes M7 alone, in a band from 0.3 um inside
to 0.1 um outside each lane's east and west edges. That keeps an M7 wire's
centre at least 0.148 um outside the edge, and its V6 pad 0.121 um off the
lane. The band also covers the M7 track over u_lane1 that the ninth marker's
stack came down from.

The trial is the route stage of ``flow/top/route.tcl`` with the bands, resumed
at the antennas and the detailed route (``TOP_ROUTE_RESUME=grt``) from the
second clean run's ``5_grt.odb`` (saved before the ring trial, so without
rings), on four threads, in /var/cache/ring. Its guides come from a global
route without the bands.

Its detailed route ran from 18:50 to 19:47 UTC. Markers by iteration, against
the route stage of the second clean run on nine threads (resumed after the
ring trial, no bands) at the same time:

.. code-block:: text

   iteration    0      1     2     3    4    5    6    7    8    9    10  11  12  13  14  15  ...  25  26  27  28  29
   M7 bands     38,037 9,299 7,370 507  164  126  125  123  114  108  100 79  79  41  41  38  ...  14  13  13  13  13
   no bands     34,617 8,611 7,346 514  139  126  126  125  124  111  105 83  62  23  17  17  ...  14  14  13  13  13

Both end with 13 markers, all at a lane's edge. Without bands, 11 of them are
M6 shorts or spacings of V6 pads 0 to 57 nm off the east edges of u_lane1,
u_lane5 and u_lane6 and beside u_lane1's west edge, as in release 1.0, and two
are M4 and M2 spacings to the lanes' obstruction where wires reach the lanes'
pins. With bands no V6 pad is marked at an edge any more, but net11859 and
net11879 now run on M4 to M6 up to 0.5 um inside u_lane3's east edge, three M4
and M6 wires end within spacing of the lanes' obstruction beside their pins,
and one M7 wire lies in a band. The bands move the markers and do not remove
them, so they are not taken into the flow.

What is left
------------

Every remaining marker is a top wire against the lanes' whole-outline
obstruction next to a lane pin or an M7 track. The abstract closes M4 right
up to each pin's sides, so a wire that reaches a pin has no room for its line
end beside the pin. An abstract whose M4 obstruction leaves a notch around each
edge pin, clear of the lane's own metal, is the next thing to try; it changes
the lane's views, so the top's stages from its floorplan on run again.
