// Vector store: three previous-field rows in rotation and this picture's row above.
// Row r of the previous field lives in macro r mod 3. A gather reads the block's own position in
// row y and positions x+2 and x-2 in row y+1 (one after the other, same macro). Position x+1 of
// the row above is read later, at cycle 0 of the block's search: at W = 4 its pair is completed by
// the block two places earlier, whose winner is not yet known at the gather. Row-above pairs wait
// in a one-entry buffer for a cycle without a read.
module me_vector_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // previous-field rows
  input  logic        row_write,
  input  logic [1:0]  row_macro,
  input  logic [7:0]  row_address,
  input  logic [63:0] row_data,

  // row above
  input  logic        pair_write,
  input  logic [7:0]  pair_address,
  input  logic [63:0] pair_data,

  // gather, and the row-above read at cycle 0 of the block
  input  logic        gather_start,
  input  logic        block_start,
  input  logic [8:0]  gather_x,
  input  logic [1:0]  gather_row_macro,
  input  logic [2:0]  gather_left_reach,
  input  logic [2:0]  gather_right_reach,
  input  logic [2:0]  gather_up_reach,
  input  logic [2:0]  gather_down_reach,
  input  logic        gather_upper_bypass,
  output logic        here_valid,
  output logic [14:0] here_vector,
  output logic        below_right_valid,
  output logic [14:0] below_right_vector,
  output logic        below_left_valid,
  output logic [14:0] below_left_vector,
  output logic        upper_valid,
  output logic [14:0] upper_vector
);

  localparam int AboveMacro = 3;

  // Reads of this gather
  logic       read_below_right;
  logic       read_below_left;
  logic       read_upper;
  logic [1:0] below_macro;
  logic [7:0] here_word;

  assign read_below_right = (gather_right_reach >= 3'd2) && (gather_down_reach != 3'd0);
  assign read_below_left  = (gather_left_reach >= 3'd2) && (gather_down_reach != 3'd0);
  assign read_upper       = (gather_up_reach != 3'd0) && (gather_right_reach != 3'd0)
                         && !gather_upper_bypass;
  assign below_macro      = (gather_row_macro == 2'd2) ? 2'd0 : gather_row_macro + 2'd1;
  assign here_word        = gather_x[8:1];

  logic gather_second;

  always_ff @(posedge clk) begin
    if (rst)
      gather_second <= 1'b0;
    else
      gather_second <= gather_start;
  end

  // Row-above pair buffer
  logic        pair_pending;
  logic [7:0]  pending_address;
  logic [63:0] pending_data;
  logic        pending_clock;
  logic        pair_issue;

  assign pair_issue = pair_pending && !(block_start && read_upper);

  always_ff @(posedge clk) begin
    if (rst)
      pair_pending <= 1'b0;
    else if (pair_write)
      pair_pending <= 1'b1;
    else if (pair_issue)
      pair_pending <= 1'b0;
  end

  me_clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (pair_write),
    .scan_en   (scan_en),
    .gated_clk (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_address <= pair_address;
    pending_data    <= pair_data;
  end

  // Macro requests
  logic [3:0]  request_ce;
  logic [3:0]  request_we;
  logic [7:0]  request_address [4];
  logic [63:0] request_data;

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      request_ce[m]      = 1'b0;
      request_we[m]      = 1'b0;
      request_address[m] = row_address;
      if (gather_start && (gather_row_macro == 2'(m))) begin
        request_ce[m]      = 1'b1;
        request_address[m] = here_word;
      end else if (gather_start && read_below_right && (below_macro == 2'(m))) begin
        request_ce[m]      = 1'b1;
        request_address[m] = here_word + 8'd1;
      end else if (gather_second && read_below_left && (below_macro == 2'(m))) begin
        request_ce[m]      = 1'b1;
        request_address[m] = here_word - 8'd1;
      end else if (row_write && (row_macro == 2'(m))) begin
        request_ce[m] = 1'b1;
        request_we[m] = 1'b1;
      end
    end

    request_ce[AboveMacro]      = (block_start && read_upper) || pair_issue;
    request_we[AboveMacro]      = !(block_start && read_upper) && pair_issue;
    request_address[AboveMacro] = (block_start && read_upper) ? here_word + {7'd0, gather_x[0]}
                                                              : pending_address;
    request_data = row_data;
  end

  // Macro input registers and macros
  logic [3:0]  macro_ce;
  logic [3:0]  macro_we;
  logic [63:0] macro_rdata [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 4'd0;
      macro_we <= 4'd0;
    end else begin
      macro_ce <= request_ce;
      macro_we <= request_we;
    end
  end

  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic        macro_clock;
    logic [7:0]  macro_address;
    logic [63:0] macro_wdata;

    me_clock_gate u_gate (
      .clk       (clk),
      .enable    (request_ce[m]),
      .scan_en   (scan_en),
      .gated_clk (macro_clock)
    );

    always_ff @(posedge macro_clock) begin
      macro_address <= request_address[m];
      macro_wdata   <= (m == AboveMacro) ? pending_data : request_data;
    end

    me_sram_256x64 u_sram (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (macro_ce[m]),
      .we    (macro_we[m]),
      .addr  (macro_address),
      .wdata (macro_wdata),
      .rdata (macro_rdata[m])
    );
  end

  // Read data, two cycles after the request
  logic [1:0] here_delay;
  logic [1:0] below_right_delay;
  logic [1:0] below_left_delay;
  logic [1:0] upper_delay;
  logic       odd_position;
  logic       upper_odd_position;
  logic [1:0] here_macro_q;
  logic [1:0] below_macro_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      here_delay        <= 2'd0;
      below_right_delay <= 2'd0;
      below_left_delay  <= 2'd0;
      upper_delay       <= 2'd0;
    end else begin
      here_delay        <= {here_delay[0], gather_start};
      below_right_delay <= {below_right_delay[0], gather_start && read_below_right};
      below_left_delay  <= {below_left_delay[0], gather_second && read_below_left};
      upper_delay       <= {upper_delay[0], block_start && read_upper};
    end
  end

  always_ff @(posedge clk) begin
    if (gather_start) begin
      odd_position  <= gather_x[0];
      here_macro_q  <= gather_row_macro;
      below_macro_q <= below_macro;
    end
    if (block_start)
      upper_odd_position <= gather_x[0];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [14:0] half(input logic [63:0] word, input logic high);
    half = high ? word[46:32] : word[14:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  assign here_valid         = here_delay[1];
  assign below_right_valid  = below_right_delay[1];
  assign below_left_valid   = below_left_delay[1];
  assign upper_valid        = upper_delay[1];
  assign here_vector        = half(macro_rdata[here_macro_q], odd_position);
  assign below_right_vector = half(macro_rdata[below_macro_q], odd_position);
  assign below_left_vector  = half(macro_rdata[below_macro_q], odd_position);
  assign upper_vector       = half(macro_rdata[AboveMacro], !upper_odd_position);

  // A previous-field write never meets a read of the same macro
  always_ff @(posedge clk)
    if (!rst && row_write)
      assert ((row_macro != gather_row_macro || !gather_start)
              && (row_macro != below_macro || !(gather_start || gather_second)));

endmodule
