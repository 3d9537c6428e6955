const
  PORTS: 2;
  CHANNELS: 2;
  SLOTS: 2;
  INGRESS_DEPTH: 3;
  QUEUE_BEATS: 4;
  L2_BUFFER: 1;
  ECO: true;

  -- losses of a complete write at a head before it is granted with the ECO, four until its
  -- count saturates and then one for each port between the last grant and the writer
  LOSS_BOUND: 4 + PORTS - 2;

type
  port_t: 0..PORTS-1;
  channel_t: 0..CHANNELS-1;
  slot_t: 0..SLOTS-1;
  index_t: 0..1;

  -- a line beat carries slot * 2 + index, and 2 * SLOTS marks a faulty copy
  data_t: 0..2*SLOTS;

  kind_t: enum { READ, WRITE, WDATA };

  beat_t: record
    kind: kind_t;
    port: port_t;
    channel: channel_t;
    slot: slot_t;
    index: index_t;
  end;

  ingress_t: record
    entry: array [0..INGRESS_DEPTH-1] of beat_t;
    count: 0..INGRESS_DEPTH;
    frame: 0..2;
    slot: slot_t;
    outstanding: 0..SLOTS;
    limit: 1..SLOTS;
    enable: boolean;
    losses: 0..LOSS_BOUND+1;
    eco_count: 0..4;
  end;

  cu_t: record
    expect_slot: slot_t;
    expect_index: index_t;
  end;

  lock_t: record
    active: boolean;
    port: port_t;
    left: 0..2;
  end;

  queue_t: record
    entry: array [0..QUEUE_BEATS-1] of beat_t;
    count: 0..QUEUE_BEATS;
  end;

  pending_t: record
    valid: boolean;
    sent: array [index_t] of boolean;
  end;

  l2_t: record
    frame: 0..2;
    port: port_t;
  end;

  slot_entry_t: record
    outstanding: boolean;
    arrived: array [index_t] of boolean;
    data: array [index_t] of data_t;
  end;

  rob_t: record
    slot: array [slot_t] of slot_entry_t;
    head: slot_t;
    index: index_t;
  end;

var
  cu: array [port_t] of cu_t;
  ingress: array [port_t] of ingress_t;
  pointer: array [channel_t] of port_t;
  lock: array [channel_t] of lock_t;
  queue: array [channel_t] of queue_t;
  credit: array [channel_t] of 0..L2_BUFFER;
  held: array [channel_t] of 0..L2_BUFFER;
  l2: array [channel_t] of l2_t;
  pending: array [port_t] of array [slot_t] of pending_t;
  rob: array [port_t] of rob_t;

-- fifo procedures

procedure ingress_push(p: port_t; b: beat_t);
begin
  assert ingress[p].count < INGRESS_DEPTH "ingress overflow";
  ingress[p].entry[ingress[p].count] := b;
  ingress[p].count := ingress[p].count + 1;
end;

procedure ingress_pop(p: port_t);
begin
  for i := 0 to INGRESS_DEPTH-2 do
    ingress[p].entry[i] := ingress[p].entry[i+1];
  end;
  undefine ingress[p].entry[INGRESS_DEPTH-1];
  ingress[p].count := ingress[p].count - 1;
end;

procedure queue_push(c: channel_t; b: beat_t);
begin
  assert queue[c].count < QUEUE_BEATS "request queue overflow";
  queue[c].entry[queue[c].count] := b;
  queue[c].count := queue[c].count + 1;
end;

procedure queue_pop(c: channel_t);
begin
  for i := 0 to QUEUE_BEATS-2 do
    queue[c].entry[i] := queue[c].entry[i+1];
  end;
  undefine queue[c].entry[QUEUE_BEATS-1];
  queue[c].count := queue[c].count - 1;
end;

-- arbitration

function offers(p: port_t; c: channel_t): boolean;
begin
  if ingress[p].count = 0 | !ingress[p].enable then
    return false;
  end;
  if ingress[p].entry[0].kind = WDATA then
    return false;
  end;
  if ingress[p].entry[0].channel != c then
    return false;
  end;
  if ingress[p].entry[0].kind = READ then
    return ingress[p].outstanding < ingress[p].limit;
  end;
  return ingress[p].count = 3;
