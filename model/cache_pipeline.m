const
  SLOTS: 1;
  GROUPS: 2;                    -- stands for plane and column group together
  SOURCE_ROWS: 4;
  WINDOW: 3;                    -- rows per group window
  BANKS: 2;                     -- bank is source row modulo BANKS
  LANES: 2;
  STAGES: 6;                    -- tracking window of the fill scheduler
  READ_STAGE: 3;                -- SRAM read
  TAP_BUFFER: 4;                -- room behind the pipeline, in cycles of taps
  MAX_FILLS: 2;                 -- read bursts outstanding
  WORDS: 2;                     -- beats and bank words per fill
  FILL_BUFFER: 3;               -- words
  NEARLY_FULL: 2;               -- words
  PAIRS: 3;                     -- lane pairs per frame

  -- Protocol rules. Each one is switched off by the fault runs of make model.
  FILL_WAITS_FOR_WINDOW: true;
  ISSUE_NEEDS_CREDIT: true;
  LANES_ONE_AT_A_TIME: true;
  RETAG_WAITS_FOR_HITS: true;
  RETAG_WAITS_FOR_FILLS: true;

type
  slot_t: 0..SLOTS-1;
  group_t: 0..GROUPS-1;
  row_t: 0..SOURCE_ROWS-1;
  top_t: 0..SOURCE_ROWS-WINDOW;
  index_t: 0..WINDOW-1;
  pixel_row_t: 0..SOURCE_ROWS-2;       -- upper row of a 2x2 footprint
  bank_t: 0..BANKS-1;
  lane_t: 0..LANES-1;
  stage_t: 1..STAGES;
  row_state_t: enum { INVALID, REQUESTED, VALID };
  gather_count_t: 0..STAGES*LANES;
  fill_count_t: 0..MAX_FILLS+FILL_BUFFER;

  tag_t: record
    valid: boolean;
    group: group_t;
    top: top_t;
  end;

  lane_entry_t: record
    valid: boolean;
    group: group_t;
    row: pixel_row_t;
    slot: slot_t;
    index: index_t;                    -- window index of the upper row at lookup
  end;

  pixel_t: record
    pending: boolean;
    group: group_t;
    row: pixel_row_t;
  end;

  fill_t: record
    slot: slot_t;
    group: group_t;
    top: top_t;
    row: row_t;
  end;

  word_t: record
    fill: fill_t;
    last: boolean;
  end;

  data_t: record
    group: group_t;
    row: row_t;
  end;

var
  tag: array [slot_t] of tag_t;
  row_state: array [slot_t] of array [index_t] of row_state_t;
  cell: array [slot_t] of array [index_t] of data_t;
  hits: array [slot_t] of gather_count_t;       -- lanes in flight that hit the slot
  fills: array [slot_t] of fill_count_t;        -- fills outstanding or buffered

  stage: array [stage_t] of array [lane_t] of lane_entry_t;
  taps: 0..TAP_BUFFER;

  read_queue: array [0..MAX_FILLS-1] of fill_t;
  read_count: 0..MAX_FILLS;
  beats_sent: 0..WORDS-1;                       -- of the oldest burst
  fill_buffer: array [0..FILL_BUFFER-1] of word_t;
  buffer_count: 0..FILL_BUFFER;

  input: array [lane_t] of pixel_t;             -- registered coordinates of one cycle
  entered: 0..PAIRS;
  completed: 0..PAIRS*LANES;

-- HELPERS

function window_top(row: pixel_row_t): top_t;
begin
  if row > SOURCE_ROWS - WINDOW then
    return SOURCE_ROWS - WINDOW;
  else
    return row;
  endif;
end;

function slot_of(group: group_t): slot_t;
begin
  return group % SLOTS;
end;

function covers(s: slot_t; group: group_t; row: pixel_row_t): boolean;
begin
  return tag[s].valid & tag[s].group = group & tag[s].top <= row & row + 1 < tag[s].top + WINDOW;
end;

function hits_row(s: slot_t; group: group_t; row: pixel_row_t): boolean;
begin
  return covers(s, group, row)
       & row_state[s][row - tag[s].top] = VALID
       & row_state[s][row - tag[s].top + 1] = VALID;
