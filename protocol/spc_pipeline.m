-- Shader program cache lookup pipeline

const
  WAYS: 2;
  ADDRESSES: 2;
  SLOTS: 2;
  WINDOW: 1;
  QUEUE_DEPTH: 2;
  REPLAY_DEPTH: 2;
  COUNT_MAX: 2;
  HANDLES: 3;
  UPLOADS: 1;
  HELD_MAX: 1;
  OTHER_FETCH: true;
  HINTS: true;

  -- Rule switches, set to the specification's rules. The Makefile flips each
  -- one in a copy of the model and expects the counterexample it was kept for.
  FORWARD_BOTH: true;
  FREE_COUNT_FORWARD: true;
  UPLOAD_FIRST: true;
  UPLOAD_REPLAYED: false;
  REPLAY_YOUNGER: true;
  READY_LOW_FOR_REPLAY_READ: true;

  -- Fetch hold from match flops, one per slot and window entry, in place of
  -- the compare in every cycle. The switches after it are the match flops'
  -- own rules.
  MATCH_FLOPS: false;
  MATCH_AT_WRITE: true;
  MATCH_NEW_PAIR: true;
  START_HOLD: true;
  MATCH_ISSUED_SLOT: true;
  MATCH_PER_ENTRY: true;
  MARK_LATCHED: true;

  -- A slot is selected in a cycle without a hold and issues in a later one
  -- without a hold, after as many cycles as the address channel takes. Off,
  -- it issues in the first cycle without a hold.
  ISSUE_SELECT: false;

  -- responses of the environment, one per cycle
  ACK_RESPONSE: 1;
  FILL_RESPONSE: ACK_RESPONSE + WINDOW;
  RETIRE_RESPONSE: FILL_RESPONSE + SLOTS;
  DISPATCH_RESPONSE: RETIRE_RESPONSE + WAYS;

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
  WideCount: 0..COUNT_MAX+2;
  Rank: 0..3;
  QueueIndex: 0..QUEUE_DEPTH-1;
  ReplayIndex: 0..REPLAY_DEPTH-1;
  Response: 0..DISPATCH_RESPONSE;

  Kind: enum { DRAW, HINT, UPLOAD };

  -- a draw needs a program at least as new as the uploads started before it
  Operation: record
    kind: Kind;
    address: Address;
    id: Sequence;
    need: Generation;
    replayed: boolean;
  end;

  Tag: record
    valid: boolean;
    stale: boolean;
    address: Address;
  end;

  Flags: record
    tags: array[Way] of Tag;
    counts: array[Way] of WideCount;
    pending: array[Way] of boolean;
  end;

  -- work of an operation in C3
  Update: record
    kind: Kind;
    address: Address;
    id: Sequence;
    need: Generation;
    way: Way;
    raise: boolean;
    allocate: boolean;
    push: boolean;
    wait: boolean;
    marks: array[Way] of boolean;
  end;

  -- stamp of the data that a burst read
  Program: record
    address: Address;
    generation: Generation;
    torn: boolean;
  end;

  SlotState: enum { FREE, HOLD, ISSUED, OTHER };

  FetchSlot: record
    state: SlotState;
    way: Way;
    address: Address;
    generation: Generation;
    torn: boolean;
    refetch: boolean;
    selected: boolean;
  end;

  LookupState: enum { WAITING, RUNNING, DONE };

  -- holds: the match flop of each slot, with MATCH_FLOPS only
  WindowEntry: record
    address: Address;
    lookup: LookupState;
    holds: array[Slot] of boolean;
  end;

  Draw: record
    way: Way;
    id: Sequence;
    need: Generation;
    address: Address;
    wait: boolean;
  end;

