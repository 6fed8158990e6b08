-- the home serves one request a step from its intake, and memory sees a read
-- when the core sends it; constants marked "old rule" restore an earlier rule
-- and are expected to fail

const
  CORES : 3;
  LINES : 1;
  WAYS : 1;
  HAZARDS : 1;
  VERSIONS : 2;
  EPOCHS : 8;
  RESETS : 0;
  INTAKE : 6;
  NET : 12;
  -- the second line is only read shared and evicted, by one core, to force
  -- evictions of the first
  EVICTION_LINE_SHARED : true;
  EVICTION_LINE_CORE : 2;

  -- old rule: read data granted unique is used once after a SnpInvalid
  USE_ONCE_UNIQUE : false;
  -- old rule: an owner without data reads its line again without Evict
  EMPTY_OWNER_READS : false;
  -- old rule: an upgrade served by forward closes with MemGo or MemCancel
  UPGRADE_FWD_MEMGO : false;
  -- old rule: WriteDone carries no epoch
  WRITEDONE_NO_EPOCH : false;
  -- old rule: one SnpEvict for owned and shared victims, answered at once by
  -- a core that holds the line shared or not at all
  EVICT_SNOOPS_SHARERS : false;
  -- a core reuses a transaction number only after memory retired its read
  REUSE_AFTER_RETIRE : true;

type
  Core : 0..CORES-1;
  Line : 0..LINES-1;
  Way : 0..WAYS-1;
  Hazard : 0..HAZARDS-1;
  Version : 0..VERSIONS-1;
  Epoch : 0..EPOCHS-1;
  Entry : 0..LINES;
  Half : 0..1;
  Slot : 0..NET-1;
  Key : 0..99999999;

  Op : enum { ReadShared, ReadUnique, CleanUnique, WriteBack, Evict };
  CacheState : enum { I, S, E, M, UE };
  Kind : enum {
    Request,
    SnpInvalid, SnpSharedFwd, SnpUniqueFwd, SnpEvict, SnpEvictOwner,
    SnpResp, SnpRespFwded, WriteDone,
    Comp, WbGo, WbCancel, MemGo, MemCancel,
    Data, MemWrite
  };
  Phase : enum { Parked, Snooping, Forwarding };

  Message : record
    valid : boolean;
    kind : Kind;
    op : Op;
    core : Core;
    line : Line;
    entry : Entry;
    epoch : Epoch;
    hazard : Hazard;
    fwd : Core;
    unique : boolean;
    dirty : boolean;
    version : Version;
  end;

  CoreLine : record
    state : CacheState;
    version : Version;
    busy : boolean;
    txn : Op;
    invalidated : boolean;
    wbVersion : Version;
    holding : boolean;
    held : Message;
    lastSeen : Version;
  end;

  DirWay : record
    valid : boolean;
    line : Line;
    owned : boolean;
    cluster : array [Half] of boolean;
    position : array [Half] of boolean;
  end;

  PendEntry : record
    active : boolean;
    line : Line;
    op : Op;
    requester : Core;
    phase : Phase;
    acks : 0..CORES;
  end;

  HazardEntry : record
    live : boolean;
    line : Line;
  end;

  IntakeSlot : record
    op : Op;
    core : Core;
    line : Line;
  end;

var
  net : array [Slot] of Message;
  cores : array [Core] of array [Line] of CoreLine;
  dir : array [Way] of DirWay;
  pend : array [Entry] of PendEntry;
  hazard : array [Hazard] of HazardEntry;
  intake : array [0..INTAKE-1] of IntakeSlot;
  intakeCount : 0..INTAKE;
  epoch : Epoch;
  resets : 0..RESETS;
  mem : array [Line] of Version;
  specRead : array [Core] of array [Line] of boolean;
  latest : array [Line] of Version;

-- the network is kept sorted so that the order of its slots carries no state

function KindCode(k : Kind) : 0..15;
begin
  switch k
  case Request: return 0;
  case SnpInvalid: return 1;
  case SnpSharedFwd: return 2;
  case SnpUniqueFwd: return 3;
  case SnpEvict: return 4;
  case SnpResp: return 5;
  case SnpRespFwded: return 6;
  case WriteDone: return 7;
  case Comp: return 8;
  case WbGo: return 9;
  case WbCancel: return 10;
  case MemGo: return 11;
  case MemCancel: return 12;
  case Data: return 13;
  case SnpEvictOwner: return 14;
  else return 15;
  endswitch;
