Power recovery
==============

Release 1.3 carries release 1.2.1's handling of stray read beats in the RTL and
is built on new base layers, whose job is power. The function, the ports, the
outline, the pins and both grades' targets are those of release 1.2.1. This
record gives where the power of release 1.2.1 went, the measures taken at
each cause with their savings, the figures of the new layout beside release
1.2.1's, and the sign-off of both grades. The last section says what failed
or was not done.

.. image:: power_recovery.png
   :width: 600

The picture is the final layout of release 1.3 (``make layout-image-final``),
with the standard cells in grey and the M9 supply straps in green over the 13
SRAMs. The floorplan is that of release 1.2.

The stray-beat change in the RTL
--------------------------------

The first commit of the release (``cfcd55e``) applies release 1.2.1's two
patches to ``rtl/`` and ``tb/``, so that ``tb/`` is the locked testbench of
release 1.2.1, and the lock check passes. ``ID`` stays ``32'h5350_4302``. The
two strength tests of the stray-beat cases are now patches against the new
RTL in ``tests/cases/stray_beat``, and CI runs both:

============================ ========================================== =======================
Target                       Patch on a copy of the RTL                 Result, both simulators
============================ ========================================== =======================
``make stray-beat-base``     ``release_1_2.patch``: the change taken    cases 1 to 7 fail
                             out again, ``ID`` ``32'h5350_4301``
``make stray-beat-wrong``    ``busy_burst.patch``: a slot's busy state  cases 5 to 7 fail
                             taken for its burst
============================ ========================================== =======================

Release 1.2.1's configurations, design descriptions, patches and views left
main. Release 1.2.1 is rebuilt from its commit ``fe41b70`` (tag ``v1.2.1``).
The metal-only ECO stage (``flow/metal_eco.tcl``) stays for the next metal
change on the 1.3 base layers.

Where the power went
--------------------

Release 1.2.1 was rebuilt from ``fe41b70`` in a checkout of its own (``make
eco``), and sign-off's power check was run on the ECO's layout for each grade
(``signoff run signoff/spc_eco.toml --only power`` and the same for
``spc_1g_eco``). They gave 61.895 mW and 68.496 mW, the figures of the release
record. ``scripts/power_split.py`` splits each run from its instance report
(``power/instances.tsv``) and its figures, and takes the duties below from
the run's activity file and the layout's DEF.

=========================== ======= ============= ============= =====================
Part                        Cells   900 MHz (mW)  1.0 GHz (mW)  Plan at 900 MHz (mW)
=========================== ======= ============= ============= =====================
13 SRAM models              13      33.72         37.27         33.7
Constant macro figures      --      14.50         16.16         14.5
Flops                       9,409   6.53          7.22          6.5
Clock gates                 57      0.06          0.06          0.2 with hold cells
Tree buffers                529     3.01          3.33          2.7 (493 cells)
Hold cells                  1,831   0.16          0.17
Other logic                 --      3.92          4.30          4.2
Total                               61.89         68.50         61.9
=========================== ======= ============= ============= =====================

Each SRAM model takes 2.427 mW of internal power at 900 MHz, the energy of its
clock pin on both edges of every cycle, whether ``ce_in`` is high or not, and
0.129 mW of leakage. The constant figures are the specification's 14.5 mW,
which sign-off scales to 16.16 mW at 1.0 GHz. The plan's split holds, with two
corrections. Its tree figure counted the tree builder's 493 buffers alone; with
the two trunk buffers and the 34 buffers of the SRAM clock chains the tree
takes 3.01 mW. Its 4.2 mW of other logic included the hold cells and clock
gates, which take 0.22 mW. Leakage is 1.71 mW, 1.68 mW of it in the SRAMs.

The workload's duties, from sign-off's activity file:

