Shader program cache: verification
==================================

The cache is verified at its pins by the self-checking testbench ``spc_tb``.
Its agents stand for the command parser, the shader dispatcher, the AXI memory,
the upload source and the other nodes of the register ring, and it compares
everything that leaves the block with a reference model. The reference model
came before the RTL, and both it and the testbench were written from
*Shader program cache: specification* and *Shader program cache: interface*,
by a different author from the RTL's. The testbench does not reach inside
the design, so every check is made at the ports.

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
subject. All twelve pass in Verilator in the sign-off function check of commit
``1a87010`` (lock, design, bench and coverage), where they took 3.8 s together,
and in the four-state simulator (``make sim``) on the same commit.

======================= ========================================================== ==================
Run                     What it covers                                             Review rows
======================= ========================================================== ==================
``workload``            Sustained mixed traffic (hits, misses, hints, uploads),
                        the hit latency and program interval, activity for power
``misses``              AXI back-pressure and interleaved IDs, all eight fetch     DR-5
                        slots busy with a ninth miss waiting, victim order,
                        handles around tag writes, dispatcher stall bursts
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
                        random uploads
``pinning``             Forwarded pin in three sets, count 62 then two hits, count DR-1
                        63 holding a draw, every way of a set at 63, full
                        program queue, stray retires, full cache, raise and
                        retire of one entry in one cycle
``errors``              SLVERR and DECERR on each beat, error fill of a hint,
                        error entry reused as the stale victim, full cache with
                        half the fills failing
``core_reset``          Quiet core reset then a full cache, three mid-traffic      DR-7, DR-8, R2-3
                        core resets with the bench's models reset, read during
                        the walk, an access on every port in the first cycle
                        after it, stray retire and acknowledgement, ring resets
                        during the walk, three-cycle ``rst_n`` pulses around a
                        register access, core resets as the node takes an
                        access and while it waits for an acknowledge to fall
``ring_reset``          Ring reset alone in mid-traffic with an access open,       DR-8
                        one-cycle pulses at six points of an access and just
                        after the core acknowledges one, requests in every slot
                        sampled in reset, reads from the first ring cycle after
                        each reset
``registers``           Whole register map and reset values, writes to read-only
                        registers and reserved bits, ERROR 3 at unused
                        addresses, retry for a second access, counters against
                        known events, clearing writes, ``STATUS`` write-one-to-
                        clear, replies held back by a full ring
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

The measured values are those of the sign-off function run recorded with run
*trial placement*, which reads them as ``bench_hit_latency_cycles`` and
``bench_program_interval_cycles``. They were measured on the RTL. The same
figures on the routed netlist, which the exit criteria ask for, have not been
measured yet. The sign-off power check takes its activity from this run.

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

Two assertions in the RTL guard hazards that the ports show only later. Both
are disabled while ``core_reset`` is high or unknown, and the one in
``spc_miss`` also waits for a captured beat.

=================== ============================================================================
Module              Assertion
=================== ============================================================================
``spc_miss``        "miss engine lost a read beat": a beat arrives while both the write and
                    the skid register are full
``spc_output``      "program started less than four cycles after the last one": the sequencer
                    starts while a program still reads its banks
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

Coverage comes from the sign-off function check of commit ``1a87010``, and
the mutant results from the sign-off function run recorded with run
*trial placement*, before the cases of the section above were added.

============================ ========================= ==============
Measure                      Result                    Bar
============================ ========================= ==============
Lines                        812 of 812, 100%          90%
Branches                     326 of 326, 100%          90%
Mutants, all modules         27 of 30 caught           85%
Mutants, control logic       19 of 20 caught           70%
============================ ========================= ==============

Every line and branch is reached, among them the node's move to an error
answer when it sees a core reset while it waits for the acknowledge of the last
access to fall, and its wait while that acknowledge is still high. Two more
control mutants were proved to change no output and were
replaced. The four survivors are below. Each was reasoned to be invisible at
the ports, and none of these reasons was proved.

============================== ===================================== ===========================================
Place                          Mutant                                Why no port can see it
============================== ===================================== ===========================================
``rtl/spc_clock_gate.sv:10``   Clock inverted at the clock gate of   In zero-delay simulation a store entry
                               one output-buffer store entry         taken on the falling edge holds the same
                                                                     value as on the next rising edge, because
                                                                     its data comes from rising-edge registers.
                                                                     It is a timing fault, left to static
                                                                     timing
``rtl/spc_output.sv:137``      Bank 3 also written on target 2       The wrong beat in bank 3 is overwritten by
                                                                     the fill's own bank 3 beat before the entry
                                                                     leaves pending, so no read returns it
``rtl/spc_lookup.sv:283``      ``walk_active`` stuck at 0 in the     An error fill cannot complete during the
                               enable of the error stale write       reset walk, because no fetch is outstanding
                                                                     across a legal core reset
``rtl/spc_ring_node.sv:180``   Reply captured in every cycle of the  The core's held response does not change
                               request state                         between the acknowledge and the capture, so
                                                                     the same value is captured
============================== ===================================== ===========================================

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
       of the flow's settings
     - Pass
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

The synthesized netlist of that run has no SLVT cell and 2.7% LVT cells.

What is not verified
--------------------

* Gate-level runs start from random states and all ones with no cell
  delays; timing is left to static analysis. Every run of commit ``1a87010``
  passed on the synthesized and the routed netlist in the sign-off gate-level
  check, from three random starts and from all ones, with hit latency 6 and
  program interval 4.00 on both. Those netlists were built before the
  ``STATUS[8]`` change, so they still drive the old walk-busy bit, which no
  run can see.
* The tag-port rule of design review DR-5 has no assertion at the tag macro
  model. The macro has one port, and the lookup gives a tag write the port
  ahead of a read, so a read lost to a write leaves the macro pins looking
  like a plain write. An assertion on unknown enables was tried there and
  dropped, because the scan shift check drives the macros with unknown
  enables for hundreds of cycles. The rule is checked at the ports. With the
  tag-write term taken out of the lookup's port-free condition, the
  ``misses`` run failed at 224 ns in the four-state simulator on an unknown
  control output, and in Verilator the ``misses`` run failed on leaked
  reference counts and the ``workload`` run on a stale header.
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
  retires. The cycle in which the upload start meets the replay is not
  swept.
* Random start states of the RTL were run for three seeds only, and the
  assertion in ``spc_output`` could still fire from a start state that these
  seeds did not draw.
* A slave that returns other than five beats per burst is not tested. It
  breaks the protocol, and the block does not guard against it.
* The four mutant survivors above are reasoned, not proved. The clock-gate
  survivor is a timing fault only, which the sign-off static timing covers.

Protocol models
---------------

The ordering rules between the lookup pipeline, the miss engine and the upload
window are model-checked in Murphi. A message
model lets every message between the units arrive in any order, and a pipeline
model steps the lookup pipeline cycle by cycle with its forwarding and replay.
Both run at the smallest size at which requests collide. ``make model`` runs
them outside CI in about ten minutes. In the last run all thirteen runs gave
the expected result. The three full runs pass every check, and each of the ten
runs that breaks one rule stops on its counterexample. *Protocol models*
describes the models, their checks and results, the rules that they needed,
the testbench case that stands for each counterexample, and what they leave
out.
