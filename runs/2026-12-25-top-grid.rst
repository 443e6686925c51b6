Top power grid sized for the drop share
=======================================

The final top's sign-off (runs/2026-12-25-top-final.rst) read a static drop
of 5.59% on VDD and 6.64% on VSS against the top's 1.8%. Its grid was the
stock ASAP7 mesh, and the sign-off fed it over the whole of its M9 pins, since
``signoff/rdec_top.toml`` gave no ``[power]`` sources. This record covers the
cause, the new grid of ``flow/top/pdn.tcl``, the bump sources and the runs that
measured them. The sizes are derived in the plan (Power grid and IR drop).

Every run here is ``signoff run ... --only ir -j 2`` on a copy of
``rdec_top.toml`` kept outside the repository, with ``name = "rdec_top"``, its
``[files]`` odb pointing at the database under test and its own
``[power]`` sources. The lane's views and its sign-off report were copied from
the main build, so each lane counts with its own run's 26.1 mW and the top's
cells with the final netlist's workload power (248.3 mW in all). The top was
not rebuilt: the grid was built on a copy of the routed ``6_final.odb``.

Cause
-----

The analysis joins each lane's supply to the middle of each of its 13 M6 pins
a rail. In the current map of the final top every VDD pin of ``u_lane6``
carries current towards x 297.108 um, the lane's centre line, where each pin
has a node that no via reaches:

.. code-block:: text

   M6,287.4700,209.3250,M6,297.1080,209.3250,1.066e-03
   M6,297.1080,209.3250,M6,298.2700,209.3250,3.286e-03
   M6,297.1080,214.7250,M6,298.2700,214.7250,4.782e-03

So a lane's 37.3 mA reaches its centre line over M8, the only layer of the
grid that runs east and west, and then comes down M7 and along the pins. The
stock mesh had one 1.6 um M8 strap a rail every 50 um, so the drop map peaked
on the lanes' centre lines, not between the bumps.

VSS is worse than VDD, and no connection is missing: each lane has 13 VSS pins,
and the V6 arrays number 2,504 on VSS and 2,400 on VDD. The excess comes from
the half-pitch offset of the VSS array. Centred on the die, VSS has 8 M9
stripes and 6 M8 straps (48 bumps) where VDD has 9 and 7 (63), and its outer
M8 straps lie 38 to 39 um inside the south and north edges where VDD's lie 13
to 14 um inside, so ``u_lane0``, ``u_lane3``, ``u_lane4`` and ``u_lane7`` draw
VSS over up to 39 um of M7 beyond the last strap. The west lanes' centre line
(x 111.0) is also 22 and 28 um from the nearest VSS stripes, against 2.5 um
from a VDD one.
The worst VSS lanes were ``u_lane3`` (46.5 mV), ``u_lane7`` (43.2) and
``u_lane0`` (40.6), the rows at the die's edges; the worst VDD lanes were the
east column's, ``u_lane6`` (39.1 mV) and ``u_lane5`` (36.4).

Changes
-------

* ``flow/top/pdn.tcl``: M8 filled with 1.8 um straps 1 um apart, VDD and VSS
  in turn; M9 in bundles of five 1.8 um straps, 4.2 um apart, under each bump
  column of their own rail; a VSS and VDD pair of M7 straps 0.31 um either side
  of each lane column's centre line, found from the lanes' pins; the regular
  M7 straps (0.544 um, one every 5.4 um, VDD and VSS in turn) placed at the
  phase farthest from the pairs. V6 and V8 keep their cut pitches (0.078 and
  0.114 um). The stage writes ``bumps.csv`` with the feed points of each bump:
  the crossings of its rail's M9 and M8 straps under a 16 um pad.
* ``flow/top/bump_sources.py`` writes the ``[power]`` sources of
  ``signoff/rdec_top.toml`` from ``bumps.csv``, and with ``--check`` fails when
  they differ. The grid stage and ``make signoff-top`` run the check.

pdngen kept only every second strap of a bundle whose straps stood 1.0, 1.2 or
2.0 um apart (seven calls of ``add_pdn_stripe``, one a strap, gave four straps
a bundle); at 2.4 um it kept all of them. The bundles therefore have five
straps, not seven. With a regular M7 strap every 10.8 um, pdngen added a VSS
strap of its own in the spine (x 201.1 um), which had no VSS strap left.

Runs
----

