// Unit bench for hutia_cache against taps from the reference model.
`timescale 1ns/1ps
module hutia_cache_tb;
  import hutia_pkg::*;

  parameter int LANES = 2;
  localparam int PIXEL_BITS = 28 + 36 * LANES;
  localparam int TAP_BITS = 4 + 90 * LANES;
  localparam int MAX_SPANS = 4096;
  localparam int MAX_GROUPS = 40000;
  localparam longint LUMA_BASE = 64'h01_0000_0000;
  localparam longint CHROMA_BASE = 64'h02_0000_0000;

  // DUT
  logic                       clk = 1'b0;
  logic                       reset_n = 1'b0;
  config_t                    configuration = '0;
  logic                       frame_start = 1'b0;
  logic                       stop = 1'b0;
  logic                       span_valid;
  logic                       span_ready;
  logic                       span_chroma;
  logic                       span_first;
  logic                       span_last;
  logic [19:0]                span_u0;
  logic [19:0]                span_v0;
  logic [19:0]                span_u1;
  logic [19:0]                span_v1;
  logic                       pix_valid;
  logic                       pix_ready;
  logic [LANES-1:0][17:0]     pix_u;
  logic [LANES-1:0][17:0]     pix_v;
  logic                       pix_chroma;
  logic                       pix_frame_first;
  logic                       pix_row_last;
  logic                       pix_frame_last;
  logic                       credit_return;
  logic                       tap_valid;
  logic [LANES-1:0][3:0][9:0] tap_cb;
  logic [LANES-1:0][3:0][9:0] tap_cr;
  logic [LANES-1:0][4:0]      tap_fx;
  logic [LANES-1:0][4:0]      tap_fy;
  logic                       tap_chroma;
  logic                       tap_frame_first;
  logic                       tap_row_last;
  logic                       tap_frame_last;
  logic [39:0]                araddr;
  logic [7:0]                 arlen;
  logic [3:0]                 arcache;
  logic [2:0]                 arprot;
  logic                       arvalid;
  logic                       arready;
  logic [127:0]               rdata;
  logic [1:0]                 rresp;
  logic                       rlast;
  logic                       rvalid;
  logic                       rready;
  logic                       read_error;
  logic                       quiet;

  always #0.5 clk = ~clk;

  hutia_cache #(
    .LANES(LANES)
  ) dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (1'b0),
    .configuration  (configuration),
    .frame_start    (frame_start),
    .stop           (stop),
    .span_valid     (span_valid),
    .span_ready     (span_ready),
    .span_chroma    (span_chroma),
    .span_first     (span_first),
    .span_last      (span_last),
    .span_u0        (span_u0),
    .span_v0        (span_v0),
    .span_u1        (span_u1),
    .span_v1        (span_v1),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_u          (pix_u),
    .pix_v          (pix_v),
    .pix_chroma     (pix_chroma),
    .pix_frame_first(pix_frame_first),
    .pix_row_last   (pix_row_last),
    .pix_frame_last (pix_frame_last),
    .credit_return  (credit_return),
    .tap_valid      (tap_valid),
    .tap_cb         (tap_cb),
    .tap_cr         (tap_cr),
    .tap_fx         (tap_fx),
    .tap_fy         (tap_fy),
    .tap_chroma     (tap_chroma),
    .tap_frame_first(tap_frame_first),
    .tap_row_last   (tap_row_last),
    .tap_frame_last (tap_frame_last),
    .m_axi_araddr   (araddr),
    .m_axi_arlen    (arlen),
    .m_axi_arcache  (arcache),
    .m_axi_arprot   (arprot),
    .m_axi_arvalid  (arvalid),
    .m_axi_arready  (arready),
    .m_axi_rdata    (rdata),
    .m_axi_rresp    (rresp),
    .m_axi_rlast    (rlast),
    .m_axi_rvalid   (rvalid),
    .m_axi_rready   (rready),
    .read_error     (read_error),
    .quiet          (quiet)
  );

  // VECTORS AND OPTIONS
  logic [87:0]           span_vector [MAX_SPANS];
  logic [PIXEL_BITS-1:0] pixel_vector [MAX_GROUPS];
  logic [TAP_BITS-1:0]   tap_vector [MAX_GROUPS];
  logic [31:0]           sizes [5];
  int width;
  int height;
  int pitch;
  int span_count;
  int group_count;
  int frames;
  int latency;
  int credit_percent;
  int ar_percent;
  int r_percent;
  int span_percent;
  int pixel_percent;
  int stop_period;
  int error_beat;
  int frame_gap;
  int row_gap;
  int seed;
  int errors = 0;

  // Source memory of the reference model
  function automatic int sample(int plane, int x, int y);
    return (x * 3 + y * 7 + ((x * y) >> 4) + plane * 517 + ((x ^ (y * 5)) & 31)) & 1023;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %s", message);
  endtask

  initial begin
    if (!$value$plusargs("latency=%d", latency)) latency = 150;
    if (!$value$plusargs("credit=%d", credit_percent)) credit_percent = 100;
    if (!$value$plusargs("ar=%d", ar_percent)) ar_percent = 100;
    if (!$value$plusargs("r=%d", r_percent)) r_percent = 100;
    if (!$value$plusargs("span=%d", span_percent)) span_percent = 100;
    if (!$value$plusargs("pix=%d", pixel_percent)) pixel_percent = 100;
    if (!$value$plusargs("stop=%d", stop_period)) stop_period = 0;
    if (!$value$plusargs("error=%d", error_beat)) error_beat = -1;
    if (!$value$plusargs("gap=%d", frame_gap)) frame_gap = -1;
    if (!$value$plusargs("row_gap=%d", row_gap)) row_gap = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    sizes[2] = '0;
    $readmemh("config.hex", sizes);
    $readmemh("spans.hex", span_vector);
    $readmemh("pixels.hex", pixel_vector);
    $readmemh("taps.hex", tap_vector);
    width = sizes[0];
    height = sizes[1];
    span_count = sizes[2];
    group_count = sizes[3];
    frames = sizes[4];
    pitch = width / 12 * 16;
    configuration.src_width = 13'(width);
    configuration.src_height = 12'(height);
    configuration.luma_base = 34'(LUMA_BASE >> 6);
    configuration.chroma_base = 34'(CHROMA_BASE >> 6);
    configuration.pitch = 14'(pitch / 64);
  end

  // FRAMES
  int cycle = 0;
  int frame = -1;
  int taps_seen = 0;
  int credits_owed = 0;
  int read_errors = 0;
  int stop_cycles = 0;
  int first_ar = -1;
  int last_tap = 0;
  int frame_end [16];
  logic final_stop = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    #1;
    if (span_count == 0 || group_count == 0 || frames == 0 || frames > 16) begin
      $display("ERROR no vectors");
      $display("FAIL");
      $finish;
    end
    for (int f = 0; f < 16; f++)
      frame_end[f] = 0;
    for (int g = 0; g < group_count; g++)
      frame_end[pixel_vector[g][PIXEL_BITS-1 -: 4]] = g + 1;

    repeat (5) @(posedge clk);
    #0.1 reset_n = 1'b1;
    repeat (5) @(posedge clk);
    for (int f = 0; f < frames; f++) begin
      #0.1 frame_start = 1'b1;
      frame = f;
      @(posedge clk);
      #0.1 frame_start = 1'b0;
      if (frame_gap >= 0)
        wait (taps_seen == frame_end[f]);
      else
        wait (taps_seen == frame_end[f] && credits_owed == 0);
      repeat (frame_gap < 0 ? 3 : frame_gap) @(posedge clk);
    end

    wait (credits_owed == 0);
    repeat (400) @(posedge clk);
    final_stop = 1'b1;
    repeat (4) @(posedge clk);
    if (!quiet)
      fail("cache not quiet at the end");
    if (dut.unit_enable !== 1'b0)
      fail("unit clock still enabled at the end");
    if (error_beat >= 0 && read_errors != 1)
      fail($sformatf("%0d read_error pulses for one error beat", read_errors));
    if (taps_seen != group_count)
      fail($sformatf("%0d tap sets for %0d pixel groups", taps_seen, group_count));
    $display("FIGURE px_per_kcycle %0d", (taps_seen * LANES * 1000) / (last_tap - first_ar + 1));
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

  always @(posedge clk) begin
    if (final_stop)
      stop <= 1'b1;
    else if (stop_period > 0 && reset_n) begin
      if (cycle % stop_period == 0)
        stop <= 1'b1;
      if (cycle % stop_period == stop_period / 4)
        stop <= 1'b0;
    end
    stop_cycles <= stop ? stop_cycles + 1 : 0;
  end

  // SPAN AND PIXEL STREAMS
  // The coordinate generator emits a span before any pixel of it can leave
  // its queue, but the pixel may reach the cache before the span is taken,
  // and spans run at most 32 ahead of pixels. With a row gap, the first span
  // of a row waits until the cache has been empty for that many cycles, and
  // then comes with its first pixel group in the same cycle.
  int span_index = 0;
  int group_index = 0;
  int pending_span;
  int empty_cycles = 0;
  bit span_offered;

  always @(posedge clk)
    empty_cycles <= (taps_seen == group_index && credits_owed == 0 && !span_valid && !pix_valid) ? empty_cycles + 1 : 0;

  always @(posedge clk) begin
    if (!reset_n) begin
      span_valid <= 1'b0;
      pix_valid <= 1'b0;
    end else begin
      if (span_valid && span_ready)
        span_index = span_index + 1;
      if (pix_valid && pix_ready)
        group_index = group_index + 1;

      pending_span = span_valid ? span_index : span_index - 1;

      span_offered = 1'b0;
      if (!span_valid || span_ready) begin
        span_valid <= 1'b0;
        if (span_index < span_count && int'(span_vector[span_index][87:84]) <= frame && !stop
            && int'($urandom % 100) < span_percent
            && (row_gap == 0 || !span_vector[span_index][81] || empty_cycles >= row_gap)
            && (group_index >= group_count || span_index - int'(pixel_vector[group_index][36*LANES +: 16]) < 32)) begin
          span_valid <= 1'b1;
          span_offered = 1'b1;
          {span_chroma, span_first, span_last} <= span_vector[span_index][82:80];
          span_u0 <= span_vector[span_index][79:60];
          span_v0 <= span_vector[span_index][59:40];
          span_u1 <= span_vector[span_index][39:20];
          span_v1 <= span_vector[span_index][19:0];
        end
      end

      if (!pix_valid || pix_ready) begin
        pix_valid <= 1'b0;
        if (group_index < group_count && int'(pixel_vector[group_index][PIXEL_BITS-1 -: 4]) <= frame && !stop
            && int'($urandom % 100) < pixel_percent
            && (int'(pixel_vector[group_index][36*LANES +: 16]) <= pending_span + ((span_valid && span_ready) ? 1 : 0)
                || (row_gap > 0 && span_offered && int'(pixel_vector[group_index][36*LANES +: 16]) <= span_index))) begin
          pix_valid <= 1'b1;
          {pix_chroma, pix_frame_first, pix_row_last, pix_frame_last} <= pixel_vector[group_index][PIXEL_BITS-5 -: 4];
          for (int l = 0; l < LANES; l++) begin
            pix_u[l] <= pixel_vector[group_index][36*l+18 +: 18];
            pix_v[l] <= pixel_vector[group_index][36*l +: 18];
          end
        end
      end
    end
  end

  // TAP CHECK AND PACKER CREDITS
  // Checks sample on the falling edge, when every gated register has settled.
  always @(negedge clk) begin
    credit_return <= 1'b0;
    if (reset_n) begin
      if (read_error)
        read_errors++;
      if (tap_valid) begin
        logic [TAP_BITS-1:0] expected;
        expected = tap_vector[taps_seen];
        last_tap = cycle;
        if (taps_seen >= group_count)
          fail("tap set beyond the last pixel group");
        if ({tap_chroma, tap_frame_first, tap_row_last, tap_frame_last} !== expected[3:0])
          fail($sformatf("group %0d flags %b, expected %b", taps_seen,
                         {tap_chroma, tap_frame_first, tap_row_last, tap_frame_last}, expected[3:0]));
        for (int l = 0; l < LANES; l++) begin
          if (tap_cb[l] !== expected[4+90*l +: 40] || tap_fx[l] !== expected[4+90*l+80 +: 5]
              || tap_fy[l] !== expected[4+90*l+85 +: 5] || (expected[3] && tap_cr[l] !== expected[4+90*l+40 +: 40]))
            fail($sformatf("group %0d lane %0d cb %h cr %h fx %0d fy %0d, expected cb %h cr %h fx %0d fy %0d",
                           taps_seen, l, tap_cb[l], tap_cr[l], tap_fx[l], tap_fy[l], expected[4+90*l +: 40],
                           expected[4+90*l+40 +: 40], expected[4+90*l+80 +: 5], expected[4+90*l+85 +: 5]));
        end
        taps_seen++;
        credits_owed++;
        if (credits_owed > PACK_DEPTH)
          fail("more tap sets than packer entries");
        if (stop_cycles > 8)
          fail("taps while stopped");
      end
      if (credits_owed > 0 && int'($urandom % 100) < credit_percent) begin
        credit_return <= 1'b1;
        credits_owed--;
        if (dut.unit_enable !== 1'b1)
          fail("credit returned with the unit clock off");
      end
    end
  end

  // UNIT CLOCK AND IDLE CHECKS
  // Work offered in a cycle must find the unit gate enabled for the edge that
  // takes it. IDLE is formed here as the packer forms it, and no read or
  // gather may start or be owed while it is 1.
  logic idle = 1'b0;

  always @(negedge clk) begin
    if (reset_n && dut.unit_enable !== 1'b1
        && ((span_valid && span_ready) || (pix_valid && pix_ready) || (rvalid && rready) || dut.start_local))
      fail("work offered with the unit clock off");
    if (idle && (arvalid || dut.fetch.address_load || dut.fetch.outstanding != '0 || dut.issue_lanes != '0
                 || dut.gather_busy || tap_valid))
      fail("read or gather while idle");
    idle <= reset_n && stop && quiet;
  end

  // TABLE CHECKS
  always @(negedge clk) begin
    if (reset_n) begin
      logic [15:0] requested;
      logic [15:0] filled;
      requested = dut.row_requested[dut.fill_slot];
      filled = dut.row_filled[dut.fill_slot];
      if (dut.fill_done && !(requested[dut.fill_index] && !filled[dut.fill_index]))
        fail($sformatf("fill completes slot %0d row %0d, which is not requested", dut.fill_slot, dut.fill_index));
      if (dut.retag_write && (dut.in_flight[dut.lock_slot] || dut.slot_filling[dut.lock_slot]))
        fail($sformatf("slot %0d re-tagged with gathers or fills outstanding", dut.lock_slot));
    end
  end

  // FILL WORD CHECKS
  // Fill words may be written out of arrival order, so each word of a row is
  // tracked: it goes to a requested row and a bank the gather leaves free,
  // it is written once, and the row turns valid only with all eight in. The
  // buffer fills to its last entry, which a beat must never overwrite.
  logic [15:0][15:0][7:0] words_in;     // slot, window row, block and parity

  always @(negedge clk) begin
    if (!reset_n) begin
      words_in = '0;
    end else begin
      if ((dut.gather.fill_write & dut.gather.gather_use) != '0)
        fail("fill word and gather in one bank");
      if (dut.fetch.buffer_push && dut.fetch.entry_valid[dut.fetch.buffer_write_pointer]
          && !(dut.fetch.buffer_pop && dut.fetch.buffer_write_pointer == dut.fetch.buffer_read_pointer))
        fail("fill buffer entry overwritten");
      for (int b = 0; b < 8; b++) begin
        if (dut.gather.fill_write[b]) begin
          logic [7:0] address;
          logic [3:0] slot;
          logic [3:0] row;
          logic [2:0] word;
          logic [15:0] requested;
          logic [15:0] filled;
          address = dut.word_address[b % 2];
          slot = address[7:4];
          row = {address[1:0], 2'(b / 2)};
          word = {address[3:2], 1'(b % 2)};
          requested = dut.row_requested[slot];
          filled = dut.row_filled[slot];
          if (!requested[row] || filled[row])
            fail($sformatf("fill word for slot %0d row %0d, which is not waiting for it", slot, row));
          if (words_in[slot][row][word])
            fail($sformatf("fill word %0d of slot %0d row %0d written twice", word, slot, row));
          words_in[slot][row][word] = 1'b1;
        end
      end
      if (dut.fill_done) begin
        if (words_in[dut.fill_slot][dut.fill_index] != 8'hFF)
          fail($sformatf("slot %0d row %0d valid with words %b written", dut.fill_slot, dut.fill_index,
                         words_in[dut.fill_slot][dut.fill_index]));
        words_in[dut.fill_slot][dut.fill_index] = '0;
      end
    end
  end

  // AXI READ SLAVE
  // In order, one burst at a time on R, each burst due a fixed latency after
  // its address.
  longint burst_address [$];
  int     burst_due [$];
  int     beat = 0;
  int     beats_total = 0;
  logic   arvalid_before = 1'b0;
  logic   accepted_before = 1'b0;

  function automatic bit plane_of(longint address);
    return address >= CHROMA_BASE;
  endfunction

  function automatic longint plane_offset(longint address);
    return address - (plane_of(address) ? CHROMA_BASE : LUMA_BASE);
  endfunction

  always @(posedge clk) begin
    arvalid_before <= arvalid;
    accepted_before <= arvalid && arready;
    if (!reset_n) begin
      arready <= 1'b0;
      rvalid <= 1'b0;
    end else begin
      if (arvalid && !arvalid_before && stop_cycles > 1)
        fail("read address started while stopped");
      if (arvalid && accepted_before)
        fail("read address in the cycle after an accepted one");
      if (arvalid && arready) begin
        longint offset;
        int rows;
        offset = plane_offset(longint'(araddr));
        rows = plane_of(longint'(araddr)) ? height / 2 : height;
        if (first_ar < 0)
          first_ar = cycle;
        if (araddr[5:0] != 0 || arlen != 8'd3 || arcache != 4'b0011 || arprot != 3'b000)
          fail($sformatf("read address %h length %0d cache %b prot %b", araddr, arlen, arcache, arprot));
        if (offset < 0 || offset / pitch >= rows || offset % pitch + 64 > width / 12 * 16)
          fail($sformatf("read address %h outside the planes", araddr));
        burst_address.push_back(longint'(araddr));
        burst_due.push_back(cycle + latency);
        if (burst_address.size() > 48)
          fail("more than 48 bursts outstanding");
      end
      arready <= int'($urandom % 100) < ar_percent;

      if (rvalid && rready) begin
        beat++;
        beats_total++;
        if (rlast) begin
          void'(burst_address.pop_front());
          void'(burst_due.pop_front());
          beat = 0;
        end
      end
      if (!rvalid || rready) begin
        rvalid <= 1'b0;
        if (burst_address.size() > 0 && burst_due[0] <= cycle && int'($urandom % 100) < r_percent) begin
          longint address;
          longint offset;
          address = burst_address[0] + 16 * beat;
          offset = plane_offset(address);
          rvalid <= 1'b1;
          rlast <= beat == 3;
          rresp <= (beats_total == error_beat) ? 2'b10 : 2'b00;
          for (int k = 0; k < 12; k++)
            rdata[10*k +: 10] <= 10'(sample(int'(plane_of(address)), 12 * int'((offset % pitch) / 16) + k, int'(offset / pitch)));
          rdata[127:120] <= '0;
        end
      end
    end
  end

  // WATCHDOG
  int last_progress = 0;

  always @(posedge clk) begin
    if (tap_valid || frame_start)
      last_progress <= cycle;
    if (cycle - last_progress > 200000) begin
      $display("ERROR no tap set for 200000 cycles (%0d of %0d groups, %0d spans sent)", taps_seen, group_count, span_index);
      $display("FAIL");
      $finish;
    end
  end

endmodule
