Shader program cache: specification
===================================

The shader program cache (``spc``) sits between the command parser and the
shader dispatcher of one graphics front end. The parser sends program handles,
which are 256-byte-aligned 40-bit addresses, and prefetch hints. The cache
looks each handle up in a 4-way, 64-set tag store. On a hit it streams the
program's 64-bit decoded header and its first four 256-bit instruction beats to
the dispatcher. On a miss it fetches the program over an AXI4 read master and
fills the entry first. Uploads that rewrite programs in memory are announced on
an upload port, and the cache keeps fetches and cached copies in order with
them. A register-ring node gives software access to control and status
registers. The GPU instantiates the block twice, once per front end.

The block is one flat level with top module ``spc``, built on ASAP7 and signed
off at SS (0.63 V, 100 C) with maximum RC and at FF with minimum RC. Every
signal, packet and register that you can see from outside is defined in
*Shader program cache: interface*.

Units
-----

=============================== ======================= ===========================================================
Unit                            Module                  Function
=============================== ======================= ===========================================================
Lookup pipeline                 ``spc_lookup``          Handle register, tag read, 26-bit compare, hit-way select,
                                                        victim select, allocation, replay, pending flag per entry
Reference counts                ``spc_refcount``        256 six-bit counters and the pinned flags
Upload ordering window          ``spc_upload``          In-flight upload addresses, fetch hold, stale marking
Miss engine                     ``spc_miss``            Eight fetch slots, AXI4 read master, header decode, fills
Program queue and output        ``spc_output``          In-order draw queue, read sequencer, bank registers,
                                                        beat merge, output buffer
Register-ring node              ``spc_ring``            Ring node, clock-domain crossing, registers, event counters
Wrappers                        ``spc_sram_*``,         SRAM macros, ICG cells and two-flop synchronizers
                                ``spc_clock_gate``,
                                ``spc_sync``
=============================== ======================= ===========================================================

``spc_refcount`` and ``spc_upload`` are instantiated inside ``spc_lookup``.
The logic was first estimated at about 44,000 cells before scan, repair and
clock-tree buffers (lookup 4,000, reference counts 13,000, miss engine 8,000,
upload window 5,000 at 16 entries, queue and sequencer 2,000, output pipeline
8,000, ring node 4,000).

The window's entry count, ``UPLOAD_WINDOW_ENTRIES``, is the sizing parameter.
It may be set from 8 to 32, which is how many uploads can be outstanding
without stalling draws, and the setting that comes nearest 50,000 synthesized
cells is taken. The first synthesis of the full design (run *trial placement*)
counted the standard cells below, at SS with LVT and RVT cells and every
register kept.

========================= =================
``UPLOAD_WINDOW_ENTRIES`` Standard cells
========================= =================
8                         34,895
16                        38,873
32                        47,653
========================= =================

No setting reaches 50,000, so ``UPLOAD_WINDOW_ENTRIES`` is 32, the top of the
accepted range, and the planned size of the block is corrected to about 48,000
synthesized cells and 13 macros. The frozen RTL synthesizes to 47,848 cells
(run record *Sign-off pass*). At 32 entries the netlist holds 9,269
registers, with 2.7% LVT cells and no SLVT. Its synthesis area is 18,697 um2,
of which about 6,700 um2 are standard cells and the rest the macros at their
Liberty area. The design is never padded or cut to meet a count.

Memories
--------

================= ===================== ===== ===================== ==========================================
Use               Macro                 Count Size (um)             Organization
================= ===================== ===== ===================== ==========================================
Tags              ``fakeram7_64x28``    4     14.63 x 6.0           One per way, word = set.
                                                                    Word: valid [27], stale [26], tag [25:0]
Decoded headers   ``fakeram_256x64``    1     16.72 x 42.0          Word = entry number
Program data      ``fakeram_256x128``   8     16.72 x 84.0          Four banks of 256 x 256 bits, each a pair
                                                                    (bits 255:128 and 127:0). Bank k holds
                                                                    instruction beat k of every entry
================= ===================== ===== ===================== ==========================================

The entry number is ``{set[5:0], way[1:0]}``. The set is handle bits [13:8] and
the tag is bits [39:14]. Each macro has one read-write port and sits behind its
wrapper (``spc_sram_tag``, ``spc_sram_header``, ``spc_sram_bank``). A read
returns the word addressed at one clock edge in the following cycle. A read
and a write of one macro never share a cycle.

The withdrawn shape ``fakeram7_256x256`` must never appear. A script builds the
memory set-up (LEF, Liberty and model lists) from the installed platform
without it, so any build that instantiates it fails at link. The macros have
typical Liberty views only. Sign-off derates them by 10%, and every figure that
rests on them is an estimate.

Pipeline and latency
--------------------

Cycle 0 is the cycle in which ``hdl_valid`` and ``hdl_ready`` are both high. A
hit on an idle cache reaches the dispatcher in six cycles.

===== ===========================================================================
Cycle Work
===== ===========================================================================
0     Handle transfer into the handle register beside the west pins
1     Tag address to all four tag macros. Pinned and pending flags and the
      counts of the set are read from flops
2     Tag data, 26-bit compare on four ways, hit-way select, victim select,
      forwarding from the two older operations. Result register
3     Bank 0 and header address from the read sequencer. Count raised. Tag write
      of an allocation. Queue and fetch pushes
