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

The sign-off run on this build stopped in its netlist checks (rtl, structure,
crossings, equiv) on the same naming fault: Yosys cannot read a netlist in
which a cell and a net share the name ``clock_east_1``.
