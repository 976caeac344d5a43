// Window crossbar of one frame: bank select into row order, then a row shift by the pixel offset.
// The first stage takes the banks read for the part (four for a half at 32 pixels a cycle, two for
// a quarter at 16), starting at the rotation bank; the second keeps pixels offset..offset+7 of each
// 16-pixel word. Both stages are clocked only when data moves through them.
module me_crossbar #(
  parameter int MATCH_PIXELS = 32,
  localparam int ROWS = MATCH_PIXELS / 8,
  localparam int PART_BITS = (MATCH_PIXELS == 16) ? 2 : 1
) (
  input  logic          clk,
  input  logic          scan_en,

  input  logic [1023:0] bank_rdata,
  input  logic          read_valid,
  input  logic [PART_BITS-1:0] read_half,
  input  logic [2:0]    read_rotate,
  input  logic [2:0]    read_offset,

  output logic [64*ROWS-1:0] match_rows,
  output logic          match_valid,
  output logic [PART_BITS-1:0] match_half
);

  // Stage control
  // These registers have no reset: they flush within two cycles of the window's read valid clearing.
  logic       select_valid;
  logic [PART_BITS-1:0] select_half;
  logic [2:0] select_offset;

  always_ff @(posedge clk) begin
    select_valid <= read_valid;
    select_half <= read_half;
    select_offset <= read_offset;
    match_valid <= select_valid;
    match_half <= select_half;
  end

  // Bank select
  logic         select_clk;
  logic [127:0] select_row [ROWS];

  me_clock_gate u_select_gate (
    .clk       (clk),
    .enable    (read_valid),
    .scan_en   (scan_en),
    .gated_clk (select_clk)
  );

  for (genvar i = 0; i < ROWS; i++) begin : g_select
    logic [2:0] bank;

    assign bank = read_rotate + 3'(i);

    always_ff @(posedge select_clk) begin
      select_row[i] <= bank_rdata[128 * bank +: 128];
    end
  end

  // Row shift
  logic shift_clk;

  me_clock_gate u_shift_gate (
    .clk       (clk),
    .enable    (select_valid),
    .scan_en   (scan_en),
    .gated_clk (shift_clk)
  );

  for (genvar i = 0; i < ROWS; i++) begin : g_shift
    always_ff @(posedge shift_clk) begin
      match_rows[64 * i +: 64] <= select_row[i][8 * select_offset +: 64];
    end
  end

endmodule
