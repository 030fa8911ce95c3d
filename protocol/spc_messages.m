-- Shader program cache messages

const
  WAYS: 2;
  ADDRESSES: 2;
  SLOTS: 2;
  WINDOW: 2;
  QUEUE_DEPTH: 2;
  LOOKUP_DEPTH: 3;
  COUNT_MAX: 2;
  HANDLES: 3;
  UPLOADS: 2;

  -- Rule switches, set to the specification's rules. The Makefile flips each
  -- one in a copy of the model and expects the counterexample it was kept for.
  WINDOW_FORCES_MISS: false;
  MARK_AT_FILL: false;
  REFETCH_FROM_ARVALID: true;
  UPLOAD_WAITS_FOR_HANDLES: false;

type
  Way: 0..WAYS-1;
  WayOrNone: 0..WAYS;
  Address: 0..ADDRESSES-1;
  AddressOrNone: 0..ADDRESSES;
  Slot: 0..SLOTS-1;
  SlotOrNone: 0..SLOTS;
  Entry: 0..WINDOW-1;
  EntryOrNone: 0..WINDOW;
  Generation: 0..UPLOADS;
  Sequence: 0..HANDLES;
  Count: 0..COUNT_MAX;
  Rank: 0..3;
  LookupIndex: 0..LOOKUP_DEPTH-1;
  QueueIndex: 0..QUEUE_DEPTH-1;

  Kind: enum { DRAW, HINT, UPLOAD };

  -- a draw needs a program at least as new as the uploads started before it
  Lookup: record
    kind: Kind;
    address: Address;
    id: Sequence;
    need: Generation;
  end;

  Tag: record
    valid: boolean;
    stale: boolean;
    address: Address;
  end;

  -- stamp of the data that a burst read
  Program: record
    address: Address;
    generation: Generation;
    torn: boolean;
  end;

  SlotState: enum { FREE, HOLD, ARVALID, ISSUED, OTHER };

  FetchSlot: record
    state: SlotState;
    way: Way;
    address: Address;
    refetch: boolean;
    stale_at_fill: boolean;
    -- checker only: an upload start arrived after arvalid was raised
    overlapped: boolean;
  end;

  Burst: record
    valid: boolean;
    address: Address;
  end;

  WindowEntry: record
    address: Address;
    done: boolean;
  end;

  Phase: enum { STARTED, WRITTEN };

  Upload: record
    phase: Phase;
    address: Address;
  end;

  Draw: record
    way: Way;
    id: Sequence;
    need: Generation;
    address: Address;
  end;

var
  -- parser and dispatcher
  handles_sent: 0..HANDLES;
  draws_accepted: Sequence;
  draws_dispatched: Sequence;
  held: array[Way] of Count;

  -- lookup and entry state
  lookups: array[LookupIndex] of Lookup;
  lookup_count: 0..LOOKUP_DEPTH;
  tags: array[Way] of Tag;
  counts: array[Way] of Count;
  pending: array[Way] of boolean;
  programs: array[Way] of Program;

  -- program queue
  queue: array[QueueIndex] of Draw;
  queue_count: 0..QUEUE_DEPTH;

  -- miss engine and AXI memory
  slots: array[Slot] of FetchSlot;
  bursts: array[Slot] of Burst;
  memory: array[Address] of Generation;

  -- upload window, oldest entry first
  window: array[Entry] of WindowEntry;
  window_count: 0..WINDOW;

  -- uploader, oldest upload first
  uploads: array[Entry] of Upload;
  upload_count: 0..WINDOW;
  uploads_sent: 0..UPLOADS;
  started: array[Address] of Generation;


-- Lookup helpers

function hit_way(address: Address): WayOrNone;
begin
  for w: Way do
    if tags[w].valid & !tags[w].stale & tags[w].address = address then
      return w;
    endif;
  end;
  return WAYS;
end;

function window_match(address: Address): boolean;
begin
  return exists e: Entry do e < window_count & window[e].address = address end;
end;

function draw_hit_way(address: Address): WayOrNone;
begin
  if WINDOW_FORCES_MISS & window_match(address) then
    return WAYS;
  endif;
  return hit_way(address);
