// Block sequencer: reset pin register, picture start, scan order and the 20-cycle block period.
// A picture starts once its configuration is accepted and both pixel streams hold its number.
// Each block is first committed, which reads its candidate vectors from the vector store
// (gather), and then issued for its 20-cycle search. A block is committed while the previous one
// is searched, so consecutive blocks issue back to back whenever strips and output space allow.
// A block takes 20 cycles at 32 pixels a cycle and 40 at 16.
module me_sequencer #(
  parameter int MATCH_PIXELS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  output logic        rst,

  // configuration
  input  logic [9:0]  pic_width,
  input  logic [9:0]  pic_height,
  input  logic [7:0]  pic_number,
  input  logic        config_accept,
  output logic        config_drop,

  // pixel streams
  input  logic        prev_held_valid,
  input  logic [7:0]  prev_held_number,
  input  logic        next_held_valid,
  input  logic [7:0]  next_held_number,
  output logic        start_picture,
  output logic        prev_skip_picture,
  output logic        next_skip_picture,
  output logic [17:0] strip_limit,
  input  logic [17:0] prev_strips_written,
  input  logic [17:0] next_strips_written,

  // previous-field rows
  input  logic [9:0]  rows_done,
  output logic [9:0]  row_limit,

  // output space
  input  logic        beat_accepted,

  // block being gathered
  output logic        gather_start,
  output logic [8:0]  gather_x,
  output logic [1:0]  gather_row_macro,
  output logic [2:0]  gather_left_reach,
  output logic [2:0]  gather_right_reach,
  output logic [2:0]  gather_up_reach,
  output logic [2:0]  gather_down_reach,
  output logic        gather_upper_bypass,

  // block being searched
  output logic [640/MATCH_PIXELS-1:0] block_cycle
);

  localparam int BLOCK_CYCLES = 640 / MATCH_PIXELS;

  localparam logic [1:0] PictureIdle  = 2'd0;
  localparam logic [1:0] PictureMatch = 2'd1;
  localparam logic [1:0] PictureRun   = 2'd2;

  localparam logic [2:0] OutputCredits = 3'd4;
  localparam logic [17:0] RingSlots = 18'd28;

  // Reset pin register
  logic rst_pin_q;

  always_ff @(posedge clk)
    rst_pin_q <= rst_n;

  assign rst = !rst_pin_q;

  // Picture state
  logic [1:0] picture_state;
  logic       prev_skip_pending;
  logic       next_skip_pending;
  logic [1:0] settle;

  logic [7:0] prev_distance;
  logic [7:0] next_distance;
  logic       prev_usable;
  logic       next_usable;
  logic       prev_ahead;
  logic       next_ahead;
  logic       prev_behind;
  logic       next_behind;
  logic       prev_in_step;
  logic       next_in_step;
  logic       matching;
  logic       drop_now;
  logic       start_now;

  // Distance m - n of a held number m from the configured n; 128 counts as behind
  assign prev_distance = prev_held_number - pic_number;
  assign next_distance = next_held_number - pic_number;
  assign prev_usable   = prev_held_valid && !prev_skip_pending;
  assign next_usable   = next_held_valid && !next_skip_pending;
  assign prev_ahead    = prev_usable && !prev_distance[7] && (prev_distance != 8'd0);
  assign next_ahead    = next_usable && !next_distance[7] && (next_distance != 8'd0);
  assign prev_behind   = prev_usable && prev_distance[7];
  assign next_behind   = next_usable && next_distance[7];
  assign prev_in_step  = prev_usable && (prev_distance == 8'd0);
  assign next_in_step  = next_usable && (next_distance == 8'd0);

  assign matching  = (picture_state == PictureMatch);
  assign drop_now  = matching && (prev_ahead || next_ahead);
  assign start_now = matching && !drop_now && prev_in_step && next_in_step;

  // Commit counters
  logic [8:0]  commit_x;
  logic [8:0]  commit_y;
  logic [8:0]  commit_x_left;
  logic [8:0]  commit_y_left;
  logic [1:0]  commit_row_macro;
  logic [17:0] commit_strip;
  logic        all_committed;
  logic        commit_now;
  logic        rows_ready;
  logic [9:0]  rows_needed;

  // Next block (committed, gathered or waiting to issue)
  logic        next_pending;
  logic        next_ready;
  logic [3:0]  gather_stage;
  logic [8:0]  gather_y;
  logic [17:0] next_need;
  logic [17:0] next_lowest;
  logic        strips_ready;

  // Current block
  logic        searching;
  logic [17:0] current_lowest;
  logic [2:0]  credits;
  logic        issue_now;

  // Reach of a block, saturated where the fetch range ends
  function automatic logic [2:0] reach(input logic [8:0] count, input logic [2:0] limit);
    reach = (count > {6'd0, limit}) ? limit : count[2:0];
  endfunction

  // Commits wait three cycles after a start, because rows_done and the windows' strip counts still
  // hold the previous picture's values until the start pulse has reached vin and the windows.
  assign rows_needed = {1'b0, commit_y} + 10'd2;
  assign rows_ready  = (rows_done >= rows_needed) || (rows_done == pic_height);
  assign commit_now  = (picture_state == PictureRun) && (settle == 2'd0) && !all_committed
                    && !next_pending && rows_ready;

  assign issue_now = next_ready && strips_ready && (credits != 3'd0)
                  && (!searching || block_cycle[BLOCK_CYCLES-1]);

  // Picture control
  always_ff @(posedge clk) begin
    if (rst) begin
      picture_state     <= PictureIdle;
      prev_skip_pending <= 1'b0;
      next_skip_pending <= 1'b0;
      config_drop       <= 1'b0;
      start_picture     <= 1'b0;
      prev_skip_picture <= 1'b0;
      next_skip_picture <= 1'b0;
      settle            <= 2'd0;
    end else begin
      config_drop       <= drop_now;
      start_picture     <= start_now;
      prev_skip_picture <= matching && !drop_now && prev_behind;
      next_skip_picture <= matching && !drop_now && next_behind;

      // A skipped stream counts again once its held beat has gone
      if (matching && !drop_now && prev_behind)
        prev_skip_pending <= 1'b1;
      else if (!prev_held_valid)
        prev_skip_pending <= 1'b0;
      if (matching && !drop_now && next_behind)
        next_skip_pending <= 1'b1;
      else if (!next_held_valid)
        next_skip_pending <= 1'b0;

      if (settle != 2'd0)
        settle <= settle - 2'd1;

      case (picture_state)
        PictureIdle:
          if (config_accept)
            picture_state <= PictureMatch;
        PictureMatch:
          if (drop_now)
            picture_state <= PictureIdle;
          else if (start_now) begin
            picture_state <= PictureRun;
            settle        <= 2'd3;
          end
        default:
          if (commit_now && (commit_x_left == 9'd0) && (commit_y_left == 9'd0))
            picture_state <= PictureIdle;
      endcase
    end
  end

  // Scan order
  always_ff @(posedge clk) begin
    if (rst) begin
      all_committed <= 1'b1;
    end else if (start_now) begin
      all_committed <= 1'b0;
    end else if (commit_now && (commit_x_left == 9'd0) && (commit_y_left == 9'd0)) begin
      all_committed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_now) begin
      commit_x         <= 9'd0;
      commit_y         <= 9'd0;
      commit_x_left    <= pic_width[8:0] - 9'd1;
      commit_y_left    <= pic_height[8:0] - 9'd1;
      commit_row_macro <= 2'd0;
      commit_strip     <= 18'd0;
    end else if (commit_now) begin
      commit_strip <= commit_strip + 18'd1;
      if (commit_x_left == 9'd0) begin
        commit_x         <= 9'd0;
        commit_x_left    <= pic_width[8:0] - 9'd1;
        commit_y         <= commit_y + 9'd1;
        commit_y_left    <= commit_y_left - 9'd1;
        commit_row_macro <= (commit_row_macro == 2'd2) ? 2'd0 : commit_row_macro + 2'd1;
      end else begin
        commit_x      <= commit_x + 9'd1;
        commit_x_left <= commit_x_left - 9'd1;
      end
    end
  end

  // Commit and gather
  always_ff @(posedge clk) begin
    if (rst) begin
      gather_stage <= 4'd0;
    end else begin
      gather_stage <= {gather_stage[2:0], commit_now};
    end
  end

  assign gather_start = gather_stage[0];

  always_ff @(posedge clk) begin
    if (commit_now) begin
      gather_x            <= commit_x;
      gather_y            <= commit_y;
      gather_row_macro    <= commit_row_macro;
      gather_left_reach   <= reach(commit_x, 3'd7);
      gather_right_reach  <= reach(commit_x_left, 3'd7);
      gather_up_reach     <= reach(commit_y, 3'd4);
      gather_down_reach   <= reach(commit_y_left, 3'd4);
      gather_upper_bypass <= (pic_width == 10'd2) && (commit_y != 9'd0) && (commit_x == 9'd0);
      next_need           <= commit_strip + {15'd0, reach(commit_x_left, 3'd6)};
      next_lowest         <= commit_strip - {15'd0, reach(commit_x, 3'd6)};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_pending <= 1'b0;
      next_ready   <= 1'b0;
    end else if (issue_now) begin
      next_pending <= 1'b0;
      next_ready   <= 1'b0;
    end else begin
      if (commit_now)
        next_pending <= 1'b1;
      if (gather_stage[3])
        next_ready <= 1'b1;
    end
  end

  // Strips in both windows; the need is fixed while its block waits
  always_ff @(posedge clk)
    strips_ready <= (prev_strips_written > next_need) && (next_strips_written > next_need);

  // Previous-field rows below this limit may be written
  assign row_limit = {1'b0, ((next_pending && !next_ready) ? gather_y : commit_y)} + 10'd3;

  // Block period
  always_ff @(posedge clk) begin
    if (rst) begin
      searching   <= 1'b0;
      block_cycle <= '0;
    end else if (issue_now) begin
      searching   <= 1'b1;
      block_cycle <= BLOCK_CYCLES'(1);
    end else if (block_cycle[BLOCK_CYCLES-1]) begin
      searching   <= 1'b0;
      block_cycle <= '0;
    end else begin
      block_cycle <= {block_cycle[BLOCK_CYCLES-2:0], 1'b0};
    end
  end

  always_ff @(posedge clk)
    if (issue_now)
      current_lowest <= next_lowest;

  // Output credits: one per block in the output buffer or still in the pipeline
  always_ff @(posedge clk) begin
    if (rst)
      credits <= OutputCredits;
    else
      credits <= credits - {2'd0, issue_now} + {beat_accepted, 1'b0};
  end

  // Refill write limit. It follows the current block only from its cycle 4, once the reads of
  // the previous block have left the banks; at a row change the limit jumps by seven strips.
  always_ff @(posedge clk) begin
    if (rst)
      strip_limit <= 18'd0;
    else if (start_now)
      strip_limit <= RingSlots;
    else if (block_cycle[4])
      strip_limit <= current_lowest + RingSlots;
  end

endmodule
