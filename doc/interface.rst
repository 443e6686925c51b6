Record decoder engine: interface
================================

This document defines what is seen at the ports of ``rdec_top`` and ``rdec_lane``
and in the TAP registers. It is written to verify from. Bit numbers are little
endian (bit 0 is the least significant), and byte ``k`` of a bus is bits
``8k+7:8k``. All core ports are sampled on the rising edge of ``clk``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz (100 MHz in scan shift)
   * - ``rst_n``
     - in
     - 1
     - async assert
     - Core reset, active low
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk
     - Input beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk
     - Input beat accepted when high together with ``s_axis_tvalid``
   * - ``s_axis_tdata``
     - in
     - 256
     - clk
     - 32 frame bytes, byte 0 first
   * - ``s_axis_tkeep``
     - in
     - 32
     - clk
     - Byte enables, read only on the ``tlast`` beat (contiguous from byte 0)
   * - ``s_axis_tlast``
     - in
     - 1
     - clk
     - Last beat of a frame
   * - ``s_axis_tid``
     - in
     - 3
     - clk
     - Frame identifier
   * - ``s_axis_tuser``
     - in
     - 1
     - clk
     - High on the first beat of a configuration frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk
     - Output beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk
     - Output beat taken
   * - ``m_axis_tdata``
     - out
     - 512
     - clk
     - Eight 64-bit slots, slot ``j`` in bits ``64j+63:64j``
   * - ``m_axis_tkeep``
     - out
     - 64
     - clk
     - Byte enables, all eight bytes of a valid slot set
   * - ``m_axis_tlast``
     - out
     - 1
     - clk
     - Last beat of a block
   * - ``m_axis_tuser``
     - out
     - 56
     - clk
     - Beat tags, see `Output beats`_
   * - ``tck``
     - in
     - 1
     -
     - TAP clock, 50 MHz, asynchronous to ``clk``
   * - ``tms``, ``tdi``
     - in
     - 1
     - tck
     - IEEE 1149.1 mode select and data in
   * - ``tdo``
     - out
     - 1
     - tck
     - IEEE 1149.1 data out, changes on the falling edge of ``tck``
   * - ``trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``scan_en``
     - in
     - 1
     - clk
     - Scan shift enable
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS`` (50)
     - clk
     - Scan chain inputs, see `Scan chains`_
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS`` (50)
     - clk
     - Scan chain outputs, numbered as ``scan_in``

The top has two parameters: ``LANES`` (8, the only legal value, since the top
places its eight lanes by name) and
``TOP_CHAINS`` (default 19), the number of the top's own scan chains.
``SCAN_CHAINS`` is ``4*LANES + TOP_CHAINS``, 51 at the defaults.

Scan chains
~~~~~~~~~~~

Each lane's four chains come first, then the top's own chains.

.. list-table::
   :header-rows: 1

   * - Bits of ``scan_in`` and ``scan_out``
     - Chains
   * - ``4k+3:4k``, for lane ``k`` from 0 to ``LANES-1``
     - Lane ``k``, its chains 0 to 3 on its own ``scan_in`` and ``scan_out`` bits 0 to 3
   * - ``4*LANES+TOP_CHAINS-1:4*LANES`` (50:32 at the defaults)
     - The top's own chains

A lane chain runs from its ``scan_in`` bit straight to the lane and from the
lane straight to the same bit of ``scan_out``. The layout adds a lockup latch
where the chain leaves the lane. The top's own chains exist only once the layout
has stitched them, so their ``scan_out`` bits are tied low in the RTL. The lanes
tie their own ``scan_out`` low in the RTL as well, so every ``scan_out`` bit is
low in RTL simulation.

The tester reads ``scan_out`` only in shift and capture (``test_mode`` set, and
``clk`` at 10 ns). In functional operation and BIST the bits follow the last
register of each chain and carry no meaning, so their timing at 1 ns is given
the same ten cycles.

Input frames
------------

Every frame starts on a beat boundary and ends with ``s_axis_tlast``. The
``s_axis_tid`` of a beat names its frame, so beats of different frames may
interleave freely. A frame opens with its first beat and closes with its
``tlast`` beat. At most one frame is open for each ``tid`` value, so up to
eight frames can be open at once. ``s_axis_tuser`` is read on the first beat of
a frame only: high opens a configuration frame, low a block frame.
``s_axis_tkeep`` is read on the ``tlast`` beat only, where it gives the number of
valid bytes (its ones must be contiguous from byte 0). The ``tlast`` beat of a
configuration frame has every ``tkeep`` bit set. Every other beat carries 32
bytes.

