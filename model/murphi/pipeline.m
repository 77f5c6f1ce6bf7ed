const
  SLOTS: 3;                             -- a chain of two behind a head
  WORDS: 2;
  LINES: 2;                             -- check lines of the page
  TABLE_LINE: 2 * LINES;
  REQUESTS: 3;
  QUEUE_DEPTH: 2;
  FIFO_DEPTH: 2;                        -- read beats, one line
  RESPONSE_CREDITS: 1;
  BYPASS_E6: true;

type
  SlotId: 0..SLOTS-1;
  SlotRef: 0..SLOTS;                    -- SLOTS means none
  Word: 0..WORDS-1;
  Data: 0..2;                           -- check words 0 and 1; table word 1 old line, 2 new line
  Order: 0..REQUESTS;                   -- acceptance order, REQUESTS for sequencer operations
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  FifoIndex: 0..FIFO_DEPTH-1;
  FifoCount: 0..FIFO_DEPTH;
  PageLine: 0..LINES-1;
  Line: 0..TABLE_LINE;                  -- old page lines, new page lines, table line
  Page: enum { PageOld, PageNew };
  Op: enum { OpRead, OpWrite, OpCopy, OpTable };
  SlotState: enum { SlotFree, SlotFetching, SlotReady };
  LockState: enum { Unlocked, Queued, Copying };
  SequencerState: enum { SqIdle, SqSettle, SqWait, SqCopy, SqCopyWait, SqTable, SqTableWait, SqUpdate, SqFree };

  LineData: array [Word] of Data;

  Request: record
    valid: boolean;
    op: Op;
    page_line: PageLine;
    word: Word;
    value: Data;
    order: Order;
    hit: boolean;                       -- remap macro output, read in E1
    entry: Page;
    line: Line;                         -- from E2 on
    match: SlotRef;                     -- E4 result, used in E5
    hold: boolean;                      -- stalled in E2 on the page lock
  end;

  Command: record
    write: boolean;
    slot: SlotId;
    table: boolean;                     -- the demand fetch of the table line
    data: LineData;
  end;

  Beat: record
    slot: SlotId;
    word: Word;
    data: Data;
  end;

  Slot: record
    state: SlotState;
    line: Line;
    data: LineData;
    written: array [Word] of boolean;
    landed: array [Word] of boolean;
    waiting: array [Word] of boolean;
    expected: array [Word] of Data;
    dirty: boolean;
    writing: boolean;                   -- write-back read, not yet taken by the router
    copy: boolean;
    sequencer: boolean;
    ahead: SlotRef;                     -- slot this one is chained behind
  end;

var
  -- pipeline registers
  e0: Request;
  e1: Request;
  e2: Request;
  e3: Request;
  e4: Request;
  e5: Request;
  e6_valid: boolean;
  e6_slot: SlotId;
  e6_line: Line;
  sequencer_op: Request;                -- merged at the E2 output

  -- lookup tables
  cache_valid: boolean;
  cache_page: Page;
  miss_outstanding: boolean;
  table_fill_valid: boolean;
  table_fill: Data;
  lock: LockState;

  -- tracker and buffer
  slot: array [SlotId] of Slot;
  writeback_valid: boolean;
  writeback_slot: SlotId;
  writeback_line: Line;
  writeback_data: LineData;
  writeback_sequencer: boolean;
  response_credits: 0..RESPONSE_CREDITS;
  responses_queued: 0..RESPONSE_CREDITS;
  handover: SlotRef;                    -- chained slot being filled
  handover_lane: array [Word] of boolean; -- read, written in the next cycle
  handover_data: array [Word] of Data;

  -- sequencer
  sequencer: SequencerState;
  sequencer_done: boolean;
  copy_line: PageLine;

  -- channel
  memory: array [Line] of LineData;
  queue: array [Line] of record count: QueueCount; entry: array [QueueIndex] of Command; end;
  read_done: array [SlotId] of record valid: boolean; data: LineData; beats_sent: 0..WORDS; end;
  fifo: record count: FifoCount; entry: array [FifoIndex] of Beat; end;

  -- requester and ghost state
  pending: record count: 0..REQUESTS; entry: array [0..REQUESTS-1] of Request; end;
  generated: Order;
  next_order: Order;
  mapped_page: Page;
  latest: array [PageLine] of LineData;
  migrations_left: 0..1;
  finished: boolean;

