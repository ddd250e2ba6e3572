-- Lock protocol of the stripe lock manager, one message at a time

-- Stripes 0, 2 and 4 share the one set of bank 0.
const
  REQUESTERS: 4;
  STRIPES: 5;
  WAYS: 2;

  -- a replay that meets a full set gives back its stripes
  HAND_BACK: true;

  -- starvation guard, and the bounces that force it
  GUARD: false;
  TRACK_BOUNCES: false;
  GUARD_BOUNCES: 2;
  BOUNCE_LIMIT: 8;

  -- a request waits for room from its first full set until its grant
  ROOM_UNTIL_GRANT: true;

type
  Requester: scalarset(REQUESTERS);
  Stripe: 0..STRIPES-1;
  Bank: 0..1;
  Count: 1..2;
  Position: 0..2;
  Bounces: 0..BOUNCE_LIMIT;
  Age: 0..GUARD_BOUNCES;
  Place: enum { AWAY, INGRESS, CHAIN, RETRY, REPLAY };
  Side: enum { IDLE, WAITING };

  Entry: record
    valid: boolean;
    has_waiters: boolean;
    head: Requester;
    tail: Requester;
  end;

  List: record
    head: Requester;
    tail: Requester;
    woken: Requester;
  end;

var
  -- lookup entries and link words
  entry: array[Stripe] of Entry;
  next: array[Requester] of Requester;

  -- replay list and retry lists
  replay: List;
  retry: array[Bank] of List;

  -- starvation guard and its patience
  guard: boolean;
  age: Age;

  -- waiter context, one slot for each requester
  first: array[Requester] of Stripe;
  count: array[Requester] of Count;
  position: array[Requester] of Position;
  place: array[Requester] of Place;
  room: array[Requester] of boolean;
  bounces: array[Requester] of Bounces;

  -- requester side and its channels
  side: array[Requester] of Side;
  grant: array[Requester] of boolean;
  release: array[Requester] of boolean;
  release_first: array[Requester] of Stripe;
  release_count: array[Requester] of Count;

  -- checking state
  holder: array[Stripe] of Requester;
  ahead: array[Requester] of array[Requester] of boolean;

-- Set lookup

function BankOf(s: Stripe): Bank;
begin
  return s % 2;
end;

function SetFull(s: Stripe): boolean;
var used: 0..STRIPES;
begin
  used := 0;
  for t: Stripe do
    if t != s & BankOf(t) = BankOf(s) & entry[t].valid then
      used := used + 1;
    endif;
  endfor;
  return used >= WAYS;
end;

function AnyRoomWaiter(): boolean;
begin
  return exists r: Requester do room[r] endexists;
end;

-- Linked lists

procedure Append(var list: List; r: Requester);
begin
  undefine next[r];
  if isundefined(list.head) then
    list.head := r;
  else
    next[list.tail] := r;
  endif;
  list.tail := r;
end;

procedure Pop(var list: List; r: Requester);
begin
  assert !isundefined(list.head) & list.head = r "pop from the wrong list";
  if list.tail = r then
    undefine list.head;
    undefine list.tail;
  else
    assert !isundefined(next[r]) "list broken before its tail";
    list.head := next[r];
  endif;
  if !isundefined(list.woken) then
    if list.woken = r then
      undefine list.woken;
    endif;
  endif;
  undefine next[r];
end;

-- Hand a stripe on, as a release or a hand-back does

procedure HandOver(s: Stripe; from: Requester);
var w: Requester;
var b: Bank;
begin
  if !entry[s].valid then
    error "release of a stripe that is not locked";
  endif;
  assert holder[s] = from "stripe released by a requester that does not hold it";

  if entry[s].has_waiters then
    w := entry[s].head;
    assert place[w] = CHAIN & first[w] + position[w] = s "chain head does not wait for this stripe";
    for r: Requester do
      assert !ahead[r][w] "chain head woken ahead of an older waiter";
    endfor;
    for r: Requester do
      ahead[w][r] := false;
    endfor;

    if entry[s].head = entry[s].tail then
      entry[s].has_waiters := false;
      undefine entry[s].head;
      undefine entry[s].tail;
    else
      entry[s].head := next[w];
    endif;

    holder[s] := w;
    position[w] := position[w] + 1;
    place[w] := REPLAY;
    Append(replay, w);
  else
    entry[s].valid := false;
    undefine holder[s];
    b := BankOf(s);
    if !isundefined(retry[b].head) then
      retry[b].woken := retry[b].tail;
    endif;
  endif;
end;

-- Probe the stripes of a request from its position on

