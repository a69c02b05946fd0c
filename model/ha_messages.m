-- Message-level model of one line's traffic through a slice, its caches and the memory controller.

-- SIZES AND SWITCHES
const
  CACHES: 2;
  ENTRIES: 2;
  SLOTS: 2;
  QUEUE_DEPTH: 4;                       -- MC request crossing and MC queue
  WDB_LINES: 2;                         -- write-data buffer lines (credits)
  STALE_FIX: true;                      -- a snoop that takes a writeback line turns its wb_ data into STALE
  COMP_ACK_FIX: true;                   -- the chain moves on only after COMP_ACK
  MC_ORDER_FIX: true;                   -- the MC performs accesses in acceptance order
  WRITE_LINE_FIX: true;                 -- WRITE goes out only once its line is buffered
  DIRTY_WRITE_FIX: true;                -- a dirty read leaves its chain only after its WRITE is handed over
  CANCEL: false;                        -- revision B0 speculative-read cancel
  CANCEL_RESET_FIX: true;               -- an MC reset and a new READ clear the tag's CANCEL flag
  CANCEL_DROP_FIX: true;                -- the answer drops a CANCEL still owed, rather than send it after the tag is freed
  CORE_RESET: true;
  MC_RESET: true;

type
  Cache: scalarset(CACHES);
  Entry: scalarset(ENTRIES);
  Slot: scalarset(SLOTS);
  QueueIndex: 0..QUEUE_DEPTH - 1;
  QueueCount: 0..QUEUE_DEPTH;
  LineIndex: 0..WDB_LINES - 1;
  LineCount: 0..WDB_LINES;
  ChainIndex: 0..ENTRIES - 1;
  ChainCount: 0..ENTRIES;

  Opcode: enum { RD_SHARED, RD_UNIQUE, WRITEBACK };
  LineState: enum { INVALID, SHARED, MODIFIED };
  SnoopType: enum { SNP_SHARED, SNP_INVALIDATE };
  SnoopResult: enum { CLEAN, DIRTY };
  ResponseOpcode: enum { DATA_SHARED, DATA_UNIQUE, WB_GRANT, RSP_ERROR };
  WbStatus: enum { WB_DATA, WB_STALE };
  McOpcode: enum { MC_READ, MC_WRITE, MC_CANCEL };
  McStatus: enum { MC_OK, MC_ERROR, MC_CANCELLED };
  EntryState: enum { FREE, WAITING, HEAD, RETIRED };   -- RETIRED: left its chain, not yet freed
  ReadState: enum { READ_NONE, READ_SENT, READ_ANSWERED, READ_LOST };   -- LOST: to an MC reset
  WriteState: enum { WRITE_NONE, WRITE_NEEDED, WRITE_HALF, WRITE_DONE };

  CacheRecord: record
    state: LineState;
    fresh: boolean;                     -- holds the latest value
    busy: boolean;                      -- one request outstanding
    opcode: Opcode;
    wb_valid: boolean;                  -- writeback buffer
    wb_fresh: boolean;
    wb_taken: boolean;                  -- a snoop took the buffered line
  end;

  RequestMessage: record valid: boolean; opcode: Opcode; end;
  SnoopMessage: record valid: boolean; entry: Entry; kind: SnoopType; end;
  SnoopResponseMessage: record valid: boolean; entry: Entry; result: SnoopResult; end;
  AckMessage: record valid: boolean; entry: Entry; end;
  WbMessage: record valid: boolean; entry: Entry; status: WbStatus; fresh: boolean; end;
  ResponseMessage: record valid: boolean; entry: Entry; opcode: ResponseOpcode; fresh: boolean; end;

  EntryRecord: record
    state: EntryState;
    opcode: Opcode;
    source: Cache;
    issued: boolean;
    snoops_left: 0..CACHES;
    dirty: boolean;
    wb_seen: boolean;
    line_valid: boolean;                -- line buffer
    line_fresh: boolean;
    read: ReadState;
    slot: Slot;
    read_ok: boolean;
    read_fresh: boolean;
    forward_valid: boolean;             -- uses the predecessor's line instead of an MC read
    forward: Entry;
    responded: boolean;
    acked: boolean;
    write: WriteState;
    older: array [Entry] of boolean;    -- arrived earlier, same line
  end;

  SlotRecord: record
    busy: boolean;
    owner: Entry;
    answered: boolean;
    needed: boolean;                    -- data may still go to the requester
    cancel: boolean;                    -- CANCEL owed, not yet sent by the slice
  end;

  McRequest: record opcode: McOpcode; slot: Slot; old: boolean; end;
  McAnswer: record valid: boolean; status: McStatus; fresh: boolean; end;