========================================= ======================== =====================
Group                                     Release 1.2.1            Release 1.3
========================================= ======================== =====================
Tag SRAMs, ``ce_in`` high                 48.8 to 49.1% of cycles  the same
Data banks and header SRAM, ``ce_in``     22.0%                    the same
SRAM clock edges                          every cycle              as ``ce_in``
Flops behind a clock gate                 5,186 of 9,267 (56.0%)   6,722 of 9,278 (72.5%)
Reference counts (1,571 flops)            ungated, Q changes in    1,536 gated, clock in
                                          0.2% of cycles, 1.71 mW  4.9% of cycles, 0.09 mW
Lookup pipeline and flags (1,120 flops)   ungated, 4.7%, 1.31 mW   ungated, 1.33 mW
Ring registers (447 and 448 flops)        ungated, 0.8%, 0.48 mW   ungated, 0.48 mW
Output queue (156 flops)                  ungated, 2.8%, 0.16 mW   ungated, 0.17 mW
Output buffer (1,970 flops)               gated, clock in 14.0%    the same
Upload window (1,228 flops)               gated, clock in 16.6%    the same
Miss engine (1,157 flops)                 gated, clock in 35.9%    the same
Bank registers (1,024 flops)              gated, clock in 19.8%    the same
========================================= ======================== =====================

For an ungated group the share of cycles in which a flop's output changes is
given, a lower bound of its load duty. The figures are those of the 900 MHz
runs; the 1.0 GHz runs give the same duties within 1%.

The measures
------------

SRAM clock gates
~~~~~~~~~~~~~~~~

Cause: every SRAM clock pin hung on the free-running tree, and the kit's model
charges its clock energy on every edge. Each SRAM wrapper now clocks its macro
through a clock gate of its own, enabled by the macro's ``ce_in``, with SE on
``scan_en``, so a macro sees a clock edge in exactly the cycles in which
``ce_in`` is high. The activity file shows it: each macro's clock pin toggles
in the same share of cycles as its ``ce_in`` is high. The wrapper instantiates
the project's clock gate, and the clock-tree stage sizes the 13 SRAM gates as
``ICGx4_ASAP7_75t_SL``, like a clock buffer. Each gate is placed at its
macro's clock pin and hung on the register tree in place of the last buffer of
the macro's chain, so it is no stage in series. Its 48 ps into one pin at SS
(44 to 52 ps measured) is counted when the chain is evened out against the
registers' mean arrival.

The first clock-tree run counted the gate as one chain stage of 22 ps. The
header gate then hung straight on a late leaf, with no buffer to take out, and
the header pin came out latest at 317.4 ps, with 66.6 ps of skew over every
``clk`` sink (layout estimate at SS). The stage now counts the gate's own delay
when it chooses the net and moves a gate that sits on a late net up to the net
that feeds it. On the same estimate insertion is then 298.3 ps and skew
45.8 ps, with the 13 gated pins at 262.0 to 276.5 ps and the registers at
252.5 to 298.3 ps, and the gates' output slew is 71 to 73 ps. On the hand-off
extraction the final layout takes 319.3 ps and 46.2 ps (section Figures beside
release 1.2.1).

The enables come from the tag port's arbiter, the read sequencer and the fill
write, one or two gates from a register. At SS and 1.0 ns, on the hand-off
extraction, the worst enable has +250.8 ps of setup slack (bank 2) and the tag
gates +289.5 ps or more, against +75.3 ps for the block's worst path, so the
enables meet the gates' setup at both grades. The tag read, compare and
hit-way select stay in one cycle, and the hit latency stays 6 cycles. Every pin took a gate, so no
macro is left ungated.

Saving: the SRAM models fall from 33.72 mW to 11.55 mW at 900 MHz (22.17 mW)
and from 37.27 mW to 12.43 mW at 1.0 GHz (24.84 mW). The saving rests on the
kit's SRAM model, which charges its clock energy on both edges of every cycle
that the pin sees. A production memory's data sheet sets the real figure.

Reference-count row gates
~~~~~~~~~~~~~~~~~~~~~~~~~

