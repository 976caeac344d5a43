// Match unit: SAD of a candidate's two half-blocks, penalty, saturation and the block's winner.
// Each cycle the 32 absolute differences of one half are reduced to a carry-save pair per row. The
// half-0 pairs and the penalty are summed in the next cycle, the half-1 pairs are added to that sum
// in the cycle after, and the saturated total is compared with the best of the block so far.
// At 16 pixels a cycle a candidate arrives in four quarters of two rows, which are accumulated in
// the same way over four cycles, so the winner comes two cycles later.
module me_match #(
  parameter int MATCH_PIXELS = 32,
  localparam int ROWS = MATCH_PIXELS / 8,
  localparam int PART_BITS = (MATCH_PIXELS == 16) ? 2 : 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic [64*ROWS-1:0] prev_rows,
  input  logic [64*ROWS-1:0] next_rows,
  input  logic         rows_valid,
  input  logic [PART_BITS-1:0] rows_half,

  input  logic         cand_valid,
  input  logic [7:0]   cand_vx,
  input  logic [6:0]   cand_vy,
  input  logic [1:0]   cand_class,
  input  logic [9:0]   cand_penalty,
  input  logic         cand_first,
  input  logic         cand_last,

  output logic         win_valid,
  output logic [31:0]  win_word,
  output logic         last_better
);

  // Candidate timing, one bit per edge after the address register
  localparam int PARTS = 8 / ROWS;
  localparam int LAST = PARTS + 5;

  logic [LAST:1] stage_valid;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[LAST-1:1], cand_valid};
  end

  // Candidate fields
  // A candidate occupies the address register for two cycles, so each copy below holds for two
  // cycles and one copy every second edge is enough. At 16 pixels a cycle it stays four cycles, so
  // each copy holds for four, and the last one is taken at T+9.
  logic [28:0] field_1;
  logic [28:0] field_3;
  logic [28:0] field_5;
  logic [18:0] field_7;
  logic        field_1_clk;
  logic        field_3_clk;
  logic        field_5_clk;
  logic        field_7_clk;

  me_clock_gate u_field_1_gate (
    .clk       (clk),
    .enable    (cand_valid),
    .scan_en   (scan_en),
    .gated_clk (field_1_clk)
  );

  me_clock_gate u_field_3_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .scan_en   (scan_en),
    .gated_clk (field_3_clk)
  );

  me_clock_gate u_field_5_gate (
    .clk       (clk),
    .enable    (stage_valid[4]),
    .scan_en   (scan_en),
    .gated_clk (field_5_clk)
  );

  me_clock_gate u_field_7_gate (
    .clk       (clk),
    .enable    (stage_valid[LAST-1]),
    .scan_en   (scan_en),
    .gated_clk (field_7_clk)
  );

  always_ff @(posedge field_1_clk) begin
    field_1 <= {cand_first, cand_last, cand_penalty, cand_class, cand_vy, cand_vx};
  end

  always_ff @(posedge field_3_clk) begin
    field_3 <= field_1;
  end

  always_ff @(posedge field_5_clk) begin
    field_5 <= field_3;
  end

  always_ff @(posedge field_7_clk) begin
    field_7 <= {field_5[28:27], field_5[16:0]};
  end

  // Absolute differences and row pairs
  logic [10:0] row_sum [ROWS];
  logic [10:0] row_carry [ROWS];
  logic        rows_clk;

  me_clock_gate u_rows_gate (
    .clk       (clk),
    .enable    (|stage_valid[PARTS+3:4]),
    .scan_en   (scan_en),
    .gated_clk (rows_clk)
  );

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [7:0][14:0] difference;
    logic [21:0]      pair;

    for (genvar j = 0; j < 8; j++) begin : g_pixel
      logic [7:0] prev_pixel;
      logic [7:0] next_pixel;
      logic [8:0] forward;
      logic [7:0] backward;

      assign prev_pixel = prev_rows[64 * r + 8 * j +: 8];
      assign next_pixel = next_rows[64 * r + 8 * j +: 8];
      assign forward = {1'b0, prev_pixel} - {1'b0, next_pixel};
      assign backward = next_pixel - prev_pixel;
      assign difference[j] = {7'd0, forward[8] ? backward : forward[7:0]};
    end

    // Each word of the pair is at most the row total of 2,040, so 11 bits hold it
    assign pair = reduce_eight(difference);

    always_ff @(posedge rows_clk) begin
      row_sum[r] <= pair[21:11];
      row_carry[r] <= pair[10:0];
    end
  end

  // Half-0 sum plus penalty
  logic [13:0] half_sum;
  logic        half_clk;
  logic [13:0] half_total;

  me_clock_gate u_half_gate (
    .clk       (clk),
    .enable    (|stage_valid[LAST-2:5]),
    .scan_en   (scan_en),
    .gated_clk (half_clk)
  );

  logic [14:0] total_wide;

  if (PARTS == 2) begin : g_sum_halves
    assign half_total = 14'(sum_nine({
      {4'd0, row_sum[0]}, {4'd0, row_carry[0]}, {4'd0, row_sum[1]}, {4'd0, row_carry[1]},
      {4'd0, row_sum[2]}, {4'd0, row_carry[2]}, {4'd0, row_sum[3]}, {4'd0, row_carry[3]},
      {5'd0, field_5[26:17]}}));

    assign total_wide = sum_nine({
      {4'd0, row_sum[0]}, {4'd0, row_carry[0]}, {4'd0, row_sum[1]}, {4'd0, row_carry[1]},
      {4'd0, row_sum[2]}, {4'd0, row_carry[2]}, {4'd0, row_sum[3]}, {4'd0, row_carry[3]},
      {1'b0, half_sum}});
  end else begin : g_sum_quarters
    logic [14:0] carried;

    // Quarter 0 starts the sum with the penalty; quarters 1 and 2 add to it, and quarter 3 gives
    // the total. Sixty-four differences and the penalty stay below 2^15.
    assign carried = stage_valid[5] ? {5'd0, field_5[26:17]} : {1'b0, half_sum};
    assign half_total = 14'(sum_five({
      {4'd0, row_sum[0]}, {4'd0, row_carry[0]}, {4'd0, row_sum[1]}, {4'd0, row_carry[1]}, carried}));

    assign total_wide = sum_five({
      {4'd0, row_sum[0]}, {4'd0, row_carry[0]}, {4'd0, row_sum[1]}, {4'd0, row_carry[1]},
      {1'b0, half_sum}});
  end

  always_ff @(posedge half_clk) begin
    half_sum <= half_total;
  end

  // SAD plus penalty, saturated at 16383
  logic [13:0] total;
  logic        saturated;
  logic        total_clk;

  me_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (stage_valid[LAST-1]),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    saturated <= total_wide[14];
    total <= total_wide[14] ? 14'h3fff : total_wide[13:0];
  end

  // Winner, ties to the earlier candidate
  logic        field_7_first;
  logic        field_7_last;
  logic        better;

  assign field_7_first = field_7[18];
  assign field_7_last = field_7[17];
  assign better = field_7_first | (total < win_word[28:15]);

  always_ff @(posedge clk) begin
    if (stage_valid[LAST] & better)
      win_word <= {saturated, field_7[16:15], total, field_7[14:0]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      win_valid <= 1'b0;
    else
      win_valid <= stage_valid[LAST] & field_7_last;
  end

  // The last candidate's compare, which picks the next block's precomputed addresses at 16 pixels
  // a cycle
  if (PARTS == 4) begin : g_last_quarters
    assign last_better = stage_valid[LAST] & field_7_last & better;
  end else begin : g_last_halves
    assign last_better = 1'b0;
  end

  // Row timing from the crossbars
  always_ff @(posedge clk) begin
    if (!rst) begin
      for (int part = 0; part < PARTS; part++)
        if (stage_valid[4 + part])
          assert (rows_valid && rows_half == PART_BITS'(part))
            else $error("me_match: part %0d rows missing at edge T+%0d", part, 4 + part);
      if (cand_valid)
        assert (stage_valid[PARTS-1:1] == '0)
          else $error("me_match: candidates closer than %0d cycles", PARTS);
    end
  end

  // Carry-save helpers
  // Every operand is non-negative and every sum fits in 15 bits, so no carry is lost at the top.
  function automatic logic [29:0] compress(input logic [14:0] a, input logic [14:0] b, input logic [14:0] c);
    logic [14:0] sum;
    logic [14:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[13:0] & b[13:0]) | (a[13:0] & c[13:0]) | (b[13:0] & c[13:0]), 1'b0};
    return {sum, carry};
  endfunction

  function automatic logic [21:0] reduce_eight(input logic [7:0][14:0] word);
    logic [29:0] a;
    logic [29:0] b;
    logic [29:0] c;
    logic [29:0] d;
    logic [29:0] e;
    // verilator lint_off UNUSEDSIGNAL
    logic [29:0] f;
    // verilator lint_on UNUSEDSIGNAL
    a = compress(word[0], word[1], word[2]);
    b = compress(word[3], word[4], word[5]);
    c = compress(a[29:15], a[14:0], b[29:15]);
    d = compress(b[14:0], word[6], word[7]);
    e = compress(c[29:15], c[14:0], d[29:15]);
    f = compress(e[29:15], e[14:0], d[14:0]);
    return {f[25:15], f[10:0]};
  endfunction

  function automatic logic [14:0] sum_five(input logic [4:0][14:0] word);
    logic [29:0] a;
    logic [29:0] b;
    logic [29:0] c;
    a = compress(word[0], word[1], word[2]);
    b = compress(a[29:15], a[14:0], word[3]);
    c = compress(b[29:15], b[14:0], word[4]);
    return c[29:15] + c[14:0];
  endfunction

  function automatic logic [14:0] sum_nine(input logic [8:0][14:0] word);
    logic [29:0] a;
    logic [29:0] b;
    logic [29:0] c;
    logic [29:0] d;
    logic [29:0] e;
    logic [29:0] f;
    logic [29:0] g;
    a = compress(word[0], word[1], word[2]);
    b = compress(word[3], word[4], word[5]);
    c = compress(word[6], word[7], word[8]);
    d = compress(a[29:15], a[14:0], b[29:15]);
    e = compress(b[14:0], c[29:15], c[14:0]);
    f = compress(d[29:15], d[14:0], e[29:15]);
    g = compress(f[29:15], f[14:0], e[14:0]);
    return g[29:15] + g[14:0];
  endfunction

endmodule
