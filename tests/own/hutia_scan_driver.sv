`timescale 1ns/1ps

module hutia_scan_driver;

  // SHIFT CLOCK
  // Both domains shift on one 10 ns clock. No chain crosses a domain, and a
  // zero-delay run judges only connectivity and order.
  logic shift_clk = 1'b0;

  always #5 shift_clk = ~shift_clk;

  // DUT PORTS
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         gyro_ready;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tvalid;

  hutia_eis dut (
    .clk           (shift_clk),
    .rst_n         (1'b1),
    .pclk          (shift_clk),
    .presetn       (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .gyro_data     (64'h0),
    .gyro_valid    (1'b0),
    .gyro_ready    (gyro_ready),
    .apb_paddr     (12'h0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'h0),
    .apb_pstrb     (4'h0),
    .apb_pprot     (3'h0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_rdata   (128'h0),
    .m_axi_rresp   (2'h0),
    .m_axi_rlast   (1'b0),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0)
  );

  // PATTERN
  // One 32-bit Galois LFSR per chain, each with its own seed
  logic [31:0] lfsr [16];
  int cycles;
  logic [15:0] observed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = 1500;
    for (int c = 0; c < 16; c++)
      lfsr[c] = 32'h1234_5679 * (c + 1);

    // After i rising edges scan_out is logged, then the next input bit is applied
    for (int i = 0; i < cycles; i++) begin
      @(negedge shift_clk);
      observed = scan_out;
      for (int c = 0; c < 16; c++) begin
        scan_in[c] = lfsr[c][0];
        lfsr[c] = {1'b0, lfsr[c][31:1]} ^ (lfsr[c][0] ? 32'h8020_0003 : 32'h0);
      end
      $display("SCAN %0d %b %b", i, observed, scan_in);
    end
    $display("SCAN_END");
    $finish;
  end

endmodule
