Release 1.2
===========

Release 1.2 ships the layout of both grades with a pool of 54 spare-cell
groups (run record *Spare cells*). The RTL, the constraints and the outline
are those of release 1.1. The hand-off views of both grades are committed in
``handoff/`` and ``handoff/1g`` as before, written from the new layout.

Sign-off with the record
------------------------

The record runs were made five times, each on clean checkouts beside a copy
of the locked limits. The first three were pairs, ``make signoff
SIGNOFF_ARGS=--record`` in one checkout and, once the sign-off run of ``spc``
had started, ``make signoff-1g SIGNOFF_ARGS=--record SIGNOFF_1G_STEP=`` in
the other, on one build folder. Since ``make signoff`` runs every
configuration, the last two are single runs of it.

1. On ``0f6d5da``, with an empty build folder. The ``spc`` run failed the
   electrical check on 21 pins, a scan enable branch at 0.38 ns of slew
   against 0.32 ns behind one ``INVx1`` that the setup repair had put in. The
   layout tool gives that tree no slew while ``scan_en`` is held by case
   analysis, so no stage of the flow saw it. The ECO stage now counts and
   repairs slew with ``scan_en`` free of its case analysis, which resized two
   cells (``30c13ef``). The ``spc_1g`` run of this pair was stopped by the
   kernel's out-of-memory killer, with six DRC learning runs beside it.
2. On ``ba7c38f``, with an empty build folder again. The block was rebuilt
   from the frozen RTL to GDS and the hand-off views of both grades, every own
   check passed, and both sign-off runs gave SIGNOFF PASS. The read-back of
   the hand-off SDC then failed both grades on four shift-mode output groups,
   each 0.0011 to 0.0014 ps beyond the spread that it allows, because both
   slacks and both arrivals of the spread are rounded to sign-off's 0.001 ps
   while the check allowed one step. It now allows two (``e81cc13``).
3. On the tagged ``883bc6e``, on the build folder of the second pair. A first
   start of this pair on ``e81cc13`` showed that the ECO stage, which read an
   earlier sign-off run's parasitics when a build folder held them, changed two
   more cells in a used folder than in an empty one. The stage now always
   extracts the layout itself (``883bc6e``), and the build gave the DEF of the
   second pair again (``259e47dc``). Both sign-off runs gave SIGNOFF PASS,
   with the same figures as the second pair, but the read-back still failed:
   its verdict compared the margins against one step, where its group lines
   had been moved to two, so both targets ended with exit 1 with no failing
   group printed. Commit ``9b0963a`` holds the verdict to the same bound, and
   the read-back of each grade ran again on it against the sign-off runs of
   this pair.
4. On ``4bda123``, with an empty build folder, on another machine of the
   same kind, after the earlier build folders were lost with theirs. ``make
   signoff`` now runs the configurations of release 1.2.1 beside those of
   1.2. The block was rebuilt from the frozen RTL to GDS, giving the same DEF
   (``259e47dc``), and ``spc``, ``spc_1g`` and ``spc_eco`` gave SIGNOFF PASS
   with the figures of the third pair. The four sign-off runs ran side by side
   on three cores each, and the kernel stopped ``spc_1g_eco`` 859 s in, when
   the machine ran out of memory (a python3 process of 8 GB). ``make
   signoff`` now runs them two at a time on seven cores each (``88ef4b5``).
5. On ``700aa13``, on the build folder of the fourth run, which it found up to
   date. Every own check passed, all four sign-off runs gave SIGNOFF PASS,
   every read-back passed, and ``make signoff`` ended with exit 0. Its
   sign-off runs took 1,056 and 1,069 s for ``spc`` and ``spc_1g``,
   run side by side on seven cores each.

The last lines of the two sign-off runs of release 1.2 in the fifth run, with
the same figures as the second and third::

   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=47867 die_area_um2=37940
   core_area_um2=35907 cell_area_um2=8189 wire_length_um=6.0188e+05 power_mw=61.887 period_ns=1.111
   setup_slack_ns=0.17929 hold_slack_ns=0.006388 timed_endpoints=41048 exceptions=9 excepted_endpoints=340
   max_delays_ns=11.111
   SIGNOFF PASS spc: 29 passed; not applicable: frozen, antenna, levels, faults, record

   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=47867 die_area_um2=37940
   core_area_um2=35907 cell_area_um2=8189 wire_length_um=6.0188e+05 power_mw=68.488 period_ns=1
   setup_slack_ns=0.068294 hold_slack_ns=0.006388 timed_endpoints=41048 exceptions=9 excepted_endpoints=340
   max_delays_ns=11
   SIGNOFF PASS spc_1g: 29 passed; not applicable: frozen, antenna, levels, faults, record

The read-back of each grade's hand-off SDC::

   handoff timing: 180 worst port slacks compared, differences -39.1 to +0.0 ps, allowed down to the spread (SS 39.1, TT 30.2, FF 25.1 ps) and up to +1 ps, each to 0.001 ps
         nearest: shift SS retire output setup, difference -39.119 ps, margin -0.001 ps
   pass  hand-off constraints reproduce sign-off's port slacks

