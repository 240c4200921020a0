// Row jobs from a vector file through the homography unit, checked against the model's terms.
`timescale 1ns/1ps

module hutia_homography_tb;
  import hutia_pkg::*;

  localparam int RUN_LIMIT = 10_000_000;   // cycles

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #0.5 clk = ~clk;

  // DEVICE
  config_t     configuration;
  logic        row_valid = 1'b0;
  logic        row_ready;
  logic [11:0] row_index;
  logic        row_chroma;
  logic        row_first;
  logic        row_last;
  logic [23:0] row_q [4];
  logic        terms_valid;
  logic        terms_ready = 1'b0;
  logic [11:0] terms_index;
  logic        terms_chroma;
  logic        terms_first;
  logic        terms_last;
  logic [39:0] terms [6];                  // U0, V0, W0, U step, V step, W step

  hutia_homography dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (1'b0),
    .configuration(configuration),
    .row_valid    (row_valid),
    .row_ready    (row_ready),
    .row_index    (row_index),
    .row_chroma   (row_chroma),
    .row_first    (row_first),
    .row_last     (row_last),
    .row_q_w      (row_q[0]),
    .row_q_x      (row_q[1]),
    .row_q_y      (row_q[2]),
    .row_q_z      (row_q[3]),
    .terms_valid  (terms_valid),
    .terms_ready  (terms_ready),
    .terms_index  (terms_index),
    .terms_chroma (terms_chroma),
    .terms_first  (terms_first),
    .terms_last   (terms_last),
    .terms_u0     (terms[0]),
    .terms_v0     (terms[1]),
    .terms_w0     (terms[2]),
    .terms_du     (terms[3]),
    .terms_dv     (terms[4]),
    .terms_dw     (terms[5])
  );

  // EXPECTED ROWS
  typedef struct packed {
    logic [11:0]      index;
    logic             chroma;
    logic             first;
    logic             last;
    logic [5:0][39:0] terms;
    longint           accepted;
  } row_t;

  row_t   expected [$];
  longint cycle = 0;
  longint longest = 0;
  int     errors = 0;
  int     sent = 0;
  int     checked = 0;
  int     ready_percent = 100;

  always @(posedge clk)
    cycle <= cycle + 1;

  int idle_edges = 0;

  always @(posedge dut.unit_clk)
    idle_edges++;

  // Inputs change 0.1 ns after the edge so that the gated clocks inside the
  // unit never race the bench.
  always @(posedge clk)
    terms_ready <= #0.1 $urandom_range(0, 99) < ready_percent;

  // JOB DRIVER
  // A configuration line waits until the unit has drained, since the unit
  // reads the configuration while it computes. The unit is drained once every
  // accepted row has left as terms. row_ready is no sign of it, because it
  // stays 0 while the unit clock is off.
  initial begin
    string       path;
    int          file;
    int          kind;
    int          fields;
    logic [23:0] values [10];
    logic [39:0] wanted [6];
    int          index;
    int          chroma;
    int          first;
    int          last;
    row_t        row;

    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "UNIT FAIL: no +vectors= file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "UNIT FAIL: cannot open %s", path);
    configuration = '0;
    repeat (4) @(posedge clk);
    #0.1;
    reset_n = 1'b1;

    forever begin
      if ($fscanf(file, "%d", kind) != 1)
        $fatal(1, "UNIT FAIL: vector file ends without its end line");
      if (kind == 2)
        break;
      if (kind == 0) begin
        fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h", values[0], values[1], values[2], values[3],
                         values[4], values[5], values[6], values[7], values[8], values[9]);
        if (fields != 10)
          $fatal(1, "UNIT FAIL: bad configuration line");
        while (expected.size() != 0 || terms_valid)
          @(posedge clk);
        #0.1;
        configuration.qref_w = values[0];
        configuration.qref_x = values[1];
        configuration.qref_y = values[2];
        configuration.qref_z = values[3];
        configuration.ka = values[4];
        configuration.kb = values[5];
        configuration.inv_f = values[6];
        configuration.fs = values[7];
        configuration.cxs = values[8];
        configuration.cys = values[9];
        ready_percent = $urandom_range(0, 3) == 0 ? 100 : $urandom_range(10, 100);
      end else begin
        fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h", index, chroma, first, last,
                         values[0], values[1], values[2], values[3],
                         wanted[0], wanted[1], wanted[2], wanted[3], wanted[4], wanted[5]);
        if (fields != 14)
          $fatal(1, "UNIT FAIL: bad row line");
        if ($urandom_range(0, 3) == 0)
          repeat ($urandom_range(0, 120)) @(posedge clk);
        #0.1;
        row_valid = 1'b1;
        row_index = index[11:0];
        row_chroma = chroma[0];
        row_first = first[0];
        row_last = last[0];
        for (int c = 0; c < 4; c++)
          row_q[c] = values[c];
        row.index = index[11:0];
        row.chroma = chroma[0];
        row.first = first[0];
        row.last = last[0];
        for (int term = 0; term < 6; term++)
          row.terms[term] = wanted[term];
        @(posedge clk);
        while (!row_ready)
          @(posedge clk);
        row.accepted = cycle;
        expected.push_back(row);
        sent++;
        #0.1;
        row_valid = 1'b0;
        row_index = 'x;
        for (int c = 0; c < 4; c++)
          row_q[c] = 'x;
      end
    end

    while (expected.size() != 0 && cycle < RUN_LIMIT)
      @(posedge clk);
    repeat (100)
      @(posedge clk);
    if (terms_valid) begin
      $display("ERROR: terms without a row job");
      errors++;
    end
    idle_edges = 0;
    repeat (200)
      @(posedge clk);
    if (idle_edges != 0) begin
      $display("ERROR: unit clock ran %0d edges while idle", idle_edges);
      errors++;
    end
    $display("homography: %0d rows sent, %0d checked, %0d errors, longest job to terms %0d cycles",
             sent, checked, errors, longest);
    if (errors != 0 || checked != sent || sent == 0)
      $fatal(1, "UNIT FAIL");
    $display("UNIT PASS");
    $finish;
  end

  // CHECK
  logic held = 1'b0;                       // terms were offered and not taken

  always @(posedge clk) begin
    row_t        row;
    logic [39:0] got [6];
    logic        mismatch;
    if (reset_n && terms_valid && !held && expected.size() != 0 && cycle - expected[0].accepted > longest)
      longest <= cycle - expected[0].accepted;
    held <= terms_valid && !terms_ready;
    if (reset_n && terms_valid && terms_ready) begin
      if (expected.size() == 0) begin
        $display("ERROR: terms without a row job at cycle %0d", cycle);
        errors++;
      end else begin
        row = expected.pop_front();
        got = terms;
        mismatch = terms_index != row.index || terms_chroma != row.chroma ||
                   terms_first != row.first || terms_last != row.last;
        for (int term = 0; term < 6; term++)
          mismatch |= got[term] != row.terms[term];
        if (mismatch) begin
          errors++;
          if (errors <= 10)
            $display("ERROR row %0d (index %0d, chroma %0d): terms %h %h %h %h %h %h, model %h %h %h %h %h %h",
                     checked, row.index, row.chroma, got[0], got[1], got[2], got[3], got[4], got[5],
                     row.terms[0], row.terms[1], row.terms[2], row.terms[3], row.terms[4], row.terms[5]);
        end
        checked++;
      end
    end
    if (cycle == RUN_LIMIT)
      $fatal(1, "UNIT FAIL: run limit");
  end

endmodule
