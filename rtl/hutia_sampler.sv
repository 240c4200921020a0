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
  // p0 (32 - fx) + p1 fx is summed as p0 plus, for each bit of fx, p1 or p0
  // shifted by the bit's place. The taps go into the adder tree through a
  // select, without the difference p1 - p0 and its carry chain in front.
  function automatic logic [14:0] blend(input logic [9:0] first, input logic [9:0] second,
                                        input logic [4:0] fraction);
    blend = {5'b0, first};
    for (int bit_index = 0; bit_index < 5; bit_index++)
      blend = blend + (15'(fraction[bit_index] ? second : first) << bit_index);
  endfunction

  logic [14:0] cb_top;                  // p00 (32 - fx) + p01 fx
  logic [14:0] cb_bottom;               // p10 (32 - fx) + p11 fx
  logic [14:0] cr_top;
  logic [14:0] cr_bottom;
  logic [5:0]  weight_y;                // 32 - fy
  logic [4:0]  fraction_y;

  always_ff @(posedge stage1_clk) begin
    cb_top     <= blend(in_cb[0], in_cb[1], in_fx);
    cb_bottom  <= blend(in_cb[2], in_cb[3], in_fx);
    cr_top     <= blend(in_cr[0], in_cr[1], in_fx);
    cr_bottom  <= blend(in_cr[2], in_cr[3], in_fx);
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
