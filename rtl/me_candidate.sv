// Candidate unit: builds the ten candidates of each block and their fetch addresses.
// Gathered vectors fill the next list while the previous block is searched and move to the current
// list at cycle 0 of the block; the upper vector is read during the block itself. Each candidate
// passes the vector register (source select, phase split) and then the fetch address register
// (fetch clamp, slot, window row, offset), which holds it for both halves. The left candidate comes
// straight from the winner register, so the loop from the last candidate of one block to slot 4 of
// the next is ten cycles. At 16 pixels a cycle a candidate holds the address register for four
// cycles and the winner comes two cycles later, so slot 4's addresses are computed ahead for both
// possible winners, the best of slots 0 to 8 and slot 9, and picked by slot 9's compare.
// Vertical step of the update table's entries U[6] = (0, +S) and U[7] = (0, -S). Release 1.0 had 2; the base
// layers of release 1.1 are built with 2 and the design is 3 (Echidna-ME specification, Candidates and RTL freeze).
`ifndef ME_VERTICAL_UPDATE_STEP
`define ME_VERTICAL_UPDATE_STEP 3
`endif

module me_candidate #(
  parameter int MATCH_PIXELS = 32,
  localparam int PART_BITS = (MATCH_PIXELS == 16) ? 2 : 1,
  localparam int BLOCK_CYCLES = 640 / MATCH_PIXELS
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // configuration
  input  logic [1:0]  phase,
  input  logic [15:0] seed,
  input  logic [9:0]  penalty_zero,
  input  logic [9:0]  penalty_temporal,
  input  logic [9:0]  penalty_spatial,
  input  logic [9:0]  penalty_update,
  input  logic        start_picture,

  // block being gathered
  input  logic        gather_start,
  input  logic [2:0]  gather_left_reach,
  input  logic [2:0]  gather_right_reach,
  input  logic [2:0]  gather_up_reach,
  input  logic [2:0]  gather_down_reach,
  input  logic        gather_upper_bypass,
  input  logic        here_valid,
  input  logic [14:0] here_vector,
  input  logic        below_right_valid,
  input  logic [14:0] below_right_vector,
  input  logic        below_left_valid,
  input  logic [14:0] below_left_vector,
  input  logic        upper_valid,
  input  logic [14:0] upper_vector,

  // block being searched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [BLOCK_CYCLES-1:0] block_cycle,
  input  logic        last_better,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        win_valid,
  input  logic [14:0] win_vector,

  // fetch address register
  output logic        fetch_valid,
  output logic [PART_BITS-1:0] fetch_half,
  output logic [4:0]  prev_fetch_slot,
  output logic [5:0]  prev_fetch_row,
  output logic [2:0]  prev_fetch_offset,
  output logic [4:0]  next_fetch_slot,
  output logic [5:0]  next_fetch_row,
  output logic [2:0]  next_fetch_offset,
  output logic        cand_valid,
  output logic [7:0]  cand_vx,
  output logic [6:0]  cand_vy,
  output logic [1:0]  cand_class,
  output logic [9:0]  cand_penalty,
  output logic        cand_first,
  output logic        cand_last
);

  localparam int VERTICAL_UPDATE_STEP = `ME_VERTICAL_UPDATE_STEP;
  localparam int SLOT_CYCLES = BLOCK_CYCLES / 10;

  // Vector helpers
  function automatic logic [14:0] clamp_vector(input logic [7:0] vx, input logic [6:0] vy);
    logic [7:0] cx;
    logic [6:0] cy;
    if ($signed(vx) > 8'sd64)
      cx = 8'd64;
    else if ($signed(vx) < -8'sd64)
      cx = 8'hC0;
    else
      cx = vx;
    if ($signed(vy) > 7'sd32)
      cy = 7'd32;
    else if ($signed(vy) < -7'sd32)
      cy = 7'h60;
    else
      cy = vy;
    clamp_vector = {cy, cx};
  endfunction

  // Update table U: horizontal and vertical steps of each entry
  function automatic logic [8:0] update_dx(input logic [2:0] pick);
    case (pick)
      3'd0:    update_dx = 9'sd1;
      3'd1:    update_dx = -9'sd1;
      3'd4:    update_dx = 9'sd3;
      3'd5:    update_dx = -9'sd3;
      default: update_dx = 9'sd0;
    endcase
  endfunction

  function automatic logic [7:0] update_dy(input logic [2:0] pick);
    case (pick)
      3'd2:    update_dy = 8'sd1;
      3'd3:    update_dy = -8'sd1;
      3'd6:    update_dy = 8'(VERTICAL_UPDATE_STEP);
      3'd7:    update_dy = 8'(-VERTICAL_UPDATE_STEP);
      default: update_dy = 8'sd0;
    endcase
  endfunction

  function automatic logic [14:0] update_vector(input logic [14:0] vector, input logic [8:0] step_x,
                                                input logic [7:0] step_y);
    logic signed [8:0] sx;
    logic signed [7:0] sy;
    logic [7:0] cx;
    logic [6:0] cy;
    sx = $signed({vector[7], vector[7:0]}) + $signed(step_x);
    sy = $signed({vector[14], vector[14:8]}) + $signed(step_y);
    if (sx > 9'sd64)
      cx = 8'd64;
    else if (sx < -9'sd64)
      cx = 8'hC0;
    else
      cx = sx[7:0];
    if (sy > 8'sd32)
      cy = 7'd32;
    else if (sy < -8'sd32)
      cy = 7'h60;
    else
      cy = sy[6:0];
    update_vector = {cy, cx};
  endfunction

  // Previous-frame share round(k*d/4), halves away from zero: (k*d + 1 + (d >= 0)) >>> 2
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [6:0] share_x(input logic [7:0] d, input logic [1:0] k);
    logic signed [9:0] t;
    logic signed [9:0] s;
    t = (k[0] ? $signed({{2{d[7]}}, d}) : 10'sd0) + (k[1] ? $signed({d[7], d, 1'b0}) : 10'sd0);
    s = t + (d[7] ? 10'sd1 : 10'sd2);
    share_x = s[8:2];
  endfunction

  function automatic logic [5:0] share_y(input logic [6:0] d, input logic [1:0] k);
    logic signed [8:0] t;
    logic signed [8:0] s;
    t = (k[0] ? $signed({{2{d[6]}}, d}) : 9'sd0) + (k[1] ? $signed({d[6], d, 1'b0}) : 9'sd0);
    s = t + (d[6] ? 9'sd1 : 9'sd2);
    share_y = s[7:2];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Slot of the group g columns away from the block, from the block's own slot and slot - 8
  function automatic logic [4:0] group_slot(input logic [3:0] group, input logic [4:0] base,
                                            input logic [4:0] base_less8);
    logic [5:0] sum;
    sum = {1'b0, (group[3] ? base_less8 : base)} + {3'd0, group[2:0]};
    group_slot = (sum >= 6'd28) ? sum[4:0] + 5'd4 : sum[4:0];
  endfunction

  // LFSR and gather slot
  logic [15:0] lfsr;
  logic [4:0]  gather_slot;

  always_ff @(posedge clk) begin
    if (start_picture) begin
      lfsr        <= seed;
      gather_slot <= 5'd0;
    end else if (gather_start) begin
      lfsr        <= {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
      gather_slot <= (gather_slot == 5'd27) ? 5'd0 : gather_slot + 5'd1;
    end
  end

  // Next list
  logic        next_clock;
  logic        next_enable;
  logic [14:0] next_here;
  logic [14:0] next_below_right;
  logic [14:0] next_below_left;
  logic [11:0] next_picks;
  logic [4:0]  next_slot;

  assign next_enable = gather_start || here_valid || below_right_valid || below_left_valid;

  me_clock_gate u_next_gate (
    .clk       (clk),
    .enable    (next_enable),
    .scan_en   (scan_en),
    .gated_clk (next_clock)
  );

  always_ff @(posedge next_clock) begin
    if (gather_start) begin
      next_here        <= 15'd0;
      next_below_right <= 15'd0;
      next_below_left  <= 15'd0;
      next_picks       <= lfsr[11:0];
      next_slot        <= gather_slot;
    end else begin
      if (here_valid)
        next_here <= clamp_vector(here_vector[7:0], here_vector[14:8]);
      if (below_right_valid)
        next_below_right <= clamp_vector(below_right_vector[7:0], below_right_vector[14:8]);
      if (below_left_valid)
        next_below_left <= clamp_vector(below_left_vector[7:0], below_left_vector[14:8]);
    end
  end

  // Current list and block geometry, loaded at cycle 0
  logic        current_clock;
  logic [14:0] current_here;
  logic [14:0] current_below_right;
  logic [14:0] current_below_left;
  logic [14:0] current_upper;
  logic [11:0] current_picks;
  logic        current_left_exists;
  logic        current_upper_bypass;
  logic [4:0]  current_slot;
  logic [4:0]  current_slot_less8;
  logic [4:0]  current_slot_low;
  logic [4:0]  current_slot_high;
  logic [3:0]  current_group_low;
  logic [3:0]  current_group_high;
  logic [6:0]  current_row_low;
  logic [6:0]  current_row_high;

  logic [5:0]  slot_plus_right;

  assign slot_plus_right = {1'b0, next_slot} + {3'd0, gather_right_reach};

  me_clock_gate u_current_gate (
    .clk       (clk),
    .enable    (block_cycle[0]),
    .scan_en   (scan_en),
    .gated_clk (current_clock)
  );

  always_ff @(posedge current_clock) begin
    current_here         <= next_here;
    current_below_right  <= next_below_right;
    current_below_left   <= next_below_left;
    current_picks        <= next_picks;
    current_left_exists  <= (gather_left_reach != 3'd0);
    current_upper_bypass <= gather_upper_bypass;
    current_slot         <= next_slot;
    current_slot_less8   <= (next_slot >= 5'd8) ? next_slot - 5'd8 : next_slot + 5'd20;
    current_slot_low     <= (next_slot >= {2'd0, gather_left_reach}) ? next_slot - {2'd0, gather_left_reach}
                                                                      : next_slot + 5'd28 - {2'd0, gather_left_reach};
    current_slot_high    <= (slot_plus_right >= 6'd28) ? slot_plus_right[4:0] + 5'd4 : slot_plus_right[4:0];
    current_group_low    <= -{1'b0, gather_left_reach};
    current_group_high   <= {1'b0, gather_right_reach};
    current_row_low      <= -{1'b0, gather_up_reach, 3'd0};
    current_row_high     <= {1'b0, gather_down_reach, 3'd0};
  end

  // Upper vector, zero unless read
  logic upper_clock;

  me_clock_gate u_upper_gate (
    .clk       (clk),
    .enable    (block_cycle[0] || upper_valid),
    .scan_en   (scan_en),
    .gated_clk (upper_clock)
  );

  always_ff @(posedge upper_clock)
    current_upper <= upper_valid ? upper_vector : 15'd0;

  // Last winner, the left candidate once the next block has been held back
  logic        left_clock;
  logic [14:0] left_vector;

  me_clock_gate u_left_gate (
    .clk       (clk),
    .enable    (win_valid),
    .scan_en   (scan_en),
    .gated_clk (left_clock)
  );

  always_ff @(posedge left_clock)
    left_vector <= win_vector;

  // Vector register
  logic [9:0]  select;
  logic        select_any;
  logic [14:0] left_source;
  logic [14:0] update_left_first;
  logic [14:0] update_left_second;
  logic [14:0] update_upper_first;
  logic [14:0] update_upper_second;
  logic [14:0] vector_in;
  logic [1:0]  class_in;
  logic [9:0]  penalty_in;

  logic [14:0] vector_q;
  logic [6:0]  share_x_q;
  logic [5:0]  share_y_q;
  logic [1:0]  class_q;
  logic [9:0]  penalty_q;
  logic        first_q;
  logic        last_q;
  logic        vector_loaded;

  for (genvar slot = 0; slot < 10; slot++) begin : g_select
    assign select[slot] = block_cycle[SLOT_CYCLES * slot];
  end

  assign select_any = |select;

  assign left_source = current_left_exists ? (win_valid ? win_vector : left_vector) : 15'd0;

  always_comb begin
    vector_in = ({15{select[1]}} & current_here)
              | ({15{select[2]}} & current_below_right)
              | ({15{select[3]}} & current_below_left)
              | ({15{select[4]}} & left_source)
              | ({15{select[5]}} & (current_upper_bypass ? left_vector : current_upper))
              | ({15{select[6]}} & update_left_first)
              | ({15{select[7]}} & update_left_second)
              | ({15{select[8]}} & update_upper_first)
              | ({15{select[9]}} & update_upper_second);
    class_in = {|select[9:4], |select[9:6] || |select[3:1]};
    case (class_in)
      2'd0:    penalty_in = penalty_zero;
      2'd1:    penalty_in = penalty_temporal;
      2'd2:    penalty_in = penalty_spatial;
      default: penalty_in = penalty_update;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      vector_loaded <= 1'b0;
    else
      vector_loaded <= select_any;
  end

  always_ff @(posedge clk) begin
    if (select_any) begin
      vector_q  <= vector_in;
      share_x_q <= share_x(vector_in[7:0], phase);
      share_y_q <= share_y(vector_in[14:8], phase);
      class_q   <= class_in;
      penalty_q <= penalty_in;
      first_q   <= select[0];
      last_q    <= select[9];
    end
  end

  // Update candidates: slot 4 + U[a], U[b] and slot 5 + U[c], U[d], in the cycle after each of these
  // slots' vectors has loaded (cycles 9 and 11, or 17 and 21 at 16 pixels a cycle)
  logic update_left_clock;
  logic update_upper_clock;

  me_clock_gate u_update_left_gate (
    .clk       (clk),
    .enable    (block_cycle[4 * SLOT_CYCLES + 1]),
    .scan_en   (scan_en),
    .gated_clk (update_left_clock)
  );

  me_clock_gate u_update_upper_gate (
    .clk       (clk),
    .enable    (block_cycle[5 * SLOT_CYCLES + 1]),
    .scan_en   (scan_en),
    .gated_clk (update_upper_clock)
  );

  // The vertical steps of the four updates are kept as named nets, so that a later change of the
  // table's vertical entries can be made on them in metal (Echidna-ME specification, Spare cells).
  (* keep *) logic [7:0] update_dy_left_first;
  (* keep *) logic [7:0] update_dy_left_second;
  (* keep *) logic [7:0] update_dy_upper_first;
  (* keep *) logic [7:0] update_dy_upper_second;

  assign update_dy_left_first   = update_dy(current_picks[2:0]);
  assign update_dy_left_second  = update_dy(current_picks[5:3]);
  assign update_dy_upper_first  = update_dy(current_picks[8:6]);
  assign update_dy_upper_second = update_dy(current_picks[11:9]);

  always_ff @(posedge update_left_clock) begin
    update_left_first  <= update_vector(vector_q, update_dx(current_picks[2:0]), update_dy_left_first);
    update_left_second <= update_vector(vector_q, update_dx(current_picks[5:3]), update_dy_left_second);
  end

  always_ff @(posedge update_upper_clock) begin
    update_upper_first  <= update_vector(vector_q, update_dx(current_picks[8:6]), update_dy_upper_first);
    update_upper_second <= update_vector(vector_q, update_dx(current_picks[11:9]), update_dy_upper_second);
  end

  // Fetch clamp and window position of one frame, relative to the block
  logic [6:0] prev_column;
  logic [6:0] next_column;
  logic [5:0] prev_row_offset;
  logic [5:0] next_row_offset;

  // Both shares and their complements lie within 48 columns and 24 rows
  assign prev_column     = -share_x_q;
  assign next_column     = vector_q[6:0] - share_x_q;
  assign prev_row_offset = -share_y_q;
  assign next_row_offset = vector_q[13:8] - share_y_q;

  logic [4:0] prev_slot_in;
  logic [2:0] prev_offset_in;
  logic [5:0] prev_row_in;
  logic [4:0] next_slot_in;
  logic [2:0] next_offset_in;
  logic [5:0] next_row_in;

  always_comb begin
    logic [3:0] group;
    logic       below;
    logic       beyond;
    logic [6:0] row;

    group  = prev_column[6:3];
    below  = $signed(group) < $signed(current_group_low);
    beyond = ($signed(group) > $signed(current_group_high))
          || ((group == current_group_high) && (prev_column[2:0] != 3'd0));
    prev_slot_in   = below ? current_slot_low : beyond ? current_slot_high
                   : group_slot(group, current_slot, current_slot_less8);
    prev_offset_in = (below || beyond) ? 3'd0 : prev_column[2:0];

    row = {prev_row_offset[5], prev_row_offset};
    if ($signed(row) < $signed(current_row_low))
      row = current_row_low;
    else if ($signed(row) > $signed(current_row_high))
      row = current_row_high;
    prev_row_in = row[5:0] + 6'd32;

    group  = next_column[6:3];
    below  = $signed(group) < $signed(current_group_low);
    beyond = ($signed(group) > $signed(current_group_high))
          || ((group == current_group_high) && (next_column[2:0] != 3'd0));
    next_slot_in   = below ? current_slot_low : beyond ? current_slot_high
                   : group_slot(group, current_slot, current_slot_less8);
    next_offset_in = (below || beyond) ? 3'd0 : next_column[2:0];

    row = {next_row_offset[5], next_row_offset};
    if ($signed(row) < $signed(current_row_low))
      row = current_row_low;
    else if ($signed(row) > $signed(current_row_high))
      row = current_row_high;
    next_row_in = row[5:0] + 6'd32;
  end

  // Window place {slot, row, offset} of a column and row offset, within this block's reach
  function automatic logic [13:0] place(input logic [6:0] column, input logic [5:0] row_offset);
    logic [3:0] group;
    logic       below;
    logic       beyond;
    logic [6:0] row;
    logic [4:0] place_slot;
    logic [2:0] offset;
    group      = column[6:3];
    below      = $signed(group) < $signed(current_group_low);
    beyond     = ($signed(group) > $signed(current_group_high))
              || ((group == current_group_high) && (column[2:0] != 3'd0));
    place_slot = below ? current_slot_low : beyond ? current_slot_high
               : group_slot(group, current_slot, current_slot_less8);
    offset     = (below || beyond) ? 3'd0 : column[2:0];
    row        = {row_offset[5], row_offset};
    if ($signed(row) < $signed(current_row_low))
      row = current_row_low;
    else if ($signed(row) > $signed(current_row_high))
      row = current_row_high;
    place = {place_slot, row[5:0] + 6'd32, offset};
  endfunction

  // Fetch address register, two cycles per candidate at 32 pixels a cycle and four at 16
  if (MATCH_PIXELS == 32) begin : g_halves
    always_ff @(posedge clk) begin
      if (rst) begin
        fetch_valid <= 1'b0;
        fetch_half  <= 1'b0;
      end else if (vector_loaded) begin
        fetch_valid <= 1'b1;
        fetch_half  <= 1'b0;
      end else if (fetch_valid && !fetch_half) begin
        fetch_half <= 1'b1;
      end else begin
        fetch_valid <= 1'b0;
        fetch_half  <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (vector_loaded) begin
        prev_fetch_slot   <= prev_slot_in;
        prev_fetch_row    <= prev_row_in;
        prev_fetch_offset <= prev_offset_in;
        next_fetch_slot   <= next_slot_in;
        next_fetch_row    <= next_row_in;
        next_fetch_offset <= next_offset_in;
        cand_vx           <= vector_q[7:0];
        cand_vy           <= vector_q[14:8];
        cand_class        <= class_q;
        cand_penalty      <= penalty_q;
        cand_first        <= first_q;
        cand_last         <= last_q;
      end
    end

    assign cand_valid = fetch_valid && !fetch_half;
  end else begin : g_ahead
    logic        left_q;
    logic [14:0] last_vector;
    logic        last_won;
    logic        ahead_load;
    logic        pick_last;
    logic [13:0] lane_prev [2];
    logic [13:0] lane_next [2];
    logic [4:0]  ahead_prev_slot;
    logic [5:0]  ahead_prev_row;
    logic [2:0]  ahead_prev_offset;
    logic [4:0]  ahead_next_slot;
    logic [5:0]  ahead_next_row;
    logic [2:0]  ahead_next_offset;

    always_ff @(posedge clk) begin
      if (rst) begin
        fetch_valid <= 1'b0;
        fetch_half  <= 2'd0;
      end else if (vector_loaded) begin
        fetch_valid <= 1'b1;
        fetch_half  <= 2'd0;
      end else if (fetch_valid && (fetch_half != 2'd3)) begin
        fetch_half <= fetch_half + 2'd1;
      end else begin
        fetch_valid <= 1'b0;
        fetch_half  <= 2'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (select_any)
        left_q <= select[4];
      if (vector_loaded && last_q)
        last_vector <= vector_q;
    end

    // Slot 4 ahead of its issue
    // Lane 0 takes the winner register, which holds the best of slots 0 to 8 until slot 9's compare,
    // and lane 1 slot 9's vector. Both are placed with this block's window position, so they start
    // at its cycle 4 however late the block was issued.
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic [14:0] lane_in;
      logic [12:0] vector;
      logic [6:0]  share_column;
      logic [5:0]  share_row;

      assign lane_in = current_left_exists ? ((lane == 0) ? win_vector : last_vector) : 15'd0;

      always_ff @(posedge clk) begin
        if (block_cycle[4]) begin
          vector       <= {lane_in[13:8], lane_in[6:0]};
          share_column <= share_x(lane_in[7:0], phase);
          share_row    <= share_y(lane_in[14:8], phase);
        end
        if (block_cycle[5]) begin
          lane_prev[lane] <= place(-share_column, -share_row);
          lane_next[lane] <= place(vector[6:0] - share_column, vector[12:7] - share_row);
        end
      end
    end

    // Slot 9's compare picks a lane at the edge at which the winner loads. When the block started
    // late, that compare has already been made and is remembered.
    assign ahead_load = block_cycle[7];
    assign pick_last = last_better | last_won;

    always_ff @(posedge clk) begin
      if (rst || ahead_load)
        last_won <= 1'b0;
      else if (last_better)
        last_won <= 1'b1;
    end

    always_ff @(posedge clk) begin
      if (ahead_load) begin
        {ahead_prev_slot, ahead_prev_row, ahead_prev_offset} <= pick_last ? lane_prev[1] : lane_prev[0];
        {ahead_next_slot, ahead_next_row, ahead_next_offset} <= pick_last ? lane_next[1] : lane_next[0];
      end
    end

    always_ff @(posedge clk) begin
      if (vector_loaded) begin
        prev_fetch_slot   <= left_q ? ahead_prev_slot : prev_slot_in;
        prev_fetch_row    <= left_q ? ahead_prev_row : prev_row_in;
        prev_fetch_offset <= left_q ? ahead_prev_offset : prev_offset_in;
        next_fetch_slot   <= left_q ? ahead_next_slot : next_slot_in;
        next_fetch_row    <= left_q ? ahead_next_row : next_row_in;
        next_fetch_offset <= left_q ? ahead_next_offset : next_offset_in;
        cand_vx           <= vector_q[7:0];
        cand_vy           <= vector_q[14:8];
        cand_class        <= class_q;
        cand_penalty      <= penalty_q;
        cand_first        <= first_q;
        cand_last         <= last_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst && vector_loaded && left_q)
        assert ({ahead_prev_slot, ahead_prev_row, ahead_prev_offset, ahead_next_slot, ahead_next_row,
                 ahead_next_offset} == {prev_slot_in, prev_row_in, prev_offset_in, next_slot_in, next_row_in,
                                        next_offset_in})
          else $error("me_candidate: slot 4 addresses computed ahead differ from the winner's");
    end

    assign cand_valid = fetch_valid && (fetch_half == 2'd0);
  end

endmodule
