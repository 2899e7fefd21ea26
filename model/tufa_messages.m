-- Tufa-CRT credit and waiting protocol, message level

const
  TAGS : 3;
  SLOTS : 2;
  WAYS : 2;
  PENDING_LIMIT : 2;
  LIMIT_MAX : 2;
  OUTSTANDING : 3;
  AMOUNT_MAX : 2;
  LANE_A_DEPTH : 1;
  LANE_B_DEPTH : 1;
  WAKE_DEPTH : 1;
  EVENT_DEPTH : 3;

type
  Key : scalarset(2);
  Tag : scalarset(TAGS);
  Slot : scalarset(SLOTS);
  Way : 0..WAYS-1;
  Credit : 0..LIMIT_MAX;
  Pending : 0..PENDING_LIMIT;
  Amount : 1..AMOUNT_MAX;
  Limit : 1..LIMIT_MAX;
  Status : enum { GRANT, SET_FULL, WAITQ_FULL, PENDING_FULL, VC_LIMIT };
  Phase : enum { IDLE, SENT, WAITING };

  -- context entry; a free way has every field but foreign undefined
  Entry : record
    foreign : boolean;
    key : Key;
    credit : Credit;
    pending : Pending;
    head : Slot;
    tail : Slot;
  end;

  -- waiting record; next undefined is a null next part
  WaitRecord : record
    way : Way;
    tag : Tag;
    amount : Amount;
    next : Slot;
    held : boolean;
    heldNext : Slot;
  end;

  -- lane A operation (request or wake)
  Operation : record
    wake : boolean;
    walked : boolean;
    key : Key;
    tag : Tag;
    amount : Amount;
    limit : Limit;
    reject : Status;
    slot : Slot;
    way : Way;
    next : Slot;
  end;

  CreditReturn : record
    key : Key;
    amount : Credit;
  end;

  Event : record
    arm : boolean;
    slot : Slot;
  end;

  -- record the walk reads next, the slot of the wake it sent last, and the
  -- record it read whose claim is still open
  Walk : record
    slot : Slot;
    after : Slot;
    fetched : Operation;
  end;

  Request : record
    phase : Phase;
    amount : Amount;
    rank : 0..PENDING_LIMIT-1;
  end;

var
  limit : Limit;
  ways : array [Way] of Entry;
  records : array [Slot] of WaitRecord;
  free : array [Slot] of boolean;
  ready : array [Slot] of boolean;
  busy : array [Slot] of boolean;
  laneA : array [0..LANE_A_DEPTH-1] of Operation;
  laneACount : 0..LANE_A_DEPTH;
  wakes : array [0..WAKE_DEPTH-1] of Operation;
  wakeCount : 0..WAKE_DEPTH;
  laneB : array [0..LANE_B_DEPTH-1] of CreditReturn;
  laneBCount : 0..LANE_B_DEPTH;
  events : array [0..EVENT_DEPTH-1] of Event;
  eventCount : 0..EVENT_DEPTH;
  walk : Walk;

  -- sources and buffer manager
  requests : array [Key] of array [Tag] of Request;
  held : array [Key] of Credit;

  -- list order as the bank defines it, kept apart from the waiting table
  link : array [Slot] of Slot;

-- context lookup

function Free(w : Way) : boolean;
begin
  return !ways[w].foreign & isundefined(ways[w].key);
end;

function Holds(w : Way; k : Key) : boolean;
begin
  return !ways[w].foreign & !isundefined(ways[w].key) & ways[w].key = k;
end;

function CreditOf(k : Key) : Credit;
begin
  for w : Way do
    if Holds(w, k) then
      return ways[w].credit;
    endif;
  endfor;
  return 0;
end;

function PendingOf(k : Key) : Pending;
begin
  for w : Way do
    if Holds(w, k) then
      return ways[w].pending;
    endif;
  endfor;
  return 0;
end;

function Outstanding() : 0..2*TAGS;
var n : 0..2*TAGS;
begin
  n := 0;
  for k : Key do
    for t : Tag do
      if requests[k][t].phase != IDLE then
        n := n + 1;
      endif;
    endfor;
  endfor;
  return n;
end;

function Listed(s : Slot) : boolean;
begin
  return !isundefined(records[s].tag);
end;