Cause: the 1,536 count flops load only on a raise, a retire or a core reset,
about 0.2% of cycles, but took a clock edge in every cycle. Sixteen gates
clock the counters a row of 16 at a time. Each enable is the core reset, a
raise in the row or a retire in the row, all registered, so no load of the row
is missed. The lookup pipeline's registers are not gated, because the replay
queue reads the C2 and C3 registers in cycles in which their stage holds no
valid operation.

``make gating-mutants`` runs the locked testbench on two wrong gatings, and
each is caught:

=============================== =============================================== ==========================
Mutant                          Change                                          Caught by
=============================== =============================================== ==========================
``refcount_row_no_reset``       row 0's enable without the core reset           ``test=core_reset``, no beat
                                                                                for 4,000 cycles with two
                                                                                draws outstanding;
                                                                                ``test=stress,seed=2``
``lookup_c2_on_valid``          the C2 lookup registers gated on the stage's    11 of 12 runs, programs
                                valid                                           from the wrong entry
=============================== =============================================== ==========================

Saving: the reference counts fall from 1.71 mW to 0.09 mW at 900 MHz
(1.62 mW) and from 1.90 mW to 0.10 mW at 1.0 GHz.

Clock tree
~~~~~~~~~~

======================================= ================ ================
Tree of ``clk``                         Release 1.2.1    Release 1.3
======================================= ================ ================
Buffers, trunk and SRAM chains included 521              665
Clock gates                             57               86
Buffer stages from the pin to most      6 and 7          7 and 8
sinks
Deepest sink                            9 stages         9 stages
Power of the tree's buffers, 900 MHz    3.01 mW          2.36 mW
Power of the tree's buffers, 1.0 GHz    3.33 mW          2.60 mW
Clock gates, 900 MHz                    0.06 mW          0.13 mW
======================================= ================ ================

The power figures include the few buffers of ``ring_clk``. The tree grew by
144 buffers, because the tree builder gives each of the 29 new gated nets a
subtree of its own, and it holds 206 BUFx4 cells against 42. Its power fell
all the same: the clock pins of the 1,536 count flops and of the 13 SRAMs now
hang below gates that open in 5% and in 22 to 49% of cycles, so the nets that
drive them switch only then.

The buffers' own internal power is 0.87 mW, and the rest of the tree's power
is the switching of the clock nets' wires and sink pins, which smaller buffers
do not change. The sign-off clock check reads a slew of 38.5 ps at the sinks,
far below what they need, so the largest buffers looked unneeded for slew. A
trial (run *tree shrink trial*) rebuilt the layout of ``c65868d`` in a build of
its own with the tree builder's list cut to BUFx4, BUFx6f and BUFx8 (the root
buffer unchanged, the setting not committed) and ran sign-off's power and
clocks checks on it:

=================================== ================== ==================
Figure, 900 MHz                     Release 1.3        Trial
=================================== ================== ==================
Tree buffers, ``clk`` and           680, 2.36 mW       975, 2.46 mW
``ring_clk``
Hold cells                          2,547, 0.21 mW     1,305, 0.15 mW
Other logic                         3.96 mW            3.87 mW
Workload power                      37.72 mW           37.65 mW
Sign-off's clock power              2.49 mW            2.59 mW
Sign-off's skew                     42.4 ps            47.2 ps
Setup at SS, 1.0 ns (layout         +80.1 ps           +52.0 ps
estimate)
Hold at FF (layout estimate)        +8.8 ps            +6.1 ps
=================================== ================== ==================

The smaller buffers need more of them, so the tree's power rose, and the
0.07 mW that the trial saved came from fewer hold cells and less other logic
in a layout that fell out differently. It cost 28 ps of setup and 5 ps of skew, so the release
keeps the tree as built and no shrink was made.

Hold cells
~~~~~~~~~~

