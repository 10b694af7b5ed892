-- Shard pipeline hazard loop

const
  QUEUE_DEPTH    : 1;
  RESPONSE_SLOTS : 2;
  EVICTION_SLOTS : 1;
  MAX_PASSES     : 3;

type
  Bucket    : 0..1;
  WayIndex  : 0..1;
  Store     : 0..1;
  Half      : 0..1;
  Key       : 0..3;
  Signature : 0..1;
  Size      : 0..2;
  Slot      : 0..1;
  Pass      : 1..MAX_PASSES;

  -- Entries 0 and 1 share row 0 of key store 0. Entries 2 and 3 stand for
  -- indices 512 and 514, in rows 0 and 1 of key store 1.
  Entry     : 0..3;
  RowId     : 0..2;

  Kind   : enum { LOOKUP, INSERT, DELETE, PEEK };
  Status : enum { HIT, MISS, INSERTED, REPLACED, KEY_EXISTS, DELETED, FULL };
  Target : enum { NO_TARGET, NEW_INDEX, VICTIM };

  Way : record
    valid     : boolean;
    signature : Signature;
    index     : Entry;
  end;

  BucketRow : array [WayIndex] of Way;

  -- One tree bit for two ways, 0 pointing to way 0
  Recency : record
    tree       : WayIndex;
    referenced : array [WayIndex] of boolean;
  end;

  KeyRow : array [Half] of Key;

  Stack : record
    size : Size;
    item : array [Slot] of Entry;
  end;

  Flags : array [WayIndex] of boolean;
  Sizes : array [Store] of 0..3;
  Tops  : array [Store] of Entry;

  Outcome : record
    status  : Status;
    handle  : Entry;
    evicted : Key;
  end;

  Request : record
    kind     : Kind;
    key      : Key;
    expected : Outcome;
  end;

  Candidate : record
    present : boolean;
    way     : WayIndex;
  end;

  RowRead : record
    present : boolean;
    row     : RowId;
  end;

  Plan : record
    candidate : array [Store] of Candidate;
    read      : array [Store] of RowRead;
    target    : Target;
    way       : WayIndex;
    index     : Entry;
    stack     : Store;
    cleared   : boolean;
    more      : boolean;
  end;

  Stage : record
    valid   : boolean;
    request : Request;
    checked : Flags;
    pass    : Pass;
    row     : BucketRow;
    recency : Recency;
    plan    : Plan;
    keys    : array [Store] of KeyRow;
  end;

  WriteBack : record
    valid         : boolean;
    pushed        : boolean;
    bucket        : Bucket;
    row           : BucketRow;
    recency       : Recency;
    write_bucket  : boolean;
    write_recency : boolean;
    key_write     : boolean;
    key_row_id    : RowId;
    key_row       : KeyRow;
    push          : boolean;
    push_index    : Entry;
    status        : Status;
  end;

  GhostWay : record
    valid : boolean;
    key   : Key;
    index : Entry;
  end;

var
  -- tables
  buckets   : array [Bucket] of BucketRow;
  recency   : array [Bucket] of Recency;
  key_store : array [RowId] of KeyRow;
  stacks    : array [Store] of Stack;

  -- pipeline
  read_edge      : boolean;
  queue          : array [0..QUEUE_DEPTH - 1] of Request;
  queue_count    : 0..QUEUE_DEPTH;
  stage1         : Stage;
  stage2         : Stage;
  stage3         : Stage;
  write_back     : WriteBack;
  replay         : Stage;
  response_count : 0..RESPONSE_SLOTS;
  eviction_count : 0..EVICTION_SLOTS;

  -- reference copy, executed in acceptance order
  ghost_buckets : array [Bucket] of array [WayIndex] of GhostWay;
  ghost_recency : array [Bucket] of Recency;
  ghost_stacks  : array [Store] of Stack;

-- Keys 0 and 1 share bucket 0 and a signature, key 2 has another signature
-- in bucket 0, and key 3 is alone in bucket 1.
function KeyBucket(key : Key) : Bucket;
begin
  return key = 3 ? 1 : 0;
end;

function KeySignature(key : Key) : Signature;
begin
  return key = 2 ? 1 : 0;
end;

-- Entry fields
function EntryStore(index : Entry) : Store;
begin
  return index >= 2 ? 1 : 0;
end;

