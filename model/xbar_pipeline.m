const
  -- the request queue and the reorder buffer are checked in separate runs
  CHECK_QUEUE: true;

  QUEUE_ENTRIES: 6;
  STAGE_DEPTH: 2;
  SLOTS: 4;
  OUTPUT_DEPTH: 3;

  -- cycles of full load before a lost cycle is an error
  QUEUE_WARMUP: 2;
  ROB_WARMUP: 7;

type
  seq_t: 0..2*(QUEUE_ENTRIES+STAGE_DEPTH)-1;
  entry_t: 0..QUEUE_ENTRIES-1;
  macro_t: 0..1;
  address_t: 0..QUEUE_ENTRIES/2-1;
  slot_t: 0..SLOTS-1;
  index_t: 0..1;
  serial_t: 0..2*SLOTS-1;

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

  rob_t: record
    outstanding: array [slot_t] of boolean;
    arrived: array [slot_t] of array [index_t] of boolean;
    macro: array [index_t] of array [slot_t] of line_t;
    hold_valid: boolean;
    hold_slot: slot_t;
    hold_index: index_t;
    hold: line_t;
    read_valid: boolean;
    read: line_t;
    read_frees: boolean;
    read_slot: slot_t;
    head: slot_t;
    head_index: index_t;
    output: array [0..OUTPUT_DEPTH-1] of line_t;
    count: 0..OUTPUT_DEPTH;
    reserve_slot: slot_t;
    serial: array [slot_t] of serial_t;
    next_serial: serial_t;
    send_slot: slot_t;
    send_index: index_t;
    expect_serial: serial_t;
    expect_index: index_t;
    full_load: 0..ROB_WARMUP;
  end;

var
  q: queue_t;
  r: rob_t;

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
    busy: array [macro_t] of boolean;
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
      busy[queue_macro(q.hold_entry)] := true;
      q.macro[queue_macro(q.hold_entry)][queue_address(q.hold_entry)] := q.hold;
    end;

    -- prefetch into staging
    if q.stored > 0 & q.staged + 1 <= STAGE_DEPTH then
      e := q.read_entry;
      if q.hold_valid & q.hold_entry = e then
        q.read := q.hold;
        q.read_valid := true;
      elsif !busy[queue_macro(e)] then
        busy[queue_macro(e)] := true;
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

procedure release_advance();
begin
  if r.head_index = 1 then
    r.head := (r.head + 1) % SLOTS;
    r.head_index := 0;
  else
    r.head_index := 1;
  end;
end;

procedure send_advance();
var
  moved: boolean;
begin
  for k := 1 to 2*SLOTS do
    moved := false;
    if r.outstanding[r.send_slot] then
      if r.arrived[r.send_slot][r.send_index] then
        if r.send_index = 1 then
          r.send_slot := (r.send_slot + 1) % SLOTS;
        end;
        r.send_index := 1 - r.send_index;
        moved := true;
      end;
    end;
    if !moved then
      return;
    end;
  end;
end;

procedure free_slot(s: slot_t);
begin
  r.outstanding[s] := false;
  undefine r.arrived[s];
  undefine r.serial[s];
end;

-- arrival 2 * SLOTS is a cycle with no beat
ruleset arrival: 0..2*SLOTS; cu_ready: boolean; reserve: boolean do
  rule "reorder buffer cycle"
    !CHECK_QUEUE
  ==>
  var
    shown: boolean;
    busy: array [index_t] of boolean;
    s: slot_t;
    i: index_t;
    b: line_t;
    in_order: boolean;
  begin
    busy[0] := false;
    busy[1] := false;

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

    -- lost cycle under full load
    if r.full_load = ROB_WARMUP & !shown then
      error "reorder buffer lost a cycle under full load";
    end;

    -- release read lands
    if r.read_valid then
      output_push(r.read);
      if r.read_frees then
        free_slot(r.read_slot);
      end;
      undefine r.read;
      undefine r.read_slot;
      r.read_valid := false;
      r.read_frees := false;
    end;

    -- holding register writes first
    if r.hold_valid then
      busy[r.hold_index] := true;
      r.macro[r.hold_index][r.hold_slot] := r.hold;
    end;

    -- release read
    s := r.head;
    i := r.head_index;
    if r.outstanding[s] & r.arrived[s][i] & r.count + 1 <= OUTPUT_DEPTH then
      if r.hold_valid & r.hold_slot = s & r.hold_index = i then
        r.read := r.hold;
        r.read_valid := true;
      elsif !busy[i] then
        busy[i] := true;
        r.read := r.macro[i][s];
        r.read_valid := true;
      end;
      if r.read_valid then
        undefine r.macro[i][s];
        r.read_frees := i = 1;
        r.read_slot := s;
        release_advance();
      end;
    end;
    if r.hold_valid then
      if !(r.read_valid & r.hold_slot = s & r.hold_index = i) & !r.arrived[r.hold_slot][r.hold_index] then
        error "holding register lost its beat";
      end;
      undefine r.hold;
      undefine r.hold_slot;
      undefine r.hold_index;
      r.hold_valid := false;
    end;

    -- arriving beat, beat 0 of a slot before its beat 1 as the l2 sends them
    in_order := false;
    if arrival < 2*SLOTS then
      s := arrival / 2;
      i := arrival % 2;
      if r.outstanding[s] & !r.arrived[s][i] & (i = 1 -> r.arrived[s][0]) then
        in_order := s = r.send_slot & i = r.send_index;
        b.serial := r.serial[s];
        b.index := i;
        r.arrived[s][i] := true;
        if s = r.head & i = r.head_index & !r.read_valid & r.count < OUTPUT_DEPTH then
          output_push(b);
          if i = 1 then
            free_slot(s);
          end;
          release_advance();
        elsif busy[i] then
          r.hold := b;
          r.hold_slot := s;
          r.hold_index := i;
          r.hold_valid := true;
        else
          r.macro[i][s] := b;
        end;
        send_advance();
      end;
    end;

    if in_order & cu_ready then
      if r.full_load < ROB_WARMUP then
        r.full_load := r.full_load + 1;
      end;
    else
      r.full_load := 0;
    end;

    -- read granted at the ingress
    if reserve & !r.outstanding[r.reserve_slot] then
      r.outstanding[r.reserve_slot] := true;
      r.arrived[r.reserve_slot][0] := false;
      r.arrived[r.reserve_slot][1] := false;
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
  end;
  r.hold_valid := false;
  r.read_valid := false;
  r.read_frees := false;
  r.head := 0;
  r.head_index := 0;
  r.count := 0;
  r.reserve_slot := 0;
  r.next_serial := 0;
  r.send_slot := 0;
  r.send_index := 0;
  r.expect_serial := 0;
  r.expect_index := 0;
  r.full_load := 0;
end;

invariant "queue never holds more than its limit"
  !CHECK_QUEUE | queue_beats() <= QUEUE_ENTRIES + STAGE_DEPTH;