function IsHead(s : Slot) : boolean;
begin
  return exists w : Way do
    !Free(w) & !ways[w].foreign & ways[w].pending > 0 & ways[w].head = s
  endexists;
end;

function WalkedInLaneA(s : Slot) : boolean;
begin
  return exists i : 0..LANE_A_DEPTH-1 do
    i < laneACount & laneA[i].wake & laneA[i].slot = s & laneA[i].walked
  endexists |
  exists i : 0..WAKE_DEPTH-1 do
    i < wakeCount & wakes[i].slot = s & wakes[i].walked
  endexists;
end;

function Claiming() : boolean;
begin
  return !isundefined(walk.fetched.slot);
end;

-- picks and claims share the wake buffer's room
function Room() : 0..WAKE_DEPTH;
begin
  return WAKE_DEPTH - wakeCount;
end;

procedure Normalize(w : Way);
begin
  if !ways[w].foreign & ways[w].credit = 0 & ways[w].pending = 0 then
    undefine ways[w];
    ways[w].foreign := false;
  elsif ways[w].pending = 0 then
    undefine ways[w].head;
    undefine ways[w].tail;
  endif;
end;

-- queues

procedure PopLaneA();
begin
  for i := 0 to LANE_A_DEPTH-1 do
    if i < LANE_A_DEPTH-1 then
      laneA[i] := laneA[i+1];
    endif;
  endfor;
  undefine laneA[LANE_A_DEPTH-1];
  laneACount := laneACount - 1;
end;

procedure PushLaneA(op : Operation);
begin
  laneA[laneACount] := op;
  laneACount := laneACount + 1;
end;

procedure PushWake(op : Operation);
begin
  assert wakeCount < WAKE_DEPTH "wake buffer overflows";
  wakes[wakeCount] := op;
  wakeCount := wakeCount + 1;
  cover "wake buffer full" wakeCount = WAKE_DEPTH;
end;

procedure PushEvent(arm : boolean; s : Slot);
begin
  events[eventCount].arm := arm;
  events[eventCount].slot := s;
  eventCount := eventCount + 1;
end;

-- source side of the grant port
-- A response for a request that is not outstanding, or a wake response that
-- overtakes an older waiting request of its key, is an unexpected message.

procedure Respond(k : Key; t : Tag; status : Status; amount : Credit; woken : boolean);
begin
  if woken then
    assert requests[k][t].phase = WAITING "response for a request that is not waiting";
    assert requests[k][t].rank = 0 "waiting request answered out of order";
    for u : Tag do
      if requests[k][u].phase = WAITING & u != t then
        requests[k][u].rank := requests[k][u].rank - 1;
      endif;
    endfor;
  else
    assert requests[k][t].phase = SENT "response for a request that is not outstanding";
  endif;
  cover "request granted" status = GRANT & !woken;
  cover "wake granted" status = GRANT & woken;
  cover "set full" status = SET_FULL;
  cover "waiting table full" status = WAITQ_FULL;
  cover "pending count full" status = PENDING_FULL;
  cover "request above the limit" status = VC_LIMIT & !woken;
  cover "wake above a lowered limit" status = VC_LIMIT & woken;
  if status = GRANT then
    assert held[k] + amount <= LIMIT_MAX "source holds more than the largest limit";
    held[k] := held[k] + amount;
  endif;
  undefine requests[k][t];
  requests[k][t].phase := IDLE;
end;

-- source sends a request; the crossbar checks it and pre-assigns a slot

ruleset k : Key; t : Tag; a : Amount; s : Slot do
  rule "request with slot"
    requests[k][t].phase = IDLE & Outstanding() < OUTSTANDING & laneACount < LANE_A_DEPTH &
    a <= limit & free[s]
  ==>
  var op : Operation;
  begin
    undefine op;
    op.wake := false;
    op.key := k;
    op.tag := t;
    op.amount := a;
    op.limit := limit;
    op.slot := s;
    free[s] := false;
    PushLaneA(op);
    requests[k][t].phase := SENT;
    requests[k][t].amount := a;
  end;
end;