function EntryRow(index : Entry) : RowId;
begin
  return index <= 1 ? 0 : index - 1;
end;

function EntryHalf(index : Entry) : Half;
begin
  return index = 1 ? 1 : 0;
end;

-- Recency
procedure Touch(var state : Recency; way : WayIndex);
begin
  state.referenced[way] := true;
  state.tree := (way = 0) ? 1 : 0;
end;

-- Pick a victim among the valid ways, clearing the reference bits first
-- when every valid way is referenced
function PickVictim(valid : Flags; state : Recency;
                    var cleared : boolean) : WayIndex;
var
  eligible : Flags;
begin
  cleared := true;
  for way : WayIndex do
    if valid[way] & !state.referenced[way] then
      cleared := false;
    end;
  end;
  for way : WayIndex do
    eligible[way] := valid[way] & (cleared | !state.referenced[way]);
  end;
  return eligible[state.tree] ? state.tree : 1 - state.tree;
end;

procedure ClearReferences(var state : Recency);
begin
  for way : WayIndex do
    state.referenced[way] := false;
  end;
end;

-- Stacks
procedure Push(var stack : Stack; index : Entry);
begin
  assert stack.size < 2 "stack overflow";
  stack.item[stack.size] := index;
  stack.size := stack.size + 1;
end;

procedure Pop(var stack : Stack; var index : Entry);
begin
  assert stack.size > 0 "stack underflow";
  stack.size := stack.size - 1;
  index := stack.item[stack.size];
  undefine stack.item[stack.size];
end;

procedure InitStacks(var both : array [Store] of Stack);
begin
  undefine both;
  for store : Store do
    both[store].size := 2;
    both[store].item[1] := 2 * store;
    both[store].item[0] := 2 * store + 1;
  end;
end;

-- Reference model, one request at a time
procedure Reference(kind : Kind; key : Key; var outcome : Outcome);
var
  bucket  : Bucket;
  found   : boolean;
  hit     : WayIndex;
  free    : boolean;
  slot    : WayIndex;
  any     : boolean;
  valid   : Flags;
  cleared : boolean;
  victim  : WayIndex;
  store   : Store;
  index   : Entry;
begin
  undefine outcome;
  bucket := KeyBucket(key);

  -- find the key
  found := false;
  for way : WayIndex do
    if ghost_buckets[bucket][way].valid & ghost_buckets[bucket][way].key = key then
      found := true;
      hit := way;
    end;
  end;

  switch kind
  case LOOKUP:
    if found then
      Touch(ghost_recency[bucket], hit);
      outcome.status := HIT;
      outcome.handle := ghost_buckets[bucket][hit].index;
    else
      outcome.status := MISS;
    end;

  case PEEK:
    if found then
      outcome.status := HIT;
      outcome.handle := ghost_buckets[bucket][hit].index;
    else
      outcome.status := MISS;
    end;

  case INSERT:
    free := false;
    any := false;
    for way : WayIndex do
      valid[way] := ghost_buckets[bucket][way].valid;
      any := any | valid[way];
      if !valid[way] & !free then
        free := true;
        slot := way;
      end;
    end;

    if found then
      Touch(ghost_recency[bucket], hit);
      outcome.status := KEY_EXISTS;
      outcome.handle := ghost_buckets[bucket][hit].index;
    elsif free & ghost_stacks[0].size + ghost_stacks[1].size > 0 then
      store := ghost_stacks[0].size >= ghost_stacks[1].size ? 0 : 1;
      Pop(ghost_stacks[store], index);
      ghost_buckets[bucket][slot].valid := true;
      ghost_buckets[bucket][slot].key := key;
      ghost_buckets[bucket][slot].index := index;
      Touch(ghost_recency[bucket], slot);
      outcome.status := INSERTED;
      outcome.handle := index;
    elsif any then
      victim := PickVictim(valid, ghost_recency[bucket], cleared);
      if cleared then
        ClearReferences(ghost_recency[bucket]);
      end;
      outcome.status := REPLACED;
      outcome.handle := ghost_buckets[bucket][victim].index;
      outcome.evicted := ghost_buckets[bucket][victim].key;
      ghost_buckets[bucket][victim].key := key;
      Touch(ghost_recency[bucket], victim);
    else
      outcome.status := FULL;
    end;

  case DELETE:
    if found then
      index := ghost_buckets[bucket][hit].index;
      undefine ghost_buckets[bucket][hit];
      ghost_buckets[bucket][hit].valid := false;
      ghost_recency[bucket].referenced[hit] := false;
      Push(ghost_stacks[EntryStore(index)], index);
      outcome.status := DELETED;
      outcome.handle := index;
    else
      outcome.status := MISS;
    end;
  end;
