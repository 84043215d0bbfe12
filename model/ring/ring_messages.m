-- Trace ring, message level

const
  SLOTS: 4;
  ROWS: 8;
  LINES: 2;
  CORRS: 2;
  FLIGHT: 2;
  MAPIDS: 4;

  -- Rows that the dispatcher must have started past a row before its slot may go.
  RELEASE_AFTER: 2;

  -- Start a row only on slots not yet passed, which makes the check independent of the
  -- number of pixels in flight. The specification does not ask for it.
  CHECK_PASSED: false;

  -- 0 as specified, 1 complete flag cleared at refill, 2 abandon stops the map being dispatched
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

  slot_state_t: enum { FREE, WRITING, COMPLETE };

  slot_rec: record
    state: slot_state_t;
    tag: tag_t;
    passed: boolean;
    released: boolean;
    count: count_t;
    g_map: map_t;
    g_row: row_t;
  end;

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

  writer_state_t: enum { W_IDLE, W_ROW, W_WRITING, W_DISCARD, W_DRAIN, W_DRAIN_WAIT, W_START };
  dispatch_state_t: enum { D_WAIT, D_DISPATCH, D_STOPPED };
  corr_state_t: enum { C_IDLE, C_READING, C_RESULT };
  message_t: enum { M_NONE, M_MAP_START, M_ROW_BEGIN, M_ROW_COMPLETE, M_ABANDON, M_DRAIN };
  ghost_map_t: enum { G_NONE, G_OPEN, G_COMPLETE, G_ABANDONED };

  message_rec: record
    kind: message_t;
    slot: slot_t;
    tag: tag_t;
    g_map: map_t;
    g_row: row_t;
  end;

var
  -- input side
  closed: boolean;
  well_formed: boolean;

  -- writer
  wstate: writer_state_t;
  wtag: tag_t;
  wmap: map_t;
  wrow: row_t;
  to_dispatcher: message_rec;
  clear_done: boolean;

  -- slot table
  ring: array [slot_t] of slot_rec;

  -- dispatcher
  dstate: dispatch_state_t;
  dtag: tag_t;
  dmap: map_t;
  drow: row_t;
  dline: line_t;
  next_abandoned: boolean;
  receiving: boolean;
  maps_complete: 0..2;
  drain_request: boolean;
  drain_tag: tag_t;
  drain_map: map_t;
  turn: corr_t;

  -- in-flight list, oldest first
  flight: array [index_t] of flight_rec;
  flight_fill: fill_t;

  -- correlators
  corr: array [corr_t] of record
    state: corr_state_t;
    pixel: pixel_rec;
  end;

  -- regression
  done: record
    valid: boolean;
  end;
  out_valid: boolean;
  out_map: map_t;
  out_row: row_t;
  out_line: line_t;

  -- ghost: next pixel owed to the output, and the fate of every map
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

-- rows that pixel row r reads, in the order above, centre, below
function needed_row(r: row_t; k: 0..2): row_t;
begin
  if k = 0 then return row_above(r);
  elsif k = 1 then return r;
  else return row_below(r);
  end;
end;

-- whether entry k of a pixel's rows is the first to name its row
function first_use(r: row_t; k: 0..2): boolean;
begin
  if k = 0 then return true;
  elsif k = 1 then return needed_row(r, 1) != needed_row(r, 0);
  else return needed_row(r, 2) != needed_row(r, 1);
  end;
end;

function flip(t: tag_t): tag_t;
begin
  return 1 - t;
end;

function next_map(m: map_t): map_t;
begin
  return (m + 1) % MAPIDS;
end;

function writer_may_start(s: slot_t): boolean;
begin
  if BROKEN = 1 then
    return ring[s].state = FREE | (ring[s].state = COMPLETE & ring[s].released);
  end;
  return ring[s].state = FREE;
end;

function slot_holds(s: slot_t; m: map_t; r: row_t): boolean;
begin
  return ring[s].state = COMPLETE & !isundefined(ring[s].g_map)
         & ring[s].g_map = m & ring[s].g_row = r;
end;

