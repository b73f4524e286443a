-- Update, victim, packet, credit and flush messages

const
  BANKS: 2;
  KEYS: 3;
  NODES: 3;
  UPDATES: 5;
  MODULUS: UPDATES + 1;
  QUEUE_DEPTH: 1;
  VICTIM_DEPTH: 1;
  OPEN_PACKETS: 2;
  DESCRIPTORS: 3;
  RECORDS: 2;
  DATA_FLITS: 2;
  ROUTER_DEPTH: 2;

type
  Bank: 0..BANKS-1;
  Key: 0..KEYS-1;
  Node: 0..NODES-1;
  Value: 0..MODULUS-1;
  OpenIndex: 0..OPEN_PACKETS-1;
  ItemIndex: 0..RECORDS-1;
  FlitIndex: 0..DATA_FLITS;
  Credits: 0..ROUTER_DEPTH;
  FlushState: enum { Idle, Walking, Walked, Done };

  -- An older item holds an update accepted before the last flush write
  Item: record
    key: Key;
    value: Value;
    older: boolean;
  end;

  Request: record
    key: Key;
    older: boolean;
  end;

  Packet: record
    node: Node;
    count: 0..RECORDS;
    records: array [ItemIndex] of Item;
  end;

  Flit: record
    head: boolean;
    node: Node;
    count: 0..RECORDS;
    full: boolean;
    item: Item;
  end;

  BankState: record
    queue: array [0..QUEUE_DEPTH-1] of Request;
    queueCount: 0..QUEUE_DEPTH;
    valid: boolean;
    entry: Item;
    victims: array [0..VICTIM_DEPTH-1] of Item;
    victimCount: 0..VICTIM_DEPTH;
    flush: FlushState;
  end;

var
  banks: array [Bank] of BankState;
  open: array [OpenIndex] of Packet;
  openCount: 0..OPEN_PACKETS;
  closed: array [0..DESCRIPTORS-1] of Packet;
  closedCount: 0..DESCRIPTORS;
  sending: boolean;
  current: Packet;
  nextFlit: FlitIndex;
  credit: Credits;
  buffer: array [0..ROUTER_DEPTH-1] of Flit;
  bufferCount: 0..ROUTER_DEPTH;
  expected: FlitIndex;
  withheld: Credits;
  flushBusy: boolean;
  balance: Value;
  left: 0..UPDATES;

-- Keys 0 and 2 share bank 0 and its single slot, and each key has its own node
function BankOf(k: Key): Bank;
begin
  return k % BANKS;
end;

function NodeOf(k: Key): Node;
begin
  return k;
end;

function InUse(): 0..DESCRIPTORS+1;
begin
  return openCount + closedCount + (sending ? 1 : 0);
end;

function OpenFor(n: Node): boolean;
begin
  return exists i: OpenIndex do i < openCount & open[i].node = n end;
end;

-- Whether the intake can place a record for this node now
function Placeable(n: Node): boolean;
begin
  return OpenFor(n) | InUse() < DESCRIPTORS;
end;

function Add(a: Value; b: Value): Value;
begin
  return (a + b) % MODULUS;
end;

-- Sum of key 0's values everywhere between dispatch and the destination
function Held(k: Key): Value;
var
  total: Value;
begin
  total := 0;
  for b: Bank do
    for i: 0..QUEUE_DEPTH-1 do
      if i < banks[b].queueCount & banks[b].queue[i].key = k then
        total := Add(total, 1);
      endif;
    end;
    if banks[b].valid & banks[b].entry.key = k then
      total := Add(total, banks[b].entry.value);
    endif;
    for i: 0..VICTIM_DEPTH-1 do
      if i < banks[b].victimCount & banks[b].victims[i].key = k then
        total := Add(total, banks[b].victims[i].value);
      endif;
    end;
  end;
  for i: OpenIndex do
    for j: ItemIndex do
      if i < openCount & j < open[i].count & open[i].records[j].key = k then
        total := Add(total, open[i].records[j].value);
      endif;
    end;
  end;
  for i: 0..DESCRIPTORS-1 do
    for j: ItemIndex do
      if i < closedCount & j < closed[i].count & closed[i].records[j].key = k then
        total := Add(total, closed[i].records[j].value);
      endif;
    end;
  end;
  for j: ItemIndex do
    if sending & j < current.count & j + 1 >= nextFlit & current.records[j].key = k then
      total := Add(total, current.records[j].value);
    endif;
  end;
  for i: 0..ROUTER_DEPTH-1 do
    if i < bufferCount & !buffer[i].head & buffer[i].full & buffer[i].item.key = k then
      total := Add(total, buffer[i].item.value);
    endif;
  end;
  return total;
end;

function Drained(): boolean;
begin
  return openCount = 0 & closedCount = 0 & !sending & bufferCount = 0 &
    forall b: Bank do !banks[b].valid & banks[b].queueCount = 0 & banks[b].victimCount = 0 end;
end;

