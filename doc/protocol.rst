Protocol models
===============

The ordering between lookups, fetches, uploads and retires is checked in two
Murphi models before the lookup, miss and upload RTL is written. The message
model, ``protocol/spc_messages.m``, treats each unit as a process that sends
and receives messages in any order. The pipeline model,
``protocol/spc_pipeline.m``, steps the lookup pipeline one clock cycle at a
time, with its tables, its forwarding and its replay. Both are explored
exhaustively at the smallest size at which requests collide: one set of two
ways and two program addresses.

Running the models
------------------

You need rumur (Debian package ``rumur``, version 2025.02.02) and a C
compiler. Run::

   make -C protocol BUILD=/path/to/build all

``make model`` at the top does the same in ``build/protocol``, and the
targets ``messages-model`` and ``pipeline-model`` run one model. ``BUILD``
defaults to ``../build/protocol``. For each run the Makefile copies a model
into ``BUILD``, sets its constants, generates the verifier, compiles it with
``-O2 -mcx16`` and runs it. The runs go one at a time. The Makefile prints one
line as each run starts and ends, the time of each model, and then a table of
all runs, and it fails if any run gives a result other than the one expected.
``THREADS`` (default 2) sets the verifier's threads for the runs that must
pass. Runs that expect a counterexample use one thread, so that the trace and
the state count are the same on every run. Each run leaves its verifier
output, with the trace, in ``BUILD/NAME.log``.

A run that has not ended after ``RUN_LIMIT`` seconds fails, and so does a
model whose runs take more than ``MODEL_LIMIT`` seconds together, generation
and compilation included. Both default to 300. A model that goes over the
limit is cut down further, and the limit is not raised.

Each model has rule switches among its constants. They are set to the
specification's rules. The runs named after a rule flip one switch and pass
only when the verifier stops on the counterexample given below.

Message model
-------------

The message model has a parser, the lookup, the program queue, the miss
engine, an AXI memory, the upload window, an uploader and the dispatcher.
Each rule is one message being sent or received, and every rule can fire
whenever its sender is ready, so all interleavings are explored. A receiver
that gets a message its state does not expect stops the run with an error.

.. list-table::
   :header-rows: 1

   * - Message
     - From, to
     - Unexpected when
   * - draw, hint
     - parser, lookup
     -
   * - upload start
     - uploader, window and lookup (upload lookup), miss engine (refetch mark)
     -
   * - memory rewrite
     - uploader, memory
     -
   * - acknowledgement
     - uploader, window
     - no window entry has that address
   * - queue push, fetch push
     - lookup, queue and miss engine
     - queue full, no free slot, victim pinned or pending
   * - read address
     - miss engine, memory
     - a burst is outstanding on that ID
   * - read data (a whole burst)
     - memory, miss engine
     - no burst was issued on that ID
   * - fill done
     - miss engine, lookup
     - the entry is not pending
   * - program
     - queue, dispatcher
     - out of handle order, or its data fails the data checks
   * - retire
     - dispatcher, reference counts
     - the count is zero

The lookup takes handles in order. A draw that cannot finish (no victim, no
free slot, count at the limit, queue full) stays at the head, which stands
for its replay. An upload lookup may run ahead of older handles, but not
ahead of an older upload lookup. The memory reads a burst at the moment it
returns it, which may be at any point after the read address was accepted.
A burst read while an upload of its address is started but not yet rewritten
is torn. The uploader writes memory only after its upload start was accepted
and acknowledges only after the rewrite, in start order for one address.

Pipeline model
--------------

The pipeline model has one rule, the clock. Its parameters are the inputs of
one cycle: a handle (draw or hint, either address), an upload start, one
response of the environment (an acknowledgement, a completed burst, a retire
or the dispatcher taking the queue head) and a tie-break for an equal victim
choice. The rule computes the next state of every register from the present
one, so everything in one cycle happens at the same edge.

.. list-table::
   :header-rows: 1

   * - Register or table
     - Contents
   * - handle register
     - the accepted handle, which drives the tag address in its C1 cycle
   * - replay list
     - replayed handle lookups, oldest first
   * - compare (C2)
     - the operation and the tags and flags it read in C1
   * - update (C3)
     - the operation's work: count raise, allocation, queue push, stale marks
   * - previous
     - the work of the operation that left C3 one cycle ago, for forwarding
   * - tags, counts, pending
     - per way; counts saturate at the model's limit of 2, which stands for 63
   * - window
     - entries oldest first, each waiting, running or done with its lookup,
       and in the match-flop runs with one match flop per fetch slot
   * - fetch slots
     - free, holding for the window, issued (with a refetch mark), or busy
       with a fetch of another set, and in the match-flop runs selected or
       not
   * - program queue
     - draws with their entry and queue_wait

