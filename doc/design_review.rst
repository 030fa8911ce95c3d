Shader program cache: design review
===================================

The specification was reviewed before any design work by working concrete cases
through it step by step: area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept. Rows
DR-1 to DR-11 come from the first review and rows R2-1 to R2-3 from a second
reading after the first fixes, rows PR-1 to PR-5 from the review of the
plan after release 1.0 (section Review after release 1.0), rows ER-1 to ER-4
from the review after release 1.1, rows PW-1 to PW-5 from the review of
the power recovery after release 1.2.1, rows SG-1 to SG-5 from the review
of the 1.1 GHz speed grade after release 1.3 and rows SQ-1 to SQ-4 from the
review of the square derivative after release 1.4. Every fix is now part of
*Shader program cache: specification*, and no requirement was eased.

The last column names the runs that cover each row. Model runs are those of
the message and pipeline models described in *Protocol models*, which
``make model`` runs outside CI. Testbench runs are described in
*Shader program cache: verification*. Every run named here was made and gave
its expected result, except where the row says otherwise. The testbench runs
and the full model runs pass, and each model run that breaks one rule stops on
its counterexample.

Severity is High where a wrong program or wrong data can reach the dispatcher
or the cache can deadlock, and Medium where the failure is a stall, a hang that
a reset clears, or a budget that does not close.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Draw A hits way 0 of set 5 and raises its count in its cycle 3. Draw C,
       two handles later, reads the set's flags in that same cycle, sees a count
       of 0, misses and evicts way 0 while A is still queued, so A streams C's
       program. The same gap lets two back-to-back hits on a count of 62 both
       pass the limit check, and the count wraps to 0.
     - High
     - The compare stage forwards from both older operations: tags written,
       ways hit or allocated, pending marks and count raises. The count-63
       check includes those raises.
     - Pipeline model, ownership check: ``pipeline`` passes, and
       ``pipeline-single-bypass`` and ``pipeline-single-bypass-eviction``, which
       forward from one operation only, stop on a count overflow and on a
       pinned way evicted. Testbench run ``pinning``: hit, unrelated handle,
       then a miss to the same set with the other three ways pinned, in three
       sets, and back-to-back hits on a count of 62, after which the next draw
       waits at 63 until a retire.
   * - DR-2
     - If a window match forced a miss, an upload start for X, then a hint and
       a draw for X, would allocate way 0 and way 1 for the same program. After
       the acknowledgement both are valid and not stale, and a later upload
       marks only one of them stale.
     - High
     - A window match no longer forces a miss. Draws during the upload hit the
       new pending way, an upload lookup marks every matching way stale, and a
       hint that matches the window is dropped.
     - Message model, check of one valid copy per address: ``messages``
       passes, and ``messages-window-forces-miss`` stops on the counterexample.
       Testbench run ``hints``: upload start, a hint and two draws of one
       program, the acknowledgement, then a draw, with the hint counted as
       dropped and one fetch, followed by a second upload and draws.
   * - DR-3
     - A fetch of X is issued before an upload start for X. If the entry were
       marked stale only when its fill completed, a draw after the
       acknowledgement but before the fill would hit it and get old or mixed
       code.
     - High
     - The upload lookup marks the entry stale at once, pending or not. A fetch
       issued before an overlapping upload start discards its beats and is
       issued again once the window clears.
     - Message model, data check: ``messages`` passes, and
       ``messages-mark-at-fill`` stops on the counterexample. Testbench run
       ``uploads`` (and ``uploads +seed=5``): miss, upload start while the
       burst is held, acknowledgement, draws before and after the fill, with
       one refetch and three read addresses for the program.
   * - DR-4
     - Draw D for X allocates a fetch slot in its cycle 3, after an upload start
       for X was accepted in D's cycle 1. Nothing holds D's read address, so the
       fill can mix old and new code.
     - Medium
     - Every fetch slot compares its address with the window in every cycle
       until it raises ``axi_arvalid``, and waits while an entry matches.
     - Testbench run ``uploads``: upload start in the same cycle as a missing
       draw, and one and two cycles after it, with ``axi_arready`` held low.
       The testbench checks that each offset was reached. The pipeline model's
       data check (``pipeline``) covers the slot's compare with the window and
       with the upload start.
   * - DR-5
     - Lookup A misses and writes its tag in cycle 3, while lookup C, accepted
       in A's cycle 2, needs the single tag port for its read in that cycle.
       Lowering ``hdl_ready`` in the write cycle holds back the next handle,
       not C.
     - High
     - The lookup that would read in a write cycle waits one cycle in the
       handle register, and ``hdl_ready`` is low for that cycle.
     - Testbench run ``misses``: six bursts of nine back-to-back handles to one
       set and its neighbour, with misses writing tags between them, checked
       through the data and order of every program dispatched, and the RTL
       assertion "tag read issued in a tag write cycle" in ``spc_lookup`` at
       the tag macro instances. The tag macro model returns no word from a
       write edge; it carries no assertion of its own, because with one port a
       read lost to a write leaves its pins looking like a plain write. With
       the write-cycle term removed from the lookup, the assertion stopped the
       ``misses`` run in the four-state simulator, and without the assertion
       the run failed in both simulators on the data. Gate-level runs check
       the data only.
   * - DR-6
     - With a handle in every cycle, an upload lookup never gets the tag port.
       If the acknowledgement comes first, it frees the window entry, and later
       draws of X hit the old copy, which was never marked stale.
     - Medium
     - Upload lookups take the tag port ahead of the handle register. An
       acknowledgement waits until its entry's lookup has run.
     - Pipeline model, data check: ``pipeline`` passes, and
       ``pipeline-handle-first`` stops on an old program streamed. Testbench run
       ``uploads``: 80 draws in consecutive cycles, with an upload start and its
       acknowledgement on consecutive cycles, then a draw of the uploaded
       program, which must get the new one.
   * - DR-7
     - A core reset alone in mid-traffic. An upload started before the reset is
       acknowledged after it and matches nothing, so a draw in between caches
       the old program. A draw from before the reset retires after it and
       unpins the entry's new owner.
     - High
     - ``rst_n`` must reset the core-domain neighbours with the block, or be
       asserted only when no upload, burst or unretired entry is outstanding.
       The integration notes state this rule. Stray retires and
       acknowledgements are dropped with a sticky error.
     - Testbench run ``core_reset``: three core resets in mid-traffic (2 to 12
       cycles long) with the bench's parser, dispatcher, memory and upload
       models reset with the block, a register read during the walk answered
       with ERROR code 2, a handle, a retire, an upload start and an
       acknowledgement all taken in the first cycle after the walk, the first
       R beat taken when offered, register reads served within 20 ns of the
       walk's end, and a stray retire and acknowledgement that set ``STATUS``
       to 0x3. Every core port is checked quiet from the fifth cycle of the
       reset to the end of the walk. ``stress +seed=2`` adds one core reset
       among random traffic.
   * - DR-8
     - A short ring reset clears the ring side's acknowledge synchronizer while
       the core still holds the acknowledge high. The next access completes on
       the old acknowledge and returns the previous data. A short core reset
       fails in the same way from the other side.
     - Medium
     - The handshake synchronizers have no reset. Each side leaving reset waits
       until it sees the other side's signal low before it raises or serves a
       request.
     - Testbench run ``ring_reset``: one-cycle ring resets at six points of a
       register access and just after the core raises its acknowledge, and
       three longer ones with an access open, in mid-traffic. Requests sent
       into the reset get no answer, and the request sampled at the fourth
       edge after the release is served, also while the acknowledge of the cut
       access is still high. Run ``core_reset``: ``rst_n`` pulses of three
       ``clk`` cycles at four points around a register access, swept over the
       cycle in which the node takes a read, and during its wait for a high
       acknowledge to fall, and ring resets during the walk. The two-cycle
       minimum pulse is not run during an access.
   * - DR-9
     - Eight hinted uploads hold all eight fetch slots with held fetches, so a
       draw of an uncached program stalls with only 8 of 16 uploads
       outstanding.
     - Medium
     - A hint that matches a window entry is dropped and counted.
     - Testbench run ``window``: all 32 window entries taken (the window now
       has 32), a hint for each, all dropped and counted, then twelve misses of
       other programs, which are served while the window stays full. One more
       upload start waits until an entry frees.
   * - DR-10
     - With the four bank registers carried to the east edge on their own,
       1,024 to 1,088 wires cross a 48 um cut of the south band, against about
       1,240 tracks after derating, into an 8 um output column.
     - Medium
     - Bank outputs are gated by a registered select and merged by an AND-OR
       chain along the row, so one 256-bit bus and the header reach a 20 um
       output column. The tags move to the south band, and the header macro
       gets a west channel.
     - Run *trial placement* in ``runs/``: global route overflow of 36 tracks
       on 36 gcell edges, 0 edges short of tracks, the tightest area at 101%
       under bank 2 and 0.0% of the die above 100%. Passed. The congestion was
       read from the router's report. Detailed routing later finished with no
       violation (run record *Sign-off pass*).
   * - DR-11
     - The insertion cap had no budget. From the southwest root to the sink
       centroid about 180 um away, the trunk costs at least 65 ps, and an LVT
       tree near 300 ps gives about 383 ps with the 5% late derate.
     - Medium
     - SLVT clock buffers within the 28% share, clock wires estimated on M5 or
       above, and a budget of 70 ps for the trunk, 250 ps for the tree and
       30 ps of margin.
     - Run record *First clock tree*: insertion 269.3 ps and skew 34.2 ps at
       SS over every ``clk`` sink, macro pins included. The trunk took
       79.3 ps, 9.3 ps over its share, and the tree below it about 190 ps, so
       the total stays 81 ps under the cap. Sign-off's clock check passed.
       On the kit's extraction rules the final database of release 1.0 takes
       100.9 ps in the trunk, so the specification moved the trunk's share to
       105 ps and the tree's to 215 ps (section Clock tree).
   * - R2-1
     - Draws of four programs of set S miss and take all four ways. An upload
       start for the first marks its fetch for refetch. A draw of a fifth
       program of S, accepted just before that upload start, finds no victim
       and is replayed. If the upload lookup were replayed with it, it would
       never run, its acknowledgement would never be taken, the refetch would
       never issue, and the four queued programs would never leave, so no way
       would ever free.
     - High
     - Only handle lookups are replayed. An upload lookup finishes and writes
       its stale marks even while an older draw is being replayed.
     - Pipeline model, liveness: ``pipeline`` passes, and
       ``pipeline-upload-replayed`` fails liveness when upload lookups are
       replayed, as ``messages-upload-behind-handles`` does when they wait for
       older handles. Testbench run ``window``: an upload start while a draw
       is replayed for each cause of replay. With a full program queue, and in
       the no-victim form above, the held fetch is refetched and every draw
       leaves. With every fetch slot busy, the refetch frees the slot for the
       waiting miss while the other bursts are still held. At a count of 63,
       the acknowledgement transfers during the replay, and the draw then
       misses the stale way and is served the new program with every retire
       held. Each acknowledgement must transfer within 200 cycles. The run was
       made and passes.
   * - R2-2
     - A fetch slot has raised ``axi_arvalid`` for X and ``axi_arready`` is low
       when an upload start for X arrives. Waiting while the window matches
       would withdraw a valid read address, which AXI forbids. Keeping it would
       let the burst be accepted during the upload without a refetch mark, and
       the fill would mix old and new code.
     - High
     - ``axi_arvalid`` stays high until it is accepted. The fetch counts as
       issued from the first cycle of ``axi_arvalid``, and an overlapping upload
       start from then on marks it for refetch.
     - Message model, data check: ``messages`` passes, and
       ``messages-arvalid-not-issued`` stops on the counterexample. Testbench
       run ``uploads`` (and ``uploads +seed=5``): upload start while a fetch
       holds ``axi_arvalid`` with ``axi_arready`` low, which must stay high and
       be followed by a refetch, and upload starts before the read address is
       raised (DR-4). The cycle in which ``axi_arvalid`` rises together with
       the upload start is reached once in each of the two ``uploads`` runs,
       in random traffic. It was run and passes.
   * - R2-3
     - The ring node has raised a register request when a core reset of two
       ``clk`` cycles clears the core side. The core-reset status pulse is
       shorter than a ``ring_clk`` period, so the ring side can miss it and keep
       waiting for the acknowledge, while the core, leaving reset, waits to see
       the request low. Neither side moves, and every later access is answered
       with a retry.
     - Medium
     - The core-reset status stays asserted until the walk has ended and the
       core sees the request low. The ring side answers the open access with
       ERROR code 2 and drops its request.
     - Testbench run ``core_reset``: ``rst_n`` pulses of three ``clk`` cycles
       at four points around a register access, two of them answered with
       ERROR code 2 as required and two free to get either answer, then
       accesses after the walk. The pulse is three cycles, not the two of the
       case. It was run and passes.

