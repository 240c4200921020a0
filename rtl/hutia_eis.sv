// Rolling-shutter stabilization warp engine, top level.
module hutia_eis
  import hutia_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,              // chains are stitched in the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic [63:0]  gyro_data,
  input  logic         gyro_valid,
  output logic         gyro_ready,

  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic [39:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tlast,
  output logic [1:0]   m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready
);

  assign scan_out = '0;

  // RESETS
  logic core_reset_n;
  logic apb_reset_n;

  hutia_reset_sync core_reset_sync (
    .clk          (clk),
    .async_reset_n(rst_n),
    .test_mode    (test_mode),
    .reset_n      (core_reset_n)
  );

  hutia_reset_sync apb_reset_sync (
    .clk          (pclk),
    .async_reset_n(presetn),
    .test_mode    (test_mode),
    .reset_n      (apb_reset_n)
  );

  // REGISTERS
  config_t configuration;
  status_t status;
  logic    frame_start;
  logic    stop;
  logic    frame_ready;

  hutia_regs #(
    .LANES(LANES)
  ) regs (
    .pclk         (pclk),
    .apb_reset_n  (apb_reset_n),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_pstrb    (apb_pstrb),
    .apb_pprot    (apb_pprot),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .frame_ready  (frame_ready),
    .status       (status),
    .configuration(configuration),
    .frame_start  (frame_start),
    .stop         (stop)
  );

  // POSE
  logic        row_valid;
  logic        row_ready;
  logic [11:0] row_index;
  logic        row_chroma;
  logic        row_first;
  logic        row_last;
  logic [23:0] row_q_w;
  logic [23:0] row_q_x;
  logic [23:0] row_q_y;
  logic [23:0] row_q_z;
  logic        frame_done;
  logic        pose_ready;
  logic        read_error;
  logic        packer_idle;

  hutia_pose pose (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .configuration  (configuration),
    .frame_start    (frame_start),
    .stop           (stop),
    .gyro_data      (gyro_data),
    .gyro_valid     (gyro_valid),
    .gyro_ready     (gyro_ready),
    .row_valid      (row_valid),
    .row_ready      (row_ready),
    .row_index      (row_index),
    .row_chroma     (row_chroma),
    .row_first      (row_first),
    .row_last       (row_last),
    .row_q_w        (row_q_w),
    .row_q_x        (row_q_x),
    .row_q_y        (row_q_y),
    .row_q_z        (row_q_z),
    .frame_done     (frame_done),
    .read_error     (read_error),
    .frame_ready    (pose_ready),
    .frame_count    (status.frame_count),
    .busy           (status.busy),
    .history_miss   (status.history_miss),
    .gyro_timeout   (status.gyro_timeout),
    .read_error_flag(status.read_error),
    .pose_w         (status.pose_w),
    .pose_x         (status.pose_x),
    .pose_y         (status.pose_y),
    .pose_z         (status.pose_z),
    .newest_ts      (status.newest_ts)
  );

  assign status.idle = packer_idle;

  // HOMOGRAPHY
  logic        terms_valid;
  logic        terms_ready;
  logic [11:0] terms_index;
  logic        terms_chroma;
  logic        terms_first;
  logic        terms_last;
  logic [39:0] terms_u0;
  logic [39:0] terms_v0;
  logic [39:0] terms_w0;
  logic [39:0] terms_du;
  logic [39:0] terms_dv;
  logic [39:0] terms_dw;

  hutia_homography homography (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .configuration(configuration),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .row_index    (row_index),
    .row_chroma   (row_chroma),
    .row_first    (row_first),
    .row_last     (row_last),
    .row_q_w      (row_q_w),
    .row_q_x      (row_q_x),
    .row_q_y      (row_q_y),
    .row_q_z      (row_q_z),
    .terms_valid  (terms_valid),
    .terms_ready  (terms_ready),
    .terms_index  (terms_index),
    .terms_chroma (terms_chroma),
    .terms_first  (terms_first),
    .terms_last   (terms_last),
    .terms_u0     (terms_u0),
    .terms_v0     (terms_v0),
    .terms_w0     (terms_w0),
    .terms_du     (terms_du),
    .terms_dv     (terms_dv),
    .terms_dw     (terms_dw)
  );

  // COORDINATES
  logic                   span_valid;
  logic                   span_ready;
  logic                   span_chroma;
  logic                   span_first;
  logic                   span_last;
  logic [19:0]            span_u0;
  logic [19:0]            span_v0;
  logic [19:0]            span_u1;
  logic [19:0]            span_v1;
  logic                   pix_valid;
  logic                   pix_ready;
  logic [LANES-1:0][17:0] pix_u;
  logic [LANES-1:0][17:0] pix_v;
  logic                   pix_chroma;
  logic                   pix_frame_first;
  logic                   pix_row_last;
  logic                   pix_frame_last;

  hutia_coord #(
    .LANES(LANES)
  ) coord (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .configuration  (configuration),
    .stop           (stop),
    .terms_valid    (terms_valid),
    .terms_ready    (terms_ready),
    .terms_index    (terms_index),
    .terms_chroma   (terms_chroma),
    .terms_first    (terms_first),
    .terms_last     (terms_last),
    .terms_u0       (terms_u0),
    .terms_v0       (terms_v0),
    .terms_w0       (terms_w0),
    .terms_du       (terms_du),
    .terms_dv       (terms_dv),
    .terms_dw       (terms_dw),
    .span_valid     (span_valid),
    .span_ready     (span_ready),
    .span_chroma    (span_chroma),
    .span_first     (span_first),
    .span_last      (span_last),
    .span_u0        (span_u0),
    .span_v0        (span_v0),
    .span_u1        (span_u1),
    .span_v1        (span_v1),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_u          (pix_u),
    .pix_v          (pix_v),
    .pix_chroma     (pix_chroma),
    .pix_frame_first(pix_frame_first),
    .pix_row_last   (pix_row_last),
    .pix_frame_last (pix_frame_last)
  );

  // SOURCE CACHE
  logic                        tap_valid;
  logic [LANES-1:0][3:0][9:0]  tap_cb;
  logic [LANES-1:0][3:0][9:0]  tap_cr;
  logic [LANES-1:0][4:0]       tap_fx;
  logic [LANES-1:0][4:0]       tap_fy;
  logic                        tap_chroma;
  logic                        tap_frame_first;
  logic                        tap_row_last;
  logic                        tap_frame_last;
  logic                        credit_return;
  logic                        cache_quiet;
  logic                        cache_idle;

  hutia_cache #(
    .LANES(LANES)
  ) cache (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .configuration  (configuration),
    .frame_start    (frame_start),
    .stop           (stop),
    .span_valid     (span_valid),
    .span_ready     (span_ready),
    .span_chroma    (span_chroma),
    .span_first     (span_first),
    .span_last      (span_last),
    .span_u0        (span_u0),
    .span_v0        (span_v0),
    .span_u1        (span_u1),
    .span_v1        (span_v1),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_u          (pix_u),
    .pix_v          (pix_v),
    .pix_chroma     (pix_chroma),
    .pix_frame_first(pix_frame_first),
    .pix_row_last   (pix_row_last),
    .pix_frame_last (pix_frame_last),
    .credit_return  (credit_return),
    .tap_valid      (tap_valid),
    .tap_cb         (tap_cb),
    .tap_cr         (tap_cr),
    .tap_fx         (tap_fx),
    .tap_fy         (tap_fy),
    .tap_chroma     (tap_chroma),
    .tap_frame_first(tap_frame_first),
    .tap_row_last   (tap_row_last),
    .tap_frame_last (tap_frame_last),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arcache  (m_axi_arcache),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .read_error     (read_error),
    .quiet          (cache_quiet),
    .idle           (cache_idle)
  );

  // FRAME BOUNDARY
  // The cache still issues read-ahead bursts of a frame after its last beat,
  // with the plane bases and limits of the core copy. The next request is
  // acknowledged, and the copy replaced, only once the cache has none left.
  assign frame_ready = pose_ready && cache_idle;

  // SAMPLERS
  logic [LANES-1:0][9:0] sample_cb;
  logic [LANES-1:0][9:0] sample_cr;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_sampler
    hutia_sampler sampler (
      .clk     (clk),
      .reset_n (core_reset_n),
      .scan_en (scan_en),
      .in_valid(tap_valid),
      .in_cb   (tap_cb[lane]),
      .in_cr   (tap_cr[lane]),
      .in_fx   (tap_fx[lane]),
      .in_fy   (tap_fy[lane]),
      .out_cb  (sample_cb[lane]),
      .out_cr  (sample_cr[lane])
    );
  end

  // PACKER
  hutia_packer #(
    .LANES(LANES)
  ) packer (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .stop           (stop),
    .tap_valid      (tap_valid),
    .tap_chroma     (tap_chroma),
    .tap_frame_first(tap_frame_first),
    .tap_row_last   (tap_row_last),
    .tap_frame_last (tap_frame_last),
    .sample_cb      (sample_cb),
    .sample_cr      (sample_cr),
    .cache_quiet    (cache_quiet),
    .m_axis_tready  (m_axis_tready),
    .credit_return  (credit_return),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .frame_done     (frame_done),
    .idle           (packer_idle)
  );

endmodule
