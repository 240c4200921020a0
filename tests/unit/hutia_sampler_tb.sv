// Unit bench for hutia_sampler against bilinear results from the reference model.
`timescale 1ps/1ps

module hutia_sampler_tb;
  import hutia_pkg::*;

  localparam int VECTORS = 6000;

  logic            clk = 0;
  logic            reset_n = 0;
  logic            in_valid = 0;
  logic [3:0][9:0] in_cb = '0;
  logic [3:0][9:0] in_cr = '0;
  logic [4:0]      in_fx = '0;
  logic [4:0]      in_fy = '0;
  logic [9:0]      out_cb;
  logic [9:0]      out_cr;

  logic [111:0] vectors [VECTORS];
  logic [19:0]  expected [$];
  logic [SAMPLER_LATENCY:0] valid_pipe = '0;
  int errors = 0;
  int checked = 0;

  always #500 clk = ~clk;

  hutia_sampler dut (
    .clk, .reset_n, .scan_en(1'b0), .in_valid, .in_cb, .in_cr, .in_fx, .in_fy, .out_cb, .out_cr
  );

  // CHECK AT THE FIXED LATENCY
  always @(posedge clk) begin
    valid_pipe <= {valid_pipe[SAMPLER_LATENCY-1:0], in_valid};
    if (valid_pipe[SAMPLER_LATENCY-1]) begin
      logic [19:0] want;
      want = expected.pop_front();
      if ({out_cb, out_cr} !== want) begin
        errors++;
        if (errors < 10)
          $display("ERROR got %0d %0d want %0d %0d", out_cb, out_cr, want[19:10], want[9:0]);
      end
      checked++;
    end
  end

  // STIMULUS
  // Inputs change on the falling edge. Random bubbles open and close the clock gates.
  initial begin
    $readmemh("sampler.hex", vectors);
    repeat (3) @(negedge clk);
    reset_n = 1;
    for (int index = 0; index < VECTORS; index++) begin
      @(negedge clk);
      while ($urandom_range(3) == 0) begin
        in_valid = 0;
        in_cb = '1;
        in_cr = '1;
        @(negedge clk);
      end
      in_valid = 1;
      {in_cb[0], in_cb[1], in_cb[2], in_cb[3], in_cr[0], in_cr[1], in_cr[2], in_cr[3], in_fx, in_fy} = vectors[index][109:20];
      expected.push_back(vectors[index][19:0]);
    end
    @(negedge clk);
    in_valid = 0;
    repeat (SAMPLER_LATENCY + 3) @(negedge clk);
    if (checked != VECTORS) begin
      errors++;
      $display("ERROR %0d of %0d vectors checked", checked, VECTORS);
    end
    $display("sampler: %0d vectors, %0d errors", checked, errors);
    if (errors == 0)
      $display("UNIT PASS");
    else
      $display("UNIT FAIL");
    $finish;
  end

endmodule