var
  cache: array [Cache] of CacheRecord;
  request: array [Cache] of RequestMessage;
  snoop: array [Cache] of SnoopMessage;
  snoop_response: array [Cache] of SnoopResponseMessage;
  ack: array [Cache] of AckMessage;
  wb: array [Cache] of WbMessage;
  response: array [Cache] of ResponseMessage;

  entry: array [Entry] of EntryRecord;
  chain: array [ChainIndex] of Entry;
  chain_count: ChainCount;
  slot: array [Slot] of SlotRecord;

  crossing: array [QueueIndex] of McRequest;      -- handed over, not yet accepted by the MC
  crossing_count: QueueCount;
  mc_queue: array [QueueIndex] of McRequest;      -- accepted, in acceptance order
  mc_queue_count: QueueCount;
  write_line: array [LineIndex] of boolean;       -- write-data buffer, freshness of each line
  write_line_count: LineCount;
  answer: array [Slot] of McAnswer;
  memory_fresh: boolean;

  core_held: boolean;                   -- after a core reset, until realignment
  mc_down: boolean;                     -- MC side in reset or not yet realigned
  resets_done: boolean;                 -- no further reset in this run
  data_lost: boolean;                   -- an MC reset lost the latest value

-- HELPERS
procedure ClearEntry(e: Entry);
begin
  undefine entry[e];
  entry[e].state := FREE;
  for o: Entry do
    entry[o].older[e] := false;
    entry[e].older[o] := false;
  end;
end;

-- A CANCEL still owed survives only where a switch leaves out a fix
procedure ClearSlot(s: Slot; keep_cancel: boolean);
var owed: boolean;
begin
  owed := false;
  if keep_cancel then
    owed := slot[s].cancel;
  end;
  undefine slot[s];
  slot[s].busy := false;
  slot[s].cancel := owed;
end;

procedure ClearCache(c: Cache);
begin
  undefine cache[c];
  cache[c].state := INVALID;
  cache[c].busy := false;
  cache[c].wb_valid := false;
  undefine request[c];
  request[c].valid := false;
  undefine snoop[c];
  snoop[c].valid := false;
  undefine snoop_response[c];
  snoop_response[c].valid := false;
  undefine ack[c];
  ack[c].valid := false;
  undefine wb[c];
  wb[c].valid := false;
  undefine response[c];
  response[c].valid := false;
end;

procedure PushCrossing(opcode: McOpcode; s: Slot);
begin
  assert crossing_count < QUEUE_DEPTH "crossing overflow";
  undefine crossing[crossing_count];
  crossing[crossing_count].opcode := opcode;
  crossing[crossing_count].slot := s;
  crossing[crossing_count].old := false;
  crossing_count := crossing_count + 1;
end;

procedure PushWriteOnly();
begin
  assert crossing_count < QUEUE_DEPTH "crossing overflow";
  undefine crossing[crossing_count];
  crossing[crossing_count].opcode := MC_WRITE;
  crossing[crossing_count].old := false;
  crossing_count := crossing_count + 1;
end;

procedure PopCrossing();
begin
  for i: QueueIndex do
    if i + 1 < crossing_count then
      crossing[i] := crossing[i + 1];
    end;
  end;
  crossing_count := crossing_count - 1;
  undefine crossing[crossing_count];
end;

procedure RemoveMcQueue(n: QueueIndex);
begin
  for i: QueueIndex do
    if i >= n & i + 1 < mc_queue_count then
      mc_queue[i] := mc_queue[i + 1];
    end;
  end;
  mc_queue_count := mc_queue_count - 1;
  undefine mc_queue[mc_queue_count];
