Top ECO stage, flat hold against sign-off and the flat clock figures
====================================================================

This record covers three pieces of work on the final top of
runs/2026-12-25-top-final.rst: why our flat timing read hold 12 ps worse than
sign-off on a path that lies wholly in the top, what the flat clock check
measures as skew, and a post-route ECO stage for the top (``make top-eco``).
Every run used copies of that build's databases (``5_route.odb``,
``6_final.*``, ``3_scan.odb`` and the lane's views) at four threads.

Flat hold against sign-off
--------------------------

Sign-off and the flat check (``flow/check/flat_timing.tcl``) read the same
path at FF, from ``scan_in[32]`` through two hold buffers and the port buffer
to ``u_dispatch.done_bank_q[4]/SI``:

.. list-table::
   :header-rows: 1

   * - Item (FF, func, ps)
     - Sign-off
     - Flat check, before
     - Flat check, now
   * - clock latency of the input delay's reference
     - 368.4
     - 356.1
     - 368.4
   * - port to SI (data path)
     - 59.7
     - 59.7
     - 59.7
   * - capture clock at ``done_bank_q[4]/CLK``
     - 423.7
     - 423.7
     - 423.7
   * - slack
     - -4.9
     - -17.1
     - -4.9

The data path, the capture clock, the driving cell and the parasitics agree
to 0.1 ps, so neither the lane's timing model nor the way its views were
written plays a part on this path, and one SPEF read for each corner changes
nothing here. The whole difference is the clock latency that the input delay
counts from. The SDC places its port budgets at the register nearest the mean
clock arrival (``at_mean_arrival``). Sign-off reads each lane as its Liberty
view, and the mean leaves out the lane's clock pin, so it counts only the
top's 14,767 registers. The flat session sees each lane's 2,841 registers and
SRAMs as well, and the mean, taken over 37,495 sinks, picked a register 12.3
ps earlier. The flat check was wrong, not sign-off.

The flat check now cuts the lanes' clocks at the top cells that drive them
while the SDC is read, and joins them again after. Its log names the
reference, which is now sign-off's at both corners
(``u_merge.g_lane[7].g_column[5].g_entry[0].entry_q[42]`` at FF,
``u_ingress.pending_marker_q[122]`` at SS):

.. code-block:: text

   PASS flat.func.ff.setup wns 141.9 tns 0.0 ps
   FAIL flat.func.ff.hold wns -4.9 tns -18.0 ps >=0          (was -17.1, TNS -57.9)
   FAIL flat.func.ss.setup wns -75.3 tns -3277.2 ps >=0       (was TNS -3,288.8)
   PASS flat.func.ss.hold wns 16.2 tns 0.0 ps

Setup at FF reads 141.9 ps where it read 155.9, since the input and output
budgets moved with the reference. The shift and bist modes read the same hold
at FF (-4.9 ps, TNS -18.0 ps); shift at SS passes (+600.5 ps) and bist at SS
reads -75.3 ps (TNS -3,221.3 ps).

Where sign-off is optimistic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup at SS shows the other direction, on paths into the lanes. The flat
check's second and third worst endpoints are ``u_land.in_data_q[137]`` of
``u_lane7`` and ``u_lane3`` (-74.1 and -73.8 ps), then
``u_lane1/u_rows.credit_q`` (-55.9 ps). Sign-off, with the lane's Liberty
view, reads the same paths at the lane pins as +79.6 ps
(``u_lane7/in_data[137]``) and -19.7 ps (``u_lane1/in_credit``). In the flat
path, ``place10978`` (BUFx5) drives ``in_data[137]`` to all eight lanes on
81.7 fF with 161.8 ps of slew, and the first cell inside ``u_lane7``, the hold
buffer ``hold4082`` (BUFx2), takes 441.4 ps from that driver's output. The
lane view's arcs are scalars (``in_data[137]``: setup -109.6 ps, hold +154.8
ps), written with sharp inputs, so they carry none of this, and the lane's
pins carry no slew limit that would make the top's repair buffer the net. So
sign-off misses 36 to 154 ps on lane inputs that arrive slow. The build
should hold the lane inputs at the top to the slew with which the views were
written (a ``set_max_transition`` on the lane pins in the flow's constraints,
so that the route stage and the ECO buffer those nets), or write views whose
arcs follow the input slew. Neither was done here, and the flat check, which
fails on these paths, stays the gate for them.

Clock skew between sinks
------------------------