Block frames
~~~~~~~~~~~~

A block frame is a container block as written by the host:

1. the record count, a zigzag varint;
2. the byte size of the records, a zigzag varint;
3. the records;
4. the 16-byte sync marker.

Call the header length ``H`` (bytes of the two varints), the record count ``C``
and the byte size ``S``. The header and the records must fit one bank
(``H + S <= 2048``), ``C`` must lie in 0 to 65535, and the frame must hold exactly
``H + S + 16`` bytes. Each block frame gets the next block sequence number
(16 bits, from 0 after reset, wrapping) when its first beat is accepted, and is
bound then to the active schema slot. No beat is output under a block sequence
number until the last beat of every earlier block with the same number has been
output. The host closes every block frame before 98,304 later block frames have
opened, and every frame but one of those open at any time before 32,768 have,
because a frame left open across a wrap of the number holds back the output of
its namesakes, and longer or more such frames can stop both streams for good.

The ingress checks the frame and gives at most one error flag, chosen in this
order of priority:

.. list-table::
   :header-rows: 1

   * - Priority
     - Flag bit
     - Condition
   * - 1
     - 5, invalid schema slot
     - The active slot is not valid when the first beat is accepted.
   * - 2
     - 0, bad varint
     - A header varint has its continuation bit set in its third byte, or the
       frame ends inside the header.
   * - 3
     - 4, oversize block
     - ``C`` is negative or above 65535, ``S`` is negative, or ``H + S > 2048``.
   * - 4
     - 2, count or size mismatch
     - The frame length is not ``H + S + 16`` bytes.
   * - 5
     - 3, wrong sync marker
     - The last 16 bytes differ from the configured sync marker.

A block with an ingress error is not parsed. Its output is one beat with no
valid slot, ``tlast`` high and that flag set.

Configuration frames
~~~~~~~~~~~~~~~~~~~~

A configuration frame is either a header alone (one beat) or a header followed
by 24 beats that load one schema slot. The header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 1:0
     - Schema slot ``s``
   * - 14:8
     - Writer field count ``F``, 1 to 64
   * - 22:16
     - Reader slot count ``R``, 1 to 64
   * - 24
     - Load: the frame has 25 beats and loads slot ``s``
   * - 25
     - Make ``s`` the active schema at the end of the frame
   * - 26
     - Set the sync marker at the end of the frame
   * - 127:64
     - Default null mask: bit ``j`` set means that reader slot ``j`` defaults to null
   * - 255:128
     - Sync marker, marker byte ``k`` in header byte ``16+k``

Other bits are reserved and written as zero. In a loading frame, beats 1 to 8
carry program words 0 to 63, eight to a beat (word ``i`` in beat ``1 + i/8``,
bits ``32*(i%8)+31 : 32*(i%8)``), and beats 9 to 24 carry default words 0 to
63, four to a beat (word ``j`` in beat ``9 + j/4``, bits
``64*(j%4)+63 : 64*(j%4)``).

Each slot has a valid bit in the top, clear after reset and after a BIST run.
A loading frame (bit 24 set and more than one beat) clears the valid bit of
``s`` when its header is accepted, and sets it when the frame ends with exactly
25 beats and with ``F`` and ``R`` in range. Otherwise the slot stays invalid
until a correct loading frame. A frame of one beat loads nothing and changes no
valid bit, whatever its bit 24; its ``F``, ``R`` and null mask are not read.
Bits 25 and 26 take effect at the end of a well-formed frame (one beat, or a
loading frame of 25 beats with ``F`` and ``R`` in range).

A loading frame for slot ``s`` waits at its header beat (``s_axis_tready`` low)
until no lane holds a block bound to slot ``s``. This wait ends on its own,
because a configuration frame starts only when no block frame is open, so every
block bound to ``s`` has all its beats in a lane already.

A configuration frame that opens while any other frame is open is dropped. It
is treated as a block frame with an error: it takes a sequence number, writes
nothing, and its output is one beat with no valid slot, ``tlast`` high and flag
bit 6 (frame dropped) set and no other flag. A block frame that opens while a
loading frame for the active slot is open finds that slot invalid and ends with
flag 5. The host opens no block frame while a configuration frame that sets the
marker is open; such a block may end with flag 3 whichever marker it carries.

Program words
~~~~~~~~~~~~~

Program word ``i`` describes writer field ``i`` of a record; fields ``0`` to
``F-1`` are walked in order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - Writer type: 0 null, 1 boolean, 2 int, 3 long, 4 float, 5 double, 6 string, 7 bytes
   * - 3
     - Nullable: the field is a union of null and the writer type
   * - 4
     - Branch index of null in that union (0 or 1)
   * - 5
     - Skip: the reader does not read the field
   * - 11:6
     - Reader slot, below ``R``
   * - 14:12
     - Reader type, same codes as the writer type
   * - 31:15
     - Reserved, zero