end;

function OpCode(m : Message) : 0..5;
begin
  if isundefined(m.op) then return 0; endif;
  switch m.op
  case ReadShared: return 1;
  case ReadUnique: return 2;
  case CleanUnique: return 3;
  case WriteBack: return 4;
  else return 5;
  endswitch;
end;

function FlagCode(defined : boolean; b : boolean) : 0..2;
begin
  if !defined then return 0; endif;
  if b then return 2; endif;
  return 1;
end;

function MessageKey(m : Message) : Key;
var k : Key;
begin
  if !m.valid then return 99999999; endif;
  k := KindCode(m.kind);
  k := k * 6 + OpCode(m);
  k := k * CORES + m.core;
  k := k * LINES + m.line;
  k := k * (LINES + 2);
  if !isundefined(m.entry) then k := k + m.entry + 1; endif;
  k := k * (EPOCHS + 1);
  if !isundefined(m.epoch) then k := k + m.epoch + 1; endif;
  k := k * (HAZARDS + 1);
  if !isundefined(m.hazard) then k := k + m.hazard + 1; endif;
  k := k * (CORES + 1);
  if !isundefined(m.fwd) then k := k + m.fwd + 1; endif;
  k := k * 3 + FlagCode(!isundefined(m.unique), !isundefined(m.unique) & m.unique);
  k := k * 3 + FlagCode(!isundefined(m.dirty), !isundefined(m.dirty) & m.dirty);
  k := k * (VERSIONS + 1);
  if !isundefined(m.version) then k := k + m.version + 1; endif;
  return k;
end;

procedure SortNetwork();
var t : Message;
    j : 0..NET;
begin
  for i : 1..NET-1 do
    j := i;
    while j > 0 & MessageKey(net[j - 1]) > MessageKey(net[j]) do
      t := net[j];
      net[j] := net[j - 1];
      net[j - 1] := t;
      j := j - 1;
    end;
  end;
end;

-- network

function netCount() : 0..NET;
var n : 0..NET;
begin
  n := 0;
  for s : Slot do
    if net[s].valid then n := n + 1; endif;
  end;
  return n;
end;

procedure Send(m : Message);
var placed : boolean;
begin
  placed := false;
  for s : Slot do
    if !placed & !net[s].valid then
      net[s] := m;
      net[s].valid := true;
      placed := true;
    endif;
  end;
  assert placed "network full, raise NET";
  SortNetwork();
end;

function NewMessage(k : Kind; c : Core; l : Line) : Message;
var m : Message;
begin
  undefine m;
  m.valid := true;
  m.kind := k;
  m.core := c;
  m.line := l;
  return m;
end;

-- core numbering: cluster c / 2, position c % 2

function InSnoopSet(w : Way; c : Core) : boolean;
begin
  return dir[w].cluster[c / 2] & dir[w].position[c % 2];
end;

function OwnerOf(w : Way) : Core;
var o : Core;
begin
  undefine o;
  for c : Core do
    if InSnoopSet(w, c) then o := c; endif;
  end;
  return o;
end;

procedure SetSharers(w : Way; c : Core; keep : boolean);
begin
  for h : Half do
    if !keep then
      dir[w].cluster[h] := false;
      dir[w].position[h] := false;
    endif;
  end;
  dir[w].cluster[c / 2] := true;
  dir[w].position[c % 2] := true;
end;

procedure FreeWay(w : Way);
begin
  undefine dir[w];
  dir[w].valid := false;
end;

procedure CloseEntry(e : Entry);
begin
  undefine pend[e];
  pend[e].active := false;
end;

-- home: grants

procedure SendMemGo(r : Core; l : Line; u : boolean);
var m : Message;
begin
  m := NewMessage(MemGo, r, l);
  m.unique := u;
  Send(m);
end;

procedure SendComp(r : Core; l : Line; u : boolean);
var m : Message;
begin
  m := NewMessage(Comp, r, l);
  m.unique := u;
  Send(m);
end;

procedure Grant(e : Entry);
var l : Line;
    r : Core;
