const
  SLOTS: 1;
  GROUPS: 2;                    -- stands for plane and column group together
  SOURCE_ROWS: 4;
  WINDOW: 3;                    -- rows per group window
  BANKS: 2;                     -- row class is source row modulo BANKS
  PARITIES: 2;                  -- a bank is one row class and one word parity
  LANES: 2;
  STAGES: 6;                    -- issue register to tap register
  READ_STAGE: 3;                -- SRAM read
  TAP_BUFFER: 4;                -- room behind the pipeline, in cycles of taps
  MAX_FILLS: 2;                 -- read bursts outstanding
  BEATS: 2;                     -- per fill, one word of each parity per beat
  FILL_BUFFER: 2;               -- beats, the read data input register among them
  PAIRS: 2;                     -- lane pairs per frame

  -- Protocol rules. Each one is switched off by the fault runs of make model.
  FILL_WAITS_FOR_BANK: true;
  BEAT_LEAVES_WHEN_WRITTEN: true;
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
  parity_t: 0..PARITIES-1;
  words_t: enum { EVEN_WORD, ODD_WORD, BOTH_WORDS };   -- word parities a footprint reads
  beat_t: 0..BEATS-1;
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
    words: words_t;                    -- kept up to the SRAM read
  end;

  pixel_t: record
    pending: boolean;
    group: group_t;
    row: pixel_row_t;
    words: words_t;
  end;

  fill_t: record
    slot: slot_t;
    group: group_t;
    top: top_t;
    row: row_t;
  end;

  beat_entry_t: record
    fill: fill_t;
    beat: beat_t;
    written: array [parity_t] of boolean;
  end;

  data_t: record
    group: group_t;
    row: row_t;
  end;

var
  tag: array [slot_t] of tag_t;
  row_state: array [slot_t] of array [index_t] of row_state_t;
  cell: array [slot_t] of array [index_t] of array [beat_t] of array [parity_t] of data_t;
  hits: array [slot_t] of gather_count_t;       -- lanes in flight that hit the slot
  fills: array [slot_t] of fill_count_t;        -- fills outstanding or buffered

  stage: array [stage_t] of array [lane_t] of lane_entry_t;
  taps: 0..TAP_BUFFER;

  read_queue: array [0..MAX_FILLS-1] of fill_t;
  read_count: 0..MAX_FILLS;
  beats_sent: 0..BEATS-1;                       -- of the oldest burst
  fill_buffer: array [0..FILL_BUFFER-1] of beat_entry_t;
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

function uses_parity(w: words_t; p: parity_t): boolean;
begin
  return w = BOTH_WORDS | (w = EVEN_WORD & p = 0) | (w = ODD_WORD & p = 1);
end;

function footprint_uses(row: pixel_row_t; w: words_t; b: bank_t; p: parity_t): boolean;
begin
  return uses_parity(w, p) & (row % BANKS = b | (row + 1) % BANKS = b);
end;

-- The design checks the gather in its bank address stage, which is the one
-- that reads the SRAM in the cycle the word is written.
function read_uses(b: bank_t; p: parity_t): boolean;
begin
  return exists l: lane_t do
           stage[READ_STAGE][l].valid
           & footprint_uses(stage[READ_STAGE][l].row, stage[READ_STAGE][l].words, b, p)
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
      if fill_buffer[i].beat = BEATS - 1 & fill_buffer[i].fill.slot = s then n := n + 1; endif;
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
      if fill_buffer[i].beat = BEATS - 1 & fill_buffer[i].fill.slot = s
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
  for w: beat_t do
    for p: parity_t do
      if uses_parity(e.words, p) then
        c := cell[e.slot][e.index + offset][w][p];
        assert !isundefined(c.group) "gather reads a cell no fill has written";
        assert c.group = e.group & c.row = e.row + offset "gather reads data of another tag or row";
      endif;
    endfor;
  endfor;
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

