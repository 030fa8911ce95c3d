First clock tree
================

This run built the first clock tree on the placed full-size design, to check
the insertion budget of the design review (DR-11: trunk 70 ps, tree 250 ps,
margin 30 ps, insertion at most 350 ps and skew at most 80 ps at SS over every
``clk`` sink, macro clock pins included). It was made with ``make handoff`` on
the flow of commit ``5e1b90f`` and a synthesized netlist of 47,848 cells taken
from the RTL while the lookup unit was still being finished; figures are
measured at SS on the extracted layout by ``scripts/clock_report.py``.

The trunk starts at the southwest ``clk`` pin and runs on M6 and M7 toward the
centroid of the far-half sinks, with BUFx16f SLVT buffers. The tree builder
works below its tap. The 13 SRAM clock pins are taken off ``clk`` before the
tree and hung on the ungated register tree afterwards, through two to four
buffers sized to the registers' mean arrival.

=========================================== ============== ========== =============
Variant                                     Insertion (ps) Skew (ps)  Trunk (ps)
=========================================== ============== ========== =============
Stock tree from the pin                     297.2          52.5       --
Trunk, double-width rule                    288.0          34.2       97.5
Trunk, 0.16 um wide, BUFx16f (adopted)      269.3          34.2       79.3
Trunk with BUFx24                           274.2          34.2       86.0
Trunk repeated every 120 um                 307.6          34.5       117.3
=========================================== ============== ========== =============

Registers arrive between 235.1 and 265.5 ps and the SRAM clock pins between
240.8 and 269.3 ps. ``ring_clk`` reaches its 142 registers at 113.8 ps with
6.0 ps of skew.

The trunk misses its own 70 ps share by 9.3 ps, and the tree below it takes
about 190 ps against 250, so the total stays 81 ps under the cap. The kit's
width table on M6 and M7 has no double width (0.032 um, then 0.16 um), and
the router drew the double-width rule at default width on every segment, so
the trunk takes 0.16 um at the wide-metal spacing of 0.072 um. That beat the
planned rule by 19 ps.

Building only the tap and clock-gate nets below the trunk left the gated
branches unbalanced (206 ps of register skew), so the tree builder runs from
``clk`` with the trunk held, and balances the gated branches itself.

What is open: the hold repair needed 3,756 buffers, about 2,600 of them on
scan-in paths, against 2,781 with the stock tree; the cause is not known.
