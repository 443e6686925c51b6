Workload throughput
===================

The workload run interleaves four block frames beat by beat at full rate, with
fields averaging exactly 4.00 bytes. The figure counts block bytes accepted
between the first beat of the 17th block frame and the first beat of the last
one.

The first RTL measured 30.10 bytes a cycle. Counting the window's cycles by
cause (in a scratch copy of the RTL with monitors, not committed) showed the row
link as the main loss: it returned 12 credits in about 15 cycles, so the row
buffers filled, the lanes parsed 0.91 fields a cycle and their banks stayed
busy, and new frames waited 274 cycles for a free bank. Block end beats took
another 102 link cycles.

Two changes followed. The lane now spends a returned row-link credit in the
cycle it registers it, which closes the loop in 12 cycles for 12 credits. The
ingress has a one-beat link queue, so a beat displaced by a block end beat waits
there instead of stopping the input, and the idle link cycle of a beat holding
only marker bytes drains the queue.

.. list-table::
   :header-rows: 1

   * - Window count
     - Before
     - After
   * - cycles
     - 7148
     - 6836
   * - input stalled
     - 377
     - 65
   * - no free bank
     - 274
     - 0
   * - link busy with a block end
     - 102
     - 60
   * - bytes a cycle
     - 30.10
     - 31.47

The figure is still under the limit of 32.0, and it stays an open item. The
window holds 215,127 bytes in 6,771 beats, since last beats are partial, so
even with the input ready in every cycle the figure cannot pass 31.77 on this
workload. With a block end beat taking its own link cycle, as the interface
defines it, the link caps it at 31.48. Carrying the end word with the block's
last data beat reached 31.77 in a scratch experiment; that is an interface
change not made yet.