``report_clock_skew`` takes every timing check on a clock pin, and a clock
gate's enable check is one. The 235.6 ps of the last record was between
``u_merge.m_valid`` and the clock pin of ``u_merge.u_gate_output``, which
stands a whole subtree ahead of its registers. Disabled arcs and disabled
pins do not change what ``report_clock_skew`` reports (two trials, both
stopped by the guard below), so ``flow/check/flat_clock.tcl`` now
takes every clock gate's enable and test pins off their nets once the slack
has been read, and stops when either end of the reported skew is not a
register, latch or SRAM clock pin. It also prints the spread over every sink.

Final top, func at SS (``build/checks/flat/func_ss.log``):

.. code-block:: text

   NOTE flat.func.ss.clock_spread 96.4 ps over 37495 sinks, 518.3 ps (u_merge.out_beat_q[153]$_DFF_P_/CLK)
        to 614.6 ps (u_lane4/u_program.u_macro/clk)
     406 clock gates taken out of the skew
     setup skew 75.8 ps: scan_lockup_35_0/CLK (618.6) to lane_bist_start_q[2]$_DFF_P_/CLK (535.7)
     hold skew -87.2 ps: u_lane5/u_parse.state_q[1]$_SDFFE_PP0P_/CLK (535.3) to u_lane5/u_program.u_macro/clk (612.1)
   PASS flat.func.ss.clock_skew 87.2 ps
   FAIL flat.func.ss.clock_insertion 614.6 ps at u_lane4/u_program.u_macro/clk <600.0 ps

The worst pair is now inside a lane, between a register and the program
SRAM, which the lane's own tree sets.

A bad input shows the check failing: the top's SPEF with the resistance of
one leaf net of the merge's zone 10 (``clknet_3_5__leaf_clock_east_zone_10_out_regs``,
19 registers) multiplied by 200 (``build/checks_bad/flat/func_ss.log``):

.. code-block:: text

   setup skew 587.8 ps: u_merge.link_data_q[132]$_DFF_P_/CLK (1130.9) to u_merge.g_lane[2].g_beat[0].info_q[9]$_DFF_P_/CLK (533.0)
   hold skew -606.6 ps: unit_rst_n_q$_DFF_P_/CLK (533.1) to u_merge.g_lane[1].credit_q$_SDFF_PN0_/CLK (1132.6)
   FAIL flat.func.ss.clock_skew 606.6 ps <100.0 ps

Insertion
---------

Clock paths of the flat session at SS, extracted, without derates:

.. list-table::
   :header-rows: 1

   * - Part of the tree
     - Latency at its end (ps)
     - Delay (ps)
   * - port and trunk, six BUFx16f over the south ring and up the spine (``clock_trunk_5``)
     - 191.7
     - 191.7
   * - lanes' delay in front of the H-tree, one BUFx4f (``clock_tree_delay_0``, 38.2 fF, 111 ps of slew)
     - 242.6
     - 50.9
   * - H-tree, two levels (``clock_tree_0``, ``clock_tree_00``)
     - 334.9
     - 92.3
   * - lane's tree to its program SRAM: three levels of clock buffers and seven delay buffers that the lane's
       tree builder put on the SRAM's branch
     - 614.6
     - 279.7

The lane's own part, 280 ps, is the lane's and stays. Of the top's part, the
lanes' delay buffer costs more than it should: a BUFx4f at the centre crossing
drives both halves of the H-tree, about 80 um of wire each way, and its 111 ps
of slew slows the first H-tree buffer to 55.5 ps against 36.8 for the second.
As a BUFx16f it would take about 25 ps with 30 ps of slew, which would bring
the lanes' pins about 45 ps earlier and the latest lane SRAM to about 570 ps.
The tree stage delays the lanes so that their last register is no earlier
than the top's last; the top's zones follow the lanes' middle, so they move
with it.

``flow/top/cts.tcl`` now makes the lanes' delay a root buffer (BUFx16f).
The tree stage ran on a copy of today's ``3_scan.odb`` with it (7 min 34 s;
the committed stage took 8 min at seven threads), on the same lane views and
inputs as the build's own tree stage:

.. list-table::
   :header-rows: 1

   * - Tree stage, estimates at SS (``reports/4_cts_tree.rpt``)
     - Build's tree stage
     - Root buffer as the lanes' delay
   * - lane clock pins (ps)
     - 349.5 to 350.1
     - 321.0 to 321.6
   * - balance target, the lanes' middle (ps)
     - 583.8
     - 555.4
   * - top's registers (ps)
     - 561.9 to 599.0
     - 533.7 to 582.9
   * - insertion over all partitions (ps)
     - 619.3
     - 590.8
   * - skew over all partitions (ps)
     - 71.0
     - 71.0
   * - port registers (ps)
     - 569.5 to 596.4
     - 534.2 to 574.0
   * - after the tree's repair: setup at SS, hold at FF (ps)
     - +0.8, +10.2
     - +1.3, +10.0
   * - hold buffers of the tree's repair
     - 1,811
     - 1,676

