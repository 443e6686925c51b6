Top to detailed route and GDS
=============================

The top was rebuilt from synthesis with the committed flow (``make top-final``)
and reached GDS for the first time. The lane's final views were not ready when
it started, so every stage ran with the lane views written from the lane's
previous clock-tree database (``TOP_LANE_VIEWS`` pointed at a scratch copy).
Those views put the lane's clock pin to register at 198 to 258 ps at SS; the
final lane views say 198 to 334 ps. The build is therefore a first pass whose
timing does not yet rest on the final lane. Figures are from
``build/rdec_top`` (stage logs and ``reports/``).

Global route over the lanes
---------------------------

The global router blocks the layer above a block's obstruction to about half
over the block, and wholly when that layer is the top routing layer. The lane's
abstract obstructs M1 to M6, so with M7 on top the router saw no vertical
capacity over the lanes, and each net from one row channel to the next
overflowed M3 there. This was reproduced on a small die with one lane
(removing the M6 obstruction restored M7; deleting a master's obstruction box
in a session changes nothing, since the master keeps it). The global router now
gets M8 with an adjustment of 1.0, pin access and detailed route keep M2 to M7.

.. list-table::
   :header-rows: 1

   * - Run
     - Overflow
     - Time
   * - all layers 0.25, 30 iterations (previous session)
     - 1,376
     - 55 min
   * - per-layer adjustments, 10 iterations (previous session)
     - 702, of which 605 on five nets crossing a lane
     - 2.5 min
   * - with M8 at no capacity
     - 0 after 6 extra iterations
     - about 3 min

The first detailed route after that put 944 um of signal wire on M8, since
pin access had run with M8 open; with pin access before the layers change, M8
carries no signal wire.

Clock tree and timing
---------------------

The tree moves registers that the builder left more than 40 um from their
driver to a near leaf of the same subtree, bypasses buffers in front of clock
gates, and delays the lanes as a whole. At SS on placement parasitics:
insertion 591.4 ps (was 659.2), spread over all partitions 77.8 ps (was
188.8), 2,064 hold buffers (was 5,446).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup func (ps)
     - Hold (ps)
     - Notes
   * - placed, ideal clocks
     - -9.6
     - -5.9
     - second repair pass on the lanes' outputs (was -90.8)
   * - after the tree
     - +2.6
     - +4.3
     - 106,883 um2, 79% of the core with the lanes
   * - global route, after repair
     - +6.6
     - +4.7
     - 1,011 hold buffers, antennas 0
   * - final, extracted
     - -106.4
     - -21.3
     - parasitics lost on 182 clock nets (below)

Detailed route took 80 minutes and ended with one marker (M6 spacing at
``u_lane7``'s east edge). ``cts.tcl`` named each hand-placed clock buffer's
output net like the buffer, and such a net lost its parasitics in the SPEF
(STA-1652). With the nets renamed in a scratch session the extracted timing
read -120.6 ps setup (TNS -3,282 ps) and -20.0 ps hold, so extraction is far
worse than global route for the top; the clock arrives at 316 to 661 ps once
extracted, against 514 to 591 ps estimated at the tree. The cause is not yet
found. ``cts.tcl`` now names the nets ``<buffer>_out``, so the next build
starts again at the tree.

Checks on this build
--------------------

The floorplan and scan check (``flow/check/floorplan.tcl`` on
``6_final.odb``) passes every item: die 416.178 x 327.510 um, channels 11.86 to
11.99 um, strips 23.98 and 32.02 um, pins on their edges, 51 chains of 775 to
797 flops (2.84%), 14,725 of 14,725 top flops on the chains. It first failed
on coverage (14,725 of 14,734): the nine ``tck`` registers of
``rdec_test_sync`` have an asynchronous reset and were left off the chains with
the TAP, as the plan now says. SLVT share 11.50% (47,586 cells). The flow's own
static drop estimate (PSM with its default sources and activity) is about 7%
per rail, against the top's 1.8% share; it does not use the bump model that
sign-off uses.

``signoff run signoff/rdec_top.toml -j 8 --record`` on this build ended
SIGNOFF FAIL after 43 minutes. Passed:
lock, size, design, bench (16 of 16), coverage, mutants, grid, placement,
corners, exceptions, constrained, sdc. Failed or could not run:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - rtl, structure, crossings, equiv, power, ir, gatesim on the final
       netlist
     - could not run
     - Yosys cannot read a netlist in which the cell ``clock_east_1`` and a
       net share the name
   * - parasitics
     - 174 of 47,543 nets without parasitics
     - the same misnamed clock nets
   * - slack
     - setup -106.4 ps (SS, func and bist, 192 endpoints in the merge);
       hold -21.3 ps FF, -7.4 TT, -5.2 SS
     - earlier lane views, clock nets without parasitics, extraction far from
       global route
   * - electrical
     - 1,176 pins over 320 ps at SS, worst 475 ps
     - no slew margin at global route
   * - clocks
     - port skew 96.4 ps (limit 50); clock slew 262 ps on the TAP's ``tck``
       registers (limit 60)
     - ``u_merge.out_beat_q[544]`` late; the ``tck`` net has no tree
   * - macros
     - lane LEF differs from the final lane abstract
     - the top was built with the earlier abstract
   * - lvs
     - 3 shorts (``in_data`` pins of a lane, two groups of repair nets)
     - not yet traced
   * - routing
     - 1 marker (M6 spacing at ``u_lane7``)
     - a merge net against the lane's obstruction
   * - drc
     - 45 V1.S.3 markers in 278 of 1,386 windows
     - not traced at the top; the lane's are in its strap via arrays
   * - levels
     - the lane's report says FAIL
     - the lane's own misses

The goal of 32 input bytes a cycle stays open at 31.47. The exceptions check
passed, with the note that the ten-cycle paths to
``scan_out`` still need the project's proof or assertion.

Flat timing across the hierarchy (``make flat-timing FLAT_MODES=func
FLAT_CORNERS=ss``, both final netlists, each lane's SPEF by path) ran on this
build for the func mode at SS only; the other five sessions did not run.

.. code-block:: text

   PASS flat.func.ss.lanes 8/8
   FAIL flat.func.ss.parasitics 174 nets without 0 nets without
   FAIL flat.func.ss.setup wns -106.4 tns -6141.5 ps >=0
   FAIL flat.func.ss.hold wns -9.6 tns -19.0 ps >=0
   FAIL flat.func.ss.clock_skew 228.6 ps <100.0 ps
   FAIL flat.func.ss.clock_insertion 10340.5 ps at u_tap.bist_mask[5]$_DFFE_NN0P_/CLK <600.0 ps

The 174 nets without parasitics are the misnamed clock nets. The skew figure is
between ``u_land.in_valid_q`` and the clock pin of a lane clock gate that it
drives, 228.6 ps apart. The insertion figure is a fault of our own check: it
takes the TAP's falling-edge registers on ``tck`` (10 ns period) into the
core clock's insertion, so it cannot judge insertion until it keeps to
``clk`` and to the edge each register uses.
