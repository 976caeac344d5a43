// Fetch and candidate loop latencies, measured on a bench case with all streams always valid and ready
// or, with +pause_seed=N, with seeded pauses of the sources' valid and of the sink's ready
`timescale 1ns/1ps

`ifndef ME_MATCH_PIXELS
`define ME_MATCH_PIXELS 32
`endif

module latency_probe;

  localparam int PIXEL_DEPTH  = 65536;
  localparam int VECTOR_DEPTH = 32768;
  localparam int BLOCK_DEPTH  = 8192;
  localparam int QUEUE_DEPTH  = 16;
  localparam int LATE_LIMIT   = 12;
  localparam int MATCH_PIXELS = `ME_MATCH_PIXELS;
  localparam int PARTS        = MATCH_PIXELS == 16 ? 4 : 2;
  localparam int PART_ROWS    = 8 / PARTS;

  string        case_folder;
  string        log_name;
  int           log_file;
  longint       cycle_limit;

  logic [519:0] prev_beats [PIXEL_DEPTH];
  logic [519:0] next_beats [PIXEL_DEPTH];
  logic [67:0]  vin_beats [VECTOR_DEPTH];
  logic [31:0]  counts [4];

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  int           prev_index = 0;
  int           next_index = 0;
  int           vin_index = 0;
  int           vout_beats = 0;
  wire          pix_prev_tready;
  wire          pix_next_tready;
  wire          vin_tready;
  wire  [63:0]  vout_tdata;
  wire          vout_tvalid;
  wire          vout_tlast;
  wire          vout_tuser;
  wire  [15:0]  scan_out;

  logic         prev_valid;
  logic         next_valid;
  logic         vin_valid;
  logic [519:0] prev_beat;
  logic [519:0] next_beat;
  logic [67:0]  vin_beat;

  // Pauses of pix_prev, pix_next, vin and vout, in that order
  localparam int PAUSE_STREAMS = 4;
  localparam int VOUT_STREAM   = 3;
  localparam string PAUSE_NAMES [PAUSE_STREAMS] = '{"pix_prev", "pix_next", "vin", "vout"};

  logic [PAUSE_STREAMS-1:0] paused = '0;
  logic                     vout_ready;

  assign vout_ready = !paused[VOUT_STREAM];

  assign prev_valid = rst_n && (prev_index < int'(counts[0])) && !paused[0];
  assign next_valid = rst_n && (next_index < int'(counts[1])) && !paused[1];
  assign vin_valid  = rst_n && (vin_index < int'(counts[2])) && !paused[2];
  assign prev_beat  = prev_beats[prev_index % PIXEL_DEPTH];
  assign next_beat  = next_beats[next_index % PIXEL_DEPTH];
  assign vin_beat   = vin_beats[vin_index % VECTOR_DEPTH];

  echidna_me dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_prev_tdata  (prev_beat[511:0]),
    .pix_prev_tvalid (prev_valid),
    .pix_prev_tlast  (prev_beat[512]),
    .pix_prev_tuser  (prev_beat[513]),
    .pix_prev_tready (pix_prev_tready),
    .pix_next_tdata  (next_beat[511:0]),
    .pix_next_tvalid (next_valid),
    .pix_next_tlast  (next_beat[512]),
    .pix_next_tuser  (next_beat[513]),
    .pix_next_tready (pix_next_tready),
    .vin_tdata       (vin_beat[63:0]),
    .vin_tvalid      (vin_valid),
    .vin_tlast       (vin_beat[64]),
    .vin_tuser       (vin_beat[65]),
    .vin_tready      (vin_tready),
    .vout_tdata      (vout_tdata),
    .vout_tvalid     (vout_tvalid),
    .vout_tlast      (vout_tlast),
    .vout_tuser      (vout_tuser),
    .vout_tready     (vout_ready),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // Clock and edge count
  longint edge_count = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Sources and sink
  always @(posedge clk) begin
    if (prev_valid && pix_prev_tready)
      prev_index <= prev_index + 1;
    if (next_valid && pix_next_tready)
      next_index <= next_index + 1;
    if (vin_valid && vin_tready)
      vin_index <= vin_index + 1;
    if (vout_tvalid && vout_ready)
      vout_beats <= vout_beats + 1;
  end

  // Seeded pauses
  // Each stream runs for 5 to 44 block periods and then pauses for 3 to 52, counted in blocks so that
  // both sizes see the same pauses. vin pauses for 30 to 79, since the vector input runs up to a row
  // of blocks ahead. A source starts a pause only between beats, so a beat once offered stays valid
  // until it is taken.
  localparam int BLOCK_CYCLES   = 640 / MATCH_PIXELS;
  localparam int VIN_STREAM     = 2;
  localparam int RUN_MIN        = 5 * BLOCK_CYCLES;
  localparam int RUN_SPAN       = 40 * BLOCK_CYCLES;
  localparam int PAUSE_MIN      = 3 * BLOCK_CYCLES;
  localparam int PAUSE_SPAN     = 50 * BLOCK_CYCLES;
  localparam int VIN_PAUSE_MIN  = 30 * BLOCK_CYCLES;
  localparam int VIN_PAUSE_SPAN = 50 * BLOCK_CYCLES;

  int unsigned pause_seed = 0;
  int unsigned pause_random [PAUSE_STREAMS];
  int          run_left [PAUSE_STREAMS];
  int          pause_left [PAUSE_STREAMS];
  int          pause_count [PAUSE_STREAMS];
  longint      pause_cycles [PAUSE_STREAMS];
  logic [2:0]  source_busy;

  function automatic int unsigned next_random(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  assign source_busy = {vin_valid && !vin_tready, next_valid && !pix_next_tready, prev_valid && !pix_prev_tready};

  initial begin
    if (!$value$plusargs("pause_seed=%d", pause_seed))
      pause_seed = 0;
    for (int s = 0; s < PAUSE_STREAMS; s++) begin
      pause_random[s] = next_random((32'h9E37_79B9 * (pause_seed + 1)) ^ (32'h7F4A_7C15 * (s + 1)) | 1);
      run_left[s] = RUN_MIN + pause_random[s] % RUN_SPAN;
      pause_left[s] = 0;
      pause_count[s] = 0;
      pause_cycles[s] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && pause_seed != 0)
      for (int s = 0; s < PAUSE_STREAMS; s++) begin
        if (paused[s]) begin
          pause_cycles[s]++;
          pause_left[s]--;
          if (pause_left[s] == 0) begin
            paused[s] <= 1'b0;
            pause_random[s] = next_random(pause_random[s]);
            run_left[s] = RUN_MIN + pause_random[s] % RUN_SPAN;
          end
        end else if (run_left[s] > 0) begin
          run_left[s]--;
        end else if (s == VOUT_STREAM || !source_busy[s]) begin
          pause_random[s] = next_random(pause_random[s]);
          pause_left[s] = s == VIN_STREAM ? VIN_PAUSE_MIN + pause_random[s] % VIN_PAUSE_SPAN
                                          : PAUSE_MIN + pause_random[s] % PAUSE_SPAN;
          pause_count[s]++;
          paused[s] <= 1'b1;
        end
      end
  end

  // Candidate loads
  // Registers are sampled at the falling edge, so a value seen there was loaded at edge edge_count.
  logic candidate_loaded;

  assign candidate_loaded = dut.u_candidate.fetch_valid && dut.u_candidate.fetch_half == 0;

  // Fetch latency per frame, bank and part
  // At each load, every bank's word for the candidate is taken from its macro model, and the edges at
  // which the bank's row then appears at the crossbar output of its part (half or quarter) are
  // collected. A read whose row appears at more than one edge (a neighbouring candidate fetched the
  // same pixels) is counted apart as ambiguous.
  int fetch_histogram [2][8][PARTS][LATE_LIMIT + 1];
  int fetch_ambiguous [2][8];
  int fetch_ambiguous_with_four [2][8];
  int fetch_missing [2][8];

  `define FETCH_PROBE(FRAME, WINDOW, CROSSBAR, ROW, SLOT, OFFSET)                                   \
    for (genvar b = 0; b < 8; b++) begin : g_probe_``WINDOW``                                      \
      longint      queue_edge [QUEUE_DEPTH];                                                       \
      int          queue_part [QUEUE_DEPTH];                                                       \
      int          queue_row [QUEUE_DEPTH];                                                        \
      logic [63:0] queue_pixels [QUEUE_DEPTH];                                                     \
      logic [LATE_LIMIT:0] queue_seen [QUEUE_DEPTH];                                               \
      int          queue_count = 0;                                                                \
      always @(negedge clk) begin                                                                  \
        logic [2:0]   distance;                                                                    \
        logic [5:0]   row;                                                                         \
        logic [7:0]   address;                                                                     \
        logic [127:0] word;                                                                        \
        longint       latency;                                                                     \
        for (int e = 0; e < queue_count; e++) begin                                                \
          latency = edge_count - queue_edge[e] - longint'(queue_part[e]);                          \
          if (latency >= 0 && latency <= LATE_LIMIT && dut.CROSSBAR.match_valid                    \
              && int'(dut.CROSSBAR.match_half) == queue_part[e]                                    \
              && dut.CROSSBAR.match_rows[64 * queue_row[e] +: 64] == queue_pixels[e])              \
            queue_seen[e][latency] = 1'b1;                                                         \
        end                                                                                        \
        if (queue_count > 0                                                                        \
            && edge_count - queue_edge[0] - longint'(queue_part[0]) >= LATE_LIMIT) begin           \
          if (queue_seen[0] == '0)                                                                 \
            fetch_missing[FRAME][b]++;                                                             \
          else if ($onehot(queue_seen[0]))                                                         \
            fetch_histogram[FRAME][b][queue_part[0]][$clog2(queue_seen[0])]++;                     \
          else begin                                                                               \
            fetch_ambiguous[FRAME][b]++;                                                           \
            if (queue_seen[0][4])                                                                  \
              fetch_ambiguous_with_four[FRAME][b]++;                                               \
          end                                                                                      \
          for (int e = 1; e < QUEUE_DEPTH; e++) begin                                              \
            queue_edge[e - 1] = queue_edge[e];                                                     \
            queue_part[e - 1] = queue_part[e];                                                     \
            queue_row[e - 1] = queue_row[e];                                                       \
            queue_pixels[e - 1] = queue_pixels[e];                                                 \
            queue_seen[e - 1] = queue_seen[e];                                                     \
          end                                                                                      \
          queue_count--;                                                                           \
        end                                                                                        \
        if (rst_n && candidate_loaded) begin                                                       \
          distance = 3'(b) - dut.u_candidate.ROW[2:0];                                             \
          row = dut.u_candidate.ROW + {3'd0, distance};                                            \
          address = {5'd0, row[5:3]} * 8'd28 + {3'd0, dut.u_candidate.SLOT};                       \
          word = dut.WINDOW.g_bank[b].u_bank.u_macro.mem[address];                                 \
          if (queue_count == QUEUE_DEPTH) begin                                                    \
            $display("latency_probe: read queue of bank %0d overflows", b);                        \
            $fatal(1);                                                                             \
          end                                                                                      \
          queue_edge[queue_count] = edge_count;                                                    \
          queue_part[queue_count] = int'(distance) / PART_ROWS;                                    \
          queue_row[queue_count] = int'(distance) % PART_ROWS;                                     \
          queue_pixels[queue_count] = word[8 * dut.u_candidate.OFFSET +: 64];                      \
          queue_seen[queue_count] = '0;                                                            \
          queue_count++;                                                                           \
        end                                                                                        \
      end                                                                                          \
    end

  `FETCH_PROBE(0, u_window_prev, u_crossbar_prev, prev_fetch_row, prev_fetch_slot, prev_fetch_offset)
  `FETCH_PROBE(1, u_window_next, u_crossbar_next, next_fetch_row, next_fetch_slot, next_fetch_offset)

  // Candidate loop: slot edges and winners per block, in search order
  int          block_count = 0;
  int          winner_count = 0;
  int          slot = 0;
  int          picture_count = 0;
  int          picture_first [256];
  int          picture_width [256];
  int          slot_errors = 0;
  longint      slot_edge [BLOCK_DEPTH][10];
  logic [14:0] slot4_vector [BLOCK_DEPTH];
  longint      winner_edge [BLOCK_DEPTH];
  logic [14:0] winner_vector [BLOCK_DEPTH];
  logic [27:0] slot4_address [BLOCK_DEPTH];
  longint      ready_edge [BLOCK_DEPTH];
  logic [27:0] ready_address [BLOCK_DEPTH];
  logic        ready_from_last [BLOCK_DEPTH];
  logic [27:0] vector_address [BLOCK_DEPTH];

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.start_picture) begin
        picture_first[picture_count] = block_count;
        picture_width[picture_count] = int'(dut.pic_width);
        picture_count++;
      end
      if (candidate_loaded) begin
        if (dut.u_candidate.cand_first) begin
          block_count++;
          slot = 0;
        end else begin
          slot++;
        end
        if (slot > 9 || block_count == 0 || (dut.u_candidate.cand_last != (slot == 9))) begin
          slot_errors++;
        end else begin
          slot_edge[block_count - 1][slot] = edge_count;
          if (slot == 4) begin
            slot4_vector[block_count - 1] = {dut.u_candidate.cand_vy, dut.u_candidate.cand_vx};
            slot4_address[block_count - 1] = {dut.u_candidate.prev_fetch_slot, dut.u_candidate.prev_fetch_row,
                                              dut.u_candidate.prev_fetch_offset, dut.u_candidate.next_fetch_slot,
                                              dut.u_candidate.next_fetch_row, dut.u_candidate.next_fetch_offset};
          end
        end
      end
      if (dut.u_match.win_valid) begin
        winner_edge[winner_count] = edge_count;
        winner_vector[winner_count] = dut.u_match.win_word[14:0];
        winner_count++;
      end
    end
  end

  // Slot-4 addresses computed ahead, at 16 pixels a cycle
  // They load once per block, after its slot 0, and its slot 4 takes them in place of the addresses
  // placed from its vector in the usual way, which are kept to compare. A load seen at a falling
  // edge happens at the next edge, and the registers show the value one falling edge later.
  if (MATCH_PIXELS == 16) begin : g_ahead_probe
    bit ahead_loaded = 1'b0;
    int ahead_block;

    always @(negedge clk) begin
      if (ahead_loaded) begin
        ready_address[ahead_block] = {dut.u_candidate.g_ahead.ahead_prev_slot, dut.u_candidate.g_ahead.ahead_prev_row,
                                      dut.u_candidate.g_ahead.ahead_prev_offset, dut.u_candidate.g_ahead.ahead_next_slot,
                                      dut.u_candidate.g_ahead.ahead_next_row, dut.u_candidate.g_ahead.ahead_next_offset};
        ahead_loaded = 1'b0;
      end
      if (rst_n && dut.u_candidate.vector_loaded && dut.u_candidate.g_ahead.left_q && block_count > 0)
        vector_address[block_count - 1] = {dut.u_candidate.prev_slot_in, dut.u_candidate.prev_row_in,
                                           dut.u_candidate.prev_offset_in, dut.u_candidate.next_slot_in,
                                           dut.u_candidate.next_row_in, dut.u_candidate.next_offset_in};
      if (rst_n && dut.u_candidate.g_ahead.ahead_load && block_count > 0) begin
        ahead_block = block_count - 1;
        ready_edge[ahead_block] = edge_count + 1;
        ready_from_last[ahead_block] = dut.u_candidate.g_ahead.pick_last;
        ahead_loaded = 1'b1;
      end
    end
  end

  // Left-candidate register
  // It takes each block's winner one edge after the winner register, and a block issued late takes
  // its slot-4 vector from it. Indexed by winner, in search order.
  int          left_count = 0;
  bit          left_loaded = 1'b0;
  longint      left_edge [BLOCK_DEPTH];
  logic [14:0] left_value [BLOCK_DEPTH];

  always @(negedge clk) begin
    if (left_loaded) begin
      if (left_count < BLOCK_DEPTH) begin
        left_edge[left_count] = edge_count;
        left_value[left_count] = dut.u_candidate.left_vector;
      end
      left_count++;
      left_loaded = 1'b0;
    end
    if (rst_n && dut.u_candidate.win_valid)
      left_loaded = 1'b1;
  end

  // Issue hold-ups
  // A cycle in which the sequencer could issue the next block but does not is counted against the
  // block that issues next. It is also counted against a stream when that stream is paused while
  // the sequencer waits on what the stream supplies: previous-field rows to commit the block (vin),
  // window strips (pix_prev, pix_next) or an output credit (vout).
  int issue_count = 0;
  int hold_cycles = 0;
  int hold_by [PAUSE_STREAMS] = '{default: 0};
  int block_hold [BLOCK_DEPTH];
  int block_hold_by [BLOCK_DEPTH][PAUSE_STREAMS];

  always @(negedge clk) begin
    if (rst_n) begin
      if (dut.u_sequencer.issue_now) begin
        if (issue_count < BLOCK_DEPTH) begin
          block_hold[issue_count] = hold_cycles;
          block_hold_by[issue_count] = hold_by;
        end
        issue_count++;
        hold_cycles = 0;
        hold_by = '{default: 0};
      end else if (!dut.u_sequencer.searching || dut.u_sequencer.block_cycle[BLOCK_CYCLES - 1]) begin
        hold_cycles++;
        if (paused[0] && dut.u_sequencer.next_pending
            && !(dut.u_sequencer.prev_strips_written > dut.u_sequencer.next_need))
          hold_by[0]++;
        if (paused[1] && dut.u_sequencer.next_pending
            && !(dut.u_sequencer.next_strips_written > dut.u_sequencer.next_need))
          hold_by[1]++;
        if (paused[2] && !dut.u_sequencer.next_pending && !dut.u_sequencer.rows_ready)
          hold_by[2]++;
        if (paused[VOUT_STREAM] && dut.u_sequencer.credits == 3'd0)
          hold_by[VOUT_STREAM]++;
      end
    end
  end

  // Run
  initial begin
    if (MATCH_PIXELS != 16 && MATCH_PIXELS != 32) begin
      $display("latency_probe: ME_MATCH_PIXELS is %0d, not 16 or 32", MATCH_PIXELS);
      $fatal(1);
    end
    if (!$value$plusargs("case=%s", case_folder)) begin
      $display("latency_probe: +case=FOLDER is required");
      $fatal(1);
    end
    if (!$value$plusargs("log=%s", log_name))
      log_name = "latency.log";
    $readmemh({case_folder, "/counts.hex"}, counts);
    $readmemh({case_folder, "/pix_prev.hex"}, prev_beats);
    $readmemh({case_folder, "/pix_next.hex"}, next_beats);
    $readmemh({case_folder, "/vin.hex"}, vin_beats);
    if (counts[0] > PIXEL_DEPTH || counts[1] > PIXEL_DEPTH || counts[2] > VECTOR_DEPTH) begin
      $display("latency_probe: case %s is larger than the probe's buffers", case_folder);
      $fatal(1);
    end
    cycle_limit = 200000 + 40 * longint'(counts[0]);

    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    while (vout_beats < int'(counts[3]) && edge_count < cycle_limit)
      @(posedge clk);
    repeat (20) @(posedge clk);
    @(negedge clk);

    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $display("latency_probe: cannot open %s", log_name);
      $fatal(1);
    end
    $fdisplay(log_file, "case %s", case_folder);
    $fdisplay(log_file, "match_pixels %0d", MATCH_PIXELS);
    $fdisplay(log_file, "run vout %0d of %0d edges %0d", vout_beats, counts[3], edge_count);
    $fdisplay(log_file, "slot_errors %0d", slot_errors);
    for (int frame = 0; frame < 2; frame++)
      for (int b = 0; b < 8; b++) begin
        for (int part = 0; part < PARTS; part++)
          for (int latency = 0; latency <= LATE_LIMIT; latency++)
            if (fetch_histogram[frame][b][part][latency] != 0)
              $fdisplay(log_file, "fetch %s %0d part %0d latency %0d reads %0d", frame == 0 ? "prev" : "next", b,
                        part, latency, fetch_histogram[frame][b][part][latency]);
        $fdisplay(log_file, "fetch %s %0d ambiguous %0d with_four %0d missing %0d", frame == 0 ? "prev" : "next",
                  b, fetch_ambiguous[frame][b], fetch_ambiguous_with_four[frame][b], fetch_missing[frame][b]);
      end
    for (int picture = 0; picture < picture_count; picture++)
      $fdisplay(log_file, "picture %0d first %0d width %0d", picture, picture_first[picture],
                picture_width[picture]);
    for (int block = 0; block < block_count && block < BLOCK_DEPTH; block++) begin
      $fwrite(log_file, "block %0d slots", block);
      for (int s = 0; s < 10; s++)
        $fwrite(log_file, " %0d", slot_edge[block][s]);
      $fwrite(log_file, " slot4 %h winner %0d %h", slot4_vector[block],
              block < winner_count ? winner_edge[block] : -1,
              block < winner_count ? winner_vector[block] : 15'h0);
      if (MATCH_PIXELS == 16)
        $fwrite(log_file, " ready %0d %h address %h placed %h slot9 %0d", ready_edge[block], ready_address[block],
                slot4_address[block], vector_address[block], ready_from_last[block]);
      $fdisplay(log_file);
    end
    $fdisplay(log_file, "pause_seed %0d", pause_seed);
    for (int s = 0; s < PAUSE_STREAMS; s++)
      $fdisplay(log_file, "pauses %s %0d cycles %0d", PAUSE_NAMES[s], pause_count[s], pause_cycles[s]);
    for (int block = 0; block < issue_count && block < BLOCK_DEPTH; block++)
      $fdisplay(log_file, "hold %0d cycles %0d pix_prev %0d pix_next %0d vin %0d vout %0d", block, block_hold[block],
                block_hold_by[block][0], block_hold_by[block][1], block_hold_by[block][2], block_hold_by[block][3]);
    for (int winner = 0; winner < left_count && winner < BLOCK_DEPTH; winner++)
      $fdisplay(log_file, "left %0d edge %0d vector %h", winner, left_edge[winner], left_value[winner]);
    $fdisplay(log_file, "issues %0d lefts %0d", issue_count, left_count);
    $fdisplay(log_file, "blocks %0d winners %0d", block_count, winner_count);
    $fclose(log_file);
    $display("latency_probe: %0d blocks, log in %s", block_count, log_name);
    $finish;
  end

endmodule
