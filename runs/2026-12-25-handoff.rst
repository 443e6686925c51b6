Hand-off views and the lane model against flat timing
=====================================================

The first ``make handoff`` ran on copies of the final databases of both levels
from runs/2026-12-25-top-final.rst (``rdec_lane/6_final.*``, the lane's views
and ``rdec_top/6_final.*``), on two cores and with ``make -j2``. The copies
were taken as they were, so make was told not to rebuild the final stages
(``-o build/rdec_top/6_final.odb -o build/rdec_lane/6_final.odb``). Make
found the lane's views older than their scripts in the checkout and wrote
them again; all four files came out byte for byte the same as the copies.

The top's constraints now leave out the driving cell when a view is written
(``::top_timing_views``), as the lane's do. That changes
``flow/sdc/rdec_top.sdc``, which every top stage hashes, so the next ``make``
of the top starts again from synthesis.

What was written
----------------

The whole target took 685 s of wall time, with at most 3.2 GB in one session.
A second ``make handoff`` copied only the new bump list and took under a
second. After ``build/rdec_top/6_final.spef`` was touched, ``make -n`` listed
the top's three timing models, the top's three SDC files, the three corners of
the model check and the SPEF copy, and nothing of the lane.

.. list-table::
   :header-rows: 1

   * - File under ``build/handoff``
     - Bytes
     - Written by
   * - ``rdec_lane/rdec_lane.gds``
     - 43,315,472
     - lane final stage
   * - ``rdec_lane/rdec_lane.lef``
     - 58,092
     - lane views (abstract)
   * - ``rdec_lane/rdec_lane_{ss,tt,ff}.lib``
     - 250,409, 250,054, 249,628
     - lane views, a session each
   * - ``rdec_lane/rdec_lane.v``
     - 2,406,937
     - lane final stage
   * - ``rdec_lane/rdec_lane.spef``
     - 44,774,133
     - lane final stage
   * - ``rdec_lane/rdec_lane_{func,shift,bist}.sdc``
     - 164,510, 164,478, 164,510
     - ``flow/handoff/sdc.tcl``
   * - ``rdec_top/rdec_top.gds``
     - 223,368,468
     - top final stage, with the lane's GDS
   * - ``rdec_top/rdec_top.lef``
     - 172,206
     - ``flow/top/views.tcl`` (abstract)
   * - ``rdec_top/rdec_top_{ss,tt,ff}.lib``
     - 952,910, 951,886, 950,459
     - ``flow/top/views.tcl``, a session each
   * - ``rdec_top/rdec_top.v``
     - 7,708,769
     - top final stage
   * - ``rdec_top/rdec_top.spef``
     - 169,774,653
     - top final stage
   * - ``rdec_top/rdec_top_{func,shift,bist}.sdc``
     - 488,045, 484,142, 488,045
     - ``flow/handoff/sdc.tcl``
   * - ``rdec_top/rdec_top_bumps.csv``
     - 2,513
     - top power grid stage
   * - ``lane_model.txt``, ``SHA256SUMS``
     - 5,499, 1,922
     - the model check and the checksums

A top timing model session took 69 s and 2.3 GB, a top SDC session 79 s and
2.7 GB, and a lane SDC session 26 s. The top's SDC files name the register
``u_merge.g_lane[1].g_column[3].g_entry[0].entry_q[63]`` as the reference pin
of the port budgets.

The top's model gives its ``clk`` pin 2.40 fF at SS and these clock tree
values (rise and fall, ps):

.. code-block:: text

   ss  min_clock_tree_path 510.6 333.7   max_clock_tree_path 334.9 636.3
   tt  min_clock_tree_path 252.4 267.7   max_clock_tree_path 477.1 512.8
   ff  min_clock_tree_path 341.8 355.2   max_clock_tree_path 423.1 453.3

At SS the rise minimum stands above the rise maximum, so these values were not
used to balance the clock; the flat figures below were. The ``tck`` pin has
two ``min_clock_tree_path`` entries and no maximum in every corner's model.
Both models list ``VDD`` and ``VSS`` as plain input pins without timing.

Clock figures of the final top
------------------------------

These come from the top's sign-off report and the flat timing logs of the
``make signoff`` run in runs/2026-12-25-top-final.rst, and are gathered here
for the integration notes.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register arrival (sign-off)
     - Flat, top registers
     - Flat, lane registers and SRAMs
     - Flat, ``tck`` registers
   * - SS
     - 560.7 ps
     - 518.3 to 595.7 ps
     - 524.5 to 614.6 ps
     - 304.9 to 362.2 ps
   * - TT
     - 452.5 ps
     - not measured
     - not measured
     - not measured
   * - FF
     - 397.0 ps
     - 345.6 to 427.5 ps
     - 347.0 to 410.0 ps
     - 215.8 to 245.4 ps

Flat skew between related sinks is 235.6 ps at SS and 161.1 ps at FF, in both
cases between ``u_merge.m_valid`` and the clock pin of the merge's output clock
gate. The sign-off command reads 74.5 ps of skew and 46.0 ps of port skew.