begin
  l := pend[e].line;
  r := pend[e].requester;
  switch pend[e].op
  case ReadShared:
    SendMemGo(r, l, false);
  case ReadUnique:
    SendMemGo(r, l, true);
  case CleanUnique:
    SendComp(r, l, true);
  endswitch;
  CloseEntry(e);
end;

procedure SendSnoop(k : Kind; c : Core; e : Entry; l : Line; f : Core);
var m : Message;
begin
  m := NewMessage(k, c, l);
  m.entry := e;
  m.epoch := epoch;
  if k = SnpSharedFwd | k = SnpUniqueFwd then
    m.fwd := f;
  endif;
  Send(m);
end;

-- home: directory lookup of a read, a first pass or the repeat of a parked one

function FindWay(l : Line) : 0..WAYS;
var found : 0..WAYS;
begin
  found := WAYS;
  for w : Way do
    if dir[w].valid & dir[w].line = l then found := w; endif;
  end;
  return found;
end;

function FreeWayIndex() : 0..WAYS;
var found : 0..WAYS;
begin
  found := WAYS;
  for w : Way do
    if !dir[w].valid then found := w; endif;
  end;
  return found;
end;

function VictimIndex() : 0..WAYS;
var found : 0..WAYS;
begin
  found := WAYS;
  for w : Way do
    if dir[w].valid & !pend[dir[w].line].active then found := w; endif;
  end;
  return found;
end;

procedure StartEviction(w : Way);
var k : Kind;
    n : 0..CORES;
begin
  pend[LINES].active := true;
  pend[LINES].line := dir[w].line;
  pend[LINES].phase := Snooping;
  if dir[w].owned & !EVICT_SNOOPS_SHARERS then
    k := SnpEvictOwner;
  else
    k := SnpEvict;
  endif;
  n := 0;
  for c : Core do
    if InSnoopSet(w, c) then
      SendSnoop(k, c, LINES, dir[w].line, c);
      n := n + 1;
    endif;
  end;
  pend[LINES].acks := n;
  assert n > 0 "eviction with an empty snoop set";
end;

procedure Lookup(e : Entry);
var l : Line;
    r : Core;
    o : Core;
    w : 0..WAYS;
    n : 0..CORES;
begin
  l := pend[e].line;
  r := pend[e].requester;
  w := FindWay(l);
  if w != WAYS then
    if dir[w].owned then
      o := OwnerOf(w);
      if o = r then
        assert EMPTY_OWNER_READS & pend[e].op = ReadUnique "read from the recorded owner";
        Grant(e);
      else
        if pend[e].op = ReadShared then
          SendSnoop(SnpSharedFwd, o, e, l, r);
          dir[w].owned := false;
          SetSharers(w, r, true);
        else
          SendSnoop(SnpUniqueFwd, o, e, l, r);
          SetSharers(w, r, false);
        endif;
        pend[e].phase := Forwarding;
      endif;
    elsif pend[e].op = ReadShared then
      SetSharers(w, r, true);
      Grant(e);
    else
      n := 0;
      for c : Core do
        if c != r & InSnoopSet(w, c) then
          SendSnoop(SnpInvalid, c, e, l, c);
          n := n + 1;
        endif;
      end;
      dir[w].owned := true;
      SetSharers(w, r, false);
      if n = 0 then
        Grant(e);
      else
        pend[e].phase := Snooping;
        pend[e].acks := n;
      endif;
    endif;
  else
    w := FreeWayIndex();
    if w != WAYS then
      dir[w].valid := true;
      dir[w].line := l;
      dir[w].owned := pend[e].op != ReadShared;
      SetSharers(w, r, false);
      Grant(e);
    else
      pend[e].phase := Parked;
      w := VictimIndex();
      if !pend[LINES].active & w != WAYS then
        StartEviction(w);
      endif;
    endif;
  endif;
end;

-- home: request intake

function IntakeHeadBlocked() : boolean;
var l : Line;
    full : boolean;
begin
  l := intake[0].line;
  if pend[l].active then return true; endif;
  if pend[LINES].active & pend[LINES].line = l then return true; endif;
  full := true;
  for h : Hazard do
    if hazard[h].live & hazard[h].line = l then return true; endif;
    if !hazard[h].live then full := false; endif;
  end;
  return intake[0].op = WriteBack & full;
end;

