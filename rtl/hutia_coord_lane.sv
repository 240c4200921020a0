// One lane of the pixel interpolator between two span points.
module hutia_coord_lane (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic [2:0]  load,                 // per stage: select, product, output
  input  logic [19:0] start_u,
  input  logic [19:0] start_v,
  input  logic [19:0] finish_u,
  input  logic [19:0] finish_v,
  input  logic [3:0]  position,

  output logic [17:0] pixel_u,
  output logic [17:0] pixel_v
);

  localparam logic signed [21:0] COORD_MAX = 22'sd262143;

  logic [2:0] stage_clk;

  for (genvar s = 0; s < 3; s++) begin : gate
    hutia_clock_gate icg (
      .clk        (clk),
      .enable     (load[s] || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (stage_clk[s])
    );
  end

  // SELECT
  logic signed [19:0] base_u;
  logic signed [19:0] base_v;
  logic signed [20:0] delta_u;
  logic signed [20:0] delta_v;
  logic [3:0]         offset;

  always_ff @(posedge stage_clk[0]) begin
    base_u <= start_u;
    base_v <= start_v;
    delta_u <= 21'($signed(finish_u)) - 21'($signed(start_u));
    delta_v <= 21'($signed(finish_v)) - 21'($signed(start_v));
    offset <= position;
  end

  // PRODUCT
  // The four partial products of delta x offset and 16 x base are reduced to
  // carry-save form here, so the only carry chain is in the next stage. The
  // true sum fits 26 bits, so the wrap of the reduction modulo 2^26 is exact.
  function automatic logic [51:0] reduce(input logic signed [19:0] base,
                                         input logic signed [20:0] delta,
                                         input logic [3:0] weight);
    logic [25:0] term [5];
    logic [25:0] sum;
    logic [25:0] carry;
    for (int b = 0; b < 4; b++)
      term[b] = weight[b] ? 26'(delta) << b : '0;
    term[4] = 26'(base) << 4;
    sum = term[0];
    carry = term[1];
    for (int t = 2; t < 5; t++) begin
      logic [25:0] next_sum;
      next_sum = sum ^ carry ^ term[t];
      carry = ((sum & carry) | (sum & term[t]) | (carry & term[t])) << 1;
      sum = next_sum;
    end
    reduce = {sum, carry};
  endfunction

  logic [25:0] partial_sum_u;
  logic [25:0] partial_sum_v;
  logic [25:0] partial_carry_u;
  logic [25:0] partial_carry_v;

  always_ff @(posedge stage_clk[1]) begin
    {partial_sum_u, partial_carry_u} <= reduce(base_u, delta_u, offset);
    {partial_sum_v, partial_carry_v} <= reduce(base_v, delta_v, offset);
  end

  // SUM AND SATURATE
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [25:0] total_u;              // bits 3:0 fall to the shift
  logic signed [25:0] total_v;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] sum_u;
  logic signed [21:0] sum_v;

  assign total_u = partial_sum_u + partial_carry_u;
  assign total_v = partial_sum_v + partial_carry_v;
  assign sum_u = total_u[25:4];
  assign sum_v = total_v[25:4];

  always_ff @(posedge stage_clk[2]) begin
    if (sum_u[21])
      pixel_u <= '0;
    else if (sum_u > COORD_MAX)
      pixel_u <= '1;
    else
      pixel_u <= sum_u[17:0];
    if (sum_v[21])
      pixel_v <= '0;
    else if (sum_v > COORD_MAX)
      pixel_v <= '1;
    else
      pixel_v <= sum_v[17:0];
  end

endmodule