In C1 one operation reads the tags and flags. The tag port goes, in this
order, to a tag write of the operation in C3, to the oldest upload lookup
waiting in the window, to the oldest replayed lookup and to the handle
register. In C2 the operation adds the work of the operation in C3 and of the
one that left C3 the cycle before to what it read, and decides. In C3 the
work is applied. A draw that cannot finish in C2 goes to the replay list
together with a younger handle lookup that is in C1 in that cycle. An upload
lookup in C1 goes on. ``hdl_ready`` is low in a cycle whose tag port goes to
a tag write, an upload lookup or a replayed lookup, and from a replay until
the replayed draw has passed C2. A fetch slot issues in the first cycle in
which no window entry and no upload start of that cycle match its address.
The model joins ``axi_arvalid`` and ``axi_arready`` into that cycle, and the
message model keeps them apart.

Match flops
~~~~~~~~~~~

At 1.1 GHz the 32-bit compare of a slot's address with the window can no
longer feed the hold in the same cycle. The runs named ``pipeline-match-*``
replace it with match flops (``MATCH_FLOPS``). Each window entry holds one
match flop for every fetch slot, and a flop is written only when its entry or
its slot is written:

* An upload start compares the new entry's address with every busy slot,
  waiting or issued, and with the slot allocated in the same cycle.
* An allocation compares the new slot's address with every window entry and
  with the entry written in the same cycle.
* A freed entry takes its flops with it, and a slot whose fill completes
  clears its flop in every entry.

A slot is held while any of its flops is set. A flop acts from the cycle
after its write, so the upload start holds every fetch for its own cycle,
whatever the address (``START_HOLD``). The same compare at the entry's write
sets the refetch mark of an issued slot, and the mark is kept until the burst
drains (``MARK_LATCHED``).

The match-flop runs also step the issue as the miss engine does
(``ISSUE_SELECT``). A slot is selected in a cycle without a hold and issues
in a later cycle without a hold. It may wait any number of cycles in
between, which stands for the address channel that the slots share.

The model's upload start is a single cycle. Toward the lookups it stands for
the transfer of ``upl_req`` in cycle U, and toward the fetch slots for the
registered upload start of cycle U + 1. The traces below therefore count the
model's cycles, and the testbench cases count from the miss's allocation of
its fetch slot, in the miss's cycle 3, and from U.

Sizes
-----

The message model has one run, ``messages``, that must pass. The pipeline
model has three with the compare in every cycle, because no single size that
reaches every collision ends within the time limit: ``pipeline`` with three
handles and one upload, ``pipeline-two-uploads`` with two handles and two
uploads, and ``pipeline-four-handles`` with four draws and one upload. A
fourth, ``pipeline-match-flops``, checks the match flops with two draws and
two uploads.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - ``messages``
     - ``pipeline``
     - ``pipeline-two-uploads``
     - ``pipeline-four-handles``
     - ``pipeline-match-flops``
   * - sets, ways
     - 64, 4
     - 1, 2
     - 1, 2
     - 1, 2
     - 1, 2
     - 1, 2
   * - program addresses
     - 2\ :sup:`26` per set
     - 2
     - 2
     - 2
     - 2
     - 2
   * - fetch slots
     - 8
     - 2
     - 2
     - 2
     - 2
     - 2
   * - slot busy with another set's fetch at the start
     - any
     - allowed
     - allowed
     - no
     - no
     - no
   * - window entries
     - 8 to 32
     - 2
     - 1
     - 2
     - 1
     - 2
   * - program queue
     - 16
     - 2
     - 2
     - 2
     - 2
     - 2
   * - count limit
     - 63
     - 2
     - 2
     - 2
     - 2
     - 2
   * - programs held at the start, per way
     - any
     - 0
     - up to 1
     - up to 1
     - up to 2 on one way
     - up to 1
   * - handles per run
     - unbounded
     - 3
     - 3
     - 2
     - 4, draws only
     - 2, draws only
   * - uploads per run
     - unbounded
     - 2
     - 1
     - 2
     - 1
     - 2
   * - fetch hold
     - compare in every cycle, match flops in release 1.4
     - any order of messages
     - compare in every cycle
     - compare in every cycle
     - compare in every cycle
     - match flops
   * - fetch issue
     - select, then issue in the next cycle without a hold
     - any order of messages
     - first cycle without a hold
     - first cycle without a hold
     - first cycle without a hold
     - select, then any later cycle without a hold

