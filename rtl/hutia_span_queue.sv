// Span point queue between the divider and the lane interpolators.
module hutia_span_queue #(
  parameter int WIDTH = 44,
  parameter int DEPTH = 32
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,

  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  // POINTERS
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;

  assign full = count == (POINTER_BITS+1)'(DEPTH);
  assign empty = count == '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

  // ENTRIES
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : slot
    logic entry_clk;

    hutia_clock_gate gate (
      .clk        (clk),
      .enable     ((push && write_pointer == POINTER_BITS'(e)) || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk)
      data <= push_data;

    assign entry[e] = data;
  end

  assign head = entry[read_pointer];

endmodule
