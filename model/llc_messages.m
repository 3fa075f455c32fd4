-- LLC message protocol

const
  REQUEST_CREDITS: 2;
  RESPONSE_CREDITS: 2;
  STAGING_LINES: 2;
  RESPONSE_QUEUE: 2 * STAGING_LINES;
  OUTGOING_LINES: 2;
  MERGE_LIMIT: 1;

type
  Region: scalarset(2);
  LineIndex: scalarset(STAGING_LINES);
  LineCount: 0..STAGING_LINES;
  HalfIndex: 0..1;
  OutgoingIndex: 0..OUTGOING_LINES-1;
  OutgoingCount: 0..OUTGOING_LINES;

  -- Both regions map to the shared line. The separate line belongs to a
  -- third region that the filter always holds, and its contents are not
  -- tracked.
  LineNumber: enum { SharedLine, SeparateLine };

  -- One group at a time may be watched, and any group can be the one, so
  -- a lost watched group stands for any lost group.
  Fill: enum { Unwritten, Zero, Slots };
  Half: record
    fill: Fill;
    region: Region;
    watched: boolean;
  end;

  Side: enum { Running, InReset, Clearing };
  Turn: enum { ReadTurn, WriteTurn };
  Op: enum { WriteFirst, WriteSecond, Read };
  ReadKind: enum { GroupRead, MergeRead };

  RequestBeat: record
    op: Op;
    address: LineNumber;
    kind: ReadKind;
    line: LineIndex;
    region: Region;
    merged: boolean;
    data: Half;
  end;

  ResponseBeat: record
    beat: HalfIndex;
    line: LineIndex;
    data: Half;
  end;

  StageState: enum { Free, Sent, HalfFull, Full };
  Staging: record
    state: StageState;
    kind: ReadKind;
    address: LineNumber;
    region: Region;
    first: Half;
    second: Half;
  end;

  -- Every group sits in half 1. Half 0 of a ready line holds what the merge
  -- kept, or the group's own first half.
  OutgoingState: enum { Plain, MergeWait, MergeIssued, Merged };
  OutgoingLine: record
    state: OutgoingState;
    address: LineNumber;
    region: Region;
    watched: boolean;
    first: Half;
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
  groupPending: boolean;
  groupRegion: Region;
  outgoing: array [OutgoingIndex] of OutgoingLine;
  outgoingCount: OutgoingCount;
  stage: array [LineIndex] of Staging;
  order: array [0..STAGING_LINES-1] of LineIndex;
  reserved: LineCount;

  -- LLC side
  llc: Side;
  taken: array [0..REQUEST_CREDITS-1] of RequestBeat;
  takenCount: 0..REQUEST_CREDITS;
  expectSecond: boolean;
  memory: array [HalfIndex] of Half;
  memoryWhole: boolean;
  responses: array [0..RESPONSE_QUEUE-1] of ResponseBeat;
  responseCount: 0..RESPONSE_QUEUE;
  responseCredits: 0..RESPONSE_CREDITS;
  requestCreditsOut: 0..REQUEST_CREDITS;

  -- arbitration bookkeeping
  writeOvertaken: 0..2;
  readOvertaken: 0..2;

  -- The filter has held the watched group's region since the group's write
  -- issued. A miss that forgets the region stands for the read that takes
  -- the group, also when it matched by partial tag, and a reset ends the hold.
  watchedHeld: boolean;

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
  groupPending := false;
  undefine groupRegion;
  undefine outgoing;
  outgoingCount := 0;
  for l: LineIndex do
    undefine stage[l];
    stage[l].state := Free;
  end;
  undefine order;
  reserved := 0;
  writeOvertaken := 0;
  readOvertaken := 0;
  watchedHeld := false;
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

function SlotHalf(r: Region; watched: boolean): Half;
var h: Half;
begin
  h.fill := Slots;
  h.region := r;
  h.watched := watched;
  return h;
end;

function ZeroHalf(r: Region): Half;
var h: Half;
begin
  undefine h;
  h.fill := Zero;
  h.region := r;
  return h;
end;

function HoldsOther(h: Half; r: Region): boolean;
begin
  return h.fill = Slots & h.region != r;
end;

-- Every half carries its region's check bits, an empty one included.
function HeaderMatches(h: Half; r: Region): boolean;
begin
  return h.fill != Unwritten & h.region = r;