procedure PushVictim(b: Bank; r: Item);
begin
  assert banks[b].victimCount < VICTIM_DEPTH "victim without a reserved entry";
  banks[b].victims[banks[b].victimCount] := r;
  banks[b].victimCount := banks[b].victimCount + 1;
end;

procedure Close(i: OpenIndex);
begin
  assert closedCount < DESCRIPTORS "closed queue overflow";
  closed[closedCount] := open[i];
  closedCount := closedCount + 1;
  for j: OpenIndex do
    if j >= i & j + 1 < openCount then
      open[j] := open[j + 1];
    endif;
  end;
  undefine open[openCount - 1];
  openCount := openCount - 1;
end;

-- Place a record and keep the open packets in order of their last write
procedure Place(item: Item);
var
  r: Item;
  n: Node;
  slot: OpenIndex;
  found: boolean;
  packet: Packet;
begin
  r := item;
  undefine r.older;
  n := NodeOf(r.key);
  found := false;
  for i: OpenIndex do
    if !found & i < openCount & open[i].node = n then
      found := true;
      slot := i;
    endif;
  end;
  if found then
    packet := open[slot];
    for j: OpenIndex do
      if j >= slot & j + 1 < openCount then
        open[j] := open[j + 1];
      endif;
    end;
    openCount := openCount - 1;
  else
    if openCount = OPEN_PACKETS then
      cover "record for one node more than the open packets" true;
      Close(0);
    endif;
    undefine packet;
    packet.node := n;
    packet.count := 0;
  endif;
  packet.records[packet.count] := r;
  packet.count := packet.count + 1;
  open[openCount] := packet;
  openCount := openCount + 1;
  if packet.count = RECORDS then
    Close(openCount - 1);
  endif;
end;

procedure Deliver(f: Flit);
begin
  if !f.head & f.full & f.item.key = 0 then
    balance := (balance + MODULUS - f.item.value) % MODULUS;
  endif;
end;

startstate "after reset and the credit write"
begin
  undefine banks;
  for b: Bank do
    banks[b].queueCount := 0;
    banks[b].valid := false;
    banks[b].victimCount := 0;
    banks[b].flush := Idle;
  end;
  undefine open;
  openCount := 0;
  undefine closed;
  closedCount := 0;
  sending := false;
  undefine current;
  nextFlit := 0;
  credit := ROUTER_DEPTH;
  undefine buffer;
  bufferCount := 0;
  expected := 0;
  withheld := 0;
  flushBusy := false;
  balance := 0;
  left := UPDATES;
end;

-- Rest once every update has been delivered
rule "finished"
  left = 0 & !flushBusy & Drained()
==>
begin
end;

-- Dispatch
ruleset k: Key do
  rule "update"
    left > 0 & banks[BankOf(k)].queueCount < QUEUE_DEPTH
  ==>
  var
    b: Bank;
  begin
    cover "update during a flush" flushBusy;
    b := BankOf(k);
    banks[b].queue[banks[b].queueCount].key := k;
    banks[b].queue[banks[b].queueCount].older := false;
    banks[b].queueCount := banks[b].queueCount + 1;
    left := left - 1;
    if k = 0 then
      balance := Add(balance, 1);
    endif;
  end;
end;

-- Bank
ruleset b: Bank do
  rule "merge or insert"
    banks[b].queueCount > 0 &
    (!banks[b].valid | banks[b].entry.key = banks[b].queue[0].key | banks[b].victimCount < VICTIM_DEPTH)
  ==>
  var
    k: Key;
    older: boolean;
  begin
    k := banks[b].queue[0].key;
    older := banks[b].queue[0].older;
    undefine banks[b].queue;
    banks[b].queueCount := 0;
    if banks[b].valid & banks[b].entry.key = k then
      if k = 0 then
        banks[b].entry.value := Add(banks[b].entry.value, 1);
      endif;
      banks[b].entry.older := banks[b].entry.older | older;
    else
      if banks[b].valid then
        PushVictim(b, banks[b].entry);
      endif;
      banks[b].valid := true;
      undefine banks[b].entry;
      banks[b].entry.key := k;
      if k = 0 then
        banks[b].entry.value := 1;
      endif;
      banks[b].entry.older := older;
    endif;
  end;

  rule "age flush"
    banks[b].valid & banks[b].victimCount < VICTIM_DEPTH
  ==>
  begin
    PushVictim(b, banks[b].entry);
    banks[b].valid := false;
    undefine banks[b].entry;
  end;

  -- Walk only once no older update waits in the queue, so that none can
  -- insert behind the walk
  rule "flush walk"
    banks[b].flush = Walking & !(banks[b].queueCount > 0 & banks[b].queue[0].older) &
    (!banks[b].valid | banks[b].victimCount < VICTIM_DEPTH)
  ==>
  begin
    if banks[b].valid then
      PushVictim(b, banks[b].entry);
      banks[b].valid := false;
      undefine banks[b].entry;
    endif;
    banks[b].flush := Walked;
  end;

  -- Report the walk done only after the packer has taken every flushed victim
  rule "flush done"
    banks[b].flush = Walked & banks[b].victimCount = 0
  ==>
  begin
    banks[b].flush := Done;
  end;

  -- Packer intake
  rule "take victim"
    banks[b].victimCount > 0 & Placeable(NodeOf(banks[b].victims[0].key))
  ==>
  begin
    Place(banks[b].victims[0]);
    undefine banks[b].victims;
    banks[b].victimCount := 0;
  end;
