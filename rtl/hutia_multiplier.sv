// Signed multiplier in five register stages, one product per cycle.
module hutia_multiplier #(
  parameter int A_WIDTH = 24,
  parameter int B_WIDTH = 24
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int A_HIGH = A_WIDTH - 12;
  localparam int B_HIGH = B_WIDTH - 12;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int TOP_WIDTH = PRODUCT_WIDTH - 24;
  localparam int CROSS_WIDTH = (A_WIDTH > B_WIDTH ? A_WIDTH : B_WIDTH) + 2;

  // OPERANDS
  logic [A_WIDTH-1:0] a_reg;
  logic [B_WIDTH-1:0] b_reg;

  always_ff @(posedge clk) begin
    a_reg <= a;
    b_reg <= b;
  end

  // PARTIAL PRODUCTS
  // Each operand splits into a signed upper part and an unsigned 12-bit lower part.
  logic signed [A_HIGH-1:0]      a_high;
  logic signed [B_HIGH-1:0]      b_high;
  logic signed [12:0]            a_low;
  logic signed [12:0]            b_low;
  logic signed [TOP_WIDTH-1:0]   high_high;
  logic signed [A_HIGH+12:0]     high_low;
  logic signed [B_HIGH+12:0]     low_high;
  logic [23:0]                   low_low;

  assign a_high = a_reg[A_WIDTH-1:12];
  assign b_high = b_reg[B_WIDTH-1:12];
  assign a_low = {1'b0, a_reg[11:0]};
  assign b_low = {1'b0, b_reg[11:0]};

  always_ff @(posedge clk) begin
    high_high <= a_high * b_high;
    high_low <= a_high * b_low;
    low_high <= a_low * b_high;
    low_low <= a_reg[11:0] * b_reg[11:0];
  end

  // CROSS TERMS
  logic signed [CROSS_WIDTH-1:0] cross_sum;
  logic signed [TOP_WIDTH-1:0]   high_high_hold;
  logic [23:0]                   low_low_hold;

  always_ff @(posedge clk) begin
    cross_sum <= CROSS_WIDTH'(high_low) + CROSS_WIDTH'(low_high);
    high_high_hold <= high_high;
    low_low_hold <= low_low;
  end

  // UPPER AND LOWER HALVES
  logic [12:0]          middle;
  logic [TOP_WIDTH-1:0] top;
  logic [11:0]          bottom;

  always_ff @(posedge clk) begin
    middle <= {1'b0, low_low_hold[23:12]} + {1'b0, cross_sum[11:0]};
    top <= high_high_hold + TOP_WIDTH'(cross_sum >>> 12);
    bottom <= low_low_hold[11:0];
  end

  // CARRY INTO THE UPPER HALF
  always_ff @(posedge clk) begin
    product <= {top + TOP_WIDTH'(middle[12]), middle[11:0], bottom};
  end

endmodule