The repair at global route takes out the hold cells that setup-short paths
do not need, as in release 1.2; in this layout it took out 151. The layout
still has 2,547 hold cells against 1,831 (0.21 mW against 0.16 mW at
900 MHz). The hold report of the clock-tree database (``make hold-classes``)
gives the cause: as in release 1.2.1, most are on the input ports and the
scan inputs, and two classes are new. The R-to-skid copies in the miss engine
(251 endpoints under 10 ps, 75 below 0, worst -5.0 ps) and scan links between
gated branches (58 endpoints, 11 below 0) now cross between gated subtrees
whose arrivals differ by up to 45 ps. Both are real hold paths, and the cells
that fix them cost 0.05 mW, so they were left in.

Leakage
~~~~~~~

Leakage at TT is 1.73 mW against 1.71 mW, 1.68 mW of it in the SRAMs. No VT
swap was made.

The split after
---------------

=========================== ============ ============ ============ ============
Part                        900 MHz,     900 MHz,     1.0 GHz,     1.0 GHz,
                            1.2.1 (mW)   1.3 (mW)     1.2.1 (mW)   1.3 (mW)
=========================== ============ ============ ============ ============
13 SRAM models              33.72        11.55        37.27        12.43
Constant macro figures      14.50        14.50        16.16        16.16
Flops                       6.53         5.02         7.22         5.53
Clock gates                 0.06         0.13         0.06         0.14
Tree buffers                3.01         2.36         3.33         2.60
Hold cells                  0.16         0.21         0.17         0.22
Other logic                 3.92         3.96         4.30         4.34
Total                       61.89        37.72        68.50        41.43
Goal                                     46.4                      51.4
=========================== ============ ============ ============ ============

Both goals pass: 37.72 mW is 39.1% below release 1.2.1 at 900 MHz, and
41.43 mW 39.5% below at 1.0 GHz. The release 1.3 figures are those of the
sign-off runs on the layout of commit ``ce81036`` (``make power-split``), which
the record run below rebuilt unchanged.

Figures beside release 1.2.1
----------------------------

The release 1.2.1 figures are those of its release record and of the
rebuild of ``fe41b70``, whose sign-off placement, slack, clocks and drop
checks were run again for this table. The release 1.3 figures are those of
the sign-off runs and own checks of the record run below.

=================================== ================== ==================
Figure                              Release 1.2.1      Release 1.3
=================================== ================== ==================
Setup at SS, 900 MHz                +0.175 ns          +0.186 ns
Setup at SS, 1.0 GHz                +0.064 ns          +0.075 ns
Hold at SS and FF                   +0.027, +0.006 ns  +0.032, +0.008 ns
``clk`` insertion at SS             295.2 ps           319.3 ps
``clk`` skew at SS                  36.8 ps            46.2 ps
``clk`` insertion and skew at FF    209.9, 32.4 ps     235.4, 46.4 ps
SRAM clock pins at SS               264.5 to 295.2 ps, 283.2 to 298.2 ps
                                    header latest
Trunk, tree and margin at SS        101.6, 193.6,      100.7, 218.6, 30.7 ps
                                    54.8 ps
Clock slew at the sinks, SS         40.5 ps            38.5 ps
Hold cells                          1,831              2,547
SLVT share of standard cells        1.5% of 56,014     3.3% of 57,288
Utilization (sign-off)              57.5%              58.0%
Cell area                           8,189 um2          8,371 um2
Signal wire length                  607,136 um         622,570 um
Static IR drop, 900 MHz and 1.0 GHz 1.57%, 1.74%       0.87%, 0.95%
=================================== ================== ==================

The insertion grew by 24.1 ps, all of it in the tree below the trunk (193.6 ps
to 218.6 ps), because most sinks now sit behind one more buffer stage, and the
latest sink is a register of the miss engine (``u_miss.skid_slot_q[1]``), not
the header SRAM. The tree takes 218.6 ps below the trunk, 0.6 ps over the 218
ps share that release 1.1 set, while the trunk takes 100.7 ps of its 112 ps.
The specification therefore moves the shares to 105 ps for the trunk and 225 ps
for the tree, with 20 ps of margin, and the total leaves 30.7 ps of the 350 ps
cap. Skew stays 33.8 ps inside its limit. The drop fell with the power that the
SRAM clock pins no longer draw.