end;

function lanes_fit(): boolean;
var low, high: pixel_row_t;
begin
  if slot_of(input[0].group) != slot_of(input[1].group) then
    return true;
  endif;
  if input[0].group != input[1].group then
    return false;
  endif;
  low := input[0].row;
  high := input[1].row;
  if high < low then
    low := input[1].row;
    high := input[0].row;
  endif;
  return high + 2 - low <= WINDOW;
end;

function window_uses(b: bank_t): boolean;
begin
  return exists k: stage_t do
           exists l: lane_t do
             stage[k][l].valid
             & (stage[k][l].row % BANKS = b | (stage[k][l].row + 1) % BANKS = b)
           endexists
         endexists;
end;

function occupied_stages(): gather_count_t;
var n: gather_count_t;
begin
  n := 0;
  for k: stage_t do
    if exists l: lane_t do stage[k][l].valid endexists then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function gathers_for(s: slot_t): gather_count_t;
var n: gather_count_t;
begin
  n := 0;
  for k: stage_t do
    for l: lane_t do
      if stage[k][l].valid then
        if stage[k][l].slot = s then n := n + 1; endif;
      endif;
    endfor;
  endfor;
  return n;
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
      if fill_buffer[i].last & fill_buffer[i].fill.slot = s then n := n + 1; endif;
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
      if fill_buffer[i].last & fill_buffer[i].fill.slot = s
         & fill_buffer[i].fill.row = tag[s].top + x then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

function fill_matches_tag(f: fill_t): boolean;
begin
  return tag[f.slot].valid & tag[f.slot].group = f.group & tag[f.slot].top = f.top;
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

procedure clear_lane_entry(var e: lane_entry_t);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_pixel(var p: pixel_t);
begin
  undefine p;
  p.pending := false;
end;

procedure check_read(e: lane_entry_t; offset: 0..1);
var c: data_t;
begin
  c := cell[e.slot][e.index + offset];
  assert !isundefined(c.group) "gather reads a cell no fill has written";
  assert c.group = e.group & c.row = e.row + offset "gather reads data of another tag or row";
end;

-- RESET

startstate "reset"
begin
  for s: slot_t do
    clear_slot(s);
    hits[s] := 0;
    fills[s] := 0;
  endfor;
  for k: stage_t do
    for l: lane_t do
      clear_lane_entry(stage[k][l]);
    endfor;
  endfor;
  taps := 0;
  undefine read_queue;
  read_count := 0;
  beats_sent := 0;
  undefine fill_buffer;
  buffer_count := 0;
  for l: lane_t do
    clear_pixel(input[l]);
  endfor;
  entered := 0;
  completed := 0;
end;

-- COORDINATE GENERATOR

ruleset g0: group_t; r0: pixel_row_t; g1: group_t; r1: pixel_row_t do
  rule "coordinates arrive"
    entered < PAIRS & !input[0].pending & !input[1].pending
  ==>
  begin
    input[0].pending := true;
    input[0].group := g0;
    input[0].row := r0;
    input[1].pending := true;
    input[1].group := g1;
    input[1].row := r1;
    entered := entered + 1;
  end;
end;

-- CLOCK CYCLE