4     Bank 0 data into its channel register. Header into its register
5     Beat merge into the output register at the east edge
6     ``dsp_valid`` with beat 0 and the header
===== ===========================================================================

Banks 1 to 3 are read in cycles 4 to 6, so the four beats leave on consecutive
cycles and the next program starts in cycle 7. Hits therefore stream one
program every four cycles. The lookup accepts one handle per cycle.

A hit needs valid, not stale and a tag match. Pending ways hit too, and the
draw then waits in the queue for the fill. The tag macros have one port. A tag
write (allocation, stale mark, error stale mark or the reset walk) takes it for
one cycle, and the handle lookup that would read in that cycle waits in the
handle register. A lookup reads its flags in cycle 1, while the two older
operations update theirs in cycle 3. The compare stage therefore forwards from
both of them: a tag written, or a way hit or allocated (pinned, pending, count
raised), by either older operation counts as if it had been read. The count-63
check includes those raises.

Upload lookups run in the same pipeline. ``upl_req`` is registered at its pin,
so the upload start, which the miss engine and the ``UPLOADS`` counter see,
comes one cycle after the ``upl_req`` transfer, and the new window entry is
valid one cycle after that. The upload lookup reads the tags in the first cycle
from its upload start on in which the port carries no tag write. It ranks below
the tag write of the operation in cycle 3 and below a queued error stale write,
and above replayed lookups and the handle register. Waiting upload lookups run
oldest first. An upload lookup forwards like a handle lookup, and its cycle 3
writes stale to every way that hits (valid, not stale, tag match), pending ways
included. A way that is already stale is not written again. A handle accepted
in the same cycle as the ``upl_req`` transfer, or later, is compared after that
upload's stale marks.

``hdl_ready`` is a registered output and cannot know a cycle ahead that an
upload lookup will take the tag port. A handle that was promised the port in
that cycle moves into the replay queue in its order, and ``hdl_ready`` drops
one cycle later.

A draw that cannot finish in cycle 2 is replayed in order from cycle 1,
together with the younger handle lookup that is in cycle 1 at that moment. This
happens when no way of the set can be a victim, when no fetch slot is free,
when the entry's count is 63, or when the program queue (16 entries) has no
room. The queue and fetch-slot checks count the push of the operation in
cycle 3, because ``queue_free`` and ``fetch_free`` do not include it yet. One
replay loop takes three cycles, and ``hdl_ready`` is low from the replay
decision until the last replayed lookup has passed cycle 2. Upload lookups are
never replayed. They finish and write their stale marks even while an older
draw is being replayed, because an acknowledgement waits for them.

Hints are decided in cycle 2. A hint that matches a window entry, or that
arrives while ``hint_enable`` is 0, is dropped and counted, whether it hits or
misses. A hint that misses allocates a victim and a fetch slot if both are
free, without raising a count or entering the queue, and is otherwise dropped
and counted. A hint that hits changes nothing. Hints therefore never hold fetch
slots for programs that are being uploaded.

A retire is applied to its count one cycle after its transfer. A lower in
flight is not forwarded into cycle 2, so a draw held at the count limit can be
replayed once more than the retire needs.

The main paths were estimated by hand at SS. The 900 MHz cycle leaves
1,076 ps after the 35 ps setup uncertainty, and the 1.0 ns cycle of the
1.0 GHz speed grade leaves 965 ps. Run *trial placement* met the 900 MHz clock
after placement with a worst setup slack of +83.3 ps at SS (ideal clocks, 5%
derates, 10% on the SRAMs), and +15.1 ps after global route. The table gives
the hand estimates beside the worst path of each kind on the layout that both
grades ship (run record *Speed grade 1.0 GHz*), timed by the layout tool at SS
and 1.0 ns on sign-off's parasitics. The data path runs from the clock pin of the launching
register or SRAM to the capture pin, so it holds the clock-to-output time, the
cells and the wires. At 1.111 ns every slack is 111 ps larger. The hand figures
and every figure through an SRAM are estimates, because the SRAM views are
typical only.

=============================================== ======== ========== =============
Path                                            Estimate Data path  Slack, 1.0 ns
=============================================== ======== ========== =============
Tag read, 26-bit compare, hit-way select        700 ps   785.1 ps   +103.0 ps
Bank register to output register                490 ps   607.6 ps   +269.7 ps
Pinned-flag read over 256 entries               625 ps   554.6 ps   +374.0 ps
Count raise and retire decode                   560 ps   660.9 ps   +255.2 ps
Sequencer to bank address, with hold buffers    790 ps   640.4 ps   +266.2 ps
Lookup address compare into ``hdl_ready`` and   --       846.9 ps   +80.1 ps
the victim masks
Upload-window address compare                   --       848.2 ps   +74.4 ps
Fetch-slot address compare into ``hold_q``      --       843.5 ps   +58.6 ps
=============================================== ======== ========== =============

The three 40-bit address compares were left out of the hand estimate. In
release 1.0 they were the five worst setup paths, all within 4 ps of +104 ps at
1.111 ns, and they missed 1.0 ns by up to 7.2 ps. The layout that all three grades
ship meets 0.909 ns because every stage of the flow, from synthesis on, is
constrained at that period. On it, at 0.909 ns, the worst setup path is the
AXI read-valid input into its clock gate (+38.8 ps), the worst register path
the upload-window compare (+49.4 ps) and the tag read path keeps +90.1 ps
(section Release 1.4).

