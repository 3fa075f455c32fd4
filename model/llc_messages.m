-- LLC message protocol

const
  REQUEST_CREDITS: 2;
  RESPONSE_CREDITS: 2;
  STAGING_LINES: 2;
  RESPONSE_QUEUE: 2 * STAGING_LINES;

type
  Region: scalarset(2);
  LineIndex: scalarset(STAGING_LINES);
  LineCount: 0..STAGING_LINES;
  HalfIndex: 0..1;

  Fill: enum { Zero, Slots };
  Half: record
    fill: Fill;
    region: Region;
  end;

  Shape: enum { BothHalves, SecondHalfOnly };
  Side: enum { Running, InReset, Clearing };
  Turn: enum { ReadTurn, WriteTurn };
  Op: enum { WriteFirst, WriteSecond, Read };

  RequestBeat: record
    op: Op;
    data: Half;
    line: LineIndex;
  end;

  ResponseBeat: record
    beat: HalfIndex;
    data: Half;
    line: LineIndex;
  end;

  StageState: enum { Free, Queued, Sent, HalfFull, Full };
  Staging: record
    state: StageState;
    region: Region;
    first: Half;
    second: Half;
  end;

  ClosedLine: record
    full: boolean;
    started: boolean;
    region: Region;
    first: Half;
    second: Half;
  end;

var
  resetAsserted: boolean;
  draining: boolean;

  -- block side
  block: Side;
  requestCredits: 0..REQUEST_CREDITS;
  responseCreditsOut: 0..RESPONSE_CREDITS;
  filter: array [Region] of boolean;
  turn: Turn;
  closed: ClosedLine;
  stage: array [LineIndex] of Staging;
  order: array [0..STAGING_LINES-1] of LineIndex;
  reserved: LineCount;
  sent: LineCount;

  -- LLC side
  llc: Side;
  taken: array [0..REQUEST_CREDITS-1] of RequestBeat;
  takenCount: 0..REQUEST_CREDITS;
  expectSecond: boolean;
  memory: array [HalfIndex] of Half;
  responses: array [0..RESPONSE_QUEUE-1] of ResponseBeat;
  responseCount: 0..RESPONSE_QUEUE;
  responseCredits: 0..RESPONSE_CREDITS;
  requestCreditsOut: 0..REQUEST_CREDITS;

  -- arbitration bookkeeping
  writeOvertaken: 0..2;
  readOvertaken: 0..2;

-- Reset helpers

procedure ResetBlock();
begin
  block := InReset;
  requestCredits := REQUEST_CREDITS;
  responseCreditsOut := 0;
  for r: Region do
    filter[r] := false;
  end;
  turn := ReadTurn;
  undefine closed;
  closed.full := false;
  for l: LineIndex do
    undefine stage[l];
    stage[l].state := Free;
  end;
  undefine order;
  reserved := 0;
  sent := 0;
  writeOvertaken := 0;
  readOvertaken := 0;
end;

procedure ResetLlc();
begin
  llc := InReset;
  undefine taken;
  takenCount := 0;
  expectSecond := false;
  undefine responses;
  responseCount := 0;
  responseCredits := RESPONSE_CREDITS;
  requestCreditsOut := 0;
end;

-- Line contents

function SlotHalf(r: Region): Half;
var h: Half;
begin
  h.fill := Slots;
  h.region := r;
  return h;
end;

function ZeroHalf(): Half;
var h: Half;
begin
  undefine h;
  h.fill := Zero;
  return h;
end;

function HoldsOther(h: Half; r: Region): boolean;
begin
  return h.fill = Slots & h.region != r;
end;

-- Compare check bits only in a half with slots, because an empty half is
-- sent as zeros and its check field says nothing.
function HeaderMatches(h: Half; r: Region): boolean;
begin
  return h.fill = Zero | h.region = r;
end;

-- Channel delivery

