-- CONFIGURATION

const
  CONTEXTS: 2;
  SEQ: 4;               -- 2-bit sequence numbers
  WINDOW: 2;
  LATE_EVENTS: false;   -- also issue late arrivals
  HOLES: false;         -- also issue dropped arrivals, stored as holes

  -- Two events of one context are never issued in consecutive cycles
  ISSUE_GAP: true;
  -- Forwarding into R2 from the events issued 3, 4 and 5 cycles before
  FORWARD_DEPTH: 3;
  -- Forwarding into R3 from the event issued 2 cycles before
  FORWARD_TWO: true;
  -- Window bitmap RAM read in R1; forwarding into R3 from the events issued
  -- 2, 3 and 4 cycles before
  BITMAP_FORWARD_DEPTH: 3;
  -- Window pointer RAM forwarding of the event's own store to its release
  FORWARD_OWN: true;

  -- A read that meets a write to the same address on the same edge returns
  -- unusable data, or with this switch the data from before the write
  COLLISION_OLD_DATA: false;

-- TYPES

type
  Context: scalarset(CONTEXTS);
  Seq: 0..SEQ-1;
  Index: 0..WINDOW-1;

  ContextRecord: record
    expected: Seq;
    held: array[Index] of boolean;      -- window bitmap
  end;

  -- A cell pointer is named by its sequence number, which tells the cells of
  -- one window entry apart.
  Pointer: record
    hole: boolean;
    number: Seq;                        -- undefined for a hole
  end;

  Kind: enum { ARRIVAL, SCAN };

  Event: record
    context: Context;
    kind: Kind;
    number: Seq;                        -- arrival fields
    cell: Pointer;
  end;

  Store: record
    valid: boolean;
    index: Index;
    cell: Pointer;
  end;

  -- R0 to R4
  Front: record
    valid: boolean;
    event: Event;
    data: ContextRecord;                -- RAM read data in R1 and R2, forwarded record in R3 and R4;
                                        -- the bitmap part is read in R1 and forwarded in R3
  end;

  -- R5 and the two write-back holding registers
  Back: record
    valid: boolean;
    event: Event;
    result: ContextRecord;
    store: Store;
    release: boolean;                   -- R5 only
    release_index: Index;
    read: Pointer;                      -- window RAM read data
  end;


-- STATE

var
  context_ram: array[Context] of Seq;   -- the record without its bitmap
  bitmap_ram: array[Context] of array[Index] of boolean;
  window_ram: array[Context] of array[Index] of Pointer;
  r0: Front;
  r1: Front;
  r2: Front;
  r3: Front;
  r4: Front;
  r5: Back;
  h1: Back;                             -- issued four before the event in R2, three before R3
  h2: Back;                             -- issued five before the event in R2, four before R3
  latest: array[Context] of ContextRecord;  -- atomic state after every issued event

-- ATOMIC EVENT

procedure advance(var r: ContextRecord);
begin
  r.expected := (r.expected + 1) % SEQ;
end;

-- One event applied whole: store, then at most one step.
procedure apply(r: ContextRecord; e: Event; var result: ContextRecord; var store: Store;
                var release: boolean; var release_index: Index);
var d: Seq; i: Index;
begin
  result := r;
  store.valid := false;
  undefine store.index;
  undefine store.cell;
  release := false;
  undefine release_index;

  if e.kind = ARRIVAL then
    d := (e.number + SEQ - r.expected) % SEQ;
    if d < WINDOW then
      i := e.number % WINDOW;
      if !result.held[i] then
        result.held[i] := true;
        store.valid := true;
        store.index := i;
        store.cell := e.cell;
      else
        cover "duplicate discarded" true;
      end;
    end;
  end;

  i := result.expected % WINDOW;
  if result.held[i] then
    release := true;
    release_index := i;
    result.held[i] := false;
    advance(result);
  elsif e.kind = SCAN & exists k: Index do result.held[k] end then
    cover "gap skip" true;
    while !result.held[result.expected % WINDOW] do advance(result); end;
  end;
end;

function same_pointer(a: Pointer; b: Pointer): boolean;
begin
  return a.hole = b.hole & (a.hole | a.number = b.number);
end;

function same_store(a: Store; b: Store): boolean;
begin
  return a.valid = b.valid & (!a.valid | (a.index = b.index & same_pointer(a.cell, b.cell)));
