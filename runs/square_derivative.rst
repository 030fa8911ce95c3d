Square derivative
=================

``spc_sq`` lays out the product's synthesized netlist again in a square
outline of the product's core area, for a top level with a square slot, and
signs it off at 900 MHz. Its configuration is ``signoff/spc_sq.toml``, which
includes the derivative's locked limits (the product's, with an IR limit of
1.5% and a die of 37,581 to 37,583 um2) and names ``designs/spc_sq.json`` at
1.111 ns. The product's layout, views and records stay those of release 1.4.

.. image:: square_derivative.png
   :width: 500

The picture is the final layout (``make sq-layout-image-final``): standard
cells in grey and the M9 straps in green over the outlines of the 13 SRAMs.

Build
-----

Synthesis now has a period of its own, ``SYNTH_PERIOD_PS``, kept at 909 ps,
and the layout stages take ``LAYOUT_PERIOD_PS``. ``make sq-TARGET`` runs any
layout, view or check target with the derivative's build folder
(``build/sq``), ``LAYOUT_PERIOD_PS=1111`` and its settings file
``flow/settings_sq.tcl``, which ``flow/settings.tcl`` reads last. That file
sets the outline (702 rows by 3,510 sites), an aspect ratio of 1 and the
header macro's place. The floorplan script is the product's, with the header
macro's place as a setting.

The derivative reads the product's netlist, and its floorplan stage stops
unless the netlist's MD5 is release 1.4's (``tests/cases/product``)::

   floorplan: netlist MD5 b52eaa70b0d6f034d10e9b46a7bc19bd, the product's
   floorplan: core of 702 rows and 3510 sites
   floorplan: die 193.860 x 193.860 um, core 189.540 x 189.540 um, utilization 53.02%

With a wrong checksum the stage stops (run once by hand)::

   Error: floorplan.tcl, 14 floorplan: netlist build/synth/spc.v has MD5 b52eaa70b0d6f034d10e9b46a7bc19bd, not the product's 0123456789abcdef0123456789abcdef

The shared settings, the floorplan script and the make rules changed, so
every product stage ran again. The product's netlist and final DEF are the
same files as release 1.4's (``make check-product``)::

   synth/spc.v: OK
   layout/spc.def: OK

On a build folder whose DEF is the derivative's, the check fails::

   layout/spc.def: FAILED
   md5sum: WARNING: 1 computed checksum did NOT match

Floorplan
---------

The specification's section Floorplan, subsection Square derivative, derives
the sizes. The four bank tiles keep one row under the fill strip and take
174.1 um of the 189.5 um width, so the header macro left the row. It stands at
the east end of the south band, pins east, with its 10 um channel beside the
``dsp_header`` pins, and its top 20.6 um below the row, which leaves a corridor
for the merged read bus on its way to the output column. The tag column stays
in the south-west beside the handle pins.

Attempt 1 was judged at placement and global route before the rest was built.
The placement estimate, with the tree not yet built, gave +102.6 ps at SS on
the worst class (``make sq-setup-classes`` on the global route database of the
check stage, ``CLASS_LIMIT=150``)::

   class                                                    endpoints  worst ps    total ps
   tag read, compare and hit-way select                             0        --          --
   handle-ready and lookup compare                                 11     116.5         0.0
   upload-window and fetch-slot address compares                   17     102.6         0.0
   data-bank read and bank select to the output register            0        --          --
   miss engine                                                      0        --          --
   ports                                                            0        --          --
   tag read path
     worst 223.8 ps: u_lookup.u_tag_2.u_macro/rd_out[21] -> u_lookup.c3_raise_column[1]$_DFF_P_/D

