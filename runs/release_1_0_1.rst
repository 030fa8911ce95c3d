Release 1.0.1
=============

Release 1.0.1 keeps the layout of release 1.0 (run record *Hold repair*) and
replaces its hand-off views with views that a top level can take as they are:
the hand-off SDC at its cause and one SPEF on the kit's extraction rules (run
record *Hand-off constraints*), an abstract that leaves every pin and supply
strap open to the top's router, and the views that a top level takes committed
in ``handoff/``. The project's trial top level (run record *Trial top level*)
routes and times two instances on them.

Sign-off with the record
------------------------

``make signoff SIGNOFF_ARGS=--record PNR_THREADS=4 SIGNOFF_JOBS=8`` ran on a
clean checkout of commit ``4e7b18f`` beside a copy of the locked limits, with an
empty build folder. It rebuilt the block from the frozen RTL to GDS and the
hand-off views, ran the own checks, the complete sign-off run and then the
read-back of the hand-off SDC, and ended with exit 0 after 54 minutes.
The rebuilt DEF equals that of release 1.0 byte for byte. The last lines of
the sign-off run::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      11 of 11 items passed, 4 s
   ...
   PASS  drc          3 of 3 items passed, 1789 s
   PASS  mutants      2 of 2 items passed, 1799 s
   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=47956 die_area_um2=37940
   core_area_um2=35907 cell_area_um2=8081.5 wire_length_um=5.9295e+05 power_mw=61.594 period_ns=1.111
   setup_slack_ns=0.10382 hold_slack_ns=0.007746 ...
   SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, levels, faults, record

The ``rebuilt`` check held the eleven committed views to the ones that the run
had just built. The figures went into ``runs/signoff.csv``, and they equal
those of release 1.0. The own checks ahead of the sign-off run passed: the
intake check of the abstract and models, now with the pin and supply
corridors (``check handoff: PASS``), the timing models against every port
budget at SS, TT and FF, the floorplan and scan targets on the placed and on
the final layout, the clock insertion and skew after the tree and after
routing, the clock budget split on the hand-off extraction, the scan shift
through all 16 chains of the final database, the four-state reset check and
the SLVT share (1.5%). The read-back of the hand-off SDC after the run::

   handoff timing: 180 worst port slacks compared, differences -40.4 to +0.0 ps, allowed down to the spread (SS 40.4, TT 33.4, FF 29.3 ps) and up to +1 ps, each to 0.001 ps
         nearest: shift SS AXI output setup, difference -40.445 ps, margin -0.001 ps
   pass  hand-off constraints reproduce sign-off's port slacks

so ``handoff:sdc`` left the pending list.

Release run
-----------

``signoff run signoff/spc.toml --release -j 8`` then ran on the same checkout
and build folder, at the tagged commit ``4e7b18f`` (tag ``v1.0.1``), in 31
minutes::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      11 of 11 items passed, 5 s
   ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS spc: 30 passed; not applicable: frozen, antenna, levels, faults

The record check compared the run's figures with ``runs/signoff.csv``, which
the run with ``--record`` had left unchanged.

Hand-off files
--------------

The build's ``build/handoff`` holds the files below. The first eleven are
committed in ``handoff/`` and equal the build's. The GDS, the netlist and the
SPEF are build outputs, given here with the first 16 digits of their SHA-256.

==================== ============= ========= ============================================
File                 Bytes         Committed SHA-256 (first 16 digits)
==================== ============= ========= ============================================
``spc.lef``          185,089       yes
``spc_ss.lib``       2,237,537     yes
``spc_tt.lib``       2,211,843     yes
``spc_ff.lib``       2,242,333     yes
``spc_func_ss.sdc``  8,125         yes
``spc_func_tt.sdc``  8,136         yes
``spc_func_ff.sdc``  8,136         yes
``spc_shift_ss.sdc`` 8,135         yes
``spc_shift_tt.sdc`` 8,146         yes
``spc_shift_ff.sdc`` 8,146         yes
``pin_order.csv``    37,933        yes
``spc.gds``          118,652,254   no        ``2da238caecd6d024``
``spc.v``            7,543,220     no        ``37191b7a656988f8``
``spc.spef``         124,804,980   no        ``30e936b131109136``
==================== ============= ========= ============================================