end;

function victim_rank(w: Way): Rank;
begin
  if counts[w] != 0 | pending[w] then
    return 0;
  elsif !tags[w].valid then
    return 3;
  elsif tags[w].stale then
    return 2;
  endif;
  return 1;
end;

function best_rank(): Rank;
var best: Rank;
begin
  best := 0;
  for w: Way do
    if victim_rank(w) > best then
      best := victim_rank(w);
    endif;
  end;
  return best;
end;

function victim_allowed(w: Way): boolean;
begin
  return victim_rank(w) > 0 & victim_rank(w) = best_rank();
end;

function free_slot(): SlotOrNone;
begin
  for s: Slot do
    if slots[s].state = FREE then
      return s;
    endif;
  end;
  return SLOTS;
end;

function draw_can_finish(victim: Way): boolean;
var hit: WayOrNone;
begin
  if queue_count = QUEUE_DEPTH then
    return false;
  endif;
  hit := draw_hit_way(lookups[0].address);
  if hit != WAYS then
    return victim = 0 & counts[hit] < COUNT_MAX;
  endif;
  return victim_allowed(victim) & free_slot() != SLOTS;
end;

function hint_allocates(): boolean;
var address: Address;
begin
  address := lookups[0].address;
  if !WINDOW_FORCES_MISS & window_match(address) then
    return false;
  endif;
  return hit_way(address) = WAYS & best_rank() > 0 & free_slot() != SLOTS;
end;

function queued_on(w: Way): Count;
var total: Count;
begin
  total := 0;
  for q: QueueIndex do
    if q < queue_count & queue[q].way = w then
      total := total + 1;
    endif;
  end;
  return total;
end;

-- Uploads of one address are numbered from 1 in start order
function upload_number(e: Entry): Generation;
var younger: Generation;
begin
  younger := 0;
  for f: Entry do
    if f > e & f < window_count & window[f].address = window[e].address then
      younger := younger + 1;
    endif;
  end;
  return started[window[e].address] - younger;
end;

function older_upload_lookup(i: LookupIndex): boolean;
begin
  return exists j: LookupIndex do j < i & lookups[j].kind = UPLOAD end;
end;

-- Memory helpers

function memory_data(address: Address): Program;
var data: Program;
begin
  data.address := address;
  data.generation := memory[address];
  data.torn := exists i: Entry do
    i < upload_count & uploads[i].address = address & uploads[i].phase = STARTED
  end;
  return data;
end;

function issued(s: Slot): boolean;
begin
  return slots[s].state = ISSUED | (REFETCH_FROM_ARVALID & slots[s].state = ARVALID);
end;

function ack_ready(address: Address): boolean;
begin
  return exists e: Entry do e < window_count & window[e].address = address & window[e].done end
       | !window_match(address);
end;


-- Lookup list and queue

procedure remove_lookup(i: LookupIndex);
begin
  for j: LookupIndex do
    if j >= i & j + 1 < lookup_count then
      lookups[j] := lookups[j + 1];
    endif;
  end;
  lookup_count := lookup_count - 1;
  undefine lookups[lookup_count];
end;

procedure push_draw(way: Way);
begin
  assert queue_count < QUEUE_DEPTH "program queue overflow";
  queue[queue_count].way := way;
  queue[queue_count].id := lookups[0].id;
  queue[queue_count].need := lookups[0].need;
  queue[queue_count].address := lookups[0].address;
  queue_count := queue_count + 1;
end;

procedure raise_count(way: Way);
begin
  assert counts[way] < COUNT_MAX "reference count overflow";
  counts[way] := counts[way] + 1;
end;

procedure allocate(way: Way; address: Address);
var s: SlotOrNone;
begin
  assert counts[way] = 0 & !pending[way] "pinned or pending way evicted";
  s := free_slot();
  assert s != SLOTS "fetch pushed with no free slot";
  tags[way].valid := true;
  tags[way].stale := false;
  tags[way].address := address;
  pending[way] := true;
  undefine programs[way];
  slots[s].state := HOLD;
  slots[s].way := way;
  slots[s].address := address;
  slots[s].refetch := false;
  slots[s].stale_at_fill := false;
  slots[s].overlapped := false;