var
  -- parser and dispatcher
  handles_sent: 0..HANDLES;
  draws_accepted: Sequence;
  draws_dispatched: Sequence;
  held: array[Way] of Count;

  -- pipeline registers
  handle: Operation;
  handle_valid: boolean;
  replay: array[ReplayIndex] of Operation;
  replay_count: 0..REPLAY_DEPTH;
  compare: Operation;
  compare_valid: boolean;
  compare_read: Flags;
  update: Update;
  update_valid: boolean;
  previous: Update;
  previous_valid: boolean;

  -- hdl_ready, and whether C2 chooses between equal victims next cycle
  handle_ready: boolean;
  tie_possible: boolean;

  -- tag macros and entry flops
  tags: array[Way] of Tag;
  counts: array[Way] of Count;
  pending: array[Way] of boolean;
  programs: array[Way] of Program;

  -- program queue
  queue: array[QueueIndex] of Draw;
  queue_count: 0..QUEUE_DEPTH;

  -- fetch slots
  slots: array[Slot] of FetchSlot;

  -- upload window, oldest entry first
  window: array[Entry] of WindowEntry;
  window_count: 0..WINDOW;
  uploads_sent: 0..UPLOADS;
  started: array[Address] of Generation;


-- Table helpers

function window_match(address: Address): boolean;
begin
  return exists e: Entry do e < window_count & window[e].address = address end;
end;

-- an upload of the address in flight, other than the one acknowledged now
function upload_in_flight(address: Address; ack: EntryOrNone): boolean;
begin
  return exists e: Entry do e < window_count & e != ack & window[e].address = address end;
end;

function slot_busy(s: Slot): boolean;
begin
  return slots[s].state = HOLD | slots[s].state = ISSUED;
end;

-- Without match flops the slot compares with the window and the upload start
-- of the cycle.
function slot_held(s: Slot; upload_address: AddressOrNone): boolean;
begin
  if MATCH_FLOPS then
    return exists e: Entry do e < window_count & window[e].holds[s] end;
  endif;
  return window_match(slots[s].address) | upload_address = slots[s].address;
end;

-- With match flops an upload start holds every fetch for its own cycle,
-- because its match flops act from the next cycle.
function slot_may_issue(s: Slot; upload_address: AddressOrNone): boolean;
begin
  return slots[s].state = HOLD
         & !slot_held(s, upload_address)
         & !(MATCH_FLOPS & START_HOLD & upload_address != ADDRESSES)
         & (!ISSUE_SELECT | slots[s].selected);
end;

function window_waiting(): boolean;
begin
  return exists e: Entry do e < window_count & window[e].lookup = WAITING end;
end;

function free_slots(): 0..SLOTS;
var total: 0..SLOTS;
begin
  total := 0;
  for s: Slot do
    if slots[s].state = FREE then
      total := total + 1;
    endif;
  end;
  return total;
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

-- Forwarding into C2

procedure forward(var flags: Flags; source: Update);
begin
  if source.allocate then
    flags.tags[source.way].valid := true;
    flags.tags[source.way].stale := false;
    flags.tags[source.way].address := source.address;
    flags.pending[source.way] := true;
  endif;
  if source.raise then
    flags.counts[source.way] := flags.counts[source.way] + 1;
  endif;
  for w: Way do
    if source.marks[w] then
      flags.tags[w].stale := true;
    endif;
  end;
end;

function compare_flags(): Flags;
var flags: Flags;
begin
  flags := compare_read;
  if FORWARD_BOTH & previous_valid then
    forward(flags, previous);
  endif;
  if update_valid then
    forward(flags, update);
  endif;
  return flags;
end;

function hit_way(flags: Flags; address: Address): WayOrNone;
begin
  for w: Way do
    if flags.tags[w].valid & !flags.tags[w].stale & flags.tags[w].address = address then
      return w;
    endif;
  end;
  return WAYS;
end;

function victim_rank(flags: Flags; w: Way): Rank;
begin
  if flags.counts[w] != 0 | flags.pending[w] then
    return 0;
  elsif !flags.tags[w].valid then
    return 3;
  elsif flags.tags[w].stale then
    return 2;
  endif;
  return 1;
end;

function best_rank(flags: Flags): Rank;
var best: Rank;
begin
  best := 0;
  for w: Way do
    if victim_rank(flags, w) > best then
      best := victim_rank(flags, w);
    endif;
  end;
  return best;
end;

-- Victim choice among equal ways is left to the tie input, which covers the
-- allocation-age order of every reachable history.
function victim_way(flags: Flags; tie: Way): WayOrNone;
var best: Rank;
    choice: WayOrNone;
