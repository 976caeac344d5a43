// Configuration registers, header validation and the picture hand-over
module me_config (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // from the vin parser
  input  logic        header_load,
  input  logic        penalty_load,
  input  logic        config_accept,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] beat_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // picture end
  input  logic        config_drop,
  input  logic        picture_done,

  output logic        header_ok,
  output logic        handover_ok,
  output logic [7:0]  pic_number,
  output logic [9:0]  pic_width,
  output logic [9:0]  pic_height,
  output logic [15:0] seed,
  output logic [1:0]  phase,
  output logic        pass,
  output logic [9:0]  penalty_zero,
  output logic [9:0]  penalty_temporal,
  output logic [9:0]  penalty_spatial,
  output logic [9:0]  penalty_update
);

  // Header fields
  logic [3:0]  kind;
  logic [7:0]  number_field;
  logic [9:0]  width_field;
  logic [9:0]  height_field;
  logic [15:0] seed_field;
  logic [1:0]  phase_field;
  logic        header_valid;

  assign kind         = beat_data[63:60];
  assign number_field = beat_data[59:52];
  assign width_field  = beat_data[51:42];
  assign height_field = beat_data[41:32];
  assign seed_field   = beat_data[31:16];
  assign phase_field  = beat_data[5:4];

  assign header_valid = (kind == 4'h1)
                     && !width_field[0] && (width_field >= 10'd2) && (width_field <= 10'd512)
                     && (height_field >= 10'd1) && (height_field <= 10'd511)
                     && (phase_field != 2'd0)
                     && (seed_field != 16'd0);

  // Registers, loaded only at a header or a penalty beat
  logic header_clock;
  logic penalty_clock;

  me_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (header_load || rst),
    .scan_en   (scan_en),
    .gated_clk (header_clock)
  );

  me_clock_gate u_penalty_gate (
    .clk       (clk),
    .enable    (penalty_load || rst),
    .scan_en   (scan_en),
    .gated_clk (penalty_clock)
  );

  always_ff @(posedge header_clock) begin
    if (rst) begin
      header_ok  <= 1'b0;
      pic_number <= 8'd0;
      pic_width  <= 10'd2;
      pic_height <= 10'd1;
      seed       <= 16'd1;
      phase      <= 2'd1;
      pass       <= 1'b0;
    end else begin
      header_ok  <= header_valid;
      pic_number <= number_field;
      pic_width  <= width_field;
      pic_height <= height_field;
      seed       <= seed_field;
      phase      <= phase_field;
      pass       <= beat_data[0];
    end
  end

  always_ff @(posedge penalty_clock) begin
    if (rst) begin
      penalty_zero     <= 10'd0;
      penalty_temporal <= 10'd0;
      penalty_spatial  <= 10'd0;
      penalty_update   <= 10'd0;
    end else begin
      penalty_zero     <= beat_data[9:0];
      penalty_temporal <= beat_data[25:16];
      penalty_spatial  <= beat_data[41:32];
      penalty_update   <= beat_data[57:48];
    end
  end

  // Hand-over: a header waits until the last beat of the running picture has been taken
  logic busy;

  always_ff @(posedge clk) begin
    if (rst)
      busy <= 1'b0;
    else if (config_accept)
      busy <= 1'b1;
    else if (config_drop || picture_done)
      busy <= 1'b0;
  end

  assign handover_ok = !busy;

endmodule
