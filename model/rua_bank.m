-- Combine bank pipeline, cycle by cycle

const
  SLOTS: 2;
  WINDOW: 2;
  KEYS: 3;
  MODULUS: 2;
  QUEUE_DEPTH: 1;
  -- Idle-cycle flushes leave half the victim entries to evictions, as the RTL
  -- does with eight
  VICTIM_DEPTH: 2;
  EVICT_SPARE: VICTIM_DEPTH / 2;
  RETURN_DEPTH: 3;
  FORCE_WAIT: 2;

type
  Slot: 0..SLOTS-1;
  Key: 0..KEYS-1;
  Arrival: 0..KEYS;
  Value: 0..MODULUS-1;
  Position: 0..WINDOW-1;
  Print: 0..1;
  Mask: array [Position] of boolean;
  Kind: enum { Empty, Update, Flush };
  Access: enum { Hit, Follow, Insert, Evict };
  Source: enum { None, FromReturn, FromQueue, FromScrubber };

  -- An older update was accepted before the last flush write, and an older
  -- word holds one
  Request: record
    key: Key;
    older: boolean;
  end;

  -- One operation in a stage register. The word fields hold the slot's key
  -- and value as read with the pending-data rule, and after M the result.
  Op: record
    kind: Kind;
    key: Key;
    older: boolean;
    access: Access;
    slot: Slot;
    position: Position;
    mask: Mask;
    followable: boolean;
    owner: Key;
    wordKey: Key;
    wordValue: Value;
    wordOlder: boolean;
    victimKey: Key;
    victimValue: Value;
  end;

  Returned: record
    key: Key;
    older: boolean;
    mask: Mask;
  end;

  Entry: record
    valid: boolean;
    owner: Key;
    expired: boolean;
  end;

  Word: record
    key: Key;
    value: Value;
    older: boolean;
  end;

var
  directory: array [Slot] of Entry;
  table: array [Slot] of Word;
  queue: array [0..QUEUE_DEPTH-1] of Request;
  queueCount: 0..QUEUE_DEPTH;
  returns: array [0..RETURN_DEPTH-1] of Returned;
  returnCount: 0..RETURN_DEPTH;
  probe: Op;
  merge: Op;
  write: Op;
  victimCount: 0..VICTIM_DEPTH;
  reserved: 0..VICTIM_DEPTH;
  scrubSlot: Slot;
  scrubWait: 0..FORCE_WAIT;
  waiting: boolean;
  flushing: boolean;
  walked: 0..SLOTS;
  balance: array [Key] of Value;

-- Hash of the model keys: keys 0 and 1 share a fingerprint and overlap at slot 1
function Home(k: Key): Slot;
begin
  if k = 1 then
    return 1;
  else
    return 0;
  endif;
end;

function Fingerprint(k: Key): Print;
begin
  if k = 2 then
    return 1;
  else
    return 0;
  endif;
end;

function WindowSlot(k: Key; p: Position): Slot;
begin
  return (Home(k) + p) % SLOTS;
end;

-- Stage registers are passed by reference, so that the verifier does not copy
-- a whole record at every call
function Targets(var o: Op; s: Slot): boolean;
begin
  return o.kind != Empty & o.slot = s;
end;

function Writes(var o: Op; s: Slot): boolean;
begin
  return o.kind = Update & o.slot = s;
end;

function Reads(var o: Op): boolean;
begin
  return o.kind = Flush | (o.kind = Update & o.access != Insert);
end;

function Removes(var o: Op): boolean;
begin
  return o.kind = Flush | (o.kind = Update & o.access = Evict);
end;

function Merges(var o: Op): boolean;
begin
  return o.kind = Update & (o.access = Hit | o.access = Follow);
end;

function Claims(var o: Op; s: Slot): boolean;
begin
  return o.kind = Update & (o.access = Insert | o.access = Evict) & o.slot = s;
end;

-- Whether a valid slot's word holds an older update. The word under an insert
-- in flight belongs to the entry that the slot held before, which a flush or
-- the eviction takes with the pending data.
function OlderEntry(s: Slot): boolean;
begin
  return directory[s].valid & !Claims(probe, s) & !Claims(merge, s) & !Claims(write, s) &
    !isundefined(table[s].key) & table[s].older;
end;

-- Whether W writes an older update into an entry that keeps it
function OlderWrite(): boolean;
begin
  return write.kind = Update & write.wordOlder & directory[write.slot].valid &
    !Claims(probe, write.slot) & !Claims(merge, write.slot);