end;

function LineMatches(first: Half; second: Half; r: Region): boolean;
begin
  return HeaderMatches(first, r) & HeaderMatches(second, r);
end;

function Watched(h: Half): boolean;
begin
  return h.fill = Slots & h.watched;
end;

-- Old entries are taken from half 1 first, where every group starts, so
-- the newest group of a line is in half 1 unless that half is empty.
function NewestHalf(first: Half; second: Half): Half;
begin
  if second.fill = Slots then
    return second;
  end;
  return first;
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

  assert reserved > 0 "response beat without an outstanding read";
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
  end;

  responseCreditsOut := responseCreditsOut + 1;
end;

-- State summaries

function LineReady(o: OutgoingLine): boolean;
begin
  return o.state = Plain | o.state = Merged;
end;

function WriteWaiting(): boolean;
begin
  return outgoingCount > 0 & LineReady(outgoing[0]);
end;

function StagingFree(): boolean;
begin
  return exists l: LineIndex do stage[l].state = Free end;
end;

function StagingEmpty(): boolean;
begin
  return forall l: LineIndex do stage[l].state = Free end;
end;

function MergesOutstanding(): 0..OUTGOING_LINES;
var n: 0..OUTGOING_LINES;
begin
  n := 0;
  for i: OutgoingIndex do
    if i < outgoingCount then
      if outgoing[i].state = MergeIssued then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- The merge unit keeps one merged line in its register until the line's
-- write issues.
function MergeRegisterFree(): boolean;
begin
  return forall i: OutgoingIndex do i < outgoingCount -> outgoing[i].state != Merged end;
end;

-- Merge reads go in close order, within the limit, and only after every
-- earlier line of the same line number has been written.
function MergeSendable(i: OutgoingIndex): boolean;
begin
  if i >= outgoingCount then
    return false;
  end;
  if outgoing[i].state != MergeWait then
    return false;
  end;
  for j: OutgoingIndex do
    if j < i then
      if outgoing[j].state = MergeWait | outgoing[j].address = outgoing[i].address then
        return false;
      end;
    end;
  end;
  return MergesOutstanding() < MERGE_LIMIT;
end;

function MergeReadWaiting(): boolean;
begin
  return exists i: OutgoingIndex do MergeSendable(i) end;
end;

-- A read without a free staging line does not hold the turn.
function ReadWaiting(): boolean;
begin
  return (groupPending | MergeReadWaiting()) & StagingFree();
end;

function ReadsAtLlc(): 0..REQUEST_CREDITS;
var n: 0..REQUEST_CREDITS;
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

function MergeReadsAtLlc(): 0..REQUEST_CREDITS;
var n: 0..REQUEST_CREDITS;
begin
  n := 0;
  for i := 0 to REQUEST_CREDITS-1 do
    if i < takenCount then
      if taken[i].op = Read & taken[i].kind = MergeRead then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function BeatsExpected(): 0..2*STAGING_LINES;
var n: 0..2*STAGING_LINES;
begin
  n := 2 * reserved;
  if reserved > 0 then
    if stage[order[0]].state = HalfFull then
      n := n - 1;
    end;
  end;
  return n;
end;

function WatchedInUse(): boolean;
begin
  for i: OutgoingIndex do
    if i < outgoingCount then
      if outgoing[i].address = SharedLine then
        if outgoing[i].watched then
          return true;
        end;
        if LineReady(outgoing[i]) & Watched(outgoing[i].first) then
          return true;
        end;
      end;
    end;
  end;
  for i := 0 to REQUEST_CREDITS-1 do
    if i < takenCount then
      if taken[i].op != Read & taken[i].address = SharedLine & Watched(taken[i].data) then
        return true;
      end;
    end;
  end;
  for l: LineIndex do
    if stage[l].state != Free & stage[l].kind = MergeRead & stage[l].address = SharedLine then
      if stage[l].state != Sent & Watched(stage[l].first) then
        return true;
      end;
      if stage[l].state = Full & Watched(stage[l].second) then
        return true;
      end;
    end;
  end;
  for i := 0 to RESPONSE_QUEUE-1 do
    if i < responseCount then
      if !isundefined(responses[i].data.fill) & Watched(responses[i].data) then
        return true;
      end;
    end;
  end;
  return Watched(memory[0]) | Watched(memory[1]);
