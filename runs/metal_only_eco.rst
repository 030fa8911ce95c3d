Metal-only ECO
==============

Release 1.2.1 corrects the handling of stray AXI read beats on the base layers
of release 1.2, with changes to metal and vias only. In release 1.2 a beat
whose ``axi_rid`` names a fetch slot with no burst open is taken as that
slot's next beat. It advances the slot's beat count, so the slot's next fill
writes its header and beats to the wrong places, and a beat in the last cycles
of a fill overwrites the header that the fill has just written. This record
holds the change, its testbench cases and the runs of those cases, the ECO
stage on the routed 1.2 database, and the sign-off of both grades of release
1.2.1 on it. The last section says what is still open.

The change
----------

The 1.2 RTL has no state that tells an open burst. A slot still reads busy
and issued, with a beat count of 0, for up to three cycles after its last
beat while its fill drains, which is the same state as a slot that waits for
its header. The RTL patch ``eco/rtl.patch`` therefore adds a burst-open flag
to each of the eight fetch slots (``u_miss.g_slot[s].u_slot.burst_open_q``),
set in the cycle after the slot's AR transfer, cleared when its last beat is
taken and cleared by a core reset. A beat is judged in the R register, one
cycle after its transfer, against the flag of its ID. So a beat in the cycle
of its ID's AR transfer finds the flag clear and is stray, and a beat in the
cycle after it, the earliest that AXI allows, finds the flag just set.

A stray beat stops in the R register. It reaches no slot, write or skid
register and no error flag, and ``axi_rready`` is unchanged. It sets
``STATUS[3]`` (``u_ring.u_regs.status_q[3]``) directly, without the event
register that bits [2:0] pass, so that the change needs no tenth flop. The
bit is cleared by writing 1 and by a core reset, and a stray beat in the cycle
of the clearing write keeps it set. ``ID`` reads ``32'h5350_4302``. Every
existing register keeps its name. The patch touches ``spc.sv``,
``spc_miss.sv``, ``spc_miss_slot.sv``, ``spc_ring.sv`` and
``spc_ring_regs.sv``.

Gate-level form
~~~~~~~~~~~~~~~

The ECO has to build the change from spare groups of two scan flops, two
NAND2, two NOR2, two INV, one AOI22, one OAI21, one XOR2 and one BUF. The
form below is the one that the RTL patch describes, register by register, so
that the ECO's netlist can be proved equal to the patched RTL. The names are
those of the RTL. Every spare flop already has its clock, scan enable and scan
input, and only its D input is free. ASAP7's scan flop has only an inverted
output (QN), so each flop below stores the complement of its flag.

======================== ================================================ ==================================
Function                 Logic                                            Existing nets it reads
======================== ================================================ ==================================
Burst start, per slot    ``start[s] = event_fetch_q & (issue_slot_q ==    ``event_fetch_q``,
                         s)``. Six NAND2 predecode ``event_fetch_q`` with ``issue_slot_q[2:0]`` and their
                         ``issue_slot_q[2]`` and ``issue_slot_q[1:0]``,   complements
                         and one NOR2 per slot joins them
Open flag, per slot      Flop D = ``OAI21(open, start, keep)``, which     ``slot_beat_accept[s]`` (after
                         stores ``~open`` so that QN is ``open``. keep    the splice below), ``r_last_q``,
                         = ``~(accept & r_last_q | core_reset)``, one     ``core_reset``
                         AOI22 with a tie-high input, or NAND2, INV and
                         NOR2. The flop of the second slot of a group
                         takes ``AOI22(open, keep, start, keep)``, the
                         same function, as a group has one OAI21
Open flag of the beat    ``sel = open[r_id_q]``: an 8:1 multiplexer, 7    ``r_id_q[2:0]`` and their
                         MUX2, as AOI22 cells of alternating polarity or  complements
                         three NAND2 each
Beat gating              ``beat_valid = r_valid_q & sel`` (NOR2 of the    ``r_valid_q`` and its complement
                         complements) and ``beat_stray = r_valid_q &
                         ~sel`` (NOR2, INV)
``STATUS[3]``            D = ``~next``, QN = ``status_q[3]``. next =      ``write_enable & select_status``,
                         ``~core_reset & (status_q[3] & ~clear | stray)`` ``access_data_q[3]``, ``core_reset``
                         with clear = ``write_enable & select_status &
                         access_data_q[3]``: NAND2, AOI22 with a
                         tie-high input, NOR2, INV
