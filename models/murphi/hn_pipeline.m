-- snoop sets are chosen at the decision, and the mesh may answer, give
-- credits and deliver WriteDone in any cycle

const
  SETS : 2;
  WAYS : 1;
  LINES_PER_SET : 2;
  BANKS : 1;
  ENTRIES : 3;
  HAZARDS : 1;
  INTAKE : 1;
  SNOOPS : 2;
  DRAIN_LIMIT : 100;

  -- old rule: the hazard table is checked in cycle 4 but taken in cycle 7
  HAZARD_TAKEN_AT_DECISION : false;
  -- checks of the model itself, both true in the design
  SAME_BANK_STALL : true;
  MATCH_SEES_LAST_ALLOCATION : true;
  PARKED_REPEAT : true;

type
  Line : 0..SETS*LINES_PER_SET-1;
  Set : 0..SETS-1;
  Bank : 0..BANKS-1;
  Way : 0..WAYS-1;
  Entry : 0..ENTRIES-1;
  Hazard : 0..HAZARDS-1;
  Count : 0..SNOOPS;

  Kind : enum { Read, WriteBack, Eviction };
  Phase : enum { InPipe, Snooping, Parked, GrantReady };
  PassKind : enum { Lookup, EvictWrite };

  PendEntry : record
    active : boolean;
    line : Line;
    kind : Kind;
    phase : Phase;
    toSend : Count;
    inFlight : Count;
    counter : Count;
    repeat : boolean;
    hazard : Hazard;
  end;

  HazardEntry : record
    state : enum { Free, Reserved, Live, Written };
    line : Line;
  end;

  DirWay : record
    valid : boolean;
    line : Line;
  end;

  Pass : record
    valid : boolean;
    kind : PassKind;
    entry : Entry;
    line : Line;
    snapshot : array [Way] of DirWay;
    write : boolean;
    way : Way;
    newWay : DirWay;
  end;

  Request : record
    line : Line;
    kind : Kind;
  end;

  -- mesh inputs for one cycle
  Arrival : 0..2*SETS*LINES_PER_SET;
  LaneInput : 0..ENTRIES+HAZARDS;
  Credit : 0..3;

var
  intake : array [0..INTAKE-1] of Request;
  intakeCount : 0..INTAKE;
  pend : array [Entry] of PendEntry;
  hazard : array [Hazard] of HazardEntry;
  dir : array [Set] of array [Way] of DirWay;
  stage : array [5..8] of Pass;
  lastAllocated : 0..ENTRIES;
  victimPointer : array [Set] of Way;
  snoopPointer : Entry;
  grantPointer : Entry;

function SetOf(l : Line) : Set;
begin
  return l % SETS;
end;

function BankOf(s : Set) : Bank;
begin
  return s % BANKS;
end;

function ReservedEntry() : Entry;
begin
  return ENTRIES - 1;
end;

procedure ClearPass(n : 5..8);
begin
  undefine stage[n];
  stage[n].valid := false;
end;

procedure CloseEntry(e : Entry);
var s : Set;
    eviction : boolean;
begin
  s := SetOf(pend[e].line);
  eviction := pend[e].kind = Eviction;
  undefine pend[e];
  pend[e].active := false;
  -- parked requests repeat after an eviction or an entry of their set
  for p : Entry do
    if pend[p].active & pend[p].phase = Parked & (eviction | SetOf(pend[p].line) = s) then
      pend[p].repeat := PARKED_REPEAT;
    endif;
  end;
end;

-- cycle 4: the candidate and its stalls

function SetBusy(s : Set) : boolean;
begin
  for n : 5..8 do
    if stage[n].valid & SetOf(stage[n].line) = s then return true; endif;
  end;
  return false;
end;

function BankWrittenNext(s : Set) : boolean;
begin
  return SAME_BANK_STALL & stage[7].valid & stage[7].write
         & BankOf(SetOf(stage[7].line)) = BankOf(s);
end;

function PipeFree(l : Line) : boolean;
begin
  return !SetBusy(SetOf(l)) & !BankWrittenNext(SetOf(l));
end;

function PendingMatch(l : Line) : boolean;
begin
  for e : Entry do
    if pend[e].active & pend[e].line = l
       & (MATCH_SEES_LAST_ALLOCATION | e != lastAllocated) then
      return true;
    endif;
  end;
  return false;
end;

function LineHeld(l : Line) : boolean;
begin
  return exists e : Entry do pend[e].active & pend[e].line = l endexists;
end;

function HazardMatch(l : Line) : boolean;
begin
  for h : Hazard do
    if hazard[h].state != Free & hazard[h].line = l then return true; endif;
  end;
  return false;
end;