end;

-- Bucket rows equal in their valid ways
function RowsEqual(first : BucketRow; second : BucketRow) : boolean;
begin
  for way : WayIndex do
    if first[way].valid != second[way].valid then
      return false;
    end;
    if first[way].valid
       & (first[way].signature != second[way].signature
          | first[way].index != second[way].index) then
      return false;
    end;
  end;
  return true;
end;

-- S1: signature compares, rows to read, target, victim
procedure MakePlan(var stage : Stage; sizes : Sizes; tops : Tops);
var
  signature : Signature;
  matches   : array [Store] of 0..2;
  free      : boolean;
  slot      : WayIndex;
  any       : boolean;
  valid     : Flags;
  home      : Store;
  row       : RowId;
begin
  undefine stage.plan;
  signature := KeySignature(stage.request.key);

  -- take the lowest unchecked match in each key store
  for store : Store do
    matches[store] := 0;
    stage.plan.candidate[store].present := false;
  end;
  for way : WayIndex do
    if stage.row[way].valid & stage.row[way].signature = signature
       & !stage.checked[way] then
      home := EntryStore(stage.row[way].index);
      if matches[home] = 0 then
        stage.plan.candidate[home].present := true;
        stage.plan.candidate[home].way := way;
      end;
      matches[home] := matches[home] + 1;
    end;
  end;
  stage.plan.more := matches[0] > 1 | matches[1] > 1;

  for store : Store do
    if stage.plan.candidate[store].present then
      stage.plan.read[store].present := true;
      stage.plan.read[store].row :=
        EntryRow(stage.row[stage.plan.candidate[store].way].index);
    else
      stage.plan.read[store].present := false;
    end;
  end;

  -- choose the insert's index or victim
  stage.plan.target := NO_TARGET;
  if stage.request.kind = INSERT then
    free := false;
    any := false;
    for way : WayIndex do
      valid[way] := stage.row[way].valid;
      any := any | valid[way];
      if !valid[way] & !free then
        free := true;
        slot := way;
      end;
    end;

    if free & sizes[0] + sizes[1] > 0 then
      stage.plan.target := NEW_INDEX;
      stage.plan.way := slot;
      stage.plan.stack := sizes[0] >= sizes[1] ? 0 : 1;
      stage.plan.index := tops[stage.plan.stack];
    elsif any then
      stage.plan.target := VICTIM;
      stage.plan.way := PickVictim(valid, stage.recency, stage.plan.cleared);
      stage.plan.index := stage.row[stage.plan.way].index;
    end;

    -- read the target row too, or leave it to a later pass
    if stage.plan.target != NO_TARGET then
      home := EntryStore(stage.plan.index);
      row := EntryRow(stage.plan.index);
      if !stage.plan.read[home].present then
        stage.plan.read[home].present := true;
        stage.plan.read[home].row := row;
      elsif stage.plan.read[home].row != row then
        stage.plan.more := true;
      end;
    end;
  end;
end;

-- S3: compares, outcome, write-back register or replay
procedure Decide(stage : Stage; old_write_back : WriteBack);
var
  keys    : array [Store] of KeyRow;
  found   : boolean;
  hit     : WayIndex;
  index   : Entry;
  bucket  : Bucket;
  outcome : Outcome;
  home    : Store;
  popped  : Entry;
  row     : BucketRow;
  state   : Recency;
  result  : WriteBack;