``STATUS`` read, bit 3   OR ``select_status & ~access_write_q &           ``select_status``,
                         status_q[3]`` into the read value of bit 3 ahead ``access_write_q``, the read value
                         of ``response_data_q[3]``: NAND2, NOR2 and an    of bit 3
                         OR of two (NAND2 with two INV)
``ID`` revision          The ``ID`` read value of bits [1:0] goes from    the address decode of register 0,
                         01 to 10: XOR2 of each bit with an ``ID`` read   ``access_write_q``, the read values
                         (``access_address_q == 0`` and not a write)      of bits [1:0]
======================== ================================================ ==================================

The splice is on one net. Every load of ``r_valid_q`` moves to
``beat_valid``: the decoder of ``slot_beat_accept``, ``write_load``,
``skid_load``, ``skid_valid_next``, the D input of ``write_valid_q`` and the D
input of ``error_axi_q``. A load that the netlist gives the complement of
``r_valid_q`` moves to the complement of ``beat_valid``. The R register's own
D input (``r_capture``) and ``axi_rready`` do not change. ``beat_stray`` runs
from the fill strip to the ring registers in the south band, and is the only
long new net.

Per slot the change takes one flop, one NOR2 of the start decoder, three
cells for keep and one OAI21 or AOI22 for the flop's D input, five cells in
all. Over the eight slots that is eight flops, four OAI21 and four AOI22 for
the D inputs, eight NAND2, INV and NOR2 triples for keep, and eight NOR2 with
six NAND2 for the start decoder. Four spare groups hold the flags, their D
logic and keep, and the decoder takes the NOR2 and NAND2 cells of about four
more. The shared part is the multiplexer (7 MUX2), 3 cells of beat gating, a
flop and 4 cells for ``STATUS[3]``, about 5 cells for its read path and 2 XOR2
for ``ID``, plus the decode of register 0 where the netlist has no net for it
and buffers on ``beat_stray``. That comes to nine flops and 70 to 90 cells,
depending on how the multiplexer is built. The AOI22 is the scarce type, at
one a group: the D inputs and ``STATUS[3]`` already take five, so the
multiplexer takes NAND2 cells where the groups near the miss engine run out
of AOI22.

A synthesis of the patched RTL with the project's script at 1.0 ns, on the
work tree of this record, has 9,310 registers, the nine of the change more
than the 9,301 of release 1.1's synthesis, and the same 47,867 standard cells
with 15.1 um2 more area. Synthesis maps the whole design again under timing,
so that count says nothing of the ECO's cells. The form above does.

Testbench cases
---------------

The testbench patch ``eco/tb.patch`` adds a burst-open flag per ID to the
reference model (``tb/spc_model.sv``), which opens in the cycle after the AR
transfer and closes with the last beat, ``STATUS[3]`` and the new ``ID``. The
bench can offer a beat for an ID with no burst open at a given cycle, and
holds ``axi_arready`` low while such a beat is on offer unless a case puts
both in one cycle. The sign-off bench allows twelve runs, and the design
already has twelve, so the seven cases run at the end, or for case 3 at the
start, of existing runs. Each case checks ``STATUS`` against the model,
checks every program streamed against memory, fills eight new programs at
once so that every slot takes a burst, and compares the counters, then
clears ``STATUS[3]``. After a failing case the run resets the core, so that
the next case starts clean.

==== ========================================= ===================== ===================================================
Case What                                      Run                   How it is reached
==== ========================================= ===================== ===================================================
1    Stray beats in mid-traffic                ``uploads``, both     3,000 cycles of misses, hits, hints and uploads,
                                               seeds                 with a beat for a random closed ID in 2% of cycles
2    Stray beats with an error response        ``errors``            SLVERR and DECERR, with and without ``axi_rlast``,
                                                                     on the seven other IDs while one fill waits for
                                                                     its last beat. ``AXI_ERROR`` must stay 0 and the
                                                                     fill must stream without ``dsp_error``
3    A stray beat in the first cycle after a   ``core_reset``        The reset cuts an open burst, once at its last beat
     core reset                                                      and once with eight bursts open. The beat takes one
                                                                     of their IDs and is offered through the walk, and
                                                                     must be taken in the first cycle of ``axi_rready``
