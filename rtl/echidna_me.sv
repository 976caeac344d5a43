// Echidna-ME motion estimator, top level
// Pixels matched per cycle: 32 for the 4K 240 Hz product, 16 for the 4K 120 Hz derivative.
`ifndef ME_MATCH_PIXELS
`define ME_MATCH_PIXELS 32
`endif

module echidna_me #(
  parameter int MATCH_PIXELS = `ME_MATCH_PIXELS
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [511:0] pix_prev_tdata,
  input  logic         pix_prev_tvalid,
  input  logic         pix_prev_tlast,
  input  logic         pix_prev_tuser,
  output logic         pix_prev_tready,

  input  logic [511:0] pix_next_tdata,
  input  logic         pix_next_tvalid,
  input  logic         pix_next_tlast,
  input  logic         pix_next_tuser,
  output logic         pix_next_tready,

  input  logic [63:0]  vin_tdata,
  input  logic         vin_tvalid,
  input  logic         vin_tlast,
  input  logic         vin_tuser,
  output logic         vin_tready,

  output logic [63:0]  vout_tdata,
  output logic         vout_tvalid,
  output logic         vout_tlast,
  output logic         vout_tuser,
  input  logic         vout_tready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  assign scan_out = 16'd0;

  // Size
  // A candidate's eight rows pass the match unit in parts of ROWS rows, one part a cycle.
  localparam int ROWS = MATCH_PIXELS / 8;
  localparam int PART_BITS = (MATCH_PIXELS == 16) ? 2 : 1;
  localparam int BLOCK_CYCLES = 640 / MATCH_PIXELS;

  if (MATCH_PIXELS != 16 && MATCH_PIXELS != 32) begin : g_size_check
    $fatal(1, "echidna_me: MATCH_PIXELS is %0d, but only 16 and 32 are built (define ME_MATCH_PIXELS)",
           MATCH_PIXELS);
  end

  logic rst;

  // Configuration
  logic        header_load;
  logic        penalty_load;
  logic        config_accept;
  logic        config_drop;
  logic [63:0] vin_beat;
  logic        header_ok;
  logic        handover_ok;
  logic [7:0]  pic_number;
  logic [9:0]  pic_width;
  logic [9:0]  pic_height;
  logic [15:0] seed;
  logic [1:0]  phase;
  logic        pass;
  logic [9:0]  penalty_zero;
  logic [9:0]  penalty_temporal;
  logic [9:0]  penalty_spatial;
  logic [9:0]  penalty_update;
  logic        picture_done;

  // Picture and pixel streams
  logic        start_picture;
  logic        prev_held_valid;
  logic [7:0]  prev_held_number;
  logic        next_held_valid;
  logic [7:0]  next_held_number;
  logic        prev_skip_picture;
  logic        next_skip_picture;
  logic [17:0] strip_limit;
  logic [17:0] prev_strips_written;
  logic [17:0] next_strips_written;

  // Previous-field rows
  logic        row_write;
  logic [1:0]  row_macro;
  logic [7:0]  row_address;
  logic [63:0] row_data;
  logic [9:0]  rows_done;
  logic [9:0]  row_limit;

  // Gather
  logic        gather_start;
  logic [8:0]  gather_x;
  logic [1:0]  gather_row_macro;
  logic [2:0]  gather_left_reach;
  logic [2:0]  gather_right_reach;
  logic [2:0]  gather_up_reach;
  logic [2:0]  gather_down_reach;
  logic        gather_upper_bypass;
  logic        here_valid;
  logic [14:0] here_vector;
  logic        below_right_valid;
  logic [14:0] below_right_vector;
  logic        below_left_valid;
  logic [14:0] below_left_vector;
  logic        upper_valid;
  logic [14:0] upper_vector;

  // Search
  logic [BLOCK_CYCLES-1:0] block_cycle;
  logic        fetch_valid;
  logic [PART_BITS-1:0] fetch_half;
  logic [4:0]  prev_fetch_slot;
  logic [5:0]  prev_fetch_row;
  logic [2:0]  prev_fetch_offset;
  logic [4:0]  next_fetch_slot;
  logic [5:0]  next_fetch_row;
  logic [2:0]  next_fetch_offset;
  logic        cand_valid;
  logic [7:0]  cand_vx;
  logic [6:0]  cand_vy;
  logic [1:0]  cand_class;
  logic [9:0]  cand_penalty;
  logic        cand_first;
  logic        cand_last;
  logic        win_valid;
  logic        last_better;
  logic [31:0] win_word;

  // Output
  logic        beat_accepted;
  logic        pair_write;
  logic [7:0]  pair_address;
  logic [63:0] pair_data;

  // Refill to window, per frame
  logic         prev_beat_valid;
  logic         prev_beat_ready;
  logic [511:0] prev_beat_data;
  logic         prev_beat_odd;
  logic [7:0]   prev_beat_addr;
  logic         prev_beat_strip_end;
  logic         next_beat_valid;
  logic         next_beat_ready;
  logic [511:0] next_beat_data;
  logic         next_beat_odd;
  logic [7:0]   next_beat_addr;
  logic         next_beat_strip_end;

  // Window to crossbar to match, per frame
  logic [1023:0] prev_bank_rdata;
  logic          prev_read_valid;
  logic [PART_BITS-1:0] prev_read_half;
  logic [2:0]    prev_read_rotate;
  logic [2:0]    prev_read_offset;
  logic [1023:0] next_bank_rdata;
  logic          next_read_valid;
  logic [PART_BITS-1:0] next_read_half;
  logic [2:0]    next_read_rotate;
  logic [2:0]    next_read_offset;
  logic [64*ROWS-1:0] prev_match_rows;
  logic          prev_match_valid;
  logic [PART_BITS-1:0] prev_match_half;
  logic [64*ROWS-1:0] next_match_rows;
  /* verilator lint_off UNUSEDSIGNAL */
  logic          next_match_valid;
  logic [PART_BITS-1:0] next_match_half;
  logic          prev_picture_filled;
  logic          next_picture_filled;
  /* verilator lint_on UNUSEDSIGNAL */

  me_sequencer #(.MATCH_PIXELS(MATCH_PIXELS)) u_sequencer (
    .clk                 (clk),
    .rst_n               (rst_n),
    .rst                 (rst),
    .pic_width           (pic_width),
    .pic_height          (pic_height),
    .pic_number          (pic_number),
    .config_accept       (config_accept),
    .config_drop         (config_drop),
    .prev_held_valid     (prev_held_valid),
    .prev_held_number    (prev_held_number),
    .next_held_valid     (next_held_valid),
    .next_held_number    (next_held_number),
    .start_picture       (start_picture),
    .prev_skip_picture   (prev_skip_picture),
    .next_skip_picture   (next_skip_picture),
    .strip_limit         (strip_limit),
    .prev_strips_written (prev_strips_written),
    .next_strips_written (next_strips_written),
    .rows_done           (rows_done),
    .row_limit           (row_limit),
    .beat_accepted       (beat_accepted),
    .gather_start        (gather_start),
    .gather_x            (gather_x),
    .gather_row_macro    (gather_row_macro),
    .gather_left_reach   (gather_left_reach),
    .gather_right_reach  (gather_right_reach),
    .gather_up_reach     (gather_up_reach),
    .gather_down_reach   (gather_down_reach),
    .gather_upper_bypass (gather_upper_bypass),
    .block_cycle         (block_cycle)
  );

  me_vector_in u_vector_in (
    .clk           (clk),
    .rst           (rst),
    .rst_n         (rst_n),
    .vin_tdata     (vin_tdata),
    .vin_tvalid    (vin_tvalid),
    .vin_tlast     (vin_tlast),
    .vin_tuser     (vin_tuser),
    .vin_tready    (vin_tready),
    .handover_ok   (handover_ok),
    .header_ok     (header_ok),
    .pass          (pass),
    .pic_width     (pic_width),
    .pic_height    (pic_height),
    .header_load   (header_load),
    .penalty_load  (penalty_load),
    .config_accept (config_accept),
    .beat_data     (vin_beat),
    .start_picture (start_picture),
    .config_drop   (config_drop),
    .row_limit     (row_limit),
    .row_write     (row_write),
    .row_macro     (row_macro),
    .row_address   (row_address),
    .row_data      (row_data),
    .rows_done     (rows_done)
  );

  me_config u_config (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .header_load      (header_load),
    .penalty_load     (penalty_load),
    .config_accept    (config_accept),
    .beat_data        (vin_beat),
    .config_drop      (config_drop),
    .picture_done     (picture_done),
    .header_ok        (header_ok),
    .handover_ok      (handover_ok),
    .pic_number       (pic_number),
    .pic_width        (pic_width),
    .pic_height       (pic_height),
    .seed             (seed),
    .phase            (phase),
    .pass             (pass),
    .penalty_zero     (penalty_zero),
    .penalty_temporal (penalty_temporal),
    .penalty_spatial  (penalty_spatial),
    .penalty_update   (penalty_update)
  );

  me_vector_store u_vector_store (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .row_write           (row_write),
    .row_macro           (row_macro),
    .row_address         (row_address),
    .row_data            (row_data),
    .pair_write          (pair_write),
    .pair_address        (pair_address),
    .pair_data           (pair_data),
    .gather_start        (gather_start),
    .block_start         (block_cycle[0]),
    .gather_x            (gather_x),
    .gather_row_macro    (gather_row_macro),
    .gather_left_reach   (gather_left_reach),
    .gather_right_reach  (gather_right_reach),
    .gather_up_reach     (gather_up_reach),
    .gather_down_reach   (gather_down_reach),
    .gather_upper_bypass (gather_upper_bypass),
    .here_valid          (here_valid),
    .here_vector         (here_vector),
    .below_right_valid   (below_right_valid),
    .below_right_vector  (below_right_vector),
    .below_left_valid    (below_left_valid),
    .below_left_vector   (below_left_vector),
    .upper_valid         (upper_valid),
    .upper_vector        (upper_vector)
  );

  me_candidate #(.MATCH_PIXELS(MATCH_PIXELS)) u_candidate (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .phase               (phase),
    .seed                (seed),
    .penalty_zero        (penalty_zero),
    .penalty_temporal    (penalty_temporal),
    .penalty_spatial     (penalty_spatial),
    .penalty_update      (penalty_update),
    .start_picture       (start_picture),
    .gather_start        (gather_start),
    .gather_left_reach   (gather_left_reach),
    .gather_right_reach  (gather_right_reach),
    .gather_up_reach     (gather_up_reach),
    .gather_down_reach   (gather_down_reach),
    .gather_upper_bypass (gather_upper_bypass),
    .here_valid          (here_valid),
    .here_vector         (here_vector),
    .below_right_valid   (below_right_valid),
    .below_right_vector  (below_right_vector),
    .below_left_valid    (below_left_valid),
    .below_left_vector   (below_left_vector),
    .upper_valid         (upper_valid),
    .upper_vector        (upper_vector),
    .block_cycle         (block_cycle),
    .win_valid           (win_valid),
    .win_vector          (win_word[14:0]),
    .last_better         (last_better),
    .fetch_valid         (fetch_valid),
    .fetch_half          (fetch_half),
    .prev_fetch_slot     (prev_fetch_slot),
    .prev_fetch_row      (prev_fetch_row),
    .prev_fetch_offset   (prev_fetch_offset),
    .next_fetch_slot     (next_fetch_slot),
    .next_fetch_row      (next_fetch_row),
    .next_fetch_offset   (next_fetch_offset),
    .cand_valid          (cand_valid),
    .cand_vx             (cand_vx),
    .cand_vy             (cand_vy),
    .cand_class          (cand_class),
    .cand_penalty        (cand_penalty),
    .cand_first          (cand_first),
    .cand_last           (cand_last)
  );

  me_refill u_refill_prev (
    .clk             (clk),
    .rst             (rst),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tdata           (pix_prev_tdata),
    .tvalid          (pix_prev_tvalid),
    .tlast           (pix_prev_tlast),
    .tuser           (pix_prev_tuser),
    .tready          (pix_prev_tready),
    .pic_width       (pic_width),
    .pic_height      (pic_height),
    .held_valid      (prev_held_valid),
    .held_number     (prev_held_number),
    .start_picture   (start_picture),
    .skip_picture    (prev_skip_picture),
    .strip_limit     (strip_limit),
    .beat_valid      (prev_beat_valid),
    .beat_ready      (prev_beat_ready),
    .beat_data       (prev_beat_data),
    .beat_odd        (prev_beat_odd),
    .beat_addr       (prev_beat_addr),
    .beat_strip_end  (prev_beat_strip_end),
    .picture_filled  (prev_picture_filled)
  );

  me_refill u_refill_next (
    .clk             (clk),
    .rst             (rst),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .tdata           (pix_next_tdata),
    .tvalid          (pix_next_tvalid),
    .tlast           (pix_next_tlast),
    .tuser           (pix_next_tuser),
    .tready          (pix_next_tready),
    .pic_width       (pic_width),
    .pic_height      (pic_height),
    .held_valid      (next_held_valid),
    .held_number     (next_held_number),
    .start_picture   (start_picture),
    .skip_picture    (next_skip_picture),
    .strip_limit     (strip_limit),
    .beat_valid      (next_beat_valid),
    .beat_ready      (next_beat_ready),
    .beat_data       (next_beat_data),
    .beat_odd        (next_beat_odd),
    .beat_addr       (next_beat_addr),
    .beat_strip_end  (next_beat_strip_end),
    .picture_filled  (next_picture_filled)
  );

  me_window #(.MATCH_PIXELS(MATCH_PIXELS)) u_window_prev (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_valid     (prev_beat_valid),
    .beat_ready     (prev_beat_ready),
    .beat_data      (prev_beat_data),
    .beat_odd       (prev_beat_odd),
    .beat_addr      (prev_beat_addr),
    .beat_strip_end (prev_beat_strip_end),
    .start_picture  (start_picture),
    .strips_written (prev_strips_written),
    .fetch_valid    (fetch_valid),
    .fetch_half     (fetch_half),
    .fetch_slot     (prev_fetch_slot),
    .fetch_row      (prev_fetch_row),
    .fetch_offset   (prev_fetch_offset),
    .bank_rdata     (prev_bank_rdata),
    .read_valid     (prev_read_valid),
    .read_half      (prev_read_half),
    .read_rotate    (prev_read_rotate),
    .read_offset    (prev_read_offset)
  );

  me_window #(.MATCH_PIXELS(MATCH_PIXELS)) u_window_next (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .beat_valid     (next_beat_valid),
    .beat_ready     (next_beat_ready),
    .beat_data      (next_beat_data),
    .beat_odd       (next_beat_odd),
    .beat_addr      (next_beat_addr),
    .beat_strip_end (next_beat_strip_end),
    .start_picture  (start_picture),
    .strips_written (next_strips_written),
    .fetch_valid    (fetch_valid),
    .fetch_half     (fetch_half),
    .fetch_slot     (next_fetch_slot),
    .fetch_row      (next_fetch_row),
    .fetch_offset   (next_fetch_offset),
    .bank_rdata     (next_bank_rdata),
    .read_valid     (next_read_valid),
    .read_half      (next_read_half),
    .read_rotate    (next_read_rotate),
    .read_offset    (next_read_offset)
  );

  me_crossbar #(.MATCH_PIXELS(MATCH_PIXELS)) u_crossbar_prev (
    .clk         (clk),
    .scan_en     (scan_en),
    .bank_rdata  (prev_bank_rdata),
    .read_valid  (prev_read_valid),
    .read_half   (prev_read_half),
    .read_rotate (prev_read_rotate),
    .read_offset (prev_read_offset),
    .match_rows  (prev_match_rows),
    .match_valid (prev_match_valid),
    .match_half  (prev_match_half)
  );

  me_crossbar #(.MATCH_PIXELS(MATCH_PIXELS)) u_crossbar_next (
    .clk         (clk),
    .scan_en     (scan_en),
    .bank_rdata  (next_bank_rdata),
    .read_valid  (next_read_valid),
    .read_half   (next_read_half),
    .read_rotate (next_read_rotate),
    .read_offset (next_read_offset),
    .match_rows  (next_match_rows),
    .match_valid (next_match_valid),
    .match_half  (next_match_half)
  );

  me_match #(.MATCH_PIXELS(MATCH_PIXELS)) u_match (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .prev_rows    (prev_match_rows),
    .next_rows    (next_match_rows),
    .rows_valid   (prev_match_valid),
    .rows_half    (prev_match_half),
    .cand_valid   (cand_valid),
    .cand_vx      (cand_vx),
    .cand_vy      (cand_vy),
    .cand_class   (cand_class),
    .cand_penalty (cand_penalty),
    .cand_first   (cand_first),
    .cand_last    (cand_last),
    .win_valid    (win_valid),
    .win_word     (win_word),
    .last_better  (last_better)
  );

  me_vector_out u_vector_out (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .pic_width     (pic_width),
    .pic_height    (pic_height),
    .pass          (pass),
    .win_valid     (win_valid),
    .win_word      (win_word),
    .vout_tdata    (vout_tdata),
    .vout_tvalid   (vout_tvalid),
    .vout_tlast    (vout_tlast),
    .vout_tuser    (vout_tuser),
    .vout_tready   (vout_tready),
    .beat_accepted (beat_accepted),
    .picture_done  (picture_done),
    .pair_write    (pair_write),
    .pair_address  (pair_address),
    .pair_data     (pair_data)
  );

endmodule