end;

procedure PopWriteLine();
begin
  for i: LineIndex do
    if i + 1 < write_line_count then
      write_line[i] := write_line[i + 1];
    end;
  end;
  write_line_count := write_line_count - 1;
  undefine write_line[write_line_count];
end;

function WritesAccepted(): QueueCount;
var n: QueueCount;
begin
  n := 0;
  for i: QueueIndex do
    if i < mc_queue_count & mc_queue[i].opcode = MC_WRITE then
      n := n + 1;
    end;
  end;
  return n;
end;

function ReadsAccepted(): QueueCount;
var n: QueueCount;
begin
  n := 0;
  for i: QueueIndex do
    if i < mc_queue_count & mc_queue[i].opcode = MC_READ then
      n := n + 1;
    end;
  end;
  return n;
end;

function IsRead(e: Entry): boolean;
begin
  return entry[e].opcode != WRITEBACK;
end;

function Forwarded(e: Entry): boolean;
begin
  for o: Entry do
    if entry[o].state != FREE & entry[o].forward_valid then
      if entry[o].forward = e then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Set the freshness of every copy of the line
procedure MarkAll(fresh: boolean);
begin
  for d: Cache do
    if cache[d].state != INVALID then cache[d].fresh := fresh; end;
    if cache[d].wb_valid then cache[d].wb_fresh := fresh; end;
    if wb[d].valid & wb[d].status = WB_DATA then wb[d].fresh := fresh; end;
    if response[d].valid & response[d].opcode != WB_GRANT & response[d].opcode != RSP_ERROR then
      response[d].fresh := fresh;
    end;
  end;
  for e: Entry do
    if entry[e].state != FREE then
      if entry[e].line_valid then entry[e].line_fresh := fresh; end;
      if !isundefined(entry[e].read_fresh) then entry[e].read_fresh := fresh; end;
    end;
  end;
  for s: Slot do
    if answer[s].valid & answer[s].status = MC_OK then answer[s].fresh := fresh; end;
  end;
  for i: LineIndex do
    if i < write_line_count then write_line[i] := fresh; end;
  end;
  memory_fresh := fresh;
end;

-- A store makes every other copy old
procedure Store(c: Cache);
begin
  if !data_lost then
    MarkAll(false);
    cache[c].fresh := true;
  end;
end;

-- Once the latest value is lost, every copy counts as latest so that the paths merge.
procedure LoseData();
begin
  data_lost := true;
  MarkAll(true);
end;

procedure LeaveChain(e: Entry);
var next: Entry;
begin
  assert chain_count > 0 & chain[0] = e "retire of a non-head";
  for i: ChainIndex do
    if i + 1 < chain_count then
      chain[i] := chain[i + 1];
    end;
  end;
  chain_count := chain_count - 1;
  undefine chain[chain_count];
  entry[e].state := RETIRED;
  if chain_count > 0 then
    next := chain[0];
    entry[next].state := HEAD;
    if entry[e].line_valid & IsRead(next) then
      entry[next].forward_valid := true;
      entry[next].forward := e;
    end;
  end;
end;

-- START
startstate
begin
  for c: Cache do ClearCache(c); end;
  for e: Entry do ClearEntry(e); end;
  for s: Slot do
    ClearSlot(s, false);
    undefine answer[s];
    answer[s].valid := false;
  end;
  undefine chain;
  chain_count := 0;
  undefine crossing;
  crossing_count := 0;
  undefine mc_queue;
  mc_queue_count := 0;
  undefine write_line;
  write_line_count := 0;
  memory_fresh := true;
  core_held := false;
  mc_down := false;
  resets_done := false;
  data_lost := false;
end;