procedure DeliverRequest(b: RequestBeat);
begin
  if llc != Running then
    assert resetAsserted "request beat while the LLC side is in reset";
    return;
  end;

  assert takenCount < REQUEST_CREDITS "request beat without a credit";
  if expectSecond then
    assert b.op = WriteSecond "write beats not consecutive";
  else
    assert b.op != WriteSecond "second write beat without a first";
  end;
  expectSecond := b.op = WriteFirst;
  taken[takenCount] := b;
  takenCount := takenCount + 1;
end;

procedure DeliverResponse(b: ResponseBeat);
var line: LineIndex;
begin
  if block != Running then
    assert resetAsserted & block = InReset "response beat while the block is in reset or clearing";
    return;
  end;

  assert sent > 0 "response beat without an outstanding read";
  line := order[0];
  assert b.line = line "response beat for another read";

  if stage[line].state = Sent then
    assert b.beat = 0 "second beat before the first";
    stage[line].first := b.data;
    stage[line].state := HalfFull;
  else
    assert stage[line].state = HalfFull "response beat into a line that is not waiting";
    assert b.beat = 1 "first beat twice";
    stage[line].second := b.data;
    stage[line].state := Full;

    -- retire the read from the order queue
    for i := 0 to STAGING_LINES-1 do
      if i + 1 < reserved then
        order[i] := order[i+1];
      else
        undefine order[i];
      end;
    end;
    reserved := reserved - 1;
    sent := sent - 1;
  end;

  responseCreditsOut := responseCreditsOut + 1;
end;

-- State summaries

function WriteHalfSent(): boolean;
begin
  return closed.full & closed.started;
end;

function ReadWaiting(): boolean;
begin
  return reserved > sent;
end;

function StagingEmpty(): boolean;
begin
  return forall l: LineIndex do stage[l].state = Free end;
end;

function ReadsAtLlc(): 0..8;
var n: 0..8;
begin
  n := 0;
  for i := 0 to REQUEST_CREDITS-1 do
    if i < takenCount then
      if taken[i].op = Read then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function BeatsExpected(): 0..8;
var n: 0..8;
begin
  n := 2 * sent;
  if sent > 0 then
    if stage[order[0]].state = HalfFull then
      n := n - 1;
    end;
  end;
  return n;
end;

function BothRunning(): boolean;
begin
  return !resetAsserted & block != InReset & llc = Running;
end;

function Quiet(): boolean;
begin
  return !resetAsserted & block = Running & llc = Running
       & !closed.full & reserved = 0 & StagingEmpty()
       & takenCount = 0 & responseCount = 0 & !expectSecond
       & requestCreditsOut = 0 & responseCreditsOut = 0;
end;

startstate "after reset"
begin
  resetAsserted := false;
  draining := false;
  ResetBlock();
  block := Running;
  ResetLlc();
  llc := Running;
  for h: HalfIndex do
    memory[h] := ZeroHalf();
  end;
end;

-- Packer closes a group

ruleset r: Region; s: Shape do
  rule "group closes"
    !draining & !resetAsserted & block = Running & !closed.full
  ==>
  begin
    closed.full := true;
    closed.started := false;
    closed.region := r;
    closed.second := SlotHalf(r);
    if s = BothHalves then
      closed.first := SlotHalf(r);
    else
      closed.first := ZeroHalf();
    end;
  end;
end;

-- Miss issues a group read

procedure IssueRead(r: Region; line: LineIndex);
begin
  stage[line].state := Queued;
  stage[line].region := r;
  order[reserved] := line;
  reserved := reserved + 1;
end;

ruleset r: Region; line: LineIndex do
  rule "miss matches the filter"
    !draining & !resetAsserted & block = Running & filter[r] & stage[line].state = Free
  ==>
  begin
    filter[r] := false;
    IssueRead(r, line);
  end;
end;