end;

procedure free_fetch_slot(s: Slot);
begin
  undefine slots[s];
  slots[s].state := FREE;
end;

procedure free_burst(s: Slot);
begin
  undefine bursts[s];
  bursts[s].valid := false;
end;

-- Fill completion at the lookup

procedure fill_done(way: Way; data: Program; mark_stale: boolean);
begin
  if !pending[way] then
    error "fill for an entry that is not pending";
  endif;
  programs[way] := data;
  pending[way] := false;
  if mark_stale then
    tags[way].stale := true;
  endif;
end;

-- Read data at the fetch slot

procedure receive_burst(s: Slot; data: Program);
begin
  switch slots[s].state
  case ISSUED:
    if slots[s].refetch then
      slots[s].state := HOLD;
      slots[s].refetch := false;
      slots[s].overlapped := false;
    else
      assert !slots[s].overlapped "fetch issued before an overlapping upload start filled its entry";
      fill_done(slots[s].way, data, slots[s].stale_at_fill);
      free_fetch_slot(s);
    endif;
  else
    error "read data for an ID with no burst issued";
  endswitch;
end;

-- Program at the dispatcher

procedure receive_program(draw: Draw; data: Program);
begin
  assert draw.id = draws_dispatched "program out of handle order";
  assert !isundefined(data.address) "program streamed before its fill";
  assert data.address = draw.address "program of another address streamed";
  assert !data.torn "program read during an upload streamed";
  assert data.generation >= draw.need "program older than an upload started before its draw";
  held[draw.way] := held[draw.way] + 1;
  draws_dispatched := draws_dispatched + 1;
end;

-- Retire at the reference counts

procedure receive_retire(way: Way);
begin
  if counts[way] = 0 then
    error "retire of a zero count";
  endif;
  counts[way] := counts[way] - 1;
end;

-- Acknowledgement at the upload window

procedure receive_ack(address: Address);
var found: EntryOrNone;
begin
  found := WINDOW;
  for e: Entry do
    if found = WINDOW & e < window_count & window[e].address = address & window[e].done then
      found := e;
    endif;
  end;
  if found = WINDOW then
    error "acknowledgement matches no window entry";
  endif;
  for e: Entry do
    if e >= found & e + 1 < window_count then
      window[e] := window[e + 1];
    endif;
  end;
  window_count := window_count - 1;
  undefine window[window_count];
end;


-- Start states: empty, one program, two programs, and one slot busy with a
-- fetch of another set. Ways and addresses are interchangeable, so these
-- cover every other start.

ruleset programs_cached: 0..WAYS; other_fetch: boolean do
  startstate "cache contents"
  begin
    handles_sent := 0;
    draws_accepted := 0;
    draws_dispatched := 0;
    lookup_count := 0;
    queue_count := 0;
    window_count := 0;
    upload_count := 0;
    uploads_sent := 0;
    undefine lookups;
    undefine queue;
    undefine window;
    undefine uploads;
    for a: Address do
      memory[a] := 0;
      started[a] := 0;
    end;
    for w: Way do
      held[w] := 0;
      counts[w] := 0;
      pending[w] := false;
      undefine tags[w];
      undefine programs[w];
      tags[w].valid := false;
    end;
    for s: Slot do
      free_fetch_slot(s);
      free_burst(s);
    end;
    if other_fetch then
      slots[SLOTS - 1].state := OTHER;
    endif;

    -- fill way w with address w
    for w: Way do
      if w < programs_cached then
        tags[w].valid := true;
        tags[w].stale := false;
        tags[w].address := w;
        programs[w] := memory_data(w);
      endif;
    end;
  end;
end;


-- Parser sends a draw or a hint

ruleset address: Address; kind: Kind do
  rule "parser sends a handle"
    kind != UPLOAD & handles_sent < HANDLES & lookup_count < LOOKUP_DEPTH
  ==>
  begin
    lookups[lookup_count].kind := kind;
    lookups[lookup_count].address := address;
    if kind = DRAW then
      lookups[lookup_count].id := draws_accepted;
      lookups[lookup_count].need := started[address];
      draws_accepted := draws_accepted + 1;
    endif;
    lookup_count := lookup_count + 1;
    handles_sent := handles_sent + 1;
  end;
