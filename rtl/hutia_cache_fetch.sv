// AXI4 read master and fill buffer of the source cache.
module hutia_cache_fetch (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         stop,

  input  logic [39:6]  luma_base,
  input  logic [39:6]  chroma_base,
  input  logic [19:6]  pitch,

  input  logic         request_valid,
  output logic         request_ready,
  input  logic         request_chroma,
  input  logic [7:0]   request_group,
  input  logic [11:0]  request_row,
  input  logic [3:0]   request_slot,
  input  logic [3:0]   request_index,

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

  output logic         fill_valid,
  output logic [119:0] fill_data,
  output logic [3:0]   fill_slot,
  output logic [3:0]   fill_index,
  output logic [1:0]   fill_block,
  output logic         fill_urgent,
  input  logic         fill_pop,

  output logic         read_error,
  output logic         fetch_quiet,
  output logic         fetch_idle
);

  localparam int MAX_OUTSTANDING = 48;
  localparam int FILL_DEPTH = 8;
  localparam int URGENT_LEVEL = 5;       // less than a burst of room

  assign m_axi_arlen = 8'd3;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot = 3'b000;

  // REQUEST QUEUE
  logic        queue_pop;
  logic [2:0]  queue_count;
  logic        queue_chroma;
  logic [7:0]  queue_group;
  logic [11:0] queue_row;
  logic [3:0]  queue_slot;
  logic [3:0]  queue_index;

  hutia_cache_fifo #(
    .WIDTH(29),
    .DEPTH(4)
  ) request_queue (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (request_ready),
    .push     (request_valid && request_ready),
    .push_data({request_chroma, request_group, request_row, request_slot, request_index}),
    .pop      (queue_pop),
    .head     ({queue_chroma, queue_group, queue_row, queue_slot, queue_index}),
    .count    (queue_count)
  );

  assign request_ready = queue_count != 3'd4;

  // QUEUE HEAD
  // The head of the queue is registered, so that the address products start
  // from a register and not from the queue's read select.
  logic        head_valid;
  logic        head_take;
  logic        head_clk;
  logic        head_chroma;
  logic [7:0]  head_group;
  logic [11:0] head_row;
  logic [3:0]  head_slot;
  logic [3:0]  head_index;

  // ADDRESS PRODUCTS
  // The row times pitch product is split in two 6-bit halves so that each
  // stage holds one short multiply or one carry-save sum and a single adder.
  logic        product_valid;
  logic        address_load;
  logic        product_clk;
  logic [19:0] product_high;
  logic [19:0] product_low;
  logic [39:6] base_group;
  logic [3:0]  product_slot;
  logic [3:0]  product_index;

  assign head_take = head_valid && (!product_valid || address_load);
  assign queue_pop = queue_count != '0 && (!head_valid || head_take);

  hutia_clock_gate head_gate (
    .clk        (clk),
    .enable     (queue_pop || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_chroma <= queue_chroma;
    head_group <= queue_group;
    head_row <= queue_row;
    head_slot <= queue_slot;
    head_index <= queue_index;
  end

  hutia_clock_gate product_gate (
    .clk        (clk),
    .enable     (head_take || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_high <= 20'(head_row[11:6]) * 20'(pitch);
    product_low <= 20'(head_row[5:0]) * 20'(pitch);
    base_group <= (head_chroma ? chroma_base : luma_base) + 34'(head_group);
    product_slot <= head_slot;
    product_index <= head_index;
  end

  // ADDRESS CHANNEL
  // The output register loads only while empty, so m_axi_arready clears its
  // valid bit but never decides a load or a gate enable.
  logic       address_clk;
  logic [5:0] outstanding;               // bursts from AR load to last beat into the fill buffer
  logic       burst_done;

  assign address_load = product_valid && !m_axi_arvalid && !stop && outstanding != 6'(MAX_OUTSTANDING);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      product_valid <= 1'b0;
      m_axi_arvalid <= 1'b0;
    end else begin
      if (queue_pop)
        head_valid <= 1'b1;
      else if (head_take)
        head_valid <= 1'b0;

      if (head_take)
        product_valid <= 1'b1;
      else if (address_load)
        product_valid <= 1'b0;

      if (address_load)
        m_axi_arvalid <= 1'b1;
      else if (m_axi_arready)
        m_axi_arvalid <= 1'b0;
    end
  end

  hutia_clock_gate address_gate (
    .clk        (clk),
    .enable     (address_load || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk)
    m_axi_araddr <= {base_group + 34'({product_high, 6'b0}) + 34'(product_low), 6'b0};

  // BURST OWNERS
  // Single ID, so the bursts return in the order of their addresses.
  logic [3:0] owner_slot;
  logic [3:0] owner_index;

  hutia_cache_fifo #(
    .WIDTH(8),
    .DEPTH(MAX_OUTSTANDING)
  ) owner_queue (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (address_load),
    .push     (address_load),
    .push_data({product_slot, product_index}),
    .pop      (burst_done),
    .head     ({owner_slot, owner_index}),
    .count    (outstanding)
  );

  // READ DATA INPUT REGISTER
  // Loaded in every cycle with m_axi_rready set, so no beat is missed and
  // m_axi_rvalid only marks the register full. Bits 127:120 of a beat are
  // zero by the frame format and are not kept.
  logic         read_clk;
  logic         read_valid;
  logic [119:0] read_data;
  logic [1:0]   read_response;
  logic         read_last;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]   read_spare;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_spare = m_axi_rdata[127:120];

  hutia_clock_gate read_gate (
    .clk        (clk),
    .enable     (m_axi_rready || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= m_axi_rdata[119:0];
    read_response <= m_axi_rresp;
    read_last <= m_axi_rlast;
  end

  // BEATS
  logic       beat_taken;
  logic [1:0] beat_count;
  logic [3:0] fill_count;
  logic [3:0] fill_held;
  logic [3:0] fill_kept;

  assign beat_taken = m_axi_rvalid && m_axi_rready;
  assign burst_done = read_valid && read_last;
  assign fill_held = fill_count + 4'(read_valid);
  assign fill_kept = fill_held - 4'(fill_pop);

  // rready only with room for a whole burst. The beat on the port only
  // selects between the two results, so no logic follows m_axi_rvalid.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      beat_count <= '0;
      m_axi_rready <= 1'b0;
      read_error <= 1'b0;
    end else begin
      read_valid <= beat_taken;
      if (burst_done)
        beat_count <= '0;
      else if (read_valid)
        beat_count <= beat_count + 1'b1;
      m_axi_rready <= beat_taken ? fill_kept < 4'(FILL_DEPTH - 4) : fill_kept <= 4'(FILL_DEPTH - 4);
      read_error <= read_valid && read_response != 2'b00;
    end
  end

  // FILL BUFFER
  // The beat in the input register is the head while the buffer is empty,
  // so the input register adds no cycle to a fill. It is held in the buffer
  // unless both its words are written in that cycle.
  logic         read_bypass;
  logic [129:0] buffer_head;

  assign read_bypass = fill_count == '0;

  hutia_cache_fifo #(
    .WIDTH(130),
    .DEPTH(FILL_DEPTH)
  ) fill_buffer (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .write    (read_valid),
    .push     (read_valid && !(read_bypass && fill_pop)),
    .push_data({read_data, owner_slot, owner_index, beat_count}),
    .pop      (fill_pop && !read_bypass),
    .head     (buffer_head),
    .count    (fill_count)
  );

  assign {fill_data, fill_slot, fill_index, fill_block} = read_bypass ? {read_data, owner_slot, owner_index, beat_count} : buffer_head;
  assign fill_valid = fill_held != '0;
  assign fill_urgent = fill_held >= 4'(URGENT_LEVEL);
  assign fetch_quiet = !m_axi_arvalid && !address_load && outstanding == '0 && !fill_valid;
  assign fetch_idle = fetch_quiet && queue_count == '0 && !head_valid && !product_valid && m_axi_rready && !read_error;

endmodule
