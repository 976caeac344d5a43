// Search window of one frame: eight row-interleaved 256x128 banks.
// Every cycle each bank either serves the fetch address register (reads win) or writes the head of
// its two-entry staging buffer, through one set of repeat registers in front of the macro. Refill beats
// enter the staging of their lane (banks 0-3 or 4-7) when all four banks of the lane have room, and a
// strip counts as written once each bank has passed its last word of that strip to the macro.
// A candidate is read in two halves of four rows at 32 pixels a cycle and in four quarters of two
// rows at 16, each bank once per candidate.
module me_window #(
  parameter int MATCH_PIXELS = 32,
  localparam int PART_BITS = (MATCH_PIXELS == 16) ? 2 : 1
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  input  logic          beat_valid,
  output logic          beat_ready,
  input  logic [511:0]  beat_data,
  input  logic          beat_odd,
  input  logic [7:0]    beat_addr,
  input  logic          beat_strip_end,

  input  logic          start_picture,
  output logic [17:0]   strips_written,

  input  logic          fetch_valid,
  input  logic [PART_BITS-1:0] fetch_half,
  input  logic [4:0]    fetch_slot,
  input  logic [5:0]    fetch_row,
  input  logic [2:0]    fetch_offset,

  output logic [1023:0] bank_rdata,
  output logic          read_valid,
  output logic [PART_BITS-1:0] read_half,
  output logic [2:0]    read_rotate,
  output logic [2:0]    read_offset
);

  // Staging, shared by the four banks of a lane
  logic [3:0][511:0] stage_data;
  logic [3:0][7:0]   stage_addr;
  logic [3:0]        stage_end;
  logic [1:0]   write_pointer;
  logic [1:0]   lane_room;
  logic [1:0]   lane_push;

  logic [1:0]   count [8];
  logic [7:0]   read_pointer;
  logic [7:0]   bank_read;
  logic [7:0]   bank_pop;
  logic [7:0]   bank_end;

  assign lane_room[0] = ~count[0][1] & ~count[1][1] & ~count[2][1] & ~count[3][1];
  assign lane_room[1] = ~count[4][1] & ~count[5][1] & ~count[6][1] & ~count[7][1];
  assign beat_ready = beat_odd ? lane_room[1] : lane_room[0];
  assign lane_push[0] = beat_valid & beat_ready & ~beat_odd;
  assign lane_push[1] = beat_valid & beat_ready & beat_odd;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    for (genvar e = 0; e < 2; e++) begin : g_entry
      logic         entry_clk;
      logic [511:0] entry_data;
      logic [7:0]   entry_addr;
      logic         entry_end;

      me_clock_gate u_gate (
        .clk       (clk),
        .enable    (lane_push[lane] & (write_pointer[lane] == e[0])),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_data <= beat_data;
        entry_addr <= beat_addr;
        entry_end <= beat_strip_end;
      end

      assign stage_data[2 * lane + e] = entry_data;
      assign stage_addr[2 * lane + e] = entry_addr;
      assign stage_end[2 * lane + e] = entry_end;
    end

    always_ff @(posedge clk) begin
      if (rst)
        write_pointer[lane] <= 1'b0;
      else if (lane_push[lane])
        write_pointer[lane] <= ~write_pointer[lane];
    end
  end

  // Read decode for the fetch address register
  logic [2:0] row_phase;
  logic [2:0] row_block;
  logic [7:0] base_low;
  logic [7:0] base_high;

  // Banks below the row phase hold their row in the next row block of eight
  assign row_phase = fetch_row[2:0];
  assign row_block = fetch_row[5:3];
  assign base_low = {5'd0, row_block} * 8'd28 + {3'd0, fetch_slot};
  assign base_high = ({5'd0, row_block} + 8'd1) * 8'd28 + {3'd0, fetch_slot};

  // Banks and their repeat registers
  logic [7:0] bank_ce;
  logic [7:0] bank_we;
  logic [7:0] bank_addr [8];
  logic [7:0] write_select;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int LANE = b / 4;
    localparam int PART = b % 4;
    logic [7:0]   read_addr;
    logic [127:0] write_data;

    // Bank b holds row w0 + ((b - w0) mod 8), which lies in half 1 when that distance is 4 or more,
    // and in quarter (distance div 2) at 16 pixels a cycle
    if (MATCH_PIXELS == 16) begin : g_quarter
      logic [1:0] quarter;

      assign quarter = 2'((3'(b) - row_phase) >> 1);
      assign bank_read[b] = fetch_valid & (quarter == fetch_half);
    end else begin : g_half
      logic read_upper;

      assign read_upper = ((3'(b) - row_phase) >= 3'd4);
      assign bank_read[b] = fetch_valid & (read_upper == fetch_half);
    end
    if (b == 7) begin : g_last
      assign read_addr = base_low;
    end else begin : g_other
      assign read_addr = (3'(b) < row_phase) ? base_high : base_low;
    end
    assign bank_pop[b] = (count[b] != 2'd0) & ~bank_read[b];
    assign bank_end[b] = bank_pop[b] & stage_end[2 * LANE + read_pointer[b]];

    always_ff @(posedge clk) begin
      if (rst) begin
        count[b] <= 2'd0;
        read_pointer[b] <= 1'b0;
      end else begin
        if (lane_push[LANE] & ~bank_pop[b])
          count[b] <= count[b] + 2'd1;
        else if (bank_pop[b] & ~lane_push[LANE])
          count[b] <= count[b] - 2'd1;
        if (bank_pop[b])
          read_pointer[b] <= ~read_pointer[b];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else begin
        bank_ce[b] <= bank_read[b] | bank_pop[b];
        bank_we[b] <= bank_pop[b];
      end
    end

    always_ff @(posedge clk) begin
      bank_addr[b] <= bank_read[b] ? read_addr : stage_addr[2 * LANE + read_pointer[b]];
      write_select[b] <= read_pointer[b];
    end

    // The staged word stays in place until the macro has taken it: its entry is refilled two edges
    // after the pop at the earliest, which is the edge at which the macro captures it.
    assign write_data = stage_data[2 * LANE + write_select[b]][128 * PART +: 128];

    me_sram_256x128 u_bank (
      .clk   (clk),
      .scan_en (scan_en),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (write_data),
      .rdata (bank_rdata[128 * b +: 128])
    );
  end

  // Strip completion
  logic [7:0]  end_seen;
  logic [7:0]  end_seen_next;
  logic        strip_done;

  assign end_seen_next = end_seen | bank_end;
  assign strip_done = &end_seen;

  always_ff @(posedge clk) begin
    if (rst | start_picture) begin
      end_seen <= 8'd0;
      strips_written <= 18'd0;
    end else if (strip_done) begin
      end_seen <= bank_end;
      strips_written <= strips_written + 18'd1;
    end else begin
      end_seen <= end_seen_next;
    end
  end

  // Read info, aligned with the macro outputs
  logic       valid_1;
  logic [PART_BITS-1:0] half_1;
  logic [2:0] rotate_1;
  logic [2:0] offset_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      valid_1 <= fetch_valid;
      read_valid <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    half_1 <= fetch_half;
    rotate_1 <= row_phase + 3'({fetch_half, 2'b00} >> (PART_BITS - 1));
    offset_1 <= fetch_offset;
    read_half <= half_1;
    read_rotate <= rotate_1;
    read_offset <= offset_1;
  end

  // Interface checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      if (fetch_valid) begin
        assert (fetch_row >= 6'd8 && fetch_row <= 6'd56)
          else $error("me_window: fetch row %0d outside 8..56", fetch_row);
        assert (fetch_slot <= 5'd27)
          else $error("me_window: fetch slot %0d outside 0..27", fetch_slot);
      end
      assert ((end_seen & bank_end) == 8'd0 || strip_done)
        else $error("me_window: a bank finished two strips before the others finished one");
    end
  end

endmodule