ruleset k : Key; t : Tag; a : Amount do
  rule "request without slot"
    requests[k][t].phase = IDLE & Outstanding() < OUTSTANDING & laneACount < LANE_A_DEPTH &
    (a > limit | forall s : Slot do !free[s] endforall)
  ==>
  var op : Operation;
  begin
    undefine op;
    op.wake := false;
    op.key := k;
    op.tag := t;
    op.amount := a;
    op.limit := limit;
    if a > limit then
      op.reject := VC_LIMIT;
    endif;
    PushLaneA(op);
    requests[k][t].phase := SENT;
    requests[k][t].amount := a;
  end;
end;

-- buffer manager returns part or all of the credit a key holds

ruleset k : Key; a : Credit do
  rule "return"
    a != 0 & a <= held[k] & laneBCount < LANE_B_DEPTH
  ==>
  begin
    laneB[laneBCount].key := k;
    laneB[laneBCount].amount := a;
    laneBCount := laneBCount + 1;
    held[k] := held[k] - a;
  end;
end;

-- VC limit write

ruleset l : Limit do
  rule "limit write"
    l != limit
  ==>
  begin
    limit := l;
  end;
end;

-- another key of the set takes or gives up a way

rule "foreign context takes a way"
  forall w : Way do !ways[w].foreign endforall &
  exists w : Way do Free(w) endexists
==>
var done : boolean;
begin
  done := false;
  for w : Way do
    if !done & Free(w) then
      ways[w].foreign := true;
      done := true;
    endif;
  endfor;
end;

ruleset w : Way do
  rule "foreign context leaves"
    ways[w].foreign
  ==>
  begin
    ways[w].foreign := false;
  end;
end;

-- bank, lane A request

rule "bank takes a request"
  laneACount > 0 & !laneA[0].wake
==>
var op : Operation;
    w : Way;
    found : boolean;
    used : boolean;
    k : Key;
    waiting : 0..TAGS;
begin
  op := laneA[0];
  PopLaneA();
  k := op.key;
  used := false;

  if !isundefined(op.reject) then
    Respond(k, op.tag, op.reject, 0, false);
  else
    -- hit, else the lowest free way
    found := false;
    for i : Way do
      if Holds(i, k) then
        w := i;
        found := true;
      endif;
    endfor;
    if !found then
      for i : Way do
        if !found & Free(i) then
          w := i;
          found := true;
          ways[w].key := k;
          ways[w].credit := 0;
          ways[w].pending := 0;
        endif;
      endfor;
    endif;

    if !found then
      Respond(k, op.tag, SET_FULL, 0, false);
    elsif ways[w].pending = 0 & ways[w].credit + op.amount <= op.limit then
      ways[w].credit := ways[w].credit + op.amount;
      Respond(k, op.tag, GRANT, op.amount, false);
    elsif ways[w].pending = PENDING_LIMIT then
      Respond(k, op.tag, PENDING_FULL, 0, false);
    elsif isundefined(op.slot) then
      Respond(k, op.tag, WAITQ_FULL, 0, false);
    else
      -- enqueue
      -- Every link goes through the next-write buffer here. Its drain can fire
      -- at once, which stands for a direct write.
      waiting := 0;
      for u : Tag do
        if requests[k][u].phase = WAITING then
          waiting := waiting + 1;
        endif;
      endfor;
      assert waiting = ways[w].pending "waiting requests and pending count disagree";
      records[op.slot].way := w;
      records[op.slot].tag := op.tag;
      records[op.slot].amount := op.amount;
      records[op.slot].held := false;
      if ways[w].pending = 0 then
        ways[w].head := op.slot;
      else
        records[ways[w].tail].held := true;
        records[ways[w].tail].heldNext := op.slot;
        link[ways[w].tail] := op.slot;
      endif;
      ways[w].tail := op.slot;
      ways[w].pending := ways[w].pending + 1;
      requests[k][op.tag].phase := WAITING;
      requests[k][op.tag].rank := waiting;
      used := true;
    endif;
    if found then
      Normalize(w);
    endif;
  endif;

  if !used & !isundefined(op.slot) then
    free[op.slot] := true;
  endif;
end;

-- bank, lane A wake
-- A wake acts only on the head of its list. Any other wake is a walked one
-- behind a wake that did not fit, and it only clears its busy bit.

-- The walk has its claim applied two cycles after its read, long before the
-- wake it follows reaches the bank, so that wake waits for it.
rule "bank takes a wake"
  laneACount > 0 & laneA[0].wake & eventCount <= EVENT_DEPTH - 2 &
  !(Claiming() & walk.after = laneA[0].slot)
