Top tree with a shallower lane tree (trial)
===========================================

The second clean run's top tree stage estimated an insertion of 605.5 ps and a
skew of 116.4 ps over all partitions at SS, against the specification's 600 ps
and 100 ps. A lane tree with SLVT clock buffers, its clock gates as
``ICGx2_ASAP7_75t_SL`` and no dummy loads had brought the lane's latest sink
from 321.9 to 240.9 ps at its own tree stage. We ran the top's tree stage on
the second clean run's ``3_scan.odb`` to see what that lane gives the top, and
what the top's own tree needs.

How the runs were made
----------------------

Every run is the top's tree stage in a scratch folder on two threads, each
about 11 minutes, with ``study/run.sh``. Its copy of ``flow/top/cts.tcl`` ends
with ``study/tree_figures.tcl``, which names the extreme sinks at SS and FF
after the stage's repair. The lane views were written by the lane's view script
from two lane tree databases, the second clean run's lane ``4_cts.odb`` (base)
and the SLVT lane tree (SLVT), both on placement parasitics. Their lane
latencies from the clock pin at SS are 202.8 to 263.7 ps (base) and 152.7 to
189.4 ps (SLVT). Run 7 read the second clean run's routed lane views (212.6 to
281.7 ps). The top's changes are:

* width: zones are halved by width while their sinks spread wider than 60 um;
* gates: the 204 ``ICGx1_ASAP7_75t_R`` become ``ICGx2_ASAP7_75t_SL`` before the tree, with ``-dont_use_dummy_load``;
* split: clock gates and plain registers in zones apart, as in the zones trial;
* recount: lanes that were delayed get back what the first balance round takes from them.

Results
-------

All figures are the stage's estimates on placement parasitics, at SS in
``func`` unless marked FF. Skew is the latest less the earliest late arrival
over every top register and the lanes' registers.

.. list-table::
   :header-rows: 1

   * - Run
     - Lane views
     - Top changes
     - Lanes' pins
     - Lane delay buffers
     - Target
     - Insertion
     - Skew
     - Skew at FF
     - Setup
     - Hold at FF
     - Hold buffers
   * - 1
     - base
     - none
     - 323.4 ps
     - 1
     - 556.7 ps
     - 598.0 ps
     - 106.9 ps
     - 105.7 ps
     - -23.9 ps
     - +10.0 ps
     - 1,398
   * - 2
     - SLVT
     - none
     - 357.5 ps
     - 3
     - 528.5 ps
     - 596.0 ps
     - 133.7 ps
     - 122.0 ps
     - -15.5 ps
     - +10.0 ps
     - 1,253
   * - 3
     - SLVT
     - width, gates
     - 341.0 ps
     - 2
     - 511.9 ps
     - 570.6 ps
     - 80.5 ps
     - 93.5 ps
     - +0.5 ps
     - +10.0 ps
     - 1,706
   * - 4
     - SLVT
     - width, gates, split
     - 358.2 ps
     - 3
     - 529.7 ps
     - 584.6 ps
     - 82.0 ps
     - 96.1 ps
     - +3.0 ps
     - +10.0 ps
     - 1,302
   * - 5
     - base
     - width, gates
     - 304.8 ps
     - 0
     - 539.7 ps
     - 578.3 ps
     - 70.8 ps
     - 75.3 ps
     - 0.0 ps
     - +10.0 ps
     - 1,161
   * - 6
     - SLVT
     - width, gates, recount
     - 374.8 ps
     - 2 + 2
     - 546.4 ps
     - 564.6 ps
     - 41.7 ps
     - 66.4 ps
     - +4.5 ps
     - +10.0 ps
     - 1,464
   * - 7
     - routed
     - width, gates, recount
     - 304.2 ps
     - 0
     - 553.0 ps
     - 590.6 ps
     - 73.7 ps
     - 70.3 ps
     - +3.8 ps
     - +10.1 ps
     - 1,305

The second clean run's own stage, on the routed lane views without these
changes, read 605.5 ps and 116.4 ps with setup -21.0 ps and 1,279 hold buffers.

What sets the figures
---------------------

In runs 1 and 2 the skew is one zone of the spine group. The group takes the
row channels' sinks too, and zones were cut by height alone, so
``clock_spine_zone_4`` held ``scan_lockup_22_0`` at (208.5, 118.4) um and
``core_rst_n_q`` at (25.1, 170.2) um. The tree builder left the one-register
net alone, and its root sat at the latch, so the register hung on 235 um of bare
wire: 108 ps after the root and 327 ps of slew, the only slew violation of the
stage. The stage balances a zone's mean, so the latch came 65 ps early and the
register 41 ps late: 491.1 and 598.0 ps in run 1, which are both the skew and
the insertion. The second clean run's 489.1 to 596.1 ps in that zone is the
same fault. Halved by width, each becomes a zone of its own (23 spine zones
instead of 11) and both land on the target.