Every run starts from an empty set, one cached program or two cached
programs. A slot that starts busy with a fetch of another set is the only
way that a set of two ways can run out of two slots. The runs that flip a
rule in the pipeline model use the size of ``pipeline`` without that slot,
``pipeline-single-bypass-eviction`` with a count limit of 3, and
``pipeline-ready-as-listed`` uses the size of ``pipeline-four-handles``. The
runs that flip a rule of the match flops send one handle and one upload (two
uploads in ``pipeline-match-per-slot``) and issue with the select cycle. Ways
and addresses are interchangeable in both models, so the start states need
not be repeated for each of them.

Each pipeline run reaches the collisions below, which the model lists as
covers. A collision that a run's size cannot reach is left out of that run,
and its cover is written as true there.

.. list-table::
   :header-rows: 1

   * - Collision
     - ``pipeline``
     - ``pipeline-two-uploads``
     - ``pipeline-four-handles``
     - ``pipeline-match-flops``
   * - draw replayed while an upload lookup goes on
     - reached
     - reached
     - reached
     - reached
   * - upload lookup behind a replayed draw
     - reached
     - reached
     - reached
     - reached
   * - draw replayed at the count limit
     - reached
     - reached
     - reached
     - reached
   * - draw replayed for a fetch slot
     - reached
     - left out, no slot starts busy
     - left out, no slot starts busy
     - left out, no slot starts busy
   * - draw replayed for queue room
     - reached
     - left out, two handles cannot fill the queue and fail a third
     - reached
     - left out, two handles
   * - draw replayed with a younger handle
     - reached
     - reached
     - reached
     - reached
   * - handle waits for a tag write
     - reached
     - reached
     - reached
     - reached
   * - raise forwarded from the older of two operations
     - reached
     - reached
     - reached
     - reached
   * - draw accepted with an upload start of its address
     - reached
     - reached
     - reached
     - reached
   * - upload start marks an issued fetch for refetch
     - reached
     - reached
     - reached
     - reached
   * - two upload lookups outstanding
     - left out, one window entry
     - reached
     - left out, one window entry
     - reached
   * - two window entries of one address, both looked up
     - left out, one window entry
     - reached
     - left out, one window entry
     - reached
   * - fetch held by two uploads of its address
     - left out, one window entry
     - reached
     - left out, one window entry
     - reached
   * - fetch allocated while the window holds its address
     - left out, no match flops
     - left out, no match flops
     - left out, no match flops
     - reached
   * - fetch allocated in the cycle of an upload start of its address
     - left out, no match flops
     - left out, no match flops
     - left out, no match flops
     - reached
   * - fetch selected in the cycle of an upload start of its address
     - left out, no match flops
     - left out, no match flops
     - left out, no match flops
     - reached
   * - fetch selected and held by an upload start of its address
     - left out, no match flops
     - left out, no match flops
     - left out, no match flops
     - reached
   * - refetched fetch held by the match flop of its upload
     - left out, no match flops
     - left out, no match flops
     - left out, no match flops
     - reached
   * - fetch held after one of two uploads of its address is acknowledged
     - left out, no match flops
     - left out, no match flops
     - left out, no match flops
     - reached

``pipeline-four-handles`` is the only run in which two replayed lookups and a
third handle in the handle register meet a fourth handle, and in which a
count starts at the limit.
``pipeline`` is the only one with a slot busy with another set, and
``pipeline-four-handles`` and ``pipeline-match-flops`` send no hints.
The message model reaches all of its collisions in ``messages``.

Checks
------

.. list-table::
   :header-rows: 1

   * - Property
     - Check
   * - ownership
     - No victim is pinned or pending when it is allocated. No address is
       valid and not stale in two ways. The count of a way equals its queued
       and held programs, and never passes the limit. A way is pending
       exactly while a fetch slot works for it.
   * - data
     - Every program streamed was filled, belongs to the draw's address, was
       not read during an upload, and is at least as new as every upload of
       its address that started before or with the draw was accepted. A fetch
       that an upload start overlapped after it raised ``axi_arvalid`` never
       fills its entry (it is refetched).
   * - order
     - Programs leave the queue in handle order. In the pipeline model a fetch
       never issues while a window entry holds its address, nor in the cycle
       of an upload start of its address. This is the upload port's rule for
       ``axi_arvalid`` in the interface description (section Where requests
       meet): a fetch that issues in the model's upload start cycle raises
       ``axi_arvalid`` in cycle U + 2.
   * - deadlock
     - From every reachable state, a state can be reached in which every
       accepted draw is dispatched and every upload acknowledged (rumur's
       ``liveness``). A set that has drained may stop, so rumur's own
       deadlock detection is off.

