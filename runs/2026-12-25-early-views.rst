Early lane views and the make signoff schedule (dry runs)
========================================================

``make signoff`` now builds the top's stages up to scan stitching on lane
views written from the lane's tree stage, while the lane routes, and runs the
two levels' sign-offs and our checks beside the long stages (*Record decoder
engine: plan*, section Build schedule). This record covers the checks made
before any run of the flow on that schedule: the abstract from the tree stage
against the final one, the lane abstract that the top's later stages really
use, and dry runs of the schedule with stand-in tools. No OpenROAD stage,
synthesis or sign-off of the flow was run.

Abstract from the tree stage and from the final stage
-----------------------------------------------------

``flow/lane/views.tcl`` wrote the slow corner's model and the abstract, one
session a stage on one thread, in scratch folders holding copies of the last
full build's ``rdec_lane/4_cts.odb`` and ``rdec_lane/6_final.odb`` (with its
SPEF), on the RTL of 74f1c05 (runs/2026-12-25-top-final.rst). The constraints
were those of 74f1c05, since today's name the block end field's ports, which
that netlist lacks (``Error: rdec_lane_func.sdc, 6 stoi`` with today's).

.. code-block:: text

   4665ce28622bac03deb7bf0f91480519fbdf52e7782355a61fb433c197464acf  4_cts/views/rdec_lane.lef
   4665ce28622bac03deb7bf0f91480519fbdf52e7782355a61fb433c197464acf  6_final/views/rdec_lane.lef

The two abstracts are the same file (57,984 bytes). The whole outline is
obstructed on M1 to M6, so the lane's wiring never shows, and its pins are
placed at the floorplan. The old build's own ``views/rdec_lane.lef`` differs
from both, as it predates the whole-outline obstruction. The models differ as
expected:

.. list-table::
   :header-rows: 1

   * - Slow corner model
     - From 4_cts
     - From 6_final
   * - Cell area
     - 6,510.197
     - 6,588.417
   * - ``bist_done`` pin capacitance
     - 0
     - 0.6891
   * - ``bist_done`` clock to output, first table entry
     - 446.5 ps
     - 414.8 ps

Which abstract the top's later stages use
-----------------------------------------

The stages from the clock tree on read the lane's abstract from the final
views in ``flow/top/corners.tcl`` and then read the previous stage's database.
A session that read the kit's LEFs and the final abstract above, and then a
copy of the last full build's ``rdec_top/3_scan.odb``, printed:

.. code-block:: text

   first obstruction before: 0 0 174096 69930
   libs after read_db: asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a rdec_lane
   first obstruction after read_db: LVTN 319 67 174096 69593

``read_db`` replaces the libraries read before it, so every stage of the top
works on the abstract that its floorplan read, here the old one. With early
views, the later stages therefore see the tree stage's abstract whatever
corners.tcl reads. We kept the early abstract for the stages up to scan
stitching, since it is the same file, and the tree stage now compares the two
and stops when they differ.

Dry runs of the schedule
------------------------

Stand-ins for ``openroad``, ``sta``, ``signoff``, ``iverilog``, ``vvp``,
``klayout``, the Python scripts and the ORFS synthesis wrote the files that each
tool would write and slept 0.25 s for each minute of the stage's measured time
(lane route and top route 2 h each, top ECO 30 min, top scan simulation 46 min,
sign-offs 35 and 39 min). Each logged the threads that its command line asks
for. The real Makefile ran ``make signoff`` on them from an empty ``build/``.
Times below are in measured minutes, and they include the stand-ins' own start
time, about 30 minutes over the run.

.. code-block:: text

       0.0 min  start 13 threads  sum 13  orfs synth rdec_lane
      27.7 min  start 13 threads  sum 13  flow/lane/cts.tcl
      35.8 min  start  1 threads  sum  1  lane views 4_cts ss
      35.9 min  start 13 threads  sum 14  flow/lane/route.tcl
      40.2 min  start  2 threads  sum 15  orfs synth rdec_top
      64.4 min  start  2 threads  sum 15  flow/top/stitch.tcl
     156.6 min  start 13 threads  sum 13  flow/lane/final.tcl
     174.0 min  start  1 threads  sum  3  lane views 6_final tt
     177.9 min  start 13 threads  sum 14  flow/top/cts.tcl
     178.3 min  start  1 threads  sum 15  klayout build/rdec_lane/6_final.gds
     188.9 min  start 13 threads  sum 13  flow/top/route.tcl
     192.4 min  start  2 threads  sum 15  signoff signoff/rdec_lane.toml
     309.8 min  start  4 threads  sum  4  flow/top/eco.tcl
     340.6 min  start 13 threads  sum 13  flow/top/final.tcl
     356.1 min  start 11 threads  sum 11  signoff signoff/rdec_top.toml
     362.7 min  start  1 threads  sum 14  vvp build/sim/top_scan/sim.vvp
   end at 410.3 min; peak thread sum 15

The thread sum never passed 15. Two faults showed up and were fixed before
this run. The nine final reports of the lane, all ready at once, took every job
slot ahead of the top's tree stage (make starts waiting jobs first), which
delayed the tree by about five minutes; they now run one at a time. The
final stage's DEF, netlist and SPEF had no recipe, so make kept their old dates
within one run, and after a new final stage the top's GDS merge was not run
again until the next make; they now have an empty recipe.

Further runs on the same tree:

.. list-table::
   :header-rows: 1

   * - Change before the run
     - What ran besides the sign-off parts and our checks
   * - none
     - nothing
   * - every lane view touched, content unchanged
     - the top's GDS merge, which depends on the final abstract by date
   * - final slow model changed
     - the top's tree, route, ECO and final stages and GDS merge, and none of
       its earlier stages
   * - early slow model changed
     - the top's synthesis and floorplan (the stand-ins wrote the same
       floorplan, so the chain stopped there)
   * - final abstract differs from the early one
     - the tree stage stopped (``the lane's final abstract differs from the
       early one``), the lane's sign-off ran, and make printed ``FAIL
       signoff-top`` and ``FAIL signoff-own``
   * - the lane's sign-off fails
     - everything else ran, and make printed only ``FAIL signoff-lane``

Not run
-------

No stage of the flow, no sign-off and no simulation ran on this schedule, so
its wall time, the gain from 13 threads on the two routes and the memory of
each pair of jobs are estimates. CI's steps were checked with ``make -n``
only; its top synthesis now names the placed lane's views as the early views,
as it did before. Under ``make -n signoff`` the sub-makes list the whole flow
again, since nothing is built, and the final loop prints ``FAIL`` for each
part, as no part wrote its status.
