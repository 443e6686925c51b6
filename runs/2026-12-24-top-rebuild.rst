Top: extraction gap traced, flow fixes, rebuild on the final lane views
======================================================================

The first top to GDS (runs/2026-12-24-top-route.rst) lost 110 to 130 ps of
setup between global route and extraction, and its sign-off failed on slew,
clock slew, port skew, hold at FF, shorts at the lanes' edges and unbuffered
ports. Each cause was traced on that build's databases in scratch sessions, the
fixes went into the flow, and the top was rebuilt from synthesis on the lane
views of the first final lane (``TOP_LANE_VIEWS``, ``TOP_LANE_GDS`` and
``TOP_LANE_CHAINS`` pointed at copies, since the lane was rebuilt at the same
time). The rebuild had not reached detailed route when this record was
written; no figure below comes from a routed build of this flow.

Extraction against the estimates
--------------------------------

On the worst path (``u_merge.beat_lanes_q[7]`` to ``popped_starts_q[1]``,
-120.6 ps extracted, +21.5 ps on placement estimates of the same database),
about 35 ps came from the clock and 100 ps from the data. The flow had
estimated clock wire as M7, but most clock wire is leaf wire on M2 and M3 (of
63,112 um of tree nets, 11,691 on M2 and 26,767 on M3). Against the extracted
arrivals of 14,775 registers:

.. list-table::
   :header-rows: 1

   * - Clock wire in the estimate
     - Extracted minus estimate, mean (ps)
     - Standard deviation (ps)
     - Worst (ps)
   * - M7 (first build)
     - +42.7
     - 15.5
     - +96.7
   * - M5
     - -13.8
     - 8.6
     - +33.4
   * - M3
     - -86.4
     - 8.4
     - -44.0

The east zones (merge) carried the largest error, so a tree balanced on M7
estimates came apart once extracted. Per-layer R and C were also fitted to the
extraction (median R of nets routed over 90% on one layer, least-squares C over
nets longer than 20 um); M5 and M7 carry 30 to 40% more capacitance than the
platform's figures and M2 a third less resistance. ``flow/top/parasitics.tcl``
now sets those layer values for global-route parasitics, a fitted mix for
signal estimates and M5 for the clock.

Other causes and fixes
----------------------

* Slew (1,176 pins, 475 ps worst): seven 175 um repeater nets that repair had
  added at global route and that only the incremental route saw. Repair now
  aims 30% under the slew limit and 20% under capacitance, and runs once more
  after the first incremental route.
* tck clock slew (262 ps against 60 ps): the tck leaf nets ran 154 um on M2 and
  M3. A second ``clock_tree_synthesis`` call for tck stopped with CTS-0065, so
  ``cts.tcl`` splits tck's leaves by script (at most eight sinks within 25 um,
  a buffer each).
* Port skew (96.4 ps at ``u_merge.out_beat_q[544]``): a port register more than
  15 ps from the port registers' mean moves to the leaf of its own subtree
  nearest the mean.
* Shorts and the M6 marker: the lane abstract obstructs from 0.103 um inside
  its south and north edges and 0.864 um inside its spine edge, and top wires
  ran in those strips over the lane's own metal. ``route.tcl`` obstructs the
  south and north strips and 0.12 um of the spine-side strip on each layer that
  the abstract obstructs (closing the whole 0.864 um strip overflowed 28 times
  where the merge's nets come down beside the lanes).
* Unbuffered ports (38 at sign-off): ``stitch.tcl`` puts a buffer beside each.
* Hold at FF (-21.3 ps, and -7.4 at TT): the stages from global route on load
  the typical corner too, and repair hold with 15 ps of margin.

Rebuild so far
--------------

Placement on the final lane views: func +2.0 ps at SS, hold -5.9 ps before the
tree. After the tree, at SS on placement estimates with the M5 clock wire, the
lane pins are at 348.4 to 348.9 ps and the lanes' registers at 546 to 659 ps,
which puts insertion at 659.4 ps (limit 600 ps) and the spread over all
partitions at 113.5 ps (limit 100 ps). The lane's own spread from its clock pin,
113 ps, is already over the skew limit, and its latest register at 310.5 ps
leaves the top 289 ps from the clock pin to the lane pins where the trunk and
H-tree take 330 to 349 ps. Neither can be met by the top's tree alone.

Global route left one gcell over capacity after 30 iterations
(``u_merge.link_row_start_q[4]`` at ``u_lane5``'s east edge). Repair at global
route brought flow-mode setup from -112.8 ps to -30.7 ps, where the worst path
is ``u_lane7/scan_in[0]`` from its port through the new port buffer. The
route stage now stops on any overflowed gcell, so the committed flow stops
there until the overflow is removed.

The repair's own timer then read no hold violation, but after the incremental
routes the stage's timing gate failed: setup -395.9 ps at SS in func and bist
(TNS -29,561 ps), hold -26.7 ps at FF and -6.8 ps at TT
(``reports/5_grt_timing.rpt``). The worst path, ``u_merge.beat_lanes_q[1]`` to
``read_beat_q[143]``, now carries ten hold buffers (about 330 ps). Two causes
are suspected and neither is confirmed: the hold buffers' nets had no global
route while repair ran, and hold was repaired in the shift mode at 10 ns,
blind to the 1 ns setup of the same paths. Hold repair in the flow mode at
1 ns, and setup repair again after the incremental route, are the next trial.
The tree step also crashed once inside ``clock_tree_synthesis`` while
balancing latency (signal 11), and passed on the next run.

Not done: detailed route, final reports, GDS and sign-off of this flow. The
``5_route`` and ``6_final`` files in the build folder are from the earlier
build and do not match these stages.
