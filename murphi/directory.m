-- SIZES

const
  WAYS: 2;
  CONTEXTS: 3;
  CREDITS: 2;
  QUEUE_DEPTH: 3;
  PIN_MAX: 2;
  LATEST: 2;                              -- service times 0 to LATEST
  RETURN_DEPTH: WAYS * (PIN_MAX + 1);     -- every fill and release that can be waiting

type
  Context: scalarset(CONTEXTS);
  Way: scalarset(WAYS);
  Time: 0..LATEST;
  Pins: 0..PIN_MAX;
  Credits: 0..CREDITS;

  DirectoryState: enum { Invalid, InFlight, Resident };
  LineState: enum { Empty, Loading, Held };
  Kind: enum { Prefetch, Pin };
  Op: enum { Fill, Release };

  DirectoryEntry: record
    state: DirectoryState;
    tag: Context;
    pins: Pins;
  end;

  CacheLine: record
    state: LineState;
    context: Context;
    pins: Pins;
  end;

  -- A request of another set only occupies queue slots and credits.
  Request: record
    own: boolean;
    kind: Kind;
    context: Context;
    way: Way;
    time: Time;
  end;

  Message: record
    op: Op;
    context: Context;
    way: Way;
  end;

var
  -- ENGINE
  ready: boolean;                         -- cr_ready
  reset_done: boolean;
  directory: array [Way] of DirectoryEntry;
  queue: array [0..QUEUE_DEPTH - 1] of Request;
  queued: 0..QUEUE_DEPTH;
  credits: Credits;

  -- LINKS
  request_link: array [0..CREDITS - 1] of Request;
  request_count: 0..CREDITS;
  return_link: array [0..RETURN_DEPTH - 1] of Message;
  return_count: 0..RETURN_DEPTH;
  credit_pulses: Credits;

  -- CACHE
  restarted: boolean;                     -- cache has abandoned everything since cr_ready fell
  cache: array [Way] of CacheLine;
  held: Credits;                          -- words occupying a cache slot
  owed: Credits;                          -- free slots not yet granted

-- QUEUE

function blocked(position: 0..QUEUE_DEPTH; request: Request): boolean;
begin
  if !request.own then
    return false;
  end;
  for j := 0 to QUEUE_DEPTH - 1 do
    if j >= position & j < queued then
      if queue[j].own & queue[j].kind = Prefetch then
        return true;
      end;
    end;
  end;
  return false;
end;

procedure insert(request: Request);
var
  position: 0..QUEUE_DEPTH;
  found: boolean;
begin
  assert queued < QUEUE_DEPTH "queue overflow";

  found := false;
  position := queued;
  for i := 0 to QUEUE_DEPTH - 1 do
    if !found & i <= queued then
      if i = queued then
        found := true;
        position := i;
      elsif request.time < queue[i].time & !blocked(i, request) then
        found := true;
        position := i;
      end;
    end;
  end;

  for i := QUEUE_DEPTH - 1 to 1 by -1 do
    if i > position & i <= queued then
      queue[i] := queue[i - 1];
    end;
  end;
  queue[position] := request;
  queued := queued + 1;
end;

procedure remove_head();
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < queued then
      queue[i] := queue[i + 1];
    end;
  end;
  queued := queued - 1;
  undefine queue[queued];
end;

-- LINKS

procedure send_return(op: Op; context: Context; way: Way);
begin
  assert return_count < RETURN_DEPTH "return link overflow";
  return_link[return_count].op := op;
  return_link[return_count].context := context;
  return_link[return_count].way := way;
  return_count := return_count + 1;
end;

procedure clear_links();
begin
  undefine request_link;
  request_count := 0;
  undefine return_link;
  return_count := 0;
  credit_pulses := 0;
end;

-- STATE

procedure clear_engine();
begin
  for w: Way do
    directory[w].state := Invalid;
    undefine directory[w].tag;
    directory[w].pins := 0;
  end;
  undefine queue;
  queued := 0;
  credits := 0;
end;

procedure clear_cache();
begin
  for w: Way do
    cache[w].state := Empty;
    undefine cache[w].context;
    cache[w].pins := 0;
  end;
  held := 0;
  owed := 0;
end;

function present(context: Context): boolean;
begin
  for w: Way do
    if directory[w].state != Invalid then
      if directory[w].tag = context then
        return true;
      end;
    end;
  end;
  return false;
end;

function cached(context: Context): boolean;
begin
  for w: Way do
    if cache[w].state != Empty then
      if cache[w].context = context then
        return true;
      end;
    end;
  end;
  return false;
end;

startstate
begin
  ready := false;
  reset_done := false;
  clear_engine();
  clear_links();
  restarted := true;
  clear_cache();
end;

-- EVENTS

-- In-flight hits, hits at PIN_MAX and misses with no free way change
-- nothing, so only events that allocate or pin are rules. Any invalid or
-- unpinned resident way can be the victim, which covers every replacement
-- order.
ruleset c: Context; t: Time; w: Way do
  rule "event misses and allocates"
    ready & queued < QUEUE_DEPTH & !present(c) &
    (directory[w].state = Invalid | (directory[w].state = Resident & directory[w].pins = 0))
  ==>
  var
    request: Request;
  begin
    directory[w].state := InFlight;
    directory[w].tag := c;
    directory[w].pins := 1;

    request.own := true;
    request.kind := Prefetch;
    request.context := c;
    request.way := w;
    request.time := t;
    insert(request);
  end;

  rule "event hits a resident way"
    ready & queued < QUEUE_DEPTH &
    directory[w].state = Resident & directory[w].tag = c & directory[w].pins < PIN_MAX
  ==>
  var
    request: Request;
  begin
    directory[w].pins := directory[w].pins + 1;

    request.own := true;
    request.kind := Pin;
    request.context := c;
    request.way := w;
    request.time := t;
    insert(request);
  end;
