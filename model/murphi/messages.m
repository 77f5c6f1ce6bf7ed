const
  SLOTS: 2;
  WORDS: 2;
  LINES: 2;                             -- check lines of the page
  TABLE_LINE: 2 * LINES;
  REQUESTS: 3;
  EVICTIONS: 1;
  MIGRATIONS: 1;
  QUEUE_DEPTH: 3;

type
  SlotId: 0..SLOTS-1;
  Id: 0..SLOTS+1;                       -- slots, then the demand fetch and the probe
  Word: 0..WORDS-1;
  Data: 0..2;                           -- check words 0 and 1; table word 1 old line, 2 new line
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  PageLine: 0..LINES-1;
  Line: 0..TABLE_LINE;                  -- old page lines, new page lines, table line
  Page: enum { PageOld, PageNew };
  SlotState: enum { SlotFree, SlotFetching, SlotReady };
  LockState: enum { Unlocked, Queued, Copying };
  SequencerState: enum { SqIdle, SqWaitTable, SqProbe, SqCopy, SqCopyWait, SqTable, SqTableWait, SqUpdate, SqFree };

  LineData: array [Word] of Data;

  Command: record
    write: boolean;
    id: Id;
    data: LineData;
  end;

  Queue: record
    count: QueueCount;
    entry: array [QueueIndex] of Command;
  end;

  Fill: record
    valid: boolean;
    data: LineData;
  end;

  Slot: record
    state: SlotState;
    line: Line;
    data: LineData;
    written: array [Word] of boolean;
    waiting: array [Word] of boolean;
    expected: array [Word] of Data;     -- value the waiting read must return
    dirty: boolean;
    copy: boolean;                      -- a copy waits to retarget the slot
    sequencer: boolean;                 -- completion owed to the sequencer
  end;

var
  memory: array [Line] of LineData;
  queue: array [Line] of Queue;         -- one address stays in order
  fill: array [Id] of Fill;             -- fills of different ids in any order
  slot: array [SlotId] of Slot;

  cache_valid: boolean;
  cache_page: Page;
  demand_outstanding: boolean;
  lock: LockState;
  sequencer: SequencerState;
  old_page: Page;
  copy_line: PageLine;
  sequencer_done: boolean;

  mapped_page: Page;                    -- the mapping that requests must use
  latest: array [PageLine] of LineData; -- last accepted write of each word
  requests_left: 0..REQUESTS;
  evictions_left: 0..EVICTIONS;
  migrations_left: 0..MIGRATIONS;

-- FUNCTIONS
function EntryPage(entry: Data): Page;
begin
  if entry = 2 then
    return PageNew;
  end;
  return PageOld;
end;

function LineOf(page: Page; line: PageLine): Line;
begin
  if page = PageNew then
    return LINES + line;
  end;
  return line;
end;

function Owner(line: Line): 0..SLOTS;
begin
  for s: SlotId do
    if slot[s].state != SlotFree & slot[s].line = line then
      return s;
    end;
  end;
  return SLOTS;
end;

function FreeSlot(): 0..SLOTS;
begin
  for s: SlotId do
    if slot[s].state = SlotFree then
      return s;
    end;
  end;
  return SLOTS;
end;

function QueueFull(line: Line): boolean;
begin
  return queue[line].count = QUEUE_DEPTH;
end;

procedure Send(line: Line; write: boolean; id: Id; data: LineData);
begin
  assert !QueueFull(line) "channel queue overflow";
  queue[line].entry[queue[line].count].write := write;
  queue[line].entry[queue[line].count].id := id;
  if write then
    queue[line].entry[queue[line].count].data := data;
  else
    undefine queue[line].entry[queue[line].count].data;
  end;
  queue[line].count := queue[line].count + 1;
end;

procedure ClearSlot(s: SlotId);
begin
  slot[s].state := SlotFree;
  undefine slot[s].line;
  undefine slot[s].data;
  undefine slot[s].expected;
  for w: Word do
    slot[s].written[w] := false;
    slot[s].waiting[w] := false;
  end;
  slot[s].dirty := false;
  slot[s].copy := false;
  slot[s].sequencer := false;
end;

-- A request can enter the tracker when its line has a slot or a slot is free
-- and the channel can take the fetch.
function CanEnter(line: Line): boolean;
begin
  if Owner(line) < SLOTS then
    return true;
  end;
  return FreeSlot() < SLOTS & !QueueFull(line);
end;

function Enter(line: Line): SlotId;
var
  s: 0..SLOTS;
  nothing: LineData;
begin
  s := Owner(line);
  if s = SLOTS then
    s := FreeSlot();
    slot[s].state := SlotFetching;
    slot[s].line := line;
    undefine nothing;
    Send(line, false, s, nothing);
  end;
  return s;
end;

function WordReady(s: SlotId; w: Word): boolean;
begin
  return slot[s].state = SlotReady | slot[s].written[w];
