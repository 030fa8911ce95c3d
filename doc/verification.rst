Shader program cache: verification
==================================

The cache is verified at its pins by the self-checking testbench ``spc_tb``.
Its agents stand for the command parser, the shader dispatcher, the AXI memory,
the upload source and the other nodes of the register ring, and it compares
everything that leaves the block with a reference model. The reference model
and the testbench follow *Shader program cache: specification* and
*Shader program cache: interface*, not the RTL. The testbench does not reach
inside the design, so every check is made at the ports.

Testbench and reference model
-----------------------------

========================== ==================================================================
File                       Contents
========================== ==================================================================
``tb/spc_tb.sv``           Testbench top, port agents, checks and the runs
``tb/spc_model.sv``        Reference model: sizes, register map, memory versions of each
                           program, expected draws, counters and sticky status
``tb/spc_tb_protocol.sv``  Port assertions: read address and dispatch beats held until
                           accepted, burst format, no unknown control output after reset,
                           no unknown payload while its valid is high
``tb/models/``             SRAM and clock-gate models for simulation. The kit's fakeram
                           models OR a write into the old word, and its 64x28 is an empty
                           stub, so the project's models stand in for all three. The tag
                           model returns no word from a write edge, as from an idle one
========================== ==================================================================

The memory agent holds every version of each program that the upload source
has written, with a torn mark while an upload rewrites it. Each dispatched
program is compared beat by beat with those versions, and it must be a
complete version at least as new as the oldest that the specification allows
for its draw. Where the interface says that the order is free, the testbench
accepts either outcome. Programs must leave in handle order, with the entry,
header and error flag constant over the four beats. A read address raised
while an upload of its program is open fails the run, except one raised in the
cycle after the ``upl_req`` transfer, which must then be issued again. The
ring agent checks that every packet for another node leaves unchanged one ring
cycle later and that every own access is answered once. At the end of a run
the testbench waits for the block to go quiet and reads, through the ring, the
counters that the ports fix exactly and ``STATUS``. A watchdog and a progress
limit fail a run that hangs or stalls where no stall is expected.

Runs
----

``design.json`` lists twelve runs, each named after its options, which is the
most that the sign-off command takes, so new cases go into the run of their
subject. All twelve pass in Verilator in the sign-off function check (lock,
design, bench and coverage) of commit ``7c91822``, where they took 9.6 s together, and in the four-state simulator
(``make sim``) on the same tree. The ``pinning`` run takes 3.3 s of that, most
of it in the 5,632 hits of tests 8 and 10 (*Coverage and mutants*), and the
``errors`` run 1.7 s. The check was run as::

   signoff run signoff/spc.toml --only lock,design,bench,coverage -j 4 --out DIR/so_bench

======================= ========================================================== ==================
Run                     What it covers                                             Review rows
======================= ========================================================== ==================
``workload``            Sustained mixed traffic (hits, misses, hints, uploads),
                        the hit latency and program interval, activity for power
``misses``              AXI back-pressure and interleaved IDs, all eight fetch     DR-5
                        slots busy with a ninth miss waiting, victim order,
                        handles around tag writes, dispatcher stall bursts,
                        ten misses in each of the 64 sets, each taking the way
                        allocated longest ago
``hints``               Hint miss then draw, hint hit, ``hint_enable`` clear, no   DR-2
                        free fetch slot, every way pinned, hint during an upload
``uploads``             Uploads racing fetches and draws, refetch of an            DR-3, DR-4, DR-6,
                        outstanding burst, upload start 0, 1 and 2 cycles after    R2-2
                        a missing draw with ``axi_arready`` low, upload start
                        against a held read address, saturating handles, stale
                        victim first, upload starts back to back
``uploads +seed=5``     The same with another seed                                 as ``uploads``
``window``              All 32 window entries taken with a hint for each and one   DR-9, R2-1
                        more upload waiting, draws with the window full, upload
                        start during a replay for each of the four causes,
                        upload lookups during a count-63 hold with a handle
                        waiting, acknowledgements and upload lookups that wait
                        for a tag write with 0 to 31 uploads open, the last
                        window entry's program in every fetch slot, random
                        uploads
``pinning``             Forwarded pin in three sets, count 62 then two hits, count DR-1
                        63 holding a draw, every way of a set at 63, full
                        program queue, stray retires, full cache, raise and
                        retire of one entry in one cycle, every entry at a
                        count of 17 retired to zero, a hit of every entry at
                        five distances from a retire of that entry
``errors``              The first three error fills after the reset, each the
                        only victim of its set, SLVERR and DECERR on each beat,
                        error fill of a hint, error entry reused as the stale
                        victim, an error fill in every entry as the only
                        victim of its set, full cache with half the fills
                        failing
``core_reset``          Quiet core reset then a full cache, three mid-traffic      DR-7, DR-8, R2-3
                        core resets with the bench's models reset, read during
                        the walk, an access on every port in the first cycle
                        after it, stray retire and acknowledgement, ring resets
                        during the walk, three-cycle ``rst_n`` pulses around a
                        register access, the same pulse at each of 60 cycles
                        across a read, core resets as the node takes an access
                        and while it waits for an acknowledge to fall
``ring_reset``          Ring reset alone in mid-traffic with an access open,       DR-8
                        one-cycle pulses at six points of an access and just
                        after the core acknowledges one, requests in every slot
                        sampled in reset, reads from the first ring cycle after
                        each reset
``registers``           Whole register map and reset values, writes to read-only
                        registers and reserved bits, ERROR 3 at unused
                        addresses, retry for a second access, counters against
                        known events, writes to every unused address with every
                        counter non-zero, clearing writes, ``STATUS``
                        write-one-to-clear, replies held back by a full ring
``stress +seed=2``      Everything at random, with error programs, one ring reset
                        and one core reset
======================= ========================================================== ==================

*Shader program cache: design review* gives, for each review row, the case that
the run builds and the protocol model runs that cover it too.

Cases at the limits and the reset edges
---------------------------------------

