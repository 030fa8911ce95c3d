Shader program cache: interface
===============================

The cache has five interfaces in the ``clk`` domain (handle, dispatch, retire,
AXI4 read and upload), a register-ring port in the ``ring_clk`` domain, and
clock, reset and scan pins. This document gives what you see at every port and in every
register, fully enough to verify the block from its pins. The design itself is
described in *Shader program cache: specification*.

Conventions
-----------

Core ports are sampled at the rising edge of ``clk`` and ring ports at the
rising edge of ``ring_clk``. Both clocks run continuously at their rated
periods, given in *Shader program cache: specification* (section Clocks, resets
and modes). Stopping either is not supported. A transfer takes place in every
cycle in which a port's valid and ready are both high, and the block does not
require you to hold an input payload steady while its ready is low. Every input
goes into a register first and every output comes from a register, so no output
depends on an input in the same cycle. Once ``dsp_valid`` or ``axi_arvalid`` is
high, it stays high with a stable payload until the transfer. A payload output
is undefined while its valid is low, except for the constant AXI fields. This
includes ``ring_out_data``, which is not cleared in an empty slot.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 16 8 56 20

   * - Interface
     - Edge
     - Signals
     - Clock
   * - Handle
     - West
     - ``hdl_valid``, ``hdl_ready``, ``hdl_addr[39:8]``, ``hdl_prefetch``
     - ``clk``
   * - Dispatch
     - East
     - ``dsp_valid``, ``dsp_ready``, ``dsp_data[255:0]``, ``dsp_header[63:0]``,
       ``dsp_entry[7:0]``, ``dsp_last``, ``dsp_error``
     - ``clk``
   * - Retire
     - East
     - ``ret_valid``, ``ret_ready``, ``ret_entry[7:0]``
     - ``clk``
   * - AXI4 read
     - North
     - ``axi_arvalid``, ``axi_arready``, ``axi_araddr[39:0]``, ``axi_arid[2:0]``,
       ``axi_arlen[7:0]``, ``axi_arsize[2:0]``, ``axi_arburst[1:0]``,
       ``axi_rvalid``, ``axi_rready``, ``axi_rdata[255:0]``, ``axi_rid[2:0]``,
       ``axi_rresp[1:0]``, ``axi_rlast``
     - ``clk``
   * - Upload
     - North
     - ``upl_req_valid``, ``upl_req_ready``, ``upl_req_addr[39:8]``,
       ``upl_ack_valid``, ``upl_ack_ready``, ``upl_ack_addr[39:8]``
     - ``clk``
   * - Ring
     - South
     - ``ring_in_valid``, ``ring_in_data[47:0]``, ``ring_out_valid``,
       ``ring_out_data[47:0]``, ``ring_node_id[5:0]`` (static strap)
     - ``ring_clk``
   * - Clock and reset
     - South
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     - resets asynchronous
   * - Scan
     - South
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - both, in ``shift`` mode

Timing budgets
--------------

Each budget binds both the inputs and the outputs of its interface. It is the
part of the cycle used outside the block, measured from the mean clock arrival
at the block's registers, with minimum delays of zero. The block's part is the
period less the budget and the 35 ps setup uncertainty. Inputs are driven by
``BUFx4_ASAP7_75t_R`` and outputs see 10 fF.

================================== ============== ================
Ports                              Outside        Inside
================================== ============== ================
``hdl_*``                          400 ps         676 ps
``dsp_*``                          450 ps         626 ps
``ret_*``                          500 ps         576 ps
``axi_*``, ``upl_*``               600 ps         476 ps
``ring_in_*``, ``ring_out_*``      2.0 ns         2.965 ns
================================== ============== ================

``ring_node_id`` is a static strap, ``rst_n`` and ``ring_rst_n`` are
asynchronous, and the scan ports are timed in ``shift`` mode only. ``scan_en``
must be low in ``func`` mode. ``scan_out`` is tied low in the RTL and carries the
last flop of each chain once the chains are stitched.

