-- Tufa-CRT bank pipeline, waiting table and scheduler, cycle by cycle

const
  KEYS : 3;
  TOKENS : 5;
  IN_FLIGHT : 3;
  WAYS : 2;
  SLOTS : 4;
  PENDING_LIMIT : 4;
  LIMIT : 2;
  AMOUNT_MAX : 2;
  HISTORY : 2;
  BUFFER_DEPTH : 2;
  WAKE_DEPTH : 2;

type
  Key : 0..KEYS-1;
  Token : 0..TOKENS-1;
  Way : 0..WAYS-1;
  Slot : 0..SLOTS-1;
  SlotOrNone : 0..SLOTS;
  Credit : 0..LIMIT;
  Pending : 0..PENDING_LIMIT;
  Amount : 1..AMOUNT_MAX;
  Kind : enum { REQUEST, CREDIT_RETURN, WAKE };
  Status : enum { GRANT, SET_FULL, WAITQ_FULL, PENDING_FULL };
  Phase : enum { IDLE, SENT, WAITING, ANSWERED, DONE };

  -- context entry; a dead way has every field undefined
  Entry : record
    key : Key;
    credit : Credit;
    pending : Pending;
    head : Slot;
    tail : Slot;
  end;

  -- One way of a read. The value is not carried: a way that no write has
  -- touched since the read still holds it in the macro. Garbage is the word of
  -- a same-edge read and write, stale a word written after the read.
  Word : record
    garbage : boolean;
    stale : boolean;
  end;

  Operation : record
    kind : Kind;
    walked : boolean;
    key : Key;
    token : Token;
    amount : Amount;
    slot : Slot;
    way : Way;
    next : Slot;
  end;

  AddressStage : record
    op : Operation;
  end;

  ReadStage : record
    op : Operation;
    raw : array [Way] of Word;
  end;

  MergeStage : record
    op : Operation;
    data : array [Way] of Entry;
  end;

  -- update register: the way written, the response and the slot work
  UpdateStage : record
    op : Operation;
    write : boolean;
    way : Way;
    entry : Entry;
    status : Status;
    unbusy : Slot;
    arm : Slot;
    release : Slot;
    enqueue : Slot;
    linkFrom : Slot;
    stall : Way;
  end;

  History : record
    way : Way;
    entry : Entry;
  end;

  WaitRecord : record
    token : Token;
    way : Way;
    amount : Amount;
    nextValid : boolean;
    next : Slot;
  end;

  LinkWrite : record
    slot : Slot;
    next : Slot;
  end;

  Source : record
    phase : Phase;
    amount : Amount;
    rank : 0..PENDING_LIMIT-1;
  end;

var
  -- bank; stage N is loaded at edge N of an operation
  stage3 : AddressStage;
  stage4 : ReadStage;
  stage5 : ReadStage;
  stage6 : MergeStage;
  stage7 : UpdateStage;
  history : array [1..HISTORY] of History;
  bank : array [Way] of Entry;

  -- waiting table and next-write buffer
  records : array [Slot] of WaitRecord;
  buffer : array [0..BUFFER_DEPTH-1] of LinkWrite;
  bufferCount : 0..BUFFER_DEPTH;

  -- slot allocator and scheduler
  free : array [Slot] of boolean;
  ready : array [Slot] of boolean;
  busy : array [Slot] of boolean;
  wakes : array [0..WAKE_DEPTH-1] of Operation;
  wakeCount : 0..WAKE_DEPTH;

  -- walk: the next field of a record picked on the last edge, the read
  -- address, the walked record whose claim is decided on this edge, and the
  -- claim that is applied on this edge
  walkNext : Slot;
  walkSlot : Slot;
  fetched : Operation;
  claimed : Operation;
  tried : Slot;

  -- context of a wake that did not fit, one edge after its result
  stopWay : Way;

  -- start from the long list, where every request is made once
  longList : boolean;

  -- sources and buffer manager
  sources : array [Token] of Source;
  held : array [Key] of Credit;

  -- list order as the bank defines it
  link : array [Slot] of Slot;

-- helpers

function TokenKey(t : Token) : Key;
begin
  if t = 2 then
    return 1;
  else
    return 0;
  endif;
end;

function Macro(s : Slot) : 0..1;
begin
  return s % 2;
end;

function Live(e : Entry) : boolean;
begin
  return !isundefined(e.key);
end;

function Same(a : Entry; b : Entry) : boolean;
begin
  if !Live(a) | !Live(b) then
    return Live(a) = Live(b);
  endif;
  if a.key != b.key | a.credit != b.credit | a.pending != b.pending then
    return false;
  endif;
  if a.pending = 0 then
    return true;
  endif;
  return a.head = b.head & a.tail = b.tail;
end;

