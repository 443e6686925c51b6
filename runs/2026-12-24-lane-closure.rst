Lane closure pass: grid, shift hold, slew and port fixes
========================================================

The lane was rebuilt from the floorplan's grid onwards with the fixes traced
after the first sign-off run (runs/2026-12-24-lane-route.rst). Detailed routing
of that build did not converge, and a short diagnostic route placed the fault
at the port edge, where a buffer on every port had crowded the routing. The
port buffers were then cut to the ports that need one, and the lane was started
again from placement, routed and signed off. Figures are from ``build/rdec_lane`` and its logs unless a
scratch folder is named. Timing is at SS for setup and FF for hold.

Changes
-------

* ``pdn.tcl``: M2 rails over the M1 rails, and the M5 strap pair centred on
  the M1 track grid (offset 2.349 um, 1.631 um from the nearest macro pin
  edge), so the stack cuts line up with the router's pin vias.
* ``repair.tcl`` and ``report.tcl``: ``test_mode`` is free in the shift mode,
  since OpenSTA passes no clock edge through a clock gate whose enable is held
  at 1 and the bypass registers' chain paths were left untimed.
* ``route.tcl``: slew repaired to 70% of the limit at global route, and thin
  routing blockages on the tracks that graze the macros' top and side edges.
* ``cts.tcl``: after the tree, land's input branch is delayed by buffers ahead
  of its clock gate when it sits early among the port registers.
* ``place_repair.tcl``: port buffers (see below).

Build with a buffer on every port
---------------------------------

``buffer_ports`` put 355 buffers on the ports (267 inputs, 88 outputs).
Placement kept setup at +23.2 ps (func and bist; +39.2 before), at 55%
utilization. The first global route ended with 28 overflows (M2 10, M4 18),
all in the gcells 3 to 5 um inside the port edge; a trial on the clock-tree
database with the M4 adjustment at 0 instead of 0.05 had none.

The tree put the land input branch at 295.4 ps among other port registers at
273.4 to 304.9 ps, so no delay buffer was added (a trial on the earlier tree
had found the branch 32 ps early). After the tree: setup +21.3 ps func, +2.4 ps
bist, hold +4.2 ps in every mode, shift included. At global route: overflow 0,
250 slew violations at the 30% margin mended with 372 buffers and 150 resized
cells, then setup +0.6 ps (flow and bist) and hold +5.0 ps with 78 hold buffers.

Detailed routing did not converge, and was stopped at the 17th iteration:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Previous build
     - Every port buffered
   * - 1
     - 10,169
     - 12,640
   * - 4
     - 627
     - 2,769
   * - 15
     - 29
     - 973
   * - 16
     - not recorded
     - 917

Each iteration took about 12 minutes on eight threads. A diagnostic run of the
same stage (scratch folder, ``-droute_end_iter 4``) wrote its markers: 2,449,
of which 1,653 lie in the 14 um next to the port edge (x above 160 um), 224 in
the bank channel and 276 in the row buffer channel. 548 lie within 40 nm of a
rail row edge, about the share that a uniform spread gives, so the M2 rails
are not the cause. The kinds are end-of-line keep-out and shorts on M2 to M4.

Port buffers
------------

The sign-off's port check had named only ``in_valid`` and ``scan_out[0]`` to
``[2]``, each of whose nets reaches more than one pin. ``place_repair.tcl`` now
puts a buffer beside each port whose net has more than one pin: seven ports
(``bist_fail``, ``in_valid``, ``out_done``, ``scan_out[0]`` to ``[3]``). The
M4 adjustment is back at 0.05.

Rebuild with seven port buffers
-------------------------------

