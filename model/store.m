-- SIZES
const
  NBUCKET: 2;
  NWAY: 2;                              -- slot = NWAY * bucket + way
  NSTASH: 1;
  NKEY: 3;
  NLEVEL: 2;
  NQTY: 2;
  NSTAMP: 12;
  SNAPSHOT: true;                       -- upgrade image
  EAGER_EVICT: false;                   -- evict clean orders while the table has room
  MOVE_LISTED: true;                    -- moves of pending and hidden entries
  LOOKAHEAD: false;                     -- a message is read before earlier operations end
  CHAIN: false;                         -- pairs of neighbouring buckets only
  AMEND: true;
  TRIED: false;                         -- drain steps that fail and their marks
  BUG: 0;                               -- planted fault, 0 for the design

  NSLOT: NBUCKET * NWAY;
  NPAIR: CHAIN ? NBUCKET - 1 : NBUCKET * (NBUCKET - 1) / 2;
  NLOC: NSLOT + NSTASH;                 -- cursor order: slots, then stash entries
  NOSLOT: NSLOT;
  NOLOC: NLOC;
  OPEN: 0;                              -- interval parity after renaming
  SEALED: 1;
  HEAD_GROUP: 0;
  TAIL_GROUP: 1;

type
  Slot: 0..NSLOT - 1;
  SlotRef: 0..NSLOT;
  Bucket: 0..NBUCKET - 1;
  Pair: 0..NPAIR - 1;
  StashIndex: 0..NSTASH - 1;
  Loc: 0..NLOC - 1;
  LocRef: 0..NLOC;
  Key: scalarset(NKEY);
  Level: 0..NLEVEL - 1;
  Qty: 1..NQTY;
  Stamp: 0..NSTAMP - 1;
  StampCount: 0..NSTAMP;
  Parity: 0..1;
  Kind: enum { EMPTY, ORDER, HIDDEN };
  Op: enum { CLEAN, ADD, REPLACE, REDUCE, DELETE };
  MsgType: enum { M_ADD, M_DELETE, M_AMEND };
  Group: 0..1;                          -- head group, then tail group
  JoinState: enum { J_IDLE, J_CYCLE, J_SEAL, J_FLUSH };
  MovePhase: enum { GIVEN, WRITTEN, LINKED };

  Entry: record
    kind: Kind;
    key: Key;
    op: Op;
    iv: Parity;                         -- open or sealed, pending orders only
    level: Level;
    qty: Qty;
    stamp: Stamp;
    next: SlotRef;                      -- listed entries only
    prev: SlotRef;
  end;

  StashEntry: record
    valid: boolean;
    key: Key;
    level: Level;
    qty: Qty;
    stamp: Stamp;
  end;

  Order: record
    live: boolean;
    level: Level;
    qty: Qty;
    stamp: Stamp;
  end;

  Book: array [Key] of Order;

  Expected: record
    op: Op;                             -- CLEAN when the key publishes nothing
    level: Level;
    qty: Qty;
    stamp: Stamp;
    done: boolean;
  end;

  ListEnds: record
    head: SlotRef;
    tail: SlotRef;
  end;

  Message: record
    valid: boolean;
    mtype: MsgType;
    key: Key;
    level: Level;
    qty: Qty;
    pair: Pair;                         -- adds of an ID that has no entry
  end;

  -- What lookahead saw. The design keeps only the message, because execute
  -- reads again whatever an earlier operation wrote.
  Look: record
    valid: boolean;
    msg: Message;
    stale: boolean;                     -- planted faults 5 to 7 only
    stash_moved: boolean;
    loc: LocRef;
    pending: boolean;
    iv: Parity;
    in_stash: boolean;
    free: SlotRef;
  end;

  Move: record
    active: boolean;
    phase: MovePhase;
    src: Loc;
    dst: Loc;
  end;

var
  -- STORE
  slot: array [Slot] of Entry;
  stash: array [StashIndex] of StashEntry;
  dir: array [Level] of array [Parity] of ListEnds;
  pend: array [Level] of array [Parity] of boolean;

  -- ENGINE
  held: Message;
  own: Order;                           -- held by the stalled message alone
  look: Look;
  mv: Move;
  pair: array [Key] of Pair;            -- IDs with an entry
  tried: array [StashIndex] of boolean;

  -- FLUSH
  fbusy: boolean;

  -- SNAPSHOT CYCLER
  sactive: boolean;
  cursor: LocRef;
  squeue: array [Key] of boolean;
  scopy: array [Key] of Order;          -- planted fault 4 only

  -- REFERENCE AND JOINER
  cur: Book;
  bnd: Book;
  touched: array [Key] of boolean;
  expect: array [Key] of Expected;
  join: Book;
  jstate: JoinState;
  nstamp: StampCount;

-- LOCATIONS

function IsStash(l: LocRef): boolean;
begin
  return l != NOLOC & l >= NSLOT;
end;

function StashOf(l: Loc): StashIndex;
begin
  return l - NSLOT;
end;

function Passed(l: Loc): boolean;
begin
  return sactive & l < cursor;
end;

function BucketOf(s: Slot): Bucket;
begin
  return s / NWAY;
end;

function PairHas(p: Pair; b: Bucket): boolean;
var n: 0..NPAIR;
begin
  if CHAIN then return b = p | b = p + 1; endif;
  n := 0;
  for x: Bucket do
    for y: Bucket do
      if x < y then
        if n = p then return b = x | b = y; endif;
        n := n + 1;
      endif;
    endfor;
  endfor;
  error "no such pair";
end;

