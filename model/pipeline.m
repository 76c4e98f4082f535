-- SIZES AND TIMING
-- Slot s is way s % 2 of bucket s / 2. Every order ID has bucket 0 as its
-- primary and bucket 1 as its alternate, so every pair of requests collides.
const
  NKEY: 2;
  NSLOT: 4;
  NLOOK: 1;                             -- operations in lookahead
  NQUEUE: 3;                            -- controller queue
  RD_LAT: 2;                            -- issue to read data
  NPOST: 6;                             -- requests one operation can post
  FLUSH: true;                          -- flush pops in their lane, hidden entries
  PREFETCH: true;                       -- the lane reads the next record ahead
  POP_AT_ONCE: false;                   -- the flush asks for a pop whenever the lane is empty
  SEAL_IDLE: false;                     -- seal only while the window is empty
  WALK: true;                           -- displacement moves
  STASH: true;                          -- eviction to the stash and drain steps
  KEEP: false;                          -- amends that keep their place
  MOVE: true;                           -- amends that move the order
  BUG: 0;                               -- planted fault, 0 for the design

  NWIN: NLOOK + 1;                      -- window position 0 is execute
  NOSLOT: NSLOT;
  OPEN: 0;                              -- interval parity after renaming
  SEALED: 1;

type
  Slot: 0..NSLOT - 1;
  SlotRef: 0..NSLOT;
  Bucket: 0..1;
  Key: scalarset(NKEY);
  Parity: 0..1;
  Pos: 0..NWIN - 1;
  PostIndex: 0..NPOST - 1;
  QueueIndex: 0..NQUEUE - 1;
  Age: 1..RD_LAT;
  Count: 0..NSLOT + 1;

  Kind: enum { EMPTY, ORDER, HIDDEN };
  Op: enum { CLEAN, ADD, REPLACE, REDUCE, DELETE };
  OpType: enum { T_ADD, T_DELETE, T_KEEP, T_MOVE, T_DRAIN };
  Step: enum { S_TAG0, S_TAG1, S_COMP, S_FULL, S_DONE };
  Seen: enum { UNSEEN, TAG, FULL };
  ReqKind: enum { Q_TAG, Q_COMP, Q_FULL, Q_WRITE, Q_PATCH };
  Reader: enum { R_WIN, R_POP, R_NEXT };
  LanePhase: enum { L_DECIDE, L_READ, L_OUT, L_DONE };
  Link: enum { NEXT, PREV };

  Entry: record
    kind: Kind;
    key: Key;
    op: Op;
    iv: Parity;                         -- pending orders
    next: SlotRef;                      -- listed entries, NOSLOT at the ends
    prev: SlotRef;
  end;

  Request: record
    valid: boolean;
    kind: ReqKind;
    slot: Slot;                         -- a tag read names way 0 of its bucket
    reader: Reader;                     -- reads
    pos: Pos;                           -- reads for the window
    links: boolean;                     -- writes: word 1 written too
    data: Entry;                        -- writes: the complete slot
    alloc: boolean;                     -- writes: places an entry in a free slot
    link: Link;                         -- patches
    old: SlotRef;
    new: SlotRef;
  end;

  Inflight: record
    valid: boolean;
    patch: boolean;
    reader: Reader;                     -- reads
    pos: Pos;
    slot: Slot;                         -- patches
    link: Link;
    old: SlotRef;
    new: SlotRef;
    before: SlotRef;                    -- link value when the patch read the slot
    good: boolean;                      -- codeword good when read
    spoiled: boolean;                   -- slot written since the patch read it
  end;

  Operation: record
    valid: boolean;
    otype: OpType;
    key: Key;                           -- messages and drain steps
    step: Step;
    waiting: boolean;                   -- a read is out
    stale: boolean;
    follower: boolean;
    decided: boolean;
    target: SlotRef;                    -- completion or full read
    taken: boolean;                     -- execute reads it again or walks
    mover: SlotRef;                     -- walk: entry to displace
    evict: boolean;                     -- walk: the entry goes to the stash
    found: SlotRef;                     -- slot whose tag holds the order
    seen: array [Slot] of Seen;
    same: array [Slot] of boolean;      -- what was read still equals the store
    in_stash: boolean;
    stash_moved: boolean;               -- stash changed since the search
    early: boolean;                     -- planted fault 2 only
    forwarded: boolean;                 -- planted fault 5 only
  end;

  Store: array [Slot] of Entry;

  ListEnds: record
    head: SlotRef;
    tail: SlotRef;
  end;

  -- One record read of the pop lane. L_DECIDE is used by the pop record
  -- only, while it waits for the prefetch to return.
  LaneRecord: record
    phase: LanePhase;
    slot: Slot;
    same: boolean;                      -- what was read still equals the store
    stale: boolean;
    next: SlotRef;                      -- next link as read
  end;

  Lane: record
    valid: boolean;                     -- the flush has asked for a pop
    taken: boolean;                     -- execute reads the head itself
    ahead: 0..NWIN;                     -- planted fault 8 only
    pop: LaneRecord;
    prefetch: boolean;                  -- the record after it is read too
    next: LaneRecord;
  end;

var
  -- STORE
  ref: Store;                           -- slots in sequence order
  mem: Store;                           -- the SRAM array
  code: array [Slot] of boolean;        -- check bits match the words
  dir: array [Parity] of ListEnds;
  stash_valid: boolean;
  stash_key: Key;
  fbusy: boolean;

  -- ENGINE
  win: array [Pos] of Operation;
  lane: Lane;
  post: array [PostIndex] of Request;
  live: array [Key] of boolean;         -- book in dispatch order

  -- CONTROLLER
  queue: array [QueueIndex] of Request;
  rpipe: array [Age] of Inflight;

-- ENTRIES

function BucketOf(s: Slot): Bucket;
begin
  return s / 2;
end;

function WayZero(b: Bucket): Slot;
begin
  return 2 * b;
end;

function IsPending(e: Entry): boolean;
begin
  return e.kind = ORDER & e.op != CLEAN;
end;

function IsListed(e: Entry): boolean;
begin
  return e.kind = HIDDEN | IsPending(e);
end;

function ListOf(e: Entry): Parity;
begin
  if e.kind = HIDDEN then return SEALED; endif;
  return e.iv;
end;

function Matches(e: Entry; k: Key): boolean;
begin
  return e.kind = ORDER & e.key = k;
end;

function GetLink(e: Entry; lk: Link): SlotRef;
begin
  if lk = NEXT then return e.next; endif;
  return e.prev;