Footprint
---------

``make check-footprint`` compares the abstract and pin order with release
1.2.1's, which ``tests/cases/footprint/release_1_2_1`` keeps as they were
committed in ``fe41b70``. On the views that the build writes and on the
committed ones, the outline (238.572 x 159.03 um), the 908 signal pins with
their layers and shapes, ``clk`` at M5 (5.232, 0) to (5.256, 0.084) um, the
10 ``VDD`` and 11 ``VSS`` straps on M9, the 948 obstruction rectangles and the
pin order of 908 pins all equal release 1.2.1's. ``make test-check-footprint``
moves ``hdl_valid`` up by one pin pitch (1.296 um), and the check fails on it::

   FAIL  908 signal pins in place; hdl_valid at M4 0 5.088 0.084 5.112, released at M4 0 3.792 0.084 3.816
   footprint: FAIL, 1 items differ from the release

``make test-power-split`` runs the split on a run whose instance report has
lost its ``leakage_w`` column, and it fails on that column::

   power split: FAIL tests/cases/power_split/missing_column/power/instances.tsv has no column leakage_w

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``c095b8f``, with
an empty build folder, rebuilt the block from the RTL to GDS and the hand-off
views, ran the own checks and both sign-off runs, read back each grade's
hand-off SDC and split each run's power, and ended with exit 0. The own checks
passed: the floorplan and scan checks on the placed and the final layout (16
chains of 618 to 619 flops and 142 on chain 15, every register within 25.87 um
of a spare group), the clock check (319.3 ps and 46.2 ps at SS), the scan
shift through every chain, the four-state reset, the SLVT share (3.3%), the
intake check of the views, both stray-beat strength tests, both gating mutants
and the footprint check on the built views. The last lines of the two runs::

   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=48376 die_area_um2=37940 core_area_um2=35907 cell_area_um2=8371.3 wire_length_um=6.2257e+05 power_mw=37.721 period_ns=1.111 setup_slack_ns=0.18633 hold_slack_ns=0.007738 ...
   SIGNOFF PASS spc: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=48376 die_area_um2=37940 core_area_um2=35907 cell_area_um2=8371.3 wire_length_um=6.2257e+05 power_mw=41.425 period_ns=1 setup_slack_ns=0.075327 hold_slack_ns=0.007738 ...
   SIGNOFF PASS spc_1g: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The mutant check draws 30 mutants over the new RTL and catches 27 (90%), and
all 20 of its control-logic draw. The kept mutant patches of
``tests/cases/mutants`` mutate the reference counts' update in two cases,
0-91 and 0-96, which no longer applied to the row form; both were rewritten
with the same change to the same entry, and the testbench's ``pinning`` run
catches both again. ``make mutant-proofs MUTANT_JOBS=2`` on the 1.3 RTL then
held every patch to its listed outcome and passed: 17 caught mutants not
proved equal (16 with a difference, 3-23 with no answer) and the same six
undecided. Its three survivors are the mutations that
the verification guide lists as 0-7, 0-10 and 0-24; the new clock gates move
the first to number 0-9 in the draw of the 1.3 RTL. The read-back of the
hand-off SDC compared 180 worst port slacks for each grade, within 1 ps on the
optimistic side and within the reference register's spread (SS 41.4, TT 32.6,
FF 27.2 ps) on the other. The trial top level passes on the 1.3 views of both
grades: all 1,816 pins routed with no router violation, all 42 supply pins
joined, and every port group met at SS and FF.