Ordering rules
--------------

These rules are a protocol between the lookup pipeline, the miss engine and the
upload window.

* A draw hit raises the entry's count. A miss allocates a victim, writes its tag
  valid and not stale, marks it pending, raises the count (draws only) and
  claims a fetch slot.
* Victim select skips every way that is pinned (count not zero) or pending,
  including the raises and allocations of the two older operations. It takes an
  invalid way first, then a stale one, then the least recently allocated.
* The dispatcher receives programs in handle order. A draw that waits for a
  fill holds back the draws behind it.
* An upload start takes a window entry. Its lookup marks every way that holds
  the address stale at once. A stale way never hits, so a later draw misses and
  allocates a new way. A pending way that was marked stale keeps its pending
  flag, and the draws queued on it still wait for its fill.
* A fetch slot compares its address with every window entry, and with the
  upload start of the same cycle, in every cycle until it raises
  ``axi_arvalid``. It waits while any of them matches. The slot's address is
  loaded one cycle before ``axi_arvalid`` rises and is checked once more in
  that cycle. Once raised, ``axi_arvalid`` stays high until it is accepted, and
  the fetch counts as issued from its first cycle.
* An upload start that matches an issued fetch marks that slot for refetch,
  unless the last write of the fill falls in the same cycle or earlier. The
  slot takes and discards the rest of the burst, waits until no window entry
  matches, and issues the burst again. An upload start in the cycle of the last
  fill write, or later, lets the fill complete with the old program, and the
  upload lookup then marks the entry stale. No program is therefore filled with
  data read after an overlapping upload start, and a draw accepted before the
  upload may be served the old or the new program.
* An upload acknowledgement is taken only while no upload lookup waits, and
  never in the cycle after an ``upl_req`` transfer. It frees the lowest-numbered
  window entry with its address. Every entry of that address has run its lookup
  by then, so the entries are interchangeable and this is the same as freeing
  the oldest. An acknowledgement that matches nothing is dropped and sets a
  sticky error. This includes an acknowledgement in the same cycle as the
  ``upl_req`` of its own upload, whose entry does not exist yet.
* A retire lowers the count one cycle after its transfer. A retire that finds
  the count at zero is dropped and sets a sticky error. The zero check uses the
  count before the cycle, so a stray retire in the cycle of a raise of that
  entry is dropped and the raise still applies. A raise and a lower of one
  entry in one cycle leave the count unchanged.
* An AXI error response on any beat makes the fill an error fill. When its last
  write is done, the lookup writes the entry's tag stale and then clears the
  pending flag, and ``dsp_error`` is set on every program streamed from the
  entry. A lookup that read the tag in the cycle before that stale write can
  still hit the entry. It is still pending then, so the draw waits and gets the
  error program with ``dsp_error`` set.

Two Murphi models in ``protocol/`` check these rules for ownership, data, order
and deadlock. One models the messages between the units, and one the lookup
pipeline, cycle by cycle, with the forwarding and replay above. ``make model``
runs them outside CI, each model within five minutes. In the last run all
fifteen of their runs gave the expected result. The four full runs pass every
check, and each of the eleven runs that breaks one rule stops on its
counterexample. *Protocol models* gives the sizes, the run times, the results,
the rules that the models needed and what they leave out.

Fills
-----

Each fetch is one AXI burst of five 32-byte beats at the handle address. The
AXI ID is the slot number. Beat 0 is the raw header, which the miss engine
decodes and writes to the header macro. Beats 1 to 4 are written to banks 0 to
3 at word = entry number. A fill write uses a bank in any cycle in which the
read sequencer is not reading it, and otherwise waits one cycle. A beat that
arrives while an earlier write waits goes into a skid register, and
``axi_rready`` is lowered until the skid register is empty again. When the last
write is done, the lookup clears the entry's pending flag.
An error fill first writes the entry's tag stale. A slot returns to the free
count in the cycle in which its completion is sent to the lookup.

Every burst must return five beats. The miss engine counts the beats of each ID
and ends the fill on ``axi_rlast``, so a burst of another length breaks the
fill. That is an AXI violation by the slave, and the block does not guard
against it. Each beat with an error response sets ``STATUS.AXI_ERROR``, also a
beat of a burst that is being discarded for a refetch. The discarded burst's
errors do not carry into the refetched fill.

A beat is stray when no AR transfer with its ID is waiting for its last beat.
Each slot has a burst-open flag for this, set in the cycle after the slot's AR
transfer, cleared when its last beat is taken and cleared by a core reset. The
slot's busy and issued flags cannot serve, because a slot still reads busy and
issued, with a beat count of 0, for up to three cycles after its last beat
while its fill drains, which is also the state of a slot that waits for its
header. A beat in the cycle of its ID's AR transfer is stray, since the flag is
not yet set. The miss engine takes a stray beat into its R register as usual
and stops it there. It reaches no slot, write register or error flag, and sets
``STATUS.STRAY_BEAT`` directly, without the event register that the other
sticky errors pass. Release 1.2 has no such flag and takes a stray beat as the
next beat of its ID's slot.

Clocks, resets and modes
------------------------

