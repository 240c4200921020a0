// Unit bench for hutia_packer against stream beats from the reference model.
`timescale 1ps/1ps

module hutia_packer_tb;
  import hutia_pkg::*;

  parameter int LANES = 2;
  localparam int GROUPS = LANES == 2 ? 960 : 640;
  localparam int BEATS = 192;

  logic clk = 0;
  logic reset_n = 0;
  logic stop = 0;
  logic tap_valid = 0;
  logic tap_chroma = 0, tap_frame_first = 0, tap_row_last = 0, tap_frame_last = 0;
  logic [LANES-1:0][9:0] tap_cb, tap_cr;
  logic [LANES-1:0][9:0] stage1_cb, stage1_cr, sample_cb, sample_cr;
  logic cache_quiet = 0;
  logic m_axis_tready = 0;
  logic credit_return;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid, m_axis_tlast;
  logic [1:0] m_axis_tuser;
  logic frame_done, idle;

  logic [79:0] groups [GROUPS];
  logic [130:0] beats [BEATS];
  int credits = PACK_DEPTH;
  int next_group = 0;
  int accepted = 0;
  int frames_done = 0;
  int errors = 0;
  int mode = 0;                         // 0 always ready, 1 random, 2 long stalls
  int start_mode;
  int gaps = 1;                         // 0 sends a group every cycle a credit allows
  logic hold_ready = 0;
  longint first_beat_time = 0;
  longint last_beat_time = 0;
  logic stalled = 0;
  logic [130:0] held;
  int frame_end [$];

  always #500 clk = ~clk;

  int idle_edges = 0;

  always @(posedge dut.unit_clk)
    idle_edges++;

  initial begin
    #20ms;
    $display("ERROR watchdog");
    $display("UNIT FAIL");
    $finish;
  end

  hutia_packer #(.LANES(LANES)) dut (.clk, .reset_n, .scan_en(1'b0), .stop, .tap_valid, .tap_chroma, .tap_frame_first,
    .tap_row_last, .tap_frame_last, .sample_cb, .sample_cr, .cache_quiet, .m_axis_tready, .credit_return,
    .m_axis_tdata, .m_axis_tvalid, .m_axis_tlast, .m_axis_tuser, .frame_done, .idle);

  // SAMPLER STAND-IN
  always_ff @(posedge clk) begin
    stage1_cb <= tap_cb;
    stage1_cr <= tap_cr;
    sample_cb <= stage1_cb;
    sample_cr <= stage1_cr;
  end

  task automatic fail(string text);
    errors++;
    if (errors < 12) $display("ERROR t=%0t %s", $time, text);
  endtask

  // SINK, STREAM RULES, CREDITS AND FRAME_DONE
  always @(posedge clk) begin
    if (reset_n) begin
      if (stalled && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held))
        fail("beat changed while stalled");
      if (frame_done) begin
        if (frame_end.size() == 0 || frame_end[frames_done] != accepted)
          fail($sformatf("frame_done after %0d beats", accepted));
        frames_done++;
      end
      if (m_axis_tvalid && m_axis_tready) begin
        if (accepted >= BEATS)
          fail("extra beat");
        else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== beats[accepted])
          fail($sformatf("beat %0d got %h want %h", accepted, {m_axis_tuser, m_axis_tlast, m_axis_tdata}, beats[accepted]));
        if (accepted == 0) first_beat_time = $time;
        last_beat_time = $time;
        accepted++;
      end
      stalled = m_axis_tvalid && !m_axis_tready;
      held = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      if (credit_return)
        credits++;
      if (credits > PACK_DEPTH)
        fail("credit returned twice");
    end
  end

  always @(negedge clk) begin
    if (hold_ready)
      m_axis_tready = 0;
    else case (mode)
      0: m_axis_tready = 1;
      1: m_axis_tready = $urandom_range(1);
      default: m_axis_tready = ($urandom_range(99) < 3) ? ~m_axis_tready : m_axis_tready;
    endcase
  end

  // CACHE STAND-IN
  // One group per credit, with random gaps unless gaps is 0
  task automatic send_groups(int count);
    while (next_group < count) begin
      @(negedge clk);
      tap_valid = 0;
      if (credits > 0 && (gaps == 0 || $urandom_range(3) != 0)) begin
        tap_valid = 1;
        {tap_frame_last, tap_row_last, tap_frame_first, tap_chroma} = groups[next_group][LANES*20 +: 4];
        for (int lane = 0; lane < LANES; lane++) begin
          tap_cb[lane] = groups[next_group][10*lane +: 10];
          tap_cr[lane] = groups[next_group][10*LANES + 10*lane +: 10];
        end
        credits--;
        next_group++;
      end
    end
    @(negedge clk);
    tap_valid = 0;
  endtask

  task automatic wait_beats(int count);
    int guard = 0;
    while (accepted < count && guard < 200000) begin
      @(negedge clk);
      guard++;
    end
    if (accepted != count) fail($sformatf("stream stopped at %0d of %0d beats", accepted, count));
    repeat (2) @(negedge clk);
  endtask

  initial begin
    $readmemh($sformatf("packer_groups_%0d.hex", LANES), groups);
    $readmemh($sformatf("packer_beats_%0d.hex", LANES), beats);
    for (int i = 0; i < BEATS; i++)
      if (i == BEATS - 1 || beats[i+1][129]) frame_end.push_back(i + 1);
    void'($value$plusargs("mode=%d", mode));
    void'($value$plusargs("gaps=%d", gaps));
    start_mode = mode;
    repeat (4) @(negedge clk);
    reset_n = 1;

    // ALL FRAMES WITH A STOP WINDOW
    fork
      send_groups(GROUPS);
      begin
        repeat (gaps ? 300 : 5000) @(negedge clk);
        stop = 1;
        cache_quiet = 1;
        repeat (5) @(negedge clk);
        if (idle && (next_group < GROUPS || accepted < BEATS)) fail("idle while work remains");
        stop = 0;
        cache_quiet = 0;
      end
    join
    wait_beats(BEATS);
    $display("first pass: %0d groups, %0d cycles from first to last beat", GROUPS, (last_beat_time - first_beat_time) / 1000);
    if (mode == 0 && gaps == 0 && (last_beat_time - first_beat_time) / 1000 > GROUPS)
      fail("the packer lost rate without backpressure");
    if (frames_done != frame_end.size()) fail($sformatf("%0d frame_done pulses", frames_done));
    if (credits != PACK_DEPTH) fail($sformatf("%0d credits at the end", credits));
    @(negedge clk);
    if (idle) fail("idle without stop");
    stop = 1;
    cache_quiet = 1;
    repeat (3) @(negedge clk);
    if (!idle) fail("not idle after drain with stop");
    cache_quiet = 0;
    repeat (3) @(negedge clk);
    if (idle) fail("idle while the cache is busy");
    stop = 0;

    // cache_quiet is a cycle old, so it counts only from the cycle after stop
    cache_quiet = 1;
    repeat (3) @(negedge clk);
    stop = 1;
    @(negedge clk);
    if (idle) fail("idle from a quiet flag taken before stop");
    @(negedge clk);
    if (!idle) fail("not idle a cycle after stop with the cache quiet");
    stop = 0;
    cache_quiet = 0;
    repeat (2) @(negedge clk);

    // IDLE WAITS FOR A BEAT HELD BY BACKPRESSURE
    next_group = 0;
    accepted = 0;
    frames_done = 0;
    hold_ready = 1;
    send_groups(LANES == 2 ? 6 : 4);
    stop = 1;
    cache_quiet = 1;
    repeat (20) @(negedge clk);
    if (!m_axis_tvalid) fail("no beat offered");
    if (idle) fail("idle with a beat held");
    mode = 0;
    hold_ready = 0;
    repeat (5) @(negedge clk);
    if (!idle) fail("not idle after the held beat left");
    stop = 0;
    cache_quiet = 0;

    // CORE RESET IN THE MIDDLE OF A FRAME
    next_group = 0;
    accepted = 0;
    frames_done = 0;
    mode = 1;
    send_groups(100);
    repeat (7) @(negedge clk);
    reset_n = 0;
    @(posedge clk);
    #1;
    if (m_axis_tvalid) fail("tvalid after the first reset edge");
    repeat (3) @(negedge clk);
    reset_n = 1;
    credits = PACK_DEPTH;
    next_group = 0;
    accepted = 0;
    frames_done = 0;
    send_groups(GROUPS);
    wait_beats(BEATS);
    if (frames_done != frame_end.size()) fail($sformatf("%0d frame_done pulses after reset", frames_done));

    // UNIT CLOCK QUIET ONCE DRAINED
    repeat (5) @(negedge clk);
    idle_edges = 0;
    repeat (100) @(negedge clk);
    if (idle_edges != 0) fail($sformatf("unit clock ran %0d edges while idle", idle_edges));

    $display("packer lanes %0d mode %0d: %0d beats, %0d frames, %0d errors", LANES, start_mode, accepted, frames_done, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end
endmodule
