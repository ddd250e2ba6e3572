-- Lookup pipeline of the stripe lock manager, one lk_clk cycle per step

-- One set holds all three stripes
const
  SLOTS: 3;
  STRIPES: 3;
  WAYS: 2;
  QUEUE: 3;
  REPLAY_BUFFER: 2;

  -- stages: issue is 1, read 2, decide 5, write 6, window to 9
  DECIDE: 5;
  WRITE: 6;
  LAST: 9;

  -- a release of the last waiter clears has_waiters at once
  CLEAR_SINGLE: true;

type
  Slot: scalarset(SLOTS);
  Stripe: scalarset(STRIPES);
  Way: 0..WAYS-1;
  Stage: 1..LAST;
  Length: 0..QUEUE;

  Word: record
    valid: boolean;
    tag: Stripe;
    has_waiters: boolean;
    head: Slot;
    tail: Slot;
  end;
  Set: array[Way] of Word;

  Kind: enum { ACQUIRE, RELEASE, REPLAY, RETRY, HEAD };
  Outcome: enum { GRANT, CHAIN, FULL, FREE, HANDOVER, MOVE, APPEND };

  Operation: record
    kind: Kind;
    slot: Slot;
    stripe: Stripe;
    woken: Slot;
    last: boolean;
    next: Slot;
    next_garbage: boolean;
    read: Set;
    read_garbage: boolean;
    touches: boolean;
    outcome: Outcome;
    words: Set;
    link_slot: Slot;
    link_value: Slot;
  end;

  Wake: record
    stripe: Stripe;
    woken: Slot;
    last: boolean;
  end;

  Queue: record
    length: Length;
    item: array[0..QUEUE-1] of Slot;
  end;

  Phase: enum { IDLE, PENDING, HOLD, RELEASING };

var
  -- macros
  lookup: Set;
  link: array[Slot] of Slot;

  -- pipeline and window
  pipe: array[Stage] of Operation;

  -- wake unit
  wakes: array[0..QUEUE-1] of Wake;
  wake_count: Length;
  head_update: Operation;

  -- replay and retry lists, replay buffer
  replay_list: Queue;
  retry_list: Queue;
  retry_woken: Length;
  replay_buffer: Queue;

  -- requesters
  phase: array[Slot] of Phase;
  wanted: array[Slot] of Stripe;

  -- reference copy and owners
  model_set: Set;
  model_link: array[Slot] of Slot;
  holder: array[Stripe] of Slot;

-- Word helpers

function SameSlot(a: Slot; b: Slot): boolean;
begin
  if isundefined(a) then
    return isundefined(b);
  endif;
  if isundefined(b) then
    return false;
  endif;
  return a = b;
end;

function SameWord(a: Word; b: Word): boolean;
begin
  if a.valid != b.valid | a.has_waiters != b.has_waiters then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.tag = b.tag & SameSlot(a.head, b.head) & SameSlot(a.tail, b.tail);
end;

function SameSet(a: Set; b: Set): boolean;
begin
  return forall w: Way do SameWord(a[w], b[w]) endforall;
end;

procedure ClearWord(var word: Word);
begin
  word.valid := false;
  word.has_waiters := false;
  undefine word.tag;
  undefine word.head;
  undefine word.tail;
end;

function Hit(set: Set; s: Stripe): boolean;
begin
  return exists w: Way do set[w].valid & set[w].tag = s endexists;
end;

function HitWay(set: Set; s: Stripe): Way;
begin
  for w: Way do
    if set[w].valid & set[w].tag = s then
      return w;
    endif;
  endfor;
  error "no way holds the stripe";
end;

function FreeWay(set: Set): Way;
begin
  for w: Way do
    if !set[w].valid then
      return w;
    endif;
  endfor;
  error "no free way";
end;

-- Queues

procedure Push(var queue: Queue; r: Slot);
begin
  assert queue.length < QUEUE "queue overflow";
  queue.item[queue.length] := r;
  queue.length := queue.length + 1;
end;

procedure Shift(var queue: Queue);
begin
  for i: 0..QUEUE-2 do
    if i + 1 < queue.length then
      queue.item[i] := queue.item[i + 1];
    endif;
  endfor;
  queue.length := queue.length - 1;
  undefine queue.item[queue.length];
end;

-- Decide: one step of the reference, and the same step on forwarded words