end;

-- Whether an older update can still claim a slot: in the queue, returning to
-- L, or in P
function OlderWaiting(): boolean;
begin
  return (exists i: 0..QUEUE_DEPTH-1 do i < queueCount & queue[i].older end) |
    (exists i: 0..RETURN_DEPTH-1 do i < returnCount & returns[i].older end) |
    (probe.kind = Update & probe.older);
end;

-- The older flag of an update goes as far as M, and W holds that of its result
procedure SetOlder(var o: Op; older: boolean);
begin
  if !isundefined(o.older) then
    o.older := older;
  endif;
  if !isundefined(o.wordOlder) then
    o.wordOlder := older;
  endif;
end;

-- Mark or clear every update and word in the bank as older than the flush
procedure SetAllOlder(older: boolean);
begin
  for i: 0..QUEUE_DEPTH-1 do
    if i < queueCount then
      queue[i].older := older;
    endif;
  end;
  for i: 0..RETURN_DEPTH-1 do
    if i < returnCount then
      returns[i].older := older;
    endif;
  end;
  SetOlder(probe, older);
  SetOlder(merge, older);
  SetOlder(write, older);
  for s: Slot do
    if !isundefined(table[s].key) then
      table[s].older := older;
    endif;
  end;
end;

procedure ClearOp(var o: Op);
begin
  undefine o;
  o.kind := Empty;
end;

procedure ClearMask(var m: Mask);
begin
  for p: Position do
    m[p] := false;
  end;
end;

-- Mark updates in flight to a removed slot, so that no later update follows them
procedure Unfollow(s: Slot);
begin
  if Writes(probe, s) then
    probe.followable := false;
  endif;
  if Writes(merge, s) then
    merge.followable := false;
  endif;
  if Writes(write, s) then
    write.followable := false;
  endif;
end;

procedure PushReturn(k: Key; older: boolean; m: Mask);
begin
  assert returnCount < RETURN_DEPTH "return queue overflow";
  returns[returnCount].key := k;
  returns[returnCount].older := older;
  returns[returnCount].mask := m;
  returnCount := returnCount + 1;
end;

procedure PopReturn();
begin
  for i: 0..RETURN_DEPTH-2 do
    returns[i] := returns[i + 1];
  end;
  undefine returns[RETURN_DEPTH - 1];
  returnCount := returnCount - 1;
end;

procedure AdvanceScrubber();
begin
  scrubSlot := (scrubSlot + 1) % SLOTS;
  scrubWait := 0;
  if flushing then
    walked := walked + 1;
    if walked = SLOTS then
      assert !OlderWaiting() & !(merge.kind = Update & merge.older)
        "flush command completes before an older update reaches the table";
      assert !OlderWrite() & !(exists t: Slot do OlderEntry(t) end)
        "flush command leaves an older update in the table";
      flushing := false;
      walked := 0;
      cover "flush command walks every slot" true;

      -- Clear the older flags left on free words and flushed data
      SetAllOlder(false);
    endif;
  endif;
end;

procedure Cycle(arrival: Arrival; drain: boolean; room: boolean);
var
  lookup: Op;
  source: Source;
  stopped: boolean;
  space: boolean;
  spare: boolean;
  untargeted: boolean;
  held: boolean;
  found: boolean;
  leader: 0..3;
  s: Slot;
  replay: boolean;
  rewind: boolean;
  word: Key;
  baseKey: Key;
  baseValue: Value;
  baseOlder: boolean;
  nextProbe: Op;
  nextMerge: Op;
  nextWrite: Op;
  probeMask: Mask;
  older: boolean;
