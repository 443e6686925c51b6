Make signoff from a clean checkout of 05a53d8 (partial)
=======================================================

The third ``make signoff`` from a clean clone, with an empty ``build/``, ran
on commit 05a53d8. That commit adds, to the second run's flow, the lane's
threshold-voltage stage and the clock trees of
runs/2026-12-26-top-tree-lane-depth.rst: SLVT clock buffers, clock gates as
``ICGx2_ASAP7_75t_SL`` and no dummy loads in the lane and the top, and the
top's spine zones cut by width. It started at 20:17:59 UTC with the standard
thread counts. The clone is /var/cache/rel3, the build /var/cache/rel3_build
and the log /var/cache/rel3_make.log.

This record was written while the run was still going. It holds the stages up
to the top's clock tree.

Stage times
-----------

From the run's ``build/stage_times.log``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Start (UTC)
     - Wall time
   * - lane synthesis, floorplan, scan swap, grid
     - 20:17:59
     - 1 min 22 s
   * - lane placement
     - 20:19:21
     - 2 min 32 s
   * - lane clock tree
     - 20:21:53
     - 1 min 44 s
   * - top synthesis to scan stitching, on the lane's tree-stage views
     - 20:23:47
     - 15 min 50 s
   * - lane route (thirteen threads)
     - 20:23:37
     - 1 h 17 min 44 s

Lane tree stage
---------------

The tree matches the study's best run exactly (``reports/4_cts_clock.rpt`` and
the new ``reports/4_cts_sinks.rpt``): clock arrival 182.6 to 240.9 ps at SS,
skew 58.3 ps, 22 balancing buffers, and after the stage's repairs setup +3.7
ps and hold +6.0 ps in every mode. The land input branch needed no delay
buffer (its 256 registers at 222.0 ps, the other port registers at 220.8 to
241.5 ps).

.. code-block:: text

   corner kind       sinks    early     late   balancing
   ss     register     770    182.9    240.9   58.3-58.3
   ss     gated       2104    186.4    240.8    0.0-38.4
   ss     sram           6    182.6    233.0   57.4-91.4
   ss     gate          25    114.7    169.9    0.0-38.4

Lane route
----------

The detailed route ended at its last iteration with 18 markers, against none in
the second run:

.. code-block:: text

   iteration  0      1     2     3    4    5    6    7    8    9    10   11   12   13  14  15  16
   markers    12,449 3,019 2,477 745  466  341  291  187  158  146  129  107  107  81  72  72  33
   iteration  17  18  19  20  21  22 ... 28
   markers    34  33  33  31  31  18 ... 18

All 18 lie at the two north corners of ``u_row1`` (the macro spans x 114.912
to 131.632 um and y 0.576 to 42.576 um): M2 and M3 shorts between signal
nets at x 114.6 to 114.9 and 131.6 to 132.1 um and y 42.4 to 43.2 um, M4
spacing and end-of-line markers against the macro at its top edge, and two V4
cut spacings, one on the lane's clock net ``delaynet_0_clk``. An earlier
scratch trial (trial A of runs/2026-12-26-lane-mouth.rst) had 3 markers at
the north-east corner, which did not come back in trial B or the second run.
As it stands, this lane fails routing at its sign-off, and probably LVS and
DRC too.

Lane threshold-voltage stage
----------------------------

Extracted, the routed lane read setup -0.25 ps at SS in func and bist and
hold +2.71 ps at FF in shift (``reports/5_vt.rpt``). The stage swapped 9
cells to SLVT and ended at +0.24 ps, with no cell left to swap on the path;
the hold floor was the lane's own 2.71 ps. The lane's GDS and views were
written at 21:44.

Top tree stage
--------------

The top's tree stage ran from 21:44:49 to 21:52:47 UTC on the routed lane's
views (``reports/4_cts_tree.rpt`` and ``reports/4_cts_timing.rpt``, estimates
on placement parasitics):

.. code-block:: text

   lane registers: clock pin plus 158.6 to 215.8 ps inside
   u_lane0/clk                   359.9   registers  518.6 to  575.8
   group west                    2494   527.2  547.9  561.7
   group spine                     60   530.1  537.0  544.7
   group east                   12381   523.7  547.6  583.4
   all partitions: insertion 583.4 ps, skew 65.2 ps
   func   ss  setup      1.3 ps  tns        0.0 ps  hold     32.0 ps
   func   ff  setup    177.2 ps  tns        0.0 ps  hold      9.9 ps

Against the second run's tree stage (605.5 ps of insertion, 116.4 ps of skew,
setup -21.0 ps), insertion falls by 22.1 ps and skew by 51.2 ps, and setup
after the stage's repairs now meets (+1.3 ps). The lanes are delayed by three
buffers, and their clock pins arrive at 359.9 ps against 304.9 ps. The stage
added 1,390 hold buffers.