The encoding of a field in the block:

.. list-table::
   :header-rows: 1

   * - Type
     - Bytes
   * - union
     - A zigzag varint branch index (0 or 1), then the branch's value; the null branch has no bytes
   * - null
     - none
   * - boolean
     - one byte; bit 0 is the value, other bits are ignored
   * - int
     - zigzag varint of at most 5 bytes; the fifth byte must be below 0x10
   * - long
     - zigzag varint of at most 10 bytes; the tenth byte must be below 0x02
   * - float, double
     - 4 or 8 bytes, IEEE 754, little endian
   * - string, bytes
     - a zigzag long length, then that many bytes

Slot values
~~~~~~~~~~~

A field that is not skipped writes one 64-bit value into its reader slot:

.. list-table::
   :header-rows: 1

   * - Writer type to reader type
     - Slot value
   * - null, or the null branch of a union
     - 0, with the slot's null bit set
   * - boolean
     - 0 or 1
   * - int or long to int or long
     - the value, sign-extended to 64 bits
   * - int or long to float
     - IEEE single in bits 31:0, rounded to nearest even, bits 63:32 zero
   * - int or long to double
     - IEEE double, rounded to nearest even (exact for int)
   * - float to float
     - the 4 bytes in bits 31:0, bits 63:32 zero
   * - float to double
     - the exact IEEE double (subnormals normalized, infinities kept, a NaN keeps its quiet bit and payload in the top bits)
   * - double to double
     - the 8 bytes
   * - string or bytes to string or bytes
     - the length in bits 63:32 and the byte offset of the first data byte, counted from the first byte of the frame, in bits 31:0

Any other pair of types is passed as the writer type gives it. Slots that no
field of the record writes take the default word of that slot for the block's
schema, with the null bit from the default null mask and zero data where that
bit is set. A later field that writes the same slot as an earlier one replaces
its value.

Parse errors
~~~~~~~~~~~~

A union branch index is a single byte, ``0x00`` for branch 0 and ``0x02`` for
branch 1. Other varints may carry redundant continuation bytes (``80 80 00`` is
a valid zero) within the length limits above. No byte at or past ``H + S`` is
read: a varint that is still continuing at that byte, or a fixed-width value or
string data that reaches past it, gives flag 1. A negative length is flag 0 even
if its data would also run past the end. Skipped fields are checked like any
other. A field whose reader slot is not below ``R`` writes nothing.

The lane stops at the first error in a block. Rows that were complete before
the error are output, the row in progress is dropped, and the block's last
beat carries the flag.

.. list-table::
   :header-rows: 1

   * - Flag bit
     - Condition
   * - 0, bad varint
     - A varint longer than its type allows, a union branch index other than 0
       or 1, or a negative string or bytes length
   * - 1, field past block end
     - A field's bytes, string data included, extend beyond byte ``H + S`` of the frame
   * - 2, count or size mismatch
     - After ``C`` records, the offset is not ``H + S``

Output beats
------------

The output carries the rows of each block, ``R`` slots a row in reader order,
rows in record order, packed eight slots to a beat with no gaps between rows. A
beat holds slots of one block only. The beat that holds a block's last slot has
``m_axis_tlast`` high, and a block with no slots (no records, or an error
before the first complete row) has one beat with no valid slot. Beats of one
block keep their order, and beats of different blocks may interleave in any
order. At most eight blocks, one from each lane, are in progress on the output
at once.

``m_axis_tuser``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - Block sequence number
   * - 31:16
     - Record index of the row that holds the beat's first slot (for a beat with
       no valid slot, the number of rows output before it)
   * - 39:32
     - Row start: bit ``j`` set when slot ``j`` is slot 0 of a row
   * - 47:40
     - Null: bit ``j`` set when slot ``j`` is null (its data is then zero)
   * - 55:48
     - Error flags, on the ``tlast`` beat only; zero elsewhere

Every beat but a block's last has all slots valid. Slots beyond the valid ones
in the last beat have zero data, zero mask bits and zero ``tkeep``.

Resets
------