4    ``STATUS[3]`` written 1 in the cycle of a ``registers``         A read and a clearing write of ``STATUS`` at the
     stray beat                                                      same ring phase, each against a beat 4 to 30
                                                                     cycles after its ring slot. A beat that the read
                                                                     has not seen must be kept by the write
5    A busy slot's ID in each of the three     ``misses``            A hinted fill, whose last beat is held to a given
     cycles after its last beat                                      cycle. Beats 1, 2 and 3 cycles after it, the third
                                                                     with a hit whose bank 3 read is swept from 0 to 4
                                                                     cycles after the last beat, so that one trial holds
                                                                     the fill's last write
6    A slot's ID in the cycle of its AR        ``misses``            ``axi_arready`` raised for the cycle of the beat,
     transfer                                                        after 0, 1 and 2 cycles of waiting
7    A slot's ID while its ``axi_arvalid``     ``misses``            The beat 0, 1 and 2 cycles after ``axi_arvalid``
     waits for ``axi_arready``                                       rises, with ``axi_arready`` held low
==== ========================================= ===================== ===================================================

The read in case 4 samples ``STATUS`` in the same cycle of its access as the
write clears it, so the pairs pin the collision without a view of the
crossing: a beat taken too late for the read falls into or after the write's
cycle. In the run on the patched RTL the read saw the beat at offsets 4 to
10 and the write kept it from offset 11 on, with no offset lost.

Runs
----

``make eco-sources`` applies both patches to copies in ``build/eco``, and
``make eco-bench``, ``make eco-bench-base`` and ``make eco-bench-wrong`` run
the patched testbench in the tool set's simulator and in Verilator on the patched RTL, on the 1.2
RTL (``rtl/`` as it is) and on the wrong patch
``tests/cases/eco_wrong_patch/rtl.patch``. The wrong patch is the ECO patch
with the slot's busy flag in place of the burst-open flag. ``scripts/eco_cases.py``
reads the logs and fails the target when a case does not end as expected: on
the patched RTL every case must pass, on the 1.2 RTL every case must fail,
and on the wrong patch cases 5 to 7 must fail. The runs on the 1.2 RTL and the
wrong patch raise Verilator's error limit, so that the runs go on after the
first failure as the other simulator's do.

The runs below are those of the three targets on the work tree of this
record, with the testbench runs of ``designs/spc_eco.json`` at 1.111 ns. Each
target took 103 to 141 s, most of it the Verilator build.

================== ========= =========== ==============================================
RTL                Simulator Runs passed Stray-beat cases
================== ========= =========== ==============================================
Patched            tool set  12 of 12    all seven passed
Patched            Verilator 12 of 12    all seven passed
1.2 (``rtl/``)     tool set  0 of 12     all seven failed
1.2 (``rtl/``)     Verilator 0 of 12     all seven failed
Wrong patch        tool set  9 of 12     5, 6 and 7 failed, and 1 in both ``uploads``
                                         runs. 2, 3 and 4 passed
Wrong patch        Verilator 9 of 12     the same
================== ========= =========== ==============================================

Every run of the 1.2 RTL fails, because its first register read finds ``ID``
at ``32'h5350_4301``. The wrong patch fails case 1 as well, because a random
stray beat there can name a slot that is taken but not yet issued, or one that
drains. Cases 2 to 4 use idle IDs only, so they pass on it, as they should.

Failing lines on the 1.2 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first failing lines of each case in Verilator follow. The tool set's
simulator failed every
case with lines of the same kind. In cases 2, 5, 6 and 7 they fall at other times and on other
programs, because the two simulators order the bench's processes differently,
which moves the shared random sequence.

