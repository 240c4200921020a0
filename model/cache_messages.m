const
  SLOTS: 2;
  GROUPS: 2;                    -- stands for plane and column group together
  SOURCE_ROWS: 4;
  WINDOW: 3;                    -- rows per group window
  MAX_FILLS: 2;                 -- read bursts outstanding
  FILL_BUFFER: 1;               -- fills whose data has returned
  QUEUE: 2;                     -- span queue seen by the prefetcher
  IN_FLIGHT: 1;                 -- gathers between lookup and taps
  PIXELS: 3;                    -- pixels per frame

  -- Protocol rules. Each one is switched off by the fault runs of make model.
  RETAG_WAITS_FOR_FILLS: true;
  RETAG_WAITS_FOR_HITS: true;
  WINDOW_MOVES: true;
  REQUESTED_STATE: true;
  FRAME_START_DRAINS: true;

type
  slot_t: 0..SLOTS-1;
  group_t: 0..GROUPS-1;
  row_t: 0..SOURCE_ROWS-1;
  top_t: 0..SOURCE_ROWS-WINDOW;
  index_t: 0..WINDOW-1;
  pixel_row_t: 0..SOURCE_ROWS-2;       -- upper row of a 2x2 footprint
  row_state_t: enum { INVALID, REQUESTED, VALID };

  tag_t: record
    valid: boolean;
    group: group_t;
    top: top_t;
  end;

  pixel_t: record
    group: group_t;
    row: pixel_row_t;
    slot: slot_t;
  end;

  gather_t: record
    pixel: pixel_t;
    index: index_t;                    -- window index of the upper row at lookup
  end;

  fill_t: record
    slot: slot_t;
    group: group_t;
    top: top_t;
    row: row_t;
  end;

  data_t: record                       -- which source row a cell holds
    group: group_t;
    row: row_t;
  end;

  fill_count_t: 0..MAX_FILLS+FILL_BUFFER;

var
  tag: array [slot_t] of tag_t;
  row_state: array [slot_t] of array [index_t] of row_state_t;
  cell: array [slot_t] of array [index_t] of data_t;
  hits: array [slot_t] of 0..IN_FLIGHT;
  fills: array [slot_t] of fill_count_t;

  read_queue: array [0..MAX_FILLS-1] of fill_t;
  read_count: 0..MAX_FILLS;
  fill_buffer: array [0..FILL_BUFFER-1] of fill_t;
  buffer_count: 0..FILL_BUFFER;

  span_queue: array [0..QUEUE-1] of pixel_t;
  span_count: 0..QUEUE;
  gathers: array [0..IN_FLIGHT-1] of gather_t;
  gather_count: 0..IN_FLIGHT;

  offset: slot_t;                      -- slot offset of the current output row
  entered: 0..PIXELS;
  completed: 0..PIXELS;

-- HELPERS

function window_top(row: pixel_row_t): top_t;
begin
  if row > SOURCE_ROWS - WINDOW then
    return SOURCE_ROWS - WINDOW;
  else
    return row;
  endif;
end;

function covers(t: tag_t; p: pixel_t): boolean;
begin
  return t.valid & t.group = p.group & t.top <= p.row & p.row + 1 < t.top + WINDOW;
end;

function may_retag(s: slot_t): boolean;
begin
  return (hits[s] = 0 | !RETAG_WAITS_FOR_HITS)
       & (fills[s] = 0 | !RETAG_WAITS_FOR_FILLS);
end;

function fills_for(s: slot_t): fill_count_t;
var n: fill_count_t;
begin
  n := 0;
  for i: 0..MAX_FILLS-1 do
    if i < read_count then
      if read_queue[i].slot = s then n := n + 1; endif;
    endif;
  endfor;
  for i: 0..FILL_BUFFER-1 do
    if i < buffer_count then
      if fill_buffer[i].slot = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function fills_for_row(s: slot_t; x: index_t): fill_count_t;
var n: fill_count_t;
begin
  n := 0;
  for i: 0..MAX_FILLS-1 do
    if i < read_count then
      if read_queue[i].slot = s & read_queue[i].row = tag[s].top + x then n := n + 1; endif;
    endif;
  endfor;
  for i: 0..FILL_BUFFER-1 do
    if i < buffer_count then
      if fill_buffer[i].slot = s & fill_buffer[i].row = tag[s].top + x then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function gathers_for(s: slot_t): 0..IN_FLIGHT;
