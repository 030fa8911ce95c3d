First full pass
===============

The first full-size layout went from floorplan to GDS and the hand-off views
in about six minutes (``make handoff``), on the flow of commit ``5e1b90f``
with a synthesized netlist of 47,848 cells taken while the lookup unit was
still being finished. The complete sign-off run then took 31 minutes at
``-j 8``::

   SIGNOFF FAIL spc (not signed off): 26 passed; failed: ir, drc, record;
   not applicable: frozen, antenna, rebuilt, levels, faults

Both modes were timed at SS, TT and FF with extracted parasitics and 5% OCV.

======================= ========= ========= ========= =========
Mode and corner         Setup     Hold      Source    Result
======================= ========= ========= ========= =========
func SS                 +0.131    +0.035    sign-off  pass
func TT                 +0.269    +0.017    sign-off  pass
func FF                 +0.325    +0.005    sign-off  pass
shift SS                +5.56     --        sign-off  pass
======================= ========= ========= ========= =========

Slack is in nanoseconds. The sign-off clock figures were a latency of 250 ps,
a skew of 28 ps, a clock-pin slew of 33.7 ps and a port skew of 16 ps.
Routing had no router violation and no open or short, LVS traced every pin,
gate-level simulation passed on both netlists, and equivalence and the RTL
comparison passed. Power on the workload was 62.0 mW.

Failures
--------

From the sign-off report::

   FAIL  ir   fail drop/VDD: 8.3814 % (at most 3), 58.7 mV at u_lookup.u_tag_2.u_macro
              fail drop/VSS: 7.8487 % (at most 3), 54.9 mV at u_lookup.u_tag_0.u_macro
   FAIL  drc  fail rule/M7.W.5: 572 of 'Min. vertical width of M7 : 44nm'
   ERROR record  runs/signoff.csv has no row for spc

The drop is confined to the southwest corner, around the four tag macros in
the south band and the rows west of them (40 to 59 mV); elsewhere it stays
under about 8 mV. The M7 markers are the grid's own landings, 0.288 x
0.040 um, left by the way the M6 to M8 stacks were split. Both are faults of
the power grid stage, which is being changed. The record needs a run with
``--record``.

An earlier partial run on the first layout had found 87 ports that met logic
with no buffer, and one FF hold path 5.9 ps short. The repair after the tree
now buffers every port, the hold margin went from 5 to 10 ps, and the fast and
slow corners read their parasitics apart; both items passed in this run.

============================== ========= =========
Figure                         Before    After
============================== ========= =========
Ports with no buffer           87        0
FF hold slack (ns)             -0.0059   +0.0047
============================== ========= =========

Other figures: 56,732 standard cells placed (875 port buffers and 3,756 hold
buffers among them), 8,321 um2 of cells, 57.9% utilization, SLVT 1.2%, global
route overflow 41 gcell edges after repair, all with free tracks.

What did not run: the scan shift check on the final database, whose filler
cells have no model in the check; it passed on the routed database before
fill.