procedure Normalize(var e : Entry);
begin
  if e.credit = 0 & e.pending = 0 then
    undefine e;
  elsif e.pending = 0 then
    undefine e.head;
    undefine e.tail;
  endif;
end;

-- the table as operations in order have left it
function Current(w : Way) : Entry;
begin
  if !isundefined(stage7.op.kind) & stage7.write & stage7.way = w then
    return stage7.entry;
  endif;
  return bank[w];
end;

function Listed(s : Slot) : boolean;
var e : Entry;
    x : Slot;
begin
  for w : Way do
    e := Current(w);
    if Live(e) then
      if e.pending > 0 then
        x := e.head;
        for i := 1 to PENDING_LIMIT do
          if i <= e.pending then
            if x = s then
              return true;
            endif;
            if i < e.pending then
              x := link[x];
            endif;
          endif;
        endfor;
      endif;
    endif;
  endfor;
  return false;
end;

function Valid(op : Operation) : boolean;
begin
  return !isundefined(op.kind);
end;

function Counted(op : Operation; requestsOnly : boolean) : 0..1;
begin
  if Valid(op) then
    if !requestsOnly | op.kind = REQUEST then
      return 1;
    endif;
  endif;
  return 0;
end;

function InFlight(requestsOnly : boolean) : 0..5;
begin
  return Counted(stage3.op, requestsOnly) + Counted(stage4.op, requestsOnly) +
    Counted(stage5.op, requestsOnly) + Counted(stage6.op, requestsOnly) +
    Counted(stage7.op, requestsOnly);
end;

-- update: the one-cycle loop
-- The loop sees the operation ahead only through the way it wrote: that way's
-- hit bit comes from key equality and its liveness after the write, and its
-- free bit from its liveness. A hit wins, else the lowest free way.

function Update(m : MergeStage; ahead : UpdateStage) : UpdateStage;
var u : UpdateStage;
    op : Operation;
    entry : array [Way] of Entry;
    hit : array [Way] of boolean;
    dead : array [Way] of boolean;
    keyEqual : boolean;
    found : boolean;
    w : Way;
    e : Entry;
begin
  undefine u;
  if !Valid(m.op) then
    return u;
  endif;
  op := m.op;
  u.op := op;
  u.write := false;

  -- forward the operation ahead
  for i : Way do
    entry[i] := m.data[i];
    hit[i] := Live(m.data[i]) & op.kind != WAKE;
    if hit[i] then
      hit[i] := m.data[i].key = op.key;
    endif;
    dead[i] := !Live(m.data[i]);
  endfor;
  if Valid(ahead.op) & ahead.write then
    keyEqual := ahead.op.key = op.key;
    entry[ahead.way] := ahead.entry;
    hit[ahead.way] := keyEqual & Live(ahead.entry) & op.kind != WAKE;
    dead[ahead.way] := !Live(ahead.entry);
  endif;

  for i : Way do
    assert Same(entry[i], Current(i)) "stale entry reaches the update";
  endfor;

  if op.kind = WAKE then
    w := op.way;
    e := entry[w];
    u.unbusy := op.slot;
    assert Listed(op.slot) "wake for a slot that holds no request";
    if !isundefined(op.next) then
      assert op.next = link[op.slot] "wake carries a wrong next slot";
    endif;
    if !Live(e) | e.pending = 0 | e.head != op.slot then
      assert op.walked "picked wake finds another head";
      cover "walked wake discarded" true;
      return u;
    endif;
    assert e.key = op.key "wake key from the merge is stale";
    assert TokenKey(op.token) = e.key "wake record belongs to another key";
    -- The null next comes before the fit, as in the bank, so a wake that
    -- does not fit is re-armed too and sends no walk stop.
    if isundefined(op.next) & e.pending >= 2 then
      cover "wake re-armed on a null next" true;
      cover "wake that does not fit re-armed" e.credit + op.amount > LIMIT;
      u.arm := op.slot;
    elsif e.credit + op.amount > LIMIT then
      cover "wake does not fit" true;
      cover "walked wake does not fit" op.walked;
      u.stall := w;
    else
      e.credit := e.credit + op.amount;
      e.pending := e.pending - 1;
      if e.pending > 0 then
        e.head := op.next;
        u.arm := op.next;
      endif;
      u.release := op.slot;
      u.status := GRANT;
      cover "walked wake granted" op.walked;
      Normalize(e);
      u.write := true;
      u.way := w;
      u.entry := e;
    endif;
    return u;
  endif;

  -- lookup
  found := false;
  for i : Way do
    if hit[i] & !found then
      w := i;
      found := true;
    endif;
  endfor;
  if !found & op.kind = REQUEST then
    for i : Way do
      if dead[i] & !found then
        w := i;
        found := true;
        if Valid(ahead.op) & ahead.write & ahead.way = i & ahead.op.kind = CREDIT_RETURN then
          cover "miss takes the way a return just freed" true;
        endif;
        if Valid(ahead.op) & ahead.write & ahead.way != i & ahead.op.kind = REQUEST & !Live(m.data[ahead.way]) then
          cover "back-to-back misses take the first and second free way" true;
        endif;
      endif;
    endfor;
    if found then
      entry[w].key := op.key;
      entry[w].credit := 0;
      entry[w].pending := 0;
    endif;
  endif;

  -- reference lookup on the current table
  for i : Way do
    e := Current(i);
    if Live(e) & op.kind != WAKE then
      if e.key = op.key then
        assert found & w = i "loop misses a live context";
      endif;
    endif;
  endfor;
  if found & op.kind = REQUEST & !Live(Current(w)) then
    for i : Way do
      if i < w then
        assert Live(Current(i)) "loop allocates above the lowest free way";
      endif;
    endfor;
  endif;

  if op.kind = CREDIT_RETURN then
    assert found "return for a context that is not live";
    e := entry[w];
    assert op.amount <= e.credit "return above the outstanding credit";
    e.credit := e.credit - op.amount;
    if e.pending > 0 then
      u.arm := e.head;
    endif;
    Normalize(e);
    u.write := true;
    u.way := w;
    u.entry := e;
    return u;
  endif;

  -- request
  if !found then
    cover "set full" true;
    u.status := SET_FULL;
    if !isundefined(op.slot) then
      u.release := op.slot;
    endif;
    return u;
  endif;
  e := entry[w];
  if e.pending = 0 & e.credit + op.amount <= LIMIT then
    e.credit := e.credit + op.amount;
    u.status := GRANT;
  elsif e.pending = PENDING_LIMIT then
    u.status := PENDING_FULL;
  elsif isundefined(op.slot) then
    u.status := WAITQ_FULL;
  else
    if e.pending = 0 then
      e.head := op.slot;
    else
      u.linkFrom := e.tail;
    endif;
    e.tail := op.slot;
    e.pending := e.pending + 1;
    u.enqueue := op.slot;
  endif;
  if isundefined(u.enqueue) & !isundefined(op.slot) then
    u.release := op.slot;
  endif;
  if !isundefined(u.enqueue) then
    u.write := true;
  elsif u.status = GRANT then
    u.write := true;
  endif;
  if u.write then
    Normalize(e);
    u.way := w;
    u.entry := e;
  endif;
  return u;