end;

-- Uploader starts an upload

ruleset address: Address do
  rule "uploader starts an upload"
    uploads_sent < UPLOADS & window_count < WINDOW & lookup_count < LOOKUP_DEPTH
  ==>
  begin
    -- take a window entry and queue its lookup
    window[window_count].address := address;
    window[window_count].done := false;
    window_count := window_count + 1;
    lookups[lookup_count].kind := UPLOAD;
    lookups[lookup_count].address := address;
    lookup_count := lookup_count + 1;

    -- mark issued fetches of the address
    for s: Slot do
      if (slots[s].state = ARVALID | slots[s].state = ISSUED) & slots[s].address = address then
        slots[s].overlapped := true;
      endif;
      if issued(s) & slots[s].address = address then
        if MARK_AT_FILL then
          slots[s].stale_at_fill := true;
        else
          slots[s].refetch := true;
        endif;
      endif;
    end;

    uploads[upload_count].phase := STARTED;
    uploads[upload_count].address := address;
    upload_count := upload_count + 1;
    uploads_sent := uploads_sent + 1;
    started[address] := started[address] + 1;
  end;
end;

-- Uploader rewrites the program in memory

ruleset i: Entry do
  rule "uploader rewrites memory"
    i < upload_count & uploads[i].phase = STARTED
  ==>
  begin
    uploads[i].phase := WRITTEN;
    memory[uploads[i].address] := memory[uploads[i].address] + 1;
  end;
end;

-- Uploader acknowledges, in start order for one address

ruleset i: Entry do
  rule "uploader acknowledges"
    i < upload_count & uploads[i].phase = WRITTEN
    & !(exists j: Entry do j < i & uploads[j].address = uploads[i].address end)
    & ack_ready(uploads[i].address)
  ==>
  begin
    receive_ack(uploads[i].address);
    for j: Entry do
      if j >= i & j + 1 < upload_count then
        uploads[j] := uploads[j + 1];
      endif;
    end;
    upload_count := upload_count - 1;
    undefine uploads[upload_count];
  end;
end;


-- Lookup finishes the oldest handle, a draw

ruleset victim: Way do
  rule "lookup finishes a draw"
    lookup_count > 0 & lookups[0].kind = DRAW & draw_can_finish(victim)
  ==>
  var hit: WayOrNone;
  begin
    hit := draw_hit_way(lookups[0].address);
    if hit != WAYS then
      raise_count(hit);
      push_draw(hit);
    else
      allocate(victim, lookups[0].address);
      raise_count(victim);
      push_draw(victim);
    endif;
    remove_lookup(0);
  end;
end;

-- Lookup finishes the oldest handle, a hint

ruleset victim: Way do
  rule "lookup finishes a hint"
    lookup_count > 0 & lookups[0].kind = HINT
    & (hint_allocates() -> victim_allowed(victim))
    & (!hint_allocates() -> victim = 0)
  ==>
  begin
    if hint_allocates() then
      allocate(victim, lookups[0].address);
    endif;
    remove_lookup(0);
  end;
end;

-- Upload lookup marks every copy stale

ruleset i: LookupIndex do
  rule "lookup runs an upload lookup"
    i < lookup_count & lookups[i].kind = UPLOAD & !older_upload_lookup(i)
    & (UPLOAD_WAITS_FOR_HANDLES -> i = 0)
  ==>
  var address: Address;
      found: EntryOrNone;
  begin
    address := lookups[i].address;
    for w: Way do
      if tags[w].valid & tags[w].address = address & (MARK_AT_FILL -> !pending[w]) then
        tags[w].stale := true;
      endif;
    end;

    -- record the lookup in the oldest entry still waiting for one
    found := WINDOW;
    for e: Entry do
      if found = WINDOW & e < window_count & !window[e].done then
        found := e;
      endif;
    end;
    if found = WINDOW then
      error "upload lookup with no window entry waiting";
    endif;
    assert window[found].address = address "upload lookup out of start order";
    window[found].done := true;
    remove_lookup(i);
  end;