============ ============ ========================= ===========================================
Clock        Port         Period                    Notes
============ ============ ========================= ===========================================
``clk``      ``clk``      1.111 ns (900 MHz)        Enters at the southwest corner. 1.0 ns
                                                    (1.0 GHz) and 0.909 ns (1.1 GHz) in the
                                                    speed grades
``ring_clk`` ``ring_clk`` 5.0 ns (200 MHz)          Asynchronous to ``clk``
============ ============ ========================= ===========================================

The 1.0 GHz and 1.1 GHz speed grades change only the core clock period. Every
other target stands, the port budgets in picoseconds included, and the macro
powers for the IR analysis scale with the clock (section Power grid). One
layout, built for 0.909 ns, ships all three grades.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at 10 ns with
``scan_en`` high. Setup uncertainty is 35 ps and hold uncertainty 8 ps in every
mode. Hold is also met at FF.

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each passes a
two-flop synchronizer in its own domain and drives a synchronous reset, because
no ASAP7 scan flop has an asynchronous one. Each must be held low for at least
two cycles of its own clock. A core reset clears all cache state and then
starts a 64-cycle walk that writes every tag word invalid. No core port is ready
until the walk ends, and every core port is ready at most 72 ``clk`` cycles
after ``rst_n`` rises (the four-state check of run *trial placement* measured
67). A ring reset alone clears the ring node and leaves the cache running. It
takes effect within four ``ring_clk`` edges after ``ring_rst_n`` falls, and the
node serves packets again from the fourth edge after it rises.

A core reset is valid only when the core-domain neighbours are reset with it or
are quiet: no AXI burst outstanding, no upload outstanding and no unretired
entry at the dispatcher. A stray retire or acknowledgement after a reset is
dropped and sets a sticky error.

The registers live in the core domain and are reached through a four-phase
request and acknowledge handshake. Two-flop synchronizers without reset carry
the request, the acknowledge and the core-reset status. Each side leaving reset
waits until it sees the other side's signal low before it raises or serves a
request. The core-reset status stays asserted until the walk has ended and the
core sees the request low, so even a two-cycle core reset is seen by the ring
side. This needs a walk of at least about 17 ``clk`` cycles, which the 64-cycle
walk meets. While the core is in reset, the node answers every access with an
error response. A captured response waits two ring cycles before it is sent,
so that a core reset just before the capture turns it into an error response.
The data held across the crossing is qualified by the handshake and bounded by
``set_max_delay`` of one ``clk`` period. The held request registers have no
reset, so a ring reset during the core's capture cannot change them.

Floorplan
---------

The core is a 1.5:1 rectangle, wider than tall, sized for 53% utilization of
standard-cell plus macro area, with tap cells left out. The floorplan script
sized it from the synthesized netlist until RTL freeze. The outline is now
frozen at 573 rows by 4,298 sites (section RTL freeze), and the floorplan
check holds the netlist to 53% within half a point of it. The ratio and the utilization apply to the
core. The die adds a margin of 3.24 um on the west and east and 2.16 um on the
north and south, which keeps the same ratio.

=========================== ================================================= ===============
Size                        Derivation                                        Value
=========================== ================================================= ===============
Macro area                  8 x 1,404.48 + 702.24 + 4 x 87.78                 12,289.2 um2
Core height                 573 rows of 0.27 um                               154.71 um
Core width                  1.5 x height, 4,298 sites of 0.054 um             232.092 um
Core area                   232.092 x 154.71                                  35,907 um2
Utilization                 floorplan check, taps left out                    52.95%
Cell area                   0.5295 x 35,907 - 12,289.2                        about 6,720 um2
Die                         core plus margins                                 238.572 x 159.030 um
Data row height             ``fakeram_256x128`` height                        84.0 um
South band                  row's south edge above the core's, on the         51.84 um
                            2.16 um macro grid
Fill strip                  154.71 - 51.84 - 84.0                             18.87 um
Bank tile                   16.72 + 10 + 16.72                                43.44 um
Data row width              10 + 16.72 + 4 x 43.44, with 0.072 um gaps at     200.93 um
                            the macro backs and snapping to sites
Output column               232.092 - 200.93, at least 20 um                  31.16 um
Tag column                  four macros on a 6.48 um pitch                    14.63 x 25.44 um
=========================== ================================================= ===============

Macro rows are placed on a 2.16 um grid from the core's south edge, the common
multiple of the 0.27 um row and the M4 pin pitch, so that the fakeram pins lie
on M4 tracks. The data row therefore sits 0.6 um lower than the 18 um fill
strip alone would put it. The macro backs keep a gap of 0.072 um, the M4
spacing of wide metal between their obstructions.

The nine macros of the row take 150.48 um and the output column at least 20 um,
which leaves 61.2 um for the five pin channels, or 12.2 um each at most. The
channels are 10 um wide, and the rest of the width goes to the output column.
A bank channel (840 um2) holds the bank's read register (256 scan flops,
93 um2), its clock gate, the write-data drivers (19 um2) and about five hold
buffers on each of the 276 macro inputs (80 um2). That is about 190 um2, or 23%
of the channel, which leaves room for the halos and repair. The floorplan
script stops if the output column would be narrower than 20 um. That happens
for a core narrower than about 221 um, or less than about 5,000 um2 of cells.

