// Pixel stream intake for one frame's window.
// Between pictures tready stays low and the beat on the bus is inspected first: any other beat is
// taken and dropped, while a tuser beat is left on the bus and its picture number offered to the
// sequencer, which starts or skips it. A running picture streams at full rate into a two-entry buffer
// whose head is counted into strips and passed to the window below the strip limit; a tuser beat met
// before the picture's last beat stays in the buffer while the rest of the picture goes out as zeros.
module me_refill (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [511:0] tdata,
  input  logic         tvalid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         tlast,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         tuser,
  output logic         tready,

  input  logic [9:0]   pic_width,
  input  logic [9:0]   pic_height,
  output logic         held_valid,
  output logic [7:0]   held_number,
  input  logic         start_picture,
  input  logic         skip_picture,
  input  logic [17:0]  strip_limit,

  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [511:0] beat_data,
  output logic         beat_odd,
  output logic [7:0]   beat_addr,
  output logic         beat_strip_end,
  output logic         picture_filled
);

  localparam logic [1:0] IntakeIdle = 2'd0;
  localparam logic [1:0] IntakeRun  = 2'd1;
  localparam logic [1:0] IntakeStop = 2'd2;

  logic [1:0]   intake;
  logic         ready_q;
  logic         transfer;
  logic         push;
  logic         pop;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         write_pointer;
  logic         read_pointer;

  assign tready = ready_q;
  assign transfer = tvalid & ready_q;
  assign push = transfer & (intake == IntakeRun);

  // Input buffer
  logic         entry_0_clk;
  logic         entry_1_clk;
  logic [511:0] entry_0_data;
  logic [511:0] entry_1_data;
  logic         entry_0_user;
  logic         entry_1_user;

  me_clock_gate u_entry_0_gate (
    .clk       (clk),
    .enable    (push & ~write_pointer),
    .scan_en   (scan_en),
    .gated_clk (entry_0_clk)
  );

  me_clock_gate u_entry_1_gate (
    .clk       (clk),
    .enable    (push & write_pointer),
    .scan_en   (scan_en),
    .gated_clk (entry_1_clk)
  );

  always_ff @(posedge entry_0_clk) begin
    entry_0_data <= tdata;
    entry_0_user <= tuser;
  end

  always_ff @(posedge entry_1_clk) begin
    entry_1_data <= tdata;
    entry_1_user <= tuser;
  end

  always_comb begin
    count_next = count;
    if (push & ~pop)
      count_next = count + 2'd1;
    else if (pop & ~push)
      count_next = count - 2'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 2'd0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      if (push)
        write_pointer <= ~write_pointer;
      if (pop)
        read_pointer <= ~read_pointer;
    end
  end

  // Intake counters: beats taken into the buffer in this picture
  logic [4:0]   intake_beat;
  logic [9:0]   intake_group;
  logic [9:0]   intake_row;
  logic         intake_last;
  logic         intake_early_user;

  assign intake_last = (intake_beat == 5'd17) & (intake_group == pic_width - 10'd1) & (intake_row == pic_height - 10'd1);
  assign intake_early_user = tuser & ((intake_beat != 5'd0) | (intake_group != 10'd0) | (intake_row != 10'd0));

  always_ff @(posedge clk) begin
    if (rst | start_picture) begin
      // a picture started from the buffer already holds its first beat there
      intake_beat <= {4'd0, (intake == IntakeStop)};
      intake_group <= 10'd0;
      intake_row <= 10'd0;
    end else if (push) begin
      if (intake_beat == 5'd17) begin
        intake_beat <= 5'd0;
        if (intake_group == pic_width - 10'd1) begin
          intake_group <= 10'd0;
          intake_row <= intake_row + 10'd1;
        end else begin
          intake_group <= intake_group + 10'd1;
        end
      end else begin
        intake_beat <= intake_beat + 5'd1;
      end
    end
  end

  // Intake state and tready
  // Outside a picture tready rises only for a beat already seen on the bus, so a tuser beat is never
  // taken before the sequencer starts or skips its picture. That halves the rate of dropped beats.
  logic ready_next;
  logic bus_held;
  logic bus_held_next;
  logic [7:0] bus_number;

  always_comb begin
    ready_next = 1'b0;
    case (intake)
      IntakeIdle: ready_next = ~ready_q & tvalid & (~tuser | skip_picture | start_picture);
      IntakeRun:  ready_next = ~count_next[1] & ~(push & (intake_last | intake_early_user));
      default:    ready_next = 1'b0;
    endcase
  end

  assign bus_held_next = (intake == IntakeIdle) & ~ready_q & tvalid & tuser & ~skip_picture & ~start_picture;

  // tready also drops on the raw pin, so no beat is taken while the logic is in reset
  always_ff @(posedge clk) begin
    ready_q <= rst_n & ~rst & ready_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      intake <= IntakeIdle;
      bus_held <= 1'b0;
    end else begin
      bus_held <= bus_held_next;
      case (intake)
        IntakeIdle: begin
          if (start_picture)
            intake <= IntakeRun;
        end
        IntakeRun: begin
          if (push & intake_early_user)
            intake <= IntakeStop;
          else if (push & intake_last)
            intake <= IntakeIdle;
        end
        default: begin
          if (start_picture)
            intake <= IntakeRun;
          else if (skip_picture)
            intake <= IntakeIdle;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    bus_number <= tdata[7:0];
  end

  // Buffer head
  logic         head_valid;
  logic         head_user;
  logic [511:0] head_data;

  assign head_valid = (count != 2'd0);
  assign head_user = read_pointer ? entry_1_user : entry_0_user;
  assign head_data = read_pointer ? entry_1_data : entry_0_data;

  // Picture state on the window side
  logic         running;
  logic         first_pending;
  logic         filled_q;
  logic [4:0]   beat_index;
  logic [17:0]  strip;
  logic [4:0]   slot;
  logic [9:0]   group;
  logic [9:0]   block_row;
  logic         zero_fill;
  logic         strip_open;
  logic         accept;
  logic         last_beat;

  // A tuser beat met after the picture's own first beat ends the delivered part of the picture
  assign zero_fill = head_user & ~first_pending;
  assign strip_open = (strip < strip_limit);
  assign beat_valid = running & head_valid & strip_open;
  assign accept = beat_valid & beat_ready;
  assign last_beat = (beat_index == 5'd17) & (group == pic_width - 10'd1) & (block_row == pic_height - 10'd1);

  assign held_valid = ~running & ((intake == IntakeStop) ? head_valid : bus_held);
  assign held_number = (intake == IntakeStop) ? head_data[7:0] : bus_number;

  always_comb begin
    if (running)
      pop = accept & ~zero_fill;
    else
      pop = head_valid & skip_picture;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      first_pending <= 1'b0;
      filled_q <= 1'b1;
    end else if (start_picture) begin
      running <= 1'b1;
      first_pending <= 1'b1;
      filled_q <= 1'b0;
    end else if (accept) begin
      first_pending <= 1'b0;
      if (last_beat) begin
        running <= 1'b0;
        filled_q <= 1'b1;
      end
    end
  end

  // Beat and strip counters
  always_ff @(posedge clk) begin
    if (rst | start_picture) begin
      beat_index <= 5'd0;
      strip <= 18'd0;
      slot <= 5'd0;
      group <= 10'd0;
      block_row <= 10'd0;
    end else if (accept) begin
      if (beat_index == 5'd17) begin
        beat_index <= 5'd0;
        strip <= strip + 18'd1;
        if (slot == 5'd27)
          slot <= 5'd0;
        else
          slot <= slot + 5'd1;
        if (group == pic_width - 10'd1) begin
          group <= 10'd0;
          block_row <= block_row + 10'd1;
        end else begin
          group <= group + 10'd1;
        end
      end else begin
        beat_index <= beat_index + 5'd1;
      end
    end
  end

  // Beat to the window
  logic [3:0] row_block;

  assign row_block = beat_index[4:1];
  assign beat_odd = beat_index[0];
  assign beat_addr = {4'd0, row_block} * 8'd28 + {3'd0, slot};
  // Beats 16 and 17 are the last of their strip in their lane
  assign beat_strip_end = (beat_index >= 5'd16);
  assign beat_data = zero_fill ? 512'd0 : head_data;
  assign picture_filled = filled_q;

  // Sequencer handshakes
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start_picture && skip_picture))
        else $error("me_refill: start and skip in one cycle");
      if (start_picture | skip_picture)
        assert (held_valid)
          else $error("me_refill: start or skip without a held tuser beat");
      if (ready_q && intake == IntakeIdle)
        assert (tvalid)
          else $error("me_refill: pixel beat withdrawn before its transfer");
    end
  end

endmodule