These cases check the outcomes that *Shader program cache: interface* gives
for a count at its limit, for writes that a register ignores, for uploads that
meet a replay, and for the first cycles after each reset.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Case
     - Run
     - What it checks
   * - Every way of a set at 63
     - ``pinning``
     - Four programs of one set are each dispatched 63 times with their
       retires held. A hint of a fifth program is dropped and counted, with no
       fetch. A hit of one of the four and a miss of the fifth behind it both
       wait. One retire lets the hit through from its own entry while the miss
       still waits, and the miss takes exactly the way whose count the next 63
       retires bring to zero.
   * - Upload during a replay (R2-1)
     - ``window``
     - An upload starts while a draw is replayed, once for each cause that the
       specification lists. With a full queue and with no victim (four misses
       of one set, the first held at the memory), the held fetch is refetched
       and every draw leaves. With every fetch slot holding a burst, the
       refetch frees the uploaded program's slot and the ninth miss is fetched
       while the other seven bursts are still held. At a count of 63, the
       upload lookup marks the way stale, its acknowledgement transfers, and
       the held draw then misses and is served the new program from another
       entry with every retire still held. Each acknowledgement must transfer
       within 200 cycles, which fails if the upload lookup waits for the
       replay.
   * - Writes to read-only registers
     - ``registers``
     - Writes to ``ID`` and ``CONFIG``, to ``STATUS[31:3]`` with a sticky bit
       set, to ``STATUS[8]`` and to ``CONTROL[31:1]`` are echoed, and each
       register reads as before.
   * - First cycle after a core reset
     - ``core_reset``
     - After each mid-traffic core reset a handle, a retire, an upload start
       and an acknowledgement wait at their ports, and each must transfer in
       the first cycle after the walk. The first miss gets its read data as
       soon as the memory can give it, and that R beat must be taken in the
       cycle it is offered. Ring reads streamed from the end of the walk get
       ERROR 2 until the node sees the reset end, which must be within 20 ns
       of the walk's end, then one response with no reserved ``STATUS`` bit
       set, then retries.
   * - Core reset as an access is taken
     - ``core_reset``
     - Three-cycle ``rst_n`` pulses fall 7.5 to 15 ns before the node samples
       a read, in steps of 1.5 ns, so that one of them reaches the node in the
       cycle after it has taken the read. Each read is answered with ERROR 2.
       That the sweep reaches this branch was seen in the coverage check and
       with a temporary print in a copy of the node.
   * - Ring reset with the acknowledge high
     - ``ring_reset``, ``core_reset``
     - A one-cycle ring reset cuts an access just after the core has raised
       its acknowledge, and the first access after it waits for the
       acknowledge to fall and is then served. In ``core_reset``, a core reset
       swept over 8.5 to 13 ns after the ring reset reaches the node during
       that wait, and the access is answered with ERROR 2. The wait and the
       abort from it were seen in all four sweeps with the same temporary
       print. The ports show only the answer.
   * - Requests into a ring reset
     - ``ring_reset``, ``core_reset``, ``stress``
     - Own reads to an unused register fill every slot that the node samples
       from the fourth edge of a ring reset on. Any answer to one of them
       fails the run. After each ring reset, the requests sampled before the
       node serves again get no answer, and the one sampled at the fourth edge
       after the release, or the first after it, is served.
   * - Upload start and draw of one program in one cycle (SG-2)
     - ``upload-cases``
     - An ``upl_req`` for X and a draw of X transfer in one cycle U, and a
       second handle is offered from U + 1: X again, a cached or an uncached
       program of X's set, or an uncached program of another set. X is cached
       beforehand or not, the acknowledgement is offered from U + 1 or U + 12,
       and in half of the 32 scenarios two more handles follow at once. Every
       handle must be taken once and its program must leave in handle order.
       Every draw of X from U on must get the new program from one entry,
       through one burst raised after the acknowledgement. The memory returns
       the old program to a read address taken up to the acknowledgement, so
       a stale hit or an early burst shows in the data. A cached second
       program must hit its entry, an uncached one is fetched once, and a
       later draw of X must hit. ``upl_ack_ready`` must be low in U + 1, and
       ``hdl_ready`` may fall only within 16 cycles of a handle transfer,
       which is the case's own bound for a held handle. ``FETCHES``,
       ``REFETCHES``, ``UPLOADS``, ``PROGRAMS`` and ``STATUS`` are read through
       the ring after each scenario. The case fails if no second handle
       transferred in U + 1.
   * - Upload start against a fetch allocation (SG-3)
     - ``upload-cases``
     - A missing draw of X is taken from eight cycles before to three cycles
       after the ``upl_req`` of X in cycle U, so that its fetch slot is
       allocated in its cycle 3, between U - 5 and U + 6 unless the handle is
       held, with ``axi_arready`` high, low until
       U + 6, or low until two cycles after the acknowledgement (36
       scenarios). Another program's miss first passes through the lowest
       fetch slot, which X then takes. No read address of X may be raised from
       U + 2 until the acknowledgement. A burst of X raised by U + 1, whose
       beats the memory holds back until U + 2, must be followed by exactly
       one refetch with its ID, raised after the acknowledgement and counted
       in ``REFETCHES``. Otherwise X gets one burst, raised after the
       acknowledgement. The draw must get the new program. A later draw of X
       must hit when its way was allocated from U on. A way allocated before
       U may have been marked stale, so that draw may also miss and fetch
       again. The case drives draws of an uncached X only; hints and error
       responses are not among its scenarios. A probe that took the waiting
       upload lookup out of ``hdl_ready``'s wait term changed nothing that
       either case sees, because the interface leaves those cycles free.

Figures of the workload run
---------------------------

The ``workload`` run prints two figures and fails if either is over its limit.

================================= ============================================= ======= ========
Figure                            Measurement                                   Limit   Measured
================================= ============================================= ======= ========
``hit_latency_cycles``            Worst of three draws of a cached program on   6       6
                                  an idle cache, from the handle transfer to
                                  ``dsp_valid`` of beat 0
``program_interval_cycles``       Mean spacing of program starts over 400       4.0     4.00
                                  back-to-back hits on 16 cached programs,
                                  with ``dsp_ready`` held high
================================= ============================================= ======= ========

The sign-off bench check runs the ``workload`` run on the RTL and reads the two
figures as ``bench_hit_latency_cycles`` and ``bench_program_interval_cycles``.
The measured values are those of that check in run *release_1_5* of the run
index (*Runs*), the same for every configuration. Sign-off's gate-level check
runs the same ``workload`` run on the synthesized and the routed netlist of
each configuration, from three random starts and from all ones, and passed in
that run.
That run fails above either limit, so on the routed netlists both figures are
within their limits, but their values there are not recorded. The sign-off
power check takes its activity from this run.

Running the testbench
---------------------

Set ``BUILD`` to a build folder of your own. Each target prints one line per
run and a pass or fail with the log's path, and fails if any run fails.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Command
     - Result
   * - ``make BUILD=DIR sim``
     - Every run in the four-state simulator, logs in ``DIR/sim/``
   * - ``make BUILD=DIR sim-verilator``
     - Every run in Verilator, built as the sign-off bench check builds it
   * - ``make BUILD=DIR lint-tb``
     - Lint of the testbench in both simulators
   * - ``signoff run signoff/spc.toml --only lock,design,bench,mutants,coverage --out DIR/signoff``
     - Sign-off function checks: bench, coverage and mutants