.. code-block:: text

   case 1, uploads +seed=5
     BENCH FAIL at 13183.682 ns: stray beat case 1: program 0x8b09ff8700 has dsp_error 1, expected 0
   case 2, errors
     BENCH FAIL at 52820.510 ns: stray beat case 2: STATUS 0x00000004 after stray beats with error responses,
     AXI_ERROR set
   case 3, core_reset
     BENCH FAIL at 464.954 ns: stray beat case 3: program 0x8cc9d84000 (draw accepted in cycle 348, ...), beat 0:
     data matches no version of the program (header seen c0995097250b0781, expected 231a2b2eb8dd1543 for version 0)
   case 4, registers
     BENCH FAIL at 27850.510 ns: stray beat case 4: offset 4, after the stray beat STATUS reads 0 (0x00000000),
     expected 8 (0x00000008)
     BENCH FAIL at 28030.510 ns: stray beat case 4: offset 4: the read did not see the stray beat, and the clearing
     write lost it
   case 5, misses
     BENCH FAIL at 25977.958 ns: stray beat case 5: beat 1 cycles after the last beat: program 0x1b90d91000 (...),
     beat 0: data is beat 0 of version 0 (header seen 903f3043439a1e40, expected 947bb070501c100b for version 0)
   case 6, misses
     BENCH FAIL at 25456.899 ns: stray beat case 6: program 0x34089c8c00 (...), beat 0: data matches no version of
     the program (header seen d03c50ab0ed505fb, expected 30e4e96b62d70908 for version 0)
   case 7, misses
     BENCH FAIL at 25661.323 ns: stray beat case 7: program 0xb5e4a10a00 (...), beat 0: data matches no version of
     the program (header seen f5d7908b45821f74, expected 80d420ec0009254c for version 0)

Cases 3, 5, 6 and 7 show the fault of the issue: the slot's beat count is
advanced, so the header of its next fill lands in bank 0, or a late beat
overwrites the header that the fill has just written. In the ``uploads`` run
the bench also saw an AR for an ID whose burst was still outstanding, which
fits a slot that a stray last beat freed early.

Failing lines on the wrong patch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Case 5 runs every trial, each after a core reset if the one before it
failed, so the log shows which trials the wrong patch fails. It fails the
beats one and two cycles after the last beat, and of the five trials three
cycles after it only the one whose hit reads bank 3 two cycles after the last
beat, which holds the fill's last write for a cycle and so keeps the slot busy
a cycle longer. The other four pass on the wrong patch, so the third cycle is
only caught with the write held, as the case intends. Verilator:

.. code-block:: text

   BENCH FAIL at 25977.958 ns: stray beat case 5: beat 1 cycles after the last beat: program 0x1b90d91000 (...),
     beat 0: data is beat 0 of version 0 (header seen 903f3043439a1e40, expected 947bb070501c100b for version 0)
   BENCH FAIL at 26330.145 ns: stray beat case 5: beat 2 cycles after the last beat: program 0xcfc1b92e00 (...),
     beat 0: data is beat 0 of version 0 (...)
   BENCH FAIL at 27221.167 ns: stray beat case 5: beat 3 cycles after the last beat, bank 3 read 2 cycles after
     the last beat: program 0x7d6a805500 (...), beat 0: data is beat 0 of version 0 (...)
   BENCH FAIL at 25456.899 ns: stray beat case 6: program 0x34089c8c00 (...), beat 0: data matches no version of
     the program (header seen d03c50ab0ed505fb, expected 30e4e96b62d70908 for version 0)
   BENCH FAIL at 25661.323 ns: stray beat case 7: program 0xb5e4a10a00 (...), beat 0: data matches no version of
     the program (header seen f5d7908b45821f74, expected 80d420ec0009254c for version 0)

The checker of the targets was also run once on a bad input: on the logs of
the patched RTL with every case expected to fail, it listed 14 unmet
expectations and exited 1.

Own mutants of the new logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Ten single changes to the new logic of the patched RTL were run in the tool set's simulator
through all twelve runs. They were kept in the build folder only. The
mutant check of the sign-off run below drew none in the new logic.

=================================================== ============ ======================================
Mutant                                              Failing runs First failing case
=================================================== ============ ======================================
Burst-open flag not cleared by a core reset         2            3
Burst closed by any beat, not only the last         12           all, fills stall
Burst opened in the AR transfer cycle               1            6
Clearing write of ``STATUS[3]`` wins over a beat    1            4, at offset 11
Stray beat sets ``AXI_ERROR``                       5            7, then 2
Stray beat loaded into the write register           0            survives
``STATUS[3]`` not sticky                            6            6
Stray flag not qualified by ``r_valid_q``           12           all, ``STATUS[3]`` set
Burst never opened                                  12           all, fills stall
``STATUS[3]`` not cleared by a write                6            6
=================================================== ============ ======================================

The first mutant survived case 3 as it was first written, with the core reset
on an idle block, so case 3 now resets the core while bursts are open and
takes one of their IDs. The surviving mutant loads a stray beat into the write
register with its valid flag clear. The write register then only drives the
SRAM address and write-data pins while no write is enabled, which no output
shows.

