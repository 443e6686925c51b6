Top tree: gated and plain sinks in zones of their own (trial)
=============================================================

The clean run's top (runs/2026-12-26-signoff-run.rst) read 117.5 ps of flat
skew and 613.9 ps of flat insertion at SS, both in the merge strip. Its tree
stage had estimated 91.4 ps and 621.0 ps.

Where the spread comes from
---------------------------

One session of OpenSTA on the clean run's final top, at SS in ``func`` with the
lanes as their models and the top's SPEF, printed the clock paths of the flat
check's extreme registers (``report_checks -format full_clock_expanded``).
Every path shares the trunk (six ``BUFx16f`` to 170 ps) and the east branch
(``clock_east_3``, fanout 17, to 252 ps). From there:

* a late entry register, ``u_merge.g_lane[2].g_column[1].g_entry[2].entry_q[45]``:
  zone root (89 ps on a 12.4 fF net), two buffers of the zone's subtree, the
  entry's clock gate (35 ps), then three more buffer levels under the gate, to
  497 ps late at this corner;
* an early register of the output gate, ``u_merge.out_beat_q[45]``: zone root
  (59 ps), the output gate, two buffers, the gate zone's root and two more
  levels, to 511 ps;
* ``u_merge.read_beat_q[109]``, on the read gate's zone, 538 ps.

So in a zone that holds both plain registers and clock gates the builder
balances them coarsely: the plain registers sit two levels up, the registers
behind an entry's gate five levels down. The stage then balances only each
zone's mean to the lanes' registers, and leaves a zone later than them as it
is.

Change tried
------------

In ``flow/top/cts.tcl``, each branch's sinks other than the wide gates were
split into clock gates and plain registers before they are cut into zones, so
that each zone holds only one kind and the stage's per-zone delay balances the
gates' depth. The tree stage ran on the clean run's ``3_scan.odb`` with the
clean run's final lane views, in a scratch folder on two threads (about 12
minutes):

.. list-table::
   :header-rows: 1

   * - Figure of the tree stage (estimates)
     - Clean run
     - Trial
   * - Zones (west, spine, east)
     - 6, 11, 19
     - 12, 11, 26
   * - Lanes' clock pins
     - 322.4 ps
     - 339.5 ps
   * - Balance target
     - 559.6 ps
     - 576.5 ps
   * - Insertion over all partitions
     - 621.0 ps
     - 606.7 ps (latest: the lanes' registers, 606.6 ps)
   * - Skew over all partitions
     - 91.4 ps
     - 60.2 ps
   * - Setup at SS, func (one endpoint)
     - -22.1 ps
     - -36.2 ps
   * - Hold at FF
     - +10.1 ps
     - +10.1 ps
   * - Hold buffers of the stage
     - 1,289
     - 1,490

The skew estimate falls by a third. The insertion now ends at the lanes'
latest registers: the 13 more zone roots load the lines, the lanes' clock pins
arrive 17 ps later, and 606.6 ps is their pin arrival plus the lane's own
267.1 ps. The worst setup endpoint is still the merge's output clock gate
enable, 14 ps worse.

The change is not committed. It was not routed or extracted, and setup after
the tree got worse. It also does not bring the insertion under 600 ps: that
needs the lanes' pins earlier, or a shorter lane tree, as well. The next trial
on a routed top is to run this tree stage with the lanes' pins fed ahead of the
zone lines.