procedure PopIntake();
begin
  for i : 0..INTAKE-2 do
    intake[i] := intake[i + 1];
  end;
  undefine intake[INTAKE-1];
  intakeCount := intakeCount - 1;
end;

procedure AcceptWriteBack(r : Core; l : Line);
var w : 0..WAYS;
    h : 0..HAZARDS;
    m : Message;
begin
  w := FindWay(l);
  if w != WAYS & dir[w].owned & OwnerOf(w) = r then
    FreeWay(w);
    h := HAZARDS;
    for i : Hazard do
      if !hazard[i].live then h := i; endif;
    end;
    hazard[h].live := true;
    hazard[h].line := l;
    m := NewMessage(WbGo, r, l);
    m.hazard := h;
    m.epoch := epoch;
    Send(m);
  else
    Send(NewMessage(WbCancel, r, l));
  endif;
end;

procedure AcceptEvict(r : Core; l : Line);
var w : 0..WAYS;
begin
  w := FindWay(l);
  if w != WAYS & dir[w].owned & OwnerOf(w) = r then
    FreeWay(w);
  endif;
  SendComp(r, l, false);
end;

-- home: responses, RSP in is a guaranteed sink

procedure HomeResponse(m : Message);
var e : Entry;
begin
  if m.kind = WriteDone then
    if m.epoch = epoch | WRITEDONE_NO_EPOCH then
      -- without an epoch a stale WriteDone cannot be told apart, and one
      -- for a free entry is dropped
      assert hazard[m.hazard].live | WRITEDONE_NO_EPOCH "WriteDone for a free hazard entry";
      undefine hazard[m.hazard];
      hazard[m.hazard].live := false;
    endif;
    return;
  endif;

  if m.epoch != epoch then return; endif;
  e := m.entry;
  assert pend[e].active "response for a closed entry";

  if pend[e].phase = Snooping then
    assert m.kind = SnpResp "forwarded answer to an invalidation";
    assert pend[e].acks > 0 "too many answers";
    pend[e].acks := pend[e].acks - 1;
    if pend[e].acks = 0 then
      if e = LINES then
        FreeWay(FindWay(pend[e].line));
        CloseEntry(e);
      else
        Grant(e);
      endif;
    endif;
  elsif pend[e].phase = Forwarding then
    if pend[e].op = CleanUnique & !UPGRADE_FWD_MEMGO then
      if m.kind = SnpResp then
        SendComp(pend[e].requester, pend[e].line, true);
      endif;
    elsif m.kind = SnpRespFwded then
      Send(NewMessage(MemCancel, pend[e].requester, pend[e].line));
    else
      SendMemGo(pend[e].requester, pend[e].line, pend[e].op != ReadShared);
    endif;
    CloseEntry(e);
  else
    error "response for a parked entry";
  endif;
end;

-- memory controller

procedure Memory(m : Message);
var d : Message;
begin
  switch m.kind
  case MemGo:
    assert specRead[m.core][m.line] "MemGo without a speculative read";
    specRead[m.core][m.line] := false;
    d := NewMessage(Data, m.core, m.line);
    d.unique := m.unique;
    d.dirty := false;
    d.version := mem[m.line];
    Send(d);
  case MemCancel:
    assert specRead[m.core][m.line] "MemCancel without a speculative read";
    specRead[m.core][m.line] := false;
  case MemWrite:
    mem[m.line] := m.version;
    d := NewMessage(WriteDone, m.core, m.line);
    d.hazard := m.hazard;
    d.epoch := m.epoch;
    Send(d);
  endswitch;
end;

-- cores

procedure Answer(c : Core; l : Line; s : Message; k : Kind);
var m : Message;
begin
  m := NewMessage(k, c, l);
  m.entry := s.entry;
  m.epoch := s.epoch;
  Send(m);
end;

procedure Forward(c : Core; l : Line; s : Message; v : Version; dirty : boolean);
var d : Message;
begin
  d := NewMessage(Data, s.fwd, l);
  if s.kind = SnpSharedFwd then
    -- a dirty owner writes memory before it answers, modelled as one step
    if dirty then mem[l] := v; endif;
    d.unique := false;
    d.dirty := false;
  else
    d.unique := true;
    d.dirty := dirty;
  endif;
  d.version := v;
  Send(d);
  Answer(c, l, s, SnpRespFwded);