What was not run
----------------

* The three targets run at 1.111 ns only. At 1.0 ns the patched testbench
  runs in the sign-off runs of ``spc_1g_eco`` (bench, gatesim), which passed
  every run and case (*Sign-off with the record* below).
* The gate-level form above is the plan. The ECO stage maps it onto the 1.2
  netlist with 123 spares, more than the 79 to 99 cells of the estimate,
  because it splits the selects and the close decode over buffers and
  inverter copies for timing (*The ECO stage* below).
* Case 5 cannot see at the ports that the fill's last write waited. Only the
  run on the wrong patch, which fails the trial with bank 3 read two cycles
  after the last beat and passes the other four, shows that the sweep holds
  the write.
* Case 4 sends the read and the write of a pair about twenty ring cycles
  apart at the same ring phase. At 1.111 ns that phase drifts by about 10 ps
  over a pair, so a pair that straddles a sampling edge of the request's
  synchronizer would report a lost beat that the design did not lose. The
  runs of both grades did not meet this, and the seeds are fixed, but another
  seed or timing of the bench could.

Before the ECO configurations were complete, the sign-off command ran on
temporary configurations in the build folder,
each a copy of that grade's configuration that names its ECO design
description, with ``--only`` and an output folder of its own. They stand in
for ``spc_eco`` and ``spc_1g_eco`` only as far as these checks go.

=========== =============================== ====================================================
Grade       Checks                          Result
=========== =============================== ====================================================
900 MHz     lock, design, bench, coverage,  all passed, SIGNOFF PARTIAL. Twelve runs, 12.5 s of
            mutants                         RTL simulation against the 40 s bound. Lines and
                                            branches 100% (818 and 322). Mutants 27 of 30 and
                                            20 of 20 in control logic
1.0 GHz     lock, design, bench             all passed, SIGNOFF PARTIAL. 12.8 s of RTL
                                            simulation
=========== =============================== ====================================================

The three surviving mutants, 7, 10 and 24 of draw 0, are those of the frozen
RTL that *Shader program cache: verification* lists as undecided. No mutant of the draw lies
in the new logic, which the own mutants above cover instead. In the 1.0 GHz
run, case 4's read saw the beat at 8 offsets and the write kept it at the
other 19.

The ECO stage
-------------

``make eco`` rebuilds the routed 1.2 database where its inputs changed (the
same layout as release 1.2, DEF ``259e47dc``), applies the patches, synthesizes
the patched RTL into ``build/eco/synth/spc.v`` and runs ``flow/metal_eco.tcl``
on a copy of the database. The stage finds the nets of the change by the
names of the 1.2 registers (``r_id_q``, ``r_valid_q``, ``r_last_q``,
``issue_slot_q``, ``event_fetch_q``, the ``access_*`` registers and the
read values of ``response_data_q``), takes for each new function the free
spare of its type nearest to the nets it joins, clears ``dont_touch`` on the
cells and nets it edits alone, unties the spares and connects them. The three
logic loads of ``r_valid_q`` move to the gated beat valid, and its scan load
stays. It then places the choice again by weighted wire length, routes only
the changed nets on M1 to M7 (incremental global route, the wires of every
touched net destroyed, detailed route) and writes the database, DEF, netlist
and GDS. It adds, moves, resizes and removes no cell.

============ ========== ================================================
Spare type   Taken      Use
============ ========== ================================================
Flops        9          eight burst-open flags and ``STATUS[3]``
NAND2        32         start predecode, close gates, reset of the flags
NOR2         17         beat gating, stray detection, last beat
INV          28         ID and select copies
AOI22        14         flag next state, ID multiplexer
OAI21        11         flag close, ``STATUS[3]`` read
XOR2         2          ``ID`` revision bits 0 and 1
BUF          10         select and close fan-out
============ ========== ================================================

The 123 spares lie 27.9 um on average from the nets they join, the farthest
pin 128.6 um, on the net from ``start_n5`` (``spare_21_nand0``) to
``open_next5`` (``spare_36_aoi22``). ``build/eco/layout/metal_eco.rpt`` lists
each function with its spare, location and distances.
The stage rerouted 200 nets, 114 new and 86 of release 1.2, and the router
moved one segment of each of two untouched neighbours, so sign-off counts 202.
It reported 0 antenna violations, 0 wiring faults and 0 router violations.