end;

-- The watched group is written or being written, in region r
function WatchedWrittenIn(r: Region): boolean;
begin
  for i := 0 to REQUEST_CREDITS-1 do
    if i < takenCount then
      if taken[i].op = WriteSecond & taken[i].address = SharedLine & Watched(taken[i].data) then
        return taken[i].data.region = r;
      end;
    end;
  end;
  for h: HalfIndex do
    if Watched(memory[h]) then
      return memory[h].region = r;
    end;
  end;
  return false;
end;

function SharedLineQueued(): boolean;
begin
  return exists i: OutgoingIndex do
    i < outgoingCount & outgoing[i].address = SharedLine
  end;
end;

function CreditsInFlight(): boolean;
begin
  return requestCreditsOut > 0 | responseCreditsOut > 0;
end;

function LlcCanAct(): boolean;
begin
  return llc = Running & (takenCount > 0 | (responseCount > 0 & responseCredits > 0));
end;

-- Once traffic stops, credits move first, then the LLC side, then the
-- block. One order is enough, because draining asks only that some path
-- ends quiet, and every other order is also reached while traffic runs.
function LlcMayAct(): boolean;
begin
  return !draining | !CreditsInFlight();
end;

function BlockMayAct(): boolean;
begin
  return !draining | (!CreditsInFlight() & !LlcCanAct());
end;

function BothRunning(): boolean;
begin
  return !resetAsserted & block != InReset & llc = Running;
end;

function CanClose(): boolean;
begin
  return !draining & !resetAsserted & block = Running & outgoingCount < OUTGOING_LINES;
end;

-- STATUS.idle as the register map defines it
function Idle(): boolean;
begin
  return block = Running & outgoingCount = 0 & !groupPending
       & reserved = 0 & StagingEmpty();
end;

function Quiet(): boolean;
begin
  return !resetAsserted & block = Running & llc = Running
       & outgoingCount = 0 & !groupPending & reserved = 0 & StagingEmpty()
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
    undefine memory[h];
    memory[h].fill := Unwritten;
  end;
  memoryWhole := false;
end;

-- Packer closes a group

-- A group that is not full probes the filter and is merged when the probe
-- finds its region or when it closes behind an unwritten line of its line
-- number. The probe changes nothing, and it is answered after every learn
-- of a write that issued before the close. A full group is written without
-- a probe or a read, and its half 0 is not watched, because only the newest
-- half of a line is checked.
procedure CloseGroup(r: Region; watched: boolean; found: boolean; full: boolean);
var o: OutgoingLine;
    behind: boolean;
begin
  undefine o;
  o.address := SharedLine;
  o.region := r;
  o.watched := watched;
  behind := SharedLineQueued();
  cover "group merged behind an unwritten line of its number" behind & !found & !full;
  if (found | behind) & !full then
    o.state := MergeWait;
  else
    o.state := Plain;
    if full then
      o.first := SlotHalf(r, false);
    else
      o.first := ZeroHalf(r);
    end;
  end;
  outgoing[outgoingCount] := o;
  outgoingCount := outgoingCount + 1;
end;

ruleset r: Region; watched: boolean; full: boolean do
  rule "group closes"
    CanClose() & !(watched & WatchedInUse())
  ==>
  begin
    CloseGroup(r, watched, filter[r], full);
  end;
end;

-- The probe can match the other region's partial tag.
ruleset r: Region; other: Region; watched: boolean do
  rule "group probe matches another region's partial tag"
    CanClose() & !(watched & WatchedInUse()) & r != other & filter[other] & !filter[r]
  ==>
  begin
    CloseGroup(r, watched, true, false);
  end;
end;

rule "group of the separate line closes"
  CanClose()
  & forall i: OutgoingIndex do i < outgoingCount -> outgoing[i].address = SharedLine end
==>
var o: OutgoingLine;
begin
  undefine o;
  o.address := SeparateLine;
  o.state := MergeWait;
  outgoing[outgoingCount] := o;
  outgoingCount := outgoingCount + 1;
end;

-- Miss issues a group read

