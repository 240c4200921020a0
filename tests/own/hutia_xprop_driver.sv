`timescale 1ns/1ps

module hutia_xprop_driver;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #1.37;
    forever #2.5 pclk = ~pclk;
  end

  // DUT PORTS
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [63:0]  gyro_data = '0;
  logic         gyro_valid = 1'b0;
  logic         gyro_ready;
  logic [11:0]  apb_paddr = '0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [2:0]   apb_pprot = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;
  logic [1:0]   m_axis_tuser;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;

  hutia_eis dut (.*);

  // CONTROL OUTPUTS
  // m_axis_tdata, m_axi_araddr and apb_prdata are left out: each is a data bus
  // that is only defined while its valid or ready is asserted. scan_out is
  // left out too, because in mission mode it is the output of the last flop of
  // each chain, often a data flop without reset; the shift test covers it.
  localparam int PORTS = 11;
  function automatic string port_name(input int index);
    case (index)
      0: return "gyro_ready";
      1: return "apb_pready";
      2: return "apb_pslverr";
      3: return "m_axi_arlen";
      4: return "m_axi_arcache";
      5: return "m_axi_arprot";
      6: return "m_axi_arvalid";
      7: return "m_axi_rready";
      8: return "m_axis_tlast";
      9: return "m_axis_tuser";
      default: return "m_axis_tvalid";
    endcase
  endfunction

  logic [PORTS-1:0] unknown;
  assign unknown[0] = ^gyro_ready === 1'bx;
  assign unknown[1] = ^apb_pready === 1'bx;
  assign unknown[2] = ^apb_pslverr === 1'bx;
  assign unknown[3] = ^m_axi_arlen === 1'bx;
  assign unknown[4] = ^m_axi_arcache === 1'bx;
  assign unknown[5] = ^m_axi_arprot === 1'bx;
  assign unknown[6] = ^m_axi_arvalid === 1'bx;
  assign unknown[7] = ^m_axi_rready === 1'bx;
  assign unknown[8] = ^m_axis_tlast === 1'bx;
  assign unknown[9] = ^m_axis_tuser === 1'bx;
  assign unknown[10] = ^m_axis_tvalid === 1'bx;

  bit checking = 1'b0;
  int samples = 0;
  int bad [PORTS];
  real first_bad [PORTS];

  initial
    for (int p = 0; p < PORTS; p++) begin
      bad[p] = 0;
      first_bad[p] = -1.0;
    end

  // Sampled on the falling edge of each clock, away from every launch edge
  task automatic sample();
    if (checking) begin
      samples++;
      for (int p = 0; p < PORTS; p++)
        if (unknown[p]) begin
          if (bad[p] == 0)
            first_bad[p] = $realtime;
          bad[p]++;
        end
    end
  endtask

  always @(negedge clk) sample();
  always @(negedge pclk) sample();

  // APB AND GYRO TRAFFIC
  int apb_done = 0;
  int gyro_taken = 0;

  task automatic apb_read(input logic [11:0] address);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int wait_edges = 0; wait_edges < 50; wait_edges++) begin
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        apb_done++;
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic gyro_sample();
    @(posedge clk);
    gyro_valid <= 1'b1;
    gyro_data <= 64'h0001_0003_FFFE_0002;
    for (int wait_edges = 0; wait_edges < 200; wait_edges++) begin
      @(posedge clk);
      if (gyro_ready === 1'b1) begin
        gyro_taken++;
        break;
      end
    end
    gyro_valid <= 1'b0;
  endtask

  // SEQUENCE
  initial begin
    repeat (40) @(posedge clk);
    #0.3 presetn = 1'b1;
    repeat (7) @(posedge clk);
    #0.2 rst_n = 1'b1;
    checking = 1'b1;

    fork
      begin
        apb_read(12'h0A4);
        apb_read(12'h004);
        apb_read(12'h3FC);
      end
      gyro_sample();
    join
    repeat (400) @(posedge clk);

    for (int p = 0; p < PORTS; p++)
      $display("XPROP %s %0d %0.3f", port_name(p), bad[p], first_bad[p]);
    $display("XPROP_SAMPLES %0d", samples);
    $display("XPROP_TRAFFIC %0d %0d", apb_done, gyro_taken);
    $display("XPROP_END");
    $finish;
  end

endmodule