Review after release 1.0
------------------------

The plan for the hand-off release 1.0.1 and the 1.0 GHz speed grade was read
once more against the specification, the locked files and the sign-off rules
before the work began, looking for failures at limits, errors and mode changes
and against the budgets. Rows PR-1 to PR-5 came from that reading. PR-2 was
refuted by a probe, and PR-3 was settled by taking the runs out of the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - The hand-off SDC adds the reference register's late arrival to every
       maximum port delay and its early arrival to every minimum one. An
       output captures at the port, so its setup reads better than sign-off
       (10.6 ps on the AXI outputs at SS), and some output hold groups read
       better too. Swapping both sides for every port would hide input hold
       misses instead.
     - High
     - Inputs take the late arrival in the maximum and the early one in the
       minimum delay, outputs the early arrival in the maximum and the late
       one in the minimum delay. The read-back allows 1 ps on the optimistic
       side and, on the pessimistic side, the reference register's
       early-to-late spread as measured at each corner.
     - ``make check-handoff-sdc`` on the views of release 1.0.1 (run record
       *Hand-off constraints*): the 180 port-group slacks lie 40.445 ps worse
       to 0.004 ps better than sign-off's, inside the bounds, and the check
       fails on the SDC of release 1.0 (case ``release_1_0`` of
       ``make test-handoff-timing``). Sign-off times an output against the
       reference register's late arrival with no reconvergence credit, so
       the outputs read worse by that register's spread.
   * - PR-2
     - With the testbench locked beside a pending list of one row ``*``, the
       project might be unable to list a failing item of its own.
     - Low, refuted
     - The pending list stays in ``signoff/pending`` alone, and the
       testbench has none.
     - A probe clone of the project, with a row of the speed grade and an own
       row added to ``signoff/pending``, passed the lock check (3 of 3 items).
       With the locked testbench list copied in beside it, the command stopped
       with ``there are two lists of open items, tb/pending and
       signoff/pending; keep one``. The lock check of every sign-off run
       compares the testbench and both limit files with the locked copies.
   * - PR-3
     - An own run of the kit's DRC deck over the whole die, or an own IR
       figure, would repeat checks that the sign-off command makes.
     - High
     - Taken out of the plan. The windows that sign-off's DRC draws have not
       reached stay on the README's open list, and IR drop is sign-off's
       figure alone.
     - None. The plan no longer holds these runs.
   * - PR-4
     - If M8 and M9 are obstructed everywhere but the supply pins, a top-level
       M9 strap cannot reach them, because the pins stop 2.151 um short of the
       north and south edges.
     - High
     - Each M9 supply pin has a corridor in the M9 obstruction, 1.0 um wider
       than the pin on each side, that reaches both edges. The block's metal
       does not change.
     - ``make trial-top`` (run record *Trial top level*): the top's M9 straps
       join all 42 supply pins of both instances with no router violation,
       and on the release 1.0 abstract none is joined. ``make check-handoff``
       holds each corridor to both edges, and its ``supply_corridor_covered``
       case fails on a corridor that does not.
   * - PR-5
     - A sign-off configuration of the 1.0 GHz speed grade that shares
       ``design.json`` runs the testbench at the 1.111 ns of its first clock.
       The power check, which needs the workload at the constraints' period,
       would then fail.
     - High
     - ``signoff/spc_1g.toml`` names a design file of its own,
       ``designs/spc_1g.json``, which differs from ``design.json`` only in
       ``clk`` at 1.0 ns (period and target).
     - Sign-off's power check of ``spc_1g`` (run record *Speed grade 1.0
       GHz*): ``the workload test=workload runs clk at 1 ns, and the mode func
       signs it off at 1 ns``. It was run on the release layout and passes.