Handle port
-----------

A transfer with ``hdl_prefetch`` low is a draw, and with it high a prefetch
hint. The program address is ``{hdl_addr[39:8], 8'h00}``, the set is
``hdl_addr[13:8]`` and the tag is ``hdl_addr[39:14]``. A hint never produces a
program on the dispatch port.

``hdl_ready`` is a registered output. After the reset walk it falls only while
a handle is held (accepted in the cycle before, or still waiting for the tag
port) and cannot read the tags in the next cycle, or during a replay. The
causes are these:

* A tag write takes the tag port: the allocation of a draw or a hint in its
  cycle 3, the stale marks of an upload lookup that hits, or the stale write of
  an error fill.
* An upload lookup waits for the tag port. With ``upl_req`` transferred in
  cycle U, ``hdl_ready`` can still be high in cycle U + 1, and the handle that
  was promised the port is held back in its order. ``hdl_ready`` is then low
  from cycle U + 2 until the upload lookup and the held handles have read.
* A draw is replayed. ``hdl_ready`` is low from the cycle after the failing
  draw's cycle 2 until the last replayed lookup has passed its cycle 2. One
  replay loop takes three cycles, and the draw is replayed until it can finish
  (a retire lowers a count of 63, a fetch slot or queue entry frees, or a way
  of the set can be a victim).

The exact cycles of ``hdl_ready`` within these causes are free, and a testbench
should not predict them. Every accepted handle takes effect once, in the order
of acceptance, however often it is replayed.

Dispatch port
-------------

Each draw produces one program of four beats, in handle order. No beat of
another program comes between them.

================ ============================================================
Signal           Beat k (k = 0 to 3)
================ ============================================================
``dsp_data``     Instruction beat k, the program's bytes 32 + 32k to 63 + 32k
                 (byte j in bits [8j+7:8j], as on ``axi_rdata``)
``dsp_header``   Decoded header, the same on all four beats
``dsp_entry``    Entry number ``{set, way}``, the same on all four beats
``dsp_last``     1 on beat 3 only
``dsp_error``    1 on all four beats if the entry's last fill was an error
                 fill. ``dsp_data`` and ``dsp_header`` are then undefined
================ ============================================================

A draw that hits on an idle cache has ``dsp_valid`` high with beat 0 in cycle 6,
where cycle 0 is its handle transfer. Idle means that no program is queued or
in the output pipeline and that the tag port is free in cycle 1, with no tag
write and no upload lookup waiting. With ``dsp_ready`` held high, back-to-back
hits give one program every four cycles.
A miss is dispatched once its fill has completed, and the draws behind it wait.

Retire port
-----------

The dispatcher returns ``dsp_entry`` on ``ret_entry`` once for each program,
after that program's ``dsp_last`` beat has transferred. ``ret_ready`` is high in
every cycle after the reset walk. A retire lowers the entry's count by one in
the cycle after its transfer and is counted in ``RETIRES``. A retire that finds
the count at zero is dropped and sets ``STATUS.STRAY_RETIRE``.

Program header
--------------

The first 32 bytes of a program are its raw header (AXI beat 0, little-endian,
byte j in ``axi_rdata[8j+7:8j]``).

============ ================================================================
Bits         Raw field
============ ================================================================
[7:0]        Magic, ``8'hA5`` for a valid header
[11:8]       Stage: 0 vertex, 1 hull, 2 domain, 3 geometry, 4 pixel,
             5 compute, 6 to 15 invalid
[15:12]      Reserved, ignored
[31:16]      Instruction count in 32-bit words
[39:32]      General register count (0 to 255)
[47:40]      Uniform count
[55:48]      Sampler count (0 to 255, more than 16 invalid)
[63:56]      Flags
[95:64]      Entry offset in bytes
[255:96]     Ignored
============ ================================================================

============ ================================================================
Bits         ``dsp_header`` field
============ ================================================================
[63]         Bad: magic not ``8'hA5``, stage above 5, or sampler count above 16
[62:60]      Stage, the low 3 bits of the raw stage
[59:53]      Register blocks, (register count + 3) >> 2 (0 to 64)
[52:45]      Uniform count
[44:40]      Sampler count, saturated to 16
[39:32]      Flags
[31:16]      Instruction count
[15:14]      Reserved, 0
[13]         Fits: instruction count at most 32, so the four cached beats
             hold the whole program
[12:0]       Entry offset bits [14:2] (word offset)
============ ================================================================

A bad header is still cached and streamed. Only bit 63 reports it.

AXI4 read master
----------------

============================ ============================================================
Signal                       Value
============================ ============================================================
``axi_araddr[39:8]``         Handle address of the fetch
``axi_araddr[7:0]``          Constant ``8'h00``
``axi_arid[2:0]``            Fetch slot number
``axi_arlen[7:0]``           Constant 4 (five beats)
``axi_arsize[2:0]``          Constant 5 (32 bytes)
``axi_arburst[1:0]``         Constant 1 (INCR)
``axi_rdata[255:0]``         Beat data, byte j in bits [8j+7:8j]
``axi_rid[2:0]``             Fetch slot of the beat
``axi_rresp[1:0]``           Response of the beat
``axi_rlast``                Last beat of the burst
============================ ============================================================

Each fetch is one burst: the raw header, then instruction beats 0 to 3. At most
eight bursts are outstanding, at most one for each ID, and at most one read
address is issued in any three cycles. Beats of different IDs may interleave.
Every burst must return five beats, with ``axi_rlast`` on the fifth. The block
does not check the count, and a burst of another length breaks the fill.
A beat that transfers in cycle L is written into its memory in cycle L + 2.
A write that meets a read of the same memory by the read sequencer waits one
cycle, with ``axi_rready`` high. A beat that transfers while an earlier write
still waits in cycle L + 1 is held, ``axi_rready`` is low from cycle L + 2 for
one to three cycles, and the held beat is written in cycle L + 3, L + 4 or
L + 5. An ``axi_rresp[1]`` of 1 (SLVERR or DECERR) on any beat makes
the fill an error fill. Each such beat sets ``STATUS.AXI_ERROR``, also a beat
of a burst that is discarded for a refetch, whose errors do not carry into the
refetched fill. EXOKAY counts as OKAY.

A burst is open from the cycle after its AR transfer until its last beat
transfers. A beat whose ``axi_rid`` has no open burst is stray. That includes a
beat for a slot that is taken but whose AR has not transferred, a beat in the
cycle of its ID's AR transfer (which AXI does not allow), and a beat for a
slot whose last beat has transferred while its fill still drains. A stray beat
is taken like any other beat, with ``axi_rready`` unchanged. It changes no
slot, beat count, fill, tag, header, data word, reference count or counter.
Its response is not looked at, so it never sets ``STATUS.AXI_ERROR``. It sets
``STATUS.STRAY_BEAT``.

Release 1.2 and earlier take a stray beat as the next beat of the slot that
its ID names. That advances the slot's beat count, so the slot's next fill
writes its header and beats to the wrong places, and a stray beat in a slot's
last cycles can overwrite the header that its fill has just written.

Upload port
-----------

The upload source sends ``upl_req`` with a program's handle address before it
writes the program, and ``upl_ack`` with the same address once every write is
visible to reads on the block's AXI master. It acknowledges the uploads of one
address in the order in which they started. Two addresses overlap when
``addr[39:8]`` is equal.

The transfer of ``upl_req`` in cycle U starts the upload. The block registers
it at the pin, so the upload start that holds fetches, marks refetches and is
counted in ``UPLOADS`` falls in cycle U + 1, and the upload's window entry is
taken from cycle U + 2. ``upl_req_ready`` is low from cycle U + 1 when the
``upl_req`` of cycle U takes the last of the ``UPLOAD_WINDOW_ENTRIES``
entries, until an acknowledgement that transfers in cycle A frees one. It
rises in cycle A + 3. It is high in every other cycle after the walk.

``upl_ack_ready`` is low in the cycle after every ``upl_req`` transfer and
while any upload lookup waits for the tag port, whatever its address, and high
in every other cycle after the walk. The
acknowledgement of an upload started in cycle U can therefore transfer in
cycle U + 2 at the earliest. An acknowledgement that transfers frees one window
entry with its address, and one that matches no entry is dropped and sets
``STATUS.STRAY_ACK``. An acknowledgement must come at least one cycle after the
``upl_req`` of its own upload. One in the same cycle does not find that
upload's entry, so it frees an older entry of the address if there is one and
is otherwise dropped as stray.

Where requests meet
-------------------

U is the cycle of an ``upl_req`` transfer for address X, and cycle 0 of a
handle is its transfer. Where the table says that the order is free, the
testbench must accept either outcome.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A hit and a retire of one entry update its count in the same cycle (the
       retire one cycle after its transfer)
     - The count is unchanged. The entry stays pinned, because the hit's own
       program is not yet retired.
   * - A retire finds the count at zero, with or without a raise of that entry
       in the same cycle
     - The retire is dropped and sets ``STATUS.STRAY_RETIRE``. The raise takes
       effect, and ``RETIRES`` does not count the retire.
   * - A draw would raise a count that is already 63, the raises of the two
       older lookups included
     - The draw is replayed, with ``hdl_ready`` low, until a retire of that
       entry lowers the count. The retire is applied one cycle after its
       transfer and is not forwarded into a lookup that has already read the
       count, so the draw can take one more replay loop of three cycles. At
       most 63 programs of one entry are unretired. The
       dispatcher must therefore retire without waiting for handles.
   * - A draw or a hint misses in a set in which every way is pinned (a count
       above zero, 63 included) or pending
     - The draw is replayed until a way's count falls to zero, or its fill
       completes, and then takes a way that can be a victim. A way at a count
       of 63 is never taken. The hint is dropped and counted in
       ``HINT_DROPS``, as is a hint that misses while no fetch slot is free.
   * - A fill write and a read sequencer read want one bank, or the header
       macro, in the same cycle
     - The read goes first, and the write waits, with ``axi_rready`` lowered if
       needed. No beat is lost and hit timing is unchanged. An entry is never
       read before its fill has completed.
   * - Two draws with different tags miss in one set within three cycles
     - The second sees the first allocation and takes another way. Each issues
       its own burst, and the programs leave in handle order. If no victim is
       left, the second is replayed until a way is free.
   * - Two draws of the same uncached program within three cycles
     - The second hits the way that the first allocated and waits for its fill.
       There is one burst. Two ways of a set never hold one address valid and
       not stale.
   * - ``upl_req`` for X in cycle U, and a fetch of X whose ``axi_arvalid`` is
       not high by cycle U + 1
     - ``axi_arvalid`` for X is not raised while any window entry holds X. The
       burst is issued after the acknowledgement that frees the last of them.
   * - ``upl_req`` for X in cycle U, and a fetch of X whose ``axi_arvalid`` is
       high in cycle U + 1 or earlier, accepted or not, with the burst's last
       R beat in cycle U or later
     - ``axi_arvalid`` stays high until accepted. All five beats of that burst
       are taken and discarded, and an error response among them still sets
       ``STATUS.AXI_ERROR``. After the window no longer holds X, a second burst
       for X with the same ID is issued, and only it fills the entry.
       ``REFETCHES`` counts it.
   * - ``upl_req`` for X in cycle U, after the last R beat of the burst of X
     - No second burst when the last R beat transferred in cycle U - 4 or
       earlier, or in U - 3 or U - 2 with ``axi_rready`` high two cycles after
       it. The fill then completes with the old program. After a later last
       beat the burst may be discarded and issued again as above. The order is
       free, and either way the upload lookup marks the way stale.
   * - A draw for X accepted before cycle U
     - It is served the old or the new program. The order is free.
   * - The lookup of an upload of X starts while a draw is replayed (at a
       count of 63, or for want of a victim, a fetch slot or a queue entry)
     - Upload lookups are never replayed. The lookup writes its stale marks,
       and the acknowledgement can transfer, while the draw is still
       replayed. A draw of X held only by the count of 63 of its way misses
       that way on its next replay, allocates another way if one can be a
       victim, and is served the program of a burst issued after the
       acknowledgement that frees the last window entry for X.
   * - A draw for X accepted in cycle U or later, while the window holds X
     - It misses the stale way and allocates a new one, or hits the new pending
       way. It is served the program of a burst issued after the acknowledgement
       that freed the last window entry for X.
   * - A hint for X accepted in cycle U or later, while the window holds X
     - Dropped and counted in ``HINT_DROPS``, whether it hits or misses. A hint
       accepted before cycle U may allocate, and its fetch then waits for the
       window like any other.
   * - A hint while ``CONTROL.hint_enable`` is 0
     - Dropped and counted in ``HINT_DROPS``, whether it hits or misses.
   * - Draws of X while the fill of X ends with an error response
     - A draw that hits the pending entry waits for the fill and receives the
       error program, with ``dsp_error`` high on all four beats. The stale mark
       is written when the fill completes, so a draw accepted close to that
       either receives the error program or misses and fetches X again. The
       order is free.
   * - An acknowledgement for X offered before the lookup of its upload has run
     - ``upl_ack_ready`` stays low until no upload lookup waits. With no older
       entry for X, the earliest transfer is in cycle U + 2.
   * - An acknowledgement for X in cycle U, together with the ``upl_req`` for X
     - It is not matched with that upload. It frees an older entry for X if
       there is one, and is otherwise dropped and sets ``STATUS.STRAY_ACK``. The
       new entry stays until a later acknowledgement.
   * - Two uploads of X outstanding
     - Each acknowledgement frees one entry for X. Fetches of X wait until both
       are freed.
   * - An acknowledgement that matches no window entry
     - It transfers, is dropped and sets ``STATUS.STRAY_ACK``.
   * - An ``upl_req`` waits on a full window, and an acknowledgement frees an
       entry in cycle A
     - ``upl_req_ready`` rises in cycle A + 3.
   * - A counter is cleared by a write and counts an event at about the same
       time
     - It reads 0 or 1 afterwards. The order is free. An event that reaches the
       counter in the cycle of the clearing write counts as 1.
   * - A ``STATUS`` bit is written 1 and set by an error in the same cycle
     - The bit stays 1.
   * - A stray beat and a write of 1 to ``STATUS[3]`` take effect in the same
       cycle
     - ``STATUS.STRAY_BEAT`` stays 1.
   * - A beat in the first cycle in which ``axi_rready`` is high after a core
       reset
     - The reset closed every burst, so the beat is stray. It is taken, sets
       ``STATUS.STRAY_BEAT`` and changes no slot.
   * - A beat with the ID of a slot whose last beat transferred in cycle L, in
       cycle L + 1, L + 2 or L + 3
     - Stray, although the slot is still busy while its fill drains, and also
       when the fill's last write waits for the read sequencer. The fill
       completes as if the beat had not come.
   * - A write to a read-only register or to a reserved bit (``ID``,
       ``CONFIG``, ``STATUS[31:4]``, ``CONTROL[31:1]``)
     - Ignored. The answer is a RESPONSE that echoes the written data, and the
       register reads as before.
   * - A second READ or WRITE for this node while one access is open
     - Answered with ERROR code 1 in its own slot, one ring cycle later.
   * - A READ or WRITE for this node while the core is in reset or in its walk,
       with or without an access open
     - Answered with ERROR code 2 in its own slot, one ring cycle later. Code 2
       takes precedence over code 1.
   * - The node sees a core reset while a response waits for an empty slot
     - The access is answered with ERROR code 2 instead.
   * - A response is ready while every input slot is taken
     - It waits. Forwarded packets are never delayed.

Within one class of victims (invalid ways, or stale ways) the way taken is
free, so a testbench must not predict ``dsp_entry`` there. The choice does not
change which programs stay cached, so hits and misses remain predictable.

Resets
------

``rst_n`` and ``ring_rst_n`` must each be low for at least two cycles of their
own clock. A shorter pulse either has no effect or acts as a full reset.

================================= ============================== =======================
Port                              Core reset and walk            Ring reset
================================= ============================== =======================
``hdl_ready``, ``ret_ready``,     0                              unchanged
``upl_req_ready``,
``upl_ack_ready``, ``axi_rready``
``dsp_valid``, ``axi_arvalid``    0                              unchanged
``ring_out_valid``                ring traffic continues         0
Own READ or WRITE                 ERROR code 2                   lost
================================= ============================== =======================

The core logic enters reset at most four ``clk`` cycles after ``rst_n`` falls. A
transfer in those cycles may be accepted and then lost. After ``rst_n`` rises,
the walk writes every tag word invalid in 64 cycles. ``hdl_ready``,
``ret_ready``, ``upl_req_ready`` and ``upl_ack_ready`` then rise together, no
earlier than 64 and no later than 72 ``clk`` cycles after the rise, and
``axi_rready`` rises one cycle after them. They rose after 67 cycles in the
four-state check of run *trial placement*, whose ``rst_n`` rises half a cycle
before a ``clk`` edge, and after 68 in the testbench's ``core_reset`` run,
whose ``rst_n`` rises at an edge.

**A core reset alone** clears every tag, count, pending flag, window entry,
fetch slot, queue entry and output beat, and the registers return to their
reset values. The ring node keeps forwarding. The first handle after the walk
transfers in the first cycle in which ``hdl_ready`` is high and misses, since
every way is invalid. A retire or an acknowledgement after the reset finds no
count or entry, so it is dropped and sets its sticky error. The reset closes
every burst, so a read beat after it is stray. The core-reset status clears
one ``clk`` cycle after ``hdl_ready``, ``ret_ready``, ``upl_req_ready`` and
``upl_ack_ready`` rise, and a READ or WRITE that the node samples 20 ns or more
after they rose gets a normal response.

**A ring reset alone** clears the ring node only. It takes effect within four
``ring_clk`` edges after ``ring_rst_n`` falls. After ``ring_rst_n`` rises, the
node serves packets from the fourth ``ring_clk`` edge on. Packets sampled from
the edge at which the reset takes effect until then, and packets inside the
node at that edge, are dropped and not forwarded. A packet sampled before the
reset takes effect, which after a pulse of one ring cycle can be as late as the
second edge after the rise, is still handled as usual, but an access taken then
is lost. The cache, the registers and the counters keep running. An access open
at the ring reset gets no response, and its WRITE may or may not have been
applied. The first access after the reset is taken at once. Its request is
raised when the node sees the core's acknowledge low, so at the rated clocks
its response can come up to three ring cycles later than usual, at most 14
ring cycles after its slot on a ring with empty slots (counted as in section
Register ring).

**A short core reset during a register access** does not hang the node. The
open access gets exactly one answer: its normal response if the core had
acknowledged it before the reset reached the crossing, or else ERROR code 2.
At the rated clocks and on a ring with empty slots, that answer leaves at the
latest 12 ring cycles after the request's slot (15 for the first access after
a ring reset) or 7 after the slot in which ``rst_n`` falls, whichever is
earlier. The core-reset status stays asserted until the walk has ended and the
core sees the request low. Until then every own READ or WRITE gets ERROR
code 2.