end;

-- merge: forward the update register and the history, youngest first
-- The RTL merges the history at edge 5 and the update register at edge 6. We
-- do both at edge 6, on the macros as they stood before that edge's write,
-- and the stale flags catch any write that lands between the read and here
-- without being forwarded.

function Merge(r : ReadStage; ahead : UpdateStage; macro : array [Way] of Entry) : MergeStage;
var m : MergeStage;
    done : boolean;
begin
  m.op := r.op;
  for w : Way do
    done := false;
    if Valid(ahead.op) & ahead.write then
      if ahead.way = w then
        m.data[w] := ahead.entry;
        done := true;
      endif;
    endif;
    for h := 1 to HISTORY do
      if !done & !isundefined(history[h].way) then
        if history[h].way = w then
          m.data[w] := history[h].entry;
          done := true;
        endif;
      endif;
    endfor;
    if !done then
      assert !r.raw[w].garbage "undefined read data reaches the merge";
      assert !r.raw[w].stale "stale read data reaches the merge";
      m.data[w] := macro[w];
    elsif r.raw[w].garbage then
      cover "same-edge read and write covered by forwarding" true;
    endif;
  endfor;
  if m.op.kind = WAKE then
    if Live(m.data[m.op.way]) then
      m.op.key := m.data[m.op.way].key;
    endif;
  endif;
  return m;
end;

function WalkedIn(op : Operation; s : Slot) : boolean;
begin
  if Valid(op) then
    if op.kind = WAKE & op.slot = s then
      return op.walked;
    endif;
  endif;
  return false;
end;

function WalkedWakeIn(s : Slot) : boolean;
begin
  for i := 0 to WAKE_DEPTH-1 do
    if i < wakeCount then
      if WalkedIn(wakes[i], s) then
        return true;
      endif;
    endif;
  endfor;
  return WalkedIn(stage3.op, s) | WalkedIn(stage4.op, s) |
    WalkedIn(stage5.op, s) | WalkedIn(stage6.op, s);
end;

-- wake buffer

function Room() : 0..WAKE_DEPTH;
begin
  if Valid(claimed) then
    return WAKE_DEPTH - wakeCount - 1;
  endif;
  return WAKE_DEPTH - wakeCount;