function FreeSlot(): SlotRef;
begin
  for s: Slot do
    if slot[s].kind = EMPTY then return s; endif;
  endfor;
  return NOSLOT;
end;

function FreeIn(p: Pair): SlotRef;
begin
  for s: Slot do
    if slot[s].kind = EMPTY & PairHas(p, BucketOf(s)) then return s; endif;
  endfor;
  return NOSLOT;
end;

function Owns(k: Key): boolean;
begin
  return own.live & held.valid & held.key = k;
end;

function HasEntry(k: Key): boolean;
begin
  for s: Slot do
    if slot[s].kind != EMPTY & slot[s].key = k then return true; endif;
  endfor;
  for i: StashIndex do
    if stash[i].valid & stash[i].key = k then return true; endif;
  endfor;
  return Owns(k);
end;

-- An ID with no entry stands for any ID, so an add picks its pair.
function PairOf(m: Message): Pair;
begin
  if HasEntry(m.key) then return pair[m.key]; endif;
  return m.pair;
end;

function FreeStash(): LocRef;
begin
  for i: StashIndex do
    if !stash[i].valid then return NSLOT + i; endif;
  endfor;
  return NOLOC;
end;

-- Lookups skip hidden entries and search the stash as well.
function FindOrder(k: Key): LocRef;
begin
  for s: Slot do
    if slot[s].kind = ORDER & slot[s].key = k then return s; endif;
  endfor;
  for i: StashIndex do
    if stash[i].valid & stash[i].key = k then return NSLOT + i; endif;
  endfor;
  return NOLOC;
end;

function IsListed(s: Slot): boolean;
begin
  return slot[s].kind = HIDDEN | (slot[s].kind = ORDER & slot[s].op != CLEAN);
end;

function ListParity(s: Slot): Parity;
begin
  if slot[s].kind = HIDDEN then return SEALED; endif;
  return slot[s].iv;
end;

function GroupOf(op: Op): Group;
begin
  if op = REDUCE | op = DELETE then return HEAD_GROUP; endif;
  return TAIL_GROUP;
end;

-- STAMPS
-- Stamps are renumbered densely after every step. Only their order and
-- equality matter, so the renumbering keeps the state space finite.

function StampUsed(v: Stamp): boolean;
begin
  for s: Slot do
    if slot[s].kind != EMPTY & slot[s].stamp = v then return true; endif;
  endfor;
  for i: StashIndex do
    if stash[i].valid & stash[i].stamp = v then return true; endif;
  endfor;
  for k: Key do
    if cur[k].live & cur[k].stamp = v then return true; endif;
    if bnd[k].live & bnd[k].stamp = v then return true; endif;
    if jstate != J_IDLE then
      if join[k].live & join[k].stamp = v then return true; endif;
    endif;
    if expect[k].op != CLEAN & expect[k].op != DELETE then
      if expect[k].stamp = v then return true; endif;
    endif;
    if BUG = 4 & squeue[k] then
      if scopy[k].stamp = v then return true; endif;
    endif;
  endfor;
  if own.live & own.stamp = v then return true; endif;
  return false;
end;

procedure StampLower(v: Stamp);
begin
  for s: Slot do
    if slot[s].kind != EMPTY & slot[s].stamp > v then slot[s].stamp := slot[s].stamp - 1; endif;
  endfor;
  for i: StashIndex do
    if stash[i].valid & stash[i].stamp > v then stash[i].stamp := stash[i].stamp - 1; endif;
  endfor;
  for k: Key do
    if cur[k].live & cur[k].stamp > v then cur[k].stamp := cur[k].stamp - 1; endif;
    if bnd[k].live & bnd[k].stamp > v then bnd[k].stamp := bnd[k].stamp - 1; endif;
    if jstate != J_IDLE then
      if join[k].live & join[k].stamp > v then join[k].stamp := join[k].stamp - 1; endif;
    endif;
    if expect[k].op != CLEAN & expect[k].op != DELETE then
      if expect[k].stamp > v then expect[k].stamp := expect[k].stamp - 1; endif;
    endif;
    if BUG = 4 & squeue[k] then
      if scopy[k].stamp > v then scopy[k].stamp := scopy[k].stamp - 1; endif;
    endif;
  endfor;
  if own.live & own.stamp > v then own.stamp := own.stamp - 1; endif;
end;

procedure Renumber();
var v: StampCount;
begin
  v := 0;
  while v < nstamp do
    if StampUsed(v) then
      v := v + 1;
    else
      StampLower(v);
      nstamp := nstamp - 1;
    endif;
  endwhile;
  for k: Key do
    if !HasEntry(k) then undefine pair[k]; endif;
  endfor;

  -- Once no message stalls, a mark only delays a drain, and with one stash
  -- entry a mark left from an earlier stall acts as one failed step.
  if !held.valid then
    for i: StashIndex do tried[i] := false; endfor;
  endif;
end;

function NewStamp(): Stamp;
var v: Stamp;
begin
  assert nstamp < NSTAMP "stamp range too small";
  v := nstamp;
  nstamp := nstamp + 1;
  return v;
end;

-- LISTS

procedure SetHead(l: Level; p: Parity; s: SlotRef);
begin
  dir[l][p].head := s;
  pend[l][p] := s != NOSLOT;
end;

procedure Unlink(s: Slot);
var l: Level; p: Parity; n: SlotRef; q: SlotRef;
begin
  l := slot[s].level;
  p := ListParity(s);
  n := slot[s].next;
  q := slot[s].prev;
  if q = NOSLOT then SetHead(l, p, n); else slot[q].next := n; endif;
  if n = NOSLOT then dir[l][p].tail := q; else slot[n].prev := q; endif;
  undefine slot[s].next;
  undefine slot[s].prev;
