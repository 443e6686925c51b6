Lane clock tree: SRAM clock pins on the register tree
=====================================================

The lane's latest clock sink sets much of the top's insertion delay (659.4 ps
against the 600 ps limit, runs/2026-12-24-top-rebuild.rst), so we tried
moving the six SRAM clock pins off the tree builder's macro branch and onto
the register tree, as is usual for SRAMs on this kit. Three trials ran
``flow/lane/cts.tcl`` in scratch copies on the lane's placed database of the
current build (``3_place.odb``, the port-buffer fix included), with the same
six threads. Figures are late arrivals at SS on placement parasitics,
measured per sink with ``test_mode`` free. None was routed.

Where the latency comes from
----------------------------

The clock gates, not the SRAMs, set the lane's insertion delay. A gated branch
is about 49 ps at the port, three levels of the macro tree to the gate's CLK
pin (153 to 204 ps), 34 to 41 ps in ``ICGx1`` and two gated levels (about
65 ps). The builder then pads the rest to match: four delay buffers at the
root of the register tree (about 80 ps) and up to six on an SRAM's branch
(about 130 ps on ``u_program``, which overshoots to 310.2 ps). Land's input
branch got no delay buffer in any run, and the SRAM bypass registers sit
inside the range.

Trials
------

.. list-table::
   :header-rows: 1

   * - Sinks (ps)
     - Current tree
     - SRAMs on own buffers at the nearest leaf
     - SRAMs on the nearest leaf net
     - Own buffers, at most two SRAMs a net
   * - Ungated registers
     - 269.6 to 301.0
     - 290.6 to 339.7
     - 285.7 to 325.0
     - 290.1 to 321.9
   * - Gated registers
     - 258.6 to 305.2
     - 279.2 to 317.3
     - 279.8 to 317.3
     - 279.8 to 317.3
   * - SRAM clock pins
     - 280.5 to 310.2
     - 299.5 to 347.2
     - 311.2 to 355.9
     - 320.8 to 351.8
   * - Hold buffers
     - 1,053
     - 885
     - 872
     - 987

Without the SRAMs on the macro branch the builder made the whole tree later
(the gates' CLK pins at 166 to 216 ps, five delay buffers at the register
root), and the SRAMs' own wires of 17 to 75 um added the rest. Setup stayed
positive in every trial (+11.8 to +14.5 ps in flow and bist against +2.0), and
hold at +6.0 ps. The current tree was kept.

Note that ``report_clock_latency`` takes its minimum column with the early
derate, so it reads 93.7 ps of skew where the late arrivals spread by
51.7 ps. Left for later: the gated branches themselves (a larger or LVT
clock gate, a flatter macro tree for the 25 gates) and the heavy level-2
buffer of the register tree (37 to 43 fF, 70 to 80 ps of slew).