ruleset g0: group_t; r0: pixel_row_t; g1: group_t; r1: pixel_row_t; w: words_t do
  rule "coordinates arrive"
    entered < PAIRS & !input[0].pending & !input[1].pending
  ==>
  begin
    input[0].pending := true;
    input[0].group := g0;
    input[0].row := r0;
    input[0].words := w;
    input[1].pending := true;
    input[1].group := g1;
    input[1].row := r1;
    input[1].words := w;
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
      write: array [parity_t] of boolean;
      pick: array [parity_t] of 0..FILL_BUFFER-1;
      word: beat_entry_t;
      head: beat_entry_t;
      pop: boolean;
      room: boolean;
      urgent: parity_t;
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

    -- fill scheduler, oldest unwritten word per parity whose bank is free
    for p: parity_t do
      write[p] := false;
      pick[p] := 0;
      for i: 0..FILL_BUFFER-1 do
        if !write[p] & i < buffer_count then
          if !fill_buffer[i].written[p]
             & (!read_uses(fill_buffer[i].fill.row % BANKS, p) | !FILL_WAITS_FOR_BANK) then
            write[p] := true;
            pick[p] := i;
          endif;
        endif;
      endfor;
    endfor;

    -- head beat leaves in arrival order
    pop := false;
    if buffer_count > 0 then
      head := fill_buffer[0];
      if BEAT_LEAVES_WHEN_WRITTEN then
        pop := forall p: parity_t do head.written[p] | (write[p] & pick[p] = 0) endforall;
      else
        pop := exists p: parity_t do head.written[p] | (write[p] & pick[p] = 0) endexists;
      endif;
    endif;

    -- gather issue needs credit and yields to a full fill buffer
    credit := occupied_stages() + taps < TAP_BUFFER | !ISSUE_NEEDS_CREDIT;
    hold := false;
    if buffer_count = FILL_BUFFER then
      if head.written[0] then
        urgent := 1;
      else
        urgent := 0;
      endif;
      for l: lane_t do
        if candidate[l] then
          if footprint_uses(input[l].row, input[l].words, head.fill.row % BANKS, urgent) then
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
        for p: parity_t do
          if write[p] then
            assert !footprint_uses(stage[READ_STAGE][l].row, stage[READ_STAGE][l].words,
                                   fill_buffer[pick[p]].fill.row % BANKS, p)
              "bank read and written in one cycle";
          endif;
        endfor;
        check_read(stage[READ_STAGE][l], 0);
        check_read(stage[READ_STAGE][l], 1);
      endif;
    endfor;

    -- bank writes
    for p: parity_t do
      if write[p] then
        word := fill_buffer[pick[p]];
        assert fill_matches_tag(word.fill) "fill lands in a slot re-tagged since its request";
        s := word.fill.slot;
        x := word.fill.row - word.fill.top;
        assert row_state[s][x] = REQUESTED "fill lands in a row that is not requested";
        for j: stage_t do
          for l: lane_t do
            if j <= READ_STAGE & stage[j][l].valid then
              if stage[j][l].slot = s & (stage[j][l].index = x | stage[j][l].index + 1 = x) then
                assert word.fill.group = stage[j][l].group
                     & word.fill.row = stage[j][l].row + x - stage[j][l].index
                  "fill overwrites a row a gather in flight will read";
              endif;
            endif;
          endfor;
        endfor;
        cell[s][x][word.beat][p].group := word.fill.group;
        cell[s][x][word.beat][p].row := word.fill.row;
        fill_buffer[pick[p]].written[p] := true;
      endif;
    endfor;

    -- a row turns valid when its last beat leaves
    room := buffer_count < FILL_BUFFER;
    if pop then
      s := head.fill.slot;
      x := head.fill.row - head.fill.top;
      if head.beat = BEATS - 1 then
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
      undefine stage[READ_STAGE + 1][l].words;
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
          stage[1][l].words := input[l].words;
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

    -- read data channel, ready from a register while the fill buffer has room
    if beat & read_count > 0 & room then
      fill_buffer[buffer_count].fill := read_queue[0];
      fill_buffer[buffer_count].beat := beats_sent;
      for p: parity_t do
        fill_buffer[buffer_count].written[p] := false;
      endfor;
      buffer_count := buffer_count + 1;
      if beats_sent = BEATS - 1 then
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
        forall w: beat_t do
          forall p: parity_t do
            !isundefined(cell[s][x][w][p].group)
            & cell[s][x][w][p].group = tag[s].group & cell[s][x][w][p].row = tag[s].top + x
          endforall
        endforall
    endforall
  endforall;

liveness "every frame completes"
  completed = PAIRS * LANES;
