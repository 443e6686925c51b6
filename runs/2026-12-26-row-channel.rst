Lane row buffers' channel and bypass registers
==============================================

The lane of the frozen RTL (runs/2026-12-26-lane-build.rst) kept nearly all of
its detailed route markers at the mouth of the channel between ``u_row0`` and
``u_row1`` through 30 iterations, which took 3 h 30 min on eight threads. This
record covers two changes to the lane's floorplan and placement for that
mouth, and the lane of the ``make signoff`` run that started on them.

Row channel at 16.2 um (commit 6d87074)
---------------------------------------

``flow/lane/floorplan.tcl`` now takes the channel width by pair: 10.8 um for the
banks and for the program store and default table, 16.2 um for the row
buffers. ``u_row1`` moves from x 109.296 to 114.912 um (the next 0.432 um step),
into the 47 um of free core to its east; the die stays 173.664 x 70.200 um and
the M5 straps keep 1.631 um from the nearest macro pin edge.

A ``make signoff`` run started on this commit at 04:45 UTC went through the
lane's tree stage (setup +9.7 ps, hold +6.0 ps) and into its route stage. Its
hold repair at global route started from -231.8 ps at
``u_row1.bypass_q[46]``, and after the repairs and the incremental global
route the stage read:

.. code-block:: text

   mode shift: setup 5705.3 ps, hold -152.7 ps, setup TNS 0.0 ps
   mode bist: setup -38.1 ps, hold -23.1 ps, setup TNS -114.9 ps
   mode flow: setup -38.1 ps, hold -23.1 ps, setup TNS -166.4 ps

The last build's lane read +0.3 ps and +6.0 ps at the same point. The run was
stopped at the start of its detailed route.

Cause
-----

A scratch session on that run's ``4_cts.odb`` ran ``flow/lane/route.tcl`` up to
its first global route and timed the shift mode on the global route's
parasitics. The worst hold path into ``u_row1.bypass_q[46]`` missed by 72.4 ps
at FF, because the capture clock's last leaf net, from
``clkbuf_3_1__f_u_row1.bypass_clk`` to ten bypass registers, carried 30.3 fF and
reached the register with 174.5 ps of slew and 58.0 ps of wire delay.

The wrapper's bypass registers leave their channel group after global
placement and move to the centre of the other cells on their data and output
nets (runs/2026-12-25-lane-congestion.rst). For the row buffers those centres
fell over ``u_row1`` or east of it. Legalizing put the registers whose centre
was over the macro back in the channel, at its east wall, and left the others
east of ``u_row1``:

.. list-table::
   :header-rows: 1

   * - Cells
     - x (um)
     - y (um)
   * - ``u_row1.bypass_q`` (64)
     - 111.942 to 135.324
     - 16.47 to 45.63
   * - ``u_row0.bypass_q`` (64)
     - 110.592 to 133.380
     - 15.39 to 46.17
   * - ``u_row1`` macro
     - 114.912 to 131.760
     - from 0.576

So each row buffer's registers stood on both sides of ``u_row1``, and their
gated clock's leaf nets ran round the macro's top.

Row buffers' registers stay in their channel (commit 52f0bc8)
-------------------------------------------------------------

``flow/lane/place.tcl`` no longer moves the row buffers' bypass registers and
their clock gate: they stay in the channel's group, where global placement put
them. Both row buffers' write and read data meet in that one channel, so
nothing there crosses a macro. The banks', program store's and default table's
registers move as before.

A scratch build of the same floorplan through placement, tree and the first
global route (``/var/cache/lfix``, four threads) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Moved (6d87074)
     - In the channel (52f0bc8)
   * - ``u_row1.bypass_q`` placement
     - x 111.9 to 135.3 um
     - x 108.9 to 113.6 um, y 3.2 to 46.2 um
   * - leaf net to ``u_row1.bypass_q[46]``
     - 30.3 fF, 174.5 ps slew
     - 6.9 fF, 7.8 ps slew
   * - shift-mode hold at FF at the first global route, worst
     - -76.7 ps (``u_row1.bypass_q[33]/D``)
     - -39.3 ps (``u_row0.bypass_q[55]/SI``)
   * - hold into ``u_row1.bypass_q[46]/D`` there
     - -72.4 ps
     - -18.8 ps
   * - tree stage, func and bist, SS
     - setup +9.7 ps, hold +6.0 ps
     - setup +16.9 ps, hold +6.0 ps
   * - first global route, overflow and demand
     - 0; 324,994
     - 0; 332,170

The ``make signoff`` run was restarted on 52f0bc8 at 05:17 UTC from an empty
``build/``. Its lane stages repeated the scratch build's figures exactly, and
its route stage's repairs ended at setup +2.6 ps and hold +6.0 ps in every mode
after the incremental global route.

Detailed route
--------------

Markers by iteration, on thirteen threads, against the last build's lane (eight
threads):

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 5
     - 10
     - 14
   * - Last build's lane
     - 12,919
     - 5,367
     - 4,543
     - 1,473
     - 750
     - (314 at 15)
   * - This lane
     - 13,228
     - 4,146
     - 3,081
     - 1,000
     - 711
     - 265

The row channel's mouth no longer holds the markers. At iteration 10, 536 of
the 711 lie at x 24 to 30 um and y 42.5 to 52 um, the east half of the bank
channel's mouth by ``u_bank1``'s top corner, with the bank buffers' clock root
(``clknet_0_u_bank1.bypass_clk``) among their nets; 74 lie at ``u_row1``'s top
east corner and 52 at the row channel's mouth.

At the route stage's end, after 30 iterations in 2 h 46 min, 94 of the 104
markers stood in that bank mouth (runs/2026-12-26-signoff-run.rst).

Trial: bypass registers out of the channel mouths
-------------------------------------------------

A scratch copy of ``place.tcl`` (``/var/cache/lmouth``, four threads, from the
run's ``2_pdn.odb``) moved every bypass register whose centre fell within 10 um
above a channel, or 4 um beyond its walls, up to 10 um above the macros' top
edge, before the clock gates moved to their registers' centre. It raised 138
registers. The tree stage read setup +9.5 ps and hold +6.0 ps (+16.9 ps and
+6.0 ps without it), and the route stage's first global route ended without
overflow (demand 329,742). Its first setup repair on the global route's
parasitics then stopped on ``GRT-0183`` (heap underflow during 3D maze routing)
at ``clknet_0_u_bank0.bypass_clk``, the root net of the bank buffers' gated
clock, which carries the tree's non-default rule. The trial was not taken
further, and the change is not in the flow.
