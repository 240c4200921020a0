// One bilinear interpolation lane for a luma sample or a CbCr pair.
module hutia_sampler (
  input  logic            clk,
  input  logic            reset_n,
  input  logic            scan_en,
  input  logic            in_valid,
  input  logic [3:0][9:0] in_cb,
  input  logic [3:0][9:0] in_cr,
  input  logic [4:0]      in_fx,
  input  logic [4:0]      in_fy,
  output logic [9:0]      out_cb,
  output logic [9:0]      out_cr
);

  // VALID PIPELINE
  logic stage1_valid;

  always_ff @(posedge clk) begin
    if (!reset_n)
      stage1_valid <= 1'b0;
    else
      stage1_valid <= in_valid;
  end

  // CLOCK GATES
  logic stage1_clk;
  logic stage2_clk;

  hutia_clock_gate stage1_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (stage1_clk)
  );

  hutia_clock_gate stage2_gate (
    .clk        (clk),
    .enable     (stage1_valid),
    .test_enable(scan_en),
    .gated_clk  (stage2_clk)
  );

  // HORIZONTAL STAGE
  // top = p00 * 32 + (p01 - p00) fx, taken modulo 2^15. The result fits in
  // 15 bits, so the wrapped difference still gives the exact value.
  logic [14:0] cb_top_delta;
  logic [14:0] cb_bottom_delta;
  logic [14:0] cr_top_delta;
  logic [14:0] cr_bottom_delta;

  assign cb_top_delta    = {5'b0, in_cb[1]} - {5'b0, in_cb[0]};
  assign cb_bottom_delta = {5'b0, in_cb[3]} - {5'b0, in_cb[2]};
  assign cr_top_delta    = {5'b0, in_cr[1]} - {5'b0, in_cr[0]};
  assign cr_bottom_delta = {5'b0, in_cr[3]} - {5'b0, in_cr[2]};

  logic [14:0] cb_top;                  // p00 (32 - fx) + p01 fx
  logic [14:0] cb_bottom;               // p10 (32 - fx) + p11 fx
  logic [14:0] cr_top;
  logic [14:0] cr_bottom;
  logic [5:0]  weight_y;                // 32 - fy
  logic [4:0]  fraction_y;

  always_ff @(posedge stage1_clk) begin
    cb_top     <= {in_cb[0], 5'b0} + cb_top_delta * {10'b0, in_fx};
    cb_bottom  <= {in_cb[2], 5'b0} + cb_bottom_delta * {10'b0, in_fx};
    cr_top     <= {in_cr[0], 5'b0} + cr_top_delta * {10'b0, in_fx};
    cr_bottom  <= {in_cr[2], 5'b0} + cr_bottom_delta * {10'b0, in_fx};
    weight_y   <= 6'd32 - {1'b0, in_fy};
    fraction_y <= in_fy;
  end

  // VERTICAL STAGE AND ROUNDING
  // Both vertical weights come from stage 1 registers, which keeps this stage
  // to a single adder tree.
  logic [19:0] cb_sum;
  logic [19:0] cr_sum;

  assign cb_sum = {5'b0, cb_top} * {14'b0, weight_y} + {5'b0, cb_bottom} * {15'b0, fraction_y} + 20'd512;
  assign cr_sum = {5'b0, cr_top} * {14'b0, weight_y} + {5'b0, cr_bottom} * {15'b0, fraction_y} + 20'd512;

  always_ff @(posedge stage2_clk) begin
    out_cb <= 10'(cb_sum >> 10);
    out_cr <= 10'(cr_sum >> 10);
  end

endmodule
