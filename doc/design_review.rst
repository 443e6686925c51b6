Record decoder engine: design review
====================================

The plan was reviewed before any design work by reviewers who had no part in
it, with the requirements and the plan alone. Each finding below was worked
through as a concrete case. A second review of the plan added findings S1 to S6,
and the review of the changes that the first placements of the top called for
added T1 to T3. A bench case added later found T4. The review of the change that
gave the block end word a field of its own on the broadcast link and kept the
granted beat's registers in each lane's part of the merge added U1 to U3, and
its attacks that found nothing are listed after the table.
The fixes are part of the plan and of *Record decoder engine: interface*.
U1 and U3 were fixed after that review.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Blocks went one after another to one lane, which landed at most 16 bytes a
       cycle, and the planned registers made a 6-cycle credit loop worth 10.7 bytes
       a cycle, against 32.
     - high
     - Banks alternate by block so landing overlaps parsing; a lane lands 8 bytes
       a cycle with a credit loop of at most 8 cycles; the stream interleaves up to
       eight block frames by ``s_axis_tid``.
     - bench run ``workload`` (figure ``input_bytes_per_cycle``), run ``single``
       (its own rate), credit-loop assertion in ``rdec_dispatch``
   * - R2
     - A block of 4096 record bytes needed 129 beats; beat 129 wrapped to bank word
       0 and overwrote the header.
     - high
     - Header and records limited to 2048 bytes, one bank; the marker is checked
       in the ingress and never landed.
     - bench run ``limits`` (exactly 2048 bytes, and 2049)
   * - R3
     - A row-granular merge held one lane for 8 or more cycles, and header words
       and row padding capped the output at 16 to 25 bytes a cycle.
     - high
     - Slots packed back to back, round-robin per beat, tags in ``m_axis_tuser``,
       no header words on the row link.
     - bench runs ``rows`` and ``workload``
   * - R4
     - The merge (about 5,300 flops and 1,100 wires) did not fit the 12 um middle
       row channel, nor 611 output pins its mouth.
     - high
     - Merge and output register in a 24 um east strip; output pins along the east
       edge; row links through the row channels and the south ring.
     - placed top: congestion map and the floorplan check
   * - R5
     - A configuration write and the parser both needed the single-port program
       store or default table in one cycle.
     - high
     - Configuration beats take a landing slot and a credit in every lane; a write
       takes the port and the parse waits one cycle.
     - bench run ``config``
   * - R6
     - A one-beat block went to lane 7 and the next block, a cycle later, saw lane
       7 as free and overwrote it.
     - medium
     - Per-lane, per-bank busy bits set at the first beat and cleared only by the
       lane's done pulse.
     - bench run ``small``
   * - R7
     - Both streams handshook for two edges after ``rst_n`` fell, and for as long
       as the clock stopped.
     - medium
     - Reset synchronizer with asynchronous assertion; ``s_axis_tready`` and
       ``m_axis_tvalid`` gated by it at the ports.
     - bench runs ``reset_core`` (alone and with ``trst_n``) and ``reset_tap``
   * - R8
     - BIST entered mid-traffic left a block half landed and every macro zeroed;
       later blocks decoded from zero programs with no error.
     - medium
     - Functional logic held in reset while ``bist_mode`` is set; a valid bit per
       schema slot, cleared by reset and BIST; a block on an invalid slot ends with
       an error.
     - bench run ``bist``
   * - R9
     - Logic around 48 macros was neither controllable nor observable by scan.
     - medium
     - Test-mode bypass register in each macro wrapper.
     - scan simulation on the final netlist (not yet run)
   * - R10
     - Lane registers sat about 215 ps later on the clock than the top's, against
       a 100 ps skew cap.
     - medium
     - The top's register groups hang on branches matched to the lane's
       pin-to-register latency.
     - flat timing and skew on the routed design (not yet run)
   * - R11
     - A synthesis count compared with placed counts chose 7 lanes.
     - medium
     - ``LANES`` set from placed counts of both levels.
     - first placement of both levels (see runs/)
   * - S1
     - Frames A to H bind to lanes 0 to 7; B stays open while A finishes; frames I
       and J bind to lanes 0 and 1, and beats of B and J mixed in one bank of lane
       1, since the link carried no bank.
     - high
     - A bank bit on every broadcast beat and on the done pulse; state per bank;
       banks parsed in the order their blocks end.
     - bench run ``small`` (eight open frames with one long)
   * - S2
     - Scan shifting overwrote the registers holding ``test_mode`` and
       ``bist_mode``; a capture with lane 3's ``test_mode`` at 0 lost its macro
       bypass.
     - medium
     - Mode synchronizers and the lanes' mode registers kept off the chains; the
       scan simulation gets capture cycles.
     - scan simulation with capture on the final netlist (not yet run)
   * - S3
     - A 64-byte block whose marker beat arrived late was parsed and ended without
       error before the wrong marker was seen.
     - high
     - A block end beat, sent after the marker check, carries the result and
       starts the parse.
     - bench run ``small`` (late marker beat, right and wrong)
   * - S4
     - No mode timed the capture cycle (``test_mode`` 1, ``scan_en`` 0), nor the
       ``scan_en`` net.
     - medium
     - The ``shift`` mode holds ``test_mode`` at 1 and ``bist_mode`` at 0 and leaves
       ``scan_en`` free.
     - timing of mode ``shift`` at both corners
   * - S5
     - A block that opened inside a configuration frame for its slot could hang
       the input or decode with a half-written program.
     - medium
     - A loading frame clears its slot's valid bit at its header and sets it at a
       correct end; a block opening in between ends with the invalid-slot error.
     - bench run ``config``
   * - S6
     - The throughput figure, counted to the last output beat, stayed under 32
       for a perfect engine (30.1 for 8,000 beats).
     - medium
     - The figure is counted over a window from the 17th block to the last block's
       first beat, with the same minimum of 32.
     - bench run ``workload``
   * - T1
     - The placed top missed 1.0 ns by 414 ps from a lane's ``out_end``, which
       crossed 380 ps of wire and then 11 gate levels of the merge before a
       register.
     - high
     - Every row-link bit enters a register in the merge first. The loop then
       takes 14 cycles, so the lanes start with 14 credits and the merge holds 16
       slots a lane.
     - first placements of the top (see runs/),
       bench run ``workload``
   * - T2
     - With the ingress laid along the middle row channel and the dispatch at the
       centre crossing, about 630 nets crossed the channel's mouth against about
       740 horizontal tracks; global routing overflowed by 62,451.
     - high
     - A 24 um west strip between the lanes and the die edge holds the ingress
       and the dispatch beside the input pins; only the registered broadcast bus
       runs along the channel. The channels between lanes stay at 12 um.
     - trial global route of the placed top (see runs/)
   * - T3
     - In a 24 um east strip the merge filled 71% of its region, and its gather
       from the eight row links overflowed the vertical tracks by 8,776.
     - medium
     - The east strip is 32 um wide, for a die of 416.2 x 327.5 um.
     - trial global route of the placed top (see runs/)
   * - T4
     - A MODE write that set ``bist_mode``, followed by ``trst_n`` within one
       ``clk`` edge, gave a one-cycle ``bist_mode`` in ``clk``. The lanes left
       that reset a cycle before the top's units entered it, lane 2 landed a beat
       that the dispatch then counted again, and its next block ended with a bad
       varint flag.
     - medium
     - ``bist_mode`` joins the units' reset one register after its
       synchronizer, as it does in each lane.
     - bench run ``reset_tap`` (``bist_mode`` of 1, 2 and 3 ``clk`` edges)
   * - U1
     - A block frame of two whole beats, which hold its 48 header and record
       bytes and the marker, closed by a ``tlast`` beat with no byte
       (``s_axis_tkeep`` 0), ends with flag 2 and no rows. The frame holds
       exactly H + S + 16 bytes and the reference model decodes it. The ingress
       looks for the marker's end in the ``tlast`` beat. In run ``errors`` that
       beat leaves the issue stage in cycle 3925 with index 2 and 0 bytes,
       against marker beat 1 and ``last_count`` 32, so ``length_ok`` is 0 and
       the early flags are 04. The fault dates from the first RTL.
     - medium
     - The ingress takes an empty ``tlast`` beat as closing the frame when the
       marker ended exactly at the boundary of the beat before it.
     - bench run ``errors``, its last block
   * - U2
     - No run had two end words waiting in lane 7 with bank 1 the second, so
       lane 7's ``queue_second_q`` held at 0 passed the whole bench (the control
       survivor of the end field's mutant run).
     - low
     - Case ``small`` ends with eight rounds in which a block's end word waits
       for its last beat to land and the end word of a frame with no data beat,
       bound to the other bank of the same lane, comes behind it. With lane 7's
       ``queue_second_q`` forced to 0 in a copy of the bench, the run fails at
       seq 317, and the mutant run catches the mutant in run ``small`` (28 of
       30 and 20 of 20; coverage 98.9% of lines and 97.0% of branches).
     - bench run ``small``
   * - U3
     - The interface gives ``LANES`` as legal from 6 to 8, but the top
       instantiates ``u_lane0`` to ``u_lane7`` by name, and at 6 the ports of
       ``u_lane6`` select bits past the lane vectors (Verilator ``SELRANGE``
       at the connections of ``u_lane6``). It dates from the first RTL.
     - low
     - The interface gives 8 as the only legal value.
     - Verilator lint with ``-GLANES=6`` (no bench run)

