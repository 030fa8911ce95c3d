Hand-off constraints
====================

This run brought the hand-off SDC of the release 1.0 layout to the sign-off
run's port slacks. Each port delay now carries the reference register's
arrival that its own check uses, the hand-off SPEF is a real extraction of the
layout, and the clock arrival and the read-back run in the timer that sign-off
uses. ``make check-handoff-sdc`` now holds every port group to at most 1 ps
better than sign-off and at most the measured spread of the reference register
worse, and it passes. It used the layout and memory set-up of release 1.0 in a
build folder of its own and the timing folder of the release run (run record
*Release 1.0*) as the sign-off figures. Only the hand-off stages ran again.

Cause
-----

Release 1.0 failed its read-back at SS on the AXI outputs, whose setup read
+124.5 ps against sign-off's +113.9 ps. Three things differed from sign-off.

The 1.0 writer put the reference register's late arrival into every maximum
port delay and its early arrival into every minimum one. Timed in OpenSTA with
the block's own constraints, the AXI output setup gives sign-off's slack
exactly, and it ends at the late arrival with no reconvergence credit::

      1.7002 1398.0867 ^ u_miss.r_data_q[201]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
    -35.0000 1363.0867   clock uncertainty
      0.0000 1363.0867   clock reconvergence pessimism
   -600.0000  763.0867   output external delay
               113.9233   slack (MET)

So the 1.0 convention was sign-off's own and did not cause the 10.6 ps.

The hand-off SPEF was the layout tool's extraction, a star with one inner node
for each net and no coupling capacitance (91 MB). The sign-off run extracts the
layout again with the kit's rules (125 MB, 951,409 coupling capacitors). On the
star, the mean ``clk`` arrival was 244.8, 192.0 and 164.7 ps at SS, TT and FF,
against 266.9, 215.5 and 189.3 ps on the kit's rules. The arrivals in the 1.0
files were therefore 22 to 25 ps early, and the port paths a few ps short.

The layout tool's timer, even on the kit's extraction, picked other registers
nearest the mean than sign-off. Their late arrivals lay up to 1.3 ps from
those of sign-off's registers, and their spreads 2.1 to 2.6 ps from theirs.

Fix
---

``scripts/handoff_sdc.tcl`` gives an input the late arrival in its maximum
delay and the early one in its minimum delay, and an output the early arrival
in its maximum delay and the late one in its minimum delay. This is the safer
convention for a top level. Because sign-off reads an output's setup against
the late arrival, every output now reads worse than sign-off by the reference
register's spread.

``flow/extract.tcl`` (``make layout-extract``) extracts the final DEF with
OpenROAD's extractor, the kit's ``rcx_patterns.rules`` and the via resistances
of the platform's ``setRC.tcl``, set on the cut layers in ohms. It took 51 to
59 s. Its output, ``spc.spef``, is the one SPEF of the hand-off and serves SS,
TT and FF. It is the sign-off run's ``SS.spef`` byte for byte apart from the
``*DATE`` line::

   [INFO RCX-0045] Extract 56825 nets, 658680 rsegs, 658680 caps, 951409 ccs

The timing models and the arrival are taken from it. The layout stages keep
``spc_max.spef`` and ``spc_min.spef`` as they were.

``flow/arrival.tcl`` measures the arrival in ``openroad`` from the final
netlist and ``spc.spef``, and the read-back runs there too. With the LEFs read,
the sign-off helper leaves the 13 SRAM clock pins out of the mean as in
sign-off, and it picked sign-off's registers at every corner. The stand-alone
``sta`` counted those pins in (9,172 sinks against 9,159) and picked
``u_miss.skid_data_q[7]`` at SS, so it was not used. The arrival sessions took
74 to 100 s each, against 6 s in the layout tool. The arrivals and port delays
are now written to 0.1 fs, because 0.01 ps rounding alone left margins of
-0.002 ps.

Two more faults showed once the read-back ran in ``openroad``, and each made
the check fail until it was mended:

* In shift mode, ``check_setup`` listed 6,932 unconstrained endpoints. The
  timer disables the clock gates' ``CLK`` to ``GCLK`` arc on its ``when``
  condition ``(ENA) + (!ENA * SE)`` once ``scan_en`` is held high, so every
  gated register lost the rising clock. The check now reads copies of the
  kit's sequential libraries without the ``when`` of that arc (10 arcs in
  each library), after which the endpoints were constrained.
* The unread ``axi_rresp[0]`` reaches no cell, yet the timer gave it its own
  input delay as a slack, -887.1 ps at SS. A port whose net reaches no cell is
  now written without a slack.

Spreads
-------

The check measures the spread in each of its sessions, at the register nearest
the mean of each clock, and takes the larger clock's at each corner. These are
sign-off's reference registers.

====== ================================================= ========== ========== ==========
Corner Register nearest the mean (``clk``)               Early      Late       Spread
====== ================================================= ========== ========== ==========
SS     ``u_miss.r_data_q[201]``                          246.643 ps 287.087 ps 40.444 ps
TT     ``u_lookup.error_addr[19]``                       198.799 ps 232.227 ps 33.427 ps
FF     ``u_lookup.u_upload.g_entry[10].entry_addr[26]``  174.642 ps 203.981 ps 29.339 ps
====== ================================================= ========== ========== ==========