The read-back of each grade's hand-off SDC in the fifth run, the same for
both grades but for the folder::

   handoff timing: 180 worst port slacks compared, differences -39.1 to +0.0 ps, allowed down to the spread
   (SS 39.1, TT 30.2, FF 25.1 ps) and up to +1 ps, each to 0.001 ps
         nearest: shift SS retire output setup, difference -39.119 ps, margin -0.001 ps
   pass  hand-off constraints reproduce sign-off's port slacks

The printed margin is rounded; the bound allows two steps of sign-off's
0.001 ps rounding (``9b0963a``).

The second pair wrote the rows of each configuration into its checkout's
``runs/signoff.csv``, and the two sets were joined into the committed file
(``5328f1f``). The third and fifth runs wrote the same rows again, and the
fifth run's rows of all four configurations are the committed ones. The ``rebuilt`` check
of each run passed 11 of 11 items, so the committed views equal the build's.
The own checks ahead of the ``spc`` run passed: the intake check of the views
(``check handoff: PASS``), the timing models at SS, TT and FF, the floorplan,
scan and spare-pool checks on the placed and the final layout, the clock
insertion and skew after the tree and after routing, the clock split on the
hand-off extraction (295.2 ps and 36.8 ps at SS), the scan shift through all
16 chains with the spare flops (``16 chains shift 810 cycles at their listed
lengths``), the four-state reset check and the SLVT share (1.5%).

``make signoff-1g``, the same target for the 1.0 GHz grade alone, ran with
``--record`` on the clean checkout of the tagged ``fe41b70``, on the same
build folder, after the release runs. It passed every own check, gave
``SIGNOFF PASS spc_1g: 29 passed``, passed the read-back and ended with exit
0, and the rows that it wrote left ``runs/signoff.csv`` unchanged.

Release runs
------------

The ``--release`` runs of the third pair on ``883bc6e`` were started but
their verdicts were never recorded, and their output folders are gone with
that machine: when last read, the ``spc`` run
had passed 25 checks and the ``spc_1g`` run 18, with no check failed.

``signoff run signoff/spc.toml --release -j 7`` and ``signoff run
signoff/spc_1g.toml --release -j 7`` ran side by side on a clean checkout of
the tagged commit ``fe41b70`` (``v1.2``), on the build folder of the fifth
record run, each with an output folder of its own. Both gave SIGNOFF PASS as
a release, with the record check comparing every figure with
``runs/signoff.csv`` (17 of 17 items), in 962 and 941 s::

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=47867 die_area_um2=37940
   core_area_um2=35907 cell_area_um2=8189 wire_length_um=6.0188e+05 power_mw=61.887 period_ns=1.111
   setup_slack_ns=0.17929 hold_slack_ns=0.006388 timed_endpoints=41048 exceptions=9 excepted_endpoints=340
   max_delays_ns=11.111
   SIGNOFF PASS spc: 30 passed; not applicable: frozen, antenna, levels, faults

   PASS  record       17 of 17 items passed, 0 s
   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=47867 die_area_um2=37940
   core_area_um2=35907 cell_area_um2=8189 wire_length_um=6.0188e+05 power_mw=68.488 period_ns=1
   setup_slack_ns=0.068294 hold_slack_ns=0.006388 timed_endpoints=41048 exceptions=9 excepted_endpoints=340
   max_delays_ns=11
   SIGNOFF PASS spc_1g: 30 passed; not applicable: frozen, antenna, levels, faults

Hand-off views and the trial top level
--------------------------------------

The views in ``handoff/`` are those of the rebuilt layout, and ``make
check-handoff`` passed on them in the record run. ``make trial-top
TRIAL_VIEWS=handoff`` on the committed views reached 1816 of 1816 pins with no
router violation, joined 42 of 42 supply pins and met every port group at SS
and FF::

   check trial: pins reached 1816 of 1816, 0 under the abstract's obstruction
   check trial: router violations 0
   check trial: supply pins joined 42 of 42
   check trial: pass

The trial's own tree clocked its neighbouring registers 14.8 and 15.5 ps ahead
of the block's mean register arrival at SS, and 25.1 and 26.3 ps ahead at FF,
which the integration notes give.

``make test-trial-top TRIAL_VIEWS=handoff`` failed each bad view as it
must::

   pass  clock_period_short: check trial: FAIL ss: dispatch input setup slack -160.9 ps
   pass  pin_obstructed:   under obstruction: spc_0/hdl_valid: its shape lies under the abstract's obstruction on M4
   pass  supply_corridor_closed:   not joined: spc_0/VSS at x = 25.920 um: its strap crosses the abstract's M9 obstruction

Build outputs
-------------

The hand-off files that stay build outputs, from the build of the record runs:

============ ============ ================================
File         Bytes        MD5
============ ============ ================================
``spc.gds``  120,042,942  ``c7aa8b2f68a8a16ab0b5d41b51327018``
``spc.v``    7,626,246    ``dc1c79897380da55225abd23d0b88114``
``spc.spef`` 126,729,072  ``1f89383ed47543c174e57866571b73ed``
============ ============ ================================

The GDS carries the date of its writing in its header, so a rebuild gives
another checksum for the same layout.