begin
  best := best_rank(flags);
  if best = 0 then
    return WAYS;
  endif;
  choice := WAYS;
  for w: Way do
    if victim_rank(flags, w) = best & (choice = WAYS | w = tie) then
      choice := w;
    endif;
  end;
  return choice;
end;

function victim_tie(flags: Flags): boolean;
var best: Rank;
begin
  best := best_rank(flags);
  return best > 0 & forall w: Way do victim_rank(flags, w) = best end;
end;

function queue_room(): boolean;
var used: 0..QUEUE_DEPTH+1;
begin
  used := queue_count;
  if FREE_COUNT_FORWARD & update_valid & update.push then
    used := used + 1;
  endif;
  return used < QUEUE_DEPTH;
end;

function slot_room(): boolean;
var taken: 0..1;
begin
  taken := 0;
  if FREE_COUNT_FORWARD & update_valid & update.allocate then
    taken := 1;
  endif;
  return free_slots() > taken;
end;

-- True when the C2 decision of this cycle chooses between two ways
function tie_matters(): boolean;
var flags: Flags;
begin
  if !compare_valid | compare.kind = UPLOAD then
    return false;
  endif;
  flags := compare_flags();
  if hit_way(flags, compare.address) != WAYS then
    return false;
  endif;
  if compare.kind = HINT & window_match(compare.address) then
    return false;
  endif;
  return victim_tie(flags);
end;

-- Port and handle register

function port_busy(): boolean;
begin
  return update_valid & (update.allocate | exists w: Way do update.marks[w] end);
end;

-- from a replay until the replayed draw passes C2
function replaying(): boolean;
begin
  return (exists r: ReplayIndex do r < replay_count & replay[r].replayed end)
         | (compare_valid & compare.replayed);
end;

-- Low in a cycle whose tag read goes to a tag write, an upload lookup or a
-- replayed lookup, and while replaying. Without the replayed lookup, a
-- younger lookup that re-reads after its draw passed would leave a handle
-- stuck in the handle register while a new one is accepted.
function hdl_ready(): boolean;
begin
  return !port_busy()
         & !(UPLOAD_FIRST & window_waiting())
         & !(READY_LOW_FOR_REPLAY_READ & replay_count > 0)
         & !replaying();
end;

function ack_allowed(e: Entry): boolean;
begin
  return e < window_count & window[e].lookup = DONE
         & !(exists f: Entry do f < e & window[f].address = window[e].address end);
end;

procedure append_replay(var list: array[ReplayIndex] of Operation;
                        var count: 0..REPLAY_DEPTH;
                        operation: Operation;
                        failed_here: boolean);
begin
  assert count < REPLAY_DEPTH "replay list overflow";
  list[count] := operation;
  if failed_here then
    list[count].replayed := true;
  endif;
  count := count + 1;
end;

function response_allowed(response: Response): boolean;
begin
  if response = 0 then
    return true;
  elsif response < FILL_RESPONSE then
    return ack_allowed(response - ACK_RESPONSE);
  elsif response < RETIRE_RESPONSE then
    return slots[response - FILL_RESPONSE].state = ISSUED
           | slots[response - FILL_RESPONSE].state = OTHER;
  elsif response < DISPATCH_RESPONSE then
    return held[response - RETIRE_RESPONSE] > 0;
  endif;
  return queue_count > 0 & (!queue[0].wait | !pending[queue[0].way]);
end;

function oldest_entry(state: LookupState): EntryOrNone;
begin
  for e: Entry do
    if e < window_count & window[e].lookup = state then
      return e;
    endif;
  end;
  return WINDOW;
end;


-- Start states: empty, one program, two programs, with programs that the
-- dispatcher still holds. With OTHER_FETCH an empty cache may also start
-- with one slot busy with a fetch of another set, which is the only way a
-- set of two ways can run out of two slots. Ways and addresses are
-- interchangeable, so these cover every other start.