end;

-- Only the two stalls of the plan, a read or a write of a word with a waiting read
function Stalled(line: Line; w: Word): boolean;
var
  s: 0..SLOTS;
begin
  s := Owner(line);
  return s < SLOTS & slot[s].waiting[w];
end;

-- RING AND LOCK TABLE
rule "migrate command"
  migrations_left > 0 & lock = Unlocked
==>
begin
  migrations_left := migrations_left - 1;
  lock := Queued;
end;

-- REQUESTS
ruleset line: PageLine; w: Word; write: boolean; value: Data do
  rule "request"
    requests_left > 0 & cache_valid & lock != Copying & value < 2 & (write | value = 0)
    & CanEnter(LineOf(cache_page, line)) & !Stalled(LineOf(cache_page, line), w)
  ==>
  var
    s: SlotId;
  begin
    assert cache_page = mapped_page "request uses a stale mapping";
    requests_left := requests_left - 1;
    s := Enter(LineOf(cache_page, line));
    if write then
      slot[s].data[w] := value;
      slot[s].written[w] := true;
      slot[s].dirty := true;
      latest[line][w] := value;
    elsif WordReady(s, w) then
      assert slot[s].data[w] = latest[line][w] "read returns stale data";
    else
      slot[s].waiting[w] := true;
      slot[s].expected[w] := latest[line][w];
    end;
  end;
endruleset;

rule "remap miss"
  requests_left > 0 & !cache_valid & !demand_outstanding & lock != Copying & !QueueFull(TABLE_LINE)
==>
var
  nothing: LineData;
begin
  undefine nothing;
  Send(TABLE_LINE, false, SLOTS, nothing);
  demand_outstanding := true;
end;

rule "remap eviction"
  cache_valid & evictions_left > 0
==>
begin
  evictions_left := evictions_left - 1;
  cache_valid := false;
  undefine cache_page;
end;

-- CHANNEL
ruleset line: Line do
  rule "channel takes command"
    queue[line].count > 0
  ==>
  var
    head: Command;
  begin
    head := queue[line].entry[0];
    if head.write then
      memory[line] := head.data;
    else
      assert !fill[head.id].valid "two reads outstanding with one id";
      fill[head.id].valid := true;
      fill[head.id].data := memory[line];
    end;
    for i: QueueIndex do
      if i < QUEUE_DEPTH - 1 then
        queue[line].entry[i] := queue[line].entry[i + 1];
      end;
    end;
    undefine queue[line].entry[QUEUE_DEPTH - 1];
    queue[line].count := queue[line].count - 1;
  end;
endruleset;

ruleset id: Id do
  rule "fill arrives"
    fill[id].valid
  ==>
  begin
    if id < SLOTS then
      if slot[id].state != SlotFetching then
        error "fill for a slot that is not fetching";
      end;
      for w: Word do
        if !slot[id].written[w] then
          slot[id].data[w] := fill[id].data[w];
        end;
      end;
      slot[id].state := SlotReady;
    elsif id = SLOTS then
      if !demand_outstanding then
        error "table fill without a demand fetch";
      end;
      demand_outstanding := false;
      if lock != Copying & fill[id].data[0] != 0 then
        cache_valid := true;
        cache_page := EntryPage(fill[id].data[0]);
      end;
    else
      if sequencer != SqProbe then
        error "probe fill while the sequencer does not wait for it";
      end;
      old_page := EntryPage(fill[id].data[0]);
      if fill[id].data[0] = 0 then
        sequencer := SqTable;
      else
        copy_line := 0;
        sequencer := SqCopy;
      end;
    end;
    fill[id].valid := false;
    undefine fill[id].data;
  end;
endruleset;

-- TRACKER SLOTS
ruleset s: SlotId; w: Word do
  rule "serve waiting read"
    slot[s].state = SlotReady & slot[s].waiting[w]
  ==>
  begin
    assert slot[s].data[w] = slot[s].expected[w] "waiting read returns stale data";
    slot[s].waiting[w] := false;
    undefine slot[s].expected[w];
  end;
endruleset;

ruleset s: SlotId do
  rule "copy retargets slot"
    slot[s].state = SlotReady & slot[s].copy & forall w: Word do !slot[s].waiting[w] end
  ==>
  begin
    assert Owner(LINES + slot[s].line) = SLOTS "two slots for one line";
    slot[s].line := LINES + slot[s].line;
    for w: Word do
      slot[s].written[w] := true;
    end;
    slot[s].dirty := true;
    slot[s].copy := false;
    slot[s].sequencer := true;
  end;

  rule "write-back"
    slot[s].state = SlotReady & slot[s].dirty & !slot[s].copy & !QueueFull(slot[s].line)
  ==>
  begin
    Send(slot[s].line, true, s, slot[s].data);
    slot[s].dirty := false;
    if slot[s].sequencer then
      assert !sequencer_done "sequencer completion lost";
      sequencer_done := true;
      slot[s].sequencer := false;
    end;
  end;

  rule "free slot"
    slot[s].state = SlotReady & !slot[s].dirty & !slot[s].copy & !slot[s].sequencer
    & forall w: Word do !slot[s].waiting[w] end
  ==>
  begin
    ClearSlot(s);
  end;