A scratch script copied ``flow/top/pdn.tcl``, replaced its first and last
lines so that it read the copy of ``6_final.odb`` and wrote a new database,
and destroyed the special wires and pins of VDD and VSS before ``pdngen``. The
lanes' grids are in their own abstract and were not touched. The top's
signal wires stay where the router left them, and some now overlap the new
M7 straps; the drop analysis does not read signal wires. The same
``pdn.tcl`` run on the main build's ``2_scan.odb``, as the flow runs it, wrote
a ``bumps.csv`` identical to that of the copy.

.. list-table::
   :header-rows: 1

   * - Run (build/signoff/)
     - Grid
     - Sources
     - VDD
     - VSS
   * - rdec_top (final top's sign-off)
     - stock
     - whole M9 pins
     - 5.59% (39.1 mV at ``u_lane6``)
     - 6.64% (46.5 mV at ``u_lane3``)
   * - ir_0
     - stock
     - one point a bump (63 and 48)
     - 5.60% (39.2 mV at ``u_lane6``)
     - 6.66% (46.6 mV at ``u_lane3``)
   * - ir_4
     - this grid
     - 16 um pads (540 and 432 points)
     - 1.02% (7.15 mV at ``u_lane7``)
     - 1.07% (7.50 mV at ``u_lane0``)
   * - ir_4_point
     - this grid
     - one point a bump
     - 1.64% (11.5 mV at ``u_lane7``)
     - 1.77% (12.4 mV at ``u_lane3``)
   * - ir_5
     - regular M7 every 10.8 um
     - 16 um pads
     - 1.18% (8.25 mV at ``wire17947``, 23.2, 184.1)
     - 1.37% (9.61 mV at an ingress clock buffer, 3.9, 155.8)

Each run took about 11 minutes. In ``ir_4`` the lanes read 2.5 to 3.0 mV on
VDD in the west column and 6.4 to 7.2 mV in the east, and 7.2 to 7.5 mV on VSS
in the west and 4.5 to 4.6 mV in the east; the rows at the die's edges no
longer stand out. The worst standard cells read 6.0 mV (VDD) and 6.3 mV (VSS).
Fed at one point a bump (``ir_4_point``), the same grid reads 1.64% and
1.77%, so the pads take 4.9 mV off the worst VSS lane; the share then holds
without margin. In ``ir_5`` the lanes read within 0.7 mV of ``ir_4``, and the worst moved to
the west strip, where no VSS strap stands west of x 20.5 um.

At 1.25 times the higher of the decode and BIST loads (equal here) the top's
1.07% is 1.34% against 2.25%. ``flow/check/ir_scaled.py`` was not run on
these runs: their reports carry no power figures. The lane was not changed,
and its own sign-off figures stay 0.51% (VDD) and 0.42% (VSS) against its
0.6%.

``bump_sources.py --check`` passed on the updated ``rdec_top.toml`` and
failed on the copy of ``ir_0``, whose 63 VDD points are not the grid's 540.

The updated ``rdec_top.toml`` itself, run on the final top's own database
(``ir_6``), cannot feed the old grid, and the check stays open under its row:

.. code-block:: text

   error drop/VDD: power.sources: ['M9', 9.883, 13.755] lies on no wire of VDD
   error drop/VSS: power.sources: ['M9', 34.883, 33.355] lies on no wire of VSS
   SIGNOFF PARTIAL rdec_top (not signed off): 0 passed; open: ir

Not run
-------

The top was not rebuilt, so placement, routing, timing, DRC and LVS of a top
with this grid are not known, and the sign-off's DRC was not run on the copy,
whose GDS was not written. The kit's KLayout deck was run by hand on the
supply shapes of M6 to M9 and V6 to V8 (the top's straps and vias and the
lanes' M6 pins) in three windows of the copy: x 80 to 145 um by y 240 um to
the north edge, the southeast corner (x 370 um on, y up to 60 um) and the
spine from y 150 to 260 um. It found only V6.M7.AUX.2 and V7.M8.AUX.2, on
every V6 and V7 cut (12,194 and 64,344), and the same windows of the stock
grid gave only those two rules on every cut too (11,606 and 5,733), a grid
that the sign-off's DRC passed. No M8, M9 or V8 rule fired. The new
pairs and the moved M7 straps will change the M7 routing when the top is
routed again. The committed ``rdec_top.toml`` now feeds the analysis at the
new grid's pads, which do not lie on the final top's old M9 stripes, so its
drop check needs the rebuilt top.