end;

procedure SetLink(var e: Entry; lk: Link; v: SlotRef);
begin
  if lk = NEXT then e.next := v; else e.prev := v; endif;
end;

procedure Vacate(var e: Entry);
begin
  undefine e;
  e.kind := EMPTY;
end;

procedure MakeClean(var e: Entry);
begin
  e.op := CLEAN;
  undefine e.iv;
  undefine e.next;
  undefine e.prev;
end;

-- Nothing reads a hidden entry but the flush, which only frees it, so its
-- key and state are dropped to keep them out of the state.
procedure Hide(var e: Entry);
begin
  e.kind := HIDDEN;
  undefine e.key;
  undefine e.op;
  undefine e.iv;
end;

-- Word 0 holds kind, state and key, word 1 the links.
function SameWord0(a: Entry; b: Entry): boolean;
begin
  if a.kind != b.kind then return false; endif;
  if a.kind != ORDER then return true; endif;
  if a.key != b.key | a.op != b.op then return false; endif;
  if IsPending(a) then return a.iv = b.iv; endif;
  return true;
end;

function SameLinks(a: Entry; b: Entry): boolean;
begin
  if !IsListed(a) | !IsListed(b) then return IsListed(a) = IsListed(b); endif;
  return a.next = b.next & a.prev = b.prev;
end;

procedure ClearOp(p: Pos);
begin
  undefine win[p];
  win[p].valid := false;
end;

procedure ClearPost(i: PostIndex);
begin
  undefine post[i];
  post[i].valid := false;
end;

procedure ClearQueue(i: QueueIndex);
begin
  undefine queue[i];
  queue[i].valid := false;
end;

procedure ClearInflight(a: Age);
begin
  undefine rpipe[a];
  rpipe[a].valid := false;
end;

procedure ClearPop();
begin
  undefine lane.valid;
  undefine lane.taken;
  undefine lane.ahead;
  undefine lane.pop;
  lane.valid := false;
end;

procedure ClearNext();
begin
  undefine lane.next;
  lane.prefetch := false;
end;

-- INTERVAL RENAMING
-- The seal swaps the two parities in every copy of every entry, so equal
-- copies stay equal and the open interval is always 0.

procedure Flip(var e: Entry);
begin
  if IsPending(e) then e.iv := 1 - e.iv; endif;
end;

procedure FlipAll();
var ends: ListEnds;
begin
  for s: Slot do
    Flip(ref[s]);
    Flip(mem[s]);
  endfor;
  for i: PostIndex do
    if post[i].valid & post[i].kind = Q_WRITE then Flip(post[i].data); endif;
  endfor;
  for i: QueueIndex do
    if queue[i].valid & queue[i].kind = Q_WRITE then Flip(queue[i].data); endif;
  endfor;
  ends := dir[OPEN];
  dir[OPEN] := dir[SEALED];
  dir[SEALED] := ends;
end;

-- POSTING
-- A decision is applied to ref at once. The requests that carry it to the
-- SRAM are listed in the order of the changes and posted one per cycle.

function FreePost(): PostIndex;
begin
  for i: PostIndex do
    if !post[i].valid then return i; endif;
  endfor;
  error "post list too short";
end;

procedure PostWrite(s: Slot; links: boolean; alloc: boolean);
var i: PostIndex;
begin
  i := FreePost();
  post[i].valid := true;
  post[i].kind := Q_WRITE;
  post[i].slot := s;
  post[i].links := links;
  post[i].data := ref[s];
  post[i].alloc := alloc;
end;

procedure Patch(s: Slot; lk: Link; v: SlotRef);
var i: PostIndex;
begin
  assert IsListed(ref[s]) "link patch to a slot that holds no listed entry";
  i := FreePost();
  post[i].valid := true;
  post[i].kind := Q_PATCH;
  post[i].slot := s;
  post[i].link := lk;
  post[i].old := GetLink(ref[s], lk);
  post[i].new := v;
  SetLink(ref[s], lk, v);
end;

procedure StashChanged();
begin
  for p: Pos do
    if win[p].valid then win[p].stash_moved := true; endif;
  endfor;
end;

function InStash(k: Key): boolean;
begin
  return stash_valid & stash_key = k;
end;

-- LISTS

procedure LinkTail(s: Slot);
var t: SlotRef;
begin
  t := dir[OPEN].tail;
  ref[s].prev := t;
  ref[s].next := NOSLOT;
  if t = NOSLOT then dir[OPEN].head := s; else Patch(t, NEXT, s); endif;
  dir[OPEN].tail := s;
end;

procedure LinkHead(s: Slot);
var h: SlotRef;
begin
  h := dir[OPEN].head;
  ref[s].prev := NOSLOT;
  ref[s].next := h;
  if h = NOSLOT then dir[OPEN].tail := s; else Patch(h, PREV, s); endif;
  dir[OPEN].head := s;
end;

procedure Unlink(s: Slot);
var n: SlotRef; q: SlotRef;
begin
  n := ref[s].next;
  q := ref[s].prev;
  if q = NOSLOT then dir[OPEN].head := n; else Patch(q, NEXT, n); endif;
  if n = NOSLOT then dir[OPEN].tail := q; else Patch(n, PREV, q); endif;
end;

-- The flush leaves a sealed head's prev pointing at the slot it popped, so
-- a move finds the ends of a list from the directory, never from the links.
procedure Move(src: Slot; dst: Slot);
var p: Parity;
begin
  ref[dst] := ref[src];
  PostWrite(dst, true, true);
  if IsListed(ref[dst]) & BUG != 7 then
    p := ListOf(ref[dst]);
    if dir[p].head = src then dir[p].head := dst; else Patch(ref[dst].prev, NEXT, dst); endif;
    if dir[p].tail = src then dir[p].tail := dst; else Patch(ref[dst].next, PREV, dst); endif;
  elsif IsListed(ref[dst]) then
    -- planted fault 7: the ends are found from the links
    p := ListOf(ref[dst]);
    if ref[dst].prev = NOSLOT then dir[p].head := dst; else Patch(ref[dst].prev, NEXT, dst); endif;
    if ref[dst].next = NOSLOT then dir[p].tail := dst; else Patch(ref[dst].next, PREV, dst); endif;
  endif;
end;

-- LOOKUPS

function Found(p: Pos): SlotRef;
begin
  return win[p].found;
end;

function BucketSeen(p: Pos; b: Bucket): boolean;
begin
  return win[p].seen[WayZero(b)] != UNSEEN;
end;