No endpoint of the bank read and the header path to the output register came
within 150 ps, so the header macro's place costs nothing at 1.111 ns. The
global route of the check stage had no edge short of tracks; its tightest
area was 102% of what detailed routing can fill, at (50.2, 42.2) um in the
lookup logic east of the tag column, on 0.1% of the die. The repair stage's
global route ended with 54 tracks of overflow on 54 gcell edges and no edge
short of tracks (the product's, 151 tracks), its tightest area 107% at
(52.4, 58.1) um on 0.6% of the die, and the router left no violation. Since
attempt 1 met every target, no second attempt was made.

Results
-------

The derivative's figures are those of its sign-off run on the working build,
which the record run repeated (section Record run). The product's are those of
release 1.4 (run record *Speed grade 1.1 GHz*).

=================================== ================== ==================
Figure                              ``spc``, 1.4       ``spc_sq``
=================================== ================== ==================
Die                                 238.572 x 159.030  193.860 x 193.860
Layout built for                    0.909 ns           1.111 ns
Setup at SS, 1.111 ns               +0.241 ns          +0.109 ns
Hold at SS, FF                      +26.6, +6.1 ps     +12.5, +4.1 ps
``clk`` insertion, skew at SS       273.7, 52.2 ps     281.0, 40.2 ps
Trunk, tree at SS                   90.1, 183.6 ps     97.2, 183.8 ps
Hold cells                          1,078              1,706
SLVT share                          6.0%               2.9%
Starting utilization                53.04%             53.02%
Standard cells, final               54,945             55,066
Cell area                           8,097.6 um2        8,172.4 um2
Wire length                         612,092 um         570,610 um
IR drop, worst rail                 0.87% (limit 3%)   0.84% (limit 1.5%)
Workload power at 900 MHz           37.24 mW           37.33 mW
Spare groups, share, worst reach    54, 1.38%, 22.6 um 54, 1.37%, 23.0 um
=================================== ================== ==================

The derivative's layout is built for 1.111 ns, where the product's is built
for the 1.1 GHz grade, so its repair leaves less setup margin and takes fewer
SLVT cells. Its repair after the clock tree put in 594 hold cells and the
repair at global route 1,103 more, against 489 and 779 in the product, of
which the product's trim took out 123 and the derivative's none. The cause of
the difference was not analysed. The spare pool keeps the product's grid and mix: 54 groups, 1.45%
of the placed cells at placement and 1.37% of the final ones, against the
check's cap of 1.5%, with every register within 23.0 um of a group
(``make sq-check-floorplan-final``).

``make sq-power-split`` splits the 37.33 mW: 26.00 mW in the SRAMs (the tag
macros 1.32 to 1.33 mW each at a 0.49 enable duty, the data and header macros
0.67 to 0.72 mW at 0.22), 2.51 mW in the clock tree, 5.00 mW in the registers
and 3.82 mW in the other logic.

Sign-off on the working build
-----------------------------

``signoff run signoff/spc_sq.toml -j 7`` on the working build passed every
check but the record, which had no row for ``spc_sq`` yet::

   PASS  ir           2 of 2 items passed, 742 s
   PASS  drc          3 of 3 items passed, 854 s
   PASS  mutants      2 of 2 items passed, 908 s
   PASS  goals        5 of 5 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for spc_sq: run once with --record, and commit it
   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=48081 die_area_um2=37582 core_area_um2=35925 cell_area_um2=8172.4 wire_length_um=5.7061e+05 power_mw=37.333 period_ns=1.111 setup_slack_ns=0.10904 hold_slack_ns=0.004077 timed_endpoints=41142 exceptions=9 excepted_endpoints=340 max_delays_ns=11.111
   SIGNOFF FAIL spc_sq (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

The worst setup path runs from ``u_lookup.u_upload.request_valid`` to
``u_lookup.u_upload.offer_addr[35]``, and the worst hold path at FF is the
retire input ``ret_entry[3]`` into ``u_lookup.u_refcount.retire_column[13]``.
The gatesim check ran the locked testbench on the derivative's routed
netlist, and ``make sq-upload-cases-netlist`` ran both upload collision cases
on it at 1.111 ns (32 and 36 scenarios, passing).

Own checks
----------

* Scan shift through all 16 chains, the four-state reset on the routed netlist
  and the SLVT share (2.9% of 55,066 cells) pass (``make sq-own-checks`` with
  the routed layout).
* ``make sq-check-floorplan`` and ``sq-check-floorplan-final`` hold the die to
  193.860 um square on the floorplan, placed and final DEF. The check's region
  map finds the south band below the bank row when the header macro stands
  in it. ``make test-check-outline`` builds the derivative with 701 rows and the
  check fails on the height, which the aspect ratio alone lets through::

     FAIL  outline (floorplan): die 193.860 x 193.590 um (target 193.860 x 193.860 um)
     FAIL  outline (placement): die 193.860 x 193.590 um (target 193.860 x 193.860 um)
       pass  one row short: the check fails on the die's height

* The intake check reads ``handoff/sq`` against the derivative's outline, and
  the footprint check holds the built views to ``tests/cases/footprint/spc_sq_1_5``,
  the baseline of the derivative's later releases.
* The trial top level (``make sq-trial-top``) places the two instances 216 um
  apart, the product's rule of whole M9 pitches, and takes the M9 offset from
  the block's westmost ground pin, which is 1.08 um nearer the edge than the
  product's. Every one of the 1,816 pins is reached, every supply pin joined,
  and every port group meets setup at SS and hold at FF.

Read-back of the hand-off constraints
-------------------------------------

The first read-back of ``handoff/sq`` failed. The handle inputs read 46.1 ps
worse than sign-off at SS, beyond the 34.5 ps spread of the reference
register::

   nearest: func SS handle input setup, difference -46.103 ps, margin -11.646 ps
   FAIL  hand-off constraints do not reproduce sign-off's port slacks

The read-back took each port's worst path, ``hdl_addr[9]`` into
``u_lookup.read_set[1]`` (398.8 ps), but sign-off lists only each endpoint's
worst path, and the worst path into ``read_set[1]`` starts at an internal
register. Sign-off's facts held ``hdl_addr[9]`` only on its path into
``handle_addr[9]``, so the check compared two different paths. The check now
times sign-off's own worst path of each port again under the hand-off
constraints, from and to the same pins (1,706 paths a session), and a sign-off
path that the constraints leave untimed fails it. The derivative then reads
-34.5 to +0.0 ps against sign-off and passes, the three grades of release 1.4
read -34.3 to +0.0 ps as before, and the release 1.0 case still fails. Each
read-back now takes about 5 minutes, so ``make signoff`` runs the four side
by side.

DRC
---

Each sign-off run draws the deck on 80 of the derivative's 400 windows of
10 um. The layout was drawn with seed 0 and the nine seeds of the product's
draws, each in a folder of its own, five side by side with two threads each::

   signoff run signoff/spc_sq.toml --only drc --seed N -j 2 --out DIR/seed_N

Every draw passed with no marker in a rule that stock blocks keep (81,791 to
88,048 stock markers a draw). They took 21 to 25 minutes each. The ten draws
cover 216 of the 400 windows (54.0%), with the number of draws that covered
each, north row first (``scripts/drc_windows.py``)::

   drc windows: 216 of 400 windows drawn at least once (54.0%)
     19 ....................
     18 ..1....11...1.51....
     17 1..21..23214318.....
     16 .11........41..3.1..
     15 ..21...2...6...1.1..
     14 ..12...1...51.2.....
     13 ..1..1.1.1.11..2.1..
     12 ..11.1....13..21....
     11 .1.1...3...22..2..2.
     10 ..1...31...4...5..4.
      9 2.7.22121.231215.41.
      8 .578772547686746.11.
      7 .279674841169147641.
      6 .58774677235754.1...
      5 ...658597523382111..
      4 1..567496153875.....
      3 .1.645864645448...1.
      2 1..37882236443711.5.
      1 11.38721452454551.1.
      0 111..3..442642453...

The south band is covered almost whole. The 184 windows that no draw covered,
over the SRAMs, along the north edge and in the east strip, were not checked.

Record run
----------

``make signoff SIGNOFF_ARGS=--record`` on a clean checkout of ``738991d``,
with an empty build folder and the locked folder beside the clone, rebuilt
synthesis, both layouts and their views, ran every own check of both layouts,
signed off the four configurations and read back their constraints, and
ended with exit 0. The product's netlist and final DEF are release 1.4's, and
the derivative's final DEF is the same file as the working build's (MD5
``d000bda0``), on which the DRC draws ran::

   synth/spc.v: OK
   layout/spc.def: OK
   PASS  lock         3 of 3 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=37.333 period_ns=1.111 setup_slack_ns=0.10904 hold_slack_ns=0.004077 ...
   SIGNOFF PASS spc_sq: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS spc_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record
   SIGNOFF PASS spc_1g1: 29 passed; not applicable: frozen, antenna, levels, faults, record
   handoff timing: 180 worst port slacks compared, differences -34.5 to +0.0 ps, allowed down to the spread (SS 34.5, TT 28.6, FF 25.5 ps) ...
   pass  hand-off constraints reproduce sign-off's port slacks

The three grades gave release 1.4's figures again (+0.241, +0.130 and
+0.039 ns, 37.24, 40.90 and 44.55 mW). The first record run, on ``65ab7e8``,
stopped when the machine's disk filled during its sign-off runs. Before that,
its outline case had failed because a clean build folder had no folder for
the case's log, which ``738991d`` fixes.

Release run
-----------

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of the tagged
``5e40e02`` (``v1.5``), with an empty build folder and the locked folder beside
the clone, rebuilt both layouts, ran every own check, the four sign-off runs
as a release and the four read-backs, and ended with exit 0. Each run passed
its lock item and compared every figure with ``runs/signoff.csv``::

   synth/spc.v: OK
   layout/spc.def: OK
   PASS  lock         3 of 3 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS spc_1g: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS spc_1g1: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS spc_sq: 30 passed; not applicable: frozen, antenna, levels, faults

CI (``.ci/run`` on a clean clone of the same commit with an empty home and the
locked folder beside it) passed 25 of 25 checks.

What failed or was not done
---------------------------

* Only one floorplan was built. It met every target at its first placement,
  global route and sign-off, so the second and third attempts that the plan
  allows for were not needed.
* DRC covers 216 of the 400 windows; the other 184 were not drawn.
* The derivative's hold at FF keeps 4.1 ps, on a retire input path. The ECO's
  7 ps hold margin rests on the product's sessions, not the derivative's.