The release runs followed on the tagged commit ``0ca6891`` (``v1.3``), which
adds this record, the README and the rest of the documents to ``c095b8f``:
``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of it, with an
empty build folder, rebuilt the block, ran every own check, both sign-off
runs as a release and both read-backs, and ended with exit 0. Both runs compared every
figure with ``runs/signoff.csv`` and gave SIGNOFF PASS as a release::

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc: 29 passed; not applicable: lock, frozen, antenna, levels, faults

   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc_1g: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The record and release runs ran in clones with no locked folder beside them,
so their lock item had nothing to compare. CI's run of the same commit, in a
clone with the locked folder beside it, passed the lock check (3 of 3 items).

The hand-off files that stay build outputs, from the build of the record run:

============ ============ ================================
File         Bytes        MD5
============ ============ ================================
``spc.gds``  121,323,096  ``c129b0e3f197aaf2509252fe6b7f6271``
``spc.v``    7,742,350    ``d675d85ea1bba285a87ee96628b79006``
``spc.spef`` 128,913,520  ``fbd84d78d628af7ecb7dae176f224719``
============ ============ ================================

The GDS carries the date of its writing in its header, so a rebuild gives
another checksum for the same layout.

DRC
~~~

Each sign-off run draws the kit's deck on 77 of the die's 384 windows of
10 um. The record run's draw (seed 0) found no judged marker; 79,617 markers
lie in the 14 rules that stock blocks break too. The layout was then drawn
with the nine other seeds of release 1.2 (47, 83, 35, 91, 68, 21, 19, 27 and
66), on the project's working build, whose DEF is the same file as the record
run's (MD5 ``93ba254e``), each in a folder of its own::

   signoff run signoff/spc.toml --only drc --seed N -j 3 --out DIR/seed_N

Every draw passed with no marker in a rule that stock blocks keep (77,686 to
81,332 stock markers a draw). They took 15 to 33 minutes each, five side by
side and then four beside the sign-off runs. The ten draws, seed 0 from the
record run's ``spc`` run, cover 255 of the 384 windows (66.4%), north row
first, with the number of draws that covered each
(``scripts/drc_windows.py``)::

   drc windows: 255 of 384 windows drawn at least once (66.4%)
     15 1.1.1..521241321345.1..1
     14 .....1.6534112.2.24.11.1
     13 .....1..11..1221111....1
     12 ..1.11...12..14......2.1
     11 1...1...12...24.1...1...
     10 2....2..111...2...1.....
      9 124.231..12..11...2...1.
      8 176224...3...11.1.1.1521
      7 257.15..241..132..3..444
      6 493113...11.122..13.11.2
      5 357226141412345.3341344.
      4 236988597154744544537521
      3 .11647785345422536345521
      2 1..46666334441.336364323
      1 122688244..14..434633764
      0 153724122.1411.44432125.

The same ten seeds covered 259 windows of the release 1.2 layout and 261 of
the release 1.2.1 layout, since a draw follows the routing that it finds. The
129 windows that no draw covered, mostly over the SRAMs and along the die's
north edge, were not checked.

What failed or was not done
---------------------------

* The clock tree was not shrunk. A trial with the tree's buffers cut to
  BUFx8 and smaller saved 0.07 mW and cost 28 ps of setup and 5 ps of skew,
  and its figures rest on sign-off's power and clocks checks alone.
* The hold cells of the new paths between gated subtrees (0.05 mW) were left
  in, because those are real hold paths.
* The six undecided mutants of the earlier draws stay undecided.
* The release 1.2.1 figures beside release 1.3 come from a rebuild of its
  commit judged by sign-off's power, placement, slack, clocks and drop checks
  alone, not from a full sign-off run.
* DRC covers 255 of the die's 384 windows in ten draws; the 129 others, mostly
  over the SRAMs and along the north edge, were not drawn.
* Every power figure rests on the SRAMs' typical-only Liberty views and the
  specification's constant macro figures, so it is an estimate, and the
  saving of the SRAM clock gates rests on the kit's SRAM model.
* The top-level team has not accepted the abstract, and no top level has
  taken the 1.3 views but the project's own trial.