Power for the supply figures, from the same reports (``flow/check/ir_scaled.py``
run again on them):

.. code-block:: text

   lane: drop 0.515% at decode 26.1 mW, BIST 26.1 mW, factor 1.250  ->  0.643%
   top:  drop 6.637% at decode 248.3 mW, BIST 248.3 mW, factor 1.250 ->  8.296% against 2.250%

Lane model against flat timing
------------------------------

``flow/check/lane_model.tcl`` times the top's final netlist and SPEF in the
``func`` mode twice at each corner: first with every lane as its Liberty model
of that corner, then flat with the lane's netlist and one copy of its SPEF for
each instance, as the flat timing check does. An input port is judged at the
leaf pins that it reaches inside the lane (the model's pin, or the cells behind
the port), an output port at its loads in the top, which are the same pins in
both sessions. Differences are model slack less flat slack, so a positive one
means the model is optimistic. ``link`` is ``in_*``, ``out_*`` and ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Corner
     - Group
     - Setup: most optimistic
     - Setup: most pessimistic
     - Hold: most optimistic
     - Hold: most pessimistic
   * - SS
     - link
     - +153.7 ps (u_lane7/in_data[137])
     - 0.0 ps
     - +23.4 ps (u_lane5/out_data[50])
     - -99.4 ps (u_lane7/in_data[137])
   * - SS
     - bist
     - +53.7 ps (u_lane4/bist_start)
     - -274.3 ps (u_lane6/bist_macro[0])
     - +9.3 ps
     - -8.4 ps
   * - SS
     - scan
     - +126.2 ps (u_lane3/scan_in[3])
     - +1.1 ps
     - +24.3 ps (u_lane7/scan_out[0])
     - -72.5 ps (u_lane3/scan_in[3])
   * - TT
     - link
     - +123.8 ps (u_lane7/in_data[137])
     - -0.5 ps
     - +16.0 ps (u_lane4/out_end)
     - -75.9 ps
   * - TT
     - bist
     - +35.6 ps
     - -212.9 ps
     - +6.6 ps
     - -6.8 ps
   * - TT
     - scan
     - +92.0 ps
     - +0.1 ps
     - +16.7 ps
     - -52.0 ps
   * - FF
     - link
     - +98.4 ps (u_lane7/in_data[137])
     - -0.6 ps
     - +12.4 ps (u_lane1/out_end)
     - -49.1 ps
   * - FF
     - bist
     - +24.9 ps
     - -180.5 ps
     - +5.7 ps
     - -3.0 ps
   * - FF
     - scan
     - +64.1 ps
     - -0.2 ps
     - +16.6 ps
     - -25.9 ps

Of the 2,664 link pins at SS, 2,098 have the model more than 5 ps optimistic
for setup and 571 for hold. The 16 supply pins of the models carry no timing
and are left out.

Three causes account for the differences:

- The model's setup and hold values are scalars, written at the ideal input
  slew of the views' constraints. The top drives lane 7's ``in_data[137]``
  through a broadcast net with 878 ps of slew at SS, and the first hold
  buffer behind the pin then takes 148 ps. Flat, that pin misses setup by
  74.1 ps; with the model it has 79.6 ps. The same holds for ``scan_in[3]`` of
  lane 3 (599 ps of slew). The model pins have no ``max_transition``, so the
  top's sign-off does not flag these slews either, while the cells behind the
  pins allow 320 ps.
- The model has one clock-to-output arc for each pin, to which the top's
  constraints apply their 5% early and late derates. Flat, the lane's own
  tree and registers are derated and the common clock path is credited. The
  model's earliest output comes 12 to 24 ps late (hold optimistic). Lane 5's
  ``out_data[50]`` leaves the lane 342.3 ps after its clock pin with the model
  and 318.5 ps after it flat.
- BIST status goes to ``tck`` registers under
  ``set_max_delay -ignore_clock_latency``. The model counts the lane's clock
  insertion as data delay there, so it is up to 274 ps pessimistic.

None of the worst paths above passes through an SRAM, since every lane port is
registered inside the lane; the lane's model itself was written with the
SRAMs' typical-only views, so its figures are estimates.

The check was run once on a bad input, a lane SPEF cut off after 20 MB. It
stopped with ``FAIL model.ff.check error "Error: 1670 build/try/bad_lane.spef
line 753318, syntax error"`` and make returned 2.

Read back
---------

The hand-off files alone were read into a fresh ``sta`` session at SS: the
top's netlist, the lane's SS model, the top's SPEF and ``rdec_top_func.sdc``.
It gave setup -75.3 ps and hold +20.2 ps, the final stage's figures, and
``check_setup`` reported nothing. The top's constraints read with
``::top_timing_views`` set carry no ``set_driving_cell``, against 353 in the
hand-off SDC.

Not run
-------

The views were not read by the sign-off command, no chip-level placement of
two engines was tried, and the abstracts and GDS were not loaded into another
tool.
