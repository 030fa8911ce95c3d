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

``BUILD`` defaults to ``../build/protocol``. For each run the Makefile copies
a model into ``BUILD``, sets its constants, generates the verifier, compiles
it with ``-O2 -mcx16`` and runs it. It prints one line as each run starts and
ends, then a table of all runs, and it fails if any run gives a result other
than the one expected. The full set takes about 10 minutes. ``THREADS``
(default 4) sets the verifier's threads for the runs that must pass. Runs that
expect a counterexample use one thread, so that the trace and the state count
are the same on every run. Each run leaves its verifier output, with the
trace, in ``BUILD/NAME.log``.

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

.. list-table::
   :header-rows: 1

   * - Item
     - Design
     - Message model
     - Pipeline model
   * - sets, ways
     - 64, 4
     - 1, 2
     - 1, 2
   * - program addresses
     - 2\ :sup:`26` per set
     - 2
     - 2
   * - fetch slots
     - 8
     - 2
     - 2
   * - window entries
     - 8 to 32
     - 2
     - 2 (1 in the four-handle run)
   * - program queue
     - 16
     - 2
     - 2
   * - count limit
     - 63
     - 2
     - 2 (3 in one counterexample run)
   * - handles per run
     - unbounded
     - 3
     - 3 (4 in the four-handle run)
   * - uploads per run
     - unbounded
     - 2
     - 2 (1 in the four-handle run)

Every run starts from an empty set, one cached program or two cached
programs. The pipeline model also starts with programs that the dispatcher
still holds, one per way, or up to the count limit on one way in the
four-handle run. One slot may start busy with a fetch of another set, which
is the only way that a set of two ways can run out of two slots. In the
pipeline model only the four-handle run does this, because a trial of the
three-handle run with it reached 2.7 million states and took 305 s. Ways and
addresses are interchangeable in both models, so the start states need not
be repeated for each of them.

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
The checks that no counterexample run trips were each seen to fail once on a
copy of a model changed by hand for that purpose. Those copies are not kept.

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

Figures from one run of ``make -C protocol all`` with ``THREADS=4`` on the
project's build machine. Times are wall time and include the liveness proof,
which rumur runs on one thread after the search.

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Time (s)
     - Result
   * - ``messages``
     - 3 handles, 2 uploads
     - 1,839,106
     - 33
     - every check passes, every cover reached
   * - ``pipeline``
     - 3 handles, 2 uploads
     - 1,772,082
     - 173
     - every check passes, every cover reached
   * - ``pipeline-four-handles``
     - 4 handles, 1 upload, another set's fetch
     - 1,805,887
     - 195
     - every check passes, every cover reached
   * - ``messages-window-forces-miss``
     - 3 handles, 2 uploads
     - 955
     - 0
     - one valid copy per address fails
   * - ``messages-mark-at-fill``
     - 3 handles, 2 uploads
     - 18,391
     - 0
     - refetch check fails
   * - ``messages-arvalid-not-issued``
     - 3 handles, 2 uploads
     - 18,628
     - 0
     - refetch check fails
   * - ``messages-upload-behind-handles``
     - 3 handles, 2 uploads
     - 1,325,454
     - 45
     - liveness fails
   * - ``pipeline-single-bypass``
     - 3 handles, 1 upload
     - 43,176
     - 1
     - count overflow
   * - ``pipeline-single-bypass-eviction``
     - 3 handles, 1 upload
     - 46,140
     - 2
     - pinned way evicted
   * - ``pipeline-free-count-unforwarded``
     - 3 handles, 1 upload
     - 43,860
     - 2
     - queue overflow
   * - ``pipeline-handle-first``
     - 3 handles, 1 upload
     - 20,749
     - 0
     - old program streamed
   * - ``pipeline-upload-replayed``
     - 3 handles, 1 upload
     - 211,203
     - 27
     - liveness fails
   * - ``pipeline-younger-not-replayed``
     - 3 handles, 1 upload
     - 90,136
     - 3
     - out of handle order
   * - ``pipeline-ready-as-listed``
     - 4 handles, 1 upload, another set's fetch
     - 153,846
     - 5
     - handle register overrun

A counterexample run stops at its first error, so the checks after it are
not evaluated in that run. A trial of the pipeline model with four handles
and two uploads reached 9.77 million states in 268 s, and its liveness proof
had not ended when it was stopped after 15 minutes, so that size is not
run.

What the models leave out
-------------------------

* Other sets, except as fetches that hold slots. Sets never share a way.
* Four ways, eight slots, the full window and queue, and counts up to 63.
  The models use the sizes in the table above.
* More than three handles with two uploads, or four handles with one upload,
  in one run.
* Error fills: an AXI error response, its stale write on the tag port and
  ``dsp_error``.
* ``hint_enable`` low, resets, the reset walk and the register ring.
* Beats. A burst is one message, so interleaved R beats, fill writes against
  bank reads, ``axi_rready`` throttling, dispatch beats and output credits
  are not modeled.
* In the pipeline model, ``axi_arvalid`` waiting for ``axi_arready``, and
  more than one environment response in a cycle.
* In the message model, an upload start when the lookup list (three entries)
  is full.
* Fairness. The liveness check shows that completion can always be reached,
  not that every run reaches it.
