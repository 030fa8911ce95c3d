Speed grade 1.0 GHz
===================

The 1.0 GHz speed grade closes ``spc`` at a 1.0 ns core clock at SS on the
frozen outline, with every other target of the specification unchanged. Its
sign-off configuration is ``signoff/spc_1g.toml``, which includes the locked
limits of the grade and names the design file ``designs/spc_1g.json``. That
file differs from ``design.json`` only in the core clock (period and target
1.0 ns), so the testbench and the power workload run at 1.0 ns. The RTL,
testbench, constraints and flow are those of the 900 MHz part. The
functional constraints take the core period from ``CLK_PERIOD_PS``, which the
configuration sets for sign-off's functional mode and ``make`` exports to
synthesis and every layout stage (``make CLK_PERIOD_PS=1000 ...``). Left
empty, it gives the 900 MHz part's 1,111 ps.

Release 1.0 at 1.0 ns
---------------------

Before any change, sign-off's timing check alone timed the release 1.0
layout, which is also the layout of release 1.0.1, at 1.0 ns. The
configuration of commit ``551323d`` pointed at a copy of the release build::

   signoff run signoff/spc_1g.toml --only timing --out so_timing_base -j 4

The run took 24 minutes. Every item passed but one::

   FAIL  slack        35 of 36 items passed, 723 s
           fail setup/func/SS: -0.007183 ns (at least 0), u_lookup.c2_addr[29]$_DFF_P_/QN to u_lookup.hdl_ready$_SDFF_PP0_/D; 12 of 19979 endpoints miss, by 0.04081 ns in all
   figures: period_ns=1 setup_slack_ns=-0.007183 hold_slack_ns=0.007746 timed_endpoints=40832 exceptions=9 excepted_endpoints=340 max_delays_ns=11

Every register-to-register slack moved by exactly the 111 ps that the period
lost. The five worst setup paths at SS, which lay between +103.8 and
+107.2 ps at 1.111 ns, now lie between -7.2 and -3.8 ps. The AXI output
setup keeps +2.9 ps, hold at FF keeps +7.7 ps, and the clock, constraint and
exception checks pass under the grade's limits.

Path classes
~~~~~~~~~~~~

``make setup-classes`` (``flow/setup_classes.tcl``) sorts every setup
endpoint under a limit by the class of its worst path and splits the worst
path of each class into its stages. It ran on the release database with the
SS parasitics that the sign-off run had extracted::

   make setup-classes CLK_PERIOD_PS=1000 CLASS_SPEF=so_timing_base/parasitics/SS.spef CLASS_TAG=base_signoff_rc

With sign-off's parasitics, the layout tool's timer reads the register paths
within 1.2 ps of the sign-off run. It reads the two port paths up to 7.5 ps
worse, because sign-off chooses its own reference register for the port
budgets, so it counts 15 endpoints under 0 ps against sign-off's 12. With the
flow's own extraction (``spc_max.spef``) the same timer reads -25.4 ps and
39 endpoints, so the flow's final figures are about 15 ps pessimistic on this
layout.

========================================================= ========= ========= =========
Class                                                     Endpoints Worst     Total
========================================================= ========= ========= =========
Handle-ready and lookup compare                           3         -8.3 ps   -15.0 ps
Upload-window and fetch-slot address compares             10        -7.3 ps   -33.5 ps
Data-bank read and bank select to the output register     0         --        --
Reference-count update and victim select                  0         --        --
Miss engine                                               0         --        --
Ports                                                     2         -9.3 ps   -13.8 ps
Others                                                    0         --        --
========================================================= ========= ========= =========

The worst path of each class, from ``setup_classes_base_signoff_rc.rpt``::

   handle-ready and lookup compare
     worst -8.3 ps: u_lookup.c2_addr[29]$_DFF_P_/QN -> u_lookup.hdl_ready$_SDFF_PP0_/D
     launch clock 293.1 ps late, capture clock 243.5 ps early (282.7 ps late), 49.6 ps against the path
     start SDFHx2_ASAP7_75t_R, clock to output 147.8 ps, 12 loads
     14 cells 719.3 ps, wires 40.4 ps, setup less pessimism removal 16.2 ps

   upload-window and fetch-slot address compares
     worst -7.3 ps: u_lookup.u_upload.window_valid[2]$_SDFFE_PP0P_/QN -> u_lookup.u_upload.offer_addr[12]$_DFFE_PP_/D
     launch clock 287.0 ps late, capture clock 243.2 ps early (281.1 ps late), 43.8 ps against the path
     start SDFHx4_ASAP7_75t_R, clock to output 111.9 ps, 13 loads
     16 cells 800.0 ps, wires 30.6 ps, setup less pessimism removal -13.9 ps

   ports
     worst -9.3 ps: dsp_ready -> u_output.u_buffer.output_error_q$_SDFFE_PP0P_/D
     input arrives at 739.8 ps, capture clock 241.6 ps
     9 cells 437.4 ps, wires 8.1 ps, setup less pessimism removal 30.6 ps

The fetch-slot compare (``addr_q`` to ``hold_q``, -5.3 ps) and the AXI
address output (``axi_araddr[10]``, -4.6 ps, +2.9 ps in sign-off) follow them.
No path through an SRAM misses, so no SRAM clock-to-output or setup enters
the table.

Causes
~~~~~~

The release flow repaired setup until every path had its 10 ps margin over
1.111 ns and then stopped. The compares were never asked to be faster, so the
launch flops kept the RVT cells of synthesis and the compares kept the
structure that synthesis built for 1.111 ns. Each of the three causes that
the worst path shows is a part of this:

* Skew. The launch clock is 49.6 ps later than the capture clock, but at the
  same late edge the two registers are 10.4 ps apart (293.1 against
  282.7 ps). The other 39 ps are the 5% early and late derates on the clock
  paths, of which the pessimism removal takes back only the shared part. The
  real skew is small, so useful skew can win little here.
* The launch flop. ``c2_addr[29]`` is an RVT SDFHx2 with 147.8 ps clock to
  output into 12 loads, where a buffered or stronger flop gives about 95 ps.
* The compare. The 40-bit address compare takes 14 stages of wide OR and
  AND gates (719 ps) in the lookup and 16 in the upload window (800 ps).

The ports class is one input path. ``dsp_ready`` enters after its 450 ps
budget and takes 9 cells into the output buffer's error register. The budget
is the specification's, so the path inside the block must shorten.
