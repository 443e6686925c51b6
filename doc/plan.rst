Record decoder engine: plan
===========================

The record decoder engine turns container blocks of schema-encoded records into
rows of fixed 64-bit slots in the reader's field order. It sits on a
data-center streaming offload card, one engine per host link. Blocks and
configuration frames arrive on a 256-bit AXI4-Stream at the west edge. The top
checks each block's header and sync marker and hands the whole block to one of
eight identical decode lanes. A lane lands the block in one of its two bank
SRAMs, walks the writer-order fields with the resolution program of the block's
schema, and scatters the values into a row buffer. The top packs the finished
slots of all lanes onto a 512-bit AXI4-Stream at the east edge, tagged with
block sequence and record index.

The engine is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V,
100 C). Each lane is a hardened partition (``rdec_lane``), placed eight times in
the top (``rdec_top``). The ports, frame formats, register maps and the outcome
of every conflict are defined in *Record decoder engine: interface*. This
document covers the architecture, the budgets, the floorplan and the clocking.

Function
--------

Host software compiles a writer schema against a reader schema into a
resolution program: one 32-bit word per writer field, giving the field's type,
whether it is a nullable union, whether the reader skips it, and the reader
slot and type that receive it. The program, a default value for every reader
slot and the sync marker are sent as configuration frames on the input stream.
Four schemas can be resident at once (slots 0 to 3), and one of them is active.
Each block frame binds to the active slot when it opens.

Blocks may interleave on the input stream by ``s_axis_tid``, up to eight open
at once. The ingress decodes the block header (record count and byte size),
forwards the header and record bytes to the bound lane, and checks the 16-byte
sync marker itself. When the frame ends, it sends the lane a block end word with
the header figures and the check result, and only then does the lane parse.
Any framing or header error travels in that word, so the lane emits one output
beat with the error flag and no rows.

Sequence numbers wrap after 65,536 blocks, and a block can still be in flight
when its number comes round again, because its frame was left open or because a
long block is still draining at one slot a cycle. The dispatch therefore keeps
the number of each block from its binding until its last beat leaves the merge,
two entries a lane. A new block records the entries that hold its number, and
the merge grants none of its beats until those blocks are out, so the older block
always ends first on the output. The input is never held for this, since the
older block's own frame may still be waiting behind the new one. Two blocks
with one number never share a lane: a lane that holds the number of the next
take is not bound, because the lane's merge order is its block end order,
and a younger block that ended first there would wait behind the older one for
good. Waits can still close a loop through two lanes when a block that waits
ends ahead of an open frame in that frame's lane, and the older block it waits
for is held up behind a block that waits on that frame. Each such loop needs a
frame left open while tens of thousands of later frames pass, which the limits
of *Record decoder engine: interface*, Block frames, exclude.

A lane resolves one field per cycle. For each record it walks the writer fields
in order: zigzag varints, floats and doubles, booleans, nullable unions (the
branch index and the value in the same cycle), and strings and bytes, which are
passed on as an offset and a length into the block. Skipped fields are parsed
and dropped. Values are promoted to the reader's type (int to long, float or
double; long to float or double; float to double; string and bytes both ways)
and written into their reader slot. Slots that no writer field fills take the
slot's default. Finished rows drain one slot a cycle to the top, which packs
them back to back into 512-bit beats.

A block that fails a check ends with an error flag on its last output beat. The
engine never hangs on bad input: every block frame, however malformed, produces
exactly one last beat.

Throughput
----------

A lane parses one numeric field a cycle, so at the stated average of four bytes
a field it takes 4 bytes a cycle, and eight lanes take 32 bytes a cycle. This
is the full rate of the input stream.

The two banks of a lane alternate by block: one lands while the other is
parsed. A lane lands one 64-bit word a cycle into a single-port bank, so a
32-byte beat takes 4 cycles. Each lane has two landing slots and the top holds
two credits per lane. The credit loop (dispatch register, lane input register,
four word writes, credit register, top credit register, counter) is at most 8
cycles, so one lane can land 8 bytes a cycle. The input therefore reaches 32
bytes a cycle only when at least four block frames are interleaved beat by beat,
which is how the host DMA serves its channels. A stream of one frame at a time
runs at 8 bytes a cycle.

The block end word has its own field on the broadcast link and takes no
credit, so it goes out beside data beats and never takes a link cycle from
them. With four frames interleaved the input can then take a beat in every
cycle, and only the partial last beats of the frames keep it under 32 bytes a
cycle.

On the output side each lane sends at most one slot a cycle over a 64-bit row
link, and the top sends one 512-bit beat (eight slots) a cycle. Rows are packed
without padding and without header words, so the output keeps pace with eight
lanes.

The row link's credit loop is longer than the broadcast link's, because the
merge can close a beat only when the slot after it (or the block end) has
arrived, and it frees the beat's entries only when the beat is read out. Take a
lane that sends a slot every cycle and a merge that grants it at once:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - The lane spends a credit on the first slot of a beat
   * - 8
     - The lane spends a credit on the ninth slot
   * - 10
     - The ninth slot is in the lane's output register
   * - 11
     - It is in the merge's input register, which completes the beat, and the
       beat is granted
   * - 12
     - The beat is read out of the slot store
   * - 13
     - The first of its credits is in the merge's credit register
   * - 14
     - The lane has registered that credit and can spend it again