==>
var op : Operation;
    w : Way;
    s : Slot;
    k : Key;
    leave : boolean;
    status : Status;
begin
  op := laneA[0];
  PopLaneA();
  w := op.way;
  s := op.slot;

  -- The pipeline makes a walk step long before the wake it follows reaches
  -- the bank. A walk that has not read by now ends.
  if !isundefined(walk.slot) & walk.after = s then
    undefine walk;
  endif;

  assert Listed(s) & records[s].way = w "wake for a slot that holds no request";
  assert !Free(w) & !ways[w].foreign "wake for a context that is not live";
  k := ways[w].key;
  if !isundefined(op.next) then
    assert op.next = link[s] "wake carries a wrong next slot";
  endif;
  PushEvent(false, s);

  if ways[w].pending = 0 | ways[w].head != s then
    assert op.walked "picked wake finds another head";
    cover "walked wake discarded" true;
  else
    leave := false;
    if op.amount > limit then
      status := VC_LIMIT;
      leave := true;
    elsif ways[w].credit + op.amount <= limit then
      status := GRANT;
      leave := true;
    endif;

    cover "wake does not fit" !leave;
    cover "walked wake does not fit" !leave & op.walked;
    -- The bank looks at the null next before the limit and the fit, so a
    -- wake that does not fit is re-armed too.
    if isundefined(op.next) & ways[w].pending >= 2 then
      cover "wake re-armed on a null next" true;
      cover "wake that does not fit re-armed" !leave;
      PushEvent(true, s);
    elsif leave then
      cover "walked wake granted" op.walked & status = GRANT;
      if status = GRANT then
        ways[w].credit := ways[w].credit + op.amount;
      endif;
      Respond(k, op.tag, status, op.amount, true);
      assert !records[s].held "slot freed with its link write outstanding";
      ways[w].pending := ways[w].pending - 1;
      if ways[w].pending > 0 then
        ways[w].head := op.next;
        PushEvent(true, op.next);
      endif;
      undefine records[s];
      undefine link[s];
      free[s] := true;
      Normalize(w);
    endif;
  endif;
end;

-- bank, lane B return

rule "bank takes a return"
  laneBCount > 0 & eventCount < EVENT_DEPTH
==>
var r : CreditReturn;
    w : Way;
    found : boolean;
begin
  r := laneB[0];
  for i := 0 to LANE_B_DEPTH-1 do
    if i < LANE_B_DEPTH-1 then
      laneB[i] := laneB[i+1];
    endif;
  endfor;
  undefine laneB[LANE_B_DEPTH-1];
  laneBCount := laneBCount - 1;

  found := false;
  for i : Way do
    if Holds(i, r.key) then
      w := i;
      found := true;
    endif;
  endfor;
  assert found "return for a context that is not live";
  assert r.amount <= ways[w].credit "return above the outstanding credit";
  ways[w].credit := ways[w].credit - r.amount;
  if ways[w].pending > 0 then
    PushEvent(true, ways[w].head);
  endif;
  Normalize(w);
end;

-- scheduler, results and arms in bank order

rule "scheduler takes a result"
  eventCount > 0
==>
var e : Event;
begin
  e := events[0];
  for i := 0 to EVENT_DEPTH-2 do
    events[i] := events[i+1];
  endfor;
  undefine events[EVENT_DEPTH-1];
  eventCount := eventCount - 1;

  -- An arm can trail the wake that already freed its slot. The busy bit,
  -- cleared only by the result queued behind it, drops that arm.
  if e.arm then
    cover "arm of a busy slot dropped" busy[e.slot];
    cover "arm trails the wake that freed its slot" busy[e.slot] & !Listed(e.slot);
    cover "arm of a claimed slot dropped" busy[e.slot] & WalkedInLaneA(e.slot);
    if !busy[e.slot] then
      assert Listed(e.slot) "arm of a slot that holds no request";
      ready[e.slot] := true;
    endif;
  else
    assert busy[e.slot] "result for a slot with no wake in flight";
    busy[e.slot] := false;
  endif;
end;

-- record read for a pick or a walk
-- A link still in the next-write buffer reads as null and ends the walk.

