Release 1.0
===========

Release 1.0 is the layout of run record *Hold repair*, rebuilt from a clean
checkout and judged twice by the sign-off command: once by ``make signoff``
with ``--record``, which also runs the project's own checks, and once with
``--release``.

Sign-off with the record
------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=8`` ran on a clean checkout
of commit ``70fe20d`` beside a copy of the locked limits. It rebuilt the block
from the frozen RTL to GDS and the hand-off views and ran the own checks and
the complete sign-off run, 38 minutes in all. The rebuilt DEF equals that of
run record *Hold repair*. The last lines of the sign-off run::

   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=47956 die_area_um2=37940
   core_area_um2=35907 cell_area_um2=8081.5 wire_length_um=5.9295e+05 power_mw=61.594 period_ns=1.111
   setup_slack_ns=0.10382 hold_slack_ns=0.007746 timed_endpoints=40832 exceptions=9 excepted_endpoints=340
   max_delays_ns=11.111
   SIGNOFF PASS spc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures went into ``runs/signoff.csv``, committed as ``5ea2e1b``. The own
checks ahead of the sign-off run passed: the intake check of the abstract and
models (``check handoff: PASS``), the timing models against every port budget
at SS, TT and FF, the floorplan and scan targets on the placed and on the
final layout, the clock insertion and skew after the tree and after routing,
the clock budget split, the scan shift through all 16 chains of the final
database, the four-state reset check and the SLVT share (1.5%).

The read-back of the hand-off SDC, which the target runs after the sign-off
run, failed, so the target ended with an error::

   FAIL  func SS AXI output setup: read +124.5, sign-off +113.9 ps
   FAIL  shift SS AXI output setup: read +9013.5, sign-off +9002.9 ps
   handoff timing: 180 worst port slacks compared, differences -20.6 to +10.6 ps (allowed -25 to +10 ps)
   FAIL  hand-off constraints do not reproduce sign-off's port slacks

The hand-off SDC reads the AXI output setup at SS 10.6 ps better than the
sign-off run, 0.6 ps beyond the check's allowance. All other 178 comparisons
lie within it. The row ``handoff:sdc`` in ``signoff/pending`` keeps this open,
and *Shader program cache: integration notes* tells the top level to take the
10.6 ps off those paths.

========================= ========== ========== ========== ==========
Mode and corner           Setup (ns) Hold (ns)  Output     Output
                                                setup (ns) hold (ns)
========================= ========== ========== ========== ==========
func SS                   +0.104     +0.036     +0.114     +0.132
func TT                   +0.227     +0.019     +0.239     +0.086
func FF                   +0.287     +0.008     +0.310     +0.059
shift SS                  +5.640     +0.036     +5.590     +0.132
shift TT                  +5.748     +0.019     +5.717     +0.086
shift FF                  +5.808     +0.008     +5.787     +0.059
========================= ========== ========== ========== ==========

The worst setup path at SS runs from ``u_lookup.c2_addr[29]`` to the
``hdl_ready`` register, and the worst hold path at FF from ``ring_in_data[40]``
into the ring node's output register. The slacks in this table are those of
the release run below, which measured the same figures.

Release run
-----------

``signoff run signoff/spc.toml --release -j 8`` then ran in the same checkout,
brought to commit ``cd47490``, which adds ``runs/signoff.csv`` and the open
row ``handoff:sdc`` to the first. It took 28 minutes and compared every figure
with the record::

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=47956 die_area_um2=37940
   core_area_um2=35907 cell_area_um2=8081.5 wire_length_um=5.9295e+05 power_mw=61.594 period_ns=1.111
   setup_slack_ns=0.10382 hold_slack_ns=0.007746 timed_endpoints=40832 exceptions=9 excepted_endpoints=340
   max_delays_ns=11.111
   SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release run. The row ``handoff:sdc`` is the
project's own, so the sign-off command does not judge it, and it stays open
in this release. The release run's own figures:

======================================= ====================================
Figure                                  Value
======================================= ====================================
Synthesized cells                       47,956
Placed standard cells                   55,165
Cell area                               8,081.5 um2
Die                                     238.572 x 159.030 um (37,940 um2)
Utilization at sign-off                 57.2%
Clock latency and skew (sign-off, SS)   266.9 ps, 33.5 ps
Port skew, clock-pin slew               23.4 ps, 32.8 ps
Static IR drop                          ``VDD`` 1.57% (11.0 mV), ``VSS`` 1.34% (9.4 mV)
Power on the workload                   61.6 mW
DRC                                     0 judged markers in 77 windows (seed 0);
                                        80,242 in rules that stock blocks break
Router violations                       0
Hit latency, program interval           6 cycles, 4.0 cycles
Testbench, gate level                   16 of 16, 24 of 24
Mutants (seed 0)                        27 of 30, 20 of 20
======================================= ====================================

Hand-off views
--------------

``make handoff`` left these files in ``build/handoff`` (sizes in bytes):

===================== ============= ===========================================
File                  Size          Content
===================== ============= ===========================================
``spc.gds``           118,652,254   layout, SRAMs as black boxes
``spc.lef``           146,391       abstract
``spc.v``             7,543,220     final netlist
``spc_ss.lib``        2,199,223     timing model, SS
``spc_tt.lib``        2,177,356     timing model, TT
``spc_ff.lib``        2,202,216     timing model, FF
``spc_max.spef``      91,429,741    parasitics, slow corner
``spc_min.spef``      91,429,741    parasitics, fast corner (same extraction)
``spc_func_ss.sdc``   7,877         constraints, functional mode, SS
``spc_func_tt.sdc``   7,877         constraints, functional mode, TT
``spc_func_ff.sdc``   7,845         constraints, functional mode, FF
``spc_shift_ss.sdc``  7,887         constraints, scan shift, SS
``spc_shift_tt.sdc``  7,887         constraints, scan shift, TT
``spc_shift_ff.sdc``  7,855         constraints, scan shift, FF
``pin_order.csv``     37,933        pin order
===================== ============= ===========================================

The intake check read the abstract with the kit's technology LEF and the three
models in the layout tool: the abstract is 238.572 x 159.030 um, the frozen
outline; the netlist, abstract and models agree on 908 port bits and 20 buses;
the signal pins lie on their planned edges (west 35, north 390, east 342,
south 141); ``clk`` enters on the south edge at x = 5.244 um; ``VDD`` has 10
and ``VSS`` 11 straps on M9; and the obstructions cover every layer up to M7.
