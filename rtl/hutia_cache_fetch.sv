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

  input  logic [7:0]   bank_busy,             // banks a gather addresses this cycle
  output logic [1:0]       word_write,
  output logic [1:0][1:0]  word_row,
  output logic [1:0][7:0]  word_address,
  output logic [1:0][59:0] word_data,

  output logic         fill_pop,
  output logic [3:0]   fill_slot,
  output logic [3:0]   fill_index,
  output logic [1:0]   fill_block,
  output logic [7:0]   fill_banks,            // banks the head beat still needs
  output logic         fill_urgent,

  output logic         read_error,
  output logic         fetch_quiet,
  output logic         fetch_idle
);

  localparam int MAX_OUTSTANDING = 48;
  localparam int FILL_DEPTH = 8;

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
  // from a register and not from the queue's read select. The group is added
  // to the low base bits here and the carry goes into the upper bits a stage
  // later, because the whole 34-bit sum did not fit one cycle.
  logic        queued_valid;
  logic        queued_take;
  logic        queued_clk;
  logic        queued_chroma;
  logic [8:0]  queued_low;               // low base bits plus the group, with carry
  logic [11:0] queued_row;
  logic [3:0]  queued_slot;
  logic [3:0]  queued_index;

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

  assign queued_take = queued_valid && (!product_valid || address_load);
  assign queue_pop = queue_count != '0 && (!queued_valid || queued_take);

  hutia_clock_gate queued_gate (
    .clk        (clk),
    .enable     (queue_pop || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (queued_clk)
  );

  always_ff @(posedge queued_clk) begin
    queued_chroma <= queue_chroma;
    queued_low <= 9'((queue_chroma ? chroma_base[13:6] : luma_base[13:6])) + 9'(queue_group);
    queued_row <= queue_row;
    queued_slot <= queue_slot;
    queued_index <= queue_index;
  end

  hutia_clock_gate product_gate (
    .clk        (clk),
    .enable     (queued_take || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_high <= 20'(queued_row[11:6]) * 20'(pitch);
    product_low <= 20'(queued_row[5:0]) * 20'(pitch);
    base_group <= {(queued_chroma ? chroma_base[39:14] : luma_base[39:14]) + 26'(queued_low[8]), queued_low[7:0]};
    product_slot <= queued_slot;
    product_index <= queued_index;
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
      queued_valid <= 1'b0;
      product_valid <= 1'b0;
      m_axi_arvalid <= 1'b0;
    end else begin
      if (queue_pop)
        queued_valid <= 1'b1;
      else if (queued_take)
        queued_valid <= 1'b0;

      if (queued_take)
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
  logic       fill_valid;

  assign beat_taken = m_axi_rvalid && m_axi_rready;
  assign burst_done = read_valid && read_last;
  assign fill_held = fill_count + 4'(read_valid);
  assign fill_kept = fill_held - 4'(fill_pop);

  // rready while the beats held next cycle leave an entry free for one more.
  // The beat on the port only selects between the two results, so no logic
  // follows m_axi_rvalid.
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
      m_axi_rready <= beat_taken ? fill_kept < 4'(FILL_DEPTH - 1) : fill_kept < 4'(FILL_DEPTH);
      read_error <= read_valid && read_response != 2'b00;
    end
  end

  // FILL BUFFER
  // Entries leave in arrival order, so a row still completes with its last
  // beat, but their words may be written earlier, in any order.
  logic [2:0]                 buffer_write_pointer;
  logic [2:0]                 buffer_read_pointer;
  logic [FILL_DEPTH-1:0]      entry_valid;
  logic [FILL_DEPTH-1:0][1:0] entry_written;
  logic [119:0]               entry_data [FILL_DEPTH];
  logic [9:0]                 entry_owner [FILL_DEPTH];
  logic                       buffer_push;
  logic                       buffer_pop;

  // The tail entry is free, so it takes every beat from the input register
  // and counts only when pushed. That keeps the push decision, which follows
  // the bank arbitration, off the entry gate enables.
  for (genvar e = 0; e < FILL_DEPTH; e++) begin : entry
    logic         entry_clk;
    logic [119:0] data;
    logic [9:0]   owner;

    hutia_clock_gate gate (
      .clk        (clk),
      .enable     ((read_valid && buffer_write_pointer == 3'(e)) || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= read_data;
      owner <= {owner_slot, owner_index, beat_count};
    end

    assign entry_data[e] = data;
    assign entry_owner[e] = owner;
  end

  // WORD PICK
  // Each bank parity writes its oldest unwritten word whose bank no gather
  // addresses, so a head held by a gather no longer blocks the words behind
  // it. The beat in the input register comes last, after every entry.
  logic [FILL_DEPTH-1:0]      older;
  logic [1:0][FILL_DEPTH-1:0] picked;
  logic [1:0]                 read_picked;
  logic [1:0][9:0]            word_owner;

  assign older = ~((FILL_DEPTH'(1) << buffer_read_pointer) - 1'b1);

  for (genvar p = 0; p < 2; p++) begin : parity
    logic [FILL_DEPTH-1:0] ready;
    logic [FILL_DEPTH-1:0] ready_older;
    logic [FILL_DEPTH-1:0] pick;
    logic [2:0]            pick_index;

    for (genvar e = 0; e < FILL_DEPTH; e++) begin : candidate
      assign ready[e] = entry_valid[e] && !entry_written[e][p] && !bank_busy[{entry_owner[e][3:2], 1'(p)}];
    end

    assign ready_older = ready & older;
    assign pick = ready_older != '0 ? ready_older & ~(ready_older - 1'b1) : ready & ~(ready - 1'b1);
    assign read_picked[p] = ready == '0 && read_valid && !bank_busy[{owner_index[1:0], 1'(p)}];

    always_comb begin
      pick_index = '0;
      for (int e = 0; e < FILL_DEPTH; e++)
        if (pick[e])
          pick_index = pick_index | 3'(e);
    end

    assign word_owner[p] = read_picked[p] ? {owner_slot, owner_index, beat_count} : entry_owner[pick_index];
    assign word_data[p] = read_picked[p] ? read_data[60 * p +: 60] : entry_data[pick_index][60 * p +: 60];
    assign word_write[p] = ready != '0 || read_picked[p];
    assign word_row[p] = word_owner[p][3:2];
    assign word_address[p] = {word_owner[p][9:6], word_owner[p][1:0], word_owner[p][5:4]};
    assign picked[p] = pick;
  end

  // HEAD
  // The head is the oldest beat, so each of its unwritten words is picked
  // whenever its bank is free. The input register is the head while the
  // buffer is empty and enters the buffer unless both its words are written
  // in that cycle.
  logic       head_valid;
  logic [9:0] head_owner;
  logic [1:0] head_stored;
  logic [1:0] head_free;

  assign head_valid = entry_valid[buffer_read_pointer];
  assign head_owner = head_valid ? entry_owner[buffer_read_pointer] : {owner_slot, owner_index, beat_count};
  assign head_stored = head_valid ? entry_written[buffer_read_pointer] : '0;
  assign head_free = ~{bank_busy[{head_owner[3:2], 1'b1}], bank_busy[{head_owner[3:2], 1'b0}]};

  assign fill_pop = (head_valid || read_valid) && (head_stored | head_free) == 2'b11;
  assign buffer_pop = fill_pop && head_valid;
  assign buffer_push = read_valid && !(fill_pop && !head_valid);
  assign {fill_slot, fill_index, fill_block} = head_owner;
  assign fill_banks = (head_valid || read_valid) ? 8'(~head_stored) << {head_owner[3:2], 1'b0} : '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      buffer_write_pointer <= '0;
      buffer_read_pointer <= '0;
      fill_count <= '0;
      entry_valid <= '0;
      entry_written <= '0;
    end else begin
      if (buffer_push)
        buffer_write_pointer <= buffer_write_pointer + 1'b1;
      if (buffer_pop)
        buffer_read_pointer <= buffer_read_pointer + 1'b1;
      fill_count <= fill_count + 4'(buffer_push) - 4'(buffer_pop);
      for (int e = 0; e < FILL_DEPTH; e++)
        entry_written[e] <= entry_written[e] | {picked[1][e], picked[0][e]};
      if (buffer_pop)
        entry_valid[buffer_read_pointer] <= 1'b0;
      if (buffer_push) begin
        entry_valid[buffer_write_pointer] <= 1'b1;
        entry_written[buffer_write_pointer] <= read_picked;
      end
    end
  end

  assign fill_valid = fill_held != '0;
  // Urgent only once full, where rready drops. Holding gathers any earlier
  // cost more gather cycles than it gained on the read port.
  assign fill_urgent = fill_held >= 4'(FILL_DEPTH);
  assign fetch_quiet = !m_axi_arvalid && !address_load && outstanding == '0 && !fill_valid;
  assign fetch_idle = fetch_quiet && queue_count == '0 && !queued_valid && !product_valid && m_axi_rready && !read_error;

endmodule