The beat's other seven credits follow one a cycle, as their slots did, so every
credit is away for 14 cycles, and one slot a cycle takes 14 credits. A lane
therefore starts with 14 credits, and the merge holds 16 slots a lane (columns
of 3, 3, 2, 2, 2, 2, 1 and 1) so that 14 slots in flight always find room. A
grant that waits behind another lane adds to the loop. The workload rows have 14
slots for 16 fields, so a lane that parses one field a cycle needs 0.875 slots a
cycle. With 12 credits, as first built, the input register cut the workload
figure from 31.47 to 30.06 bytes a cycle.

The throughput figure ``input_bytes_per_cycle`` is measured by the workload run
of the bench. Its 128 block frames arrive four at a time, interleaved beat by
beat at full rate, and their fields average exactly 4.00 bytes. Every frame is
61 to 64 whole beats long, so the input can carry 32 bytes in every cycle and
only the engine can hold the figure below that. The figure counts block-frame
bytes accepted on the input over a window that opens when the first beat of the
17th block frame is accepted (all eight lanes have then received two blocks
each, so the pipeline is full) and closes when the first beat of the last block
frame is accepted. The window excludes the first blocks, which see idle lanes,
and the drain after the last input beat, which no input can fill. The target is
4 bytes a cycle per lane, 32 at eight lanes. The same run gives the switching
activity for power.

The ``random_sizes`` run sends the same interleaving with blocks of any size up
to the bank, and gives ``input_bytes_per_cycle_random`` over the same window.
Most of its frames end in a partial beat, and its window holds 215,127 bytes in
6,771 beats, so even with the input ready in every cycle it cannot pass 31.77
bytes a cycle.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Job
   * - top
     - ``rdec_ingress``
     - Input register and skid at the west pins; state for eight open frames;
       header decode, marker check, configuration decode, slot valid bits
   * - top
     - ``rdec_dispatch``
     - Round-robin binding of blocks to lanes with a free bank; bank busy bits;
       credits; sequence numbers in flight and the merge's output holds; the
       broadcast link registers, in the west strip beside the ingress
   * - top
     - ``rdec_merge``
     - Row-link input registers and FIFOs, block tags, packing of slots into
       512-bit beats, round-robin per beat, output register and skid at the
       east pins
   * - top
     - ``rdec_tap``
     - IEEE 1149.1 TAP with the MODE, BIST_CTRL and BIST_STATUS registers
   * - top
     - ``rdec_test_sync``
     - Synchronizers between ``tck`` and ``clk`` for the modes, BIST start and done
   * - top
     - ``rdec_reset_sync``
     - ``rst_n`` synchronizer with asynchronous assertion
   * - lane
     - ``rdec_land``
     - Two landing slots; writes beats into the bank named by the top; credits;
       block state per bank and the parse order
   * - lane
     - ``rdec_fetch``
     - Reads the parsing bank ahead of the parser; 24-byte window
   * - lane
     - ``rdec_parse``
     - The next-field loop: window byte select, continuation scan and length
       add in one cycle
   * - lane
     - ``rdec_resolve``
     - Type promotions, pipelined
   * - lane
     - ``rdec_rows``
     - Scatter into the row buffers, default and null fill, drain onto the row link
   * - lane
     - ``rdec_program``
     - Program store and default table writes from configuration beats
   * - lane
     - ``rdec_mbist``
     - March C- on the lane's six macros

Memories
--------

Each lane holds six single-port SRAMs from the kit, 48 in the engine.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Size (um)
     - Per lane
   * - Block banks 0 and 1
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2
   * - Program store, 4 schemas x 64 fields x 32 bits
     - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
   * - Default table, 4 schemas x 64 slots x 64 bits
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 1
   * - Row buffers 0 and 1
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - 2

A bank of 256 words holds 2048 bytes, which is why the header and records of a
block are limited to 2048 bytes. The sync marker is checked in the ingress and
never landed. Every macro sits behind a wrapper (``ram_256x64``,
``ram_256x32``) with the BIST multiplexer and, in ``test_mode``, a bypass
register that captures the functional address, enables and data (folded into
the data width) and drives the read data, so scan reaches the logic on both
sides of the macro. The macros have typical-only Liberty (clock to output
218 ps, setup and hold 50 ps), so their timing carries a 10% derate and every
figure that rests on them is an estimate.

Clocks and resets
-----------------

The core clock ``clk`` runs at 1.0 GHz in functional and BIST modes and at
100 MHz in scan shift. The TAP clock ``tck`` runs at 50 MHz and is asynchronous
to ``clk``. All crossings go through two-flop synchronizers in
``rdec_test_sync``: the MODE bits and the BIST start toggle into ``clk``, and
each lane's BIST done into ``tck``. The lane mask and the BIST status are held
stable while the synchronized control crosses, so they are sampled as
qualified data.