var n: 0..IN_FLIGHT;
begin
  n := 0;
  for i: 0..IN_FLIGHT-1 do
    if i < gather_count then
      if gathers[i].pixel.slot = s then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure clear_slot(s: slot_t);
begin
  undefine tag[s];
  tag[s].valid := false;
  for x: index_t do
    row_state[s][x] := INVALID;
    undefine cell[s][x];
  endfor;
end;

procedure check_cell(s: slot_t; x: index_t; group: group_t; row: row_t);
begin
  assert !isundefined(cell[s][x].group) "gather reads a cell no fill has written";
  assert cell[s][x].group = group & cell[s][x].row = row "gather reads data of another tag or row";
end;

-- RESET

startstate "reset"
begin
  for s: slot_t do
    clear_slot(s);
    hits[s] := 0;
    fills[s] := 0;
  endfor;
  undefine read_queue;
  read_count := 0;
  undefine fill_buffer;
  buffer_count := 0;
  undefine span_queue;
  span_count := 0;
  undefine gathers;
  gather_count := 0;
  offset := 0;
  entered := 0;
  completed := 0;
end;

-- COORDINATE SIDE

ruleset g: group_t; r: pixel_row_t do
  rule "span enters queue"
    entered < PIXELS & span_count < QUEUE
  ==>
  begin
    span_queue[span_count].group := g;
    span_queue[span_count].row := r;
    span_queue[span_count].slot := (g + offset) % SLOTS;
    span_count := span_count + 1;
    entered := entered + 1;
  end;
end;

rule "next output row"
  entered < PIXELS
==>
begin
  offset := (offset + 1) % SLOTS;
end;

-- SLOT ALLOCATION AND WINDOW MOVE

-- A queued pixel may claim its slot only once every older pixel in the queue
-- is done with that slot, because the slot frees only when its group is passed.
ruleset i: 0..QUEUE-1 do
  rule "allocate slot"
    i < span_count
  ==>
  var p: pixel_t;
      s: slot_t;
      older: boolean;
  begin
    p := span_queue[i];
    s := p.slot;
    older := false;
    for j: 0..QUEUE-1 do
      if j < i then
        if span_queue[j].slot = s then older := true; endif;
      endif;
    endfor;

    if !covers(tag[s], p) & !older & may_retag(s)
       & (WINDOW_MOVES | !tag[s].valid | tag[s].group != p.group) then
      clear_slot(s);
      tag[s].valid := true;
      tag[s].group := p.group;
      tag[s].top := window_top(p.row);
    endif;
  end;
end;

-- FILL REQUESTS

-- Covers the span footprint prefetch, the bounding-box rows a group never
-- uses, and the request made again for a replayed gather.
ruleset s: slot_t; x: index_t do
  rule "request row"
    tag[s].valid & read_count < MAX_FILLS & tag[s].top + x < SOURCE_ROWS
    & (row_state[s][x] = INVALID | (!REQUESTED_STATE & row_state[s][x] != VALID))
  ==>
  begin
    read_queue[read_count].slot := s;
    read_queue[read_count].group := tag[s].group;
    read_queue[read_count].top := tag[s].top;
    read_queue[read_count].row := tag[s].top + x;
    read_count := read_count + 1;
    row_state[s][x] := REQUESTED;
    fills[s] := fills[s] + 1;
  end;
end;

-- Single AXI ID, so the read data returns in request order.
rule "read data returns"
  read_count > 0 & buffer_count < FILL_BUFFER
==>
var k: 0..MAX_FILLS;
begin
  fill_buffer[buffer_count] := read_queue[0];
  buffer_count := buffer_count + 1;
  k := 0;
  while k + 1 < MAX_FILLS do
    read_queue[k] := read_queue[k + 1];
    k := k + 1;
  endwhile;
  undefine read_queue[MAX_FILLS - 1];
  read_count := read_count - 1;
end;

rule "bank write"
  buffer_count > 0
==>
var f: fill_t;
    x: index_t;
    k: 0..FILL_BUFFER;