-- CACHE AGENTS
ruleset c: Cache do

  rule "cache read miss"
    cache[c].state = INVALID & !cache[c].busy
  ==>
  begin
    cache[c].busy := true;
    cache[c].opcode := RD_SHARED;
    request[c].valid := true;
    request[c].opcode := RD_SHARED;
  end;

  rule "cache read for ownership"
    cache[c].state != MODIFIED & !cache[c].busy
  ==>
  begin
    cache[c].busy := true;
    cache[c].opcode := RD_UNIQUE;
    request[c].valid := true;
    request[c].opcode := RD_UNIQUE;
  end;

  rule "cache drops a shared line"
    cache[c].state = SHARED & !cache[c].busy
  ==>
  begin
    cache[c].state := INVALID;
    undefine cache[c].fresh;
  end;

  rule "cache evicts a modified line"
    cache[c].state = MODIFIED & !cache[c].busy
  ==>
  begin
    cache[c].wb_valid := true;
    cache[c].wb_fresh := cache[c].fresh;
    cache[c].wb_taken := false;
    cache[c].state := INVALID;
    undefine cache[c].fresh;
    cache[c].busy := true;
    cache[c].opcode := WRITEBACK;
    request[c].valid := true;
    request[c].opcode := WRITEBACK;
  end;

  rule "cache takes a snoop"
    snoop[c].valid & !snoop_response[c].valid
  ==>
  var result: SnoopResult;
  begin
    result := CLEAN;
    if cache[c].state = MODIFIED then
      assert !wb[c].valid "wb channel overflow";
      result := DIRTY;
      wb[c].valid := true;
      wb[c].entry := snoop[c].entry;
      wb[c].status := WB_DATA;
      wb[c].fresh := cache[c].fresh;
      if snoop[c].kind = SNP_SHARED then
        cache[c].state := SHARED;
      else
        cache[c].state := INVALID;
        undefine cache[c].fresh;
      end;
    elsif cache[c].state = SHARED then
      if snoop[c].kind = SNP_INVALIDATE then
        cache[c].state := INVALID;
        undefine cache[c].fresh;
      end;
    elsif cache[c].wb_valid & !cache[c].wb_taken then
      assert !wb[c].valid "wb channel overflow";
      result := DIRTY;
      wb[c].valid := true;
      wb[c].entry := snoop[c].entry;
      wb[c].status := WB_DATA;
      wb[c].fresh := cache[c].wb_fresh;
      if STALE_FIX then
        cache[c].wb_taken := true;
      end;
    end;
    snoop_response[c].valid := true;
    snoop_response[c].entry := snoop[c].entry;
    snoop_response[c].result := result;
    undefine snoop[c];
    snoop[c].valid := false;
  end;

  rule "cache takes a response"
    response[c].valid
  ==>
  var r: ResponseMessage;
  begin
    r := response[c];
    undefine response[c];
    response[c].valid := false;
    if !cache[c].busy then
      error "response to an idle cache";
    end;
    switch r.opcode
    case DATA_SHARED, DATA_UNIQUE:
      if cache[c].opcode = WRITEBACK then error "data for a writeback"; end;
      if r.opcode = DATA_SHARED & cache[c].opcode != RD_SHARED then error "shared data for RD_UNIQUE"; end;
      if r.opcode = DATA_UNIQUE & cache[c].opcode != RD_UNIQUE then error "unique data for RD_SHARED"; end;
      assert r.fresh | data_lost "read returned an old value";
      cache[c].state := (r.opcode = DATA_SHARED) ? SHARED : MODIFIED;
      cache[c].fresh := r.fresh;

      -- a writable copy is written at once, because later stores change no other copy
      if r.opcode = DATA_UNIQUE then
        Store(c);
      end;
    case RSP_ERROR:
      if cache[c].opcode = WRITEBACK then error "error for a writeback"; end;
    case WB_GRANT:
      if cache[c].opcode != WRITEBACK | !cache[c].wb_valid then error "grant without a writeback"; end;
      assert !wb[c].valid "wb channel overflow";
      wb[c].valid := true;
      wb[c].entry := r.entry;
      if cache[c].wb_taken then
        wb[c].status := WB_STALE;
      else
        wb[c].status := WB_DATA;
        wb[c].fresh := cache[c].wb_fresh;
      end;
      cache[c].wb_valid := false;
      undefine cache[c].wb_fresh;
      undefine cache[c].wb_taken;
    end;
    if r.opcode != WB_GRANT & COMP_ACK_FIX then
      assert !ack[c].valid "ack channel overflow";
      ack[c].valid := true;
      ack[c].entry := r.entry;
    end;
    cache[c].busy := false;
    undefine cache[c].opcode;
  end;