end;

procedure PushWake(op : Operation);
begin
  assert wakeCount < WAKE_DEPTH "wake buffer overflows";
  wakes[wakeCount] := op;
  wakeCount := wakeCount + 1;
  cover "wake buffer full" wakeCount = WAKE_DEPTH;
end;

procedure PopWake();
begin
  for i := 0 to WAKE_DEPTH-1 do
    if i < WAKE_DEPTH-1 then
      wakes[i] := wakes[i+1];
    endif;
  endfor;
  undefine wakes[WAKE_DEPTH-1];
  wakeCount := wakeCount - 1;
end;

-- one clock edge

procedure Clock(incoming : Operation; pick : SlotOrNone);
var old7 : UpdateStage;
    old6 : MergeStage;
    old5 : ReadStage;
    merged : MergeStage;
    before : array [Way] of Entry;
    written : Way;
    port : array [0..1] of boolean;
    linkSlot : Slot;
    linkNext : Slot;
    wake : Operation;
    room : 0..WAKE_DEPTH;
    applied : Operation;
    decided : Operation;
    read : Slot;
    stop : boolean;
    s : Slot;
    t : Token;
    k : Key;
    u : UpdateStage;
    count : 0..PENDING_LIMIT;
begin
  old7 := stage7;
  old6 := stage6;
  old5 := stage5;
  before := bank;
  undefine written;
  port[0] := false;
  port[1] := false;
  undefine linkSlot;
  undefine linkNext;
  applied := claimed;

  -- claim of the record walked to on the last edge, on the bitmaps before
  -- this edge
  -- Picks and claims share the wake buffer's room. A claim holds its place
  -- from its decision, and a pick on the same edge goes first.
  room := Room();
  undefine decided;
  if Valid(fetched) then
    s := fetched.slot;
    if !ready[s] & !busy[s] & room > (pick != SLOTS ? 1 : 0) then
      decided := fetched;
    else
      cover "claim fails on a busy slot" busy[s];
      cover "claim fails on a full wake buffer" !ready[s] & !busy[s];
    endif;
  endif;

  -- result of the update register: macro write, response, slots, scheduler
  if Valid(old7.op) then
    if old7.write then
      written := old7.way;
      bank[old7.way] := old7.entry;
    endif;

    if !isundefined(old7.status) then
      t := old7.op.token;
      assert sources[t].phase = ANSWERED "response for a request that is not outstanding";
      if old7.status = GRANT then
        held[TokenKey(t)] := held[TokenKey(t)] + old7.op.amount;
      endif;
      undefine sources[t];
      if t < 3 & !longList then
        sources[t].phase := IDLE;
      else
        sources[t].phase := DONE;
      endif;
    endif;

    if !isundefined(old7.release) then
      assert !free[old7.release] "slot freed twice";
      free[old7.release] := true;
      undefine records[old7.release];
    endif;

    if !isundefined(old7.unbusy) then
      assert busy[old7.unbusy] "result for a slot with no wake in flight";
      busy[old7.unbusy] := false;
    endif;
    if !isundefined(old7.arm) then
      if busy[old7.arm] then
        cover "arm of a busy slot dropped" true;
        cover "arm of a claimed slot dropped" WalkedWakeIn(old7.arm);
      elsif Valid(applied) & applied.slot = old7.arm then
        -- Dropped as beside a pick. Arms go to heads only and a claimed slot
        -- is never one, so no run of this model gets here.
      else
        ready[old7.arm] := true;
      endif;
    endif;

    -- waiting-table writes; a link write that finds its port taken is buffered
    if !isundefined(old7.enqueue) then
      s := old7.enqueue;
      records[s].token := old7.op.token;
      records[s].way := old7.way;
      records[s].amount := old7.op.amount;
      records[s].nextValid := false;
      undefine records[s].next;
      port[Macro(s)] := true;
    endif;
  endif;

  if bufferCount > 0 then
    if !port[Macro(buffer[0].slot)] then
      linkSlot := buffer[0].slot;
      linkNext := buffer[0].next;
      port[Macro(linkSlot)] := true;
      for i := 0 to BUFFER_DEPTH-1 do
        if i < BUFFER_DEPTH-1 then
          buffer[i] := buffer[i+1];
        endif;
      endfor;
      undefine buffer[BUFFER_DEPTH-1];
      bufferCount := bufferCount - 1;
    endif;
  endif;
  if Valid(old7.op) then
    if !isundefined(old7.linkFrom) then
      if port[Macro(old7.linkFrom)] | bufferCount > 0 then
        cover "link write buffered" true;
        assert bufferCount < BUFFER_DEPTH "next-write buffer overflows";
        buffer[bufferCount].slot := old7.linkFrom;
        buffer[bufferCount].next := old7.enqueue;
        bufferCount := bufferCount + 1;
      else
        linkSlot := old7.linkFrom;
        linkNext := old7.enqueue;
      endif;
    endif;
  endif;

  -- record read for the slot picked, else for the slot walked to
  -- A next part written on the same edge reads as null, and its check bits
  -- are ignored. A wake that did not fit stops the walk of its context on
  -- the edge of its result and the next, which a walk at one read every two
  -- edges cannot slip through. The walk's slot stands for its predecessor
  -- here, as both are in one list.
  undefine read;
  if pick != SLOTS then
    cover "walk ended by a pick" !isundefined(walkSlot);
    assert !isundefined(records[pick].token) "pick of a slot that holds no request";
    read := pick;
  elsif !isundefined(walkSlot) then
    assert !isundefined(records[walkSlot].token) "walk reads a slot that holds no request";
    stop := false;
    if !isundefined(old7.stall) then
      stop := old7.stall = records[walkSlot].way;
    endif;
    if !isundefined(stopWay) then
      stop := stop | stopWay = records[walkSlot].way;
    endif;
    if stop then
      cover "walk stopped" true;
    else
      read := walkSlot;
    endif;
  endif;
  undefine wake;
  if !isundefined(read) then
    s := read;
    wake.kind := WAKE;
    wake.walked := pick = SLOTS;
    wake.slot := s;
    wake.token := records[s].token;
    wake.way := records[s].way;
    wake.amount := records[s].amount;
    if !isundefined(linkSlot) & linkSlot = s then
      cover "record read on the edge of its link write" true;
    elsif records[s].nextValid then
      wake.next := records[s].next;
    endif;
  endif;
  if !isundefined(linkSlot) then
    records[linkSlot].nextValid := true;
    records[linkSlot].next := linkNext;
  endif;

  -- bank pipeline
  stage7 := Update(old6, old7);
  if Valid(old5.op) then
    merged := Merge(old5, old7, before);
  else
    undefine merged;
  endif;
  for h := HISTORY to 2 by -1 do
    history[h] := history[h-1];
  endfor;
  undefine history[1];
  if Valid(old7.op) then
    if old7.write then
      history[1].way := old7.way;
      history[1].entry := old7.entry;
    endif;
  endif;
  stage6 := merged;
  if !isundefined(written) & Valid(stage4.op) then
    stage4.raw[written].stale := true;
  endif;
  stage5 := stage4;

  -- read at edge 4 from the address in stage 3
  undefine stage4;
  if Valid(stage3.op) then
    stage4.op := stage3.op;
    for w : Way do
      stage4.raw[w].garbage := !isundefined(written) & written = w;
      stage4.raw[w].stale := false;
    endfor;
  endif;
  undefine stage3;
  if Valid(incoming) then
    stage3.op := incoming;
  endif;

  -- drop history that no read in flight will merge
  for h := 1 to HISTORY do
    if !(Valid(stage5.op) | (Valid(stage4.op) & h < HISTORY) | (Valid(stage3.op) & h < HISTORY - 1)) then
      undefine history[h];
    endif;
  endfor;

  -- source and list bookkeeping for the decision just made
  u := stage7;
  if Valid(u.op) then
    if u.op.kind = REQUEST then
      t := u.op.token;
      assert sources[t].phase = SENT "request decided twice";
      if !isundefined(u.enqueue) then
        k := TokenKey(t);
        count := 0;
        for i : Token do
          if sources[i].phase = WAITING & TokenKey(i) = k then
            count := count + 1;
          endif;
        endfor;
        sources[t].phase := WAITING;
        sources[t].rank := count;
        if !isundefined(u.linkFrom) then
          link[u.linkFrom] := u.enqueue;
        endif;
      else
        sources[t].phase := ANSWERED;
      endif;
    elsif u.op.kind = WAKE & !isundefined(u.status) then
      t := u.op.token;
      assert sources[t].phase = WAITING "wake for a request that is not waiting";
      assert sources[t].rank = 0 "waiting request answered out of order";
      for i : Token do
        if sources[i].phase = WAITING & TokenKey(i) = TokenKey(t) & i != t then
          sources[i].rank := sources[i].rank - 1;
        endif;
      endfor;
      sources[t].phase := ANSWERED;
      undefine link[u.op.slot];
    endif;

    -- keep only what the result at edge 8 and the next loop read
    undefine stage7.op.slot;
    undefine stage7.op.way;
    undefine stage7.op.next;
    undefine stage7.op.walked;
    if !u.write then
      undefine stage7.op.key;
    endif;
    if isundefined(u.status) & isundefined(u.enqueue) then
      undefine stage7.op.token;
    endif;
    if (isundefined(u.status) | u.status != GRANT) & isundefined(u.enqueue) then
      undefine stage7.op.amount;
    endif;
  endif;

  -- wake buffer: the crossbar takes the head, then the claim of the last
  -- edge and the pick of this one join in that order
  if Valid(incoming) then
    if incoming.kind = WAKE then
      PopWake();
    endif;
  endif;

  -- An arm that lands on the edge of its slot's pick or claim is dropped
  -- with the ready bit. Left set beside busy, it would pick the slot a
  -- second time.
  if Valid(applied) then
    busy[applied.slot] := true;
    ready[applied.slot] := false;
    PushWake(applied);
  endif;
  if pick != SLOTS then
    busy[pick] := true;
    ready[pick] := false;
    PushWake(wake);
  endif;

  -- walk registers for the next edge
  -- A walked record goes on only after its claim succeeded. The claimed slot
  -- and a slot whose claim failed stay out of the next pick.
  claimed := decided;
  undefine tried;
  if Valid(fetched) then
    tried := fetched.slot;
  endif;
  undefine fetched;
  if !isundefined(read) & pick = SLOTS then
    fetched := wake;
  endif;
  undefine walkSlot;
  if Valid(decided) then
    if !isundefined(decided.next) then
      walkSlot := decided.next;
    endif;
  elsif !isundefined(walkNext) then
    walkSlot := walkNext;
  endif;
  undefine walkNext;
  if pick != SLOTS & !isundefined(wake.next) then
    walkNext := wake.next;
  endif;
  undefine stopWay;
  if !isundefined(old7.stall) then
    stopWay := old7.stall;
  endif;