Review after release 1.1
------------------------

The plan for the spare-cell release 1.2 and the metal-only ECO release 1.2.1
was read against the specification, the block as released in 1.1 and the
sign-off rules before the work began. Rows ER-1 to ER-4 came from that
reading. ER-3 was refuted by a probe. ER-2 and ER-4 are covered by release
1.2, and ER-1 by release 1.2.1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - ER-1
     - The RTL has no burst-open state. After a slot's last beat the slot
       still reads busy and issued, with a beat count of 0, for up to three
       cycles until its fill drains. A stray beat with that slot's ID in
       those cycles passes a check built on busy or issued. With ``rlast`` it
       overwrites the header and frees a fetch count twice, so a later fetch
       finds no slot. A beat in the cycle of the AR transfer passes too. Four
       cases that only read ``STATUS[3]`` fail on the 1.2 RTL and would pass
       such a patch as well.
     - High
     - The ECO adds one burst-open flop per slot, nine flops with
       ``STATUS[3]``. A beat in the cycle of its AR transfer is stray. Three
       more cases send a busy slot's ID after its last beat, in the AR
       transfer cycle and while ``axi_arvalid`` waits for ``axi_arready``.
     - Release 1.2.1 (run record *Metal-only ECO*): ``make eco-bench``
       passes the patched testbench on the patched RTL, ``make
       eco-bench-base`` sees all seven new cases fail on the 1.2 RTL, and
       ``make eco-bench-wrong`` sees cases 5 to 7 fail on a patch that takes
       the slot's busy state for its burst. The sign-off runs of
       ``spc_eco`` and ``spc_1g_eco`` run the patched testbench on the
       patched RTL (bench, coverage, mutants) and on the synthesized and the
       ECO's routed netlist (gatesim), and prove the ECO's netlist equal to
       the patched RTL (equiv, rtl), all passing in the record run of
       ``700aa13``. From release 1.3 the change is in the RTL and the
       testbench of ``tb/`` is release 1.2.1's. ``make stray-beat-base`` and
       ``make stray-beat-wrong`` apply the two patches of
       ``tests/cases/stray_beat`` to copies of the RTL and see all seven
       cases fail on the 1.2 RTL and cases 5 to 7 fail on the busy-state
       change. ``make ci`` and ``make signoff`` run both.
   * - ER-2
     - Without groups in the bank channels, a bank-register flop at
       mid-height in channel 1 or 2 lies about 42 um from the fill strip and
       the south band, which breaks the 30 um spread for about 290 of the
       1,024 bank-register flops. The channels are only 23% full, so crowding
       is no reason to leave them out.
     - Medium
     - Groups go into every standard-cell region, the bank channels
       included, and their count follows from the 30 um spread.
     - The floorplan check on the placed and the final layout of release 1.2
       (run records *Spare cells* and *Release 1.2*): 54 groups, two or three
       in each bank channel, and every register within 25.22 um of a group.
       ``make test-check-floorplan`` builds the placed layout without the
       groups of bank channel 1 and the check fails on it, with that channel
       empty and a register of the channel 49.25 um from the nearest group.
   * - ER-3
     - An ECO configuration named ``spc_eco`` that includes
       ``spc.limits.toml`` might fail the lock check, which wants each
       configuration to include the locked limits of its own name.
     - Medium, refuted
     - None needed.
     - A clone of the release 1.1 project with ``signoff/spc_eco.toml``, a
       copy of ``signoff/spc.toml`` that includes the locked ``spc`` limits,
       ran ``signoff run signoff/spc_eco.toml --only lock``: 2 of 2 items
       passed (no locked file missing or changed, no pending row off the
       locked list). The lock check of each ECO sign-off run of release 1.2.1
       covers it again.
   * - ER-4
     - The floorplan check takes every ``SDF*`` cell for a scan flop and
       fails one that is on no chain or whose SE is not ``scan_en``. Spare
       flops kept out of the chains with SE tied would fail it, and an ECO
       that took them would leave working flops unscanned.
     - Medium
     - Spare flops take ``scan_en`` on SE and are stitched into the chains
       by location. Only D is tied.
     - The floorplan and scan checks on the placed and the final layout of
       release 1.2 (run record *Release 1.2*): 9,409 scan flops on the 16
       chains, the 108 spare flops among them with SE on ``scan_en``, and
       ``scan_en`` reaching every scan flop. The scan shift simulation shifts
       all 16 chains at their recorded lengths, the spare flops included. The
       same checks on the ECO's layout belong to release 1.2.1 and have not
       been run.