ruleset programs_cached: 0..WAYS; first_held: 0..HELD_MAX; second_held: 0..1;
        other_fetch: boolean do
  startstate "cache contents"
  begin
    handles_sent := 0;
    draws_accepted := 0;
    draws_dispatched := 0;
    undefine handle;
    handle_valid := false;
    undefine replay;
    replay_count := 0;
    undefine compare;
    undefine compare_read;
    compare_valid := false;
    undefine update;
    update_valid := false;
    undefine previous;
    previous_valid := false;
    undefine queue;
    queue_count := 0;
    undefine window;
    window_count := 0;
    uploads_sent := 0;
    for a: Address do
      started[a] := 0;
    end;
    for s: Slot do
      undefine slots[s];
      slots[s].state := FREE;
    end;
    if OTHER_FETCH & other_fetch & programs_cached = 0 then
      slots[SLOTS - 1].state := OTHER;
    endif;
    for w: Way do
      undefine tags[w];
      undefine programs[w];
      tags[w].valid := false;
      counts[w] := 0;
      pending[w] := false;
      held[w] := 0;
    end;

    -- fill way w with address w
    for w: Way do
      if w < programs_cached then
        tags[w].valid := true;
        tags[w].stale := false;
        tags[w].address := w;
        programs[w].address := w;
        programs[w].generation := 0;
        programs[w].torn := false;
      endif;
    end;
    if programs_cached > 0 then
      held[0] := first_held;
      counts[0] := first_held;
    endif;
    if programs_cached > 1 then
      held[1] := second_held;
      counts[1] := second_held;
    endif;
    handle_ready := true;
    tie_possible := false;
  end;
end;


-- One clock cycle. The rule's parameters are the inputs of the cycle: a
-- handle, an upload start, one response of the environment (an
-- acknowledgement, a completed burst, a retire or the dispatcher taking a
-- program), the tie of an equal victim choice and whether fetches that may
-- issue do so.

