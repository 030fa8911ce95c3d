Spare cells
===========

Release 1.2 adds a pool of spare cells to the layout that both grades ship, so
that a later functional change can be made in metal alone. The RTL, the
constraints and the outline are those of release 1.1. A stage of its own
(``flow/spares.tcl``, ``5_spares``) runs after the first global placement and
before the scan stitch, inserts the groups at legal places in the rows, fixes
them, and ties their inputs. Every later stage leaves them where they are.

The pool
--------

Each group holds two of the design's scan flops (``SDFHx1_ASAP7_75t_R``), two
NAND2, two NOR2, two inverters, one AOI22, one OAI21, one XOR2, one buffer and
a low and a high tie cell, in two abutting rows 3.456 um wide. The tie cells
drive every input of the group: the inputs of the NAND2 and OAI21 cells are
tied high, every other input and the flops' D low. Every gate output is open.
The instances are named ``spare_<group>_<cell>`` (``spare_12_aoi22``,
``spare_12_flop1``), so an ECO finds them by name and by place. The gates, the
ties and the tie nets are ``dont_touch``, so no repair sizes, buffers or
removes them. The flops are not, because the tree builder, the scan stitch and
hold repair on their chain links must still connect their pins. They are held
by their fixed placement, and the floorplan check fails on any change of their
master or place.

The spare flops hang on ``clk`` before the tree is built, so the tree builder
gives them a free-running leaf like any other register, and their insertion
delay and skew count in the clock figures below. Their SE is on ``scan_en`` and
the scan stitch takes them into the chains by location. Only D is tied.

The stage first lays groups on a staggered grid of 22 um, in which alternate
rows are offset by half a pitch, so that the diamonds of 22 um Manhattan reach
tile the core. A grid point whose nearest legal place lies more than half a
pitch away, inside a macro, gets no group. The stage then adds a group at the
middle of the registers out of reach around the farthest register, until every
register is within 24 um of a group. The 6 um under the specification's 30 um
leave room for the timing-driven placement, which moved registers up to
6.3 um further from their nearest group in trials of the stage.

====================== ===============================================
Pool                   Figure
====================== ===============================================
Groups                 54 (32 on the grid, 22 added for reach)
Cells                  756: 108 ``SDFHx1``, 108 ``NAND2x1``, 108
                       ``NOR2x1``, 108 ``INVx1``, 54 each of
                       ``AOI22x1``, ``OAI21x1``, ``XOR2x2``,
                       ``BUFx2``, ``TIELOx1`` and ``TIEHIx1``
Area                   94.5 um2 (1.75 um2 a group)
Share                  1.35% of the 56,014 standard cells of the final
                       layout (1.42% of the placed design)
Groups by region       fill strip 11, south band 23, output column 5,
                       west channel 4, bank channels 2, 3, 3 and 3
Spread, final layout   every register within 25.22 um of a group; the
                       farthest is ``u_output.u_buffer.g_store[0]``
                       ``.payload_q[172]`` in the output column, from
                       group 25
====================== ===============================================

The picture shows the groups (red) over the SRAMs, the registers (blue) and
the outline of each group's 30 um reach, drawn from the final DEF by
``scripts/spare_map.py``.

.. image:: spare_cells.png

``make check-floorplan`` and ``make check-floorplan-final`` hold the pool on
the placed and the final DEF: the count and share, the numbering, the mix and
masters of every group, the fixed status, the tie connections and open
outputs, the spare flops' clock, scan enable and chains, the groups in each of
the eight regions, the spread, and on the final DEF that every spare kept its
place. ``make test-check-floorplan`` builds a layout without the groups of bank
channel 1 from the placed DEF and shows the check fail on it::

   FAIL  spares: bank channel 1 holds 0 groups
   FAIL  spares: every register within 30 um of a group, worst 49.25 um at u_miss.g_slot\[7\].u_slot.entry_q\[7\]$_SDFFE_PP0P_ (in bank channel 1) ...

Probe of the logic and timing checks
------------------------------------

Before the full rebuild, a routed trial with the first pool (46 groups, from
the working tree ahead of commit ``7a6035d``) ran through sign-off's logic and
timing checks in an output folder of its own::

   signoff run signoff/spc.toml --only size,equiv,rtl,structure,crossings,constrained,clocks,exceptions --out build/signoff/probe -j 6

   PASS  size         2 of 2 items passed, 75 s
   PASS  structure    7 of 7 items passed, 79 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  crossings    7 of 7 items passed, 176 s
   PASS  rtl          6 of 6 items passed, 476 s
   PASS  exceptions   3 of 3 items passed, 1309 s
   PASS  constrained  19 of 19 items passed, 1309 s
   PASS  clocks       16 of 16 items passed, 1309 s
   SIGNOFF PARTIAL spc (not signed off): 8 passed; not run: ...

