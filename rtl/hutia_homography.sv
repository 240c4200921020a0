// Per-row projective terms from the row pose and the intrinsics.
module hutia_homography
  import hutia_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  config_t     configuration,       // reference pose and intrinsics only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        row_valid,
  output logic        row_ready,
  input  logic [11:0] row_index,
  input  logic        row_chroma,
  input  logic        row_first,
  input  logic        row_last,
  input  logic [23:0] row_q_w,
  input  logic [23:0] row_q_x,
  input  logic [23:0] row_q_y,
  input  logic [23:0] row_q_z,
  output logic        terms_valid,
  input  logic        terms_ready,
  output logic [11:0] terms_index,
  output logic        terms_chroma,
  output logic        terms_first,
  output logic        terms_last,
  output logic [39:0] terms_u0,
  output logic [39:0] terms_v0,
  output logic [39:0] terms_w0,
  output logic [39:0] terms_du,
  output logic [39:0] terms_dv,
  output logic [39:0] terms_dw
);

  localparam int LATENCY = 5;
  localparam logic [6:0] PROGRAM_END = 7'd72;
  localparam logic [31:0] ONE = 32'h00400000;

  // MICROCODE
  typedef enum logic [3:0] {
    A_NONE, A_INV_F, A_REF_W, A_REF_X, A_REF_Y, A_REF_Z,
    A_REL_W, A_REL_X, A_REL_Y, A_REL_Z, A_KA, A_B, A_FS, A_CXS, A_CYS
  } a_select_t;

  typedef enum logic [4:0] {
    B_NONE, B_Y, B_ROW_W, B_ROW_X, B_ROW_Y, B_ROW_Z,
    B_REL_W, B_REL_X, B_REL_Y, B_REL_Z,
    B_R00, B_R01, B_R10, B_R11, B_R20, B_R21,
    B_C0, B_C1, B_C2, B_G0, B_G1, B_G2
  } b_select_t;

  typedef enum logic [2:0] {I_ACC, I_ZERO, I_ONE, I_KB, I_R02, I_R12, I_R22} init_t;

  typedef enum logic [4:0] {
    D_NONE, D_REL_W, D_REL_X, D_REL_Y, D_REL_Z, D_B,
    D_R00, D_R01, D_R02, D_R10, D_R11, D_R12, D_R20, D_R21, D_R22,
    D_C0, D_C1, D_C2, D_G0, D_G1, D_G2, D_AU, D_AV, D_BU, D_BV
  } dest_t;

  typedef struct packed {
    a_select_t a;
    b_select_t b;
    init_t     init;
    logic      negate;
    logic      doubled;                    // 2 x ((a x b) >>> 22)
    logic      shift10;                    // >>> 10 in place of >>> 22
    dest_t     dest;
  } micro_t;

  // Every product is issued seven steps after the last product of any
  // result it reads, which covers the multiplier and the write back.
  function automatic micro_t micro(input logic [6:0] step);
    micro = '{A_NONE, B_NONE, I_ACC, 1'b0, 1'b0, 1'b0, D_NONE};
    case (step)
      // conj(q_ref) x q_row
      7'd0:  micro = '{A_REF_W, B_ROW_W, I_ZERO, 1'b0, 1'b0, 1'b0, D_NONE};
      7'd1:  micro = '{A_REF_X, B_ROW_X, I_ACC,  1'b0, 1'b0, 1'b0, D_NONE};
      7'd2:  micro = '{A_REF_Y, B_ROW_Y, I_ACC,  1'b0, 1'b0, 1'b0, D_NONE};
      7'd3:  micro = '{A_REF_Z, B_ROW_Z, I_ACC,  1'b0, 1'b0, 1'b0, D_REL_W};
      7'd4:  micro = '{A_REF_W, B_ROW_X, I_ZERO, 1'b0, 1'b0, 1'b0, D_NONE};
      7'd5:  micro = '{A_REF_X, B_ROW_W, I_ACC,  1'b1, 1'b0, 1'b0, D_NONE};
      7'd6:  micro = '{A_REF_Y, B_ROW_Z, I_ACC,  1'b1, 1'b0, 1'b0, D_NONE};
      7'd7:  micro = '{A_REF_Z, B_ROW_Y, I_ACC,  1'b0, 1'b0, 1'b0, D_REL_X};
      7'd8:  micro = '{A_REF_W, B_ROW_Y, I_ZERO, 1'b0, 1'b0, 1'b0, D_NONE};
      7'd9:  micro = '{A_REF_X, B_ROW_Z, I_ACC,  1'b0, 1'b0, 1'b0, D_NONE};
      7'd10: micro = '{A_REF_Y, B_ROW_W, I_ACC,  1'b1, 1'b0, 1'b0, D_NONE};
      7'd11: micro = '{A_REF_Z, B_ROW_X, I_ACC,  1'b1, 1'b0, 1'b0, D_REL_Y};
      7'd12: micro = '{A_REF_W, B_ROW_Z, I_ZERO, 1'b0, 1'b0, 1'b0, D_NONE};
      7'd13: micro = '{A_REF_X, B_ROW_Y, I_ACC,  1'b1, 1'b0, 1'b0, D_NONE};
      7'd14: micro = '{A_REF_Y, B_ROW_X, I_ACC,  1'b0, 1'b0, 1'b0, D_NONE};
      7'd15: micro = '{A_REF_Z, B_ROW_W, I_ACC,  1'b1, 1'b0, 1'b0, D_REL_Z};

      // b = KB + (y x INV_F) >>> 10
      7'd16: micro = '{A_INV_F, B_Y, I_KB, 1'b0, 1'b0, 1'b1, D_B};

      // rotation matrix
      7'd22: micro = '{A_REL_Y, B_REL_Y, I_ONE,  1'b1, 1'b1, 1'b0, D_NONE};
      7'd23: micro = '{A_REL_Z, B_REL_Z, I_ACC,  1'b1, 1'b1, 1'b0, D_R00};
      7'd24: micro = '{A_REL_X, B_REL_Y, I_ZERO, 1'b0, 1'b1, 1'b0, D_NONE};
      7'd25: micro = '{A_REL_W, B_REL_Z, I_ACC,  1'b1, 1'b1, 1'b0, D_R01};
      7'd26: micro = '{A_REL_X, B_REL_Z, I_ZERO, 1'b0, 1'b1, 1'b0, D_NONE};
      7'd27: micro = '{A_REL_W, B_REL_Y, I_ACC,  1'b0, 1'b1, 1'b0, D_R02};
      7'd28: micro = '{A_REL_X, B_REL_Y, I_ZERO, 1'b0, 1'b1, 1'b0, D_NONE};
      7'd29: micro = '{A_REL_W, B_REL_Z, I_ACC,  1'b0, 1'b1, 1'b0, D_R10};
      7'd30: micro = '{A_REL_X, B_REL_X, I_ONE,  1'b1, 1'b1, 1'b0, D_NONE};
      7'd31: micro = '{A_REL_Z, B_REL_Z, I_ACC,  1'b1, 1'b1, 1'b0, D_R11};
      7'd32: micro = '{A_REL_Y, B_REL_Z, I_ZERO, 1'b0, 1'b1, 1'b0, D_NONE};
      7'd33: micro = '{A_REL_W, B_REL_X, I_ACC,  1'b1, 1'b1, 1'b0, D_R12};
      7'd34: micro = '{A_REL_X, B_REL_Z, I_ZERO, 1'b0, 1'b1, 1'b0, D_NONE};
      7'd35: micro = '{A_REL_W, B_REL_Y, I_ACC,  1'b1, 1'b1, 1'b0, D_R20};
      7'd36: micro = '{A_REL_Y, B_REL_Z, I_ZERO, 1'b0, 1'b1, 1'b0, D_NONE};
      7'd37: micro = '{A_REL_W, B_REL_X, I_ACC,  1'b0, 1'b1, 1'b0, D_R21};
      7'd38: micro = '{A_REL_X, B_REL_X, I_ONE,  1'b1, 1'b1, 1'b0, D_NONE};
      7'd39: micro = '{A_REL_Y, B_REL_Y, I_ACC,  1'b1, 1'b1, 1'b0, D_R22};

      // ray terms c_i and g_i
      7'd46: micro = '{A_KA,    B_R00, I_R02,  1'b0, 1'b0, 1'b0, D_NONE};
      7'd47: micro = '{A_B,     B_R01, I_ACC,  1'b0, 1'b0, 1'b0, D_C0};
      7'd48: micro = '{A_KA,    B_R10, I_R12,  1'b0, 1'b0, 1'b0, D_NONE};
      7'd49: micro = '{A_B,     B_R11, I_ACC,  1'b0, 1'b0, 1'b0, D_C1};
      7'd50: micro = '{A_KA,    B_R20, I_R22,  1'b0, 1'b0, 1'b0, D_NONE};
      7'd51: micro = '{A_B,     B_R21, I_ACC,  1'b0, 1'b0, 1'b0, D_C2};
      7'd52: micro = '{A_INV_F, B_R00, I_ZERO, 1'b0, 1'b0, 1'b0, D_G0};
      7'd53: micro = '{A_INV_F, B_R10, I_ZERO, 1'b0, 1'b0, 1'b0, D_G1};
      7'd54: micro = '{A_INV_F, B_R20, I_ZERO, 1'b0, 1'b0, 1'b0, D_G2};

      // source projection
      7'd58: micro = '{A_FS,  B_C0, I_ZERO, 1'b0, 1'b0, 1'b0, D_NONE};
      7'd59: micro = '{A_CXS, B_C2, I_ACC,  1'b0, 1'b0, 1'b0, D_AU};
      7'd60: micro = '{A_FS,  B_C1, I_ZERO, 1'b0, 1'b0, 1'b0, D_NONE};
      7'd61: micro = '{A_CYS, B_C2, I_ACC,  1'b0, 1'b0, 1'b0, D_AV};
      7'd62: micro = '{A_FS,  B_G0, I_ZERO, 1'b0, 1'b0, 1'b0, D_NONE};
      7'd63: micro = '{A_CXS, B_G2, I_ACC,  1'b0, 1'b0, 1'b0, D_BU};
      7'd64: micro = '{A_FS,  B_G1, I_ZERO, 1'b0, 1'b0, 1'b0, D_NONE};
      7'd65: micro = '{A_CYS, B_G2, I_ACC,  1'b0, 1'b0, 1'b0, D_BV};
      default: ;
    endcase
  endfunction

  function automatic logic [23:0] saturate_s24(input logic [31:0] value);
    if (value[31:23] == '0 || value[31:23] == '1)
      saturate_s24 = value[23:0];
    else
      saturate_s24 = value[31] ? 24'h800000 : 24'h7FFFFF;
  endfunction

  // UNIT CLOCK GATE
  // The unit clock runs while a row job waits, a row is computed or terms are
  // held. A job is taken only while the clock runs, so it waits one cycle
  // after waking the unit.
  typedef enum logic [1:0] {S_IDLE, S_RUN, S_HOLD} state_t;

  state_t state;
  logic   unit_enable;
  logic   unit_clk;

  always_ff @(posedge clk) begin
    if (!reset_n)
      unit_enable <= 1'b0;
    else
      unit_enable <= row_valid || state != S_IDLE || terms_valid;
  end

  hutia_clock_gate unit_gate (
    .clk        (clk),
    .enable     (unit_enable || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // CONTROL
  logic [6:0] step;
  logic       accept;
  logic       finished;
  logic       load_output;

  assign row_ready = state == S_IDLE && unit_enable;
  assign accept = row_valid && row_ready;
  assign finished = (state == S_RUN && step == PROGRAM_END) || state == S_HOLD;
  assign load_output = finished && (!terms_valid || terms_ready);

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      state <= S_IDLE;
      terms_valid <= 1'b0;
    end else begin
      if (accept)
        state <= S_RUN;
      else if (load_output)
        state <= S_IDLE;
      else if (finished)
        state <= S_HOLD;

      if (load_output)
        terms_valid <= 1'b1;
      else if (terms_ready)
        terms_valid <= 1'b0;
    end
  end

  // CLOCK GATES
  logic datapath_clk;
  logic job_clk;
  logic output_clk;

  hutia_clock_gate datapath_gate (
    .clk        (unit_clk),
    .enable     (state == S_RUN || accept || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  hutia_clock_gate job_gate (
    .clk        (unit_clk),
    .enable     (accept || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (job_clk)
  );

  hutia_clock_gate output_gate (
    .clk        (unit_clk),
    .enable     (load_output || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  // ROW JOB
  logic [11:0] job_index;
  logic        job_chroma;
  logic        job_first;
  logic        job_last;
  logic [23:0] job_q [4];
  logic [11:0] luma_y;                     // chroma row j takes luma row 2j

  always_ff @(posedge job_clk) begin
    job_index <= row_index;
    job_chroma <= row_chroma;
    job_first <= row_first;
    job_last <= row_last;
    job_q[0] <= row_q_w;
    job_q[1] <= row_q_x;
    job_q[2] <= row_q_y;
    job_q[3] <= row_q_z;
  end

  // MICROCODE SEQUENCE
  // The program is decoded one cycle ahead from the next step, which keeps
  // the decoder out of the operand and accumulator paths.
  logic [6:0] step_next;

  /* verilator lint_off UNUSEDSIGNAL */
  micro_t     issue_op;
  micro_t     retire_op;
  micro_t     retire_next;
  micro_t     write_op;
  /* verilator lint_on UNUSEDSIGNAL */

  assign step_next = accept ? 7'd0 : step + 1'b1;
  assign retire_next = micro(step_next - 7'(LATENCY));

  always_ff @(posedge datapath_clk) begin
    step <= step_next;
    issue_op <= micro(step_next);
    retire_op <= retire_next;
    write_op <= micro(step_next - 7'(LATENCY + 1));
  end

  assign luma_y = job_chroma ? {job_index[10:0], 1'b0} : job_index;

  // OPERANDS
  logic [24:0] a_operand;
  logic [25:0] b_operand;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [50:0] product;                    // bits 9:0 are below every shift
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] rel [4];                    // q_rel
  logic [23:0] b_term;
  logic [23:0] r [9];                      // R row-major
  logic [23:0] c [3];
  logic [25:0] g [3];
  logic [28:0] a_u;
  logic [28:0] a_v;
  logic [28:0] b_u;
  logic [28:0] b_v;


  always_comb begin
    case (issue_op.a)
      A_INV_F: a_operand = {1'b0, configuration.inv_f};
      A_REF_W: a_operand = 25'(signed'(configuration.qref_w));
      A_REF_X: a_operand = 25'(signed'(configuration.qref_x));
      A_REF_Y: a_operand = 25'(signed'(configuration.qref_y));
      A_REF_Z: a_operand = 25'(signed'(configuration.qref_z));
      A_REL_W: a_operand = 25'(signed'(rel[0]));
      A_REL_X: a_operand = 25'(signed'(rel[1]));
      A_REL_Y: a_operand = 25'(signed'(rel[2]));
      A_REL_Z: a_operand = 25'(signed'(rel[3]));
      A_KA:    a_operand = 25'(signed'(configuration.ka));
      A_B:     a_operand = 25'(signed'(b_term));
      A_FS:    a_operand = {1'b0, configuration.fs};
      A_CXS:   a_operand = 25'(signed'(configuration.cxs));
      A_CYS:   a_operand = 25'(signed'(configuration.cys));
      default: a_operand = '0;
    endcase
  end

  always_comb begin
    case (issue_op.b)
      B_Y:     b_operand = {14'b0, luma_y};
      B_ROW_W: b_operand = 26'(signed'(job_q[0]));
      B_ROW_X: b_operand = 26'(signed'(job_q[1]));
      B_ROW_Y: b_operand = 26'(signed'(job_q[2]));
      B_ROW_Z: b_operand = 26'(signed'(job_q[3]));
      B_REL_W: b_operand = 26'(signed'(rel[0]));
      B_REL_X: b_operand = 26'(signed'(rel[1]));
      B_REL_Y: b_operand = 26'(signed'(rel[2]));
      B_REL_Z: b_operand = 26'(signed'(rel[3]));
      B_R00:   b_operand = 26'(signed'(r[0]));
      B_R01:   b_operand = 26'(signed'(r[1]));
      B_R10:   b_operand = 26'(signed'(r[3]));
      B_R11:   b_operand = 26'(signed'(r[4]));
      B_R20:   b_operand = 26'(signed'(r[6]));
      B_R21:   b_operand = 26'(signed'(r[7]));
      B_C0:    b_operand = 26'(signed'(c[0]));
      B_C1:    b_operand = 26'(signed'(c[1]));
      B_C2:    b_operand = 26'(signed'(c[2]));
      B_G0:    b_operand = g[0];
      B_G1:    b_operand = g[1];
      B_G2:    b_operand = g[2];
      default: b_operand = '0;
    endcase
  end

  hutia_multiplier #(
    .A_WIDTH(25),
    .B_WIDTH(26)
  ) multiplier (
    .clk    (datapath_clk),
    .a      (a_operand),
    .b      (b_operand),
    .product(product)
  );

  // ACCUMULATOR
  // y x INV_F is below 2^36, so bits 41 to 10 hold the whole shifted product.
  // The start value of a sum is selected a cycle ahead. The registers it
  // reads do not change between that cycle and the retire cycle.
  logic [31:0] acc;
  logic [31:0] acc_base;
  logic [31:0] start_value;
  logic [31:0] scaled;
  logic [31:0] addend;

  always_ff @(posedge datapath_clk) begin
    case (retire_next.init)
      I_ONE:   start_value <= ONE;
      I_KB:    start_value <= 32'(signed'(configuration.kb));
      I_R02:   start_value <= 32'(signed'(r[2]));
      I_R12:   start_value <= 32'(signed'(r[5]));
      I_R22:   start_value <= 32'(signed'(r[8]));
      default: start_value <= '0;
    endcase
  end

  assign acc_base = retire_op.init == I_ACC ? acc : start_value;

  assign scaled = retire_op.shift10 ? product[41:10] : {{3{product[50]}}, product[50:22]};
  assign addend = retire_op.doubled ? {scaled[30:0], 1'b0} : scaled;

  logic acc_clk;

  hutia_clock_gate acc_gate (
    .clk        (unit_clk),
    .enable     ((state == S_RUN && retire_op.a != A_NONE) || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    acc <= acc_base + (addend ^ {32{retire_op.negate}}) + 32'(retire_op.negate);
  end

  // WRITE BACK
  // Every result has its own clock gate, opened in its write-back cycle.
  dest_t       write_dest;
  logic [23:0] acc_s24;
  logic [23:0] saturated [D_REL_W:D_C2];

  assign write_dest = dest_t'(state == S_RUN ? write_op.dest : D_NONE);
  assign acc_s24 = saturate_s24(acc);

  for (genvar d = int'(D_REL_W); d <= int'(D_C2); d++) begin : gen_saturated
    logic        result_clk;
    logic [23:0] result;

    assign saturated[d] = result;

    hutia_clock_gate result_gate (
      .clk        (unit_clk),
      .enable     (write_dest == dest_t'(5'(d)) || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result <= acc_s24;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_relative
    assign rel[i] = saturated[D_REL_W + i];
  end

  for (genvar i = 0; i < 9; i++) begin : gen_matrix
    assign r[i] = saturated[D_R00 + i];
  end

  for (genvar i = 0; i < 3; i++) begin : gen_ray
    logic        g_clk;
    logic [25:0] g_reg;

    assign c[i] = saturated[D_C0 + i];
    assign g[i] = g_reg;

    hutia_clock_gate g_gate (
      .clk        (unit_clk),
      .enable     (write_dest == dest_t'(5'(D_G0) + 5'(i)) || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (g_clk)
    );

    always_ff @(posedge g_clk) begin
      g_reg <= acc[25:0];
    end
  end

  assign b_term = saturated[D_B];

  logic [28:0] projection [4];             // A_u, A_v, B_u, B_v

  for (genvar i = 0; i < 4; i++) begin : gen_projection
    logic        projection_clk;
    logic [28:0] result;

    assign projection[i] = result;

    hutia_clock_gate projection_gate (
      .clk        (unit_clk),
      .enable     (write_dest == dest_t'(5'(D_AU) + 5'(i)) || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (projection_clk)
    );

    always_ff @(posedge projection_clk) begin
      result <= acc[28:0];
    end
  end

  assign a_u = projection[0];
  assign a_v = projection[1];
  assign b_u = projection[2];
  assign b_v = projection[3];

  // OUTPUT BUFFER
  // Chroma rows halve U0 and V0 and doubled the W step.
  always_ff @(posedge output_clk) begin
    terms_index <= job_index;
    terms_chroma <= job_chroma;
    terms_first <= job_first;
    terms_last <= job_last;
    if (job_chroma) begin
      terms_u0 <= {{2{a_u[28]}}, a_u, 9'b0};
      terms_v0 <= {{2{a_v[28]}}, a_v, 9'b0};
      terms_dw <= {{13{g[2][25]}}, g[2], 1'b0};
    end else begin
      terms_u0 <= {a_u[28], a_u, 10'b0};
      terms_v0 <= {a_v[28], a_v, 10'b0};
      terms_dw <= {{14{g[2][25]}}, g[2]};
    end
    terms_w0 <= {{6{c[2][23]}}, c[2], 10'b0};
    terms_du <= {{11{b_u[28]}}, b_u};
    terms_dv <= {{11{b_v[28]}}, b_v};
  end

endmodule
