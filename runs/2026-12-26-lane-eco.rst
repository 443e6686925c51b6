Lane ECO: why its route stalled, and a run with the fixes
========================================================

The lane's ECO stage (``make lane-eco``, ``flow/lane/eco.tcl``) repairs the
routed lane on extracted parasitics and routes only the nets that its repairs
change. Its detailed route had stalled near 870 markers (record "Lane ECO
that routes only the changed nets"), so the final stage reads
``5_route.odb``. This record traces the stall to its causes and covers one run
of the stage with the fixes, whose first route converged far below the stall
but not to the route stage's five markers.

Every figure here comes from the previous RTL's lane: a copy of its routed
database (``5_route.odb``, whose route stage left 5 markers) with the lane
constraints of that RTL, since the frozen RTL's added ports are not in it.
All runs used four threads, the detailed router's included.

Where the markers stood
-----------------------

The committed stage was run again up to its detailed route, and the route
alone on the database it had written, with a marker report after every
iteration. The repairs came out as before (286 changed nets, 170 of them
unwired, 114 new cells and 15 resized or moved), and the route stopped at the
same pin in its third iteration (DRT-1231). After its second iteration, 670 markers
stood:

.. list-table::
   :header-rows: 1

   * - Markers after the second iteration
     - Count
   * - a changed net against an untouched net
     - 275
   * - a clock net under its spacing rule, against a rail, a net or its own gate
     - 170
   * - untouched nets only, or with a rail or a macro
     - 135
   * - changed nets only, or with a rail or a macro
     - 40
   * - an untouched net's wire under a via keep-out beside a macro
     - 38
   * - a changed net on a keep-out or a macro edge blockage
     - 12

By layer they were 288 on M2, 205 on M4, 113 on M3, 25 on M1, 9 on M5 and 30
on the vias. Only 23 lay within 50 nm of a new or resized cell, and 228
within 2 um of a macro.

Three of the causes lay in the stage rather than in its repairs:

* The 58 clock nets with the tree's spacing rule (double spacing on M1 to M5)
  are read back from the database against that rule, and their own pin vias,
  routed as access vias beside the M1 and M2 rails and inside the clock gates,
  then break it. 154 of the 170 markers lay on the nets' routed wires, for
  example an 18 nm gap between the ``VIA12`` of a clock gate's output and the
  VSS rail, legal at the default 18 nm. The 25 on M1 stood to the end of the
  stalled run. Taking the rule off the nets for the route changed little (155
  after the second iteration, with the keep-outs gone too).
* The via keep-outs beside the macros' side edges, added by the stage itself,
  lay over 85 M3 shapes of 31 untouched nets and over 4 M5 shapes of 2.
* At pin access, seven routed nets had a pin whose preferred access point
  moved (eight in the run below), since new cells change the access patterns
  of their rows, and their wires still ended at the old points.

The pin of the DRT-1231 (``u_resolve.input_ones_q[2]/D``, net ``_04227_``)
kept its access point, where its wire ends, and no changed cell stands within
2 um of it.

Changes to the stage
--------------------

* Before every detailed route, the clock nets under a spacing rule lose their
  wires and are routed again under their rule.
* A routed net with a cell pin whose preferred access point moved or vanished
  at pin access loses its wires.
* The via keep-outs are gone. The nets of the route stage's five markers still
  lose their wires in the first round.
* Extra routes and rounds stop once no more markers stand than the route stage
  left, and the stage fails if more remain at the end.

Run
---

The stage ran on its own from a folder laid out as the build, with four
threads for the session, the extraction sessions and the router
(``LANE_ROUTE_THREADS=4 openroad -threads 4 -exit flow/lane/eco.tcl``, from
00:04). Its extracted figures before the round equal the sign-off's:

.. code-block:: text

   5_route, extracted   func ss: setup -22.2 ps, hold 12.0 ps, 54 slew pins (451.4 ps)
                        func ff: setup 305.5 ps, hold -3.0 ps, 22 slew pins

The repairs repeated the earlier runs' results:

.. code-block:: text

   [INFO RSZ-0038] Inserted 62 buffers in 96 nets.
   slew drivers: 5 strengthened, 1 buffered halfway
   [INFO RSZ-0051] Resized 2 instances: 2 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0043] Swapped pins on 1 instances.
   [INFO RSZ-0032] Inserted 50 hold buffers.
   round 1: 286 nets changed, 170 of them lost their wires
   routed nets with a pin whose access point moved: 8 _00977_ _03014_ _14140_ net1649 ...
   clock nets under a spacing rule routed again: 58