end;

-- environment for one edge
-- The scheduler picks whenever the wake buffer has room and a slot other
-- than the one tried last is ready. A buffered wake waits only for a request
-- or a return. At most IN_FLIGHT operations are between edges 3 and 7, to
-- bound the search.

function Pickable(s : Slot) : boolean;
begin
  if !isundefined(tried) then
    if tried = s then
      return false;
    endif;
  endif;
  return ready[s];
end;

function PickAllowed(p : SlotOrNone) : boolean;
begin
  if p = SLOTS then
    return Room() = 0 | forall s : Slot do !Pickable(s) endforall;
  endif;
  return Room() > 0 & Pickable(p);
end;

function Admitted() : boolean;
begin
  return bufferCount + InFlight(true) + 1 <= BUFFER_DEPTH;
end;

-- The allocator offers the lowest free slot. Key B always asks for 2 units.
ruleset t : Token; a : Amount; p : SlotOrNone do
  rule "request"
    sources[t].phase = IDLE & Admitted() & InFlight(false) < IN_FLIGHT & PickAllowed(p) &
    (TokenKey(t) = 0 | a = AMOUNT_MAX)
  ==>
  var op : Operation;
  begin
    undefine op;
    op.kind := REQUEST;
    op.key := TokenKey(t);
    op.token := t;
    op.amount := a;
    for s : Slot do
      if isundefined(op.slot) & free[s] then
        op.slot := s;
        free[s] := false;
      endif;
    endfor;
    sources[t].phase := SENT;
    sources[t].amount := a;
    Clock(op, p);
  end;
