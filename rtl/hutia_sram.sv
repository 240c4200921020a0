// Wrapper around one fakeram_256x64 bank of the source cache.
module hutia_sram (
  input  logic        clk,
  input  logic        clock_enable,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // The macro has its own gate on the free clock, one gate deep, enabled
  // with the unit gate's enable so it sees exactly the unit clock's edges.
  logic macro_clk;

  hutia_clock_gate gate (
    .clk        (clk),
    .enable     (clock_enable),
    .test_enable(test_enable),
    .gated_clk  (macro_clk)
  );

  fakeram_256x64 macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write_enable),
    .wd_in  (write_data),
    .clk    (macro_clk),
    .ce_in  (enable)
  );

endmodule