-- A partial tag of another region can match, so a read goes out for a
-- region that has no line of its own.
ruleset r: Region; other: Region; line: LineIndex do
  rule "miss matches another region's partial tag"
    !draining & !resetAsserted & block = Running & r != other
    & filter[other] & !filter[r] & stage[line].state = Free
  ==>
  begin
    filter[other] := false;
    IssueRead(r, line);
  end;
end;

-- Request arbitration

rule "read request sent"
  block = Running & ReadWaiting() & !WriteHalfSent() & requestCredits >= 1
  & (!closed.full | turn = ReadTurn)
==>
var b: RequestBeat;
begin
  b.op := Read;
  undefine b.data;
  b.line := order[sent];
  stage[b.line].state := Sent;
  sent := sent + 1;
  requestCredits := requestCredits - 1;
  turn := WriteTurn;

  -- count overtakes
  if closed.full then
    writeOvertaken := writeOvertaken + 1;
  end;
  readOvertaken := 0;

  DeliverRequest(b);
end;

rule "write first beat sent"
  block = Running & closed.full & !closed.started & requestCredits >= 2
  & (!ReadWaiting() | turn = WriteTurn)
==>
var b: RequestBeat;
begin
  b.op := WriteFirst;
  b.data := closed.first;
  undefine b.line;
  closed.started := true;
  requestCredits := requestCredits - 1;
  filter[closed.region] := true;
  turn := ReadTurn;

  -- count overtakes
  if ReadWaiting() then
    readOvertaken := readOvertaken + 1;
  end;
  writeOvertaken := 0;

  DeliverRequest(b);
end;

rule "write second beat sent"
  block = Running & WriteHalfSent()
==>
var b: RequestBeat;
begin
  b.op := WriteSecond;
  b.data := closed.second;
  undefine b.line;
  requestCredits := requestCredits - 1;
  undefine closed;
  closed.full := false;
  DeliverRequest(b);
end;

-- LLC performs requests in order

rule "LLC performs the oldest request"
  llc = Running & takenCount > 0
==>
var b: RequestBeat;
begin
  b := taken[0];
  if b.op = WriteFirst then
    memory[0] := b.data;
  elsif b.op = WriteSecond then
    memory[1] := b.data;
  else
    assert responseCount + 2 <= RESPONSE_QUEUE "LLC response queue overflow";
    for h: HalfIndex do
      responses[responseCount].beat := h;
      responses[responseCount].data := memory[h];
      responses[responseCount].line := b.line;
      responseCount := responseCount + 1;
    end;
  end;

  -- pop and return the credit
  for i := 0 to REQUEST_CREDITS-1 do
    if i + 1 < takenCount then
      taken[i] := taken[i+1];
    else
      undefine taken[i];
    end;
  end;
  takenCount := takenCount - 1;
  requestCreditsOut := requestCreditsOut + 1;
end;

rule "LLC sends a response beat"
  llc = Running & responseCount > 0 & responseCredits > 0
==>
var b: ResponseBeat;
begin
  b := responses[0];
  for i := 0 to RESPONSE_QUEUE-1 do
    if i + 1 < responseCount then
      responses[i] := responses[i+1];
    else
      undefine responses[i];
    end;
  end;
  responseCount := responseCount - 1;
  responseCredits := responseCredits - 1;
  DeliverResponse(b);
end;

-- Credit returns

rule "request credit reaches the block"
  requestCreditsOut > 0
==>
begin
  requestCreditsOut := requestCreditsOut - 1;
  if block = Running then
    assert requestCredits < REQUEST_CREDITS "request credit beyond the depth";
    requestCredits := requestCredits + 1;
  else
    assert resetAsserted & block = InReset "request credit while the block is in reset or clearing";
  end;
end;

rule "response credit reaches the LLC"
  responseCreditsOut > 0
==>
begin
  responseCreditsOut := responseCreditsOut - 1;
  if llc = Running then
    assert responseCredits < RESPONSE_CREDITS "response credit beyond the depth";
    responseCredits := responseCredits + 1;
  else
    assert resetAsserted "response credit while the LLC side is in reset";
  end;