-- FUNCTIONS
procedure ClearRequest(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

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

function Held(line: Line): boolean;
begin
  return exists s: SlotId do slot[s].state != SlotFree & slot[s].line = line end;
end;

function Chained(s: SlotId): boolean;
begin
  return exists t: SlotId do slot[t].state != SlotFree & slot[t].ahead = s end;
end;

function Tail(line: Line): SlotRef;
begin
  for s: SlotId do
    if slot[s].state != SlotFree & slot[s].line = line & !Chained(s) then
      return s;
    end;
  end;
  return SLOTS;
end;

-- A waiting read of the word in any slot ahead in the chain
function EarlierRead(s: SlotId; w: Word): boolean;
var
  a: SlotRef;
begin
  a := slot[s].ahead;
  for i: SlotId do
    if a < SLOTS then
      if slot[a].waiting[w] then
        return true;
      end;
      a := slot[a].ahead;
    end;
  end;
  return false;
end;

function DirtyAhead(s: SlotId): boolean;
var
  a: SlotRef;
begin
  a := slot[s].ahead;
  for i: SlotId do
    if a < SLOTS then
      if slot[a].dirty then
        return true;
      end;
      a := slot[a].ahead;
    end;
  end;
  return false;
end;

-- Walking ahead from the slot ends at a head of its line
function ChainWellFormed(s: SlotId): boolean;
var
  a: SlotRef;
begin
  a := s;
  for i: SlotId do
    if a < SLOTS then
      if slot[a].state = SlotFree | slot[a].line != slot[s].line then
        return false;
      end;
      a := slot[a].ahead;
    end;
  end;
  return a = SLOTS;
end;

function LowestFree(): SlotRef;
begin
  for s: SlotId do
    if slot[s].state = SlotFree then
      return s;
    end;
  end;
  return SLOTS;
end;

procedure Send(line: Line; write: boolean; s: SlotId; table: boolean; data: LineData);
begin
  assert queue[line].count < QUEUE_DEPTH "channel queue overflow";
  alias c: queue[line].entry[queue[line].count] do
    c.write := write;
    c.table := table;
    if table then
      undefine c.slot;
    else
      c.slot := s;
    end;
    if write then
      c.data := data;
    else
      undefine c.data;
    end;
  end;
  queue[line].count := queue[line].count + 1;
end;

procedure ClearSlot(s: SlotId);
begin
  undefine slot[s];
  slot[s].state := SlotFree;
  for w: Word do
    slot[s].written[w] := false;
    slot[s].landed[w] := false;
    slot[s].waiting[w] := false;
  end;
  slot[s].dirty := false;
  slot[s].writing := false;
  slot[s].copy := false;
  slot[s].sequencer := false;
end;

procedure ClearHandover();
begin
  handover := SLOTS;
  for w: Word do
    handover_lane[w] := false;
  end;
  undefine handover_data;
end;

function Filled(s: SlotId): boolean;
begin
  return forall w: Word do slot[s].landed[w] end;
end;

function NoWaiting(s: SlotId): boolean;
begin
  return forall w: Word do !slot[s].waiting[w] end;
end;

function AwaitsHandover(s: SlotId): boolean;
begin
  return exists t: SlotId do slot[t].state = SlotFetching & slot[t].ahead = s end;
end;

function ReadWaits(line: Line; w: Word): boolean;
begin
  return exists s: SlotId do slot[s].state != SlotFree & slot[s].line = line & slot[s].waiting[w] end;
end;

function WritebackReady(s: SlotId): boolean;
begin
  return slot[s].state = SlotReady & slot[s].dirty & !slot[s].copy & !slot[s].writing;
end;

function PageRequest(r: Request): boolean;
begin
  return r.valid & (r.op = OpRead | r.op = OpWrite);
end;

procedure PushFront(r: Request);
begin
  if r.valid then
    for i := REQUESTS - 1 to 1 by -1 do
      if i <= pending.count then
        pending.entry[i] := pending.entry[i - 1];
      end;
    end;
    pending.entry[0] := r;
    pending.count := pending.count + 1;
  end;
end;

-- REQUESTER
ruleset op: Op; line: PageLine; w: Word; value: Data do
  rule "requester offers"
    generated < REQUESTS & pending.count < REQUESTS & (op = OpRead | op = OpWrite)
    & value < 2 & (op = OpWrite | value = 0)
  ==>
  begin
    alias r: pending.entry[pending.count] do
      undefine r;
      r.valid := true;
      r.op := op;
      r.page_line := line;
      r.word := w;
      r.value := value;
      r.order := generated;
    end;
    pending.count := pending.count + 1;
    generated := generated + 1;
  end;
endruleset;

rule "response leaves"
  responses_queued > 0
==>
begin
  responses_queued := responses_queued - 1;
  response_credits := response_credits + 1;
end;

rule "migrate command"
  migrations_left > 0 & lock = Unlocked
==>
begin
  migrations_left := 0;
  lock := Queued;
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
    elsif head.table then
      assert !table_fill_valid "two table fetches outstanding";
      table_fill_valid := true;
      table_fill := memory[line][0];
    else
      assert !read_done[head.slot].valid "two reads outstanding with one id";
      read_done[head.slot].valid := true;
      read_done[head.slot].data := memory[line];
      read_done[head.slot].beats_sent := 0;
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

-- A port sends the beats of one line before it starts another.
ruleset s: SlotId do
  rule "channel sends beat"
    read_done[s].valid & fifo.count < FIFO_DEPTH
    & (read_done[s].beats_sent > 0 | forall t: SlotId do t = s | !read_done[t].valid | read_done[t].beats_sent = 0 end)
  ==>
  begin
    alias b: fifo.entry[fifo.count] do
      b.slot := s;
      b.word := read_done[s].beats_sent;
      b.data := read_done[s].data[read_done[s].beats_sent];
    end;
    fifo.count := fifo.count + 1;
    if read_done[s].beats_sent = WORDS - 1 then
      read_done[s].valid := false;
      undefine read_done[s].data;
      undefine read_done[s].beats_sent;
    else
      read_done[s].beats_sent := read_done[s].beats_sent + 1;
    end;
  end;
endruleset;

-- ONE CLOCK CYCLE
-- The write-back read may go to any dirty slot that is ready for it, because
-- slot numbers are arbitrary in the RTL. A pick that is not ready in the
-- cycle falls back to the lowest ready slot.
ruleset router_ready: boolean; pick: SlotId do
  rule "clock"
    !finished & (pick = 0 | slot[pick].state = SlotReady & slot[pick].dirty & !slot[pick].copy)
  ==>
  var
    copying: boolean;
    e2_stall: boolean;
    e2_miss: boolean;
    e2_resume: boolean;
    e5_stall: boolean;
    e5_chain: boolean;
    e5_free: SlotRef;
    e5_slot: SlotRef;
    e5_lane: boolean;
    e5_lane_word: Word;
    e5_responds: boolean;
    e4_match: SlotRef;
    e3_takes: boolean;
    e4_moves: boolean;
    e3_moves: boolean;
    e2_moves: boolean;
    e1_moves: boolean;
    e0_moves: boolean;
    served_slot: SlotRef;
    served_word: Word;
    e6_drains: boolean;
    squash: boolean;
    free_ok: array [SlotId] of boolean;
    writeback_read: boolean;
    handover_start: SlotRef;
    handover_write: array [Word] of boolean;
    handover_displaced: array [Word] of boolean;
    handover_read: array [Word] of boolean;
    lane_taken: array [Word] of boolean;
    next_e1: Request;
    next_e2: Request;
    nothing: LineData;
  begin
    undefine nothing;
    copying := lock = Copying;

    -- E5 decision, on the match registered in E4
    e5_stall := false;
    e5_chain := false;
    e5_responds := false;
    e5_lane := false;
    undefine e5_lane_word;
    e5_slot := SLOTS;
    e5_free := LowestFree();
    e6_drains := e6_valid & queue[e6_line].count < QUEUE_DEPTH;
    if e5.valid then
      if e5.match < SLOTS then
        assert slot[e5.match].state != SlotFree & slot[e5.match].line = e5.line "attach to a slot that lost its line";
        assert !Chained(e5.match) "attach behind the tail";
        if e5.op != OpCopy & slot[e5.match].waiting[e5.word] then
          e5_chain := true;
          e5_slot := e5_free;
          if e5_slot = SLOTS then
            e5_stall := true;
          end;
        else
          e5_slot := e5.match;
          -- A chained slot answers no read before it is filled, because an
          -- older read of the word may still wait in a slot ahead.
          if e5.op = OpRead & (Filled(e5_slot) | slot[e5_slot].written[e5.word] & slot[e5_slot].ahead = SLOTS) then
            if response_credits = 0 then
              e5_stall := true;
            else
              e5_responds := true;
            end;
          end;
        end;
      else
        e5_slot := e5_free;
        if e5_slot = SLOTS | e6_valid & !e6_drains then
          e5_stall := true;
        end;
      end;
      if !e5_stall & (e5.op = OpWrite | e5.op = OpTable) then
        e5_lane := true;
        if e5.op = OpWrite then
          e5_lane_word := e5.word;
        else
          e5_lane_word := 0;
        end;
      end;
    end;

    -- E4 match against the slots and the requests ahead
    e4_match := SLOTS;
    if e4.valid then
      e4_match := Tail(e4.line);
      if (e4_match = SLOTS | e5_chain) & e5.valid & !e5_stall & e5.line = e4.line then
        e4_match := e5_slot;
      end;
      if e4_match = SLOTS & BYPASS_E6 & e6_valid & e6_line = e4.line then
        e4_match := e6_slot;
      end;
    end;

    -- Waiting reads of filled slots, one a cycle, when E5 does not respond
    served_slot := SLOTS;
    undefine served_word;
    if !e5_responds & response_credits > 0 then
      for s: SlotId do
        for w: Word do
          if served_slot = SLOTS & slot[s].state = SlotReady & slot[s].waiting[w] then
            served_slot := s;
            served_word := w;
          end;
        end;
      end;
    end;

    -- Free rule, before anything moves
    for s: SlotId do
      free_ok[s] := slot[s].state = SlotReady & !slot[s].dirty & !slot[s].writing & !slot[s].copy
        & !slot[s].sequencer & NoWaiting(s) & served_slot != s & !AwaitsHandover(s)
        & !(e4.valid & e4_match = s) & !(e5.valid & e5.match = s);
    end;

    -- Hand-over start and the lanes it writes this cycle
    handover_start := SLOTS;
    if handover = SLOTS then
      for s: SlotId do
        if handover_start = SLOTS & slot[s].state = SlotFetching & slot[s].ahead < SLOTS then
          alias a: slot[slot[s].ahead] do
            if a.state = SlotReady & NoWaiting(slot[s].ahead) & !a.dirty & !a.writing then
              handover_start := s;
            end;
          end;
        end;
      end;
    end;
    for w: Word do
      handover_write[w] := false;
      handover_displaced[w] := false;
      if handover_lane[w] then
        if e5_lane & e5_lane_word = w then
          handover_displaced[w] := e5_slot != handover;
        else
          handover_write[w] := !slot[handover].written[w];
        end;
      end;
      lane_taken[w] := e5_lane & e5_lane_word = w | handover_write[w];
    end;

    -- E2 lock and remap checks
    e2_stall := false;
    e2_miss := false;
    e2_resume := false;
    if PageRequest(e2) then
      if copying then
        e2_stall := true;
      elsif e2.hold then
        e2_resume := true;
      elsif !e2.hit then
        e2_miss := true;
      end;
    end;

    -- Movement
    e4_moves := e4.valid & (!e5.valid | !e5_stall);
    e3_takes := !e3.valid | !e4.valid | e4_moves;
    e3_moves := e3.valid & e3_takes;
    e2_moves := e2.valid & !e2_stall & !e2_miss & !e2_resume & !sequencer_op.valid & e3_takes;
    e1_moves := e1.valid & (!e2.valid | e2_moves) & !e2_miss & !e2_resume;
    e0_moves := e0.valid & (!e1.valid | e1_moves) & !e2_miss & !e2_resume;

    -- SLOT UPDATES
    -- write-back taken by the router
    if writeback_valid & router_ready & queue[writeback_line].count < QUEUE_DEPTH then
      Send(writeback_line, true, writeback_slot, false, writeback_data);
      slot[writeback_slot].writing := false;
      if writeback_sequencer then
        assert !sequencer_done "sequencer completion lost";
        sequencer_done := true;
      end;
      writeback_valid := false;
      undefine writeback_slot;
      undefine writeback_line;
      undefine writeback_data;
      undefine writeback_sequencer;
    end;

    -- waiting read served
    if served_slot < SLOTS then
      assert slot[served_slot].data[served_word] = slot[served_slot].expected[served_word] "waiting read returns stale data";
      assert !EarlierRead(served_slot, served_word) "responses of reads to one word out of order";
      slot[served_slot].waiting[served_word] := false;
      undefine slot[served_slot].expected[served_word];
      response_credits := response_credits - 1;
      responses_queued := responses_queued + 1;
    end;

    -- write-back read of one dirty, filled slot when no response reads the buffer
    writeback_read := false;
    if !writeback_valid & !e5_responds & served_slot = SLOTS then
      for s: SlotId do
        if !writeback_valid & WritebackReady(s) & (s = pick | !WritebackReady(pick)) then
          assert !DirtyAhead(s) "write-backs of one chain out of order";
          writeback_valid := true;
          writeback_read := true;
          writeback_slot := s;
          writeback_line := slot[s].line;
          writeback_data := slot[s].data;
          writeback_sequencer := slot[s].sequencer;
          slot[s].dirty := false;
          slot[s].sequencer := false;
          slot[s].writing := true;
        end;
      end;
    end;

    -- fill beat from the read FIFO, unless E5 or the hand-over writes its lane
    if fifo.count > 0 then
      alias b: fifo.entry[0] do
        if slot[b.slot].state != SlotFetching | slot[b.slot].ahead < SLOTS then
          error "fill beat for a slot that is not fetching";
        end;
        if !lane_taken[b.word] then
          assert !handover_write[b.word] "two writes on one lane in a cycle";
          if !slot[b.slot].written[b.word] then
            slot[b.slot].data[b.word] := b.data;
          end;
          slot[b.slot].landed[b.word] := true;
          if Filled(b.slot) then
            slot[b.slot].state := SlotReady;
          end;
          for i: FifoIndex do
            if i < FIFO_DEPTH - 1 then
              fifo.entry[i] := fifo.entry[i + 1];
            end;
          end;
          undefine fifo.entry[FIFO_DEPTH - 1];
          fifo.count := fifo.count - 1;
        end;
      end;
    end;

    -- copy retargets its slot once filled and its reads are served
    for s: SlotId do
      if slot[s].state = SlotReady & slot[s].copy & NoWaiting(s) & !slot[s].writing then
        assert !Held(LINES + slot[s].line) "two slots for one line";
        slot[s].line := LINES + slot[s].line;
        slot[s].ahead := SLOTS;
        for w: Word do
          slot[s].written[w] := true;
        end;
        slot[s].dirty := true;
        slot[s].copy := false;
        slot[s].sequencer := true;
      end;
    end;

    -- free
    for s: SlotId do
      if free_ok[s] then
        ClearSlot(s);
        for t: SlotId do
          if slot[t].state != SlotFree & slot[t].ahead = s then
            slot[t].ahead := SLOTS;
          end;
        end;
      end;
    end;

    -- E6 fetch to the router
    if e6_drains then
      Send(e6_line, false, e6_slot, false, nothing);
      e6_valid := false;
      undefine e6_slot;
      undefine e6_line;
    end;

    -- E5 allocate or attach
    if e5.valid & !e5_stall then
      if e5.order < REQUESTS then
        assert e5.order = next_order "requests reach E5 out of order";
        next_order := next_order + 1;
        assert e5.line = LineOf(mapped_page, e5.page_line) "request uses a stale mapping";
      end;
      if e5_chain then
        assert slot[e5.match].state != SlotFree "attach to a freed slot";
        ClearSlot(e5_slot);
        slot[e5_slot].state := SlotFetching;
        slot[e5_slot].line := e5.line;
        slot[e5_slot].ahead := e5.match;
      elsif e5.match < SLOTS then
        assert slot[e5_slot].state != SlotFree "attach to a freed slot";
      else
        assert !Held(e5.line) "two slots for one line";
        ClearSlot(e5_slot);
        slot[e5_slot].state := SlotFetching;
        slot[e5_slot].line := e5.line;
        slot[e5_slot].ahead := SLOTS;
        e6_valid := true;
        e6_slot := e5_slot;
        e6_line := e5.line;
      end;
      switch e5.op
      case OpWrite:
        slot[e5_slot].data[e5.word] := e5.value;
        slot[e5_slot].written[e5.word] := true;
        slot[e5_slot].dirty := true;
        latest[e5.page_line][e5.word] := e5.value;
      case OpRead:
        if e5_responds then
          assert slot[e5_slot].data[e5.word] = latest[e5.page_line][e5.word] "read returns stale data";
          assert !ReadWaits(e5.line, e5.word) "responses of reads to one word out of order";
          response_credits := response_credits - 1;
          responses_queued := responses_queued + 1;
        else
          slot[e5_slot].waiting[e5.word] := true;
          slot[e5_slot].expected[e5.word] := latest[e5.page_line][e5.word];
        end;
      case OpCopy:
        slot[e5_slot].copy := true;
      case OpTable:
        slot[e5_slot].data[0] := 2;
        slot[e5_slot].written[0] := true;
        slot[e5_slot].dirty := true;
        slot[e5_slot].sequencer := true;
      end;
    end;

    -- HAND-OVER
    if handover = SLOTS then
      handover := handover_start;
    end;
    if handover < SLOTS then
      alias b: slot[handover] do
        for w: Word do
          handover_read[w] := !b.landed[w] & !handover_lane[w] & !b.written[w]
            & !(e5_responds & e5.word = w) & !(served_slot < SLOTS & served_word = w) & !writeback_read;
        end;

        -- lanes read in the last cycle, masked by this cycle's written bits
        for w: Word do
          if handover_lane[w] then
            if handover_write[w] then
              b.data[w] := handover_data[w];
              b.landed[w] := true;
            end;
            handover_lane[w] := false;
            undefine handover_data[w];
          end;
        end;

        for w: Word do
          if handover_read[w] then
            assert b.ahead < SLOTS & slot[b.ahead].state != SlotFree "hand-over reads a freed slot";
            handover_lane[w] := true;
            handover_data[w] := slot[b.ahead].data[w];
          end;
          if b.written[w] then
            b.landed[w] := true;
          end;
        end;

        if Filled(handover) then
          b.state := SlotReady;
          ClearHandover();
        end;
      end;
    end;

    -- PIPELINE REGISTERS
    if e4_moves | e5.valid & !e5_stall then
      if e4_moves then
        e5 := e4;
        e5.match := e4_match;
      else
        ClearRequest(e5);
      end;
    end;
    if e3_moves | e4_moves & !e3.valid then
      if e3_moves then
        e4 := e3;
      else
        ClearRequest(e4);
      end;
    end;
    if e3_takes then
      if sequencer_op.valid then
        e3 := sequencer_op;
        ClearRequest(sequencer_op);
      elsif e2_moves then
        e3 := e2;
        undefine e3.hit;
        undefine e3.entry;
      else
        ClearRequest(e3);
      end;
    end;

    -- E2, E1 and E0: a miss or the end of a lock stall squashes them and
    -- they enter again from the requester's side, in order
    if e2_miss | e2_resume then
      if e2_miss & !miss_outstanding & queue[TABLE_LINE].count < QUEUE_DEPTH then
        Send(TABLE_LINE, false, 0, true, nothing);
        miss_outstanding := true;
      end;
      squash := e2_resume | miss_outstanding;
      if squash then
        e2.hold := false;
        PushFront(e0);
        PushFront(e1);
        PushFront(e2);
        ClearRequest(e0);
        ClearRequest(e1);
        ClearRequest(e2);
      end;
    else
      if e2_stall then
        e2.hold := true;
      end;
      next_e2 := e2;
      if e2_moves then
        ClearRequest(next_e2);
      end;
      if e1_moves then
        next_e2 := e1;
        next_e2.hold := false;
        next_e2.hit := cache_valid;
        if cache_valid then
          next_e2.entry := cache_page;
          next_e2.line := LineOf(cache_page, e1.page_line);
        end;
      end;
      e2 := next_e2;
      next_e1 := e1;
      if e1_moves then
        ClearRequest(next_e1);
      end;
      if e0_moves then
        next_e1 := e0;
      end;
      e1 := next_e1;
      if e0_moves then
        ClearRequest(e0);
      end;
      if !e0.valid & pending.count > 0 & !miss_outstanding then
        e0 := pending.entry[0];
        for i: 0..REQUESTS-1 do
          if i < REQUESTS - 1 then
            pending.entry[i] := pending.entry[i + 1];
          end;
        end;
        undefine pending.entry[REQUESTS - 1];
        pending.count := pending.count - 1;
      end;
    end;

    -- REMAP FILL AND SEQUENCER
    if table_fill_valid then
      if lock != Copying then
        cache_valid := true;
        cache_page := EntryPage(table_fill);
      end;
      table_fill_valid := false;
      undefine table_fill;
      miss_outstanding := false;
    end;

    switch sequencer
    case SqIdle:
      if lock = Queued then
        lock := Copying;
        sequencer := SqSettle;
      end;
    case SqSettle:
      sequencer := SqWait;
    case SqWait:
      if !miss_outstanding & !table_fill_valid
         & !PageRequest(e3) & !PageRequest(e4) & !PageRequest(e5) then
        copy_line := 0;
        sequencer := SqCopy;
      end;
    case SqCopy:
      if !sequencer_op.valid then
        undefine sequencer_op;
        sequencer_op.valid := true;
        sequencer_op.op := OpCopy;
        sequencer_op.line := LineOf(PageOld, copy_line);
        sequencer_op.order := REQUESTS;
        sequencer_op.word := 0;
        sequencer := SqCopyWait;
      end;
    case SqCopyWait:
      if sequencer_done & copy_line < LINES - 1 then
        sequencer_done := false;
        copy_line := copy_line + 1;
        sequencer := SqCopy;
      elsif sequencer_done then
        sequencer_done := false;
        undefine copy_line;
        sequencer := SqTable;
      end;
    case SqTable:
      if !sequencer_op.valid then
        undefine sequencer_op;
        sequencer_op.valid := true;
        sequencer_op.op := OpTable;
        sequencer_op.line := TABLE_LINE;
        sequencer_op.order := REQUESTS;
        sequencer_op.word := 0;
        sequencer := SqTableWait;
      end;
    case SqTableWait:
      if sequencer_done then
        sequencer_done := false;
        sequencer := SqUpdate;
      end;
    case SqUpdate:
      cache_valid := true;
      cache_page := PageNew;
      mapped_page := PageNew;
      sequencer := SqFree;
    case SqFree:
      lock := Unlocked;
      sequencer := SqIdle;
    end;
  end;
endruleset;

-- END OF RUN
function Drained(): boolean;
begin
  return generated = REQUESTS & pending.count = 0 & migrations_left = 0 & lock = Unlocked
    & sequencer = SqIdle & !sequencer_op.valid & !miss_outstanding & !table_fill_valid
    & !e0.valid & !e1.valid & !e2.valid & !e3.valid & !e4.valid & !e5.valid & !e6_valid
    & !writeback_valid & responses_queued = 0 & fifo.count = 0
    & (forall l: Line do queue[l].count = 0 end)
    & (forall s: SlotId do slot[s].state = SlotFree & !read_done[s].valid end);
end;

-- The run ends by toggling this flag, so the stuttering check flags only
-- states that never drain.
rule "drained"
  Drained()
==>
begin
  finished := !finished;
end;

-- One head per line and no slot with two chained behind it, and every slot
-- reaches that head through slots of its line
invariant "slots of one line form one chain"
  (forall a: SlotId do forall b: SlotId do
    a = b | slot[a].state = SlotFree | slot[b].state = SlotFree | slot[a].line != slot[b].line
    | slot[a].ahead != slot[b].ahead
  end end)
  & forall s: SlotId do slot[s].state = SlotFree | ChainWellFormed(s) end;

invariant "memory holds every write when drained"
  Drained() -> forall l: PageLine do forall w: Word do memory[LineOf(mapped_page, l)][w] = latest[l][w] end end;

invariant "table holds the mapping when drained"
  Drained() -> EntryPage(memory[TABLE_LINE][0]) = mapped_page;

startstate
begin
  ClearRequest(e0);
  ClearRequest(e1);
  ClearRequest(e2);
  ClearRequest(e3);
  ClearRequest(e4);
  ClearRequest(e5);
  ClearRequest(sequencer_op);
  e6_valid := false;
  undefine e6_slot;
  undefine e6_line;
  cache_valid := false;
  undefine cache_page;
  miss_outstanding := false;
  table_fill_valid := false;
  undefine table_fill;
  lock := Unlocked;
  for s: SlotId do
    ClearSlot(s);
    read_done[s].valid := false;
    undefine read_done[s].data;
    undefine read_done[s].beats_sent;
  end;
  ClearHandover();
  writeback_valid := false;
  undefine writeback_slot;
  undefine writeback_line;
  undefine writeback_data;
  undefine writeback_sequencer;
  response_credits := RESPONSE_CREDITS;
  responses_queued := 0;
  sequencer := SqIdle;
  sequencer_done := false;
  for l: Line do
    for w: Word do
      memory[l][w] := 0;
    end;
    queue[l].count := 0;
    undefine queue[l].entry;
  end;
  memory[TABLE_LINE][0] := 1;
  fifo.count := 0;
  undefine fifo.entry;
  pending.count := 0;
  undefine pending.entry;
  generated := 0;
  next_order := 0;
  mapped_page := PageOld;
  for l: PageLine do
    for w: Word do
      latest[l][w] := 0;
    end;
  end;
  undefine copy_line;
  migrations_left := 1;
  finished := false;
end;

-- COVERAGE OF THE CASES THAT MATTER
cover "migration drained" Drained() & mapped_page = PageNew;
cover "request held on the page lock" e2.valid & e2.hold;
cover "every slot busy" forall s: SlotId do slot[s].state != SlotFree end;
cover "write into a slot being written back" exists s: SlotId do slot[s].writing & slot[s].dirty end;
cover "read waits for the fill" exists s: SlotId do exists w: Word do slot[s].waiting[w] end end;
cover "fill beat waits for its lane" fifo.count = FIFO_DEPTH & e5.valid & e5.op = OpWrite;
cover "E4 matches the request in E5" e4.valid & e5.valid & e4.line = e5.line & e5.match = SLOTS;
cover "chain formed" exists s: SlotId do slot[s].state != SlotFree & slot[s].ahead < SLOTS end;
cover "hand-over completed" exists s: SlotId do slot[s].state = SlotReady & slot[s].ahead < SLOTS end;
cover "chain of length 2" exists s: SlotId do
  slot[s].state != SlotFree & slot[s].ahead < SLOTS & slot[slot[s].ahead].ahead < SLOTS
end;
cover "E5 write meets a hand-over lane" handover < SLOTS & e5.valid & e5.op = OpWrite
  & handover_lane[e5.word] & e5.line != slot[handover].line;