Register ring
-------------

A ring slot is one ``ring_clk`` cycle. A slot is empty when its valid is low, and
its data is then ignored.

============ =========== ==========================================================
Bits         Field       Meaning
============ =========== ==========================================================
[47:46]      ``op``      0 READ, 1 WRITE, 2 RESPONSE, 3 ERROR
[45:40]      ``node``    Target node of a request, or answering node
[39:32]      ``addr``    Register number
[31:0]       ``data``    Write data, read data, echoed write data or error code
============ =========== ==========================================================

Every packet that is not a READ or WRITE with ``node`` equal to
``ring_node_id`` goes out unchanged one ring cycle later. A READ or WRITE for
this node is taken off the ring, and its slot goes out empty. Forwarded packets
are never delayed or dropped.

Every answer, RESPONSE or ERROR, has ``node`` = ``ring_node_id`` and the
request's ``addr``. RESPONSE carries the read data, or echoes the write data.
It leaves in the first output slot whose input slot one cycle earlier was
empty. Answer times count, as forwarding does, from the request's slot at the
input to the answer's slot at the output. On a ring with empty slots it leaves
9 to 11 ring cycles after the request's slot at the rated clocks: 9 in
simulation without delays, and later with the phase between the two clocks,
crossing delays up to their bound of one ``clk`` period, and synchronizers
that take one more edge. An access is open from its slot until its response
has left. The next access is taken at once, and its request is raised when
the node sees the core's acknowledge of the last one low. At the rated clocks
that acknowledge is low before the next access can be taken, so only the first
access after a ring reset waits for it (section Resets).