end;

function offers_write(p: port_t; c: channel_t): boolean;
begin
  return offers(p, c) & ingress[p].entry[0].kind = WRITE;
end;

function space(c: channel_t): boolean;
begin
  return !lock[c].active & queue[c].count + 3 <= QUEUE_BEATS;
end;

function round_robin(c: channel_t; reads_only: boolean): port_t;
var
  p: port_t;
begin
  p := pointer[c];
  for i := 1 to PORTS do
    p := (pointer[c] + i) % PORTS;
    if offers(p, c) & (!reads_only | ingress[p].entry[0].kind = READ) then
      return p;
    end;
  end;
  error "round robin found no requester";
  return p;
end;

function choose(c: channel_t): port_t;
var
  any_read: boolean;
  starved: boolean;
begin
  if !ECO then
    return round_robin(c, false);
  end;
  any_read := exists p: port_t do offers(p, c) & ingress[p].entry[0].kind = READ end;
  starved := exists p: port_t do offers_write(p, c) & ingress[p].eco_count = 4 end;
  if any_read & !starved then
    return round_robin(c, true);
  end;
  return round_robin(c, false);
end;

-- reorder buffer

function slots_outstanding(p: port_t): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if rob[p].slot[s].outstanding then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure rob_arrive(p: port_t; s: slot_t; i: index_t; d: data_t; genuine: boolean);
begin
  if !rob[p].slot[s].outstanding | rob[p].slot[s].arrived[i] then
    if genuine then
      error "response beat to a slot that does not expect it";
    end;
  else
    if !genuine then
      error "faulty beat accepted";
    end;
    rob[p].slot[s].arrived[i] := true;
    rob[p].slot[s].data[i] := d;
  end;
end;

-- l2 request parser

procedure l2_take(c: channel_t; b: beat_t);
begin
  if l2[c].frame = 0 then
    if b.kind = WDATA then
      error "data beat at a packet boundary of the l2";
    end;
    if b.channel != c then
      error "packet on the wrong channel";
    end;
    if b.kind = READ then
      if pending[b.port][b.slot].valid then
        error "two reads own one slot";
      end;
      pending[b.port][b.slot].valid := true;
      pending[b.port][b.slot].sent[0] := false;
      pending[b.port][b.slot].sent[1] := false;
    else
      l2[c].frame := 2;
      l2[c].port := b.port;
    end;
  else
    if b.kind != WDATA | b.port != l2[c].port then
      error "write split by another beat";
    end;
    if b.index != 2 - l2[c].frame then
      error "write data beats out of order";
    end;
    l2[c].frame := l2[c].frame - 1;
    if l2[c].frame = 0 then
      undefine l2[c].port;
    end;
  end;
end;

-- cu request side

function ingress_accept(p: port_t; b: beat_t): boolean;
begin
  if ingress[p].frame = 0 & b.kind = WDATA then
    return false;
  end;
  if b.kind = WRITE then
    ingress[p].frame := 2;
  elsif b.kind = WDATA then
    ingress[p].frame := ingress[p].frame - 1;
  end;
  ingress_push(p, b);
  return true;
end;

-- a port holds one packet, and only port 0 reads from channel 1, to keep the state count down

ruleset p: port_t; c: channel_t do
  rule "cu sends a read"
    (p = 0 | c = 0) & ingress[p].count = 0
  ==>
  var
    b: beat_t;
  begin
    undefine b;
    b.kind := READ;
    b.port := p;
    b.channel := c;
    if !ingress_accept(p, b) then
      error "read dropped by framing";
    end;
  end;

  rule "cu sends a write"
    c = 0 & ingress[p].count = 0
  ==>
  var
    b: beat_t;
  begin
    undefine b;
    b.kind := WRITE;
    b.port := p;
    b.channel := c;
    if !ingress_accept(p, b) then
      error "write dropped by framing";
    end;
    for i: index_t do
      undefine b;
      b.kind := WDATA;
      b.port := p;
      b.index := i;
      if !ingress_accept(p, b) then
        error "write data dropped by framing";
      end;
    end;
  end;