function ReadRecord(s : Slot; walked : boolean) : Operation;
var op : Operation;
begin
  undefine op;
  op.wake := true;
  op.walked := walked;
  op.slot := s;
  op.way := records[s].way;
  op.tag := records[s].tag;
  op.amount := records[s].amount;
  if !records[s].held & !isundefined(records[s].next) then
    op.next := records[s].next;
  endif;
  return op;
end;

procedure Follow(op : Operation);
begin
  undefine walk;
  if !isundefined(op.next) then
    walk.slot := op.next;
    walk.after := op.slot;
  endif;
end;

-- scheduler pick
-- With two slots a walk and a pick never want the read port together, so a
-- pick simply starts a new walk. It waits while a claim is open.

ruleset s : Slot do
  rule "scheduler picks"
    ready[s] & Room() > 0 & !Claiming()
  ==>
  var op : Operation;
  begin
    assert Listed(s) "pick of a slot that holds no request";
    ready[s] := false;
    busy[s] := true;
    op := ReadRecord(s, false);
    PushWake(op);
    Follow(op);
  end;
end;

-- walk: the read, then the claim in the scheduler
-- The scheduler applies a claim one cycle after deciding it. Nothing can
-- reach the slot in between, because it is neither armed nor busy and the
-- decision leaves it out of the pick, so the model does both at once.

rule "walk reads the next record"
  !isundefined(walk.slot)
==>
var s : Slot;
begin
  s := walk.slot;
  assert Listed(s) "walk reads a slot that holds no request";
  walk.fetched := ReadRecord(s, true);
  undefine walk.slot;
end;

rule "walk claims"
  Claiming()
==>
var op : Operation;
begin
  op := walk.fetched;
  if !ready[op.slot] & !busy[op.slot] & Room() > 0 then
    busy[op.slot] := true;
    PushWake(op);
    Follow(op);
  else
    cover "claim fails on a busy slot" busy[op.slot];
    cover "claim fails on a full wake buffer" !ready[op.slot] & !busy[op.slot];
    undefine walk;
  endif;
end;

-- crossbar takes a wake into lane A

rule "crossbar takes a wake"
  wakeCount > 0 & laneACount < LANE_A_DEPTH
==>
begin
  PushLaneA(wakes[0]);
  for i := 0 to WAKE_DEPTH-1 do
    if i < WAKE_DEPTH-1 then
      wakes[i] := wakes[i+1];
    endif;
  endfor;
  undefine wakes[WAKE_DEPTH-1];
  wakeCount := wakeCount - 1;
end;

-- next-write buffer drains

ruleset s : Slot do
  rule "link write drains"
    Listed(s) & records[s].held
  ==>
  begin
    records[s].next := records[s].heldNext;
    records[s].held := false;
    undefine records[s].heldNext;
  end;
end;

startstate "reset"
begin
  undefine ways;
  undefine records;
  undefine laneA;
  undefine wakes;
  undefine laneB;
  undefine events;
  undefine link;
  undefine walk;
  for w : Way do
    ways[w].foreign := false;
  endfor;
  for s : Slot do
    free[s] := true;
    ready[s] := false;
    busy[s] := false;
  endfor;
  for k : Key do
    held[k] := 0;
    for t : Tag do
      undefine requests[k][t];
      requests[k][t].phase := IDLE;
    endfor;
  endfor;
  laneACount := 0;
  wakeCount := 0;
  laneBCount := 0;
  eventCount := 0;
  limit := LIMIT_MAX;
end;

-- credit conservation

function ReturnsInFlight(k : Key) : 0..LANE_B_DEPTH*LIMIT_MAX;
var n : 0..LANE_B_DEPTH*LIMIT_MAX;
begin
  n := 0;
  for i := 0 to LANE_B_DEPTH-1 do
    if i < laneBCount then
      if laneB[i].key = k then
        n := n + laneB[i].amount;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "credit equals granted minus returned"
  forall k : Key do
    CreditOf(k) = held[k] + ReturnsInFlight(k)
  endforall;

-- a grant checked against the old limit can leave credit above a lowered one
cover "credit above a lowered limit"
  exists k : Key do CreditOf(k) > limit endexists;

-- slots