procedure Probe(r: Requester);
var k: Position;
var j: Position;
var s: Stripe;
var blocked: boolean;
var full: boolean;
begin
  k := position[r];
  blocked := false;
  while k < count[r] & !blocked do
    s := first[r] + k;
    if entry[s].valid | SetFull(s) then
      blocked := true;
    else
      k := k + 1;
    endif;
  endwhile;

  -- full set: give back everything and wait for room
  if blocked then
    full := !entry[s].valid;
  else
    full := false;
  endif;
  if full then
    if HAND_BACK then
      j := 0;
      while j < position[r] do
        HandOver(first[r] + j, r);
        j := j + 1;
      endwhile;
      position[r] := 0;
    endif;
    place[r] := RETRY;
    if GUARD then
      room[r] := true;
    endif;
    if GUARD & !guard then
      age := age + 1;
      if age = GUARD_BOUNCES then
        guard := true;
        age := 0;
      endif;
    endif;
    if TRACK_BOUNCES & bounces[r] < BOUNCE_LIMIT then
      bounces[r] := bounces[r] + 1;
    endif;
    Append(retry[BankOf(s)], r);
    return;
  endif;

  -- lock the free stripes below the obstacle
  j := position[r];
  while j < k do
    entry[first[r] + j].valid := true;
    entry[first[r] + j].has_waiters := false;
    holder[first[r] + j] := r;
    j := j + 1;
  endwhile;

  -- held stripe: join its chain
  if blocked then
    if !ROOM_UNTIL_GRANT then
      room[r] := false;
    endif;
    for w: Requester do
      if place[w] = CHAIN then
        if first[w] + position[w] = s then
          ahead[w][r] := true;
        endif;
      endif;
    endfor;
    if entry[s].has_waiters then
      next[entry[s].tail] := r;
    else
      entry[s].has_waiters := true;
      entry[s].head := r;
    endif;
    entry[s].tail := r;
    undefine next[r];
    position[r] := k;
    place[r] := CHAIN;
    return;
  endif;

  -- every stripe held: grant
  for i: Position do
    if i < count[r] then
      assert entry[first[r] + i].valid & holder[first[r] + i] = r "grant without every stripe of the range";
    endif;
  endfor;
  if grant[r] | side[r] != WAITING then
    error "grant for a requester that is not waiting";
  endif;
  grant[r] := true;
  place[r] := AWAY;
  undefine position[r];
  room[r] := false;
  bounces[r] := 0;
end;

-- The patience restarts whenever no request waits for room.
procedure SettleGuard();
begin
  if !AnyRoomWaiter() then
    guard := false;
    age := 0;
  endif;
end;

startstate
begin
  for s: Stripe do
    entry[s].valid := false;
    entry[s].has_waiters := false;
    undefine entry[s].head;
    undefine entry[s].tail;
    undefine holder[s];
  endfor;
  undefine replay;
  undefine retry;
  guard := false;
  age := 0;
  for r: Requester do
    undefine next[r];
    undefine first[r];
    undefine count[r];
    undefine position[r];
    place[r] := AWAY;
    room[r] := false;
    bounces[r] := 0;
    side[r] := IDLE;
    grant[r] := false;
    release[r] := false;
    undefine release_first[r];
    undefine release_count[r];
    for w: Requester do
      ahead[r][w] := false;
    endfor;
  endfor;
end;

-- Requesters

-- Pairs only. They can close a cycle of waiters through the set of bank 0,
-- and a single stripe adds no case but ten times the states.
function Offered(f: Stripe; c: Count): boolean;
begin
  return c = 2 & f + c <= STRIPES;
end;

ruleset r: Requester; f: Stripe; c: Count do
  rule "acquire"
    side[r] = IDLE & Offered(f, c) & !guard
  ==>
  begin
    side[r] := WAITING;
    first[r] := f;
    count[r] := c;
    position[r] := 0;
    place[r] := INGRESS;
  end;
endruleset;

-- A requester sends its release in the step that takes its grant. The
-- manager cannot tell holding from a grant still on its way, and no
-- behaviour of the manager is lost.
ruleset r: Requester do
  rule "receive grant, send release"
    grant[r] & !release[r]
  ==>
  begin
    if side[r] != WAITING then
      error "grant that the requester does not expect";
    endif;
    grant[r] := false;
    release[r] := true;
    release_first[r] := first[r];
    release_count[r] := count[r];
    side[r] := IDLE;
    undefine first[r];
    undefine count[r];
  end;
endruleset;

-- Lock manager

ruleset r: Requester do
  rule "issue acquire"
    place[r] = INGRESS
  ==>
  begin
    Probe(r);
    SettleGuard();
  end;

  rule "issue release"
    release[r]
  ==>
  var j: Position;
  begin
    j := 0;
    while j < release_count[r] do
      HandOver(release_first[r] + j, r);
      j := j + 1;
    endwhile;
    release[r] := false;
    undefine release_first[r];
    undefine release_count[r];
    SettleGuard();
  end;
endruleset;

rule "issue replay"
  !isundefined(replay.head)