function FirstFree(): SlotRef;
begin
  for s: Slot do
    if win[0].seen[s] != UNSEEN & ref[s].kind = EMPTY then return s; endif;
  endfor;
  return NOSLOT;
end;

function FirstClean(skip: SlotRef): SlotRef;
begin
  for s: Slot do
    if s != skip & win[0].seen[s] != UNSEEN & ref[s].kind = ORDER
       & ref[s].op = CLEAN then
      return s;
    endif;
  endfor;
  return NOSLOT;
end;

function WalkTarget(src: Slot): SlotRef;
begin
  for s: Slot do
    if BucketOf(s) != BucketOf(src) & win[0].seen[s] != UNSEEN
       & ref[s].kind = EMPTY then
      return s;
    endif;
  endfor;
  return NOSLOT;
end;

function IsLive(k: Key): boolean;
begin
  if InStash(k) then return true; endif;
  for s: Slot do
    if Matches(ref[s], k) & ref[s].op != DELETE then return true; endif;
  endfor;
  return false;
end;

function CountOrder(k: Key): Count;
var n: Count;
begin
  n := 0;
  for s: Slot do
    if Matches(ref[s], k) then n := n + 1; endif;
  endfor;
  if InStash(k) then n := n + 1; endif;
  return n;
end;

function IsMessage(p: Pos): boolean;
begin
  return win[p].otype != T_DRAIN;
end;

-- A message needs a free slot when it has no record in a slot or when its
-- record is sealed.
function NeedsSlot(): boolean;
var r: SlotRef;
begin
  if !IsMessage(0) then return false; endif;
  r := Found(0);
  if r = NOSLOT then return true; endif;
  return IsPending(ref[r]) & ref[r].iv = SEALED;
end;

-- CHECKS AT USE

procedure CheckData();
begin
  for s: Slot do
    if win[0].seen[s] != UNSEEN then
      assert win[0].same[s] "execute uses a value that differs from the store";
    endif;
  endfor;
  assert win[0].in_stash = InStash(win[0].key) "execute uses a value that differs from the store";
end;

procedure CheckPop();
begin
  assert lane.pop.slot = dir[SEALED].head & lane.pop.same
    "execute uses a value that differs from the store";
end;

procedure CheckLookup();
var n: Count;
begin
  n := 0;
  for s: Slot do
    if win[0].seen[s] != UNSEEN & Matches(ref[s], win[0].key) then n := n + 1; endif;
  endfor;
  if win[0].in_stash then n := n + 1; endif;
  if IsLive(win[0].key) then
    assert n > 0 "lookup misses a live order";
  endif;
end;

-- DECISIONS
-- Each decision applies one row of the entry state table to ref and lists
-- the writes and patches that carry it to the SRAM.

-- A placement into an occupied slot evicts its clean order to the stash.
procedure Place(k: Key; op: Op; f: Slot; evict: boolean);
begin
  if evict then
    assert !stash_valid & ref[f].kind = ORDER & ref[f].op = CLEAN "eviction without room";
    stash_valid := true;
    stash_key := ref[f].key;
    StashChanged();
  endif;
  ref[f].kind := ORDER;
  ref[f].key := k;
  ref[f].op := op;
  ref[f].iv := OPEN;
  if op = REDUCE | op = DELETE then LinkHead(f); else LinkTail(f); endif;
  PostWrite(f, true, true);
end;

function FromClean(t: OpType): Op;
begin
  switch t
  case T_DELETE: return DELETE;
  case T_KEEP:   return REDUCE;
  case T_MOVE:   return REPLACE;
  else error "add of a live order";
  endswitch;
end;

procedure DecideMessage(f: SlotRef; evict: boolean);
var k: Key; r: SlotRef; t: OpType; sealed: Op;
begin
  k := win[0].key;
  t := win[0].otype;
  r := Found(0);

  -- sealed record: hidden in place, the new record as from clean or absent
  if r != NOSLOT then
    if IsPending(ref[r]) & ref[r].iv = SEALED then
      sealed := ref[r].op;
      Hide(ref[r]);
      PostWrite(r, false, false);
      if sealed = DELETE then
        Place(k, ADD, f, evict);
      else
        Place(k, FromClean(t), f, evict);
      endif;
      return;
    endif;
  endif;

  -- stash order: the new record as from clean
  if win[0].in_stash then
    stash_valid := false;
    undefine stash_key;
    StashChanged();
    Place(k, FromClean(t), f, evict);
    return;
  endif;

  if r = NOSLOT then
    assert t = T_ADD "message finds no record";
    Place(k, ADD, f, evict);
    return;
  endif;

  switch t
  case T_ADD:
    assert ref[r].op = DELETE "add finds a record that is not a delete";
    Unlink(r);
    ref[r].op := REPLACE;
    LinkTail(r);
    PostWrite(r, true, false);

  case T_DELETE:
    switch ref[r].op
    case CLEAN:
      ref[r].op := DELETE;
      ref[r].iv := OPEN;
      LinkHead(r);
      PostWrite(r, true, false);
    case ADD:
      Unlink(r);
      Vacate(ref[r]);
      PostWrite(r, false, false);
    case REPLACE:
      Unlink(r);
      ref[r].op := DELETE;
      LinkHead(r);
      PostWrite(r, true, false);
    case REDUCE:
      ref[r].op := DELETE;
      PostWrite(r, false, false);
    else
      error "delete finds a delete";
    endswitch;

  case T_KEEP:
    assert ref[r].op != DELETE "amend finds a delete";
    if ref[r].op = CLEAN then
      ref[r].op := REDUCE;
      ref[r].iv := OPEN;
      LinkHead(r);
      PostWrite(r, true, false);
    else
      PostWrite(r, false, false);
    endif;

  case T_MOVE:
    assert ref[r].op != DELETE "amend finds a delete";
    if ref[r].op = CLEAN then
      ref[r].iv := OPEN;
    else
      Unlink(r);
    endif;
    if ref[r].op != ADD then ref[r].op := REPLACE; endif;
    LinkTail(r);
    PostWrite(r, true, false);
  endswitch;
end;

-- The flush pop leaves the new head's prev pointing at the popped slot.
procedure DecidePop();
var h: Slot;
begin
  assert fbusy & dir[SEALED].head != NOSLOT "flush pop without a sealed record";
  h := dir[SEALED].head;
  dir[SEALED].head := ref[h].next;
  if ref[h].next = NOSLOT then
    dir[SEALED].tail := NOSLOT;
    fbusy := false;
  endif;
  if ref[h].kind = HIDDEN | ref[h].op = DELETE then
    Vacate(ref[h]);
  else
    MakeClean(ref[h]);
  endif;
  PostWrite(h, false, false);
