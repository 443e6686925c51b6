Top build on the routed lane's views
====================================

The top was built by ``make top-route`` from synthesis, on the views of the
lane rebuilt today from its routed database without the ECO stage
(runs/2026-12-24-lane-eco.rst), with the route stage and the tree of
runs/2026-12-24-top-route-trial.rst. The lane's view files were held as they
were (``make -o``) while a lane ECO ran beside this build. Seven threads.

Synthesis to the tree
---------------------

Synthesis gave 37,980 cells of the top's own. Placement took about 7 minutes
and met setup at SS on placement estimates in func and bist (+1.5 ps; shift
+643.7 ps) with hold at -5.8 ps before the tree. Scan stitching made 51 chains
of 775 to 797 flops (2.84% apart).

The tree stage split the merge's three wide gates into zones as planned.

.. code-block:: text

   lanes delayed by 1 buffers: median register 2.1 ps after the lanes' middle, top's last register
   20.8 ps after the lanes' last, target now 601.1 ps
   all partitions: insertion 619.2 ps, skew 71.0 ps
   port registers: 1238, 565.4 to 596.5 ps, mean 586.0 ps
   [INFO RSZ-0046] Found 652 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1845 hold buffers.

The lane's registers sit 198.8 to 269.2 ps inside its clock pin on these
views (the placed lane had read 216.6 to 310.2 ps), and the pins are at
349.4 to 350.0 ps. Skew is within its 100 ps, and insertion is 19.2 ps over
the 600 ps limit, set by the lanes' last registers. After the tree's repair:
setup +1.5 ps at SS and hold +10.0 ps at FF in func and bist, shift setup
+386.0 ps, 107,285 um2 at 79% utilization.

Route stage
-----------

The first global route, with 60 iterations, left no overflow:

.. code-block:: text

   global route, first: 0 gcells over capacity

Repair on its parasitics mended 135 slew violations and 37 setup endpoints,
leaving -17.1 ps at ``u_merge.u_gate_output.u_icg/ENA`` (the wide output
gate's enable, which the tree now places about 200 ps ahead of its
registers), and hold at 366 endpoints with 316 buffers, met with the 15 ps
margin. The incremental route that follows ended congested, and timing fell
apart on its routes:

.. code-block:: text

   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   [INFO RSZ-0034] Found 270 slew violations.
   [INFO RSZ-0094] Found 207 endpoints with setup violations.
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -838.186 |    -6863.1 |   -74951.0 |    207 | u_merge.read_beat_q\[53\]$_DFF_P_/D

This is the same collapse as the -395.9 ps of the last build
(runs/2026-12-24-top-rebuild.rst), now seen with hold repaired at 1 ns and
only 316 hold buffers, so hold repair in shift mode was not its cause. The
incremental route of the repaired nets overflows in the merge's strip (79%
utilization after the tree) and detours them. The stage was still repairing
setup on those routes when this record was written, and its final full
route and gate had not run. Next: read the incremental route's congestion,
and route the repaired design in full (as the stage already does before its
gate) instead of incrementally before the later repairs.
