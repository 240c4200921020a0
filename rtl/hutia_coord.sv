// Coordinate generator: row accumulators, span division, span queue and lane interpolation.
module hutia_coord
  import hutia_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                configuration,   // only out_width is used
  input  logic [11:0]            terms_index,     // the span and pixel streams carry no row index
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   stop,

  input  logic                   terms_valid,
  output logic                   terms_ready,
  input  logic                   terms_chroma,
  input  logic                   terms_first,
  input  logic                   terms_last,
  input  logic [39:0]            terms_u0,
  input  logic [39:0]            terms_v0,
  input  logic [39:0]            terms_w0,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]            terms_du,        // bits 39:36 drop out of 16 x step modulo 2^40
  input  logic [39:0]            terms_dv,
  input  logic [39:0]            terms_dw,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                   span_valid,
  input  logic                   span_ready,
  output logic                   span_chroma,
  output logic                   span_first,
  output logic                   span_last,
  output logic [19:0]            span_u0,
  output logic [19:0]            span_v0,
  output logic [19:0]            span_u1,
  output logic [19:0]            span_v1,

  output logic                   pix_valid,
  input  logic                   pix_ready,
  output logic [LANES-1:0][17:0] pix_u,
  output logic [LANES-1:0][17:0] pix_v,
  output logic                   pix_chroma,
  output logic                   pix_frame_first,
  output logic                   pix_row_last,
  output logic                   pix_frame_last
);

  localparam int PAIR_CYCLES = LANES > 2 ? 5 : 7;
  localparam bit CROSSING = (16 % LANES) != 0;     // a pixel group can straddle two spans
  localparam int WINDOW = CROSSING ? 3 : 2;
  localparam int TAG_BITS = 4;
  localparam int POINT_BITS = 40 + TAG_BITS;

  // A point tag is {start, end, chroma, frame}. The frame bit marks the first
  // row of the frame on a start point and the last row on an end point.
  localparam int TAG_START = 3;
  localparam int TAG_END = 2;
  localparam int TAG_CHROMA = 1;
  localparam int TAG_FRAME = 0;

  // UNIT CLOCK GATE
  // The enable is registered, so the clock follows the unit's work one cycle
  // late. Row terms are taken only while the clock runs, and the cycle in
  // which they first wait turns it on.
  logic unit_busy;
  logic unit_enable;
  logic unit_clk;

  always_ff @(posedge clk) begin
    if (!reset_n)
      unit_enable <= 1'b0;
    else
      unit_enable <= unit_busy || terms_valid;
  end

  hutia_clock_gate unit_gate (
    .clk        (clk),
    .enable     (unit_enable || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // ROW ACCUMULATORS
  // The 40-bit add is split over two cycles with a registered carry. A point is
  // taken at most every PAIR_CYCLES cycles, so the upper half has time to settle
  // before the divider looks at it.
  logic        row_valid;
  logic        carry_pending;
  logic        row_load;
  logic        point_take;
  logic        point_end;
  logic        point_advance;
  logic        divider_ready;
  logic [8:0]  point_index;
  logic [8:0]  last_point_index;
  logic [35:0] step_u;
  logic [35:0] step_v;
  logic [35:0] step_w;
  logic        row_chroma;
  logic        row_first;
  logic        row_last;
  logic [3:0]  residue_u;                   // below 16 x step, fixed for the row
  logic [3:0]  residue_v;
  logic [3:0]  residue_w;
  logic [19:4] low_u;
  logic [19:4] low_v;
  logic [19:4] low_w;
  logic [19:0] high_u;
  logic [19:0] high_v;
  logic [19:0] high_w;
  logic        carry_u;
  logic        carry_v;
  logic        carry_w;

  assign point_end = point_index == last_point_index;
  assign point_take = row_valid && !carry_pending && divider_ready;
  assign point_advance = point_take && !point_end;
  assign terms_ready = unit_enable && (!row_valid || (point_take && point_end));
  assign row_load = terms_valid && terms_ready;

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      row_valid <= 1'b0;
      carry_pending <= 1'b0;
    end else begin
      if (row_load)
        row_valid <= 1'b1;
      else if (point_take && point_end)
        row_valid <= 1'b0;
      carry_pending <= point_advance;
    end
  end

  logic row_clk;
  logic low_clk;
  logic high_clk;

  hutia_clock_gate row_gate (
    .clk        (unit_clk),
    .enable     (row_load || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (row_clk)
  );

  hutia_clock_gate low_gate (
    .clk        (unit_clk),
    .enable     (row_load || point_advance || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  hutia_clock_gate high_gate (
    .clk        (unit_clk),
    .enable     (row_load || carry_pending || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (high_clk)
  );

  always_ff @(posedge row_clk) begin
    step_u <= terms_du[35:0];
    step_v <= terms_dv[35:0];
    step_w <= terms_dw[35:0];
    if (terms_chroma)
      last_point_index <= {1'b0, configuration.out_width[12:5]};
    else
      last_point_index <= configuration.out_width[12:4];
    residue_u <= terms_u0[3:0];
    residue_v <= terms_v0[3:0];
    residue_w <= terms_w0[3:0];
    row_chroma <= terms_chroma;
    row_first <= terms_first;
    row_last <= terms_last;
  end

  always_ff @(posedge low_clk) begin
    if (row_load) begin
      low_u <= terms_u0[19:4];
      low_v <= terms_v0[19:4];
      low_w <= terms_w0[19:4];
      point_index <= '0;
    end else begin
      {carry_u, low_u} <= {1'b0, low_u} + {1'b0, step_u[15:0]};
      {carry_v, low_v} <= {1'b0, low_v} + {1'b0, step_v[15:0]};
      {carry_w, low_w} <= {1'b0, low_w} + {1'b0, step_w[15:0]};
      point_index <= point_index + 1'b1;
    end
  end

  always_ff @(posedge high_clk) begin
    if (row_load) begin
      high_u <= terms_u0[39:20];
      high_v <= terms_v0[39:20];
      high_w <= terms_w0[39:20];
    end else begin
      high_u <= high_u + step_u[35:16] + 20'(carry_u);
      high_v <= high_v + step_v[35:16] + 20'(carry_v);
      high_w <= high_w + step_w[35:16] + 20'(carry_w);
    end
  end

  // DIVIDER
  logic [TAG_BITS-1:0] point_tag;
  logic                point_start;
  logic                point_frame;
  logic                divider_busy;
  logic                quotient_valid;
  logic                quotient_move;
  logic [19:0]         quotient_u;
  logic [19:0]         quotient_v;
  logic [TAG_BITS-1:0] quotient_tag;

  assign point_start = point_index == '0;
  assign point_frame = (point_start && row_first) || (point_end && row_last);
  assign point_tag = {point_start, point_end, row_chroma, point_frame};

  hutia_coord_divider #(
    .PAIR_CYCLES(PAIR_CYCLES),
    .TAG_BITS   (TAG_BITS)
  ) divider (
    .clk      (unit_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .in_valid (row_valid && !carry_pending),
    .in_ready (divider_ready),
    .in_u     ({high_u, low_u, residue_u}),
    .in_v     ({high_v, low_v, residue_v}),
    .in_w     ({high_w, low_w, residue_w}),
    .in_tag   (point_tag),
    .out_valid(quotient_valid),
    .out_ready(quotient_move),
    .out_u    (quotient_u),
    .out_v    (quotient_v),
    .out_tag  (quotient_tag),
    .busy     (divider_busy)
  );

  // SPAN SEGMENTS
  // A start point only opens a segment, so it needs room in the queue alone.
  logic        queue_full;
  logic        span_load;
  logic        previous_clk;
  logic        span_clk;
  logic [19:0] previous_u;
  logic [19:0] previous_v;
  logic        previous_start;

  assign quotient_move = quotient_valid && !stop && !queue_full && (quotient_tag[TAG_START] || !span_valid || span_ready);
  assign span_load = quotient_move && !quotient_tag[TAG_START];

  hutia_clock_gate previous_gate (
    .clk        (unit_clk),
    .enable     (quotient_move || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (previous_clk)
  );

  hutia_clock_gate span_gate (
    .clk        (unit_clk),
    .enable     (span_load || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (span_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_u <= quotient_u;
    previous_v <= quotient_v;
    previous_start <= quotient_tag[TAG_START];
  end

  always_ff @(posedge span_clk) begin
    span_u0 <= previous_u;
    span_v0 <= previous_v;
    span_u1 <= quotient_u;
    span_v1 <= quotient_v;
    span_first <= previous_start;
    span_last <= quotient_tag[TAG_END];
    span_chroma <= quotient_tag[TAG_CHROMA];
  end

  always_ff @(posedge unit_clk) begin
    if (!reset_n)
      span_valid <= 1'b0;
    else if (span_load)
      span_valid <= 1'b1;
    else if (span_ready)
      span_valid <= 1'b0;
  end

  // SPAN QUEUE
  logic                  queue_empty;
  logic                  queue_pop;
  logic [POINT_BITS-1:0] queue_head;

  hutia_span_queue #(
    .WIDTH(POINT_BITS),
    .DEPTH(32)
  ) queue (
    .clk      (unit_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .push     (quotient_move),
    .push_data({quotient_u, quotient_v, quotient_tag}),
    .full     (queue_full),
    .pop      (queue_pop),
    .head     (queue_head),
    .empty    (queue_empty)
  );

  // POINT WINDOW
  // Slot 0 holds the start of the current span. A slot after a row's end point
  // stays empty, so a row's last group never sees the next row's points.
  logic [POINT_BITS-1:0] window [WINDOW];
  logic [WINDOW-1:0]     window_valid;
  logic [3:0]            group_position;
  logic [4:0]            group_finish;
  logic                  group_ready;
  logic                  group_issue;
  logic                  group_row_last;
  logic                  segment_done;
  logic                  window_shift;
  logic                  window_clear;
  logic                  pipe_advance;
  logic [WINDOW-1:0]     shifted_valid;
  logic [WINDOW-1:0]     shifted_end;
  logic [WINDOW-1:0]     window_fill;

  assign group_finish = 5'(group_position) + 5'(LANES);
  assign segment_done = group_finish[4];
  assign group_row_last = group_finish == 5'd16 && window[1][TAG_END];

  if (CROSSING) begin : straddle
    assign group_ready = window_valid[0] && window_valid[1] && (group_finish <= 5'd16 || window_valid[WINDOW-1]);
  end else begin : aligned
    assign group_ready = window_valid[0] && window_valid[1];
  end

  assign pipe_advance = !stop && (!pix_valid || pix_ready);
  assign group_issue = pipe_advance && group_ready;
  assign window_clear = group_issue && group_row_last;
  assign window_shift = group_issue && segment_done && !group_row_last;

  always_comb begin
    shifted_valid = window_valid;
    for (int j = 0; j < WINDOW; j++)
      shifted_end[j] = window[j][TAG_END];
    if (window_clear) begin
      shifted_valid = '0;
    end else if (window_shift) begin
      shifted_valid = window_valid >> 1;
      for (int j = 0; j < WINDOW - 1; j++)
        shifted_end[j] = window[j+1][TAG_END];
    end
    window_fill[0] = !queue_empty && !shifted_valid[0];
    for (int j = 1; j < WINDOW; j++)
      window_fill[j] = !queue_empty && !shifted_valid[j] && shifted_valid[j-1] && !shifted_end[j-1];
  end

  assign queue_pop = |window_fill;

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      window_valid <= '0;
      group_position <= '0;
    end else begin
      window_valid <= shifted_valid | window_fill;
      if (window_clear)
        group_position <= '0;
      else if (group_issue)
        group_position <= group_finish[3:0];
    end
  end

  for (genvar j = 0; j < WINDOW; j++) begin : slot
    logic                  slot_clk;
    logic                  slot_enable;
    logic [POINT_BITS-1:0] point;

    if (j < WINDOW - 1) begin : inner
      assign slot_enable = window_fill[j] || window_shift;
    end else begin : outer
      assign slot_enable = window_fill[j];
    end

    hutia_clock_gate gate (
      .clk        (unit_clk),
      .enable     (slot_enable || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    if (j < WINDOW - 1) begin : inner_data
      always_ff @(posedge slot_clk) begin
        if (window_fill[j])
          point <= queue_head;
        else
          point <= window[j+1];
      end
    end else begin : outer_data
      always_ff @(posedge slot_clk)
        point <= queue_head;
    end

    assign window[j] = point;
  end

  // LANE INTERPOLATORS
  logic       select_valid;
  logic       product_valid;
  logic [3:0] select_flags;
  logic [3:0] product_flags;
  logic [3:0] group_flags;
  logic [2:0] lane_load;

  assign group_flags[3] = window[0][TAG_CHROMA];
  assign group_flags[2] = group_position == '0 && window[0][TAG_START] && window[0][TAG_FRAME];
  assign group_flags[1] = group_row_last;
  assign group_flags[0] = group_row_last && window[1][TAG_FRAME];
  assign lane_load = {pipe_advance && product_valid, pipe_advance && select_valid, group_issue};

  for (genvar l = 0; l < LANES; l++) begin : lane
    logic [3:0]  offset;
    logic [19:0] start_u;
    logic [19:0] start_v;
    logic [19:0] finish_u;
    logic [19:0] finish_v;

    assign offset = group_position + 4'(l);

    if (CROSSING) begin : straddle
      logic crossing;

      assign crossing = 5'(group_position) + 5'(l) > 5'd15;

      always_comb begin
        if (crossing) begin
          {start_u, start_v} = window[1][POINT_BITS-1:TAG_BITS];
          {finish_u, finish_v} = window[WINDOW-1][POINT_BITS-1:TAG_BITS];
        end else begin
          {start_u, start_v} = window[0][POINT_BITS-1:TAG_BITS];
          {finish_u, finish_v} = window[1][POINT_BITS-1:TAG_BITS];
        end
      end
    end else begin : aligned
      assign {start_u, start_v} = window[0][POINT_BITS-1:TAG_BITS];
      assign {finish_u, finish_v} = window[1][POINT_BITS-1:TAG_BITS];
    end

    hutia_coord_lane interpolator (
      .clk     (unit_clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .load    (lane_load),
      .start_u (start_u),
      .start_v (start_v),
      .finish_u(finish_u),
      .finish_v(finish_v),
      .position(offset),
      .pixel_u (pix_u[l]),
      .pixel_v (pix_v[l])
    );
  end

  // PIXEL GROUP FLAGS
  logic [2:0] flag_clk;

  for (genvar s = 0; s < 3; s++) begin : flag_gate
    hutia_clock_gate icg (
      .clk        (unit_clk),
      .enable     (lane_load[s] || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (flag_clk[s])
    );
  end

  always_ff @(posedge flag_clk[0])
    select_flags <= group_flags;

  always_ff @(posedge flag_clk[1])
    product_flags <= select_flags;

  always_ff @(posedge flag_clk[2])
    {pix_chroma, pix_frame_first, pix_row_last, pix_frame_last} <= product_flags;

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      product_valid <= 1'b0;
      pix_valid <= 1'b0;
    end else if (pipe_advance) begin
      select_valid <= group_issue;
      product_valid <= select_valid;
      pix_valid <= product_valid;
    end else if (pix_ready) begin
      pix_valid <= 1'b0;
    end
  end

  assign unit_busy = row_valid || divider_busy || !queue_empty || |window_valid || select_valid || product_valid || pix_valid || span_valid;

endmodule