end;

-- A drain step whose entry is gone, or that finds no free slot, does
-- nothing.
procedure DecideDrain();
var f: SlotRef;
begin
  if !InStash(win[0].key) then return; endif;
  f := FirstFree();
  if f = NOSLOT then return; endif;
  ref[f].kind := ORDER;
  ref[f].key := win[0].key;
  MakeClean(ref[f]);
  PostWrite(f, true, true);
  stash_valid := false;
  undefine stash_key;
  StashChanged();
end;

-- READS

procedure StartReads(p: Pos);
begin
  for s: Slot do
    win[p].seen[s] := UNSEEN;
    undefine win[p].same[s];
  endfor;
  win[p].found := NOSLOT;
  undefine win[p].target;
  win[p].waiting := false;
  win[p].step := S_TAG0;
end;

function WantsRead(p: Pos): boolean;
begin
  return win[p].valid & !win[p].decided & !win[p].waiting & win[p].step != S_DONE;
end;

function ReadFor(p: Pos): Request;
var q: Request;
begin
  undefine q;
  q.valid := true;
  q.reader := R_WIN;
  q.pos := p;
  switch win[p].step
  case S_TAG0: q.kind := Q_TAG; q.slot := WayZero(0);
  case S_TAG1: q.kind := Q_TAG; q.slot := WayZero(1);
  case S_COMP: q.kind := Q_COMP; q.slot := win[p].target;
  case S_FULL: q.kind := Q_FULL; q.slot := win[p].target;
  else error "no read to issue";
  endswitch;
  return q;
end;

-- The next step follows from the data just returned.
procedure Arrived(p: Pos);
var r: SlotRef;
begin
  assert win[p].valid & win[p].waiting "response for no waiting read";
  win[p].waiting := false;
  switch win[p].step
  case S_TAG0:
    r := Found(p);
    if IsMessage(p) & r != NOSLOT then
      win[p].step := S_COMP;
      win[p].target := r;
    elsif BucketSeen(p, 1) then
      win[p].step := S_DONE;
    else
      win[p].step := S_TAG1;
    endif;
  case S_TAG1:
    r := Found(p);
    if IsMessage(p) & r != NOSLOT & win[p].seen[r] != FULL then
      win[p].step := S_COMP;
      win[p].target := r;
    else
      win[p].step := S_DONE;
    endif;
  case S_COMP, S_FULL:
    win[p].step := S_DONE;
    undefine win[p].target;
  else
    error "response in no read step";
  endswitch;

  -- planted fault 2: a re-read in lookahead is trusted once complete
  if BUG = 2 & win[p].early & win[p].step = S_DONE then
    win[p].stale := false;
    win[p].early := false;
  endif;

  -- a stale operation keeps nothing it read, execute reads it again
  if win[p].stale & !win[p].early then StartReads(p); endif;
end;

-- POP LANE READS
-- The lane reads the head record in full, and then the record that its
-- next link names, so that the next pop of the list finds it waiting.

function LaneWants(): boolean;
begin
  return (lane.valid & lane.pop.phase = L_READ)
         | (lane.prefetch & lane.next.phase = L_READ);
end;

function LaneRead(): Request;
var q: Request;
begin
  undefine q;
  q.valid := true;
  q.kind := Q_FULL;
  if lane.valid & lane.pop.phase = L_READ then
    q.reader := R_POP;
    q.slot := lane.pop.slot;
  else
    q.reader := R_NEXT;
    q.slot := lane.next.slot;
  endif;
  return q;
end;

procedure LaneIssued(r: Reader);
begin
  if r = R_POP then lane.pop.phase := L_OUT; else lane.next.phase := L_OUT; endif;
end;

procedure SampleLane(var rec: LaneRecord);
begin
  rec.same := SameWord0(mem[rec.slot], ref[rec.slot]) & SameLinks(mem[rec.slot], ref[rec.slot]);
  if !PREFETCH then
    undefine rec.next;
  elsif IsListed(mem[rec.slot]) then
    rec.next := mem[rec.slot].next;
  else
    rec.next := NOSLOT;
  endif;
end;

procedure LaneArrived(r: Reader);
begin
  if r = R_POP then
    assert lane.valid & lane.pop.phase = L_OUT "response for no waiting read";
    lane.pop.phase := L_DONE;
  else
    assert lane.prefetch & lane.next.phase = L_OUT "response for no waiting read";
    lane.next.phase := L_DONE;
  endif;
end;

-- A read samples the array when it is issued. That equals the data at the
-- pins because the controller forwards words still in the SRAM's write
-- pipeline.
procedure IssueRead(q: Request);
var s: Slot;
begin
  rpipe[1].valid := true;
  rpipe[1].patch := false;
  rpipe[1].reader := q.reader;
  if q.reader = R_POP then
    SampleLane(lane.pop);
    return;
  elsif q.reader = R_NEXT then
    SampleLane(lane.next);
    return;
  endif;
  rpipe[1].pos := q.pos;

  alias op: win[q.pos] do
    assert op.valid & op.waiting "read for no waiting operation";
    switch q.kind
    case Q_TAG:
      for w := 0 to 1 do
        s := q.slot + w;
        op.seen[s] := TAG;
        op.same[s] := SameWord0(mem[s], ref[s]);
        if op.found = NOSLOT & op.otype != T_DRAIN then
          if Matches(mem[s], op.key) then op.found := s; endif;
        endif;
      endfor;
    case Q_COMP:
      -- words 1 to 3, decoded with the word 0 of the tag read
      op.seen[q.slot] := FULL;
      op.same[q.slot] := op.same[q.slot] & SameLinks(mem[q.slot], ref[q.slot]);
    case Q_FULL:
      op.seen[q.slot] := FULL;
      op.same[q.slot] := SameWord0(mem[q.slot], ref[q.slot])
                         & SameLinks(mem[q.slot], ref[q.slot]);
    endswitch;
  endalias;
end;

-- A write of word 0 alone keeps the links in the array, and its check bits
-- are right only if those equal the links in its data.
procedure LandWrite(q: Request);
var d: Entry;
begin
  d := q.data;
  if q.links | d.kind = EMPTY then
    code[q.slot] := true;
  elsif IsListed(d) then
    code[q.slot] := code[q.slot] & SameLinks(mem[q.slot], d);
    if IsListed(mem[q.slot]) then
      d.next := mem[q.slot].next;
      d.prev := mem[q.slot].prev;
    endif;
  endif;
  mem[q.slot] := d;
  for a: Age do
    if rpipe[a].valid & rpipe[a].patch & rpipe[a].slot = q.slot then
      rpipe[a].spoiled := true;
    endif;
  endfor;