end;

-- Credit comes back one unit at a time.
ruleset k : Key; p : SlotOrNone do
  rule "return"
    held[k] > 0 & InFlight(false) < IN_FLIGHT & PickAllowed(p)
  ==>
  var op : Operation;
  begin
    undefine op;
    op.kind := CREDIT_RETURN;
    op.key := k;
    op.amount := 1;
    held[k] := held[k] - 1;
    Clock(op, p);
  end;
end;

ruleset p : SlotOrNone do
  rule "wake"
    wakeCount > 0 & InFlight(false) < IN_FLIGHT & PickAllowed(p)
  ==>
  begin
    Clock(wakes[0], p);
  end;

  rule "idle"
    PickAllowed(p) & (wakeCount = 0 | InFlight(false) = IN_FLIGHT)
  ==>
  var op : Operation;
  begin
    undefine op;
    Clock(op, p);
  end;
end;

-- Once the long list has drained, its sources go on as from reset.
rule "long list drained"
  longList & forall t : Token do sources[t].phase = DONE endforall
==>
begin
  longList := false;
  for t : Token do
    if t < 3 then
      sources[t].phase := IDLE;
    endif;
  endfor;
end;

-- Key 2 stands for the rest of the set: it starts with one unit of credit in
-- way 0 and can only return it. Tokens 3 and 4 belong to key A and are used
-- only by the long list below. From reset no more than three slots are ever
-- held, so slot 3 stays free.

