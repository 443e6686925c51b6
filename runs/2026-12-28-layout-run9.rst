Ninth layout: the mended RTL, bist_mode timed, shared bump array
================================================================

A layout of the tree from its RTL on, in /var/cache/rel11 with an empty
build (/var/cache/rel11_build), made stage by stage with make's own targets
while the RTL, the constraints and the grid were being changed, so it is not
one clean ``make signoff``. Make's stamps hash the content of every stage's
inputs, and each stage was run on the commits that were current when it
started; the ones after that changed no input of the lane's stages nor of the
top's stages from synthesis on:

- the lane from synthesis to its views on cf2ab15's lane inputs (bist_mode
  free in the functional and flow modes), eight threads;
- the top's synthesis on da985b4 (19 scan chains of its own), its floorplan,
  grid, placement and scan stitching on da985b4 with 3fb652d's grid (one 50 um
  bump array), five threads;
- the top's tree and route stages from 10:54 UTC, six threads, beside the
  lane's sign-off on four cores.

.. code-block:: text

   rdec_lane.1_synth .. 4_cts        06:49:25  06:57:22     8.0 min
   rdec_lane.5_route                 06:57:22  08:16:18    78.9 min (8 threads)
   rdec_lane.5_vt .. views           08:16:18  08:22:11     5.9 min
   rdec_top.1_synth                  09:33:02  09:34:09     1.1 min
   rdec_top.2_floorplan .. 2_pdn     09:34:09  09:37:52     3.7 min
   rdec_top.3_place                  09:37:52  10:00:23    22.5 min
   rdec_top.3_scan                   10:00:23  10:01:20     1.0 min

Lane
----

- Synthesis: the lane's RTL is unchanged, and so are its 17,980 cells.
- Tree stage: latency 170.4 to 247.2 ps, skew 76.9 ps (estimates). The flow
  mode now times bist_mode's paths as well; setup +14.0 ps and hold +6.0 ps
  after its repair in the flow and BIST modes.
- Route: the detailed route ended with **2 violations at one marker** after
  30 iterations, an M4 spacing and end-of-line rule of ``result_value[30]``
  against ``u_row1``'s west edge at (114.899, 38.016) um: a channel net that
  turns on the last M4 track beside the pin edge, between two pins, ends its
  line 13 nm from the macro. The north-west corner's shorts of the eighth run
  did not come back.
- Threshold-voltage stage on extracted parasitics: setup **+0.50 ps** at SS in
  func and bist, hold +6.47 ps at FF (func) and +6.20 ps (shift); no cell
  swapped. The eighth run read +6.8 ps; the functional mode now times the BIST
  paths and bist_mode's reset paths too.

Marker pass trials (not taken)
------------------------------

A stage after the route that takes the wires off the marked nets and routes
them again among the kept wires, with the clock nets under the spacing rule,
as ``flow/common/eco_route.tcl`` does for the ECO stages. Run by hand on this
run's ``5_route.odb`` at eight threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Result
   * - Marked net and 55 clock nets routed again
     - 2 violations after 30 iterations: the same net against the same edge,
       now at y 41.808 um, between ``we_in`` and ``ce_in``
   * - Also M4 closed 30 nm out from the edge between the two pins around the
       marker (48 nm left open beside each pin)
     - 8 violations at the 15th iteration: the net moved on to the next gap,
       and the wires to ``wd_in[63]`` and ``addr_in[0]`` broke spacing to the
       new blockage; stopped
   * - Every gap between ``u_row1``'s west pins closed on M4 (96 nm open
       beside each pin, 139 gaps)
     - 2 violations at the 14th iteration, now ``net1791`` at the macro's
       north-west corner (y 42.48 um), shorted into the closed strip; stopped

None gave fewer markers than the route, so no such stage is in the flow, and
the lane's route stands with its one marker.

Top
---

- Synthesis: 42,341 cells against the release's 38,828; the dispatch's
  sequence-number entries take most of the growth (4,693 generic gates for
  the module against 1,451, Yosys synth and abc on the module alone).
- Floorplan: the west region holds 12,556 cells (1,783 um2 in 3,565 um2) and
  the east 28,408 (5,240 um2 in 13,663 um2).
- Grid: 32 VDD and 31 VSS bumps on one 50 um array, 925 feed points; the
  sign-off's sources match ``bumps.csv`` (``bump_sources.py --check``).
- Placement and scan: setup -7.1 ps and hold +17.4 ps at the scan stage in the
  flow mode (the gate is -50 ps); the trial global route at placement ended
  with congestion reported. 51 chains of 806 to 818 flops, 1.49% apart. With
  18 top chains the first attempt stopped at 7.07%.

End
---

The session ended while the top's tree and route stages and the lane's
sign-off were running, and the machine was replaced before the next, so
nothing more of this layout was kept. The tenth layout
(runs/2026-12-29-layout-run10.rst) was made from an empty build instead.