The GDS differs from build to build only in the dates of its header, and the
SPEF in its date line, so their digests change with every build while their
content does not.

Intake check and trial top level
--------------------------------

``make check-handoff`` on the views of this run::

   check handoff: 908 signal pins checked for a clear corridor and 0.072 um around it, 21 supply straps for a clear run of 1 um each side to the north and south edges
   check handoff: obstructions checked on M1, M2, M3, M4, M5, M6, M7, M8, M9
   check handoff: PASS

``make trial-top TRIAL_VIEWS=handoff`` on the committed views, which equal
this run's, with ``make test-trial-top`` on its three bad views (82 s for both
on two threads; CI runs both)::

   check trial: pins reached 1816 of 1816, 0 under the abstract's obstruction
   check trial: router violations 0
   check trial: supply pins joined 42 of 42
   check trial: pass
   pass  clock_period_short: check trial: FAIL ss: dispatch input setup slack -35.5 ps
   pass  pin_obstructed:   under obstruction: spc_0/hdl_valid: its shape lies under the abstract's obstruction on M4
   pass  supply_corridor_closed:   not joined: spc_0/VSS at x = 25.920 um: its strap crosses the abstract's M9 obstruction

Worst slack in ps of the paths that cross a block pin, over both instances.
The figures rest on the abstract and the timing models, so they are estimates.

=========== ========= ========= ========= ========= =========
Port group  Direction SS setup  SS hold   FF setup  FF hold
=========== ========= ========= ========= ========= =========
handle      input     +583.8    +167.8    +860.4    +41.5
handle      output    +600.1    +274.3    +832.1    +135.8
dispatch    input     +469.5    +123.6    +795.0    +24.5
dispatch    output    +673.6    +51.6     +857.0    +32.2
retire      input     +572.5    +119.3    +852.8    +23.2
retire      output    +734.2    +157.6    +893.4    +83.6
AXI         input     +697.8    +147.0    +910.7    +30.4
AXI         output    +667.6    +97.5     +856.6    +56.5
upload      input     +630.3    +145.8    +873.8    +30.2
upload      output    +750.8    +129.5    +893.6    +69.4
ring        input     +4191.6   +114.1    +4592.8   +31.7
ring        output    +4713.9   +80.6     +4837.2   +36.7
scan        input     +666.2    +132.8    +898.3    +28.1
scan        output    +665.9    +97.0     +847.4    +51.5
resets      input     +854.9    --        +985.8    --
=========== ========= ========= ========= ========= =========

The top's tree clocked its registers 15.2 ps (SS) and 29.1 ps (FF) ahead of
the block's mean register arrival, which the new views give on the kit's
extraction. This is the project's trial of its own views. It is not the
top-level team's acceptance, which stays open.

Clock entry
-----------

``make clock-entry`` and ``make clock-split`` now read the hand-off
extraction. On it, the final layout's ``clk`` insertion is 311.9 ps at SS,
254.5 ps at TT and 225.5 ps at FF, with skew of 35.7, 33.2 and 32.2 ps, and
the trunk takes 100.9 ps at SS. Release 1.0 gave 285.6 ps of insertion and
77.7 ps in the trunk at SS on the layout tool's own estimate of the wires,
which has no coupling capacitance. The specification's insertion limit of
350 ps holds, and the trunk's share moved to 105 ps (*Shader program cache:
specification*, section Clock tree).

Not checked
-----------

* The top-level team has not accepted the abstract. The intake check and the
  trial top level are the project's own.
* The DRC draws of sign-off still cover 213 of the die's 384 windows (run
  record *DRC coverage*); this release did not change the layout.
* ``make mutant-proofs`` ran on the RTL of release 1.0, which 1.0.1 keeps, and
  left the six survivors undecided.