procedure Reset();
begin
  undefine stage3;
  undefine stage4;
  undefine stage5;
  undefine stage6;
  undefine stage7;
  undefine history;
  undefine bank;
  undefine records;
  undefine buffer;
  bufferCount := 0;
  undefine wakes;
  wakeCount := 0;
  undefine walkNext;
  undefine walkSlot;
  undefine fetched;
  undefine claimed;
  undefine tried;
  undefine stopWay;
  undefine link;
  for s : Slot do
    free[s] := true;
    ready[s] := false;
    busy[s] := false;
  endfor;
  for t : Token do
    undefine sources[t];
    if t < 3 then
      sources[t].phase := IDLE;
    else
      sources[t].phase := DONE;
    endif;
  endfor;
  for k : Key do
    held[k] := 0;
  endfor;
  bank[0].key := 2;
  bank[0].credit := 1;
  bank[0].pending := 0;
  held[2] := 1;
  longList := false;
end;

startstate "reset"
begin
  Reset();
end;

-- A holds 2 units in way 1 and waits with 2 units in slot 0 and 1 unit in
-- each of slots 1 to 3, listed in that order. The first return wakes a head
-- that does not fit while the walk reads the rest of the list.
startstate "long list"
var t : Token;
begin
  Reset();
  longList := true;
  sources[2].phase := DONE;
  bank[1].key := 0;
  bank[1].credit := 2;
  bank[1].pending := 4;
  bank[1].head := 0;
  bank[1].tail := 3;
  held[0] := 2;
  for s : Slot do
    if s < 2 then
      t := s;
    else
      t := s + 1;
    endif;
    free[s] := false;
    records[s].token := t;
    records[s].way := 1;
    records[s].amount := (s = 0 ? 2 : 1);
    records[s].nextValid := s < 3;
    sources[t].phase := WAITING;
    sources[t].amount := records[s].amount;
    sources[t].rank := s;
    if s < 3 then
      records[s].next := s + 1;
      link[s] := s + 1;
    endif;
  endfor;
end;

-- credit conservation

function ReturnAmount(op : Operation; k : Key) : 0..AMOUNT_MAX;
begin
  if Valid(op) then
    if op.kind = CREDIT_RETURN & op.key = k then
      return op.amount;
    endif;
  endif;
  return 0;
end;

function CreditOf(k : Key) : Credit;
var e : Entry;
begin
  for w : Way do
    e := Current(w);
    if Live(e) then
      if e.key = k then
        return e.credit;
      endif;
    endif;
  endfor;
  return 0;
end;

function Granted(k : Key) : 0..AMOUNT_MAX;
begin
  if Valid(stage7.op) then
    if !isundefined(stage7.status) then
      if stage7.status = GRANT & TokenKey(stage7.op.token) = k then
        return stage7.op.amount;
      endif;
    endif;
  endif;
  return 0;
end;

invariant "credit equals granted minus returned"
  forall k : Key do
    CreditOf(k) = held[k] + Granted(k) +
      ReturnAmount(stage3.op, k) +
      ReturnAmount(stage4.op, k) + ReturnAmount(stage5.op, k) + ReturnAmount(stage6.op, k)
  endforall;

-- slots

function Carries(op : Operation; s : Slot) : 0..1;
begin
  if Valid(op) then
    if op.kind = REQUEST & !isundefined(op.slot) then
      if op.slot = s then
        return 1;
      endif;
    endif;
  endif;
  return 0;
end;

function Releasing(s : Slot) : 0..1;
begin
  if Valid(stage7.op) & !isundefined(stage7.release) then
    if stage7.release = s then
      return 1;
    endif;
  endif;
  return 0;
end;

invariant "slot is free, carried, listed or being released, exactly one"
  forall s : Slot do
    (free[s] ? 1 : 0) + (Listed(s) ? 1 : 0) + Releasing(s) +
      Carries(stage3.op, s) +
      Carries(stage4.op, s) + Carries(stage5.op, s) + Carries(stage6.op, s) = 1
  endforall;

-- lists against the waiting table and the sources

function ListIsSound(w : Way) : boolean;
var e : Entry;
    x : Slot;
begin
  e := Current(w);
  if !Live(e) then
    return true;
  endif;
  if e.pending = 0 then
    return true;
  endif;
  x := e.head;
  for i := 1 to PENDING_LIMIT do
    if i <= e.pending then
      if i < e.pending then
        if isundefined(link[x]) then
          return false;
        endif;
      endif;
      -- record written, unless its write is still in the update register
      if !(Valid(stage7.op) & !isundefined(stage7.enqueue) & stage7.enqueue = x) then
        if isundefined(records[x].token) then
          return false;
        endif;
        if records[x].way != w | TokenKey(records[x].token) != e.key then
          return false;
        endif;
        if sources[records[x].token].phase != WAITING | sources[records[x].token].rank != i - 1 then
          return false;
        endif;
      endif;
      if i < e.pending then
        x := link[x];
      endif;
    endif;
  endfor;
  return x = e.tail;
