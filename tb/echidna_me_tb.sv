// Self-checking top-level testbench of echidna_me
`timescale 1ns/1ps

// The bench takes the RTL's define, so a build with the release 1.0 table (step 2) compares against
// that table's expected output.
`ifndef ME_VERTICAL_UPDATE_STEP
`define ME_VERTICAL_UPDATE_STEP 3
`endif

// The derivative (16 pixels per cycle) runs its own cases, at 40 cycles per block
`ifndef ME_MATCH_PIXELS
`define ME_MATCH_PIXELS 32
`endif

module echidna_me_tb;

  localparam int PIXEL_DEPTH     = 65536;
  localparam int VECTOR_DEPTH    = 32768;
  localparam int PICTURE_DEPTH   = 256;
  localparam int STREAMS         = 3;
  localparam int PREV            = 0;
  localparam int NEXT            = 1;
  localparam int VIN             = 2;
  localparam int INITIAL_RESET   = 8;
  localparam int REPORT_LIMIT    = 8;
  localparam int MISMATCH_LIMIT  = 64;
  localparam int IDLE_LIMIT      = 20000;
  localparam int TAIL_CYCLES     = 200;
  localparam int DESIGN_VERTICAL_STEP = 3;
  localparam int VERTICAL_UPDATE_STEP = `ME_VERTICAL_UPDATE_STEP;
  localparam int MATCH_PIXELS    = `ME_MATCH_PIXELS;
  localparam int BLOCK_CYCLES    = MATCH_PIXELS == 16 ? 40 : 20;

  // Run settings
  string       test_name;
  string       case_folder;
  string       vout_name;
  string       pictures_name;
  real         period_ns;
  int          seed;
  bit          random_stalls;
  bit          flood_pauses;
  bit          measure_throughput;
  bit          reset_in_picture;
  bit          reset_after_header;
  int          reset_beat;
  int          reset_delay;
  int          reset_length;
  bit          running;
  bit          streams_stop_early;
  int          gap_delay;

  // Case data
  logic [519:0] prev_beats [PIXEL_DEPTH];
  logic [519:0] next_beats [PIXEL_DEPTH];
  logic [67:0]  vin_beats [VECTOR_DEPTH];
  logic [67:0]  expected_beats [VECTOR_DEPTH];
  logic [31:0]  counts [4];
  logic [31:0]  pictures [PICTURE_DEPTH];
  int           beat_count [STREAMS];
  int           expected_count;
  int           picture_count;
  longint       cycle_limit;

  // Design ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [511:0] pix_prev_tdata;
  logic         pix_prev_tvalid;
  logic         pix_prev_tlast;
  logic         pix_prev_tuser;
  wire          pix_prev_tready;
  logic [511:0] pix_next_tdata;
  logic         pix_next_tvalid;
  logic         pix_next_tlast;
  logic         pix_next_tuser;
  wire          pix_next_tready;
  logic [63:0]  vin_tdata;
  logic         vin_tvalid;
  logic         vin_tlast;
  logic         vin_tuser;
  wire          vin_tready;
  wire  [63:0]  vout_tdata;
  wire          vout_tvalid;
  wire          vout_tlast;
  wire          vout_tuser;
  logic         vout_tready;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  echidna_me dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_prev_tdata  (pix_prev_tdata),
    .pix_prev_tvalid (pix_prev_tvalid),
    .pix_prev_tlast  (pix_prev_tlast),
    .pix_prev_tuser  (pix_prev_tuser),
    .pix_prev_tready (pix_prev_tready),
    .pix_next_tdata  (pix_next_tdata),
    .pix_next_tvalid (pix_next_tvalid),
    .pix_next_tlast  (pix_next_tlast),
    .pix_next_tuser  (pix_next_tuser),
    .pix_next_tready (pix_next_tready),
    .vin_tdata       (vin_tdata),
    .vin_tvalid      (vin_tvalid),
    .vin_tlast       (vin_tlast),
    .vin_tuser       (vin_tuser),
    .vin_tready      (vin_tready),
    .vout_tdata      (vout_tdata),
    .vout_tvalid     (vout_tvalid),
    .vout_tlast      (vout_tlast),
    .vout_tuser      (vout_tuser),
    .vout_tready     (vout_tready),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Sources and sink
  int          source_index [STREAMS];
  bit          source_valid [STREAMS];
  bit          source_transfer [STREAMS];
  int unsigned source_random [STREAMS];
  int unsigned source_percent [STREAMS];
  int          source_pause [STREAMS];
  int unsigned sink_random;
  int unsigned sink_percent;
  int          sink_pause;
  int          flood_left;
  int          flood_count;

  // Reset bookkeeping
  longint      edge_count;
  logic [2:0]  rst_history;
  int          reset_low_left;
  int          reset_starts;
  int          resets_acted;
  bit          reset_pending;
  longint      header_edge;

  // Gap resets: a pixel stream has reached a picture's first beat and vin not yet its configuration
  int          gap_resets;
  int          gap_after;
  logic [7:0]  gap_number;
  int          gap_header;
  longint      gap_first_edge;

  // Output bookkeeping
  int          expected_index;
  int          received;
  longint      first_out_edge;
  longint      last_out_edge;
  logic        last_valid;
  logic        last_ready;
  logic [65:0] last_beat;
  int          mismatches;
  int          errors;
  longint      idle_cycles;
  longint      tail_cycles;

  // Clock
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  function automatic int unsigned next_random(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Beat fields
  function automatic logic [519:0] beat_of(int stream, int index);
    case (stream)
      PREV: return prev_beats[index];
      NEXT: return next_beats[index];
      default: return {452'b0, vin_beats[index]};
    endcase
  endfunction

  function automatic logic beat_user(int stream, int index);
    logic [519:0] beat;
    beat = beat_of(stream, index);
    return stream == VIN ? beat[65] : beat[513];
  endfunction

  function automatic logic [7:0] picture_number(int stream, int index);
    logic [519:0] beat;
    beat = beat_of(stream, index);
    return stream == VIN ? beat[59:52] : beat[7:0];
  endfunction

  function automatic string stream_name(int stream);
    case (stream)
      PREV: return "pix_prev";
      NEXT: return "pix_next";
      default: return "vin";
    endcase
  endfunction

  function automatic string ready_name(int stream);
    return {stream_name(stream), "_tready"};
  endfunction

  function automatic bit picture_boundary(int index);
    if (index >= expected_count)
      return 1'b1;
    for (int entry = 0; entry < picture_count; entry++)
      if (int'(pictures[entry][23:0]) == index)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int next_user(int stream, int from);
    for (int index = from; index < beat_count[stream]; index++)
      if (beat_user(stream, index))
        return index;
    return -1;
  endfunction

  function automatic bit configuration_valid(int index);
    logic [67:0] header;
    logic [67:0] second;
    int          width;
    int          height;
    int          phase;
    if (index + 1 >= beat_count[VIN])
      return 1'b0;
    header = vin_beats[index];
    second = vin_beats[index + 1];
    width  = int'(header[51:42]);
    height = int'(header[41:32]);
    phase  = int'(header[5:4]);
    return header[63:60] == 4'h1 && !header[64] && width % 2 == 0 && width >= 2 && width <= 512
           && height >= 1 && height <= 511 && phase >= 1 && phase <= 3 && header[31:16] != 16'h0
           && second[64] && !second[65];
  endfunction

  // Error reporting
  task automatic report_error(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("ERROR edge %0d: %s", edge_count, text);
  endtask

  task automatic finish_run(string reason);
    bit pass;
    pass = 1'b1;
    if (reason != "") begin
      $display("ERROR edge %0d: %s", edge_count, reason);
      pass = 1'b0;
    end
    $display("vout beats received %0d, expected index %0d of %0d, mismatches %0d, protocol errors %0d, edges %0d",
             received, expected_index, expected_count, mismatches, errors, edge_count);
    $display("beats transferred: pix_prev %0d of %0d, pix_next %0d of %0d, vin %0d of %0d",
             source_index[PREV], beat_count[PREV], source_index[NEXT], beat_count[NEXT], source_index[VIN], beat_count[VIN]);
    if (flood_pauses)
      $display("floods (long vout_tready pauses with every source valid): %0d", flood_count);
    if (measure_throughput) begin
      longint span;
      longint intervals;
      span = last_out_edge - first_out_edge;
      intervals = longint'(received) - 1;
      if (expected_index < expected_count) begin
        $display("ERROR: the run ended before every vout beat arrived, so cycles_per_block is not measured");
        pass = 1'b0;
      end else if (intervals < 1) begin
        $display("ERROR: fewer than two vout beats, so cycles_per_block cannot be measured");
        pass = 1'b0;
      end else begin
        $display("FIGURE cycles_per_block %0.2f", real'(span) / (2.0 * real'(intervals)));
        if (span != 2 * BLOCK_CYCLES * intervals) begin
          $display("ERROR: the first and last vout beats lie %0d edges apart over %0d beat intervals, %0d away from %0d cycles per block",
                   span, intervals, span - 2 * BLOCK_CYCLES * intervals, BLOCK_CYCLES);
          pass = 1'b0;
        end
      end
    end

    // Every picture's last block needs the whole of its streams, so at the end only a held tuser
    // beat, on the port or in the input register, may stop a stream.
    if (reason == "" && expected_index >= expected_count && !streams_stop_early)
      for (int stream = 0; stream < STREAMS; stream++) begin
        int index;
        index = source_index[stream];
        if (index < beat_count[stream] && !beat_user(stream, index) && !(index > 0 && beat_user(stream, index - 1))) begin
          $display("ERROR: %s stopped at beat %0d of %0d, which is not held behind a tuser beat", stream_name(stream), index,
                   beat_count[stream]);
          pass = 1'b0;
        end
      end
    if (mismatches != 0 || errors != 0)
      pass = 1'b0;
    running = 1'b0;
    if (pass)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Case files
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_case(output string problem);
    string names [6];
    problem = "";

    // Expected files of the update table; a table whose pictures match the design's has no pictures file
    if (VERTICAL_UPDATE_STEP == DESIGN_VERTICAL_STEP) begin
      vout_name = "vout.hex";
      pictures_name = "pictures.hex";
    end else begin
      vout_name = $sformatf("vout_step%0d.hex", VERTICAL_UPDATE_STEP);
      pictures_name = $sformatf("pictures_step%0d.hex", VERTICAL_UPDATE_STEP);
      if (!file_exists({case_folder, "/", pictures_name}))
        pictures_name = "pictures.hex";
    end

    names = '{"pix_prev.hex", "pix_next.hex", "vin.hex", vout_name, "counts.hex", pictures_name};
    foreach (names[index])
      if (!file_exists({case_folder, "/", names[index]})) begin
        problem = {"missing case file ", case_folder, "/", names[index]};
        return;
      end

    // A top bit that no file line sets marks the entries past the end.
    for (int index = 0; index < PIXEL_DEPTH; index++) begin
      prev_beats[index] = {1'b1, 519'b0};
      next_beats[index] = {1'b1, 519'b0};
    end
    for (int index = 0; index < VECTOR_DEPTH; index++) begin
      vin_beats[index] = {1'b1, 67'b0};
      expected_beats[index] = {1'b1, 67'b0};
    end
    for (int index = 0; index < PICTURE_DEPTH; index++)
      pictures[index] = '1;
    for (int index = 0; index < 4; index++)
      counts[index] = '1;

    $readmemh({case_folder, "/counts.hex"}, counts);
    $readmemh({case_folder, "/pix_prev.hex"}, prev_beats);
    $readmemh({case_folder, "/pix_next.hex"}, next_beats);
    $readmemh({case_folder, "/vin.hex"}, vin_beats);
    $readmemh({case_folder, "/", vout_name}, expected_beats);
    $readmemh({case_folder, "/", pictures_name}, pictures);

    beat_count[PREV] = int'(counts[0]);
    beat_count[NEXT] = int'(counts[1]);
    beat_count[VIN]  = int'(counts[2]);
    expected_count   = int'(counts[3]);
    if (counts[0] > PIXEL_DEPTH || counts[1] > PIXEL_DEPTH || counts[2] > VECTOR_DEPTH || counts[3] > VECTOR_DEPTH) begin
      problem = "counts.hex is unreadable or a stream is longer than the bench holds";
      return;
    end
    for (int stream = 0; stream < STREAMS; stream++) begin
      logic [519:0] last;
      logic [519:0] past;
      int           depth;
      depth = stream == VIN ? VECTOR_DEPTH : PIXEL_DEPTH;
      last = beat_of(stream, beat_count[stream] - 1);
      past = beat_count[stream] < depth ? beat_of(stream, beat_count[stream]) : '0;
      if (beat_count[stream] > 0 && (stream == VIN ? last[67] : last[519])
          || beat_count[stream] < depth && !(stream == VIN ? past[67] : past[519])) begin
        problem = $sformatf("counts.hex gives %0d beats for stream %0d, which its file does not hold", beat_count[stream], stream);
        return;
      end
    end
    if (expected_count > 0 && expected_beats[expected_count - 1][67]
        || expected_count < VECTOR_DEPTH && !expected_beats[expected_count][67]) begin
      problem = $sformatf("counts.hex gives %0d vout beats, which %s does not hold", expected_count, vout_name);
      return;
    end

    picture_count = 0;
    while (picture_count < PICTURE_DEPTH && pictures[picture_count] != '1) begin
      int first;
      first = int'(pictures[picture_count][23:0]);
      if (first >= expected_count || !expected_beats[first][65]
          || picture_count > 0 && first <= int'(pictures[picture_count - 1][23:0])) begin
        problem = $sformatf("%s line %0d does not name the first beat of a picture in %s", pictures_name,
                            picture_count + 1, vout_name);
        return;
      end
      picture_count++;
    end
  endtask

  // Restart after a reset
  // Each stream is discarded up to its next tuser beat. The configuration and the two held picture
  // numbers are then compared: a pixel stream behind the configuration (by 1 to 128) skips a picture,
  // and a pixel stream ahead of it drops the configuration.
  task automatic plan_restart();
    int         position [STREAMS];
    logic [7:0] number;
    logic [7:0] held;
    bit         ahead;
    bit         found;
    int         entry;

    for (int stream = 0; stream < STREAMS; stream++)
      position[stream] = next_user(stream, source_index[stream]);
    found = 1'b0;
    while (!found && position[VIN] >= 0) begin
      if (!configuration_valid(position[VIN])) begin
        position[VIN] = next_user(VIN, position[VIN] + 1);
        continue;
      end
      number = picture_number(VIN, position[VIN]);
      ahead = 1'b0;
      for (int stream = PREV; stream <= NEXT; stream++) begin
        while (position[stream] >= 0 && 8'(number - picture_number(stream, position[stream])) inside {[8'd1 : 8'd128]})
          position[stream] = next_user(stream, position[stream] + 1);
        if (position[stream] < 0)
          break;
        held = picture_number(stream, position[stream]);
        if (held != number)
          ahead = 1'b1;
      end
      if (position[PREV] < 0 || position[NEXT] < 0)
        break;
      if (ahead)
        position[VIN] = next_user(VIN, position[VIN] + 1);
      else
        found = 1'b1;
    end

    $display("reset acts at edge %0d: transferred pix_prev %0d, pix_next %0d, vin %0d beats; %0d vout beats before it",
             edge_count, source_index[PREV], source_index[NEXT], source_index[VIN], received);
    if (!found) begin
      $display("no picture restarts, so no more vout beats are expected");
      streams_stop_early = 1'b1;
      expected_count = expected_index;
      return;
    end

    entry = -1;
    for (int index = 0; index < picture_count; index++)
      if (pictures[index][31:24] == number && int'(pictures[index][23:0]) >= expected_index) begin
        entry = index;
        break;
      end
    if (entry < 0) begin
      report_error($sformatf("the streams restart on picture %0d, which %s does not list", number, pictures_name));
      expected_count = expected_index;
      return;
    end
    $display("restart on picture %0d (vin beat %0d, pix_prev beat %0d, pix_next beat %0d), expected from vout beat %0d",
             number, position[VIN], position[PREV], position[NEXT], pictures[entry][23:0]);
    expected_index = int'(pictures[entry][23:0]);
  endtask

  // Gap resets
  // A gap opens when vout is inside a picture, a pixel stream has reached the next picture's first
  // beat and vin still holds that picture's configuration header untaken. The first gap reset needs
  // the first beat on offer, as every stream delivers it, and the second needs it taken, which the
  // case brings about with a previous-frame stream that ends one beat early. Each reset follows
  // gap_delay edges after its gap opened and must come before vin takes the header.
  task automatic watch_gap();
    int         first;
    int         header;
    logic [7:0] number;
    for (int stream = PREV; stream <= NEXT; stream++) begin
      if (source_transfer[stream] && beat_user(stream, source_index[stream] - 1))
        first = source_index[stream] - 1;
      else if (gap_resets == 2 && source_index[stream] < beat_count[stream] && beat_user(stream, source_index[stream]))
        first = source_index[stream];
      else
        continue;
      if (gap_header >= 0 || resets_acted < gap_after || picture_boundary(expected_index))
        continue;
      number = picture_number(stream, first);
      header = next_user(VIN, source_index[VIN]);
      if (header >= 0 && picture_number(VIN, header) == number) begin
        gap_number = number;
        gap_header = header;
        gap_first_edge = edge_count;
      end
    end

    if (gap_header < 0)
      return;
    if (source_index[VIN] > gap_header) begin
      report_error($sformatf("vin took the configuration of picture %0d %0d edges after the gap opened, before the reset",
                             gap_number, edge_count - gap_first_edge));
      gap_resets = 0;
    end else if (edge_count == gap_first_edge + gap_delay) begin
      $display("reset in the gap of picture %0d, open since edge %0d: pix_prev %s, pix_next %s, vin has not taken its configuration (beat %0d) at edge %0d; %0d vout beats before it",
               gap_number, gap_first_edge, gap_stream_text(PREV), gap_stream_text(NEXT), gap_header, edge_count, received);
      reset_low_left = reset_length;
      gap_resets--;
      gap_after = resets_acted + 1;
      gap_header = -1;
    end
  endtask

  function automatic string gap_stream_text(int stream);
    int index;
    index = source_index[stream];
    if (index > 0 && beat_user(stream, index - 1) && picture_number(stream, index - 1) == gap_number)
      return $sformatf("took its first beat (beat %0d)", index - 1);
    if (index < beat_count[stream] && beat_user(stream, index) && picture_number(stream, index) == gap_number)
      return $sformatf("offers its first beat (beat %0d)", index);
    return $sformatf("is at beat %0d", index);
  endfunction

  // Setup
  initial begin
    string problem;
    if (MATCH_PIXELS != 16 && MATCH_PIXELS != 32)
      $fatal(1, "ME_MATCH_PIXELS is %0d, but the bench runs 16 or 32", MATCH_PIXELS);
    running = 1'b0;
    streams_stop_early = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    vout_tready = 1'b0;
    pix_prev_tvalid = 1'b0;
    pix_prev_tdata = '0;
    pix_prev_tlast = 1'b0;
    pix_prev_tuser = 1'b0;
    pix_next_tvalid = 1'b0;
    pix_next_tdata = '0;
    pix_next_tlast = 1'b0;
    pix_next_tuser = 1'b0;
    vin_tvalid = 1'b0;
    vin_tdata = '0;
    vin_tlast = 1'b0;
    vin_tuser = 1'b0;

    edge_count = 0;
    rst_history = 3'b111;
    reset_low_left = INITIAL_RESET - 1;
    reset_starts = 0;
    resets_acted = 0;
    header_edge = 0;
    gap_number = '0;
    gap_header = -1;
    gap_first_edge = 0;
    expected_index = 0;
    received = 0;
    first_out_edge = 0;
    last_out_edge = 0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_beat = '0;
    mismatches = 0;
    errors = 0;
    idle_cycles = 0;
    tail_cycles = 0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      source_index[stream] = 0;
      source_valid[stream] = 1'b0;
      source_transfer[stream] = 1'b0;
      source_pause[stream] = 0;
    end
    sink_pause = 0;
    flood_left = 0;
    flood_count = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases";
    if (MATCH_PIXELS == 16)
      case_folder = {case_folder, "/m16"};
    case_folder = {case_folder, "/", test_name};
    seed = 0;
    random_stalls = $value$plusargs("seed=%d", seed) != 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    measure_throughput = test_name == "workload" && !random_stalls;
    flood_pauses = test_name == "stalls" && random_stalls;
    reset_in_picture = test_name == "reset_mid";
    reset_after_header = test_name == "reset_edge";
    reset_pending = reset_in_picture || reset_after_header;
    // At 16 the pixel streams reach the next picture's first beat some 900 cycles before vin can take
    // its configuration, so reset_edge also resets twice in such gaps once its first reset has acted.
    gap_resets = reset_after_header && MATCH_PIXELS == 16 ? 2 : 0;
    gap_after = 2;
    if (!$value$plusargs("reset_beat=%d", reset_beat))
      reset_beat = 150;
    if (!$value$plusargs("reset_delay=%d", reset_delay))
      reset_delay = 8;
    if (!$value$plusargs("reset_length=%d", reset_length))
      reset_length = 4;
    if (!$value$plusargs("gap_delay=%d", gap_delay))
      gap_delay = 400;

    // Stall patterns are drawn per stream from the seed: a random share of cycles, and now and then a
    // pause of 20 to 400 cycles. Without a seed every stream is always on.
    for (int stream = 0; stream < STREAMS; stream++) begin
      source_random[stream] = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (stream + 1);
      source_random[stream] = next_random(source_random[stream] | 1);
      source_percent[stream] = random_stalls ? 30 + source_random[stream] % 66 : 100;
    end
    sink_random = next_random(32'h2545_F491 * (seed + 7) | 1);
    sink_percent = random_stalls ? 30 + sink_random % 66 : 100;

    load_case(problem);
    if (problem != "") begin
      finish_run(problem);
    end else begin
      cycle_limit = 4 * (longint'(beat_count[PREV] > beat_count[NEXT] ? beat_count[PREV] : beat_count[NEXT])
                         + beat_count[VIN] + 2 * BLOCK_CYCLES * expected_count) + 20000;
      if (random_stalls)
        cycle_limit = 4 * cycle_limit;
      $display("run %s: %0d pix_prev, %0d pix_next, %0d vin beats, %0d vout beats in %0d pictures of %s/%s; %0d pixels per cycle; period %0.3f ns; %s",
               test_name, beat_count[PREV], beat_count[NEXT], beat_count[VIN], expected_count, picture_count, case_folder, vout_name,
               MATCH_PIXELS, period_ns,
               random_stalls ? $sformatf("seed %0d, valid %0d/%0d/%0d%%, ready %0d%%", seed, source_percent[PREV],
                                         source_percent[NEXT], source_percent[VIN], sink_percent) : "always valid and ready");
      running = 1'b1;
    end
  end

  // Edge: sample the ports, check them, count transfers
  always @(posedge clk) begin
    logic sampled_rst;
    logic in_reset;
    logic tready_cleared;
    logic output_cleared;
    logic ready;
    bit   progress;
    logic [65:0] beat;

    if (running) begin
      edge_count++;
      sampled_rst = rst_n;
      in_reset = !rst_history[0];
      tready_cleared = !rst_history[0] || !rst_history[1];
      output_cleared = !rst_history[1];
      progress = 1'b0;

      if (!sampled_rst && rst_history[0]) begin
        reset_starts++;
        if (reset_starts > 1)
          $display("rst_n first sampled low at edge %0d", edge_count);
      end
      if (sampled_rst && !rst_history[0] && reset_starts > 1)
        $display("rst_n first sampled high at edge %0d", edge_count);

      // The registers loaded at this edge's predecessor were the first ones cleared by this reset.
      if (!rst_history[1] && rst_history[2]) begin
        if (resets_acted > 0)
          plan_restart();
        resets_acted++;
      end

      // Input streams
      for (int stream = 0; stream < STREAMS; stream++) begin
        case (stream)
          PREV: ready = pix_prev_tready;
          NEXT: ready = pix_next_tready;
          default: ready = vin_tready;
        endcase
        if (edge_count >= 2 && $isunknown(ready))
          report_error($sformatf("%s is unknown", ready_name(stream)));
        if (edge_count >= 2 && tready_cleared && ready !== 1'b0) begin
          if (in_reset)
            report_error($sformatf("%s is high at an edge where the logic is in reset", ready_name(stream)));
          else
            report_error($sformatf("%s is high at the first edge after reset, where it must still be low", ready_name(stream)));
        end
        source_transfer[stream] = source_valid[stream] && ready === 1'b1;

        // The beat after a tuser beat can only move once the picture before has left vout
        // completely, because every picture start and every discard waits for the hand-over.
        if (source_transfer[stream] && source_index[stream] > 0 && beat_user(stream, source_index[stream] - 1)
            && !picture_boundary(expected_index))
          report_error($sformatf("%s beat %0d, the one after a tuser beat, transferred while vout was inside a picture (%0d beats of %s delivered)",
                                 stream_name(stream), source_index[stream], expected_index, vout_name));
        if (source_transfer[stream]) begin
          if (stream == VIN && reset_after_header && header_edge == 0 && vin_beats[source_index[VIN]][65])
            header_edge = edge_count;
          source_index[stream]++;
          progress = 1'b1;
        end
      end

      if (gap_resets > 0)
        watch_gap();

      // Output stream
      if (edge_count >= 3) begin
        if ($isunknown(vout_tvalid))
          report_error("vout_tvalid is unknown");
        if (output_cleared && vout_tvalid !== 1'b0)
          report_error("vout_tvalid is high although reset cleared it at the previous edge");
        if (vout_tvalid === 1'b1 && $isunknown({vout_tuser, vout_tlast, vout_tdata}))
          report_error("vout_tdata, vout_tlast or vout_tuser is unknown while vout_tvalid is high");
      end
      beat = {vout_tuser, vout_tlast, vout_tdata};
      if (edge_count >= 4 && last_valid === 1'b1 && !last_ready && rst_history[1]
          && (vout_tvalid !== 1'b1 || beat !== last_beat))
        report_error($sformatf("vout changed while valid and not ready: had user %b last %b data %h, now valid %b user %b last %b data %h",
                               last_beat[65], last_beat[64], last_beat[63:0], vout_tvalid, beat[65], beat[64], beat[63:0]));
      if (edge_count >= 3 && vout_tvalid === 1'b1 && vout_tready) begin
        progress = 1'b1;
        if (received == 0)
          first_out_edge = edge_count;
        last_out_edge = edge_count;
        if (expected_index >= expected_count) begin
          mismatches++;
          if (mismatches <= REPORT_LIMIT)
            $display("MISMATCH vout beat %0d: an extra beat (user %b last %b data %h) after all %0d expected beats",
                     received, beat[65], beat[64], beat[63:0], expected_count);
        end else begin
          if (beat !== expected_beats[expected_index][65:0]) begin
            mismatches++;
            if (mismatches <= REPORT_LIMIT)
              $display("MISMATCH vout beat %0d (%s line %0d) at edge %0d: got user %b last %b data %h, expected user %b last %b data %h",
                       received, vout_name, expected_index + 1, edge_count, beat[65], beat[64], beat[63:0], expected_beats[expected_index][65],
                       expected_beats[expected_index][64], expected_beats[expected_index][63:0]);
          end
          expected_index++;
        end
        received++;
      end
      last_valid = vout_tvalid;
      last_ready = vout_tready;
      last_beat = beat;
      rst_history = {rst_history[1:0], sampled_rst};

      // Scheduled resets
      if (reset_pending && reset_in_picture && received == reset_beat) begin
        reset_pending = 1'b0;
        reset_low_left = reset_length;
      end
      if (reset_pending && reset_after_header && header_edge != 0 && edge_count == header_edge + reset_delay) begin
        reset_pending = 1'b0;
        reset_low_left = reset_length;
      end

      // End of the run
      idle_cycles = progress ? 0 : idle_cycles + 1;
      if (mismatches >= MISMATCH_LIMIT)
        finish_run($sformatf("stopped after %0d mismatches", mismatches));
      else if (expected_index >= expected_count && (reset_pending || gap_resets > 0))
        finish_run("every expected beat arrived before the scheduled reset could be applied");
      else if (expected_index >= expected_count && !reset_pending && gap_resets == 0 && reset_low_left == 0 && rst_history[0]) begin
        tail_cycles++;
        if (tail_cycles >= TAIL_CYCLES)
          finish_run("");
      end else if (edge_count >= cycle_limit)
        finish_run($sformatf("watchdog: %0d edges passed, the limit for this case", edge_count));
      else if (idle_cycles >= IDLE_LIMIT)
        finish_run($sformatf("watchdog: no transfer on any stream for %0d edges", idle_cycles));
    end
  end

  // Falling edge: drive the next values
  always @(negedge clk) begin
    logic [519:0] beat;
    bit enabled;

    if (running) begin
      if (reset_low_left > 0) begin
        rst_n <= 1'b0;
        reset_low_left--;
      end else begin
        rst_n <= 1'b1;
      end

      // A source keeps valid and data until its beat transfers, reset or not.
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (source_transfer[stream])
          source_valid[stream] = 1'b0;
        source_transfer[stream] = 1'b0;
        enabled = reset_starts >= (reset_after_header && stream != VIN ? 2 : 1);
        if (!source_valid[stream] && enabled && source_index[stream] < beat_count[stream] && flood_left > 0) begin
          source_valid[stream] = 1'b1;
        end else if (!source_valid[stream] && enabled && source_index[stream] < beat_count[stream]) begin
          source_random[stream] = next_random(source_random[stream]);
          if (random_stalls && source_pause[stream] == 0 && source_random[stream] % 1000 == 0)
            source_pause[stream] = 20 + (source_random[stream] >> 10) % 380;
          if (source_pause[stream] > 0)
            source_pause[stream]--;
          else
            source_valid[stream] = (source_random[stream] >> 20) % 100 < source_percent[stream];
        end
      end

      if (reset_starts > 1 && rst_history[1:0] == 2'b01)
        $display("first cycle after the reset: beats offered on pix_prev %b, pix_next %b, vin %b",
                 source_valid[PREV], source_valid[NEXT], source_valid[VIN]);

      // Payload is unknown while valid is low, so a design that reads it then sees X.
      beat = source_valid[PREV] ? prev_beats[source_index[PREV]] : 'x;
      pix_prev_tvalid <= source_valid[PREV];
      pix_prev_tdata <= beat[511:0];
      pix_prev_tlast <= beat[512];
      pix_prev_tuser <= beat[513];
      beat = source_valid[NEXT] ? next_beats[source_index[NEXT]] : 'x;
      pix_next_tvalid <= source_valid[NEXT];
      pix_next_tdata <= beat[511:0];
      pix_next_tlast <= beat[512];
      pix_next_tuser <= beat[513];
      beat = source_valid[VIN] ? {452'b0, vin_beats[source_index[VIN]]} : 'x;
      vin_tvalid <= source_valid[VIN];
      vin_tdata <= beat[63:0];
      vin_tlast <= beat[64];
      vin_tuser <= beat[65];

      // Flood: vout_tready stays low for 500 to 800 cycles while every source stays valid, and the
      // sources stay valid for 800 cycles more. The search stalls with its next block committed and the
      // refill runs up to its write limit, where it stays once the search resumes.
      sink_random = next_random(sink_random);
      if (flood_left > 0)
        flood_left--;
      if (flood_pauses && sink_pause == 0 && flood_left == 0 && sink_random % 1500 == 7) begin
        sink_pause = 500 + (sink_random >> 10) % 300;
        flood_left = sink_pause + 800;
        flood_count++;
      end
      if (random_stalls && sink_pause == 0 && sink_random % 1000 == 0)
        sink_pause = 20 + (sink_random >> 10) % 380;
      if (sink_pause > 0)
        sink_pause--;
      vout_tready <= edge_count >= 2 && sink_pause == 0 && (sink_random >> 20) % 100 < sink_percent;
    end
  end

endmodule