end;

procedure IssuePatch(q: Request);
begin
  rpipe[1].valid := true;
  rpipe[1].patch := true;
  rpipe[1].slot := q.slot;
  rpipe[1].link := q.link;
  rpipe[1].old := q.old;
  rpipe[1].new := q.new;
  rpipe[1].spoiled := false;
  if IsListed(mem[q.slot]) then
    rpipe[1].before := GetLink(mem[q.slot], q.link);
    rpipe[1].good := code[q.slot];
  else
    rpipe[1].before := NOSLOT;
    rpipe[1].good := false;
  endif;
end;

-- The patch writes c ^ H(old ^ new) over the word 0 it read, which is right
-- only if the slot is unchanged since and the link held old.
procedure LandPatch(a: Age);
var s: Slot;
begin
  s := rpipe[a].slot;
  if IsListed(mem[s]) then
    SetLink(mem[s], rpipe[a].link, rpipe[a].new);
  endif;
  code[s] := rpipe[a].good & !rpipe[a].spoiled & rpipe[a].before = rpipe[a].old;
  for b: Age do
    if b != a & rpipe[b].valid & rpipe[b].patch & rpipe[b].slot = s then
      rpipe[b].spoiled := true;
    endif;
  endfor;
end;

function PatchOpen(q: Request): boolean;
begin
  for a: Age do
    if rpipe[a].valid & rpipe[a].patch then
      if q.kind = Q_TAG then
        if BucketOf(rpipe[a].slot) = BucketOf(q.slot) then return true; endif;
      elsif rpipe[a].slot = q.slot then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- STALE MARKING
-- Execute compares every request it posts, by bucket, with the buckets of
-- every undecided operation and with the records of the pop lane. Every
-- order ID here depends on both buckets. The operation at the head is
-- marked too, because a pop can be decided while it waits there.

function Started(rec: LaneRecord): boolean;
begin
  return rec.phase = L_OUT | rec.phase = L_DONE;
end;

procedure Mark(q: Request);
begin
  if BUG = 1 then return; endif;
  if BUG = 3 & q.kind = Q_WRITE & q.alloc then return; endif;
  for p: Pos do
    if win[p].valid & !win[p].decided & !(win[p].forwarded & q.kind = Q_WRITE)
       & !(BUG = 9 & p = 0) then
      win[p].stale := true;
      win[p].forwarded := false;
      if !win[p].waiting & !win[p].early then StartReads(p); endif;
    endif;
  endfor;
  if lane.valid then
    if Started(lane.pop) & BucketOf(lane.pop.slot) = BucketOf(q.slot) then
      lane.pop.stale := true;
    endif;
  endif;
  if lane.prefetch then
    if Started(lane.next) & BucketOf(lane.next.slot) = BucketOf(q.slot) then
      lane.next.stale := true;
    endif;
  endif;
end;

-- A decision clears the match of every read still to be used whose slot it
-- changed.
function Changed(before: Store; s: Slot; links: boolean): boolean;
begin
  return !SameWord0(before[s], ref[s]) | (links & !SameLinks(before[s], ref[s]));
end;

procedure Invalidate(before: Store);
begin
  for s: Slot do
    for p: Pos do
      if win[p].valid & !win[p].decided then
        if win[p].seen[s] != UNSEEN & Changed(before, s, win[p].seen[s] = FULL) then
          win[p].same[s] := false;
        endif;
      endif;
    endfor;
  endfor;
  if lane.valid then
    if Started(lane.pop) & Changed(before, lane.pop.slot, true) then lane.pop.same := false; endif;
  endif;
  if lane.prefetch then
    if Started(lane.next) & Changed(before, lane.next.slot, true) then lane.next.same := false; endif;
  endif;
end;

-- Without flush pops, a seal flushes the whole open interval between two
-- operations while the controller has no write in hand. Every operation in
-- the window is marked, as the pops' writes would mark it.
procedure FlushAtOnce();
begin
  for s: Slot do
    if IsPending(ref[s]) then
      if ref[s].op = DELETE then Vacate(ref[s]); else MakeClean(ref[s]); endif;
      mem[s] := ref[s];
      code[s] := true;
    endif;
  endfor;
  dir[OPEN].head := NOSLOT;
  dir[OPEN].tail := NOSLOT;
  for p: Pos do
    if win[p].valid then
      win[p].stale := true;
      if !win[p].waiting then StartReads(p); endif;
    endif;
  endfor;
end;

-- planted fault 5: a same-ID operation takes the final record of the one
-- ahead of it from an in-flight table, which follows link patches but is
-- not compared with allocations, frees and moves
procedure Forward();
begin
  for p: Pos do
    if p > 0 & win[p].valid & !win[p].waiting & (win[p].follower | win[p].forwarded)
       & IsMessage(p) & win[p].key = win[0].key then
      win[p].step := S_DONE;
      win[p].stale := false;
      win[p].found := NOSLOT;
      for s: Slot do
        win[p].seen[s] := FULL;
        win[p].same[s] := true;
        if Matches(ref[s], win[p].key) then win[p].found := s; endif;
      endfor;
      win[p].in_stash := InStash(win[p].key);
      win[p].stash_moved := false;
      win[p].follower := false;
      win[p].forwarded := true;
    endif;
  endfor;
end;

-- WINDOW AND QUEUES

procedure Decided();
var t: OpType; k: Key; m: SlotRef;
begin
  t := win[0].otype;
  k := win[0].key;
  m := win[0].mover;
  undefine win[0];
  win[0].valid := true;
  win[0].decided := true;
  win[0].otype := t;
  win[0].key := k;
  win[0].stale := false;
  win[0].follower := false;
  win[0].waiting := false;
  win[0].early := false;
  win[0].forwarded := false;
  if BUG = 2 then win[0].mover := m; else win[0].mover := NOSLOT; endif;
  if BUG = 8 & lane.valid then
    if lane.ahead > 0 then lane.ahead := lane.ahead - 1; endif;
  endif;
end;