procedure Probe(var set: Set; var links: array[Slot] of Slot; var op: Operation; s: Stripe; r: Slot);
var w: Way;
begin
  if Hit(set, s) then
    w := HitWay(set, s);
    if set[w].has_waiters then
      op.link_slot := set[w].tail;
      op.link_value := r;
      links[set[w].tail] := r;
    else
      set[w].has_waiters := true;
      set[w].head := r;
    endif;
    set[w].tail := r;
    op.outcome := CHAIN;
  elsif exists v: Way do !set[v].valid endexists then
    w := FreeWay(set);
    set[w].valid := true;
    set[w].tag := s;
    set[w].has_waiters := false;
    op.outcome := GRANT;
  else
    op.outcome := FULL;
  endif;
end;

procedure Release(var set: Set; var op: Operation; s: Stripe);
var w: Way;
begin
  if !Hit(set, s) then
    error "release of a stripe that is not locked";
  endif;
  w := HitWay(set, s);
  if set[w].has_waiters then
    op.woken := set[w].head;
    op.last := set[w].head = set[w].tail;
    if CLEAR_SINGLE & op.last then
      set[w].has_waiters := false;
      undefine set[w].head;
      undefine set[w].tail;
    endif;
    op.outcome := HANDOVER;
  else
    ClearWord(set[w]);
    op.outcome := FREE;
  endif;
end;

-- At the decide of a head update, the reference takes the next waiter from
-- its link words, and the pipeline from the link word that the wake unit read.
procedure HeadUpdate(var set: Set; var op: Operation; s: Stripe; reference: boolean);
var w: Way;
begin
  if !Hit(set, s) then
    error "head update of a stripe that is not locked";
  endif;
  w := HitWay(set, s);
  if !set[w].has_waiters then
    error "head update of a stripe without waiters";
  endif;
  if !SameSlot(set[w].head, op.woken) then
    error "head update finds another head";
  endif;
  if set[w].tail = op.woken then
    set[w].has_waiters := false;
    undefine set[w].head;
    undefine set[w].tail;
  elsif reference then
    set[w].head := model_link[op.woken];
  else
    if op.next_garbage then
      error "head update takes a link word read on the edge of its write";
    endif;
    if isundefined(op.next) then
      undefine set[w].head;
    else
      set[w].head := op.next;
    endif;
  endif;
  op.outcome := MOVE;
end;

procedure Decide(var op: Operation);
var forwarded: Set;
var found: boolean;
var reference: Operation;
var scratch: array[Slot] of Slot;
begin
  -- newest older update in the window, else the macro read
  found := false;
  for k: WRITE..LAST do
    if !found & !isundefined(pipe[k].touches) then
      if pipe[k].touches then
        forwarded := pipe[k].words;
        found := true;
      endif;
    endif;
  endfor;
  if !found & op.touches then
    if op.read_garbage then
      error "decide uses a read captured on the edge of a write";
    endif;
    forwarded := op.read;
  endif;

  if op.touches then
    if !SameSet(forwarded, model_set) then
      error "forwarded words differ from the reference";
    endif;
  endif;

  reference := op;
  switch op.kind
  case ACQUIRE, RETRY:
    Probe(model_set, model_link, reference, op.stripe, op.slot);
    -- link macro is written at cycle 6, not here
    scratch := link;
    Probe(forwarded, scratch, op, op.stripe, op.slot);
  case RELEASE:
    Release(model_set, reference, op.stripe);
    Release(forwarded, op, op.stripe);
  case REPLAY:
    op.outcome := GRANT;
    reference.outcome := GRANT;
  case HEAD:
    if op.last then
      op.outcome := APPEND;
      reference.outcome := APPEND;
    else
      HeadUpdate(model_set, reference, op.stripe, true);
      HeadUpdate(forwarded, op, op.stripe, false);
    endif;
  endswitch;

  if op.touches then
    if !SameSet(forwarded, model_set) then
      error "updated words differ from the reference";
    endif;
    op.words := forwarded;
  endif;
  if op.outcome != reference.outcome then
    error "outcome differs from the reference";
  endif;

  -- owners and requesters
  switch op.outcome
  case GRANT:
    if op.kind = REPLAY then
      assert holder[op.stripe] = op.slot "replay granted a stripe that it was not handed";
    else
      assert isundefined(holder[op.stripe]) "stripe locked twice";
      holder[op.stripe] := op.slot;
    endif;
    assert phase[op.slot] = PENDING "grant for a requester that is not waiting";
    phase[op.slot] := HOLD;
  case FREE:
    assert holder[op.stripe] = op.slot "release by a requester that does not hold the stripe";
    undefine holder[op.stripe];
    retry_woken := retry_list.length;
    phase[op.slot] := IDLE;
  case HANDOVER:
    assert holder[op.stripe] = op.slot "release by a requester that does not hold the stripe";
    holder[op.stripe] := op.woken;
    phase[op.slot] := IDLE;
    assert wake_count < QUEUE "wake queue overflow";
    wakes[wake_count].stripe := op.stripe;
    wakes[wake_count].woken := op.woken;
    wakes[wake_count].last := op.last & CLEAR_SINGLE;
    wake_count := wake_count + 1;
  else
  endswitch;