ruleset handle_input: 0..2*ADDRESSES; upload_address: AddressOrNone;
        response: Response; tie: Way; issue_now: boolean do
  rule "clock"
    (handle_input != 0 -> handles_sent < HANDLES & handle_ready)
    & (handle_input > ADDRESSES -> HINTS)
    & (upload_address != ADDRESSES -> uploads_sent < UPLOADS & window_count < WINDOW)
    & response_allowed(response)
    & (tie = 1 -> tie_possible)
    & (!issue_now -> ISSUE_SELECT & exists s: Slot do slot_may_issue(s, upload_address) end)
  ==>
  var
    flags: Flags;
    hit: WayOrNone;
    victim: WayOrNone;
    next_update: Update;
    next_update_valid: boolean;
    failed: boolean;
    read: Operation;
    read_valid: boolean;
    read_flags: Flags;
    read_from_replay: boolean;
    read_from_handle: boolean;
    read_entry: EntryOrNone;
    done_entry: EntryOrNone;
    fetch_slot: SlotOrNone;
    queue_before: 0..QUEUE_DEPTH;
    draw: Draw;
    raised: boolean;
    next_replay: array[ReplayIndex] of Operation;
    next_replay_count: 0..REPLAY_DEPTH;
    handle_kind: 0..2;
    handle_address: Address;
    ack: EntryOrNone;
    fill: SlotOrNone;
    retire: WayOrNone;
    dispatch: boolean;
    holding: array[Slot] of boolean;
    issuing: array[Slot] of boolean;
    was_issued: array[Slot] of boolean;
    new_entry: EntryOrNone;
    acked_address: Address;
  begin
    -- Inputs of the cycle
    handle_kind := 0;
    handle_address := 0;
    if handle_input > ADDRESSES then
      handle_kind := 2;
      handle_address := handle_input - ADDRESSES - 1;
    elsif handle_input > 0 then
      handle_kind := 1;
      handle_address := handle_input - 1;
    endif;
    ack := WINDOW;
    fill := SLOTS;
    retire := WAYS;
    dispatch := false;
    if response >= ACK_RESPONSE & response < FILL_RESPONSE then
      ack := response - ACK_RESPONSE;
    elsif response >= FILL_RESPONSE & response < RETIRE_RESPONSE then
      fill := response - FILL_RESPONSE;
    elsif response >= RETIRE_RESPONSE & response < DISPATCH_RESPONSE then
      retire := response - RETIRE_RESPONSE;
    elsif response = DISPATCH_RESPONSE then
      dispatch := true;
    endif;

    -- Fetch holds and issues of this cycle, before the match flops change
    for s: Slot do
      holding[s] := slot_busy(s) & slot_held(s, upload_address);
      issuing[s] := issue_now & slot_may_issue(s, upload_address);
      was_issued[s] := slots[s].state = ISSUED;
    end;

    -- Collisions of the match flops, left out without them
    cover "fetch allocated while the window holds its address"
      !MATCH_FLOPS
      | update_valid & update.allocate & window_match(update.address);
    cover "fetch allocated in the cycle of an upload start of its address"
      !MATCH_FLOPS
      | update_valid & update.allocate & upload_address = update.address;
    cover "fetch selected and held by an upload start of its address"
      !MATCH_FLOPS | !ISSUE_SELECT
      | exists s: Slot do
          slots[s].state = HOLD & slots[s].selected & !holding[s]
          & upload_address = slots[s].address
        end;
    cover "fetch selected in the cycle of an upload start of its address"
      !MATCH_FLOPS | !ISSUE_SELECT
      | exists s: Slot do
          slots[s].state = HOLD & !slots[s].selected & !holding[s]
          & upload_address = slots[s].address
        end;
    cover "refetched fetch held by the match flop of its upload"
      !MATCH_FLOPS
      | exists s: Slot do
          slots[s].state = ISSUED & s = fill & slots[s].refetch
          & upload_in_flight(slots[s].address, ack)
        end;
    cover "fetch held after one of two uploads of its address is acknowledged"
      !MATCH_FLOPS | WINDOW < 2
      | ack != WINDOW
        & exists s: Slot do
            slots[s].state = HOLD & slots[s].address = window[ack].address
            & upload_in_flight(slots[s].address, ack)
          end;

    -- Match flops registered from this cycle's contents, so they miss the
    -- writes at its edge
    if MATCH_FLOPS & !MATCH_AT_WRITE then
      for e: Entry do
        if e < window_count then
          for s: Slot do
            window[e].holds[s] := slot_busy(s) & slots[s].address = window[e].address;
          end;
        endif;
      end;
    endif;

    -- C2: compare, victim select and the replay decision
    next_update_valid := false;
    undefine next_update;
    failed := false;
    if compare_valid then
      flags := compare_flags();
      hit := hit_way(flags, compare.address);
      next_update.kind := compare.kind;
      next_update.address := compare.address;
      next_update.raise := false;
      next_update.allocate := false;
      next_update.push := false;
      for w: Way do
        next_update.marks[w] := false;
      end;

      switch compare.kind
      case UPLOAD:
        for w: Way do
          next_update.marks[w] := flags.tags[w].valid & flags.tags[w].address = compare.address;
        end;
        next_update_valid := true;

      case DRAW:
        next_update.id := compare.id;
        next_update.need := compare.need;
        if hit != WAYS then
          if flags.counts[hit] >= COUNT_MAX | !queue_room() then
            failed := true;
          else
            next_update.way := hit;
            next_update.raise := true;
            next_update.push := true;
            next_update.wait := flags.pending[hit];
            next_update_valid := true;
          endif;
        else
          victim := victim_way(flags, tie);
          if victim = WAYS | !slot_room() | !queue_room() then
            failed := true;
          else
            next_update.way := victim;
            next_update.raise := true;
            next_update.allocate := true;
            next_update.push := true;
            next_update.wait := true;
            next_update_valid := true;
          endif;
        endif;

      case HINT:
        victim := victim_way(flags, tie);
        if hit = WAYS & !window_match(compare.address) & victim != WAYS & slot_room() then
          next_update.way := victim;
          next_update.allocate := true;
          next_update_valid := true;
        endif;
      endswitch;
    endif;

    -- C1: tag port arbitration and the read of tags and flags
    read_valid := false;
    read_from_replay := false;
    read_from_handle := false;
    read_entry := WINDOW;
    undefine read;
    undefine read_flags;
    if !port_busy() then
      if UPLOAD_REPLAYED & replay_count > 0 then
        read_from_replay := true;
      elsif UPLOAD_FIRST & window_waiting() then
        read_entry := oldest_entry(WAITING);
      elsif replay_count > 0 then
        read_from_replay := true;
      elsif handle_valid then
        read_from_handle := true;
      elsif window_waiting() then
        read_entry := oldest_entry(WAITING);
      endif;
    endif;
    if read_from_replay then
      read := replay[0];
      read_valid := true;
    elsif read_from_handle then
      read := handle;
      read_valid := true;
    elsif read_entry != WINDOW then
      read.kind := UPLOAD;
      read.address := window[read_entry].address;
      read.replayed := false;
      read_valid := true;
    endif;
    if read_valid then
      for w: Way do
        read_flags.tags[w] := tags[w];
        read_flags.counts[w] := counts[w];
        read_flags.pending[w] := pending[w];
      end;
    endif;

    -- Edge: dispatcher takes the queue head
    queue_before := queue_count;
    if dispatch then
      draw := queue[0];
      assert draw.id = draws_dispatched "program out of handle order";
      assert !isundefined(programs[draw.way].address) "program streamed before its fill";
      assert programs[draw.way].address = draw.address "program of another address streamed";
      assert programs[draw.way].generation >= draw.need "program older than an upload started before its draw";
      assert !programs[draw.way].torn "program read during an upload streamed";
      held[draw.way] := held[draw.way] + 1;
      draws_dispatched := draws_dispatched + 1;
      for q: QueueIndex do
        if q + 1 < queue_count then
          queue[q] := queue[q + 1];
        endif;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    endif;

    -- Edge: C3 work of the operation in the update register
    raised := false;
    fetch_slot := SLOTS;
    if update_valid then
      if update.allocate then
        assert counts[update.way] = 0 & !pending[update.way] "pinned or pending way evicted";
        for s: Slot do
          if fetch_slot = SLOTS & slots[s].state = FREE then
            fetch_slot := s;
          endif;
        end;
        assert fetch_slot != SLOTS "fetch pushed with no free slot";
        tags[update.way].valid := true;
        tags[update.way].stale := false;
        tags[update.way].address := update.address;
        pending[update.way] := true;
        undefine programs[update.way];
      endif;
      if update.raise then
        assert counts[update.way] < COUNT_MAX "reference count overflow";
        raised := true;
      endif;
      if update.push then
        assert queue_before < QUEUE_DEPTH "program queue overflow";
        queue[queue_count].way := update.way;
        queue[queue_count].id := update.id;
        queue[queue_count].need := update.need;
        queue[queue_count].address := update.address;
        queue[queue_count].wait := update.wait;
        queue_count := queue_count + 1;
      endif;
      if update.kind = UPLOAD then
        for w: Way do
          if update.marks[w] then
            tags[w].stale := true;
          endif;
        end;
        done_entry := oldest_entry(RUNNING);
        assert done_entry != WINDOW "upload lookup with no window entry running";
        assert window[done_entry].address = update.address "upload lookup out of start order";
        window[done_entry].lookup := DONE;
      endif;
    endif;

    -- Edge: reference counts, one raise and one lower per cycle
    if retire != WAYS then
      assert counts[retire] > 0 "retire of a zero count";
      held[retire] := held[retire] - 1;
      counts[retire] := counts[retire] - 1;
    endif;
    if raised then
      counts[update.way] := counts[update.way] + 1;
    endif;

    -- Edge: fetch slots compare, issue and complete. The checks at the issue
    -- are the upload port's rule for axi_arvalid. A burst is torn when an
    -- upload of its address starts between its issue and its fill.
    for s: Slot do
      if slots[s].state = HOLD then
        if issuing[s] then
          assert !upload_in_flight(slots[s].address, ack) "fetch issued while a window entry holds its address";
          assert upload_address != slots[s].address "fetch issued in the cycle of an upload start of its address";
          undefine slots[s].selected;
          slots[s].state := ISSUED;
          slots[s].generation := started[slots[s].address];
          slots[s].torn := false;
        elsif ISSUE_SELECT then
          slots[s].selected := !holding[s];
        endif;
      elsif slots[s].state = ISSUED & s = fill then
        if MARK_LATCHED & slots[s].refetch | !MARK_LATCHED & holding[s] then
          slots[s].state := HOLD;
          slots[s].refetch := false;
          if ISSUE_SELECT then
            slots[s].selected := false;
          endif;
          undefine slots[s].generation;
          undefine slots[s].torn;
        else
          assert pending[slots[s].way] "fill for an entry that is not pending";
          programs[slots[s].way].address := slots[s].address;
          programs[slots[s].way].generation := slots[s].generation;
          programs[slots[s].way].torn := slots[s].torn;
          pending[slots[s].way] := false;
          undefine slots[s];
          slots[s].state := FREE;
        endif;
      elsif slots[s].state = ISSUED & upload_address = slots[s].address then
        slots[s].refetch := MARK_LATCHED;
        slots[s].torn := true;
      elsif slots[s].state = OTHER & s = fill then
        slots[s].state := FREE;
      endif;
    end;
    if fetch_slot != SLOTS then
      slots[fetch_slot].state := HOLD;
      slots[fetch_slot].way := update.way;
      slots[fetch_slot].address := update.address;
      slots[fetch_slot].refetch := false;
      if ISSUE_SELECT then
        slots[fetch_slot].selected := false;
      endif;
    endif;

    -- Edge: upload window
    if read_entry != WINDOW then
      window[read_entry].lookup := RUNNING;
    endif;
    if ack != WINDOW then
      acked_address := window[ack].address;
      for e: Entry do
        if e >= ack & e + 1 < window_count then
          window[e] := window[e + 1];
        endif;
      end;
      window_count := window_count - 1;
      undefine window[window_count];

      -- one hold flop per slot, cleared by an acknowledgement of its address
      if MATCH_FLOPS & !MATCH_PER_ENTRY then
        for e: Entry do
          if e < window_count & window[e].address = acked_address then
            for s: Slot do
              window[e].holds[s] := false;
            end;
          endif;
        end;
      endif;
    endif;
    new_entry := WINDOW;
    if upload_address != ADDRESSES then
      new_entry := window_count;
      window[window_count].address := upload_address;
      window[window_count].lookup := WAITING;
      window_count := window_count + 1;
      started[upload_address] := started[upload_address] + 1;
      uploads_sent := uploads_sent + 1;
    endif;

    -- Edge: match flops of the entry and the slot written in this cycle. A
    -- new entry is compared with every busy slot and a new slot with every
    -- entry, the two new ones included.
    if MATCH_FLOPS then
      for e: Entry do
        if e < window_count then
          for s: Slot do
            if !slot_busy(s) then
              window[e].holds[s] := false;
            elsif !MATCH_AT_WRITE & (e = new_entry | s = fetch_slot) then
              window[e].holds[s] := false;
            elsif e = new_entry & s = fetch_slot then
              window[e].holds[s] := MATCH_NEW_PAIR & slots[s].address = window[e].address;
            elsif e = new_entry then
              window[e].holds[s] := (MATCH_ISSUED_SLOT | !was_issued[s])
                                    & slots[s].address = window[e].address;
            elsif s = fetch_slot then
              window[e].holds[s] := slots[s].address = window[e].address;
            endif;
          end;
        endif;
      end;
    endif;

    -- Edge: replay list, oldest first
    undefine next_replay;
    next_replay_count := 0;
    if failed then
      append_replay(next_replay, next_replay_count, compare, true);
      if REPLAY_YOUNGER & read_valid & (read.kind != UPLOAD | UPLOAD_REPLAYED) then
        append_replay(next_replay, next_replay_count, read, false);
        read_valid := false;
      endif;
    endif;
    for r: ReplayIndex do
      if r < replay_count & (r > 0 | !read_from_replay) then
        append_replay(next_replay, next_replay_count, replay[r], false);
      endif;
    end;
    replay := next_replay;
    replay_count := next_replay_count;

    -- Edge: handle register
    if handle_kind != 0 then
      assert !handle_valid | read_from_handle "handle register overrun";
      handle.kind := handle_kind = 1 ? DRAW : HINT;
      handle.address := handle_address;
      handle.replayed := false;
      undefine handle.id;
      undefine handle.need;
      if handle_kind = 1 then
        handle.id := draws_accepted;
        handle.need := started[handle_address];
        draws_accepted := draws_accepted + 1;
      endif;
      handle_valid := true;
      handles_sent := handles_sent + 1;
    elsif read_from_handle then
      undefine handle;
      handle_valid := false;
    endif;

    -- Edge: C1 into C2, C2 into C3, C3 kept one cycle for forwarding
    if read_valid then
      compare := read;
      compare_read := read_flags;
      compare_valid := true;
    else
      undefine compare;
      undefine compare_read;
      compare_valid := false;
    endif;
    if FORWARD_BOTH & update_valid then
      previous := update;
      undefine previous.kind;
      undefine previous.id;
      undefine previous.need;
      undefine previous.push;
      undefine previous.wait;
      previous_valid := true;
    else
      undefine previous;
      previous_valid := false;
    endif;
    update := next_update;
    update_valid := next_update_valid;
    if !update_valid then
      undefine update;
    endif;

    handle_ready := hdl_ready();
    tie_possible := tie_matters();
  end;
