// vin packet parser: configuration packets, previous-field row packets and every malformed case.
// tready is a register, so a beat is only taken after it has been seen waiting on the port with
// tready low: a tuser beat that must not be taken yet (hand-over, or rows still to fill) then
// stays on the port. A taken beat is parsed from the input register in the following cycle,
// which gives one beat every two cycles. Rows are written to the vector store one word a cycle,
// missing words as zero.
module me_vector_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n,

  // stream
  input  logic [63:0] vin_tdata,
  input  logic        vin_tvalid,
  input  logic        vin_tlast,
  input  logic        vin_tuser,
  output logic        vin_tready,

  // configuration
  input  logic        handover_ok,
  input  logic        header_ok,
  input  logic        pass,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]  pic_width,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0]  pic_height,
  output logic        header_load,
  output logic        penalty_load,
  output logic        config_accept,
  output logic [63:0] beat_data,

  // picture
  input  logic        start_picture,
  input  logic        config_drop,

  // previous-field rows
  input  logic [9:0]  row_limit,
  output logic        row_write,
  output logic [1:0]  row_macro,
  output logic [7:0]  row_address,
  output logic [63:0] row_data,
  output logic [9:0]  rows_done
);

  localparam logic [3:0] TypeRow = 4'h2;

  typedef enum logic [2:0] {
    Sync,          // discard up to the next tuser beat, which is a configuration header
    ConfigBeat,    // beat 1 of a configuration packet
    WaitStart,     // configuration accepted, picture not started
    RowHeader,     // next beat is a packet header, rows still expected
    RowData,       // data beats of a row packet
    PacketDiscard, // rest of a packet, up to its tlast
    Fill           // zero words up to the end of the row, or of the picture
  } state_t;

  state_t state;
  state_t state_next;

  // Input register
  logic        beat_valid;
  logic        beat_tuser;
  logic        beat_tlast;
  logic        transfer;

  assign transfer = vin_tvalid && vin_tready;

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= transfer;
  end

  // Plain enable rather than a clock gate: the port's hold check sees no gate delay on this clock
  always_ff @(posedge clk) begin
    if (transfer) begin
      beat_data  <= vin_tdata;
      beat_tuser <= vin_tuser;
      beat_tlast <= vin_tlast;
    end
  end

  // Row position
  logic [9:0] row;
  logic [7:0] word;
  logic [1:0] macro;
  logic       fill_picture;
  logic [7:0] last_word;
  logic       row_open;
  logic       row_end;
  logic       picture_end;

  assign last_word   = pic_width[8:1] - 8'd1;
  assign row_open    = (row < row_limit);
  assign row_end     = (word == last_word);
  assign picture_end = (row + 10'd1 == pic_height);

  // Parse
  logic word_write;
  logic fill_write;
  logic waiting_tuser;

  assign waiting_tuser = vin_tvalid && !vin_tready && vin_tuser;
  assign fill_write    = (state == Fill) && row_open;
  assign word_write    = beat_valid && (state == RowData);

  always_comb begin
    state_next    = state;
    header_load   = 1'b0;
    penalty_load  = 1'b0;
    config_accept = 1'b0;

    case (state)
      Sync:
        if (beat_valid && beat_tuser) begin
          header_load = 1'b1;
          state_next  = beat_tlast ? Sync : ConfigBeat;
        end
      ConfigBeat:
        if (beat_valid && beat_tuser) begin
          header_load = 1'b1;
          state_next  = beat_tlast ? Sync : ConfigBeat;
        end else if (beat_valid) begin
          penalty_load = 1'b1;
          if (beat_tlast && header_ok) begin
            config_accept = 1'b1;
            state_next    = WaitStart;
          end else begin
            state_next = Sync;
          end
        end
      WaitStart:
        if (config_drop)
          state_next = Sync;
        else if (start_picture)
          state_next = RowHeader;
      RowHeader:
        if (beat_valid) begin
          if (beat_data[63:60] != TypeRow)
            state_next = beat_tlast ? RowHeader : PacketDiscard;
          else
            state_next = beat_tlast ? Fill : RowData;
        end
      RowData:
        if (beat_valid) begin
          if (row_end)
            state_next = picture_end ? Sync : beat_tlast ? RowHeader : PacketDiscard;
          else if (beat_tlast)
            state_next = Fill;
        end
      PacketDiscard:
        if (beat_valid && beat_tlast)
          state_next = RowHeader;
      default:
        if (fill_write && row_end)
          state_next = picture_end ? Sync : fill_picture ? Fill : RowHeader;
    endcase

    // A tuser beat waiting while rows are expected ends the picture's rows
    if (waiting_tuser && ((state_next == RowHeader) || (state_next == RowData)
                          || (state_next == PacketDiscard)))
      state_next = Fill;
  end

  always_ff @(posedge clk) begin
    if (rst)
      state <= Sync;
    else
      state <= state_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_picture <= 1'b0;
    end else if (start_picture) begin
      fill_picture <= 1'b0;
    end else if (waiting_tuser && ((state_next == Fill) || (state == Fill))) begin
      fill_picture <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      row   <= 10'd0;
      word  <= 8'd0;
      macro <= 2'd0;
    end else if (start_picture) begin
      row   <= 10'd0;
      word  <= 8'd0;
      macro <= 2'd0;
    end else if (word_write || fill_write) begin
      if (row_end) begin
        row   <= row + 10'd1;
        word  <= 8'd0;
        macro <= (macro == 2'd2) ? 2'd0 : macro + 2'd1;
      end else begin
        word <= word + 8'd1;
      end
    end
  end

  assign rows_done = row;

  // Row words, negated in pass 1
  function automatic logic [31:0] negate_vector(input logic [31:0] value);
    negate_vector = {value[31:15], -value[14:8], -value[7:0]};
  endfunction

  assign row_write   = word_write || fill_write;
  assign row_macro   = macro;
  assign row_address = word;
  assign row_data    = fill_write ? 64'd0
                     : pass ? {negate_vector(beat_data[63:32]), negate_vector(beat_data[31:0])}
                     : beat_data;

  // Ready for the beat waiting on the port
  logic take_tuser;
  logic take_other;

  always_comb begin
    take_tuser = 1'b0;
    take_other = 1'b0;
    case (state_next)
      Sync, ConfigBeat: begin
        take_tuser = handover_ok;
        take_other = 1'b1;
      end
      RowHeader, PacketDiscard:
        take_other = 1'b1;
      RowData:
        take_other = row_open;
      default: ;
    endcase
  end

  always_ff @(posedge clk)
    vin_tready <= rst_n && !rst && vin_tvalid && !transfer
               && (vin_tuser ? take_tuser : take_other);

endmodule
