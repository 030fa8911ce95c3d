Power grid fix
==============

The first full pass failed static IR drop on both rails and one DRC rule,
all in the power grid stage. This run rebuilt the layout from the frozen RTL
with the changed grid of commit ``2e06535`` and ran the sign-off checks that
the grid touches (``--only grid,ir,drc,routing,macros,placement``).

Cause
-----

The drop was confined to the southwest corner::

   fail drop/VDD: 8.3814 % (at most 3), 58.7 mV at u_lookup.u_tag_2.u_macro
   fail drop/VSS: 7.8487 % (at most 3), 54.9 mV at u_lookup.u_tag_0.u_macro

In sign-off's IR analysis a tag macro draws about 2.8 mW, or 3.9 mA, on
88 um2, ten times the current density of a data macro. The analysis adds the
specification's 0.2 mW to the macro's own Liberty power, so it counts both and
is pessimistic. The tag macro's Liberty view gives 1.345 pJ on each clock edge,
which is 2.42 mW at 900 MHz, and 0.13 mW of leakage. With the 0.2 mW added
that is 2.75 mW, the figure the analysis draws. The four stacked tags reached the grid only through the generic
macro straps and through single-cut M6 to M8 stacks every 2.56 um under two
M8 straps, which carried up to 0.95 mA each, about 16 mV across a stack. Those split stacks also left short M7 landings::

   fail rule/M7.W.5: 572 of 'Min. vertical width of M7 : 44nm'

Fix
---

M7 now carries full straps of 0.544 um every 10.8 um, so every tag macro has
a strap of each net over it, and M8 lies over the M6 straps, joined through
V6 and V7 arrays at a 0.078 um cut pitch. The tag macros get a grid of their
own with M5 straps every 1.8 um over their M4 supply pins and a halo below
half the gap between stacked tags, because overlapping halos cut the bottom
ground pin's straps.

======================= ================= =================
Figure                  First full pass   After the fix
======================= ================= =================
IR drop, VDD            8.38% (58.7 mV)   1.57% (11.0 mV)
IR drop, VSS            7.85% (54.9 mV)   1.34% (9.4 mV)
DRC markers (judged)    572               0
Router violations       0                 0
Overflow after repair   41 edges          83 edges
Setup WNS at SS (flow)  +0.126 ns         +0.101 ns
Hold WNS at FF (flow)   +0.007 ns         +0.010 ns
======================= ================= =================

The slacks are the finish stage's own extracted figures
(``13_finish_timing.rpt``); the sign-off slack is in the final run's record.
The kit deck's markers in rules that stock blocks also break rose from 38,097
to 81,109 on the 77 sampled windows; they are not judged. The M7 straps take
about 13% of M7's tracks. Overflow after the global-route repair doubled,
with no edge short of tracks, and detailed routing still finished clean.
The before and after slacks come from different netlists of nearly the same
size, so their 25 ps difference is not all due to the grid.