``rst_n`` asserts asynchronously and must be held low for at least 8 cycles of
``clk`` while ``clk`` runs. From its falling edge, ``s_axis_tready`` and
``m_axis_tvalid`` are low, and they stay low until the reset has been released
and has passed through the reset synchronizer and the reset tree.
``s_axis_tready`` rises at the fifth or sixth ``clk`` edge after ``rst_n``
rises. The reset clears every open frame, every lane's banks, row buffers in
flight, the block sequence counter, the slot valid bits, the active slot (0) and
the sync marker (all zero). A frame that was open is lost without output. The
TAP, MODE and BIST_CTRL are not affected. The first beat accepted after reset
opens a new frame.

``trst_n`` asserts asynchronously and must be held low for at least one
``tck`` period. It puts the TAP in Test-Logic-Reset and clears MODE, BIST_CTRL
and the BIST status that the TAP holds. ``test_mode`` and ``bist_mode`` in the
core fall within three ``clk`` cycles. A BIST run in progress is then
stopped, and the functional logic leaves reset once ``bist_mode`` has fallen.
The core's frames and outputs are not affected unless ``bist_mode`` was set.

While ``bist_mode`` is set, the functional logic of the top and the lanes is
held in reset, so both streams are idle (``s_axis_tready`` and ``m_axis_tvalid``
low). No transfer completes at or after the fourth ``clk`` edge after the
Update-DR that sets ``bist_mode``, and a frame open then is lost as in a reset.
The top's units and the lanes enter and leave this reset on the same ``clk``
edge, however short the ``bist_mode`` seen in ``clk`` is. A MODE write followed
at once by ``trst_n`` gives either no ``bist_mode`` in ``clk`` or one of a
single ``clk`` cycle, depending on where ``trst_n`` falls; a single cycle acts
as a one-cycle reset of all the functional logic.

While ``test_mode`` is set the streams carry no meaning, and the core is reset
with ``rst_n`` before functional use.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register that captures
``0001``. Unlisted instructions select BYPASS.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - IDCODE
     - 0001
     - 32 bits, ``0x1DEC0001``; selected after Test-Logic-Reset
   * - MODE
     - 0010
     - 2 bits: bit 0 ``test_mode``, bit 1 ``bist_mode``; captures the current value
   * - BIST_CTRL
     - 0011
     - 9 bits: bits 7:0 lane mask, bit 8 start; captures the mask and a zero start
   * - BIST_STATUS
     - 0100
     - 128 bits, 16 per lane (lane ``k`` in bits ``16k+15:16k``); read only
   * - BYPASS
     - 1111
     - 1 bit

Update-DR of BIST_CTRL with start set begins a BIST run in every lane whose mask
bit is set, if ``bist_mode`` is set; otherwise the start is ignored. A lane's
status field holds bit 0 done, bit 1 fail, bits 4:2 failing macro and bits 12:5
failing address. The field reads zero until that lane's done has passed the
synchronizer into the ``tck`` domain, and keeps its value until the next start
of that lane, ``rst_n`` or ``trst_n``. After ``trst_n`` a lane's field reads
zero until a new run on that lane is done. A TMS reset (five ``tck`` with
``tms`` high) selects IDCODE but leaves MODE and BIST_CTRL as they were.
Instruction, MODE and BIST_CTRL update on the falling edge of ``tck`` in
Update-IR and Update-DR. Macros are numbered 0 bank 0, 1 bank 1, 2 program
store, 3 default table, 4 row buffer 0, 5 row buffer 1. The first failing read
is reported; where macros fail in the same cycle, the lowest number wins.

A BIST run clears the slot valid bits, because it overwrites every macro.

With both MODE bits set, every macro read returns the macro's test-mode bypass
register, which does not change while the functional logic is held in reset. The
register holds the macro's functional inputs folded into one word: the write
data, with the address XORed into bits 9:2, the chip enable into bit 1 and the
write enable into bit 0. A BIST run then reports a failure at address 0 in every
lane that it starts. The failing macro is the lowest whose bypass register is
not zero, or macro 0 where all of them are zero.

Lane ports
----------