The estimates gain 28.5 ps, less than the 45 ps that the extracted delays
above suggest, since the placement estimate of the BUFx4f's 38 fF and slew
was low: the build's tree stage read 619.3 ps where the extracted final read
614.6. So the final insertion should come out between 570 and 586 ps. The
change reaches the final top only through a new tree, route and ECO, which
were not run.

The merge strip's worst path
----------------------------

The worst setup path (``beat_mask_q[1]`` to ``popped_starts_q[1]``) launches
from zone 10 of the east branch and captures in zone 11. Both share the trunk
and the east line to ``clock_east_3``, at 290.9 ps, which drives 17 zone roots
and delay buffers on 78.3 fF with 66 ps of slew. Below it, without derates:

.. list-table::
   :header-rows: 1

   * - Below ``clock_east_3`` (ps)
     - Launch, zone 10
     - Capture, zone 11
   * - zone delay buffers (three; the first takes 53 to 56 ps on the line's slew)
     - 87.1
     - 82.4
   * - zone root
     - 17.6
     - 17.8
   * - the tree builder's six delay buffers ahead of the register subtree
     - 104.1
     - 100.2
   * - register subtree (root, two levels of 8 and 19 loads against 4 and 12, wire)
     - 74.3
     - 57.5
   * - total below the branch point
     - 283.1
     - 257.9

So the launching register comes 25.3 ps after the capturing one at nominal
delay, inside a zone spread of about 26 ps that the tree report already
showed (zone 10: 573.3 to 599.0 ps at the tree stage). Sign-off's 91.0 ps
between the two clock pins (602.7 and 511.7 ps) is the derated latency of
each, and 38.7 ps of it, the part on the common path, comes back as
reconvergence pessimism. What the path pays is 52.3 ps: the 25.3 ps above and
5% of each side's 283.1 and 257.9 ps below the branch point (27.1 ps).

Three changes to ``flow/top/cts.tcl`` would balance the strip, in
this order of effect:

* Balance leaves and not only zone means: the balance rounds compare each
  zone's mean, so the spread inside a zone stays. The two paths' last levels
  alone differ by 9.8 ps (19 loads on 15.2 fF against 12 on 9.6 fF); a
  smaller ``-sink_clustering_size`` (30 now) evens the leaves' loads.
* Move the delay that the east zones share above the branch point: zones 10,
  11 and 16 each carry three delay buffers (about 80 ps), and the group's
  common delay is taken as the smallest gap over all its zones, which the
  wide gates' zones hold near zero. Shared above
  ``clock_east_3``, 80 ps more of common path gives about 8 ps of
  reconvergence pessimism back on every path inside the strip.
* Split ``clock_east_3``'s 17 loads, so that the zones' first buffers do not
  each take 50 ps on a 66 ps slew and vary with their distance along the
  line.

None of these was tried here.

Top ECO stage
-------------

``flow/top/eco.tcl`` runs between the route and final stages
(``make top-eco``, ``5_route.odb`` to ``5_eco.odb``, four threads) and the
final stage now starts from its database. It extracts the routed top in a
child session, since extraction changes the wires of the session that runs
it, and reads that SPEF for each of the three corners. It then repairs slew
at a 10% margin in every mode, setup with 10 ps of margin in the flow and
bist modes, and hold with 5 ps in flow, bist and shift, with buffer removal
off. New and resized cells are legalized with every other cell locked. Wires
are destroyed only on new nets, nets whose pins changed and nets of cells
that moved or changed footprint, and the incremental global route and the
detailed route follow. The lane edge bands are taken out for the detailed
route and put back after it, since the router, which reads the design at
that point, would take the 904 wires that the route stage left inside them
for violations to mend.

Three trials ran on copies of today's ``5_route.odb``, each followed by the
final stage on its database for the extracted figures:

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Outcome
   * - 1 (17:50, 51 min 33 s, 15.6 GB peak)
     - the stage as first written; it stopped on any marker
     - every marker of its own changes cleared by the seventh iteration; the
       route stage's six stayed through the 30th; setup -24.3 ps, hold +6.8 ps,
       but two in_data inverters sized down by the slew repair read 341.3 and
       338.5 ps of slew
   * - 2 (18:44, stopped after 45 min)
     - the six markers' nets routed again, M6 closed to the global router in a
       column around each marker over the lane's height
     - 7 markers after 17 iterations; the change was taken back
   * - 3 (19:48, 49 min 35 s, 15.5 GB peak)
     - drivers that the slew repair sizes down get their masters back; markers
       of the route stage's kind, layer and nets let through
     - the figures below

Trial 3, from its log and ``reports/5_eco.rpt``:

.. code-block:: text

   [INFO RSZ-0038] Inserted 13 buffers in 14 nets.              (slew, 15 pins over 288 ps)
   drivers sized down by the slew repair and restored: 2
   [INFO RSZ-0051] Resized 11 instances: 3 up, 0 up match, 0 down, 8 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.                      (u_dispatch.done_bank_q[4]/SI)
   cells: 15 new, 3 moved or resized, 9 of another threshold voltage only, 0 removed
   nets: 38 changed, 21 of them lost their wires
   detailed route, markers after iterations 0 to 6: 1,187  113  44  23  19  19  6, then 6 to the 30th
   router markers: 6, 6 of them the route stage's (6 there)
   nets without wires: 0
   [INFO ANT-0002] Found 0 net violations.

.. list-table::
   :header-rows: 1

   * - Extracted, final stage (``reports/6_final_timing.rpt``)
     - Before (runs/2026-12-25-top-final.rst)
     - After trial 3
   * - setup at SS, func and bist (ps)
     - -75.3 (TNS -2,748.8)
     - -24.3 (TNS -681.4)
   * - setup at FF (ps)
     - 174.3
     - 177.8
   * - hold at FF, every mode (ps)
     - -5.1
     - +6.8
   * - hold at TT and SS (ps)
     - +6.9, +20.2
     - +12.5, +20.2
   * - pins over a slew, capacitance or fanout limit (func)
     - 1 (``_43810_/A``, 320.6 ps at SS)
     - none
   * - router markers
     - 6
     - 6, the route stage's
   * - wire, vias
     - 1,092,171 um, 819,858
     - 1,092,252 um, 820,348
   * - cell area
     - 107,824 um2
     - 107,829 um2
   * - static drop, flow's estimate (VDD, VSS)
     - 3.13%, 6.44%
     - 3.13%, 6.44%

The final stage took 9 min 26 s on trial 1's database and 9 min 23 s on
trial 3's.

Hold is met with the margin that the flat view needs. Setup gains about 51 ps
from eleven resized gates on the merge's paths (the last stage's worst path
ran through an OR4x2 at 165 ps and a BUFx5 driving 34 loads), which the
merge's RTL change will redo. The slew repair works on estimates: each net
that it changes gets a placement estimate in the session, and it also sizes
drivers to its target slew, which on the first trial made two strong
inverters weaker on nets whose extracted load it did not see. The stage now
undoes any such downsizing. It does not measure slew on its own extracted
result, which would take a second extraction in a child session.

