const
  -- the request queue and the reorder buffer are checked in separate runs
  CHECK_QUEUE: true;

  QUEUE_ENTRIES: 6;
  STAGE_DEPTH: 2;
  SLOTS: 4;
  OUTPUT_DEPTH: 3;
  HOLD_DEPTH: 2;

  -- cycles of full load before a lost cycle is an error
  QUEUE_WARMUP: 2;
  ROB_WARMUP: 0;

  -- cycles from arrival after which a stored beat could have reached the cu
  LATE: 3;

type
  seq_t: 0..2*(QUEUE_ENTRIES+STAGE_DEPTH)-1;
  entry_t: 0..QUEUE_ENTRIES-1;
  macro_t: 0..1;
  address_t: 0..QUEUE_ENTRIES/2-1;
  slot_t: 0..SLOTS-1;
  index_t: 0..1;
  serial_t: 0..2*SLOTS-1;
  age_t: 0..LATE;
  busy_t: array [macro_t] of boolean;

  queue_t: record
    macro: array [macro_t] of array [address_t] of seq_t;
    write_entry: entry_t;
    read_entry: entry_t;
    stored: 0..QUEUE_ENTRIES;
    hold_valid: boolean;
    hold_entry: entry_t;
    hold: seq_t;
    read_valid: boolean;
    read: seq_t;
    stage: array [0..STAGE_DEPTH-1] of seq_t;
    staged: 0..STAGE_DEPTH;
    credit: 0..3;
    next_in: seq_t;
    next_out: seq_t;
    full_load: 0..QUEUE_WARMUP;
  end;

  line_t: record
    serial: serial_t;
    index: index_t;
  end;

  held_t: record
    slot: slot_t;
    line: line_t;
  end;

  rob_t: record
    outstanding: array [slot_t] of boolean;
    arrived: array [slot_t] of array [index_t] of boolean;
    age: array [slot_t] of array [index_t] of age_t;
    macro: array [index_t] of array [slot_t] of line_t;
    held: array [0..HOLD_DEPTH-1] of held_t;
    held_count: 0..HOLD_DEPTH;
    read_valid: boolean;
    read: line_t;
    head: slot_t;
    head_index: index_t;
    output: array [0..OUTPUT_DEPTH-1] of line_t;
    count: 0..OUTPUT_DEPTH;
    release_pulse: boolean;
    stalled: boolean;
    read_late: boolean;
    reads: 0..SLOTS;
    reserve_slot: slot_t;
    serial: array [slot_t] of serial_t;
    next_serial: serial_t;
    expect_serial: serial_t;
    expect_index: index_t;
    full_load: 0..ROB_WARMUP;
  end;

var
  q: queue_t;
  r: rob_t;

procedure use_macro(var busy: busy_t; m: macro_t);
begin
  assert !busy[m] "single-port macro used twice in one cycle";
  busy[m] := true;
end;

-- request queue

function queue_macro(e: entry_t): macro_t;
begin
  return e % 2;
end;

function queue_address(e: entry_t): address_t;
begin
  return e / 2;
end;

function queue_beats(): 0..QUEUE_ENTRIES+STAGE_DEPTH+2;
begin
  return q.stored + (q.read_valid ? 1 : 0) + q.staged;
end;

procedure stage_push(b: seq_t);
begin
  if q.staged = STAGE_DEPTH then
    error "staging overflow";
  end;
  q.stage[q.staged] := b;
  q.staged := q.staged + 1;
end;