The ``ring_clk`` spreads are 17.7, 13.0 and 10.8 ps.

Read-back before and after
--------------------------

Each column reads the 180 worst port slacks (9 groups, 2 directions, setup
and hold, 2 modes, 3 corners, where a path exists) and subtracts sign-off's.

===================== ================== ================== ================== ==================
Read less sign-off    1.0 files, star    New convention,    New convention,    New convention,
                      SPEF, layout tool  star SPEF, layout  kit SPEF, layout   kit SPEF, openroad
                      timer              tool timer         tool timer         (final)
===================== ================== ================== ================== ==================
All                   -20.6 to +10.6 ps  -43.3 to +9.0 ps   -41.7 to +1.4 ps   -40.445 to
                                                                               +0.004 ps
Inputs                -20.6 to +9.0 ps   -20.6 to +9.0 ps   -9.7 to +1.4 ps    -0.002 to
                                                                               +0.004 ps
Outputs               -5.6 to +10.6 ps   -43.3 to -9.9 ps   -41.7 to -10.7 ps  -40.445 to
                                                                               -10.756 ps
Outside the bounds    83                 99                 78                 0
===================== ================== ================== ================== ==================

The first two columns come from the first part of this run, the third from the
layout tool's timer on ``spc.spef`` before the arrival and the read-back moved
to ``openroad``. The final check (8 min 0 s for the six files) reports::

   handoff timing: 180 worst port slacks compared, differences -40.4 to +0.0 ps, allowed down to the spread (SS 40.4, TT 33.4, FF 29.3 ps) and up to +1 ps, each to 0.001 ps
         nearest: shift SS AXI output setup, difference -40.445 ps, margin -0.001 ps
         nearest: shift SS retire output setup, difference -40.444 ps, margin -0.001 ps
         nearest: shift SS dispatch output setup, difference -40.444 ps, margin -0.001 ps
         nearest: func FF dispatch output setup, difference -29.339 ps, margin -0.000 ps
         nearest: shift SS handle output setup, difference -40.444 ps, margin -0.000 ps
   pass  hand-off constraints reproduce sign-off's port slacks

The margins printed as -0.001 ps are -0.0008 ps unrounded. Sign-off's timing
facts give slacks in ns to six places, so the check compares to 0.001 ps and
takes a margin down to -0.001 ps as met. Without that resolution the check
would fail by 0.0008 ps on these rows.

The 1.0 files, read by the final check on the same netlist and SPEF, fail
(7 min 45 s). Their arrivals came from the star, so the inputs read up to
27.5 ps better than sign-off in setup and the outputs up to 21.6 ps better in
hold::

   handoff timing: 180 worst port slacks compared, differences -27.5 to +27.5 ps, allowed down to the spread (SS 40.4, TT 33.4, FF 29.3 ps) and up to +1 ps, each to 0.001 ps
         nearest: shift FF handle input setup, difference +27.513 ps, margin -26.513 ps
         nearest: shift FF upload input setup, difference +27.512 ps, margin -26.512 ps
         nearest: shift FF scan input setup, difference +27.511 ps, margin -26.511 ps
         nearest: func FF retire input setup, difference +27.511 ps, margin -26.511 ps
         nearest: func FF upload input setup, difference +27.511 ps, margin -26.511 ps
   FAIL  hand-off constraints do not reproduce sign-off's port slacks

76 of their 180 comparisons are outside the bounds, all on the better side.
Their AXI output setup at SS now reads +90.4 ps, 23.5 ps worse than sign-off
and inside the bound, so the 1.0 files no longer fail for the reason that
release 1.0 gave.

Cases and models
----------------

``make test-handoff-timing`` passed all five cases (2 min 29 s). The case
``release_1_0`` reads the functional SS file of release 1.0 against the worst
sign-off row of each port group and must fail. It now fails on the AXI output
hold, which reads better than sign-off::

   pass  handoff_sdc/release_1_0: FAIL  func SS AXI output hold: read +186.624, sign-off +165.911 ps, allowed -40.444 to +1 ps

The timing models were written again from ``spc.spef`` by the layout tool, and
``make check-handoff-models`` passed at SS, TT and FF with 883 setup and 875
hold checks each. The intake check of the abstract (``make check-handoff``)
passed on the new views.

Not checked
-----------

* The margin of -0.0008 ps rests on the 0.001 ps resolution that the check
  allows for sign-off's figures.
* The check compares the worst slack of each port group, not of each port.
* The corner's bound is the larger of the two clocks' spreads, so the ring
  ports are held to the ``clk`` spread, not to their own.
* The copies of the sequential libraries are made for the read-back only. The
  arrival session reads the kit's own libraries in functional mode, where the
  clock gates' arc is not disabled, and the timing models come from the layout
  tool, which times shift with the kit's libraries as they are.
* The case ``release_1_0`` is read with the netlist and SPEF of the build
  folder, so its expected line must be written again for another layout.
* The clock entry figures (``make clock-entry``) and the layout stages'
  clock reports still read the layout tool's extraction. On ``spc.spef`` the
  latest ``clk`` register sits at 311.8 ps at SS, against the 285.6 ps
  insertion delay reported from the star.
* ``make signoff`` was not run. The sign-off command does not read the
  hand-off views.