A run passes when its last line is ``BENCH PASS`` and no line reads
``BENCH FAIL``. To repeat one run, give its options to the Verilator build,
for example ``DIR/sim/verilator/spc_tb +test=uploads +seed=5``. CI runs the
sign-off checks of this row, coverage included.

RTL assertions
--------------

Three assertions in the RTL guard hazards that the ports show only later. All
are disabled while ``core_reset`` is high or unknown, and the one in
``spc_miss`` also waits for a captured beat.

=================== ============================================================================
Module              Assertion
=================== ============================================================================
``spc_miss``        "miss engine lost a read beat": a beat arrives while both the write and
                    the skid register are full
``spc_output``      "program started less than four cycles after the last one": the sequencer
                    starts while a program still reads its banks
``spc_lookup``      "tag read issued in a tag write cycle": a lookup issues its tag read in a
                    cycle that writes the tag macros (design review DR-5)
=================== ============================================================================

The assertion in ``spc_miss`` judges a cycle only when a beat was captured at
the edge before, which is the only way into the R register, so a random start
state before the reset has acted is not judged. With the old guard, which
skipped only an unknown reset, the ``registers`` run started from a random
state of the design (seed 3) fired it at the first clock edge. It now passes,
and the assertion still fires in the ``misses`` run on a miss engine whose
write register never moves. All twelve runs of commit ``1a87010`` pass from
random states of the design, drawn with seeds 1 to 3, in the four-state
simulator. The assertion in ``spc_output`` keeps the guard on an unknown reset
and did not fire in those runs. Gate-level netlists carry no assertions.

Coverage and mutants
--------------------

Coverage comes from the sign-off function check of commit ``7c91822``, given under *Runs*.

============================ ========================= ==============
Measure                      Result                    Bar
============================ ========================= ==============
Lines                        808 of 808, 100%          90%
Branches                     318 of 318, 100%          90%
============================ ========================= ==============

Every line and branch is reached, among them the node's move to an error
answer when it sees a core reset while it waits for the acknowledge of the last
access to fall, and its wait while that acknowledge is still high.

The mutant check draws 30 mutants over all modules and 20 in control logic,
and the testbench must catch 26 and 14 of them. In the first draws, seed 0 is
the draw of the sign-off function run recorded with run *trial placement*,
and seeds 2 and 3 were drawn for review on commit ``c0c37af``, each with the
testbench of its commit. The three seeds were drawn again on commit ``7c91822``, with the tests described below, side by
side in folders of their own, by this command for N = 0, 2 and 3 (``DIR`` is
your build folder)::

   signoff run signoff/spc.toml --only mutants --seed N -j 2 --out DIR/mutants_N

Each redraw took between 9.4 and 9.7 minutes. A draw depends on the RTL
alone, so the redraws hold the same mutants, and the sign-off command
replaced the same ones as before.

==== ========== ========== =============== =============== ================================================
Seed All, first All,       Control, first  Control,        Replaced by the sign-off command and redrawn
     draw       redraw     draw            redraw
==== ========== ========== =============== =============== ================================================
0    27 of 30   27 of 30   19 of 20        20 of 20        Two control mutants, proved to change no output
2    24 of 30   30 of 30   17 of 20        19 of 20        One control mutant, proved to change no output.
                                                           Two set aside: a clock gate's test pin held at 0,
                                                           and a RAM enable held high while idle
3    24 of 30   29 of 30   19 of 20        19 of 20        One set aside: an address bit of the header RAM
                                                           inverted at every access
==== ========== ========== =============== =============== ================================================

Every seed now meets both bars. The sign-off run uses seed 0. The survivors
of the redraws are exactly the six undecided ones of the table below (0-7,
0-10, 0-24, 2-98, 3-2 and 3-106). An earlier redraw on the same tree, made
before the every-entry part of test 2 and test 10 were written, had four
more: 0-19, 0-91 and 0-96, which the first draw of seed 0 did not list, and
3-27, whose patch is wider than the mutant. Seed 0 then gave 26 of 30 and
18 of 20, and seed 3 gave 28 of 30. A second one, with the every-entry part in
four rounds whose error fills overlapped, still let 2-0 through (29 of 30 for
seed 2). Entry 176 took one error fill there, and the mutant fails only when
the stale write of that fill comes from an even slot of the error queue.

Every survivor of the first draws, and of the earlier redraws, is listed
below as seed and number, with its patch in ``tests/cases/mutants/`` under
the name ``NUMBER_seedSEED.patch``.
A survivor that the ports can show has one of the tests described after the
table. For one that the ports cannot show, ``make BUILD=DIR mutant-proof-NAME``
applies its patch to a copy of the RTL, synthesizes the copy, and asks the
equivalence checker to prove it equal to the unmutated RTL with ``scan_en``
held at 0. Only a proof passes. A difference or no answer leaves the mutant
undecided. ``make BUILD=DIR mutant-control`` runs the same proof twice. On
``equal_rewrite``, which writes the ``!walk_active`` of mutant 0-24 as
``~walk_active`` and so keeps the logic, it must prove equality. On mutant 3
of seed 0 (``start_head`` stuck at 0 in the program queue), which the
testbench catches, it must end with a difference or no answer.

Release 1.3 rewrote the reference counts' update in rows of 16 behind their
clock gates, so patches 0-91 and 0-96 were rewritten for that form, with the
same change to the same entry. Every other patch applies to the RTL of release
1.3 unchanged. The sign-off draw of seed 0 on that RTL leaves the same three
survivors as before, but the new clock gates come ahead of 0-7 in the draw, so
that mutation now carries the number 0-9. The rewritten 0-91 and 0-96 are
caught by the ``pinning`` run as before, and ``make mutant-proofs`` on the 1.3
RTL passed with every patch at its listed outcome (run record *Power
recovery*).

``make BUILD=DIR mutant-proofs`` runs the proof of every other patch, up to
``MUTANT_JOBS`` at a time, and holds each result to the mutant's row in
``tests/cases/mutants/outcomes.csv``, which lists it as caught by the testbench
or undecided. A caught mutant must not prove equal. An undecided one is
reported as UNDECIDED while its proof ends with a difference or no answer, and
a proof of it fails the target until the list and this guide are brought up to
date. A patch without a row, or one not named ``NUMBER_seedSEED``, fails the
target before any proof runs. On the RTL of release 1.0, which 1.0.1 keeps, with three jobs of
one thread, it took 40 minutes and passed. Of the 17 caught mutants, 12 ended
with a difference and five with no answer (2-7, 3-21, 3-23, 0-91 and 0-96),
and the six survivors were reported undecided: five with a difference and 0-24
with no answer. Fed an outcome list that names the equal rewrite as a caught
mutant ``999_seed9``, the target failed with ``999_seed9 proved equal, but the
list has it caught``, and with a patch named ``3_seed0_copy`` it failed at
once.