end;

procedure Drop(c : Core; l : Line);
begin
  cores[c][l].state := I;
  undefine cores[c][l].version;
end;

procedure Hold(c : Core; l : Line; s : Message);
begin
  assert !cores[c][l].holding "second held snoop";
  cores[c][l].holding := true;
  cores[c][l].held := s;
end;

procedure Snoop(c : Core; l : Line; s : Message);
begin
  alias cl : cores[c][l] do
  switch s.kind
  case SnpInvalid:
    assert cl.state != E & cl.state != M & cl.state != UE "SnpInvalid to an owner";
    if cl.state = S then Drop(c, l); endif;
    if cl.busy & (cl.txn = ReadShared | cl.txn = ReadUnique | cl.txn = CleanUnique) then
      cl.invalidated := true;
    endif;
    Answer(c, l, s, SnpResp);

  case SnpSharedFwd, SnpUniqueFwd:
    if cl.state = E | cl.state = M then
      Forward(c, l, s, cl.version, cl.state = M);
      if s.kind = SnpSharedFwd then
        cl.state := S;
      else
        Drop(c, l);
      endif;
    elsif cl.busy & (cl.txn = ReadUnique | cl.txn = CleanUnique) then
      Hold(c, l, s);
    elsif cl.state = UE then
      Drop(c, l);
      Answer(c, l, s, SnpResp);
    elsif cl.busy & cl.txn = Evict then
      Answer(c, l, s, SnpResp);
    elsif cl.busy & cl.txn = WriteBack then
      Forward(c, l, s, cl.wbVersion, true);
    else
      error "forward to a core that is not the owner";
    endif;

  case SnpEvict:
    if !EVICT_SNOOPS_SHARERS then
      -- a shared victim, answered at once as SnpInvalid
      assert cl.state != E & cl.state != M & cl.state != UE "SnpEvict to an owner";
      if cl.state = S then Drop(c, l); endif;
      if cl.busy & (cl.txn = ReadShared | cl.txn = ReadUnique | cl.txn = CleanUnique) then
        cl.invalidated := true;
      endif;
      Answer(c, l, s, SnpResp);
    elsif cl.state = E | cl.state = M | cl.state = UE then
      if cl.state = M then mem[l] := cl.version; endif;
      Drop(c, l);
      Answer(c, l, s, SnpResp);
    elsif cl.busy & cl.txn = WriteBack then
      mem[l] := cl.wbVersion;
      Answer(c, l, s, SnpResp);
    else
      if cl.state = S then Drop(c, l); endif;
      if cl.busy then cl.invalidated := true; endif;
      Answer(c, l, s, SnpResp);
    endif;

  case SnpEvictOwner:
    if cl.state = E | cl.state = M | cl.state = UE then
      if cl.state = M then mem[l] := cl.version; endif;
      Drop(c, l);
      Answer(c, l, s, SnpResp);
    elsif cl.busy & cl.txn = Evict then
      Answer(c, l, s, SnpResp);
    elsif cl.busy & cl.txn = WriteBack then
      mem[l] := cl.wbVersion;
      Answer(c, l, s, SnpResp);
    elsif cl.busy & (cl.txn = ReadUnique | cl.txn = CleanUnique) then
      Hold(c, l, s);
    else
      error "SnpEvictOwner to a core that is not the owner";
    endif;
  endswitch;
  endalias;
end;

procedure Finish(c : Core; l : Line);
var s : Message;
begin
  cores[c][l].busy := false;
  undefine cores[c][l].txn;
  cores[c][l].invalidated := false;
  if cores[c][l].holding then
    s := cores[c][l].held;
    cores[c][l].holding := false;
    undefine cores[c][l].held;
    Snoop(c, l, s);
  endif;
end;

procedure Observe(c : Core; l : Line; v : Version);
begin
  assert v >= cores[c][l].lastSeen "read went back to an older version";
  cores[c][l].lastSeen := v;
end;

