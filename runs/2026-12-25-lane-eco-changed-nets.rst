Lane ECO that routes only the changed nets
==========================================

The lane left its last sign-off OPEN on one setup endpoint (-22.2 ps at SS),
one hold endpoint (-3.0 ps at FF), 54 slew pins at SS and five router markers
(runs/2026-12-24-lane-eco.rst). This record traces the markers and the slew
misses to their causes, covers a trial of the route stage with both fixes,
and the ECO stage rewritten to route only the nets that its repairs change. Every run started from a copy of the
main build's lane (stamps equal to the committed flow's), pinned to four
cores, with the detailed router on four threads.

Router markers at the macros' pin edges
---------------------------------------

The kit's SRAM LEFs cover the whole macro with an M4 obstruction, pins
included, so the router treats it as wide metal, and every other M4 shape
needs 72 nm from it. The macros stand on the 0.432 um grid, so beside the pin
edge of an R0 macro the nearest M5 tracks are 36 nm and 84 nm away. A via from
M4 up to either track has an M4 enclosure of 23 nm, which ends 13 nm or 61 nm
from the macro. The five markers of the routed lane are exactly these:

.. code-block:: text

   Metal Spacing, EOL  net _09061_  (64.787, 33.840) - (64.800, 33.864) M4   u_default at x 64.800, M5 track 64.764
   Metal Spacing, EOL  net3981      (109.283, 38.112) - (109.296, 38.136) M4  u_row1 at x 109.296, M5 track 109.260
   Metal Spacing       net _02939_  (109.235, 34.896) - (109.296, 34.920) M4  M5 track 109.212

Neither net touches the macro. Both run up the channel beside it and drop to
M4 on the track next to the pin edge. The same holds for M3 tracks, whose vias
have a 20 nm M4 enclosure. Every M3 or M5 track outside a side edge whose via
would end its M4 enclosure within 72 nm of the edge now gets a blockage of the
layer's own width along the macro (22 on M3 and 19 on M5 in this lane). A
wider blockage would count as wide metal itself. Tracks whose wire overlaps
the macro, which the pin vias use, stay open.

Slew misses
-----------

The 54 slew pins lie on 15 nets. Their extracted wire is up to six times
their half-perimeter, mostly M3 running up a macro channel and back down. The
global router took a shorter way for some of them, along M2 in the margin band
between the die edge and the macro row (y 0 to 0.57 um), and the slew repair
at global route saw that length:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Half-perimeter (um)
     - Global route (um)
     - Global route, margin bands closed (um)
     - Detailed route (um)
     - Extracted slew (ps)
   * - ``_08221_`` (OR4x1)
     - 22.5
     - 33.1
     - 115.7
     - 131.9
     - 417.3
   * - ``net2134`` (BUFx2, 20 loads)
     - 43.4
     - 69.5
     - 149.9
     - 154.6
     - 451.4
   * - ``_03039_`` (SDFHx2 bypass register)
     - 29.1
     - 70.7
     - 90.6
     - 143.9
     - 339.6

The guides in the routed database do go round the macros, so the incremental
global routes after the repairs moved these nets, and the detailed router
followed, with no slew repair after. An M2 and M4 obstruction over each margin
band, 0.1 um clear of the outer rails and their vias, brought the global
route's lengths near the detailed ones (global route of the placed tree,
overflow 0).

Trial of the route stage
------------------------

The route stage ran with the via keep-outs, the closed margin bands, and a
second slew repair and timing repair on the last global route (17:59 to 19:31,
stopped). At global route:

.. code-block:: text

   [INFO RSZ-0034] Found 292 slew violations.   [INFO RSZ-0038] Inserted 460 buffers in 261 nets.
   mode flow: setup 0.1 ps, hold 6.1 ps          (after the timing repair)
   [INFO RSZ-0034] Found 53 slew violations.    [INFO RSZ-0038] Inserted 69 buffers in 52 nets.
   mode flow: setup 2.0 ps, hold 6.0 ps, setup TNS 0.0 ps   (after the last timing repair)
   max slew: 24 pins over 320 ps, 412 to 420 ps, all loads of one net in the channel below u_row1

Without the last timing repair, the second slew repair left setup at -29.0 ps.
The 24 pins are AND2 loads of a wire buffer chain that ``repair_design``
counted as violations and did not buffer, in every pass.

The detailed route converged more slowly than the committed stage's:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Committed stage (markers)
     - Trial (markers)
   * - 0
     - 10,526
     - 11,519
   * - 1
     - 2,571
     - 3,201
   * - 4
     - 309
     - 446
   * - 10
     - 170
     - 175
   * - 15
     - 65
     - 154
   * - end (30 iterations)
     - 5
     - not reached

Iterations 0 to 3 took 6 to 13 minutes each and the later ones 2 to 5, the
sixteenth on one thread. With no time left for the ECO after it, the trial was
stopped in its seventeenth iteration, at 154 markers (shorts on M2 to M4 and M4
end-of-line keep-outs), whose places it had not yet written. Which of
the three changes slows the router was not separated. ``route.tcl`` stays as
committed, and the keep-outs went into the ECO stage, which routes again
beside the macros anyway.