end;

-- SLICE: ALLOCATION AND CHAIN
ruleset c: Cache; e: Entry do
  rule "slice accepts a request"
    request[c].valid & !core_held & entry[e].state = FREE
  ==>
  begin
    ClearEntry(e);
    entry[e].opcode := request[c].opcode;
    entry[e].source := c;
    entry[e].issued := false;
    entry[e].snoops_left := 0;
    entry[e].dirty := false;
    entry[e].wb_seen := false;
    entry[e].line_valid := false;
    entry[e].read := READ_NONE;
    entry[e].forward_valid := false;
    entry[e].responded := false;
    entry[e].acked := false;
    entry[e].write := WRITE_NONE;
    for o: Entry do
      entry[e].older[o] := entry[o].state != FREE & o != e;
    end;
    if chain_count = 0 then
      entry[e].state := HEAD;
    else
      entry[e].state := WAITING;
    end;
    chain[chain_count] := e;
    chain_count := chain_count + 1;
    undefine request[c];
    request[c].valid := false;
  end;
end;

-- SLICE: ISSUE
ruleset e: Entry do

  rule "issue read"
    entry[e].state = HEAD & !entry[e].issued & IsRead(e)
    & forall c: Cache do c = entry[e].source | !snoop[c].valid end
    & (entry[e].forward_valid | mc_down | crossing_count < QUEUE_DEPTH)
    & (entry[e].forward_valid | mc_down | exists s: Slot do !slot[s].busy end)
  ==>
  var chosen: boolean;
  begin
    entry[e].issued := true;
    for c: Cache do
      if c != entry[e].source then
        snoop[c].valid := true;
        snoop[c].entry := e;
        snoop[c].kind := (entry[e].opcode = RD_SHARED) ? SNP_SHARED : SNP_INVALIDATE;
        entry[e].snoops_left := entry[e].snoops_left + 1;
      end;
    end;
    if entry[e].forward_valid then
      entry[e].read := READ_NONE;
    elsif mc_down then
      entry[e].read := READ_LOST;
    else
      chosen := false;
      for s: Slot do
        if !chosen & !slot[s].busy then
          chosen := true;
          slot[s].busy := true;
          slot[s].owner := e;
          slot[s].answered := false;
          slot[s].needed := true;
          if CANCEL_RESET_FIX then
            slot[s].cancel := false;
          end;
          entry[e].slot := s;
          PushCrossing(MC_READ, s);
        end;
      end;
      entry[e].read := READ_SENT;
    end;
  end;

  rule "issue writeback grant"
    entry[e].state = HEAD & !entry[e].issued & !IsRead(e)
    & !response[entry[e].source].valid
  ==>
  var c: Cache;
  begin
    c := entry[e].source;
    entry[e].issued := true;
    entry[e].responded := true;
    response[c].valid := true;
    response[c].entry := e;
    response[c].opcode := WB_GRANT;
  end;

end;