end;

-- Both RAMs as one record, for the atomic rules
function stored(c: Context): ContextRecord;
var r: ContextRecord;
begin
  r.expected := context_ram[c];
  r.held := bitmap_ram[c];
  return r;
end;

-- CYCLE

procedure clear_front(var f: Front);
begin
  f.valid := false;
  undefine f.event;
  undefine f.data;
end;

procedure clear_back(var b: Back);
begin
  b.valid := false;
  undefine b.event;
  undefine b.result;
  undefine b.store;
  undefine b.release;
  undefine b.release_index;
  undefine b.read;
end;

procedure cycle(issue: boolean; e: Event);
var
  fetched: ContextRecord;
  golden: ContextRecord;
  golden_store: Store;
  golden_release: boolean;
  golden_index: Index;
  golden_cell: Pointer;
  released: Pointer;
  next3: Front;
  next4: Front;
  next5: Back;
  fetch: Seq;
  fetch_held: array[Index] of boolean;
  c: Context;
begin
  -- R0: context RAM read, before this edge's write-back
  undefine fetch;
  if r0.valid & (COLLISION_OLD_DATA | !(r5.valid & r5.event.context = r0.event.context)) then
    fetch := context_ram[r0.event.context];
  end;

  -- R1: window bitmap RAM read, before this edge's write-back
  undefine fetch_held;
  if r1.valid & (COLLISION_OLD_DATA | !(r5.valid & r5.event.context = r1.event.context)) then
    fetch_held := bitmap_ram[r1.event.context];
  end;

  -- R5: release read and check against the atomic result
  if r5.valid then
    c := r5.event.context;
    apply(stored(c), r5.event, golden, golden_store, golden_release, golden_index);

    assert "context record differs from the atomic result" r5.result = golden;
    assert "window store differs from the atomic result" same_store(r5.store, golden_store);
    assert "release decision differs from the atomic result"
      r5.release = golden_release & (!golden_release | r5.release_index = golden_index);

    if r5.release then
      if golden_store.valid & golden_store.index = golden_index then
        golden_cell := golden_store.cell;
      else
        assert "atomic release of an entry never stored"
          !isundefined(window_ram[c][golden_index].hole);
        golden_cell := window_ram[c][golden_index];
      end;

      if FORWARD_OWN & r5.store.valid & r5.store.index = r5.release_index then
        released := r5.store.cell;
        cover "own store forwarded to own release" true;
      else
        assert "release read an entry that holds no pointer" !isundefined(r5.read.hole);
        released := r5.read;
      end;

      assert "released pointer differs from the atomic release" same_pointer(released, golden_cell);
      if !released.hole then
        assert "cell released out of order"
          (released.number + 1) % SEQ = r5.result.expected;
        cover "cell released" true;
      end;
    end;
  end;

  -- R4: compute on the forwarded record, address the release read
  clear_back(next5);
  if r4.valid then
    c := r4.event.context;
    assert "R4 used a context record read in collision with a write-back"
      !isundefined(r4.data.expected);
    assert "R4 used a window bitmap read in collision with a write-back"
      forall i: Index do !isundefined(r4.data.held[i]) end;
    next5.valid := true;
    next5.event := r4.event;
    apply(r4.data, r4.event, next5.result, next5.store, next5.release, next5.release_index);
    if next5.release then
      if !COLLISION_OLD_DATA & r5.valid & r5.event.context = c & r5.store.valid &
         r5.store.index = next5.release_index then
        undefine next5.read;
      else
        next5.read := window_ram[c][next5.release_index];
      end;
    end;
  end;

  -- R3: forward the result of the event two ahead, now in R5; the bitmap
  -- also from the holding registers, newest wins
  next4 := r3;
  if r3.valid then
    c := r3.event.context;
    if BITMAP_FORWARD_DEPTH >= 3 & h2.valid & h2.event.context = c then
      next4.data.held := h2.result.held;
      cover "bitmap forwarded from the event four ahead" true;
    end;
    if BITMAP_FORWARD_DEPTH >= 2 & h1.valid & h1.event.context = c then
      next4.data.held := h1.result.held;
      cover "bitmap forwarded from the event three ahead" true;
    end;
    if BITMAP_FORWARD_DEPTH >= 1 & r5.valid & r5.event.context = c then
      next4.data.held := r5.result.held;
      cover "bitmap forwarded from the event two ahead" true;
    end;
    if FORWARD_TWO & r5.valid & r5.event.context = c then
      next4.data.expected := r5.result.expected;
      cover "forwarded from the event two ahead" true;
    end;
  end;

  -- R2: forward the newest written-back record of the context, bitmap apart
  next3 := r2;
  if r2.valid then
    c := r2.event.context;
    fetched := r2.data;
    if FORWARD_DEPTH >= 3 & h2.valid & h2.event.context = c then
      fetched.expected := h2.result.expected;
      cover "forwarded from the event five ahead" true;
    end;
    if FORWARD_DEPTH >= 2 & h1.valid & h1.event.context = c then
      fetched.expected := h1.result.expected;
      cover "forwarded from the event four ahead" true;
    end;
    if FORWARD_DEPTH >= 1 & r5.valid & r5.event.context = c then
      fetched.expected := r5.result.expected;
      cover "forwarded from the event three ahead" true;
    end;
    next3.data := fetched;
  end;

  -- Write back at the end of R5
  if r5.valid then
    c := r5.event.context;
    context_ram[c] := r5.result.expected;
    bitmap_ram[c] := r5.result.held;
    if r5.store.valid then
      window_ram[c][r5.store.index] := r5.store.cell;
    end;
    if r5.release then
      undefine window_ram[c][r5.release_index];
    end;
  end;

  -- Shift; the holding registers keep only what R2 forwards
  h2 := h1;
  h1 := r5;
  undefine h1.event.kind;
  undefine h1.event.number;
  undefine h1.event.cell;
  undefine h1.release;
  undefine h1.release_index;
  undefine h1.read;
  undefine h1.store;
  r5 := next5;
  r4 := next4;
  r3 := next3;
  r2 := r1;
  if r1.valid then
    r2.data.held := fetch_held;
  end;
  r1 := r0;
  if r0.valid & !isundefined(fetch) then
    r1.data.expected := fetch;
  end;
  if issue then
    apply(latest[e.context], e, golden, golden_store, golden_release, golden_index);
    latest[e.context] := golden;
    r0.valid := true;
    r0.event := e;
    undefine r0.data;
  else
    clear_front(r0);
  end;