The equivalence checker compares the macros at their pins and takes every
register as it finds it, so six survivors stayed undecided there. These were
taken to a miter proof with the open formal tools.
``make BUILD=DIR mutant-miter-NAME`` runs ``scripts/mutant_miter.py``, which
copies the RTL twice, applies the patch to the second copy and flattens both to
the scope that ``tests/cases/mutants/miter/proofs.json`` gives for the mutant.
Parts that the patch does not touch can be shared. Their instances are cut out
of both copies, their input pins are compared like the scope's outputs, and
their output pins are fed from one free value in each step. This is sound
because an unmutated part that sees the same inputs in both copies gives the
same outputs, and a free value covers whatever those are. The SRAM macros are
always shared, so the behavioural models are not needed. sby then runs PDR and
a bounded base case side by side, or k-induction alone. A mutant whose proof
gave a counterexample before gets two bounded searches instead (ABC's and an
SMT one, to 60 steps), because only a counterexample can decide it, and a
search that finds none leaves it undecided. Each proof has two threads and a
limit of 1,500 s. The script exits with 0 on a proof, 1 on a counterexample
and 2 on a time-out, an error or no answer, which are never a pass.

The proofs rest on these assumptions:

* Both copies start in one arbitrary state, the same in both. ``rst_n`` (or
  the core reset of a scope below the top) and ``ring_rst_n`` are then low for
  the first five rising edges of their clocks, and the checks start when that
  sequence ends, unless the mutant's entry starts them in the first step.
* ``scan_en`` is 0 and ``ring_node_id`` is constant. The RTL has the scan
  ports, and its scan output is tied low.
* In the formal model ``clk`` toggles in every step, so a cycle is two steps.
  ``ring_clk`` runs free, at any phase and at any rate up to that of ``clk``.
  Each input changes only at a rising edge of its own clock, as in
  zero-delay simulation.
* The AXI slave returns five beats for each open burst, with ``axi_rlast`` on
  the fifth, as the interface requires. Beats without an open burst are free.
* Undefined constants read as 0 in both copies, and the RTL's simulation
  assertions are left out.

A proof by k-induction can carry invariants. They are asserted with the
outputs and so proven with them. A correspondence also asserts that every
register pair of the two copies stays equal, except the registers that the
entry names. ``make BUILD=DIR mutant-miter-control`` runs the proof on mutant
0-3, which the testbench catches, and passes only when the proof ends with a
counterexample there. The figures below come from these targets on the RTL of
this release: the control, 0-7 and 0-24 from one run of ``mutant-miters``, and
2-98 and 3-106 from ``mutant-miter-98_seed2`` and ``mutant-miter-106_seed3``
run side by side. A step is half a ``clk`` cycle.

========== ============== ============================ ================================ =======
Mutant     Scope          Shared parts                 Result                           Time
========== ============== ============================ ================================ =======
0-3        ``spc_output`` SRAM macros                  Not equal, step 13, BMC          41 s
0-7        ``spc_output`` SRAM macros                  Equal, k-induction, 12 steps     499 s
0-24       ``spc``        SRAM macros, ``spc_output``, Equal, k-induction, 14 steps     470 s
                          ``spc_ring``,
                          ``spc_refcount``,
                          ``spc_upload``, fetch slots
2-98       ``spc_ring``   none                         Not equal, step 36, BMC          97 s
3-106      ``spc_ring``   none                         Not equal, step 40, BMC          770 s
========== ============== ============================ ================================ =======

``tests/cases/mutants/outcomes.csv`` gives these mutants the proof ``miter``
and the outcome ``equal`` or ``differs``. ``make BUILD=DIR mutant-proofs``
leaves them out of the equivalence checker's loop and then runs
``mutant-miters``, which runs the control first and holds each miter mutant to
its row: an equal one must prove, one that differs must end with a
counterexample, and an undecided one must end with no answer. Mutants 0-10 and
3-2 keep their rows as undecided, and the miter was not run on them (note B).

Each survivor was also run against the testbench of commit ``1a87010``, which
adds the cases of *Cases at the limits and the reset edges*. It catches
mutant 9 of seed 2 in its ``ring_reset`` run and none of the others. The tests
were then added to the runs that the table names, and each of them catches
its mutants (table after the tests).