==>
var r: Requester;
begin
  r := replay.head;
  if place[r] != REPLAY | position[r] = 0 then
    error "replay of a request that was not woken";
  endif;
  Pop(replay, r);
  Probe(r);
  SettleGuard();
end;

ruleset b: Bank do
  rule "issue retry"
    isundefined(replay.head) & !isundefined(retry[b].woken)
  ==>
  var r: Requester;
  begin
    r := retry[b].head;
    if place[r] != RETRY | (HAND_BACK & position[r] != 0) then
      error "retry of a request that does not wait for room";
    endif;
    Pop(retry[b], r);
    place[r] := REPLAY;
    Probe(r);
    SettleGuard();
  end;
endruleset;

-- The patience can run out at any step while a request waits for room. It
-- runs out at the latest at the GUARD_BOUNCES-th full set since no request
-- waited, so that a run cannot put the guard off for ever.
rule "starvation guard"
  GUARD & !guard & AnyRoomWaiter()
==>
begin
  guard := true;
  age := 0;
end;

-- Ownership

function Claims(r: Requester; s: Stripe): boolean;
var held: Position;
begin
  if release[r] then
    if release_first[r] <= s & s < release_first[r] + release_count[r] then
      return true;
    endif;
  endif;
  if grant[r] then
    held := count[r];
  elsif place[r] = CHAIN | place[r] = REPLAY | place[r] = RETRY then
    held := position[r];
  else
    return false;
  endif;
  return first[r] <= s & s < first[r] + held;
end;

invariant "every locked stripe has exactly one owner"
  forall s: Stripe do
    (entry[s].valid ->
      (!isundefined(holder[s])
       & forall r: Requester do Claims(r, s) = (r = holder[s]) endforall))
    & (!entry[s].valid -> forall r: Requester do !Claims(r, s) endforall)
  endforall;

invariant "a set holds at most two entries"
  forall s: Stripe do
    entry[s].valid -> !SetFull(s)
  endforall;

-- Tables

-- Tally of requests over all chains and lists
function TablesConsistent(): boolean;
var found: array[Requester] of 0..REQUESTERS;
var x: Requester;
var steps: 0..REQUESTERS;
var list: List;
var done: boolean;
begin
  for r: Requester do
    found[r] := 0;
  endfor;

  -- chains
  for s: Stripe do
    if entry[s].has_waiters then
      if !entry[s].valid | isundefined(entry[s].head) | isundefined(entry[s].tail) then
        return false;
      endif;
      x := entry[s].head;
      steps := 0;
      done := false;
      while !done do
        if found[x] = REQUESTERS then
          return false;
        endif;
        found[x] := found[x] + 1;
        if place[x] != CHAIN then
          return false;
        endif;
        if first[x] + position[x] != s then
          return false;
        endif;
        steps := steps + 1;
        if x = entry[s].tail then
          done := true;
        elsif steps = REQUESTERS | isundefined(next[x]) then
          return false;
        else
          x := next[x];
        endif;
      endwhile;
    elsif !isundefined(entry[s].head) | !isundefined(entry[s].tail) then
      return false;
    endif;
  endfor;

  -- replay list, then both retry lists
  for l: 0..2 do
    if l = 0 then
      list := replay;
    else
      list := retry[l - 1];
    endif;
    if !isundefined(list.head) then
      x := list.head;
      steps := 0;
      done := false;
      while !done do
        if found[x] = REQUESTERS then
          return false;
        endif;
        found[x] := found[x] + 1;
        if l = 0 & place[x] != REPLAY then
          return false;
        endif;
        if l > 0 & place[x] != RETRY then
          return false;
        endif;
        steps := steps + 1;
        if x = list.tail then
          done := true;
        elsif steps = REQUESTERS | isundefined(next[x]) then
          return false;
        else
          x := next[x];
        endif;
      endwhile;
    endif;
  endfor;

  -- waiting requests found exactly once, others nowhere
  for r: Requester do
    if place[r] = CHAIN | place[r] = RETRY | place[r] = REPLAY then
      if found[r] != 1 then
        return false;
      endif;
    elsif found[r] != 0 then
      return false;
    endif;
  endfor;
  return true;
end;

invariant "every waiting request is in exactly one chain or list"
  TablesConsistent();

-- Progress

invariant "no request waits while nothing can move"
  (exists r: Requester do
     place[r] = INGRESS | release[r] | grant[r]
   endexists
   | !isundefined(replay.head)
   | !isundefined(retry[0].woken)
   | !isundefined(retry[1].woken))
  | forall r: Requester do place[r] = AWAY endforall;

invariant "a retry is not turned away without end"
  forall r: Requester do bounces[r] < BOUNCE_LIMIT endforall;

liveness "every request can complete"
  forall r: Requester do place[r] = AWAY endforall;
