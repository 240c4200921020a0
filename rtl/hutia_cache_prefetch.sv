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

  // SPAN POINTS
  // A span is cut into pieces at every fourth pixel and at its last pixel.
  // Each point is formed with the generator's own interpolation, so every
  // pixel of a piece lies in the box of the piece's two points.
  localparam int PIECES = 4;
  localparam int SUM_BITS = 25;

  logic                  u_swap;
  logic                  v_swap;
  logic [PIECES:0][12:0] point_column;
  logic [PIECES:0][12:0] point_row;
  logic                  range_clk;
  logic                  range_chroma;
  logic                  range_first;
  logic                  range_last;
  logic                  range_down;
  logic                  range_down_right;
  logic [12:0]           range_column_limit;
  logic [11:0]           range_row_limit;
  logic [PIECES:0][12:0] range_column;   // left to right
  logic [PIECES:0][12:0] range_row;

  // Saturated to unsigned 13.5 and kept as whole pixels.
  function automatic logic [12:0] saturate(input logic [19:5] value);
    if (value[19])
      return '0;
    else if (value[18])
      return '1;
    else
      return value[17:5];
  endfunction

  for (genvar j = 0; j <= PIECES; j++) begin : point
    localparam int PIXEL = (j == PIECES) ? 15 : j * 16 / PIECES;

    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [SUM_BITS-1:0] u_sum;
    logic signed [SUM_BITS-1:0] v_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign u_sum = SUM_BITS'(16 - PIXEL) * SUM_BITS'($signed(held_u0)) + SUM_BITS'(PIXEL) * SUM_BITS'($signed(held_u1));
    assign v_sum = SUM_BITS'(16 - PIXEL) * SUM_BITS'($signed(held_v0)) + SUM_BITS'(PIXEL) * SUM_BITS'($signed(held_v1));
    assign point_column[j] = saturate(u_sum[23:9]);
    assign point_row[j] = saturate(v_sum[23:9]);
  end

  assign u_swap = $signed(held_u1) < $signed(held_u0);
  assign v_swap = $signed(held_v1) < $signed(held_v0);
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
    range_down_right <= v_swap == u_swap;
    range_column_limit <= held_chroma ? column_limit_chroma : column_limit_luma;
    range_row_limit <= held_chroma ? row_limit_chroma : row_limit_luma;
    for (int j = 0; j <= PIECES; j++) begin
      range_column[j] <= u_swap ? point_column[PIECES-j] : point_column[j];
      range_row[j] <= u_swap ? point_row[PIECES-j] : point_row[j];
    end
  end

  // PLANE CLAMP
  // Columns are kept in thirds of a group (16 luma columns or 8 chroma pairs).
  // Each point keeps the row bound it gives where the span enters a group and
  // the one it gives where the span leaves a group. Which of its row and the
  // row after it goes where depends on whether rows grow to the right.
  logic [PIECES:0][12:0]   column_clamped;
  logic [PIECES:0][12:0]   column_after;
  logic [PIECES:0][11:0]   row_clamped;
  logic [PIECES:0][11:0]   row_after;
  logic                    limit_clk;
  logic                    limit_chroma;
  logic                    limit_first;
  logic                    limit_last;
  logic                    limit_down;
  logic                    limit_down_right;
  logic [PIECES-1:0][8:0]  limit_left_third;     // third of each piece's left point
  logic [PIECES:1][8:0]    limit_right_third;    // third of the column after each point
  logic [PIECES-1:0][11:0] limit_entry_row;
  logic [PIECES:1][11:0]   limit_exit_row;
  logic [PIECES-1:0][8:0]  left_third;
  logic [PIECES:1][8:0]    right_third;

  assign limit_load = range_valid && (!limit_valid || walk_load);

  always_comb begin
    for (int j = 0; j <= PIECES; j++) begin
      logic [12:0] row;
      logic [12:0] next_column;
      logic [12:0] next_row;
      row = range_row[j];
      next_column = range_column[j] + 1'b1;
      next_row = row + 1'b1;
      column_clamped[j] = (range_column[j] > range_column_limit) ? range_column_limit : range_column[j];
      column_after[j] = (next_column > range_column_limit || next_column == '0) ? range_column_limit : next_column;
      row_clamped[j] = (row > 13'(range_row_limit)) ? range_row_limit : row[11:0];
      row_after[j] = (next_row > 13'(range_row_limit) || next_row == '0) ? range_row_limit : next_row[11:0];
    end
  end

  // Thirds of the clamped columns
  always_comb begin
    for (int j = 0; j < PIECES; j++) begin
      logic [12:0] column;
      column = column_clamped[j];
      left_third[j] = range_chroma ? column[11:3] : column[12:4];
    end
    for (int j = 1; j <= PIECES; j++) begin
      logic [12:0] column;
      column = column_after[j];
      right_third[j] = range_chroma ? column[11:3] : column[12:4];
    end
  end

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
    limit_down_right <= range_down_right;
    for (int j = 0; j < PIECES; j++) begin
      limit_left_third[j] <= left_third[j];
      limit_entry_row[j] <= range_down_right ? row_clamped[j] : row_after[j];
    end
    for (int j = 1; j <= PIECES; j++) begin
      limit_right_third[j] <= right_third[j];
      limit_exit_row[j] <= range_down_right ? row_after[j] : row_clamped[j];
    end
  end

  // GROUPS AND ROW OFFSET
  // A luma group is 48 columns and a chroma group 24 pairs. Each output row
  // starts its slots after the last slot of the row before, so a row's first
  // groups do not wait for the previous row's last ones.
  logic [7:0] group_left;
  logic [7:0] group_right;
  logic [3:0] row_offset;
  logic [3:0] offset;
  logic [3:0] end_slot;
  logic [7:0] group_span;
  logic [4:0] digit_sum;
  logic [1:0] left_remainder;
  logic [9:0] left_third_last;

  hutia_cache_div3 #(
    .WIDTH(9)
  ) left_group (
    .value   (limit_left_third[0]),
    .quotient(group_left)
  );

  hutia_cache_div3 #(
    .WIDTH(9)
  ) right_group (
    .value   (limit_right_third[PIECES]),
    .quotient(group_right)
  );

  // Last third of the first group, from the remainder by three rather than
  // the quotient, which keeps it beside the divider and not behind it.
  assign digit_sum = 5'(limit_left_third[0][1:0]) + 5'(limit_left_third[0][3:2]) + 5'(limit_left_third[0][5:4]) + 5'(limit_left_third[0][7:6]) + 5'(limit_left_third[0][8]);
  assign left_remainder = 2'(digit_sum % 5'd3);
  assign left_third_last = 10'(limit_left_third[0]) + 10'd2 - 10'(left_remainder);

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
  // For the walked group, a point is passed when the column after it lies
  // left of the group, and reached when its own column does not lie right of
  // it. Both marks hold for a run of points from the left, so they pick the
  // first point of the entry piece and the last point of the exit piece.
  logic                    walk_clk;
  logic                    walk_span_clk;
  logic                    walk_chroma;
  logic                    walk_down;
  logic                    walk_down_right;
  logic [7:0]              walk_group;
  logic [7:0]              walk_group_last;
  logic [3:0]              walk_offset;
  logic [3:0]              walk_first_slot;
  logic [3:0]              walk_extent;
  logic [9:0]              walk_third_last;
  logic [9:0]              third_step;
  logic [PIECES-1:1][8:0]  walk_left_third;
  logic [PIECES-1:1][8:0]  walk_right_third;
  logic [PIECES-1:1]       walk_passed;
  logic [PIECES-1:1]       walk_reached;
  logic [PIECES-1:0][11:0] walk_entry_row;
  logic [PIECES:1][11:0]   walk_exit_row;
  logic                    group_done;

  assign third_step = walk_third_last + 10'd3;

  hutia_clock_gate walk_gate (
    .clk        (clk),
    .enable     (walk_load || group_done || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (walk_clk)
  );

  hutia_clock_gate walk_span_gate (
    .clk        (clk),
    .enable     (walk_load || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (walk_span_clk)
  );

  always_ff @(posedge walk_span_clk) begin
    walk_chroma <= limit_chroma;
    walk_down <= limit_down;
    walk_down_right <= limit_down_right;
    walk_group_last <= group_right;
    walk_offset <= offset;
    walk_first_slot <= group_left[3:0] + offset;
    walk_extent <= (group_span > 8'd15) ? 4'd15 : group_span[3:0];
    walk_left_third <= limit_left_third[PIECES-1:1];
    walk_right_third <= limit_right_third[PIECES-1:1];
    walk_entry_row <= limit_entry_row;
    walk_exit_row <= limit_exit_row;
  end

  always_ff @(posedge walk_clk) begin
    if (walk_load) begin
      walk_group <= group_left;
      walk_third_last <= left_third_last;
      walk_passed <= '0;
      for (int j = 1; j < PIECES; j++)
        walk_reached[j] <= (10'(limit_left_third[j]) <= left_third_last);
    end else begin
      walk_group <= walk_group + 1'b1;
      walk_third_last <= third_step;
      for (int j = 1; j < PIECES; j++) begin
        walk_passed[j] <= (10'(walk_right_third[j]) <= walk_third_last);
        walk_reached[j] <= (10'(walk_left_third[j]) <= third_step);
      end
    end
  end

  // GROUP ROWS
  logic [11:0] entry_row;
  logic [11:0] exit_row;
  logic [11:0] group_top;
  logic [11:0] group_bottom;

  always_comb begin
    entry_row = walk_entry_row[0];
    exit_row = walk_exit_row[1];
    for (int j = 1; j < PIECES; j++) begin
      if (walk_passed[j])
        entry_row = walk_entry_row[j];
      if (walk_reached[j])
        exit_row = walk_exit_row[j+1];
    end
  end

  assign group_top = walk_down_right ? entry_row : exit_row;
  assign group_bottom = walk_down_right ? exit_row : entry_row;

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
  assign first_row = 14'(group_top) - 14'({top, 2'b00});
  assign last_row = 14'(group_bottom) - 14'({top, 2'b00});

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

  // A window that moves down is placed at the span's top row in the group
  // and one that moves up ends near its bottom row, so the rest of the group
  // fits.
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
    if (walk_down || group_bottom[11:2] < 10'd3)
      retag_top <= walk_down ? group_top[11:2] : '0;
    else
      retag_top <= group_bottom[11:2] - 10'd3;
  end

  // TRACKING
  assign push_valid = walk_done;
  assign push_offset = walk_offset;
  assign push_first_slot = walk_first_slot;
  assign push_extent = walk_extent;

  assign prefetch_busy = span_held || range_valid || limit_valid || walk_valid || check_valid || request_valid || retag_valid;

endmodule