procedure Retire();
begin
  for p: Pos do
    if p < NWIN - 1 then win[p] := win[p + 1]; endif;
  endfor;
  ClearOp(NWIN - 1);
  for i: QueueIndex do
    if queue[i].valid & queue[i].kind != Q_WRITE & queue[i].kind != Q_PATCH
       & queue[i].reader = R_WIN then
      assert queue[i].pos > 0 "retired operation has a read queued";
      queue[i].pos := queue[i].pos - 1;
    endif;
  endfor;
  for a: Age do
    if rpipe[a].valid & !rpipe[a].patch & rpipe[a].reader = R_WIN then
      assert rpipe[a].pos > 0 "retired operation has a read out";
      rpipe[a].pos := rpipe[a].pos - 1;
    endif;
  endfor;
end;

function FreePos(): Pos;
begin
  for p: Pos do
    if !win[p].valid then return p; endif;
  endfor;
  error "window full";
end;

function HasType(t: OpType): boolean;
begin
  for p: Pos do
    if win[p].valid & win[p].otype = t then return true; endif;
  endfor;
  return false;
end;

function HasKey(k: Key): boolean;
begin
  for p: Pos do
    if win[p].valid & win[p].key = k then return true; endif;
  endfor;
  return false;
end;

function Undecided(): 0..NWIN;
var n: 0..NWIN;
begin
  n := 0;
  for p: Pos do
    if win[p].valid & !win[p].decided then n := n + 1; endif;
  endfor;
  return n;
end;

function PostsLeft(): boolean;
begin
  return post[0].valid;
end;

procedure TakePost();
begin
  for i := 0 to NPOST - 2 do post[i] := post[i + 1]; endfor;
  ClearPost(NPOST - 1);
end;

procedure Enqueue(q: Request);
var done: boolean;
begin
  done := false;
  for i: QueueIndex do
    if !done & !queue[i].valid then
      queue[i] := q;
      done := true;
    endif;
  endfor;
  assert done "controller queue overflow";
end;

procedure Dequeue();
begin
  for i := 0 to NQUEUE - 2 do queue[i] := queue[i + 1]; endfor;
  ClearQueue(NQUEUE - 1);
end;

-- START

startstate
begin
  for s: Slot do
    Vacate(ref[s]);
    Vacate(mem[s]);
    code[s] := true;
  endfor;
  for p: Parity do
    dir[p].head := NOSLOT;
    dir[p].tail := NOSLOT;
  endfor;
  stash_valid := false;
  undefine stash_key;
  fbusy := false;
  for p: Pos do ClearOp(p); endfor;
  for i: PostIndex do ClearPost(i); endfor;
  for k: Key do live[k] := false; endfor;
  for i: QueueIndex do ClearQueue(i); endfor;
  for a: Age do ClearInflight(a); endfor;
  ClearPop();
  ClearNext();
end;

-- CLOCK
-- One rule is one core cycle. Its parameters are the choices that the
-- design leaves open: what dispatch offers or the flush asks for, whether
-- lookahead or execute gets the controller's port when both want it, which
-- entry a walk displaces, whether the interval timer seals between two
-- operations, and whether execute takes a waiting pop before the message.

const
  D_NONE: 0;
  D_POP: 1;                             -- the flush asks for a pop
  D_DRAIN: 2;
  D_MSG: 3;                             -- then message type * NKEY + key index
  D_LAST: 2 + 4 * NKEY;

type
  DispatchChoice: 0..D_LAST;
  WalkChoice: 0..2 * NSLOT;             -- none, move slot w - 1, evict slot w - NSLOT - 1

function KeyAt(i: 0..NKEY - 1): Key;
var n: 0..NKEY;
begin
  n := 0;
  for k: Key do
    if n = i then return k; endif;
    n := n + 1;
  endfor;
  error "no such key";
end;

function MsgType(d: DispatchChoice): OpType;
begin
  switch (d - D_MSG) / NKEY
  case 0: return T_ADD;
  case 1: return T_DELETE;
  case 2: return T_KEEP;
  else return T_MOVE;
  endswitch;
end;

function QueueFree(): boolean;
begin
  return !queue[NQUEUE - 1].valid;
end;

function ExecuteWants(): boolean;
begin
  return PostsLeft() | WantsRead(0);
end;

function LookaheadPos(): Pos;
begin
  for p: Pos do
    if p > 0 & WantsRead(p) & !win[p].follower & (!win[p].stale | win[p].early) then return p; endif;
  endfor;
  return 0;
end;

function CanDispatch(d: DispatchChoice): boolean;
var k: Key;
begin
  if d = D_POP then return !POP_AT_ONCE & fbusy & !lane.valid; endif;
  if win[NWIN - 1].valid then return d = D_NONE; endif;
  if d = D_NONE then return false; endif;
  if d = D_DRAIN then return stash_valid & !HasType(T_DRAIN); endif;
  k := KeyAt((d - D_MSG) % NKEY);
  if MsgType(d) = T_KEEP & !KEEP then return false; endif;
  if MsgType(d) = T_MOVE & !MOVE then return false; endif;
  if MsgType(d) = T_ADD then return !live[k]; endif;
  return live[k];
end;

function CanDecide(): boolean;
begin
  return win[0].valid & !win[0].decided & !win[0].waiting & win[0].step = S_DONE
         & !PostsLeft() & !(lane.valid & lane.taken);
end;

-- A pop is decided between two operations, while the message at the head
-- still reads or stalls for space.
function CanPop(): boolean;
begin
  if !lane.valid then return false; endif;
  if lane.taken | lane.pop.phase != L_DONE | PostsLeft() then return false; endif;
  if BUG = 8 & lane.ahead > 0 then return false; endif;
  return !win[0].valid | (!win[0].decided & !win[0].taken);
end;

-- A walk may displace any entry that the message does not change itself,
-- into a free slot of its other bucket, or a clean order into the stash.
function CanWalk(w: WalkChoice): boolean;
var src: Slot;
begin
  if w = 0 then return true; endif;
  if !WALK | !CanDecide() then return false; endif;
  if win[0].stale | win[0].follower | win[0].mover != NOSLOT | !NeedsSlot() then
    return false;
  endif;
  if w <= NSLOT then
    src := w - 1;
    return win[0].seen[src] != UNSEEN & ref[src].kind != EMPTY
           & src != Found(0) & WalkTarget(src) != NOSLOT;
  endif;
  src := w - NSLOT - 1;
  return STASH & !stash_valid & !win[0].in_stash & win[0].seen[src] != UNSEEN
         & ref[src].kind = ORDER & ref[src].op = CLEAN & src != Found(0);
end;