::

   north: axi_*, upl_*
   +-------------------------------------------------------------------------+
   | fill strip: miss engine, R and AR registers, header decode     18.6 um  |
   +----+-----+----+--+----+----+--+----+----+--+----+----+--+----+---------+
   | ch | HDR | A0 |ch| B0 | A1 |ch| B1 | A2 |ch| B2 | A3 |ch| B3 | output  |
   |    |     |  data row, 84 um, AND-OR merge along its south edge |         |
   +----+-----+-----------------------------------------------------+ column  |
   | tags, lookup | window | reference counts | queue, sequencer    |  31 um  |
   +-------------------------------------------------------------------------+
   west: hdl_* (south end)                           east: dsp_*, ret_*
   south, from the west end: rst_n, clk, ring_rst_n, ring_clk, scan_*, ring_*

* Each bank tile is macro A (``MY``) and macro B (``R0``). The macro pins are
  all on one edge (M4), so their pin edges face the shared channel. Macro backs
  face each other between tiles, 0.072 um apart.
* The header macro sits at the west end of the row (``R0``) under the fill
  strip, where the header decode writes it. Its pins face a 10 um west channel
  that holds its read register and write drivers, and the 41 um below it holds
  cells.
* The four tag macros stand in a column (``MY``) 10 um in from the west edge of
  the south band, centred in its height on the macro grid. The handle registers
  sit west of them beside the handle pins, and their pins face east to the
  lookup logic.
* Each macro has a halo of 2 um on its pin edge, which keeps that edge free, and
  1 um on the other edges.
* The fill strip carries AXI data east and west, and into each channel from the
  north.
* Each bank register's output is gated by a select bit registered beside it.
  The four are merged by an AND-OR chain that runs east along the row's south
  edge, so one 256-bit read bus, with the 64-bit header bus beside it, reaches
  the output column.
* The output pipeline is the column along the east edge, and the dispatch pins
  spread over the whole edge.
* Every port has its register within a few microns of its pin.
* Macros are ``R0`` or ``MY`` only and sit on the placement grid. Signals route
  on M1 to M7.

Square derivative
~~~~~~~~~~~~~~~~~

``spc_sq`` lays out the same synthesized netlist in a square outline of the
same core area, for a top level with a square slot. Its settings file sets
only what differs from the product: the outline, an aspect ratio of 1 and the
header macro's place. The floorplan script is the product's and finds every
macro by its cell and instance path. Because the script scales the west and
east margins by the aspect ratio, the square gets 2.16 um on every side.

=========================== ================================================= ===============
Size                        Derivation                                        Value
=========================== ================================================= ===============
Core                        702 rows of 0.27 um, 3,510 sites of 0.054 um      189.54 x 189.54 um
Core area                   189.54 x 189.54, the product's +0.05%             35,925 um2
Utilization                 floorplan check, taps left out                    53.02%
Die                         core plus 2.16 um on every side                   193.860 x 193.860 um
Data row                    the product's row of four bank tiles              84.0 um tall
Fill strip                  189.54 - 86.40 - 84.0                             19.14 um
South band                  row's south edge above the core's, on the         86.40 um
                            2.16 um macro grid
Row start                   the 1 um back halo, snapped to sites              1.026 um
Data row width              4 x 43.44, with 0.072 um gaps at the macro        174.10 um
                            backs and snapping to sites
Output column               189.54 - 1.026 - 174.10, at least 12 um           14.42 um
Header macro                16.72 x 42.0 um, ``MY``, 10 um channel to the     x 164.970,
                            east edge, 20 um below the row                    y 25.920 um
Corridor                    row's south edge to the header's top              20.64 um
Tag column                  four macros on a 6.48 um pitch, 10 um from the    14.63 x 25.44 um
                            west edge, centred in the band
=========================== ================================================= ===============

Four tiles of 43.44 um need 174.1 um of the 189.5 um width. With the header
macro and its 10 um channel the row would need 200.9 um, so the header leaves
the row. Two rows of tiles would take 168 um of the 189.5 um height and leave
no band for the logic, so the row stays one row. It starts at the west edge,
and the 14.4 um left at the east end is the upper part of the output column.
The floorplan script stops below 12 um there, because the header half and part
of the data half of the output pipeline now sit in the south band.

The header macro sits at the east end of the south band, pins east. Its read
register and the ``dsp_header`` output registers share the 10 um channel
beside the east edge, where the ``dsp_header`` pins lie (21.8 to 55.1 um), so
the header register reaches the output register in cycle 5 within the
channel. The miss engine's header writes come down the east end from the fill
strip, about 110 um. The macro's top stays 20 um below the row, which leaves
the corridor that the merged 256-bit read bus takes east to the output column.

::

   north: axi_*, upl_*  (390 pins over 189.5 um)
   +-------------------------------------------------------------+
   | fill strip: miss engine, R and AR registers       19.1 um   |
   +----+--+----+----+--+----+----+--+----+----+--+----+---------+
   | A0 |ch| B0 | A1 |ch| B1 | A2 |ch| B2 | A3 |ch| B3 | output  |
   |    data row, 84 um, AND-OR merge along its south edge        |
   +-------------------------------------------------------------+
   |        corridor: merged read bus east, 20.6 um     |        |
   | tags, lookup | window | reference counts | queue   |ch| HDR |
   |                                                    |  |     |
   | south band, 86.4 um                                +--+-----+
   +-------------------------------------------------------------+
   west: hdl_* (south end)              east: dsp_*, ret_* (342 pins)
   south, from the west end: rst_n, clk, ring_rst_n, ring_clk, scan_*, ring_*