-- The filter raises one group read at a time, and the next miss is looked
-- up only after it has gone.
ruleset r: Region do
  rule "miss matches the filter"
    !draining & !resetAsserted & block = Running & !groupPending
    & filter[r] & StagingFree()
  ==>
  begin
    filter[r] := false;
    if WatchedWrittenIn(r) then
      watchedHeld := false;
    end;
    groupPending := true;
    groupRegion := r;
  end;
end;

-- A partial tag of another region can match, so a read goes out for a
-- region that has no line of its own.
ruleset r: Region; other: Region do
  rule "miss matches another region's partial tag"
    !draining & !resetAsserted & block = Running & !groupPending & r != other
    & filter[other] & !filter[r] & StagingFree()
  ==>
  begin
    filter[other] := false;
    if WatchedWrittenIn(other) then
      watchedHeld := false;
    end;
    groupPending := true;
    groupRegion := r;
  end;
end;

-- Request arbitration

-- A read reserves its staging line when it wins the channel, so staging
-- lines fill in the order of the reads at the pins.
procedure SendRead(line: LineIndex; kind: ReadKind; address: LineNumber; var r: Region);
var b: RequestBeat;
begin
  stage[line].state := Sent;
  stage[line].kind := kind;
  stage[line].address := address;
  if address = SharedLine & kind = MergeRead then
    stage[line].region := r;
  end;
  order[reserved] := line;
  reserved := reserved + 1;
  requestCredits := requestCredits - 1;
  turn := WriteTurn;

  -- count overtakes
  if WriteWaiting() then
    writeOvertaken := writeOvertaken + 1;
  end;
  readOvertaken := 0;

  undefine b;
  b.op := Read;
  b.address := address;
  b.kind := kind;
  b.line := line;
  if address = SharedLine then
    b.region := r;
  end;
  DeliverRequest(b);
end;

ruleset line: LineIndex do
  rule "group read sent"
    block = Running & BlockMayAct() & groupPending & stage[line].state = Free
    & requestCredits >= 1 & (!WriteWaiting() | turn = ReadTurn)
  ==>
  var r: Region;
  begin
    r := groupRegion;
    groupPending := false;
    undefine groupRegion;
    SendRead(line, GroupRead, SharedLine, r);
  end;
end;

-- Group reads go ahead of merge reads.
ruleset i: OutgoingIndex; line: LineIndex do
  rule "merge read sent"
    block = Running & BlockMayAct() & !groupPending & MergeSendable(i)
    & stage[line].state = Free & requestCredits >= 1 & (!WriteWaiting() | turn = ReadTurn)
  ==>
  var r: Region;
  begin
    outgoing[i].state := MergeIssued;
    if outgoing[i].address = SharedLine then
      r := outgoing[i].region;
    else
      undefine r;
    end;
    SendRead(line, MergeRead, outgoing[i].address, r);
  end;
end;

-- The block sends both beats of a line write in consecutive cycles, and
-- nothing else can use the channel in between, so the model sends them in
-- one step. A reset between the beats is the next rule.
function FirstBeat(): RequestBeat;
var b: RequestBeat;
begin
  undefine b;
  b.op := WriteFirst;
  b.address := outgoing[0].address;
  if b.address = SharedLine then
    b.region := outgoing[0].region;
    b.merged := outgoing[0].state = Merged;
    b.data := outgoing[0].first;
  end;
  return b;
end;

function SecondBeat(): RequestBeat;
var b: RequestBeat;
begin
  undefine b;
  b.op := WriteSecond;
  b.address := outgoing[0].address;
  if b.address = SharedLine then
    b.region := outgoing[0].region;
    b.merged := outgoing[0].state = Merged;
    b.data := SlotHalf(outgoing[0].region, outgoing[0].watched);
  end;
  return b;
end;

function WriteMayGo(): boolean;
begin
  return block = Running & BlockMayAct() & WriteWaiting() & requestCredits >= 2
       & (!ReadWaiting() | turn = WriteTurn);
end;

rule "line write sent"
  WriteMayGo()
==>
var first: RequestBeat;
    second: RequestBeat;