.. list-table::
   :header-rows: 1
   :widths: 8 22 46 24

   * - Mutant
     - Place
     - Change
     - Result
   * - 0-7
     - ``rtl/spc_clock_gate.sv:10``
     - ``clk`` inverted at the clock pin of the clock gate of output-buffer
       store entry 3
     - Equal as logic, proved in ``mutant-miter-7_seed0``. Not equal in
       ``mutant-proof-7_seed0`` (A)
   * - 0-10
     - ``rtl/spc_output.sv:137``
     - Bank 3 also written when a fill writes bank 2
     - Undecided (B), not equal at bank 3's pins in ``mutant-proof-10_seed0``.
       No miter proof
   * - 0-19
     - ``rtl/spc_lookup.sv:582``
     - Entry 98: an error fill's stale write sets the pending flag again
       instead of clearing it. New in the redraw
     - Caught by test 2 in run ``errors``
   * - 0-24
     - ``rtl/spc_lookup.sv:283``
     - Error stale write no longer held off during the reset walk
     - Equal, proved in ``mutant-miter-24_seed0``. No answer in
       ``mutant-proof-24_seed0`` (C)
   * - 0-91
     - ``rtl/spc_refcount.sv:70``
     - Entry 229: a raise and a retire in one cycle lower the count. New in
       the redraw
     - Caught by test 10 in run ``pinning``
   * - 0-96
     - ``rtl/spc_refcount.sv:68``
     - Entry 42: a raise and a retire in one cycle raise the count. New in
       the redraw
     - Caught by test 10 in run ``pinning``
   * - 0-107
     - ``rtl/spc_ring_node.sv:180``
     - Reply data captured in every ring cycle, not only on the acknowledge
     - Caught by test 1 in run ``core_reset``
   * - 2-0
     - ``rtl/spc_lookup.sv:575``
     - Entry 176: an error fill whose stale write comes from error queue slot
       0 or 2 clears the pending flag of the entry named by slot 1 or 3. The
       patch does so in every entry
     - Caught by test 2 in run ``errors``
   * - 2-1
     - ``rtl/spc_upload.sv:103``
     - With window entries 0 to 17 taken, an upload start also takes entry 21
       (or no entry, when 21 is the lowest free one)
     - Caught by test 3 in run ``window``
   * - 2-7
     - ``rtl/spc_miss_slot.sv:58``
     - Fetch slot 4 compares with window entry 31 as if it were valid
     - Caught by test 4 in run ``window``
   * - 2-9
     - ``rtl/spc_ring_node.sv:159``
     - Held request write flag inverted, and toggled in every ring cycle
       after the access is taken
     - Caught by ``ring_reset`` of commit ``1a87010``
   * - 2-19
     - ``rtl/spc_lookup.sv:81``
     - Set 60: an allocation of way 3 leaves the order bit of ways 1 and 3
     - Caught by test 5 in run ``misses``
   * - 2-26
     - ``rtl/spc_lookup.sv:692``
     - ``hdl_ready`` not held low for replayed lookups that wait in the
       replay queue
     - Caught by test 6 in run ``window``
   * - 2-98
     - ``rtl/spc_ring_node.sv:106``
     - A core reset seen in the guard wait moves the node to the wait state
       first, so its ERROR code 2 answer leaves one ring cycle later
     - Not equal in ``mutant-miter-98_seed2``. No test can catch it (D)
   * - 2-102
     - ``rtl/spc_lookup.sv:585``
     - Set 45: allocation order never updated
     - Caught by test 5 in run ``misses``
   * - 2-104
     - ``rtl/spc_lookup.sv:585``
     - Set 0: allocation order updated by every allocation in any set
     - Caught by test 5 in run ``misses``
   * - 3-2
     - ``rtl/spc_output.sv:137``
     - Bank 0 also written when a fill writes the header
     - Undecided (B), not equal at bank 0's pins in ``mutant-proof-2_seed3``.
       No miter proof
   * - 3-18
     - ``rtl/spc_lookup.sv:81``
     - Set 53: every allocation marks way 1 as older than way 2
     - Caught by test 5 in run ``misses``. In the redraw the ``window`` run
       fails first
   * - 3-21
     - ``rtl/spc_ring_regs.sv:111``
     - ``HINT_DROPS`` also selected by address ``0x94``
     - Caught by test 7 in run ``registers``
   * - 3-23
     - ``rtl/spc_refcount.sv:56``
     - Entry 155: bit 4 of the count ignored when a retire lowers it
     - Caught by test 8 in run ``pinning``
   * - 3-27
     - ``rtl/spc_lookup.sv:575``
     - Entry 66: pending flag of an error fill never cleared. The patch
       leaves it set in every entry
     - Caught by test 2 in run ``errors``
   * - 3-29
     - ``rtl/spc_upload.sv:129``
     - Window entry 24 always taken as the next upload lookup to offer
     - Caught by test 9 in run ``window``
   * - 3-106
     - ``rtl/spc_ring_regs.sv:219``
     - Response data reloaded in every ``clk`` cycle, not only when an
       access is taken
     - Not equal in ``mutant-miter-106_seed3``. No test can catch it (E)

The tests below give the outcome that *Shader program cache: interface*
requires, and the way each mutant breaks it.

1. **Core reset across a register read.** On an otherwise empty ring, READ
   ``ID``, and start a three-cycle ``rst_n`` pulse n ``clk`` cycles after the
   ring edge that samples the request, for every n from 0 to 59. After each,
   wait for the walk and READ ``ID`` again without a reset. Every access must
   get exactly one answer, either RESPONSE ``32'h5350_4302`` or ERROR code 2,
   and every second READ must get the RESPONSE. Mutant 0-107 answers RESPONSE
   with data 0 when the reset reaches the core in the ring cycle before the
   reply leaves. The ``core_reset`` run also fails if all 60 reads get the
   same answer, because the sweep would then not cross the reply.
2. **Error way as the only victim.** After a core reset, with no fill since,
   draw A of set S and return SLVERR on its header beat. Take and retire its
   error program. Then draw B, C and D of set S, take their programs and hold
   their retires. Draw E of set S. E must take A's stale way at once: its read
   address is raised and its program leaves while B, C and D are unretired.
   Mutants 2-0 and 3-27 leave A's way pending, so E is replayed with
   ``hdl_ready`` low until a retire. For 2-0 the error must be the first or
   the third since the reset. The ``errors`` run begins with the first three
   error fills after its reset, in sets 10, 23 and 36. It then repeats the
   case on every entry: four programs fill each set, and in each of eight
   rounds an error fill in every set takes the way allocated longest ago, the
   other three ways are pinned, and a new program of the set must take the
   error fill's way. The error fills of a round are drawn one at a time, each
   after the last has been streamed, so that each takes the next slot of the
   error queue. The last four rounds take the sets in pairs swapped, so that
   every entry has one error fill in an even slot and one in an odd slot. The
   run fails if some entry never took an error fill. As the sign-off command
   draws them, mutants 2-0 and 3-27 act on one entry each (176 and 66), as
   does 0-19, new in the redraw (entry 98), and only this part reaches those
   entries. For 2-0 it is the even slot that fails.
3. **Acknowledgement with 18 uploads open.** With the window empty, start
   uploads of 18 different addresses and leave them open. Start an upload of
   X, acknowledge it as soon as ``upl_ack_ready`` allows, and then draw X.
   The burst for X must be issued and X dispatched while the 18 uploads stay
   open. Mutant 2-1 also put X into entry 21, which the acknowledgement does
   not free, so the read address of X is held. The ``window`` run does this
   with each number of open uploads from 0 to 31, and leaves one more upload
   open after each step, so that X takes every entry in turn.
4. **Window entry 31 and fetch slot 4.** With the window empty, start 32
   uploads, the last of X, so that X takes entry 31, and acknowledge all of
   them. Keep fetch slots 0 to 3 busy with four misses whose read addresses
   were accepted and whose R beats are held back, and draw X. Its read address
   must be raised with ``axi_arid`` 4 and accepted, and X dispatched. Mutant
   2-7 holds slot 4 on the freed entry 31. The ``window`` run takes as X the
   upload that fills the window at the end of test 3. Before each draw of X
   it uploads and acknowledges X again, so that the draw misses, and it keeps
   0 to 7 slots busy in turn, so that X is fetched by every slot.
5. **Replacement order in sets 0, 45, 53 and 60.** After a core reset, fill
   the four ways of the set with draws of A, B, C and D, retiring each before
   the next draw. Then draw six more programs of the set, E to J, each retired
   before the next. Between two misses of the set, let one miss in another set
   allocate a way other than the one that the set has just allocated. Each
   miss must evict the program of the set that was allocated longest ago (E
   evicts A, F evicts B and so on), so after each miss the three programs
   allocated just before it must hit, with no read address and the same
   ``dsp_entry`` as before. Mutants 2-19, 2-102, 2-104 and 3-18 evict another
   way or find no victim. Running the case on all 64 sets catches the same
   fault in any set. The ``misses`` run does so without a reset: it has no
   uploads or error fills, so no way is stale, and the first four draws of a
   quiet set take its four ways whatever it held. It draws the programs step
   by step in every set, with set s starting s modulo 4 steps late, so that
   the sets of one step allocate different ways, and it fails if some set
   never saw another set allocate a different way between two of its misses.