The pipeline model counts a burst as read during an upload when an upload of
its address starts after the burst was issued and before it completed. The
message model reads each burst at one moment and checks it against the
uploader's rewrite.

Each model also lists the collisions that its runs must reach, as rumur
covers, and a run fails when one is not reached. Among them: an upload start
while a fetch has ``axi_arvalid`` high, an upload lookup that runs while an
older draw is replayed, a draw replayed at the count limit, for a fetch slot
and for queue room, a handle that waits for a tag write, a raise forwarded
from the older of the two operations, and two window entries of one address.
Section Sizes lists which pipeline run reaches which of them. The checks that
no counterexample run trips were each seen to fail once on a copy of a model
changed by hand for that purpose. Those copies are not kept. The three covers
of two window entries failed in a trial with a two-entry window and one
upload, which cannot reach them, and the cover of a draw replayed for queue
room failed in a trial with two handles before it was left out of such runs.
Five covers of the match flops failed in a trial without uploads, and the
cover of a fetch held after one of two uploads in a trial with a two-entry
window and one upload. The two checks of ``axi_arvalid`` and the check of
data read during an upload fail in the counterexample runs of the match
flops.

Rules that had to be decided
----------------------------

The specification must state these rules, which the models needed and
checked.

#. A fetch counts as issued from the cycle in which it raises
   ``axi_arvalid``. An upload start whose address matches a slot that has
   raised ``axi_arvalid``, or whose burst is outstanding, marks the slot for
   refetch.
#. A fill that completes in the same cycle as an overlapping upload start is
   kept. The upload's stale mark keeps it from every later handle.
#. Upload lookups wait in their window entries and run oldest first. A
   waiting upload lookup gets the tag port in any cycle without a tag write,
   ahead of replayed lookups and of the handle register. It is never
   replayed, so it may run ahead of an older handle that is being replayed.
#. The upload lookup forwards like a handle lookup, so it also marks a way
   that an older draw allocates in C3.
#. C2 takes the work of two operations: the one in C3 and the one that was
   in C3 the cycle before. Stale marks, allocations and raises all count.
#. The queue and fetch-slot checks in C2 subtract the push of the operation
   in C3, because ``queue_free`` and ``fetch_free`` do not count it yet.
#. A draw that cannot finish is replayed together with the younger handle
   lookup in C1. Both re-read in order before the handle register.
#. ``hdl_ready`` is low in a cycle whose tag port goes to a tag write, an
   upload lookup or a replayed lookup, and from a replay until the replayed
   draw passes C2. The list of cycles in the interface
   description (section Handle port) lacks the replayed lookup.
#. The C3 work of an upload lookup marks the oldest running window entry
   done. An acknowledgement frees the oldest entry of its address whose
   lookup is done.
#. The uploader writes memory only after ``upl_req`` is accepted,
   acknowledges only when the new program is visible to AXI reads, and
   acknowledges the uploads of one address in start order. The dispatcher
   retires only programs that it received.
#. The order among equal victims is free. Every order passes.

With match flops, the fetch hold must also keep these rules.
``pipeline-match-flops`` checks them, and the run named with a rule breaks
it.

#. A window entry holds one match flop for every fetch slot. A single hold
   flop per slot, cleared by an acknowledgement of its address, loses the
   second of two uploads of that address (``pipeline-match-per-slot``).
#. A match flop is written only in the cycle in which its entry or its slot
   is written, from the new address. Registered in every cycle from the
   contents of the cycle before, it misses the entry written in that cycle
   (``pipeline-match-old-contents``).
#. A slot and an entry written in the same cycle are compared with each
   other (``pipeline-match-pair-unchecked``).
#. A new entry is compared with every busy slot, also one whose burst is
   outstanding, because such a slot waits again after its refetch
   (``pipeline-match-waiting-only``).
#. In the cycle of an upload start (U + 1) no fetch issues, whatever its
   address, because the new entry's match flops act only from U + 2. A fetch
   that issues in that cycle raises ``axi_arvalid`` in U + 2 while the entry
   holds its address (``pipeline-match-start-unheld``). A refetch mark on
   such a fetch would keep the data right, as a trial below shows, but not
   the upload port's rule.
#. The refetch mark is set by the compare at the entry's write and kept
   until the burst drains. Read from the match flops instead, it is lost
   when the acknowledgement frees the entry before the burst completes
   (``pipeline-match-mark-unlatched``).
