DRC coverage
============

The sign-off DRC check runs the flow's KLayout deck on a sample of 10 um
windows, 77 of the die's 384, because a deck run over the whole die takes far
longer. Each ``--seed`` draws another sample. This run drew seven more samples
of the final layout, judged each with the sign-off command, and mapped which
windows the eight draws covered.

Runs
----

The layout is that of run record *Hold repair* (commit ``ae9140d``), which
the closing sign-off run rebuilt with the same DEF; its GDS differs from the
one judged here only in the dates of its headers. Each draw ran side by side
with the others in a folder of its own, with three threads::

   signoff run signoff/spc.toml --only drc --seed N -j 3 --out DIR/drc_N

Seed 0 is the draw of the release run (run record *Release 1.0*), which took
27 minutes among that run's other checks. The others took 31 to 41 minutes.

==== ============ ======================== ============= ========
Seed Windows      Judged markers           Stock markers Minutes
==== ============ ======================== ============= ========
1    77           0                        79,943        39
2    77           0                        81,115        39
3    77           0                        80,274        41
4    77           0                        82,129        38
5    77           0                        79,117        38
6    77           0                        80,469        31
7    77           0                        78,044        32
0    77           0                        80,242        27
==== ============ ======================== ============= ========

Every draw passed: no marker lies in a rule that stock blocks keep, so no
fix was needed in the flow. The markers that are not judged fall in the
rules that the sign-off command lists as broken by stock blocks too, mostly
via enclosures (``V5.M6.AUX.2``, ``V4.M5.AUX.2``, ``V2.M3.AUX.2``), M4 and M5
spacing, and gate and local-interconnect spacing inside the cells. Seed 3 also
drew ``LIG.LISD.S.7``, another rule of that list.

Coverage
--------

``scripts/drc_windows.py`` reads the window layouts that each draw leaves in
its folder, and puts each window at the centre of its small shapes, because
rails and straps run past a window's edge. It prints the map below, north
row first and west column first, with the number of draws that covered each
window (``.`` for none). It fails on a folder that holds no window layouts
(``drc windows: ... holds no window layouts``, exit 1) and on a window outside
the die::

   $PYTHON_EXE scripts/drc_windows.py 0=DIR/signoff/spc 1=DIR/drc_1 ... 7=DIR/drc_7 --die 238.572 159.030

   213 of 384 windows drawn at least once (55.5%)
     15 ....1.4431.21.2.113.21..
     14 ..11.1562212..113534..1.
     13 ........13..11...1......
     12 ..11...11....1..........
     11 .1..1....2..2...........
     10 .........2....1.....1..1
      9 .11.1...11.........1...1
      8 .551.1....1..1.......52.
      7 178.13...2...1...13.1312
      6 165..42..1...23...2.2212
      5 166223.13412234.12333152
      4 454685767465211465223.11
      3 ..23444435645445614252.2
      2 .11666666324441244513431
      1 ..45475552.412445342143.
      0 .2252351.....12253.1242.

The draws favoured windows with many shapes. Rows 0 to 5 (the standard-cell
band south of the SRAM row) and rows 14 and 15 (north of it) were drawn again
and again, while the windows over the SRAMs, whose layouts are black boxes
with only their pins and the straps above them, were drawn seldom or never.
The eight draws together covered 213 of the 384 windows (55.5%). Seeds 1 to 5
had covered 180, and seeds 6, 7 and 0 added only 33, so at about 40 minutes a
draw, full coverage was out of reach and stays open. Most undrawn windows lie
over the SRAMs, where the layout holds the macros' pin shapes and the power
grid of M5 and above. The same straps and via arrays lie in the drawn windows
along the macro edges, but the undrawn windows themselves have not been
checked.