function CanSeal(): boolean;
begin
  if !FLUSH & (queue[0].valid | exists a: Age do rpipe[a].valid & rpipe[a].patch endexists) then
    return false;
  endif;
  if SEAL_IDLE & win[0].valid then return false; endif;
  return !fbusy & !PostsLeft() & !(win[0].valid & win[0].decided);
end;

ruleset d: DispatchChoice; lookahead_first: boolean; w: WalkChoice; seal: boolean;
        pop: boolean do
  rule "cycle"
    (!seal | CanSeal())
    & (!pop | CanPop())
    & (w = 0 | (!pop & CanWalk(w)))
    & (!lookahead_first | (QueueFree() & ExecuteWants() & (LaneWants() | LookaheadPos() != 0)))
    & CanDispatch(d)
  ==>
  var q: Request; busy: boolean; f: SlotRef; p: Pos; k: Key; src: Slot; follow: boolean;
      before: Store; stuck: boolean; waiting: boolean; h: SlotRef;
  begin
    waiting := queue[0].valid;

    -- ENGINE PORT: ONE REQUEST ACCEPTED
    -- In lookahead the pop lane goes first.
    if QueueFree() then
      p := LookaheadPos();
      if ExecuteWants() & !lookahead_first then
        if PostsLeft() then
          Mark(post[0]);
          Enqueue(post[0]);
          TakePost();
        else
          Enqueue(ReadFor(0));
          win[0].waiting := true;
          win[0].stale := false;
        endif;
      elsif LaneWants() then
        q := LaneRead();
        Enqueue(q);
        LaneIssued(q.reader);
      elsif p != 0 then
        Enqueue(ReadFor(p));
        win[p].waiting := true;
      endif;
    endif;

    -- planted fault 2: lookahead re-reads a marked operation during a walk
    if BUG = 2 & PostsLeft() & win[0].mover != NOSLOT then
      for i: Pos do
        if i > 0 & win[i].valid & win[i].stale & !win[i].waiting & !win[i].early
           & !win[i].follower then
          StartReads(i);
          win[i].early := true;
        endif;
      endfor;
    endif;

    -- EXECUTE
    before := ref;
    if win[0].valid & win[0].decided & !PostsLeft() then
      Retire();
    elsif seal & FLUSH then
      -- renaming changes no stored bit, so no read goes stale
      FlipAll();
      fbusy := dir[SEALED].head != NOSLOT;
      before := ref;
    elsif seal then
      FlushAtOnce();
      before := ref;
    elsif pop then
      -- the lane's record only if it was read at the head and nothing has
      -- been written to its bucket since, otherwise execute reads the head
      if lane.pop.slot = dir[SEALED].head & !lane.pop.stale then
        CheckPop();
        DecidePop();
        ClearPop();
      else
        lane.taken := true;
        lane.pop.slot := dir[SEALED].head;
        lane.pop.stale := false;
        lane.pop.phase := L_READ;
        undefine lane.pop.same;
        undefine lane.pop.next;
      endif;
    elsif lane.valid & lane.taken then
      if lane.pop.phase = L_DONE then
        CheckPop();
        DecidePop();
        ClearPop();
      endif;
    elsif CanDecide() then
      if win[0].stale | win[0].follower then
        -- Read again before anything else is posted. Only a pop needs to
        -- know that execute holds the message, so without pops the bit
        -- stays clear and adds no states.
        win[0].stale := false;
        win[0].follower := false;
        win[0].early := false;
        win[0].taken := FLUSH;
        StartReads(0);
      else
        if win[0].stash_moved then
          win[0].in_stash := InStash(win[0].key);
          win[0].stash_moved := false;
        endif;
        CheckData();

        if win[0].otype = T_DRAIN then
          DecideDrain();
          Decided();
        else
          CheckLookup();
          if !NeedsSlot() then
            DecideMessage(NOSLOT, false);
            Decided();
          elsif w != 0 then
            -- walk: read the entry to displace, then decide
            win[0].evict := w > NSLOT;
            if w > NSLOT then src := w - NSLOT - 1; else src := w - 1; endif;
            win[0].mover := src;
            win[0].target := src;
            win[0].step := S_FULL;
            win[0].taken := FLUSH;
          elsif win[0].mover != NOSLOT then
            src := win[0].mover;
            if !win[0].evict then Move(src, WalkTarget(src)); endif;
            DecideMessage(src, win[0].evict);
            Decided();
          else
            f := FirstFree();
            if f != NOSLOT then
              DecideMessage(f, false);
              Decided();
            elsif !BucketSeen(0, 1) then
              win[0].step := S_TAG1;
              win[0].taken := FLUSH;
            else
              -- table full: evict a clean order if the stash has room,
              -- otherwise the message stalls and execute is free for pops
              f := FirstClean(Found(0));
              if STASH & f != NOSLOT & (!stash_valid | win[0].in_stash) then
                DecideMessage(f, true);
                Decided();
              else
                win[0].taken := false;
              endif;
            endif;
          endif;
        endif;
      endif;
    endif;

    Invalidate(before);
    if BUG = 5 & win[0].valid & win[0].decided & IsMessage(0) then
      Forward();
    endif;

    -- CONTROLLER: READ DATA, PATCH WRITE-BACK AHEAD OF THE QUEUE
    -- planted fault 6: a patch write-back waits until the queue is empty
    stuck := BUG = 6 & rpipe[RD_LAT].valid & rpipe[RD_LAT].patch & queue[0].valid;
    busy := false;
    if rpipe[RD_LAT].valid & !stuck then
      if rpipe[RD_LAT].patch then
        LandPatch(RD_LAT);
        busy := true;
      elsif rpipe[RD_LAT].reader = R_WIN then
        Arrived(rpipe[RD_LAT].pos);
      else
        LaneArrived(rpipe[RD_LAT].reader);
      endif;
    endif;
    if !stuck then
      for a: Age do
        if a < RD_LAT then rpipe[RD_LAT + 1 - a] := rpipe[RD_LAT - a]; endif;
      endfor;
      ClearInflight(1);
    endif;

    -- CONTROLLER: ISSUE IN ORDER, HOLDING A REQUEST TO A SLOT WITH A PATCH OPEN
    if !busy & waiting then
      q := queue[0];
      if (BUG = 4 | !PatchOpen(q)) & !(stuck & rpipe[1].valid & q.kind != Q_WRITE) then
        switch q.kind
        case Q_WRITE: LandWrite(q);
        case Q_PATCH: IssuePatch(q);
        else IssueRead(q);
        endswitch;
        Dequeue();
      endif;
    endif;

    -- POP LANE
    -- A prefetched record at the head is taken unless it is stale. A
    -- prefetch still out is waited for.
    if lane.valid & lane.pop.phase = L_DECIDE then
      h := dir[SEALED].head;
      assert h != NOSLOT "flush pop without a sealed record";
      if lane.prefetch & lane.next.phase = L_DONE & lane.next.slot = h & !lane.next.stale then
        lane.pop := lane.next;
        ClearNext();
      elsif !lane.prefetch | lane.next.phase = L_DONE then
        ClearNext();
        lane.pop.slot := h;
        lane.pop.stale := false;
        lane.pop.phase := L_READ;
      endif;
    elsif PREFETCH & lane.valid & lane.pop.phase = L_DONE & !lane.taken & !lane.prefetch
          & dir[SEALED].head != dir[SEALED].tail & lane.pop.next != NOSLOT then
      lane.prefetch := true;
      lane.next.phase := L_READ;
      lane.next.slot := lane.pop.next;
      lane.next.stale := false;
    endif;

    -- DISPATCH
    if d = D_POP | (POP_AT_ONCE & fbusy & !lane.valid) then
      lane.valid := true;
      lane.taken := false;
      lane.pop.phase := L_DECIDE;
      if BUG = 8 then lane.ahead := Undecided(); endif;
    endif;
    if d >= D_DRAIN & !(d = D_DRAIN & !stash_valid) then
      if d >= D_MSG then
        k := KeyAt((d - D_MSG) % NKEY);
        follow := HasKey(k);
      endif;
      p := FreePos();
      undefine win[p];
      win[p].valid := true;
      win[p].stale := false;
      win[p].follower := false;
      win[p].decided := false;
      win[p].early := false;
      win[p].forwarded := false;
      win[p].mover := NOSLOT;
      win[p].taken := false;
      win[p].stash_moved := false;
      if d = D_DRAIN then
        win[p].otype := T_DRAIN;
        win[p].key := stash_key;
        win[p].in_stash := true;
      else
        win[p].otype := MsgType(d);
        win[p].follower := follow;
        win[p].key := k;
        win[p].in_stash := InStash(k);
        live[k] := MsgType(d) != T_DELETE;
      endif;
      StartReads(p);
      if win[p].follower then win[p].step := S_DONE; endif;
    endif;
  end;