end;

procedure AppendTail(s: Slot);
var l: Level; p: Parity; t: SlotRef;
begin
  l := slot[s].level;
  p := slot[s].iv;
  t := dir[l][p].tail;
  slot[s].prev := t;
  slot[s].next := NOSLOT;
  if t = NOSLOT then SetHead(l, p, s); else slot[t].next := s; endif;
  dir[l][p].tail := s;
end;

procedure InsertHead(s: Slot);
var l: Level; p: Parity; h: SlotRef;
begin
  l := slot[s].level;
  p := slot[s].iv;
  h := dir[l][p].head;
  slot[s].prev := NOSLOT;
  slot[s].next := h;
  if h = NOSLOT then dir[l][p].tail := s; else slot[h].prev := s; endif;
  SetHead(l, p, s);
end;

procedure MakeClean(s: Slot);
begin
  slot[s].op := CLEAN;
  undefine slot[s].iv;
  undefine slot[s].next;
  undefine slot[s].prev;
end;

procedure FreeSlotAt(s: Slot);
begin
  undefine slot[s];
  slot[s].kind := EMPTY;
end;

-- A pop or a delete that frees a slot clears every drain mark.
procedure SlotFreed(s: Slot);
begin
  FreeSlotAt(s);
  for i: StashIndex do tried[i] := false; endfor;
end;

-- PUBLICATION

procedure Upsert(var b: Book; k: Key; l: Level; q: Qty; t: Stamp);
begin
  b[k].live := true;
  b[k].level := l;
  b[k].qty := q;
  b[k].stamp := t;
end;

procedure Remove(var b: Book; k: Key);
begin
  undefine b[k];
  b[k].live := false;
end;

-- A joiner takes every order message as the order's whole state.
procedure Publish(op: Op; k: Key; l: Level; q: Qty; t: Stamp);
begin
  if jstate != J_IDLE then
    if op = DELETE then Remove(join, k); else Upsert(join, k, l, q, t); endif;
  endif;
end;

procedure SnapshotEmit(k: Key; l: Level; q: Qty; t: Stamp);
begin
  Upsert(join, k, l, q, t);
end;

-- ENGINE

-- A message needs at most one free slot: for a new record, for the open
-- copy of a sealed record that it touches, or for a stash entry that it
-- makes pending.
function NeedsSlot(k: Key): boolean;
var l: LocRef;
begin
  l := FindOrder(k);
  if l = NOLOC then return true; endif;
  if IsStash(l) then return true; endif;
  return slot[l].op != CLEAN & slot[l].iv != OPEN;
end;

function CanApply(m: Message): boolean;
begin
  return !NeedsSlot(m.key) | FreeIn(PairOf(m)) != NOSLOT;
end;

procedure ApplyAt(m: Message; at: LocRef; free: SlotRef; seen_sealed: boolean);
var l: LocRef; s: SlotRef; f: SlotRef; k: Key;
begin
  k := m.key;
  l := at;
  pair[k] := PairOf(m);

  -- touch of a sealed record
  if l != NOLOC & !IsStash(l) then
    if (slot[l].op != CLEAN & slot[l].iv != OPEN) | seen_sealed then
      slot[l].kind := HIDDEN;
      undefine slot[l].iv;
      if slot[l].op = DELETE then
        l := NOLOC;
      else
        f := free;
        slot[f].kind := ORDER;
        slot[f].key := k;
        slot[f].level := slot[l].level;
        slot[f].qty := slot[l].qty;
        slot[f].stamp := slot[l].stamp;
        MakeClean(f);
        l := f;
      endif;
    endif;
  endif;

  -- stash entries hold clean orders only
  if IsStash(l) then
    f := free;
    slot[f].kind := ORDER;
    slot[f].key := k;
    slot[f].level := stash[StashOf(l)].level;
    slot[f].qty := stash[StashOf(l)].qty;
    slot[f].stamp := stash[StashOf(l)].stamp;
    MakeClean(f);
    undefine stash[StashOf(l)];
    stash[StashOf(l)].valid := false;
    l := f;
  endif;

  switch m.mtype
  case M_ADD:
    assert !cur[k].live "add of a live order";
    if l = NOLOC then
      s := free;
      slot[s].kind := ORDER;
      slot[s].key := k;
      slot[s].op := ADD;
      slot[s].iv := OPEN;
      slot[s].level := m.level;
      slot[s].qty := m.qty;
      slot[s].stamp := NewStamp();
      AppendTail(s);
    else
      s := l;
      assert slot[s].op = DELETE & slot[s].iv = OPEN "add finds a record that is not an open delete";
      Unlink(s);
      slot[s].op := REPLACE;
      slot[s].level := m.level;
      slot[s].qty := m.qty;
      slot[s].stamp := NewStamp();
      AppendTail(s);
    endif;
    Upsert(cur, k, m.level, m.qty, slot[s].stamp);

  case M_DELETE:
    assert cur[k].live "delete of an order that is not live";
    assert l != NOLOC "lookup misses a live order";
    s := l;
    switch slot[s].op
    case ADD:
      Unlink(s);
      SlotFreed(s);
    case CLEAN:
      slot[s].op := DELETE;
      slot[s].iv := OPEN;
      InsertHead(s);
    case REDUCE:
      slot[s].op := DELETE;
      if BUG = 3 then Unlink(s); AppendTail(s); endif;
    case REPLACE:
      Unlink(s);
      slot[s].op := DELETE;
      if BUG = 3 then AppendTail(s); else InsertHead(s); endif;
    else
      error "delete finds a pending delete";
    endswitch;
    Remove(cur, k);

  case M_AMEND:
    assert cur[k].live "amend of an order that is not live";
    assert l != NOLOC "lookup misses a live order";
    s := l;
    assert slot[s].op != DELETE "amend finds a pending delete";
    if m.level = slot[s].level & m.qty <= slot[s].qty then
      slot[s].qty := m.qty;
      if slot[s].op = CLEAN then
        slot[s].op := REDUCE;
        slot[s].iv := OPEN;
        InsertHead(s);
      endif;
    else
      if slot[s].op = CLEAN then
        slot[s].iv := OPEN;
      else
        Unlink(s);
      endif;
      if slot[s].op != ADD then slot[s].op := REPLACE; endif;
      slot[s].level := m.level;
      slot[s].qty := m.qty;
      slot[s].stamp := NewStamp();
      AppendTail(s);
    endif;
    Upsert(cur, k, slot[s].level, slot[s].qty, slot[s].stamp);
  endswitch;

  touched[k] := true;