``rst_n`` asserts asynchronously through two ``DFFASRHQNx1`` flops and
releases synchronously. The core uses synchronous reset behind that
synchronizer, because ASAP7 scan flops have no asynchronous reset, and a
registered reset tree carries it to the top units and the lanes. Both stream
handshakes are gated by the synchronizer's output directly, so they close at the
reset edge. They are also gated by the reset register of the unit behind the
port and by the synchronized ``bist_mode``, so that no transfer completes in a
cycle in which that unit is in reset or is about to enter it. The minimum
reset length of 8 cycles covers the synchronizer (2), the reset tree (2) and
the lane's input register, with margin. ``trst_n``
resets the TAP asynchronously and needs one ``tck`` period.

While ``bist_mode`` is set the functional logic of the top and the lanes is held
in reset, so no half-landed block survives a BIST run, and the schema slots
become invalid. A block that arrives before the next configuration therefore
ends with the invalid-slot error instead of decoding with a cleared program.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Held by case analysis
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 1.0 ns, ``tck`` 20 ns
   * - ``shift``
     - ``test_mode`` = 1, ``bist_mode`` = 0
     - ``clk`` 10 ns, ``tck`` 20 ns
   * - ``bist``
     - ``scan_en`` = 0, ``test_mode`` = 0, ``bist_mode`` = 1
     - ``clk`` 1.0 ns, ``tck`` 20 ns

In ``shift`` the scan enable is left free, so one mode times the shift paths,
the capture cycle (``test_mode`` high and ``scan_en`` low, where the macro bypass
registers feed the logic) and the ``scan_en`` net itself, all at 10 ns and for
hold.

In ``func`` ``bist_mode`` is left free. A MODE write can raise or drop it in any
cycle, and a write followed at once by ``trst_n`` can give a pulse of a single
``clk`` cycle, which the units and every lane must take on the same edge. With
the case analysis lifted, ``func`` times in one cycle, for setup and hold, the
paths from the top's ``bist_mode`` synchronizer to ``unit_rst_n_q``,
``merge_rst_n_q``, the stream handshakes and each lane's ``bist_mode`` pin, and
in each lane from ``u_static_bist_mode`` through ``functional_rst_n`` to every
functional flop and to the memories' controls. It then also times the BIST
paths at 1 ns, which ``bist`` times on their own. The layout flow's mode leaves
``bist_mode`` free as well, so placement and repair see these paths.