#. A freed entry's match flops no longer hold any slot, and a freed slot's
   flops are cleared. The model moves the flops with their entry, so no run
   breaks this rule, and the RTL must clear each flop or gate it with its
   entry's valid flag.

Counterexamples
---------------

Each run below flips one rule and must stop on the check named. The traces
are the verifier's shortest, and each becomes a testbench case at full size.
Way numbers refer to the model.

.. list-table::
   :header-rows: 1
   :widths: 18 12 25 45

   * - Run, rule
     - Check that fails
     - Trace
     - Testbench case
   * - ``messages-window-forces-miss``: a window match forces a miss and
       hints are not dropped (design review, DR-2)
     - one valid copy per address
     - Program X in way 0. A draw of X is accepted, then the upload start of
       X. The draw is forced to miss and allocates way 1 before the upload
       lookup has marked way 0, so X is valid in both ways.
     - Draw of cached X, upload start of X in the next cycle, then a hint and
       two draws of X, the acknowledgement and a draw of X. After a second
       upload of X, every draw of X must miss.
   * - ``messages-mark-at-fill``: the upload lookup skips pending ways and an
       issued fetch marks its entry stale at fill completion (DR-3)
     - fetch issued before an overlapping upload start filled its entry
     - Empty set. A draw of X allocates way 0 and its slot raises
       ``axi_arvalid``. The upload start of X marks the slot for a stale mark
       at fill, not for refetch. The burst is read during the rewrite and
       fills way 0, and the draw would be streamed a torn program.
     - Miss on X, upload start of X while its burst is outstanding, the
       acknowledgement, draws of X before and after the fill. The burst is
       fetched again (REFETCHES counts one) and no draw gets a mix of the old
       and the new program.
   * - ``messages-arvalid-not-issued``: only a fetch whose read address was
       accepted counts as issued
     - fetch issued before an overlapping upload start filled its entry
     - As above, but the upload start finds the slot with ``axi_arvalid``
       high and ``axi_arready`` low and leaves it alone. ``axi_arvalid`` may
       not fall, so the burst goes out during the rewrite and fills way 0.
     - Miss on X with ``axi_arready`` held low, upload start of X while
       ``axi_arvalid`` is high, then ``axi_arready``. The slot refetches after
       the acknowledgement, so there are two read addresses for X.
   * - ``messages-upload-behind-handles``: upload lookups wait for older
       handles
     - liveness
     - Draws of X, Y and Y, with two upload starts of X among them. The
       first two draws miss and fill the queue, and the third waits for
       queue room. X's fetch holds
       for the window, whose acknowledgements wait for the upload lookups,
       which wait behind the third draw, which waits for the queue, whose
       head waits for X's fill.
     - Queue full behind a missing draw of X with ``dsp_ready`` low, one more
       draw replayed for queue room, upload start of X, rewrite and
       acknowledgement. Every draw must be dispatched before the watchdog.
   * - ``pipeline-single-bypass``: C2 forwards from the operation in C3 only
       (DR-1)
     - reference count overflow
     - X in way 0 with a count of 1, the limit being 2. A draw of X, a cycle
       without a handle and a second draw of X. The second draw reads the
       count in the cycle in which the first raises it. When it compares,
       C3 is empty and the first draw has left it, so it raises past the
       limit.
     - Program X at a count of 62, then a draw of X, a cycle without a
       handle (or an unrelated lookup) and a draw of X. The second draw is
       replayed until a retire.
   * - ``pipeline-single-bypass-eviction``: the same rule with a count limit
       of 3 (DR-1)
     - pinned or pending way evicted
     - X in way 0, Y in way 1. A draw of X, then a second draw of X in the
       same cycle as the upload start of X. The upload lookup reads between
       the two draws and marks way 0 stale, so the second draw misses. It
       does not see the first draw's raise and takes way 0, whose program is
       still queued.
     - Draw of cached X, then a draw of X and the upload start of X in the
       next cycle. The second draw allocates another way, the first gets
       the old program and the second the new one.
   * - ``pipeline-free-count-unforwarded``: the queue and slot checks in C2
       ignore the push in C3
     - program queue overflow
     - X in way 0, ``dsp_ready`` low. Draws of X, X and Y back to back. The
       third checks ``queue_free`` while the second pushes, and the queue
       overflows.
     - Queue at one free entry with ``dsp_ready`` low, two draws back to
       back. The second is replayed. The same with seven fetches outstanding
       and two misses back to back.
   * - ``pipeline-handle-first``: the handle register reads ahead of a
       waiting upload lookup (DR-6)
     - program older than an upload started before its draw
     - X in way 0. A draw of X and the upload start of X in the same cycle.
       The draw reads first, hits the old copy and is streamed the old
       program.
     - Draw and upload start of cached X in the same cycle. The draw must
       miss and get the new program.
   * - ``pipeline-upload-replayed``: upload lookups are replayed with the
       handles
     - liveness
     - Draws of X and Y miss and fill the queue. A draw of Y hits Y's
       pending way and is replayed for queue room. The upload start of X
       arrives while X's burst is out, and its lookup reaches C1 in a cycle
       in which the draw fails again, so both are replayed, again and again.
       X's refetch waits for the window and the queue head waits for X's
       fill.
     - As for ``messages-upload-behind-handles``, with the upload start timed
       so that its lookup is in C1 when the draw fails in C2.
   * - ``pipeline-younger-not-replayed``: only the failing draw is replayed
     - program out of handle order
     - X in way 0 with a count of 1. Draws of X, X and X, and a retire of X.
       The second draw fails at the count limit. The third read the count
       after the retire, passes, and is queued ahead of the second.
     - Draw at the count limit followed back to back by a draw that can
       finish. Programs leave in handle order.
   * - ``pipeline-ready-as-listed``: ``hdl_ready`` low only in the cycles
       that the interface description lists
     - handle register overrun
     - X in way 0 at the count limit. Draws of X, X and X back to back and a
       retire of X. The first fails and is replayed with the second, the
       third waits in the handle register, and an upload start of X follows.
       The first passes, the upload lookup reads, and then the second
       re-reads in a cycle that the list leaves with ``hdl_ready`` high. The
       third is still in the register when a fourth handle is accepted.
     - Entry X at a count of 63, three draws of X back to back, a retire of X
       while they replay, an upload start whose lookup reads right after the
       first draw re-reads, and ``hdl_valid`` held high. Every accepted
       handle must produce exactly one lookup.
   * - ``pipeline-match-old-contents``: the match flops are registered in
       every cycle from the contents of the cycle before (design review,
       SG-3)
     - fetch issued while a window entry holds its address
     - Empty set. A draw of X in cycle 0 allocates a slot in cycle 3, which
       is selected in cycle 4. The upload start of X comes in cycle 4 and
       its entry is written at that edge. The flops of cycle 5 were taken
       from cycle 4, without the entry, so the slot issues in cycle 5 while
       the entry holds X.
     - Miss on X and ``upl_req`` for X in the miss's cycle 3, the cycle in
       which its slot is allocated, with ``axi_arready`` high. No AR for X
       until the acknowledgement. Repeat with ``upl_req`` from the miss's
       cycle 0 to 6, and keep a mutant that registers the flops from old
       contents, which must be caught.
   * - ``pipeline-match-pair-unchecked``: a slot and an entry written in one
       cycle are not compared (SG-3)
     - fetch issued while a window entry holds its address
     - Empty set. A draw of X in cycle 0. In cycle 3 its slot is allocated
       and the upload start of X writes its entry, and neither sees the
       other. The slot is selected in cycle 4 and issues in cycle 5 while
       the entry holds X.
     - Miss on X and ``upl_req`` for X in the miss's cycle 2, so that the
       registered upload start falls in the cycle of the slot's allocation.
       No AR for X until the acknowledgement.
   * - ``pipeline-match-start-unheld``: no hold in the cycle of the upload
       start
     - fetch issued in the cycle of an upload start of its address
     - Empty set. A draw of X in cycle 0, its slot allocated in cycle 3 and
       selected in cycle 4. The upload start of X comes in cycle 5, whose
       flops act from cycle 6, and the slot issues in cycle 5.
     - Miss on X and ``upl_req`` for X in the miss's cycle 4, with
       ``axi_arready`` high, so that ``axi_arvalid`` would rise in U + 2.
       No AR for X until the acknowledgement.
   * - ``pipeline-match-waiting-only``: a new entry is compared only with
       slots that wait to issue
     - fetch issued while a window entry holds its address
     - Empty set. A draw of X, whose slot issues in cycle 5. The upload start
       of X in cycle 6 marks it for refetch but sets no flop. The burst
       completes in cycle 7 and is discarded, and the slot waits again,
       unheld. It is selected in cycle 8 and issues in cycle 9 while the
       entry holds X.
     - Miss on X, ``upl_req`` for X in the cycle before ``axi_arvalid``
       rises, and the burst's five beats at once, well before the
       acknowledgement. The second AR for X comes only after the
       acknowledgement, and ``REFETCHES`` counts one.
   * - ``pipeline-match-per-slot``: one hold flop per slot, cleared by an
       acknowledgement of its address
     - fetch issued while a window entry holds its address
     - Empty set. A draw of X with the upload start of X in cycle 0, a
       second upload start of X in cycle 2. The slot is allocated in
       cycle 4, held by both entries. The acknowledgement of the first in
       cycle 5 clears the slot's flop, and the slot issues in cycle 7 while
       the second entry holds X.
     - Two ``upl_req`` for X, a miss on X, then the first acknowledgement.
       No AR for X until the second acknowledgement.
   * - ``pipeline-match-mark-unlatched``: the refetch mark is read from the
       match flops
     - program read during an upload streamed
     - Empty set. A draw of X, whose slot issues in cycle 5. The upload start
       of X in cycle 6 sets the slot's flop. The upload lookup runs, and the
       acknowledgement in cycle 10 frees the entry and its flop. The burst
       completes in cycle 11 without a mark and fills way 0, and the draw is
       streamed that program in cycle 12.
     - Miss on X with the R beats held back, ``upl_req`` for X while its
       burst is outstanding, and the acknowledgement before the burst's
       last beat. The burst is discarded, a second AR for X follows the
       acknowledgement, and the draw receives the new program.

