Trial placement
===============

The first full-size netlist of the cache was synthesized and carried through
global placement and one global route on the designed floorplan, at the
1.111 ns clock. The run was made with ``make ci`` on the work tree between
commits ``7960a3e`` and ``28c1c89``, with the upload window at 32 entries and
the lookup unit's last edits not yet committed. The frozen RTL of commit
``28c1c89`` synthesizes to 47,848 cells, 195 more than this run's netlist.

Sizing
------

Synthesis was run at the three window settings of the accepted range
(``make synth-counts``). No setting reaches the planned 50,000 instances, so
the window takes the top of the range and the specification's planned size
follows the count.

=========================== =============== ================= =====
``UPLOAD_WINDOW_ENTRIES``   Standard cells  Registers         SLVT
=========================== =============== ================= =====
8                           34,895          not recorded      0%
16                          38,873          not recorded      0%
32                          47,653          9,269             0%
=========================== =============== ================= =====

The mapped netlist at 32 entries holds 1,268 LVT and 46,385 RVT cells, and
13 macros beside them. No instance of the withdrawn 256x256 shape can appear: the memory
set-up leaves it out, and ``make test-withdrawn`` shows a build that asks for
it failing at link.

Placement
---------

The die is 238.14 x 158.76 um, 1.5:1, and the floorplan check reads 53.08%
utilization of cells and macros (taps left out) over a 35,778 um2 core. Scan
flops were swapped in after the floorplan and stitched into 16 chains after a
first placement (chains 0 to 14 on ``clk``, chain 15 on ``ring_clk``).

From ``build/layout/7_place_timing.rpt``::

   Design area 20172 um^2 56% utilization.
   worst slack max 83.310
   tns max 0.000
   worst slack min -8.601

The worst setup path runs from the window's valid bits through the
acknowledgement match into the offer register of the upload window, at
975 ps of arrival. Hold is not repaired before the clock tree, so the
-8.6 ps at ideal clocks is expected.

Global route (design review DR-10)
----------------------------------

From ``build/layout/8_groute_overflow.rpt`` and the stage log::

   Total          4361506        987708           22.65%             3 /  0 / 36
   [INFO GRT-9011] Tightest area (147.1, 52.4) (149.3, 54.7) um: 101% of what
   detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9038] Overflow: 36 tracks on 36 gcell edges, 0 edges short of tracks.

M6 carries the most demand (40%), because the fill strip's AXI data and the
AND-OR read bus run east and west. The tightest spot lies at the south edge
of the macro row under bank 2. The single 256-bit read bus and the 20 um output
column therefore hold, and the cut through the south band that the review
feared does not overflow. Setup after global route is +15.1 ps.

Checks in the same run
----------------------

=================================================== ======
Check                                               Result
=================================================== ======
Withdrawn-shape build test                          pass
Four-state reset check on the synthesized netlist   pass
Constraint and supply check of the stage logs       pass
Floorplan and scan targets                          pass
Scan shift through all 16 chains                    pass
SLVT share of the placed design (1.6%)              pass
Equivalence of the placed netlist with the RTL      pass
Early sign-off on the placed DEF                    pass
=================================================== ======

In the same CI run the sign-off bench check failed four runs, because the
testbench still expected a 16-entry window (its full-window case and the
CONFIG register value). The testbench was brought to 32 entries, and a
second sign-off run of lock, design, bench, mutants and coverage on the
same RTL then passed every item::

   PASS  coverage     3 of 3 items passed, 38 s
   PASS  bench        16 of 16 items passed, 51 s
   PASS  mutants      2 of 2 items passed, 205 s
   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4

What was not run: clock tree, detailed routing and everything after it.
The congestion map was read from the router's report, not drawn.

The placement picture in the README is that of the signed-off layout (run
record *Sign-off pass*).