begin
  keys := stage.keys;
  bucket := KeyBucket(stage.request.key);
  row := stage.row;
  state := stage.recency;

  -- compare the candidates
  found := false;
  for store : Store do
    if stage.plan.candidate[store].present then
      index := row[stage.plan.candidate[store].way].index;
      if keys[store][EntryHalf(index)] = stage.request.key then
        found := true;
        hit := stage.plan.candidate[store].way;
      end;
    end;
  end;

  -- go round again with these ways marked
  if !found & stage.plan.more then
    assert stage.pass < MAX_PASSES "too many passes";
    replay := stage;
    for store : Store do
      if stage.plan.candidate[store].present then
        replay.checked[stage.plan.candidate[store].way] := true;
      end;
    end;
    replay.pass := stage.pass + 1;
    undefine replay.plan;
    undefine replay.keys;
    undefine replay.row;
    undefine replay.recency;
    undefine write_back;
    write_back.valid := false;
    return;
  end;

  undefine outcome;
  undefine result;
  result.valid := true;
  result.pushed := false;
  result.bucket := bucket;
  result.write_bucket := false;
  result.write_recency := false;
  result.key_write := false;
  result.push := false;

  if found then
    index := row[hit].index;
    outcome.handle := index;
    switch stage.request.kind
    case LOOKUP:
      outcome.status := HIT;
      Touch(state, hit);
      result.write_recency := true;
    case PEEK:
      -- Write back the recency row as read, as the design does with its
      -- miss row.
      outcome.status := HIT;
      result.write_recency := true;
    case INSERT:
      outcome.status := KEY_EXISTS;
      Touch(state, hit);
      result.write_recency := true;
    case DELETE:
      outcome.status := DELETED;
      undefine row[hit];
      row[hit].valid := false;
      state.referenced[hit] := false;
      result.write_bucket := true;
      result.write_recency := true;
      result.push := true;
      result.push_index := index;
    end;

  elsif stage.request.kind != INSERT then
    outcome.status := MISS;

  else
    switch stage.plan.target
    case NEW_INDEX:
      -- pop the index that S1 saw on top
      Pop(stacks[stage.plan.stack], popped);
      assert popped = stage.plan.index "insert popped another index than S1 chose";
      index := stage.plan.index;
      row[stage.plan.way].valid := true;
      row[stage.plan.way].signature := KeySignature(stage.request.key);
      row[stage.plan.way].index := index;
      outcome.status := INSERTED;
      outcome.handle := index;
    case VICTIM:
      index := stage.plan.index;
      if stage.plan.cleared then
        ClearReferences(state);
      end;
      row[stage.plan.way].signature := KeySignature(stage.request.key);
      outcome.status := REPLACED;
      outcome.handle := index;
      outcome.evicted := keys[EntryStore(index)][EntryHalf(index)];
    case NO_TARGET:
      outcome.status := FULL;
    end;

    if stage.plan.target != NO_TARGET then
      home := EntryStore(index);
      assert stage.plan.read[home].present
             & stage.plan.read[home].row = EntryRow(index)
        "insert stored its key without reading the row";
      Touch(state, stage.plan.way);
      result.write_bucket := true;
      result.write_recency := true;
      result.key_write := true;
      result.key_row_id := EntryRow(index);
      result.key_row := keys[home];
      result.key_row[EntryHalf(index)] := stage.request.key;
    end;
  end;

  -- check against the reference
  assert outcome.status = stage.request.expected.status "status differs";
  if outcome.status != MISS & outcome.status != FULL then
    assert outcome.handle = stage.request.expected.handle "handle differs";
  end;
  if outcome.status = REPLACED then
    assert outcome.evicted = stage.request.expected.evicted
      "evicted key differs";
  end;

  -- Check that a peek writes back the rows that it read. The issue rule on
  -- the bucket keeps every other write off this bucket until this
  -- write-back, so the tables must still hold the same rows.
  if stage.request.kind = PEEK then
    assert state = stage.recency & state = recency[bucket]
      "peek changed the recency row";
    assert RowsEqual(row, stage.row) & RowsEqual(row, buckets[bucket])
      "peek changed the bucket row";
    assert !result.write_bucket & !result.key_write & !result.push
      "peek writes a table";
  end;

  result.row := row;
  result.recency := state;
  result.status := outcome.status;
  write_back := result;
end;

-- Issue rules for the head of the queue
function MayIssue(request : Request; old_stage2 : Stage) : boolean;
var
  in_flight : 0..8;
  inserts   : 0..8;
