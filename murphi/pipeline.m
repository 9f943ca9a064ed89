-- SIZES

const
  TAGS: 3;
  PIN_MAX: 2;
  FIFO_DEPTH: 2;
  QUEUE_DEPTH: 3;
  FORWARD: true;                          -- false shows B2 reading a row written in the same cycle

type
  -- Set 1 takes only returns, which never match there, so it stays empty
  -- and shows up a forward taken from the wrong set.
  SetIndex: 0..1;
  Tag: scalarset(TAGS);
  WayIndex: 0..1;                         -- way 0 in SRAM 0, way 1 in SRAM 1
  Pins: 0..PIN_MAX;
  WayState: enum { Invalid, InFlight, Resident };
  Op: enum { Fill, Release };

  TagWord: record
    state: WayState;
    tag: Tag;
  end;

  PinWord: record
    pins: array [WayIndex] of Pins;
    used: array [WayIndex] of boolean;
  end;

  SetState: record
    ways: array [WayIndex] of TagWord;
    meta: PinWord;
  end;

  Access: record
    valid: boolean;
    is_return: boolean;
    op: Op;
    row: SetIndex;
    way: WayIndex;
    tag: Tag;
  end;

  TagRead: record
    known: boolean;
    word: TagWord;
  end;

  PinRead: record
    known: boolean;
    word: PinWord;
  end;

var
  -- TABLES
  tag_sram: array [WayIndex] of array [SetIndex] of TagWord;
  pin_sram: array [SetIndex] of PinWord;
  architectural: array [SetIndex] of SetState;

  -- B0
  fifo: array [0..FIFO_DEPTH - 1] of Access;
  fifo_count: 0..FIFO_DEPTH;

  -- B2
  stage2: Access;
  tag_read: array [WayIndex] of TagRead;
  pin_read: PinRead;
  forward_valid: boolean;
  forward_row: SetIndex;
  forward_state: SetState;

  -- B3 AND QUEUE
  stage3: boolean;                        -- request waiting for its insert
  queued: 0..QUEUE_DEPTH;

  -- RESET SWEEP
  sweeping: boolean;
  swept: array [SetIndex] of boolean;

-- DIRECTORY UPDATE

function same(a: SetState; b: SetState): boolean;
begin
  for w: WayIndex do
    if a.ways[w].state != b.ways[w].state then
      return false;
    end;
    if a.ways[w].state != Invalid then
      if a.ways[w].tag != b.ways[w].tag then
        return false;
      end;
    end;
    if a.meta.pins[w] != b.meta.pins[w] | a.meta.used[w] != b.meta.used[w] then
      return false;
    end;
  end;
  return true;
end;

procedure touch(var meta: PinWord; w: WayIndex);
begin
  meta.used[w] := true;
  if forall v: WayIndex do meta.used[v] end then
    for v: WayIndex do
      if v != w then
        meta.used[v] := false;
      end;
    end;
  end;
end;

procedure modify(var state: SetState; access: Access; var request: boolean);
var
  hit: boolean;
  hit_way: WayIndex;
  found: boolean;
  victim: WayIndex;
begin
  request := false;

  -- Returns
  if access.is_return then
    alias entry: state.ways[access.way] do
      if entry.state != Invalid then
        if entry.tag = access.tag then
          if access.op = Fill & entry.state = InFlight then
            entry.state := Resident;
            touch(state.meta, access.way);
          elsif access.op = Release & state.meta.pins[access.way] > 0 then
            state.meta.pins[access.way] := state.meta.pins[access.way] - 1;
          end;
        end;
      end;
    end;
    return;
  end;

  -- Tag compare
  hit := false;
  for w: WayIndex do
    if state.ways[w].state != Invalid then
      if state.ways[w].tag = access.tag then
        assert !hit "tag held in two ways";
        hit := true;
        hit_way := w;
      end;
    end;
  end;

  -- Resident hit
  if hit then
    if state.ways[hit_way].state = Resident & state.meta.pins[hit_way] < PIN_MAX then
      state.meta.pins[hit_way] := state.meta.pins[hit_way] + 1;
      touch(state.meta, hit_way);
      request := true;
    end;
    return;
  end;

  -- Victim choice
  found := false;
  for w: WayIndex do
    if !found & state.ways[w].state = Invalid then
      found := true;
      victim := w;
    end;
  end;
  for w: WayIndex do
    if !found & state.ways[w].state = Resident & state.meta.pins[w] = 0 & !state.meta.used[w] then
      found := true;
      victim := w;
    end;
  end;
  for w: WayIndex do
    if !found & state.ways[w].state = Resident & state.meta.pins[w] = 0 then
      found := true;
      victim := w;
    end;
  end;

  -- Allocate
  if found then
    state.ways[victim].state := InFlight;
    state.ways[victim].tag := access.tag;
    state.meta.pins[victim] := 1;
    touch(state.meta, victim);
    request := true;
  end;
end;

-- RESET

