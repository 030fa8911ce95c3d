Release 1.1
===========

Release 1.1 ships one layout for both speed grades: the layout of run record
*Speed grade 1.0 GHz*, built for the 1.0 GHz grade's 1.0 ns core clock, which
signs off the 900 MHz part at 1.111 ns as well. Synthesis and the layout are
built for 1,000 ps by default (``LAYOUT_PERIOD_PS``), and each sign-off
configuration and each grade's hand-off constraints take their own period.
The hand-off views of both grades are committed in ``handoff/``: the abstract,
the timing models and the pin order serve both, and the 1.0 GHz grade's
constraints stand in ``handoff/1g``.

Sign-off with the record
------------------------

``make signoff SIGNOFF_ARGS=--record PNR_THREADS=4 SIGNOFF_JOBS=8`` ran on a
clean checkout of commit ``19e534c`` beside a copy of the locked limits, with
an empty build folder. It rebuilt the block from the frozen RTL to GDS and the
hand-off views of both grades, ran the own checks, the sign-off run of
``spc`` and the read-back of its hand-off SDC, and ended with exit 0 after 54
minutes. The rebuilt DEF equals that of the speed grade's second attempt.
Once the hand-off views stood, ``make signoff-1g SIGNOFF_ARGS=--record
SIGNOFF_1G_STEP= SIGNOFF_JOBS=7`` ran beside it in a second clean checkout of
the same commit on the same build folder, and ended with exit 0 after 43
minutes. The last lines of the two sign-off runs::

   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=47867 die_area_um2=37940
   core_area_um2=35907 cell_area_um2=8107.6 wire_length_um=5.9738e+05 power_mw=61.763 period_ns=1.111
   setup_slack_ns=0.15741 hold_slack_ns=0.008738 timed_endpoints=40832 exceptions=9 excepted_endpoints=340
   max_delays_ns=11.111
   SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, levels, faults, record

   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=47867 die_area_um2=37940
   core_area_um2=35907 cell_area_um2=8107.6 wire_length_um=5.9738e+05 power_mw=68.349 period_ns=1
   setup_slack_ns=0.046415 hold_slack_ns=0.008738 timed_endpoints=40832 exceptions=9 excepted_endpoints=340
   max_delays_ns=11
   SIGNOFF PASS spc_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record

