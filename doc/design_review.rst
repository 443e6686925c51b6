Record decoder engine: design review
====================================

The plan was reviewed before any design work by reviewers who had no part in
it, with the requirements and the plan alone. Each finding below was worked
through as a concrete case. A second review of the plan added findings S1 to S6,
and the review of the changes that the first placements of the top called for
added T1 to T3. A bench case added later found T4.
The fixes are part of the plan and of *Record decoder engine: interface*.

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