Results
-------

The figures below come from the run made for the match flops: ``make
model`` with ``BUILD`` set to a folder of its own, at the default of two
threads and one run at a time, with the models of this change on top of
commit ``39c5aaf``. Checking is the verifier's wall time, which includes the
liveness proof that rumur runs on one thread after the search. The total
adds generating and compiling the verifier, 3 to 7 s a run. The message
model's runs took 104 s and the pipeline model's 289 s, within its 300 s,
and ``make model`` took 6 min 34 s. Other jobs shared the machine during the
run, so these times are longer than on a quiet machine (see below).

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Checking (s)
     - Total (s)
     - Result
   * - ``messages``
     - 1,839,106
     - 44
     - 49
     - every check passes, every cover reached
   * - ``messages-window-forces-miss``
     - 955
     - 0
     - 4
     - one valid copy per address fails
   * - ``messages-mark-at-fill``
     - 18,391
     - 1
     - 4
     - refetch check fails
   * - ``messages-arvalid-not-issued``
     - 18,628
     - 0
     - 3
     - refetch check fails
   * - ``messages-upload-behind-handles``
     - 1,325,454
     - 41
     - 44
     - liveness fails
   * - ``pipeline``
     - 322,770
     - 42
     - 47
     - every check passes, every cover reached or left out
   * - ``pipeline-two-uploads``
     - 217,118
     - 27
     - 33
     - every check passes, every cover reached or left out
   * - ``pipeline-four-handles``
     - 322,189
     - 52
     - 57
     - every check passes, every cover reached or left out
   * - ``pipeline-match-flops``
     - 117,272
     - 18
     - 23
     - every check passes, every cover reached or left out
   * - ``pipeline-single-bypass``
     - 43,176
     - 2
     - 7
     - count overflow
   * - ``pipeline-single-bypass-eviction``
     - 46,140
     - 3
     - 8
     - pinned way evicted
   * - ``pipeline-free-count-unforwarded``
     - 43,860
     - 2
     - 7
     - queue overflow
   * - ``pipeline-handle-first``
     - 20,749
     - 1
     - 7
     - old program streamed
   * - ``pipeline-upload-replayed``
     - 211,203
     - 37
     - 44
     - liveness fails
   * - ``pipeline-younger-not-replayed``
     - 90,136
     - 5
     - 10
     - out of handle order
   * - ``pipeline-ready-as-listed``
     - 26,494
     - 1
     - 7
     - handle register overrun
   * - ``pipeline-match-old-contents``
     - 1,749
     - 0
     - 6
     - fetch issued while an entry holds its address
   * - ``pipeline-match-pair-unchecked``
     - 1,778
     - 0
     - 6
     - fetch issued while an entry holds its address
   * - ``pipeline-match-start-unheld``
     - 1,752
     - 0
     - 5
     - fetch issued in the cycle of its upload start
   * - ``pipeline-match-waiting-only``
     - 2,515
     - 0
     - 7
     - fetch issued while an entry holds its address
   * - ``pipeline-match-per-slot``
     - 12,873
     - 1
     - 8
     - fetch issued while an entry holds its address
   * - ``pipeline-match-mark-unlatched``
     - 2,618
     - 1
     - 7
     - program read during an upload streamed

