// Random and corner operands through both multiplier shapes against the exact product.
`timescale 1ns/1ps

module hutia_multiplier_tb;

  localparam int LATENCY = 5;
  localparam int COUNT = 50000;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // DEVICES
  logic [23:0] pose_a;
  logic [23:0] pose_b;
  logic [47:0] pose_product;
  logic [24:0] homography_a;
  logic [25:0] homography_b;
  logic [50:0] homography_product;

  hutia_multiplier #(.A_WIDTH(24), .B_WIDTH(24)) pose_multiplier (
    .clk    (clk),
    .a      (pose_a),
    .b      (pose_b),
    .product(pose_product)
  );

  hutia_multiplier #(.A_WIDTH(25), .B_WIDTH(26)) homography_multiplier (
    .clk    (clk),
    .a      (homography_a),
    .b      (homography_b),
    .product(homography_product)
  );

  // OPERANDS
  function automatic logic [25:0] operand(input int width);
    logic [25:0] most_negative;
    most_negative = 26'd1 << (width - 1);
    case ($urandom_range(0, 9))
      0: operand = most_negative;
      1: operand = most_negative - 1'b1;
      2: operand = '1;
      3: operand = '0;
      default: operand = {$urandom, $urandom};
    endcase
  endfunction

  // CHECK
  logic [47:0] pose_expected [$];
  logic [50:0] homography_expected [$];
  int errors = 0;

  initial begin
    logic [47:0] pose_wanted;
    logic [50:0] homography_wanted;
    longint a_value;
    longint b_value;
    for (int i = 0; i < COUNT + LATENCY; i++) begin
      #0.1;
      pose_b = 24'(operand(24));
      homography_b = operand(26);
      pose_a = 24'(operand(24));
      homography_a = 25'(operand(25));
      a_value = longint'($signed(pose_a));
      b_value = longint'($signed(pose_b));
      pose_expected.push_back(48'(a_value * b_value));
      a_value = longint'($signed(homography_a));
      b_value = longint'($signed(homography_b));
      homography_expected.push_back(51'(a_value * b_value));
      @(posedge clk);
      if (i >= LATENCY - 1) begin
        #0.1;
        pose_wanted = pose_expected.pop_front();
        homography_wanted = homography_expected.pop_front();
        if (pose_product !== pose_wanted || homography_product !== homography_wanted) begin
          errors++;
          if (errors <= 5)
            $display("ERROR operand set %0d: %h %h, expected %h %h", i - LATENCY + 1,
                     pose_product, homography_product, pose_wanted, homography_wanted);
        end
      end
    end
    $display("multiplier: %0d products per shape, %0d errors", COUNT, errors);
    if (errors != 0)
      $fatal(1, "UNIT FAIL");
    $display("UNIT PASS");
    $finish;
  end

endmodule