Extraction and the figures took a minute and the repairs four. The detailed
route then ran from 00:09 without a DRT-1231, at up to 11.0 GB. Its markers
by iteration, beside the route stage's full route of the same lane and the
stalled run (first attempt, then the retry after its DRT-1231):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Route stage, full route
     - Stalled ECO route (first attempt, retry)
     - This run
   * - 0
     - 10,526
     - 3,973 and 4,621
     - 3,998
   * - 1
     - 2,571
     - 670 and 1,311
     - 542
   * - 2
     - 2,298
     - DRT-1231, then 1,233
     - 351
   * - 5
     - 279
     - 884
     - 192
   * - 8
     - 238
     - 869 (stopped after the ninth)
     - 134
   * - 10
     - 170
     - n/a
     - 122
   * - 15
     - 65
     - n/a
     - 101
   * - 16
     - 13
     - n/a
     - 101
   * - 17
     - 13
     - n/a
     - 341
   * - 20
     - 8
     - n/a
     - 57
   * - 22
     - 7
     - n/a
     - 22
   * - 27
     - 7
     - n/a
     - 14
   * - end (30 iterations)
     - 5
     - n/a
     - 14

Its first two iterations took eight minutes each and the later ones one to
six. From the fifth iteration on, nearly every marker stood in the band above
the macros, at the mouths of two channels: between ``u_row0`` and ``u_row1``
(58 of the 101 markers after the fifteenth iteration, 16 of 25 after the
twenty-fifth) and between ``u_bank0`` and ``u_bank1`` (39 of 101, none of 25).
They lay on M2 to M4 between the new nets of the ECO's buffers
(``eco_slew_1_out4262``, ``net4210``, ``net4217``) and the untouched nets
that the router had taken up around them, and none lay within 50 nm of a new
or resized cell.

The first route ended after 30 iterations and 1 hour 51 minutes with 14
markers on 13 nets (``reports/5_eco_drc.rpt``, kept before the next route):

.. code-block:: text

   detailed route, pass 1: 14 markers on 13 nets
   [INFO DRT-0267] cpu time = 04:30:11, elapsed time = 01:50:40, memory = 9401.70 (MB), peak = 10998.20 (MB)

Eight of them are spacing and end-of-line markers on M4 at the pin edges of
``u_row1`` (both sides) and ``u_bank1``, the kind that the route stage left,
two of them on ``net3981``, one of its own nets. The other six lie at the
mouth of the ``u_row0`` and ``u_row1`` channel (x 108.7 to 109.4 um, y 42.5
to 45.5 um): three shorts between signal nets on M2 to M4, and ``net3762`` on
the M4 strip and the top edge of ``u_row1``, against VDD and against another
net's via. Since more markers stood than the route stage left, the stage took
the 13 nets' wires off and began a second route at 02:05. That route read 222
markers 30% into its first iteration and was stopped at 02:08 for want of
time, so no ECO database exists and the extracted figures after the ECO were
not read.

Results
-------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS (ps)
     - Hold FF (ps)
     - Slew pins SS (worst ps)
     - Router markers
   * - Routed lane, extracted by the stage
     - -22.2
     - -3.0
     - 54 (451.4)
     - 5
   * - ECO, estimated before its route
     - +10.5
     - +6.0
     - not read
     - n/a
   * - ECO route, stalled run
     - not reached
     - not reached
     - not reached
     - 869 after the retry's ninth iteration
   * - ECO route, this run
     - not reached
     - not reached
     - not reached
     - 14 after the first route

The stage no longer stalls: its route fell to 14 markers, against 869, and the
markers that stood at every iteration of the stalled run are gone. It still
left more than the route stage's five after its first route, at the macros'
pin edges and one channel mouth, so it stays out of the chain and the final
stage reads ``5_route.odb``.

Not tried
---------

Taking the wires off every net in the channel mouths before the route, so
that the router meets the area as the route stage did, keeping the ECO's
buffers out of the mouths, and bringing back the via keep-outs only with the
nets under them unwired were not tried. Neither was the scratch session of
the sign-off tool's ECO notes, which holds the other nets as special wires.

Not run
-------

No ECO database was finished, so the extracted timing after the ECO, the
antenna check after its route, the final stage, the GDS and the lane's
sign-off were not run on it. The second route of the marked nets was stopped,
and the loop over rounds and the stage's failure on markers above the route
stage's count were not exercised. The frozen RTL's lane was not run through
the stage.