No check rejected the spares: equivalence and the RTL comparison hold with
the spare flops in the chains (``scan_en`` at 0), the structure check counts
no new constant output or unread input (21 and 1, both listed before), and
the constraint checks passed with the tied D pins and the open outputs. Nothing was changed
for them, and no exception or ``[[allow]]`` names them. The pool then grew to
54 groups, which the full sign-off runs below judged again.

Hold cells on the upload inputs
-------------------------------

At 1.0 ns the worst setup paths of release 1.1 were the upload inputs, at
+46.4 ps at SS, each behind about four hold cells of 219 ps at SS. Their hold
paths at FF, read with sign-off's layout and parasitics, showed what sets that
delay:

* The minimum input delay of 0 counts from the reference register's early
  arrival at FF, and the capture register is clocked late, with the 5%
  derates in full on both clock paths. On ``upl_req_addr[27]`` the capture
  clock came 42.4 ps after the reference's early arrival: 12.9 ps of early
  derate, about 13 ps of late derate and about 16 ps because its leaf is later
  than the block's mean. With the 8 ps uncertainty and 6.5 ps of library hold
  time, the path needed about 39 ps more than its input buffer gave. That part
  follows from the budgets and the derates and stays, and it takes about two
  HB2 cells at FF.
* The repair at global route put in about twice that. The path carried one
  hold cell from the repair after the tree and needed about 33 ps at FF, and
  the repair gave it three HB2 cells (74.5 ps), because it pads ends that
  already meet its margin. The upload inputs then held about +54 ps of hold at
  FF in sign-off's timing, against the repair's 10 ps margin, and that excess
  is about 105 ps of delay at SS.
* One leaf of the upload registers runs north and back (about 130 um of
  clock wire), which costs about 9 ps at FF. That was left, because the
  tree builder places the leaf and the gain in setup is about 10 ps.

The cause in the layout is the repair's excess, so the global-route stage now
takes out, after its last hold repair, each hold cell on a path with less than
100 ps of setup slack whose hold stays 5 ps above the margin without it
(``HOLD_TRIM_SETUP`` and ``HOLD_TRIM_GUARD``). It took out 71 cells. A first
attempt that kept the repair from padding at all (``-hold_missed_only``) left
1,032 hold cells, but setup at SS fell from +44.2 to +32.4 ps and hold at FF
from +7.9 to +2.9 ps in the layout tool's timer, so it was dropped.

With the pool and the trim, sign-off of the 1.0 GHz grade reads the upload
inputs at +68.3 ps (``upl_ack_addr[14]``), 21.9 ps better than release 1.1,
behind one HB2 input buffer and one BUFx2 (216 ps together at SS) in place of
four hold cells. They stay the worst setup paths at 1.0 ns. Their hold at FF
is met with the margin of the rest of the block (the worst hold path of the
block is ``scan_in[9]`` at +6.4 ps).

Clock and timing
----------------

The before-and-after figures are sign-off's, from the record runs of release
1.1 and of this release (run record *Release 1.2*), except the clock and the
hold cells, which come from ``make clock-split`` on the hand-off extraction
and from the final netlist. The layout tool's timer read +61.1 ps of setup at
SS at 1.0 ns after the ECO stage.

================================= ================ ================
Figure                            Release 1.1      Release 1.2
================================= ================ ================
Setup at SS, 1.111 ns (``spc``)   +0.157 ns        +0.179 ns
Setup at SS, 1.0 ns (``spc_1g``)  +0.046 ns        +0.068 ns
Hold at SS                        +0.028 ns        +0.027 ns
Hold at FF                        +0.0087 ns       +0.0064 ns
Scan shift setup at SS            +5.505 ns        +5.557 ns
Hold cells (named ``hold*``)      1,851            1,831
``clk`` insertion at SS           325.7 ps         295.2 ps
``clk`` skew at SS                57.5 ps          36.8 ps
Clock trunk at SS                 109.8 ps         101.6 ps
SLVT share                        2.8%             1.5%
Utilization (cells and macros)    57.3%            57.5%
Standard cells placed             55,550           56,014
Power, workload (900 MHz, 1 GHz)  61.76, 68.35 mW  61.89, 68.49 mW
IR drop, worst rail (900 MHz, 1   1.57%, 1.74%     1.57%, 1.74%
GHz)
DRC windows drawn                 77 (seed 0)      259 (10 draws)
================================= ================ ================