6. **Upload lookup during a count-63 replay.** Hold a draw at count 63 (63
   unretired programs of one entry and one more draw of it) while another
   handle waits on ``hdl_valid``. During the hold, start uploads of an
   unrelated address in three consecutive cycles, so that one upload lookup
   takes the tag port in the cycle in which the replayed draw would read.
   ``hdl_ready`` must stay low, and the waiting handle must not be taken,
   until a retire of that entry has transferred. Mutant 2-26 raises
   ``hdl_ready`` for a cycle and takes the handle. The waiting handle must be
   offered only after ``hdl_ready`` has fallen, because a handle taken into
   the handle register keeps ``hdl_ready`` low by itself. The ``window`` run
   has six rounds, with the upload starts one cycle later in each of three,
   and in the last three a younger draw replayed together with the held one.
7. **Writes to unused addresses.** Make every counter non-zero, then WRITE
   every unused address (``0x04`` to ``0x0F`` and ``0x1B`` to ``0xFF``) with
   no traffic running. Each must be answered with ERROR code 3, and every
   counter and ``CONTROL`` must read as before. Mutant 3-21 clears
   ``HINT_DROPS`` on the write to ``0x94``. In the ``registers`` run, a
   fifth miss of a set whose four fills are held is replayed first, so that
   ``REPLAYS`` is non-zero too.
8. **Counts above 16 retired.** After a core reset, draw four programs of set
   38 and find the one dispatched with ``dsp_entry`` 155. Draw it 16 more
   times without retiring, so that its count is 17, then retire all 17.
   ``RETIRES`` must rise by 17 and ``STATUS.STRAY_RETIRE`` stay 0. Mutant 3-23
   lowers the count from 17 to 0 on the first retire, so 16 retires are stray.
   Running the case on every entry catches the same fault in any counter. The
   ``pinning`` run does so on the full cache that it has built, whose 256
   programs each own one entry, with every retire held until all 4,352 draws
   have left.
9. **Upload lookup that waits with 25 uploads open.** With the window empty,
   start uploads of 25 different addresses and leave them open. Cache X, then
   start an upload of X two, three and four cycles after the handle transfer
   of a missing draw, so that its lookup waits for the draw's tag write.
   Acknowledge X and draw it. The acknowledgement must transfer, ``hdl_ready``
   must return high, and the draw must miss and be served a burst issued
   after the acknowledgement. Mutant 3-29 offers entry 24 again and again, so
   the lookup of X never runs and ``upl_ack_ready`` and ``hdl_ready`` stay
   low. The ``window`` run makes the three uploads at each step of test 3, so
   that X takes every entry.
10. **Raise and retire of one entry in one cycle, on every entry.** With
    every entry of a full cache holding 17 unretired programs, draw each
    entry's program once more, with the handles five cycles apart so that no
    queue replay moves a count raise, and transfer a retire of the same entry
    1, 2, 3, 4 or 5 cycles after the handle, one distance for each round of
    256 draws. At one distance the raise of cycle 3 and the retire fall into
    the same cycle and must leave the count unchanged. After every retire,
    ``RETIRES`` must have risen by the number of programs,
    ``STATUS.STRAY_RETIRE`` must be 0, and a retire of every entry must then
    be dropped as stray. Mutant 0-91 lowers the count of entry 229 in that
    cycle, so one retire is stray, and 0-96 raises the count of entry 42, so
    it never returns to zero. The ``pinning`` run has it after test 8. The
    random collisions of that run reach each entry only by chance, which is
    how both survived.

Each test was run on its mutants in a copy of the repository's ``rtl``,
``tb`` and ``design.json``, with the patch applied by ``patch -p1``, using the
commands of ``make sim-verilator`` and ``make sim`` for the one run that the
table names. Mutants 2-0 and 3-27 were run both as their patches, the forms
that the sign-off command draws, and as the wider forms that act on every
entry (``wide/0_seed2_every_entry.patch``, ``wide/27_seed3_every_entry.patch``).
Every
mutant fails its run in both simulators, and the same runs pass without a
patch.

.. list-table::
   :header-rows: 1
   :widths: 12 12 46 30

   * - Mutant
     - Run
     - First failure in Verilator
     - Four-state simulator
   * - 0-107
     - ``core_reset``
     - At 22,811 ns, ``ID`` read 0 in the reset sweep
     - The same, at 22,791 ns
   * - 2-0, 3-27
     - ``errors``
     - At 4,661 ns, no program beat for 4,000 cycles: the new program of
       set 10 waits for a victim
     - The same
   * - 2-0 (entry 176)
     - ``errors``
     - At 10,038 ns, in the every-entry part, an error program not streamed
       within 400 cycles
     - The same
   * - 3-27 (entry 66)
     - ``errors``
     - At 17,200 ns, the same
     - The same, at 17,247 ns
   * - 0-19
     - ``errors``
     - At 17,530 ns, the same
     - The same, at 17,538 ns
   * - 2-1
     - ``window``
     - At 12,964 ns, the draw after an acknowledgement with 18 uploads open
       not served within 400 cycles
     - The same, at 12,934 ns
   * - 2-7
     - ``window``
     - At 17,371 ns, the read address of X not accepted with four fetch
       slots holding bursts
     - At 4,705 ns, in the run's set-up. Entry 31 holds no address before
       its first upload, so the forced compare is unknown and slot 4 waits
   * - 2-26
     - ``window``
     - At 6,365 ns, ``hdl_ready`` high for one cycle and one handle taken
       during the count-63 hold
     - The same
   * - 3-29
     - ``window``
     - At 14,942 ns, the acknowledgement not taken within 200 cycles with 25
       uploads open
     - The same, at 14,879 ns
   * - 2-19
     - ``misses``
     - At 14,052 ns, program 5 of set 60 took entry 240, expected 241
     - The same
   * - 2-102
     - ``misses``
     - At 14,052 ns, program 4 of set 45 took entry 183, expected 180
     - The same
   * - 2-104
     - ``misses``
     - At 11,743 ns, programs 0 and 2 of set 0 share entry 3
     - The same, at 11,724 ns
   * - 3-18
     - ``misses``
     - At 15,573 ns, program 6 of set 53 took entry 212, expected 214
     - The same
   * - 3-21
     - ``registers``
     - At 21,076 ns, ``HINT_DROPS`` reads 0 after the writes, expected 3
     - The same
   * - 3-23
     - ``pinning``
     - At 54,736 ns, ``RETIRES`` rose by 5,616, expected 5,632
     - The same, at 54,766 ns
   * - 0-91
     - ``pinning``
     - At 54,736 ns, ``RETIRES`` rose by 5,631, expected 5,632
     - The same, at 54,766 ns
   * - 0-96
     - ``pinning``
     - At 55,316 ns, one of 256 retires of idle entries applied
     - The same, at 55,341 ns