begin
  f := fill_buffer[0];
  assert tag[f.slot].valid & tag[f.slot].group = f.group & tag[f.slot].top = f.top
    "fill lands in a slot re-tagged since its request";
  x := f.row - f.top;
  assert row_state[f.slot][x] = REQUESTED "fill lands in a row that is not requested";

  cell[f.slot][x].group := f.group;
  cell[f.slot][x].row := f.row;
  row_state[f.slot][x] := VALID;
  fills[f.slot] := fills[f.slot] - 1;

  k := 0;
  while k + 1 < FILL_BUFFER do
    fill_buffer[k] := fill_buffer[k + 1];
    k := k + 1;
  endwhile;
  undefine fill_buffer[FILL_BUFFER - 1];
  buffer_count := buffer_count - 1;
end;

-- GATHER

-- Lookups are in order. A miss changes nothing and the same pixel looks up
-- again later, so only the hit is a rule.
rule "gather hit"
  span_count > 0 & gather_count < IN_FLIGHT
==>
var p: pixel_t;
    x: index_t;
    k: 0..QUEUE;
begin
  p := span_queue[0];
  if covers(tag[p.slot], p) then
    x := p.row - tag[p.slot].top;
    if row_state[p.slot][x] = VALID & row_state[p.slot][x + 1] = VALID then
      gathers[gather_count].pixel := p;
      gathers[gather_count].index := x;
      gather_count := gather_count + 1;
      hits[p.slot] := hits[p.slot] + 1;
      k := 0;
      while k + 1 < QUEUE do
        span_queue[k] := span_queue[k + 1];
        k := k + 1;
      endwhile;
      undefine span_queue[QUEUE - 1];
      span_count := span_count - 1;
    endif;
  endif;
end;

rule "taps captured"
  gather_count > 0
==>
var q: gather_t;
    k: 0..IN_FLIGHT;
begin
  q := gathers[0];
  check_cell(q.pixel.slot, q.index, q.pixel.group, q.pixel.row);
  check_cell(q.pixel.slot, q.index + 1, q.pixel.group, q.pixel.row + 1);
  hits[q.pixel.slot] := hits[q.pixel.slot] - 1;
  completed := completed + 1;

  k := 0;
  while k + 1 < IN_FLIGHT do
    gathers[k] := gathers[k + 1];
    k := k + 1;
  endwhile;
  undefine gathers[IN_FLIGHT - 1];
  gather_count := gather_count - 1;
end;

-- FRAME START

rule "frame start"
  completed = PIXELS & (!FRAME_START_DRAINS | (read_count = 0 & buffer_count = 0))
==>
begin
  for s: slot_t do
    clear_slot(s);
    fills[s] := fills_for(s);
  endfor;
  offset := 0;
  entered := 0;
  completed := 0;
end;

-- INVARIANTS

invariant "ownership: every fill belongs to the current tag of its slot"
  (forall i: 0..MAX_FILLS-1 do
     i < read_count ->
       (tag[read_queue[i].slot].valid
        & tag[read_queue[i].slot].group = read_queue[i].group
        & tag[read_queue[i].slot].top = read_queue[i].top)
   endforall)
  & (forall i: 0..FILL_BUFFER-1 do
     i < buffer_count ->
       (tag[fill_buffer[i].slot].valid
        & tag[fill_buffer[i].slot].group = fill_buffer[i].group
        & tag[fill_buffer[i].slot].top = fill_buffer[i].top)
   endforall);

invariant "fill counts match the fills outstanding or buffered"
  forall s: slot_t do fills[s] = fills_for(s) endforall;

invariant "order: a requested row has exactly one fill, other rows none"
  forall s: slot_t do
    tag[s].valid ->
      forall x: index_t do
        (row_state[s][x] = REQUESTED -> fills_for_row(s, x) = 1)
        & (row_state[s][x] != REQUESTED -> fills_for_row(s, x) = 0)
      endforall
  endforall;

invariant "data: a valid row holds its own source row"
  forall s: slot_t do
    forall x: index_t do
      row_state[s][x] = VALID ->
        (!isundefined(cell[s][x].group)
         & cell[s][x].group = tag[s].group & cell[s][x].row = tag[s].top + x)
    endforall
  endforall;

invariant "a slot with a gather in flight keeps the window of that gather"
  forall i: 0..IN_FLIGHT-1 do
    i < gather_count ->
      (covers(tag[gathers[i].pixel.slot], gathers[i].pixel)
       & gathers[i].index = gathers[i].pixel.row - tag[gathers[i].pixel.slot].top)
  endforall;

invariant "hit counts match the gathers in flight"
  forall s: slot_t do hits[s] = gathers_for(s) endforall;

liveness "every frame completes"
  completed = PIXELS;
