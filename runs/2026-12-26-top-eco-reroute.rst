Top ECO: a full route on the guides after a pin without access
===============================================================

The top's ECO stage stalled in the last build: in a new session its detailed
route stopped on pins without an access point (DRT-1231), and after the retry
stripped the wires around those pins twice it stood at 4,561 markers
(runs/2026-12-26-top-build.rst). Commit 6d87074 changed the retry in
``flow/top/eco.tcl``: the first DRT-1231 takes the wires off every signal net
and the router routes the whole top again on the global route's guides, as the
route stage does; a second failure stops the stage. The stage no longer stops
on markers of its own (they are counted in its report, and the sign-off's
routing check reads them), only on nets left without wires, and it runs at the
top's thread count.

Trial on the staged build's route
---------------------------------

The new ``eco.tcl`` ran in a scratch folder (``/var/cache/ecot``, four
threads, lowered priority beside the ``make signoff`` run) on a copy of the
staged build's ``5_route.odb`` with the tree's cells made touchable again, and
the lane's final views of that build. Nothing of this trial is in the chain
or in any figure of the README.

.. code-block:: text

   5_route, extracted:
   func   ss  setup    -54.4 ps  tns    -1308.3 ps  hold     23.7 ps
   func   ff  setup    161.3 ps  tns        0.0 ps  hold     -1.9 ps
   flow mode, after the repairs: setup 4.0 ps at SS, hold 4.8 ps at FF
   cells: 15 new, 1 moved or resized, 8 of another threshold voltage only, 0 removed
   nets: 34 changed, 17 of them lost their wires
   detailed route, attempt 1: 2 pins without an access point; the wires of
     all 50663 routed signal nets taken off and the top routed again on its guides

The repairs were 13 slew buffers, two hold buffers, eight threshold voltage
swaps and two clock gates moved to SLVT (the merge's output and skid gates).
The incremental route stopped in its first iteration on the same two pins as the last build's first ECO run:
``u_merge.g_lane[0].g_column[0].g_entry[0].entry_q[34]$_DFF_P_/SE`` and
``u_merge.link_data_q[438]$_DFF_P_/SE``.

The full route's first iteration ended at 35,462 violations, against 35,512 in
the route stage's own first iteration (20,858 and 19,858 at 70% of it). The
trial was stopped there to give its cores to the ``make signoff`` run; how far its 30 iterations get is not
measured. At the route stage's pace the full route costs about an hour on
thirteen threads.

The two pins
------------

Both flops stand at x 386.802 um in R0, the first at y 85.050 and the second at
y 212.490 um, with their west edge 72 nm east of a ``VDD`` M5 strap (x 386.610
to 386.730 um) whose via stack meets the M2 rail at the cells' top west
corner. A session that placed the ECO's cells printed every moved or new cell
within 2 um in x and 0.6 um in y of either flop: there was none, so the ECO's
own cells do not crowd them. A standalone ``pin_access`` in a new session on
the same ``5_route.odb`` completed without an error (9 min on two threads), so
the failure comes from the detailed route itself, not from the pin access
pass. Why the route stage's own session found access for these pins and a new
session does not was not found.