Review after release 1.2.1
--------------------------

The plan for the power recovery of release 1.3 was read against the
specification, the RTL of release 1.2.1 and the sign-off rules before the
work began, looking for failures in ordinary operation, at resets and mode
changes, and against the budgets. Rows PW-1 to PW-5 came from that reading.
Run record *Power recovery* holds every run named below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PW-1
     - An SRAM clock gate of the register gates' size (ICGx1) in series
       after the tree's last buffer drives one SRAM pin (25 fF) at SS with
       about 195 ps and a 385 ps slew. Release 1.2 left 54.8 ps of the 350 ps
       insertion cap, with the header pin the latest sink, so the gated pins
       break the cap and the slew limit, and the new stage costs the tag path
       about 10 ps of derate.
     - High
     - Each SRAM has its own gate, which the clock-tree stage sizes as
       ICGx4 in SLVT and hangs on the register tree in place of the last
       buffer of the macro's chain. The chain is evened out at the macro pin
       with the gate's 48 ps counted in. A pin that could not take a gate
       within the cap would stay ungated; none had to.
     - The first clock-tree run of release 1.3 (run record *Power
       recovery*): on its first build the header pin came out latest at
       317.4 ps, with 66.6 ps of skew, because the chain counted the gate
       as one 22 ps stage. With the gate's delay counted and a gate moved up
       the tree when its net is late, insertion is 298.3 ps and skew 45.8 ps
       over every ``clk`` sink, the 13 gated pins at 262.0 to 276.5 ps
       (``make check-clock-final``). Sign-off's clocks, slack and
       electrical checks pass at both grades, with a clock slew of 38.5 ps.
   * - PW-2
     - The reference counts reset synchronously. A gate enabled only by
       raises and retires stays shut at a core reset, so the counts survive
       it. After a mid-traffic reset with draws unretired those entries stay
       pinned, a set whose four ways are pinned replays every missing draw,
       and ``hdl_ready`` stays low.
     - High
     - Each row gate's enable is the core reset, a raise in the row or a
       retire in the row, all from registers.
     - ``make gating-mutants``, in CI: the mutant
       ``tests/cases/gating_mutants/refcount_row_no_reset.patch`` drops the
       core reset from row 0's enable, and the locked testbench fails on it
       in ``test=core_reset`` (no beat dispatched for 4,000 cycles with two
       draws outstanding) and ``test=stress,seed=2``. The ``core_reset``
       runs pass on the routed netlist in sign-off's gatesim check.
   * - PW-3
     - The replay queue reads the C2 and C3 lookup registers in cycles in
       which their stage holds no valid operation. Gating them on their
       stage's valid makes the queue take handle A twice and lose handle B
       when A replays for want of a fetch slot with B right behind it.
     - High
     - The lookup pipeline's registers are not gated. Register gating is
       kept to the reference counts, whose every load condition is known.
     - ``make gating-mutants``, in CI: the mutant
       ``tests/cases/gating_mutants/lookup_c2_on_valid.patch`` gates the C2
       registers on the stage's valid, and the locked testbench fails on it
       in 11 of its 12 runs, with programs streamed from the wrong entry.
   * - PW-4
     - The plan's table gave 1.345 pJ a rising edge for an SRAM clock pin's
       2.43 mW, which would be 1.21 mW, because the Liberty model charges it
       on both edges. A further remark that the 22 mW saving counts reads
       alone was refuted: the duty used is that of ``ce_in``, which is high
       for writes too. The constant macro figures are 16.2 mW, not 14.5 mW,
       at 1.0 GHz.
     - Low
     - The table and the arithmetic were corrected, and the goals rest on the
       SRAM gates.
     - ``make power-split`` on the sign-off runs of release 1.2.1, rebuilt
       from ``fe41b70``, and of release 1.3 (run record *Power recovery*):
       2.43 mW of internal power in each SRAM model's clock pin at 900 MHz,
       ``ce_in`` high in 49% of cycles on the tags and 22% on the banks and
       the header, and 14.50 mW and 16.16 mW of constant macro figures.
       ``make test-power-split`` shows the script fail on a report that lacks
       a column.
   * - PW-5
     - The plan said that the top level takes new timing models and nothing
       else. New base layers mean a new GDS, netlist and parasitics, and the
       gated SRAM pins move the clock arrivals, so a top that kept the 1.2.1
       GDS under 1.3 timing would tape out the old layers.
     - Medium
     - The footprint (outline, pins, pin order, clock entry, M9 straps and
       the abstract) stays, and the top level keeps its floorplan. It takes
       the whole view set and runs its merge, LVS, flat timing and clock
       balance again (*Shader program cache: integration notes*).
     - ``make check-footprint`` holds the built and the committed abstract
       and pin order to release 1.2.1's: outline, 908 signal pins, ``clk``,
       the M9 straps of both nets, 948 obstruction rectangles and the pin
       order all equal. ``make test-check-footprint`` moves ``hdl_valid``
       by one pin pitch and the check fails on it. ``make check-handoff``
       and the trial top level pass on the 1.3 views.