end;

procedure Apply(m: Message);
begin
  ApplyAt(m, FindOrder(m.key), FreeIn(PairOf(m)), false);
end;

-- An add comes only while the live orders, the new one among them, fit into
-- the slots of their pairs and the stash. Past that a stall is the table's
-- capacity, not a fault. With three buckets or fewer, checking each pair and
-- the whole table is enough.
function Fits(p: Pair): boolean;
var n: 0..NKEY; c: 0..NKEY;
begin
  n := 1;
  c := 1;
  for k: Key do
    if cur[k].live then
      n := n + 1;
      if pair[k] = p then c := c + 1; endif;
    endif;
  endfor;
  return n <= NSLOT + NSTASH & c <= 2 * NWAY + NSTASH;
end;

function ValidMessage(t: MsgType; k: Key; l: Level; q: Qty; p: Pair): boolean;
begin
  switch t
  case M_ADD:    return !cur[k].live & (!HasEntry(k) | p = pair[k]) & Fits(p);
  case M_DELETE: return cur[k].live & l = 0 & q = 1 & p = 0;
  case M_AMEND:  return AMEND & cur[k].live & p = 0;
  endswitch;
end;

-- MOVES

function DstListed(): boolean;
begin
  if IsStash(mv.dst) then return false; endif;
  return IsListed(mv.dst);
end;

procedure MoveWrite(src: Loc; dst: Loc);
begin
  if IsStash(src) then
    slot[dst].kind := ORDER;
    slot[dst].key := stash[StashOf(src)].key;
    slot[dst].level := stash[StashOf(src)].level;
    slot[dst].qty := stash[StashOf(src)].qty;
    slot[dst].stamp := stash[StashOf(src)].stamp;
    MakeClean(dst);
  elsif IsStash(dst) then
    stash[StashOf(dst)].valid := true;
    stash[StashOf(dst)].key := slot[src].key;
    stash[StashOf(dst)].level := slot[src].level;
    stash[StashOf(dst)].qty := slot[src].qty;
    stash[StashOf(dst)].stamp := slot[src].stamp;
  else
    slot[dst] := slot[src];
  endif;
end;

-- Neighbours and directory are pointed at the new slot before the old one
-- is freed, so the list never loses the entry.
procedure MoveRelink(src: Slot; dst: Slot);
var l: Level; p: Parity; n: SlotRef; q: SlotRef;
begin
  l := slot[dst].level;
  p := ListParity(dst);
  n := slot[dst].next;
  q := slot[dst].prev;
  if q = NOSLOT then dir[l][p].head := dst; else slot[q].next := dst; endif;
  if n = NOSLOT then dir[l][p].tail := dst; else slot[n].prev := dst; endif;
end;

procedure MoveFinish(src: Loc; dst: Loc);
var k: Key; clean: boolean; moved: Order;
begin
  if IsStash(src) then
    k := stash[StashOf(src)].key;
    clean := true;
    moved.live := true;
    moved.level := stash[StashOf(src)].level;
    moved.qty := stash[StashOf(src)].qty;
    moved.stamp := stash[StashOf(src)].stamp;
    undefine stash[StashOf(src)];
    stash[StashOf(src)].valid := false;
  else
    k := slot[src].key;
    clean := slot[src].kind = ORDER & slot[src].op = CLEAN;
    if clean then
      moved.live := true;
      moved.level := slot[src].level;
      moved.qty := slot[src].qty;
      moved.stamp := slot[src].stamp;
    endif;
    FreeSlotAt(src);
  endif;

  -- an order carried behind the cursor would be missed by this cycle
  if clean & !Passed(src) & Passed(dst) & BUG != 1 then
    squeue[k] := true;
    if BUG = 4 then scopy[k] := moved; endif;
  endif;
end;

-- CHECKS

function SameOrder(a: Order; b: Order): boolean;
begin
  return a.live = b.live & (!a.live | (a.level = b.level & a.qty = b.qty & a.stamp = b.stamp));
end;

function CountOrder(k: Key): 0..NLOC;
var n: 0..NLOC;
begin
  n := 0;
  for s: Slot do
    if slot[s].kind = ORDER & slot[s].key = k then n := n + 1; endif;
  endfor;
  for i: StashIndex do
    if stash[i].valid & stash[i].key = k then n := n + 1; endif;
  endfor;
  return n;
