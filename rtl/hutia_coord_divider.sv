// Exact span point divider, two restoring dividers in lockstep on a shared W.
module hutia_coord_divider #(
  parameter int PAIR_CYCLES = 7,
  parameter int TAG_BITS = 4
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  input  logic                in_valid,
  output logic                in_ready,
  input  logic [39:0]         in_u,
  input  logic [39:0]         in_v,
  input  logic [39:0]         in_w,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  input  logic                out_ready,
  output logic [19:0]         out_u,
  output logic [19:0]         out_v,
  output logic [TAG_BITS-1:0] out_tag,

  output logic                busy
);

  localparam int QUOTIENT_BITS = 19;
  localparam int STAGES = (QUOTIENT_BITS + PAIR_CYCLES - 1) / PAIR_CYCLES;
  localparam int STEPS = STAGES * PAIR_CYCLES;
  localparam int EXTRA = STEPS - QUOTIENT_BITS;
  localparam int PHASE_BITS = $clog2(PAIR_CYCLES);
  localparam logic [PHASE_BITS-1:0] LAST_PHASE = PHASE_BITS'(PAIR_CYCLES - 1);

  // One step of a restoring division. Bit 39 of the result is the quotient bit.
  // The borrows come from a Kogge-Stone prefix written out here, because this
  // loop is the longest path of the unit and a default ripple or Brent-Kung
  // mapping leaves too little margin at 1 GHz.
  function automatic logic [39:0] divide_step(input logic [38:0] remainder,
                                              input logic shift_in,
                                              input logic [38:0] divisor);
    logic [39:0] shifted;
    logic [39:0] subtrahend;
    logic [39:0] generate_borrow;
    logic [39:0] propagate_borrow;
    logic [38:0] borrow_in;
    logic [38:0] difference;
    shifted = {remainder, shift_in};
    subtrahend = {1'b0, divisor};
    generate_borrow = ~shifted & subtrahend;
    propagate_borrow = ~(shifted ^ subtrahend);
    for (int distance = 1; distance < 40; distance = distance * 2) begin
      for (int i = 39; i >= distance; i--) begin
        generate_borrow[i] = generate_borrow[i] | (propagate_borrow[i] & generate_borrow[i-distance]);
        propagate_borrow[i] = propagate_borrow[i] & propagate_borrow[i-distance];
      end
    end
    borrow_in = {generate_borrow[37:0], 1'b0};
    difference = shifted[38:0] ^ subtrahend[38:0] ^ borrow_in;
    if (generate_borrow[39])
      divide_step = {1'b0, shifted[38:0]};
    else
      divide_step = {1'b1, difference};
  endfunction

  // PHASE
  logic [PHASE_BITS-1:0] phase;
  logic [STAGES-1:0]     stage_valid;
  logic                  phase_end;
  logic                  hold;
  logic                  advance;

  assign phase_end = phase == LAST_PHASE;
  assign hold = phase_end && stage_valid[STAGES-1] && out_valid;
  assign advance = phase_end && !hold;
  assign in_ready = advance;
  assign busy = |stage_valid || out_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
      stage_valid <= '0;
    end else if (!hold) begin
      if (phase_end) begin
        phase <= '0;
        stage_valid <= {stage_valid[STAGES-2:0], in_valid};
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end

  // INPUT PREPARATION
  // A negative numerator divides ~(8U) with ones shifted in and takes the
  // complement of the quotient, which gives the floor without a correction step.
  logic [42:0] scaled_u;
  logic [42:0] scaled_v;
  logic        divisor_bad;
  logic        over_u;
  logic        over_v;

  assign scaled_u = {in_u, 3'b000} ^ {43{in_u[39]}};
  assign scaled_v = {in_v, 3'b000} ^ {43{in_v[39]}};
  assign divisor_bad = in_w[39] || in_w[38:0] == '0;
  assign over_u = scaled_u[42:39] != '0 || scaled_u[38:0] >= in_w[38:0];
  assign over_v = scaled_v[42:39] != '0 || scaled_v[38:0] >= in_w[38:0];

  // STAGES
  logic [38:0]         remainder_u [STAGES];
  logic [38:0]         remainder_v [STAGES];
  logic [38:0]         divisor [STAGES];
  logic [STEPS-1:0]    quotient_u [STAGES];
  logic [STEPS-1:0]    quotient_v [STAGES];
  logic                negative_u [STAGES];
  logic                negative_v [STAGES];
  logic                saturate_u [STAGES];
  logic                saturate_v [STAGES];
  logic [TAG_BITS-1:0] tag [STAGES];
  logic [39:0]         step_u [STAGES];
  logic [39:0]         step_v [STAGES];
  logic [STEPS-1:0]    next_quotient_u [STAGES];
  logic [STEPS-1:0]    next_quotient_v [STAGES];

  for (genvar s = 0; s < STAGES; s++) begin : stage
    localparam logic [STEPS-1:0] HELD_MASK = STEPS'((64'd1 << ((s + 1) * PAIR_CYCLES - 1)) - 1);

    logic                incoming_valid;
    logic [38:0]         incoming_remainder_u;
    logic [38:0]         incoming_remainder_v;
    logic [38:0]         incoming_divisor;
    logic [STEPS-1:0]    incoming_quotient_u;
    logic [STEPS-1:0]    incoming_quotient_v;
    logic                incoming_negative_u;
    logic                incoming_negative_v;
    logic                incoming_saturate_u;
    logic                incoming_saturate_v;
    logic [TAG_BITS-1:0] incoming_tag;
    logic                bank_enable;
    logic                stage_clk;
    logic                load_clk;
    logic [38:0]         held_remainder_u;
    logic [38:0]         held_remainder_v;
    logic [38:0]         held_divisor;
    logic [STEPS-1:0]    held_quotient_u;
    logic [STEPS-1:0]    held_quotient_v;
    logic                held_negative_u;
    logic                held_negative_v;
    logic                held_saturate_u;
    logic                held_saturate_v;
    logic [TAG_BITS-1:0] held_tag;

    assign step_u[s] = divide_step(remainder_u[s], negative_u[s], divisor[s]);
    assign step_v[s] = divide_step(remainder_v[s], negative_v[s], divisor[s]);
    assign next_quotient_u[s] = {quotient_u[s][STEPS-2:0], step_u[s][39]};
    assign next_quotient_v[s] = {quotient_v[s][STEPS-2:0], step_v[s][39]};

    if (s == 0) begin : first
      assign incoming_valid = in_valid;
      assign incoming_remainder_u = scaled_u[38:0];
      assign incoming_remainder_v = scaled_v[38:0];
      assign incoming_divisor = in_w[38:0];
      assign incoming_quotient_u = '0;
      assign incoming_quotient_v = '0;
      assign incoming_negative_u = in_u[39] || divisor_bad;
      assign incoming_negative_v = in_v[39] || divisor_bad;
      assign incoming_saturate_u = over_u || divisor_bad;
      assign incoming_saturate_v = over_v || divisor_bad;
      assign incoming_tag = in_tag;
    end else begin : later
      assign incoming_valid = stage_valid[s-1];
      assign incoming_remainder_u = step_u[s-1][38:0];
      assign incoming_remainder_v = step_v[s-1][38:0];
      assign incoming_divisor = divisor[s-1];
      assign incoming_quotient_u = next_quotient_u[s-1];
      assign incoming_quotient_v = next_quotient_v[s-1];
      assign incoming_negative_u = negative_u[s-1];
      assign incoming_negative_v = negative_v[s-1];
      assign incoming_saturate_u = saturate_u[s-1];
      assign incoming_saturate_v = saturate_v[s-1];
      assign incoming_tag = tag[s-1];
    end

    assign bank_enable = advance ? incoming_valid : stage_valid[s] && !phase_end;

    hutia_clock_gate gate (
      .clk        (clk),
      .enable     (bank_enable || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    hutia_clock_gate load_gate (
      .clk        (clk),
      .enable     ((advance && incoming_valid) || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (load_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (phase_end) begin
        held_remainder_u <= incoming_remainder_u;
        held_remainder_v <= incoming_remainder_v;
        held_quotient_u <= incoming_quotient_u & HELD_MASK;
        held_quotient_v <= incoming_quotient_v & HELD_MASK;
      end else begin
        held_remainder_u <= step_u[s][38:0];
        held_remainder_v <= step_v[s][38:0];
        held_quotient_u <= next_quotient_u[s] & HELD_MASK;
        held_quotient_v <= next_quotient_v[s] & HELD_MASK;
      end
    end

    always_ff @(posedge load_clk) begin
      held_divisor <= incoming_divisor;
      held_negative_u <= incoming_negative_u;
      held_negative_v <= incoming_negative_v;
      held_saturate_u <= incoming_saturate_u;
      held_saturate_v <= incoming_saturate_v;
      held_tag <= incoming_tag;
    end

    assign remainder_u[s] = held_remainder_u;
    assign remainder_v[s] = held_remainder_v;
    assign divisor[s] = held_divisor;
    assign quotient_u[s] = held_quotient_u;
    assign quotient_v[s] = held_quotient_v;
    assign negative_u[s] = held_negative_u;
    assign negative_v[s] = held_negative_v;
    assign saturate_u[s] = held_saturate_u;
    assign saturate_v[s] = held_saturate_v;
    assign tag[s] = held_tag;
  end

  // RESULT
  // The last EXTRA quotient bits come from surplus steps and are dropped, which
  // leaves the floor unchanged for both signs.
  logic [18:0] magnitude_u;
  logic [18:0] magnitude_v;
  logic        out_load;
  logic        out_clk;

  assign magnitude_u = saturate_u[STAGES-1] ? '1 : next_quotient_u[STAGES-1][STEPS-1:EXTRA];
  assign magnitude_v = saturate_v[STAGES-1] ? '1 : next_quotient_v[STAGES-1][STEPS-1:EXTRA];
  assign out_load = advance && stage_valid[STAGES-1];

  hutia_clock_gate out_gate (
    .clk        (clk),
    .enable     (out_load || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_u <= {1'b0, magnitude_u} ^ {20{negative_u[STAGES-1]}};
    out_v <= {1'b0, magnitude_v} ^ {20{negative_v[STAGES-1]}};
    out_tag <= tag[STAGES-1];
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      out_valid <= 1'b0;
    else if (out_load)
      out_valid <= 1'b1;
    else if (out_ready)
      out_valid <= 1'b0;
  end

endmodule