begin
  -- Start the flush pass once no older update can still claim a slot
  older := waiting & OlderWaiting();
  cover "flush pass waits for an older update" older;
  if waiting & !older then
    waiting := false;
    flushing := true;
    walked := 0;
  endif;

  stopped := directory[scrubSlot].valid & (directory[scrubSlot].expired | flushing);

  -- Count victim entries in use, reserved or pushed. The packer's take frees
  -- an entry at once, a cycle ahead of the bank's count after vic_pop, and a
  -- cycle without a take stands for the later free.
  space := victimCount + reserved < VICTIM_DEPTH;
  spare := VICTIM_DEPTH - victimCount - reserved > EVICT_SPARE;

  -- Select the lookup source. Every flush also needs the packer's room.
  untargeted := !Targets(probe, scrubSlot) & !Targets(merge, scrubSlot) & !Targets(write, scrubSlot);
  ClearOp(lookup);
  source := None;
  if stopped & room & scrubWait >= FORCE_WAIT & space then
    source := FromScrubber;
  elsif returnCount > 0 then
    source := FromReturn;
  elsif queueCount > 0 then
    source := FromQueue;
  elsif stopped & room & spare & untargeted then
    source := FromScrubber;
  endif;
  cover "idle flush waits for a spare victim entry" source = None & stopped & room & space & !spare & untargeted;
  cover "idle flush waits for the packer's room" source = None & stopped & !room & spare & untargeted;
  cover "forced turn waits for the packer's room" stopped & !room & scrubWait >= FORCE_WAIT & space;
  cover "forced turn ahead of a returned update" source = FromScrubber & returnCount > 0;
  if source = FromReturn then
    lookup.kind := Update;
    lookup.key := returns[0].key;
    lookup.older := returns[0].older;
    lookup.mask := returns[0].mask;
  elsif source = FromQueue then
    lookup.kind := Update;
    lookup.key := queue[0].key;
    lookup.older := queue[0].older;
    ClearMask(lookup.mask);
  endif;

  -- Look up an update
  held := false;
  leader := 0;
  if lookup.kind = Update then
    lookup.followable := true;
    if probe.kind = Update & probe.key = lookup.key then
      leader := 1;
    elsif merge.kind = Update & merge.key = lookup.key then
      leader := 2;
    elsif write.kind = Update & write.key = lookup.key then
      leader := 3;
    endif;
    if leader = 1 & !probe.followable then
      leader := 0;
    elsif leader = 2 & !merge.followable then
      leader := 0;
    elsif leader = 3 & !write.followable then
      leader := 0;
    endif;

    if leader != 0 then
      cover "update follows one in flight" true;
      lookup.access := Follow;
      if leader = 1 then
        lookup.slot := probe.slot;
      elsif leader = 2 then
        lookup.slot := merge.slot;
      else
        lookup.slot := write.slot;
      endif;
    else
      found := false;
      for p: Position do
        s := WindowSlot(lookup.key, p);
        if !found & !lookup.mask[p] & directory[s].valid then
          if Fingerprint(directory[s].owner) = Fingerprint(lookup.key) then
            found := true;
            lookup.access := Hit;
            lookup.slot := s;
            lookup.position := p;
          endif;
        endif;
      end;
      for p: Position do
        s := WindowSlot(lookup.key, p);
        if !found & !directory[s].valid then
          found := true;
          lookup.access := Insert;
          lookup.slot := s;
        endif;
      end;
      if !found then
        if space then
          lookup.access := Evict;
          lookup.slot := WindowSlot(lookup.key, 0);
          lookup.owner := directory[lookup.slot].owner;
          reserved := reserved + 1;
          cover "eviction of a slot in flight" Targets(probe, lookup.slot) | Targets(merge, lookup.slot) | Targets(write, lookup.slot);
          Unfollow(lookup.slot);
        else
          held := true;
          cover "lookup holds for a victim entry" true;
        endif;
      endif;
      if !held & (lookup.access = Insert | lookup.access = Evict) then
        directory[lookup.slot].valid := true;
        directory[lookup.slot].owner := lookup.key;
        directory[lookup.slot].expired := false;
      endif;
    endif;
  endif;

  -- Start a flush
  if source = FromScrubber then
    cover "forced flush of a slot in flight" scrubWait >= FORCE_WAIT & (Writes(probe, scrubSlot) | Writes(merge, scrubSlot) | Writes(write, scrubSlot));
    cover "flush in an idle cycle" scrubWait < FORCE_WAIT;
    lookup.kind := Flush;
    lookup.slot := scrubSlot;
    lookup.owner := directory[scrubSlot].owner;
    reserved := reserved + 1;
    Unfollow(scrubSlot);
    undefine directory[scrubSlot];
    directory[scrubSlot].valid := false;
    directory[scrubSlot].expired := false;
  endif;

  -- Confirm the candidate key in P
  replay := false;
  if probe.kind = Update & probe.access = Hit then
    if Writes(merge, probe.slot) then
      word := merge.key;
    elsif Writes(write, probe.slot) then
      word := write.key;
    else
      assert !isundefined(probe.wordKey) "candidate read of an unwritten slot";
      word := probe.wordKey;
    endif;
    replay := word != probe.key;
    cover "fingerprint of another key" replay;
    cover "candidate key from the update in M" Writes(merge, probe.slot);
  endif;
  rewind := replay & leader = 1;
  cover "follower sent back behind its leader" rewind;

  -- Merge in M with the youngest pending data
  nextWrite := merge;
  if Reads(merge) then
    if Writes(write, merge.slot) then
      cover "merge takes the W stage" true;
      baseKey := write.key;
      baseValue := write.wordValue;
      baseOlder := write.wordOlder;
    else
      assert !isundefined(merge.wordKey) "merge read a stale slot";
      baseKey := merge.wordKey;
      baseValue := merge.wordValue;

      -- Take the older flag from the table, which holds the word that P read
      if Merges(merge) then
        baseOlder := table[merge.slot].older;
      endif;
    endif;
    if Removes(merge) then
      assert baseKey = merge.owner "victim is not the removed entry";
      nextWrite.victimKey := baseKey;
      nextWrite.victimValue := baseValue;
    else
      assert baseKey = merge.key "merge base belongs to another entry";
    endif;
    if merge.kind = Update then
      if merge.access = Evict then
        nextWrite.wordValue := 1;
        nextWrite.wordOlder := merge.older;
      else
        nextWrite.wordValue := (baseValue + 1) % MODULUS;
        nextWrite.wordOlder := baseOlder | merge.older;
      endif;
    endif;
  elsif merge.kind = Update then
    nextWrite.wordValue := 1;
    nextWrite.wordOlder := merge.older;
  endif;
  undefine nextWrite.older;
  if nextWrite.kind = Update then
    nextWrite.wordKey := nextWrite.key;
  endif;

  -- Refresh P's read with the W stage
  if replay then
    probeMask := probe.mask;
    probeMask[probe.position] := true;
    ClearOp(nextMerge);
  else
    nextMerge := probe;
    undefine nextMerge.mask;
    undefine nextMerge.position;
    if Reads(probe) & Writes(write, probe.slot) then
      nextMerge.wordKey := write.key;
      nextMerge.wordValue := write.wordValue;
    endif;
  endif;

  -- Let the packer take a victim
  if drain & victimCount > 0 then
    victimCount := victimCount - 1;
  endif;

  -- Write back in W
  if write.kind = Update then
    table[write.slot].key := write.key;
    table[write.slot].value := write.wordValue;
    table[write.slot].older := write.wordOlder;
  endif;
  if Removes(write) then
    balance[write.victimKey] := (balance[write.victimKey] + MODULUS - write.victimValue) % MODULUS;
    victimCount := victimCount + 1;
    reserved := reserved - 1;
  endif;

  -- Read both macros for the op leaving L, after the write on the same edge
  if lookup.kind = Empty | held | rewind then
    ClearOp(nextProbe);
  else
    nextProbe := lookup;
    if lookup.kind = Flush then
      undefine nextProbe.mask;
    endif;
    if Reads(lookup) then
      cover "read on the edge of a write" Writes(write, lookup.slot);
      if isundefined(table[lookup.slot].key) then
        undefine nextProbe.wordKey;
        undefine nextProbe.wordValue;
      else
        nextProbe.wordKey := table[lookup.slot].key;
        nextProbe.wordValue := table[lookup.slot].value;
      endif;
    endif;
  endif;

  -- Retire the lookup source
  if source = FromReturn & !held then
    PopReturn();
  elsif source = FromQueue & !held then
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < queueCount then
        queue[i] := queue[i + 1];
      else
        undefine queue[i];
      endif;
    end;
    queueCount := queueCount - 1;
  endif;

  -- Send a mismatched candidate and its follower back to L
  if replay then
    PushReturn(probe.key, probe.older, probeMask);
    if rewind then
      PushReturn(lookup.key, lookup.older, lookup.mask);
    endif;
    cover "two updates waiting to return" returnCount = 2;
  endif;

  probe := nextProbe;
  merge := nextMerge;
  write := nextWrite;

  -- Accept an update from dispatch
  cover "update dropped on a full queue" arrival < KEYS & queueCount = QUEUE_DEPTH;
  if arrival < KEYS & queueCount < QUEUE_DEPTH then
    queue[queueCount].key := arrival;
    queue[queueCount].older := false;
    queueCount := queueCount + 1;
    balance[arrival] := (balance[arrival] + 1) % MODULUS;
  endif;

  -- Step the scrubber
  if source = FromScrubber then
    AdvanceScrubber();
  elsif directory[scrubSlot].valid & (directory[scrubSlot].expired | flushing) then
    -- Count the cycles with the packer's room. Once the count is full, a
    -- cycle with room and a free victim entry must have flushed.
    if room then
      if scrubWait < FORCE_WAIT then
        scrubWait := scrubWait + 1;
      else
        assert !space "scrubber starved";
      endif;
    endif;
  else
    AdvanceScrubber();
  endif;

  -- Park the scrubber while no entry is due, so that its position adds no states
  if !flushing & !(exists t: Slot do directory[t].valid & directory[t].expired end) then
    scrubSlot := 0;
    scrubWait := 0;
  endif;

  -- Forget the words of free slots that nothing in flight writes
  for t: Slot do
    if !directory[t].valid & !Writes(probe, t) & !Writes(merge, t) & !Writes(write, t) then
      undefine table[t];
    endif;
  end;
