Shader program cache: design review
===================================

The specification was reviewed before any design work by working concrete cases
through it step by step: area and pins against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept. Rows
DR-1 to DR-11 come from the first review and rows R2-1 to R2-3 from a second
reading after the first fixes. Every fix is now part of
*Shader program cache: specification*, and no requirement was eased.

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
     - Protocol model ``TBD-model`` (ownership). Testbench run ``TBD-run``: hit,
       unrelated handle, then a miss to the same set with the other three ways
       pinned, and back-to-back hits on a count of 62.
   * - DR-2
     - If a window match forced a miss, an upload start for X, then a hint and
       a draw for X, would allocate way 0 and way 1 for the same program. After
       the acknowledgement both are valid and not stale, and a later upload
       marks only one of them stale.
     - High
     - A window match no longer forces a miss. Draws during the upload hit the
       new pending way, an upload lookup marks every matching way stale, and a
       hint that matches the window is dropped.
     - Protocol model ``TBD-model`` (no address twice in a set). Testbench run
       ``TBD-run``: upload start, a hint and two draws of one program, the
       acknowledgement, then a draw.
   * - DR-3
     - A fetch of X is issued before an upload start for X. If the entry were
       marked stale only when its fill completed, a draw after the
       acknowledgement but before the fill would hit it and get old or mixed
       code.
     - High
     - The upload lookup marks the entry stale at once, pending or not. A fetch
       issued before an overlapping upload start discards its beats and is
       issued again once the window clears.
     - Protocol model ``TBD-model`` (data). Testbench run ``TBD-run``: miss,
       upload start while the burst is outstanding, acknowledgement, draws
       before and after the fill.
   * - DR-4
     - Draw D for X allocates a fetch slot in its cycle 3, after an upload start
       for X was accepted in D's cycle 1. Nothing holds D's read address, so the
       fill can mix old and new code.
     - Medium
     - Every fetch slot compares its address with the window in every cycle
       until it raises ``axi_arvalid``, and waits while an entry matches.
     - Testbench run ``TBD-run``: upload start in the same cycle as a missing
       draw, and one and two cycles after it, with ``axi_arready`` held low.
   * - DR-5
     - Lookup A misses and writes its tag in cycle 3, while lookup C, accepted
       in A's cycle 2, needs the single tag port for its read in that cycle.
       Lowering ``hdl_ready`` in the write cycle holds back the next handle,
       not C.
     - High
     - The lookup that would read in a write cycle waits one cycle in the
       handle register, and ``hdl_ready`` is low for that cycle.
     - Testbench run ``TBD-run``: a miss followed by back-to-back handles to the
       same and to other sets. The SRAM model asserts on a read and a write in
       one cycle.
   * - DR-6
     - With a handle in every cycle, an upload lookup never gets the tag port.
       If the acknowledgement comes first, it frees the window entry, and later
       draws of X hit the old copy, which was never marked stale.
     - Medium
     - Upload lookups take the tag port ahead of the handle register. An
       acknowledgement waits until its entry's lookup has run.
     - Testbench run ``TBD-run``: handles in every cycle, with upload start and
       acknowledgement on consecutive cycles.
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
     - Testbench runs ``TBD-run``: core reset in mid-traffic with the parser,
       dispatcher and memory models reset with it, an access in the first cycle
       after the walk, and a stray retire and acknowledgement.
   * - DR-8
     - A short ring reset clears the ring side's acknowledge synchronizer while
       the core still holds the acknowledge high. The next access completes on
       the old acknowledge and returns the previous data. A short core reset
       fails in the same way from the other side.
     - Medium
     - The handshake synchronizers have no reset. Each side leaving reset waits
       until it sees the other side's signal low before it raises or serves a
       request.
     - Testbench runs ``TBD-run``: a ring reset and a core reset, each in the
       middle of a register access, then an access in the first cycle after.
   * - DR-9
     - Eight hinted uploads hold all eight fetch slots with held fetches, so a
       draw of an uncached program stalls with only 8 of 16 uploads
       outstanding.
     - Medium
     - A hint that matches a window entry is dropped and counted.
     - Testbench run ``TBD-run``: 16 uploads outstanding with a hint for each,
       then draws of other programs, which must not stall.
   * - DR-10
     - With the four bank registers carried to the east edge on their own,
       1,024 to 1,088 wires cross a 48 um cut of the south band, against about
       1,240 tracks after derating, into an 8 um output column.
     - Medium
     - Bank outputs are gated by a registered select and merged by an AND-OR
       chain along the row, so one 256-bit bus and the header reach a 20 um
       output column. The tags move to the south band, and the header macro
       gets a west channel.
     - The record of the first global-route run in ``runs/``: overflow and
       congestion map.
   * - DR-11
     - The insertion cap had no budget. From the southwest root to the sink
       centroid about 180 um away, the trunk costs at least 65 ps, and an LVT
       tree near 300 ps gives about 383 ps with the 5% late derate.
     - Medium
     - SLVT clock buffers within the 28% share, clock wires estimated on M5 or
       above, and a budget of 70 ps for the trunk, 250 ps for the tree and
       30 ps of margin.
     - The record of the first clock-tree run in ``runs/``: insertion and skew
       at SS, measured by the project's script.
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
     - Protocol model ``TBD-model`` (deadlock). Testbench run ``TBD-run``: the
       case above, ending with the acknowledgement and all five programs
       dispatched.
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
     - Protocol model ``TBD-model`` (data). Testbench run ``TBD-run``: upload
       start one cycle before, in the same cycle as, and after ``axi_arvalid``
       rises, with ``axi_arready`` held low.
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
     - Testbench run ``TBD-run``: a core reset of two ``clk`` cycles during a
       register access, then an access in the first cycle after the status
       clears.