The notes in the table's last column are these.

A. The clock gate of store entry 3 opens on the falling edge of ``clk``, so
   the entry takes its beat half a cycle early. ``mutant-miter-7_seed0``
   proves that the ports see no change while every input holds its value
   over the cycle. Four invariants are proven with it: entry 3 holds the same
   word in both copies at each rising edge at which it is occupied, the
   credits match the beats that the store, the output register and the
   started programs hold, both store pointers are one-hot, and the occupied
   entries run from the read pointer to the write pointer. The proof does not
   cover timing. The entry's data path and the path from ``dsp_ready`` to its
   gate get half a period, which only a static timing run of the mutated
   design would judge, and none was run. The equivalence checker reports a
   difference at ``dsp_data[0]``, 1,131 frames into a trace that was not
   replayed.
B. The equivalence checker compares the SRAM macros at their pins, and these
   mutants write a bank macro that the RTL leaves alone, so it reports a
   difference at that macro's enable pins and no proof is possible in that
   form. The miter shares the macros between the copies, which needs equal
   pins, so it cannot take them either. The extra word is the fill's header or
   beat 2, at the fill's own entry. The fill writes its own beat for that bank
   later, in order, before the entry leaves pending, a marked burst leaves the
   entry pending until its refetch writes every beat, and no entry is read
   while it is pending. A proof would model the written bank in both copies at
   one free address, with an invariant that ties a differing word to a busy
   fetch slot of that entry whose beat for that bank is still to come, or to
   an invalid tag after a core reset. That needs the tag memories in the model
   too, and it was not written, so both mutants stay undecided.
C. The mutant differs only while the walk runs with an error stale write
   queued. ``mutant-miter-24_seed0`` proves it equal with one invariant:
   while the walk runs, the error queue is empty, no fill completion is
   registered, and the miss engine's R, write and skid registers and
   ``axi_rready`` are idle. Its checks run from the first step, from a start
   state that meets the invariant. Every register in the invariant is set by
   the core reset, so no state after a reset sequence is left out. The
   equivalence checker finds no such relation and gives no answer (exit 2)
   within 1,200 s.
D. In the counterexample of ``mutant-miter-98_seed2`` (step 36) the node sees
   the core reset in its guard cycles. The RTL then sends ERROR code 2 in the next free
   slot, and the mutant one ring cycle later. The interface does not fix the
   slot of that answer, which already moves by a cycle with the phase between
   the clocks, so no test of the interface can fail it, and the mutant stays
   a listed miss. The core-reset status stays high for at least the 64
   ``clk`` cycles of the walk, so at the specified ring clock the node sees it
   for many ring cycles, and the mutant's wait state always moves on to the
   abort. Only a ring clock below about 13 MHz could see the status for a
   single ring cycle, and the mutant would then raise the request again after
   the reset. At such a clock the RTL itself can also take an access after a
   reset that fell between the request's slot and the raise of the request.
   This was found by reading, no run checked it, and no case was written for
   it.
E. In the counterexample of ``mutant-miter-106_seed3`` (step 40) a READ of
   ``HITS`` while hits are counted returns 2 where the RTL returns 1. The
   mutant returns the count at the ring side's capture, up to about three
   ring cycles after the core took the access, instead of the count at the
   access. The interface lets a read return the register's value
   at any time while the access is open, so no test of the interface can fail
   it, and the mutant stays a listed miss. Note that the mutant also changes
   the held response in every ``clk`` cycle while the ring side captures it,
   which breaks the rule that data crossing to the ring is held while its
   acknowledge is synchronized. Zero-delay simulation and the miter cannot
   show that, and no check of the crossings was run on the mutant.

Own checks
----------

Short scripts of the project cover what the sign-off command does not measure.
``make ci`` runs them after synthesis and placement, and
``python3 scripts/run_checks.py --build DIR --only NAME`` runs one of them.
The make targets behind each are listed in the tool set-up (``tools/``).
``make signoff`` runs the scan shift, four-state, SLVT and clock checks again
on the final database, where they all passed (run record *Sign-off pass*).
The block is one flat level, so no flat timing across a hierarchy is needed:
the sign-off timing already covers every path of the block.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - CI check
     - What it checks
     - Result in run *trial placement*
   * - ``scan-shift``
     - Shifts patterns through all 16 chains of the placed netlist at 10 ns
       with ``scan_en`` high, and compares each chain's length and inversion
       with the stitch record
     - Pass. Chains 0 to 14 hold 608 or 609 flops, chain 15 holds 142
   * - ``four-state``
     - Resets the synthesized netlist from an unknown state with each reset
       low for two cycles of its clock. Every control output must be known
       from then on, and ready after the walk
     - Pass. Core ports ready 67 cycles after ``rst_n`` rises
   * - ``slvt-share``
     - SLVT share of the standard cells of the placed design, with macros,
       taps and fill left out, against the 28% limit
     - Pass
   * - ``floorplan-targets``
     - Utilization, ratio, keep-outs, macro orientation and grid, bank
       channels, pin sides, chains and routing layers of the placed design and
       of the flow's settings, and from release 1.2 the spare-cell pool: count
       and share, names, mix, fixed status, ties and open outputs, the spare
       flops' clock, scan enable and chains, the groups of every region and
       the 30 um spread
     - Pass
   * - ``floorplan-cases``
     - The floorplan check on the placed design must pass, and on a copy
       without the spare groups of bank channel 1 must fail with the region
       and spread lines of the case
     - Pass (run record *Spare cells*)
   * - ``flow-logs``
     - Stage logs through placement, for an unconstrained endpoint, a
       constraint that matches nothing, an illegal macro or an unconnected
       supply
     - Pass, 0 faults
   * - ``equivalence``
     - Placed netlist against the RTL, with ``scan_en`` held at 0 and the scan
       outputs removed. Glitches on clocks and resets, and the crossings, are
       not looked for, because the design has two clocks
     - Pass, equivalent
   * - ``withdrawn-macro``
     - A build that instantiates ``fakeram7_256x256`` must fail at link
     - Pass
   * - ``stray-beat-strength``
     - The testbench on the 1.2 RTL, where every stray-beat case must fail,
       and on the change that takes a slot's busy state for its burst, where
       cases 5 to 7 must, each a patch of ``tests/cases/stray_beat`` on a copy
       of the RTL
     - Pass, in both simulators (run record *Power recovery*)
   * - ``gating-mutants``
     - The testbench on each wrong clock-gating patch of
       ``tests/cases/gating_mutants``: a reference-count row gate without the
       core reset, and the C2 lookup registers gated on their stage's valid.
       Each must make a run fail
     - Pass, both killed (run record *Power recovery*)
   * - ``upload-cases``
     - The two upload cases of *Cases at the limits and the reset edges* on
       the RTL in the four-state simulator, at ``CASE_PERIOD_NS``, by default
       the 1.1 GHz grade's 0.909 ns. Outside CI,
       ``make upload-cases-netlist`` runs them on ``LAYOUT_DIR/spc.v`` with
       the kit's cell models and no cell delays
     - Pass on the RTL of commit ``39c5aaf`` at 0.909, 1.0 and 1.111 ns, and
       on the routed netlist of release 1.3 at the same three periods. ``make
       signoff`` runs both on the RTL and the routed netlist at each grade's
       period, and they pass on release 1.4's (run record *Speed grade
       1.1 GHz*). Each run takes under 0.4 s on the RTL and 1.4 to 2.4 s on
       the netlist
   * - ``upload-cases-mutant``
     - The fetch case on a copy of the RTL with
       ``tests/cases/match_flops/old_contents.patch``, which registers each
       fetch slot's window match from the window and slot address of the
       cycle before, so that it misses an entry or a slot written in that
       cycle. The case must fail on its own checks
     - Pass, killed with 136 misses in the 18 scenarios whose slot is
       allocated from U + 1 on, the first a read address of X raised in U + 4
       while the window holds X. Allocations up to U are still held by the
       second check of the armed slot. The upload and handle case also fails
       on it, and so do eight of the twelve runs of the testbench in the
       four-state simulator
   * - ``power-split-case``
     - The power split on a sign-off folder whose instance report lacks a
       column must fail on that column
     - Pass (run record *Power recovery*)
   * - ``footprint``
     - The committed abstract and pin order against release 1.2.1's, and an
       abstract with one pin moved, where the check must fail on that pin
     - Pass (run record *Power recovery*)

