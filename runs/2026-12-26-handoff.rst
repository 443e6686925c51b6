Hand-off views of the clean run, and the lane model against flat timing
=======================================================================

``make -j1 handoff`` ran in the clone of the clean ``make signoff``
(runs/2026-12-26-signoff-run.rst) after that run's final stages, on the same
build folder, from 11:34:58 to 11:54:07 UTC (19 min 9 s, one job at a time,
beside two scratch lane routes). Make found every stage's stamp unchanged and
wrote only the hand-off files; ``build/handoff/SHA256SUMS`` lists all 21 of
them.

What was written
----------------

.. list-table::
   :header-rows: 1

   * - File under ``build/handoff``
     - Bytes
     - Written by
   * - ``rdec_lane/rdec_lane.gds``
     - 43,816,790
     - lane final stage
   * - ``rdec_lane/rdec_lane.lef``
     - 64,869
     - lane views (abstract)
   * - ``rdec_lane/rdec_lane_{ss,tt,ff}.lib``
     - 275,037, 274,787, 274,270
     - lane views, a session each
   * - ``rdec_lane/rdec_lane.v``
     - 2,436,748
     - lane final stage
   * - ``rdec_lane/rdec_lane.spef``
     - 45,413,199
     - lane final stage
   * - ``rdec_lane/rdec_lane_{func,shift,bist}.sdc``
     - 185,400, 185,368, 185,400
     - ``flow/handoff/sdc.tcl``
   * - ``rdec_top/rdec_top.gds``
     - 221,701,212
     - top final stage, with the lane's GDS
   * - ``rdec_top/rdec_top.lef``
     - 175,018
     - ``flow/top/views.tcl`` (abstract)
   * - ``rdec_top/rdec_top_{ss,tt,ff}.lib``
     - 950,968, 950,058, 948,605
     - ``flow/top/views.tcl``, a session each
   * - ``rdec_top/rdec_top.v``
     - 7,747,834
     - top final stage
   * - ``rdec_top/rdec_top.spef``
     - 165,031,464
     - top final stage
   * - ``rdec_top/rdec_top_{func,shift,bist}.sdc``
     - 487,145, 483,318, 487,145
     - ``flow/handoff/sdc.tcl``
   * - ``rdec_top/rdec_top_bumps.csv``
     - 33,011
     - top power grid stage
   * - ``lane_model.txt``, ``SHA256SUMS``
     - 5,617, 1,922
     - the model check and the checksums

The top's SDC files name the register
``u_merge.g_lane[3].g_column[4].g_entry[0].entry_q[22]`` as the reference pin
of the port budgets. The top's timing model gives its ``clk`` pin 2.40 fF at
SS (2.60 at TT, 2.90 at FF) and these clock tree values (rise and fall, ps):

.. code-block:: text

   ss  min_clock_tree_path 454.9 489.9   max_clock_tree_path 604.5 646.1
   tt  min_clock_tree_path 372.8 237.8   max_clock_tree_path 493.8 532.0
   ff  min_clock_tree_path 319.5 332.8   max_clock_tree_path 438.9 473.1

Unlike the last hand-off (runs/2026-12-25-handoff.rst), each minimum now lies
below its maximum. The TT fall minimum, 237.8 ps, lies well below the rise
minimum and below the flat figures; it was not traced.

Lane model against flat timing
------------------------------

``flow/check/lane_model.tcl`` timed the top's final netlist and SPEF in the
``func`` mode twice at each corner, with every lane as its Liberty model and
then flat with the lane's netlist and SPEF, as described in
runs/2026-12-25-handoff.rst. A difference is model slack less flat slack, so a
positive one means the model is optimistic.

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
     - +70.6 ps (u_lane7/in_end_data[0])
     - -0.2 ps
     - +36.8 ps (u_lane5/out_credit)
     - -59.2 ps (u_lane1/in_valid)
   * - SS
     - bist
     - +55.3 ps (u_lane3/bist_start)
     - -267.7 ps (u_lane5/bist_macro[2])
     - +11.1 ps
     - -12.0 ps
   * - SS
     - scan
     - +65.8 ps (u_lane1/scan_in[0])
     - +0.6 ps
     - +21.7 ps (u_lane2/scan_out[0])
     - -21.7 ps
   * - TT
     - link
     - +54.9 ps (u_lane7/in_end_data[1])
     - -0.6 ps
     - +28.5 ps (u_lane1/out_credit)
     - -45.2 ps
   * - TT
     - bist
     - +38.9 ps
     - -209.9 ps
     - +8.3 ps
     - -9.7 ps
   * - TT
     - scan
     - +0.2 ps (outputs only)
     - -0.2 ps
     - +14.9 ps (u_lane1/scan_out[3])
     - +13.6 ps
   * - FF
     - link
     - +42.7 ps (u_lane7/in_end_data[0])
     - -0.6 ps
     - +23.5 ps (u_lane1/out_credit)
     - -35.5 ps (u_lane0/in_credit)
   * - FF
     - bist
     - +27.6 ps
     - -178.6 ps
     - +6.4 ps
     - -5.7 ps
   * - FF
     - scan
     - +26.5 ps (u_lane1/scan_in[0])
     - -0.5 ps
     - +16.6 ps (u_lane0/scan_in[0])
     - -5.2 ps

At SS the model is optimistic by up to 70.6 ps of setup on the link inputs,
at ``u_lane7/in_end_data[0]`` with 248 ps of slew on the pin (153.7 ps in the
last hand-off, at 878 ps of slew), and by up to 36.8 ps of hold on the link
outputs. Why the model differs by that much at such slews was not traced. At TT the 32 ``scan_in`` pins are timed only
flat (``timed in one view only: 32``), so the TT scan rows cover the outputs
alone. The check session lists 16 pins, ``VDD`` and ``VSS`` of each lane, as
untimed in one view only. All figures that pass through an SRAM rest on its
typical-only view and are estimates.