* The tag column, the handle pins (3.9 to 58.2 um up the west edge) and the
  handle registers keep the product's places in the south-west.
* The pin sides, the order along each edge, the clock entry at the south-west
  corner and ``rst_n`` at the west end of the south edge are the product's. The
  north edge carries 390 pins at 0.48 um and the east edge 342 pins at about
  0.52 um, each with its corridor to the edge, and the routing obstructions
  along each die edge are kept.
* The bank channels, halos, macro grid and back gaps are the product's.

Clock tree
----------

``clk`` enters at the southwest corner, and most loads sit in the far half: the
nine macros of the row, the channel registers, the fill strip and the output
column. A buffered trunk of BUFx16f cells on M6 and M7 runs from the pin
toward the centroid of the far-half sinks, and the tree builder works below
it. The trunk is 0.16 um wide at the wide-metal spacing of 0.072 um, because
the kit allows no width between 0.032 um and 0.16 um on those layers, so a
double-width rule is drawn at the default width. The SRAM clock pins hang on the register tree, not on a
separate macro tree, because a macro tree of its own lands them far from the
flops that they exchange data with and costs hold buffers. Since release 1.3
each SRAM's sink on the tree is its clock gate. The gate takes the place of the
last buffer of the macro's chain, and the chain is evened out at the macro pin
against the middle of the registers' arrivals, the gate's 48 ps counted in.
A chain hangs only on a leaf net of the tree, one that drives no other clock
buffer, because its load on a net higher up slows the whole subtree below.
The middle of the span, not the mean, is the aim, because the skew limit spans
every sink (run record *Speed grade 1.1 GHz*). Clock buffers
are SLVT, within the 28% share, and clock wires are estimated on M5 or above.

Insertion delay must stay at or below 350 ps and skew at or below 80 ps,
measured at SS with the 5% late derate over every ``clk`` sink, macro clock
pins included. The budget is 105 ps for the trunk, 225 ps for the tree and
20 ps of margin.

The trunk's share was 70 ps until release 1.0. The first clock-tree run (run
record *First clock tree*) measured 269.3 ps of insertion and 34.2 ps of skew,
with 79.3 ps in the trunk, on the layout tool's own estimate of the wires. That
estimate gives each net a star without coupling capacitance. On the kit's
extraction rules, with coupling, the final database of release 1.0 took
100.9 ps in the trunk at SS, and release 1.0.1 moved the shares to 105 ps for
the trunk and 215 ps for the tree. The trunk's length is set by the southwest
clock pin and the far-half centroid, and its width by the kit's gap between
0.032 um and 0.16 um, so a shorter trunk would need a different floorplan.

The layout of release 1.1, built for 1.0 ns, took 109.8 ps in the trunk and
215.9 ps below it at SS, with the header SRAM's clock pin the latest sink, and
the shares moved to 112 ps for the trunk and 218 ps for the tree. Releases 1.2
and 1.2.1 took 101.6 ps and 193.6 ps.

Release 1.3 hangs each SRAM behind its own clock gate and gives the register
gates of the reference counts their own subtrees, so most sinks now sit
behind one more buffer stage. Its layout takes 100.7 ps in the trunk and
218.6 ps below it, and its latest sink is a register of the miss engine. The
shares therefore move to 105 ps for the trunk and 225 ps for the tree, with
20 ps of margin. Release 1.4 hangs the SRAM chains on leaf nets only, and its
layout for 0.909 ns takes 90.1 ps in the trunk and 183.6 ps below it. The
table gives the split of that layout (``make clock-split`` on the hand-off
extraction, run record *Speed grade 1.1 GHz*). The trunk is the late arrival
at the output of its last buffer, ``clock_trunk_1``.

============== ======= ============ ============
Part           Budget  Final, SS    Final, FF
============== ======= ============ ============
Trunk          105 ps  90.1 ps      64.0 ps
Tree           225 ps  183.6 ps     123.9 ps
Margin         20 ps   76.3 ps      162.1 ps
Total          350 ps  273.7 ps     187.9 ps
============== ======= ============ ============

Every part meets its share. Skew is 52.2 ps at SS and 42.8 ps at FF, against
the 80 ps limit. Release 1.3 took 100.7 ps in the trunk and 218.6 ps below it,
with 46.2 ps of skew.

``ring_clk`` drives only the ring node beside the south pins. It has no
insertion cap of its own.

The square derivative keeps the clock entry, the trunk and the tree builder's
settings. Its farthest sinks, the bank channels and the output column in the
north-east, lie about 380 um from the clock pin by Manhattan distance, against
387 um in the product, so the same budget holds. On its layout for 1.111 ns
the clock takes 97.2 ps in the trunk and 183.8 ps below it at SS, 281.0 ps in
all with 40.2 ps of skew over every sink (``make sq-clock-split``, run record
*Square derivative*).

Power grid
----------

