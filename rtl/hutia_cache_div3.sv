// Quotient of a small unsigned value divided by three.
module hutia_cache_div3 #(
  parameter int WIDTH = 12               // at most 12
) (
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-2:0] quotient
);

  // Reciprocal multiply, exact for every value below 2^12.
  localparam int SHIFT = 13;
  localparam int RECIPROCAL = 2731;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH+SHIFT-1:0] product;
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = (WIDTH+SHIFT)'(value) * (WIDTH+SHIFT)'(RECIPROCAL);
  assign quotient = product[SHIFT +: WIDTH-1];

endmodule