end;


-- Miss engine raises arvalid once no window entry overlaps

ruleset s: Slot do
  rule "miss engine raises arvalid"
    slots[s].state = HOLD & !window_match(slots[s].address)
  ==>
  begin
    slots[s].state := ARVALID;
  end;
end;

-- Fetch of another set completes

ruleset s: Slot do
  rule "fetch of another set completes"
    slots[s].state = OTHER
  ==>
  begin
    free_fetch_slot(s);
  end;
end;

-- AXI memory accepts the read address

ruleset s: Slot do
  rule "memory accepts the read address"
    slots[s].state = ARVALID
  ==>
  begin
    if bursts[s].valid then
      error "read address on an ID with a burst outstanding";
    endif;
    bursts[s].valid := true;
    bursts[s].address := slots[s].address;
    slots[s].state := ISSUED;
  end;
end;

-- AXI memory reads the program and returns the burst

ruleset s: Slot do
  rule "memory returns the burst"
    bursts[s].valid
  ==>
  var data: Program;
  begin
    data := memory_data(bursts[s].address);
    free_burst(s);
    receive_burst(s, data);
  end;
end;


-- Program queue streams its head

rule "queue streams a program"
  queue_count > 0 & !pending[queue[0].way]
==>
begin
  receive_program(queue[0], programs[queue[0].way]);
  for q: QueueIndex do
    if q + 1 < queue_count then
      queue[q] := queue[q + 1];
    endif;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Dispatcher retires a program

ruleset way: Way do
  rule "dispatcher retires"
    held[way] > 0
  ==>
  begin
    held[way] := held[way] - 1;
    receive_retire(way);
  end;
end;


-- Ownership

invariant "one valid copy per address"
  forall a: Address do
    forall w: Way do
      forall v: Way do
        (w != v & tags[w].valid & !tags[w].stale & tags[w].address = a
         & tags[v].valid & !tags[v].stale)
        -> tags[v].address != a
      end
    end
  end;

invariant "count equals programs outstanding"
  forall w: Way do
    counts[w] = held[w] + queued_on(w)
  end;

invariant "pending equals a busy fetch slot"
  forall w: Way do
    pending[w] = exists s: Slot do
      slots[s].state != FREE & slots[s].state != OTHER & slots[s].way = w
    end
  end;

-- Collisions that the run must reach

cover "upload start meets a fetch with arvalid raised"
  exists s: Slot do slots[s].state = ARVALID & slots[s].overlapped end;

cover "upload start meets an issued fetch"
  exists s: Slot do slots[s].state = ISSUED & slots[s].refetch end;

cover "stale pending entry waits for its refetch"
  exists s: Slot do
    slots[s].state = HOLD & tags[slots[s].way].stale & tags[slots[s].way].address = slots[s].address
  end;

-- The upload lookup ran after the draw was accepted. This is left out when
-- upload lookups wait for older handles, which forbids it.
cover "upload lookup passes a waiting draw"
  UPLOAD_WAITS_FOR_HANDLES
  | lookup_count > 0 & lookups[0].kind = DRAW
    & exists e: Entry do
        e < window_count & window[e].address = lookups[0].address & window[e].done
        & upload_number(e) > lookups[0].need
      end;

cover "draw waits at the count limit"
  lookup_count > 0 & lookups[0].kind = DRAW & hit_way(lookups[0].address) != WAYS
  & counts[hit_way(lookups[0].address)] = COUNT_MAX;

cover "draw waits for a fetch slot"
  lookup_count > 0 & lookups[0].kind = DRAW & draw_hit_way(lookups[0].address) = WAYS
  & best_rank() > 0 & free_slot() = SLOTS;

cover "draw waits for queue room behind a pending fill"
  lookup_count > 0 & lookups[0].kind = DRAW & queue_count = QUEUE_DEPTH
  & pending[queue[0].way] & window_count > 0;

cover "two window entries for one address"
  window_count = 2 & window[0].address = window[1].address;

-- Progress

liveness "every accepted draw dispatched and every upload acknowledged"
  draws_dispatched = draws_accepted & upload_count = 0;