procedure CoreData(c : Core; l : Line; m : Message);
begin
  alias cl : cores[c][l] do
  assert cl.busy & (cl.txn = ReadShared | cl.txn = ReadUnique | cl.txn = CleanUnique) "data without a read";
  Observe(c, l, m.version);
  if cl.txn = ReadShared then
    assert !m.unique "unique data for ReadShared";
    if !cl.invalidated then
      cl.state := S;
      cl.version := m.version;
    endif;
  else
    assert m.unique "shared data for a unique read";
    if cl.invalidated & USE_ONCE_UNIQUE then
      -- the store is made and the line dropped
      if latest[l] < VERSIONS-1 then
        latest[l] := latest[l] + 1;
      endif;
      cl.lastSeen := latest[l];
      Drop(c, l);
    else
      cl.version := m.version;
      if m.dirty then cl.state := M; else cl.state := E; endif;
    endif;
  endif;
  Finish(c, l);
  endalias;
end;

procedure CoreGrant(c : Core; l : Line; m : Message);
var d : Message;
begin
  alias cl : cores[c][l] do
  assert cl.busy "grant without a request";
  switch m.kind
  case Comp:
    if cl.txn = CleanUnique then
      assert m.unique "shared Comp for an upgrade";
      if cl.state = S then cl.state := E; else cl.state := UE; endif;
    else
      assert cl.txn = Evict "Comp for a read";
    endif;
  case WbGo:
    assert cl.txn = WriteBack "WbGo without a WriteBack";
    d := NewMessage(MemWrite, c, l);
    d.version := cl.wbVersion;
    d.hazard := m.hazard;
    d.epoch := m.epoch;
    Send(d);
    undefine cl.wbVersion;
  case WbCancel:
    assert cl.txn = WriteBack "WbCancel without a WriteBack";
    undefine cl.wbVersion;
  endswitch;
  Finish(c, l);
  endalias;
end;

procedure SendRequest(c : Core; l : Line; o : Op);
var m : Message;
begin
  m := NewMessage(Request, c, l);
  m.op := o;
  Send(m);
  cores[c][l].busy := true;
  cores[c][l].txn := o;
  if o = ReadShared | o = ReadUnique then
    specRead[c][l] := true;
  endif;
end;

-- reset of the whole coherence domain

procedure ClearDomain();
var m : Message;
begin
  for s : Slot do
    if net[s].valid then
      switch net[s].kind
      case SnpResp, SnpRespFwded, WriteDone:
      case MemWrite:
        -- memory finishes a write that it has received
        m := net[s];
        m.kind := WriteDone;
        undefine m.version;
        net[s] := m;
      else
        undefine net[s];
        net[s].valid := false;
      endswitch;
    endif;
  end;
  for c : Core do
    for l : Line do
      undefine cores[c][l];
      cores[c][l].state := I;
      cores[c][l].busy := false;
      cores[c][l].invalidated := false;
      cores[c][l].holding := false;
      cores[c][l].lastSeen := 0;
      specRead[c][l] := false;
    end;
  end;
  for w : Way do FreeWay(w); end;
  for e : Entry do CloseEntry(e); end;
  for h : Hazard do
    undefine hazard[h];
    hazard[h].live := false;
  end;
  undefine intake;
  intakeCount := 0;
  -- versions restart, since only the order after the reset is checked
  for l : Line do
    mem[l] := 0;
    latest[l] := 0;
  end;
  SortNetwork();
end;

startstate
begin
  undefine net;
  for s : Slot do net[s].valid := false; end;
  undefine cores;
  undefine dir;
  undefine pend;
  undefine hazard;
  undefine intake;
  undefine specRead;
  epoch := 0;
  resets := 0;
  ClearDomain();
end;

-- core requests and stores

-- memory matches a release to its read by requester and transaction number,
-- and a core reuses a number only after memory has retired that read, so a
-- read waits here while memory still holds the previous one of its line
function NumberFree(c : Core; l : Line) : boolean;
begin
  return !REUSE_AFTER_RETIRE | !specRead[c][l];
end;