function referenced(s: slot_t): boolean;
begin
  if ring[s].count != 0 then return true; end;
  for c: corr_t do
    if corr[c].state != C_IDLE then
      for k: 0..2 do
        if corr[c].pixel.slots[k] = s then return true; end;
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

-- Whether a pixel that the output owes is still unsent.
function owed(): boolean;
begin
  if status[cursor_map] = G_COMPLETE then return true; end;
  if status[cursor_map] = G_OPEN then
    assert cursor_map = wmap "cursor on an open map that the writer is not filling";
    return row_below(cursor_row) < wrow;
  end;
  return false;
end;

procedure clear_slot(s: slot_t);
begin
  ring[s].state := FREE;
  ring[s].passed := false;
  ring[s].released := false;
  ring[s].count := 0;
  undefine ring[s].tag;
  undefine ring[s].g_map;
  undefine ring[s].g_row;
end;

-- Release a slot in the step that makes its condition true.
procedure try_release(s: slot_t);
begin
  if ring[s].state = COMPLETE & ring[s].passed & ring[s].count = 0 & !ring[s].released then
    if BROKEN = 1 then
      ring[s].released := true;
    else
      clear_slot(s);
    end;
  end;
end;

procedure send(kind: message_t; s: slot_t; t: tag_t; m: map_t; r: row_t);
begin
  assert to_dispatcher.kind = M_NONE "writer message overwritten";
  to_dispatcher.kind := kind;
  to_dispatcher.slot := s;
  to_dispatcher.tag := t;
  to_dispatcher.g_map := m;
  to_dispatcher.g_row := r;
end;

-- Mark the slot of row r of the map being dispatched as passed.
procedure pass_row(r: row_t);
var s: slot_t;
begin
  s := slot_of(r);
  assert ring[s].state = COMPLETE & ring[s].tag = dtag "passed slot is not a complete row of this map";
  assert ring[s].g_map = dmap & ring[s].g_row = r "passed slot holds another row";
  ring[s].passed := true;
  try_release(s);
end;

procedure finish_map();
begin
  for r: row_t do
    if r + RELEASE_AFTER >= ROWS then pass_row(r); end;
  end;
  assert maps_complete > 0 "map finished that was never complete";
  maps_complete := maps_complete - 1;
  dtag := flip(dtag);
  dmap := next_map(dmap);
  drow := 0;
  dline := 0;
  if next_abandoned then
    dstate := D_STOPPED;
    next_abandoned := false;
  else
    dstate := D_WAIT;
  end;
end;

procedure abandon(t: tag_t; m: map_t);
begin
  assert status[m] = G_OPEN "abandon of a map that is not being received";
  status[m] := G_ABANDONED;

  -- the row being written goes back to the writer
  for s: slot_t do
    if ring[s].state = WRITING then
      assert ring[s].tag = t "writing slot of another map";
      clear_slot(s);
    end;
  end;

  if BROKEN = 2 then
    -- earlier rule: the map being dispatched is dropped, whichever it is
    dstate := D_STOPPED;
    for i: index_t do
      if i < flight_fill then flight[i].discard := true; end;
    end;
    if dtag != t then
      next_abandoned := false;
      maps_complete := 0;
    end;
  elsif dtag = t then
    assert dstate != D_STOPPED "abandon while already stopped";
    dstate := D_STOPPED;
    for i: index_t do
      if i < flight_fill & flight[i].pixel.tag = t then flight[i].discard := true; end;
    end;
  else
    assert !next_abandoned "second abandon of the next map";
    next_abandoned := true;
  end;

  skip_abandoned();
end;

-- Start state

startstate "reset"
begin
  closed := false;
  well_formed := false;

  wstate := W_IDLE;
  wtag := 1;
  wmap := MAPIDS - 1;
  wrow := 0;
  to_dispatcher.kind := M_NONE;
  undefine to_dispatcher.slot;
  undefine to_dispatcher.tag;
  undefine to_dispatcher.g_map;
  undefine to_dispatcher.g_row;
  clear_done := false;

  for s: slot_t do clear_slot(s); end;

  dstate := D_WAIT;
  dtag := 0;
  dmap := 0;
  drow := 0;
  dline := 0;
  next_abandoned := false;
  receiving := false;
  maps_complete := 0;
  drain_request := false;
  undefine drain_tag;
  undefine drain_map;
  turn := 0;

  undefine flight;
  flight_fill := 0;

  for c: corr_t do
    corr[c].state := C_IDLE;
    undefine corr[c].pixel;
  end;

  done.valid := false;
  out_valid := false;
  undefine out_map;
  undefine out_row;
  undefine out_line;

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

