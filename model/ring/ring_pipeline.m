-- Trace ring, cycle by cycle

const
  SLOTS: 4;
  ROWS: 8;
  LINES: 2;
  CORRS: 2;
  CORR_SETS: 4;
  FLIGHT: 2;
  MAPIDS: 4;
  RELEASE_AFTER: 2;
  CHECK_PASSED: false;

  -- 0 as specified, 1 complete flag cleared at refill, 3 a row start and a pixel done on
  -- one slot in one cycle keep only the pixel done, 4 an abandon acts on last cycle's
  -- dispatcher state only
  BROKEN: 0;

type
  slot_t: 0..SLOTS-1;
  row_t: 0..ROWS-1;
  line_t: 0..LINES-1;
  corr_t: 0..CORRS-1;
  map_t: 0..MAPIDS-1;
  tag_t: 0..1;
  count_t: 0..3*LINES;
  fill_t: 0..FLIGHT;
  index_t: 0..FLIGHT-1;

  beat_t: enum { B_NONE, B_NEXT, B_BAD, B_START };
  slot_state_t: enum { FREE, WRITING, COMPLETE };
  writer_state_t: enum { W_IDLE, W_ROW, W_WRITING, W_DISCARD, W_DRAIN, W_START };
  dispatch_state_t: enum { D_WAIT, D_DISPATCH, D_STOPPED };
  corr_state_t: enum { C_IDLE, C_READING, C_RESULT };
  message_t: enum { M_NONE, M_MAP_START, M_ROW_BEGIN, M_ROW_COMPLETE, M_ABANDON };
  ghost_map_t: enum { G_NONE, G_OPEN, G_COMPLETE, G_ABANDONED };

  triple_t: array [0..2] of slot_t;

  pixel_rec: record
    slots: triple_t;
    tag: tag_t;
    g_map: map_t;
    g_row: row_t;
    g_line: line_t;
  end;

  flight_rec: record
    pixel: pixel_rec;
    corr: corr_t;
    discard: boolean;
  end;

  message_rec: record
    kind: message_t;
    slot: slot_t;
    tag: tag_t;
    g_map: map_t;
    g_row: row_t;
  end;

  write_rec: record
    valid: boolean;
    slot: slot_t;
    last: boolean;
    g_map: map_t;
    g_row: row_t;
  end;

  data_rec: record
    g_map: map_t;
    g_row: row_t;
    full: boolean;
  end;

  slot_rec: record
    state: slot_state_t;
    tag: tag_t;
    passed: boolean;
    released: boolean;
    count: count_t;
  end;

  job_rec: record
    valid: boolean;
    pixel: pixel_rec;
  end;

  corr_rec: record
    state: corr_state_t;
    pixel: pixel_rec;
  end;

  -- every register of the design, so that a cycle can read the old values
  design_rec: record
    head: beat_t;

    wstate: writer_state_t;
    wtag: tag_t;
    wmap: map_t;
    wrow: row_t;
    drain_request: boolean;
    wmsg: message_rec;
    write: write_rec;
    clear_pulse: boolean;

    data: array [slot_t] of data_rec;
    ring: array [slot_t] of slot_rec;

    dstate: dispatch_state_t;
    dtag: tag_t;
    dmap: map_t;
    drow: row_t;
    dline: line_t;
    next_abandoned: boolean;
    receiving: boolean;
    maps_complete: 0..2;
    start_valid: boolean;
    turn: corr_t;
    job: array [corr_t] of job_rec;
    flight: array [index_t] of flight_rec;
    flight_fill: fill_t;

    corr: array [corr_t] of corr_rec;

    done: boolean;
    out_valid: boolean;
  end;

var
  closed: boolean;
  well_formed: boolean;
  rest: boolean;

  st: design_rec;

  cursor_map: map_t;
  cursor_row: row_t;
  cursor_line: line_t;
  status: array [map_t] of ghost_map_t;

-- Helpers

function slot_of(r: row_t): slot_t;
begin
  return r % SLOTS;
end;

function row_above(r: row_t): row_t;
begin
  if r = 0 then return 0; else return r - 1; end;
end;

function row_below(r: row_t): row_t;
begin
  if r = ROWS - 1 then return r; else return r + 1; end;
end;

function needed_row(r: row_t; k: 0..2): row_t;
begin
  if k = 0 then return row_above(r);
  elsif k = 1 then return r;
  else return row_below(r);
  end;