ruleset c : Core; l : Line do
  rule "ReadShared" !cores[c][l].busy & cores[c][l].state = I & NumberFree(c, l)
      & !(EVICTION_LINE_SHARED & l = LINES-1 & l > 0 & c != EVICTION_LINE_CORE) ==>
  begin SendRequest(c, l, ReadShared); end;

  rule "ReadUnique" !cores[c][l].busy & !(EVICTION_LINE_SHARED & l = LINES-1 & l > 0)
      & NumberFree(c, l)
      & (cores[c][l].state = I | (cores[c][l].state = UE & EMPTY_OWNER_READS)) ==>
  begin SendRequest(c, l, ReadUnique); end;

  rule "CleanUnique" !cores[c][l].busy & !(EVICTION_LINE_SHARED & l = LINES-1 & l > 0)
      & cores[c][l].state = S ==>
  begin SendRequest(c, l, CleanUnique); end;

  rule "Evict" !cores[c][l].busy
      & (cores[c][l].state = S | cores[c][l].state = E | cores[c][l].state = UE) ==>
  begin
    Drop(c, l);
    SendRequest(c, l, Evict);
  end;

  rule "WriteBack" !cores[c][l].busy & cores[c][l].state = M ==>
  begin
    cores[c][l].wbVersion := cores[c][l].version;
    Drop(c, l);
    SendRequest(c, l, WriteBack);
  end;

  rule "store" (cores[c][l].state = E | cores[c][l].state = M) & latest[l] < VERSIONS-1 ==>
  begin
    latest[l] := latest[l] + 1;
    cores[c][l].state := M;
    cores[c][l].version := latest[l];
    cores[c][l].lastSeen := latest[l];
  end;
end;

-- network delivery in any order

ruleset s : Slot do
  rule "deliver" net[s].valid ==>
  var m : Message;
  begin
    m := net[s];
    undefine net[s];
    net[s].valid := false;
    switch m.kind
    case Request:
      assert intakeCount < INTAKE "intake full";
      intake[intakeCount].op := m.op;
      intake[intakeCount].core := m.core;
      intake[intakeCount].line := m.line;
      intakeCount := intakeCount + 1;
    case SnpInvalid, SnpSharedFwd, SnpUniqueFwd, SnpEvict, SnpEvictOwner:
      Snoop(m.core, m.line, m);
    case SnpResp, SnpRespFwded, WriteDone:
      HomeResponse(m);
    case Comp, WbGo, WbCancel:
      CoreGrant(m.core, m.line, m);
    case MemGo, MemCancel, MemWrite:
      Memory(m);
    case Data:
      CoreData(m.core, m.line, m);
    endswitch;
    SortNetwork();
  end;
end;

-- home pipeline, abstracted to one step a request

rule "intake head" intakeCount > 0 & !IntakeHeadBlocked() ==>
var r : Core;
    l : Line;
    o : Op;
begin
  r := intake[0].core;
  l := intake[0].line;
  o := intake[0].op;
  PopIntake();
  switch o
  case WriteBack:
    AcceptWriteBack(r, l);
  case Evict:
    AcceptEvict(r, l);
  else
    pend[l].active := true;
    pend[l].line := l;
    pend[l].op := o;
    pend[l].requester := r;
    Lookup(l);
  endswitch;
end;

ruleset e : 0..LINES-1 do
  rule "parked repeat" pend[e].active & pend[e].phase = Parked
      & (FreeWayIndex() != WAYS | (!pend[LINES].active & VictimIndex() != WAYS)) ==>
  begin Lookup(e); end;
end;

rule "core reset" resets < RESETS ==>
begin
  ClearDomain();
  epoch := (epoch + 1) % EPOCHS;
  resets := resets + 1;
end;

-- ownership and data

invariant "one owner"
  forall l : Line do
    forall a : Core do forall b : Core do
      a = b
      | !(cores[a][l].state = E | cores[a][l].state = M | cores[a][l].state = UE)
      | !(cores[b][l].state = E | cores[b][l].state = M | cores[b][l].state = UE)
    end end
  end;

invariant "no shared copy beside an owner"
  forall l : Line do
    forall a : Core do forall b : Core do
      !(cores[a][l].state = S & (cores[b][l].state = E | cores[b][l].state = M))
    end end
  end;

invariant "copies hold the last write"
  forall l : Line do
    forall c : Core do
      !(cores[c][l].state = S | cores[c][l].state = E | cores[c][l].state = M)
      | cores[c][l].version = latest[l]
    end
  end;

liveness "every transaction completes"
  netCount() = 0 & intakeCount = 0
  & (forall e : Entry do !pend[e].active end)
  & (forall h : Hazard do !hazard[h].live end)
  & (forall c : Core do forall l : Line do !cores[c][l].busy end end);