end;

-- One cycle, issuing into stage 1

procedure Cycle(issued: Operation);
var edge_write: boolean;
var landed: Operation;
var entry: Wake;
begin
  pipe[1] := issued;

  -- wake unit reads a link word at the end of the cycle
  if isundefined(head_update.kind) & wake_count > 0 then
    entry := wakes[0];
    for i: 0..QUEUE-2 do
      if i + 1 < wake_count then
        wakes[i] := wakes[i + 1];
      endif;
    endfor;
    wake_count := wake_count - 1;
    undefine wakes[wake_count];
    head_update.kind := HEAD;
    head_update.stripe := entry.stripe;
    head_update.woken := entry.woken;
    head_update.slot := entry.woken;
    head_update.last := entry.last;
    head_update.touches := !entry.last;
    head_update.next_garbage := false;
    if !entry.last then
      if !isundefined(pipe[WRITE].kind) then
        if pipe[WRITE].outcome = CHAIN & !isundefined(pipe[WRITE].link_slot) then
          if pipe[WRITE].link_slot = entry.woken then
            head_update.next_garbage := true;
          endif;
        endif;
      endif;
      if !isundefined(link[entry.woken]) then
        head_update.next := link[entry.woken];
      endif;
    endif;
  endif;

  -- decide
  if !isundefined(pipe[DECIDE].kind) then
    Decide(pipe[DECIDE]);
  endif;

  -- read port captures the set at the end of cycle 2
  if !isundefined(pipe[2].kind) then
    if pipe[2].touches then
      pipe[2].read := lookup;
      edge_write := false;
      if !isundefined(pipe[WRITE].kind) then
        edge_write := pipe[WRITE].touches;
      endif;
      pipe[2].read_garbage := edge_write;
    endif;
  endif;

  -- writes land at the end of cycle 6
  if !isundefined(pipe[WRITE].kind) then
    landed := pipe[WRITE];
    if landed.touches then
      lookup := landed.words;
    endif;
    if landed.outcome = CHAIN & !isundefined(landed.link_slot) then
      link[landed.link_slot] := landed.link_value;
    endif;
    if landed.outcome = FULL then
      Push(retry_list, landed.slot);
    endif;
    if landed.kind = HEAD then
      Push(replay_list, landed.woken);
    endif;
  endif;

  -- replay fetcher fills the replay buffer
  if replay_buffer.length < REPLAY_BUFFER then
    if replay_list.length > 0 then
      Push(replay_buffer, replay_list.item[0]);
      Shift(replay_list);
    elsif retry_woken > 0 then
      Push(replay_buffer, retry_list.item[0]);
      Shift(retry_list);
      retry_woken := retry_woken - 1;
    endif;
  endif;

  -- advance, keeping only what a later stage still uses
  for k := LAST to 2 by -1 do
    pipe[k] := pipe[k - 1];
  endfor;
  undefine pipe[1];
  if !isundefined(pipe[DECIDE + 1].kind) then
    undefine pipe[DECIDE + 1].read;
    undefine pipe[DECIDE + 1].read_garbage;
    undefine pipe[DECIDE + 1].next;
    undefine pipe[DECIDE + 1].next_garbage;
    if pipe[DECIDE + 1].kind = REPLAY then
      undefine pipe[DECIDE + 1];
    endif;
  endif;
  if !isundefined(pipe[WRITE + 1].kind) then
    if pipe[WRITE + 1].touches then
      landed := pipe[WRITE + 1];
      undefine pipe[WRITE + 1];
      pipe[WRITE + 1].touches := true;
      pipe[WRITE + 1].words := landed.words;
    else
      undefine pipe[WRITE + 1];
    endif;
  endif;
end;

function NewOperation(kind: Kind; r: Slot; s: Stripe): Operation;
var op: Operation;
begin
  undefine op;
  op.kind := kind;
  op.slot := r;
  op.stripe := s;
  op.touches := kind != REPLAY;
  op.last := false;
  op.next_garbage := false;
  return op;
end;

startstate
begin
  for w: Way do
    ClearWord(lookup[w]);
    ClearWord(model_set[w]);
  endfor;
  undefine link;
  undefine model_link;
  undefine pipe;
  undefine wakes;
  wake_count := 0;
  undefine head_update;
  undefine replay_list;
  replay_list.length := 0;
  undefine retry_list;
  retry_list.length := 0;
  retry_woken := 0;
  undefine replay_buffer;
  replay_buffer.length := 0;
  for r: Slot do
    phase[r] := IDLE;
  endfor;
  undefine wanted;
  undefine holder;