procedure clear_pipeline();
begin
  undefine fifo;
  fifo_count := 0;
  undefine stage2;
  stage2.valid := false;
  undefine tag_read;
  undefine pin_read;
  stage3 := false;
  queued := 0;
end;

procedure start_sweep();
begin
  clear_pipeline();
  sweeping := true;
  for s: SetIndex do
    swept[s] := false;
    for w: WayIndex do
      architectural[s].ways[w].state := Invalid;
      undefine architectural[s].ways[w].tag;
      architectural[s].meta.pins[w] := 0;
      architectural[s].meta.used[w] := false;
    end;
  end;
end;

startstate
begin
  undefine tag_sram;
  undefine pin_sram;
  forward_valid := false;
  undefine forward_row;
  undefine forward_state;
  start_sweep();
end;

rule "core reset"
  !sweeping
==>
begin
  start_sweep();
end;

-- The forward register has no reset. It is cleared by the first sweep
-- cycle, because B2 is empty then.
ruleset s: SetIndex do
  rule "sweep cycle"
    sweeping & !swept[s]
  ==>
  begin
    for w: WayIndex do
      tag_sram[w][s] := architectural[s].ways[w];
    end;
    pin_sram[s] := architectural[s].meta;
    forward_valid := false;
    undefine forward_row;
    undefine forward_state;
    swept[s] := true;
    sweeping := exists r: SetIndex do !swept[r] end;
  end;
end;

-- INPUTS

ruleset t: Tag do
  rule "event arrives"
    !sweeping & fifo_count < FIFO_DEPTH
  ==>
  begin
    undefine fifo[fifo_count];
    fifo[fifo_count].valid := true;
    fifo[fifo_count].is_return := false;
    fifo[fifo_count].row := 0;
    fifo[fifo_count].tag := t;
    fifo_count := fifo_count + 1;
  end;
end;

-- CLOCK

procedure cycle(take: boolean; arriving: Access);
var
  selected: Access;
  in_flight: 0..2;
  current: SetState;
  next: SetState;
  request: boolean;
  writing: boolean;
begin
  -- B1 select, a return before an event
  in_flight := 0;
  if stage3 then
    in_flight := in_flight + 1;
  end;
  if stage2.valid & !stage2.is_return then
    in_flight := in_flight + 1;
  end;
  undefine selected;
  selected.valid := false;
  if arriving.valid then
    selected := arriving;
  elsif fifo_count > 0 & queued + in_flight < QUEUE_DEPTH then
    selected := fifo[0];
    for i := 0 to FIFO_DEPTH - 1 do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i + 1];
      end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
  end;

  -- B2 read-modify-write
  writing := stage2.valid;
  request := false;
  if writing then
    if FORWARD & forward_valid & forward_row = stage2.row then
      current := forward_state;
    else
      assert tag_read[0].known & tag_read[1].known & pin_read.known "B2 reads a row written in the same cycle";
      for w: WayIndex do
        current.ways[w] := tag_read[w].word;
      end;
      current.meta := pin_read.word;
    end;
    assert same(current, architectural[stage2.row]) "B2 sees a stale directory";
    next := current;
    modify(next, stage2, request);
  end;

  -- B3 insert after the take
  if take & queued > 0 then
    queued := queued - 1;
  end;
  if stage3 then
    assert queued < QUEUE_DEPTH "queue overflow";
    queued := queued + 1;
  end;
  stage3 := request;

  -- SRAM read port
  undefine tag_read;
  undefine pin_read;
  if selected.valid then
    if writing & stage2.row = selected.row then
      for w: WayIndex do
        tag_read[w].known := false;
      end;
      pin_read.known := false;
    else
      for w: WayIndex do
        tag_read[w].known := true;
        tag_read[w].word := tag_sram[w][selected.row];
      end;
      pin_read.known := true;
      pin_read.word := pin_sram[selected.row];
    end;
  end;

  -- SRAM write port and forward register
  forward_valid := writing;
  undefine forward_row;
  undefine forward_state;
  if writing then
    for w: WayIndex do
      tag_sram[w][stage2.row] := next.ways[w];
    end;
    pin_sram[stage2.row] := next.meta;
    architectural[stage2.row] := next;
    forward_row := stage2.row;
    forward_state := next;
  end;

  stage2 := selected;
end;

-- The B0 return register is left out, since a return always moves on to
-- B1 in the next cycle.
ruleset take: boolean do
  rule "clock"
    !sweeping
  ==>
  var
    arriving: Access;
  begin
    undefine arriving;
    arriving.valid := false;
    cycle(take, arriving);
  end;
end;

ruleset take: boolean; o: Op; s: SetIndex; w: WayIndex; t: Tag do
  rule "clock with a return"
    !sweeping
  ==>
  var
    arriving: Access;
  begin
    arriving.valid := true;
    arriving.is_return := true;
    arriving.op := o;
    arriving.row := s;
    arriving.way := w;
    arriving.tag := t;
    cycle(take, arriving);
  end;
end;
