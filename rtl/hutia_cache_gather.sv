// Bank array, fill writes and tap crossbar of the source cache.
module hutia_cache_gather #(
  parameter int LANES = 2
) (
  input  logic                            clk,
  input  logic                            free_clk,          // ungated clock for the bank gates
  input  logic                            unit_enable,       // enable of the unit gate above clk
  input  logic                            reset_n,
  input  logic                            scan_en,

  input  logic                            issue_valid,
  input  logic [LANES-1:0]                issue_lanes,
  input  logic                            issue_final,
  input  logic [3:0]                      issue_flags,       // chroma, frame first, row last, frame last
  input  logic [LANES-1:0][3:0][2:0]      issue_bank,
  input  logic [LANES-1:0][3:0][7:0]      issue_address,
  input  logic [LANES-1:0][3:0][2:0]      issue_position,
  input  logic [LANES-1:0][4:0]           issue_fx,
  input  logic [LANES-1:0][4:0]           issue_fy,

  input  logic [1:0]                      word_write,        // one fill word per bank parity
  input  logic [1:0][1:0]                 word_row,
  input  logic [1:0][7:0]                 word_address,
  input  logic [1:0][59:0]                word_data,
  output logic [7:0]                      bank_busy,

  output logic                            tap_valid,
  output logic [LANES-1:0][3:0][9:0]      tap_cb,
  output logic [LANES-1:0][3:0][9:0]      tap_cr,
  output logic [LANES-1:0][4:0]           tap_fx,
  output logic [LANES-1:0][4:0]           tap_fy,
  output logic                            tap_chroma,
  output logic                            tap_frame_first,
  output logic                            tap_row_last,
  output logic                            tap_frame_last,
  output logic                            gather_busy
);

  // STAGE 1 REGISTER: TAG AND BANK SELECT
  logic                       select_valid;
  logic [LANES-1:0]           select_lanes;
  logic                       select_final;
  logic [3:0]                 select_flags;
  logic [LANES-1:0][3:0][2:0] select_bank;
  logic [LANES-1:0][3:0][7:0] select_address;
  logic [LANES-1:0][3:0][2:0] select_position;
  logic [LANES-1:0][4:0]      select_fx;
  logic [LANES-1:0][4:0]      select_fy;
  logic                       select_clk;

  hutia_clock_gate select_gate (
    .clk        (clk),
    .enable     (issue_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_lanes <= issue_lanes;
    select_final <= issue_final;
    select_flags <= issue_flags;
    select_bank <= issue_bank;
    select_address <= issue_address;
    select_position <= issue_position;
    select_fx <= issue_fx;
    select_fy <= issue_fy;
  end

  // STAGE 2: BANK ADDRESS
  // Fill words go only to banks that the gather of this stage leaves free,
  // and the fetch side picks them from that set. Gathers are never delayed
  // here, so fill urgency is applied at issue instead.
  logic [7:0]      gather_use;
  logic [7:0][7:0] gather_address;
  logic [7:0]      fill_write;

  for (genvar b = 0; b < 8; b++) begin : bank_use
    logic [LANES*4-1:0]      hit;
    logic [LANES*4-1:0][7:0] term;
    logic [7:0]              address;

    for (genvar l = 0; l < LANES; l++) begin : lane
      for (genvar t = 0; t < 4; t++) begin : tap
        assign hit[4*l+t] = select_valid && select_lanes[l] && select_bank[l][t] == 3'(b);
        assign term[4*l+t] = hit[4*l+t] ? select_address[l][t] : '0;
      end
    end

    always_comb begin
      address = '0;
      for (int k = 0; k < LANES * 4; k++)
        address = address | term[k];
    end

    assign gather_use[b] = |hit;
    assign gather_address[b] = address;
  end

  assign bank_busy = gather_use;

  for (genvar b = 0; b < 8; b++) begin : fill_bank
    assign fill_write[b] = word_write[b % 2] && word_row[b % 2] == 2'(b / 2);
  end

  logic [7:0]       bank_enable;
  logic [7:0]       bank_write;
  logic [7:0][7:0]  bank_address;
  logic [1:0][59:0] bank_word;
  logic             address_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      bank_enable <= gather_use | fill_write;
      bank_write <= fill_write;
    end
  end

  hutia_clock_gate address_gate (
    .clk        (clk),
    .enable     (select_valid || fill_write != '0 || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk) begin
    for (int b = 0; b < 8; b++)
      bank_address[b] <= gather_use[b] ? gather_address[b] : word_address[b % 2];
  end

  for (genvar p = 0; p < 2; p++) begin : fill_word
    logic        word_clk;
    logic [59:0] value;

    hutia_clock_gate word_gate (
      .clk        (clk),
      .enable     (word_write[p] || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk)
      value <= word_data[p];

    assign bank_word[p] = value;
  end

  // STAGE 3: SRAM READ
  logic [7:0][63:0] read_data;

  for (genvar b = 0; b < 8; b++) begin : bank
    hutia_sram sram (
      .clk         (free_clk),
      .clock_enable(unit_enable),
      .test_enable (scan_en),
      .enable      (bank_enable[b]),
      .write_enable(bank_write[b]),
      .address     (bank_address[b]),
      .write_data  ({4'b0, bank_word[b % 2]}),
      .read_data   (read_data[b])
    );
  end

  logic                       address_valid;
  logic                       read_valid;
  logic [LANES-1:0]           address_lanes;
  logic [LANES-1:0]           read_lanes;
  logic                       address_final;
  logic                       read_final;
  logic [3:0]                 address_flags;
  logic [3:0]                 read_flags;
  logic [LANES-1:0][3:0][2:0] address_bank;
  logic [LANES-1:0][3:0][2:0] read_bank;
  logic [LANES-1:0][3:0][2:0] address_position;
  logic [LANES-1:0][3:0][2:0] read_position;
  logic [LANES-1:0][9:0]      address_weight;
  logic [LANES-1:0][9:0]      read_weight;
  logic                       side_clk;
  logic                       read_clk;

  hutia_clock_gate side_gate (
    .clk        (clk),
    .enable     (select_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (side_clk)
  );

  always_ff @(posedge side_clk) begin
    address_lanes <= select_lanes;
    address_final <= select_final;
    address_flags <= select_flags;
    address_bank <= select_bank;
    address_position <= select_position;
    for (int l = 0; l < LANES; l++)
      address_weight[l] <= {select_fy[l], select_fx[l]};
  end

  hutia_clock_gate read_gate (
    .clk        (clk),
    .enable     (address_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_lanes <= address_lanes;
    read_final <= address_final;
    read_flags <= address_flags;
    read_bank <= address_bank;
    read_position <= address_position;
    read_weight <= address_weight;
  end

  // STAGE 4: CROSSBAR
  // The SRAM output is valid only in the cycle after the read, so every word
  // a lane needs is taken into the crossbar register in that cycle.
  logic                        cross_valid;
  logic [LANES-1:0]            cross_lanes;
  logic                        cross_final;
  logic [3:0]                  cross_flags;
  logic [LANES-1:0][3:0][59:0] cross_word;
  logic [LANES-1:0][3:0][2:0]  cross_position;
  logic [LANES-1:0][9:0]       cross_weight;
  logic                        cross_clk;

  logic [59:0]                 read_word [8];
  logic [LANES-1:0][3:0][59:0] cross_next;

  for (genvar b = 0; b < 8; b++) begin : read_bank_word
    /* verilator lint_off UNUSEDSIGNAL */
    logic [3:0] spare;
    /* verilator lint_on UNUSEDSIGNAL */

    assign read_word[b] = read_data[b][59:0];
    assign spare = read_data[b][63:60];
  end

  for (genvar l = 0; l < LANES; l++) begin : cross_lane
    for (genvar t = 0; t < 4; t++) begin : tap
      assign cross_next[l][t] = read_word[read_bank[l][t]];
    end
  end

  hutia_clock_gate cross_gate (
    .clk        (clk),
    .enable     (read_valid || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (cross_clk)
  );

  always_ff @(posedge cross_clk) begin
    cross_lanes <= read_lanes;
    cross_final <= read_final;
    cross_flags <= read_flags;
    cross_position <= read_position;
    cross_weight <= read_weight;
    cross_word <= cross_next;
  end

  // STAGE 5: SAMPLE SELECT INTO THE TAP REGISTER
  // A chroma pair starts on an even position, so Cr is always an odd one.
  for (genvar l = 0; l < LANES; l++) begin : lane
    logic            tap_clk;
    logic [3:0][9:0] cb;
    logic [3:0][9:0] cr;
    logic [3:0][9:0] cb_next;
    logic [3:0][9:0] cr_next;
    logic [4:0]      fx;
    logic [4:0]      fy;

    for (genvar t = 0; t < 4; t++) begin : tap
      logic [59:0] word;
      logic [2:0]  position;

      assign word = cross_word[l][t];
      assign position = cross_position[l][t];
      assign cb_next[t] = word[10 * position +: 10];
      assign cr_next[t] = word[20 * position[2:1] + 10 +: 10];
    end

    hutia_clock_gate tap_gate (
      .clk        (clk),
      .enable     ((cross_valid && cross_lanes[l]) || !reset_n),
      .test_enable(scan_en),
      .gated_clk  (tap_clk)
    );

    always_ff @(posedge tap_clk) begin
      fx <= cross_weight[l][4:0];
      fy <= cross_weight[l][9:5];
      cb <= cb_next;
      cr <= cr_next;
    end

    assign tap_cb[l] = cb;
    assign tap_cr[l] = cr;
    assign tap_fx[l] = fx;
    assign tap_fy[l] = fy;
  end

  logic flag_clk;

  hutia_clock_gate flag_gate (
    .clk        (clk),
    .enable     ((cross_valid && cross_final) || !reset_n),
    .test_enable(scan_en),
    .gated_clk  (flag_clk)
  );

  always_ff @(posedge flag_clk)
    {tap_chroma, tap_frame_first, tap_row_last, tap_frame_last} <= cross_flags;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      address_valid <= 1'b0;
      read_valid <= 1'b0;
      cross_valid <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      select_valid <= issue_valid;
      address_valid <= select_valid;
      read_valid <= address_valid;
      cross_valid <= read_valid;
      tap_valid <= cross_valid && cross_final;
    end
  end

  assign gather_busy = select_valid || address_valid || read_valid || cross_valid;

endmodule
