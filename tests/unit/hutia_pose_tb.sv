// Random gyro traffic and frames through the pose unit, logged for the model check.
`timescale 1ns/1ps

module hutia_pose_tb;
  import hutia_pkg::*;

  localparam int MODE_NORMAL = 0;          // a sample every 80 to 500 cycles
  localparam int MODE_BURST = 1;           // back-to-back samples
  localparam int MODE_SILENT = 2;          // no samples, rows go out by local time
  localparam int MODE_GARBAGE = 3;         // timestamps that jump anywhere

  localparam int FRAME_LIMIT = 400_000;    // cycles
  localparam int SILENCE_AFTER = 30_000;   // cycles into a frame

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #0.5 clk = ~clk;

  // DEVICE
  config_t     configuration;
  logic        frame_start = 1'b0;
  logic        stop = 1'b0;
  logic        frame_done = 1'b0;
  logic        read_error = 1'b0;
  logic [63:0] gyro_data;
  logic        gyro_valid = 1'b0;
  logic        gyro_ready;
  logic        row_valid;
  logic        row_ready = 1'b0;
  logic [11:0] row_index;
  logic        row_chroma;
  logic        row_first;
  logic        row_last;
  logic [23:0] row_q [4];
  logic        frame_ready;
  logic [15:0] frame_count;
  logic        busy;
  logic        history_miss;
  logic        gyro_timeout;
  logic        read_error_flag;
  logic [23:0] pose [4];
  logic [15:0] newest_ts;

  hutia_pose dut (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (1'b0),
    .configuration  (configuration),
    .frame_start    (frame_start),
    .stop           (stop),
    .gyro_data      (gyro_data),
    .gyro_valid     (gyro_valid),
    .gyro_ready     (gyro_ready),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_index      (row_index),
    .row_chroma     (row_chroma),
    .row_first      (row_first),
    .row_last       (row_last),
    .row_q_w        (row_q[0]),
    .row_q_x        (row_q[1]),
    .row_q_y        (row_q[2]),
    .row_q_z        (row_q[3]),
    .frame_done     (frame_done),
    .read_error     (read_error),
    .frame_ready    (frame_ready),
    .frame_count    (frame_count),
    .busy           (busy),
    .history_miss   (history_miss),
    .gyro_timeout   (gyro_timeout),
    .read_error_flag(read_error_flag),
    .pose_w         (pose[0]),
    .pose_x         (pose[1]),
    .pose_y         (pose[2]),
    .pose_z         (pose[3]),
    .newest_ts      (newest_ts)
  );

  // BENCH STATE
  int     events;
  longint cycle = 0;
  int     gyro_mode = MODE_NORMAL;
  bit     hold_gyro = 1'b0;
  int     gyro_ts = 0;
  int     rate_limit = 32767;
  int     ready_percent = 80;
  int     frames = 100;
  int     samples = 0;
  int     rows = 0;
  int     errors = 0;
  bit     frame_running = 1'b0;
  bit     stop_allowed = 1'b0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // Inputs change 0.1 ns after the edge so that the gated clocks inside the
  // unit never race the bench.
  always @(posedge clk)
    row_ready <= #0.1 $urandom_range(0, 99) < ready_percent;

  // MONITOR
  // A row is logged in the cycle its job first shows valid. A sample taken at
  // the same edge is logged after it, because the row could not have used it.
  logic         row_seen = 1'b0;
  logic [107:0] job_seen;
  logic [107:0] job_now;

  assign job_now = {row_index, row_chroma, row_first, row_last, row_q[0], row_q[1], row_q[2], row_q[3]};

  always @(posedge clk) begin
    if (reset_n) begin
      if (row_valid && !row_seen) begin
        $fdisplay(events, "R %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", cycle,
                  row_index, row_chroma, row_first, row_last,
                  $signed(row_q[0]), $signed(row_q[1]), $signed(row_q[2]), $signed(row_q[3]),
                  $signed(pose[0]), $signed(pose[1]), $signed(pose[2]), $signed(pose[3]), newest_ts);
        rows++;
        job_seen <= job_now;
      end else if (row_valid && job_seen != job_now) begin
        $display("ERROR: row job changed while valid at cycle %0d", cycle);
        errors++;
      end
      if (gyro_valid && gyro_ready) begin
        $fdisplay(events, "S %0d %0d %0d %0d %0d", cycle, $signed(gyro_data[15:0]),
                  $signed(gyro_data[31:16]), $signed(gyro_data[47:32]), gyro_data[63:48]);
        samples++;
      end
      if (read_error)
        $fdisplay(events, "E %0d", cycle);
      if (frame_done)
        $fdisplay(events, "D %0d", cycle);
    end
    row_seen <= row_valid && !(row_ready && reset_n);
  end

  // CLOCK GATE CHECKS
  // The register gates and the control flops hang under the unit gate, so
  // none of them may need an edge in a cycle where it is off. The bench reads
  // the gate enables inside the unit because no port shows them.
  logic register_gates_on;
  logic control_changes;
  logic unit_gate_on;
  logic unit_has_work;
  logic unit_had_work = 1'b0;
  int   samples_held = 0;
  int   unit_off_in_frame = 0;
  int   unit_on_cycles = 0;

  assign unit_gate_on = dut.unit_gate.enable;
  assign register_gates_on = dut.datapath_gate.enable || dut.history_gate.enable || dut.newest_gate.enable
                             || dut.frame_gate.enable || dut.job_gate.enable || dut.divider_gate.enable
                             || dut.entry_a_gate.enable || dut.entry_b_gate.enable || dut.acc_gate.enable
                             || dut.k_gate.enable || dut.f_gate.enable
                             || dut.gen_increment[0].h_gate.enable || dut.gen_increment[1].h_gate.enable
                             || dut.gen_increment[2].h_gate.enable
                             || dut.gen_component[0].p_gate.enable || dut.gen_component[1].p_gate.enable
                             || dut.gen_component[2].p_gate.enable || dut.gen_component[3].p_gate.enable
                             || dut.gen_component[0].q_gate.enable || dut.gen_component[1].q_gate.enable
                             || dut.gen_component[2].q_gate.enable || dut.gen_component[3].q_gate.enable
                             || dut.gen_component[0].row_gate.enable || dut.gen_component[1].row_gate.enable
                             || dut.gen_component[2].row_gate.enable || dut.gen_component[3].row_gate.enable;
  assign control_changes = dut.state_next != dut.state || dut.state == dut.S_EMIT || (row_valid && row_ready);
  // A row that the registered leads release while the flags settle counts as
  // pending, as the flags would show it a cycle later.
  assign unit_has_work = dut.state != dut.S_IDLE || row_valid || dut.row_pending || dut.ingress_valid
                         || (dut.release_settling && dut.release_due)
                         || frame_start || frame_done || read_error
                         || dut.start_event || dut.done_event || dut.error_event;

  always @(posedge clk) begin
    if (!reset_n) begin
      samples_held <= 0;
    end else begin
      if (!unit_gate_on && register_gates_on) begin
        $display("ERROR: a register gate is enabled under the closed unit gate at cycle %0d", cycle);
        errors++;
      end
      if (!unit_gate_on && control_changes) begin
        $display("ERROR: the sequencer or the row handshake moves under the closed unit gate at cycle %0d", cycle);
        errors++;
      end
      // With no work in this cycle or the one before, the unit gate must be off.
      if (unit_gate_on && !unit_has_work && !unit_had_work) begin
        $display("ERROR: the unit gate is on without work at cycle %0d", cycle);
        errors++;
      end
      if (gyro_valid && gyro_ready && samples_held != 0) begin
        $display("ERROR: sample taken at cycle %0d while %0d taken samples were not yet integrated", cycle, samples_held);
        errors++;
      end
      samples_held <= samples_held + int'(gyro_valid && gyro_ready) - int'(dut.push);
      if (busy && !unit_gate_on)
        unit_off_in_frame++;
      if (unit_gate_on)
        unit_on_cycles++;
    end
    unit_had_work <= unit_has_work;
  end

  // GYRO SENDER
  function automatic logic [15:0] rate();
    rate = 16'($urandom_range(0, 2 * rate_limit)) - 16'(rate_limit);
  endfunction

  initial begin
    int gap;
    gyro_data = '0;
    forever begin
      case (gyro_mode)
        MODE_NORMAL:  gap = $urandom_range(80, 500);
        MODE_BURST:   gap = $urandom_range(0, 4);
        MODE_GARBAGE: gap = $urandom_range(0, 300);
        default:      gap = 50;
      endcase
      repeat (gap)
        @(posedge clk);
      if (gyro_mode == MODE_SILENT || hold_gyro)
        continue;
      case (gyro_mode)
        MODE_NORMAL: gyro_ts = gyro_ts + $urandom_range(1, 6);
        MODE_BURST:  gyro_ts = gyro_ts + $urandom_range(0, 2);
        default:     gyro_ts = $urandom_range(0, 3) == 0 ? $urandom_range(0, 65535) : gyro_ts + $urandom_range(0, 12) - 6;
      endcase
      gyro_ts = gyro_ts & 16'hFFFF;
      #0.1;
      gyro_valid = 1'b1;
      gyro_data = {gyro_ts[15:0], rate(), rate(), rate()};
      @(posedge clk);
      while (!(gyro_ready && reset_n))
        @(posedge clk);
      #0.1;
      gyro_valid = 1'b0;
      gyro_data = 'x;
    end
  end

  // STOP AND READ ERRORS
  initial begin
    forever begin
      repeat ($urandom_range(50, 3000))
        @(posedge clk);
      #0.1;
      if (frame_running && stop_allowed && !stop) begin
        stop = 1'b1;
        $fdisplay(events, "T %0d 1", cycle + 1);
      end else if (stop) begin
        stop = 1'b0;
        $fdisplay(events, "T %0d 0", cycle + 1);
      end
    end
  end

  initial begin
    forever begin
      @(posedge clk);
      #0.1;
      read_error = frame_running && $urandom_range(0, 20000) == 0;
    end
  end

  // FRAME SETUP
  // Scenario 0 follows the gyro, 1 sets row times before the history, 2 has a
  // silent gyro with a short timeout, and 3 mixes bursts or jumping
  // timestamps with random row times. The configuration changes only while
  // the unit integrates nothing, because the gain is read during integration.
  task automatic configure(input int scenario);
    int lead;
    int ready_edges;
    hold_gyro = 1'b1;
    // The bench reads gyro_ready as it was before the edge, so a sample taken
    // at the last edge is only ruled out once ready is seen at two edges.
    ready_edges = 0;
    while (ready_edges < 2) begin
      @(posedge clk);
      ready_edges = gyro_valid || !gyro_ready ? 0 : ready_edges + 1;
    end
    #0.1;
    configuration.gyro_gain = $urandom_range(0, 3) == 0 ? 23'h7FFFFF : 23'($urandom_range(0, 23'h7FFFFF));
    if ($urandom_range(0, 3) == 0)
      configuration.gyro_gain = 23'($urandom_range(0, 4000));
    configuration.out_height = 12'(2 * $urandom_range(1, 12));
    configuration.tline = $urandom_range(32'h1000, 32'h40000);
    configuration.margin = 16'($urandom_range(0, 30));
    configuration.timeout = 32'hFFFFFFFF;
    configuration.tick_cycles = 16'($urandom_range(0, 80));
    lead = $urandom_range(0, 50) - 40;
    case (scenario)
      1: lead = -$urandom_range(150, 3000);
      2: begin
        configuration.timeout = $urandom_range(0, 4) == 0 ? 0 : $urandom_range(100, 3000);
        lead = $urandom_range(0, 20);
      end
      3: begin
        configuration.timeout = $urandom_range(200, 6000);
        lead = $urandom_range(0, 30300) - 30000;
      end
      default: ;
    endcase
    // A silent gyro leaves the local time to start from the newest sample.
    configuration.t0 = {16'((scenario == 2 ? int'(newest_ts) : gyro_ts) + lead), 16'($urandom)};
    rate_limit = $urandom_range(0, 1) ? 32767 : $urandom_range(0, 400);
    $fdisplay(events, "C %0d %0d %0d %0d %0d %0d %0d %0d", cycle + 1, configuration.gyro_gain,
              configuration.t0, configuration.tline, configuration.margin, configuration.timeout,
              configuration.tick_cycles, configuration.out_height);
    @(posedge clk);
    hold_gyro = 1'b0;
  endtask

  task automatic core_reset();
    #0.1;
    reset_n = 1'b0;
    $fdisplay(events, "X %0d", cycle + 1);
    repeat ($urandom_range(2, 6))
      @(posedge clk);
    #0.1;
    reset_n = 1'b1;
    $fdisplay(events, "Y %0d", cycle + 1);
  endtask

  // FRAMES
  initial begin
    string  path;
    int     scenario;
    longint frame_begin;

    if (!$value$plusargs("events=%s", path))
      $fatal(1, "UNIT FAIL: no +events= file");
    if (!$value$plusargs("frames=%d", frames))
      frames = 100;
    events = $fopen(path, "w");
    if (events == 0)
      $fatal(1, "UNIT FAIL: cannot write %s", path);
    configuration = '0;
    configuration.timeout = 32'hFFFFFFFF;
    configuration.tick_cycles = 16'd1000;
    $fdisplay(events, "X 0");
    repeat (5)
      @(posedge clk);
    #0.1;
    reset_n = 1'b1;
    $fdisplay(events, "Y %0d", cycle + 1);

    for (int frame = 0; frame < frames; frame++) begin
      scenario = $urandom_range(0, 9);
      scenario = scenario < 5 ? 0 : scenario < 6 ? 1 : scenario < 8 ? 2 : 3;
      // every 17th frame follows a core reset with an empty history
      if (frame % 17 == 5) begin
        gyro_mode = MODE_SILENT;
        repeat (600)
          @(posedge clk);
        core_reset();
        gyro_ts = 0;
        scenario = 2;
      end
      if ($urandom_range(0, 7) == 0)
        gyro_ts = 65535 - $urandom_range(0, 60);
      configure(scenario);
      case (scenario)
        2: gyro_mode = MODE_SILENT;
        3: gyro_mode = $urandom_range(0, 1) ? MODE_BURST : MODE_GARBAGE;
        default: gyro_mode = MODE_NORMAL;
      endcase
      ready_percent = $urandom_range(5, 100);
      stop_allowed = $urandom_range(0, 3) == 0;

      while (!frame_ready)
        @(posedge clk);
      #0.1;
      frame_start = 1'b1;
      frame_running = 1'b1;
      $fdisplay(events, "B %0d", cycle + 1);
      @(posedge clk);
      #0.1;
      frame_start = 1'b0;
      frame_begin = cycle;
      forever begin
        @(posedge clk);
        if (row_valid && row_ready && row_last)
          break;
        // rows ahead of a gyro that never catches up go out by local time
        if (cycle - frame_begin == SILENCE_AFTER)
          gyro_mode = MODE_SILENT;
        if (cycle - frame_begin > FRAME_LIMIT)
          $fatal(1, "UNIT FAIL: frame %0d did not finish", frame);
      end

      repeat ($urandom_range(0, 300))
        @(posedge clk);
      #0.1;
      frame_done = 1'b1;
      @(posedge clk);
      #0.1;
      frame_done = 1'b0;
      frame_running = 1'b0;
      stop = 1'b0;
      $fdisplay(events, "T %0d 0", cycle + 1);
      @(posedge clk);
      @(posedge clk);
      $fdisplay(events, "F %0d %0d %0d %0d %0d %0d %0d", cycle, frame_count, busy, frame_ready,
                history_miss, gyro_timeout, read_error_flag);
      gyro_mode = MODE_NORMAL;
    end

    $fdisplay(events, "Z %0d", cycle);
    $fclose(events);
    $display("pose: %0d frames, %0d samples, %0d rows, %0d bench errors", frames, samples, rows, errors);
    $display("pose: unit gate on in %0d of %0d cycles, off in %0d cycles of running frames",
             unit_on_cycles, cycle, unit_off_in_frame);
    if (unit_off_in_frame == 0) begin
      $display("ERROR: the unit gate never closed inside a frame");
      errors++;
    end
    if (errors != 0)
      $fatal(1, "UNIT FAIL");
    $display("UNIT RUN DONE");
    $finish;
  end

endmodule
