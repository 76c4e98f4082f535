-- SIZES AND LATENCIES
-- Cycles count from the controller cycle that issues an access. The address
-- leaves the output register one cycle later, the part reads its array on
-- that edge, write data follows two cycles after the address, and read data
-- passes the input register one cycle after the part drives it.
const
  NADDR: 2;
  RD_LAT: 4;                            -- issue to read data in the controller
  R_SAMPLE: 1;                          -- issue to array read
  W_LAT: 3;                             -- issue to array write
  FWD_DEPTH: 2;                         -- recent writes held for forwarding
  BUG: 0;                               -- planted fault, 0 for the design

type
  Addr: scalarset(NADDR);
  Data: 0..1;
  Tag: 0..1;
  Requester: enum { ENGINE, FLUSH, SNAPSHOT };
  Kind: enum { RMW, READ, WRITE };
  ReadAge: 0..RD_LAT;
  WriteAge: 0..W_LAT;

  Request: record
    valid: boolean;
    kind: Kind;
    addr: Addr;
    data: Data;                         -- blind writes only
  end;

  Read: record
    valid: boolean;
    who: Requester;
    kind: Kind;
    addr: Addr;
    tag: Tag;
    expect: Data;                       -- last value written in request order, until sampled
    cfwd_valid: boolean;                -- controller forwarding, until sampled
    cfwd: Data;
    sampled: boolean;
    data: Data;                         -- read data, then any later write for a read-modify-write
  end;

  Write: record
    valid: boolean;
    addr: Addr;
    data: Data;
  end;

var
  want: array [Requester] of Request;
  rpipe: array [ReadAge] of Read;       -- index is the age in cycles
  wpipe: array [WriteAge] of Write;
  mem: array [Addr] of Data;            -- the SRAM array
  ref: array [Addr] of Data;            -- memory in request order
  next_tag: array [Requester] of Tag;
  ret_tag: array [Requester] of Tag;
  engine_wait: 0..RD_LAT;               -- cycles the engine's request has waited

-- HELPERS

procedure ClearRead(i: ReadAge);
begin
  undefine rpipe[i];
  rpipe[i].valid := false;
end;

procedure ClearWrite(i: WriteAge);
begin
  undefine wpipe[i];
  wpipe[i].valid := false;
end;

procedure ClearWant(r: Requester);
begin
  undefine want[r];
  want[r].valid := false;
end;

-- A read-modify-write whose read is already out takes the value of every
-- later write to its word, so its own write is computed from the newest data.
procedure IssueWrite(a: Addr; d: Data);
begin
  ref[a] := d;
  wpipe[0].valid := true;
  wpipe[0].addr := a;
  wpipe[0].data := d;
  if BUG != 2 then
    for i: ReadAge do
      if rpipe[i].valid & rpipe[i].kind = RMW & rpipe[i].addr = a then
        assert rpipe[i].sampled "write before the array read of an older read";
        rpipe[i].data := d;
      endif;
    endfor;
  endif;
end;

procedure IssueRead(r: Requester; k: Kind; a: Addr);
var depth: 0..W_LAT;
begin
  rpipe[0].valid := true;
  rpipe[0].who := r;
  rpipe[0].kind := k;
  rpipe[0].addr := a;
  rpipe[0].tag := next_tag[r];
  next_tag[r] := 1 - next_tag[r];
  rpipe[0].expect := ref[a];
  rpipe[0].sampled := false;

  -- youngest matching write first
  depth := FWD_DEPTH;
  if BUG = 1 then depth := FWD_DEPTH - 1; endif;
  rpipe[0].cfwd_valid := false;
  for i := 1 to depth do
    if !rpipe[0].cfwd_valid & wpipe[i].valid & wpipe[i].addr = a then
      rpipe[0].cfwd_valid := true;
      rpipe[0].cfwd := wpipe[i].data;
    endif;
  endfor;
end;

-- START

startstate
begin
  for r: Requester do
    ClearWant(r);
    next_tag[r] := 0;
    ret_tag[r] := 0;
  endfor;
  engine_wait := 0;
  for i: ReadAge do ClearRead(i); endfor;
  for i: WriteAge do ClearWrite(i); endfor;
  for a: Addr do
    mem[a] := 0;
    ref[a] := 0;
  endfor;
end;