end;

function first_use(r: row_t; k: 0..2): boolean;
begin
  if k = 0 then return true;
  elsif k = 1 then return needed_row(r, 1) != needed_row(r, 0);
  else return needed_row(r, 2) != needed_row(r, 1);
  end;
end;

-- whether correlator c is in the set numbered n
function member(n: 0..CORR_SETS-1; c: corr_t): boolean;
var rest_bits: 0..CORR_SETS-1;
begin
  rest_bits := n;
  for i: corr_t do
    if i = c then return rest_bits % 2 = 1; end;
    rest_bits := rest_bits / 2;
  end;
  return false;
end;

function flip(t: tag_t): tag_t;
begin
  return 1 - t;
end;

function next_map(m: map_t): map_t;
begin
  return (m + 1) % MAPIDS;
end;

function writer_may_start(d: design_rec; s: slot_t): boolean;
begin
  if BROKEN = 1 then
    return d.ring[s].state = FREE | (d.ring[s].state = COMPLETE & d.ring[s].released);
  end;
  return d.ring[s].state = FREE;
end;

function data_holds(s: slot_t; m: map_t; r: row_t): boolean;
begin
  return !isundefined(st.data[s].g_map) & st.data[s].full
         & st.data[s].g_map = m & st.data[s].g_row = r;
end;

function referenced(s: slot_t): boolean;
begin
  if st.ring[s].count != 0 then return true; end;
  for c: corr_t do
    if st.corr[c].state != C_IDLE then
      for k: 0..2 do
        if st.corr[c].pixel.slots[k] = s then return true; end;
      end;
    end;
  end;
  return false;
end;

-- Ghost bookkeeping

procedure skip_abandoned();
begin
  while status[cursor_map] = G_ABANDONED do
    cursor_map := next_map(cursor_map);
    cursor_row := 0;
    cursor_line := 0;
  end;
end;

procedure advance_cursor();
begin
  if cursor_line < LINES - 1 then
    cursor_line := cursor_line + 1;
  elsif cursor_row < ROWS - 1 then
    cursor_line := 0;
    cursor_row := cursor_row + 1;
  else
    status[cursor_map] := G_NONE;
    cursor_map := next_map(cursor_map);
    cursor_row := 0;
    cursor_line := 0;
  end;
  skip_abandoned();
end;

function owed(): boolean;
begin
  if status[cursor_map] = G_COMPLETE then return true; end;
  if status[cursor_map] = G_OPEN then
    assert cursor_map = st.wmap "cursor on an open map that the writer is not filling";
    return row_below(cursor_row) < st.wrow;
  end;
  return false;
end;

procedure clear_slot(var r: slot_rec);
begin
  r.state := FREE;
  r.passed := false;
  r.released := false;
  r.count := 0;
  undefine r.tag;
end;

procedure clear_message(var m: message_rec);
begin
  m.kind := M_NONE;
  undefine m.slot;
  undefine m.tag;
  undefine m.g_map;
  undefine m.g_row;
end;

procedure message(var m: message_rec; kind: message_t; s: slot_t; t: tag_t; map: map_t; r: row_t);
begin
  m.kind := kind;
  m.slot := s;
  m.tag := t;
  m.g_map := map;
  m.g_row := r;
end;

procedure write_port(var w: write_rec; s: slot_t; last: boolean; map: map_t; r: row_t);
begin
  w.valid := true;
  w.slot := s;
  w.last := last;
  w.g_map := map;
  w.g_row := r;
end;

-- Start state

startstate "reset"
begin
  closed := false;
  well_formed := false;
  rest := false;

  st.head := B_NONE;

  st.wstate := W_IDLE;
  st.wtag := 1;
  st.wmap := MAPIDS - 1;
  st.wrow := 0;
  st.drain_request := false;
  clear_message(st.wmsg);
  st.write.valid := false;
  undefine st.write.slot;
  undefine st.write.last;
  undefine st.write.g_map;
  undefine st.write.g_row;
  st.clear_pulse := false;

  undefine st.data;
  for s: slot_t do clear_slot(st.ring[s]); end;

  st.dstate := D_WAIT;
  st.dtag := 0;
  st.dmap := 0;
  st.drow := 0;
  st.dline := 0;
  st.next_abandoned := false;
  st.receiving := false;
  st.maps_complete := 0;
  st.start_valid := false;
  st.turn := 0;
  for c: corr_t do
    st.job[c].valid := false;
    undefine st.job[c].pixel;
    st.corr[c].state := C_IDLE;
    undefine st.corr[c].pixel;
  end;
  undefine st.flight;
  st.flight_fill := 0;

  st.done := false;
  st.out_valid := false;

  cursor_map := 0;
  cursor_row := 0;
  cursor_line := 0;
  for m: map_t do status[m] := G_NONE; end;