begin
  first := FirstBeat();
  second := SecondBeat();

  -- the filter learns the region when the write issues
  if outgoing[0].address = SharedLine then
    filter[outgoing[0].region] := true;
    if outgoing[0].watched then
      watchedHeld := true;
    end;
  end;

  requestCredits := requestCredits - 2;
  turn := ReadTurn;

  -- count overtakes
  if ReadWaiting() then
    readOvertaken := readOvertaken + 1;
  end;
  writeOvertaken := 0;

  -- retire the line from the outgoing queue
  for i: OutgoingIndex do
    if i + 1 < outgoingCount then
      outgoing[i] := outgoing[i+1];
    else
      undefine outgoing[i];
    end;
  end;
  outgoingCount := outgoingCount - 1;

  DeliverRequest(first);
  DeliverRequest(second);
end;

rule "line write torn by reset"
  resetAsserted & WriteMayGo()
==>
var first: RequestBeat;
begin
  first := FirstBeat();
  DeliverRequest(first);
  ResetBlock();
end;

-- LLC performs requests in order

-- A merged write must keep the newest group of the line it replaces when
-- that line is its region's own.
procedure CheckMergedWrite(b: RequestBeat);
begin
  if LineMatches(memory[0], memory[1], b.region) then
    if Watched(NewestHalf(memory[0], memory[1])) then
      assert Watched(b.data) "merged write lost a group of its line";
    end;
  end;
  assert !HoldsOther(b.data, b.region) "merged write holds another region's entries";
end;

-- A plain write of a group that is not full must not replace the newest
-- group of its own region while the filter still holds that group.
procedure CheckPlainWrite(b: RequestBeat);
var newest: Half;
begin
  newest := NewestHalf(memory[0], memory[1]);
  if b.data.fill = Zero & watchedHeld & Watched(newest) then
    assert newest.region != b.region "plain write replaced a group that no read has taken";
    cover "plain write replaces a held group of the other region" newest.region != b.region;
  end;
end;

-- Group reads return no data in the model. Their header check is decided
-- here on the line that the LLC reads, and only the merge data is carried.
procedure ReadLine(b: RequestBeat);
var accepted: boolean;
begin
  assert memoryWhole "read of a torn or unwritten line";
  if b.kind = GroupRead then
    accepted := LineMatches(memory[0], memory[1], b.region);
    if accepted then
      assert !HoldsOther(memory[0], b.region) & !HoldsOther(memory[1], b.region)
        "line installed with another region's entries";
    end;
    cover "line rejected" !accepted;
    cover "line with an empty half installed"
      accepted & (memory[0].fill = Zero | memory[1].fill = Zero);
  end;
end;

rule "LLC performs the oldest request"
  llc = Running & LlcMayAct() & takenCount > 0
==>
var b: RequestBeat;
begin
  b := taken[0];
  if b.op = Read then
    assert responseCount + 2 <= RESPONSE_QUEUE "LLC response queue overflow";
    if b.address = SharedLine then
      ReadLine(b);
    end;
    for h: HalfIndex do
      responses[responseCount].beat := h;
      responses[responseCount].line := b.line;
      if b.address = SharedLine & b.kind = MergeRead then
        responses[responseCount].data := memory[h];
      else
        undefine responses[responseCount].data;
      end;
      responseCount := responseCount + 1;
    end;
  elsif b.address = SharedLine then
    if b.op = WriteFirst then
      if b.merged then
        CheckMergedWrite(b);
      else
        CheckPlainWrite(b);
      end;
      memory[0] := b.data;
      memoryWhole := false;

      -- Only the newest group of a line is checked, so a group that a merge
      -- moved to half 0 is no longer watched.
      if b.merged & memory[0].fill = Slots then
        memory[0].watched := false;
      end;
    else
      memory[1] := b.data;
      memoryWhole := true;
    end;

    -- drop the hold once the watched group has left
    if !WatchedInUse() then
      watchedHeld := false;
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
  llc = Running & LlcMayAct() & responseCount > 0 & responseCredits > 0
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

-- Unpacker frees a group line

ruleset l: LineIndex do
  rule "unpacker takes a line"
    block = Running & BlockMayAct() & stage[l].state = Full & stage[l].kind = GroupRead
  ==>
  begin
    undefine stage[l];
    stage[l].state := Free;
  end;
end;

-- Merge unit builds a line