Full scan uses ``SDFHx1`` flops, which have only a QN output, so chains invert
at every stage. Each lane has four chains stitched in placement order, of 806
flops in the placed lane. The top's own flops, 15,533 in the placed top with
the sequence-number entries, make 19 chains of 817 or 818. With 18 or 20 chains
the lengths would differ by more than 3%. Lockup latches
(``DLLx1``) sit where a chain leaves a lane and where it crosses between clock
branches. The registers that hold ``test_mode`` and ``bist_mode`` (the
synchronizers in the top and the static registers at each lane's boundary),
the reset synchronizer and the TAP are kept off the chains, so the modes stay
constant through shift and capture. The nine ``tck`` registers of
``rdec_test_sync`` that record which lanes a BIST run started are reset by
``trst_n``, like the TAP, and stay off the chains with it, since no scan flop
of the library has an asynchronous reset. In ``test_mode`` the reset synchronizer is
bypassed, so the tester drives reset from ``rst_n``. Clock gates are ``ICGx1``
with ``scan_en`` on their test enable.

Each lane's BIST controller runs March C- (10N: 2,560 accesses a macro) on all
six macros in parallel at speed and records the first failing macro and
address. The TAP starts the controllers through BIST_CTRL and reads their
status through BIST_STATUS. Read data is compared in two registered steps,
each 16-bit group first and then the groups of each macro, because a 64-bit
compare in the cycle of the read missed 1 ns by about 120 ps at global route.

Floorplan
---------

Lane
~~~~

The lane's six macros take 3,862 um2 (five of 702 um2 and one of 351 um2). The
lane's standard cells are estimated at 24,000, about 2,900 um2 at an average of
0.12 um2 a cell. At the starting utilization of 52% (cells and macros over the
core, the definition used by the flow and the sign-off), the core needs
13,000 um2, which at 2.5:1 gives about 182 x 73 um.

The macros stand in one row along a long edge, in three pairs. The kit macros
have all their pins on the west edge in M4, so each pair is mirrored and both
pin edges face a shared channel. The row buffers are nearest the port edge,
then the default table and program store, then the banks. The bank channel and
the program and table channel are 10.8 um wide; the row buffers' channel is
16.2 um, since its nets turn east at its mouth into the band where the row link
runs to the ports, and the lane of the frozen RTL kept nearly all its detailed
route markers there at 10.8 um (runs/2026-12-26-lane-build.rst). The macro row is 42
um deep, which leaves a 31 um band of logic along the other long edge and a
region at the port edge. The ports are on the short edge that faces the spine,
in M4. Lane signals use M1 to M5. The grid uses M1 and M2 rails, M5 straps
(which also meet the macros' M4 supply pins) and M6 straps, and the lane's
supply pins are on M6. The lane's abstract obstructs M1 to M6 over its whole
outline, its pins included, so the top crosses a lane only on M7. The M2 rails
double the rails' conductance in the logic band above the macros, where the
current runs along the rails between straps 5.4 um apart. With M1 rails alone,
the lane's first sign-off run (2026-12-24) read 0.95% of drop against its 0.6%
share. The M5 pairs stand where they keep clear of the macros' pin edges, so
the rows that start beside ``u_row1``'s back edge get one more pair over their
first microns; without it those rails drew on a pair 5 um in, and the lane of
the first clean ``make signoff`` read 0.635% on VSS there
(runs/2026-12-26-lane-mouth.rst).

The wrappers' bypass registers have no pin on a macro. The row buffers' stay in
their channel. The bank and table buffers' move after global placement to the
centres of their nets, but no further than the nearest 2.16 um bin whose cells
stay within 55% of its area, and never into a channel, over a macro or into the
8 um above a channel's mouth, where the channel's nets turn into the band. At
their nets' centres they had filled the bank channel's mouth to 75 to 90%, and
the detailed route kept 94 markers there; under the cap a scratch route of the
same lane ended with none (runs/2026-12-26-lane-mouth.rst).

The macros stand at x = 864 nm + k * 48 nm and the M5 tracks at
12 nm + k * 48 nm, so each macro's west edge has an M5 track 36 nm outside it.
A via from M4 to M5 on that track ends its M4 13 nm from the macro's M4
obstruction, which the spacing and end-of-line rules forbid, and the detailed
router left one such via in each of the ninth and tenth layouts. A stage after
the route (``flow/lane/edge.tcl``) closes that track beside every side edge
and routes the nets that used it again; in the tenth layout that was one net,
routed clean (runs/2026-12-29-layout-run10.rst).

Top
~~~

The top places two columns of four lanes. The west column is placed R0 and the
east column MY, so every lane's port edge faces the vertical spine between them.

.. list-table::
   :header-rows: 1

   * - Direction
     - Pieces
     - Size (um)
   * - Width
     - west strip 24, lane 174, spine 12, lane 174, east strip 32
     - 416
   * - Height
     - south ring 12, four lanes of 70, three row channels of 12
     - 328

The sizes are those of the placed lane (174.1 x 69.9 um with its margins), so
the die is 416.2 x 327.5 um. The spine, the row channels and the south ring are
the channels between lanes, and each is at most 12 um wide. The two strips lie
between the lanes and the die edge. The west strip holds the ingress and the
dispatch in a band centred on the middle row channel, with the input pins
spread along the band. Only the registered broadcast bus leaves the band, east
along the middle row channel to the spine and then up and down it to the lanes'
port edges. The east strip holds ``rdec_merge`` and the output register. With
about 8,800 flops the merge does not fit a channel, and at 24 um its gather
from the eight row links overflowed the strip's vertical tracks. Row links
leave the lanes at the spine and run east through the row channels and the
south ring to the merge, and the output pins are spread along the east edge.
Every net between the lanes' rows and the merge enters the east strip at the
end of a channel, so the last 12 um of each channel there has no rows, which
keeps the strip's own cells out of those mouths. JTAG and scan pins are on the
south edge and the clock pin is at the southwest corner. Top signals use M2 to
M7, and M7 may cross the lanes. M8 and M9 carry only power.

Power grid and IR drop
----------------------

The static drop limit is 3% of the supply on each rail at 1.25 times the higher
of two loads: full-rate decode on all lanes, or BIST on all 48 macros at once
(each active ``256x64`` counted at 3 mW and each ``256x32`` at 2 mW). Since the
sign-off measures the drop at the workload's own power, the limit at that power
is 3% / 1.25 = 2.4%. The drops of the two levels add, so the budget is shared:
0.6% in the lane and 1.8% in the top.

The BIST load is 48 macros (40 at 3 mW and 8 at 2 mW, 136 mW) plus the logic
that runs the march. It is compared with the decode load measured by the
sign-off's power check, and the drop is scaled to the higher of the two.

Loads
~~~~~

The final top's sign-off power check measured 248.3 mW at decode (run
records, top detailed route, final stage and sign-off of both levels): 26.1 mW
in each lane (17.0 mW of it in the lane's macros) and 39.3 mW in the top's own
cells. The BIST load is the 136 mW of the macros plus the same logic (9.1 mW a
lane and the top's 39.3 mW), 248.3 mW, so the two loads are equal and the
factor is 1.25. The sign-off solves the drop at the typical corner,
0.7 V.

.. list-table::
   :header-rows: 1

   * - Current per rail
     - At the measured load
     - At 1.25 times the higher load
   * - Whole top
     - 355 mA
     - 443 mA
   * - One lane
     - 37.3 mA
     - 46.6 mA
   * - One VDD bump, die average (32 bumps)
     - 11.1 mA
     - 13.9 mA
   * - One VSS bump, die average (31 bumps)
     - 11.4 mA
     - 14.3 mA
   * - One bump of a rail over a lane (5,000 um2 at 2.14 W/mm2)
     - 15.3 mA
     - 19.1 mA

The top's share of 1.8% is 12.6 mV at the measured load.

Bumps
~~~~~

The package's bump array has a 50 um pitch, and both rails share it, so no
two bumps of either rail stand closer than 50 um. Centred on the 427.2 x
329.1 um die and at least 12.5 um inside its edges, the array has 9 columns
(x 13.6 to 413.6 um) and 7 rows (y 14.6 to 314.6 um), 63 sites. The rails
alternate in a checkerboard: VDD takes the sites whose column and row numbers
add up to an even number, with the four corners (32 bumps), and VSS the other
31. Each rail's bumps then stand 70.7 um apart on the diagonal, and every
column and every row carries both rails.

The checkerboard was chosen because the lanes draw their current on their
centre lines (Sizes, below), and M8 is the only layer that carries it east and
west. In a checkerboard every column has bumps of both rails, so each rail
reaches a column 2.9 um from the west lanes' line and 17.2 um from the east
lanes'. With whole columns of one rail, the other rail's columns would stand
100 um apart and up to 50 um from a lane's line. Alternating rows put only VDD
on the north and south edges and give 36 and 27 bumps. The first VDD bump is at
about (14, 15) um and the first VSS bump at about (14, 65) um.

The specification gives no pad size. We take a pad of 16 um that lands on M9
straps of its own rail only, and the sign-off is fed at the crossings of those
straps with M8 straps of the same rail under the pad, 15 for most bumps and 10
for the four VSS bumps of the south row (925 in all). ``flow/top/pdn.tcl``
finds these crossings on the built grid, stops if a pad covers an M9 strap of
the other rail or has no crossing of its own, and writes them to
``bumps.csv``. The configuration's ``[power]`` sources are generated from that
file.

Path resistances
~~~~~~~~~~~~~~~~

The sign-off's drop analysis takes 0.40 ohm a square on M7, M8 and M9 and 0.38
on M6, as its script in the run folder sets them (the sign-off command's notes
on ASAP7 give M9 as 0.4 ohm a square). The vias are the kit's, 8.2 ohm a cut on
V6 and V7 and 6.3 on V8. The extraction rules give M8 and M9 8.4e-3 and
8.9e-3 kohm/um at their 0.04 um minimum width, which is 0.34 and 0.36 ohm a
square, so the figures below are on the safe side for those two layers.

.. list-table::
   :header-rows: 1

   * - Element
     - Size
     - Resistance
   * - M9 under a bump
     - 7 straps of 1.8 um, 2.8 um apart, 47.6 um long
     - 0.032 ohm/um along the column
   * - M9 in a gap between bump columns, one rail
     - 5 straps of 1.8 um, 5.6 um apart
     - 0.045 ohm/um
   * - M8 mesh of one rail
     - 1.8 um straps every 5.6 um
     - 0.22 ohm/um a strap, 1.24 ohm a square across the die
   * - V8 array
     - 16 x 16 cuts at 0.114 um
     - 0.025 ohm
   * - V7 array
     - 7 x 23 cuts at 0.078 um
     - 0.051 ohm
   * - M7 strap
     - 0.544 um
     - 0.74 ohm/um
   * - V6 array on a lane pin
     - 7 x 4 cuts at 0.078 um
     - 0.29 ohm
   * - Lane M6 supply pin
     - 0.288 um, 13 a rail, 172 um long
     - 1.32 ohm/um

Sizes
~~~~~

The drop analysis treats each lane as one load joined to the middle of each of
its 13 M6 pins a rail, so a lane's whole 37.3 mA runs along the pins to the
lane's centre line, 2.9 mA a pin. The current map of the final top's sign-off
shows it: in ``u_lane6`` the current of every VDD pin converges on x 297.1 um.
This sets the grid.

* Pins. A VSS and a VDD strap on M7 stand 0.31 um either side of each lane
  column's centre line (x 110.8 and 296.4 um). A pin's current then crosses
  0.41 ohm of pin and 0.29 ohm of via, 2.0 mV. The stock straps stood 1.2 to
  4.2 um from that line, up to 5.9 ohm and 17 mV a pin where one strap fed it.
* M7. Every M7 strap meets an M8 strap of its own rail every 5.6 um, so no pin
  is more than 2.8 um of M7 from the mesh, and the nearest regular straps of
  each rail, 1.5 to 3.9 um away, share the load. Pin, vias and M7 together take
  about 3 mV.
* M8. A lane's current reaches its centre line sideways on M8 alone, since M7
  and M9 run north to south. M8 carries only power, so it is filled: 1.8 um
  straps 1 um apart, VDD and VSS in turn, 32% of the layer a rail, below the
  layer's limit of 2 um. The nearest bump columns stand 2.9 and 47.1 um from
  the west lanes' centre line and 17.2 and 32.8 um from the east lanes', for
  both rails. Over a row of lanes (82.2 um) the two nearest columns of the east
  lanes give 0.17 ohm in parallel, 6.4 mV at a lane's 37.3 mA, and those of
  the west lanes 0.04 ohm, 1.5 mV. The mesh is phased so that a VDD strap runs
  through the first bump row, and it starts a whole pitch below that row, so
  the pads of the south row have M8 straps of their rail on both sides.
* M9 under the bumps. A column holds bumps of both rails, so no strap can run
  its whole length. Each bump has seven 1.8 um straps of its own rail, 18.6 um
  wide and 47.6 um long, which end 2.4 um short of the next bump's straps and
  carry V8 arrays onto every M8 strap of their rail. A 16 um pad covers five
  of them and no strap of the other rail. pdngen cannot cut a strap by net, so
  ``flow/top/pdn.tcl`` draws these straps itself, with pdngen's own V8 array,
  and extends the M8 straps to reach the outer ones at the die's east and west
  edges.
* M9 between the columns. Each 50 um gap holds ten 1.8 um straps, VDD and VSS
  in turn, 2.2 um clear of the straps under the bumps, so that both rails run
  north and south past the bumps of the other rail. pdngen drops a strap that
  stands 1 to 2 um from a strap of another call, so each gap is one call.

For the separate arrays of the last layout (each rail with its own 50 um array,
VSS offset by half a pitch) this model gave 6.9 mV of M8 for the west lanes'
VSS, and that layout measured 7.55 mV there, so pins, vias, M7 and M9 took
about 0.6 mV. In the shared map a rail's bumps in one column stand 100 um
apart, and a lane row of 70 um holds one or two of them, so its current also
runs north and south over M9 to the nearest bump. That part is spread over the
mesh and is not estimated by hand. It is taken from the drop analysis of the
built grid (Shared array, below), which gives 2 to 2.5 mV more than the M8 term
in the east lanes.

Every M7 strap is 0.544 um wide, the widest in the layer's width table. M7
keeps a strap every 5.4 um, VDD and VSS in turn, as the stock grid had, and the
regular straps take the phase that stands farthest from the two pairs. V6 and
V8 keep the cut pitches that the deck needs (0.078 and 0.114 um).

A lane's real current is spread over its area, and the lane's own analysis
takes it from ideal M6 pins. Between two top straps of a rail 10.8 um apart a
pin's own share drops 0.3 mV more, which the top's analysis does not see and
the margin covers.

Cost on M7
~~~~~~~~~~

A 0.544 um strap blocks about 11 of M7's 0.064 um tracks, and a pair about 21.
The grid has 79 regular straps and the two pairs, about 930 of the die's 6,690
M7 tracks (13.9%), against 80 straps and 900 tracks (13.5%) in the stock grid.
The pairs take 21 tracks in each lane column, over the lanes and the channels
alike. With a regular strap every 10.8 um instead, about 500 tracks (7.5%)
would do, at the cost of 0.3% of drop (below).

Measured
~~~~~~~~

The grid of separate arrays was built on a copy of the routed final top, its
old grid removed, and only the sign-off's drop check was run (run records, top
power grid sized for the drop share). The top's signal wires were kept, so some
overlap the new straps; that does not change the drop analysis.

.. list-table::
   :header-rows: 1

   * - Grid and sources
     - VDD
     - VSS
   * - Stock grid, whole M9 stripes (final top's sign-off)
     - 5.59% (39.1 mV, ``u_lane6``)
     - 6.64% (46.5 mV, ``u_lane3``)
   * - Stock grid, one point a bump
     - 5.60% (39.2 mV, ``u_lane6``)
     - 6.66% (46.6 mV, ``u_lane3``)
   * - Separate arrays, 16 um pads
     - 1.02% (7.15 mV, ``u_lane7``)
     - 1.07% (7.50 mV, ``u_lane0``)
   * - Separate arrays, one point a bump
     - 1.64% (11.5 mV, ``u_lane7``)
     - 1.77% (12.4 mV, ``u_lane3``)
   * - Separate arrays, M7 every 10.8 um, 16 um pads
     - 1.18% (8.25 mV, west strip)
     - 1.37% (9.61 mV, west strip)

Fed at one point a bump, as if the pad had no size, the same grid still meets
the share, but with no margin on VSS. The last full layout with separate arrays
(run records, eighth clean run) measured 1.355% on VDD (9.48 mV at the spine's
clock cell ``clock_spine_delay_0_2``, x 199.4, y 133.9 um) and 1.079% on VSS
(7.55 mV at ``u_lane3``). Those figures rest on 111 bumps, about 1.8 times what
the package's array holds over this die.

Shared array
~~~~~~~~~~~~

The shared array has not been through a full layout yet. Its figures below are
estimates from the analysis of the sign-off (the same solver, resistances and
pad feed points) run on the grid stage's database. Each lane draws its own
run's 26.04 mW, and the placed top's cells draw the top's 36.3 mW of the last
layout, shared in proportion to cell area. On the old map the same analysis
gives 7.10 mV on VDD and 7.55 mV on VSS in the lanes, the last layout's figures
to within 0.05 mV.

.. list-table::
   :header-rows: 1

   * - Map (grid stage, estimate)
     - VDD
     - VSS
   * - Separate arrays, 63 and 48 bumps
     - 1.01% (7.10 mV, ``u_lane4``)
     - 1.08% (7.55 mV, ``u_lane3``)
   * - Shared checkerboard, 32 and 31 bumps
     - 1.18% (8.25 mV, ``u_lane7``)
     - 1.26% (8.85 mV, ``u_lane6``)
   * - Checkerboard with VSS on the even sites
     - 1.20% (8.41 mV, ``u_lane6``)
     - 1.10% (7.73 mV, ``u_lane4``)
   * - Alternate columns, 35 and 28 bumps
     - 1.21% (8.44 mV, ``u_lane4``)
     - 1.99% (13.9 mV, ``u_lane0``)

Alternate columns miss the share on VSS, as the M8 model predicts. VDD takes
the even sites because its worst cells are the spine's clock cells, and the
even sites put a VDD bump 24 um from them (x 213.6, y 114.6 um). With VSS on
the even sites the spine's worst VDD cell in the analysis reads 0.4 mV more.
The clock cells' own drop is local and stays as measured: a 1 mW cell at
``clock_spine_delay_0_2``'s place reads the same drop on both maps to within
0.03 mV, and the mesh there rises by 0.1 mV (the spine's worst cell in the
analysis, 1.10 to 1.20 mV). The expected figures of the next full layout are
therefore:

.. list-table::
   :header-rows: 1

   * - Rail
     - Expected at the measured load
     - At 1.25 times the higher load
     - Limit there
   * - VDD
     - about 1.37% (9.6 mV at the spine's clock cells, 8.25 mV in the lanes)
     - 1.71%
     - 2.25%
   * - VSS
     - about 1.26% (8.85 mV in ``u_lane6``)
     - 1.58%
     - 2.25%

A spine cell where the seventh run peaked (x 198.45, y 153.9 um) sees 0.4 ohm
more to the bumps than on the old map, so a cell there drawing 1.4 mA would
read 0.6 mV more. The figures are measured by the sign-off of the next full
layout and scaled by ``flow/check/ir_scaled.py``.

Clock tree
----------

The core clock enters at the southwest corner. A trunk runs in the south ring
channel to the spine, up the spine to the centre crossing, and from there an
H-tree serves the eight lane clock pins, at the middle of each lane's spine
edge. The top's register groups (ingress and dispatch in the west strip, merge
in the east strip) hang off branches whose delay matches the H-tree branch plus
the lane's pin-to-register latency, so skew across all partitions stays under
100 ps and insertion under 600 ps (about 470 ps is expected at SS).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
   * - Core setup
     - 1.0 ns at SS with 5% OCV, 30 ps setup and 10 ps hold uncertainty; hold at FF too
   * - Placed timing gate
     - Worst setup slack at SS after placement, with scan, clock gates, OCV and
       uncertainty, no worse than -50 ps
   * - West ports
     - 400 ps outside delay each way
   * - East ports
     - 500 ps outside delay each way
   * - JTAG and scan ports
     - 40% of their clock's period outside
   * - Lane boundary
     - Every lane port is registered inside the lane; the top registers the other side within one cycle
   * - Credit loop
     - 8 cycles at most from a credit spent to the same credit usable again
   * - IR drop
     - 2.4% at the measured load: lane 0.6%, top 1.8%
   * - Vt
     - SLVT under 25% of cells at each level; RVT first
   * - Cells
     - lane about 24,000, top about 15,000 of its own, counted as placed cells
       (no fill, tap or decap); ``LANES`` set from the first placed lane and top
       to come nearest 207,000
   * - Scan chains
     - Lengths within 3% of each other

Lane port budgets
~~~~~~~~~~~~~~~~~

Every lane port is registered on both sides of the boundary, so a port path
runs from a register in one partition to a register in the other. The farthest
top register (the dispatch in the west strip, for the lanes at the north and
south ends of the spine) is up to about 310 um from a lane pin. Its clock to
output takes about 60 ps at SS, the repeated wire about 250 ps (0.8 ps/um), and
we allow 100 ps of skew between the partitions, which with 5% OCV comes to about
430 ps. The top
therefore gets 500 ps outside each lane port (``in_*``, ``out_*``, ``bist_*``,
``rst_n``), and the lane keeps 470 ps from pin to register after the 30 ps
setup uncertainty. The minimum outside delay is 20 ps on inputs and 0 on
outputs. Scan pins get 40% of the period outside, as at the top. Each input is
driven by a ``BUFx4`` and each output sees 10 fF.

Verification
------------

A Python reference model (``model/rdec_model.py``) decodes the same frames as
the RTL and gives the exact output beats of each block. The generator
``model/gen_cases.py`` writes the bench's test cases under ``tests/cases``. The
self-checking top-level bench replays them and matches every output beat with
the model's, by block sequence number, since blocks from different lanes may
leave in any order. Two of its runs measure throughput: ``workload``, whose
block frames all end on a beat boundary, gives ``input_bytes_per_cycle``, and
``random_sizes``, with blocks of any size, gives
``input_bytes_per_cycle_random``. The workload run refuses a case in which a
block frame ends in a partial beat. The lane is tested where it stands, through
the top's bench.
Sign-off is the ``signoff`` command, configured for ``rdec_lane`` and
``rdec_top`` in ``signoff/``; the lane runs first.

Build schedule
--------------

``make signoff`` builds both levels from an empty ``build/`` and signs them
off in one make run with three job slots. Since make counts jobs and not
threads, the thread count of each job is set so that the jobs which can run at
the same time ask for at most the machine's 15 threads.

The top's stages up to scan stitching need only the lane's outline, pins and
an approximate timing model. They read views written from the lane's tree
stage (``build/rdec_lane/views_early``), so they run while the lane routes. The
tree stage and everything after it (route, ECO, final stage, GDS merge, the
top's views and sign-off) read the final views, and the tree balances the top's
clock against the lane's latency in them. The early stages hash only the early
views, so the arrival of the final views does not rerun them.

The abstract is the same in both sets. We wrote it with ``flow/lane/views.tcl``
from copies of the last full build's ``4_cts.odb`` and ``6_final.odb``, and the
two files were byte for byte identical (runs/2026-12-25-early-views.rst). The abstract obstructs M1 to M6 over
the whole outline, and the pins do not move after the floorplan. Only the
timing models differ. Note that the top's database keeps the abstract that its
floorplan read, because ``read_db`` replaces a LEF read before it, so the later
stages work on the early abstract in any case. The tree stage therefore
compares the two files and stops if they differ. The top must then be rebuilt
from synthesis with ``TOP_EARLY_VIEWS=build/rdec_lane/views``.

.. list-table::
   :header-rows: 1

   * - Step
     - Jobs side by side (threads)
     - Threads at most
     - Wall time (estimate)
   * - Lane synthesis to clock tree
     - lane stage (13)
     - 13
     - 25 min
   * - Lane route and edge stage
     - lane route, then its edge stage (13 each); early lane view (1), then the
       top's synthesis to scan stitching (2)
     - 15
     - 2 h
   * - Lane final stage and views
     - final stage (13), then three view sessions (1 each); the top's early
       stages (2) if still running
     - 15
     - 18 min
   * - Top tree, route, ECO and final stages
     - top stage (13); the lane's final reports and GDS merge (1 each,
       two at a time), then the lane's sign-off (2)
     - 15
     - 2 h 50 min
   * - Top sign-off
     - top sign-off (11); top scan simulation (1); our other checks and
       simulations, one at a time (2 or 1)
     - 14
     - 46 min
   * - Scaled drop check
     - one session (1)
     - 1
     - under a minute

The wall times are the stage times measured on this machine in earlier builds,
at those builds' thread counts. The first ``make signoff`` on this schedule
(runs/2026-12-26-signoff-run.rst) took 4 h 53 min from an empty ``build/`` to
the top's GDS: the lane's route 2 h 53 min, the top's tree 7 min, route 1 h 7
min, ECO 26 min and final stage 9 min. Its sign-off parts, run again side by
side after the session that started them ended, took 55 min. In that second
run the top's sign-off started with the lane's and read the lanes' power as
0 mW, since the top's power counts each lane with the power that the lane's
own run reports and a run empties its folder first. The top's sign-off
therefore waits for the lane's; in a run from an empty ``build/`` the lane's
sign-off ends long before the top's final stage, so the wait costs nothing. The top's detailed route is counted at one
hour (30 iterations), and the sign-off step lasts as long as the top's scan
simulation, which took 2,732 s (runs/2026-12-25-top-final.rst). At these times
the run takes about 6 h 20 min, against about 8 h 20 min for the same stages
one after the other. The lane's sign-off, the top's early stages and all our
checks except the top's scan simulation now run beside a longer job.

Five hours needs the two routes, now at 13 threads instead of 8 and 7, to be
about 80 minutes shorter between them. The lane's detailed route may come
close, since in the last full build its first iteration took 48 min 44 s of
CPU in 6 min 37 s, 7.4 of its 8 threads. The top's is less likely to, since it
averaged 4.3 busy threads at seven (runs/2026-12-25-top-final.rst). Every stage
and sign-off part appends its name, start and end time (UTC) and wall time to
``build/stage_times.log``, so the first run on this schedule will show where
the time goes.

Memory has not been measured at these thread counts. The lane's detailed route
took 8 to 11 GB at eight threads (runs/2026-12-25-lane-congestion.rst) and the
top's up to 16.9 GB at seven (runs/2026-12-25-top-final.rst). Even if each grew
in full proportion to its threads, the lane's would take 18 GB beside the top's
early stages, and the top's 31 GB beside the lane's sign-off on two cores,
which leaves about 9 GB of the 40 GB that the schedule allows.