end;

startstate "empty"
begin
  undefine directory;
  for s: Slot do
    directory[s].valid := false;
    directory[s].expired := false;
  end;
  undefine table;
  undefine queue;
  queueCount := 0;
  undefine returns;
  returnCount := 0;
  ClearOp(probe);
  ClearOp(merge);
  ClearOp(write);
  victimCount := 0;
  reserved := 0;
  scrubSlot := 0;
  scrubWait := 0;
  waiting := false;
  flushing := false;
  walked := 0;
  for k: Key do
    balance[k] := 0;
  end;
end;

-- Whether the packer's room can change the cycle: a flush can issue or the
-- scrubber can count a cycle of waiting
function RoomMatters(): boolean;
var
  space: boolean;
begin
  space := victimCount + reserved < VICTIM_DEPTH;
  if waiting then
    return !OlderWaiting();
  elsif flushing then
    return scrubWait < FORCE_WAIT | space;
  else
    return directory[scrubSlot].valid & directory[scrubSlot].expired & (scrubWait < FORCE_WAIT | space);
  endif;
end;

-- Offer a take only with a victim to take, and a cycle without the packer's
-- room only where it differs from one with room. While updates wait to
-- return, the head of a full queue stays and every arrival is dropped, so
-- only key 0 is offered.
ruleset arrival: Arrival do
  ruleset drain: boolean do
    ruleset room: boolean do
      rule "cycle"
        (!drain | victimCount > 0) & (room | RoomMatters()) &
        (arrival = 0 | queueCount < QUEUE_DEPTH | returnCount = 0)
      ==>
      begin
        Cycle(arrival, drain, room);
      end;
    end;
  end;
