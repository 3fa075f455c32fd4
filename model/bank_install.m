-- Bank install pipeline

const
  DROP_BOUND: 4;

  -- Without lookups an entry writes by its fourth cycle in the buffer,
  -- after the older entry's two accesses and its own read.
  UNBLOCKED_WAIT: 3;

type
  Way: 0..1;
  Slot: 0..1;
  Tag: 0..1;
  Offset: 0..1;
  Fields: 0..1;
  Branch: 0..2;
  Age: 0..DROP_BOUND;
  Lookup: enum { NoLookup, ThisSet, OtherSet };

  TagWay: record
    valid: boolean;
    recent: boolean;
    tag: Tag;
  end;

  DataWay: record
    offset: Offset;
    fields: Fields;
  end;

  Row: record
    tags: array [Way] of TagWay;
    data: array [Way] of DataWay;
  end;

  Entry: record
    full: boolean;
    tag: Tag;
    offset: Offset;
    fields: Fields;
    age: Age;
    read: boolean;
    lookups: Age;
  end;

var
  tagMacro: array [Way] of TagWay;
  dataMacro: array [Way] of DataWay;
  tagWriteParity: boolean;
  dataWriteParity: boolean;
  buffer: array [Slot] of Entry;
  held: Row;
  victimReported: boolean;
  entryDropped: boolean;

-- Branch encoding

-- Three branches cover a shared tag with another offset, a shared offset
-- with another tag, and a third branch that forces a victim.
function BranchTag(b: Branch): Tag;
begin
  if b = 2 then return 1; else return 0; end;
end;

function BranchOffset(b: Branch): Offset;
begin
  if b = 1 then return 1; else return 0; end;
end;

-- Row helpers

function CurrentRow(): Row;
var r: Row;
begin
  r.tags := tagMacro;
  r.data := dataMacro;
  return r;
end;

function Holds(r: Row; w: Way; t: Tag; o: Offset): boolean;
begin
  return r.tags[w].valid & r.tags[w].tag = t & r.data[w].offset = o;
end;

function SameWay(a: Row; b: Row; w: Way): boolean;
begin
  if a.tags[w].valid != b.tags[w].valid | a.tags[w].recent != b.tags[w].recent then
    return false;
  end;
  if !a.tags[w].valid then
    return true;
  end;
  return a.tags[w].tag = b.tags[w].tag
       & a.data[w].offset = b.data[w].offset
       & a.data[w].fields = b.data[w].fields;
end;

function SameRow(a: Row; b: Row): boolean;
begin
  return forall w: Way do SameWay(a, b, w) end;
end;

function Contains(r: Row; t: Tag; o: Offset; f: Fields): boolean;
begin
  return exists w: Way do Holds(r, w, t, o) & r.data[w].fields = f end;
end;

-- Choose the way of the same branch, else an invalid way, else the way
-- whose recent bit is clear.
function ChooseWay(r: Row; t: Tag; o: Offset): Way;
begin
  for w: Way do
    if Holds(r, w, t, o) then
      return w;
    end;
  end;
  for w: Way do
    if !r.tags[w].valid then
      return w;
    end;
  end;
  for w: Way do
    if !r.tags[w].recent then
      return w;
    end;
  end;
  error "both valid ways marked recent";
end;

-- Buffer helpers

procedure ClearSlot(s: Slot);
begin
  undefine buffer[s];
  buffer[s].full := false;
end;

procedure PopOldest();
begin
  if buffer[1].full then
    buffer[0] := buffer[1];
  else
    ClearSlot(0);
  end;
  ClearSlot(1);
end;

function Waiting(): 0..2;
var n: 0..2;
begin
  n := 0;
  for s: Slot do
    if buffer[s].full then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Port actions

procedure LookupRead(target: Lookup);
begin
  if target = ThisSet then
    assert tagWriteParity = dataWriteParity "lookup read a set whose tag and data rows differ in age";
  end;

  for s: Slot do
    if buffer[s].full then
      buffer[s].lookups := buffer[s].lookups + 1;
    end;
  end;
end;

procedure InstallRead();
begin
  held := CurrentRow();
  buffer[0].read := true;
end;

procedure InstallWrite();
var now: Row;
    next: Row;
    w: Way;
    e: Entry;
    victim: boolean;