-- SLICE: SNOOP RESPONSES, COMP_ACK, WB DATA
ruleset c: Cache do

  rule "slice takes a snoop response"
    snoop_response[c].valid
  ==>
  var e: Entry;
  var s: Slot;
  begin
    e := snoop_response[c].entry;
    if entry[e].state != HEAD | !entry[e].issued | !IsRead(e) | entry[e].snoops_left = 0 then
      error "unexpected snoop response";
    end;
    entry[e].snoops_left := entry[e].snoops_left - 1;
    if snoop_response[c].result = DIRTY then
      entry[e].dirty := true;
      undefine entry[e].read_ok;
      undefine entry[e].read_fresh;
      entry[e].forward_valid := false;
      undefine entry[e].forward;
      if entry[e].read != READ_NONE & !isundefined(entry[e].slot) then
        s := entry[e].slot;
        if slot[s].busy & slot[s].owner = e then
          slot[s].needed := false;
          -- no CANCEL once the answer is taken, also when both come in one cycle
          if CANCEL & entry[e].read = READ_SENT & !mc_down then
            slot[s].cancel := true;
          end;
        end;
      end;
    elsif entry[e].wb_seen then
      error "clean snoop response after wb_ data";
    end;
    undefine snoop_response[c];
    snoop_response[c].valid := false;
  end;

  rule "slice takes COMP_ACK"
    ack[c].valid
  ==>
  var e: Entry;
  var s: Slot;
  begin
    e := ack[c].entry;
    if entry[e].state = FREE | !IsRead(e) | !entry[e].responded | entry[e].acked then
      error "unexpected COMP_ACK";
    end;
    entry[e].acked := true;
    if entry[e].read != READ_NONE & !isundefined(entry[e].slot) then
      s := entry[e].slot;
      if slot[s].busy & slot[s].owner = e then
        slot[s].needed := false;
      end;
    end;
    undefine ack[c];
    ack[c].valid := false;
  end;

  rule "slice takes wb_ data"
    wb[c].valid
  ==>
  var e: Entry;
  begin
    e := wb[c].entry;
    if entry[e].state != HEAD | !entry[e].issued | entry[e].wb_seen then
      error "unexpected wb_ data";
    end;
    if IsRead(e) then
      if wb[c].status = WB_STALE then error "STALE for a snoop"; end;
      if entry[e].snoops_left = 0 & !entry[e].dirty then error "wb_ data after a clean snoop"; end;
      entry[e].line_valid := true;
      entry[e].line_fresh := wb[c].fresh;
    else
      if wb[c].status = WB_DATA then
        entry[e].line_valid := true;
        entry[e].line_fresh := wb[c].fresh;
        entry[e].write := WRITE_NEEDED;
      end;
    end;
    entry[e].wb_seen := true;
    undefine wb[c];
    wb[c].valid := false;
  end;

end;

-- SLICE: RESPONSES, WRITES, RETIRE, FREE
ruleset e: Entry do

  rule "slice responds to a read"
    entry[e].state = HEAD & entry[e].issued & IsRead(e) & !entry[e].responded
    & entry[e].snoops_left = 0
    & (entry[e].dirty -> entry[e].wb_seen)
    & (!entry[e].dirty -> (entry[e].forward_valid | entry[e].read = READ_ANSWERED | entry[e].read = READ_LOST))
    & !response[entry[e].source].valid
  ==>
  var c: Cache;
  var p: Entry;
  begin
    c := entry[e].source;
    for o: Entry do
      if entry[e].older[o] & entry[o].state != FREE then
        assert entry[o].responded "same-line response out of arrival order";
      end;
    end;
    response[c].valid := true;
    response[c].entry := e;
    response[c].opcode := (entry[e].opcode = RD_SHARED) ? DATA_SHARED : DATA_UNIQUE;
    if entry[e].dirty then
      response[c].fresh := entry[e].line_fresh;
      entry[e].write := WRITE_NEEDED;
    elsif entry[e].forward_valid then
      p := entry[e].forward;
      assert entry[p].state != FREE & entry[p].line_valid "forwarded line gone";
      response[c].fresh := entry[p].line_fresh;
      entry[e].forward_valid := false;
      undefine entry[e].forward;
    elsif entry[e].read = READ_ANSWERED & entry[e].read_ok then
      response[c].fresh := entry[e].read_fresh;
      undefine entry[e].read_fresh;
      if !COMP_ACK_FIX then
        slot[entry[e].slot].needed := false;
      end;
    else
      assert entry[e].read = READ_LOST "read answered ERROR without a memory-controller reset";
      response[c].opcode := RSP_ERROR;
    end;
    entry[e].responded := true;
  end;

  rule "slice hands a line to the write-data buffer"
    entry[e].state != FREE & !mc_down & write_line_count < WDB_LINES
    & (entry[e].write = WRITE_NEEDED & WRITE_LINE_FIX | entry[e].write = WRITE_HALF & !WRITE_LINE_FIX)
  ==>
  begin
    write_line[write_line_count] := entry[e].line_fresh;
    write_line_count := write_line_count + 1;
    entry[e].write := (WRITE_LINE_FIX) ? WRITE_HALF : WRITE_DONE;
  end;

  rule "slice hands a WRITE to the MC request crossing"
    entry[e].state != FREE & !mc_down & crossing_count < QUEUE_DEPTH
    & (entry[e].write = WRITE_HALF & WRITE_LINE_FIX | entry[e].write = WRITE_NEEDED & !WRITE_LINE_FIX)
  ==>
  begin
    PushWriteOnly();
    entry[e].write := (WRITE_LINE_FIX) ? WRITE_DONE : WRITE_HALF;
  end;

  rule "slice loses a write while the MC is down"
    entry[e].state != FREE & mc_down & (entry[e].write = WRITE_NEEDED | entry[e].write = WRITE_HALF)
  ==>
  begin
    if entry[e].line_fresh then LoseData(); end;
    entry[e].write := WRITE_DONE;
  end;

  rule "chain moves on"
    entry[e].state = HEAD & entry[e].issued
    & (IsRead(e) -> entry[e].responded & (entry[e].acked | !COMP_ACK_FIX)
                    & (!DIRTY_WRITE_FIX | entry[e].write = WRITE_NONE | entry[e].write = WRITE_DONE))
    & (!IsRead(e) -> entry[e].wb_seen & entry[e].write != WRITE_NEEDED & entry[e].write != WRITE_HALF)
  ==>
  begin
    LeaveChain(e);
  end;

  rule "slice frees an entry"
    entry[e].state = RETIRED
    & entry[e].snoops_left = 0
    & (entry[e].dirty -> entry[e].wb_seen)
    & entry[e].read != READ_SENT
    & (entry[e].acked | !COMP_ACK_FIX | !IsRead(e))
    & entry[e].write != WRITE_NEEDED & entry[e].write != WRITE_HALF
    & !Forwarded(e)
  ==>
  begin
    ClearEntry(e);
  end;