end;

ruleset p: port_t do
  rule "cu fault: stray data beat"
    ingress[p].count = 0
  ==>
  var
    b: beat_t;
  begin
    undefine b;
    b.kind := WDATA;
    b.port := p;
    b.index := 0;
    if ingress_accept(p, b) then
      error "stray beat taken as write data";
    end;
  end;
end;

-- register writes, one kind per port to keep the state count down

rule "port enable toggles"
  true
==>
begin
  ingress[1].enable := !ingress[1].enable;
end;

ruleset l: 1..SLOTS do
  rule "slot limit written"
    ingress[0].limit != l
  ==>
  begin
    ingress[0].limit := l;
  end;
end;

-- grant

ruleset c: channel_t do
  rule "arbiter grants"
    space(c) & exists p: port_t do offers(p, c) end
  ==>
  var
    winner: port_t;
    b: beat_t;
    s: slot_t;
  begin
    winner := choose(c);

    for p: port_t do
      if p != winner & offers_write(p, c) then
        if ingress[p].losses <= LOSS_BOUND then
          ingress[p].losses := ingress[p].losses + 1;
        end;
        if ingress[p].eco_count < 4 then
          ingress[p].eco_count := ingress[p].eco_count + 1;
        end;
      end;
    end;
    assert forall p: port_t do ingress[p].losses <= (ECO ? LOSS_BOUND : PORTS-1) end "write waited past its bound";

    b := ingress[winner].entry[0];
    ingress_pop(winner);
    pointer[c] := winner;
    if b.kind = READ then
      s := ingress[winner].slot;
      b.slot := s;
      if rob[winner].slot[s].outstanding then
        error "slot reserved while still outstanding";
      end;
      rob[winner].slot[s].outstanding := true;
      rob[winner].slot[s].arrived[0] := false;
      rob[winner].slot[s].arrived[1] := false;
      ingress[winner].slot := (s + 1) % SLOTS;
      ingress[winner].outstanding := ingress[winner].outstanding + 1;
    else
      ingress[winner].losses := 0;
      ingress[winner].eco_count := 0;
      lock[c].active := true;
      lock[c].port := winner;
      lock[c].left := 2;
    end;
    queue_push(c, b);
  end;

  rule "locked write moves a data beat"
    lock[c].active
  ==>
  var
    p: port_t;
  begin
    p := lock[c].port;
    if ingress[p].count = 0 | ingress[p].entry[0].kind != WDATA then
      error "granted write has no data beat at its head";
    end;
    queue_push(c, ingress[p].entry[0]);
    ingress_pop(p);
    lock[c].left := lock[c].left - 1;
    if lock[c].left = 0 then
      undefine lock[c];
      lock[c].active := false;
    end;
  end;

  rule "queue sends a beat to l2"
    queue[c].count > 0 & credit[c] > 0
  ==>
  begin
    l2_take(c, queue[c].entry[0]);
    queue_pop(c);
    credit[c] := credit[c] - 1;
    held[c] := held[c] + 1;
  end;

  rule "l2 frees a buffer entry and returns its credit"
    held[c] > 0
  ==>
  begin
    held[c] := held[c] - 1;
    credit[c] := credit[c] + 1;
  end;
end;

-- response side

ruleset p: port_t; s: slot_t; i: index_t do
  rule "l2 returns a response beat"
    pending[p][s].valid & !pending[p][s].sent[i] & (i = 0 | pending[p][s].sent[0])
  ==>
  begin
    rob_arrive(p, s, i, s * 2 + i, true);
    pending[p][s].sent[i] := true;
    if pending[p][s].sent[0] & pending[p][s].sent[1] then
      undefine pending[p][s];
      pending[p][s].valid := false;
    end;
  end;

  rule "l2 fault: repeated or stale beat"
    !rob[p].slot[s].outstanding | rob[p].slot[s].arrived[i]
  ==>
  begin
    rob_arrive(p, s, i, 2*SLOTS, false);
  end;