begin
  e := buffer[0];
  now := CurrentRow();
  assert SameRow(held, now) "set written between the install's read and write";

  -- merge into the held row
  next := held;
  w := ChooseWay(held, e.tag, e.offset);
  victim := held.tags[w].valid & !Holds(held, w, e.tag, e.offset);
  next.tags[w].valid := true;
  next.tags[w].tag := e.tag;
  next.data[w].offset := e.offset;
  next.data[w].fields := e.fields;
  for v: Way do
    next.tags[v].recent := v = w;
  end;

  -- check the reported victim
  assert Contains(next, e.tag, e.offset, e.fields) "installed entry missing";
  for v: Way do
    if now.tags[v].valid then
      assert Contains(next, now.tags[v].tag, now.data[v].offset, now.data[v].fields)
           | (now.tags[v].tag = e.tag & now.data[v].offset = e.offset)
           | (victim & v = w)
        "valid entry lost without a victim";
    end;
  end;
  if victim then
    assert now.tags[w].valid "victim from an invalid way";
    assert !Contains(next, now.tags[w].tag, now.data[w].offset, now.data[w].fields) "victim still stored";
  end;

  victimReported := victim;

  -- write both macros
  tagMacro := next.tags;
  tagWriteParity := !tagWriteParity;
  dataMacro := next.data;
  dataWriteParity := !dataWriteParity;

  undefine held;
  PopOldest();
end;

-- Ageing and the drop bound

procedure AgeEntries();
begin
  for s: Slot do
    if buffer[s].full then
      buffer[s].age := buffer[s].age + 1;
    end;
  end;

  -- An entry is dropped at the bound even after its read, because lookups
  -- can defer its write without limit.
  for s: Slot do
    if buffer[s].full then
      if buffer[s].age = DROP_BOUND then
        assert buffer[s].lookups > 0 "entry dropped although no lookup took the port";
        assert buffer[s].lookups >= DROP_BOUND - UNBLOCKED_WAIT
          "entry dropped although lookups took too few cycles";
        entryDropped := true;
        if s = 0 & buffer[0].read then
          undefine held;
        end;
        ClearSlot(s);
      end;
    end;
  end;

  if !buffer[0].full & buffer[1].full then
    buffer[0] := buffer[1];
    ClearSlot(1);
  end;
end;

startstate "after the clear walk"
begin
  for w: Way do
    undefine tagMacro[w];
    tagMacro[w].valid := false;
    tagMacro[w].recent := false;
    undefine dataMacro[w];
  end;
  tagWriteParity := false;
  dataWriteParity := false;
  for s: Slot do
    ClearSlot(s);
  end;
  undefine held;
  victimReported := false;
  entryDropped := false;
end;

-- One clock cycle

ruleset lookup: Lookup; take: boolean; b: Branch; f: Fields do
  rule "cycle"
    (take | (b = 0 & f = 0)) & (!take | Waiting() < 2)
  ==>
  var arrived: Slot;
  begin
    victimReported := false;
    entryDropped := false;

    -- grant the macro port
    if lookup != NoLookup then
      LookupRead(lookup);
    elsif buffer[0].full & buffer[0].read then
      InstallWrite();
    elsif buffer[0].full then
      InstallRead();
    end;

    AgeEntries();

    -- take the lane's entry
    if take then
      if buffer[0].full then
        arrived := 1;
      else
        arrived := 0;
      end;
      buffer[arrived].full := true;
      buffer[arrived].tag := BranchTag(b);
      buffer[arrived].offset := BranchOffset(b);
      buffer[arrived].fields := f;
      buffer[arrived].age := 0;
      buffer[arrived].read := false;
      buffer[arrived].lookups := 0;
    end;
  end;
end;

-- Properties

invariant "same branch never in both ways"
  !(tagMacro[0].valid & tagMacro[1].valid
    & tagMacro[0].tag = tagMacro[1].tag
    & dataMacro[0].offset = dataMacro[1].offset);

invariant "two valid ways have one recent bit"
  (tagMacro[0].valid & tagMacro[1].valid) -> tagMacro[0].recent != tagMacro[1].recent;

invariant "tag and data rows written together"
  tagWriteParity = dataWriteParity;

invariant "buffer kept in order"
  buffer[1].full -> buffer[0].full;

invariant "only the oldest entry holds a read"
  buffer[1].full -> !buffer[1].read;

invariant "entries leave within the bound"
  forall s: Slot do buffer[s].full -> buffer[s].age < DROP_BOUND end;

liveness "buffer drains"
  !buffer[0].full;

cover "victim reported"
  victimReported;

cover "entry dropped at the bound"
  entryDropped;

cover "second install to the set waits behind a read"
  buffer[0].full & buffer[0].read & buffer[1].full;

cover "same branch queued twice"
  buffer[0].full & buffer[1].full
  & buffer[0].tag = buffer[1].tag & buffer[0].offset = buffer[1].offset
  & buffer[0].fields != buffer[1].fields;

cover "entry read and then blocked"
  buffer[0].full & buffer[0].read & buffer[0].lookups > 0;