endruleset;

-- PROPERTIES

-- The message at the head needs a slot, has read both buckets, and finds
-- neither a free slot nor a clean order to evict.
function Stalled(): boolean;
begin
  if !win[0].valid | win[0].decided | !IsMessage(0) then return false; endif;
  if win[0].step != S_DONE | win[0].waiting | win[0].stale | win[0].follower
     | win[0].mover != NOSLOT then
    return false;
  endif;
  if !NeedsSlot() | !BucketSeen(0, 1) | FirstFree() != NOSLOT then return false; endif;
  return !(STASH & FirstClean(Found(0)) != NOSLOT & (!stash_valid | win[0].in_stash));
end;

-- The book in dispatch order is the store after the undecided messages in
-- the window.
function BookAfterWindow(k: Key): boolean;
begin
  for i := NWIN - 1 to 0 by -1 do
    if win[i].valid & !win[i].decided & IsMessage(i) then
      if win[i].key = k then return win[i].otype != T_DELETE; endif;
    endif;
  endfor;
  return IsLive(k);
end;

invariant "every codeword is good"
  forall s: Slot do code[s] endforall;

invariant "array holds the store once the controller is idle"
  (PostsLeft() | queue[0].valid | exists a: Age do rpipe[a].valid & rpipe[a].patch endexists)
  | forall s: Slot do SameWord0(mem[s], ref[s]) & SameLinks(mem[s], ref[s]) endforall;

invariant "every order is in at most one place"
  forall k: Key do CountOrder(k) <= 1 endforall;

invariant "decisions follow the dispatch order"
  forall k: Key do live[k] = BookAfterWindow(k) endforall;

invariant "no sealed entry while the flush is idle"
  fbusy | (dir[SEALED].head = NOSLOT & forall s: Slot do
    ref[s].kind != HIDDEN & !(IsPending(ref[s]) & ref[s].iv = SEALED) endforall);

-- REACHED SITUATIONS
-- Each must be reached, or the run has not checked what it claims to.

-- With a read latency of one a patch lands in the cycle after it issues,
-- which is the cycle in which the controller is busy, so no request is held.
cover "a request waits for an open patch"
  RD_LAT < 2
  | queue[0].valid & !(rpipe[RD_LAT].valid & rpipe[RD_LAT].patch)
  & exists a: Age do a < RD_LAT & rpipe[a].valid & rpipe[a].patch
    & (rpipe[a].slot = queue[0].slot
       | (queue[0].kind = Q_TAG & BucketOf(rpipe[a].slot) = BucketOf(queue[0].slot)))
  endexists;

-- A window of the head alone has no lookahead and no follower.
cover "an operation in lookahead is stale"
  NLOOK = 0 | exists p: Pos do p > 0 & win[p].valid & win[p].stale endexists;

cover "an operation follows one on its own ID"
  NLOOK = 0 | exists p: Pos do win[p].valid & win[p].follower endexists;

cover "a move leaves two copies in the array"
  !WALK | exists s: Slot do exists t: Slot do
    s < t & mem[s].kind = ORDER & mem[t].kind = ORDER & mem[s].key = mem[t].key endexists endexists;

cover "the stash holds an order"
  !STASH | stash_valid;

cover "a drain step writes its order"
  !STASH | (win[0].valid & win[0].decided & win[0].otype = T_DRAIN & PostsLeft());

cover "a hidden entry waits for the flush"
  !FLUSH | exists s: Slot do ref[s].kind = HIDDEN endexists;

cover "a pop lane record is stale"
  !FLUSH | (lane.valid & Started(lane.pop) & lane.pop.stale);

cover "a prefetched record is stale"
  !FLUSH | !PREFETCH | (lane.prefetch & lane.next.stale);

cover "a pop finds the prefetched record at the head"
  !FLUSH | !PREFETCH | (lane.valid & lane.pop.phase = L_DECIDE & lane.prefetch
    & lane.next.phase = L_DONE & lane.next.slot = dir[SEALED].head & !lane.next.stale);

cover "execute reads the head for a pop"
  !FLUSH | (lane.valid & lane.taken);

-- Only three IDs can fill the table with entries that the flush must free.
cover "a pop passes a message that stalls for space"
  !FLUSH | NKEY < 3 | (CanPop() & Stalled());
