// Shared types and constants of the warp engine.
package hutia_pkg;
  localparam int PACK_DEPTH = 16;        // packer input entries = gather credits
  localparam int SAMPLER_LATENCY = 2;    // taps in -> samples out, cycles

  typedef struct packed {
    logic [12:0] src_width;              // luma samples, multiple of 96
    logic [11:0] src_height;             // even
    logic [12:0] out_width;              // multiple of 96
    logic [11:0] out_height;             // even
    logic [39:6] luma_base;
    logic [39:6] chroma_base;
    logic [19:6] pitch;
    logic [31:0] t0;                     // 16.16
    logic [31:0] tline;                  // 16.16
    logic [15:0] margin;
    logic [31:0] timeout;                // core cycles
    logic [15:0] tick_cycles;
    logic [22:0] gyro_gain;
    logic [23:0] qref_w;                 // signed Q1.22
    logic [23:0] qref_x;
    logic [23:0] qref_y;
    logic [23:0] qref_z;
    logic [23:0] ka;                     // signed Q1.22
    logic [23:0] kb;                     // signed Q1.22
    logic [23:0] inv_f;                  // 2^-32 units
    logic [23:0] fs;                     // 1/32 pixel
    logic [23:0] cxs;                    // signed, 1/32 pixel
    logic [23:0] cys;                    // signed, 1/32 pixel
  } config_t;

  typedef struct packed {
    logic [15:0] frame_count;
    logic        busy;
    logic        idle;
    logic        history_miss;           // of the last completed frame
    logic        gyro_timeout;           // of the last completed frame
    logic        read_error;             // of the last completed frame
    logic [23:0] pose_w;
    logic [23:0] pose_x;
    logic [23:0] pose_y;
    logic [23:0] pose_z;
    logic [15:0] newest_ts;
  } status_t;
endpackage