Every lane port is registered inside the lane, and the top registers the other
side. The broadcast link has a data field (``in_data``, ``in_kind``,
``in_bank``) and an end field (``in_end_data``, ``in_end_bank``), both shared
by all lanes. ``in_valid`` and ``in_end_valid`` are each lane's own.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - Core clock and the registered core reset (synchronous, active low)
   * - ``test_mode``, ``bist_mode``
     - in
     - 1
     - Static test controls from the top's synchronizers
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - Scan chains
   * - ``in_valid``
     - in
     - 1
     - A beat on the data field for this lane
   * - ``in_kind``
     - in
     - 2
     - 0 block data, 2 configuration header, 3 configuration data (1 is not
       used)
   * - ``in_bank``
     - in
     - 1
     - Bank of a block data beat
   * - ``in_data``
     - in
     - 256
     - Beat data
   * - ``in_end_valid``
     - in
     - 1
     - A block end word for this lane
   * - ``in_end_bank``
     - in
     - 1
     - Bank of the block that the end word closes
   * - ``in_end_data``
     - in
     - 41
     - Block end word, see `Broadcast link`_
   * - ``out_credit``
     - out
     - 1
     - One landing slot freed (one pulse a slot)
   * - ``out_valid``
     - out
     - 1
     - A row-link entry
   * - ``out_end``
     - out
     - 1
     - The entry ends a block and holds no slot
   * - ``out_data``
     - out
     - 64
     - Slot value; error flags in bits 7:0 of an end entry
   * - ``out_null``, ``out_row_start``
     - out
     - 1
     - Null bit and row start of the slot
   * - ``in_credit``
     - in
     - 1
     - One row-link entry freed in the top (one pulse an entry)
   * - ``out_done``
     - out
     - 1
     - The block in ``out_done_bank`` has drained; the bank is free
   * - ``out_done_bank``
     - out
     - 1
     - Bank of that block
   * - ``bist_start``
     - in
     - 1
     - One-cycle pulse that starts a BIST run
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - BIST status, held until the next start
   * - ``bist_macro``, ``bist_addr``
     - out
     - 3, 8
     - First failing macro and address

Broadcast link
~~~~~~~~~~~~~~

The data field carries block data and configuration beats. The lane has two
landing slots and the top starts with two credits for each lane. Every beat
for a lane takes one credit, and ``out_credit`` returns it. A configuration
beat is sent to all lanes at once, and only when every lane has a credit. The
loop from the top's send register to the credit's return at that register
takes at most 8 cycles, so a lane lands a 32-byte beat every 4 cycles.

A block is bound to a lane and one of its two banks when its first beat is
accepted; the top sends the bank with every beat and with the end word. A bank
stays bound until the lane's ``out_done`` for it. Block data beats land at
consecutive 32-byte offsets of their bank, from offset 0. Beats that hold only
sync marker bytes are not sent, and neither are beats past the first 2048
bytes of a frame.

Every block frame ends with one end word on the end field, which carries the
header figures and the ingress check result and starts the parse. It comes in
the cycle of the block's last data beat or in any later cycle, and may come
beside a data beat for any lane or bank. A block whose frame sent no data beat,
such as one with an invalid schema slot, still gets its end word. The top
sends it two cycles after the last data beat at the earliest. An end word
takes no credit: a lane holds at most one block a bank, so at most two end
words wait in it.

.. list-table::
   :header-rows: 1

   * - Bits of ``in_end_data``
     - Field
   * - 15:0
     - Record count ``C``
   * - 18:16
     - Header length ``H``
   * - 30:19
     - End of the records, ``H + S``
   * - 32:31
     - Schema slot
   * - 40:33
     - Ingress error flags; nonzero means no parse and a lone end entry

A lane parses its banks in the order in which their end words arrive. It
starts a bank only when no landing slot holds data for it, so a bank whose end
word came with its last data beat waits for that beat's four word writes.

Row link
~~~~~~~~

The lane sends one entry a cycle at most and starts with 14 credits; each entry
takes one, and ``in_credit`` returns it. The entries of a block are its slots in
output order and then one end entry. ``out_done`` pulses with or after the
end entry.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Configuration write against a parse in a lane
     - The write takes the program store or default table in that cycle and the
       parse or default fill waits one cycle. Output values do not change.
   * - Two open block frames bound to one lane
     - They use different banks; each beat and end word carries its bank.
       Parsing follows end word order.
   * - End word and data beat for one lane in the same cycle
     - Both are taken. If the beat is the block's last, the parse starts after
       its four word writes.
   * - Configuration frame while a block frame is open
     - Dropped, with a lone output beat carrying flag 6.
   * - Block frame while a loading frame for the active slot is open
     - Ends with flag 5 (invalid schema slot).
   * - Loading frame for a slot that lanes still parse
     - Its header beat waits until those blocks are done.
   * - Order of output blocks
     - Fixed within a block, and otherwise free within the limits given in
       `Block frames`_ and `Output beats`_.
   * - ``rst_n`` against a transfer
     - A beat is transferred only in a cycle where the port is ready outside
       reset; frames open at the reset are lost without output.
   * - ``trst_n`` or a TAP update against the core
     - The core sees ``test_mode`` and ``bist_mode`` two to three ``clk``
       cycles after the falling ``tck`` edge of Update-DR, and a lane's
       ``bist_start`` four to five cycles after it, through synchronizers.