function FreeEntry() : 0..ENTRIES;
var found : 0..ENTRIES;
begin
  found := ENTRIES;
  for e : 0..ENTRIES-2 do
    if !pend[e].active then found := e; endif;
  end;
  return found;
end;

function FreeHazard() : 0..HAZARDS;
var found : 0..HAZARDS;
begin
  found := HAZARDS;
  for h : Hazard do
    if hazard[h].state = Free then found := h; endif;
  end;
  return found;
end;

function HeadStalled() : boolean;
var l : Line;
begin
  l := intake[0].line;
  return PendingMatch(l) | HazardMatch(l) | FreeEntry() = ENTRIES
         | (intake[0].kind = WriteBack & FreeHazard() = HAZARDS)
         | !PipeFree(l);
end;

-- a repeat or an eviction's write goes ahead of the intake head
function RepeatCandidate() : 0..ENTRIES;
var found : 0..ENTRIES;
begin
  found := ENTRIES;
  for e : Entry do
    if pend[e].active & PipeFree(pend[e].line)
       & ((pend[e].phase = Parked & pend[e].repeat)
          | (pend[e].kind = Eviction & pend[e].phase = GrantReady)) then
      found := e;
    endif;
  end;
  return found;
end;

procedure Enter(var next : Pass; e : Entry; k : PassKind);
begin
  undefine next;
  next.valid := true;
  next.kind := k;
  next.entry := e;
  next.line := pend[e].line;
  next.write := false;
  pend[e].phase := InPipe;
  pend[e].repeat := false;
end;

procedure Cycle4(var next : Pass);
var e : 0..ENTRIES;
    h : 0..HAZARDS;
begin
  lastAllocated := ENTRIES;
  e := RepeatCandidate();
  if e != ENTRIES then
    if pend[e].kind = Eviction then
      Enter(next, e, EvictWrite);
    else
      Enter(next, e, Lookup);
    endif;
    return;
  endif;
  if intakeCount = 0 then return; endif;
  if HeadStalled() then return; endif;

  e := FreeEntry();
  pend[e].active := true;
  pend[e].line := intake[0].line;
  pend[e].kind := intake[0].kind;
  pend[e].toSend := 0;
  pend[e].inFlight := 0;
  pend[e].counter := 0;
  pend[e].repeat := false;
  if intake[0].kind = WriteBack & !HAZARD_TAKEN_AT_DECISION then
    h := FreeHazard();
    hazard[h].state := Reserved;
    hazard[h].line := intake[0].line;
    pend[e].hazard := h;
  endif;
  Enter(next, e, Lookup);
  lastAllocated := e;

  for i : 0..INTAKE-1 do
    if i + 1 < INTAKE then
      intake[i] := intake[i + 1];
    else
      undefine intake[i];
    endif;
  end;
  intakeCount := intakeCount - 1;
end;

-- cycle 7: the decision, written in cycle 8

procedure Decide(snoops : Count);
var e : Entry;
    l : Line;
    hit : 0..WAYS;
    free : 0..WAYS;
    victim : 0..WAYS;
    w : Way;
    h : 0..HAZARDS;
begin
  alias p : stage[7] do
  e := p.entry;
  l := p.line;
  hit := WAYS;
  free := WAYS;
  for i : Way do
    if p.snapshot[i].valid & p.snapshot[i].line = l then hit := i; endif;
    if !p.snapshot[i].valid then free := i; endif;
  end;

  if p.kind = EvictWrite then
    assert hit != WAYS "victim missing";
    p.write := true;
    p.way := hit;
    p.newWay.valid := false;
    return;
  endif;

  switch pend[e].kind
  case WriteBack:
    if hit != WAYS then
      p.write := true;
      p.way := hit;
      p.newWay.valid := false;
      if HAZARD_TAKEN_AT_DECISION then
        h := FreeHazard();
        assert h != HAZARDS "hazard table overflow";
        hazard[h].state := Reserved;
        hazard[h].line := l;
        pend[e].hazard := h;
      endif;
    elsif !HAZARD_TAKEN_AT_DECISION then
      -- WbCancel gives the reservation back
      undefine hazard[pend[e].hazard];
      hazard[pend[e].hazard].state := Free;
      undefine pend[e].hazard;
    endif;
    pend[e].phase := GrantReady;

  case Read:
    if hit != WAYS then
      p.write := true;
      p.way := hit;
      p.newWay := p.snapshot[hit];
      pend[e].toSend := snoops;
      pend[e].counter := snoops;
      if snoops = 0 then
        pend[e].phase := GrantReady;
      else
        pend[e].phase := Snooping;
      endif;
    elsif free != WAYS then
      p.write := true;
      p.way := free;
      p.newWay.valid := true;
      p.newWay.line := l;
      pend[e].phase := GrantReady;
    else
      pend[e].phase := Parked;
      victim := WAYS;
      w := victimPointer[SetOf(l)];
      for i : Way do
        if victim = WAYS & !LineHeld(p.snapshot[w].line) then
          victim := w;
        endif;
        w := (w + 1) % WAYS;
      end;
      if victim != WAYS & !pend[ReservedEntry()].active then
        victimPointer[SetOf(l)] := (victim + 1) % WAYS;
        pend[ReservedEntry()].active := true;
        pend[ReservedEntry()].line := p.snapshot[victim].line;
        pend[ReservedEntry()].kind := Eviction;
        pend[ReservedEntry()].phase := Snooping;
        -- a victim has at least one holder to snoop
        pend[ReservedEntry()].toSend := SNOOPS;
        pend[ReservedEntry()].counter := SNOOPS;
        pend[ReservedEntry()].inFlight := 0;
        pend[ReservedEntry()].repeat := false;
      endif;
    endif;
  endswitch;
  endalias;