Attacks that found nothing
--------------------------

Each attack below was run on the RTL of the change, and none found a fault.
The lane-level runs use a bench outside the repository that drives one
``rdec_lane`` and compares its row link, entry by entry, with the reference
model. The others are runs of the top-level bench, most of them through the
sign-off, with new cases from the case generator or with output stalls set at
run time, in a copy of the repository. The bench there forces ``bist_mode`` for the sweep,
which a committed bench may not do, so those runs stay outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 35 40 25

   * - Attack
     - Runs
     - Result
   * - End word in the cycle of its block's last data beat, beside a data beat
       of the other bank, beside a configuration header, and 1 to 150 cycles
       after the last beat; both banks queued; row credits back after 1 to 43
       cycles
     - Lane-level bench, 8 seeds of 60 rounds, each with four credit delays;
       per seed 26 to 35 end words beside their own last beat and 13 to 23
       beside the other bank's beat
     - 17,494 to 25,494 entries a run, all equal to the model. With the
       landing check removed from the parse queue the same run fails, so the
       bench sees the hazard. The top never sends an end word before two
       cycles after the last data beat, so only this bench reaches that case.
   * - Frames past 2048 bytes: 4,300 bytes (the beat count saturates at 127),
       tails of 90 and 150 beats, 3,000-byte headers sent whole, interleaved
       with blocks that take the other banks
     - Bench run ``limits``; case of 120 frames on eight tids, alone and with
       ``m_axis_tready`` low two cycles in three
     - Passes. End words come 2 to 363 cycles after their last data beat.
   * - Error frames with no data beat, bound to the second bank of a lane whose
       first bank parses; dropped configuration frames; invalid-slot blocks
       during a loading frame
     - Bench run ``small``; case of 345 blocks with 300-cycle output stalls
     - Passes. 275 end words without a data beat, 159 of them with both banks
       of the lane bound.
   * - Back-pressure on ``m_axis_tready``: low every other cycle, two cycles in
       three, 5,000 of every 6,000, and random stalls of up to 20 cycles
     - Cases ``workload``, ``random`` and two of 500 random events each, with
       input gaps
     - Passes, with the skid full for up to 78,485 cycles of a run. The nine
       skid flag copies have the next state of the one flag they replace.
   * - ``bist_mode`` of 1, 2 and 3 ``clk`` edges at random points of traffic,
       and ``rst_n`` of the minimum length at random points
     - Bench run ``reset_tap``; 80 forced pulses and 40 resets, with and without
       40% output stalls; ``reset_tap``, ``reset_core`` and ``bist`` with 40 to
       60% stalls
     - Passes. The units, the merge and the lanes take a one-edge pulse on the
       same edge, and the store pointers a cycle later, when nothing moves
       them.
   * - Credit loops
     - Every run above, with the dispatch's 8-cycle assertion and the merge's
       column and beat queue assertions
     - No assertion fired. Row credits were away for 6 cycles at least (an end
       entry that closes its beat at once), and for 14 at least in the
       workload run, as the plan's table gives.
   * - Configuration frames interleaved with blocks: loads, malformed loads,
       header frames, dropped frames, blocks on a slot being loaded
     - Bench run ``config`` with 40% stalls and 30% input gaps; two cases of
       500 random events
     - Passes.

Gate-level netlists, scan and capture, the TAP and BIST paths, the parser and
the resolve units (which the change did not touch), ``LANES`` other than 8,
timing of the new reset registers and a formal comparison of the merge with
its previous version were not attacked.
