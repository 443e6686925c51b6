Lane route: the macros' top-edge sliver (trial, not taken)
=========================================================

The eighth run's lane route ended with 6 markers after 30 iterations, all at
``u_row1``'s north-west corner (runs/2026-12-27-signoff-run8.rst), on the same
tree stage (the same ``4_cts.odb``, byte for byte) on which the seventh run's
route had ended with none. The detailed router does not repeat itself at a
fixed thread count: the two routes' logs are the same up to the detailed
route, and its first iteration left 10,951 and 10,959 markers.

What stands at that corner
--------------------------

- The macro's top edge is at 42.576 um. Its gcell row runs from 42.18 to
  42.75 um, so 0.174 um of it lies above the macro, and no row of cells starts
  below 43.74 um over the macros.
- The macro's address, enable and clock pins sit at the top of its west edge
  (39.0 to 42.24 um), and the clock comes from ``delaybuf_2_clk`` at
  (122.85, 43.74) um, above the macro.
- The bypass registers in the channel between ``u_row0`` and ``u_row1`` drive
  logic east of ``u_row1`` (``_30193_``, ``_26327_``, wire buffers at 119 to
  141 um). Their nets climb the channel and turn east over the macro's top
  edge at this corner.
- The 6 markers: M2 and M4 shorts at 42.67 to 42.75 um, in the sliver, and M3
  shorts that end there (``delaynet_2_clk``, ``net1817``,
  ``u_row0.bypass_fold[2]``, ``clknet_leaf_6_clk``, ``net3275``, ``_02996_``),
  and one M4 spacing of ``_09189_`` to the macro at its west edge. The seventh
  run's markers stood at the same corner from its tenth to its twenty-second
  iteration.

Trial
-----

A scratch route stage (``flow/lane/route.tcl`` with one change, in a clone
outside the repository, six threads, beside the eighth run's top) blocked M2
and M4 from each macro's top edge to its gcell boundary, as the stage already
does at side edges that leave less than 0.2 um. Global route: no overflow,
M2 resources 240,639 against 240,961. The detailed route, from 00:35 to
02:25 UTC:

.. code-block:: text

   iteration      0     1     2    3    5   10   13   15   20   25   27
   trial      11599  3124  2389  888  280   93   52   16   14   12   11
   eighth run 10959  3011  2454  803  296   79   23   16    9    6    6

At iteration 25 the trial's markers stood at the new strip's edge at
``u_row1``'s north-west corner (M4 at 42.75 um), at its north-east corner
(131.63 um, M2 and M4), and at ``u_program``'s east edge (53.6 um, M4). The
trial was stopped at iteration 27 with 11 markers, and the change was not
taken: it moved the corner's wires to the strip's edge and put new markers at
the strip's ends.

Not tried: the corner's cause is the floorplan's, with the channel's
registers read east of the macro whose pins face the channel. A region
adjustment of the global router's capacity at the corner, a macro clock buffer
inside the channel, or the bypass registers placed by their readers are the
next candidates; none was run.