end;

ruleset t: Time do
  rule "event for another set"
    ready & queued < QUEUE_DEPTH
  ==>
  var
    request: Request;
  begin
    undefine request;
    request.own := false;
    request.kind := Pin;
    request.time := t;
    insert(request);
  end;
end;

-- ISSUE

rule "top issues the bank head"
  ready & queued > 0 & credits > 0
==>
begin
  assert request_count < CREDITS "request link overflow";
  request_link[request_count] := queue[0];
  undefine request_link[request_count].time;
  request_count := request_count + 1;
  credits := credits - 1;
  remove_head();
end;

-- RETURNS AND CREDITS AT THE ENGINE

rule "engine takes a return"
  ready & return_count > 0
==>
var
  message: Message;
begin
  message := return_link[0];
  for i := 0 to RETURN_DEPTH - 2 do
    return_link[i] := return_link[i + 1];
  end;
  return_count := return_count - 1;
  undefine return_link[return_count];

  alias entry: directory[message.way] do
    if message.op = Fill then
      assert entry.state = InFlight "fill for a way that is not in flight";
      assert entry.tag = message.context "fill with another tag";
      entry.state := Resident;
    else
      assert entry.state != Invalid "release for an invalid way";
      assert entry.tag = message.context "release with another tag";
      assert entry.pins > 0 "release with no pin";
      entry.pins := entry.pins - 1;
    end;
  end;
end;

-- Pulses are counted only while cr_ready is high.
rule "engine takes a credit"
  credit_pulses > 0
==>
begin
  credit_pulses := credit_pulses - 1;
  if ready then
    assert credits < CREDITS "credit counter overflow";
    credits := credits + 1;
  end;
end;

-- CACHE

rule "cache takes a request word"
  request_count > 0
==>
var
  word: Request;
begin
  word := request_link[0];
  for i := 0 to CREDITS - 2 do
    request_link[i] := request_link[i + 1];
  end;
  request_count := request_count - 1;
  undefine request_link[request_count];

  assert held < CREDITS "word without a credit";
  held := held + 1;

  if !word.own then
    held := held - 1;
    owed := owed + 1;
  elsif word.kind = Pin then
    alias line: cache[word.way] do
      assert line.state = Held "pin for a way that is not held";
      assert line.context = word.context "pin for another context";
      assert line.pins < PIN_MAX "cache pin count overflow";
      line.pins := line.pins + 1;
    end;
    held := held - 1;
    owed := owed + 1;
  else
    alias line: cache[word.way] do
      assert line.state != Loading "prefetch into a loading way";
      assert line.pins = 0 "prefetch evicts a pinned context";
      assert !cached(word.context) "second copy of a context";
      line.state := Loading;
      line.context := word.context;
      line.pins := 1;
    end;
  end;
end;

ruleset w: Way do
  rule "cache fills a way"
    cache[w].state = Loading
  ==>
  begin
    cache[w].state := Held;
    send_return(Fill, cache[w].context, w);
    held := held - 1;
    owed := owed + 1;
  end;

  rule "cache releases a pin"
    cache[w].state = Held & cache[w].pins > 0
  ==>
  begin
    cache[w].pins := cache[w].pins - 1;
    send_return(Release, cache[w].context, w);
  end;
end;

rule "cache grants a credit"
  owed > 0
==>
begin
  assert credit_pulses < CREDITS "too many credit pulses";
  owed := owed - 1;
  credit_pulses := credit_pulses + 1;
end;

-- RESET

-- One reset per run is enough, because the engine comes out of it in the
-- start state. It also keeps the drain check from being met by a reset.
rule "engine reset alone"
  ready & !reset_done
==>
begin
  reset_done := true;
  ready := false;
  restarted := false;
  clear_engine();
end;

-- The cache withdraws a return waiting on cr_valid as well, because a fill
-- from before the reset would reach the swept directory.
rule "cache sees cr_ready low and restarts"
  !ready & !restarted
==>
begin
  restarted := true;
  clear_cache();
  clear_links();
end;

-- The minimum reset length and the sweep let the cache restart before
-- cr_ready rises. The cache grants its credits only after that.
rule "sweep ends and cr_ready rises"
  !ready & restarted
==>
begin
  ready := true;
  owed := CREDITS;
end;

-- PROPERTIES

invariant "credits are conserved"
  ready & restarted ->
    credits + credit_pulses + owed + held + request_count = CREDITS;

invariant "directory pins cover cache pins"
  ready & restarted ->
    forall w: Way do
      cache[w].pins > 0 ->
        (directory[w].state != Invalid & directory[w].tag = cache[w].context &
         directory[w].pins >= cache[w].pins)
    end;

liveness "engine can drain"
  ready & queued = 0 & request_count = 0 & return_count = 0 &
  credits = CREDITS & held = 0 &
  forall w: Way do cache[w].pins = 0 end;
