Runs
====

Each row is a run that decided something. Slack is at SS in nanoseconds;
hold before the clock tree is at ideal clocks and is not repaired.

=================== ======== =================== ======== ====== ======== ========== ===== ===========
Run                 Commit   Stage reached       WNS      TNS    Hold     Overflow   DRC   Area (um2)
=================== ======== =================== ======== ====== ======== ========== ===== ===========
trial_placement     28c1c89  global route        +0.083   0      -0.009   36         --    20,172
first_full_pass     5e1b90f  sign-off            +0.131   0      +0.005   41         572   37,940
grid_fix            2e06535  sign-off, layout    +0.101   0      +0.010   83         0     37,940
signoff_pass        fa35a08  SIGNOFF PASS        +0.124   0      +0.004   --         0     37,940
handoff_intake      c0c37af  hand-off intake     --       --     --       --         --    37,940
handoff_views       c0c37af  hand-off views      +0.124   0      +0.004   --         --    37,940
hold_repair         ae9140d  sign-off timing     +0.104   0      +0.008   95         --    37,940
drc_coverage        ae9140d  sign-off DRC        --       --     --       --         0     37,940
release_1_0         cd47490  SIGNOFF PASS        +0.104   0      +0.008   --         0     37,940
handoff_constraints f64fae5  hand-off SDC        +0.104   0      +0.008   --         --    37,940
trial_top           02b5d71  trial top level     +0.446   0      +0.025   --         0     103,054
release_1_0_1       4e7b18f  SIGNOFF PASS        +0.104   0      +0.008   --         0     37,940
speed_grade_1g      551323d  sign-off timing     -0.007   -0.041 +0.008   --         --    37,940
speed_grade_1g      780a76c  sign-off, --only    +0.046   0      +0.009   134        0     37,940
release_1_1         b6efd51  SIGNOFF PASS        +0.046   0      +0.009   --         0     37,940
spare_cells         --       sign-off, --only    --       --     --       --         --    37,940
release_1_2         700aa13  SIGNOFF PASS        +0.068   0      +0.006   --         0     37,940
metal_only_eco      700aa13  SIGNOFF PASS        +0.064   0      +0.006   --         0     37,940
power_recovery      ce81036  sign-off            +0.075   0      +0.008   250        0     37,940
release_1_3         c095b8f  SIGNOFF PASS        +0.075   0      +0.008   --         0     37,940
tree_shrink_trial   c65868d  sign-off, --only    --       --     --       206        --    37,940
speed_grade_1g1     39c5aaf  sign-off timing     -0.016   -0.034 +0.008   --         --    37,940
speed_grade_1g1     a9e1c88  sign-off timing     +0.004   0      +0.005   --         --    37,940
speed_grade_1g1     373329b  sign-off timing     +0.021   0      +0.005   --         --    37,940
speed_grade_1g1     e4646c7  sign-off            +0.039   0      +0.006   151        0     37,940
release_1_4         6e4a127  SIGNOFF PASS        +0.039   0      +0.006   --         0     37,940
square_derivative   896023d  sign-off            +0.109   0      +0.004   54         0     37,582
release_1_5         738991d  SIGNOFF PASS        +0.109   0      +0.004   --         0     37,582
=================== ======== =================== ======== ====== ======== ========== ===== ===========