end;

invariant "lists are sound and in arrival order"
  forall w : Way do ListIsSound(w) endforall;

-- a link is in its record, in the next-write buffer, or still in the update register

function LinkHeld(s : Slot) : boolean;
begin
  if records[s].nextValid then
    return records[s].next = link[s];
  endif;
  for i := 0 to BUFFER_DEPTH-1 do
    if i < bufferCount then
      if buffer[i].slot = s then
        return buffer[i].next = link[s];
      endif;
    endif;
  endfor;
  if Valid(stage7.op) & !isundefined(stage7.linkFrom) then
    return stage7.linkFrom = s & stage7.enqueue = link[s];
  endif;
  return false;
end;

invariant "no link is lost"
  forall s : Slot do
    isundefined(link[s]) | LinkHeld(s)
  endforall;

function InStage(op : Operation; t : Token) : 0..1;
begin
  if Valid(op) then
    if op.kind = REQUEST & op.token = t then
      return 1;
    endif;
  endif;
  return 0;
end;

function WaitingCount(k : Key) : 0..TOKENS;
var n : 0..TOKENS;
begin
  n := 0;
  for t : Token do
    if sources[t].phase = WAITING & TokenKey(t) = k then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function PendingOf(k : Key) : Pending;
var e : Entry;
begin
  for w : Way do
    e := Current(w);
    if Live(e) then
      if e.key = k then
        return e.pending;
      endif;
    endif;
  endfor;
  return 0;
end;

invariant "every request is in flight, waiting or answered, exactly one"
  (forall t : Token do
    InStage(stage3.op, t) +
      InStage(stage4.op, t) + InStage(stage5.op, t) + InStage(stage6.op, t) =
      (sources[t].phase = SENT ? 1 : 0)
  endforall) &
  (forall k : Key do WaitingCount(k) = PendingOf(k) endforall);

-- scheduler

function WakeIn(op : Operation; s : Slot) : 0..1;
begin
  if Valid(op) then
    if op.kind = WAKE & op.slot = s then
      return 1;
    endif;
  endif;
  return 0;
end;

function Head(s : Slot) : boolean;
var e : Entry;
begin
  for w : Way do
    e := Current(w);
    if Live(e) then
      if e.pending > 0 & e.head = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function Clearing(s : Slot) : 0..1;
begin
  if Valid(stage7.op) & !isundefined(stage7.unbusy) then
    if stage7.unbusy = s then
      return 1;
    endif;
  endif;
  return 0;
end;

function Buffered(s : Slot) : 0..WAKE_DEPTH;
var n : 0..WAKE_DEPTH;
begin
  n := 0;
  for i := 0 to WAKE_DEPTH-1 do
    if i < wakeCount then
      n := n + WakeIn(wakes[i], s);
    endif;
  endfor;
  return n;
end;

-- a claim that is decided but not yet applied has no wake in flight
invariant "a slot has at most one wake in flight"
  (!Valid(claimed) | !busy[claimed.slot]) &
  forall s : Slot do
    Buffered(s) + WakeIn(stage3.op, s) +
      WakeIn(stage4.op, s) + WakeIn(stage5.op, s) + WakeIn(stage6.op, s) + Clearing(s) =
      (busy[s] ? 1 : 0)
  endforall;

invariant "only the head of a list is armed"
  forall s : Slot do
    ready[s] -> (!busy[s] & Head(s))
  endforall;

-- progress: a waiting list always has something that will wake its head, be
-- it credit still to come back, an armed or busy head, or an arm on its way

function Woken(w : Way) : boolean;
var e : Entry;
begin
  e := Current(w);
  if !Live(e) then
    return true;
  endif;
  if e.pending = 0 | e.credit > 0 then
    return true;
  endif;
  if ready[e.head] | busy[e.head] then
    return true;
  endif;
  if Valid(stage7.op) & !isundefined(stage7.arm) then
    return stage7.arm = e.head;
  endif;
  return false;
end;

invariant "no waiting list is stranded"
  forall w : Way do Woken(w) endforall;

cover "admission holds requests back" !Admitted();

-- walk

-- The walk reads and claims a slot only while the wake ahead of it is still
-- on its way to the bank.
invariant "a walk reads only waiting slots behind their head"
  (isundefined(walkNext) | Listed(walkNext) & !Head(walkNext)) &
  (isundefined(walkSlot) | Listed(walkSlot) & !Head(walkSlot)) &
  (!Valid(fetched) | Listed(fetched.slot) & !Head(fetched.slot)) &
  (!Valid(claimed) | Listed(claimed.slot) & !Head(claimed.slot));
