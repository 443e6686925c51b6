Lane rebuild with the port fix, sign-off, and a first ECO stage
===============================================================

The machine was replaced, so the lane was rebuilt from synthesis by
``make lane-final lane-views lane-image`` with the port buffer fix of
``place_repair.tcl``. Stages took 4 minutes (synthesis), 3 (placement),
3 (tree) and 73 (global route, repair and the 30-iteration detailed route),
at six threads. The tree is the same as before (registers from 216.6 ps, the
latest sink ``u_program.u_macro/clk`` at 310.2 ps at SS), and so is the
timing before detailed routing: setup +1.7 ps, then -2.1 ps after the last
repair, hold +6.0 ps in every mode on global-route parasitics.

Sign-off of the rebuilt lane
----------------------------

``signoff run signoff/rdec_lane.toml -j 6`` (12 minutes) on this build:

.. code-block:: text

   SIGNOFF FAIL rdec_lane (not signed off): 21 passed; failed: equiv, rtl, structure, slack, record;
   open: routing, electrical
   fail pending/*: nothing fails under the pending row rdec_lane:structure: remove the row
   fail setup/func/SS: -0.022224 ns (at least 0), u_land.head_q$_SDFFE_PN0P_/QN to u_bank1.u_macro/wd_in[3]
   fail hold/func/FF: -0.002982 ns (at least 0), u_rows.null_q[0][18]$_DFFE_PP_/QN to u_land.in_data_q[254]$_DFF_P_/SI
   fail slew/func/SS: 54 pins over; worst _26920_/A1 0.4514 ns (at most 0.32)

The port buffer fault is gone: structure, equivalence and the comparison with
the RTL pass, and failed only because their pending rows were still listed
(now removed). LVS, DRC (sampled), IR drop, the grid, crossings, clocks, the
bench, gate-level simulation and mutants pass. What remains is one setup
endpoint at -22.2 ps, one hold endpoint at -3.0 ps at FF, 54 slew pins at SS
and five router markers on M4 at the west pin edges of ``u_default`` and
``u_row1``. The ``record`` item failed on setup against the figure of the
previous build; ``runs/signoff.csv`` now holds this build's figures.

ECO stage
---------

``flow/lane/eco.tcl`` works on ``5_route.odb``. A child session extracts a
written copy (extraction in the routing session had altered the wires, and a
detailed route after it started from 378,000 markers), and the stage reads
the SPEF for each corner. One round repairs slew to 70% of the limit, sizes up
drivers that the repair leaves on long extracted wires, repairs setup with
15 ps of margin and hold with 3 ps, legalizes with every unchanged cell
locked, takes the wires off every changed net and the nets of cells within
two sites or a row of a changed cell, and routes again.

On this build the round added 62 buffers, resized 8 cells and sized up 5
drivers for slew, added one buffer and two pin swaps for setup and 4 hold
buffers. 776 nets were routed again, 705 of them without wires.

The first two runs stopped in the detailed route with DRT-1231, a pin without
an access point (``u_resolve.input_ones_q[2]/D``) on a net that the repair did
not touch. The stage now takes that
net's wires off and routes again, which passed the point. Its detailed route
then fell from 6,582 markers to 1,742 at the second iteration, about as the
full route had, and stalled near
1,000 (989 after the fifteenth), at up to ten minutes an iteration, where the
full route of the same lane had fallen to 92 by its eleventh. The run was
stopped there, so no ECO database exists and the stage stays out of the chain
to the final stage (``make lane-eco`` runs it alone).

.. list-table::
   :header-rows: 1

   * - Iteration
     - Full route of the lane
     - ECO route (neighbours rerouted, after the retry)
   * - 0
     - 7,978
     - 6,582
   * - 1
     - 2,398
     - 1,742
   * - 8
     - 264
     - 1,128
   * - 11
     - 92
     - 1,015
   * - 15
     - 5 (final, 30 iterations)
     - 989

Two differences from the first run may explain the stall and were not
separated: the retry starts the route again on a database where the failed
route had already stored its access points, and the neighbours add 342 cells'
nets to the reroute. A first run without the neighbours had reached 875
markers at its second iteration before it stopped on DRT-1231. Not tried yet:
the retry in a fresh session, and taking every wire off while keeping the
guides.