end;

-- SLICE: READ SLOTS
ruleset s: Slot do

  rule "slice takes an MC answer"
    answer[s].valid
  ==>
  var e: Entry;
  begin
    if !slot[s].busy | slot[s].answered then error "answer for an idle slot"; end;
    e := slot[s].owner;
    if entry[e].state = FREE | entry[e].read != READ_SENT | entry[e].slot != s then
      error "answer for no read";
    end;
    entry[e].read := READ_ANSWERED;
    if entry[e].dirty then
      slot[s].needed := false;
    else
      entry[e].read_ok := answer[s].status = MC_OK;
      if answer[s].status = MC_OK then
        entry[e].read_fresh := answer[s].fresh;
      else
        slot[s].needed := false;
      end;
    end;
    if CANCEL_DROP_FIX then
      slot[s].cancel := false;
    end;
    slot[s].answered := true;
    undefine answer[s];
    answer[s].valid := false;
  end;

  -- The flag clears here, where the CANCEL leaves the slice, and the slice never sees it reach mcreq_.
  rule "slice sends a CANCEL"
    slot[s].cancel & !mc_down & crossing_count < QUEUE_DEPTH
  ==>
  begin
    if slot[s].busy then
      assert !slot[s].answered "CANCEL sent after its answer was taken";
    end;
    slot[s].cancel := false;
    PushCrossing(MC_CANCEL, s);
  end;

  rule "slice frees a slot"
    slot[s].busy & slot[s].answered & !slot[s].needed
  ==>
  var e: Entry;
  begin
    e := slot[s].owner;
    if entry[e].state != FREE & !isundefined(entry[e].slot) then
      if entry[e].slot = s then
        undefine entry[e].slot;
      end;
    end;
    ClearSlot(s, !CANCEL_DROP_FIX);
  end;

end;

-- MEMORY CONTROLLER
rule "MC accepts a request"
  crossing_count > 0 & !mc_down & mc_queue_count < QUEUE_DEPTH
==>
var r: McRequest;
var found: boolean;
begin
  r := crossing[0];
  PopCrossing();
  if r.opcode = MC_CANCEL then
    found := false;
    for i: QueueIndex do
      if !found & i < mc_queue_count then
        if mc_queue[i].opcode = MC_READ & !mc_queue[i].old & mc_queue[i].slot = r.slot then
          found := true;
          RemoveMcQueue(i);
          assert !answer[r.slot].valid "second answer for a tag";
          answer[r.slot].valid := true;
          answer[r.slot].status := MC_CANCELLED;
        end;
      end;
    end;
  else
    mc_queue[mc_queue_count] := r;
    mc_queue_count := mc_queue_count + 1;
  end;
