-- Cycle model of a slice's bucket pipeline with its tables, queues and free list.

-- SIZES AND SWITCHES
const
  ENTRIES: 3;
  BUCKETS: 2;                           -- both in one macro word
  INGRESS_DEPTH: 2;
  BYPASS: true;                         -- S1 takes the previous result on a registered hit
  WORD_COMPARE: true;                   -- hit compares the macro word, not only the bucket

type
  EntryIndex: 0..ENTRIES - 1;
  EntryOrNone: 0..ENTRIES;              -- ENTRIES means none
  BucketIndex: 0..BUCKETS - 1;
  BucketOrNone: 0..BUCKETS;             -- BUCKETS means none
  IngressIndex: 0..INGRESS_DEPTH - 1;
  IngressCount: 0..INGRESS_DEPTH;
  QueueCount: 0..ENTRIES;
  OpKind: enum { REQUEST, COMPLETION };

  Field: record head: EntryIndex; tail: EntryIndex; end;
  Word: array [BucketIndex] of Field;

  Stage: record
    busy: boolean;
    kind: OpKind;
    entry: EntryIndex;
    bucket: BucketIndex;
    hit: boolean;                       -- registered compare against the op then in S1
    bucket_hit: boolean;
    word: Word;                         -- macro read data
    word_undefined: boolean;            -- read collided with a write of the same word
    valid: boolean;                     -- valid flop sampled in S0
  end;

var
  bucket_table: Word;                   -- the one macro word holding both buckets
  bucket_valid: array [BucketIndex] of boolean;
  next: array [EntryIndex] of EntryIndex;
  s1: Stage;
  result: Word;                         -- merged word written by the last S1 op
  result_valid: array [BucketIndex] of boolean;

  ingress: array [IngressIndex] of BucketIndex;
  ingress_count: IngressCount;
  completion: array [EntryIndex] of EntryIndex;
  completion_count: QueueCount;
  free: array [EntryIndex] of boolean;

  live: array [EntryIndex] of boolean;
  bucket_of: array [EntryIndex] of BucketIndex;
  ready: array [EntryIndex] of boolean; -- head of its chain, may issue
  finished: array [EntryIndex] of boolean;
  older: array [EntryIndex] of array [EntryIndex] of boolean;

-- HELPERS
procedure MakeReady(e: EntryIndex);
begin
  for o: EntryIndex do
    if older[e][o] then
      assert !live[o] "same-bucket request overtook an older one";
    end;
  end;
  assert live[e] & !ready[e] "ready given to a dead or ready entry";
  ready[e] := true;
end;

procedure Release(e: EntryIndex);
begin
  live[e] := false;
  ready[e] := false;
  finished[e] := false;
  undefine bucket_of[e];
  free[e] := true;
  for o: EntryIndex do
    older[o][e] := false;
    older[e][o] := false;
  end;
end;

function ChainConsistent(b: BucketIndex): boolean;
var count: QueueCount;
var at: EntryIndex;
var seen: array [EntryIndex] of boolean;
begin
  count := 0;
  for e: EntryIndex do
    seen[e] := false;
    if live[e] then
      if bucket_of[e] = b then count := count + 1; end;
    end;
  end;
  if !bucket_valid[b] then
    return count = 0;
  end;
  if count = 0 then return false; end;
  at := bucket_table[b].head;
  for i: EntryIndex do
    if i < count then
      if !live[at] then return false; end;
      if bucket_of[at] != b | seen[at] then return false; end;
      if ready[at] != (i = 0) then return false; end;
      seen[at] := true;
      if i + 1 = count then
        if at != bucket_table[b].tail then return false; end;
      else
        at := next[at];
      end;
    end;
  end;
  return true;
end;

-- START
startstate
begin
  undefine bucket_table;
  undefine next;
  undefine result;
  undefine s1;
  s1.busy := false;
  undefine ingress;
  ingress_count := 0;
  undefine completion;
  completion_count := 0;
  undefine bucket_of;
  for b: BucketIndex do
    bucket_valid[b] := false;
    result_valid[b] := false;
  end;
  for e: EntryIndex do
    free[e] := true;
    live[e] := false;
    ready[e] := false;
    finished[e] := false;
    for o: EntryIndex do older[e][o] := false; end;
  end;
end;

