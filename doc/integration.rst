Record decoder engine: integration
==================================

The card's ASIC carries two record decoder engines, one per host link. Each is
one hardened block (``rdec_top``) with eight decode lanes inside, a core clock
and a TAP clock, one supply pair, a JTAG TAP and its own scan chains. These notes give
what a chip team needs to place one engine beside the other and close timing,
power and test around both. Ports, frames and registers are defined in *Record
decoder engine: interface*, and the floorplan, clocking and budgets are derived
in *Record decoder engine: plan*.

``make handoff`` writes the views under ``build/handoff`` from the final
databases of both levels (the README lists them). The engine is not signed
off. Every figure below names the run that made it (the records in ``runs/``):
release 1.0, the clean ``make signoff`` of run 2026-12-26-signoff-run and its
hand-off, run 2026-12-26-handoff. Each build changes them: after a new ``make
handoff`` the figures are taken again from that build's records. Figures that rest on the SRAMs'
typical-only timing views are estimates.

Outline and pins
----------------

The engine is 427.302 x 329.130 um. Its abstract (``rdec_top.lef``) obstructs
every layer from M1 to M9 over the whole outline, so the chip routes nothing
across it. Signals inside use M2 to M7, and M8 and M9 carry the engine's own
power mesh. The north edge has no pins (run 2026-12-26-handoff, abstract of the
final top of run 2026-12-26-signoff-run).

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order from south to north or west to east
     - Layer
     - Position (um)
   * - West
     - ``s_axis_tdata[255:0]``, ``s_axis_tkeep[31:0]``, ``s_axis_tid[2:0]``,
       ``s_axis_tuser``, ``s_axis_tlast``, ``s_axis_tvalid``, ``s_axis_tready``
       (295 pins)
     - M4
     - y 120.9 to 219.7
   * - East
     - For slots 0 to 3, each slot's ``m_axis_tdata`` bits and then its
       ``m_axis_tkeep`` bits; then ``m_axis_tvalid``, ``m_axis_tready``,
       ``m_axis_tlast``, ``m_axis_tuser[55:0]``; then slots 4 to 7 (635 pins)
     - M4
     - y 12.4 to 316.7 (controls at 150.6 to 178.5)
   * - South
     - ``clk``, ``rst_n``
     - M5
     - x 0.97 and 2.94
   * - South
     - ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``
     - M5
     - x 5.96 to 9.80
   * - South
     - ``scan_en``, then ``scan_in`` and ``scan_out`` of the top's own chains
       (bits 50:32), in pairs
     - M5
     - x 27.9, then 37.5 to 397.5, spread under the lanes
   * - South
     - ``scan_in`` and ``scan_out`` of the lanes' chains (bits 31:0), in pairs
     - M5
     - x 200.6 to 206.7, at the spine's south end
   * - Top face
     - ``VDD``, ``VSS``
     - M9
     - seven 1.8 um straps of the bump's own rail under each bump, on one
       50 um array shared by both rails, and ten straps of the two rails in
       turn in each gap between bump columns

The west edge faces the host DMA and the east edge the row engine, as the
stream budgets below assume. Two engines therefore stack north and south, both
in R0. The bump arrays of both then stay on one 50 um grid when their origins
differ by a multiple of 50 um. Each engine alternates its rails in a
checkerboard, so the two engines' rails fall on one checkerboard of the package
only when their origins differ by an even number of pitches, for example
400 um, which leaves 70.9 um between the dies. At 350 um (20.9 um between the
dies) the second engine has VSS on the package sites where the first has VDD,
and the package's bump assignment must follow that. An MX copy would move the clock, JTAG and scan pins to its north
edge.

Supplies and power
------------------