end;

-- one clock edge

procedure Clock(snoops : Count);
var e : Entry;
    next : Pass;
begin
  -- single-port banks: a read in cycle 5 and a write in cycle 8
  if stage[5].valid & stage[8].valid & stage[8].write then
    assert BankOf(SetOf(stage[5].line)) != BankOf(SetOf(stage[8].line)) "bank read and write in one cycle";
  endif;
  if stage[5].valid then
    for n : 6..8 do
      assert !(stage[n].valid & SetOf(stage[n].line) = SetOf(stage[5].line)) "read of a set with a write pending";
    end;
  endif;

  -- cycle 8
  if stage[8].valid then
    e := stage[8].entry;
    if stage[8].write then
      dir[SetOf(stage[8].line)][stage[8].way] := stage[8].newWay;
      if !stage[8].newWay.valid then
        undefine dir[SetOf(stage[8].line)][stage[8].way];
        dir[SetOf(stage[8].line)][stage[8].way].valid := false;
      endif;
    endif;
    if stage[8].kind = EvictWrite then
      CloseEntry(e);
    endif;
  endif;

  -- cycle 7, then cycle 4, which sees the decision of cycle 7
  if stage[7].valid then Decide(snoops); endif;
  undefine next;
  next.valid := false;
  Cycle4(next);

  stage[8] := stage[7];
  stage[7] := stage[6];
  stage[6] := stage[5];
  stage[5] := next;
  if stage[5].valid then
    stage[5].snapshot := dir[SetOf(stage[5].line)];
  endif;
end;

procedure Respond(lane : LaneInput);
var e : Entry;
    h : Hazard;
begin
  if lane = 0 then return; endif;
  if lane <= ENTRIES then
    e := lane - 1;
    assert pend[e].counter > 0 "acknowledgment counter underflow";
    pend[e].counter := pend[e].counter - 1;
    pend[e].inFlight := pend[e].inFlight - 1;
  else
    h := lane - ENTRIES - 1;
    undefine hazard[h];
    hazard[h].state := Free;
  endif;
end;

function LaneLegal(a : LaneInput; b : LaneInput) : boolean;
var need : 0..2;
begin
  if a = 0 then return true; endif;
  if a <= ENTRIES then
    need := 1;
    if b = a then need := 2; endif;
    return pend[a - 1].active & pend[a - 1].inFlight >= need;
  endif;
  return hazard[a - ENTRIES - 1].state = Written & a != b;
end;

-- round-robin pickers
function PickFrom(start : Entry; snoop : boolean) : 0..ENTRIES;
var e : Entry;
    found : 0..ENTRIES;
begin
  found := ENTRIES;
  e := start;
  for i : Entry do
    if found = ENTRIES & pend[e].active then
      if snoop & pend[e].phase = Snooping & pend[e].toSend > 0 then found := e; endif;
      if !snoop & pend[e].phase = GrantReady & pend[e].kind != Eviction then found := e; endif;
    endif;
    e := (e + 1) % ENTRIES;
  end;
  return found;
end;

procedure Snooped(e : Entry);
begin
  if pend[e].active & pend[e].phase = Snooping & pend[e].toSend = 0 & pend[e].counter = 0 then
    pend[e].phase := GrantReady;
  endif;
end;

startstate
begin
  undefine intake;
  intakeCount := 0;
  undefine pend;
  for e : Entry do pend[e].active := false; end;
  undefine hazard;
  for h : Hazard do hazard[h].state := Free; end;
  undefine dir;
  for s : Set do
    for w : Way do dir[s][w].valid := false; end;
    victimPointer[s] := 0;
  end;
  undefine stage;
  for n : 5..8 do stage[n].valid := false; end;
  lastAllocated := ENTRIES;
  snoopPointer := 0;
  grantPointer := 0;
