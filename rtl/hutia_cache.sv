// Source cache: slot tags, row states, gather issue and the fetch side.
module hutia_cache
  import hutia_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t                     configuration,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                        frame_start,
  input  logic                        stop,

  input  logic                        span_valid,
  output logic                        span_ready,
  input  logic                        span_chroma,
  input  logic                        span_first,
  input  logic                        span_last,
  input  logic [19:0]                 span_u0,
  input  logic [19:0]                 span_v0,
  input  logic [19:0]                 span_u1,
  input  logic [19:0]                 span_v1,

  input  logic                        pix_valid,
  output logic                        pix_ready,
  input  logic [LANES-1:0][17:0]      pix_u,
  input  logic [LANES-1:0][17:0]      pix_v,
  input  logic                        pix_chroma,
  input  logic                        pix_frame_first,
  input  logic                        pix_row_last,
  input  logic                        pix_frame_last,

  input  logic                        credit_return,

  output logic                        tap_valid,
  output logic [LANES-1:0][3:0][9:0]  tap_cb,
  output logic [LANES-1:0][3:0][9:0]  tap_cr,
  output logic [LANES-1:0][4:0]       tap_fx,
  output logic [LANES-1:0][4:0]       tap_fy,
  output logic                        tap_chroma,
  output logic                        tap_frame_first,
  output logic                        tap_row_last,
  output logic                        tap_frame_last,

  output logic [39:0]                 m_axi_araddr,
  output logic [7:0]                  m_axi_arlen,
  output logic [3:0]                  m_axi_arcache,
  output logic [2:0]                  m_axi_arprot,
  output logic                        m_axi_arvalid,
  input  logic                        m_axi_arready,
  input  logic [127:0]                m_axi_rdata,
  input  logic [1:0]                  m_axi_rresp,
  input  logic                        m_axi_rlast,
  input  logic                        m_axi_rvalid,
  output logic                        m_axi_rready,

  output logic                        read_error,
  output logic                        quiet,
  output logic                        idle
);

  localparam int TRACK_DEPTH = 32;
  localparam int LANE_BITS = 11 + 2 + 1 + 1 + 12 + 1 + 10;
  localparam int PIXEL_BITS = LANES * LANE_BITS + 4;
  localparam bit STRADDLE = 16 % LANES != 0;   // a lane group can cross a span boundary

  // UNIT CLOCK
  // The whole cache stops when no stream, fill or table update is pending.
  // The register gates sit behind this one, and the bank gates take the
  // same enable on the free clock.
  logic cache_clk;
  logic unit_busy;
  logic unit_on;
  logic unit_enable;
  logic stop_local;
  logic start_local;

  // Free-running registers. The unit enable leaves reset set, so the cache
  // is clocked right after reset and m_axi_rready recovers at once.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      unit_on <= 1'b1;
      stop_local <= 1'b1;
      start_local <= 1'b0;
    end else begin
      unit_on <= unit_busy || frame_start;
      stop_local <= stop;
      start_local <= frame_start;
    end
  end

  assign unit_enable = unit_on || !reset_n;

  // No work is left for any frame: no span, pixel, request, read or gather.
  assign idle = !unit_on;

  hutia_clock_gate unit_gate (
    .clk        (clk),
    .enable     (unit_enable),
    .test_enable(scan_en),
    .gated_clk  (cache_clk)
  );

  // PLANE LIMITS
  // Widths are multiples of 96, so both planes end on the last position of
  // word W/6 - 1 (luma position 5, chroma pair position 4).
  logic [12:0] column_limit_luma;
  logic [12:0] column_limit_chroma;
  logic [11:0] row_limit_luma;
  logic [11:0] row_limit_chroma;
  logic [10:0] word_limit;
  logic [6:0]  width_units;

  hutia_cache_div3 #(
    .WIDTH(8)
  ) width_split (
    .value   (configuration.src_width[12:5]),
    .quotient(width_units)
  );

  always_ff @(posedge cache_clk) begin
    column_limit_luma <= configuration.src_width - 1'b1;
    column_limit_chroma <= {1'b0, configuration.src_width[12:1]} - 1'b1;
    row_limit_luma <= configuration.src_height - 1'b1;
    row_limit_chroma <= {1'b0, configuration.src_height[11:1]} - 1'b1;
    word_limit <= {width_units, 4'b0000} - 1'b1;
  end

  // SLOT TABLES
  logic [15:0]       tag_valid;
  logic [15:0]       tag_chroma;
  logic [15:0][7:0]  tag_group;
  logic [15:0][9:0]  tag_top;
  logic [15:0][15:0] row_requested;
  logic [15:0][15:0] row_filled;
  logic [15:0]       tag_moved;
  logic [15:0]       tag_up;
  logic [15:0]       slot_filling;
  logic              any_filling;
  logic [15:0]       slot_unused;               // no tracked span uses the slot

  always_comb begin
    for (int s = 0; s < 16; s++)
      slot_filling[s] = |(row_requested[s] & ~row_filled[s]);
  end

  assign any_filling = |slot_filling;

  // RETAG LOCK
  // A slot is locked from the cycle after a re-tag is taken until the cycle
  // after its new tag is written. No gather issues and no row is requested
  // on a locked slot, so the lookup results, which are one cycle old, never
  // see a tag change.
  logic        lock_valid;
  logic        lock_written;
  logic [3:0]  lock_slot;
  logic        lock_chroma;
  logic [7:0]  lock_group;
  logic [9:0]  lock_top;
  logic        lock_moved;
  logic        lock_up;
  logic [15:0] in_flight;
  logic        retag_write;
  logic        gather_retag_valid;
  logic [3:0]  gather_retag_slot;
  logic        gather_retag_chroma;
  logic [7:0]  gather_retag_group;
  logic [9:0]  gather_retag_top;
  logic        gather_retag_up;
  logic        prefetch_retag_valid;
  logic [3:0]  prefetch_retag_slot;
  logic        prefetch_retag_chroma;
  logic [7:0]  prefetch_retag_group;
  logic [9:0]  prefetch_retag_top;
  logic        prefetch_retag_taken;
  logic        retag_take;
  logic        hold;
  logic        holding;
  logic        clear_tables;

  // The prefetcher's check of the slot users is a cycle old, because a walked
  // span enters the tracking queue a cycle after the walk. Its request is
  // checked again here and dropped when a span now uses the slot.
  assign retag_take = !lock_valid && !holding && (gather_retag_valid || (prefetch_retag_valid && slot_unused[prefetch_retag_slot]));
  assign prefetch_retag_taken = prefetch_retag_valid && !gather_retag_valid && !lock_valid && !holding;
  assign retag_write = lock_valid && !lock_written && !in_flight[lock_slot] && !slot_filling[lock_slot];

  always_ff @(posedge cache_clk) begin
    if (!reset_n) begin
      lock_valid <= 1'b0;
      lock_written <= 1'b0;
    end else if (retag_take) begin
      lock_valid <= 1'b1;
      lock_written <= 1'b0;
    end else if (retag_write) begin
      lock_written <= 1'b1;
    end else if (lock_written) begin
      lock_valid <= 1'b0;
      lock_written <= 1'b0;
    end
  end

  logic lock_clk;

  hutia_clock_gate lock_gate (
    .clk        (cache_clk),
    .enable     (retag_take || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (lock_clk)
  );

  always_ff @(posedge lock_clk) begin
    lock_moved <= gather_retag_valid;
    if (gather_retag_valid) begin
      lock_slot <= gather_retag_slot;
      lock_chroma <= gather_retag_chroma;
      lock_group <= gather_retag_group;
      lock_top <= gather_retag_top;
      lock_up <= gather_retag_up;
    end else begin
      lock_slot <= prefetch_retag_slot;
      lock_chroma <= prefetch_retag_chroma;
      lock_group <= prefetch_retag_group;
      lock_top <= prefetch_retag_top;
      lock_up <= 1'b0;
    end
  end

  // FRAME CLEAR
  // A frame start waits for every fill still owed to the old tags, because
  // a fill that lands after the clear would be taken for new data. Hold is
  // set a cycle after the local frame start, and both block new work.
  always_ff @(posedge cache_clk) begin
    if (!reset_n)
      hold <= 1'b0;
    else if (start_local)
      hold <= 1'b1;
    else if (clear_tables)
      hold <= 1'b0;
  end

  assign holding = hold || start_local;
  assign clear_tables = hold && !any_filling && !lock_valid;

  // ROW REQUESTS
  // A miss of the gather side has priority over the prefetcher. A request
  // for a row that is no longer invalid, or for a locked or untagged slot,
  // is dropped.
  logic       gather_request_valid;
  logic [3:0] gather_request_slot;
  logic [3:0] gather_request_index;
  logic       prefetch_request_valid;
  logic [3:0] prefetch_request_slot;
  logic [3:0] prefetch_request_index;
  logic       prefetch_request_taken;
  logic       ahead_valid;
  logic [3:0] ahead_slot;
  logic [3:0] ahead_index;
  logic       request_any;
  logic [3:0] request_slot;
  logic [3:0] request_index;
  logic       request_allowed;
  logic       request_ready;
  logic       request_grant;

  assign request_any = gather_request_valid || ahead_valid || prefetch_request_valid;

  always_comb begin
    if (gather_request_valid) begin
      request_slot = gather_request_slot;
      request_index = gather_request_index;
    end else if (ahead_valid) begin
      request_slot = ahead_slot;
      request_index = ahead_index;
    end else begin
      request_slot = prefetch_request_slot;
      request_index = prefetch_request_index;
    end
  end

  logic [15:0] request_rows;

  assign request_rows = row_requested[request_slot];
  assign request_allowed = !holding && tag_valid[request_slot] && !(lock_valid && lock_slot == request_slot) && !request_rows[request_index];
  assign request_grant = request_any && request_allowed && request_ready;
  assign prefetch_request_taken = prefetch_request_valid && !gather_request_valid && !ahead_valid && (request_ready || !request_allowed);

  // TABLE UPDATES
  logic             fill_pop;
  logic [3:0]       fill_slot;
  logic [3:0]       fill_index;
  logic [1:0]       fill_block;
  logic             fill_urgent;
  logic [7:0]       fill_banks;
  logic             fill_done;
  logic [1:0]       word_write;
  logic [1:0][1:0]  word_row;
  logic [1:0][7:0]  word_address;
  logic [1:0][59:0] word_data;
  logic [7:0]       bank_busy;

  assign fill_done = fill_pop && fill_block == 2'd3;

  for (genvar s = 0; s < 16; s++) begin : slot
    logic        tag_clk;
    logic        retag_here;
    logic        request_here;
    logic        fill_here;
    logic        valid;
    logic        chroma;
    logic [7:0]  group;
    logic [9:0]  top;
    logic        moved;
    logic        up;
    logic [15:0] requested;
    logic [15:0] filled;

    assign retag_here = retag_write && lock_slot == 4'(s);
    assign request_here = request_grant && request_slot == 4'(s);
    assign fill_here = fill_done && fill_slot == 4'(s);

    hutia_clock_gate tag_gate (
      .clk        (cache_clk),
      .enable     (retag_here || clear_tables || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (!reset_n || clear_tables) begin
        valid <= 1'b0;
      end else begin
        valid <= 1'b1;
        chroma <= lock_chroma;
        group <= lock_group;
        top <= lock_top;
        moved <= lock_moved;
        up <= lock_up;
      end
    end

    // The row states stay on the unit clock. A request is decided late in
    // the cycle, after the miss arbitration, and a gate in front of them
    // would have to decide it before its early clock pin.
    always_ff @(posedge cache_clk) begin
      if (!reset_n || clear_tables || retag_here) begin
        requested <= '0;
        filled <= '0;
      end else begin
        if (request_here)
          requested[request_index] <= 1'b1;
        if (fill_here)
          filled[fill_index] <= 1'b1;
      end
    end

    assign tag_valid[s] = valid;
    assign tag_chroma[s] = chroma;
    assign tag_group[s] = group;
    assign tag_top[s] = top;
    assign tag_moved[s] = moved;
    assign tag_up[s] = up;
    assign row_requested[s] = requested;
    assign row_filled[s] = filled;
  end

  // SPAN TRACKING
  // Every span the prefetcher has walked stays here until its last pixel has
  // issued. A slot that a tracked span uses is never re-tagged by the
  // prefetcher, since an older pixel may still need its group.
  logic        walk_push;
  logic [3:0]  walk_offset;
  logic [3:0]  walk_first_slot;
  logic [3:0]  walk_extent;
  logic        push_valid;
  logic [3:0]  push_offset;
  logic [3:0]  push_first_slot;
  logic [3:0]  push_extent;
  logic        push_clk;
  logic        track_full;
  logic        track_pop;
  logic        decode_advance;
  logic [4:0]  track_tail;
  logic [4:0]  track_head;
  logic [4:0]  track_decode;
  logic [5:0]  track_count;
  logic [5:0]  decode_count;
  logic [3:0]  track_offset   [TRACK_DEPTH];
  logic [3:0]  track_first    [TRACK_DEPTH];
  logic [3:0]  track_extent   [TRACK_DEPTH];
  logic [15:0] push_mask;
  logic [15:0] pop_mask;
  logic [15:0][5:0] slot_users;

  function automatic logic [15:0] slot_mask(input logic [3:0] first, input logic [3:0] extent);
    logic [31:0] run;
    run = 32'({1'b0, {16{1'b1}}} >> (5'd15 - 5'(extent))) << first;
    return run[15:0] | run[31:16];
  endfunction

  always_ff @(posedge cache_clk) begin
    if (!reset_n)
      push_valid <= 1'b0;
    else
      push_valid <= walk_push;
  end

  hutia_clock_gate push_gate (
    .clk        (cache_clk),
    .enable     (walk_push || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (push_clk)
  );

  always_ff @(posedge push_clk) begin
    push_offset <= walk_offset;
    push_first_slot <= walk_first_slot;
    push_extent <= walk_extent;
  end

  // One entry is kept free for the push still in its register.
  assign track_full = track_count >= 6'(TRACK_DEPTH - 1);
  assign push_mask = push_valid ? slot_mask(push_first_slot, push_extent) : '0;
  assign pop_mask = track_pop ? slot_mask(track_first[track_head], track_extent[track_head]) : '0;

  always_ff @(posedge cache_clk) begin
    if (!reset_n) begin
      track_tail <= '0;
      track_head <= '0;
      track_decode <= '0;
      track_count <= '0;
      decode_count <= '0;
      slot_users <= '0;
    end else begin
      if (push_valid)
        track_tail <= track_tail + 1'b1;
      if (track_pop)
        track_head <= track_head + 1'b1;
      if (decode_advance)
        track_decode <= track_decode + 1'b1;
      track_count <= track_count + 6'(push_valid) - 6'(track_pop);
      decode_count <= decode_count + 6'(push_valid) - 6'(decode_advance);
      for (int s = 0; s < 16; s++)
        slot_users[s] <= slot_users[s] + 6'(push_mask[s]) - 6'(pop_mask[s]);
    end
  end

  always_comb begin
    for (int s = 0; s < 16; s++)
      slot_unused[s] = slot_users[s] == '0;
  end

  for (genvar e = 0; e < TRACK_DEPTH; e++) begin : track
    logic       entry_clk;
    logic [3:0] offset;
    logic [3:0] first;
    logic [3:0] extent;

    hutia_clock_gate gate (
      .clk        (cache_clk),
      .enable     ((push_valid && track_tail == 5'(e)) || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      offset <= push_offset;
      first <= push_first_slot;
      extent <= push_extent;
    end

    assign track_offset[e] = offset;
    assign track_first[e] = first;
    assign track_extent[e] = extent;
  end

  // PREFETCHER
  // Spans are taken only in a cycle the unit clock runs.
  logic prefetch_busy;
  logic prefetch_span_ready;

  assign span_ready = prefetch_span_ready && unit_on;

  hutia_cache_prefetch prefetch (
    .clk                (cache_clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .stop               (stop_local),
    .hold               (holding),
    .frame_start        (start_local),
    .column_limit_luma  (column_limit_luma),
    .column_limit_chroma(column_limit_chroma),
    .row_limit_luma     (row_limit_luma),
    .row_limit_chroma   (row_limit_chroma),
    .span_valid         (span_valid),
    .span_ready         (prefetch_span_ready),
    .span_chroma        (span_chroma),
    .span_first         (span_first),
    .span_last          (span_last),
    .span_u0            (span_u0),
    .span_v0            (span_v0),
    .span_u1            (span_u1),
    .span_v1            (span_v1),
    .tag_valid          (tag_valid),
    .tag_chroma         (tag_chroma),
    .tag_group          (tag_group),
    .tag_top            (tag_top),
    .row_requested      (row_requested),
    .lock_valid         (lock_valid),
    .lock_slot          (lock_slot),
    .slot_unused        (slot_unused),
    .request_valid      (prefetch_request_valid),
    .request_slot       (prefetch_request_slot),
    .request_index      (prefetch_request_index),
    .request_taken      (prefetch_request_taken),
    .retag_valid        (prefetch_retag_valid),
    .retag_slot         (prefetch_retag_slot),
    .retag_chroma       (prefetch_retag_chroma),
    .retag_group        (prefetch_retag_group),
    .retag_top          (prefetch_retag_top),
    .retag_taken        (prefetch_retag_taken),
    .push_valid         (walk_push),
    .push_offset        (walk_offset),
    .push_first_slot    (walk_first_slot),
    .push_extent        (walk_extent),
    .track_full         (track_full),
    .prefetch_busy      (prefetch_busy)
  );

  // PIXEL INPUT
  // Each coordinate is split by three and compared with the plane edges on
  // its way into the input buffer, which keeps the division out of the
  // decode stage.
  logic [LANES-1:0][10:0] split_quotient;
  logic [LANES-1:0][1:0]  split_remainder;
  logic [LANES-1:0]       split_odd;
  logic [LANES-1:0]       split_column_clamped;
  logic [LANES-1:0][11:0] split_row;
  logic [LANES-1:0]       split_row_clamped;
  logic [LANES-1:0][9:0]  split_weight;

  for (genvar l = 0; l < LANES; l++) begin : split_lane
    logic [12:0] column;
    logic [12:0] row;
    logic [11:0] pair_index;

    assign column = pix_u[l][17:5];
    assign row = pix_v[l][17:5];
    assign pair_index = pix_chroma ? column[11:0] : column[12:1];

    hutia_cache_div3 #(
      .WIDTH(12)
    ) split (
      .value   (pair_index),
      .quotient(split_quotient[l])
    );

    assign split_remainder[l] = 2'(pair_index - {split_quotient[l], 1'b0} - 12'(split_quotient[l]));
    assign split_odd[l] = column[0];
    assign split_column_clamped[l] = column >= (pix_chroma ? column_limit_chroma : column_limit_luma);
    assign split_row[l] = row[11:0];
    assign split_row_clamped[l] = row >= 13'(pix_chroma ? row_limit_chroma : row_limit_luma);
    assign split_weight[l] = {pix_v[l][4:0], pix_u[l][4:0]};
  end

  logic                   input_pop;
  logic [1:0]             input_count;
  logic [LANES-1:0][10:0] input_quotient;
  logic [LANES-1:0][1:0]  input_remainder;
  logic [LANES-1:0]       input_odd;
  logic [LANES-1:0]       input_column_clamped;
  logic [LANES-1:0][11:0] input_row;
  logic [LANES-1:0]       input_row_clamped;
  logic [LANES-1:0][9:0]  input_weight;
  logic [3:0]             input_flags;

  hutia_cache_fifo #(
    .WIDTH(PIXEL_BITS),
    .DEPTH(2)
  ) pixel_input (
    .clk      (cache_clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (pix_valid && pix_ready),
    .push     (pix_valid && pix_ready),
    .push_data({split_quotient, split_remainder, split_odd, split_column_clamped, split_row, split_row_clamped, split_weight,
                pix_chroma, pix_frame_first, pix_row_last, pix_frame_last}),
    .pop      (input_pop),
    .head     ({input_quotient, input_remainder, input_odd, input_column_clamped, input_row, input_row_clamped, input_weight,
                input_flags}),
    .count    (input_count)
  );

  assign pix_ready = input_count != 2'd2 && unit_on;

  // DECODE
  // Pixels are matched to tracked spans by count: a row is a whole number of
  // 16-pixel spans, and a group of lanes may end in the next span. Such a
  // group is decoded once its first span is tracked, because the walk of the
  // next span may wait for slots that only the first span's last pixel frees.
  logic                        decode_valid;
  logic                        decode_load;
  logic                        lookup_take;
  logic [4:0]                  decode_pixels;
  logic [5:0]                  decode_pixels_next;
  logic [LANES-1:0]            lane_span_end;   // pixel 15 of its span
  logic                        decode_clk;
  logic                        input_chroma;
  logic [LANES-1:0][1:0][7:0]  lane_group;
  logic [LANES-1:0][1:0][1:0]  lane_block;
  logic [LANES-1:0][1:0]       lane_parity;
  logic [LANES-1:0][1:0][2:0]  lane_position;
  logic [LANES-1:0][11:0]      lane_row_top;
  logic [LANES-1:0][11:0]      lane_row_bottom;
  logic [LANES-1:0][4:0]       lane_fx;
  logic [LANES-1:0][4:0]       lane_fy;

  assign input_chroma = input_flags[3];
  assign decode_pixels_next = 6'(decode_pixels) + 6'(LANES);
  assign decode_load = input_count != '0 && (!decode_valid || lookup_take) && decode_count != '0 && !holding;
  assign input_pop = decode_load;
  assign decode_advance = decode_load && decode_pixels_next >= 6'd16;

  always_ff @(posedge cache_clk) begin
    if (!reset_n || start_local)
      decode_pixels <= '0;
    else if (decode_load)
      decode_pixels <= (decode_pixels_next >= 6'd16) ? 5'(decode_pixels_next - 6'd16) : decode_pixels_next[4:0];
  end

  for (genvar l = 0; l < LANES; l++) begin : decode_lane
    hutia_cache_lane footprint (
      .chroma        (input_chroma),
      .quotient      (input_quotient[l]),
      .remainder     (input_remainder[l]),
      .column_odd    (input_odd[l]),
      .column_clamped(input_column_clamped[l]),
      .row           (input_row[l]),
      .row_clamped   (input_row_clamped[l]),
      .row_limit     (input_chroma ? row_limit_chroma : row_limit_luma),
      .word_limit    (word_limit),
      .group         (lane_group[l]),
      .block         (lane_block[l]),
      .parity        (lane_parity[l]),
      .position      (lane_position[l]),
      .row_top       (lane_row_top[l]),
      .row_bottom    (lane_row_bottom[l])
    );

    assign lane_fx[l] = input_weight[l][4:0];
    assign lane_fy[l] = input_weight[l][9:5];
    assign lane_span_end[l] = (STRADDLE || l == LANES - 1) && 6'(decode_pixels) + 6'(l) == 6'd15;
  end

  logic [LANES-1:0][1:0][7:0]  decode_group;
  logic [LANES-1:0][1:0][1:0]  decode_block;
  logic [LANES-1:0][1:0]       decode_parity;
  logic [LANES-1:0][1:0][2:0]  decode_position;
  logic [LANES-1:0][11:0]      decode_row_top;
  logic [LANES-1:0][11:0]      decode_row_bottom;
  logic [LANES-1:0][4:0]       decode_fx;
  logic [LANES-1:0][4:0]       decode_fy;
  logic [3:0]                  decode_offset;
  logic [3:0]                  decode_flags;
  logic [LANES-1:0]            decode_span_end;

  hutia_clock_gate decode_gate (
    .clk        (cache_clk),
    .enable     (decode_load || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    decode_group <= lane_group;
    decode_block <= lane_block;
    decode_parity <= lane_parity;
    decode_position <= lane_position;
    decode_row_top <= lane_row_top;
    decode_row_bottom <= lane_row_bottom;
    decode_fx <= lane_fx;
    decode_fy <= lane_fy;
    decode_offset <= track_offset[track_decode];
    decode_flags <= input_flags;
    decode_span_end <= lane_span_end;
  end

  // LOOKUP
  // Lookup results are formed one cycle ahead of issue from the decoded
  // group. A group that does not complete its issue is looked up again from
  // its own fields in the next cycle, which does not issue, so the input
  // select of the lookup comes from a register.
  logic                        refresh;
  logic                        issue_held;
  logic                        issue_final;
  logic [LANES-1:0]            issue_lanes;
  logic                        issue_clk;
  logic [LANES-1:0][1:0][7:0]  held_group;
  logic [LANES-1:0][1:0][1:0]  held_block;
  logic [LANES-1:0][1:0]       held_parity;
  logic [LANES-1:0][1:0][2:0]  held_position;
  logic [LANES-1:0][11:0]      held_row_top;
  logic [LANES-1:0][11:0]      held_row_bottom;
  logic [LANES-1:0][4:0]       held_fx;
  logic [LANES-1:0][4:0]       held_fy;
  logic [3:0]                  held_offset;
  logic [3:0]                  held_flags;
  logic [LANES-1:0]            held_pending;
  logic [LANES-1:0]            held_span_end;
  logic [LANES-1:0]            held_untracked;

  assign lookup_take = decode_valid && !refresh && (!issue_held || issue_final);

  hutia_clock_gate issue_gate (
    .clk        (cache_clk),
    .enable     (lookup_take || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    held_group <= decode_group;
    held_block <= decode_block;
    held_parity <= decode_parity;
    held_position <= decode_position;
    held_row_top <= decode_row_top;
    held_row_bottom <= decode_row_bottom;
    held_fx <= decode_fx;
    held_fy <= decode_fy;
    held_offset <= decode_offset;
    held_flags <= decode_flags;
    held_span_end <= decode_span_end;
  end

  logic [LANES-1:0][1:0][7:0]  look_group;
  logic [LANES-1:0][1:0][1:0]  look_block;
  logic [LANES-1:0][1:0]       look_parity;
  logic [LANES-1:0][11:0]      look_row_top;
  logic [LANES-1:0][11:0]      look_row_bottom;
  logic [3:0]                  look_offset;
  logic                        look_chroma;

  assign look_group = refresh ? held_group : decode_group;
  assign look_block = refresh ? held_block : decode_block;
  assign look_parity = refresh ? held_parity : decode_parity;
  assign look_row_top = refresh ? held_row_top : decode_row_top;
  assign look_row_bottom = refresh ? held_row_bottom : decode_row_bottom;
  assign look_offset = refresh ? held_offset : decode_offset;
  assign look_chroma = refresh ? held_flags[3] : decode_flags[3];

  logic [LANES-1:0][1:0][3:0]  found_slot;
  logic [LANES-1:0][1:0]       found_hit;
  logic [LANES-1:0][1:0]       found_retag;
  logic [LANES-1:0][1:0]       found_need_top;
  logic [LANES-1:0][1:0]       found_need_bottom;
  logic [LANES-1:0][1:0][3:0]  found_index_top;
  logic [LANES-1:0][1:0][3:0]  found_index_bottom;
  logic [LANES-1:0][1:0][9:0]  found_top;
  logic [LANES-1:0][1:0]       found_up;
  logic [LANES-1:0][3:0][2:0]  found_bank;
  logic [LANES-1:0][3:0][7:0]  found_address;
  logic [LANES-1:0][7:0]       found_banks;
  logic [LANES-1:0][LANES-1:0] found_conflict;

  for (genvar l = 0; l < LANES; l++) begin : look_lane
    for (genvar c = 0; c < 2; c++) begin : side
      logic [3:0]         slot_index;
      logic               match;
      logic signed [12:0] top_offset;
      logic signed [12:0] bottom_offset;
      logic               covers;
      logic [3:0]         index_top;
      logic [3:0]         index_bottom;
      logic [15:0]        requested;
      logic [15:0]        filled;

      assign slot_index = look_group[l][c][3:0] + look_offset;
      assign requested = row_requested[slot_index];
      assign filled = row_filled[slot_index];
      assign match = tag_valid[slot_index] && tag_chroma[slot_index] == look_chroma && tag_group[slot_index] == look_group[l][c];
      assign top_offset = 13'(look_row_top[l]) - 13'({tag_top[slot_index], 2'b00});
      assign bottom_offset = 13'(look_row_bottom[l]) - 13'({tag_top[slot_index], 2'b00});
      assign covers = top_offset >= 0 && bottom_offset < 16;
      assign index_top = top_offset[3:0];
      assign index_bottom = bottom_offset[3:0];

      assign found_slot[l][c] = slot_index;
      assign found_retag[l][c] = !(match && covers);
      assign found_hit[l][c] = match && covers && filled[index_top] && filled[index_bottom];
      assign found_need_top[l][c] = !requested[index_top];
      assign found_need_bottom[l][c] = !requested[index_bottom];
      assign found_index_top[l][c] = index_top;
      assign found_index_bottom[l][c] = index_bottom;

      // A window moving up ends near the pixel, one moving down starts at it.
      assign found_up[l][c] = match && top_offset < 0;

      always_comb begin
        if (match && top_offset < 0)
          found_top[l][c] = (look_row_bottom[l][11:2] < 10'd3) ? '0 : look_row_bottom[l][11:2] - 10'd3;
        else
          found_top[l][c] = look_row_top[l][11:2];
      end
    end

    // Taps p00, p01, p10 and p11 in the order the sampler expects.
    for (genvar t = 0; t < 4; t++) begin : tap
      localparam int C = t % 2;
      localparam int R = t / 2;

      assign found_bank[l][t] = {(R == 1) ? look_row_bottom[l][1:0] : look_row_top[l][1:0], look_parity[l][C]};
      assign found_address[l][t] = {found_slot[l][C], look_block[l][C], (R == 1) ? found_index_bottom[l][C][3:2] : found_index_top[l][C][3:2]};
    end

    for (genvar b = 0; b < 8; b++) begin : bank
      assign found_banks[l][b] = found_bank[l][0] == 3'(b) || found_bank[l][1] == 3'(b)
                                 || found_bank[l][2] == 3'(b) || found_bank[l][3] == 3'(b);
    end
  end

  // Two lanes conflict when they need different words of one bank.
  for (genvar a = 0; a < LANES; a++) begin : conflict_lane
    for (genvar b = 0; b < LANES; b++) begin : other
      if (a < b) begin : pair
        logic [15:0] clash;

        for (genvar i = 0; i < 16; i++) begin : tap_pair
          assign clash[i] = found_bank[a][i / 4] == found_bank[b][i % 4] && found_address[a][i / 4] != found_address[b][i % 4];
        end

        assign found_conflict[a][b] = |clash;
      end else begin : none
        assign found_conflict[a][b] = 1'b0;
      end
    end
  end

  logic [LANES-1:0][1:0][3:0]  issue_slot;
  logic [LANES-1:0][1:0]       issue_hit;
  logic [LANES-1:0][1:0]       issue_retag;
  logic [LANES-1:0][1:0]       issue_need_top;
  logic [LANES-1:0][1:0]       issue_need_bottom;
  logic [LANES-1:0][1:0][3:0]  issue_index_top;
  logic [LANES-1:0][1:0][3:0]  issue_index_bottom;
  logic [LANES-1:0][1:0][9:0]  issue_top;
  logic [LANES-1:0][1:0]       issue_up;
  logic [LANES-1:0][3:0][2:0]  issue_bank;
  logic [LANES-1:0][3:0][7:0]  issue_address;
  logic [LANES-1:0][7:0]       issue_banks;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0][LANES-1:0] issue_conflict;   // only a lower lane against a higher one
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        found_clk;

  hutia_clock_gate found_gate (
    .clk        (cache_clk),
    .enable     (lookup_take || refresh || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (found_clk)
  );

  always_ff @(posedge found_clk) begin
    issue_slot <= found_slot;
    issue_hit <= found_hit;
    issue_retag <= found_retag;
    issue_need_top <= found_need_top;
    issue_need_bottom <= found_need_bottom;
    issue_index_top <= found_index_top;
    issue_index_bottom <= found_index_bottom;
    issue_top <= found_top;
    issue_up <= found_up;
    issue_bank <= found_bank;
    issue_address <= found_address;
    issue_banks <= found_banks;
    issue_conflict <= found_conflict;
  end

  // ISSUE
  // Lanes issue in order. A lane goes with the lanes before it only when all
  // of them hit and no two need different words of one bank; otherwise the
  // lowest waiting lane goes alone, and the rest wait for a later cycle.
  logic [4:0]       credits;
  logic             issue_open;
  logic [LANES-1:0] lane_ready;
  logic [7:0]       urgent_banks;

  // Under urgency only the bank of the oldest unwritten word is kept free.
  assign urgent_banks = fill_urgent ? fill_banks & ~(fill_banks - 1'b1) : '0;
  assign issue_open = issue_held && !refresh && credits != '0 && !stop_local && !holding;

  for (genvar l = 0; l < LANES; l++) begin : ready_lane
    assign lane_ready[l] = held_pending[l] && !held_untracked[l] && &issue_hit[l]
                           && !(lock_valid && (issue_slot[l][0] == lock_slot || issue_slot[l][1] == lock_slot))
                           && (issue_banks[l] & urgent_banks) == '0;
  end

  for (genvar l = 0; l < LANES; l++) begin : issue_lane
    logic [LANES-1:0] behind;

    for (genvar k = 0; k < LANES; k++) begin : earlier
      if (k < l) begin : lower
        assign behind[k] = held_pending[k] && (!issue_lanes[k] || issue_conflict[k][l]);
      end else begin : higher
        assign behind[k] = 1'b0;
      end
    end

    assign issue_lanes[l] = issue_open && lane_ready[l] && behind == '0;
  end

  assign issue_final = issue_lanes != '0 && (held_pending & ~issue_lanes) == '0;

  always_ff @(posedge cache_clk) begin
    if (!reset_n) begin
      decode_valid <= 1'b0;
      issue_held <= 1'b0;
      held_pending <= '0;
      refresh <= 1'b0;
    end else begin
      refresh <= issue_held && !issue_final && !refresh;

      if (decode_load)
        decode_valid <= 1'b1;
      else if (lookup_take)
        decode_valid <= 1'b0;

      if (lookup_take) begin
        issue_held <= 1'b1;
        held_pending <= '1;
      end else if (issue_final) begin
        issue_held <= 1'b0;
        held_pending <= '0;
      end else begin
        held_pending <= held_pending & ~issue_lanes;
      end
    end
  end

  // SPAN HANDOVER
  // Lanes of the next span neither issue nor act on a miss until that span
  // is tracked, so the prefetcher never re-tags under them while it still
  // walks their span. The lanes before them go on, and the last of these
  // retires the head span and frees its slots for that walk. At most one
  // group waits like this, and the next push is always its span.
  assign track_pop = |(issue_lanes & held_span_end);

  if (STRADDLE) begin : handover
    logic [LANES-1:0] next_span;
    logic [LANES-1:0] decode_untracked;

    for (genvar l = 0; l < LANES; l++) begin : lane
      assign next_span[l] = 6'(decode_pixels) + 6'(l) >= 6'd16;
    end

    always_ff @(posedge cache_clk) begin
      if (!reset_n) begin
        decode_untracked <= '0;
        held_untracked <= '0;
      end else begin
        if (decode_load)
          decode_untracked <= (decode_count == 6'd1 && !push_valid) ? next_span : '0;
        else if (push_valid)
          decode_untracked <= '0;

        if (lookup_take)
          held_untracked <= push_valid ? '0 : decode_untracked;
        else if (push_valid)
          held_untracked <= '0;
      end
    end
  end else begin : aligned
    assign held_untracked = '0;
  end

  // MISS
  // Only the lowest waiting lane acts on a miss: it requests a missing row or
  // moves its slot to a window that holds it. The later lanes wait for it, so
  // lanes needing different windows of one group take turns.
  logic [LANES-1:0] lowest_lane;
  logic             miss_active;
  logic [3:0]       miss_slot;
  logic             miss_retag;
  logic             miss_need_top;
  logic             miss_need_bottom;
  logic [3:0]       miss_index_top;
  logic [3:0]       miss_index_bottom;
  logic [7:0]       miss_group;
  logic [9:0]       miss_top;
  logic             miss_up;

  always_comb begin
    lowest_lane = '0;
    for (int l = LANES - 1; l >= 0; l--)
      if (held_pending[l])
        lowest_lane = '0 | (LANES'(1) << l);
  end

  logic [LANES-1:0]      lane_miss;
  logic [LANES-1:0][3:0] lane_miss_slot;
  logic [LANES-1:0]      lane_miss_retag;
  logic [LANES-1:0]      lane_miss_need_top;
  logic [LANES-1:0]      lane_miss_need_bottom;
  logic [LANES-1:0][3:0] lane_miss_index_top;
  logic [LANES-1:0][3:0] lane_miss_index_bottom;
  logic [LANES-1:0][7:0] lane_miss_group;
  logic [LANES-1:0][9:0] lane_miss_top;
  logic [LANES-1:0]      lane_miss_up;

  for (genvar l = 0; l < LANES; l++) begin : miss_lane
    logic c;

    assign c = issue_hit[l][0];
    assign lane_miss[l] = !(&issue_hit[l]);
    assign lane_miss_slot[l] = issue_slot[l][c];
    assign lane_miss_retag[l] = issue_retag[l][c];
    assign lane_miss_need_top[l] = issue_need_top[l][c];
    assign lane_miss_need_bottom[l] = issue_need_bottom[l][c];
    assign lane_miss_index_top[l] = issue_index_top[l][c];
    assign lane_miss_index_bottom[l] = issue_index_bottom[l][c];
    assign lane_miss_group[l] = held_group[l][c];
    assign lane_miss_top[l] = issue_top[l][c];
    assign lane_miss_up[l] = issue_up[l][c];
  end

  always_comb begin
    miss_active = 1'b0;
    miss_slot = '0;
    miss_retag = 1'b0;
    miss_need_top = 1'b0;
    miss_need_bottom = 1'b0;
    miss_index_top = '0;
    miss_index_bottom = '0;
    miss_group = '0;
    miss_top = '0;
    miss_up = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lowest_lane[l] && lane_miss[l] && !held_untracked[l]) begin
        miss_active = 1'b1;
        miss_slot = lane_miss_slot[l];
        miss_retag = lane_miss_retag[l];
        miss_need_top = lane_miss_need_top[l];
        miss_need_bottom = lane_miss_need_bottom[l];
        miss_index_top = lane_miss_index_top[l];
        miss_index_bottom = lane_miss_index_bottom[l];
        miss_group = lane_miss_group[l];
        miss_top = lane_miss_top[l];
        miss_up = lane_miss_up[l];
      end
    end
  end

  assign gather_retag_valid = issue_held && !refresh && miss_active && miss_retag && !stop_local;
  assign gather_retag_slot = miss_slot;
  assign gather_retag_chroma = held_flags[3];
  assign gather_retag_group = miss_group;
  assign gather_retag_top = miss_top;
  assign gather_retag_up = miss_up;

  assign gather_request_valid = issue_held && !refresh && miss_active && !miss_retag && (miss_need_top || miss_need_bottom) && !stop_local;
  assign gather_request_slot = miss_slot;
  assign gather_request_index = miss_need_top ? miss_index_top : miss_index_bottom;

  // READ-AHEAD
  // A window that the gather side moved was never seen by the prefetcher,
  // so while the lowest lane waits for its rows, the rest of the window in
  // the direction of the move is requested, one row a cycle.
  logic               ahead_wait;
  logic [15:0]        ahead_rows;
  logic [11:0]        ahead_limit;
  logic signed [12:0] ahead_room;
  logic [15:0]        ahead_candidates;
  logic               ahead_found;
  logic [3:0]         ahead_pick;

  assign ahead_wait = issue_held && !refresh && miss_active && !miss_retag && !miss_need_top && !miss_need_bottom && !stop_local && tag_moved[miss_slot];
  assign ahead_rows = row_requested[miss_slot];
  assign ahead_limit = held_flags[3] ? row_limit_chroma : row_limit_luma;
  assign ahead_room = 13'(ahead_limit) - 13'({tag_top[miss_slot], 2'b00});

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (tag_up[miss_slot])
        ahead_candidates[i] = !ahead_rows[i] && 4'(i) < miss_index_top;
      else
        ahead_candidates[i] = !ahead_rows[i] && 4'(i) > miss_index_bottom && 13'(i) <= ahead_room;
    end
  end

  always_comb begin
    ahead_found = 1'b0;
    ahead_pick = '0;
    if (tag_up[miss_slot]) begin
      for (int i = 0; i < 16; i++)
        if (ahead_candidates[i]) begin
          ahead_found = 1'b1;
          ahead_pick = 4'(i);
        end
    end else begin
      for (int i = 15; i >= 0; i--)
        if (ahead_candidates[i]) begin
          ahead_found = 1'b1;
          ahead_pick = 4'(i);
        end
    end
  end

  always_ff @(posedge cache_clk) begin
    if (!reset_n)
      ahead_valid <= 1'b0;
    else
      ahead_valid <= ahead_wait && ahead_found;
  end

  always_ff @(posedge cache_clk) begin
    ahead_slot <= miss_slot;
    ahead_index <= ahead_pick;
  end

  // IN FLIGHT
  // A gather holds its slots from issue until its taps are registered.
  logic [3:0][15:0] flight_slots;
  logic [15:0]      issue_slot_mask;

  logic [LANES-1:0][15:0] lane_slot_mask;

  for (genvar l = 0; l < LANES; l++) begin : flight_lane
    assign lane_slot_mask[l] = issue_lanes[l] ? (16'(1) << issue_slot[l][0]) | (16'(1) << issue_slot[l][1]) : '0;
  end

  always_comb begin
    issue_slot_mask = '0;
    for (int l = 0; l < LANES; l++)
      issue_slot_mask = issue_slot_mask | lane_slot_mask[l];
  end

  always_ff @(posedge cache_clk) begin
    if (!reset_n)
      flight_slots <= '0;
    else
      flight_slots <= {flight_slots[2:0], issue_slot_mask};
  end

  assign in_flight = flight_slots[0] | flight_slots[1] | flight_slots[2] | flight_slots[3];

  // CREDITS
  always_ff @(posedge cache_clk) begin
    if (!reset_n)
      credits <= 5'(PACK_DEPTH);
    else
      credits <= credits + 5'(credit_return) - 5'(issue_final);
  end

  // FETCH
  logic fetch_quiet;
  logic fetch_idle;

  hutia_cache_fetch fetch (
    .clk           (cache_clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .stop          (stop_local),
    .luma_base     (configuration.luma_base),
    .chroma_base   (configuration.chroma_base),
    .pitch         (configuration.pitch),
    .request_valid (request_grant),
    .request_ready (request_ready),
    .request_chroma(tag_chroma[request_slot]),
    .request_group (tag_group[request_slot]),
    .request_row   ({tag_top[request_slot] + 10'(request_index[3:2]), request_index[1:0]}),
    .request_slot  (request_slot),
    .request_index (request_index),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .bank_busy     (bank_busy),
    .word_write    (word_write),
    .word_row      (word_row),
    .word_address  (word_address),
    .word_data     (word_data),
    .fill_pop      (fill_pop),
    .fill_slot     (fill_slot),
    .fill_index    (fill_index),
    .fill_block    (fill_block),
    .fill_banks    (fill_banks),
    .fill_urgent   (fill_urgent),
    .read_error    (read_error),
    .fetch_quiet   (fetch_quiet),
    .fetch_idle    (fetch_idle)
  );

  // GATHER DATAPATH
  logic                       gather_busy;
  logic [LANES-1:0][3:0][2:0] issue_position;

  for (genvar l = 0; l < LANES; l++) begin : position_lane
    for (genvar t = 0; t < 4; t++) begin : tap
      assign issue_position[l][t] = held_position[l][t % 2];
    end
  end

  hutia_cache_gather #(
    .LANES(LANES)
  ) gather (
    .clk            (cache_clk),
    .free_clk       (clk),
    .unit_enable    (unit_enable),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .issue_valid    (issue_lanes != '0),
    .issue_lanes    (issue_lanes),
    .issue_final    (issue_final),
    .issue_flags    (held_flags),
    .issue_bank     (issue_bank),
    .issue_address  (issue_address),
    .issue_position (issue_position),
    .issue_fx       (held_fx),
    .issue_fy       (held_fy),
    .word_write     (word_write),
    .word_row       (word_row),
    .word_address   (word_address),
    .word_data      (word_data),
    .bank_busy      (bank_busy),
    .tap_valid      (tap_valid),
    .tap_cb         (tap_cb),
    .tap_cr         (tap_cr),
    .tap_fx         (tap_fx),
    .tap_fy         (tap_fy),
    .tap_chroma     (tap_chroma),
    .tap_frame_first(tap_frame_first),
    .tap_row_last   (tap_row_last),
    .tap_frame_last (tap_frame_last),
    .gather_busy    (gather_busy)
  );

  // QUIET
  // Quiet needs the local stop copy, which also holds back every read and
  // gather, and drained covers the cycle before it, so no read or gather can
  // start or be outstanding while quiet is 1.
  logic drained;

  always_ff @(posedge cache_clk) begin
    if (!reset_n)
      drained <= 1'b1;
    else
      drained <= fetch_quiet && !gather_busy && issue_lanes == '0;
  end

  assign quiet = stop_local && drained;

  // ACTIVITY
  // The unit enable is registered, so it is set from every register that
  // holds work a cycle ahead. Spans and pixels are taken only while it is set,
  // credits and read beats come only while credits are owed or reads are
  // outstanding, and frame start and stop act through their free-running
  // copies, so no cycle of work finds the unit clock off.
  assign unit_busy = span_valid || pix_valid || hold || lock_valid || prefetch_busy || push_valid
                     || track_count != '0 || input_count != '0 || decode_valid || issue_held || ahead_valid
                     || gather_busy || tap_valid || credits != 5'(PACK_DEPTH) || !fetch_idle || !drained;

endmodule