end;

function InOrder(a: Slot; b: Slot): boolean;
begin
  if GroupOf(slot[a].op) != GroupOf(slot[b].op) then
    return GroupOf(slot[a].op) < GroupOf(slot[b].op);
  endif;
  return GroupOf(slot[a].op) = HEAD_GROUP | slot[a].stamp < slot[b].stamp;
end;

-- The copy that a move has not yet linked, or has already unlinked, is not
-- counted.
function ListOk(l: Level; p: Parity): boolean;
var s: SlotRef; back: SlotRef; n: 0..NSLOT; c: 0..NSLOT;
begin
  s := dir[l][p].head;
  back := NOSLOT;
  n := 0;
  while s != NOSLOT do
    if n = NSLOT then return false; endif;
    if !IsListed(s) then return false; endif;
    if slot[s].level != l | ListParity(s) != p | slot[s].prev != back then return false; endif;
    if back != NOSLOT then
      if !InOrder(back, s) then return false; endif;
    endif;
    back := s;
    s := slot[s].next;
    n := n + 1;
  endwhile;
  if dir[l][p].tail != back | pend[l][p] != (n > 0) then return false; endif;

  c := 0;
  for t: Slot do
    if IsListed(t) & slot[t].level = l & ListParity(t) = p then
      if !(mv.active & ((mv.phase = WRITTEN & t = mv.dst) | (mv.phase = LINKED & t = mv.src))) then
        c := c + 1;
      endif;
    endif;
  endfor;
  return c = n;
end;

-- START

startstate
begin
  for s: Slot do
    undefine slot[s];
    slot[s].kind := EMPTY;
  endfor;
  for i: StashIndex do
    undefine stash[i];
    stash[i].valid := false;
  endfor;
  for l: Level do
    for p: Parity do
      dir[l][p].head := NOSLOT;
      dir[l][p].tail := NOSLOT;
      pend[l][p] := false;
    endfor;
  endfor;

  undefine held;
  held.valid := false;
  undefine own;
  own.live := false;
  for k: Key do undefine pair[k]; endfor;
  for i: StashIndex do tried[i] := false; endfor;
  undefine look;
  look.valid := false;
  undefine mv;
  mv.active := false;

  fbusy := false;

  sactive := false;
  undefine cursor;
  for k: Key do
    squeue[k] := false;
    undefine scopy[k];
    undefine cur[k];
    cur[k].live := false;
    undefine bnd[k];
    bnd[k].live := false;
    undefine join[k];
    touched[k] := false;
    undefine expect[k];
    expect[k].op := CLEAN;
    expect[k].done := true;
  endfor;
  jstate := J_IDLE;
  nstamp := 0;
end;

-- MESSAGES

ruleset t: MsgType; k: Key; l: Level; q: Qty; p: Pair do
  rule "message"
    !LOOKAHEAD & !held.valid & !mv.active & ValidMessage(t, k, l, q, p)
  ==>
  var m: Message;
  begin
    m.valid := true;
    m.mtype := t;
    m.key := k;
    m.level := l;
    m.qty := q;
    m.pair := p;
    if CanApply(m) then
      Apply(m);
      Renumber();
    else
      held := m;
    endif;
  end;
endruleset;

-- LOOKAHEAD
-- A message is read while earlier operations (flush pops, moves, evictions
-- and drain steps) still run, and decided at its turn in execute. Any slot
-- write in between marks it, and any stash change makes execute search the
-- stash again.

ruleset t: MsgType; k: Key; l: Level; q: Qty; p: Pair do
  rule "lookahead read"
    LOOKAHEAD & !look.valid & !held.valid & ValidMessage(t, k, l, q, p)
  ==>
  var f: LocRef;
  begin
    undefine look;
    look.valid := true;
    look.msg.valid := true;
    look.msg.mtype := t;
    look.msg.key := k;
    look.msg.level := l;
    look.msg.qty := q;
    look.msg.pair := p;
    if BUG >= 5 then
      look.stale := false;
      look.stash_moved := false;
      look.loc := NOLOC;
      for s: Slot do
        if slot[s].kind = ORDER & slot[s].key = k then look.loc := s; endif;
      endfor;
      look.pending := false;
      if look.loc != NOLOC then
        if slot[look.loc].op != CLEAN then
          look.pending := true;
          look.iv := slot[look.loc].iv;
        endif;
      endif;
      f := FindOrder(k);
      look.in_stash := IsStash(f);
      look.free := FreeIn(PairOf(look.msg));
    endif;
  end;
endruleset;

-- planted fault 5: the record that lookahead saw sealed is still taken as
-- sealed after the flush has popped it
function LookSealed(): boolean;
begin
  if BUG != 5 | look.stale | look.loc = NOLOC then return false; endif;
  return look.pending & look.iv = SEALED & slot[look.loc].kind = ORDER
         & slot[look.loc].key = look.msg.key;
end;

-- Where the message finds its order. The design searches again whatever
-- changed since lookahead.
function LookLoc(): LocRef;
var l: LocRef; k: Key;
begin
  k := look.msg.key;
  if LookSealed() then return look.loc; endif;
  if BUG = 6 & look.stash_moved then
    -- planted fault 6: slots read again, the stash search kept
    l := NOLOC;
    for s: Slot do
      if slot[s].kind = ORDER & slot[s].key = k then l := s; endif;
    endfor;
    if l = NOLOC & look.in_stash then l := FindOrder(k); endif;
    return l;
  endif;
  return FindOrder(k);
end;