ruleset l: LineIndex do
  rule "merge unit takes a line"
    block = Running & BlockMayAct() & stage[l].state = Full & stage[l].kind = MergeRead
    & MergeRegisterFree()
  ==>
  var i: OutgoingIndex;
      found: boolean;
      r: Region;
  begin
    -- find the oldest line waiting for merge data
    found := false;
    for j: OutgoingIndex do
      if !found & j < outgoingCount then
        if outgoing[j].state = MergeIssued then
          i := j;
          found := true;
        end;
      end;
    end;
    assert found "merge data without a line waiting for it";
    assert outgoing[i].address = stage[l].address "merge data of another line number";

    if outgoing[i].address = SharedLine then
      r := outgoing[i].region;
      assert stage[l].region = r "merge data read for another region";

      -- An old line that fails the check is discarded, and the group is
      -- written alone.
      if LineMatches(stage[l].first, stage[l].second, r) then
        outgoing[i].first := NewestHalf(stage[l].first, stage[l].second);
      else
        outgoing[i].first := ZeroHalf(r);
      end;
      cover "merge of another region's line rejected"
        !LineMatches(stage[l].first, stage[l].second, r);
      assert !HoldsOther(outgoing[i].first, r) "merged line holds another region's entries";
    end;
    outgoing[i].state := Merged;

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

-- Every state reaches one with no credit in flight and nothing for the LLC
-- side to do by LLC steps alone, so traffic stops only there.
rule "traffic stops"
  !draining & !CreditsInFlight() & !LlcCanAct()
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

invariant "merge limit kept"
  MergesOutstanding() <= MERGE_LIMIT;

invariant "every outstanding merge read has its staging line"
  block = Running ->
    (MergesOutstanding() > 0)
      = exists l: LineIndex do stage[l].state != Free & stage[l].kind = MergeRead end;

invariant "idle only without merges"
  Idle() ->
    MergeReadsAtLlc() = 0 & responseCount = 0
    & forall i: OutgoingIndex do i < outgoingCount -> outgoing[i].state = Plain end;

invariant "clear walk starts clean"
  block = Clearing ->
    requestCredits = REQUEST_CREDITS & responseCreditsOut = 0
    & reserved = 0 & StagingEmpty() & outgoingCount = 0 & !groupPending
    & (forall r: Region do !filter[r] end);

liveness "drains to quiescent"
  !draining | Quiet();

cover "reset with a write half taken"
  resetAsserted & expectSecond;

cover "reset with both reads outstanding"
  resetAsserted & block = Running & reserved = STAGING_LINES;

cover "torn line left in the LLC"
  !memoryWhole & memory[0].fill != Unwritten
  & !(takenCount > 0 & taken[0].op = WriteSecond);

cover "merged line keeps an old group"
  exists i: OutgoingIndex do
    i < outgoingCount & outgoing[i].state = Merged
    & outgoing[i].address = SharedLine & outgoing[i].first.fill = Slots
  end;

cover "merge read, group read and merged write of one line in flight"
  reserved = 2
  & stage[order[0]].kind = MergeRead & stage[order[0]].address = SharedLine
  & stage[order[1]].kind = GroupRead;

cover "group read forgets a region whose merged line waits"
  exists i: OutgoingIndex do
    i < outgoingCount & outgoing[i].address = SharedLine
    & outgoing[i].state = Merged & !filter[outgoing[i].region]
  end;

cover "second group of a line waits for the first write"
  outgoingCount = 2 & outgoing[0].address = SharedLine & outgoing[1].address = SharedLine
  & outgoing[1].state = MergeWait;

cover "merge read waits at the limit"
  outgoingCount = 2 & outgoing[0].state = MergeIssued & outgoing[1].state = MergeWait
  & outgoing[0].address != outgoing[1].address;

cover "merge data waits for the merge register"
  exists l: LineIndex do stage[l].state = Full & stage[l].kind = MergeRead end
  & !MergeRegisterFree();

cover "outgoing queue full of merge lines"
  outgoingCount = OUTGOING_LINES
  & forall i: OutgoingIndex do outgoing[i].state != Plain end;

cover "staging store full with merge data"
  (forall l: LineIndex do stage[l].state != Free end)
  & exists l: LineIndex do stage[l].kind = MergeRead end;

cover "reset with a merge read outstanding"
  resetAsserted & block = Running
  & exists l: LineIndex do stage[l].state = Sent & stage[l].kind = MergeRead end;

cover "reset with merge data half arrived"
  resetAsserted & block = Running
  & exists l: LineIndex do stage[l].state = HalfFull & stage[l].kind = MergeRead end;