end;

-- Input modes, each entered once

rule "input: errors stop"
  !well_formed ==>
begin
  well_formed := true;
end;

rule "input: pause for good"
  !closed ==>
begin
  closed := true;
end;

-- One clock cycle. The choices are the beat offered, out_ready and which correlators finish.
-- A beat is classed by what it means to the writer state that will see it.

ruleset offered: beat_t; out_ready: boolean; finish: 0..CORR_SETS-1 do
rule "cycle"
  (offered = B_NONE | !closed)
  & (out_ready -> st.out_valid)
  & (forall c: corr_t do member(finish, c) -> st.corr[c].state = C_READING end) ==>
var
  now: design_rec;
  consumed: boolean;
  s: slot_t;
  p: pixel_rec;
  head: flight_rec;
  take: boolean;
  add: array [slot_t] of boolean;
  sub: array [slot_t] of boolean;
  count: 0..3*LINES+1;
  pushed: boolean;
  popped: boolean;
  fill: fill_t;
  complete_delta: -1..1;
  abandoning: boolean;
begin
  now := st;
  rest := false;

  -- Trace writer: act on the beat at the head of the input buffer

  consumed := false;
  clear_message(st.wmsg);
  st.write.valid := false;
  undefine st.write.slot;
  undefine st.write.last;
  undefine st.write.g_map;
  undefine st.write.g_row;

  switch now.wstate
  case W_IDLE:
    if now.head = B_START & writer_may_start(now, 0) then
      consumed := true;
      st.wtag := flip(now.wtag);
      st.wmap := next_map(now.wmap);
      assert status[st.wmap] = G_NONE "map number still in use";
      status[st.wmap] := G_OPEN;
      st.wrow := 0;
      message(st.wmsg, M_MAP_START, 0, st.wtag, st.wmap, 0);
      write_port(st.write, 0, false, st.wmap, 0);
      st.wstate := W_WRITING;
    elsif now.head = B_BAD then
      consumed := true;
      st.wstate := W_DISCARD;
    end;
  case W_ROW:
    if now.head = B_NEXT & writer_may_start(now, slot_of(now.wrow)) then
      consumed := true;
      message(st.wmsg, M_ROW_BEGIN, slot_of(now.wrow), now.wtag, now.wmap, now.wrow);
      write_port(st.write, slot_of(now.wrow), false, now.wmap, now.wrow);
      st.wstate := W_WRITING;
    elsif now.head = B_BAD then
      consumed := true;
      message(st.wmsg, M_ABANDON, 0, now.wtag, now.wmap, now.wrow);
      st.wstate := W_DISCARD;
    elsif now.head = B_START then
      message(st.wmsg, M_ABANDON, 0, now.wtag, now.wmap, now.wrow);
      st.wstate := W_DRAIN;
      st.drain_request := true;
    end;
  case W_WRITING:
    if now.head = B_NEXT then
      consumed := true;
      message(st.wmsg, M_ROW_COMPLETE, slot_of(now.wrow), now.wtag, now.wmap, now.wrow);
      write_port(st.write, slot_of(now.wrow), true, now.wmap, now.wrow);
      if now.wrow = ROWS - 1 then
        status[now.wmap] := G_COMPLETE;
        st.wrow := 0;
        st.wstate := W_IDLE;
      else
        st.wrow := now.wrow + 1;
        st.wstate := W_ROW;
      end;
    elsif now.head = B_BAD then
      consumed := true;
      message(st.wmsg, M_ABANDON, 0, now.wtag, now.wmap, now.wrow);
      st.wstate := W_DISCARD;
    elsif now.head = B_START then
      message(st.wmsg, M_ABANDON, 0, now.wtag, now.wmap, now.wrow);
      st.wstate := W_DRAIN;
      st.drain_request := true;
    end;
  case W_DISCARD:
    if now.head = B_START then
      st.wstate := W_DRAIN;
      st.drain_request := true;
    elsif now.head != B_NONE then
      consumed := true;
    end;
  case W_DRAIN:
    if now.clear_pulse then
      st.drain_request := false;
      st.wstate := W_START;
    end;
  case W_START:
    assert !now.clear_pulse "second clear";
    if writer_may_start(now, 0) then
      consumed := true;
      st.wtag := flip(now.wtag);
      st.wmap := next_map(now.wmap);
      assert status[st.wmap] = G_NONE "map number still in use";
      status[st.wmap] := G_OPEN;
      st.wrow := 0;
      message(st.wmsg, M_MAP_START, 0, st.wtag, st.wmap, 0);
      write_port(st.write, 0, false, st.wmap, 0);
      st.wstate := W_WRITING;
    end;
  end;
  if now.clear_pulse then
    assert now.wstate = W_DRAIN "clear while the writer is not draining";
  end;

  -- The input buffer refills in the cycle it is emptied.
  if consumed | now.head = B_NONE then
    st.head := offered;
    switch st.wstate
    case W_IDLE:
      assume offered = B_NONE | offered = B_START | (offered = B_BAD & !well_formed);
    case W_ROW, W_WRITING:
      assume offered != B_BAD & offered != B_START | !well_formed;
    case W_DISCARD:
      assume offered != B_BAD;
    else
      assume offered = B_NONE;
    end;
  else
    assume offered = B_NONE;
  end;

  -- Trace store: the write registered last cycle lands now

  if now.write.valid then
    s := now.write.slot;
    assert !referenced(s) "write to a slot that a pixel refers to";
    st.data[s].g_map := now.write.g_map;
    st.data[s].g_row := now.write.g_row;
    st.data[s].full := now.write.last;
  end;

  -- Dispatcher: count updates of this cycle, merged per slot

  for i: slot_t do
    add[i] := false;
    sub[i] := false;
  end;
  if now.start_valid then
    for k: 0..2 do
      if first_use(now.drow, k) then add[slot_of(needed_row(now.drow, k))] := true; end;
    end;
  end;
  popped := false;
  if now.done then
    assert now.flight_fill > 0 "pixel done with no pixel in flight";
    for k: 0..2 do
      if first_use(now.flight[0].pixel.g_row, k) then sub[now.flight[0].pixel.slots[k]] := true; end;
    end;
    popped := true;
  end;
  for i: slot_t do
    count := now.ring[i].count;
    if add[i] & (BROKEN != 3 | !sub[i]) then count := count + LINES; end;
    if sub[i] then
      assert count > 0 "pixel done on a slot with no count";
      count := count - 1;
    end;
    st.ring[i].count := count;
  end;

  -- Dispatcher: release, from the registered flags and counts

  for i: slot_t do
    if now.ring[i].state = COMPLETE & now.ring[i].passed & now.ring[i].count = 0 & !now.ring[i].released then
      if BROKEN = 1 then
        st.ring[i].released := true;
      else
        clear_slot(st.ring[i]);
      end;
    end;
  end;

  -- Dispatcher: row start, second stage

  if now.start_valid then
    st.start_valid := false;
    if now.drow >= RELEASE_AFTER then
      s := slot_of(now.drow - RELEASE_AFTER);
      assert now.ring[s].state = COMPLETE & now.ring[s].tag = now.dtag "passed slot is not a complete row of this map";
      assert st.data[s].g_map = now.dmap & st.data[s].g_row = now.drow - RELEASE_AFTER "passed slot holds another row";
      st.ring[s].passed := true;
    end;
    st.dline := 0;
    st.dstate := D_DISPATCH;
  end;

  -- Dispatcher: row start, first stage reads the flags

  if now.dstate = D_WAIT & !now.start_valid
     & (forall k: 0..2 do
          now.ring[slot_of(needed_row(now.drow, k))].state = COMPLETE
          & now.ring[slot_of(needed_row(now.drow, k))].tag = now.dtag
          & (!CHECK_PASSED | !now.ring[slot_of(needed_row(now.drow, k))].passed)
        end) then
    st.start_valid := true;
  end;

  -- Dispatcher: load one job register, round robin

  pushed := false;
  if now.dstate = D_DISPATCH & !now.job[now.turn].valid & now.flight_fill < FLIGHT then
    for k: 0..2 do
      p.slots[k] := slot_of(needed_row(now.drow, k));
    end;
    p.tag := now.dtag;
    p.g_map := now.dmap;
    p.g_row := now.drow;
    p.g_line := now.dline;
    st.job[now.turn].valid := true;
    st.job[now.turn].pixel := p;
    pushed := true;
    st.turn := (now.turn + 1) % CORRS;

    if now.dline < LINES - 1 then
      st.dline := now.dline + 1;
    elsif now.drow < ROWS - 1 then
      st.drow := now.drow + 1;
      st.dline := 0;
      st.dstate := D_WAIT;
    else
      -- map finished: its last rows are passed
      for r: row_t do
        if r + RELEASE_AFTER >= ROWS then
          s := slot_of(r);
          assert now.ring[s].state = COMPLETE & now.ring[s].tag = now.dtag "finished map lost a row";
          st.ring[s].passed := true;
        end;
      end;
      st.dtag := flip(now.dtag);
      st.dmap := next_map(now.dmap);
      st.drow := 0;
      st.dline := 0;
      if now.next_abandoned then
        st.dstate := D_STOPPED;
        st.next_abandoned := false;
      else
        st.dstate := D_WAIT;
      end;
    end;
  end;

  -- Dispatcher: in-flight list, pop the done pixel and push the loaded one

  fill := now.flight_fill;
  if popped then
    for i: index_t do
      if i + 1 < fill then st.flight[i] := now.flight[i + 1]; end;
    end;
    fill := fill - 1;
    undefine st.flight[fill];
  end;
  if pushed then
    st.flight[fill].pixel := p;
    st.flight[fill].corr := now.turn;
    st.flight[fill].discard := false;
    fill := fill + 1;
  end;
  st.flight_fill := fill;

  -- Dispatcher: writer messages

  abandoning := false;
  complete_delta := 0;
  if pushed & now.dline = LINES - 1 & now.drow = ROWS - 1 then
    complete_delta := -1;
  end;

  switch now.wmsg.kind
  case M_NONE:
  case M_MAP_START, M_ROW_BEGIN:
    s := now.wmsg.slot;
    if now.wmsg.kind = M_MAP_START then
      assert !now.receiving "map start while a map is being received";
      st.receiving := true;
    else
      assert now.receiving "row begin with no map";
    end;
    assert writer_may_start(now, s) "row begin in a slot that is not free";
    assert now.ring[s].count = 0 "row begin in a slot with pixels";
    st.ring[s].state := WRITING;
    st.ring[s].tag := now.wmsg.tag;
    st.ring[s].passed := false;
    st.ring[s].released := false;
  case M_ROW_COMPLETE:
    s := now.wmsg.slot;
    assert now.receiving "row complete with no map";
    assert now.ring[s].state = WRITING & now.ring[s].tag = now.wmsg.tag "row complete for a slot not being written";
    st.ring[s].state := COMPLETE;
    if now.wmsg.g_row = ROWS - 1 then
      complete_delta := complete_delta + 1;
      st.receiving := false;
    end;
  case M_ABANDON:
    assert now.receiving "abandon with no map";
    st.receiving := false;
    assert status[now.wmsg.g_map] = G_OPEN "abandon of a map that is not being received";
    abandoning := true;
    for i: slot_t do
      if now.ring[i].state = WRITING then
        assert now.ring[i].tag = now.wmsg.tag "writing slot of another map";
        clear_slot(st.ring[i]);
      end;
    end;
    -- The job loaded and the map finished in this same cycle need the abandon too.
    if now.dtag = now.wmsg.tag & now.dstate != D_STOPPED then
      st.dstate := D_STOPPED;
      st.start_valid := false;
      for i: index_t do
        if i < st.flight_fill & (BROKEN != 4 | !pushed | i + 1 < st.flight_fill) then
          if st.flight[i].pixel.tag = now.wmsg.tag then st.flight[i].discard := true; end;
        end;
      end;
    elsif now.dtag != now.wmsg.tag & st.dtag = now.wmsg.tag & BROKEN != 4 then
      st.dstate := D_STOPPED;
    else
      assert now.dtag != now.wmsg.tag "abandon while already stopped";
      assert !now.next_abandoned "second abandon of the next map";
      st.next_abandoned := true;
    end;
  end;
  st.maps_complete := now.maps_complete + complete_delta;

  -- Correlators

  for c: corr_t do
    if now.corr[c].state = C_READING & member(finish, c) then
      st.corr[c].state := C_RESULT;
    end;
    if now.job[c].valid & now.corr[c].state = C_IDLE then
      st.corr[c].state := C_READING;
      st.corr[c].pixel := now.job[c].pixel;
      st.job[c].valid := false;
      undefine st.job[c].pixel;
    end;
  end;

  -- Regression: take the oldest pixel's result; the output register reloads as it empties

  st.done := false;
  if out_ready then
    st.out_valid := false;
  end;
  take := false;
  if now.flight_fill > 0 & !now.done then
    head := now.flight[0];
    if now.corr[head.corr].state = C_RESULT & (head.discard | !now.out_valid | out_ready) then
      take := true;
    end;
  end;
  if take then
    assert now.corr[head.corr].pixel = head.pixel "result from another pixel";
    st.corr[head.corr].state := C_IDLE;
    undefine st.corr[head.corr].pixel;
    if head.discard then
      assert status[head.pixel.g_map] = G_ABANDONED "pixel of a good map discarded";
    else
      assert status[head.pixel.g_map] != G_ABANDONED "pixel of an abandoned map sent";
      assert head.pixel.g_map = cursor_map & head.pixel.g_row = cursor_row
             & head.pixel.g_line = cursor_line "pixel out of raster order";
      advance_cursor();
      st.out_valid := true;
    end;
    st.done := true;
  end;

  -- The map counts as abandoned from the edge at which its pixels are marked.
  if abandoning then
    status[now.wmsg.g_map] := G_ABANDONED;
    skip_abandoned();
  end;

  -- Dispatcher: clear the ring once everything earlier has gone

  st.clear_pulse := false;
  if now.drain_request & !now.clear_pulse & now.maps_complete = 0 & now.flight_fill = 0
     & !now.done & !now.out_valid & now.wmsg.kind = M_NONE & !now.start_valid
     & (forall c: corr_t do !now.job[c].valid & now.corr[c].state = C_IDLE end) then
    assert cursor_map = next_map(now.wmap) & cursor_row = 0 & cursor_line = 0 "clear before earlier maps were sent";
    for m: map_t do
      assert status[m] = G_NONE | status[m] = G_ABANDONED "clear with a live map";
      status[m] := G_NONE;
    end;
    for i: slot_t do clear_slot(st.ring[i]); end;
    st.dstate := D_WAIT;
    st.dtag := flip(now.wtag);
    st.dmap := next_map(now.wmap);
    st.drow := 0;
    st.dline := 0;
    st.next_abandoned := false;
    st.start_valid := false;
    st.clear_pulse := true;
  end;
