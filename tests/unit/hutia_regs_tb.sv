// Unit bench for hutia_regs: register map, requests, status and both resets at every handshake phase.
`timescale 1ps/1ps

module hutia_regs_tb;
  import hutia_pkg::*;

  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  logic core_reset_n, apb_reset_n;
  logic [11:0] paddr = 0;
  logic psel = 0, penable = 0, pwrite = 0;
  logic [31:0] pwdata = 0;
  logic [3:0] pstrb = 4'hF;
  logic [31:0] prdata;
  logic pready, pslverr;
  logic frame_ready = 0;
  status_t status = '0;
  config_t configuration;
  logic frame_start, stop;

  logic [43:0] writes_a [25];
  logic [43:0] writes_b [25];
  logic [523:0] words [1];
  config_t config_a, config_b, config_default;
  int errors = 0;
  int frame_starts = 0;
  logic [31:0] read_data;
  logic read_error;

  always #500 clk = ~clk;
  initial begin
    #1370;
    forever #2500 pclk = ~pclk;
  end

  hutia_reset_sync core_sync (.clk(clk), .async_reset_n(rst_n), .test_mode(1'b0), .reset_n(core_reset_n));
  hutia_reset_sync apb_sync (.clk(pclk), .async_reset_n(presetn), .test_mode(1'b0), .reset_n(apb_reset_n));

  hutia_regs #(.LANES(2)) dut (.pclk, .apb_reset_n, .apb_paddr(paddr), .apb_psel(psel), .apb_penable(penable),
    .apb_pwrite(pwrite), .apb_pwdata(pwdata), .apb_pstrb(pstrb), .apb_pprot(3'b0), .apb_prdata(prdata),
    .apb_pready(pready), .apb_pslverr(pslverr), .clk, .reset_n(core_reset_n), .scan_en(1'b0), .frame_ready,
    .status, .configuration, .frame_start, .stop);

  task automatic fail(string text);
    errors++;
    if (errors < 20) $display("ERROR t=%0t %s", $time, text);
  endtask

  always @(posedge clk)
    if (frame_start)
      frame_starts++;

  // A synchronizer that resolves late takes a new level one edge later. The
  // first stage of the stop synchronizer keeps its old value over one edge.
  logic late_stop = 0;
  int   starts_before;

  always @(dut.stop_bit) begin
    if (late_stop) begin
      force dut.stop_sync.stage1 = !dut.stop_bit;
      @(posedge clk);
      #1;
      release dut.stop_sync.stage1;
    end
  end

  // CORE MODEL FOR IDLE
  // Reads issue while the core copy of stop is 0 and are outstanding for
  // READ_CYCLES after the last one. The idle flag is a register behind stop
  // that needs stop on two edges, as in the core.
  localparam int READ_CYCLES = 400;
  logic core_model = 0;
  logic model_stop_before = 1;
  int   reads_left = 0;

  always @(posedge clk) begin
    if (core_model) begin
      if (!stop)
        reads_left <= READ_CYCLES;
      else if (reads_left != 0)
        reads_left <= reads_left - 1;
      model_stop_before <= stop;
      status.idle <= stop && model_stop_before && reads_left == 0;
    end
  end

  task automatic wait_idle(int limit = 200);
    int count = 0;
    do begin
      transfer(0, 12'h004, 0);
      if (read_data[1] && reads_left != 0)
        fail($sformatf("IDLE read 1 with reads outstanding for %0d cycles", reads_left));
      count++;
    end while (!read_data[1] && count < limit);
    if (!read_data[1]) fail("IDLE never set");
  endtask

  initial begin
    #200ms;
    $display("ERROR watchdog");
    $display("UNIT FAIL");
    $finish;
  end

  // NO TRANSFER DURING APB RESET
  always @(negedge pclk)
    if (!apb_reset_n && pready)
      fail("pready during APB reset");

  // APB MASTER
  // Signals change on the falling edge and pready is sampled just before the rising edge.
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          input logic [3:0] strobe = 4'hF);
    int guard = 0;
    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    pstrb = strobe;
    @(negedge pclk);
    penable = 1;
    #2499;
    while (!pready && guard < 1000) begin
      #1;
      @(negedge pclk);
      #2499;
      guard++;
    end
    if (!pready) fail("transfer never completed");
    read_data = prdata;
    read_error = pslverr;
    @(posedge pclk);
    #1;
    psel = 0;
    penable = 0;
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    transfer(1, address, data, strobe);
    if (read_error) fail($sformatf("write %h errored", address));
  endtask

  task automatic write_error(input logic [11:0] address, input logic [31:0] data);
    transfer(1, address, data);
    if (!read_error) fail($sformatf("write %h did not error", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] want, input logic want_error = 0);
    transfer(0, address, 32'h0);
    if (read_error !== want_error || read_data !== want)
      fail($sformatf("read %h got %h/%0d want %h/%0d", address, read_data, read_error, want, want_error));
  endtask

  task automatic program_registers(input logic [43:0] table_words [25]);
    for (int i = 0; i < 25; i++)
      write_ok(table_words[i][43:32], table_words[i][31:0]);
  endtask

  task automatic wait_not_pending(int limit = 200);
    int count = 0;
    do begin
      transfer(0, 12'h004, 0);
      count++;
    end while (read_data[0] && count < limit);
    if (read_data[0]) fail("PENDING never cleared");
  endtask

  task automatic core_reset(int length_ps);
    rst_n = 0;
    #(length_ps);
    rst_n = 1;
  endtask

  initial begin
    $readmemh("regs_a_writes.hex", writes_a);
    $readmemh("regs_b_writes.hex", writes_b);
    $readmemh("regs_a_config.hex", words);
    config_a = words[0][522:0];
    $readmemh("regs_b_config.hex", words);
    config_b = words[0][522:0];
    $readmemh("regs_default_config.hex", words);
    config_default = words[0][522:0];

    #20000;
    rst_n = 1;
    presetn = 1;
    #20000;

    // RESET VALUES
    if (configuration !== config_default) fail("core copy is not at reset values");
    expect_read(12'h000, 0);
    expect_read(12'h004, 0);
    expect_read(12'h04C, 32'hFFFF_FFFF);
    expect_read(12'h050, 32'd1000);
    expect_read(12'h060, 32'h0040_0000);
    expect_read(12'h010, 0);
    expect_read(12'h0A4, 32'h4845_0002);
    expect_read(12'h090, 0);

    // ERRORS
    expect_read(12'h008, 0, 1);
    expect_read(12'h034, 0, 1);
    expect_read(12'h0A8, 0, 1);
    expect_read(12'hFFC, 0, 1);
    write_error(12'h004, 32'hFFFF_FFFF);
    write_error(12'h0A4, 32'h1);
    write_error(12'h090, 32'h1);
    write_error(12'h008, 32'h1);
    expect_read(12'h0A4, 32'h4845_0002);
    expect_read(12'h000, 0);

    // PROGRAM AND READ BACK
    program_registers(writes_a);
    for (int i = 0; i < 25; i++)
      expect_read(writes_a[i][43:32], writes_a[i][31:0]);
    expect_read(12'h010, 32'h0000_0F00);
    write_ok(12'h010, 32'hFFFF_FFFF);
    expect_read(12'h010, 32'h0000_1FFF);
    write_ok(12'h020, 32'hFFFF_FFFF);
    expect_read(12'h020, 32'hFFFF_FFC0);
    write_ok(12'h030, 32'hFFFF_FFFF);
    expect_read(12'h030, 32'h000F_FFC0);
    program_registers(writes_a);

    // BYTE STROBES
    write_ok(12'h040, 32'h1122_3344, 4'b0101);
    expect_read(12'h040, {8'h89, 8'h22, 8'hCD, 8'h44});
    write_ok(12'h040, 32'hAABB_CCDD, 4'b1010);
    expect_read(12'h040, 32'hAA22_CC44);
    write_ok(12'h040, 32'h0, 4'b0000);
    expect_read(12'h040, 32'hAA22_CC44);
    program_registers(writes_a);

    // LOAD WAITS FOR THE END OF A FRAME
    write_ok(12'h000, 32'h4);
    transfer(0, 12'h004, 0);
    if (!read_data[0]) fail("PENDING not set by LOAD");
    #100000;
    transfer(0, 12'h004, 0);
    if (!read_data[0]) fail("LOAD taken during a frame");
    if (configuration !== config_default) fail("LOAD copied during a frame");
    frame_ready = 1;
    wait_not_pending();
    frame_ready = 0;
    if (configuration !== config_a) fail("LOAD did not copy the configuration");
    if (frame_starts != 0) fail("LOAD started a frame");
    expect_read(12'h000, 0);

    // START WAITS FOR FRAME_READY, LATER WRITES STAY OUT
    program_registers(writes_b);
    write_ok(12'h000, 32'h1);
    write_error(12'h000, 32'h1);
    write_error(12'h000, 32'h4);
    write_ok(12'h010, 32'h60);
    #200000;
    transfer(0, 12'h004, 0);
    if (!read_data[0]) fail("PENDING cleared without frame_ready");
    if (configuration !== config_a || frame_starts != 0) fail("START taken without frame_ready");
    frame_ready = 1;
    wait_not_pending();
    if (configuration !== config_b) fail("START did not copy the held configuration");
    if (frame_starts != 1) fail($sformatf("%0d frame_start pulses", frame_starts));
    frame_ready = 0;

    // STOP
    write_ok(12'h000, 32'h2);
    expect_read(12'h000, 32'h2);
    #5000;
    if (!stop) fail("stop did not cross");
    program_registers(writes_a);
    frame_ready = 1;
    write_ok(12'h000, 32'h3);
    #100000;
    if (frame_starts != 1 || configuration !== config_b) fail("START taken while stopped");
    write_ok(12'h000, 32'h0);
    wait_not_pending();
    if (frame_starts != 2 || configuration !== config_a) fail("START not taken after STOP fell");
    if (stop) fail("stop did not fall");

    // START AND LOAD TOGETHER ACT AS START
    frame_ready = 0;
    program_registers(writes_b);
    write_ok(12'h000, 32'h5);
    #100000;
    if (configuration !== config_a) fail("START with LOAD acted as LOAD");
    frame_ready = 1;
    wait_not_pending();
    if (frame_starts != 3 || configuration !== config_b) fail("START with LOAD not taken as START");

    // STATUS CROSSING
    status = '{frame_count: 16'hBEEF, busy: 1, idle: 0, history_miss: 1, gyro_timeout: 0, read_error: 1,
               pose_w: 24'h123456, pose_x: 24'h800001, pose_y: 24'h7FFFFF, pose_z: 24'hABCDEF, newest_ts: 16'hCAFE};
    #200000;
    expect_read(12'h004, 32'hBEEF_0000 | 32'b101100);
    expect_read(12'h090, 32'h0012_3456);
    expect_read(12'h094, 32'h0080_0001);
    expect_read(12'h098, 32'h007F_FFFF);
    expect_read(12'h09C, 32'h00AB_CDEF);
    expect_read(12'h0A0, 32'h0000_CAFE);
    status = '{frame_count: 16'h0001, busy: 0, idle: 1, history_miss: 0, gyro_timeout: 1, read_error: 0,
               pose_w: 24'h400000, pose_x: 0, pose_y: 0, pose_z: 24'h000001, newest_ts: 16'h0001};
    #200000;
    expect_read(12'h004, 32'h0001_0000 | 32'b010010);
    expect_read(12'h09C, 32'h0000_0001);

    // STATUS CROSSING RESUMES AFTER SHORT CORE RESETS
    for (int length = 1; length < 12; length++) begin
      core_reset(length * 700);
      status.frame_count = 16'(length);
      #150000;
      expect_read(12'h004, {16'(length), 16'b010010});
    end

    // CORE RESET WITH A START PENDING
    frame_ready = 0;
    program_registers(writes_a);
    write_ok(12'h000, 32'h1);
    #50000;
    core_reset(20000);
    #5000;
    if (configuration !== config_default) fail("core reset did not restore the core copy");
    frame_ready = 1;
    wait_not_pending();
    if (configuration !== config_a || frame_starts != 4) fail("pending START not taken again after core reset");

    // CORE RESET AT EVERY POINT OF A LOAD HANDSHAKE
    frame_ready = 1;
    for (int offset = 0; offset < 60; offset++) begin
      program_registers(offset % 2 ? writes_a : writes_b);
      fork
        write_ok(12'h000, 32'h4);
        begin
          @(negedge pclk);
          #(offset * 700);
          core_reset(1500 + 500 * (offset % 7));
        end
      join
      wait_not_pending();
      #30000;
      if (configuration !== (offset % 2 ? config_a : config_b) && configuration !== config_default)
        fail($sformatf("core copy torn after core reset at offset %0d", offset));
      // a new LOAD always lands
      write_ok(12'h000, 32'h4);
      wait_not_pending();
      if (configuration !== (offset % 2 ? config_a : config_b)) fail($sformatf("LOAD lost after core reset at offset %0d", offset));
    end
    frame_starts = 0;

    // APB RESET AT EVERY POINT OF A START HANDSHAKE
    // START and STOP together, so the core holds the START until the reset clears STOP
    for (int offset = 0; offset < 60; offset++) begin
      config_t previous_config;
      int starts_before;
      program_registers(offset % 2 ? writes_a : writes_b);
      previous_config = configuration;
      starts_before = frame_starts;
      frame_ready = 1;
      fork
        write_ok(12'h000, 32'h3);
        begin
          @(negedge pclk);
          #(offset * 700);
          presetn = 0;
          #(3000 + 1000 * (offset % 5));
          presetn = 1;
        end
      join
      if (!apb_reset_n)
        @(posedge apb_reset_n);
      expect_read(12'h04C, 32'hFFFF_FFFF);
      expect_read(12'h010, 32'h0);
      // a write stalled across the reset lands after it and sets STOP again
      transfer(0, 12'h000, 0);
      if (read_data[1]) begin
        write_ok(12'h000, 32'h0);
      end else begin
        #3000;
        if (stop) fail("stop survived the APB reset");
      end
      // a START stalled across the reset completes after it with reset values
      wait_not_pending();
      if (frame_starts != starts_before + 1)
        fail($sformatf("%0d frame starts after APB reset at offset %0d", frame_starts - starts_before, offset));
      if (configuration !== (offset % 2 ? config_a : config_b) && configuration !== config_default)
        fail($sformatf("core copy wrong after APB reset at offset %0d", offset));
      wait_not_pending();
      write_ok(12'h000, 32'h4);
      wait_not_pending();
      if (configuration !== config_default) fail($sformatf("LOAD after APB reset at offset %0d did not land", offset));
    end

    // APB RESET WITH A START WAITING FOR THE FRAME
    frame_ready = 0;
    program_registers(writes_b);
    write_ok(12'h000, 32'h1);
    #30000;
    presetn = 0;
    #10000;
    presetn = 1;
    #30000;
    transfer(0, 12'h004, 0);
    if (!read_data[0]) fail("PENDING clear while the core holds a START");
    write_error(12'h000, 32'h4);
    expect_read(12'h010, 32'h0);
    frame_ready = 1;
    wait_not_pending();
    if (configuration !== config_b || frame_starts != 61) fail("START held by the core lost by an APB reset");

    // FIRST CYCLE AFTER AN APB RESET
    program_registers(writes_a);
    presetn = 0;
    #12000;
    presetn = 1;
    @(posedge apb_reset_n);
    write_ok(12'h010, 32'h0000_0C00);
    expect_read(12'h010, 32'h0000_0C00);
    expect_read(12'h014, 32'h0);

    // A TRANSFER STARTED DURING AN APB RESET WAITS FOR THE RELEASE
    program_registers(writes_a);
    fork
      begin
        presetn = 0;
        #40000;
        presetn = 1;
      end
      begin
        #7000;
        expect_read(12'h04C, 32'hFFFF_FFFF);
        if (!apb_reset_n) fail("transfer completed during reset");
      end
    join

    // START AND STOP TOGETHER WITH A LATE STOP SYNCHRONIZER
    frame_ready = 1;
    write_ok(12'h000, 32'h0);
    wait_not_pending();
    starts_before = frame_starts;
    late_stop = 1;
    write_ok(12'h000, 32'h3);
    late_stop = 0;
    #100000;
    if (frame_starts != starts_before) fail("START taken beside a STOP that crossed a cycle late");
    write_ok(12'h000, 32'h0);
    wait_not_pending();
    if (frame_starts != starts_before + 1) fail("START not taken after STOP fell");

    // IDLE AFTER A SHORT STOP RELEASE
    // STOP falls for 2 to 8 pclk cycles at several phases of the status
    // crossing, and every other group with a late stop synchronizer
    frame_ready = 0;
    core_model = 1;
    write_ok(12'h000, 32'h2);
    wait_idle();
    for (int trial = 0; trial < 70; trial++) begin
      #((trial / 7) * 1100);
      late_stop = trial / 7 % 2;
      write_ok(12'h000, 32'h0);
      repeat (trial % 7) @(posedge pclk);
      write_ok(12'h000, 32'h2);
      late_stop = 0;
      wait_idle();
    end
    core_model = 0;
    write_ok(12'h000, 32'h0);

    // APB RESET, THEN CORE RESET, WITH A REQUEST THE CORE HAS TAKEN
    // The core holds the request while a frame runs. The core reset follows
    // the release of presetn by 0 to 40 pclk cycles, both before the acknowledge.
    for (int trial = 0; trial < 36; trial++) begin
      logic load;
      int   gap;
      load = trial % 2;
      gap = trial < 12 ? trial / 2 : (trial - 12) * 40 / 23;
      frame_ready = 0;
      program_registers(load ? writes_a : writes_b);
      starts_before = frame_starts;
      write_ok(12'h000, load ? 32'h4 : 32'h1);
      repeat (30 + 35 * (trial % 3)) @(posedge clk);
      presetn = 0;
      #(10000 + 2700 * (trial % 4));
      presetn = 1;
      if (gap == 0)
        core_reset(2000 + 700 * (trial % 5));
      if (!apb_reset_n)
        @(posedge apb_reset_n);
      transfer(0, 12'h004, 0);
      if (!read_data[0]) fail($sformatf("PENDING clear after the APB reset, trial %0d", trial));
      if (gap != 0) begin
        repeat (gap) @(posedge pclk);
        core_reset(2000 + 700 * (trial % 5));
      end
      #60000;
      transfer(0, 12'h004, 0);
      if (!read_data[0]) fail($sformatf("PENDING clear before the core took the request again, trial %0d", trial));
      if (configuration !== config_default) fail($sformatf("core copy not reset, trial %0d", trial));
      frame_ready = 1;
      wait_not_pending();
      if (configuration !== (load ? config_a : config_b))
        fail($sformatf("request lost by APB and core resets, trial %0d", trial));
      if (frame_starts != starts_before + (load ? 0 : 1))
        fail($sformatf("%0d frame starts after APB and core resets, trial %0d", frame_starts - starts_before, trial));
    end

    // CORE RESET, THEN APB RESET
    for (int trial = 0; trial < 12; trial++) begin
      frame_ready = 0;
      program_registers(trial % 2 ? writes_a : writes_b);
      starts_before = frame_starts;
      write_ok(12'h000, 32'h1);
      #30000;
      core_reset(3000);
      repeat (5 + 3 * trial) @(posedge pclk);
      presetn = 0;
      #10000;
      presetn = 1;
      if (!apb_reset_n)
        @(posedge apb_reset_n);
      #60000;
      transfer(0, 12'h004, 0);
      if (!read_data[0]) fail($sformatf("PENDING clear after core and APB resets, trial %0d", trial));
      frame_ready = 1;
      wait_not_pending();
      if (configuration !== (trial % 2 ? config_a : config_b) || frame_starts != starts_before + 1)
        fail($sformatf("START lost by core and APB resets, trial %0d", trial));
    end

    // BOTH RESETS TOGETHER
    frame_ready = 0;
    program_registers(writes_b);
    starts_before = frame_starts;
    write_ok(12'h000, 32'h1);
    #30000;
    rst_n = 0;
    presetn = 0;
    #30000;
    rst_n = 1;
    presetn = 1;
    @(posedge apb_reset_n);
    #60000;
    transfer(0, 12'h004, 0);
    if (read_data[0]) fail("PENDING set after both resets together");
    frame_ready = 1;
    #60000;
    if (frame_starts != starts_before || configuration !== config_default)
      fail("request survived both resets together");
    write_ok(12'h000, 32'h1);
    wait_not_pending();
    if (frame_starts != starts_before + 1) fail("START after both resets not taken");

    $display("regs: %0d frame starts, %0d errors", frame_starts, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end
endmodule