-- Writer: beats offered at the input

rule "beat: first beat of a row"
  !closed & wstate = W_ROW & to_dispatcher.kind = M_NONE & writer_may_start(slot_of(wrow)) ==>
begin
  assert !referenced(slot_of(wrow)) "writer starts a slot that a pixel refers to";
  send(M_ROW_BEGIN, slot_of(wrow), wtag, wmap, wrow);
  wstate := W_WRITING;
end;

rule "beat: last beat of a row"
  !closed & wstate = W_WRITING & to_dispatcher.kind = M_NONE ==>
begin
  send(M_ROW_COMPLETE, slot_of(wrow), wtag, wmap, wrow);
  if wrow = ROWS - 1 then
    status[wmap] := G_COMPLETE;
    wrow := 0;
    wstate := W_IDLE;
  else
    wrow := wrow + 1;
    wstate := W_ROW;
  end;
end;

-- In W_IDLE the map start is the first beat of row 0, so it waits for slot 0.
rule "beat: map start"
  !closed & to_dispatcher.kind = M_NONE
  & ((wstate = W_IDLE & writer_may_start(0))
     | (!well_formed & (wstate = W_ROW | wstate = W_WRITING | wstate = W_DISCARD))) ==>
begin
  switch wstate
  case W_IDLE:
    assert !referenced(0) "writer starts a slot that a pixel refers to";
    wtag := flip(wtag);
    wmap := next_map(wmap);
    assert status[wmap] = G_NONE "map number still in use";
    status[wmap] := G_OPEN;
    wrow := 0;
    send(M_MAP_START, 0, wtag, wmap, 0);
    wstate := W_WRITING;
  case W_ROW, W_WRITING:
    send(M_ABANDON, 0, wtag, wmap, wrow);
    wstate := W_DRAIN;
  case W_DISCARD:
    wstate := W_DRAIN;
  end;
end;

rule "beat: marker error"
  !closed & !well_formed & to_dispatcher.kind = M_NONE
  & (wstate = W_IDLE | wstate = W_ROW | wstate = W_WRITING | wstate = W_DISCARD) ==>
begin
  if wstate = W_ROW | wstate = W_WRITING then
    send(M_ABANDON, 0, wtag, wmap, wrow);
  end;
  wstate := W_DISCARD;
end;

-- Writer: drain and restart

rule "writer: ask for drain"
  wstate = W_DRAIN & to_dispatcher.kind = M_NONE ==>
begin
  send(M_DRAIN, 0, flip(wtag), next_map(wmap), 0);
  wstate := W_DRAIN_WAIT;
end;

rule "writer: take clear"
  clear_done ==>
begin
  assert wstate = W_DRAIN_WAIT "clear while the writer is not draining";
  clear_done := false;
  wstate := W_START;
end;

rule "writer: start held map"
  wstate = W_START & to_dispatcher.kind = M_NONE & writer_may_start(0) ==>
begin
  wtag := flip(wtag);
  wmap := next_map(wmap);
  assert status[wmap] = G_NONE "map number still in use";
  status[wmap] := G_OPEN;
  wrow := 0;
  send(M_MAP_START, 0, wtag, wmap, 0);
  wstate := W_WRITING;
end;

-- Dispatcher: writer messages

rule "dispatcher: writer message"
  to_dispatcher.kind != M_NONE ==>