Four attempts set the choice of spares, each judged in the layout tool's
timer at SS and 1.0 ns: the nearest free spare for each function in turn
(-617.6 ps), one inverter for each register that reads a select
(-323 ps), a two-level multiplexer with split select copies (-97 ps), and
the choice placed again by wire length with the beat's path weighted four
times (+53 ps). Buffers on the close decode and a penalty on nets over 50 um
then removed slews of up to 490 ps. The stage's timer reads +48.3 ps of
setup at SS at 1.0 ns and +7.8 ps of hold at FF on the result.

The spares that the stage took, one row a function with the spare instance,
its location and its distances from the nets it joins, are listed in the
table *Spares taken by the metal-only ECO* in this folder, which
``scripts/eco_spares_table.py`` writes from the stage's report of the record
run below.

The configurations ``signoff/spc_eco.toml`` and ``signoff/spc_1g_eco.toml``
include each grade's locked limits unchanged, name ``designs/spc_eco.json``
and ``designs/spc_1g_eco.json``, and hold a ``[frozen]`` table with the
rebuilt 1.2 DEF as start and ``ports``, ``pins``, ``pin_order``, ``outline``
and ``base_layers`` kept. The check holds every layer that ``layers`` names
unchanged, so the list names the layers above the ECO's (``V7``, ``M8``,
``V8``, ``M9``, ``V9``), not the routing layers that the ECO changes as the
plan reads. The goals are 0 cells added, moved and removed, and at most 250
nets rerouted: the 200 nets whose pins the change touches, and a quarter more
for neighbours that the router pushes aside.

Sign-off with the record
------------------------

``make signoff SIGNOFF_ARGS=--record`` ran on a clean checkout of ``700aa13``
beside a copy of the locked limits. It rebuilt nothing that its inputs had
not changed: the build folder was that of a first record run on a clean
checkout of ``4bda123``, which had rebuilt the block from the frozen RTL to
the GDS and the hand-off views of release 1.2, applied the patches and run
the ECO stage, all from an empty folder. That first run gave SIGNOFF PASS for
``spc``, ``spc_1g`` and ``spc_eco``, but ran the four configurations side by
side on three cores each, and the kernel stopped ``spc_1g_eco`` when the
machine ran out of memory, so ``make signoff`` now runs them two at a time on
seven cores each (``88ef4b5``). The record run on ``700aa13`` found every stage up to
date, passed every own check of both releases, gave SIGNOFF PASS for all four
configurations, passed the read-back of each one's hand-off SDC and ended with
exit 0. Its sign-off runs took 1,056 to 1,069 s for release 1.2 and 1,248 to
1,282 s for release 1.2.1, and the whole target about an hour.

The own checks of release 1.2.1 ahead of the sign-off runs, on the ECO's
layout and views:

================================ =====================================================
Check                            Result
================================ =====================================================
Scan shift on the ECO's netlist  ``PASS  scan shift: 16 chains shift 810 cycles at their
                                 listed lengths``; the nine spare flops that the ECO
                                 takes stay in their chains
Four-state reset                 ``PASS  four-state reset: no control output unknown
                                 after reset`` on the ECO's synthesized netlist
SLVT share                       ``PASS  SLVT share: 1.5% of 56014 standard cells``
Intake check of the ECO's views  ``check handoff: PASS``
Timing models at SS, TT and FF   every timed port fits its budget with the model's arcs
Patched bench on the 1.2 RTL     ``eco cases: as expected``: all seven cases failed
Patched bench on the wrong patch ``eco cases: as expected``: cases 5, 6 and 7 failed
                                 (and case 1, which may), 2 to 4 passed
================================ =====================================================

The failing lines on the 1.2 RTL and on the wrong patch were those of the
sections above, at the same times, in both simulators.

``frozen`` and ``goals`` of both ECO configurations:

======================== ============= ==========
Item                     Figure        Bound
======================== ============= ==========
Ports, pins, pin order,  0 changes     0
outline, base layers
V7, M8, V8, M9, V9       0 changes     0
Cells added              0             0
Cells moved              0             0
Cells removed            0             0
Cells resized            0             not bound
Nets rerouted            202           250
======================== ============= ==========