ruleset beat_in: boolean; credit_in: boolean do
  rule "queue cycle"
    CHECK_QUEUE & (!beat_in | queue_beats() < QUEUE_ENTRIES + STAGE_DEPTH)
  ==>
  var
    sent: boolean;
    had_credit: boolean;
    busy: busy_t;
    e: entry_t;
  begin
    busy[0] := false;
    busy[1] := false;

    -- send to l2
    sent := false;
    had_credit := q.credit > 0;
    if q.staged > 0 & q.credit > 0 then
      if q.stage[0] != q.next_out then
        error "request beats out of order, lost or repeated";
      end;
      q.next_out := (q.next_out + 1) % (2*(QUEUE_ENTRIES+STAGE_DEPTH));
      for i := 0 to STAGE_DEPTH-1 do
        if i + 1 < q.staged then
          q.stage[i] := q.stage[i+1];
        end;
      end;
      undefine q.stage[STAGE_DEPTH-1];
      q.staged := q.staged - 1;
      q.credit := q.credit - 1;
      sent := true;
    end;

    -- lost cycle under full load
    if q.full_load = QUEUE_WARMUP & had_credit & !sent then
      error "request queue lost a cycle under full load";
    end;
    if beat_in & credit_in then
      if q.full_load < QUEUE_WARMUP then
        q.full_load := q.full_load + 1;
      end;
    else
      q.full_load := 0;
    end;

    if credit_in & q.credit < 3 then
      q.credit := q.credit + 1;
    end;

    -- macro read lands
    if q.read_valid then
      stage_push(q.read);
      undefine q.read;
      q.read_valid := false;
    end;

    -- holding register writes first
    if q.hold_valid then
      use_macro(busy, queue_macro(q.hold_entry));
      q.macro[queue_macro(q.hold_entry)][queue_address(q.hold_entry)] := q.hold;
    end;

    -- prefetch into staging
    if q.stored > 0 & q.staged + 1 <= STAGE_DEPTH then
      e := q.read_entry;
      if q.hold_valid & q.hold_entry = e then
        q.read := q.hold;
        q.read_valid := true;
      elsif !busy[queue_macro(e)] then
        use_macro(busy, queue_macro(e));
        q.read := q.macro[queue_macro(e)][queue_address(e)];
        q.read_valid := true;
      end;
      if q.read_valid then
        undefine q.macro[queue_macro(e)][queue_address(e)];
        q.read_entry := (e + 1) % QUEUE_ENTRIES;
        q.stored := q.stored - 1;
      end;
    end;
    if q.hold_valid then
      undefine q.hold;
      undefine q.hold_entry;
      q.hold_valid := false;
    end;

    -- incoming beat
    if beat_in then
      if q.stored = 0 & !q.read_valid & q.staged < STAGE_DEPTH then
        stage_push(q.next_in);
      else
        if q.stored = QUEUE_ENTRIES then
          error "request queue macros overflow";
        end;
        e := q.write_entry;
        if busy[queue_macro(e)] then
          q.hold := q.next_in;
          q.hold_entry := e;
          q.hold_valid := true;
        else
          use_macro(busy, queue_macro(e));
          q.macro[queue_macro(e)][queue_address(e)] := q.next_in;
        end;
        q.write_entry := (e + 1) % QUEUE_ENTRIES;
        q.stored := q.stored + 1;
      end;
      q.next_in := (q.next_in + 1) % (2*(QUEUE_ENTRIES+STAGE_DEPTH));
    end;
  end;
end;

-- reorder buffer

procedure output_push(b: line_t);
begin
  if r.count = OUTPUT_DEPTH then
    error "output buffer overflow";
  end;
  r.output[r.count] := b;
  r.count := r.count + 1;
end;

procedure free_slot(s: slot_t);
begin
  r.outstanding[s] := false;
  r.arrived[s][0] := false;
  r.arrived[s][1] := false;
  undefine r.serial[s];
end;

-- the beat the cu expects next is stored and old enough to have been shown
function expected_late(): boolean;
var
  s: slot_t;
begin
  if r.next_serial = r.expect_serial then
    return false;
  end;
  s := r.expect_serial % SLOTS;
  if r.outstanding[s] & !r.arrived[s][r.expect_index] then
    return false;
  end;
  return r.age[s][r.expect_index] = LATE;
end;

