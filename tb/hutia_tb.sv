`timescale 1ns/1ps

// Sign-off builds the bench without overrides, so the LANES = 3 build of
// bench-extra sets the DUT's parameter through this define.
`ifdef HUTIA_TB_LANES
`define HUTIA_TB_DUT_PARAMETERS #(.LANES(`HUTIA_TB_LANES))
`else
`define HUTIA_TB_LANES 2
`define HUTIA_TB_DUT_PARAMETERS
`endif

module hutia_tb;

  localparam int LANES = `HUTIA_TB_LANES;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] TICK_CYCLES = 12'h050;
  localparam logic [11:0] QREF_W = 12'h060;
  localparam logic [11:0] KA = 12'h070;
  localparam logic [11:0] POSE_W = 12'h090;
  localparam logic [11:0] GYRO_TS = 12'h0A0;
  localparam logic [11:0] ID = 12'h0A4;

  localparam logic [31:0] START = 32'h1;
  localparam logic [31:0] STOP = 32'h2;
  localparam logic [31:0] LOAD = 32'h4;

  // CASE FILE LAYOUT
  localparam logic [31:0] CASE_MAGIC = 32'h4845_CA5E;
  localparam int APB_SIZE = 1024;
  localparam int GYRO_SIZE = 256;
  localparam int BEAT_SIZE = 16384;
  localparam int ROW_SIZE = 1024;
  localparam int FRAME_SIZE = 16 * 18;     // header, 16 frames and the end mark

  localparam int F_APB_START = 0;
  localparam int F_APB_COUNT = 1;
  localparam int F_PRE_START = 2;
  localparam int F_PRE_COUNT = 3;
  localparam int F_IN_START = 4;
  localparam int F_IN_COUNT = 5;
  localparam int F_BEAT_START = 6;
  localparam int F_BEAT_COUNT = 7;
  localparam int F_ROW_BEATS = 8;
  localparam int F_ROW_START = 9;
  localparam int F_FLAGS = 10;
  localparam int F_POSE = 11;
  localparam int F_NEWEST_TS = 15;

  localparam int RUN_LIMIT = 50000;       // cycles per run

  // Inputs change this long after their clock edge, so no input moves with an edge.
  localparam realtime CLK_SKEW = 0.1;
  localparam realtime APB_SKEW = 0.5;

  // CLOCKS AND RESETS
  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  real clk_period;
  int cycle;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.0;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The APB clock starts at an odd phase so that its edges never line up with clk.
  initial begin
    pclk = 1'b0;
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  initial cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT PORTS
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [63:0]  gyro_data;
  logic         gyro_valid;
  logic         gyro_ready;
  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready;

  hutia_eis `HUTIA_TB_DUT_PARAMETERS dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .gyro_data     (gyro_data),
    .gyro_valid    (gyro_valid),
    .gyro_ready    (gyro_ready),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_pstrb     (apb_pstrb),
    .apb_pprot     (apb_pprot),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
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
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // FAILURE AND FIGURES
  string test;

  function automatic void fail(string message);
    $display("BENCH FAIL: %s (cycle %0d)", message, cycle);
    $error("%s", message);
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic longint now_ns();
    return longint'($realtime + 0.5);
  endfunction

  function automatic longint cycle_ns(input int count);
    return longint'((real'(count) + 0.5) * clk_period + 0.5);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  int run_limit;

  always @(posedge clk)
    if (cycle > run_limit)
      fail($sformatf("watchdog: run passed %0d cycles", run_limit));

  // CASE DATA
  logic [43:0]  apb_list [APB_SIZE];     // address, data
  logic [95:0]  gyro_list [GYRO_SIZE];   // delay, sample
  logic [131:0] beat_list [BEAT_SIZE];   // tuser, tlast, tdata
  logic [79:0]  row_list [ROW_SIZE];     // reference sample, earliest, latest
  logic [31:0]  frame_list [FRAME_SIZE];
  int frame_total;
  int beat_total;
  int gyro_total;
  int apb_total;
  int row_total;

  function automatic int frame_word(input int frame, input int word);
    return int'(frame_list[16 + 16 * frame + word]);
  endfunction

  // Every list ends with an all-ones sentinel line, so a short or missing file is caught here.
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test, "/"};
    $readmemh({folder, "frames.hex"}, frame_list);
    if (frame_list[0] !== CASE_MAGIC)
      fail({"case files missing or unreadable in ", folder});
    frame_total = int'(frame_list[1]);
    beat_total = int'(frame_list[2]);
    gyro_total = int'(frame_list[3]);
    apb_total = int'(frame_list[4]);
    row_total = int'(frame_list[5]);
    if (frame_total > 16 || beat_total >= BEAT_SIZE || gyro_total >= GYRO_SIZE || apb_total >= APB_SIZE || row_total >= ROW_SIZE)
      fail("case larger than the bench arrays");
    $readmemh({folder, "apb.hex"}, apb_list);
    $readmemh({folder, "gyro.hex"}, gyro_list);
    $readmemh({folder, "beats.hex"}, beat_list);
    $readmemh({folder, "rows.hex"}, row_list);
    if (frame_list[16 + 16 * frame_total] !== '1 || apb_list[apb_total] !== '1 || gyro_list[gyro_total] !== '1 || beat_list[beat_total] !== '1 || row_list[row_total] !== '1)
      fail({"case file shorter than its count in ", folder});
  endtask

  // APB MASTER
  logic [31:0] shadow [64];              // last value written to each register
  bit          apb_owned;                // a transfer to this slave is under way
  int          pclk_edges;
  int          apb_reset_edge;           // last pclk edge that saw presetn low

  // Whenever this slave is not selected, the shared bus carries other slaves'
  // transfers, with CTRL commands among them, which must change nothing here.
  always @(posedge pclk)
    if (!apb_owned) begin
      apb_psel <= #APB_SKEW 1'b0;
      apb_penable <= #APB_SKEW 1'($urandom_range(1));
      apb_pwrite <= #APB_SKEW 1'($urandom_range(1));
      apb_paddr <= #APB_SKEW $urandom_range(3) == 0 ? CTRL : 12'(4 * $urandom_range(45));
      apb_pwdata <= #APB_SKEW $urandom_range(1) == 0 ? 32'($urandom_range(7)) : $urandom;
      apb_pstrb <= #APB_SKEW 4'($urandom_range(15));
      apb_pprot <= #APB_SKEW 3'($urandom_range(7));
    end

  // A transfer is entered between pclk edges, so the bus driver above sees apb_owned settled.
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, output logic [31:0] read_data, output logic error);
    int waits;
    int setup_edge;
    apb_owned = 1'b1;
    @(posedge pclk);
    setup_edge = pclk_edges;
    #APB_SKEW;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'h0;

    @(posedge pclk);
    #APB_SKEW;
    apb_penable = 1'b1;

    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 200)
        fail($sformatf("APB transfer to 0x%03h never completed", address));
    end while (!apb_pready);
    read_data = apb_prdata;
    error = apb_pslverr;

    // Away from presetn every transfer takes exactly two cycles
    if (waits != 1 && setup_edge - apb_reset_edge > 4)
      fail($sformatf("APB transfer to 0x%03h took %0d cycles", address, waits + 1));

    #APB_SKEW;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_owned = 1'b0;

    if (write && !error)
      for (int b = 0; b < 4; b++)
        if (strobe[b])
          shadow[address[7:2]][8*b +: 8] = data[8*b +: 8];
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, 4'hF, unused, error);
    if (error)
      fail($sformatf("APB write 0x%08h to 0x%03h got PSLVERR", data, address));
  endtask

  task automatic apb_write_error(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    apb_transfer(1'b1, address, data, 4'hF, unused, error);
    if (!error)
      fail($sformatf("APB write 0x%08h to 0x%03h was accepted, PSLVERR expected", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, error);
    if (error)
      fail($sformatf("APB read of 0x%03h got PSLVERR", address));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h", address, data, expected));
  endtask

  task automatic apb_read_error(input logic [11:0] address);
    logic [31:0] data;
    logic error;
    apb_transfer(1'b0, address, 32'h0, 4'h0, data, error);
    if (!error || data !== 32'h0)
      fail($sformatf("read of unmapped 0x%03h gave 0x%08h, PSLVERR %0d", address, data, error));
  endtask

  // Status bits lag the core by the crossing, so each wait polls with a limit.
  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input int limit, input string what);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS, status);
      polls++;
      if (polls > limit)
        fail($sformatf("STATUS 0x%08h never showed %s", status, what));
    end while ((status & mask) !== value);
  endtask

  task automatic wait_not_pending();
    wait_status(32'h1, 32'h0, 100, "PENDING = 0");
  endtask

  // GYRO DRIVER
  int gyro_head;
  int gyro_tail;
  int gyro_count_down;
  int gyro_accept_cycle [GYRO_SIZE];

  always @(posedge clk) begin
    if (gyro_valid && gyro_ready) begin
      gyro_accept_cycle[gyro_head] <= cycle;
      gyro_head <= gyro_head + 1;
      gyro_valid <= #CLK_SKEW 1'b0;
      gyro_count_down <= int'(gyro_list[gyro_head + 1][95:64]);
    end else if (gyro_head == gyro_tail) begin
      gyro_count_down <= int'(gyro_list[gyro_head][95:64]);
    end else if (!gyro_valid) begin
      if (gyro_count_down == 0) begin
        gyro_valid <= #CLK_SKEW 1'b1;
        gyro_data <= #CLK_SKEW gyro_list[gyro_head][63:0];
      end else begin
        gyro_count_down <= gyro_count_down - 1;
      end
    end
  end

  task automatic send_gyro(input int first, input int count);
    if (gyro_head != first || gyro_tail != first)
      fail($sformatf("gyro queue at %0d, segment starts at %0d", gyro_head, first));
    gyro_tail <= first + count;
    @(posedge clk);
  endtask

  task automatic wait_gyro();
    int start;
    start = cycle;
    while (gyro_head != gyro_tail) begin
      @(posedge clk);
      if (cycle - start > 20000)
        fail($sformatf("gyro sample %0d never taken", gyro_head));
    end
  endtask

  // AXI4 READ SLAVE
  int slave_latency;
  bit slave_gaps;
  bit slave_arready_random;
  int slave_error_every;
  bit peers_follow_reset;               // the AXI slave and the stream sink share rst_n
  bit slave_serial;                     // one burst at a time
  int slave_latency_spread;             // random extra latency per burst, up to this
  bit slave_several;                    // any plane pair of the list below is accepted
  logic [39:0] luma_base;
  logic [39:0] chroma_base;
  int pitch;
  int src_width;
  int src_height;
  logic [39:0] allowed_luma [4];
  logic [39:0] allowed_chroma [4];
  int allowed_pitch [4];
  int allowed_width [4];
  int allowed_height [4];
  int allowed_count;

  logic [39:0] burst_address [64];
  bit          burst_plane [64];
  int          burst_row [64];
  int          burst_word [64];
  int          burst_due [64];
  bit          burst_error [64];
  int burst_head;
  int burst_tail;
  int burst_beat;
  int burst_number;
  int ar_count;
  int ar_total;
  int error_count;
  int first_ar_cycle;

  function automatic logic [9:0] memory_sample(input int plane, input int x, input int y);
    int value;
    value = x * 3 + y * 7 + ((x * y) >> 4) + plane * 517 + ((x ^ (y * 5)) & 31);
    return value[9:0];
  endfunction

  function automatic logic [127:0] dram_beat(input int entry, input int beat);
    logic [127:0] data;
    int word;
    data = '0;
    word = burst_word[entry] + beat;
    for (int k = 0; k < 12; k++)
      data[10*k +: 10] = memory_sample(int'(burst_plane[entry]), 12 * word + k, burst_row[entry]);
    return data;
  endfunction

  // Plane bounds follow the registers written before the last START or LOAD.
  task automatic slave_take_config();
    luma_base = {shadow[6'h09][7:0], shadow[6'h08][31:6], 6'b0};
    chroma_base = {shadow[6'h0B][7:0], shadow[6'h0A][31:6], 6'b0};
    pitch = int'({shadow[6'h0C][19:6], 6'b0});
    src_width = int'(shadow[6'h04][12:0]);
    src_height = int'(shadow[6'h05][11:0]);
  endtask

  // Adds the registers written before a START or LOAD to the accepted planes.
  task automatic slave_allow_config();
    if (allowed_count == 4)
      fail("more than four accepted plane pairs");
    allowed_luma[allowed_count] = {shadow[6'h09][7:0], shadow[6'h08][31:6], 6'b0};
    allowed_chroma[allowed_count] = {shadow[6'h0B][7:0], shadow[6'h0A][31:6], 6'b0};
    allowed_pitch[allowed_count] = int'({shadow[6'h0C][19:6], 6'b0});
    allowed_width[allowed_count] = int'(shadow[6'h04][12:0]);
    allowed_height[allowed_count] = int'(shadow[6'h05][11:0]);
    allowed_count++;
  endtask

  task automatic slave_find(input logic [39:0] address, input int entry, output bit found);
    longint offset;
    int rows;
    int column;
    found = 1'b0;
    for (int c = 0; c < allowed_count && !found; c++)
      for (int plane = 0; plane < 2 && !found; plane++) begin
        offset = longint'(address) - longint'(plane == 0 ? allowed_luma[c] : allowed_chroma[c]);
        rows = plane == 0 ? allowed_height[c] : allowed_height[c] / 2;
        if (offset >= 0 && allowed_pitch[c] > 0 && offset < longint'(allowed_pitch[c]) * longint'(rows)) begin
          column = int'(offset % longint'(allowed_pitch[c]));
          if (column % 64 == 0 && column / 64 < allowed_width[c] / 48) begin
            found = 1'b1;
            burst_plane[entry] = plane[0];
            burst_row[entry] = int'(offset / longint'(allowed_pitch[c]));
            burst_word[entry] = column / 16;
          end
        end
      end
  endtask

  task automatic slave_accept(input logic [39:0] address, input logic [7:0] length);
    int entry;
    longint offset;
    int rows;
    int row;
    int column;
    bit found;
    entry = burst_tail % 64;
    found = 1'b0;
    if (length != 8'd3)
      fail($sformatf("burst at 0x%010h has ARLEN %0d", address, length));
    if (address[11:0] > 12'd4032)
      fail($sformatf("burst at 0x%010h crosses a 4 KB boundary", address));
    if (address[5:0] != 6'd0)
      fail($sformatf("burst at 0x%010h is not 64-byte aligned", address));
    if (slave_several)
      slave_find(address, entry, found);
    else for (int plane = 0; plane < 2; plane++) begin
      offset = longint'(address) - longint'(plane == 0 ? luma_base : chroma_base);
      rows = plane == 0 ? src_height : src_height / 2;
      if (offset >= 0 && pitch > 0 && offset < longint'(pitch) * longint'(rows)) begin
        row = int'(offset / longint'(pitch));
        column = int'(offset % longint'(pitch));
        if (column % 64 == 0 && column / 64 < src_width / 48) begin
          found = 1'b1;
          burst_plane[entry] = plane[0];
          burst_row[entry] = row;
          burst_word[entry] = column / 16;
        end
      end
    end
    if (!found && slave_several)
      fail($sformatf("burst at 0x%010h is outside the planes of every current or queued frame", address));
    else if (!found)
      fail($sformatf("burst at 0x%010h is outside both planes", address));
    burst_address[entry] = address;
    burst_due[entry] = cycle + slave_latency;
    // The product of two draws keeps most bursts near the short end, so a run
    // with long bursts among them stays short.
    if (slave_latency_spread > 0)
      burst_due[entry] += int'($urandom_range(slave_latency_spread) * $urandom_range(slave_latency_spread)) / slave_latency_spread;
    burst_error[entry] = slave_error_every > 0 && burst_number % slave_error_every == slave_error_every - 1;
    burst_number++;
    burst_tail++;
    ar_count++;
    ar_total++;
    if (first_ar_cycle < 0)
      first_ar_cycle = cycle;
    if (burst_tail - burst_head > 48)
      fail("more than 48 bursts outstanding");
  endtask

  always @(posedge clk) begin
    int entry;
    bit next_valid;
    if (!rst_n && peers_follow_reset) begin
      burst_head = burst_tail;
      burst_beat = 0;
      m_axi_rvalid <= #CLK_SKEW 1'b0;
      m_axi_rlast <= #CLK_SKEW 1'b0;
      m_axi_arready <= #CLK_SKEW 1'b0;
    end else begin
      if (m_axi_arvalid && m_axi_arready)
        slave_accept(m_axi_araddr, m_axi_arlen);
      if (!slave_serial)
        m_axi_arready <= #CLK_SKEW !slave_arready_random || $urandom_range(3) != 0;

      if (m_axi_rvalid && m_axi_rready) begin
        if (m_axi_rresp != 2'b00)
          error_count++;
        if (burst_beat == 3) begin
          burst_beat = 0;
          burst_head++;
        end else begin
          burst_beat++;
        end
      end

      if (!m_axi_rvalid || m_axi_rready) begin
        entry = burst_head % 64;
        next_valid = burst_head != burst_tail && cycle >= burst_due[entry] && !(slave_gaps && $urandom_range(3) == 0);
        m_axi_rvalid <= #CLK_SKEW next_valid;
        if (next_valid) begin
          m_axi_rdata <= #CLK_SKEW dram_beat(entry, burst_beat);
          m_axi_rlast <= #CLK_SKEW burst_beat == 3;
          m_axi_rresp <= #CLK_SKEW burst_error[entry] ? 2'b10 : 2'b00;
        end else begin
          m_axi_rdata <= #CLK_SKEW '0;
          m_axi_rlast <= #CLK_SKEW 1'b0;
          m_axi_rresp <= #CLK_SKEW 2'b00;
        end
      end

      // the next address only after the last beat of the previous burst
      if (slave_serial)
        m_axi_arready <= #CLK_SKEW burst_head == burst_tail;
    end
  end

  // AXI4-STREAM SINK
  int sink_mode;                         // 0 ready, 1 random, 2 long stalls, 3 hold a chosen beat
  int sink_phase;
  bit sink_stalling;
  int sink_before_hold;                  // beats to take before the held one
  bit sink_release;

  always @(posedge clk) begin
    if (m_axis_tvalid && m_axis_tready && rst_n)
      sink_before_hold--;
    if (!rst_n && peers_follow_reset)
      m_axis_tready <= #CLK_SKEW 1'b0;
    else case (sink_mode)
      0: m_axis_tready <= #CLK_SKEW 1'b1;
      1: m_axis_tready <= #CLK_SKEW $urandom_range(1) == 1;
      2: begin
        if (sink_phase > 0) begin
          sink_phase <= sink_phase - 1;
          m_axis_tready <= #CLK_SKEW !sink_stalling && $urandom_range(3) != 0;
        end else begin
          sink_stalling <= !sink_stalling;
          sink_phase <= sink_stalling ? int'($urandom_range(300, 20)) : int'($urandom_range(1500, 100));
          m_axis_tready <= #CLK_SKEW 1'b0;
        end
      end
      default: m_axis_tready <= #CLK_SKEW sink_before_hold > 0 || sink_release;
    endcase
  end

  // STREAM CHECKER
  int expect_index;
  int expect_end;
  int expect_frame;
  int beat_count;
  int last_beat_cycle;
  int pixel_count;
  bit held_valid;
  logic [130:0] held_beat;

  function automatic int frame_of(input int index);
    for (int f = 0; f < frame_total; f++)
      if (index >= frame_word(f, F_BEAT_START) && index < frame_word(f, F_BEAT_START) + frame_word(f, F_BEAT_COUNT))
        return f;
    return -1;
  endfunction

  // Rows with a reference sample must not start before that sample's acceptance plus the offset.
  function automatic void check_row_start(input int frame, input int index);
    int beat_in_frame;
    int row;
    logic [79:0] bound;
    int reference;
    int earliest;
    int latest;
    beat_in_frame = index - frame_word(frame, F_BEAT_START);
    if (beat_in_frame % frame_word(frame, F_ROW_BEATS) != 0)
      return;
    row = beat_in_frame / frame_word(frame, F_ROW_BEATS);
    bound = row_list[frame_word(frame, F_ROW_START) + row];
    if (bound[79:64] == 16'hFFFF)
      return;
    if (int'(bound[79:64]) >= gyro_head)
      fail($sformatf("frame %0d row %0d started before gyro sample %0d was taken", frame, row, bound[79:64]));
    reference = gyro_accept_cycle[bound[71:64]];
    earliest = reference + int'(bound[63:32]);
    latest = reference + int'(bound[31:0]);
    if (cycle < earliest)
      fail($sformatf("frame %0d row %0d started at cycle %0d, released no earlier than %0d", frame, row, cycle, earliest));
    if (bound[31:0] != 0 && cycle > latest)
      fail($sformatf("frame %0d row %0d started at cycle %0d, expected by %0d", frame, row, cycle, latest));
  endfunction

  always @(posedge clk) begin
    logic [130:0] beat;
    logic [130:0] expected;
    beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid && (!m_axis_tvalid || beat !== held_beat))
        fail($sformatf("stream beat changed while TVALID was 1 and TREADY 0: 0x%h to 0x%h", held_beat, beat));
      held_valid <= m_axis_tvalid && !m_axis_tready;
      held_beat <= beat;

      if (m_axis_tvalid && m_axis_tready) begin
        if (expect_index >= expect_end)
          fail($sformatf("unexpected beat 0x%h", beat));
        expect_frame = frame_of(expect_index);
        expected = beat_list[expect_index][130:0];
        if (beat !== expected)
          fail($sformatf("beat %0d of frame %0d: got tuser %b tlast %b tdata 0x%032h, expected tuser %b tlast %b tdata 0x%032h",
                         expect_index - frame_word(expect_frame, F_BEAT_START), expect_frame,
                         beat[130:129], beat[128], beat[127:0], expected[130:129], expected[128], expected[127:0]));
        check_row_start(expect_frame, expect_index);
        pixel_count += beat[130] ? 6 : 12;
        expect_index++;
        beat_count++;
        last_beat_cycle <= cycle;
      end
    end
  end

  // Checking restarts at the first beat of the first frame, so a frame cut by a reset is checked up to the cut.
  task automatic expect_frames(input int first, input int last);
    expect_index = frame_word(first, F_BEAT_START);
    expect_end = frame_word(last, F_BEAT_START) + frame_word(last, F_BEAT_COUNT);
    expect_frame = first;
    beat_count = 0;
    pixel_count = 0;
    ar_count = 0;
    first_ar_cycle = -1;
  endtask

  task automatic wait_beats(input int count, input int limit);
    int start;
    start = cycle;
    while (beat_count < count) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("only %0d of %0d beats arrived within %0d cycles", beat_count, count, limit));
    end
  endtask

  task automatic wait_all(input int limit);
    int start;
    start = cycle;
    while (expect_index < expect_end) begin
      @(posedge clk);
      if (cycle - start > limit)
        fail($sformatf("frame %0d stopped at beat %0d of the case, last beat at cycle %0d, %0d bursts read",
                       expect_frame, expect_index, last_beat_cycle, burst_head));
    end
  endtask

  // PROTOCOL CHECKS
  bit   reset_seen;
  bit   quiet_required;
  int   release_edges;
  bit   ar_held;
  logic [47:0] ar_held_request;

  // These outputs must be 0 from the first clk edge in reset until the second edge after release.
  // The first two edges of the power-on reset are skipped because the reset synchronizer itself
  // starts from an unknown state in gate-level runs.
  always @(posedge clk) begin
    if (quiet_required && cycle > 2 && (gyro_ready || m_axi_arvalid || m_axi_rready || m_axis_tvalid))
      fail($sformatf("core reset: gyro_ready %b arvalid %b rready %b tvalid %b", gyro_ready, m_axi_arvalid, m_axi_rready, m_axis_tvalid));
    if (!rst_n) begin
      reset_seen <= 1'b1;
      quiet_required <= 1'b1;
      release_edges <= 0;
    end else if (quiet_required && release_edges < 1) begin
      release_edges <= release_edges + 1;
    end else begin
      quiet_required <= 1'b0;
    end
  end

  // After the quiet window the pose unit is free and the fill buffer empty, so
  // gyro_ready and m_axi_rready must rise. One cycle of slack is allowed.
  int wake_edges;
  bit wake_gyro;

  always @(posedge clk) begin
    if (!rst_n) begin
      wake_edges <= 0;
      wake_gyro <= 1'b0;
    end else if (reset_seen && wake_edges < 4) begin
      wake_edges <= wake_edges + 1;
      wake_gyro <= wake_gyro || gyro_ready;
      if (wake_edges == 3 && !(wake_gyro || gyro_ready))
        fail("gyro_ready still 0 on the fourth clk edge after the core reset");
      if (wake_edges == 3 && !m_axi_rready)
        fail("m_axi_rready still 0 on the fourth clk edge after the core reset");
    end
  end

  // No row pose can start while STOP holds the core, and gyro_ready may then
  // fall only in the cycle after a sample was taken. Runs arm the check once
  // IDLE reads 1.
  bit   stop_held;
  logic ready_before;
  logic taken_before;

  always @(posedge clk) begin
    if (stop_held && rst_n && ready_before && !taken_before && !gyro_ready)
      fail("gyro_ready fell while STOP held the core and no sample was taken");
    ready_before <= gyro_ready;
    taken_before <= gyro_ready && gyro_valid;
  end

  always @(posedge clk) begin
    if (!rst_n || !reset_seen) begin
      ar_held <= 1'b0;
    end else begin
      if (m_axi_arvalid && (m_axi_arcache != 4'b0011 || m_axi_arprot != 3'b000))
        fail($sformatf("ARCACHE %b ARPROT %b", m_axi_arcache, m_axi_arprot));
      if (ar_held && (!m_axi_arvalid || {m_axi_araddr, m_axi_arlen} !== ar_held_request))
        fail("read address changed while ARVALID was 1 and ARREADY 0");
      ar_held <= m_axi_arvalid && !m_axi_arready;
      ar_held_request <= {m_axi_araddr, m_axi_arlen};
    end
  end

  initial pclk_edges = 0;
  always @(posedge pclk) begin
    pclk_edges <= pclk_edges + 1;
    if (!presetn)
      apb_reset_edge <= pclk_edges;
    if (!presetn && pclk_edges > 2 && apb_pready)
      fail("APB PREADY was 1 during presetn");
  end

  // CORE AND APB RESETS
  task automatic core_reset(input int length);
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
  endtask

  // COMMON STEPS
  task automatic write_config(input int frame);
    for (int i = 0; i < frame_word(frame, F_APB_COUNT); i++) begin
      logic [43:0] entry;
      entry = apb_list[frame_word(frame, F_APB_START) + i];
      apb_write(entry[43:32], entry[31:0]);
    end
  endtask

  task automatic load_config();
    apb_write(CTRL, LOAD);
    wait_not_pending();
  endtask

  task automatic send_pre(input int frame);
    send_gyro(frame_word(frame, F_PRE_START), frame_word(frame, F_PRE_COUNT));
    wait_gyro();
  endtask

  task automatic send_in(input int frame);
    send_gyro(frame_word(frame, F_IN_START), frame_word(frame, F_IN_COUNT));
  endtask

  task automatic start_frame();
    slave_take_config();
    error_count = 0;
    apb_write(CTRL, START);
  endtask

  // The frame count and flags of the last completed frame reach STATUS through the crossing.
  task automatic check_frame(input int frame, input int frame_count);
    logic [31:0] status;
    logic [2:0] flags;
    flags = 3'(frame_word(frame, F_FLAGS));
    flags[2] = error_count > 0;
    wait_status(32'hFFFF_0004, {frame_count[15:0], 16'h0000}, 100, $sformatf("FRAME_COUNT %0d, BUSY 0", frame_count));
    apb_read(STATUS, status);
    if (status[5:3] !== flags)
      fail($sformatf("frame %0d: STATUS flags READ_ERROR, GYRO_TIMEOUT, HISTORY_MISS = %b, expected %b", frame, status[5:3], flags));
  endtask

  task automatic check_pose(input int frame);
    for (int c = 0; c < 4; c++)
      apb_expect(POSE_W + 12'(4 * c), 32'(frame_word(frame, F_POSE + c)));
    apb_expect(GYRO_TS, frame_word(frame, F_NEWEST_TS));
  endtask

  task automatic wait_pose(input int frame);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      apb_read(GYRO_TS, value);
      polls++;
      if (polls > 50)
        fail("GYRO_TS never showed the newest sample");
    end while (value !== frame_word(frame, F_NEWEST_TS));
    repeat (40) @(posedge pclk);
    check_pose(frame);
  endtask

  task automatic run_frame(input int frame, input int frame_count, input int limit);
    write_config(frame);
    load_config();
    send_pre(frame);
    start_frame();
    expect_frames(frame, frame);
    send_in(frame);
    wait_all(limit);
    $display("frame %0d complete at cycle %0d, %0d bursts read", frame, cycle, burst_head);
    check_frame(frame, frame_count);
  endtask

  // RUNS
  task automatic run_idle();
    write_config(0);
    load_config();
    wait_cycles(2000);
    figure("idle_start_ns", now_ns());
    wait_cycles(5000);
    send_pre(0);
    figure("idle_sample_ns", cycle_ns(gyro_accept_cycle[frame_word(0, F_PRE_START)]));
    wait_cycles(5000);
    figure("idle_end_ns", now_ns());
    if (frame_word(0, F_PRE_COUNT) != 1 || ar_count != 0 || beat_count != 0)
      fail("idle run: expected exactly one sample and no traffic");
    wait_pose(0);
    wait_status(32'hFFFF_0007, 32'h0, 10, "an idle engine");
    apb_expect(ID, 32'h4845_0002);
  endtask

  // Both rows are released by the local time, one line period apart.
  task automatic run_1080p60();
    int window_start;
    logic [79:0] bound;
    write_config(0);
    load_config();
    send_pre(0);
    start_frame();
    expect_frames(0, 0);
    bound = row_list[frame_word(0, F_ROW_START)];
    window_start = gyro_accept_cycle[bound[71:64]] + int'(bound[63:32]) - 64;
    if (cycle >= window_start)
      fail("1080p60: setup ran past the start of the power window");
    while (cycle < window_start)
      @(posedge clk);
    figure("window_start_ns", now_ns());
    wait_cycles(30864);
    figure("window_end_ns", now_ns());
    if (expect_index != expect_end)
      fail("1080p60: the frame did not finish inside its 30,864-cycle window");
    check_frame(0, 1);

    // full history margin, after the power window
    run_frame(1, 2, 12000);
    wait_pose(1);
  endtask

  // output pixels per 1000 cycles from the first read to the last beat
  function automatic longint frame_rate();
    longint cycles;
    cycles = longint'(last_beat_cycle) - longint'(first_ar_cycle);
    return (longint'(pixel_count) * 1000 + cycles / 2) / cycles;
  endfunction

  task automatic run_4k120();
    longint rate;
    run_frame(0, 1, 40000);
    figure("work_start_ns", cycle_ns(first_ar_cycle));
    figure("work_end_ns", cycle_ns(last_beat_cycle));
    rate = frame_rate();
    figure("px_per_kcycle", rate);
    if (rate < 1245)
      fail($sformatf("%0d pixels per 1000 cycles, below the 4K120 rate of 1245", rate));
  endtask

  // The 6-degree frame is checked beat by beat. Its rate is reported, not judged.
  task automatic run_rotation();
    slave_latency = 60;
    for (int f = 0; f < 3; f++)
      run_frame(f, f + 1, 30000);
    slave_latency = 150;
    run_frame(3, 4, 45000);
    figure("roll6_px_per_kcycle", frame_rate());
  endtask

  // Exactly one frame per START: no read, no beat and no count follow the last one.
  task automatic check_no_more_frames();
    logic [31:0] first_status;
    logic [31:0] last_status;
    int reads;
    int beats;
    wait_status(32'h5, 32'h0, 100, "PENDING 0 and BUSY 0 after the last frame");
    apb_read(STATUS, first_status);
    reads = ar_total;
    beats = beat_count;
    wait_cycles(3000);
    apb_read(STATUS, last_status);
    if (ar_total != reads || beat_count != beats)
      fail($sformatf("%0d reads and %0d beats after the last frame", ar_total - reads, beat_count - beats));
    if (last_status[31:16] !== first_status[31:16] || last_status[2:0] !== 3'b000)
      fail($sformatf("STATUS went from 0x%08h to 0x%08h after the last frame", first_status, last_status));
  endtask

  task automatic run_frames(input int limit);
    for (int f = 0; f < frame_total; f++)
      run_frame(f, f + 1, limit);
  endtask

  // The last frame zooms out 30 times, so it waits on read latency more
  // than anything else and is read with a short one.
  task automatic run_edges();
    for (int f = 0; f < frame_total - 1; f++)
      run_frame(f, f + 1, 20000);
    slave_latency = 40;
    run_frame(frame_total - 1, frame_total, 20000);
  endtask

  task automatic run_wrap();
    run_frame(0, 1, 20000);
    wait_pose(0);
  endtask

  task automatic run_core_reset();
    logic [31:0] status;

    // mid-frame reset with the slave and sink reset alongside
    write_config(0);
    load_config();
    send_pre(0);
    start_frame();
    expect_frames(0, 0);
    wait_beats(30, 10000);
    peers_follow_reset = 1'b1;
    if (burst_head == burst_tail)
      fail("core_reset: no read outstanding when rst_n was asserted");
    @(posedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    wait_cycles(3);
    send_gyro(frame_word(1, F_PRE_START), 1);
    wait_cycles(10);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    expect_frames(1, 1);
    wait_gyro();

    // frame after the reset
    wait_status(32'hFFFF_0004, 32'h0, 100, "FRAME_COUNT 0 after the core reset");
    load_config();
    send_gyro(frame_word(1, F_PRE_START) + 1, frame_word(1, F_PRE_COUNT) - 1);
    wait_gyro();
    wait_pose(1);
    start_frame();
    wait_all(15000);
    check_frame(1, 1);

    // STOP, IDLE, then a reset with the slave left running
    send_pre(2);
    start_frame();
    expect_frames(2, 2);
    wait_beats(20, 10000);
    apb_write(CTRL, STOP);
    wait_status(32'h2, 32'h2, 200, "IDLE after STOP");
    if (burst_head != burst_tail || m_axis_tvalid)
      fail("IDLE read 1 with reads outstanding or a beat on the stream");
    peers_follow_reset = 1'b0;
    core_reset(10);
    if (burst_head != burst_tail)
      fail("read issued during or after the core reset while stopped");
    wait_status(32'hFFFF_0006, 32'h2, 100, "FRAME_COUNT 0 and IDLE after the second core reset");
    wait_status(32'hFFFF_003E, 32'h2, 100, "no flags after the second core reset");
    check_reset_pose();
    apb_write(CTRL, 32'h0);
    expect_frames(3, 3);
    load_config();
    send_pre(3);
    start_frame();
    wait_all(15000);
    check_frame(3, 1);

    // reset at the edge that would take the last beat, so the frame never ends
    peers_follow_reset = 1'b1;
    send_pre(4);
    hold_beat(frame_word(4, F_BEAT_COUNT) - 1);
    start_frame();
    expect_frames(4, 4);
    reset_at_held_beat(1'b0);
    expect_frames(5, 5);
    wait_reset_status();

    // reset in the cycle after the last beat was taken
    load_config();
    send_pre(5);
    hold_beat(frame_word(5, F_BEAT_COUNT) - 1);
    start_frame();
    reset_at_held_beat(1'b1);
    if (expect_index != expect_end)
      fail("frame 5 lost beats before the reset");
    wait_reset_status();

    // the next frame starts clean
    expect_frames(6, 6);
    load_config();
    send_pre(6);
    start_frame();
    wait_all(15000);
    check_frame(6, 1);

    // a START pending behind a running frame, then a core reset
    send_pre(7);
    start_frame();
    expect_frames(7, 7);
    wait_beats(30, 10000);
    write_config(8);
    slave_take_config();
    apb_write(CTRL, START);
    apb_read(STATUS, status);
    if (!status[0])
      fail("START behind a running frame did not read PENDING");
    apb_write(KA, 32'h00AB_CDEF);
    pending_start_reset();

    // the START is taken again from the copy it loaded, not from the later KA
    wait_gyro();
    wait_not_pending();
    send_gyro(frame_word(8, F_PRE_START) + 1, frame_word(8, F_PRE_COUNT) - 1);
    wait_gyro();
    wait_all(15000);
    check_frame(8, 1);
    wait_pose(8);
  endtask

  // The reset cuts a frame with reads outstanding, beats held on the stream
  // and an APB read under way, and the next frame's first sample is
  // presented before the release.
  task automatic pending_start_reset();
    hold_beat(0);
    wait_cycles(20);
    if (burst_head == burst_tail || !m_axis_tvalid)
      fail("core_reset: no read outstanding or no beat held before the reset");
    fork
      apb_expect(KA, 32'h00AB_CDEF);
      begin
        do
          @(posedge clk);
        while (!apb_psel || !apb_owned);
        #CLK_SKEW;
        rst_n = 1'b0;
        wait_cycles(3);
        send_gyro(frame_word(8, F_PRE_START), 1);
        wait_cycles(12);
        #(clk_period * 0.3);
        rst_n = 1'b1;
        sink_mode = 0;
        expect_frames(8, 8);
      end
    join
  endtask

  // Identity and no timestamp, once the status crossing has run after a core reset
  task automatic check_reset_pose();
    apb_expect(POSE_W, 32'h0040_0000);
    for (int c = 1; c < 4; c++)
      apb_expect(POSE_W + 12'(4 * c), 32'h0);
    apb_expect(GYRO_TS, 32'h0);
  endtask

  task automatic hold_beat(input int count);
    sink_before_hold = count;
    sink_release = 1'b0;
    sink_mode = 3;
  endtask

  // The sink holds a frame's last beat, then takes it at the edge where rst_n
  // is first seen low, or with taken set, one edge before that.
  task automatic reset_at_held_beat(input bit taken);
    int start;
    start = cycle;
    do begin
      @(posedge clk);
      #(clk_period / 2.0);
      if (cycle - start > 15000)
        fail("the held beat was never offered");
    end while (sink_before_hold != 0 || !m_axis_tvalid);
    repeat (5) @(posedge clk);
    #(clk_period / 2.0);
    sink_release = 1'b1;
    repeat (taken ? 2 : 1) @(posedge clk);
    #CLK_SKEW;
    rst_n = 1'b0;
    wait_cycles(6);
    #(clk_period * 0.3);
    rst_n = 1'b1;
    sink_mode = 0;
    wait_cycles(4);
  endtask

  // A frame cut at its end must not count once the status crossing has run again.
  task automatic wait_reset_status();
    logic [31:0] status;
    wait_status(32'hFFFF_0005, 32'h0, 100, "FRAME_COUNT 0, BUSY 0 and PENDING 0 after the core reset");
    repeat (10) begin
      apb_read(STATUS, status);
      if (status[31:16] !== 16'h0 || status[2])
        fail($sformatf("STATUS 0x%08h after the core reset, FRAME_COUNT 0 and BUSY 0 expected", status));
    end
  endtask

  task automatic run_apb_reset();
    logic [31:0] value;
    logic error;
    int beats;
    write_config(0);
    load_config();
    send_pre(0);
    start_frame();
    expect_frames(0, 1);
    wait_beats(20, 10000);

    // the next frame is requested behind a stopped one, so the core holds the request
    write_config(1);
    apb_write(CTRL, START | STOP);
    wait_status(32'h3, 32'h3, 200, "IDLE and PENDING after START with STOP");

    // first transfer after the release sees reset values
    apb_reset_held_write(QREF_W, 32'h0012_3456);
    apb_first_transfer(1'b0, TICK_CYCLES, 32'h0, value, error);
    if (error || value !== 32'd1000)
      fail($sformatf("first read after presetn: TICK_CYCLES 0x%08h, PSLVERR %b", value, error));
    apb_expect(QREF_W, 32'h0040_0000);
    apb_expect(12'h010, 32'h0);
    apb_expect(12'h04C, 32'hFFFF_FFFF);
    apb_expect(CTRL, 32'h0);

    // STOP fell with the reset, so frame 0 resumes, and the START that had
    // reached the core runs frame 1 from the held copy
    wait_all(30000);
    check_frame(1, 2);

    // a reset in the middle of frame 2, with reads outstanding and frame 3 pending
    write_config(2);
    load_config();
    start_frame();
    expect_frames(2, 3);
    wait_beats(40, 10000);
    write_config(3);
    apb_write(CTRL, START);
    wait_cycles(150);
    if (burst_head == burst_tail)
      fail("apb_reset: no read outstanding when presetn was asserted");
    beats = beat_count;
    apb_reset_held_write(KA, 32'h0076_5432);
    if (beat_count == beats)
      fail("apb_reset: no beat on the stream while presetn was asserted");
    apb_first_transfer(1'b0, STATUS, 32'h0, value, error);
    if (error || !value[0])
      fail($sformatf("first read after presetn in frame 2: STATUS 0x%08h, PSLVERR %b, PENDING expected", value, error));
    apb_expect(KA, 32'h0);
    wait_all(30000);
    check_frame(3, 4);

    // a write as the first transfer after the release
    apb_reset_held_write(12'h064, 32'h0000_1357);
    apb_first_transfer(1'b1, QREF_W, 32'h0013_5790, value, error);
    if (error)
      fail("first write after presetn got PSLVERR");
    apb_expect(QREF_W, 32'h0013_5790);
    apb_expect(12'h064, 32'h0);
  endtask

  // presetn falls with the setup phase of a write, which then waits in its
  // access phase until psel falls during the reset
  task automatic apb_reset_held_write(input logic [11:0] address, input logic [31:0] data);
    apb_owned = 1'b1;
    @(posedge pclk);
    #APB_SKEW;
    presetn = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = 4'hF;
    @(posedge pclk);
    #APB_SKEW;
    apb_penable = 1'b1;
    repeat (6) @(posedge pclk);
    #APB_SKEW;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    @(posedge pclk);
  endtask

  // presetn rises with the setup phase of the first transfer
  task automatic apb_first_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                                    output logic [31:0] read_data, output logic error);
    int waits;
    #APB_SKEW;
    presetn = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #APB_SKEW;
    apb_penable = 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
      if (waits > 20)
        fail("first APB transfer after presetn never completed");
    end while (!apb_pready);
    read_data = apb_prdata;
    error = apb_pslverr;
    #APB_SKEW;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_owned = 1'b0;
    if (write && !error)
      shadow[address[7:2]] = data;
  endtask

  task automatic run_errors();
    slave_latency = 400;
    slave_gaps = 1'b1;
    slave_error_every = 5;
    run_frame(0, 1, 30000);
    if (error_count == 0)
      fail("no error response was returned");
    slave_latency = 150;
    slave_gaps = 1'b0;
    slave_error_every = 0;
    run_frame(1, 2, 30000);
  endtask

  task automatic run_timeout();
    run_frame(0, 1, 30000);
    wait_pose(0);
  endtask

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] status;
    logic [31:0] mask;
    logic [31:0] pattern;
    logic [11:0] address;
    logic [11:0] read_write [25];
    logic [31:0] read_write_mask [25];

    // reset values
    apb_expect(CTRL, 32'h0);
    wait_status(32'hFFFF_0007, 32'h0, 20, "reset STATUS");
    apb_expect(12'h04C, 32'hFFFF_FFFF);
    apb_expect(TICK_CYCLES, 32'd1000);
    apb_expect(QREF_W, 32'h0040_0000);
    apb_expect(12'h064, 32'h0);
    apb_expect(12'h010, 32'h0);
    apb_expect(12'h078, 32'h0);
    apb_expect(ID, 32'h4845_0002);

    // unmapped and read-only addresses
    apb_read_error(12'h008);
    apb_read_error(12'h034);
    apb_read_error(12'h0A8);
    apb_read_error(12'hFFC);
    apb_write_error(12'h00C, 32'hFFFF_FFFF);
    apb_write_error(STATUS, 32'hFFFF_FFFF);
    apb_write_error(POSE_W, 32'h0012_3456);
    apb_write_error(GYRO_TS, 32'h1234);
    apb_write_error(ID, 32'h0);
    apb_expect(ID, 32'h4845_0002);

    // read back every configuration register
    read_write = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h02C, 12'h030,
                   12'h040, 12'h044, 12'h048, 12'h04C, 12'h050, 12'h054, 12'h060, 12'h064, 12'h068,
                   12'h06C, 12'h070, 12'h074, 12'h078, 12'h07C, 12'h080, 12'h084};
    read_write_mask = '{32'h1FFF, 32'hFFF, 32'h1FFF, 32'hFFF, 32'hFFFF_FFC0, 32'hFF, 32'hFFFF_FFC0, 32'hFF,
                        32'hF_FFC0, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF, 32'hFFFF_FFFF, 32'hFFFF,
                        32'h7F_FFFF, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFF_FFFF,
                        32'hFF_FFFF, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFF_FFFF, 32'hFF_FFFF};
    for (int i = 0; i < 25; i++) begin
      address = read_write[i];
      mask = read_write_mask[i];
      apb_write(address, 32'hFFFF_FFFF);
      apb_expect(address, mask);
      pattern = 32'hA5C3_5A3C ^ {4{address[9:2]}};
      apb_write(address, pattern);
      apb_expect(address, pattern & mask);
    end

    // byte strobes
    apb_write(12'h040, 32'h1122_3344);
    begin
      logic error;
      apb_transfer(1'b1, 12'h040, 32'hAABB_CCDD, 4'b0101, value, error);
      if (error)
        fail("strobed write got PSLVERR");
    end
    apb_expect(12'h040, 32'h11BB_33DD);

    // other slaves' traffic, CTRL commands among it, leaves every register as written
    wait_cycles(2000);
    for (int i = 0; i < 25; i++)
      apb_expect(read_write[i], shadow[read_write[i][7:2]] & read_write_mask[i]);
    apb_expect(CTRL, 32'h0);
    wait_status(32'hFFFF_0007, 32'h0, 1, "no request and no frame after other slaves' traffic");
    if (ar_total != 0)
      fail("other slaves' traffic started a read");

    // START and LOAD together act as START
    write_config(0);
    load_config();
    send_pre(0);
    slave_take_config();
    expect_frames(0, 1);
    apb_write(CTRL, START | LOAD);
    wait_beats(10, 10000);

    // STOP holds the frame, and it continues where it stopped
    apb_write(CTRL, STOP);
    wait_status(32'h7, 32'h6, 200, "IDLE and BUSY after STOP");
    value = beat_count;

    // new configuration while the frame is held, then a START that waits for the frame
    write_config(1);
    apb_write(CTRL, START | STOP);
    apb_read(STATUS, status);
    if (!status[0])
      fail("START during a frame did not read PENDING");
    apb_write_error(CTRL, START | STOP);
    apb_write_error(CTRL, LOAD | STOP);
    apb_expect(CTRL, STOP);
    wait_cycles(300);
    if (beat_count != int'(value))
      fail("beats kept coming after IDLE");
    apb_write(CTRL, 32'h0);
    wait_status(32'h2, 32'h0, 100, "IDLE = 0 after STOP fell");
    wait_all(20000);
    check_frame(1, 2);

    // START written while STOP is 1 waits for STOP to fall
    apb_write(CTRL, STOP);
    apb_write(CTRL, STOP | START);
    expect_frames(2, 2);
    wait_cycles(400);
    apb_read(STATUS, value);
    if (!value[0] || beat_count != 0 || ar_count != 0)
      fail("START acted while STOP was 1");
    apb_write(CTRL, 32'h0);
    wait_not_pending();
    wait_all(20000);
    check_frame(2, 3);

    // samples taken under STOP release the rest of the frame, and gyro_ready
    // falls only for their integration
    write_config(3);
    load_config();
    send_pre(3);
    start_frame();
    expect_frames(3, 3);
    wait_beats(4 * frame_word(3, F_ROW_BEATS), 10000);
    apb_write(CTRL, STOP);
    wait_status(32'h7, 32'h6, 200, "IDLE and BUSY after STOP");
    stop_held = 1'b1;
    value = beat_count;
    send_in(3);
    wait_gyro();
    wait_cycles(300);
    if (beat_count != int'(value))
      fail("samples under STOP started a row");
    stop_held = 1'b0;
    apb_write(CTRL, 32'h0);
    wait_all(20000);
    check_frame(3, 4);
  endtask

  // RUNS OUTSIDE SIGN-OFF
  task automatic run_dt_signed();
    write_config(0);
    load_config();
    for (int f = 0; f < frame_total; f++) begin
      $display("sample %0d, timestamp %0d", f, frame_word(f, F_NEWEST_TS));
      send_pre(f);
      wait_pose(f);
    end
    if (ar_total != 0 || beat_count != 0)
      fail("dt_signed: samples alone started a read or a beat");
  endtask

  task automatic run_wide_span();
    if (LANES != 3)
      fail($sformatf("wide_span runs on three lanes, the bench was built with %0d", LANES));
    apb_expect(ID, 32'h4845_0000 + 32'(LANES));
    slave_latency = 20;
    run_frame(0, 1, 20000);
    run_frame(1, 2, 20000);
  endtask

  // Engine state at each pclk edge. No clk edge or clk-side input change lines
  // up with a pclk edge, so the value at the edge that samples PRDATA is exact.
  int outstanding_at_edge;
  bit arvalid_at_edge;
  bit tvalid_at_edge;
  bit idle_held;                         // IDLE read 1 and STOP has stayed 1 since

  always @(posedge pclk) begin
    outstanding_at_edge = burst_tail - burst_head;
    arvalid_at_edge = m_axi_arvalid;
    tvalid_at_edge = m_axis_tvalid;
  end

  always @(posedge clk)
    if (idle_held && rst_n && (m_axi_arvalid || m_axis_tvalid)) begin
      fail($sformatf("IDLE read 1 under STOP, then ARVALID %b TVALID %b", m_axi_arvalid, m_axis_tvalid));
      idle_held = 1'b0;
    end

  task automatic check_idle_read(input logic [31:0] status, input string when);
    if (!status[1])
      return;
    if (outstanding_at_edge != 0 || arvalid_at_edge || tvalid_at_edge)
      fail($sformatf("IDLE read 1 %s with %0d reads outstanding, ARVALID %b, TVALID %b",
                     when, outstanding_at_edge, arvalid_at_edge, tvalid_at_edge));
    idle_held = 1'b1;
  endtask

  task automatic poll_idle(input string when);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(STATUS, status);
      check_idle_read(status, when);
      polls++;
      if (polls > 200)
        fail($sformatf("STATUS 0x%08h never showed IDLE %s", status, when));
    end while (!status[1]);
  endtask

  // A transfer whose setup phase starts at once, just after a pclk edge. It
  // returns just after the edge that completes it, with PSEL still 1.
  task automatic apb_chained(input logic write, input logic [11:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'h0;
    apb_pstrb = write ? 4'hF : 4'h0;
    apb_pprot = 3'h0;
    @(posedge pclk);
    #APB_SKEW;
    apb_penable = 1'b1;
    @(posedge pclk);
    if (!apb_pready || apb_pslverr)
      fail($sformatf("chained APB transfer to 0x%03h: PREADY %b PSLVERR %b", address, apb_pready, apb_pslverr));
    read_data = apb_prdata;
    #APB_SKEW;
    apb_penable = 1'b0;
    if (write)
      shadow[address[7:2]] = data;
  endtask

  // CTRL = 0 and CTRL = STOP complete width pclk cycles apart, and STATUS is
  // read in the transfer right after.
  task automatic stop_gap(input int width, output logic [31:0] status);
    logic [31:0] unused;
    apb_owned = 1'b1;
    @(posedge pclk);
    #APB_SKEW;
    idle_held = 1'b0;
    apb_chained(1'b1, CTRL, 32'h0, unused);
    if (width > 2) begin
      apb_psel = 1'b0;
      repeat (width - 2) @(posedge pclk);
      #APB_SKEW;
    end
    apb_chained(1'b1, CTRL, STOP, unused);
    apb_chained(1'b0, STATUS, 32'h0, status);
    apb_psel = 1'b0;
    apb_owned = 1'b0;
  endtask

  task automatic run_stop_again();
    logic [31:0] status;
    int width;
    write_config(0);
    load_config();
    send_pre(0);
    start_frame();
    expect_frames(0, 0);
    wait_beats(10, 10000);
    apb_write(CTRL, STOP);
    poll_idle("after STOP");
    for (int t = 0; t < 60; t++) begin
      width = 2 + t % 5;
      repeat ($urandom_range(7)) @(posedge pclk);
      stop_gap(width, status);
      check_idle_read(status, $sformatf("at once after STOP was 0 for %0d pclk cycles (try %0d)", width, t));
      poll_idle($sformatf("after STOP was 0 for %0d pclk cycles (try %0d)", width, t));
    end
    if (expect_index == expect_end)
      fail("stop_again: the frame ended before the last try");
    idle_held = 1'b0;
    apb_write(CTRL, 32'h0);
    wait_all(30000);
    check_frame(0, 1);
  endtask

  task automatic apb_reset_pulse(input int length);
    @(posedge pclk);
    #APB_SKEW;
    presetn = 1'b0;
    repeat (length) @(posedge pclk);
    #APB_SKEW;
    presetn = 1'b1;
  endtask

  // Frame A holds back most of its rows, so the START of B or the LOAD
  // behind it stays pending across presetn and then rst_n.
  task automatic run_reset_pending();
    logic [31:0] status;
    int polls;
    int a;
    int b;
    for (int n = 0; n < frame_total / 2; n++) begin
      a = 2 * n;
      b = 2 * n + 1;
      write_config(a);
      load_config();
      send_pre(a);
      start_frame();
      expect_frames(a, a);
      wait_beats(3 * frame_word(a, F_ROW_BEATS), 10000);

      write_config(b);
      slave_take_config();
      apb_write(CTRL, frame_word(b, F_BEAT_COUNT) > 0 ? START : LOAD);
      apb_read(STATUS, status);
      if (!status[0])
        fail($sformatf("request %0d behind frame A did not read PENDING", b));
      wait_cycles($urandom_range(100, 30));
      apb_reset_pulse($urandom_range(8, 3));
      apb_read(STATUS, status);
      if (!status[0])
        fail($sformatf("request %0d did not read PENDING after presetn", b));
      repeat ($urandom_range(40)) @(posedge pclk);
      core_reset(10);
      expect_frames(b, b);

      // PENDING clears only with the acknowledge, which starts B or takes the LOAD
      polls = 0;
      do begin
        apb_read(STATUS, status);
        polls++;
        if (polls > 200)
          fail($sformatf("request %0d still PENDING long after the core reset", b));
      end while (status[0]);
      // B waits for its samples, so it is still in progress once the status crossing has run
      repeat (30) @(posedge pclk);
      if (frame_word(b, F_BEAT_COUNT) > 0) begin
        apb_read(STATUS, status);
        if (!status[2] || status[31:16] !== 16'h0)
          fail($sformatf("STATUS 0x%08h: PENDING cleared after the core reset, but frame %0d is not in progress", status, b));
        send_in(b);
        wait_gyro();
        wait_all(20000);
        check_frame(b, 1);
      end else begin
        send_pre(b);
        wait_pose(b);
        wait_status(32'hFFFF_0004, 32'h0, 10, "no frame after the LOAD");
      end
    end
  endtask

  // No read for this long and none outstanding
  task automatic wait_reads_drained(input int quiet);
    int start;
    int reads;
    start = cycle;
    reads = ar_total;
    while (cycle - start < quiet || burst_head != burst_tail) begin
      @(posedge clk);
      if (ar_total != reads) begin
        start = cycle;
        reads = ar_total;
      end
    end
  endtask

  // The slave accepts the planes of A and of the frame queued behind it, and
  // only A's after a LOAD. B's planes lie far from A's, so a late read of A
  // with B's bases falls outside them.
  task automatic run_late_reads();
    logic [31:0] status;
    int a;
    int b;
    bit queued;
    slave_serial = 1'b1;
    slave_latency = 40;
    slave_latency_spread = 120;
    slave_several = 1'b1;
    for (int n = 0; n < frame_total / 2; n++) begin
      a = 2 * n;
      b = 2 * n + 1;
      queued = frame_word(b, F_BEAT_COUNT) > 0;
      write_config(a);
      load_config();
      send_pre(a);
      allowed_count = 0;
      slave_allow_config();
      start_frame();
      expect_frames(a, queued ? b : a);
      wait_beats(2, 20000);
      write_config(b);
      if (queued)
        slave_allow_config();
      apb_write(CTRL, queued ? START : LOAD);
      apb_read(STATUS, status);
      if (!status[0] || !status[2])
        fail($sformatf("STATUS 0x%08h: the request during frame %0d is not PENDING behind it", status, a));
      wait_all(30000);
      wait_reads_drained(1000);
      $display("frame %0d complete, reads drained at cycle %0d, %0d bursts read", queued ? b : a, cycle, burst_head);
      check_frame(queued ? b : a, queued ? b + 1 : a + 1);
    end
  endtask

  // Both resets fall in one instant, and each rises its own number of pclk
  // cycles later.
  task automatic both_resets(input int core_length, input int apb_length);
    @(posedge pclk);
    #APB_SKEW;
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (core_length) @(posedge pclk);
        #APB_SKEW;
        rst_n = 1'b1;
      end
      begin
        repeat (apb_length) @(posedge pclk);
        #APB_SKEW;
        presetn = 1'b1;
      end
    join
  endtask

  task automatic core_reset_pulse(input int length);
    @(posedge pclk);
    #APB_SKEW;
    rst_n = 1'b0;
    repeat (length) @(posedge pclk);
    #APB_SKEW;
    rst_n = 1'b1;
  endtask

  task automatic expect_no_beats();
    expect_index = 0;
    expect_end = 0;
    beat_count = 0;
    ar_count = 0;
    first_ar_cycle = -1;
  endtask

  // No read, no beat and a clear STATUS for this long. Reads start once the
  // status crossing has run after the resets.
  task automatic expect_dropped(input int reads, input int quiet, input string what);
    logic [31:0] status;
    int start;
    bit flagged;
    flagged = 1'b0;
    repeat (30) @(posedge pclk);
    start = cycle;
    while (cycle - start < quiet) begin
      apb_read(STATUS, status);
      if ((status & 32'hFFFF_0005) !== 32'h0 && !flagged) begin
        fail($sformatf("%s: STATUS 0x%08h, PENDING 0, BUSY 0 and FRAME_COUNT 0 expected", what, status));
        flagged = 1'b1;
      end
    end
    if (ar_total != reads || beat_count != 0)
      fail($sformatf("%s: %0d reads and %0d beats after the resets", what, ar_total - reads, beat_count));
    apb_read(STATUS, status);
    $display("%s: STATUS 0x%08h, %0d reads and %0d beats", what, status, ar_total - reads, beat_count);
  endtask

  // A START held by STOP meets both resets at once and must be dropped. The
  // last two tries put the resets at least 12 pclk cycles apart, so each acts
  // alone.
  task automatic run_reset_both();
    string names [8] = '{"a", "b", "c", "d", "e", "f", "g", "h"};
    int core_lengths [6] = '{2, 3, 4, 6, 2, 8};
    int apb_lengths [6] = '{2, 3, 4, 6, 8, 2};
    logic [31:0] status;
    int frame_count;
    int reads;
    int edge_count;
    bit taken;
    string what;
    for (int t = 0; t < 8; t++) begin
      wait_cycles($urandom_range(300, 100));
      what = $sformatf("try %0d (%s)", t, names[t]);
      expect_no_beats();
      write_config(t + 1);
      load_config();
      apb_write(CTRL, STOP);
      repeat (20) @(posedge pclk);

      // START behind STOP
      write_config(0);
      slave_take_config();
      error_count = 0;
      apb_write(CTRL, START | STOP);
      apb_read(STATUS, status);
      if (!status[0])
        fail($sformatf("%s: START behind STOP does not read PENDING", what));
      wait_cycles($urandom_range(300, 100));

      frame_count = 1;
      reads = ar_total;
      if (t < 6) begin
        both_resets(core_lengths[t], apb_lengths[t]);
        expect_dropped(reads, 3000, what);
      end else if (t == 6) begin
        // presetn lets the START run, and rst_n drops its frame at its first
        // read, at least 12 pclk cycles after presetn rose
        expect_frames(0, 0);
        apb_reset_pulse(3);
        edge_count = pclk_edges;
        taken = 1'b0;
        while (ar_total == reads || pclk_edges - edge_count < 12) begin
          apb_read(STATUS, status);
          taken = taken || !status[0];
          if (pclk_edges - edge_count > 200) begin
            fail($sformatf("%s: no read after presetn let the START run", what));
            break;
          end
        end
        $display("%s: first read %0d pclk cycles after presetn rose", what, pclk_edges - edge_count);
        core_reset_pulse(4);
        if (taken) begin
          expect_no_beats();
          expect_dropped(ar_total, 3000, what);
        end else begin
          $display("%s: the acknowledge had not crossed before rst_n, so the START runs again", what);
          expect_frames(0, 0);
          wait_all(10000);
          check_frame(0, 1);
          frame_count = 2;
        end
      end else begin
        // rst_n keeps the request, and presetn lets it run
        expect_frames(0, 0);
        core_reset_pulse(4);
        repeat (12) @(posedge pclk);
        wait_cycles(300);
        if (ar_total != reads || beat_count != 0)
          fail($sformatf("%s: the START ran before STOP fell", what));
        apb_reset_pulse(3);
        wait_all(10000);
        check_frame(0, 1);
        frame_count = 2;
      end

      // the engine still runs a normal frame
      wait_cycles(100);
      run_frame(t + 1, frame_count, 20000);
    end
  endtask

  // Every flop starts at a random value, and nothing may start before a START.
  task automatic run_power_up();
    logic [31:0] status;
    int limit;
    limit = int'($urandom_range(1000, 300));
    while (now_ns() < longint'(limit)) begin
      apb_read(STATUS, status);
      if ((status & 32'hFFFF_0005) !== 32'h0)
        fail($sformatf("STATUS 0x%08h at %0d ns after power-up with no START written", status, now_ns()));
    end
    if (ar_total != 0 || beat_count != 0)
      fail($sformatf("%0d reads and %0d beats after power-up with no START written", ar_total, beat_count));
    run_frame(0, 1, 20000);
  endtask

  // SEQUENCE
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    gyro_data = 64'h0;
    gyro_valid = 1'b0;
    apb_paddr = 12'h0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pwdata = 32'h0;
    apb_pstrb = 4'h0;
    apb_pprot = 3'h0;
    m_axi_arready = 1'b0;
    m_axi_rdata = '0;
    m_axi_rresp = 2'b00;
    m_axi_rlast = 1'b0;
    m_axi_rvalid = 1'b0;
    m_axis_tready = 1'b0;
    run_limit = RUN_LIMIT;
    gyro_head = 0;
    gyro_tail = 0;
    gyro_count_down = 0;
    slave_latency = 150;
    slave_gaps = 1'b0;
    slave_arready_random = 1'b0;
    slave_error_every = 0;
    slave_serial = 1'b0;
    slave_latency_spread = 0;
    slave_several = 1'b0;
    allowed_count = 0;
    idle_held = 1'b0;
    peers_follow_reset = 1'b1;
    burst_head = 0;
    burst_tail = 0;
    burst_beat = 0;
    burst_number = 0;
    ar_count = 0;
    error_count = 0;
    first_ar_cycle = -1;
    sink_mode = 0;
    sink_phase = 0;
    sink_stalling = 1'b0;
    sink_before_hold = 0;
    sink_release = 1'b0;
    apb_owned = 1'b0;
    ar_total = 0;
    expect_index = 0;
    expect_end = 0;
    expect_frame = 0;
    beat_count = 0;
    pixel_count = 0;
    last_beat_cycle = 0;
    held_valid = 1'b0;
    reset_seen = 1'b0;
    quiet_required = 1'b0;
    release_edges = 0;
    ar_held = 1'b0;
    stop_held = 1'b0;
    ready_before = 1'b0;
    taken_before = 1'b0;
    wake_edges = 4;
    wake_gyro = 1'b0;
    apb_reset_edge = 0;
    for (int i = 0; i < 64; i++)
      shadow[i] = 32'h0;

    if (!$value$plusargs("test=%s", test))
      test = "4k120";
    load_case();

    // power-on reset, released apart from any edge
    if (test == "power_up") begin
      #18.0;
      presetn = 1'b1;
      #0.4;
      rst_n = 1'b1;
    end else begin
      #30.3;
      presetn = 1'b1;
      #7.1;
      rst_n = 1'b1;
      wait_cycles(10);
    end

    case (test)
      "idle": run_idle();
      "1080p60": run_1080p60();
      "4k120": run_4k120();
      "edges": begin
        sink_mode = 1;
        run_edges();
      end
      "wrap": begin
        slave_gaps = 1'b1;
        slave_arready_random = 1'b1;
        run_wrap();
      end
      "core_reset": run_core_reset();
      "apb_reset": begin
        sink_mode = 1;
        run_apb_reset();
      end
      "backpressure": begin
        sink_mode = 2;
        run_frames(40000);
      end
      "rotation": run_rotation();
      "errors": run_errors();
      "timeout": run_timeout();
      "regs": run_regs();
      "dt_signed": run_dt_signed();
      "wide_span": run_wide_span();
      "stop_again": run_stop_again();
      "reset_pending": run_reset_pending();
      "late_reads": run_late_reads();
      "reset_both": begin
        run_limit = 4 * RUN_LIMIT;
        run_reset_both();
      end
      "power_up": run_power_up();
      default: fail({"unknown test ", test});
    endcase

    if (test != "idle" && test != "1080p60" && test != "4k120")
      check_no_more_frames();

    wait_cycles(200);
    if (expect_index != expect_end)
      fail($sformatf("%0d expected beats never arrived", expect_end - expect_index));
    if (burst_head != burst_tail)
      fail("reads still outstanding at the end of the run");
    figure("cycles", longint'(cycle));
    $display("BENCH PASS");
    $finish;
  end

endmodule