Review after release 1.3
------------------------

The plan for the 1.1 GHz speed grade of release 1.4 was read against the
specification, the interface document, the RTL of release 1.3 and the
sign-off rules before the work began, with the port budgets, the compares and
the derates worked through at 0.909 ns. Rows SG-1 to SG-5 came from that
reading. Run record *Speed grade 1.1 GHz* holds every run named below. The
timing of release 1.3 at 0.909 ns missed only at three upload address inputs,
each of which goes straight into its register, so release 1.4 changed no RTL
(section Release 1.4 of the specification).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SG-1
     - The plan put every AXI input into a register at its pin with no logic
       in front. ``axi_arready`` then reaches the AR registers a cycle late.
       With ``axi_arready`` high in cycles N and N+1, the held
       ``axi_arvalid`` transfers a second AR with the same ID, and its five
       beats either set ``STRAY_BEAT`` or land in the slot's next fetch. A
       skid register on ``dsp_ready`` offers a beat twice in the same way.
     - High
     - ``axi_arready`` and ``dsp_ready`` still steer, in the same cycle, the
       enables of the registers that drive their channel. No port gained a
       register or a skid register: the AXI and dispatch ports met 0.909 ns
       with their logic as it was, once their hold cells were fitted to
       their windows.
     - Sign-off's gatesim check runs the locked testbench, its AXI and
       output back-pressure runs included, on the routed netlist at each
       grade's period; sign-off's port timing at 0.909 ns (``make
       port-windows``: the AXI inputs keep +33.0 ps of setup at SS and
       +7.8 ps of hold at FF on the flow's extraction).
   * - SG-2
     - An upload start for address X and a draw handle for X transfer in one
       cycle. With the upload inputs registered at the pin, ``hdl_ready``
       for the next cycle is fixed before the upload is seen, so a second
       handle overwrites the held one, or the first hits the stale copy of X.
     - High
     - An upload start still lowers ``hdl_ready`` in the cycle that the
       interface document gives. The upload inputs were already registered
       at the pin in release 1.3, and the interface document gives the
       upload start in cycle U + 1 and ``hdl_ready`` low from U + 2.
     - The locked testbench's upload-collision runs; ``make upload-cases``
       (in CI) and ``make upload-cases-netlist`` (in ``make signoff``) run
       ``tb/cases/spc_upload_handle_tb.sv``: 32 scenarios of an upload start
       and a draw of X in cycle U and a second handle in U + 1, which pass on
       the RTL and the routed netlist at 0.909, 1.0 and 1.111 ns.
   * - SG-3
     - Handles carry bits [39:8], so the compares are 32 bits and no short
       part is left to split. An equality registered a cycle ahead from old
       contents misses an entry written in that cycle, so a fetch for X is
       accepted after an upload of X has started and fills the entry with
       data read during the upload.
     - High
     - A compare leaves the critical cycle only as a match flop formed when
       an entry or slot is written, from the new address against every valid
       entry, and between the two new addresses when both are written in one
       cycle. No compare failed at 0.909 ns (the fetch-slot compare kept
       +28.2 ps on release 1.3 and is the worst register path of release
       1.4), so the compares stay combinational, and the rule stands in the
       specification for a later change.
     - The pipeline model with the match flops (*Protocol models*); ``make
       upload-cases`` runs ``tb/cases/spc_upload_fetch_tb.sv``: 36 scenarios
       of an upload start and a fetch allocation of X from five cycles
       before to six after, on the RTL and the routed netlist; ``make
       upload-cases-mutant`` (in CI) applies
       ``tests/cases/match_flops/old_contents.patch``, which forms the fetch
       slot's window match from the old contents, and the case fails on it.
   * - SG-4
     - The plan's path table came from the layouts of releases 1.0 and 1.1.
       Each row lies below release 1.3's worst slack of +75.3 ps at 1.0 ns, so
       none describes the layout that release 1.4 starts from, and the path
       that sets its -16 ps at 0.909 ns was not named.
     - High
     - The first step timed the release 1.3 database at SS with the 1.1 GHz
       constraints and sorted its misses by class. Each change of the
       release was taken from that report.
     - Sign-off's timing check of the release 1.3 build at 0.909 ns: -15.7 ps
       at ``upl_req_addr[15]``, 3 of 20,136 endpoints, all upload address
       inputs behind their hold cells; ``make setup-classes`` and ``make
       port-windows`` on sign-off's parasitics give the class table, the
       tag read path (+105.8 ps) and the window of each port class.
   * - SG-5
     - The plan put 39 to 50 ps of the worst compare's loss on clock
       derates. With every sink sharing the trunk, the unshared clock paths
       cost at most about 25 ps; the rest is the 5% late derate on the
       compare's own logic. The port arithmetic also left out the capture
       clock's early derate, and the input hold delay left out the FF derate
       and the hold time.
     - Low
     - The derate arithmetic is corrected (specification, section Release
       1.4), so sharing a branch wins at most about 20 ps, and a split
       compare budgets its data derate in each part.
     - Sign-off's timing at SS and FF on each grade; ``make setup-classes``
       gives each class's derates on release 1.3 at 0.909 ns: 33.2 ps of
       data derate on the upload-window compare's 698 ps, and 45.1 ps of
       clock against it, of which the pessimism removal gives back the
       shared trunk.

Review after release 1.4
------------------------

The plan for the square derivative ``spc_sq`` of release 1.5 was read against
the requirements, the released flow and the macro and technology views before
the work began. Rows SQ-1 to SQ-4 came from that reading. Run record *Square
derivative* holds every run named below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SQ-1
     - One period variable set both synthesis and every layout stage. Built
       at 1.111 ns in the shared build folder, the derivative would
       synthesize again and overwrite the product's netlist, so the
       product's layout would change. Built in a folder of its own, it would
       get a 1.111 ns netlist that still passes equivalence, and nothing
       would show that the two layouts hold different gates.
     - High
     - Synthesis has its own period, ``SYNTH_PERIOD_PS`` at 909 ps, apart
       from ``LAYOUT_PERIOD_PS``. The derivative has its own build folder
       and settings file, lays out the product's netlist, and its floorplan
       stage stops unless the netlist's MD5 is release 1.4's. The product is
       compared by its final DEF's checksum, not by its GDS, which carries a
       date.
     - The derivative's floorplan log (``netlist MD5 b52eaa70...,
       the product's``), in CI and in ``make signoff``; ``make
       check-product`` in ``make signoff`` compares the product's netlist
       and final DEF with release 1.4's (``87761d54...``) and passed in the
       record and release runs after the shared settings and scripts
       changed.
   * - SQ-2
     - The first die-area bound, 37,400 to 37,800 um2, admits dies that are
       not square, such as 236.412 x 159.030 um or 193.32 x 194.40 um.
     - Medium
     - The locked bound is 37,581 to 37,583 um2, and the floorplan check
       holds the derivative's width and height to 193.860 um on its
       floorplan, placed and final DEF, with the aspect ratio that each
       configuration gives it.
     - Sign-off's goals on ``spc_sq`` (37,582 um2); ``make sq-check-floorplan``
       and ``make sq-check-floorplan-final``; ``make test-check-outline``
       builds the derivative one row short (701 rows) and the check fails on
       the die's height, 193.590 um, which the aspect ratio alone lets pass.
   * - SQ-3
     - The plan gave the product a 2.16 um margin on every side, but the
       floorplan script scales the west and east margins by the aspect
       ratio (3.24 um). Keeping the ratio at 1.5 gives the square a
       196.020 um wide die, and changing the margins for both outlines
       changes the product's DEF.
     - Medium
     - The derivative sets an aspect ratio of 1 in its own settings file,
       which gives 2.16 um on every side; the product's settings are
       unchanged, and the check takes each configuration's aspect.
     - The floorplan check on both outlines; the product's final DEF
       checksum in ``make check-product``.
   * - SQ-4
     - The plan let the derivative use the whole 3% of static IR drop, which
       the specification shares between the block and the levels above it.
     - Medium
     - The derivative's locked limit is 1.5%, and its integration notes give
       its drop and what remains for its top level.
     - Sign-off's IR check on ``spc_sq``: 0.84% on ``VDD`` and 0.73% on
       ``VSS``, against 1.5%.