end;

-- Age an entry past the table timeout, one entry at a time
ruleset s: Slot do
  rule "expire"
    directory[s].valid & !waiting & !flushing & !(exists t: Slot do directory[t].expired end)
  ==>
  begin
    directory[s].expired := true;
  end;
end;

rule "flush command"
  !waiting & !flushing & !(exists t: Slot do directory[t].expired end)
==>
begin
  waiting := true;
  SetAllOlder(true);
end;

-- Sum of a key's values held in the table and the queue
function Held(k: Key): Value;
var
  total: Value;
begin
  total := 0;
  for s: Slot do
    if directory[s].valid & directory[s].owner = k then
      total := (total + table[s].value) % MODULUS;
    endif;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queueCount & queue[i].key = k then
      total := (total + 1) % MODULUS;
    endif;
  end;
  return total;
end;

invariant "one slot per key"
  forall a: Slot do
    forall b: Slot do
      a = b | !directory[a].valid | !directory[b].valid | directory[a].owner != directory[b].owner
    end
  end;

invariant "table words match the directory when idle"
  (probe.kind != Empty | merge.kind != Empty | write.kind != Empty | returnCount > 0) |
  forall s: Slot do
    !directory[s].valid | (!isundefined(table[s].key) & table[s].key = directory[s].owner)
  end;

invariant "every accepted update is in the table or handed over"
  (probe.kind != Empty | merge.kind != Empty | write.kind != Empty | returnCount > 0) |
  forall k: Key do
    Held(k) = balance[k]
  end;

liveness "bank drains and the flush command completes"
  probe.kind = Empty & merge.kind = Empty & write.kind = Empty & returnCount = 0 & queueCount = 0 & !waiting & !flushing;