end;


-- Ownership

invariant "one valid copy per address"
  forall w: Way do
    forall v: Way do
      (w != v & tags[w].valid & !tags[w].stale & tags[v].valid & !tags[v].stale)
      -> tags[v].address != tags[w].address
    end
  end;

invariant "count equals programs outstanding"
  forall w: Way do
    counts[w] = held[w] + queued_on(w)
  end;

invariant "pending equals a busy fetch slot"
  forall w: Way do
    pending[w] = exists s: Slot do
      (slots[s].state = HOLD | slots[s].state = ISSUED) & slots[s].way = w
    end
  end;

-- Collisions that the run must reach

-- This is left out when upload lookups are replayed, which forbids it.
cover "draw replayed while an upload lookup goes on"
  UPLOAD_REPLAYED
  | replay_count > 0 & replay[0].kind = DRAW & compare_valid & compare.kind = UPLOAD;

cover "upload lookup behind a replayed draw"
  replay_count > 0 & replay[0].kind = DRAW
  & (compare_valid & compare.kind = UPLOAD | replay_count = 2 & replay[1].kind = UPLOAD);

cover "draw replayed at the count limit"
  replay_count > 0 & replay[0].kind = DRAW
  & exists w: Way do
      counts[w] = COUNT_MAX & tags[w].valid & !tags[w].stale & tags[w].address = replay[0].address
    end;