end;

-- Issue rule: the context in R0 is not issued again on this edge
function free(c: Context): boolean;
begin
  return !ISSUE_GAP | !(r0.valid & r0.event.context = c);
end;

-- START

startstate "reset"
begin
  for c: Context do
    context_ram[c] := 0;
    for i: Index do bitmap_ram[c][i] := false; end;
    undefine window_ram[c];
    latest[c] := stored(c);
  end;
  clear_front(r0);
  clear_front(r1);
  clear_front(r2);
  clear_front(r3);
  clear_front(r4);
  clear_back(r5);
  clear_back(h1);
  clear_back(h2);
end;

-- ISSUE

rule "no event"
  true
==>
var e: Event;
begin
  undefine e;
  cycle(false, e);
end;

ruleset c: Context do
  rule "scan"
    free(c)
  ==>
  var e: Event;
  begin
    undefine e;
    e.context := c;
    e.kind := SCAN;
    cycle(true, e);
  end;
end;

-- The number is chosen against the latest atomic state of the context, as
-- only its distance from the expected number matters. Late arrivals and holes
-- are left out by default because they take the same forwarding paths as a
-- scan and a cell.
ruleset c: Context; d: 0..WINDOW; hole: boolean do
  rule "arrival"
    (d < WINDOW | LATE_EVENTS) & (!hole | HOLES) & free(c)
  ==>
  var e: Event;
  begin
    undefine e;
    e.context := c;
    e.kind := ARRIVAL;
    e.number := (latest[c].expected + d) % SEQ;
    e.cell.hole := hole;
    if !hole then e.cell.number := e.number; end;
    cycle(true, e);
  end;
end;

-- PROPERTIES

invariant "an empty pipeline leaves both RAMs equal to the atomic state"
  (r0.valid | r1.valid | r2.valid | r3.valid | r4.valid | r5.valid | h1.valid | h2.valid |
   forall c: Context do
     context_ram[c] = latest[c].expected & forall i: Index do bitmap_ram[c][i] = latest[c].held[i] end
   end);