end;

ruleset p: port_t do
  rule "rob releases a beat to the cu"
    rob[p].slot[rob[p].head].outstanding & rob[p].slot[rob[p].head].arrived[rob[p].index]
  ==>
  var
    s: slot_t;
    i: index_t;
  begin
    s := rob[p].head;
    i := rob[p].index;
    if s != cu[p].expect_slot then
      error "response out of request order";
    end;
    if i != cu[p].expect_index then
      error "beat 1 before beat 0";
    end;
    if rob[p].slot[s].data[i] != s * 2 + i then
      error "response data not the line the l2 returned";
    end;
    if i = 1 then
      undefine rob[p].slot[s];
      rob[p].slot[s].outstanding := false;
      rob[p].head := (s + 1) % SLOTS;
      rob[p].index := 0;
      cu[p].expect_slot := (s + 1) % SLOTS;
      cu[p].expect_index := 0;
      assert ingress[p].outstanding > 0 "outstanding count underflow";
      ingress[p].outstanding := ingress[p].outstanding - 1;
    else
      rob[p].index := 1;
      cu[p].expect_index := 1;
    end;
  end;
end;

startstate "reset"
begin
  undefine cu;
  undefine ingress;
  undefine lock;
  undefine queue;
  undefine l2;
  undefine pending;
  undefine rob;
  for p: port_t do
    cu[p].expect_slot := 0;
    cu[p].expect_index := 0;
    ingress[p].count := 0;
    ingress[p].frame := 0;
    ingress[p].slot := 0;
    ingress[p].outstanding := 0;
    ingress[p].limit := (p = 0 ? SLOTS : 1);
    ingress[p].enable := true;
    ingress[p].losses := 0;
    ingress[p].eco_count := 0;
    for s: slot_t do
      pending[p][s].valid := false;
      rob[p].slot[s].outstanding := false;
    end;
    rob[p].head := 0;
    rob[p].index := 0;
  end;
  for c: channel_t do
    pointer[c] := PORTS-1;
    lock[c].active := false;
    queue[c].count := 0;
    credit[c] := L2_BUFFER;
    held[c] := 0;
    l2[c].frame := 0;
  end;
end;

-- ownership and counts

invariant "outstanding count matches the slot table"
  forall p: port_t do
    ingress[p].outstanding = slots_outstanding(p)
  end;

invariant "a read is owned by the slot it was given"
  forall p: port_t do forall s: slot_t do
    pending[p][s].valid -> rob[p].slot[s].outstanding
  end end;

invariant "queue space never exceeded"
  forall c: channel_t do
    queue[c].count + (lock[c].active ? lock[c].left : 0) <= QUEUE_BEATS
  end;

invariant "credits and l2 buffer add up"
  forall c: channel_t do
    credit[c] + held[c] = L2_BUFFER
  end;

invariant "stored data belongs to its slot"
  forall p: port_t do forall s: slot_t do forall i: index_t do
    rob[p].slot[s].outstanding & rob[p].slot[s].arrived[i]
    -> rob[p].slot[s].data[i] = s * 2 + i
  end end end;

-- deadlock

function can_progress(): boolean;
begin
  for c: channel_t do
    if lock[c].active | held[c] > 0 | (queue[c].count > 0 & credit[c] > 0) then
      return true;
    end;
    if space(c) & exists p: port_t do offers(p, c) end then
      return true;
    end;
  end;
  for p: port_t do
    if rob[p].slot[rob[p].head].outstanding & rob[p].slot[rob[p].head].arrived[rob[p].index] then
      return true;
    end;
    for s: slot_t do
      if pending[p][s].valid then
        return true;
      end;
    end;
  end;
  return false;
end;

function idle(): boolean;
begin
  for p: port_t do
    if ingress[p].outstanding > 0 | (ingress[p].count > 0 & ingress[p].enable) then
      return false;
    end;
  end;
  for c: channel_t do
    if queue[c].count > 0 then
      return false;
    end;
  end;
  return true;
end;

invariant "no deadlock: a rule can move a beat or the block is idle"
  idle() | can_progress();
