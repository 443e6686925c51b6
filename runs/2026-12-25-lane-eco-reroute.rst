Lane ECO with the whole lane routed again
=========================================

The lane ECO stage (``make lane-eco``, ``flow/lane/eco.tcl``) ran on the routed
lane of runs/2026-12-24-lane-eco.rst. Its first version stripped the wires of
the changed nets and their neighbours only, stopped twice on a pin without an
access point (DRT-1231) and then stalled near 1,000 markers. This version
strips every signal net's wires after the incremental global route and keeps
the guides, so the detailed router routes the whole lane again. The lane's
databases before it (``5_route.odb``) and its views were held as they were
(``make -o``). Detailed routing at eight threads, while the top's route stage
ran beside it at seven.

First attempt
-------------

With every wire stripped before ``global_route -end_incremental``, the
incremental route took every net for changed and stopped:

.. code-block:: text

   round 1: 199 nets changed, 20380 nets lost their wires
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The changed nets now lose their wires before the incremental route and all
other nets after it.

Second attempt (00:15 to 01:57)
-------------------------------

Repair on the extracted parasitics of the routed lane:

.. code-block:: text

   [INFO RSZ-0034] Found 101 slew violations.
   [INFO RSZ-0038] Inserted 62 buffers in 96 nets.
   slew drivers: 5 strengthened, 1 buffered halfway
   [INFO RSZ-0094] Found 9 endpoints with setup violations.
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   round 1: 199 nets changed, 128 of them lost their wires
   round 1: 20214 more nets lost their wires

The detailed route went from 10,717 markers after its first pass to 141 at
the twentieth iteration and 14 at the thirtieth and last (8 metal spacing,
4 shorts, one end of line and one cut spacing, ``reports/5_eco_drc.rpt``), with no antenna violation.
Extracted in a child session, before and after (``reports/5_eco.rpt``):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup SS (ps)
     - Hold FF (ps)
     - Slew pins SS (worst ps)
     - Router markers
   * - Routed lane, no ECO
     - -22.2
     - -3.0
     - 54 (451.4)
     - 5
   * - After the ECO
     - -26.2
     - +1.8
     - 3 (382.2 at ``_19620_/A2``)
     - 14

The ECO mends hold and most slew, but setup is 4 ps worse and the router
leaves nearly three times the markers, so the stage stays out of the chain
to the final lane. More iterations of the detailed route, or a second round,
were not tried.

Fault found
-----------

``insert_buffer`` appends a number to both the buffer's and the net's name.
Given the same name for both, the slew buffer and its net came out as one
name, ``eco_slew_14262``, and the SPEF reader took the net's nodes for the
buffer's pins (1,000 STA-1652 warnings, then suppressed), so that net was read
without parasitics in the figures above. The net is now named
``eco_slew_<n>_out``; the stage has not run again since.

The stage read the pin of a DRT-1231 error from its own log file, which
OpenROAD writes in blocks (a test session found nothing in its log after a
warning). It now captures the router's messages with ``utl::teeStringBegin``.
Not run again since.

Lane sign-off on the chain's lane
---------------------------------

``make signoff-lane`` (``signoff run signoff/rdec_lane.toml -j 8``) ran on
the lane without the ECO, beside the top's detailed route, and gave the same
figures as the last full run (runs/2026-12-24-lane-eco.rst):

.. code-block:: text

   OPEN  electrical   10 of 19 items passed
   OPEN  slack        49 of 54 items passed
   OPEN  routing      5 of 7 items passed
   figures: ... setup_slack_ns=-0.022224 hold_slack_ns=-0.002982 timed_endpoints=22143 ...
   SIGNOFF OPEN rdec_lane (not signed off): 25 passed; open: routing, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every open item is listed in ``signoff/pending``.