-- This is left out when no slot starts with a fetch of another set.
cover "draw replayed for a fetch slot"
  !OTHER_FETCH
  | replay_count > 0 & replay[0].kind = DRAW & free_slots() = 0;

-- This is left out when too few draws are sent to fill the queue.
cover "draw replayed for queue room"
  HANDLES <= QUEUE_DEPTH
  | replay_count > 0 & replay[0].kind = DRAW & queue_count = QUEUE_DEPTH;

cover "draw replayed with a younger handle"
  replay_count = 2 & replay[0].kind = DRAW & replay[1].kind != UPLOAD;

cover "handle waits for a tag write"
  handle_valid & port_busy() & !replaying();

cover "raise forwarded from the older of two operations"
  compare_valid & compare.kind = DRAW & previous_valid & previous.raise
  & compare_read.tags[previous.way].valid & !compare_read.tags[previous.way].stale
  & compare_read.tags[previous.way].address != compare.address;

cover "draw accepted with an upload start of its address"
  handle_valid & handle.kind = DRAW & handle.need > 0
  & exists e: Entry do
      e < window_count & window[e].address = handle.address & window[e].lookup = WAITING
    end;

cover "upload start marks an issued fetch for refetch"
  exists s: Slot do slots[s].state = ISSUED & slots[s].refetch end;

-- These three are left out when the window has one entry.
cover "two upload lookups outstanding"
  WINDOW < 2
  | exists e: Entry do exists f: Entry do
      e < f & f < window_count & window[e].lookup != DONE & window[f].lookup != DONE
    end end;

cover "two window entries of one address, both looked up"
  WINDOW < 2
  | exists e: Entry do exists f: Entry do
      e < f & f < window_count & window[e].address = window[f].address
      & window[e].lookup = DONE & window[f].lookup = DONE
    end end;

cover "fetch held by two uploads of its address"
  WINDOW < 2
  | exists e: Entry do exists f: Entry do
      e < f & f < window_count & window[e].address = window[f].address
      & exists s: Slot do slots[s].state = HOLD & slots[s].address = window[e].address end
    end end;

-- Progress

liveness "every accepted draw dispatched and every upload acknowledged"
  draws_dispatched = draws_accepted & window_count = 0;