end;

ruleset i: QueueIndex do
  rule "MC performs an access"
    i < mc_queue_count & !mc_down
    & (i = 0 | !MC_ORDER_FIX & mc_queue[i].opcode = MC_READ)
    & (mc_queue[i].opcode = MC_WRITE -> write_line_count > 0)
  ==>
  var r: McRequest;
  begin
    r := mc_queue[i];
    RemoveMcQueue(i);
    if r.opcode = MC_READ then
      if !r.old then
        assert !answer[r.slot].valid "second answer for a tag";
        answer[r.slot].valid := true;
        answer[r.slot].status := MC_OK;
        answer[r.slot].fresh := memory_fresh;
      end;
    else
      memory_fresh := write_line[0];
      PopWriteLine();
    end;
  end;
end;

-- RESETS
rule "no further resets"
  !resets_done
==>
begin
  resets_done := true;
end;

rule "core reset"
  CORE_RESET & !resets_done & !mc_down & !core_held
==>
var keep: QueueCount;
begin
  for c: Cache do ClearCache(c); end;
  for e: Entry do ClearEntry(e); end;
  for s: Slot do
    ClearSlot(s, false);
    undefine answer[s];
    answer[s].valid := false;
  end;
  undefine chain;
  chain_count := 0;
  undefine crossing;
  crossing_count := 0;

  -- MC side keeps the lines of accepted WRITEs and drops the rest
  keep := WritesAccepted();
  while write_line_count > keep do
    write_line_count := write_line_count - 1;
    undefine write_line[write_line_count];
  end;
  for i: QueueIndex do
    if i < mc_queue_count & mc_queue[i].opcode = MC_READ then
      mc_queue[i].old := true;
      undefine mc_queue[i].slot;
    end;
  end;

  -- the value the line will hold once the owed writes are done is now the latest
  for i: LineIndex do
    if i < write_line_count then write_line[i] := false; end;
  end;
  if write_line_count > 0 then
    write_line[write_line_count - 1] := true;
    memory_fresh := false;
  else
    memory_fresh := true;
  end;
  data_lost := false;
  core_held := true;
end;

rule "core side realigns"
  core_held & ReadsAccepted() = 0 & WritesAccepted() = 0
==>
begin
  core_held := false;
end;

rule "MC reset"
  MC_RESET & !resets_done & !mc_down & !core_held
==>
var lost: boolean;
begin
  lost := false;
  for i: LineIndex do
    if i < write_line_count & write_line[i] then lost := true; end;
  end;
  undefine write_line;
  write_line_count := 0;
  undefine crossing;
  crossing_count := 0;
  undefine mc_queue;
  mc_queue_count := 0;
  for s: Slot do
    ClearSlot(s, !CANCEL_RESET_FIX);
    undefine answer[s];
    answer[s].valid := false;
  end;
  for e: Entry do
    if entry[e].state != FREE then
      if entry[e].read = READ_SENT then
        entry[e].read := READ_LOST;
      end;
      undefine entry[e].slot;
      if entry[e].write = WRITE_HALF then
        if entry[e].line_fresh then lost := true; end;
        entry[e].write := WRITE_DONE;
      end;
    end;
  end;
  if lost then LoseData(); end;
  mc_down := true;
end;

rule "MC side realigns"
  mc_down
==>
begin
  mc_down := false;
end;

-- PROPERTIES
invariant "one writable copy"
  forall c: Cache do
    cache[c].state = MODIFIED ->
      forall d: Cache do d = c | cache[d].state = INVALID end
  end;

invariant "cached copies hold the latest value"
  data_lost | forall c: Cache do cache[c].state != INVALID -> cache[c].fresh end;

invariant "chain holds every live request"
  forall e: Entry do
    (entry[e].state = WAITING | entry[e].state = HEAD) ->
      exists i: ChainIndex do i < chain_count & chain[i] = e end
  end;