The engine has one supply pair, ``VDD`` and ``VSS``, at 0.63 V (SS, 100 C),
0.70 V (TT) or 0.77 V (FF). Both rails share one array of bumps at the
package's 50 um pitch, so no two bumps stand closer than 50 um. The array has
9 columns and 7 rows, and the rails alternate in a checkerboard. Each 16 um pad
lands on M9 straps of its own rail only, and ``rdec_top_bumps.csv`` lists each
bump's feed points, the crossings of its rail's M8 and M9 straps under the pad,
in engine coordinates.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bumps
     - First bump (um)
     - Array
   * - ``VDD``
     - 32
     - about 14, 15
     - sites whose column and row numbers add up to an even number, the four
       corners among them
   * - ``VSS``
     - 31
     - about 14, 65
     - the other sites, 50 um from the nearest VDD bump

The specification allows 3% of static drop on each rail at 1.25 times the
higher of two loads, full-rate decode on all lanes or BIST on all 48 macros at
once (*Record decoder engine: plan*, Power grid and IR drop). At the measured
load that is 2.4%, shared as 0.6% in the lane and 1.8% in the top, since the
drops of the two levels add. The figures are from the sign-off reports of the
tenth layout (runs/2026-12-29-layout-run10.rst), the first built on the shared
bump array, and its scaled IR check (``flow/check/ir_scaled.py``).