function LookFree(): SlotRef;
begin
  if BUG = 7 & !look.stale & look.free != NOSLOT then return look.free; endif;
  return FreeIn(PairOf(look.msg));
end;

procedure LookMark();
begin
  if look.valid & BUG >= 5 then look.stale := true; endif;
end;

procedure StashMark();
begin
  if look.valid & BUG >= 5 then look.stash_moved := true; endif;
end;

rule "lookahead execute"
  look.valid & !mv.active
==>
var m: Message;
begin
  m := look.msg;
  if CanApply(m) then
    ApplyAt(m, LookLoc(), LookFree(), LookSealed());
    Renumber();
  else
    held := m;
  endif;
  undefine look;
  look.valid := false;
end;

rule "stalled message"
  held.valid & !mv.active & CanApply(held)
==>
begin
  Apply(held);
  undefine held;
  held.valid := false;
  Renumber();
end;

-- BOUNDARY

-- The interval bits are renamed at the seal so that the open interval is
-- always 0. The design only compares them, so this halves the state space.
rule "seal"
  !fbusy & (!mv.active | (BUG = 10 & own.live))
==>
var ends: ListEnds; bit: boolean;
begin
  for s: Slot do
    if slot[s].kind = ORDER & slot[s].op != CLEAN then slot[s].iv := 1 - slot[s].iv; endif;
  endfor;
  if look.valid & BUG >= 5 then
    if look.pending then look.iv := 1 - look.iv; endif;
  endif;
  for l: Level do
    ends := dir[l][OPEN];
    dir[l][OPEN] := dir[l][SEALED];
    dir[l][SEALED] := ends;
    bit := pend[l][OPEN];
    pend[l][OPEN] := pend[l][SEALED];
    pend[l][SEALED] := bit;
  endfor;

  for k: Key do
    undefine expect[k];
    expect[k].done := false;
    if !bnd[k].live & cur[k].live then
      expect[k].op := ADD;
    elsif bnd[k].live & !cur[k].live then
      expect[k].op := DELETE;
    elsif bnd[k].live & cur[k].live & cur[k].stamp != bnd[k].stamp then
      expect[k].op := REPLACE;
    elsif bnd[k].live & touched[k] then
      expect[k].op := REDUCE;
    else
      expect[k].op := CLEAN;
      expect[k].done := true;
    endif;
    if expect[k].op != CLEAN & expect[k].op != DELETE then
      expect[k].level := cur[k].level;
      expect[k].qty := cur[k].qty;
      expect[k].stamp := cur[k].stamp;
    endif;
    bnd[k] := cur[k];
    touched[k] := false;
  endfor;

  fbusy := true;
  if jstate = J_SEAL then jstate := J_FLUSH; endif;
  Renumber();
end;

-- FLUSH

function Precedes(a: Slot; b: Slot): boolean;
begin
  if slot[a].level != slot[b].level then return slot[a].level < slot[b].level; endif;
  return InOrder(a, b);
end;

ruleset l: Level do
  rule "flush pop"
    fbusy & !mv.active & pend[l][SEALED]
    & !exists j: Level do j < l & pend[j][SEALED] endexists
  ==>
  var s: Slot; k: Key;
  begin
    s := dir[l][SEALED].head;
    k := slot[s].key;

    -- price priority, head group first, tail group in stamp order
    for t: Slot do
      if t != s & IsListed(t) then
        if ListParity(t) = SEALED then
          assert Precedes(s, t) "flush out of order";
        endif;
      endif;
    endfor;

    assert !expect[k].done "order published twice in one interval";
    assert expect[k].op = slot[s].op "published change differs from the net change";
    if slot[s].op != DELETE then
      assert expect[k].level = slot[s].level & expect[k].qty = slot[s].qty
             & expect[k].stamp = slot[s].stamp "published state differs from the book";
    endif;
    expect[k].done := true;
    Publish(slot[s].op, k, slot[s].level, slot[s].qty, slot[s].stamp);

    -- planted fault 5: the flush's write is not seen by lookahead
    if BUG != 5 then LookMark(); endif;
    Unlink(s);
    if slot[s].kind = HIDDEN | slot[s].op = DELETE then
      SlotFreed(s);
    else
      MakeClean(s);
    endif;
    Renumber();
  end;
endruleset;

rule "interval end"
  fbusy & !mv.active & !exists j: Level do pend[j][SEALED] endexists
==>
begin
  for k: Key do
    assert expect[k].done "net change not published";
    undefine expect[k];
    expect[k].op := CLEAN;
    expect[k].done := true;
  endfor;
  fbusy := false;

  if jstate = J_FLUSH then
    for k: Key do
      assert SameOrder(join[k], bnd[k]) "joiner book differs from the book after its cycle";
      undefine join[k];
    endfor;
    jstate := J_IDLE;
  endif;
  Renumber();
end;

-- DISPLACEMENT AND STASH
-- Every move that a cuckoo path can make is allowed at any time between
-- engine operations: any entry to a free slot of its other bucket, a clean
-- order to the stash when the table is full or from the stalled message's
-- pair when that is full, and a stash drain into a free slot of its pair,
-- also beside a stalled message.

function HeldBlocked(): boolean;
begin
  return held.valid & FreeIn(PairOf(held)) = NOSLOT;
end;

ruleset src: Slot; dst: Slot do
  rule "move"
    !mv.active & slot[src].kind != EMPTY & slot[dst].kind = EMPTY & (MOVE_LISTED | !IsListed(src))
    & BucketOf(src) != BucketOf(dst) & PairHas(pair[slot[src].key], BucketOf(dst))
  ==>
  begin
    MoveWrite(src, dst);
    LookMark();
    mv.active := true;
    mv.phase := WRITTEN;
    mv.src := src;
    mv.dst := dst;
  end;
