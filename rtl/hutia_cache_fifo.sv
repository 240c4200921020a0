// First-in first-out buffer of the source cache with gated entries.
module hutia_cache_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     scan_en,

  input  logic                     write,   // load the tail entry
  input  logic                     push,    // count the tail entry, with write
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic [WIDTH-1:0]         head,
  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // POINTERS
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // ENTRIES
  // The tail entry is free, so a caller may load it in any cycle and decide
  // later in the cycle whether it counts. That keeps a late push decision off
  // the entry's clock gate enable.
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : slot
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    hutia_clock_gate gate (
      .clk        (clk),
      .enable     ((write && write_pointer == POINTER_BITS'(e)) || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk)
      value <= push_data;

    assign entry[e] = value;
  end

  assign head = entry[read_pointer];

endmodule