The runs that were there before reach the same state counts as before the
match flops. Every counterexample run among them stopped on the same trace,
except ``pipeline-upload-replayed``, whose liveness trace is now the same
deadlock with the two addresses swapped, because the clock rule has one more
parameter. A counterexample run stops at its first error, so the checks
after it are not evaluated in that run.

The time of the pipeline model depends on the load of the machine. A run of
``make model`` on commit ``39c5aaf`` itself, before the match flops, on the
same machine with less load, took 135 s for the ten pipeline runs that took
227 s in the run above. The seven new runs took 62 s there. A run of ``make
model THREADS=4`` on the models of this change took 264 s for the pipeline
model. The margin under the 300 s limit is therefore small on a loaded
machine.

Before the cut, the same command at two threads took 12 min 24 s (run of
``make -C protocol all THREADS=2`` on commit ``c0c37af``). Its pipeline
model had two runs that must pass: three handles with two uploads, which
reached 1,772,082 states in 213 s, and four handles with hints, one upload
and another set's fetch, which reached 1,805,887 states in 248 s.

.. list-table::
   :header-rows: 1

   * - Checking time at two threads
     - Before
     - After
   * - message model, five runs
     - 100 s
     - 102 s
   * - pipeline model, nine and ten runs
     - 505 s
     - 129 s
   * - ``make model``, wall time with generation
     - 12 min 24 s
     - 6 min 12 s