.. list-table::
   :header-rows: 1

   * - Load
     - Engine power
     - How it is found
   * - Full-rate decode
     - 245.2 mW (8 lanes of 26.1 mW, 17.0 mW of it in each lane's macros)
     - sign-off power on the workload run's activity
   * - BIST on all 48 macros
     - 246.4 mW
     - 40 macros of 256x64 at 3 mW and 8 of 256x32 at 2 mW, with the decode
       run's logic power as the bound for the logic
   * - Design load
     - 308.0 mW
     - 1.25 times the higher load

.. list-table::
   :header-rows: 1

   * - Level
     - Share at the measured load
     - Measured drop
     - Drop at 1.25 times the load
     - Limit there
   * - Lane
     - 0.6%
     - 0.367% (the worse rail)
     - 0.458%
     - 0.75%
   * - Top
     - 1.8%
     - 1.563% on ``VDD``, 1.272% on ``VSS``
     - 1.954%
     - 2.25%

The engine's drop counts from its own bumps, so the drop in the package and
the bump connections comes on top of it.

Clock
-----

``clk`` enters at the southwest corner, the pin nearest the ASIC's PLL, and
has 2.40 fF at SS (the top's timing model, run 2026-12-26-handoff). A trunk
runs along the south ring to the spine and an H-tree serves the lanes (*Record
decoder engine: plan*, Clock tree). ``tck`` is asynchronous to ``clk`` and
needs no balancing.

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean arrival at the top's registers
     - Earliest to latest sink, flat: top
     - Earliest to latest sink, flat: lanes and SRAMs
     - ``tck`` sinks, flat
   * - SS
     - 524.1 ps
     - 462.7 to 613.9 ps
     - 489.3 to 572.4 ps
     - 289.4 to 355.4 ps
   * - TT
     - 424.7 ps
     - not measured
     - not measured
     - not measured
   * - FF
     - 374.5 ps
     - 323.2 to 443.3 ps
     - 327.5 to 400.0 ps
     - 207.6 to 248.9 ps

The mean arrivals are the sign-off command's, and the ranges come from flat
timing with every lane's netlist and parasitics, both of run
2026-12-26-signoff-run. The sign-off command reads 123.0 ps of skew and 74.2
ps of port skew among the top's own registers; flat, the skew between related
sinks is 117.5 ps at SS and 92.1 ps at FF, both inside the merge strip, and the
latest sink stands at 613.9 ps, over the specification's 600 ps. To balance the
two engines, the chip's tree delivers ``clk`` to both pins with equal delay
from the PLL, and any chip register that exchanges data with an engine is timed
against that engine's mean arrival. The top's timing model gives
``min_clock_tree_path`` and ``max_clock_tree_path`` of 454.9 and 604.5 ps
(rise) at SS (run 2026-12-26-handoff).

Port timing budgets
-------------------

Each budget is the delay outside the engine, counted from the clock's mean
arrival at the engine's registers. The hand-off SDC files name the register
that stands for it (``u_merge.g_lane[3].g_column[4].g_entry[0].entry_q[22]``)
as ``-reference_pin``. Inputs are driven by a ``BUFx4`` and outputs see 5 fF.
Uncertainty is 30 ps for setup and 10 ps for hold, with 5% OCV.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside, max and min
     - Notes
   * - Input stream, west
     - ``s_axis_*`` inputs and ``s_axis_tready``
     - ``clk``
     - 400 ps, 0
     - the host DMA is adjacent
   * - Output stream, east
     - ``m_axis_*`` outputs and ``m_axis_tready``
     - ``clk``
     - 500 ps, 0
     - the row engine is farther away
   * - JTAG, south
     - ``tms``, ``tdi``, ``trst_n``, ``tdo``
     - ``tck``
     - 8 ns (40% of 20 ns), 0
     - ``tdo`` changes on the falling edge of ``tck``
   * - Scan, south
     - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 40% of the period, 0 (4 ns in shift)
     - in ``func`` and ``bist``, ``scan_out`` paths get ten cycles, since the
       tester reads it only in shift and capture
   * - Core reset, south
     - ``rst_n``
     - ``clk``
     - 400 ps and at most 1 ns, no hold check, in ``func`` and ``bist``;
       the scan budget in ``shift``
     - counted from the clock's edge, not the mean arrival; asserted
       asynchronously and released through the synchronizer

The modes and their held controls are those of *Record decoder engine: plan*,
Test modes. The SDC file of each mode (``rdec_top_func.sdc``, ``_shift``,
``_bist``) holds the engine's sign-off constraints as the timer reads them on
the final database, with the reference register written out.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Leaves alone
   * - ``rst_n``, low, asynchronous assertion
     - 8 ``clk`` cycles with ``clk`` running
     - open frames, the lanes' banks and rows, the block sequence counter, the
       slot valid bits, the active slot, the sync marker and each lane's BIST
       status
     - the TAP, MODE and BIST_CTRL
   * - ``trst_n``, low, asynchronous
     - one ``tck`` period
     - the TAP (Test-Logic-Reset), MODE, BIST_CTRL and the BIST status
     - the core, unless ``bist_mode`` was set

At power-up both clocks run, both resets are held for at least their minimum
lengths, and then released. ``s_axis_tready`` and ``m_axis_tvalid`` are low
from the falling edge of ``rst_n`` until the release has passed the reset
synchronizer and the reset tree. Every schema slot is invalid after reset, so
the host loads configuration frames before the first block. In ``test_mode``
the synchronizer is bypassed and the tester drives ``rst_n`` as a scan input.
The details are in *Record decoder engine: interface*, Resets.

Test access
-----------

The TAP follows IEEE 1149.1, with a 4-bit instruction register that captures
``0001``. Unlisted instructions select BYPASS, and Update-IR and Update-DR act
on the falling edge of ``tck``.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Register
   * - IDCODE
     - 0001
     - 32 bits, ``0x1DEC0001``, selected after Test-Logic-Reset
   * - MODE
     - 0010
     - 2 bits: bit 0 ``test_mode``, bit 1 ``bist_mode``
   * - BIST_CTRL
     - 0011
     - 9 bits: bits 7:0 lane mask, bit 8 start
   * - BIST_STATUS
     - 0100
     - 128 bits, 16 a lane, read only
   * - BYPASS
     - 1111
     - 1 bit

.. list-table::
   :header-rows: 1

   * - Mode
     - MODE
     - ``clk``
     - ``scan_en``
   * - Functional
     - 00
     - 1.0 GHz
     - low
   * - Scan shift and capture
     - 01
     - 100 MHz on the core tree
     - high to shift, low for the capture cycle
   * - Memory BIST
     - 10
     - 1.0 GHz
     - low

The mode bits reach the core two to three ``clk`` cycles after the falling
``tck`` edge of Update-DR. Both bits set is not a test mode: every macro read
then returns its bypass register, and a BIST run reports a failure at address
0.

.. list-table::
   :header-rows: 1

   * - Chains
     - ``scan_in`` and ``scan_out`` bits
     - Flops a chain
   * - Lane ``k``, its chains 0 to 3 (32 chains)
     - ``4k+3`` to ``4k``
     - 806
   * - The top's own (19 chains)
     - 50 to 32
     - about 818

The top's own flops number 15,533 in the placed top of the current RTL, 19
chains of 817 or 818, within 1.5% of the lanes' 806. The scan flops (``SDFHx1``) have only an
inverted output, so the data inverts at every stage. A lockup latch
(``DLLx1``, transparent while ``clk`` is low) sits where a chain leaves a lane
and where it steps between clock branches, 34 in all (``scan_lockup_*``). The
tester samples ``scan_out`` no earlier than 60% into the cycle, which the 40%
output budget allows for. The TAP, the mode and reset synchronizers, the
static mode registers at each lane's boundary and the nine ``tck`` registers
that record which lanes a BIST run started are off the chains. Clock gates
take ``scan_en`` on their test enable. Shift, capture and unload of every chain
passed on the final netlists (run 2026-12-26-signoff-run).

Memory BIST
-----------

Each lane's controller runs March C- on its six macros in parallel, one access
a cycle, 2,560 accesses a macro, so a run lasts about 2.6 us at 1 GHz. A run on
every lane loads the grid with all 48 macros at once, the BIST load above.

1. Write MODE with ``bist_mode`` set (``10``). No transfer completes at or
   after the fourth ``clk`` edge after Update-DR, and a frame open then is
   lost.
2. Write BIST_CTRL with the lane mask and bit 8 set. The selected lanes start
   four to five ``clk`` cycles after Update-DR. A start without ``bist_mode``
   is ignored.
3. Read BIST_STATUS until every selected lane shows done. A lane's field reads
   zero until its done bit has passed the synchronizer into ``tck``.
4. Write MODE with ``00``. The functional logic leaves reset, and since a run
   overwrites every macro, all schema slots are invalid until the host loads
   them again.

.. list-table::
   :header-rows: 1

   * - Bits of lane ``k``'s field (``16k+15:16k``)
     - Meaning
   * - 0
     - done
   * - 1
     - fail
   * - 4:2
     - first failing macro: 0 bank 0, 1 bank 1, 2 program store, 3 default
       table, 4 row buffer 0, 5 row buffer 1
   * - 12:5
     - first failing address

The first failing read is reported, and where macros fail in the same cycle the
lowest number wins. The field keeps its value until the next start of that lane,
``rst_n`` or ``trst_n``. On the final netlists a stuck bit in lane 5, macro 3,
address 167 was reported as such, and the other lanes passed (run
2026-12-26-signoff-run).

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Sign-off of both levels
     - lane SIGNOFF PASS; top SIGNOFF FAIL on setup (-1.08 ps at SS, 2
       endpoints into lanes 3 and 7) and clock slew (3 pins, worst 618.9 ps)
     - 2026-12-29-layout-run10
   * - Clock tree across the partitions
     - flat skew 144.9 ps against 100 and insertion 620.6 ps against 600, both
       at registers of the top's reset and test synchronizers that stand in
       the west strip; flat setup -63.1 ps at SS into lane 3
     - 2026-12-29-layout-run10
   * - Lane timing model
     - optimistic by up to 71.8 ps of setup at SS on the link inputs
       (``in_data[209]`` of lane 2) and by up to 37.5 ps of hold
       (``out_credit`` of lane 2); its pins carry no slew limit
     - 2026-12-29-layout-run10 (its hand-off's ``lane_model.txt``)
   * - SRAMs
     - typical-only timing, so every figure that rests on them is an
       estimate; the kit has no layout for them, so they are empty cells in
       both GDS files
     - 2026-12-26-handoff
   * - Timing models
     - ``VDD`` and ``VSS`` are plain input pins without timing in both levels'
       models (``rdec_top_ss.lib``, ``rdec_lane_ss.lib``)
     - 2026-12-26-handoff