begin
  -- one slot behind the same bucket
  if old_stage2.valid
     & KeyBucket(old_stage2.request.key) = KeyBucket(request.key) then
    return false;
  end;

  -- insert one slot behind an insert or a delete
  if old_stage2.valid & request.kind = INSERT
     & (old_stage2.request.kind = INSERT
        | old_stage2.request.kind = DELETE) then
    return false;
  end;

  -- operation in S1 needs another pass
  if old_stage2.valid & old_stage2.plan.more then
    return false;
  end;

  -- Reserve a response slot, and an eviction slot for an insert. This runs
  -- after the edge's FIFO push and S2 move, so each operation counts once.
  in_flight := 0;
  inserts := 0;
  if stage1.valid then
    in_flight := in_flight + 1;
    if stage1.request.kind = INSERT then
      inserts := inserts + 1;
    end;
  end;
  if stage2.valid then
    in_flight := in_flight + 1;
    if stage2.request.kind = INSERT then
      inserts := inserts + 1;
    end;
  end;
  if stage3.valid then
    in_flight := in_flight + 1;
    if stage3.request.kind = INSERT then
      inserts := inserts + 1;
    end;
  end;
  if write_back.valid & !write_back.pushed then
    in_flight := in_flight + 1;
    if write_back.status != HIT & write_back.status != MISS
       & write_back.status != DELETED then
      inserts := inserts + 1;
    end;
  end;
  if replay.valid then
    in_flight := in_flight + 1;
    if replay.request.kind = INSERT then
      inserts := inserts + 1;
    end;
  end;
  if response_count + in_flight >= RESPONSE_SLOTS then
    return false;
  end;
  if request.kind = INSERT & eviction_count + inserts >= EVICTION_SLOTS then
    return false;
  end;

  return true;
end;

-- S0: bucket and recency read
procedure Issue(request : Request; checked : Flags; pass : Pass);
begin
  undefine stage1;
  stage1.valid := true;
  stage1.request := request;
  stage1.checked := checked;
  stage1.pass := pass;
  stage1.row := buckets[KeyBucket(request.key)];
  stage1.recency := recency[KeyBucket(request.key)];
end;

-- One clock edge
procedure Clock();
var
  old_stage1     : Stage;
  old_stage2     : Stage;
  old_write_back : WriteBack;
  sizes          : Sizes;
  tops           : Tops;
  none           : Flags;
  pushed_store   : Store;
  popping        : boolean;
begin
  old_stage1 := stage1;
  old_stage2 := stage2;
  old_write_back := write_back;

  if read_edge then
    -- push the response and eviction FIFOs at R+4
    if write_back.valid & !write_back.pushed then
      assert response_count < RESPONSE_SLOTS "response FIFO overflow";
      response_count := response_count + 1;
      if write_back.status = REPLACED then
        assert eviction_count < EVICTION_SLOTS "eviction FIFO overflow";
        eviction_count := eviction_count + 1;
      end;
      write_back.pushed := true;
    end;

    -- S2: key-store reads
    undefine stage3;
    stage3.valid := false;
    if old_stage2.valid then
      stage3 := old_stage2;
      for store : Store do
        if old_stage2.plan.read[store].present then
          stage3.keys[store] := key_store[old_stage2.plan.read[store].row];
        end;
      end;
    end;
    undefine stage2;
    stage2.valid := false;

    -- S0: replay first, then the head of the queue
    if replay.valid then
      Issue(replay.request, replay.checked, replay.pass);
      undefine replay;
      replay.valid := false;
    elsif queue_count > 0 & MayIssue(queue[0], old_stage2) then
      for way : WayIndex do
        none[way] := false;
      end;
      Issue(queue[0], none, 1);
      for position := 0 to QUEUE_DEPTH - 1 do
        if position + 1 < queue_count then
          queue[position] := queue[position + 1];
        end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
    end;

  else
    -- S1: forward from the write-back register, plan the pass
    undefine stage2;
    stage2.valid := false;
    if old_stage1.valid then
      stage2 := old_stage1;
      if old_write_back.valid
         & old_write_back.bucket = KeyBucket(old_stage1.request.key) then
        stage2.row := old_write_back.row;
        stage2.recency := old_write_back.recency;
      end;

      -- count a delete's push ahead of the cached tops
      for store : Store do
        sizes[store] := stacks[store].size;
        if stacks[store].size > 0 then
          tops[store] := stacks[store].item[stacks[store].size - 1];
        else
          undefine tops[store];
        end;
      end;
      if old_write_back.valid & old_write_back.push then
        pushed_store := EntryStore(old_write_back.push_index);
        sizes[pushed_store] := sizes[pushed_store] + 1;
        tops[pushed_store] := old_write_back.push_index;
      end;

      MakePlan(stage2, sizes, tops);
    end;
    undefine stage1;
    stage1.valid := false;

    -- S3: decide, loading the write-back register or the replay register
    popping := false;
    if stage3.valid then
      popping := stage3.request.kind = INSERT
                 & stage3.plan.target = NEW_INDEX;
      Decide(stage3, old_write_back);
      undefine stage3;
      stage3.valid := false;
    else
      undefine write_back;
      write_back.valid := false;
    end;

    -- S4: write the tables at R+5
    if old_write_back.valid then
      assert old_write_back.pushed "write before FIFO push";
      if old_write_back.write_bucket then
        buckets[old_write_back.bucket] := old_write_back.row;
      end;
      if old_write_back.write_recency then
        recency[old_write_back.bucket] := old_write_back.recency;
      end;
      if old_write_back.key_write then
        key_store[old_write_back.key_row_id] := old_write_back.key_row;
      end;
      -- A freed key half is never read again, so the model drops it to keep
      -- the state count down. A read of it would stop the run.
      if old_write_back.push then
        assert !popping "pop and push at one edge";
        Push(stacks[EntryStore(old_write_back.push_index)],
             old_write_back.push_index);
        undefine key_store[EntryRow(old_write_back.push_index)]
                          [EntryHalf(old_write_back.push_index)];
      end;
    end;
  end;

  read_edge := !read_edge;