end;

procedure Step(lane0 : LaneInput; lane1 : LaneInput; snooped : boolean;
               arrival : Arrival; credit : Credit);
var snoopPick : 0..ENTRIES;
    grantPick : 0..ENTRIES;
    snoops : Count;
begin
  snoops := 0;
  if snooped then snoops := SNOOPS; endif;
  snoopPick := ENTRIES;
  grantPick := ENTRIES;
  if credit % 2 = 1 then snoopPick := PickFrom(snoopPointer, true); endif;
  if credit / 2 = 1 then grantPick := PickFrom(grantPointer, false); endif;

  -- mesh inputs land first, the pipeline then moves
  Respond(lane0);
  Respond(lane1);

  if grantPick != ENTRIES then
    if pend[grantPick].kind = WriteBack & !isundefined(pend[grantPick].hazard) then
      hazard[pend[grantPick].hazard].state := Written;
    endif;
    CloseEntry(grantPick);
    grantPointer := (grantPick + 1) % ENTRIES;
  endif;

  if snoopPick != ENTRIES then
    pend[snoopPick].toSend := pend[snoopPick].toSend - 1;
    pend[snoopPick].inFlight := pend[snoopPick].inFlight + 1;
    snoopPointer := (snoopPick + 1) % ENTRIES;
  endif;
  for e : Entry do Snooped(e); end;

  Clock(snoops);
  for e : Entry do Snooped(e); end;

  if arrival != 0 then
    intake[intakeCount].line := (arrival - 1) / 2;
    if (arrival - 1) % 2 = 0 then
      intake[intakeCount].kind := Read;
    else
      intake[intakeCount].kind := WriteBack;
    endif;
    intakeCount := intakeCount + 1;
  endif;
end;

function Idle() : boolean;
begin
  return intakeCount = 0
         & (forall e : Entry do !pend[e].active end)
         & (forall n : 5..8 do !stage[n].valid end);
end;

-- credit: bit 0 an SNP credit, bit 1 an RSP-out credit
-- snooped: the decision in cycle 7 snoops SNOOPS cores, or none
ruleset lane0 : LaneInput; lane1 : LaneInput; snooped : boolean; arrival : Arrival;
        credit : Credit do
  rule "clock"
    lane0 <= lane1
    & (!snooped | stage[7].valid)
    & (arrival = 0 | intakeCount < INTAKE)
    & LaneLegal(lane0, lane1) & LaneLegal(lane1, lane0)
    & (credit % 2 = 0 | PickFrom(snoopPointer, true) != ENTRIES)
    & (credit / 2 = 0 | PickFrom(grantPointer, false) != ENTRIES)
  ==>
  begin
    Step(lane0, lane1, snooped, arrival, credit);
  end;
end;

-- every request is granted: with no new requests, every credit given and
-- every answer on the first free lane, the slice drains within DRAIN_LIMIT
rule "drain" !Idle() ==>
var cycles : 0..DRAIN_LIMIT;
    lanes : array [0..1] of LaneInput;
    credit : Credit;
    k : 0..2;
begin
  cycles := 0;
  while !Idle() & cycles < DRAIN_LIMIT do
    lanes[0] := 0;
    lanes[1] := 0;
    k := 0;
    for e : Entry do
      for i : 1..SNOOPS do
        if k < 2 & pend[e].active & pend[e].inFlight >= i then
          lanes[k] := e + 1;
          k := k + 1;
        endif;
      end;
    end;
    for h : Hazard do
      if k < 2 & hazard[h].state = Written then
        lanes[k] := ENTRIES + h + 1;
        k := k + 1;
      endif;
    end;
    credit := 0;
    if PickFrom(snoopPointer, true) != ENTRIES then credit := credit + 1; endif;
    if PickFrom(grantPointer, false) != ENTRIES then credit := credit + 2; endif;
    Step(lanes[0], lanes[1], false, 0, credit);
    cycles := cycles + 1;
  end;
  assert Idle() "requests not granted within DRAIN_LIMIT cycles";
end;

invariant "one transaction per line"
  forall a : Entry do forall b : Entry do
    a = b | !pend[a].active | !pend[b].active | pend[a].line != pend[b].line
  end end;

invariant "no read beside a writeback hazard"
  forall e : Entry do forall h : Hazard do
    !(pend[e].active & pend[e].kind = Read & hazard[h].state != Free & hazard[h].line = pend[e].line)
  end end;

invariant "one way a line"
  forall s : Set do forall a : Way do forall b : Way do
    a = b | !dir[s][a].valid | !dir[s][b].valid | dir[s][a].line != dir[s][b].line
  end end end;