The lane was rebuilt from placement at 15:18 (``make lane-final``). Placement
held setup at +23.2 ps in the flow constraints (54.25% utilization; the
floorplan check passes every item on ``3_place.odb``). The tree again left the
land input branch without a delay buffer (295.9 ps against 273.4 to 302.7 ps).
Global route had no overflow at the M4 adjustment of 0.05; after repair there
(269 slew violations at the 30% margin, 381 buffers; 279 hold buffers), setup
was +1.5 ps in the flow and bist modes and hold +5.9 ps in every mode.

.. list-table::
   :header-rows: 1

   * - Detailed route iteration
     - Previous build
     - Every port buffered
     - Seven port buffers
   * - 1
     - 10,169
     - 12,640
     - 9,915
   * - 4
     - 627
     - 2,769
     - 352
   * - 10
     - not recorded
     - not recorded
     - 71
   * - 12
     - not recorded
     - not recorded
     - 38

Detailed routing ended after 30 iterations with 2 markers (16 in the previous
build), both on one M4 line end 13 nm from ``u_row1``'s west pin edge. The
final stage reads, on the extracted parasitics, setup -2.2 ps at SS (func and
bist, one endpoint: ``u_land.head_q`` to ``u_bank1.u_macro/wd_in[7]``) and
hold +3.3 ps at FF in every mode. The routed picture is ``runs/img/lane_final.png``.

Sign-off
--------

``signoff run signoff/rdec_lane.toml -j 8 --record`` on this build ended
SIGNOFF FAIL with 17 checks passed. Against the first sign-off run:

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - This run
   * - IR drop, VDD / VSS
     - 0.947% / 0.924%
     - 0.53% / 0.43% (pass, share 0.6%)
   * - V1.S.3 in the sampled windows
     - 40
     - 0 (pass)
   * - Shift hold at FF
     - -39.2 ps
     - pass
   * - Port register skew at SS
     - 63.8 ps
     - pass (under 50 ps)
   * - Ports without a buffer
     - 4
     - 0 (pass)
   * - LVS shorts
     - 5
     - 0 (pass)
   * - Router markers
     - 13
     - 2
   * - Slew over 320 ps at SS
     - 79 pins, 369 ps worst
     - 62 pins, 478 ps worst
   * - Setup at SS
     - +12.1 ps
     - -2.2 ps
   * - Mutants
     - 25 of 30
     - 28 of 30, 19 of 20 (pass)

New failures: structure, equiv and rtl. The port buffer step had moved the
port to a new net and left the cells on the old one, which the netlist names
like the port, so the buffers of ``in_valid`` and ``out_done`` drove the
port's own wire (drivers that fight, a loop through ``out_done``, and
``out_done`` and ``out_end`` different from the RTL). ``place_repair.tcl`` now
keeps the port on its net and moves the cells; the written netlist of the
stitched placement shows ``in_valid`` feeding its buffer and ``out_done``
driven by its buffer alone. The lane has not been rebuilt with that fix.

The slew misses grew although repair at global route aimed 30% under the limit;
those nets are not yet traced. Every remaining miss is in ``signoff/pending``.

Mutants
-------

With the bench's new BIST case in test mode, ``signoff run
signoff/rdec_lane.toml --only mutants`` caught 28 of 30 and 19 of 20 in control
logic (both pass). The survivors stay, each with its reason:

* ``rdec_fetch.v`` line 115, bank 0's write enable held during a read. The
  extra write lands on the word being read; the kit macro returns the old word,
  and each word of a block is read once, so it is never read back. Only a scan
  capture of the bypass register sees it.
* ``ram_256x32.v`` line 44, bit 22 of the program store's bypass fold. The
  program read bits above 14 reach only the BIST compare, and in a test-mode
  BIST run bank 0 fails at the same read and is reported first. Only a scan
  capture sees it.
* ``rdec_land.v`` line 267, a term of the parse queue's pending flag (control
  draw). With two credits the slot still holding a bank's data is the one
  writing, and its writes hold the bank port. The mutant starts the parse two
  cycles earlier and swaps the order of two blocks' last output beats; values
  do not change, and the specification leaves block latency and the order
  between blocks free.
