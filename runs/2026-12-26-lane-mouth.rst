Lane: bypass registers out of the channel mouths, and rails east of u_row1
==========================================================================

The clean run's lane (runs/2026-12-26-signoff-run.rst) kept 104 router markers,
94 of them where the channel between ``u_bank0`` and ``u_bank1`` opens into the
logic band, and read 0.635% of VSS drop against its 0.6% share. Two scratch
builds of its placement and route, outside the repository and beside the
release run's sign-off, tried a fix for each. Both started from that run's
``2_scan.odb`` (trial B) or ``2_pdn.odb`` (trial A) and ran the committed
stage scripts with the changes below, on four threads up to the tree and six
in the route stage, while two to three other jobs shared the machine.

Cause at the bank channel's mouth
---------------------------------

The placement stage moves each bypass register of the bank and table buffers
to the centre of the other cells on its data and output nets. Both nets meet
at the top of the channel, so most of the bank buffers' 128 registers landed in
the few microns above it. In the clean run's final lane the 100 um2 from x 22
to 32 um and y 42 to 52 um hold 380 cells on 55.6 um2, 70 of them bypass
registers; 4 um bins there reach 75 to 90% cell density, against 40 to 55% in
the rest of the band. The channel's own nets turn into the band at the same
place, on M2 and M4. The channel itself stays almost empty below its top 6 um:
its group's cells sit at its mouth and at its foot.

Change
------

In ``flow/lane/place.tcl``, after the registers' targets are found:

* each register goes to the nearest bin of 8 rows by 8 rows (2.16 um) whose
  cells, with the registers placed so far, stay within 55% of its area,
  searched in rings around the bin of its target, in the order of the
  registers' names;
* no register goes into a channel's mouth, the 8 um above the macros from 4 um
  west of the channel to 4 um east of it, nor into a channel or over a macro
  and its halo, where the legalizer would take it into the channel's group. A
  first version without this last rule placed registers in bins that straddle
  a macro's top edge; the legalizer moved them into the channel's group and
  back into the mouth.

All 224 moved registers found a bin, 185 of them outside their target's bin.
Trial B adds the grid change of the next section.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run
     - Trial A
     - Trial B
   * - Placed setup at SS (func)
     - +35.8 ps
     - +35.7 ps
     - +35.7 ps
   * - Cells, cell area and bypass registers in x 22 to 32, y 42 to 52 um (final)
     - 380, 55.6 um2, 70
     - not measured
     - 307, 33.4 um2, 9
   * - Setup after the tree (estimate)
     - +16.9 ps
     - +2.7 ps
     - +2.7 ps
   * - Hold buffers of the tree stage
     - 1,101
     - 1,188
     - 1,188
   * - Route stage's repairs, setup and hold (estimate)
     - +2.6 ps, +6.0 ps
     - -14.1 ps, +5.1 ps
     - +1.0 ps, +5.5 ps
   * - Markers after detailed-route iterations 0, 1, 3, 5 and 10
     - 13,228; 4,146; 1,462; 1,000; 711
     - 11,531; 2,739; 477; 105; 9
     - 12,318; 2,954; 651; 191; 84
   * - Markers at the end
     - 104 after 30 iterations
     - 3 after 30 iterations
     - 0 after 21 iterations
   * - Detailed route, wall time
     - 2 h 46 min on 13 threads
     - 1 h 11 min on 6 threads, shared
     - 1 h 2 min on 6 threads, shared

In trial A the bank mouth's markers were gone by the tenth iteration; the three
left after 30 iterations are M4 spacing and end-of-line errors beside
``u_row1``'s north-east corner (x 131.63 to 131.70 um, y 42.0 to 42.2 um),
where nets from the row channel cross the macro's top on M5 and step down its
east edge on the first two M5 tracks, joined by an M4 jog 70 nm from the
macro's M4 obstruction (``net3487``, ``net270``). The clean run's route had
markers at that corner too until its last iterations (76 after the fifth, 2 at
the end). Trial B, with the same placement, ended clean there.

The setup estimate after the tree fell from +16.9 to +2.7 ps, and the route
stage's repairs ended 1.6 ps (trial B) and 16.7 ps (trial A) lower than in the
clean run: the registers now stand further from their nets' centres.

Rails east of u_row1
--------------------

The lane's worst VSS drop, 4.45 mV at ``clkbuf_leaf_6_clk`` (135.2, 25.9 um),
lies on rails that start at x 133.17 um, 1.5 um east of ``u_row1``'s back edge.
The M5 pairs keep clear of the macros' pin edges, and since the row channel
grew to 16.2 um the first pair east of ``u_row1`` stands at x 132.75 to 133.09
um, just west of where the rails start, with only its M6 vias. The rails from
133.17 um therefore draw on the next pair at 138.15 um, and the drop map of the
clean run's sign-off (``ir/VSS.voltage.csv``) shows every cell on that 5 um
stretch at 4.41 to 4.45 mV.