-- CLOCK
-- Each cycle every requester without a waiting request may raise one. The
-- engine chooses among read-modify-write and blind write, the flush makes
-- read-modify-writes and the snapshot reads.

const
  E_NONE: 0;                            -- engine choices: none, RMW per word, write per word and value
  E_RMW: 1;
  E_WRITE: 1 + NADDR;
  E_LAST: NADDR * 3;

type
  EngineChoice: 0..E_LAST;
  OtherChoice: 0..NADDR;                -- none, then one word each

function WordOf(i: 1..NADDR): Addr;
var n: 1..NADDR + 1;
begin
  n := 1;
  for a: Addr do
    if n = i then return a; endif;
    n := n + 1;
  endfor;
  error "no such word";
end;

procedure Raise(r: Requester; k: Kind; a: Addr; d: Data);
begin
  want[r].valid := true;
  want[r].kind := k;
  want[r].addr := a;
  if k = WRITE then want[r].data := d; endif;
end;

ruleset e: EngineChoice; f: OtherChoice; n: OtherChoice do
  rule "cycle"
    (e = E_NONE | !want[ENGINE].valid) & (f = 0 | !want[FLUSH].valid)
    & (n = 0 | !want[SNAPSHOT].valid)
  ==>
  var back: Request; input: Data; served: boolean;
  begin
    -- new requests
    if e != E_NONE then
      if e < E_WRITE then
        Raise(ENGINE, RMW, WordOf(e - E_RMW + 1), 0);
      else
        Raise(ENGINE, WRITE, WordOf((e - E_WRITE) / 2 + 1), (e - E_WRITE) % 2);
      endif;
    endif;
    if f != 0 then Raise(FLUSH, RMW, WordOf(f), 0); endif;
    if n != 0 then Raise(SNAPSHOT, READ, WordOf(n), 0); endif;

    -- age the pipelines
    for i := RD_LAT to 1 by -1 do rpipe[i] := rpipe[i - 1]; endfor;
    ClearRead(0);
    for i := W_LAT to 1 by -1 do wpipe[i] := wpipe[i - 1]; endfor;
    ClearWrite(0);

    -- the array is read before this edge's write lands
    if rpipe[R_SAMPLE].valid then
      alias rd: rpipe[R_SAMPLE] do
        if rd.cfwd_valid then rd.data := rd.cfwd; else rd.data := mem[rd.addr]; endif;
        assert rd.data = rd.expect "read misses an earlier write";
        rd.sampled := true;
        undefine rd.cfwd;
        undefine rd.cfwd_valid;
        undefine rd.expect;
      endalias;
    endif;
    if wpipe[W_LAT].valid then
      mem[wpipe[W_LAT].addr] := wpipe[W_LAT].data;
    endif;
    ClearWrite(W_LAT);

    -- read data back
    undefine back;
    back.valid := false;
    if rpipe[RD_LAT].valid then
      alias rd: rpipe[RD_LAT] do
        assert rd.tag = ret_tag[rd.who] "response out of request order";
        ret_tag[rd.who] := 1 - ret_tag[rd.who];
        if rd.kind = RMW then
          input := rd.data;
          assert input = ref[rd.addr] "read-modify-write loses a write";
          back.valid := true;
          back.kind := WRITE;
          back.addr := rd.addr;
          back.data := 1 - input;
        endif;
      endalias;
      ClearRead(RD_LAT);
    endif;

    -- one access per cycle: write-back, engine, flush, snapshot
    served := false;
    if back.valid then
      IssueWrite(back.addr, back.data);
      served := true;
    endif;
    for r: Requester do
      if !served & want[r].valid then
        if want[r].kind = WRITE then
          IssueWrite(want[r].addr, want[r].data);
        else
          IssueRead(r, want[r].kind, want[r].addr);
        endif;
        ClearWant(r);
        served := true;
      endif;
    endfor;

    -- A waiting engine request blocks every new read, so only the write-backs
    -- of reads already out can hold it back.
    if want[ENGINE].valid then
      assert engine_wait < RD_LAT "engine starved";
      engine_wait := engine_wait + 1;
    else
      engine_wait := 0;
    endif;
  end;
endruleset;

-- PROPERTIES

invariant "array holds every write that has landed"
  forall a: Addr do
    (forall i: WriteAge do !(wpipe[i].valid & wpipe[i].addr = a) endforall)
    -> mem[a] = ref[a]
  endforall;