-- arrival 2 * SLOTS is a cycle with no beat
ruleset arrival: 0..2*SLOTS; cu_ready: boolean; reserve: boolean do
  rule "reorder buffer cycle"
    !CHECK_QUEUE
  ==>
  var
    shown: boolean;
    room: boolean;
    landing: boolean;
    landed: line_t;
    reserved: boolean;
    accept: boolean;
    s: slot_t;
    i: index_t;
    b: line_t;
    head_in_hold: boolean;
    waiting: 0..HOLD_DEPTH;
    read_go: boolean;
    direct: boolean;
    fetched: line_t;
    busy: busy_t;
    leave: array [0..HOLD_DEPTH-1] of boolean;
    kept: array [0..HOLD_DEPTH-1] of held_t;
    kept_count: 0..HOLD_DEPTH;
    found: boolean;
    pulse: boolean;
  begin
    busy[0] := false;
    busy[1] := false;

    -- ages
    for x: slot_t do
      for y: index_t do
        if r.age[x][y] < LATE then
          r.age[x][y] := r.age[x][y] + 1;
        end;
      end;
    end;

    -- room is taken before the pop
    room := r.count + (r.read_valid ? 1 : 0) < OUTPUT_DEPTH;
    landing := r.read_valid;
    if landing then
      landed := r.read;
    end;

    -- read granted at the ingress
    reserved := reserve & r.reads < SLOTS;
    if reserved then
      assert !r.outstanding[r.reserve_slot] "slot reserved while still outstanding";
    end;

    -- cu takes the head
    shown := r.count > 0;
    if shown & cu_ready then
      if r.output[0].serial != r.expect_serial | r.output[0].index != r.expect_index then
        error "response beats out of order, lost or repeated";
      end;
      if r.expect_index = 1 then
        r.expect_serial := (r.expect_serial + 1) % (2*SLOTS);
      end;
      r.expect_index := 1 - r.expect_index;
      for j := 1 to OUTPUT_DEPTH-1 do
        r.output[j-1] := r.output[j];
      end;
      undefine r.output[OUTPUT_DEPTH-1];
      r.count := r.count - 1;
    end;

    -- lost cycle under full load, the two known bubbles excepted
    if r.full_load = ROB_WARMUP & !shown & expected_late() & !(landing & r.read_late) then
      error "reorder buffer lost a cycle under full load";
    end;

    -- arriving beat, beat 0 of a slot before its beat 1 as the l2 sends them
    accept := false;
    if arrival < 2*SLOTS then
      s := arrival / 2;
      i := arrival % 2;
      if r.outstanding[s] & !r.arrived[s][i] then
        accept := i = 0 | r.arrived[s][0];
      end;
    end;

    -- release choice
    head_in_hold := false;
    waiting := 0;
    for k := 0 to HOLD_DEPTH-1 do
      if k < r.held_count then
        if r.held[k].line.index = r.head_index then
          waiting := waiting + 1;
          if r.held[k].slot = r.head then
            head_in_hold := true;
          end;
        end;
      end;
    end;
    read_go := r.arrived[r.head][r.head_index] & !head_in_hold & room;

    -- yield when the arrival would find the holding buffer full
    if read_go & accept & waiting = HOLD_DEPTH then
      if i = r.head_index then
        read_go := false;
      end;
    end;

    direct := false;
    if accept then
      if s = r.head & i = r.head_index & !r.read_valid & room then
        direct := true;
      end;
    end;

    -- release read
    if read_go then
      use_macro(busy, r.head_index);
      fetched := r.macro[r.head_index][r.head];
      undefine r.macro[r.head_index][r.head];
    end;

    -- holding writes, oldest first on each free macro
    for k := 0 to HOLD_DEPTH-1 do
      leave[k] := false;
    end;
    for m: macro_t do
      if !(read_go & r.head_index = m) then
        found := false;
        for k := 0 to HOLD_DEPTH-1 do
          if k < r.held_count & !found then
            if r.held[k].line.index = m then
              use_macro(busy, m);
              r.macro[m][r.held[k].slot] := r.held[k].line;
              leave[k] := true;
              found := true;
            end;
          end;
        end;
      end;
    end;
    undefine kept;
    kept_count := 0;
    for k := 0 to HOLD_DEPTH-1 do
      if k < r.held_count & !leave[k] then
        kept[kept_count] := r.held[k];
        kept_count := kept_count + 1;
      end;
    end;

    -- read lands
    pulse := false;
    if landing then
      output_push(landed);
      pulse := landed.index = 1;
    end;

    -- store the arrival
    if accept then
      b.serial := r.serial[s];
      b.index := i;
      r.arrived[s][i] := true;
      r.age[s][i] := 0;
      if direct then
        output_push(b);
        pulse := i = 1;
      elsif !busy[i] then
        use_macro(busy, i);
        r.macro[i][s] := b;
      else
        if kept_count = HOLD_DEPTH then
          error "holding buffer overflow";
        end;
        kept[kept_count].slot := s;
        kept[kept_count].line := b;
        kept_count := kept_count + 1;
      end;
    end;
    r.held := kept;
    r.held_count := kept_count;

    -- advance the release, the slot entry clears as beat 1 is decided
    if read_go | direct then
      if r.head_index = 1 then
        free_slot(r.head);
        r.head := (r.head + 1) % SLOTS;
        r.head_index := 0;
      else
        r.head_index := 1;
      end;
    end;
    r.read_late := read_go & r.stalled;
    r.stalled := direct | head_in_hold;
    r.read_valid := read_go;
    if read_go then
      r.read := fetched;
    else
      undefine r.read;
    end;

    -- full load
    if accept & cu_ready then
      if r.full_load < ROB_WARMUP then
        r.full_load := r.full_load + 1;
      end;
    else
      r.full_load := 0;
    end;

    -- ingress count, the release pulse follows beat 1 into the output buffer
    if r.release_pulse then
      r.reads := r.reads - 1;
    end;
    r.release_pulse := pulse;
    if reserved then
      r.reads := r.reads + 1;
      r.outstanding[r.reserve_slot] := true;
      r.age[r.reserve_slot][0] := LATE;
      r.age[r.reserve_slot][1] := LATE;
      r.serial[r.reserve_slot] := r.next_serial;
      r.next_serial := (r.next_serial + 1) % (2*SLOTS);
      r.reserve_slot := (r.reserve_slot + 1) % SLOTS;
    end;
  end;
end;

startstate "reset"
begin
  undefine q;
  q.write_entry := 0;
  q.read_entry := 0;
  q.stored := 0;
  q.hold_valid := false;
  q.read_valid := false;
  q.staged := 0;
  q.credit := 0;
  q.next_in := 0;
  q.next_out := 0;
  q.full_load := 0;

  undefine r;
  for s: slot_t do
    r.outstanding[s] := false;
    r.arrived[s][0] := false;
    r.arrived[s][1] := false;
    r.age[s][0] := LATE;
    r.age[s][1] := LATE;
  end;
  r.held_count := 0;
  r.read_valid := false;
  r.head := 0;
  r.head_index := 0;
  r.count := 0;
  r.release_pulse := false;
  r.stalled := false;
  r.read_late := false;
  r.reads := 0;
  r.reserve_slot := 0;
  r.next_serial := 0;
  r.expect_serial := 0;
  r.expect_index := 0;
  r.full_load := 0;
end;

invariant "queue never holds more than its limit"
  !CHECK_QUEUE | queue_beats() <= QUEUE_ENTRIES + STAGE_DEPTH;