The merge's entry registers come next: 592.6 ps in run 1 and 596.0 ps in run 2
at ``u_merge.g_lane[5].g_column[1].g_entry[2].entry_q[33]``. Their zones sit
above the target with no balancing delay, so they keep their own latency:
trunk 210 ps, east branch 313 ps, the line's south repeater 396 ps, zone root
423 ps, two builder levels 466 ps, the entry gate, three levels under it. The
gate took 43 ps as RVT ``ICGx1`` (run 2) and 24 ps as SLVT ``ICGx2`` (run 3),
so the same register came 25 ps earlier, at 570.6 ps. The largest single step is
the line's first repeater, 77 to 100 ps from the branch's end to its output
(``clock_east_zone_s1`` and ``_n1``), which we have not looked into.

The SLVT lane alone does not help. Its registers come 60 to 75 ps earlier, so
the stage delays the lanes' pins by three buffers to meet the top's last
register, and the entry registers, which get no delay, still set the
insertion (run 2). The skew grew because the rest of the top follows the lower
target away from them.

After the first balance round the target always fell: 535.8 to 512.2 ps in
run 3, 582.0 to 539.7 ps in run 5. That round's group delays take the branches'
loads off the centre net, and the H-tree then comes earlier. In run 3 this took
most of the lanes' two buffers back, the lanes' registers ended at 493.6 to
530.4 ps, and the early top zones followed them down to 490.2 ps
(``u_merge.link_data_q[191]``). With the recount the stage added two more
buffers after that round (run 6): the lanes' registers moved to 527.4 to
564.2 ps, the top's registers to 522.8 to 563.9 ps, and the latest sink became
a lane's at 564.6 ps.

The split of the zones trial does not help here (run 4). In a zone of gates
alone the builder still pads the gates with shallow subtrees to the deepest
one: ``clock_east_zone_21`` put a delay buffer in front of
``u_merge.g_lane[0].u_gate_rows``, spread its registers over 32 ps and reached
584.6 ps at ``u_merge.g_lane[0].rows_q[15]``. The lanes were then delayed by
three buffers.

With the routed lane unchanged (run 7) the top's registers stay within 532.0 to
573.1 ps, and the lane itself sets both figures: its registers span 69 ps from
its pin and its latest is 590.6 ps.

Risks
-----

Run 6 has the most margin on the estimates, but it rests on a lane tree that is
not routed. In the second clean run the lane's routed views read 10 to 18 ps
more than its placed ones. The lanes' pins are delayed to meet the top, so that
moves their registers later, and the insertion follows only where a lane's
register is the latest. The flat check at the first clean run read 117.5 ps of
skew where the stage had estimated 91.4 ps, so the stage's skew needs a margin
of about 30 ps.

Each lane delay buffer adds hold work on the top's paths into the lanes: run 3
took 1,706 hold buffers and run 6 1,464, against 1,161 in run 5. Hold closed at
+10.0 ps at FF in every run, on estimates.

The lanes' pins move from 304.9 ps to 374.8 ps in run 6, and the lane's
registers sit 50 to 75 ps closer to its pin than before. The lane's port budgets
count from the mean arrival of its own registers, so they move with its tree,
and its input paths keep their 470 ps inside. The lane's tree stage closed setup
at +3.7 ps in every mode with that tree, on placement parasitics only. On the
top's side, the worst paths across the lanes' pins (``study/lane_ports.tcl``,
``func``) read:

.. list-table::
   :header-rows: 1

   * - Run
     - Into the lanes, setup at SS
     - Into the lanes, hold at FF
     - Out of the lanes, setup at SS
     - Out of the lanes, hold at FF
   * - 1
     - +40.3 ps (``u_lane1/in_end_valid``)
     - +11.6 ps (``u_lane0/scan_in[1]``)
     - +311.1 ps
     - +48.2 ps
   * - 6
     - +61.9 ps (``u_lane1/in_end_valid``)
     - +14.3 ps (``u_lane1/bist_start``)
     - +379.0 ps
     - +67.1 ps
   * - 7
     - +3.8 ps (``u_lane1/in_end_valid``)
     - +16.5 ps (``u_lane0/scan_in[2]``)
     - +352.7 ps
     - +41.9 ps

The 204 SLVT gates add about 3.7 uW of leakage at TT (18.3 nW a gate against
0.16 nW in RVT, the mean over the library's states). The top's SLVT share by
our count goes from 10.5% (run 1) to 10.4% (run 6) of its cells, since the
1,159 dummy loads of run 1 are gone.

What was not run
----------------

None of these trees was routed, extracted or signed off, and no flat timing ran
on them. The SLVT lane tree has no routed views. The effect of the dummy loads
was not measured apart from the gates. A repeat of run 6 gave the same
figures to the tenth of a picosecond and the same 1,464 hold buffers; the other
combinations ran once.
