// Wrapper around one fakeram_256x64 bank of the source cache.
module hutia_sram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 macro (
    .rd_out (read_data),
    .addr_in(address),
    .we_in  (write_enable),
    .wd_in  (write_data),
    .clk    (clk),
    .ce_in  (enable)
  );

endmodule