endruleset;

ruleset src: Slot do
  rule "evict to stash"
    !mv.active & FreeStash() != NOLOC
    & (FreeSlot() = NOSLOT | EAGER_EVICT | (HeldBlocked() & PairHas(PairOf(held), BucketOf(src))))
    & slot[src].kind = ORDER & slot[src].op = CLEAN
  ==>
  begin
    mv.active := true;
    mv.phase := WRITTEN;
    mv.src := src;
    mv.dst := FreeStash();
    MoveWrite(mv.src, mv.dst);
    StashMark();
  end;
endruleset;

ruleset i: StashIndex do
  rule "stash drain"
    !mv.active & stash[i].valid & FreeIn(pair[stash[i].key]) != NOSLOT
    & !tried[i] & !(BUG = 9 & held.valid)
  ==>
  begin
    mv.active := true;
    mv.phase := WRITTEN;
    mv.src := NSLOT + i;
    mv.dst := FreeIn(pair[stash[i].key]);
    MoveWrite(mv.src, mv.dst);

    -- planted fault 7: the drain runs outside the sequence, and lookahead
    -- does not see its write
    if BUG != 7 then LookMark(); endif;
  end;
endruleset;

-- A drain step's walk follows a single path, so it can fail while another
-- path exists. Its entry stays marked until a slot is freed or the stalled
-- message's retry timer starts a new round. Only such failures beside a
-- stalled message are modelled.
ruleset i: StashIndex do
  rule "drain step fails"
    TRIED & held.valid & !mv.active & stash[i].valid & !tried[i]
    & FreeIn(pair[stash[i].key]) != NOSLOT
  ==>
  begin
    tried[i] := true;
  end;
endruleset;

rule "retry round"
  TRIED & BUG != 11 & held.valid & !mv.active
  & forall i: StashIndex do stash[i].valid -> tried[i] endforall
  & exists i: StashIndex do tried[i] endexists
==>
begin
  for i: StashIndex do tried[i] := false; endfor;
end;

-- A stalled message on a stash order, with the stash full, gives its entry
-- to the first clean order of its path. It holds its order alone from then
-- until it is placed in the slot that the evicted order leaves.
ruleset src: Slot do
  rule "give stash entry"
    held.valid & !mv.active & BUG != 8 & IsStash(FindOrder(held.key))
    & FreeStash() = NOLOC & FreeIn(PairOf(held)) = NOSLOT
    & slot[src].kind = ORDER & slot[src].op = CLEAN & PairHas(PairOf(held), BucketOf(src))
  ==>
  var l: Loc;
  begin
    l := FindOrder(held.key);
    own.live := true;
    own.level := stash[StashOf(l)].level;
    own.qty := stash[StashOf(l)].qty;
    own.stamp := stash[StashOf(l)].stamp;

    -- planted fault 12: the entry stays valid until the evicted order is
    -- written over it
    if BUG != 12 then
      undefine stash[StashOf(l)];
      stash[StashOf(l)].valid := false;
      StashMark();
    endif;
    mv.active := true;
    mv.phase := GIVEN;
    mv.src := src;
    mv.dst := l;
  end;
endruleset;

rule "evict into the given entry"
  mv.active & mv.phase = GIVEN
==>
begin
  MoveWrite(mv.src, mv.dst);
  StashMark();
  mv.phase := WRITTEN;
end;

rule "move relink"
  mv.active & mv.phase = WRITTEN & DstListed()
==>
begin
  if BUG != 2 then MoveRelink(mv.src, mv.dst); endif;
  LookMark();
  mv.phase := LINKED;
end;

rule "move free"
  mv.active & mv.phase != GIVEN & (mv.phase = LINKED | !DstListed())
==>
var s: Slot;
begin
  if IsStash(mv.src) then StashMark(); else LookMark(); endif;
  MoveFinish(mv.src, mv.dst);

  -- the message that gave its entry takes the freed slot at once
  if own.live then
    s := mv.src;
    slot[s].kind := ORDER;
    slot[s].key := held.key;
    slot[s].level := own.level;
    slot[s].qty := own.qty;
    slot[s].stamp := own.stamp;
    MakeClean(s);
    undefine own;
    own.live := false;
    Apply(held);
    undefine held;
    held.valid := false;
  endif;

  undefine mv;
  mv.active := false;
  Renumber();
end;

-- SNAPSHOT CYCLER

rule "cycle start"
  SNAPSHOT & !sactive & jstate = J_IDLE
==>
begin
  sactive := true;
  cursor := 0;
  jstate := J_CYCLE;
  for k: Key do
    undefine join[k];
    join[k].live := false;
  endfor;
end;

rule "cursor read"
  sactive & cursor < NLOC
==>
begin
  if IsStash(cursor) then
    if stash[StashOf(cursor)].valid then
      SnapshotEmit(stash[StashOf(cursor)].key, stash[StashOf(cursor)].level,
                   stash[StashOf(cursor)].qty, stash[StashOf(cursor)].stamp);
    endif;
  elsif slot[cursor].kind = ORDER & slot[cursor].op = CLEAN then
    SnapshotEmit(slot[cursor].key, slot[cursor].level, slot[cursor].qty, slot[cursor].stamp);
  endif;
  cursor := cursor + 1;
  Renumber();
end;