endruleset;

-- MIGRATION SEQUENCER
rule "sequencer starts"
  sequencer = SqIdle & lock = Queued
==>
begin
  lock := Copying;
  sequencer := SqWaitTable;
end;

rule "sequencer probes table"
  sequencer = SqWaitTable & !demand_outstanding & !QueueFull(TABLE_LINE)
==>
var
  nothing: LineData;
begin
  undefine nothing;
  Send(TABLE_LINE, false, SLOTS + 1, nothing);
  sequencer := SqProbe;
end;

-- Copies go one at a time, each waiting for its completion
rule "sequencer copies line"
  sequencer = SqCopy & CanEnter(LineOf(old_page, copy_line))
==>
var
  s: SlotId;
begin
  s := Enter(LineOf(old_page, copy_line));
  slot[s].copy := true;
  sequencer := SqCopyWait;
end;

rule "sequencer writes table"
  sequencer = SqTable & CanEnter(TABLE_LINE) & !Stalled(TABLE_LINE, 0)
==>
var
  s: SlotId;
begin
  s := Enter(TABLE_LINE);
  slot[s].data[0] := 2;
  slot[s].written[0] := true;
  slot[s].dirty := true;
  slot[s].sequencer := true;
  sequencer := SqTableWait;
end;

rule "sequencer sees completion"
  sequencer_done
==>
begin
  if sequencer = SqCopyWait & copy_line < LINES - 1 then
    copy_line := copy_line + 1;
    sequencer := SqCopy;
  elsif sequencer = SqCopyWait then
    undefine copy_line;
    sequencer := SqTable;
  elsif sequencer = SqTableWait then
    sequencer := SqUpdate;
  else
    error "completion while the sequencer does not wait for one";
  end;
  sequencer_done := false;
end;

rule "sequencer updates cache"
  sequencer = SqUpdate
==>
begin
  cache_valid := true;
  cache_page := PageNew;
  mapped_page := PageNew;
  sequencer := SqFree;
end;

rule "sequencer frees lock"
  sequencer = SqFree
==>
begin
  lock := Unlocked;
  undefine old_page;
  sequencer := SqIdle;
end;

-- END OF RUN
function Drained(): boolean;
begin
  return requests_left = 0 & migrations_left = 0 & lock = Unlocked & sequencer = SqIdle
    & !demand_outstanding & !sequencer_done
    & (forall l: Line do queue[l].count = 0 end)
    & (forall i: Id do !fill[i].valid end)
    & (forall s: SlotId do slot[s].state = SlotFree end);
end;

rule "drained"
  Drained()
==>
begin
end;

invariant "one slot per line"
  forall a: SlotId do forall b: SlotId do
    a = b | slot[a].state = SlotFree | slot[b].state = SlotFree | slot[a].line != slot[b].line
  end end;

invariant "memory holds every write when drained"
  Drained() -> forall l: PageLine do forall w: Word do memory[LineOf(mapped_page, l)][w] = latest[l][w] end end;

invariant "table holds the mapping when drained"
  Drained() -> EntryPage(memory[TABLE_LINE][0]) = mapped_page;

startstate
begin
  for l: Line do
    for w: Word do
      memory[l][w] := 0;
    end;
    queue[l].count := 0;
    undefine queue[l].entry;
  end;
  memory[TABLE_LINE][0] := 1;
  for i: Id do
    fill[i].valid := false;
    undefine fill[i].data;
  end;
  for s: SlotId do
    ClearSlot(s);
  end;
  cache_valid := false;
  undefine cache_page;
  demand_outstanding := false;
  lock := Unlocked;
  sequencer := SqIdle;
  undefine old_page;
  undefine copy_line;
  sequencer_done := false;
  mapped_page := PageOld;
  for l: PageLine do
    for w: Word do
      latest[l][w] := 0;
    end;
  end;
  requests_left := REQUESTS;
  evictions_left := EVICTIONS;
  migrations_left := MIGRATIONS;
end;

-- COVERAGE OF THE CASES THAT MATTER
cover "migration drained" Drained() & mapped_page = PageNew;
cover "both slots busy" forall s: SlotId do slot[s].state != SlotFree end;
cover "table fill while copying" fill[SLOTS].valid & lock = Copying;
cover "copy attached to a slot with a waiting read" exists s: SlotId do slot[s].copy & exists w: Word do slot[s].waiting[w] end end;
cover "write-back and fetch of one line queued" exists l: Line do queue[l].count > 1 & queue[l].entry[0].write & !queue[l].entry[1].write end;