ECO stage
---------

``flow/lane/eco.tcl`` works on ``5_route.odb``. A child session extracts a
written copy, and the stage reads the SPEF at SS, TT and FF. A round starts an incremental
global route and repairs slew and capacitance to 70% of the limit in every
mode, sizes up or buffers drivers still over the limit once extracted,
repairs setup with 10 ps of margin and hold with 6 ps, the difference between
the lane's hold alone and in the flat top. It then legalizes with every
unchanged cell locked, takes the wires off the nets whose pins changed or
whose cells moved or changed footprint (and, in the first round, the nets of
the route stage's markers), ends the incremental global route and runs the
detailed route. Before the route it gives the pins their access points and
takes the wires off any routed net with a cell pin left without one, and a
DRT-1231 during the route takes that net's wires off and starts again. Markers
left after 30 iterations take their nets' wires off for another route, twice
at most. The lane is then extracted again, and another round follows while any
slew or capacitance pin, negative setup, hold under 4 ps at any corner or a
router marker remains, three rounds at most.

First run on the routed lane (19:29 to 20:14):

.. code-block:: text

   5_route, extracted      func ss: setup -22.2 ps, hold 12.0 ps, 54 slew pins (451.4 ps)
                           func ff: setup 305.5 ps, hold -3.0 ps, 22 slew pins
   [INFO RSZ-0034] Found 101 slew violations.  [INFO RSZ-0038] Inserted 62 buffers in 96 nets.
   slew drivers: 5 strengthened, 1 buffered halfway
   [INFO RSZ-0094] Found 3 endpoints with setup violations.  2 sized up, 1 pin swap; WNS +10.5 ps (estimated)
   [INFO RSZ-0046] Found 49 endpoints with hold violations.  [INFO RSZ-0032] Inserted 50 hold buffers.  WNS +6.0 ps
   round 1: 286 nets changed, 170 of them lost their wires
   detailed route: 3,973 markers after iteration 0, 670 after iteration 1
   [ERROR DRT-1231] Pin u_resolve.input_ones_q\[2\]$_DFF_P_/D does not have access point   (iteration 2, 25 minutes in)

The extracted figures before the round equal the sign-off's. The repairs took
seven minutes, the detailed route's pin access four and its first two
iterations eight each, at 9 to 10 GB. The retry then failed to find the pin,
because it took the brackets' escapes out of the name, and the database keeps
them; that is fixed, and the access point check ahead of the route was added
after this run. The same pin stopped the first version of this stage
(runs/2026-12-24-lane-eco.rst).

Second run, with both fixes (from 20:15). The repairs repeated the first
run's figures exactly. The access point check found no routed net with a cell
pin left without an access point, and the route stopped at the same pin in
the same iteration, so the pin loses its access point inside the route and not
at pin access. The retry found the pin, took the wires off its net (``_04227_``)
and routed again from the interrupted state:

.. code-block:: text

   detailed route, attempt 1: u_resolve.input_ones_q\[2\]$_DFF_P_/D has no access point, its net is routed again
   first attempt, iterations 0 and 1:  3,973  670
   retry, iterations 0 to 8:            4,621  1,311  1,233  937  898  884  873  869  869

The retry's route stalled near 870 markers (shorts on M2 to M4, M2 spacing,
M4 end-of-line keep-outs, and 25 M1 spacing markers), as the first version of
this stage had near 1,000. The run was stopped at 21:19 in the retry's tenth
iteration, so it wrote no database. A trial on the same lane that inserted
three buffers, stripped their six nets and routed with three threads also had
the 25 M1 markers, among 196, after its first iteration, which took 19 minutes.
The route's first iterations take 8 to 16 minutes at four threads however few
nets changed, about as long as in the full route, and leave far more markers
than the 286 nets it was given, so in practice the router does not route only
those nets. The two runs give no evidence yet that it converges to zero.

Results
-------

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS (ps)
     - Hold FF (ps)
     - Slew pins SS (worst ps)
     - Router markers
   * - Routed lane, sign-off (runs/2026-12-24-lane-eco.rst)
     - -22.2
     - -3.0
     - 54 (451.4)
     - 5
   * - ECO, estimated in the session before its route
     - +10.5
     - +6.0
     - not read
     - n/a
   * - ECO, in its route
     - not reached
     - not reached
     - not reached
     - 869 after the retry's ninth iteration

Since the stage does not yet converge, ``6_final`` is built from
``5_route.odb`` again, and ``make lane-eco`` runs the stage alone. The router
needs to hold the untouched nets' wires: the sign-off tool's notes on ECOs route the changed nets
with every other net made special, in a session from the DEF, and splice
their wiring back, which was not tried here.

Not run
-------

No ECO database was finished, so the final stage, the GDS and the lane's
sign-off did not run on it, and the SLVT share, utilization and IR drop of an
ECO'd lane were not measured. The lane's sign-off figures are still those of
runs/2026-12-24-lane-eco.rst. The trial route stage's keep-outs and margin
bands were not taken through a complete detailed route.