end;
end;

-- With the input paused for good, a quiet state must owe no pixel. The flag keeps such a
-- state from reading as a deadlock.
rule "input paused, nothing owed"
  closed & !owed() & !rest ==>
begin
  rest := true;
end;

-- Checks in every state

invariant "no pixel in a correlator refers to a slot without its row"
  forall c: corr_t do
    st.corr[c].state = C_READING ->
      forall k: 0..2 do
        data_holds(st.corr[c].pixel.slots[k], st.corr[c].pixel.g_map, needed_row(st.corr[c].pixel.g_row, k))
      end
  end;

invariant "a slot being written has no pixels"
  forall s: slot_t do
    st.ring[s].state = WRITING -> !referenced(s)
  end;

-- Cases that the run must reach

cover "marker error in the next map while a complete map is dispatched"
  st.next_abandoned & st.flight_fill > 0;

cover "pixels of the abandoned map discarded in flight"
  exists i: index_t do i < st.flight_fill & st.flight[i].discard end;

cover "map start waits for earlier pixels"
  st.drain_request & st.maps_complete > 0;

cover "input paused mid-map with the ring drained"
  closed & (st.wstate = W_ROW | st.wstate = W_WRITING) & st.wrow >= 3 & st.flight_fill = 0 & !owed();

cover "writer waits for a slot"
  st.wstate = W_ROW & st.head = B_NEXT & !writer_may_start(st, slot_of(st.wrow));

cover "row start and pixel done on one slot in one cycle"
  st.start_valid & st.done
  & (exists k: 0..2 do exists j: 0..2 do
       st.flight_fill > 0 & slot_of(needed_row(st.drow, k)) = st.flight[0].pixel.slots[j]
     end end);

cover "release and row begin on one slot in consecutive cycles"
  st.wmsg.kind = M_ROW_BEGIN & st.ring[st.wmsg.slot].state = FREE;

liveness "owed pixels drain"
  !owed();
