Lane on the frozen RTL: route, final stage and sign-off
=======================================================

This record covers the lane (``rdec_lane``) of the RTL frozen at 8da3dcb, built
in ``build/`` by ``make lane-final lane-views`` from the tree stage of the first
build (runs/2026-12-25-rebuild-trial.rst), then signed off with ``make
signoff-lane``. The route stage restarted from ``4_cts.odb``, since the session
that ran the first attempt ended during its detailed route. The only change to
the route stage was a marker report every five iterations.

Route stage
-----------

The repairs on the global route's parasitics left setup at +0.3 ps and hold at
+6.0 ps with the global route clear. The incremental route that follows them,
read again before the detailed route, put setup at -22.2 ps and hold at -11.4 ps
in the functional and BIST modes.

The detailed route ran its 30 iterations on eight threads in 3 h 30 min of wall
time (9 h 39 min of CPU), beside the top's build, and left 34 markers (16
shorts, 11 end-of-line keep-outs, 4 spacing, 3 cut and end-of-line). It repeats
the first attempt exactly up to iteration 21, where that attempt stopped.

.. code-block:: text

   iteration   0      1     2     3     4     5     10   15   17   20   25   29
   markers     12,919 5,367 4,543 2,232 1,616 1,473 750  314  484  127  61   34

The marker reports show where the time goes. From iteration 10 on, nearly every
marker lies in the channel between ``u_row0`` and ``u_row1`` (x 98.4 to
109.3 um), whose west wall is ``u_row1``'s pin edge, or in the band above it
where those pins' nets leave the channel (x 95 to 125 um, y 42.5 to 52 um):

.. list-table::
   :header-rows: 1

   * - Iteration
     - Markers
     - Row channel
     - Above it
     - Above the bank channel
     - Elsewhere
   * - 5
     - 1,473
     - 441
     - 634
     - 279
     - 119
   * - 10
     - 750
     - 258
     - 424
     - 58
     - 10
   * - 15
     - 314
     - 37
     - 272
     - 2
     - 3
   * - 20
     - 127
     - 24
     - 100
     - 0
     - 3
   * - 25
     - 61
     - 21
     - 40
     - 0
     - 0

The placement puts 592 cells at 47% density in the band above the channel
(x 100 to 120 um, y 40 to 50 um), where the channel's nets turn. The last lane
routed that mouth within 15 iterations. A lighter band there, or a wider channel
(``u_row1`` has 47 um of free core to its east), is the next step; neither is
tried yet.

Final stage
-----------

Extracted, at each mode's worst corner (``build/rdec_lane/reports/6_final_*.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup at SS (ps)
     - Setup TNS (ps)
     - Hold at FF (ps)
     - Hold TNS (ps)
   * - func
     - -26.1
     - -268.4
     - -12.9
     - -252.5
   * - bist
     - -26.1
     - -268.4
     - -12.9
     - -245.2
   * - shift
     - +5,041.4
     - 0
     - -12.9
     - -260.6

These are the misses that the lane's ECO stage exists to repair. The stage was
reworked on the previous RTL's lane in the same session
(runs/2026-12-26-lane-eco.rst): its detailed route now ends at 14 markers
instead of stalling near 870, but at about two hours on four threads, and not yet
below the route stage's own count, so it stays out of the chain and was not run
on this lane.

Sign-off
--------

``make signoff-lane`` (``signoff run signoff/rdec_lane.toml -j 8``, 9.5 minutes)
ended ``SIGNOFF FAIL``: 23 checks passed, ``drc``, ``lvs`` and ``record``
failed, and ``routing``, ``slack`` and ``electrical`` stood open on their
pending rows.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed
           fail shorts: 9 shorts: VDD to clknet_0_u_row1.bypass_clk to u_row0.bypass_fold[1], ...
   OPEN  electrical   16 of 19 items passed
           fail slew/func/SS: 15 pins over; worst _17723_/A 0.3362 ns (at most 0.32)
   OPEN  slack        49 of 54 items passed
           fail setup/func/SS: -0.026106 ns, _31533_/QN to u_bank0.u_macro/wd_in[24]; 26 of 6102 endpoints miss
           fail hold/func/FF: -0.012899 ns, u_land.slot1_q[42]$_DFF_P_/QN to u_land.base_q[0][6]$_DFFE_PP_/SI; 64 miss
   OPEN  routing      4 of 14 items passed
   FAIL  drc          3 of 4 items passed
           fail rule/M4.AUX.3: 2 of 'M4 may not bend' at (111.38, 44.54), (111.48, 44.54)
   FAIL  record       16 of 17 items passed
           fail listed: 1 figures are not in runs/signoff.csv: bench_input_bytes_per_cycle_random
   SIGNOFF FAIL rdec_lane (not signed off): 23 passed; failed: drc, lvs, record; open: routing, slack, electrical

The routing check's 34 violations, the nine LVS shorts and the two DRC bends all
lie between x 106 and 111.5 um and y 42.5 and 48 um, at the mouth of the channel
between ``u_row0`` and ``u_row1``: they are the detailed route's markers. The
record item wants the random-size workload's figure, which is new with this RTL,
in runs/signoff.csv. Structure, equivalence, placement, grid, crossings,
parasitics, corners, power, clocks, constraints, bench, macros, gate simulation,
IR drop (the lane's share) and mutants passed.