The sizes were chosen from trials, each run once on the build machine:

* Three handles with two uploads, draws only, reached 668,105 states in
  116 s on one thread, so ``pipeline-two-uploads`` sends two handles.
* Four draws with one upload and another set's fetch reached 485,715 states
  in 60 s at two threads, against 322,189 states in 37 s without it, so that
  slot is left to ``pipeline``.
* Four handles with two uploads, at four threads, reached 9.77 million
  states in 268 s, and its liveness proof had not ended when it was stopped
  after 15 minutes.
* The message model's liveness counterexample needs both uploads. With one
  upload, ``messages-upload-behind-handles`` explored 142,583 states and
  found no liveness failure, so the message model keeps its size.

The match flops were tried at larger sizes and with changed checks, each
trial run once on the machine of the run above with the models of this
change:

* At the size of ``pipeline`` (three handles with hints, one upload and
  another set's fetch), with the select cycle, the match flops reached
  381,982 states and passed every check in 55 s.
* At the size of ``pipeline-match-flops`` with hints, they reached 239,665
  states and passed in 34 s, against 117,272 states in 18 s without hints,
  so the kept run sends draws only.
* An added invariant that every match flop of a valid entry equals the
  compare of its slot's and its entry's addresses held in all 239,665
  states of that size.
* Without the hold in the upload start's cycle, but with a refetch mark on a
  fetch that issues in it and the check of that cycle removed, every other
  check passed (239,734 states, 36 s). Without the mark as well, a burst
  issued in the upload start's cycle filled its entry and the data check
  failed after 106,944 states.

What the models leave out
-------------------------

Both models leave out:

* Other sets, except as fetches that hold slots. Sets never share a way.
* Four ways, eight slots, the full window and queue, and counts up to 63.
  The models use the sizes in the table above.
* Error fills: an AXI error response, its stale write on the tag port and
  ``dsp_error``.
* ``hint_enable`` low, resets, the reset walk and the register ring.
* Beats. A burst is one message, so interleaved R beats, fill writes against
  bank reads, ``axi_rready`` throttling, dispatch beats and output credits
  are not modeled.
* Fairness. The liveness check shows that completion can always be reached,
  not that every run reaches it.

The message model also leaves out more than three handles or two uploads in
a run, and an upload start when the lookup list (three entries) is full.

The pipeline model also leaves out:

* ``axi_arvalid`` waiting for ``axi_arready``, and more than one environment
  response in a cycle.
* Two uploads with more than two handles. Two outstanding uploads therefore
  never meet a draw replayed for queue room.
* Hints in the four-handle and match-flop runs, and four handles with two
  uploads.
* A slot busy with another set's fetch in the runs with two uploads, four
  handles or match flops.
* One read address per cycle. Two slots may issue in the same cycle.
* The select cycle in the runs without match flops. They issue a fetch in
  the first cycle without a hold.
* The hint's probe of the window and the acknowledgement's compare with it,
  which stay compares of every cycle in every run.
* Window entries at fixed places. The window moves up when an entry is
  freed and takes the entry's match flops along, so a flop left set by a
  freed entry is not modeled.