-- A queued order is looked up again when it is sent, so a change after the
-- move is never overwritten by the copy the move saw.
ruleset k: Key do
  rule "queued order"
    sactive & cursor = NLOC & squeue[k] & !mv.active
  ==>
  var l: LocRef;
  begin
    l := FindOrder(k);
    if BUG = 4 then
      SnapshotEmit(k, scopy[k].level, scopy[k].qty, scopy[k].stamp);
      undefine scopy[k];
    elsif IsStash(l) then
      SnapshotEmit(k, stash[StashOf(l)].level, stash[StashOf(l)].qty, stash[StashOf(l)].stamp);
    elsif l != NOLOC then
      if slot[l].op = CLEAN then
        SnapshotEmit(k, slot[l].level, slot[l].qty, slot[l].stamp);
      endif;
    endif;
    squeue[k] := false;
    Renumber();
  end;
endruleset;

rule "cycle end"
  sactive & cursor = NLOC & !exists k: Key do squeue[k] endexists
==>
begin
  sactive := false;
  undefine cursor;
  jstate := J_SEAL;
end;

-- INVARIANTS

invariant "lookup finds every live order exactly once"
  mv.active | forall k: Key do
    CountOrder(k) = (cur[k].live | (bnd[k].live & !cur[k].live)
                     | (!touched[k] & expect[k].op = DELETE & !expect[k].done) ? 1 : 0)
  endforall;

invariant "a move never hides an order"
  forall k: Key do cur[k].live -> (FindOrder(k) != NOLOC | Owns(k)) endforall;

-- A move is the only step with two copies of an order.
function Moving(k: Key): boolean;
begin
  if !mv.active then return false; endif;
  if IsStash(mv.src) then return stash[StashOf(mv.src)].key = k; endif;
  return slot[mv.src].kind != EMPTY & slot[mv.src].key = k;
end;

invariant "every order is found exactly once or held by its message"
  forall k: Key do
    Moving(k) | CountOrder(k) + (Owns(k) ? 1 : 0)
                = (cur[k].live | (bnd[k].live & !cur[k].live)
                   | (!touched[k] & expect[k].op = DELETE & !expect[k].done) ? 1 : 0)
  endforall;

invariant "an order held by its message is in no other place and holds the book"
  own.live -> (held.valid & mv.active & CountOrder(held.key) = 0
               & SameOrder(own, cur[held.key]));

invariant "record holds the book"
  forall s: Slot do
    (slot[s].kind = ORDER & slot[s].op != DELETE)
    -> (cur[slot[s].key].live & cur[slot[s].key].level = slot[s].level
        & cur[slot[s].key].qty = slot[s].qty & cur[slot[s].key].stamp = slot[s].stamp)
  endforall
  & forall i: StashIndex do
    stash[i].valid
    -> (cur[stash[i].key].live & cur[stash[i].key].level = stash[i].level
        & cur[stash[i].key].qty = stash[i].qty & cur[stash[i].key].stamp = stash[i].stamp)
  endforall;

invariant "open record matches the net change"
  forall s: Slot do
    (slot[s].kind = ORDER & slot[s].op != CLEAN & slot[s].iv = OPEN)
    -> (touched[slot[s].key]
        & (slot[s].op = ADD -> !bnd[slot[s].key].live)
        & (slot[s].op = DELETE -> bnd[slot[s].key].live & !cur[slot[s].key].live)
        & (slot[s].op = REPLACE -> bnd[slot[s].key].live & bnd[slot[s].key].stamp != cur[slot[s].key].stamp)
        & (slot[s].op = REDUCE -> bnd[slot[s].key].live & bnd[slot[s].key].level = cur[slot[s].key].level
           & bnd[slot[s].key].stamp = cur[slot[s].key].stamp))
  endforall;

invariant "sealed record and hidden entry wait for the flush"
  forall s: Slot do
    (slot[s].kind = HIDDEN | (slot[s].kind = ORDER & slot[s].op != CLEAN & slot[s].iv != OPEN))
    -> (fbusy & !expect[slot[s].key].done & expect[slot[s].key].op = slot[s].op
        & (slot[s].kind = HIDDEN -> touched[slot[s].key]))
  endforall;

invariant "one hidden entry per order"
  mv.active | forall s: Slot do forall t: Slot do
    (s != t & slot[s].kind = HIDDEN & slot[t].kind = HIDDEN) -> slot[s].key != slot[t].key
  endforall endforall;

invariant "pending bit marks a nonempty list"
  forall l: Level do forall p: Parity do
    pend[l][p] = (dir[l][p].head != NOSLOT) & (dir[l][p].head = NOSLOT) = (dir[l][p].tail = NOSLOT)
  endforall endforall;

invariant "no sealed list while the flush is idle"
  forall l: Level do !fbusy -> !pend[l][SEALED] endforall;

invariant "every list runs from head to tail and holds every listed entry"
  forall l: Level do forall p: Parity do ListOk(l, p) endforall endforall;

liveness "flush completes" !fbusy;
liveness "stalled message is taken" !held.valid;
liveness "snapshot cycle ends" !sactive;

-- REACHED SITUATIONS
-- Tables of one way are there to reach these, and each of their runs must.

cover "a message holds its order alone"
  NWAY > 1 | BUG = 8 | own.live;

cover "a drain step runs beside a stalled message"
  NWAY > 1 | BUG = 9 | (held.valid & mv.active & IsStash(mv.src));

cover "an add stalls while a free slot lies outside its pair"
  NBUCKET < 3 | (held.valid & held.mtype = M_ADD & HeldBlocked() & FreeSlot() != NOSLOT);
