// Output packer: pairs block results into vout beats behind a two-entry output buffer.
// The head of the buffer drives the vout registers and the second entry catches a beat while
// vout_tready is low. The sequencer never has more than four blocks in flight or buffered, so the
// buffer cannot overflow. Each pair also goes to the row-above store in its internal form.
module me_vector_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  pic_width,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  pic_height,
  input  logic        pass,

  input  logic        win_valid,
  input  logic [31:0] win_word,

  output logic [63:0] vout_tdata,
  output logic        vout_tvalid,
  output logic        vout_tlast,
  output logic        vout_tuser,
  input  logic        vout_tready,

  output logic        beat_accepted,
  output logic        picture_done,

  output logic        pair_write,
  output logic [7:0]  pair_address,
  output logic [63:0] pair_data
);

  // Pairing
  logic        odd_block;
  logic [7:0]  pair_index;
  logic [8:0]  row;
  logic [31:0] even_word;
  logic        even_clock;
  logic        row_last;
  logic        picture_last;

  assign row_last     = (pair_index == pic_width[8:1] - 8'd1);
  assign picture_last = row_last && ({1'b0, row} == pic_height - 10'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      odd_block  <= 1'b0;
      pair_index <= 8'd0;
      row        <= 9'd0;
    end else if (win_valid) begin
      odd_block <= !odd_block;
      if (odd_block) begin
        if (picture_last) begin
          pair_index <= 8'd0;
          row        <= 9'd0;
        end else if (row_last) begin
          pair_index <= 8'd0;
          row        <= row + 9'd1;
        end else begin
          pair_index <= pair_index + 8'd1;
        end
      end
    end
  end

  me_clock_gate u_even_gate (
    .clk       (clk),
    .enable    (win_valid && !odd_block),
    .scan_en   (scan_en),
    .gated_clk (even_clock)
  );

  always_ff @(posedge even_clock)
    even_word <= win_word;

  assign pair_write   = win_valid && odd_block;
  assign pair_address = pair_index;
  assign pair_data    = {win_word, even_word};

  // Output beat, vectors negated in pass 1
  function automatic logic [31:0] negate_vector(input logic [31:0] value);
    negate_vector = {value[31:15], -value[14:8], -value[7:0]};
  endfunction

  logic [66:0] push_beat;

  assign push_beat = {picture_last, row_last, (pair_index == 8'd0) && (row == 9'd0),
                      pass ? {negate_vector(win_word), negate_vector(even_word)} : pair_data};

  // Two-entry buffer
  logic        skid_valid;
  logic [66:0] skid_beat;
  logic        head_last;
  logic        pop;
  logic        head_load;
  logic        head_clock;
  logic        skid_clock;

  assign pop       = vout_tvalid && vout_tready;
  assign head_load = (!vout_tvalid || pop) && (skid_valid || pair_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      vout_tvalid <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      if (!vout_tvalid || pop)
        vout_tvalid <= skid_valid || pair_write;
      if (!vout_tvalid || pop)
        skid_valid <= skid_valid && pair_write;
      else if (pair_write)
        skid_valid <= 1'b1;
    end
  end

  me_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load || rst),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  me_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (pair_write),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge head_clock) begin
    if (rst) begin
      vout_tlast <= 1'b0;
      vout_tuser <= 1'b0;
      head_last  <= 1'b0;
    end else begin
      {head_last, vout_tlast, vout_tuser} <= skid_valid ? skid_beat[66:64] : push_beat[66:64];
    end
  end

  always_ff @(posedge head_clock)
    if (!rst)
      vout_tdata <= skid_valid ? skid_beat[63:0] : push_beat[63:0];

  // The skid entry loads on every push; it only counts as valid when the head is busy
  always_ff @(posedge skid_clock)
    skid_beat <= push_beat;

  assign beat_accepted = pop;
  assign picture_done  = pop && head_last;

  // The buffer never takes a push it cannot hold
  always_ff @(posedge clk)
    if (!rst && pair_write)
      assert (!(skid_valid && vout_tvalid && !pop));

endmodule
