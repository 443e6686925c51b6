Top tree: the lockup latches at their falling edge
==================================================

Why the seventh run's port skew and VDD drop missed, and the tree-stage runs
that decided the change in 1b4eb1f. Every run here is a scratch run of
``flow/top/cts.tcl`` (13 threads) on a copy of the seventh run's build
(runs/2026-12-27-signoff-run7.rst), outside the repository; none went on to
routing.

Cause of the port skew
----------------------

The seventh run's sign-off read 59.5 ps of port register skew at SS, on
``scan_lockup_30_0``. The 32 lockup latches at the ends of the lanes' chains
drive the ``scan_out`` ports, so they are port registers. The port budgets
count a register's clock at its active edge, as the mean of the early and
late arrival, and a DLL latch's active edge is the falling one. An OpenSTA
session on the sign-off's own SS parasitics (``report_checks`` with the full
clock path, and the arrivals at each clock pin) read:

.. code-block:: text

   register                          rising (late)   falling (early, late)   port measure
   scan_lockup_30_0/CLK              555.7           535.1, 610.9            573.0
   entry_q[39] (merge, port path)    583.9           503.5 to 583.9 rising    543.7
   port registers by group (mean of the port measure):
     32 lockups 562.5, 593 merge registers 499.3, all 1,244: 513.5

The tree stage balanced every register by its late rising arrival. Through
the 25 or so buffers from the clock pin to a lockup, the falling edge comes
about 44 ps after the rising one at SS (mean of early and late), so the
lockups, balanced at their rising edge with the merge's, stood out at their
falling edge. The stage's own estimate on the routed database put the lockups'
rising edge at 542.6 ps against 541.1 for the merge's port registers; the
extraction moved them apart by another 10 ps.

Cause of the VDD drop
---------------------

The worst VDD drop, 1.808% at ``place11526`` (198.45, 153.9) um, stood at the
west end of a row in the spine, where ten BUFx16f of the spine group's common
delay (``clock_spine_delay_0_0`` to ``_2_1``) were stacked among the broadcast
buffers. Only the first of them drives the group's zone roots; each of the
others drives one buffer beside it (1.8 fF, 16.7 ps each at SS).

Tree-stage runs
---------------

.. code-block:: text

   run   change                                           lanes' delays  target  port registers         skew
                                                                                  min    max    mean
   run7  the seventh run's tree stage                     2 + 2          547.0   528.5  568.0  541.1    51.5
   a     falling arrival as OpenSTA gives it              stopped: the lockups read 500 ps late, 354 port
                                                          registers moved, up to 869.6 ps
   b     falling arrival less the clock's falling edge;   2 + 1          528.3   506.2  569.0  521.9    69.8
         every delay chain BUFx4f behind its first buffer
   c     as b, the lanes' chain BUFx16f again             2 + 1          531.5   507.6  569.7  524.5    67.4
   d     as c, the lanes' second count rounded up         2 + 2          548.2   529.5  569.5  541.9    51.5

All figures are the stage's estimates at SS (ps): the target is the lanes'
registers' middle that the zones are balanced to, skew is over all partitions.

- Run a read the falling arrival as OpenSTA reports it, half a period after
  the rising one, and was stopped.
- In runs b and c the lanes' second delay count, rounded to the nearest, gave
  one buffer for 20.3 ps at 14.9 ps a buffer (run d's figures, which are the
  same up to that point). The target came about 17 ps before the seventh
  run's, and the east strip's undelayed zones (``clock_east_zone_0`` and
  ``_6``, 561.6 and 560.7 ps in run c) stood up to 45 ps after the port
  registers' mean. Their zone roots, no longer behind a BUFx4f delay, also
  loaded the east feed line with their BUFx16f inputs: 162.7 ps of slew at
  ``clock_east_zone_s1/A`` in run c against 134.0 ps in the seventh run's
  tree.
- Run d is the committed stage. The spine's four zones of lockup latches
  (``clock_spine_zone_6`` to ``_9``, 33 latches) stand at 525.5 to 537.9 ps
  at their falling edge, and the west strip's one latch has a zone of its own
  at 554.1 ps, the spine group's delay is one BUFx16f
  (``clock_spine_delay_0_0``) and seven BUFx4f at (198.6, 133.1 to 134.7) um,
  and the lanes' four delays stay BUFx16f at (203.0, 170.1 to 171.2) um.

What was not run: no route or sign-off of these trees. The eighth run, a
clean ``make signoff`` of e423078, carries run c's stage
(runs/2026-12-27-signoff-run8.rst).