The spare flops joined the register tree and made it shorter, not longer: the
tree builder balanced 9,267 sinks with 36.8 ps of skew, where release 1.1 had
57.5 ps with the header SRAM's clock pin 23.5 ps after the latest register.
The header pin is still the latest sink (295.2 ps), now 3.7 ps after the
latest register. The clock keeps 54.8 ps of the 350 ps cap, so the margin
needed no recovery. Hold at FF fell by 2.3 ps, to +6.4 ps on the scan input of
chain 9 in the functional mode, and the hold cells fell by 20 after the trim
took out 71.

Sign-off
--------

Both grades were signed off on this layout by ``make signoff`` and ``make
signoff-1g`` with the record on clean checkouts, as run record *Release 1.2*
describes. The last lines of their sign-off runs::

   SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS spc_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record

DRC
---

The sign-off DRC check runs the flow's KLayout deck on 77 of the die's 384
windows of 10 um, a fifth, and each ``--seed`` draws another 77. The command
cuts a draw's windows into ``drc/windowN.gds`` before it runs the deck, so the
windows of a seed can be learned in about three minutes by stopping the run
once they are cut, where a full draw takes 35 to 45 minutes. Seed 0 learned so
on the release 1.1 GDS gave exactly the 77 windows of that release's run, and a
seed's windows changed little between layouts (72 to 77 of 77 the same).

``scripts/drc_windows.py`` maps the windows of each folder and, given the
learned samples (``--samples``, ``--cover``), prints each window's draw
frequency, the windows that no sample drew and a greedy cover of seeds. 48
seeds learned on the layout of this release drew 345 windows at least once and
39 never. The draws follow signal routing, not shape count: over the 49
samples of release 1.1 a window's draw count correlated 0.92 (rank) with its M2
and M3 shapes and only 0.26 with its filler cells.

================================= ======= ============= ================
Window class (96 samples)         Windows Never drawn   Draws per sample
================================= ======= ============= ================
Logic, more than 50 logic cells   162     0             0.403
SRAM edge, 30% or more macro      92      3             0.093
Filler, 50 logic cells or fewer   66      5             0.034
SRAM interior, no M1 to M3 shape  64      23            0.014
================================= ======= ============= ================

The windows that the command draws seldom or never hold little or no signal
routing. The SRAM interiors hold only the macros, which sign-off takes as black
boxes with their LEF pins, under the M5 to M9 straps, and the filler windows
lie along the west edge and in a few corners with rails, taps and fill. No
class is left out entirely, because 41 of the 64 SRAM interiors were drawn at
least once, so the command has no window that it never draws. It draws these
about once in 70 seeds, and a cover of every window that the 48 samples drew
takes 46 full draws, about 30 hours of a thread each.

The shipped layout was drawn with seed 0 in each record and release run and
with the four seeds that the cover ranks first after it, 47, 83, 35 and 91,
and then, on the layout that the record run of release 1.2 on ``700aa13``
rebuilt from an empty folder (the same DEF, ``259e47dc``), with those four
and the next five of the cover, 68, 21, 19, 27 and 66, each alone in a folder
of its own::

   signoff run signoff/spc.toml --only drc --seed N -j 3 --out DIR/seed_N

The draws of seeds 0, 47, 83, 35 and 91 on the first build covered 206
windows (53.6%). Every draw of the rebuilt layout passed with no marker in a
rule that stock blocks keep (78,418 to 81,243 stock markers a draw), and the
ten draws there, seed 0 from the record run's ``spc`` run, cover 259 of the
384 windows (67.4%), north row first, with the number of draws that covered
each::

   drc windows: 259 of 384 windows drawn at least once (67.4%)
     15 1.1.1.151121..1..32.1..1
     14 ...1.1.653513333334.11.1
     13 .1...1..11..11.1112.1..1
     12 .11.11...11...3...1..2.1
     11 1...1...13...21.1...1...
     10 2....2..131.......1.....
      9 235.231..12..11...11.33.
      8 387234...4...11.1.1.1531
      7 247.13..221..132..4..445
      6 484114...11.112..13.1112
      5 467227131212345123513341
      4 129988697154644565533111
      3 ..16458843554445353422.1
      2 1..4668623544353363643.3
      1 11.487764..2425434613712
      0 111534244.12.234551242..

The nine draws took 13 to 15 minutes each, three side by side on three cores
each. The 125 windows that no draw covered, mostly over the SRAMs and along
the die's edges, have not been checked, and the 39 windows that none of the
48 samples drew would take about 70 seeds each. They stay on the README's
open list.