function Preassigned(s : Slot) : 0..LANE_A_DEPTH;
var n : 0..LANE_A_DEPTH;
begin
  n := 0;
  for i := 0 to LANE_A_DEPTH-1 do
    if i < laneACount then
      if !laneA[i].wake & !isundefined(laneA[i].slot) then
        if laneA[i].slot = s then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "slot is free, pre-assigned or listed, exactly one"
  forall s : Slot do
    (free[s] ? 1 : 0) + Preassigned(s) + (Listed(s) ? 1 : 0) = 1
  endforall;

function ListIsSound(w : Way) : boolean;
var s : Slot;
begin
  if Free(w) | ways[w].foreign then
    return true;
  endif;
  if ways[w].pending = 0 then
    return isundefined(ways[w].head) & isundefined(ways[w].tail);
  endif;
  s := ways[w].head;
  for i := 1 to ways[w].pending do
    if !Listed(s) then
      return false;
    endif;
    if records[s].way != w then
      return false;
    endif;
    if requests[ways[w].key][records[s].tag].phase != WAITING then
      return false;
    endif;
    if requests[ways[w].key][records[s].tag].rank != i - 1 then
      return false;
    endif;
    if i < ways[w].pending then
      if isundefined(link[s]) then
        return false;
      endif;
      s := link[s];
    endif;
  endfor;
  return s = ways[w].tail & isundefined(link[s]);
end;

function ListedCount() : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : Slot do
    if Listed(s) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function PendingSum() : 0..WAYS*PENDING_LIMIT;
var n : 0..WAYS*PENDING_LIMIT;
begin
  n := 0;
  for w : Way do
    if !Free(w) & !ways[w].foreign then
      n := n + ways[w].pending;
    endif;
  endfor;
  return n;
end;

invariant "lists are sound and in arrival order"
  (forall w : Way do ListIsSound(w) endforall) & ListedCount() = PendingSum();

-- requests

function InLaneA(k : Key; t : Tag) : 0..LANE_A_DEPTH;
var n : 0..LANE_A_DEPTH;
begin
  n := 0;
  for i := 0 to LANE_A_DEPTH-1 do
    if i < laneACount then
      if !laneA[i].wake then
        if laneA[i].key = k & laneA[i].tag = t then
          n := n + 1;
        endif;
      endif;
    endif;
  endfor;
  return n;
end;

function WaitingCount(k : Key) : 0..TAGS;
var n : 0..TAGS;
begin
  n := 0;
  for t : Tag do
    if requests[k][t].phase = WAITING then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

invariant "every request is in flight, waiting or answered, exactly one"
  forall k : Key do
    forall t : Tag do
      InLaneA(k, t) = (requests[k][t].phase = SENT ? 1 : 0)
    endforall &
    WaitingCount(k) = PendingOf(k)
  endforall;

-- scheduler

function WakesInFlight(s : Slot) : 0..WAKE_DEPTH + LANE_A_DEPTH + EVENT_DEPTH;
var n : 0..WAKE_DEPTH + LANE_A_DEPTH + EVENT_DEPTH;
begin
  n := 0;
  for i := 0 to WAKE_DEPTH-1 do
    if i < wakeCount then
      if wakes[i].slot = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i := 0 to LANE_A_DEPTH-1 do
    if i < laneACount then
      if laneA[i].wake & laneA[i].slot = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i := 0 to EVENT_DEPTH-1 do
    if i < eventCount then
      if !events[i].arm & events[i].slot = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "a slot has at most one wake in flight"
  forall s : Slot do
    WakesInFlight(s) = (busy[s] ? 1 : 0)
  endforall;

invariant "only the head of a list is armed"
  forall s : Slot do
    ready[s] -> !busy[s] & IsHead(s)
  endforall;

-- walk

-- The walk reads and claims a slot only while the wake ahead of it is still
-- on its way to the bank.
invariant "a walk reads only waiting slots behind their head"
  (!isundefined(walk.slot) -> Listed(walk.slot) & !IsHead(walk.slot)) &
  (Claiming() -> Listed(walk.fetched.slot) & !IsHead(walk.fetched.slot));

-- progress: from every state the waiting requests can all be answered

liveness "waiting requests drain"
  forall k : Key do
    forall t : Tag do
      requests[k][t].phase != WAITING
    endforall
  endforall;
