Block end word on its own link field
====================================

The workload run measured 31.47 bytes a cycle, against a ceiling of 31.77 that
the partial last beats of its frames set (runs/2026-12-23-throughput.rst). The
rest was the block end beat. It took a broadcast link cycle and a landing
credit of its own, so 60 cycles of the window carried an end beat instead of
data. The one-beat link queue in the ingress hid part of that, but the input
still stalled.

The end word now travels on its own field of the link (``in_end_valid`` for
each lane, a shared ``in_end_bank`` and a 41-bit ``in_end_data`` with only the
fields that the lane uses). It takes no credit, because a lane holds at most
one block a bank. The ingress sends it a cycle after the block's last beat has
left the issue stage, so it reaches the lane two cycles after the last data
beat at the earliest. The lane still starts a bank only when no landing slot
holds data for it, which covers an end word that comes with the last data beat,
as the interface allows. The end word carries the end of the records
(``H + S``) instead of the byte size, which drops a subtractor in the ingress
and an adder in each lane. ``in_kind`` keeps its codes for data and
configuration beats, and code 1 is no longer sent.

With the end off the data field, the link queue had nothing left to absorb in
the workload. We ran the bench with the queue kept and with it removed:

.. list-table::
   :header-rows: 1

   * - Figure
     - End beat on the data field
     - End field, queue kept
     - End field, no queue
   * - ``input_bytes_per_cycle`` (workload)
     - 31.47
     - 31.772
     - 31.772
   * - window cycles (215,127 bytes, 6,771 beats)
     - 6,836
     - 6,771
     - 6,771
   * - ``single_frame_bytes_per_cycle``
     - 7.973
     - 7.973
     - 7.952
   * - single run cycles (47,649 bytes)
     - 5,976
     - 5,976
     - 5,992

The workload now takes a beat in every cycle of its window, so the figure is at
the ceiling either way. The queue still saves one cycle a frame in a stream of
one frame at a time, where a lane waits for a credit at the end of each frame
and a beat holding only marker bytes follows. That is 16 cycles in 5,992 on a
stream that is not the throughput target, so the queue's 256-bit register and
multiplexer on the link path were removed, together with the stall that held
the compare stage while an end waited.

``signoff run signoff/rdec_top.toml --only design,bench --out build/signoff/bench``
on the final RTL::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 40 s
    figures: bench_input_bytes_per_cycle=31.772 bench_cycles=8995 bench_single_frame_bytes_per_cycle=7.952

Coverage and mutants on the same RTL
(``--only design,bench,coverage,mutants --out build/signoff/cov``)::

    PASS  coverage     3 of 3 items passed, 175 s
            note: lines: 98.9% by the design's own bench alone, which is what binds at a release
            note: branches: 96.8% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 830 s
            note: all: 93.3% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
            note: survivor 105 (control): rtl/lane/rdec_land.v:304: u_lane7.u_land.end_bank_q stuck at 0 in 'queue_second_q <= end_bank_q;', in the logic of u_lane7.u_land.queue_second_q

The 18 points that coverage misses are the TAP's pause states and two ingress
lines, all missed before as well; none is in the new logic. Mutants are 28 of 30
and 19 of 20. The two general survivors are the macro wrappers' bypass (10 and
16, as in runs/2026-12-24-mutants.rst). The control survivor is new: the bank
of a second end word waiting in lane 7's parse queue. That needs two end words
waiting at once, the first held by data still landing, and in lane 7 the bench
never has the second one for bank 1.

The figure stays under the 32.0 of the limit, and the item stays open.

The lane was then synthesized, floorplanned and placed with the new ports,
with the lane's own scripts run one by one outside make
(``build/rdec_lane``):

.. list-table::
   :header-rows: 1

   * - Lane figure
     - Before
     - After
   * - synthesized cells
     - 17,971
     - 17,986
   * - die
     - 174.096 x 69.930 um
     - 173.664 x 70.200 um (one row taller)
   * - ports on the east edge
     - 359, y 22.860 to 60.972 um
     - 402, y 23.004 to 65.244 um
   * - flops on the scan chains
     - 796 and 797 a chain
     - 806 a chain
   * - setup at placement, func and bist at SS
     - +39.2 ps (runs/2026-12-24-lane-route.rst)
     - +20.0 ps
   * - hold at placement, before the tree, FF
     - -10.8 ps
     - -12.6 ps

The worst setup paths after placement are the landing slot's write data into
the macros (``u_default`` and ``u_program`` ``wd_in``), logic this change does
not touch. The four hold misses are on scan inputs, which the clock tree
stage's repair is there for. The lane was not taken through its clock tree or
routing.

The lane scan simulation (shift, capture and unload of the four chains) passes
on that placed lane, and the four-state power-up passes with the RTL top around
the synthesized lane (91 control outputs, ``in_end_valid`` of every lane among
them). The top was not synthesized or placed. A generic Yosys count of the
top's RTL gives 221 fewer flops than before (14,887 against 15,108), since the
queue goes and the end field's registers come. With the lane's chains at 806,
19 top chains of about 763 flops would differ from them by about 5%, over the
3% of the specification, while 18 chains would come to about 806. The scan
chain count of the top is therefore to be set again when the top is built.