end;

-- Register port
rule "flush write"
  !flushBusy
==>
begin
  flushBusy := true;
  for b: Bank do
    assert banks[b].flush = Idle "flush command in a flushing bank";
    banks[b].flush := Walking;
    if banks[b].valid then
      banks[b].entry.older := true;
    endif;
    for i: 0..QUEUE_DEPTH-1 do
      if i < banks[b].queueCount then
        banks[b].queue[i].older := true;
      endif;
    end;
  end;
end;

-- Close every open packet once every bank has finished its walk
rule "flush close"
  flushBusy & forall b: Bank do banks[b].flush = Done end & closedCount + openCount <= DESCRIPTORS
==>
begin
  for b: Bank do
    assert !(banks[b].valid & banks[b].entry.older) "flush left an entry in a table";
    for i: 0..VICTIM_DEPTH-1 do
      assert !(i < banks[b].victimCount & banks[b].victims[i].older) "flush left a victim behind";
    end;
    for i: 0..QUEUE_DEPTH-1 do
      assert !(i < banks[b].queueCount & banks[b].queue[i].older) "flush left an older update in a queue";
    end;
    banks[b].flush := Idle;
  end;
  cover "flush closes an open packet" openCount > 0;
  while openCount > 0 do
    Close(0);
  end;
  flushBusy := false;
end;

-- Packet timeout
ruleset i: OpenIndex do
  rule "packet timeout"
    i < openCount
  ==>
  begin
    Close(i);
  end;
end;

-- Sender, one flit per credit
rule "send flit"
  credit > 0 & (sending | closedCount > 0)
==>
var
  f: Flit;
begin
  if !sending then
    current := closed[0];
    for i: 0..DESCRIPTORS-2 do
      if i + 1 < closedCount then
        closed[i] := closed[i + 1];
      endif;
    end;
    undefine closed[closedCount - 1];
    closedCount := closedCount - 1;
    sending := true;
    nextFlit := 0;
  endif;

  undefine f;
  f.head := nextFlit = 0;
  if f.head then
    f.node := current.node;
    f.count := current.count;
  else
    f.full := nextFlit <= current.count;
    if f.full then
      f.item := current.records[nextFlit - 1];
      undefine current.records[nextFlit - 1];
    endif;
  endif;
  credit := credit - 1;

  -- Router input
  assert bufferCount < ROUTER_DEPTH "flit without a credit";
  if f.head then
    assert expected = 0 "header inside a packet";
    assert f.count > 0 "empty packet";
    expected := DATA_FLITS;
  else
    assert expected > 0 "data flit without a header";
    expected := expected - 1;
  endif;
  buffer[bufferCount] := f;
  bufferCount := bufferCount + 1;

  if nextFlit = DATA_FLITS then
    sending := false;
    undefine current;
    nextFlit := 0;
  else
    nextFlit := nextFlit + 1;
  endif;
end;

-- Router forwards a flit and keeps its credit for a while
rule "router forwards"
  bufferCount > 0
==>
var
  f: Flit;
begin
  f := buffer[0];
  for i: 0..ROUTER_DEPTH-2 do
    if i + 1 < bufferCount then
      buffer[i] := buffer[i + 1];
    endif;
  end;
  undefine buffer[bufferCount - 1];
  bufferCount := bufferCount - 1;
  Deliver(f);
  withheld := withheld + 1;
  cover "sender waits inside a packet for a withheld credit" sending & credit = 0;
end;

rule "router returns a credit"
  withheld > 0
==>
begin
  withheld := withheld - 1;
  assert credit < ROUTER_DEPTH "credit beyond the router's buffer";
  credit := credit + 1;
end;

invariant "a key has at most one entry"
  forall k: Key do
    forall a: Bank do
      forall b: Bank do
        a = b | !(banks[a].valid & banks[a].entry.key = k & banks[b].valid & banks[b].entry.key = k)
      end
    end
  end;

invariant "every accepted update of key 0 is held once or delivered"
  Held(0) = balance;

invariant "packets hold records of their own node"
  forall i: OpenIndex do
    forall j: ItemIndex do
      !(i < openCount & j < open[i].count) | NodeOf(open[i].records[j].key) = open[i].node
    end
  end;

cover "bank waits on a stopped intake"
  exists b: Bank do
    banks[b].victimCount > 0 & banks[b].queueCount > 0 & !Placeable(NodeOf(banks[b].victims[0].key))
  end;

cover "flush walk waits for an older update"
  exists b: Bank do
    banks[b].flush = Walking & banks[b].queueCount > 0 & banks[b].queue[0].older
  end;

liveness "flush completes and everything reaches the destination"
  !flushBusy & Drained();