end;

-- Issue choices

ruleset r: Slot; s: Stripe do
  rule "acquire issues"
    phase[r] = IDLE
  ==>
  begin
    phase[r] := PENDING;
    wanted[r] := s;
    Cycle(NewOperation(ACQUIRE, r, s));
  end;
endruleset;

ruleset r: Slot do
  rule "release issues"
    phase[r] = HOLD
  ==>
  begin
    phase[r] := RELEASING;
    Cycle(NewOperation(RELEASE, r, wanted[r]));
  end;
endruleset;

rule "replay issues"
  replay_buffer.length > 0
==>
var r: Slot;
var s: Stripe;
begin
  r := replay_buffer.item[0];
  s := wanted[r];
  Shift(replay_buffer);
  if SameSlot(holder[s], r) then
    Cycle(NewOperation(REPLAY, r, s));
  else
    Cycle(NewOperation(RETRY, r, s));
  endif;
end;

rule "head update issues"
  !isundefined(head_update.kind)
==>
var op: Operation;
begin
  op := head_update;
  undefine head_update;
  Cycle(op);
end;

rule "bubble"
  true
==>
var op: Operation;
begin
  undefine op;
  Cycle(op);
end;

-- Properties

function InFlight(): boolean;
begin
  return exists k: Stage do k <= WRITE & !isundefined(pipe[k].kind) endexists;
end;

invariant "macro matches the reference once the pipeline is empty"
  InFlight() | SameSet(lookup, model_set);

invariant "a set holds distinct stripes"
  !(lookup[0].valid & lookup[1].valid & lookup[0].tag = lookup[1].tag)
  & !(model_set[0].valid & model_set[1].valid & model_set[0].tag = model_set[1].tag);

invariant "every locked stripe has one owner"
  forall s: Stripe do
    Hit(model_set, s) = !isundefined(holder[s])
  endforall;

-- Where each waiting request is kept
function WaitersAccounted(): boolean;
var found: array[Slot] of 0..SLOTS+QUEUE+LAST;
var x: Slot;
var steps: 0..SLOTS;
var done: boolean;
begin
  for r: Slot do
    found[r] := 0;
  endfor;

  -- chains in the reference, without a head that has been woken
  for w: Way do
    if model_set[w].valid & model_set[w].has_waiters then
      x := model_set[w].head;
      steps := 0;
      done := false;
      while !done do
        if !SameSlot(holder[model_set[w].tag], x) then
          found[x] := found[x] + 1;
        endif;
        steps := steps + 1;
        if x = model_set[w].tail then
          done := true;
        elsif steps = SLOTS | isundefined(model_link[x]) then
          return false;
        else
          x := model_link[x];
        endif;
      endwhile;
    endif;
  endfor;

  -- lists, buffer, wake unit
  for i: 0..QUEUE-1 do
    if i < replay_list.length then
      found[replay_list.item[i]] := found[replay_list.item[i]] + 1;
    endif;
    if i < retry_list.length then
      found[retry_list.item[i]] := found[retry_list.item[i]] + 1;
    endif;
    if i < replay_buffer.length then
      found[replay_buffer.item[i]] := found[replay_buffer.item[i]] + 1;
    endif;
    if i < wake_count then
      found[wakes[i].woken] := found[wakes[i].woken] + 1;
    endif;
  endfor;
  if !isundefined(head_update.kind) then
    found[head_update.woken] := found[head_update.woken] + 1;
  endif;

  -- operations in flight until their outcome lands
  for k: Stage do
    if !isundefined(pipe[k].kind) then
      if pipe[k].kind = HEAD then
        if k <= WRITE then
          found[pipe[k].woken] := found[pipe[k].woken] + 1;
        endif;
      elsif pipe[k].kind != RELEASE then
        if k <= DECIDE then
          found[pipe[k].slot] := found[pipe[k].slot] + 1;
        elsif k = WRITE & pipe[k].outcome = FULL then
          found[pipe[k].slot] := found[pipe[k].slot] + 1;
        endif;
      endif;
    endif;
  endfor;

  for r: Slot do
    if found[r] != (phase[r] = PENDING ? 1 : 0) then
      return false;
    endif;
  endfor;
  return true;
end;

invariant "every waiting request is kept exactly once"
  WaitersAccounted();

liveness "every request can complete"
  forall r: Slot do phase[r] != PENDING endforall;