Each run wrote the rows of its own configuration into its checkout's
``runs/signoff.csv``. The two sets were joined into the committed file
(``b6efd51``). The ``rebuilt`` check of each run passed 11 of 11 items, so the
committed views equal the build's. The own checks ahead of the ``spc`` run
passed: the intake check (``check handoff: PASS``, with the pin corridors at
the layer's minimum spacing), the timing models at SS, TT and FF, the
floorplan and scan targets, the clock insertion and skew after the tree and
after routing, the clock split on the hand-off extraction, the scan shift
through all 16 chains, the four-state reset check and the SLVT share (2.8%).
The read-back of each grade's hand-off SDC::

   handoff timing: 180 worst port slacks compared, differences -38.9 to +0.0 ps, allowed down to the spread (SS 38.9, TT 29.4, FF 25.7 ps) and up to +1 ps, each to 0.001 ps
         nearest: shift SS retire output setup, difference -38.928 ps, margin -0.001 ps
   pass  hand-off constraints reproduce sign-off's port slacks

Both grades gave the same range and the same nearest comparisons, because
their port budgets are the same in ps and the shared layout gives the same
arrivals.

Release runs
------------

``signoff run signoff/spc.toml --release -j 7`` and ``signoff run
signoff/spc_1g.toml --release -j 7`` then ran side by side on the two
checkouts, each moved to the tagged commit ``b6efd51`` (tag ``v1.1``), on the
same build folder, in 35 minutes. That commit differs from ``19e534c`` only in
the joined ``runs/signoff.csv`` and in a test case of the trial top level,
which sign-off does not read::

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      11 of 11 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  lock         3 of 3 items passed
   PASS  rebuilt      11 of 11 items passed
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc_1g: 30 passed; not applicable: frozen, antenna, levels, faults

The record check of each compared the run's figures with the rows of its own
configuration in ``runs/signoff.csv``.

Targets of both grades
----------------------

===================================== ================ ================
Figure                                900 MHz          1.0 GHz
===================================== ================ ================
Setup at SS                           +0.157 ns        +0.046 ns
Hold at SS, TT and FF                 +0.028, +0.019,  +0.028, +0.019,
                                      +0.009 ns        +0.009 ns
Scan shift setup at SS                +5.505 ns        +5.505 ns
Static IR drop, worst rail            1.57% (11.0 mV)  1.74% (12.2 mV)
Power, testbench workload             61.8 mW          68.3 mW
Clock insertion and skew at SS        325.7, 57.5 ps   325.7, 57.5 ps
SLVT share                            2.8%             2.8%
Cell area                             8,107.6 um2      8,107.6 um2
Synthesized standard cells            47,867           47,867
===================================== ================ ================

The clock figures come from ``make clock-entry`` on the hand-off extraction,
every ``clk`` sink with the SRAM clock pins, at SS with the 5% derates. The
other figures are the sign-off command's. The drop differs between the grades
because their macro powers at full rate differ.

Hand-off files
--------------

``build/handoff`` holds the files below, and ``build/handoff/1g`` the six SDC
files of the 1.0 GHz grade (8,136 to 8,152 bytes each). Every SDC file, the
abstract, the three models and the pin order are committed in ``handoff/`` and
equal the build's. The GDS, the netlist and the SPEF are build outputs, given
with the first 16 digits of their SHA-256.

==================== ============= ========= ============================================
File                 Bytes         Committed SHA-256 (first 16 digits)
==================== ============= ========= ============================================
``spc.lef``          185,206       yes
``spc_ss.lib``       2,240,346     yes
``spc_tt.lib``       2,206,248     yes
``spc_ff.lib``       2,215,433     yes
``spc_func_ss.sdc``  8,142         yes
``spc_func_tt.sdc``  8,136         yes
``spc_func_ff.sdc``  8,136         yes
``spc_shift_ss.sdc`` 8,152         yes
``spc_shift_tt.sdc`` 8,146         yes
``spc_shift_ff.sdc`` 8,146         yes
``pin_order.csv``    37,933        yes
``spc.gds``          119,524,052   no        ``78930ee8cf515337``
``spc.v``            7,586,871     no        ``88058c0fe4e8509c``
``spc.spef``         125,270,921   no        ``d0b531135f4a8f65``
==================== ============= ========= ============================================

Intake check and trial top level
--------------------------------

The intake check passed in the ``spc`` run. On the first build of this
layout it had failed once: ``scan_en`` runs on M5 0.024 um beside
``ring_out_data[10]``, inside the pin's 0.072 um cut-out, and the abstract
keeps that metal under the obstruction. The check now holds each pin's
corridor clear by the layer's minimum spacing (0.024 um on M4 and M5), which
a wire of the pin's width on its track needs, and a new case
(``obstruction_near_pin``) shows it fail on an obstruction within that
spacing.

``make trial-top`` ran on the committed views of each grade (for the 1.0 GHz
grade, a folder with the shared views and the constraints of ``handoff/1g``)::

   check trial: pins reached 1816 of 1816, 0 under the abstract's obstruction
   check trial: router violations 0
   check trial: supply pins joined 42 of 42
   check trial: pass

Worst slack in ps of the paths that cross a block pin, over both instances,
for the 900 MHz and the 1.0 GHz constraints. The figures rest on the abstract
and the timing models, so they are estimates.

=========== ========= =============== =============== =============== ===============
Port group  Direction SS setup        SS hold         FF setup        FF hold
                      900 / 1000      900 / 1000      900 / 1000      900 / 1000
=========== ========= =============== =============== =============== ===============
handle      input     +637.2 / +532.1 +139.5 / +132.1 +872.0 / +764.7 +43.0 / +32.1
handle      output    +659.0 / +540.4 +211.2 / +217.5 +859.1 / +736.9 +108.9 / +112.5
dispatch    input     +567.5 / +472.9 +123.7 / +105.4 +823.2 / +725.4 +36.0 / +17.4
dispatch    output    +729.0 / +603.3 +51.9 / +67.9   +889.5 / +768.9 +22.5 / +35.9
retire      input     +583.1 / +490.0 +112.2 / +93.6  +847.2 / +750.5 +29.2 / +10.4
retire      output    +817.2 / +692.1 +90.9 / +108.8  +930.2 / +803.8 +50.6 / +64.8
AXI         input     +684.8 / +580.6 +129.1 / +114.9 +884.0 / +782.0 +29.5 / +20.5
AXI         output    +746.6 / +615.2 +77.7 / +85.9   +885.8 / +759.8 +48.0 / +57.3
upload      input     +650.0 / +548.5 +170.5 / +156.0 +899.6 / +791.3 +42.6 / +36.9
upload      output    +813.6 / +683.6 +94.7 / +105.2  +917.5 / +796.7 +64.1 / +67.2
ring        input     +4263.6/+4267.7 +124.0 / +123.0 +4630.7/+4637.1 +41.4 / +36.3
ring        output    +4723.7/+4724.1 +70.5 / +76.6   +4847.3/+4842.5 +30.7 / +36.1
scan        input     +700.2 / +594.5 +125.2 / +112.0 +906.3 / +810.6 +36.1 / +17.5
scan        output    +579.9 / +461.8 +96.6 / +110.5  +820.2 / +700.6 +40.3 / +47.1
resets      input     +894.8 / +790.1 --              +999.8 / +892.5 --
=========== ========= =============== =============== =============== ===============

Each trial builds its own top, clock tree included, so the hold figures of the
two grades differ by the top's tree as well as by the constraints. This is the
project's trial of its own views. It is not the top-level team's acceptance,
which stays open. On these views the short-clock case of ``make
test-trial-top`` still passed the trial at 600 ps, so it now cuts the period
to 400 ps (run record *Trial top level*).

Not checked
-----------

* The top-level team has not accepted the abstract.
* Each sign-off run drew the DRC windows of seed 0 alone (77 of 384), with no
  judged marker. The eight draws of run record *DRC coverage* were of the
  release 1.0 layout and were not repeated on this one.
* The hold at FF rests on the SRAMs' typical-only views.