The synthesized netlist of that run has no SLVT cell and 2.7% LVT cells.

What is not verified
--------------------

* Gate-level runs start from random states and all ones with no cell
  delays; timing is left to static analysis. In the release run (run record
  *Release 1.0*, commit ``cd47490``) every run of the testbench of commit
  ``7c91822``, the cases for the mutant survivors included, passed on the
  synthesized and the routed netlist of the final layout in the sign-off
  gate-level check (24 of 24), from three random starts and from all ones.
* The tag-port rule of design review DR-5 is asserted in ``spc_lookup``, at
  the four tag macro instances, not inside the macro model. The macro has one
  port, and the lookup gives a tag write the port ahead of a read, so a read
  lost to a write leaves the macro pins looking like a plain write; only the
  lookup sees both the read request and the write enable. An assertion on
  unknown enables in the model was tried and dropped, because the scan shift
  check drives the macros with unknown enables for hundreds of cycles. The
  assertion was seen to fail: with the tag-write term taken out of the
  lookup's port-free condition, the ``misses`` run stopped on it in the
  four-state simulator (``spc_lookup.sv`` line 352), and before the assertion
  existed the same mutation failed the ``misses`` run at 224 ns on an unknown
  control output, and in Verilator on leaked reference counts and the
  ``workload`` run on a stale header. Gate-level netlists carry no
  assertions, so on the synthesized and routed netlists the rule is checked
  only through the program data of the ``misses`` run.
* In the cases where the order is free, the testbench accepts either outcome
  and does not check which one the design takes.
* Reset timing is checked against assumed windows. The testbench takes the
  walk to end 64 to 72 cycles after ``rst_n`` rises, a ring reset to act
  within six ring edges, and the core ports to leave reset within four
  ``clk`` cycles of ``rst_n`` falling. That a reply takes the first empty
  slot is not checked, only that it does not leave while every slot is taken.
* Counter wrap is not tested.
* ``STATUS[8]`` could never read 1 before it was made reserved, so no run can
  tell the old register from the new one. The runs check that the reserved
  bits read 0, also in the first read after a walk, and ignore writes.
* The node's move to an error answer from its wait state gives the same
  answer as the move from its request state one ring cycle later, so a fault
  in that branch may not show at the ports, although the branch is reached.
* Core resets during a register access are three ``clk`` cycles long. A
  two-cycle pulse can occur only among the random mid-traffic resets, and not
  during an access.
* The replays of the ``window`` run are built by holding the memory and the
  retires. The cycle in which the upload start meets the replay is swept
  only for a count-63 hold, where test 6 starts uploads in three consecutive
  cycles at three offsets, and not for the other three causes.
* Random start states of the RTL were run for three seeds only, and the
  assertion in ``spc_output`` could still fire from a start state that these
  seeds did not draw.
* A slave that returns other than five beats per burst is not tested. It
  breaks the protocol, and the block does not guard against it.
* The patches in ``tests/cases/mutants/`` are written by hand from the
  sign-off report's place and change, which does not name the instance of a
  loop. ``0_seed2.patch`` and ``27_seed3.patch`` act on entries 176 and 66
  alone, as the sign-off command's mutants do, and the first patches, which
  act on every entry, are kept under ``wide/``. Other patches may act on more
  instances than their mutants. These entries, and
  those of 0-19, 0-91 and 0-96, were read from the mutated netlist that the
  sign-off command writes. A test that catches a wider patch need not catch the
  mutant, so the redraws, not the patches, decide which mutants are caught.
* Six mutant survivors of seeds 0, 2 and 3 are undecided, and their
  arguments in *Coverage and mutants* are not proved. They are the only
  survivors of the redraws, in which every seed meets both bars. The
  clock-gate survivor changes timing, and no static timing run of the
  mutated design was made.

Protocol models
---------------

The ordering rules between the lookup pipeline, the miss engine and the upload
window are model-checked in Murphi. A message
model lets every message between the units arrive in any order, and a pipeline
model steps the lookup pipeline cycle by cycle with its forwarding and replay.
Both run at the smallest size at which requests collide. ``make model`` runs
them outside CI in about seven minutes. In the last run all 22 runs gave the
expected result. The five full runs, the match-flop form of the fetch slot's
hold among them, pass every check, and each of the 17 runs that breaks one
rule stops on its counterexample, two of them on a lost liveness. *Protocol models*
describes the models, their checks and results, the rules that they needed,
the testbench case that stands for each counterexample, and what they leave
out.