M1 and M2 carry the rails. Straps of each net run on M5 and M6 every 5.4 um,
on M7 (0.544 um wide) every 10.8 um, on M8 over every M6 strap, and on M9
every 21.6 um. M8 and M9 carry power alone, and the block's supply pins are
the M9 straps. Each SRAM gets M5 straps that meet its M4 supply pins, every
3.6 um on the data and header macros and every 1.8 um on the tag macros,
whose current density is the highest in the block. The M7 straps are spaced
so that every tag macro has one of each net over it; they take about 13% of
M7's tracks.

Static IR drop must stay at or below 3% of the supply on each rail. The budget
uses the SS supply, 0.63 V, which gives 18.9 mV. That is tighter than 3% of the
0.7 V nominal supply (21 mV). The macro currents at full rate follow from the
given powers at 0.63 V, and the 1.0 GHz speed grade scales the powers with its
clock. The standard-cell current comes from the workload run at sign-off, at
each grade's own period. The table gives the power and current of each macro
and the totals of all 13.

======================= ===== =================== ===================
Macro                   Count 900 MHz             1.0 GHz
======================= ===== =================== ===================
``fakeram_256x128``     8     1.6 mW, 2.54 mA     1.78 mW, 2.83 mA
``fakeram_256x64``      1     0.9 mW, 1.43 mA     1.0 mW, 1.59 mA
``fakeram7_64x28``      4     0.2 mW, 0.32 mA     0.23 mW, 0.37 mA
All macros, in total    13    14.5 mW, 23.02 mA   16.16 mW, 25.65 mA
======================= ===== =================== ===================

The sign-off IR analysis counts each macro twice. It takes the macro's own
Liberty power and adds the figure above to it, so the analysis is pessimistic.
For a tag macro the Liberty view gives 1.345 pJ on each clock edge (2.42 mW at
900 MHz) and 0.13 mW of leakage, and with the 0.2 mW added that comes to the
2.8 mW, or 3.9 mA, that the analysis draws (run record *Power grid fix*). The
grid is sized for that larger current. The 3% is the limit for the whole supply path, and the drops of the chip's
levels add, so the block may use only part of it. The block's drop is
measured from its M9 pins, and what it leaves of the 3% is the share of the
GPU top's path from its bumps to those pins (*Shader program cache:
integration notes*, section Power).

The square derivative keeps the layers, widths and pitches, and at the M7
pitch every tag macro has a strap of each net over it there too. A new top
level has not yet budgeted its own grid, so the derivative's limit is half of
the 3%, 1.5% of the supply, with the 900 MHz macro figures above. Its drop is
0.84% on VDD and 0.73% on VSS (run record *Square derivative*).

Scan, clock gating and threshold voltage
----------------------------------------

There are 16 muxed scan chains. Chains 0 to 14 hold the ``clk`` flops, balanced
by length, and chain 15 holds the ``ring_clk`` flops. Flops are swapped to scan
flops after the floorplan and stitched by location after a first global
placement. No chain ends on a synchronizer's first stage. ASAP7's scan flop has
only an inverted output, so the data inverts along a chain. The chain lengths
are set when the chains are stitched. In run *trial placement* chains 0 to 14
hold 608 or 609 flops each and chain 15 holds 142.

Clock gates are ASAP7 ICG cells behind ``spc_clock_gate``, with SE tied to
``scan_en``. They gate the bank registers, the output buffer, the fill
registers, each window entry, each fetch slot, each row of 16 reference
counters and the clock pin of every SRAM.

Each SRAM has a gate of its own, enabled by its ``ce_in``, so that the macro
sees a clock edge in exactly the cycles in which ``ce_in`` is high. The enable
comes from the tag port's arbiter, the read sequencer and the fill write, all
one or two gates from a register, because the gate's setup comes earlier than
the macro pin's by the gate's delay. The clock-tree stage sizes these 13 gates
as ICGx4 in SLVT, like a clock buffer, and hangs each on the register tree in
place of the last buffer of its macro's chain (section Clock tree). The saving
rests on the kit's SRAM model, which charges its clock energy on both edges of
every cycle that the pin sees. A production memory's data sheet sets the real
figure.

A row gate of the reference counts is enabled by the core reset, a raise in
its row or a retire in its row, each from a register, so every load of the
row's 96 flops passes the gate. The lookup pipeline's registers are not gated,
because the replay queue reads the C2 and C3 registers in cycles in which their
stage holds no valid operation.

Synthesis maps to LVT and RVT. SLVT is used only where timing needs it, clock
buffers included, and must stay at or below 28% of instances.

RTL freeze
----------

The RTL is frozen from the commit that fixes the outline. The first full pass
(run record *First full pass*) called for no RTL change: every functional,
logic and timing check of the sign-off run passed, and its failures lie in the
power grid. Coverage over all testbench runs is above the 90% bar for lines
and branches. The outline that 53% utilization gave is:

================ ======================== ==============
Item             Value                    Area
================ ======================== ==============
Die              238.572 x 159.030 um     37,940 um2
Core             232.092 x 154.710 um     35,907 um2
================ ======================== ==============

After the freeze, an RTL change needs a reason from a report, a review or a
failing test, and goes into the run records with that reason.

Release 1.2.1
-------------

Release 1.2.1 corrected the handling of stray read beats (section Fills) as a
metal-only change on the base layers of release 1.2. The change added nine
flops, one burst-open flag in each of the eight fetch slots and ``STATUS[3]``,
and kept the name of every existing register. ``ID`` reads ``32'h5350_4302``,
whose low byte is the revision. Its patches, configurations and views are in
the commit of release 1.2.1, and run record *Metal-only ECO* gives the logic
and the testbench cases that cover it.

