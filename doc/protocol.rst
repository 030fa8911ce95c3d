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
     - entries oldest first, each waiting, running or done with its lookup
   * - fetch slots
     - free, holding for the window, issued (with a refetch mark), or busy
       with a fetch of another set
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

Sizes
-----

The message model has one run, ``messages``, that must pass. The pipeline
model has three, because no single size that reaches every collision ends
within the time limit: ``pipeline`` with three handles and one upload,
``pipeline-two-uploads`` with two handles and two uploads, and
``pipeline-four-handles`` with four draws and one upload.

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - ``messages``
     - ``pipeline``
     - ``pipeline-two-uploads``
     - ``pipeline-four-handles``
   * - sets, ways
     - 64, 4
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
   * - fetch slots
     - 8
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
   * - window entries
     - 8 to 32
     - 2
     - 1
     - 2
     - 1
   * - program queue
     - 16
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
   * - programs held at the start, per way
     - any
     - 0
     - up to 1
     - up to 1
     - up to 2 on one way
   * - handles per run
     - unbounded
     - 3
     - 3
     - 2
     - 4, draws only
   * - uploads per run
     - unbounded
     - 2
     - 1
     - 2
     - 1

Every run starts from an empty set, one cached program or two cached
programs. A slot that starts busy with a fetch of another set is the only
way that a set of two ways can run out of two slots. The runs that flip a
rule in the pipeline model use the size of ``pipeline`` without that slot,
``pipeline-single-bypass-eviction`` with a count limit of 3, and
``pipeline-ready-as-listed`` uses the size of ``pipeline-four-handles``. Ways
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
   * - draw replayed while an upload lookup goes on
     - reached
     - reached
     - reached
   * - upload lookup behind a replayed draw
     - reached
     - reached
     - reached
   * - draw replayed at the count limit
     - reached
     - reached
     - reached
   * - draw replayed for a fetch slot
     - reached
     - left out, no slot starts busy
     - left out, no slot starts busy
   * - draw replayed for queue room
     - reached
     - left out, two handles cannot fill the queue and fail a third
     - reached
   * - draw replayed with a younger handle
     - reached
     - reached
     - reached
   * - handle waits for a tag write
     - reached
     - reached
     - reached
   * - raise forwarded from the older of two operations
     - reached
     - reached
     - reached
   * - draw accepted with an upload start of its address
     - reached
     - reached
     - reached
   * - upload start marks an issued fetch for refetch
     - reached
     - reached
     - reached
   * - two upload lookups outstanding
     - left out, one window entry
     - reached
     - left out, one window entry
   * - two window entries of one address, both looked up
     - left out, one window entry
     - reached
     - left out, one window entry
   * - fetch held by two uploads of its address
     - left out, one window entry
     - reached
     - left out, one window entry

``pipeline-four-handles`` is the only run in which two replayed lookups and a
third handle in the handle register meet a fourth handle, and in which a
count starts at the limit.
``pipeline`` is the only one with hints and a slot busy with another set.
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
     - Programs leave the queue in handle order.
   * - deadlock
     - From every reachable state, a state can be reached in which every
       accepted draw is dispatched and every upload acknowledged (rumur's
       ``liveness``). A set that has drained may stop, so rumur's own
       deadlock detection is off.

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
     - Draws of Y and X miss and fill the queue. A draw of Y hits Y's
       pending way and is replayed for queue room. The upload start of Y
       arrives while Y's burst is out, and its lookup reaches C1 in a cycle
       in which the draw fails again, so both are replayed, again and again.
       Y's refetch waits for the window and the queue head waits for Y's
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

Results
-------

The figures below come from the run made for this change: ``make model``
with ``BUILD`` set to a folder of its own, at the default of two threads and
one run at a time, on the project's build machine, with the models of commit
``96c6571``. Checking is the verifier's wall time, which includes the
liveness proof that rumur runs on one thread after the search. The total
adds generating and compiling the verifier, about 10 s a run. The message
model's runs took 140 s and the pipeline model's 230 s, and ``make model``
took 6 min 12 s.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Checking (s)
     - Total (s)
     - Result
   * - ``messages``
     - 1,839,106
     - 55
     - 64
     - every check passes, every cover reached
   * - ``messages-window-forces-miss``
     - 955
     - 0
     - 7
     - one valid copy per address fails
   * - ``messages-mark-at-fill``
     - 18,391
     - 0
     - 7
     - refetch check fails
   * - ``messages-arvalid-not-issued``
     - 18,628
     - 0
     - 7
     - refetch check fails
   * - ``messages-upload-behind-handles``
     - 1,325,454
     - 47
     - 55
     - liveness fails
   * - ``pipeline``
     - 322,770
     - 31
     - 42
     - every check passes, every cover reached or left out
   * - ``pipeline-two-uploads``
     - 217,118
     - 23
     - 34
     - every check passes, every cover reached or left out
   * - ``pipeline-four-handles``
     - 322,189
     - 37
     - 50
     - every check passes, every cover reached or left out
   * - ``pipeline-single-bypass``
     - 43,176
     - 2
     - 11
     - count overflow
   * - ``pipeline-single-bypass-eviction``
     - 46,140
     - 2
     - 12
     - pinned way evicted
   * - ``pipeline-free-count-unforwarded``
     - 43,860
     - 1
     - 10
     - queue overflow
   * - ``pipeline-handle-first``
     - 20,749
     - 1
     - 9
     - old program streamed
   * - ``pipeline-upload-replayed``
     - 211,203
     - 27
     - 35
     - liveness fails
   * - ``pipeline-younger-not-replayed``
     - 90,136
     - 4
     - 15
     - out of handle order
   * - ``pipeline-ready-as-listed``
     - 26,494
     - 1
     - 12
     - handle register overrun

Every counterexample run stopped on the same trace as in the run before the
cut. A counterexample run stops at its first error, so the checks after it
are not evaluated in that run.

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
* Hints in the four-handle run, and four handles with two uploads.
* A slot busy with another set's fetch in the runs with two uploads or four
  handles.
