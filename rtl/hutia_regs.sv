// APB register file with the configuration and status crossings to the core.
module hutia_regs
  import hutia_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic        pclk,
  input  logic        apb_reset_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_paddr,          // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]  apb_pprot,          // ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        frame_ready,
  input  status_t     status,
  output config_t     configuration,
  output logic        frame_start,
  output logic        stop
);

  // REGISTER MAP
  // One row per configuration register: byte address, implemented bits and
  // reset value. Row 0 (SRC_WIDTH) is the last line, in the lowest bits.
  localparam int CONFIG_COUNT = 25;
  localparam int ROW_BITS = 76;

  localparam logic [CONFIG_COUNT*ROW_BITS-1:0] CONFIG_TABLE = {
    {12'h084, 32'h00FF_FFFF, 32'h0000_0000},   // CYS
    {12'h080, 32'h00FF_FFFF, 32'h0000_0000},   // CXS
    {12'h07C, 32'h00FF_FFFF, 32'h0000_0000},   // FS
    {12'h078, 32'h00FF_FFFF, 32'h0000_0000},   // INV_F
    {12'h074, 32'h00FF_FFFF, 32'h0000_0000},   // KB
    {12'h070, 32'h00FF_FFFF, 32'h0000_0000},   // KA
    {12'h06C, 32'h00FF_FFFF, 32'h0000_0000},   // QREF_Z
    {12'h068, 32'h00FF_FFFF, 32'h0000_0000},   // QREF_Y
    {12'h064, 32'h00FF_FFFF, 32'h0000_0000},   // QREF_X
    {12'h060, 32'h00FF_FFFF, 32'h0040_0000},   // QREF_W
    {12'h054, 32'h007F_FFFF, 32'h0000_0000},   // GYRO_GAIN
    {12'h050, 32'h0000_FFFF, 32'd1000},        // TICK_CYCLES
    {12'h04C, 32'hFFFF_FFFF, 32'hFFFF_FFFF},   // TIMEOUT
    {12'h048, 32'h0000_FFFF, 32'h0000_0000},   // MARGIN
    {12'h044, 32'hFFFF_FFFF, 32'h0000_0000},   // TLINE
    {12'h040, 32'hFFFF_FFFF, 32'h0000_0000},   // T0
    {12'h030, 32'h000F_FFC0, 32'h0000_0000},   // PITCH
    {12'h02C, 32'h0000_00FF, 32'h0000_0000},   // CHROMA_BASE_HI
    {12'h028, 32'hFFFF_FFC0, 32'h0000_0000},   // CHROMA_BASE_LO
    {12'h024, 32'h0000_00FF, 32'h0000_0000},   // LUMA_BASE_HI
    {12'h020, 32'hFFFF_FFC0, 32'h0000_0000},   // LUMA_BASE_LO
    {12'h01C, 32'h0000_0FFF, 32'h0000_0000},   // OUT_HEIGHT
    {12'h018, 32'h0000_1FFF, 32'h0000_0000},   // OUT_WIDTH
    {12'h014, 32'h0000_0FFF, 32'h0000_0000},   // SRC_HEIGHT
    {12'h010, 32'h0000_1FFF, 32'h0000_0000}    // SRC_WIDTH
  };

  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] POSE_W_ADDRESS = 12'h090;
  localparam logic [11:0] POSE_X_ADDRESS = 12'h094;
  localparam logic [11:0] POSE_Y_ADDRESS = 12'h098;
  localparam logic [11:0] POSE_Z_ADDRESS = 12'h09C;
  localparam logic [11:0] GYRO_TS_ADDRESS = 12'h0A0;
  localparam logic [11:0] ID_ADDRESS = 12'h0A4;
  localparam logic [31:0] ID_VALUE = 32'h4845_0000 + 32'(LANES);

  function automatic config_t to_config(input logic [CONFIG_COUNT-1:0][31:0] word);
    config_t value;
    value.src_width = word[0][12:0];
    value.src_height = word[1][11:0];
    value.out_width = word[2][12:0];
    value.out_height = word[3][11:0];
    value.luma_base = {word[5][7:0], word[4][31:6]};
    value.chroma_base = {word[7][7:0], word[6][31:6]};
    value.pitch = word[8][19:6];
    value.t0 = word[9];
    value.tline = word[10];
    value.margin = word[11][15:0];
    value.timeout = word[12];
    value.tick_cycles = word[13][15:0];
    value.gyro_gain = word[14][22:0];
    value.qref_w = word[15][23:0];
    value.qref_x = word[16][23:0];
    value.qref_y = word[17][23:0];
    value.qref_z = word[18][23:0];
    value.ka = word[19][23:0];
    value.kb = word[20][23:0];
    value.inv_f = word[21][23:0];
    value.fs = word[22][23:0];
    value.cxs = word[23][23:0];
    value.cys = word[24][23:0];
    return value;
  endfunction

  function automatic logic [CONFIG_COUNT-1:0][31:0] reset_words();
    logic [CONFIG_COUNT-1:0][31:0] word;
    for (int index = 0; index < CONFIG_COUNT; index++)
      word[index] = CONFIG_TABLE[ROW_BITS*index +: 32];
    return word;
  endfunction

  localparam config_t CONFIG_DEFAULT = to_config(reset_words());

  // APB TRANSFER
  // Read data, error and the whole write are registered in the setup phase,
  // so every APB output comes from a flop and a write uses only captured
  // values. The access phase completes on the next edge. A transfer stalled
  // across a reset is decoded again after the release.
  logic        access_ready;
  logic        capture;
  logic        capture_clk;
  logic        commit;
  logic [31:0] read_value;
  logic        address_error;
  logic        pending;
  logic [9:0]  access_address;         // word address
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic        access_write;
  logic        access_command;         // START or LOAD written
  logic        command_written;

  assign capture = apb_psel && !access_ready;
  assign command_written = apb_pstrb[0] && (apb_pwdata[0] || apb_pwdata[2]);
  assign commit = apb_psel && apb_penable && apb_pready && access_write && !apb_pslverr;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n)
      access_ready <= 1'b0;
    else
      access_ready <= capture;
  end

  hutia_clock_gate capture_gate (
    .clk        (pclk),
    .enable     (capture || !apb_reset_n),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!apb_reset_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
      access_write <= 1'b0;
    end else begin
      apb_prdata <= read_value;
      apb_pslverr <= address_error || (apb_pwrite && apb_paddr[11:2] == CTRL_ADDRESS[11:2] && command_written && pending);
      access_write <= apb_pwrite;
    end
    access_address <= apb_paddr[11:2];
    access_data <= apb_pwdata;
    access_strobe <= apb_pstrb;
    access_command <= command_written;
  end

  assign apb_pready = access_ready && apb_reset_n;

  // CONFIGURATION REGISTERS
  logic [31:0] strobe_mask;
  logic [CONFIG_COUNT-1:0][31:0] config_word;
  logic [CONFIG_COUNT-1:0] config_hit;

  assign strobe_mask = {{8{access_strobe[3]}}, {8{access_strobe[2]}}, {8{access_strobe[1]}}, {8{access_strobe[0]}}};

  for (genvar index = 0; index < CONFIG_COUNT; index++) begin : gen_config
    localparam logic [11:0] ADDRESS = CONFIG_TABLE[ROW_BITS*index+64 +: 12];
    localparam logic [31:0] MASK = CONFIG_TABLE[ROW_BITS*index+32 +: 32];
    localparam logic [31:0] RESET = CONFIG_TABLE[ROW_BITS*index +: 32];

    logic        word_clk;
    logic [31:0] word;

    assign config_hit[index] = apb_paddr[11:2] == ADDRESS[11:2];

    hutia_clock_gate word_gate (
      .clk        (pclk),
      .enable     ((commit && access_address == ADDRESS[11:2]) || !apb_reset_n),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    // Bits outside the mask stay at 0 and are removed by synthesis
    always_ff @(posedge word_clk) begin
      if (!apb_reset_n)
        word <= RESET;
      else
        word <= ((word & ~strobe_mask) | (access_data & strobe_mask)) & MASK;
    end

    assign config_word[index] = word;
  end

  config_t shadow;

  assign shadow = to_config(config_word);

  // CONTROL
  logic stop_bit;
  logic ctrl_write;

  assign ctrl_write = commit && access_address == CTRL_ADDRESS[11:2] && access_strobe[0];

  always_ff @(posedge pclk) begin
    if (!apb_reset_n)
      stop_bit <= 1'b0;
    else if (ctrl_write)
      stop_bit <= access_data[1];
  end

  logic stop_synced;

  hutia_sync stop_sync (
    .clk(clk),
    .d  (stop_bit),
    .q  (stop_synced)
  );

  // Core copy of stop
  // This is the only copy the core reads. It is stopped from reset until the
  // synchronized bit has been seen, so no frame, row or read starts on a value
  // from before the reset.
  always_ff @(posedge clk) begin
    if (!reset_n)
      stop <= 1'b1;
    else
      stop <= stop_synced;
  end

  // REQUEST CROSSING, PCLK SIDE
  // The held copy has no reset, so an APB reset never changes data the core
  // may be copying. A command written while the previous acknowledge is
  // still high waits before raising the request, and PENDING covers the wait.
  logic    request;
  logic    request_waiting;
  logic    request_ack_sync;
  logic    request_busy_sync;
  logic    request_open;             // core out of reset
  logic    request_open_sync;
  logic    request_open_ack;
  logic    request_clear;
  logic    command;
  logic    held_clk;
  config_t held_config;
  logic    held_start;               // START, else LOAD

  assign command = ctrl_write && access_command;
  assign pending = request || request_waiting || request_busy_sync;

  // The handshake runs on through an APB reset, so the request stays up
  // until the core acknowledges it even if a core reset follows. It is
  // cleared when the APB reset meets the core in reset, as at power-up.
  hutia_sync request_open_sync_stage (
    .clk(pclk),
    .d  (request_open),
    .q  (request_open_sync)
  );

  assign request_clear = !apb_reset_n && !request_open_sync;

  always_ff @(posedge pclk) begin
    request_open_ack <= request_open_sync && apb_reset_n;
  end

  always_ff @(posedge pclk) begin
    if (request_clear) begin
      request <= 1'b0;
      request_waiting <= 1'b0;
    end else begin
      request <= request ? !request_ack_sync : (command || request_waiting) && !request_ack_sync;
      request_waiting <= (command || request_waiting) && request_ack_sync;
    end
  end

  hutia_clock_gate held_gate (
    .clk        (pclk),
    .enable     (command),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_config <= shadow;
    held_start <= access_data[0];
  end

  // REQUEST CROSSING, CLK SIDE
  // A request is claimed as soon as it is seen and is carried out even if it
  // is withdrawn. The busy line keeps PENDING set meanwhile, so the held copy
  // cannot be reloaded under the core.
  logic       request_synced;
  logic [1:0] request_delay;
  logic       request_sync;
  logic       request_ack;
  logic       request_busy;
  logic       request_open_ack_sync;
  logic [1:0] open_ack_delay;
  logic       request_ready;          // APB side has decided on the request
  logic       claimed;
  logic       acknowledge;
  logic       core_config_clk;

  hutia_sync request_sync_stage (
    .clk(clk),
    .d  (request),
    .q  (request_synced)
  );

  // The request takes two registers more than the stop level, which takes
  // one. A synchronizer may resolve a cycle late, so a START written together
  // with a change of STOP still meets the new stop value.
  always_ff @(posedge clk) begin
    request_delay <= {request_delay[0], request_synced};
  end

  assign request_sync = request_delay[1];

  hutia_sync #(
    .WIDTH(2)
  ) request_ack_sync_stage (
    .clk(pclk),
    .d  ({request_busy, request_ack}),
    .q  ({request_busy_sync, request_ack_sync})
  );

  // CLAIM AFTER A CORE RESET
  // The APB side answers the out-of-reset level only outside its own reset.
  // If that answer is low when the core leaves reset, the APB side has seen
  // the reset or is in reset itself, so nothing is claimed until the answer
  // is seen high again, after the APB side has kept or cleared the request.
  // The answer leaves at least one pclk edge after that decision and passes
  // one register more than the request, so the request seen then is never
  // older than the decision.
  hutia_sync request_open_ack_sync_stage (
    .clk(clk),
    .d  (request_open_ack),
    .q  (request_open_ack_sync)
  );

  always_ff @(posedge clk) begin
    open_ack_delay <= {open_ack_delay[0], request_open_ack_sync};
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      request_ready <= 1'b0;
    else
      request_ready <= request_ready || (request_open_ack_sync && (&open_ack_delay));
  end

  assign claimed = request_busy || (request_sync && !request_ack && request_ready);
  assign acknowledge = claimed && frame_ready && (!held_start || !stop);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_busy <= 1'b0;
      request_ack <= 1'b0;
      request_open <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      request_busy <= claimed && !acknowledge;
      request_ack <= acknowledge || (request_ack && request_sync);
      request_open <= 1'b1;
      frame_start <= acknowledge && held_start;
    end
  end

  hutia_clock_gate core_config_gate (
    .clk        (clk),
    .enable     (acknowledge || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (core_config_clk)
  );

  always_ff @(posedge core_config_clk) begin
    if (!reset_n)
      configuration <= CONFIG_DEFAULT;
    else
      configuration <= held_config;
  end

  // STATUS CROSSING, CLK SIDE
  // After a core reset the APB side may still see the old request for two
  // pclk cycles, so a new status copy waits at least 15 clk cycles after the
  // request fell. In steady state the acknowledge takes longer than that.
  logic          status_request;
  logic          status_ack_sync;
  logic [3:0]    status_gap;
  logic          status_raise;
  logic          status_held_clk;
  status_t       status_held;

  assign status_raise = reset_n && !status_request && !status_ack_sync && (&status_gap);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      status_request <= 1'b0;
      status_gap <= '0;
    end else begin
      status_request <= status_raise || (status_request && !status_ack_sync);
      if (status_request)
        status_gap <= '0;
      else if (!(&status_gap))
        status_gap <= status_gap + 1'b1;
    end
  end

  hutia_clock_gate status_held_gate (
    .clk        (clk),
    .enable     (status_raise),
    .test_enable(scan_en),
    .gated_clk  (status_held_clk)
  );

  always_ff @(posedge status_held_clk) begin
    status_held <= status;
  end

  // STATUS CROSSING, PCLK SIDE
  logic    status_request_sync;
  logic    status_ack;
  logic    status_copy;
  logic    status_clk;
  status_t status_apb;

  hutia_sync status_request_sync_stage (
    .clk(pclk),
    .d  (status_request),
    .q  (status_request_sync)
  );

  hutia_sync status_ack_sync_stage (
    .clk(clk),
    .d  (status_ack),
    .q  (status_ack_sync)
  );

  assign status_copy = status_request_sync && !status_ack;

  always_ff @(posedge pclk) begin
    if (!apb_reset_n)
      status_ack <= 1'b0;
    else
      status_ack <= status_request_sync;
  end

  hutia_clock_gate status_gate (
    .clk        (pclk),
    .enable     (status_copy || !apb_reset_n),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (!apb_reset_n)
      status_apb <= '0;
    else
      status_apb <= status_held;
  end

  // IDLE
  // The copy that arrives first after a change of STOP may have been taken
  // before the core saw the change, so IDLE is masked until the second copy.
  // The core raises that copy only after it has seen the first one
  // acknowledged and then waited 15 clk cycles, which is after the change
  // has reached its stop copy (at most 4 clk cycles, one late synchronizer
  // stage included) and its idle flag (2 more), at any ratio of the clocks.
  logic       stop_change;
  logic [1:0] copies_since_stop;     // status copies since the change, saturating
  logic       idle_valid;

  assign stop_change = ctrl_write && access_data[1] != stop_bit;
  assign idle_valid = copies_since_stop[1];

  always_ff @(posedge pclk) begin
    if (!apb_reset_n || stop_change)
      copies_since_stop <= '0;
    else if (status_copy && !copies_since_stop[1])
      copies_since_stop <= copies_since_stop + 1'b1;
  end

  // READ MUX
  logic [31:0] config_read;
  logic [31:0] fixed_read;
  logic        fixed_hit;

  always_comb begin
    config_read = '0;
    for (int index = 0; index < CONFIG_COUNT; index++)
      config_read = config_read | (config_word[index] & {32{config_hit[index]}});
  end

  always_comb begin
    fixed_hit = 1'b1;
    unique case (apb_paddr[11:2])
      CTRL_ADDRESS[11:2]:    fixed_read = {29'b0, 1'b0, stop_bit, 1'b0};
      STATUS_ADDRESS[11:2]:  fixed_read = {status_apb.frame_count, 10'b0, status_apb.read_error, status_apb.gyro_timeout,
                                           status_apb.history_miss, status_apb.busy, status_apb.idle && idle_valid, pending};
      POSE_W_ADDRESS[11:2]:  fixed_read = {8'b0, status_apb.pose_w};
      POSE_X_ADDRESS[11:2]:  fixed_read = {8'b0, status_apb.pose_x};
      POSE_Y_ADDRESS[11:2]:  fixed_read = {8'b0, status_apb.pose_y};
      POSE_Z_ADDRESS[11:2]:  fixed_read = {8'b0, status_apb.pose_z};
      GYRO_TS_ADDRESS[11:2]: fixed_read = {16'b0, status_apb.newest_ts};
      ID_ADDRESS[11:2]:      fixed_read = ID_VALUE;
      default: begin
        fixed_read = '0;
        fixed_hit = 1'b0;
      end
    endcase
  end

  // Writes are allowed to CTRL and the configuration registers only
  assign read_value = config_read | fixed_read;
  assign address_error = apb_pwrite ? !(|config_hit || apb_paddr[11:2] == CTRL_ADDRESS[11:2]) : !(|config_hit || fixed_hit);

endmodule
