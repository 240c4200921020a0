// Collects sampler results into twelve-sample AXI4-Stream beats.
module hutia_packer
  import hutia_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  stop,
  input  logic                  tap_valid,
  input  logic                  tap_chroma,
  input  logic                  tap_frame_first,
  input  logic                  tap_row_last,
  input  logic                  tap_frame_last,
  input  logic [LANES-1:0][9:0] sample_cb,
  input  logic [LANES-1:0][9:0] sample_cr,
  input  logic                  cache_quiet,
  input  logic                  m_axis_tready,
  output logic                  credit_return,
  output logic [127:0]          m_axis_tdata,
  output logic                  m_axis_tvalid,
  output logic                  m_axis_tlast,
  output logic [1:0]            m_axis_tuser,
  output logic                  frame_done,
  output logic                  idle
);

  localparam int LUMA_BITS = 10 * LANES;
  localparam int CHROMA_BITS = 20 * LANES;
  localparam int BEAT_BITS = 120;
  localparam int ASSEMBLY_BITS = BEAT_BITS - LUMA_BITS;
  localparam int LUMA_GROUPS = 12 / LANES;
  localparam int CHROMA_GROUPS = 6 / LANES;
  localparam int POSITION_BITS = $clog2(LUMA_GROUPS);
  localparam int POINTER_BITS = $clog2(PACK_DEPTH);

  typedef struct packed {
    logic                  frame_last;
    logic                  row_last;
    logic                  frame_first;
    logic                  chroma;
    logic [LANES-1:0][9:0] cr;
    logic [LANES-1:0][9:0] cb;
  } group_t;

  typedef struct packed {
    logic                 frame_last;          // frame_done on its acceptance
    logic                 last;
    logic [1:0]           user;
    logic [BEAT_BITS-1:0] data;
  } beat_t;

  logic [SAMPLER_LATENCY-1:0] valid_delay;
  logic [3:0]                 flags_delay [SAMPLER_LATENCY];
  logic [POINTER_BITS:0]      write_pointer;
  logic [POINTER_BITS:0]      read_pointer;
  logic [POSITION_BITS-1:0]   position;    // groups already in the beat
  logic                       output_full; // entry driving the stream
  logic                       skid_full;
  beat_t                      output_beat;
  beat_t                      skid_beat;

  // FLAG DELAY
  // The flags travel beside the sampler pipeline so that they meet its results.
  // Like the sampler lanes, this stage sits outside the unit gate, because a
  // gather result arrives without notice.
  always_ff @(posedge clk) begin
    if (!reset_n)
      valid_delay <= '0;
    else
      valid_delay <= {valid_delay[SAMPLER_LATENCY-2:0], tap_valid};
  end

  for (genvar stage = 0; stage < SAMPLER_LATENCY; stage++) begin : gen_flags
    logic       flags_clk;
    logic       flags_enable;
    logic [3:0] flags_in;
    logic [3:0] flags;

    if (stage == 0) begin : first
      assign flags_enable = tap_valid;
      assign flags_in = {tap_frame_last, tap_row_last, tap_frame_first, tap_chroma};
    end else begin : later
      assign flags_enable = valid_delay[stage-1];
      assign flags_in = flags_delay[stage-1];
    end

    hutia_clock_gate flags_gate (
      .clk        (clk),
      .enable     (flags_enable),
      .test_enable(scan_en),
      .gated_clk  (flags_clk)
    );

    always_ff @(posedge flags_clk) begin
      flags <= flags_in;
    end

    assign flags_delay[stage] = flags;
  end

  // UNIT CLOCK GATE
  // A group two cycles from the buffer turns the unit clock on in time for
  // its push. Every other change follows from a group in the buffer or a beat
  // in the output register.
  logic buffer_empty;
  logic unit_enable;
  logic unit_clk;

  assign buffer_empty = write_pointer == read_pointer;

  always_ff @(posedge clk) begin
    if (!reset_n)
      unit_enable <= 1'b0;
    else
      unit_enable <= (|valid_delay) || !buffer_empty || output_full;
  end

  hutia_clock_gate unit_gate (
    .clk        (clk),
    .enable     (unit_enable || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // INPUT BUFFER
  // Credits bound the gathers in flight, so a push never finds the buffer full.
  group_t incoming;
  group_t buffer [PACK_DEPTH];
  logic   push;

  assign push = valid_delay[SAMPLER_LATENCY-1];
  assign incoming.frame_last = flags_delay[SAMPLER_LATENCY-1][3];
  assign incoming.row_last = flags_delay[SAMPLER_LATENCY-1][2];
  assign incoming.frame_first = flags_delay[SAMPLER_LATENCY-1][1];
  assign incoming.chroma = flags_delay[SAMPLER_LATENCY-1][0];
  assign incoming.cr = sample_cr;
  assign incoming.cb = sample_cb;

  for (genvar entry = 0; entry < PACK_DEPTH; entry++) begin : gen_entry
    logic   entry_clk;
    group_t stored;

    hutia_clock_gate entry_gate (
      .clk        (unit_clk),
      .enable     (push && write_pointer[POINTER_BITS-1:0] == POINTER_BITS'(entry)),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= incoming;
    end

    assign buffer[entry] = stored;
  end

  group_t head;
  logic   beat_end;
  logic   pop;

  assign head = buffer[read_pointer[POINTER_BITS-1:0]];
  assign beat_end = head.chroma ? position == POSITION_BITS'(CHROMA_GROUPS - 1) : position == POSITION_BITS'(LUMA_GROUPS - 1);
  assign pop = !buffer_empty && (!beat_end || !skid_full);

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      credit_return <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 1'b1;
      if (pop)
        read_pointer <= read_pointer + 1'b1;
      credit_return <= pop;
    end
  end

  // BEAT ASSEMBLY
  // Groups shift in from the top, so the first group of a beat ends in the
  // lowest samples. Widths that are multiples of 96 end every row on a beat.
  logic [LUMA_BITS-1:0]     head_luma;
  logic [CHROMA_BITS-1:0]   head_chroma;
  logic [ASSEMBLY_BITS-1:0] assembly;
  logic                     beat_first;
  logic                     assembly_clk;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign head_luma[10*lane +: 10] = head.cb[lane];
    assign head_chroma[20*lane +: 10] = head.cb[lane];
    assign head_chroma[20*lane+10 +: 10] = head.cr[lane];
  end

  hutia_clock_gate assembly_gate (
    .clk        (unit_clk),
    .enable     (pop && !beat_end),
    .test_enable(scan_en),
    .gated_clk  (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    if (head.chroma)
      assembly <= {head_chroma, assembly[ASSEMBLY_BITS-1:CHROMA_BITS]};
    else
      assembly <= {head_luma, assembly[ASSEMBLY_BITS-1:LUMA_BITS]};
    if (position == '0)
      beat_first <= head.frame_first;
  end

  always_ff @(posedge unit_clk) begin
    if (!reset_n)
      position <= '0;
    else if (pop)
      position <= beat_end ? '0 : position + 1'b1;
  end

  beat_t completed;

  assign completed.frame_last = head.frame_last;
  assign completed.last = head.row_last;
  assign completed.user = {head.chroma, beat_first};
  assign completed.data = head.chroma ? {head_chroma, assembly[ASSEMBLY_BITS-1:LUMA_BITS]} : {head_luma, assembly};

  // OUTPUT AND SKID REGISTERS
  // A beat is taken in only while the skid entry is free, which keeps
  // m_axis_tready off the pop path. Beats come at most every second cycle,
  // so this costs no rate. Both gates open on registered state alone, and
  // m_axis_tready only selects what the output and skid registers load.
  logic load;
  logic handshake;
  logic take_skid;
  logic take_new;
  logic output_clk;
  logic skid_clk;

  assign load = pop && beat_end;
  assign handshake = output_full && m_axis_tready;
  assign take_skid = skid_full && m_axis_tready;
  assign take_new = load && (!output_full || m_axis_tready);

  hutia_clock_gate output_gate (
    .clk        (unit_clk),
    .enable     (output_full || load || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (output_clk)
  );

  hutia_clock_gate skid_gate (
    .clk        (unit_clk),
    .enable     (skid_full || (load && output_full) || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (skid_clk)
  );

  // The marks are reset so that no stream output is unknown after reset
  always_ff @(posedge output_clk) begin
    if (take_skid)
      output_beat.data <= skid_beat.data;
    else if (take_new)
      output_beat.data <= completed.data;
    if (!reset_n) begin
      output_full <= 1'b0;
      output_beat.frame_last <= 1'b0;
      output_beat.last <= 1'b0;
      output_beat.user <= '0;
    end else begin
      output_full <= load || skid_full || (output_full && !m_axis_tready);
      if (take_skid) begin
        output_beat.frame_last <= skid_beat.frame_last;
        output_beat.last <= skid_beat.last;
        output_beat.user <= skid_beat.user;
      end else if (take_new) begin
        output_beat.frame_last <= completed.frame_last;
        output_beat.last <= completed.last;
        output_beat.user <= completed.user;
      end
    end
  end

  always_ff @(posedge skid_clk) begin
    if (!skid_full)
      skid_beat <= completed;
    if (!reset_n)
      skid_full <= 1'b0;
    else
      skid_full <= (skid_full || (load && output_full)) && !m_axis_tready;
  end

  always_ff @(posedge unit_clk) begin
    if (!reset_n)
      frame_done <= 1'b0;
    else
      frame_done <= handshake && output_beat.frame_last;
  end

  assign m_axis_tvalid = output_full;
  assign m_axis_tdata = {8'b0, output_beat.data};
  assign m_axis_tlast = output_beat.last;
  assign m_axis_tuser = output_beat.user;

  // IDLE
  // cache_quiet describes the cache a cycle earlier, so it is trusted only
  // once stop was also set in that cycle. Otherwise a gather or read issued
  // in the cycle before stop rose could be missed.
  logic stop_before;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stop_before <= 1'b1;
      idle <= 1'b0;
    end else begin
      stop_before <= stop;
      idle <= stop && stop_before && cache_quiet && !tap_valid && !(|valid_delay) && buffer_empty && !output_full && !skid_full;
    end
  end

endmodule