Release 1.3
-----------

Release 1.3 carries the stray-beat change in the RTL and testbench, with the
function and ``ID`` of release 1.2.1, and is built on new base layers whose
job is power. It adds the SRAM clock gates and the row gates of the reference
counts (section Scan, clock gating and threshold voltage). Latency, interval
and every port cycle are unchanged, and so are the outline, the pins, the pin
order, the clock entry and the M9 supply straps: ``make check-footprint``
holds the hand-off abstract and pin order to those of release 1.2.1. Two
patches in ``tests/cases/stray_beat`` take the change out of the RTL again
(the 1.2 RTL) or replace it with one that takes a slot's busy state for its
burst, and the testbench's stray-beat cases must fail on both. The metal-only
ECO stage (``flow/metal_eco.tcl``) stays for the next metal change on the 1.3
base layers. Run record *Power recovery* gives the measures and their savings.

Release 1.4
-----------

Release 1.4 adds the 1.1 GHz speed grade on new base layers built for
0.909 ns, and ships one layout for all three grades. The function, the ports
and their cycles, ``ID``, the register map, the outline, the pins, the pin
order, the clock entry and the M9 straps are those of release 1.3, and the
abstract is still that of release 1.2.1. No RTL changed: timed at 0.909 ns,
the release 1.3 layout missed only at three upload address inputs, which go
straight into their registers, and every register path kept at least
+24.5 ps (run record *Speed grade 1.1 GHz*). The layout of release 1.4 keeps
+38.8 ps at 0.909 ns and +6.1 ps of hold at FF.

Port windows
~~~~~~~~~~~~

A port's budget counts from the mean clock arrival at the registers. An input
with a budget of B at 0.909 ns leaves 909 ps - B - 35 ps of uncertainty for
the path inside the block, less the early derate of its capture clock (about
5% of a 230 to 250 ps arrival, 12 ps) and the gap between its capture
register and the mean. A 600 ps input so keeps about 260 ps for its input
buffer, wire and hold cells. At FF the same path must be at least as long as
the capture clock's lateness over the mean arrival, plus the 8 ps of hold
uncertainty, the FF late derate on the capture clock and the flop's hold
time, which comes to 33 to 55 ps at FF on every input class. A hold cell gives
about twice its FF delay at SS, so each input class has room between the two
bounds, and a hold cell beyond the FF need costs setup. The routed ECO stage
therefore takes out, or makes smaller, each hold cell on a path within 100 ps
of setup that keeps 12 ps of hold at FF without it (``flow/eco.tcl``), and
``make port-windows`` reports each class's window. Routing obstructions 0.2 um
deep along each die edge, on the layers beside the edge's pin layer, keep
other nets out of the pins' corridors, so that the abstract stays that of
release 1.2.1.

The compares
~~~~~~~~~~~~

Handles and window addresses carry bits [39:8], so each address compare is
32 bits wide and takes 13 to 16 stages, about 670 to 720 ps at SS. They stay
combinational in release 1.4. If a later change must take one out of the
critical cycle, it does so only as match flops, which the pipeline model
checked (*Protocol models*, run ``pipeline-match-flops``):

* Each window entry keeps one match flop for each fetch slot. A slot is held,
  with ``axi_arvalid`` not raised, while any of its flops is set in a valid
  entry.
* A flop is written only in the cycle in which its entry or its slot is
  written, and is never registered again from the stored addresses. The
  registered upload start (cycle U + 1) compares the new entry's address with
  every busy slot, one whose burst is outstanding included. An allocation
  compares the new slot's address with every valid entry. When an entry and a
  slot are written in one cycle, their two addresses are compared with each
  other. A freed entry's flops hold no slot.
* A new entry's flops act only from U + 2, so no fetch raises ``axi_arvalid``
  in the cycle of any upload start, whatever its address.
* The compare at the entry's write also sets the refetch mark of a slot whose
  ``axi_arvalid`` is high or whose burst is outstanding. The mark is kept in a
  flop of its own until the burst drains, because the acknowledgement clears
  the match flops.

Each rule has a model run that breaks it and gives a counterexample, and
``tests/cases/match_flops/old_contents.patch`` forms the fetch slot's match
from the old contents in the RTL, which the upload-fetch case
(``tb/cases/spc_upload_fetch_tb.sv``) catches.

Derates
~~~~~~~

The 5% late derate on a compare's own 680 to 720 ps of cells and wires costs
about 33 ps. The derates on the launch and capture clocks cost about 45 ps
against a compare path at release 1.3's insertion, and the pessimism removal
gives back the part that the two clock paths share, the trunk and the upper
tree, so the unshared clock paths cost at most about 25 ps. Hanging the
registers of one compare on one branch would therefore win at most about
20 ps, and a compare split over two cycles must budget the data derate in
each part.

The tag path
~~~~~~~~~~~~

The tag read, 26-bit compare and hit-way select stay in one cycle. On the
release 1.3 layout at 0.909 ns the worst of them kept +105.8 ps, and on the
release 1.4 layout +90.1 ps, through an SRAM whose only timing view is
typical, derated by 10%.