var s: slot_t;
begin
  s := to_dispatcher.slot;
  switch to_dispatcher.kind
  case M_MAP_START, M_ROW_BEGIN:
    if to_dispatcher.kind = M_MAP_START then
      assert !receiving "map start while a map is being received";
      receiving := true;
    else
      assert receiving "row begin with no map";
    end;
    assert writer_may_start(s) "row begin in a slot that is not free";
    assert ring[s].count = 0 "row begin in a slot with pixels";
    ring[s].state := WRITING;
    ring[s].tag := to_dispatcher.tag;
    ring[s].passed := false;
    ring[s].released := false;
    ring[s].g_map := to_dispatcher.g_map;
    ring[s].g_row := to_dispatcher.g_row;
  case M_ROW_COMPLETE:
    assert receiving "row complete with no map";
    assert ring[s].state = WRITING & ring[s].tag = to_dispatcher.tag "row complete for a slot not being written";
    ring[s].state := COMPLETE;
    if to_dispatcher.g_row = ROWS - 1 then
      assert maps_complete < 2 "third complete map";
      maps_complete := maps_complete + 1;
      receiving := false;
    end;
  case M_ABANDON:
    assert receiving "abandon with no map";
    receiving := false;
    abandon(to_dispatcher.tag, to_dispatcher.g_map);
  case M_DRAIN:
    assert !receiving "drain while a map is being received";
    assert !drain_request "second drain request";
    drain_request := true;
    drain_tag := to_dispatcher.tag;
    drain_map := to_dispatcher.g_map;
  else
    error "unknown writer message";
  end;
  to_dispatcher.kind := M_NONE;
  undefine to_dispatcher.slot;
  undefine to_dispatcher.tag;
  undefine to_dispatcher.g_map;
  undefine to_dispatcher.g_row;
end;

-- Dispatcher: rows and pixels

rule "dispatcher: start row"
  dstate = D_WAIT
  & (forall k: 0..2 do
       ring[slot_of(needed_row(drow, k))].state = COMPLETE
       & ring[slot_of(needed_row(drow, k))].tag = dtag
       & (!CHECK_PASSED | !ring[slot_of(needed_row(drow, k))].passed)
     end) ==>
var s: slot_t;
begin
  for k: 0..2 do
    if first_use(drow, k) then
      s := slot_of(needed_row(drow, k));
      ring[s].count := ring[s].count + LINES;
    end;
  end;
  if drow >= RELEASE_AFTER then
    pass_row(drow - RELEASE_AFTER);
  end;
  dline := 0;
  dstate := D_DISPATCH;
end;

rule "dispatcher: dispatch pixel"
  dstate = D_DISPATCH & corr[turn].state = C_IDLE & flight_fill < FLIGHT ==>
var p: pixel_rec;
begin
  for k: 0..2 do
    p.slots[k] := slot_of(needed_row(drow, k));
  end;
  p.tag := dtag;
  p.g_map := dmap;
  p.g_row := drow;
  p.g_line := dline;

  corr[turn].state := C_READING;
  corr[turn].pixel := p;

  flight[flight_fill].pixel := p;
  flight[flight_fill].corr := turn;
  flight[flight_fill].discard := false;
  flight_fill := flight_fill + 1;

  turn := (turn + 1) % CORRS;

  if dline < LINES - 1 then
    dline := dline + 1;
  elsif drow < ROWS - 1 then
    drow := drow + 1;
    dline := 0;
    dstate := D_WAIT;
  else
    finish_map();
  end;
end;

-- Dispatcher: counts, release and drain

-- The in-flight entry stays until its pixel done is counted, so the list bounds every
-- pixel that still holds a count.
rule "dispatcher: pixel done"
  done.valid ==>
var s: slot_t;
    fresh: boolean;
begin
  assert flight_fill > 0 "pixel done with no pixel in flight";
  for k: 0..2 do
    s := flight[0].pixel.slots[k];
    fresh := true;
    if k > 0 then
      fresh := s != flight[0].pixel.slots[k - 1];
    end;
    if fresh then
      assert ring[s].count > 0 "pixel done on a slot with no count";
      ring[s].count := ring[s].count - 1;
      try_release(s);
    end;
  end;
  done.valid := false;

  for i: index_t do
    if i + 1 < flight_fill then flight[i] := flight[i + 1]; end;
  end;
  flight_fill := flight_fill - 1;
  undefine flight[flight_fill];