-- One rule fires per clock. The interconnect chooses whether a read beat
-- arrives and the stream sink chooses whether it takes a set of taps.
ruleset beat: boolean; ready: boolean do
  rule "clock"
    true
  ==>
  var candidate: array [lane_t] of boolean;
      first: lane_t;
      found: boolean;
      all_hit: boolean;
      credit: boolean;
      hold: boolean;
      issue: boolean;
      retag: boolean;
      retag_lane: lane_t;
      write: boolean;
      head: word_t;
      write_bank: bank_t;
      request: boolean;
      request_row: row_t;
      request_slot: slot_t;
      s: slot_t;
      x: index_t;
      k: 0..FILL_BUFFER;
      frame_start: boolean;
  begin
    frame_start := completed = PAIRS * LANES & read_count = 0 & buffer_count = 0;

    -- lanes looked up this cycle
    for l: lane_t do
      candidate[l] := false;
    endfor;
    if input[0].pending & input[1].pending & (lanes_fit() | !LANES_ONE_AT_A_TIME) then
      candidate[0] := true;
      candidate[1] := true;
    elsif input[0].pending then
      candidate[0] := true;
    elsif input[1].pending then
      candidate[1] := true;
    endif;

    -- lookup
    all_hit := exists l: lane_t do candidate[l] endexists;
    retag := false;
    found := false;
    for l: lane_t do
      if candidate[l] then
        s := slot_of(input[l].group);
        if !hits_row(s, input[l].group, input[l].row) then
          all_hit := false;
        endif;
        if !found & !covers(s, input[l].group, input[l].row) then
          found := true;
          retag_lane := l;
        endif;
      endif;
    endfor;

    -- window move or re-tag for the oldest lane that does not fit the tag
    if found then
      s := slot_of(input[retag_lane].group);
      retag := (hits[s] = 0 | !RETAG_WAITS_FOR_HITS) & (fills[s] = 0 | !RETAG_WAITS_FOR_FILLS);
    endif;

    -- fill scheduler
    write := false;
    if buffer_count > 0 then
      head := fill_buffer[0];
      write_bank := head.fill.row % BANKS;
      write := !window_uses(write_bank) | !FILL_WAITS_FOR_WINDOW;
    endif;

    -- gather issue needs credit and yields to a nearly full fill buffer
    credit := occupied_stages() + taps < TAP_BUFFER | !ISSUE_NEEDS_CREDIT;
    hold := false;
    if buffer_count >= NEARLY_FULL then
      for l: lane_t do
        if candidate[l] then
          if input[l].row % BANKS = write_bank | (input[l].row + 1) % BANKS = write_bank then
            hold := true;
          endif;
        endif;
      endfor;
    endif;
    issue := all_hit & credit & !hold;

    -- prefetch of the rows the registered lanes reach
    request := false;
    if !retag & read_count < MAX_FILLS then
      for l: lane_t do
        if input[l].pending & !request then
          s := slot_of(input[l].group);
          if covers(s, input[l].group, input[l].row) then
            for y: 0..1 do
              x := input[l].row + y - tag[s].top;
              if !request & row_state[s][x] = INVALID then
                request := true;
                request_slot := s;
                request_row := input[l].row + y;
              endif;
            endfor;
          endif;
        endif;
      endfor;
    endif;

    -- SRAM read
    for l: lane_t do
      if stage[READ_STAGE][l].valid then
        if write then
          assert stage[READ_STAGE][l].row % BANKS != write_bank
               & (stage[READ_STAGE][l].row + 1) % BANKS != write_bank
            "bank read and written in one cycle";
        endif;
        check_read(stage[READ_STAGE][l], 0);
        check_read(stage[READ_STAGE][l], 1);
      endif;
    endfor;

    -- bank write
    if write then
      assert fill_matches_tag(head.fill) "fill lands in a slot re-tagged since its request";
      s := head.fill.slot;
      x := head.fill.row - head.fill.top;
      assert row_state[s][x] = REQUESTED "fill lands in a row that is not requested";
      for j: stage_t do
        for l: lane_t do
          if j <= READ_STAGE & stage[j][l].valid then
            if stage[j][l].slot = s & (stage[j][l].index = x | stage[j][l].index + 1 = x) then
              assert head.fill.group = stage[j][l].group
                   & head.fill.row = stage[j][l].row + x - stage[j][l].index
                "fill overwrites a row a gather in flight will read";
            endif;
          endif;
        endfor;
      endfor;

      cell[s][x].group := head.fill.group;
      cell[s][x].row := head.fill.row;
      if head.last then
        row_state[s][x] := VALID;
        fills[s] := fills[s] - 1;
      endif;
      k := 0;
      while k + 1 < FILL_BUFFER do
        fill_buffer[k] := fill_buffer[k + 1];
        k := k + 1;
      endwhile;
      undefine fill_buffer[FILL_BUFFER - 1];
      buffer_count := buffer_count - 1;
    endif;

    -- tap register and the buffer behind it
    if ready & taps > 0 then
      taps := taps - 1;
    endif;
    if exists l: lane_t do stage[STAGES][l].valid endexists then
      assert taps < TAP_BUFFER "pipeline must stall";
      taps := taps + 1;
      for l: lane_t do
        if stage[STAGES][l].valid then
          hits[stage[STAGES][l].slot] := hits[stage[STAGES][l].slot] - 1;
          completed := completed + 1;
        endif;
      endfor;
    endif;

    -- advance the pipeline
    for j := STAGES to 2 by -1 do
      stage[j] := stage[j - 1];
    endfor;
    for l: lane_t do
      clear_lane_entry(stage[1][l]);
    endfor;

    -- issue into the first stage
    if issue then
      for l: lane_t do
        if candidate[l] then
          s := slot_of(input[l].group);
          stage[1][l].valid := true;
          stage[1][l].group := input[l].group;
          stage[1][l].row := input[l].row;
          stage[1][l].slot := s;
          stage[1][l].index := input[l].row - tag[s].top;
          hits[s] := hits[s] + 1;
          clear_pixel(input[l]);
        endif;
      endfor;
    elsif retag then
      s := slot_of(input[retag_lane].group);
      clear_slot(s);
      tag[s].valid := true;
      tag[s].group := input[retag_lane].group;
      if candidate[0] & candidate[1] & lanes_fit() then
        if input[0].row < input[1].row then
          tag[s].top := window_top(input[0].row);
        else
          tag[s].top := window_top(input[1].row);
        endif;
      else
        tag[s].top := window_top(input[retag_lane].row);
      endif;
    endif;

    -- read data channel, ready while the fill buffer has room
    if beat & read_count > 0 & buffer_count < FILL_BUFFER then
      fill_buffer[buffer_count].fill := read_queue[0];
      fill_buffer[buffer_count].last := beats_sent = WORDS - 1;
      buffer_count := buffer_count + 1;
      if beats_sent = WORDS - 1 then
        beats_sent := 0;
        k := 0;
        while k + 1 < MAX_FILLS do
          read_queue[k] := read_queue[k + 1];
          k := k + 1;
        endwhile;
        undefine read_queue[MAX_FILLS - 1];
        read_count := read_count - 1;
      else
        beats_sent := beats_sent + 1;
      endif;
    endif;

    -- read address channel
    if request then
      read_queue[read_count].slot := request_slot;
      read_queue[read_count].group := tag[request_slot].group;
      read_queue[read_count].top := tag[request_slot].top;
      read_queue[read_count].row := request_row;
      read_count := read_count + 1;
      row_state[request_slot][request_row - tag[request_slot].top] := REQUESTED;
      fills[request_slot] := fills[request_slot] + 1;
    endif;

    -- frame start once the frame is done and the fills have drained
    if frame_start then
      for t: slot_t do
        clear_slot(t);
      endfor;
      entered := 0;
      completed := 0;
    endif;
  end;
end;

-- INVARIANTS

invariant "hit counts match the lanes in flight"
  forall s: slot_t do hits[s] = gathers_for(s) endforall;

invariant "fill counts match the fills outstanding or buffered"
  forall s: slot_t do fills[s] = fills_for(s) endforall;

invariant "no re-tag under a gather in flight"
  forall j: stage_t do
    forall l: lane_t do
      stage[j][l].valid ->
        (covers(stage[j][l].slot, stage[j][l].group, stage[j][l].row)
         & stage[j][l].index = stage[j][l].row - tag[stage[j][l].slot].top)
    endforall
  endforall;

invariant "ownership: every fill belongs to the current tag of its slot"
  (forall i: 0..MAX_FILLS-1 do i < read_count -> fill_matches_tag(read_queue[i]) endforall)
  & (forall i: 0..FILL_BUFFER-1 do i < buffer_count -> fill_matches_tag(fill_buffer[i].fill) endforall);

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

liveness "every frame completes"
  completed = PAIRS * LANES;