For trial_placement, WNS and TNS are after placement (after global route WNS
is +0.015), and the area is the placed design area of cells and macros. For
first_full_pass, slack is sign-off's at SS (setup) and FF (hold), the DRC
count is the kit deck's markers beyond those of stock blocks, and the area is
the die's. The clock tree of that run has its own record, first_clock_tree. For
grid_fix, which ran only the layout checks of sign-off, the slacks are the
finish stage's extracted figures. signoff_pass is the complete sign-off run
of ``make signoff`` on a clean checkout; its figures are in ``signoff.csv``.
handoff_intake read the hand-off views of a rebuild of the frozen design with
the intake check and measured the clock entry at SS, TT and FF. It times
nothing new, so its slack columns are empty.
handoff_views rebuilt the hand-off constraints and timing models and read them
back. Its slacks are those of the sign-off timing run that it compared with.
hold_repair rebuilt the layout with the chains stitched again on the clock
tree and with hold cells in the repair, and ran sign-off's timing, placement,
routing and power checks; its overflow is that of the first global route of
the repair stage, with no edge short of tracks.
drc_coverage ran the sign-off DRC check alone on the final layout with seeds
1 to 7, and maps the windows of those draws and of the release run's seed 0.
release_1_0 is ``make signoff`` with ``--record`` on a clean checkout of
``70fe20d`` and the ``--release`` run on ``cd47490``, both SIGNOFF PASS on the
same layout; its figures are in ``signoff.csv``.
handoff_constraints rewrote the hand-off SDC of the release 1.0 layout with
each port delay at the arrival of its own check, extracted the hand-off SPEF
again with the kit's rules and read the files back against the release run,
whose slacks it shows. The read-back passes.
trial_top is the project's trial top level of two instances, built from the
hand-off views with the reworked abstract. Its slacks are those of the paths
that cross a block pin, setup at SS and hold at FF, and rest on the abstract
and the timing models, so they are estimates. Its DRC count is the router's,
and its area is the top's die. The same trial on the release 1.0 views fails.
release_1_0_1 is ``make signoff`` with ``--record`` on a clean checkout of
``4e7b18f`` and the ``--release`` run on the same commit, both SIGNOFF PASS on
the layout of release 1.0 with the new hand-off views.
speed_grade_1g first timed the release layout at the 1.0 ns core clock of the
speed grade with sign-off's timing check alone, before any change for the
grade. Its second row is the layout of its second attempt, which both grades
ship, judged by every check of ``spc_1g`` and the timing, power and drop
checks of ``spc``, each run with ``--only``. Its slacks are at 1.0 ns
(+0.157 ns of setup at 1.111 ns), its overflow is that of the end of the
repair stage's global route, with no edge short of tracks, and its DRC count
is that of the judged rules.
release_1_1 is ``make signoff`` and ``make signoff-1g`` with ``--record`` on
clean checkouts of ``19e534c`` and the ``--release`` runs of both
configurations on ``b6efd51``, all SIGNOFF PASS on one layout. Its slacks are
those of the 1.0 GHz grade; the 900 MHz part has +0.157 ns of setup.
spare_cells is the routed trial with the first pool of 46 groups, built from
the working tree ahead of commit ``7a6035d`` and never committed in that form,
judged by sign-off's logic and timing checks alone with ``--only``; those checks passed
and print no slack, and the pool's figures are in the record. release_1_2 is
``make signoff`` with ``--record`` on a clean checkout of ``700aa13``, which
ended with exit 0 with SIGNOFF PASS for both configurations of release 1.2 on
the layout with 54 spare groups (earlier record runs on ``883bc6e`` and
``4bda123`` gave the same figures and are in the record), and the
``--release`` runs of both configurations on the tagged ``fe41b70``, both
SIGNOFF PASS. Its slacks are those of the 1.0 GHz grade; the 900 MHz part has
+0.179 ns of setup. Its
DRC count is that of the judged rules in every draw that was made.
metal_only_eco is release 1.2.1: the same ``make signoff`` run, with SIGNOFF
PASS for ``spc_eco`` and ``spc_1g_eco`` on the ECO's layout and ``frozen``
passing, and the ``--release`` runs of both on the tagged ``fe41b70``, both
SIGNOFF PASS. Its slacks
are those of the 1.0 GHz grade; the 900 MHz part has +0.175 ns of setup.
power_recovery is the first layout of release 1.3, with the SRAM clock gates
and the row gates of the reference counts, judged by a complete sign-off run
of each grade. Every check passed but the committed views, which were still
those of release 1.2, and the record, whose power and area had moved; its
slacks are those of the 1.0 GHz grade (the 900 MHz part has +0.186 ns of
setup), and its overflow is that of the end of the repair stage's global
route, with no edge short of tracks. The release 1.2.1 figures beside it in
its record come from a rebuild of ``fe41b70``, whose sign-off power check gave
the release's 61.9 mW and 68.5 mW again. release_1_3 is ``make signoff`` with
``--record`` on a clean checkout of ``c095b8f`` and the ``--release`` run of
both configurations in ``make signoff`` on a clean checkout of the tagged
``0ca6891``, all SIGNOFF PASS on the same layout. Its slacks are those of the
1.0 GHz grade; the 900 MHz part has +0.186 ns of setup.
tree_shrink_trial rebuilt the layout of ``c65868d`` in a build of its own with
the tree builder's buffers cut to BUFx4, BUFx6f and BUFx8, a setting that was
not committed, and ran sign-off's power and clocks checks alone, which print
no slack. It saved 0.07 mW at 900 MHz and lost 28 ps of setup on the layout
tool's estimate, so the release keeps its tree (record *Power recovery*). Its
overflow is that of the end of the repair stage's global route, with no edge
short of tracks.
speed_grade_1g1 holds the runs of release 1.4, whose slacks are those of the
1.1 GHz grade at 0.909 ns (the other grades have more). The first row is
sign-off's timing check of the release 1.3 build at 0.909 ns before any
change. The next two are the first two layouts built for 0.909 ns, judged by
sign-off's slack check alone, whose overflow was not noted. The first one's
abstract broke the footprint, and the tree of both broke the skew limit, which
the ``make signoff`` run of the second found. The fourth is the layout of the release, judged by a complete sign-off
run of each grade: every check passed but the record, which still held
release 1.3's figures, and the constraint check of ``spc_1g1``, whose scan
ports' budget was then corrected (``6e4a127``). Its overflow is that of the
end of the repair stage's global route, with no edge short of tracks.
release_1_4 is ``make signoff`` with ``--record`` on a clean checkout of
``6e4a127`` and the ``--release`` run of the three configurations in ``make
signoff`` on a clean checkout of the tagged ``a30f84b``, all SIGNOFF PASS on
the same layout.
The record does not print two figures of this layout that the README gives.
The complete sign-off runs of the fourth speed_grade_1g1 row give +5.613 ns of
setup in shift mode at SS for every grade, and the project's floorplan check
reads 53.04% starting utilization on it, where release 1.3's layout read
53.01%.
square_derivative is the first and only floorplan of ``spc_sq``, judged at
placement and global route and then by a complete sign-off run of the
derivative on the working build: every check passed but the record, which had
no row for it yet. Its slacks are those of ``spc_sq`` at 1.111 ns, its overflow
is that of the end of the repair stage's global route, with no edge short of
tracks, and its area is the square die. release_1_5 is ``make signoff`` with
``--record`` on a clean checkout of ``738991d`` and the ``--release`` run of
the four configurations on the tagged commit, with the locked folder beside
each clone; its slacks are those of ``spc_sq``, and the product's are release
1.4's.