end;

rule "dispatcher: clear ring"
  drain_request & maps_complete = 0 & flight_fill = 0 & !done.valid & !out_valid
  & to_dispatcher.kind = M_NONE ==>
begin
  for c: corr_t do
    assert corr[c].state = C_IDLE "clear with a pixel in a correlator";
  end;
  -- every pixel of every complete map has gone out
  assert cursor_map = drain_map & cursor_row = 0 & cursor_line = 0 "clear before earlier maps were sent";
  for m: map_t do
    assert status[m] = G_NONE | status[m] = G_ABANDONED "clear with a live map";
    status[m] := G_NONE;
  end;

  for s: slot_t do clear_slot(s); end;
  dstate := D_WAIT;
  dtag := drain_tag;
  dmap := drain_map;
  drow := 0;
  dline := 0;
  next_abandoned := false;
  drain_request := false;
  undefine drain_tag;
  undefine drain_map;
  clear_done := true;
end;

-- Correlators

ruleset c: corr_t do
  rule "correlator: read rows"
    corr[c].state = C_READING ==>
  begin
    for k: 0..2 do
      assert slot_holds(corr[c].pixel.slots[k], corr[c].pixel.g_map,
                        needed_row(corr[c].pixel.g_row, k)) "pixel reads a slot without its row";
    end;
    corr[c].state := C_RESULT;
  end;
end;

-- Regression and output

rule "regression: take result"
  flight_fill > 0 & corr[flight[0].corr].state = C_RESULT & !done.valid
  & (flight[0].discard | !out_valid) ==>
var head: flight_rec;
begin
  head := flight[0];
  assert corr[head.corr].pixel = head.pixel "result from another pixel";
  corr[head.corr].state := C_IDLE;
  undefine corr[head.corr].pixel;

  if head.discard then
    assert status[head.pixel.g_map] = G_ABANDONED "pixel of a good map discarded";
  else
    assert status[head.pixel.g_map] != G_ABANDONED "pixel of an abandoned map sent";
    assert head.pixel.g_map = cursor_map & head.pixel.g_row = cursor_row
           & head.pixel.g_line = cursor_line "pixel out of raster order";
    advance_cursor();
    out_valid := true;
    out_map := head.pixel.g_map;
    out_row := head.pixel.g_row;
    out_line := head.pixel.g_line;
  end;

  done.valid := true;
end;

rule "output: scan converter takes pixel"
  out_valid ==>
begin
  out_valid := false;
  undefine out_map;
  undefine out_row;
  undefine out_line;
end;

-- With the input paused for good, a state with nothing left to do must owe no pixel.
rule "input paused, nothing owed"
  closed & !owed() ==>
begin
end;

-- Checks in every state

invariant "no pixel in a correlator refers to a slot that is not its row"
  forall c: corr_t do
    corr[c].state = C_READING ->
      forall k: 0..2 do
        slot_holds(corr[c].pixel.slots[k], corr[c].pixel.g_map, needed_row(corr[c].pixel.g_row, k))
      end
  end;

invariant "a written slot has no pixels"
  forall s: slot_t do
    ring[s].state = WRITING -> !referenced(s)
  end;

-- Cases that the run must reach

cover "marker error in the next map while a complete map is dispatched"
  next_abandoned & flight_fill > 0;

cover "pixels of the abandoned map discarded in flight"
  exists i: index_t do i < flight_fill & flight[i].discard end;

cover "map start waits for earlier pixels"
  drain_request & maps_complete > 0;

cover "input paused mid-map with the ring drained"
  closed & (wstate = W_ROW | wstate = W_WRITING) & wrow >= 3 & flight_fill = 0 & !owed();

cover "writer waits for a slot"
  wstate = W_ROW & !writer_may_start(slot_of(wrow));

cover "two maps in the ring"
  (exists s: slot_t do ring[s].state = COMPLETE & ring[s].tag = 0 end)
  & (exists s: slot_t do ring[s].state = COMPLETE & ring[s].tag = 1 end);

-- Every owed pixel can still be sent, whatever has happened so far.
liveness "owed pixels drain"
  !owed();
