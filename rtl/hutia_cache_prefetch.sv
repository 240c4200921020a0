// Span walker that tags slots and requests rows ahead of the gathers.
module hutia_cache_prefetch (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  stop,
  input  logic                  hold,              // frame clear pending
  input  logic                  frame_start,

  input  logic [12:0]           column_limit_luma,
  input  logic [12:0]           column_limit_chroma,
  input  logic [11:0]           row_limit_luma,
  input  logic [11:0]           row_limit_chroma,

  input  logic                  span_valid,
  output logic                  span_ready,
  input  logic                  span_chroma,
  input  logic                  span_first,
  input  logic                  span_last,
  input  logic [19:0]           span_u0,
  input  logic [19:0]           span_v0,
  input  logic [19:0]           span_u1,
  input  logic [19:0]           span_v1,

  input  logic [15:0]           tag_valid,
  input  logic [15:0]           tag_chroma,
  input  logic [15:0][7:0]      tag_group,
  input  logic [15:0][9:0]      tag_top,           // window top row / 4
  input  logic [15:0][15:0]     row_requested,
  input  logic                  lock_valid,
  input  logic [3:0]            lock_slot,
  input  logic [15:0]           slot_unused,       // no tracked span uses the slot

  output logic                  request_valid,
  output logic [3:0]            request_slot,
  output logic [3:0]            request_index,
  input  logic                  request_taken,

  output logic                  retag_valid,
  output logic [3:0]            retag_slot,
  output logic                  retag_chroma,
  output logic [7:0]            retag_group,
  output logic [9:0]            retag_top,
  input  logic                  retag_taken,

  output logic                  push_valid,
  output logic [3:0]            push_offset,
  output logic [3:0]            push_first_slot,
  output logic [3:0]            push_extent,
  input  logic                  track_full,

  output logic                  prefetch_busy
);

  // SPAN REGISTER
  logic        span_held;
  logic        range_valid;
  logic        limit_valid;
  logic        walk_valid;
  logic        range_load;
  logic        limit_load;
  logic        walk_load;
  logic        walk_done;
  logic        span_clk;
  logic        held_chroma;
  logic        held_first;
  logic        held_last;
  logic [19:0] held_u0;
  logic [19:0] held_v0;
  logic [19:0] held_u1;
  logic [19:0] held_v1;

  assign span_ready = !span_held && !stop && !hold;

  hutia_clock_gate span_gate (
    .clk        (clk),
    .enable     ((span_valid && span_ready) || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (span_clk)
  );

  always_ff @(posedge span_clk) begin
    held_chroma <= span_chroma;
    held_first <= span_first;
    held_last <= span_last;
    held_u0 <= span_u0;
    held_v0 <= span_v0;
    held_u1 <= span_u1;
    held_v1 <= span_v1;
  end

  // BOUNDING BOX
  // Every pixel of a span lies between its end points, so the saturated
  // extremes of the two points bound the whole footprint.
  logic        u_swap;
  logic        v_swap;
  logic [19:5] u_low;
  logic [19:5] u_high;
  logic [19:5] v_low;
  logic [19:5] v_high;
  logic        range_clk;
  logic        range_chroma;
  logic        range_first;
  logic        range_last;
  logic        range_down;
  logic [12:0] range_u_low;
  logic [12:0] range_u_high;
  logic [12:0] range_v_low;
  logic [12:0] range_v_high;

  // Saturated to unsigned 13.5 and kept as whole pixels.
  function automatic logic [12:0] saturate(input logic [19:5] value);
    if (value[19])
      return '0;
    else if (value[18])
      return '1;
    else
      return value[17:5];
  endfunction

  assign u_swap = $signed(held_u1) < $signed(held_u0);
  assign v_swap = $signed(held_v1) < $signed(held_v0);
  assign u_low = u_swap ? held_u1[19:5] : held_u0[19:5];
  assign u_high = u_swap ? held_u0[19:5] : held_u1[19:5];
  assign v_low = v_swap ? held_v1[19:5] : held_v0[19:5];
  assign v_high = v_swap ? held_v0[19:5] : held_v1[19:5];
  assign range_load = span_held && (!range_valid || limit_load);

  hutia_clock_gate range_gate (
    .clk        (clk),
    .enable     (range_load || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (range_clk)
  );

  always_ff @(posedge range_clk) begin
    range_chroma <= held_chroma;
    range_first <= held_first;
    range_last <= held_last;
    range_down <= !v_swap;
    range_u_low <= saturate(u_low);
    range_u_high <= saturate(u_high);
    range_v_low <= saturate(v_low);
    range_v_high <= saturate(v_high);
  end

  // PLANE CLAMP
  logic [12:0] column_limit;
  logic [11:0] row_limit;
  logic [12:0] column_right;
  logic [12:0] row_bottom;
  logic        limit_clk;
  logic        limit_chroma;
  logic        limit_first;
  logic        limit_last;
  logic        limit_down;
  logic [12:3] limit_left;
  logic [12:3] limit_right;
  logic [11:0] limit_top;
  logic [11:0] limit_bottom;

  assign column_limit = range_chroma ? column_limit_chroma : column_limit_luma;
  assign row_limit = range_chroma ? row_limit_chroma : row_limit_luma;
  assign column_right = range_u_high + 1'b1;
  assign row_bottom = range_v_high + 1'b1;
  assign limit_load = range_valid && (!limit_valid || walk_load);

  hutia_clock_gate limit_gate (
    .clk        (clk),
    .enable     (limit_load || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (limit_clk)
  );

  always_ff @(posedge limit_clk) begin
    limit_chroma <= range_chroma;
    limit_first <= range_first;
    limit_last <= range_last;
    limit_down <= range_down;
    limit_left <= (range_u_low > column_limit) ? column_limit[12:3] : range_u_low[12:3];
    limit_right <= (column_right > column_limit || column_right == '0) ? column_limit[12:3] : column_right[12:3];
    limit_top <= (range_v_low > 13'(row_limit)) ? row_limit : range_v_low[11:0];
    limit_bottom <= (row_bottom > 13'(row_limit) || row_bottom == '0) ? row_limit : row_bottom[11:0];
  end

  // GROUPS AND ROW OFFSET
  // A luma group is 48 columns and a chroma group 24 pairs. Each output row
  // starts its slots after the last slot of the row before, so a row's first
  // groups do not wait for the previous row's last ones.
  logic [8:0] left_sixteenth;
  logic [8:0] right_sixteenth;
  logic [7:0] group_left;
  logic [7:0] group_right;
  logic [3:0] row_offset;
  logic [3:0] offset;
  logic [3:0] end_slot;
  logic [7:0] group_span;

  assign left_sixteenth = limit_chroma ? limit_left[11:3] : limit_left[12:4];
  assign right_sixteenth = limit_chroma ? limit_right[11:3] : limit_right[12:4];

  hutia_cache_div3 #(
    .WIDTH(9)
  ) left_group (
    .value   (left_sixteenth),
    .quotient(group_left)
  );

  hutia_cache_div3 #(
    .WIDTH(9)
  ) right_group (
    .value   (right_sixteenth),
    .quotient(group_right)
  );

  assign offset = limit_first ? end_slot + 1'b1 - group_left[3:0] : row_offset;
  assign group_span = group_right - group_left;
  assign walk_load = limit_valid && (!walk_valid || walk_done);

  always_ff @(posedge clk) begin
    if (!reset_n || frame_start) begin
      row_offset <= '0;
      end_slot <= 4'hf;
    end else if (walk_load) begin
      row_offset <= offset;
      if (limit_last)
        end_slot <= group_right[3:0] + offset;
    end
  end

  // WALK
  logic       walk_clk;
  logic       walk_chroma;
  logic       walk_down;
  logic [7:0] walk_group;
  logic [7:0] walk_group_last;
  logic [3:0] walk_offset;
  logic [3:0] walk_first_slot;
  logic [3:0] walk_extent;
  logic [11:0] walk_top;
  logic [11:0] walk_bottom;
  logic       group_done;

  hutia_clock_gate walk_gate (
    .clk        (clk),
    .enable     (walk_load || group_done || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (walk_load) begin
      walk_chroma <= limit_chroma;
      walk_down <= limit_down;
      walk_group <= group_left;
      walk_group_last <= group_right;
      walk_offset <= offset;
      walk_first_slot <= group_left[3:0] + offset;
      walk_extent <= (group_span > 8'd15) ? 4'd15 : group_span[3:0];
      walk_top <= limit_top;
      walk_bottom <= limit_bottom;
    end else begin
      walk_group <= walk_group + 1'b1;
    end
  end

  // SLOT CHECK
  // The tag of the walked group's slot is compared in one cycle and acted on
  // in the next. A tag that changes in between is caught by the lock, which
  // covers the cycle after every re-tag.
  logic [3:0]         slot;
  logic               slot_match;
  logic [9:0]         top;
  logic signed [13:0] first_row;
  logic signed [13:0] last_row;
  logic               check_clk;
  logic               check_valid;
  logic [3:0]         check_slot;
  logic               check_match;
  logic signed [13:0] check_first;
  logic signed [13:0] check_last;

  assign slot = walk_group[3:0] + walk_offset;
  assign top = tag_top[slot];
  assign slot_match = tag_valid[slot] && tag_chroma[slot] == walk_chroma && tag_group[slot] == walk_group;
  assign first_row = 14'(walk_top) - 14'({top, 2'b00});
  assign last_row = 14'(walk_bottom) - 14'({top, 2'b00});

  always_ff @(posedge clk) begin
    if (!reset_n)
      check_valid <= 1'b0;
    else
      check_valid <= walk_valid && !walk_load && !group_done;
  end

  hutia_clock_gate check_gate (
    .clk        (clk),
    .enable     (walk_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_slot <= slot;
    check_match <= slot_match;
    check_first <= first_row;
    check_last <= last_row;
  end

  // ACTION
  logic        locked;
  logic        match;
  logic [15:0] window_rows;
  logic [15:0] requested;
  logic [15:0] need;
  logic [3:0]  lowest;
  logic        request_free;
  logic        walk_active;
  logic        request_load;
  logic        retag_load;

  assign locked = lock_valid && lock_slot == check_slot;
  assign match = check_match;
  assign requested = row_requested[check_slot];

  always_comb begin
    for (int i = 0; i < 16; i++)
      window_rows[i] = check_first <= 14'(i) && check_last >= 14'(i);
  end

  assign request_free = !request_valid || request_taken;
  assign need = window_rows & ~requested & ~((request_valid && request_slot == check_slot) ? 16'(1) << request_index : '0);

  always_comb begin
    lowest = '0;
    for (int i = 15; i >= 0; i--)
      if (need[i])
        lowest = 4'(i);
  end

  assign walk_active = walk_valid && check_valid && !stop && !hold && !locked;
  assign group_done = walk_active && match && need == '0 && (walk_group != walk_group_last || !track_full);
  assign walk_done = group_done && walk_group == walk_group_last;
  assign request_load = walk_active && match && need != '0 && request_free;
  assign retag_load = walk_active && !match && slot_unused[check_slot] && !retag_valid;

  // REQUESTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      span_held <= 1'b0;
      range_valid <= 1'b0;
      limit_valid <= 1'b0;
      walk_valid <= 1'b0;
      request_valid <= 1'b0;
      retag_valid <= 1'b0;
    end else begin
      if (span_valid && span_ready)
        span_held <= 1'b1;
      else if (range_load)
        span_held <= 1'b0;

      if (range_load)
        range_valid <= 1'b1;
      else if (limit_load)
        range_valid <= 1'b0;

      if (limit_load)
        limit_valid <= 1'b1;
      else if (walk_load)
        limit_valid <= 1'b0;

      if (walk_load)
        walk_valid <= 1'b1;
      else if (walk_done)
        walk_valid <= 1'b0;

      if (request_load)
        request_valid <= 1'b1;
      else if (request_taken)
        request_valid <= 1'b0;

      if (retag_load)
        retag_valid <= 1'b1;
      else if (retag_taken)
        retag_valid <= 1'b0;
    end
  end

  logic request_clk;

  hutia_clock_gate request_gate (
    .clk        (clk),
    .enable     (request_load || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_slot <= check_slot;
    request_index <= lowest;
  end

  // A window that moves down is placed at the top row of the span and one
  // that moves up ends near its bottom row, so the rest of the group fits.
  logic retag_clk;

  hutia_clock_gate retag_gate (
    .clk        (clk),
    .enable     (retag_load || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (retag_clk)
  );

  always_ff @(posedge retag_clk) begin
    retag_slot <= check_slot;
    retag_chroma <= walk_chroma;
    retag_group <= walk_group;
    if (walk_down || walk_bottom[11:2] < 10'd3)
      retag_top <= walk_down ? walk_top[11:2] : '0;
    else
      retag_top <= walk_bottom[11:2] - 10'd3;
  end

  // TRACKING
  assign push_valid = walk_done;
  assign push_offset = walk_offset;
  assign push_first_slot = walk_first_slot;
  assign push_extent = walk_extent;

  assign prefetch_busy = span_held || range_valid || limit_valid || walk_valid || check_valid || request_valid || retag_valid;

endmodule