Closed items
------------

The history of each closed item stands in the records below.

=================================================== ==========================================
Item                                                Records
=================================================== ==========================================
1.1 GHz grade on new base layers, hold cells        *Speed grade 1.1 GHz*
fitted to the port windows, SRAM chains on leaf
nets, collision cases at every grade
Power recovery: SRAM clock gates, reference-count   *Power recovery*
row gates, stray-beat change in the RTL
Footprint of release 1.2.1, and its check failing   *Power recovery*, *Speed grade 1.1 GHz*
on a moved pin
Spare-cell pool within 30 um of every register      *Spare cells*, *Speed grade 1.1 GHz*
Metal-only ECO for stray read beats                 *Metal-only ECO*
Surplus hold cells of the upload inputs             *Spare cells*, *Power recovery*
Both speed grades on one layout                     *Release 1.1*, *Speed grade 1.0 GHz*
Hand-off constraints at their cause                 *Hand-off constraints*
Abstract pin access and supply corridors            *Release 1.0.1*, *Release 1.1*
Trial top level of two instances                    *Trial top level*, *Power recovery*,
                                                    *Speed grade 1.1 GHz*
Hold repair at its cause                            *Hold repair*
No judged DRC marker in any draw                    *DRC coverage* and each release's record
Mutant share and the kept mutant proofs             *Power recovery*, *Speed grade 1.1 GHz*
Planned size following the cell count               *Trial placement*
=================================================== ==========================================

Four closed items have no run record of their own:

* The protocol models each run within five minutes. The pipeline model with
  the match flops passes, and six shortcuts of it each give their own
  counterexample (``dfd44d4``, *Shader program cache: protocol models*).
* ``STATUS[8]`` is reserved and reads as 0 (*Shader program cache:
  verification*).
* The testbench cases of the design review and of closure, and coverage, run
  in CI.
* Releases 1.2 and 1.2.1 share ``fe41b70``. On that commit ``make signoff``
  rebuilds the 1.2 layout, runs the metal-only ECO stage on it and signs off
  all four configurations, and ``make signoff-eco`` signs off the ECO's two
  alone.