=========== ==================================================================
ERROR code  Cause
=========== ==================================================================
1           Another access is open. Answered at once in the request's slot
2           The core is in reset or in its walk. Answered at once in the
            request's slot, ahead of code 1. An open access whose response has
            not left when the node sees a core reset is also answered with 2
3           No register at this address. Answered like a RESPONSE
=========== ==================================================================

Register map
------------

Registers are 32 bits wide, at ``addr`` = register number. A write to a
read-only register or a reserved bit has no effect and gets a RESPONSE that
echoes the written data. Reserved bits read 0. Writing 1 to a ``STATUS`` bit in
[3:0] clears it, and an error or a stray beat in the same cycle keeps it set.
The counters are 32 bits, wrap, and are cleared by any write. A counter counts
its event one ``clk`` cycle after the event, and an event in the cycle of a
clearing write leaves it at 1.

======== ============== ============ =========================================================
Addr     Name           Access       Content
======== ============== ============ =========================================================
0x00     ``ID``         RO           ``32'h5350_4302``, with the revision in [7:0]
0x01     ``CONFIG``     RO           [15:8] ``UPLOAD_WINDOW_ENTRIES``, [7:0] fetch slots (8)
0x02     ``STATUS``     RW1C [3:0]   [0] ``STRAY_RETIRE``, [1] ``STRAY_ACK``,
                                     [2] ``AXI_ERROR``, [3] ``STRAY_BEAT``, all sticky.
                                     [31:4] reserved
0x03     ``CONTROL``    RW           [0] ``hint_enable``, reset 1. When 0, hints are dropped
                                     and counted
0x10     ``DRAWS``      counter      Draws transferred
0x11     ``HINTS``      counter      Hints transferred
0x12     ``HITS``       counter      Draws that hit, counted once when they pass
0x13     ``MISSES``     counter      Draws that missed, counted once when they pass
0x14     ``HINT_DROPS`` counter      Hints dropped
0x15     ``REPLAYS``    counter      Draws that reach cycle 2 and cannot finish, once for
                                     each replay loop. A handle that is only moved into the
                                     replay queue, by an upload lookup or behind a replayed
                                     draw, is not counted
0x16     ``FETCHES``    counter      AR transfers, refetches included
0x17     ``REFETCHES``  counter      Refetch marks, counted when the discarded burst ends
0x18     ``UPLOADS``    counter      Upload starts
0x19     ``PROGRAMS``   counter      ``dsp_last`` transfers
0x1A     ``RETIRES``    counter      Retires applied
======== ============== ============ =========================================================

A core reset returns ``STATUS`` and the counters to 0 and ``CONTROL`` to 1. A
ring reset leaves every register as it is.
