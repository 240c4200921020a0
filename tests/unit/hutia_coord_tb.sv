// Unit bench for hutia_coord against span and pixel streams from the reference model.
`timescale 1ns/1ps
module hutia_coord_tb;
  import hutia_pkg::*;

  parameter int LANES = 2;
  localparam int PAIR_CYCLES = LANES > 2 ? 5 : 7;
  localparam int GROUP_BITS = 4 + 36 * LANES;

  // DUT
  logic                   clk = 1'b0;
  logic                   reset_n = 1'b0;
  config_t                configuration = '0;
  logic                   stop = 1'b0;
  logic                   terms_valid = 1'b0;
  logic                   terms_ready;
  logic                   terms_chroma;
  logic                   terms_first;
  logic                   terms_last;
  logic [39:0]            terms_u0;
  logic [39:0]            terms_v0;
  logic [39:0]            terms_w0;
  logic [39:0]            terms_du;
  logic [39:0]            terms_dv;
  logic [39:0]            terms_dw;
  logic                   span_valid;
  logic                   span_ready = 1'b0;
  logic                   span_chroma;
  logic                   span_first;
  logic                   span_last;
  logic [19:0]            span_u0;
  logic [19:0]            span_v0;
  logic [19:0]            span_u1;
  logic [19:0]            span_v1;
  logic                   pix_valid;
  logic                   pix_ready = 1'b0;
  logic [LANES-1:0][17:0] pix_u;
  logic [LANES-1:0][17:0] pix_v;
  logic                   pix_chroma;
  logic                   pix_frame_first;
  logic                   pix_row_last;
  logic                   pix_frame_last;

  always #0.5 clk = ~clk;

  hutia_coord #(
    .LANES(LANES)
  ) dut (
    .scan_en    (1'b0),
    .terms_index(12'd0),
    .*
  );

  // VECTORS
  // Row words are {out_width, chroma, first, last, U0, V0, W0, dU, dV, dW}.
  logic [271:0]          rows [65536];
  logic [87:0]           spans [262144];
  logic [111:0]          groups [1048576];
  int                    row_count;
  int                    span_count;
  int                    group_count;
  int                    point_count;
  int                    seed;
  int                    span_ready_percent;
  int                    pix_ready_percent;
  int                    terms_gap_percent;
  int                    stop_per_mille;
  int                    rate_check;
  longint                reset_at;

  initial begin
    int file;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("span_ready=%d", span_ready_percent))
      span_ready_percent = 100;
    if (!$value$plusargs("pix_ready=%d", pix_ready_percent))
      pix_ready_percent = 100;
    if (!$value$plusargs("terms_gap=%d", terms_gap_percent))
      terms_gap_percent = 0;
    if (!$value$plusargs("stop=%d", stop_per_mille))
      stop_per_mille = 0;
    if (!$value$plusargs("rate=%d", rate_check))
      rate_check = 0;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = -1;
    file = $fopen("counts.txt", "r");
    if (file == 0)
      $fatal(1, "counts.txt is missing");
    if ($fscanf(file, "%d %d %d %d", row_count, span_count, group_count, point_count) != 4)
      $fatal(1, "counts.txt is unreadable");
    $fclose(file);
    if (row_count == 0 || span_count == 0 || group_count == 0)
      $fatal(1, "empty vector set");
    $readmemh("rows.hex", rows, 0, row_count - 1);
    $readmemh("spans.hex", spans, 0, span_count - 1);
    $readmemh("groups.hex", groups, 0, group_count - 1);
    void'($urandom(seed));
  end

  // STIMULUS
  // A reset in the middle of the run restarts every stream from the top.
  longint cycle = 0;
  int     row_next = 0;
  int     span_next = 0;
  int     group_next = 0;
  int     stop_left = 0;
  int     errors = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == 5 || cycle == reset_at + 4)
      reset_n <= 1'b1;
    span_ready <= $urandom_range(99) < span_ready_percent;
    pix_ready <= $urandom_range(99) < pix_ready_percent;

    if (stop_left > 0) begin
      stop_left <= stop_left - 1;
      stop <= stop_left > 1;
    end else if (stop_per_mille > 0 && $urandom_range(999) < stop_per_mille) begin
      stop_left <= $urandom_range(60, 1);
      stop <= 1'b1;
    end

    if (cycle == reset_at) begin
      reset_n <= 1'b0;
      row_next <= 0;
      span_next = 0;
      group_next = 0;
      terms_valid <= 1'b0;
    end else if (reset_n && (!terms_valid || terms_ready)) begin
      int next;
      next = row_next + (terms_valid ? 1 : 0);
      row_next <= next;
      if (next < row_count && $urandom_range(99) >= terms_gap_percent) begin
        terms_valid <= 1'b1;
        configuration.out_width <= rows[next][255:243];
        terms_chroma <= rows[next][242];
        terms_first <= rows[next][241];
        terms_last <= rows[next][240];
        terms_u0 <= rows[next][239:200];
        terms_v0 <= rows[next][199:160];
        terms_w0 <= rows[next][159:120];
        terms_du <= rows[next][119:80];
        terms_dv <= rows[next][79:40];
        terms_dw <= rows[next][39:0];
      end else begin
        terms_valid <= 1'b0;
        terms_u0 <= 'x;
        terms_du <= 'x;
      end
    end
  end

  // STREAM CHECKS
  logic [82:0]           span_word;
  logic [GROUP_BITS-1:0] group_word;
  logic [82:0]           last_span_word;
  logic [GROUP_BITS-1:0] last_group_word;
  logic                  last_span_valid;
  logic                  last_pix_valid;
  logic                  last_span_ready;
  logic                  last_pix_ready;
  logic                  last_stop;
  longint                first_span_cycle = -1;
  longint                early_span_cycles = 0;
  longint                last_group_cycle = 0;

  assign span_word = {span_chroma, span_first, span_last, span_u0, span_v0, span_u1, span_v1};

  always_comb begin
    group_word = '0;
    group_word[GROUP_BITS-1 -: 4] = {pix_chroma, pix_frame_first, pix_row_last, pix_frame_last};
    for (int l = 0; l < LANES; l++)
      group_word[36*l +: 36] = {pix_u[l], pix_v[l]};
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) begin
    if (!reset_n) begin
      last_span_valid <= 1'b0;
      last_pix_valid <= 1'b0;
      last_stop <= 1'b0;
      first_span_cycle = -1;
    end else begin
      last_span_valid <= span_valid;
      last_pix_valid <= pix_valid;
      last_span_ready <= span_ready;
      last_pix_ready <= pix_ready;
      last_stop <= stop;
      last_span_word <= span_word;
      last_group_word <= group_word;

      if (last_span_valid && !last_span_ready && (!span_valid || span_word != last_span_word))
        fail("span changed while stalled");
      if (last_pix_valid && !last_pix_ready && (!pix_valid || group_word != last_group_word))
        fail("pixel group changed while stalled");
      if (last_stop && !last_span_valid && span_valid)
        fail("span offered during stop");
      if (last_stop && !last_pix_valid && pix_valid)
        fail("pixel group offered during stop");

      if (span_valid && span_ready) begin
        if (span_next >= span_count)
          fail("span beyond the expected stream");
        else if (span_word != spans[span_next][82:0])
          fail($sformatf("span %0d is %h, expected %h", span_next, span_word, spans[span_next][82:0]));
        if (first_span_cycle < 0)
          first_span_cycle = cycle;
        if (span_next == 24)
          early_span_cycles = cycle - first_span_cycle;
        span_next++;
      end

      if (pix_valid && pix_ready) begin
        if (group_next >= group_count)
          fail("pixel group beyond the expected stream");
        else if (group_word != groups[group_next][GROUP_BITS-1:0])
          fail($sformatf("group %0d is %h, expected %h", group_next, group_word, groups[group_next][GROUP_BITS-1:0]));
        last_group_cycle = cycle;
        group_next++;
      end
    end
  end

  // END OF RUN
  int idle_edges = 0;

  always @(posedge dut.unit_clk)
    idle_edges++;

  initial begin
    longint limit;
    longint group_cycles;
    limit = 200 + longint'(group_count) * 400 + longint'(point_count) * 40;
    wait (reset_n);
    if (reset_at > 0) begin
      wait (cycle > reset_at + 5);
      limit = limit + reset_at;
    end
    while (cycle < limit && !(span_next == span_count && group_next == group_count && row_next == row_count))
      @(posedge clk);
    repeat (20) @(posedge clk);

    idle_edges = 0;
    repeat (200) @(posedge clk);
    if (idle_edges != 0)
      fail($sformatf("unit clock ran %0d edges while idle", idle_edges));
    if (dut.unit_busy)
      fail("unit still busy after the last group");
    if (span_next != span_count || group_next != group_count || row_next != row_count)
      fail($sformatf("run incomplete: rows %0d of %0d, spans %0d of %0d, groups %0d of %0d",
                     row_next, row_count, span_next, span_count, group_next, group_count));

    // Throughput runs have full-rate handshakes and rows long enough for the
    // divider to keep ahead of the lanes, apart from one bubble per row.
    group_cycles = last_group_cycle - first_span_cycle;
    if (rate_check != 0) begin
      if (early_span_cycles > 24 * PAIR_CYCLES)
        fail($sformatf("first 24 spans took %0d cycles", early_span_cycles));
      if (group_cycles > group_count + 2 * row_count + 20)
        fail($sformatf("%0d groups took %0d cycles", group_count, group_cycles));
    end

    $display("FIGURE lanes %0d rows %0d spans %0d groups %0d span24_cycles %0d group_cycles %0d",
             LANES, row_count, span_count, group_count, early_span_cycles, group_cycles);
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