end;

-- Pipeline and queue empty
function Idle() : boolean;
begin
  return queue_count = 0 & !stage1.valid & !stage2.valid & !stage3.valid
         & !write_back.valid & !replay.valid;
end;

-- Tables equal to the reference copy
function TablesMatch() : boolean;
var
  ghost : GhostWay;
  way   : Way;
begin
  for bucket : Bucket do
    if recency[bucket] != ghost_recency[bucket] then
      return false;
    end;
    for index : WayIndex do
      ghost := ghost_buckets[bucket][index];
      way := buckets[bucket][index];
      if way.valid != ghost.valid then
        return false;
      end;
      if way.valid then
        if way.signature != KeySignature(ghost.key) | way.index != ghost.index
           | key_store[EntryRow(way.index)][EntryHalf(way.index)] != ghost.key
        then
          return false;
        end;
      end;
    end;
  end;
  for store : Store do
    if stacks[store].size != ghost_stacks[store].size then
      return false;
    end;
    for slot : Slot do
      if slot < stacks[store].size
         & stacks[store].item[slot] != ghost_stacks[store].item[slot] then
        return false;
      end;
    end;
  end;
  return true;
end;

startstate "after the sweep"
  undefine buckets;
  undefine ghost_buckets;
  for bucket : Bucket do
    for way : WayIndex do
      buckets[bucket][way].valid := false;
      ghost_buckets[bucket][way].valid := false;
      recency[bucket].referenced[way] := false;
    end;
    recency[bucket].tree := 0;
  end;
  ghost_recency := recency;
  undefine key_store;
  InitStacks(stacks);
  InitStacks(ghost_stacks);

  read_edge := true;
  undefine queue;
  queue_count := 0;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine stage3;
  stage3.valid := false;
  undefine write_back;
  write_back.valid := false;
  undefine replay;
  replay.valid := false;
  response_count := 0;
  eviction_count := 0;
end;

-- Accept a request into the shard queue
ruleset kind : Kind; key : Key do
  rule "accept"
    queue_count < QUEUE_DEPTH
  ==>
  var
    request : Request;
  begin
    request.kind := kind;
    request.key := key;
    Reference(kind, key, request.expected);
    queue[queue_count] := request;
    queue_count := queue_count + 1;
  end;
end;

rule "clock"
  true
==>
begin
  Clock();
end;

-- Merges take entries from the FIFOs
rule "response taken"
  response_count > 0
==>
begin
  response_count := response_count - 1;
end;

rule "eviction taken"
  eviction_count > 0
==>
begin
  eviction_count := eviction_count - 1;
end;

invariant "tables match the reference when idle"
  Idle() -> TablesMatch();

-- A following operation on the same bucket takes the whole write-back row,
-- whatever the write flags, so a row that is not written must already be
-- in the tables.
invariant "forward agrees with the tables"
  write_back.valid
  -> ((write_back.write_bucket
       | RowsEqual(buckets[write_back.bucket], write_back.row))
      & (write_back.write_recency
         | recency[write_back.bucket] = write_back.recency));

liveness "pipeline drains"
  Idle();