-- ONE CLOCK CYCLE
-- arrive: bucket of a new request into the ingress FIFO (BUCKETS: none)
-- done: a ready entry that finishes its transaction (ENTRIES: none)
-- any_head, any_tail: what the macro returns on a read-during-write
ruleset arrive: BucketOrNone; done: EntryOrNone; any_head: EntryIndex; any_tail: EntryIndex do
  rule "cycle"
    (arrive = BUCKETS | ingress_count < INGRESS_DEPTH)
    & (done = ENTRIES | ready[done] & !finished[done])
  ==>
  var word: Word;
  var field: Field;
  var valid: boolean;
  var written: boolean;
  var write_valid: array [BucketIndex] of boolean;
  var s0: Stage;
  var e: EntryIndex;
  var b: BucketIndex;
  var old_head: EntryIndex;
  var valid_before: array [BucketIndex] of boolean;
  var free_before: array [EntryIndex] of boolean;
  begin
    valid_before := bucket_valid;
    free_before := free;

    -- S1 RESOLVE
    written := false;
    if s1.busy then
      e := s1.entry;
      b := s1.bucket;
      if s1.hit & BYPASS then
        word := result;
      elsif s1.word_undefined then
        for c: BucketIndex do
          word[c].head := any_head;
          word[c].tail := any_tail;
        end;
      else
        word := s1.word;
      end;
      if s1.bucket_hit & BYPASS then
        valid := result_valid[b];
      else
        valid := s1.valid;
      end;
      field := word[b];

      if s1.kind = REQUEST then
        if !valid then
          field.head := e;
          field.tail := e;
          valid := true;
          MakeReady(e);
        else
          assert live[field.tail] "append behind a dead entry";
          next[field.tail] := e;
          field.tail := e;
        end;
      else
        assert valid "completion of an empty bucket";
        assert field.head = e "completion of a non-head";
        if field.tail = e then
          valid := false;
          undefine field;
          Release(e);
        else
          old_head := next[e];
          Release(e);
          field.head := old_head;
          MakeReady(old_head);
        end;
      end;

      -- masked write of one field at the end of S1
      word[b] := field;
      if valid then
        bucket_table[b] := field;
      else
        undefine bucket_table[b];
      end;
      bucket_valid[b] := valid;
      for c: BucketIndex do
        write_valid[c] := (c = b) ? valid : result_valid[c];
      end;
      written := true;
    end;

    -- S0 SELECT AND READ
    undefine s0;
    s0.busy := false;
    if completion_count > 0 then
      s0.busy := true;
      s0.kind := COMPLETION;
      s0.entry := completion[0];
      s0.bucket := bucket_of[completion[0]];
      for i: EntryIndex do
        if i + 1 < completion_count then completion[i] := completion[i + 1]; end;
      end;
      completion_count := completion_count - 1;
      undefine completion[completion_count];
    elsif ingress_count > 0 & exists f: EntryIndex do free_before[f] end then
      s0.busy := true;
      s0.kind := REQUEST;
      for f: EntryIndex do
        if free_before[f] & isundefined(s0.entry) then s0.entry := f; end;
      end;
      e := s0.entry;
      free[e] := false;
      live[e] := true;
      bucket_of[e] := ingress[0];
      for o: EntryIndex do
        older[e][o] := live[o] & o != e & bucket_of[o] = ingress[0];
      end;
      s0.bucket := ingress[0];
      for i: IngressIndex do
        if i + 1 < ingress_count then ingress[i] := ingress[i + 1]; end;
      end;
      ingress_count := ingress_count - 1;
      undefine ingress[ingress_count];
    end;
    if s0.busy then
      s0.word_undefined := written;
      if written then
        undefine s0.word;
      else
        s0.word := bucket_table;
      end;
      s0.valid := valid_before[s0.bucket];
      s0.bucket_hit := s1.busy & s1.bucket = s0.bucket;
      s0.hit := s1.busy & (WORD_COMPARE | s1.bucket = s0.bucket);
    end;

    -- REGISTERS
    if written then
      result := word;
      result_valid := write_valid;
    end;
    s1 := s0;

    -- INPUTS
    if arrive != BUCKETS then
      ingress[ingress_count] := arrive;
      ingress_count := ingress_count + 1;
    end;
    if done != ENTRIES then
      finished[done] := true;
      completion[completion_count] := done;
      completion_count := completion_count + 1;
    end;
  end;
end;

-- PROPERTIES
invariant "chains match the live entries"
  forall b: BucketIndex do
    (s1.busy & s1.bucket = b) | ChainConsistent(b)
  end;

invariant "free list matches the live entries"
  forall e: EntryIndex do free[e] = !live[e] end;

liveness "every request completes"
  !s1.busy & ingress_count = 0 & completion_count = 0
  & forall e: EntryIndex do !live[e] end;