``flow/lane/pdn.tcl`` now adds, for each macro whose back edge has rows
beside it within 2.5 um, one more M5 pair over the first microns of those
rows, its first strap 300 nm clear of the periodic pair beside it (x 133.47 to
133.81 um east of ``u_row1``), with its via stacks to the rails. A first
version with 50 nm of clearance lost its VSS strap, which pdngen dropped beside
the periodic pair's VDD strap. Trial B carries this change.

Trial B's sign-off
------------------

Trial B's route stage was followed by the lane's final stage and GDS merge, run
by hand in a clone of the repository at 0507bbd carrying both changes, and by
``signoff run signoff/rdec_lane.toml -j 3`` there (12:47:10 to 13:07:44 UTC), with the
pending rows of the clean run in place:

.. code-block:: text

   FAIL  lvs          7 of 8 items passed
           fail pending/shorts: nothing fails under the pending row rdec_lane:lvs:shorts: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row rdec_lane:routing:*: remove the row
   OPEN  electrical   13 of 19 items passed
           fail slew/func/SS: 4 pins over; worst _26772_/A2 0.4873 ns (at most 0.32), _26766_/Y 0.4392 ns
           fail slew/func/TT: 1 pins over; worst _26772_/A2 0.3486 ns (at most 0.32)
   OPEN  slack        48 of 54 items passed
           fail setup/func/SS: -0.002226 ns, _31533_/QN to u_bank0.u_macro/wd_in[53]; 1 of 6093 endpoints miss
           fail hold/func/FF: -0.002244 ns, u_resolve.result_value[18]$_DFF_P_/QN to u_row1.u_macro/wd_in[18]; 2 of 6093
           fail hold/shift/SS: -0.000773 ns, in_data[248] to u_land.in_data_q[248]$_DFF_P_/D; 1 of 10080
           fail hold/shift/FF: -0.002244 ns, ...; 7 of 10080 endpoints miss, by 0.005116 ns in all
   FAIL  ir           2 of 3 items passed
           fail pending/drop/VSS: nothing fails under the pending row rdec_lane:ir:drop/VSS: remove the row
   FAIL  drc          3 of 5 items passed
           fail pending/rule/M4.S.2: nothing fails under the pending row rdec_lane:drc:rule/M4.S.2: remove the row
           fail pending/rule/V4.S.1-2-3: nothing fails under the pending row rdec_lane:drc:rule/V4.S.1-2-3: remove the row
   SIGNOFF FAIL rdec_lane (not signed off): 22 passed; failed: routing, ir, drc, lvs; open: slack, electrical

Routing, LVS, DRC and IR drop pass in trial B: every one of those items fails
only on the clean run's pending row, which has nothing left under it. The
static drop is 0.54% on VDD and 0.48% on VSS (3.77 and 3.39 mV), both now at a
clock buffer at (102.8, 58.9) um, against 0.509% and 0.635% in the clean run.
Setup at SS misses by 2.2 ps at one endpoint (-34.9 ps and 7 endpoints in the
clean run), hold misses by 2.2 ps at FF and 0.8 ps at SS in shift, and 4 pins
stay over the slew limit at SS (worst 487.3 ps, 5 in the clean run). Those are
the figures that the lane's ECO stage, out of the chain, exists to repair.

Neither change is in release 1.0; both are committed after it, and the next
clean ``make signoff`` runs on them. The three markers of trial A at
``u_row1``'s corner did not recur in trial B, but nothing in the two changes
explains why, so they may come back in a later build.

Trial C: the route stage's repairs with a wire limit and margins
----------------------------------------------------------------

Trial B's last misses are on nets that its route stage repaired on global-route
parasitics and that read far worse once extracted. ``_26766_`` (``AO21x1`` in
the row channel at x 111.4 um, y 7.0 um) drives ``_26772_`` east of ``u_row1``
at x 145.5 um, so the net goes up the channel, over the macro's top and down
its east side, about 115 um, and reads 487 ps of slew at SS; three more such
nets leave the channel's foot the same way. Trial C ran the route stage again on
trial B's tree-stage database with three changes in ``flow/lane/route.tcl`` and
``flow/lane/repair.tcl``: wires cut at 80 um in the slew repair, and setup and
hold repaired with 10 and 12 ps of margin.

The slew repair found 458 long wires and inserted 1,057 buffers in four passes,
against 663 in trial B, and warned that wires under 151 um raise wire delay
(RSZ-0065). The repairs ended at setup +10.5 ps and hold +12.0 ps on their
estimates. The detailed route had finished its first iteration (12,180 markers,
against 12,318 in trial B) when trial C was stopped to free its six threads for
the next clean ``make signoff``, which carries all three changes of this record
(started 13:29:27 UTC at b458ae3); that run is the test of trial C's route.