The six markers left are the route stage's own: wires against a lane's
abstract obstruction at the east lanes' edges and one beside ``u_lane2``, on
the same nets, layer and kind, a few um from where they were. Their guides,
from the route stage's global route, turn those nets from M7 to M6 in the
gcell column that holds the lane's edge. The stage stops on any other marker
and on a net without wires.

Our flat check on trial 3's final top, func mode:

.. code-block:: text

   FAIL flat.func.ss.setup wns -69.2 tns -1142.8 ps >=0      worst u_lane7/u_land.in_data_q[137]/D, then u_lane3's
   PASS flat.func.ss.hold wns 16.2 tns 0.0 ps
   PASS flat.func.ff.setup wns 142.4 tns 0.0 ps
   FAIL flat.func.ff.hold wns -1.7 tns -13.2 ps >=0         u_lane5/u_land.in_data_q[254]/SI, inside each lane
   PASS flat.func.ss.clock_skew 87.1 ps
   FAIL flat.func.ss.clock_insertion 613.5 ps at u_lane4/u_program.u_macro/clk <600.0 ps

Every endpoint of the top's own now meets hold in the flat view. What fails
at FF is the lane's own listed hold endpoint, and at SS the lane inputs
described above, which the ECO cannot see on the lane's view.

What was not checked
--------------------

No sign-off run has read the ECO's database: its timing, routing check
(with the lane edge bands), DRC, LVS and equivalence are unchecked, and its
GDS was not written. The figures above come from ``flow/top/final.tcl`` and
our flat check. The stage ran by hand with make's command line, from a copy
of the committed flow, so its stamp was not exercised in a make run. The
tree stage change was judged at the tree stage only; no route or final stage
has run on it, and the merge strip's balance was not tried. The lane inputs
that arrive slow (sign-off +79.6 ps where the flat check reads -74.1 ps) are
not mended. The route stage's six markers remain, and the detailed route
spends its last 24 iterations, about 12 minutes, on them. ``repair_antennas``
finds no diode cell in the kit's LEF (GRT-0246), so the stage can only check
antennas, and it found none.