end;

-- Unpacker takes a full line

ruleset l: LineIndex do
  rule "unpacker takes a line"
    block = Running & stage[l].state = Full
  ==>
  var r: Region;
      accepted: boolean;
  begin
    r := stage[l].region;
    accepted := HeaderMatches(stage[l].first, r) & HeaderMatches(stage[l].second, r);

    if accepted then
      assert !HoldsOther(stage[l].first, r) & !HoldsOther(stage[l].second, r)
        "line installed with another region's entries";
    else
      assert HoldsOther(stage[l].first, r) | HoldsOther(stage[l].second, r)
        "line rejected although it holds only this region's entries";
    end;

    undefine stage[l];
    stage[l].state := Free;
  end;
end;

-- Core reset

rule "core reset asserted"
  !draining & !resetAsserted
==>
begin
  resetAsserted := true;
end;

rule "block enters reset"
  resetAsserted & block != InReset
==>
begin
  ResetBlock();
end;

rule "LLC side enters reset"
  resetAsserted & llc != InReset
==>
begin
  ResetLlc();
end;

rule "core reset released"
  resetAsserted & block = InReset & llc = InReset
==>
begin
  resetAsserted := false;
end;

rule "block leaves reset"
  !resetAsserted & block = InReset
==>
begin
  block := Clearing;
end;

-- The block must not take traffic before the LLC side can, because its
-- first request would otherwise meet an LLC side that is still in reset.
rule "clear walk ends"
  block = Clearing & llc = Running
==>
begin
  block := Running;
end;

rule "LLC side leaves reset"
  !resetAsserted & llc = InReset
==>
begin
  llc := Running;
end;

-- Traffic stops

rule "traffic stops"
  !draining
==>
begin
  draining := true;
end;

rule "quiescent"
  draining & Quiet()
==>
begin
end;

-- Properties

invariant "request credits within depth"
  requestCredits <= REQUEST_CREDITS & requestCreditsOut <= REQUEST_CREDITS;

invariant "response credits within depth"
  responseCredits <= RESPONSE_CREDITS & responseCreditsOut <= RESPONSE_CREDITS;

invariant "request credits conserved"
  BothRunning() ->
    requestCredits + requestCreditsOut + takenCount = REQUEST_CREDITS;

invariant "response credits conserved"
  BothRunning() ->
    responseCredits + responseCreditsOut = RESPONSE_CREDITS;

invariant "every beat the LLC owes has a staging line"
  BothRunning() ->
    2 * ReadsAtLlc() + responseCount = BeatsExpected();

invariant "waiting write overtaken at most once"
  writeOvertaken <= 1;

invariant "waiting read overtaken at most once"
  readOvertaken <= 1;

invariant "clear walk starts clean"
  block = Clearing ->
    requestCredits = REQUEST_CREDITS & responseCreditsOut = 0
    & reserved = 0 & StagingEmpty() & !closed.full
    & (forall r: Region do !filter[r] end);

liveness "drains to quiescent"
  draining & Quiet();

cover "line rejected"
  exists l: LineIndex do
    stage[l].state = Full
    & (HoldsOther(stage[l].first, stage[l].region) | HoldsOther(stage[l].second, stage[l].region))
  end;

cover "line with an empty half installed"
  exists l: LineIndex do
    stage[l].state = Full
    & (stage[l].first.fill = Zero | stage[l].second.fill = Zero)
    & !HoldsOther(stage[l].first, stage[l].region) & !HoldsOther(stage[l].second, stage[l].region)
  end;

cover "reset with a write half taken"
  resetAsserted & expectSecond;

cover "reset with both reads outstanding"
  resetAsserted & block = Running & sent = STAGING_LINES;

cover "torn line left in the LLC"
  memory[0].fill = Slots & memory[1].fill = Slots & memory[0].region != memory[1].region;
