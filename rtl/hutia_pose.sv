// Gyro integration, pose history, row release and row pose interpolation.
module hutia_pose
  import hutia_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t     configuration,       // frame timing and gyro fields only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        frame_start,
  input  logic        stop,
  input  logic [63:0] gyro_data,
  input  logic        gyro_valid,
  output logic        gyro_ready,
  output logic        row_valid,
  input  logic        row_ready,
  output logic [11:0] row_index,
  output logic        row_chroma,
  output logic        row_first,
  output logic        row_last,
  output logic [23:0] row_q_w,
  output logic [23:0] row_q_x,
  output logic [23:0] row_q_y,
  output logic [23:0] row_q_z,
  input  logic        frame_done,
  input  logic        read_error,
  output logic        frame_ready,
  output logic [15:0] frame_count,
  output logic        busy,
  output logic        history_miss,
  output logic        gyro_timeout,
  output logic        read_error_flag,
  output logic [23:0] pose_w,
  output logic [23:0] pose_x,
  output logic [23:0] pose_y,
  output logic [23:0] pose_z,
  output logic [15:0] newest_ts
);

  localparam int LATENCY = 5;
  localparam int DEPTH = 32;
  localparam logic [5:0] ROW_PROGRAM = 6'd24;
  localparam logic [5:0] PROGRAM_END = 6'd54;
  localparam logic [23:0] IDENTITY_W = 24'h400000;

  // MICROCODE
  typedef enum logic [3:0] {
    A_NONE, A_GAIN, A_RATE_X, A_RATE_Y, A_RATE_Z,
    A_Q_W, A_Q_X, A_Q_Y, A_Q_Z, A_P_W, A_P_X, A_P_Y, A_P_Z
  } a_select_t;

  typedef enum logic [3:0] {
    B_NONE, B_DT, B_K, B_H_X, B_H_Y, B_H_Z,
    B_P_W, B_P_X, B_P_Y, B_P_Z, B_F, B_ALPHA
  } b_select_t;

  typedef enum logic [3:0] {
    I_ACC, I_ZERO, I_THREE, I_Q_W, I_Q_X, I_Q_Y, I_Q_Z,
    I_ROW_W, I_ROW_X, I_ROW_Y, I_ROW_Z
  } init_t;

  typedef enum logic [1:0] {SH8, SH16, SH22} shift_t;

  typedef enum logic [3:0] {
    D_NONE, D_K, D_F, D_H_X, D_H_Y, D_H_Z,
    D_P_W, D_P_X, D_P_Y, D_P_Z, D_Q_W, D_Q_X, D_Q_Y, D_Q_Z
  } dest_t;

  typedef struct packed {
    a_select_t a;
    b_select_t b;
    init_t     init;
    logic      negate;
    shift_t    shift;
    dest_t     dest;
  } micro_t;

  // The D_Q destinations are the running quaternion when integrating and the
  // row pose in row mode. Steps 24 to 27 differ between the two programs.
  function automatic micro_t micro(input logic [5:0] step, input logic row_mode);
    micro = '{A_NONE, B_NONE, I_ACC, 1'b0, SH22, D_NONE};
    case (step)
      // increment
      6'd0:  micro = '{A_GAIN,   B_DT,  I_ZERO, 1'b0, SH8,  D_K};
      6'd7:  micro = '{A_RATE_X, B_K,   I_ZERO, 1'b0, SH22, D_H_X};
      6'd8:  micro = '{A_RATE_Y, B_K,   I_ZERO, 1'b0, SH22, D_H_Y};
      6'd9:  micro = '{A_RATE_Z, B_K,   I_ZERO, 1'b0, SH22, D_H_Z};

      // q plus q (0, h)
      6'd16: micro = '{A_Q_X, B_H_X, I_Q_W, 1'b1, SH22, D_NONE};
      6'd17: micro = '{A_Q_Y, B_H_Y, I_ACC, 1'b1, SH22, D_NONE};
      6'd18: micro = '{A_Q_Z, B_H_Z, I_ACC, 1'b1, SH22, D_P_W};
      6'd19: micro = '{A_Q_W, B_H_X, I_Q_X, 1'b0, SH22, D_NONE};
      6'd20: micro = '{A_Q_Y, B_H_Z, I_ACC, 1'b0, SH22, D_NONE};
      6'd21: micro = '{A_Q_Z, B_H_Y, I_ACC, 1'b1, SH22, D_P_X};
      6'd22: micro = '{A_Q_W, B_H_Y, I_Q_Y, 1'b0, SH22, D_NONE};
      6'd23: micro = '{A_Q_X, B_H_Z, I_ACC, 1'b1, SH22, D_NONE};
      6'd24: micro = '{A_Q_Z, B_H_X, I_ACC, 1'b0, SH22, D_P_Y};
      6'd25: micro = '{A_Q_W, B_H_Z, I_Q_Z, 1'b0, SH22, D_NONE};
      6'd26: micro = '{A_Q_X, B_H_Y, I_ACC, 1'b0, SH22, D_NONE};
      6'd27: micro = '{A_Q_Y, B_H_X, I_ACC, 1'b1, SH22, D_P_Z};

      // renormalization
      6'd34: micro = '{A_P_W, B_P_W, I_THREE, 1'b1, SH22, D_NONE};
      6'd35: micro = '{A_P_X, B_P_X, I_ACC,   1'b1, SH22, D_NONE};
      6'd36: micro = '{A_P_Y, B_P_Y, I_ACC,   1'b1, SH22, D_NONE};
      6'd37: micro = '{A_P_Z, B_P_Z, I_ACC,   1'b1, SH22, D_F};
      6'd44: micro = '{A_P_W, B_F,   I_ZERO,  1'b0, SH22, D_Q_W};
      6'd45: micro = '{A_P_X, B_F,   I_ZERO,  1'b0, SH22, D_Q_X};
      6'd46: micro = '{A_P_Y, B_F,   I_ZERO,  1'b0, SH22, D_Q_Y};
      6'd47: micro = '{A_P_Z, B_F,   I_ZERO,  1'b0, SH22, D_Q_Z};
      default: ;
    endcase

    // r = q_a + ((e x alpha) >>> 16) replaces the integration steps in row mode
    if (row_mode) begin
      case (step)
        6'd24: micro = '{A_P_W, B_ALPHA, I_ROW_W, 1'b0, SH16, D_P_W};
        6'd25: micro = '{A_P_X, B_ALPHA, I_ROW_X, 1'b0, SH16, D_P_X};
        6'd26: micro = '{A_P_Y, B_ALPHA, I_ROW_Y, 1'b0, SH16, D_P_Y};
        6'd27: micro = '{A_P_Z, B_ALPHA, I_ROW_Z, 1'b0, SH16, D_P_Z};
        default: begin
          if (step < ROW_PROGRAM)
            micro = '{A_NONE, B_NONE, I_ACC, 1'b0, SH22, D_NONE};
        end
      endcase
    end
  endfunction

  function automatic logic [23:0] saturate_s24(input logic [31:0] value);
    if (value[31:23] == '0 || value[31:23] == '1)
      saturate_s24 = value[23:0];
    else
      saturate_s24 = value[31] ? 24'h800000 : 24'h7FFFFF;
  endfunction

  function automatic logic [22:0] saturate_u23(input logic [31:0] value);
    if (value[31])
      saturate_u23 = '0;
    else if (value[30:23] != '0)
      saturate_u23 = '1;
    else
      saturate_u23 = value[22:0];
  endfunction

  // CONTROL STATE
  typedef enum logic [2:0] {S_IDLE, S_PROGRAM, S_SCAN, S_DECIDE, S_DIVIDE, S_EMIT} state_t;

  state_t      state;
  state_t      state_next;
  logic [5:0]  step;
  logic        row_mode;
  logic        accept;
  logic        sample_arrived;
  logic        row_pending;
  logic        start_row;
  logic        push;
  logic        program_done;
  logic        emit_even;
  logic        timed_out;
  logic        tick;

  logic        next_chroma;                // luma 2j+1 went out, chroma j is due
  logic        rows_done;
  logic [11:0] luma_row;
  logic [31:0] row_time;                   // 16.16
  logic [15:0] row_limit;                  // t_int + MARGIN
  logic        frame_miss;
  logic        frame_timeout;
  logic        frame_read_error;

  logic        release_by_gyro;
  logic        release_by_time;
  logic        release_fresh;
  logic        release_event;
  logic        gyro_due;
  logic        time_due;
  logic        release_due;
  logic        release_waiting;             // one cycle after a release event
  logic        release_settling;            // two cycles after

  logic        have_sample;
  logic [5:0]  history_count;
  logic        found;                      // an entry at or before t(y) was seen
  logic        pending;                    // the last hit still waits for its b
  logic        scan_hit;
  logic        scan_first;
  logic        capture_a;
  logic        capture_b;
  logic [15:0] scan_lead;                  // t_int - ts of the entry at the port

  logic [23:0] q [4];                      // running quaternion
  logic [23:0] p [4];
  logic [23:0] row_q [4];
  logic [23:0] even_q [4];

  // GYRO INGRESS
  // gyro_valid and gyro_data only load the ingress register and gyro_ready,
  // and never reach a gate enable. The register is clocked only while
  // gyro_ready is 1, so it holds its sample through the integration. Its
  // valid bit stays set until gyro_ready returns, which is why a sample
  // counts as new only in the cycle after a ready cycle.
  logic        ingress_clk;
  logic        ingress_valid;
  logic        ready_last;
  logic [15:0] rate_x;
  logic [15:0] rate_y;
  logic [15:0] rate_z;
  logic [15:0] sample_ts;
  logic [15:0] dt;

  assign accept = gyro_ready && gyro_valid;
  assign sample_arrived = ingress_valid && ready_last;

  hutia_clock_gate ingress_gate (
    .clk        (clk),
    .enable     (gyro_ready || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    if (!reset_n)
      ingress_valid <= 1'b0;
    else
      ingress_valid <= gyro_valid;
  end

  always_ff @(posedge ingress_clk) begin
    if (gyro_valid) begin
      rate_x <= gyro_data[15:0];
      rate_y <= gyro_data[31:16];
      rate_z <= gyro_data[47:32];
      sample_ts <= gyro_data[63:48];
    end
  end

  // A sample handshake still wins over a row that has just become ready,
  // because gyro_ready is decided a cycle ahead and a row waits for it to fall.
  // In the last cycle before the release flags are valid again, the release
  // is taken from the registered leads instead, so a sample never passes a
  // row that the flags are about to release.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gyro_ready <= 1'b0;
      ready_last <= 1'b0;
    end else begin
      gyro_ready <= state_next == S_IDLE && !row_pending && !accept && !(release_settling && release_due);
      ready_last <= gyro_ready;
    end
  end

  // FRAME EVENTS
  // The frame pulses are registered before use, so the unit enable can see
  // them a cycle ahead.
  logic start_event;
  logic done_event;
  logic error_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      start_event <= 1'b0;
      done_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      start_event <= frame_start;
      done_event <= frame_done;
      error_event <= read_error;
    end
  end

  // UNIT CLOCK GATE
  // A released row first shows on the free release flags. It starts a cycle
  // later, once gyro_ready has fallen, and the unit enable rises in that
  // same cycle, so a starting row always finds the unit gate open. A row
  // that shows when the flags become valid again starts at once, because
  // gyro_ready has fallen on the leads, which open the gate for it too.
  logic unit_enable;
  logic unit_clk;

  always_ff @(posedge clk) begin
    if (!reset_n)
      unit_enable <= 1'b0;
    else
      unit_enable <= state_next != S_IDLE || state == S_EMIT || row_valid || row_pending
                     || (release_settling && release_due) || frame_start || frame_done || read_error;
  end

  hutia_clock_gate unit_gate (
    .clk        (clk),
    .enable     (unit_enable || ingress_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  assign row_pending = busy && !rows_done && !stop && !row_valid && (next_chroma || (release_fresh && (release_by_gyro || release_by_time)));
  assign start_row = state == S_IDLE && !gyro_ready && !sample_arrived && row_pending;
  assign program_done = state == S_PROGRAM && step == PROGRAM_END;
  assign push = program_done && !row_mode;
  assign emit_even = state == S_EMIT && !row_chroma && !row_index[0];

  // SEQUENCER
  always_comb begin
    state_next = state;
    case (state)
      S_IDLE: begin
        if (sample_arrived)
          state_next = S_PROGRAM;
        else if (start_row && !next_chroma && release_by_gyro)
          state_next = S_SCAN;
        else if (start_row)
          state_next = S_EMIT;
      end
      S_PROGRAM: begin
        if (program_done)
          state_next = state_t'(row_mode ? S_EMIT : S_IDLE);
      end
      S_SCAN: begin
        if (step == 6'(DEPTH - 1))
          state_next = S_DECIDE;
      end
      S_DECIDE: state_next = state_t'(found && !pending ? S_DIVIDE : S_EMIT);
      S_DIVIDE: begin
        if (step == 6'd15)
          state_next = S_PROGRAM;
      end
      S_EMIT: state_next = S_IDLE;
      default: state_next = S_IDLE;
    endcase
  end

  always_ff @(posedge unit_clk) begin
    if (!reset_n)
      state <= S_IDLE;
    else
      state <= state_next;
  end

  always_ff @(posedge unit_clk) begin
    if (!reset_n)
      row_valid <= 1'b0;
    else if (state == S_EMIT)
      row_valid <= 1'b1;
    else if (row_ready)
      row_valid <= 1'b0;
  end

  // REGISTER CLOCK GATES
  logic datapath_clk;
  logic history_clk;
  logic newest_clk;
  logic frame_clk;
  logic quiet_clk;
  logic local_clk;
  logic job_clk;
  logic divider_clk;
  logic entry_a_clk;
  logic entry_b_clk;

  hutia_clock_gate datapath_gate (
    .clk        (unit_clk),
    .enable     (state != S_IDLE || sample_arrived || start_row || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  hutia_clock_gate history_gate (
    .clk        (unit_clk),
    .enable     (push || state == S_SCAN || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (history_clk)
  );

  hutia_clock_gate newest_gate (
    .clk        (unit_clk),
    .enable     (push || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (newest_clk)
  );

  hutia_clock_gate frame_gate (
    .clk        (unit_clk),
    .enable     (start_event || done_event || error_event || state != S_IDLE || start_row || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  hutia_clock_gate job_gate (
    .clk        (unit_clk),
    .enable     (start_row || emit_even || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (job_clk)
  );

  hutia_clock_gate divider_gate (
    .clk        (unit_clk),
    .enable     (capture_a || state == S_DIVIDE || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (divider_clk)
  );

  hutia_clock_gate entry_a_gate (
    .clk        (unit_clk),
    .enable     (capture_a || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (entry_a_clk)
  );

  hutia_clock_gate entry_b_gate (
    .clk        (unit_clk),
    .enable     (capture_b || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (entry_b_clk)
  );

  // GYRO TIMEOUT AND LOCAL TIME
  // The quiet counter stops once the gyro has timed out, so an idle engine
  // without samples only runs the tick prescaler.
  logic [31:0] quiet_cycles;
  logic        quiet_expired;
  logic [15:0] prescaler;
  logic [15:0] local_time;
  logic [16:0] prescaler_next;

  assign quiet_expired = quiet_cycles >= configuration.timeout;

  hutia_clock_gate quiet_gate (
    .clk        (clk),
    .enable     (!quiet_expired || sample_arrived || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (quiet_clk)
  );

  always_ff @(posedge quiet_clk) begin
    if (!reset_n || sample_arrived)
      quiet_cycles <= '0;
    else
      quiet_cycles <= quiet_cycles + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || sample_arrived)
      timed_out <= 1'b0;
    else
      timed_out <= quiet_expired;
  end

  assign prescaler_next = {1'b0, prescaler} + 17'd1;
  assign tick = prescaler_next >= {1'b0, configuration.tick_cycles};

  always_ff @(posedge clk) begin
    if (!reset_n || sample_arrived || tick)
      prescaler <= '0;
    else
      prescaler <= prescaler_next[15:0];
  end

  hutia_clock_gate local_gate (
    .clk        (clk),
    .enable     (tick || sample_arrived || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (local_clk)
  );

  always_ff @(posedge local_clk) begin
    if (!reset_n)
      local_time <= '0;
    else if (sample_arrived)
      local_time <= sample_ts;
    else
      local_time <= local_time + 1'b1;
  end

  // ROW RELEASE
  // The leads are registered and compared in the next cycle, so the flags
  // are ignored for two cycles after the row time or the newest timestamp
  // changes. The leads only load during a frame, and the first frame cycle
  // is one of those two.
  logic [15:0] gyro_lead;
  logic [15:0] local_lead;
  logic        lead_clk;

  assign release_event = start_event || push || (state == S_EMIT && !row_chroma);

  hutia_clock_gate lead_gate (
    .clk        (clk),
    .enable     (busy),
    .test_enable(scan_en),
    .gated_clk  (lead_clk)
  );

  always_ff @(posedge lead_clk) begin
    gyro_lead <= newest_ts - row_limit;
    local_lead <= local_time - row_limit;
  end

  assign gyro_due = have_sample && !gyro_lead[15] && gyro_lead != '0;
  assign time_due = timed_out && !local_lead[15] && local_lead != '0;
  assign release_due = busy && !rows_done && !stop && !row_valid && (gyro_due || time_due);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_by_gyro <= 1'b0;
      release_by_time <= 1'b0;
      release_waiting <= 1'b0;
      release_settling <= 1'b0;
    end else begin
      release_by_gyro <= gyro_due;
      release_by_time <= time_due;
      release_waiting <= release_event;
      release_settling <= release_waiting;
    end
  end

  assign release_fresh = !release_waiting && !release_settling;

  // FRAME CONTROL
  always_ff @(posedge frame_clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      frame_count <= '0;
      history_miss <= 1'b0;
      gyro_timeout <= 1'b0;
      read_error_flag <= 1'b0;
      frame_miss <= 1'b0;
      frame_timeout <= 1'b0;
      frame_read_error <= 1'b0;
      rows_done <= 1'b0;
      next_chroma <= 1'b0;
    end else begin
      if (start_event) begin
        busy <= 1'b1;
        frame_miss <= 1'b0;
        frame_timeout <= 1'b0;
        frame_read_error <= 1'b0;
        rows_done <= 1'b0;
        next_chroma <= 1'b0;
      end else begin
        if (state == S_DECIDE && !found)
          frame_miss <= 1'b1;
        if (start_row && !next_chroma && !release_by_gyro)
          frame_timeout <= 1'b1;
        if (error_event)
          frame_read_error <= 1'b1;
        if (state == S_EMIT) begin
          next_chroma <= !row_chroma && row_index[0];
          rows_done <= row_last;
        end
      end
      if (done_event) begin
        busy <= 1'b0;
        frame_count <= frame_count + 1'b1;
        history_miss <= frame_miss;
        gyro_timeout <= frame_timeout;
        read_error_flag <= frame_read_error || error_event;
      end
    end
  end

  // NEXT ROW TIME
  // The next row time and its release limit are added ahead, the upper half
  // for both carries out of the lower half. frame_clk runs in the cycle
  // before every S_EMIT (start_row or a program step), and the row time does
  // not change between that cycle and S_EMIT, so the sums are current when
  // they load. The configuration only changes between frames, so the limit
  // step taken at the frame start holds for the whole frame. The carry into
  // the upper half enters as a low bit of ones, so each sum is a single
  // two-operand add.
  logic [15:0] limit_step;                 // upper half of TLINE + MARGIN
  logic [16:0] next_time_low;
  logic [15:0] next_time_high;
  logic [15:0] next_time_carry;
  logic [15:0] next_limit;
  logic [15:0] next_limit_carry;

  always_ff @(posedge frame_clk) begin
    limit_step <= configuration.tline[31:16] + configuration.margin;
    next_time_low <= {1'b0, row_time[15:0]} + {1'b0, configuration.tline[15:0]};
    next_time_high <= row_time[31:16] + configuration.tline[31:16];
    next_time_carry <= 16'(({row_time[31:16], 1'b1} + {configuration.tline[31:16], 1'b1}) >> 1);
    next_limit <= row_time[31:16] + limit_step;
    next_limit_carry <= 16'(({row_time[31:16], 1'b1} + {limit_step, 1'b1}) >> 1);
  end

  always_ff @(posedge frame_clk) begin
    if (start_event) begin
      luma_row <= '0;
      row_time <= configuration.t0;
      row_limit <= configuration.t0[31:16] + configuration.margin;
    end else if (state == S_EMIT && !row_chroma) begin
      luma_row <= luma_row + 1'b1;
      row_time <= {next_time_low[16] ? next_time_carry : next_time_high, next_time_low[15:0]};
      row_limit <= next_time_low[16] ? next_limit_carry : next_limit;
    end
  end

  assign frame_ready = !busy;

  // ROW JOB
  always_ff @(posedge job_clk) begin
    if (start_row && next_chroma) begin
      row_index <= {1'b0, row_index[11:1]};
      row_chroma <= 1'b1;
      row_first <= 1'b0;
      row_last <= luma_row == configuration.out_height;
    end else if (start_row) begin
      row_index <= luma_row;
      row_chroma <= 1'b0;
      row_first <= luma_row == '0;
      row_last <= 1'b0;
    end
  end

  always_ff @(posedge job_clk) begin
    if (emit_even) begin
      for (int c = 0; c < 4; c++)
        even_q[c] <= row_q[c];
    end
  end

  // HISTORY
  // A ring of entries {ts, w, x, y, z} with the newest in entry 0. A push
  // shifts a sample in, and a row scan turns the ring once around so that
  // every entry passes the read port at the last entry, oldest first. This
  // replaces a 32-way read multiplexer.
  logic [111:0] history [DEPTH];
  logic [15:0]  scan_ts;
  logic [23:0]  scan_q [4];
  logic [23:0]  behind_q [4];              // the entry behind the port

  always_ff @(posedge history_clk) begin
    history[0] <= push ? {sample_ts, q[0], q[1], q[2], q[3]} : history[DEPTH-1];
    for (int entry = 1; entry < DEPTH; entry++)
      history[entry] <= history[entry-1];
  end

  always_ff @(posedge newest_clk) begin
    if (!reset_n) begin
      history_count <= '0;
      have_sample <= 1'b0;
      newest_ts <= '0;
    end else begin
      history_count <= history_count + 6'(history_count != 6'(DEPTH));
      have_sample <= 1'b1;
      newest_ts <= sample_ts;
    end
  end

  assign scan_ts = history[DEPTH-1][111:96];
  assign scan_q[0] = history[DEPTH-1][95:72];
  assign scan_q[1] = history[DEPTH-1][71:48];
  assign scan_q[2] = history[DEPTH-1][47:24];
  assign scan_q[3] = history[DEPTH-1][23:0];

  assign behind_q[0] = history[DEPTH-2][95:72];
  assign behind_q[1] = history[DEPTH-2][71:48];
  assign behind_q[2] = history[DEPTH-2][47:24];
  assign behind_q[3] = history[DEPTH-2][23:0];

  // ROW SCAN
  // Step s shows entry 31 - s, which holds a sample when it is below the count.
  // The newest hit is a and the entry after it is b. Before any hit, the first
  // valid entry is taken in case no entry is old enough. The lead of the
  // entry at the port is formed a cycle ahead from the entry behind it, to
  // keep the subtractor out of the wide capture paths.
  logic scan_valid;

  always_ff @(posedge datapath_clk) begin
    if (state == S_SCAN)
      scan_lead <= row_time[31:16] - history[DEPTH-2][111:96];
    else
      scan_lead <= row_time[31:16] - scan_ts;
  end
  assign scan_valid = state == S_SCAN && {1'b0, step} + {1'b0, history_count} >= 7'(DEPTH);
  assign scan_hit = scan_valid && !scan_lead[15];
  assign scan_first = scan_valid && history_count == 6'(DEPTH) - step;
  assign capture_a = scan_hit || scan_first;
  assign capture_b = scan_valid && !scan_hit && pending;

  always_ff @(posedge datapath_clk) begin
    if (start_row) begin
      found <= 1'b0;
      pending <= 1'b0;
    end else if (scan_valid) begin
      found <= found || scan_hit;
      pending <= scan_hit;
    end
  end

  // ALPHA DIVIDER
  // Restoring division of d_a by the span. The quotient shifts in where the
  // fraction of the row time shifts out. d_a is below span x 2^16 whenever
  // a later entry exists, so 16 quotient bits never overflow.
  logic [15:0] remainder;
  logic [15:0] alpha;
  logic [15:0] span;
  logic [15:0] ts_a;
  logic [16:0] shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] difference;                 // bit 16 is always 0 without a borrow
  /* verilator lint_on UNUSEDSIGNAL */

  assign shifted = {remainder, alpha[15]};
  assign difference = {1'b0, shifted} - {2'b0, span};

  always_ff @(posedge divider_clk) begin
    if (capture_a) begin
      remainder <= scan_lead;
      alpha <= row_time[15:0];
    end else if (difference[17]) begin
      remainder <= shifted[15:0];
      alpha <= {alpha[14:0], 1'b0};
    end else begin
      remainder <= difference[15:0];
      alpha <= {alpha[14:0], 1'b1};
    end
  end

  always_ff @(posedge entry_a_clk) begin
    ts_a <= scan_ts;
  end

  always_ff @(posedge entry_b_clk) begin
    span <= scan_ts - ts_a;
  end

  // MICROCODE SEQUENCE
  // The three views of the program are decoded a cycle ahead. A program entry
  // only loads constants, so the late start conditions select between
  // decoded words and never drive the decoder. Nothing retires within
  // five steps of an entry.
  localparam micro_t NO_OP = '{A_NONE, B_NONE, I_ACC, 1'b0, SH22, D_NONE};
  localparam micro_t FIRST_INTEGRATION_OP = micro(6'd0, 1'b0);
  localparam micro_t FIRST_ROW_OP = micro(ROW_PROGRAM, 1'b1);

  logic       program_entry;
  logic       row_entry;
  logic [5:0] step_next;
  logic [5:0] step_ahead;
  logic       row_mode_next;
  micro_t     issue_next;

  /* verilator lint_off UNUSEDSIGNAL */
  micro_t     issue_op;
  micro_t     retire_op;
  micro_t     retire_ahead;
  micro_t     write_op;
  /* verilator lint_on UNUSEDSIGNAL */

  assign row_entry = state == S_DIVIDE && step == 6'd15;
  assign program_entry = sample_arrived || start_row || state == S_DECIDE || row_entry;
  assign step_ahead = step + 1'b1;
  assign retire_ahead = micro(step_ahead - 6'(LATENCY), row_mode);

  always_comb begin
    step_next = step_ahead;
    row_mode_next = row_mode;
    issue_next = micro(step_ahead, row_mode);
    if (sample_arrived) begin
      step_next = '0;
      row_mode_next = 1'b0;
      issue_next = FIRST_INTEGRATION_OP;
    end else if (start_row || state == S_DECIDE) begin
      step_next = '0;
      row_mode_next = 1'b1;
      issue_next = NO_OP;
    end else if (row_entry) begin
      step_next = ROW_PROGRAM;
      issue_next = FIRST_ROW_OP;
    end
  end

  always_ff @(posedge datapath_clk) begin
    step <= step_next;
    row_mode <= row_mode_next;
    issue_op <= issue_next;
    retire_op <= program_entry ? NO_OP : retire_ahead;
    write_op <= program_entry ? NO_OP : micro(step_ahead - 6'(LATENCY + 1), row_mode);
  end

  // MULTIPLIER
  dest_t       write_dest;
  logic [23:0] a_operand;
  logic [23:0] b_operand;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] product;                    // bits 7:0 are below every shift
  /* verilator lint_on UNUSEDSIGNAL */
  logic [22:0] k;
  logic [22:0] f;
  logic [23:0] h [3];

  assign write_dest = dest_t'(state == S_PROGRAM ? write_op.dest : D_NONE);

  // The time step is registered in the arrival cycle, a cycle before step 0
  // reads it.
  always_ff @(posedge datapath_clk) begin
    dt <= have_sample ? sample_ts - newest_ts : 16'd0;
  end

  always_comb begin
    case (issue_op.a)
      A_GAIN:   a_operand = {1'b0, configuration.gyro_gain};
      A_RATE_X: a_operand = {{8{rate_x[15]}}, rate_x};
      A_RATE_Y: a_operand = {{8{rate_y[15]}}, rate_y};
      A_RATE_Z: a_operand = {{8{rate_z[15]}}, rate_z};
      A_Q_W:    a_operand = q[0];
      A_Q_X:    a_operand = q[1];
      A_Q_Y:    a_operand = q[2];
      A_Q_Z:    a_operand = q[3];
      A_P_W:    a_operand = p[0];
      A_P_X:    a_operand = p[1];
      A_P_Y:    a_operand = p[2];
      A_P_Z:    a_operand = p[3];
      default:  a_operand = '0;
    endcase
  end

  always_comb begin
    case (issue_op.b)
      B_DT:    b_operand = {{8{dt[15]}}, dt};
      B_K:     b_operand = {1'b0, k};
      B_H_X:   b_operand = h[0];
      B_H_Y:   b_operand = h[1];
      B_H_Z:   b_operand = h[2];
      B_P_W:   b_operand = p[0];
      B_P_X:   b_operand = p[1];
      B_P_Y:   b_operand = p[2];
      B_P_Z:   b_operand = p[3];
      B_F:     b_operand = {1'b0, f};
      B_ALPHA: b_operand = {8'b0, alpha};
      default: b_operand = '0;
    endcase
  end

  hutia_multiplier #(
    .A_WIDTH(24),
    .B_WIDTH(24)
  ) multiplier (
    .clk    (datapath_clk),
    .a      (a_operand),
    .b      (b_operand),
    .product(product)
  );

  // ACCUMULATOR
  // The start value of a sum is selected a cycle ahead. The registers it
  // reads do not change between that cycle and the retire cycle.
  logic        acc_clk;
  logic [31:0] acc;
  logic [31:0] acc_base;
  logic [31:0] start_value;
  logic [31:0] addend;

  always_ff @(posedge datapath_clk) begin
    case (retire_ahead.init)
      I_THREE: start_value <= 32'h00C00000;
      I_Q_W:   start_value <= 32'(signed'(q[0]));
      I_Q_X:   start_value <= 32'(signed'(q[1]));
      I_Q_Y:   start_value <= 32'(signed'(q[2]));
      I_Q_Z:   start_value <= 32'(signed'(q[3]));
      I_ROW_W: start_value <= 32'(signed'(row_q[0]));
      I_ROW_X: start_value <= 32'(signed'(row_q[1]));
      I_ROW_Y: start_value <= 32'(signed'(row_q[2]));
      I_ROW_Z: start_value <= 32'(signed'(row_q[3]));
      default: start_value <= '0;
    endcase
  end

  assign acc_base = retire_op.init == I_ACC ? acc : start_value;

  always_comb begin
    case (retire_op.shift)
      SH8:     addend = product[39:8];
      SH16:    addend = product[47:16];
      default: addend = {{6{product[47]}}, product[47:22]};
    endcase
  end

  hutia_clock_gate acc_gate (
    .clk        (unit_clk),
    .enable     ((state == S_PROGRAM && retire_op.a != A_NONE) || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= acc_base + (addend ^ {32{retire_op.negate}}) + 32'(retire_op.negate);
  end

  // WRITE BACK
  logic [23:0] acc_s24;
  logic        k_clk;
  logic        f_clk;

  assign acc_s24 = saturate_s24(acc);

  hutia_clock_gate k_gate (
    .clk        (unit_clk),
    .enable     (write_dest == D_K || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (k_clk)
  );

  hutia_clock_gate f_gate (
    .clk        (unit_clk),
    .enable     (write_dest == D_F || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (f_clk)
  );

  always_ff @(posedge k_clk) begin
    k <= saturate_u23(acc);
  end

  always_ff @(posedge f_clk) begin
    f <= saturate_u23({acc[31], acc[31:1]});
  end

  for (genvar i = 0; i < 3; i++) begin : gen_increment
    logic        h_clk;
    logic [23:0] h_reg;

    assign h[i] = h_reg;

    hutia_clock_gate h_gate (
      .clk        (unit_clk),
      .enable     (write_dest == dest_t'(4'(D_H_X) + 4'(i)) || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (h_clk)
    );

    always_ff @(posedge h_clk) begin
      h_reg <= acc_s24;
    end
  end

  // QUATERNION REGISTERS
  // e_c = sat(q_b - q_a) is parked in p until the interpolation overwrites it.
  // The difference is formed a cycle ahead from the entry behind the port and
  // the entry at it. b is only captured right after a hit on a, so a is the
  // entry that has just left the port and the difference is already current.
  for (genvar c = 0; c < 4; c++) begin : gen_component
    logic [24:0] error;
    logic        p_write;
    logic        q_write;
    logic        row_write;
    logic        p_clk;
    logic        q_clk;
    logic        row_clk;
    logic [23:0] p_reg;
    logic [23:0] q_reg;
    logic [23:0] row_reg;

    assign p[c] = p_reg;
    assign q[c] = q_reg;
    assign row_q[c] = row_reg;

    always_ff @(posedge datapath_clk) begin
      error <= {behind_q[c][23], behind_q[c]} - {scan_q[c][23], scan_q[c]};
    end

    assign p_write = write_dest == dest_t'(4'(D_P_W) + 4'(c));
    assign q_write = write_dest == dest_t'(4'(D_Q_W) + 4'(c)) && !row_mode;
    assign row_write = write_dest == dest_t'(4'(D_Q_W) + 4'(c)) && row_mode;

    hutia_clock_gate p_gate (
      .clk        (unit_clk),
      .enable     (p_write || capture_b || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (p_clk)
    );

    hutia_clock_gate q_gate (
      .clk        (unit_clk),
      .enable     (q_write || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (q_clk)
    );

    hutia_clock_gate row_gate (
      .clk        (unit_clk),
      .enable     (row_write || capture_a || start_row || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge p_clk) begin
      if (capture_b)
        p_reg <= saturate_s24(32'(signed'(error)));
      else
        p_reg <= acc_s24;
    end

    always_ff @(posedge q_clk) begin
      if (!reset_n)
        q_reg <= c == 0 ? IDENTITY_W : 24'd0;
      else
        q_reg <= acc_s24;
    end

    always_ff @(posedge row_clk) begin
      if (start_row && next_chroma)
        row_reg <= even_q[c];
      else if (start_row)
        row_reg <= q[c];
      else if (capture_a)
        row_reg <= scan_q[c];
      else
        row_reg <= acc_s24;
    end
  end

  assign row_q_w = row_q[0];
  assign row_q_x = row_q[1];
  assign row_q_y = row_q[2];
  assign row_q_z = row_q[3];

  assign pose_w = q[0];
  assign pose_x = q[1];
  assign pose_y = q[2];
  assign pose_z = q[3];

endmodule