Timing and figures before and after the ECO, from the four sign-off runs of
the record run on ``700aa13`` (``spc`` and ``spc_1g`` on the 1.2 layout,
``spc_eco`` and ``spc_1g_eco`` on the ECO's):

============================ ====================== =======================
Figure                       1.2                    1.2.1 (ECO)
============================ ====================== =======================
Setup at SS, 1.111 ns        +0.1793 ns             +0.1751 ns
Setup at SS, 1.0 ns          +0.0683 ns             +0.0641 ns
Worst setup endpoint         ``upl_ack_addr[14]``'s ``g_slot[7].beat_q[1]``
                             input register         (new path)
Output setup at SS, 1.111 ns +0.1990 ns             +0.1979 ns
Hold at FF                   +0.0064 ns             +0.0063 ns
Hold at SS                   +0.0266 ns             +0.0272 ns
Scan shift setup at SS       +5.557 ns              +5.558 ns
``clk`` port skew at SS      16.1 ps                16.1 ps
Power, 900 MHz and 1.0 GHz   61.89, 68.49 mW        61.90, 68.50 mW
IR drop, worst rail          1.566%, 1.736%         1.566%, 1.736%
Wire length                  601,883 um             607,136 um
Timed endpoints              41,048                 41,066
Signal nets                  57,134                 57,248
============================ ====================== =======================

Hold at FF is set on both layouts by the scan input of chain 9 in the
functional mode (``scan_in[9]`` to ``u_lookup.u_refcount.count[796]``), which
the ECO does not touch. The worst new path, at 1.0 ns (+0.0641 ns in
``spc_1g_eco``), runs from ``u_miss.r_id_q[0]`` through the ID multiplexer
(``spare_35_inv0``, ``spare_35_aoi22``, ``spare_45_aoi22``), the gated beat
valid (``spare_45_nor1``, ``spare_21_nor0``) and six cells of the 1.2
netlist's beat-count logic to ``u_miss.g_slot[7].u_slot.beat_q[1]``. The
five spares take 386 ps of its 860 ps of data delay, and ``r_id_q[0]``
drives six loads at a slew of 164 ps. Its clock passes the R register's clock
gate and reaches it 33.8 ps after the capture register's, which the path
pays in full. At 1.111 ns the same path is the worst, at +0.1751 ns.

Last lines of the four sign-off runs::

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

   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=47867 die_area_um2=37940
   core_area_um2=35907 cell_area_um2=8189 wire_length_um=6.0714e+05 power_mw=61.895 period_ns=1.111
   setup_slack_ns=0.17508 hold_slack_ns=0.006257 timed_endpoints=41066 exceptions=9 excepted_endpoints=340
   max_delays_ns=11.111
   SIGNOFF PASS spc_eco: 30 passed; not applicable: antenna, levels, faults, record

   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=47867 die_area_um2=37940
   core_area_um2=35907 cell_area_um2=8189 wire_length_um=6.0714e+05 power_mw=68.496 period_ns=1
   setup_slack_ns=0.064081 hold_slack_ns=0.006257 timed_endpoints=41066 exceptions=9 excepted_endpoints=340
   max_delays_ns=11
   SIGNOFF PASS spc_1g_eco: 30 passed; not applicable: antenna, levels, faults, record

The read-back of the ECO's hand-off SDC, the same for both grades but for
the folder::

   handoff timing: 180 worst port slacks compared, differences -37.3 to +0.0 ps, allowed down to the spread
   (SS 37.3, TT 30.1, FF 25.1 ps) and up to +1 ps, each to 0.001 ps
         nearest: shift SS handle output setup, difference -37.267 ps, margin -0.001 ps
   pass  hand-off constraints reproduce sign-off's port slacks

The reference register's spread at SS is 37.3 ps on the ECO's layout against
39.1 ps on that of release 1.2. The ECO moved no clock cell, and the cause of
that change in the extracted clock arrivals was not traced.

The ECO's sign-off runs passed ``gatesim`` (24 of 24 items), which runs the
patched testbench with its seven new cases on the synthesized netlist of the
patched RTL and on the ECO's routed netlist, ``bench`` (16 of 16) and
``coverage`` (3 of 3) on the patched RTL, and ``mutants`` with 27 of 30
caught, the same three survivors as release 1.2 (draw 0: 7, 10 and 24).

DRC of the ECO's layout
-----------------------

Each sign-off run of the ECO draws seed 0, 77 of the die's 384 windows. The
ECO's layout was then drawn with the nine other seeds that release 1.2 was
drawn with (run record *Spare cells*), each alone in a folder of its own::

   signoff run signoff/spc_eco.toml --only drc --seed N -j 3 --out DIR/seed_N

Every draw passed with no marker in a rule that stock blocks keep (78,342 to
81,201 stock markers a draw). The ten draws, seed 0 from the record run's
``spc_eco`` run, cover 261 of the 384 windows (68.0%), two more than on the
1.2 layout, since a draw follows the routing that it finds::

   drc windows: 261 of 384 windows drawn at least once (68.0%)

The 123 spares that the ECO took lie in 30 windows, and 26 of them were
drawn. The four that were not lie along the north edge and at the west edge
(columns 1, 3, 12 and 16 of rows 14 and 15, 10 um each). The rerouted wires
between the spares and the nets they join cross further windows, which were
not listed.

Hand-off views and the trial top level
--------------------------------------

``make eco-handoff`` writes the ECO's views with the scripts of release 1.2
into ``build/eco/handoff``, and ``handoff/eco`` and ``handoff/eco/1g`` hold
them committed. The ``rebuilt`` check of ``spc_eco`` and ``spc_1g_eco``
passed 11 of 11 items in the record run, so the committed views equal those
that the run's build wrote. The abstract and pin order are the same as those
of release 1.2; the timing models and constraints are written again.

``make eco-trial-top`` builds the project's trial top level of two instances
on the ECO's views of each grade. On the build of the record run both
passed::

   check trial: pins reached 1816 of 1816, 0 under the abstract's obstruction
   check trial: router violations 0
   check trial: supply pins joined 42 of 42
   check trial: pass

Every port group met at SS and FF. The smallest margins are hold at FF on the
scan inputs, +19.5 ps at 900 MHz and +15.8 ps at 1.0 GHz (release 1.2's views
at 900 MHz: +17.4 ps), and setup at SS on the handle inputs, +549.4 ps and
+441.9 ps. ``make ci`` runs the 900 MHz trial on the committed views in
``handoff/eco``, and passed on ``700aa13``.

Release runs
------------

``signoff run signoff/spc_eco.toml --release -j 7`` and ``signoff run
signoff/spc_1g_eco.toml --release -j 7`` ran side by side on a clean checkout
of the tagged commit ``fe41b70`` (``v1.2.1``), on the build folder of the
record run, each with an output folder of its own, after the release runs of
release 1.2. Both gave SIGNOFF PASS as a release, with ``frozen`` 10 of 10,
``goals`` 8 of 8 and the record check comparing every figure with
``runs/signoff.csv`` (17 of 17 items), in 1,100 and 1,090 s::

   PASS  frozen       10 of 10 items passed, 227 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=47867 die_area_um2=37940
   core_area_um2=35907 cell_area_um2=8189 wire_length_um=6.0714e+05 power_mw=61.895 period_ns=1.111
   setup_slack_ns=0.17508 hold_slack_ns=0.006257 timed_endpoints=41066 exceptions=9 excepted_endpoints=340
   max_delays_ns=11.111
   SIGNOFF PASS spc_eco: 31 passed; not applicable: antenna, levels, faults

   PASS  frozen       10 of 10 items passed, 248 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_hit_latency_cycles=6 bench_program_interval_cycles=4 synth_cells=47867 die_area_um2=37940
   core_area_um2=35907 cell_area_um2=8189 wire_length_um=6.0714e+05 power_mw=68.496 period_ns=1
   setup_slack_ns=0.064081 hold_slack_ns=0.006257 timed_endpoints=41066 exceptions=9 excepted_endpoints=340
   max_delays_ns=11
   SIGNOFF PASS spc_1g_eco: 31 passed; not applicable: antenna, levels, faults

What is still open
------------------

* The equivalence checker of the tool set gave no verdict on the ECO netlist
  against the patched synthesis (its new registers found no partner); the
  sign-off command's ``equiv`` and ``rtl`` checks, which passed, are the only
  proof of the logic.
* The mutant draw of the sign-off runs has no mutant in the new logic; the
  ten own mutants above were run once from the build folder and are not a
  target of the project.
* DRC of the ECO's layout covers 261 of the die's 384 windows in ten draws,
  with no judged marker; 4 of the 30 windows that hold a taken spare and the
  other 123 windows were not drawn.
* The ``[frozen]`` table holds the layers above the ECO's, V7 to V9, M8 and
  M9, and not the routing layers that the plan names, because the check
  holds every layer that it names unchanged.
