// Scan shift through every chain of a stitched netlist at 100 MHz
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;

  int     shift_cycles;
  string  trace_name;
  int     trace;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic [15:0]  scan_in = 16'd0;
  wire  [15:0]  scan_out;
  wire          pix_prev_tready;
  wire          pix_next_tready;
  wire          vin_tready;
  wire  [63:0]  vout_tdata;
  wire          vout_tvalid;
  wire          vout_tlast;
  wire          vout_tuser;

  echidna_me dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_prev_tdata  (512'd0),
    .pix_prev_tvalid (1'b0),
    .pix_prev_tlast  (1'b0),
    .pix_prev_tuser  (1'b0),
    .pix_prev_tready (pix_prev_tready),
    .pix_next_tdata  (512'd0),
    .pix_next_tvalid (1'b0),
    .pix_next_tlast  (1'b0),
    .pix_next_tuser  (1'b0),
    .pix_next_tready (pix_next_tready),
    .vin_tdata       (64'd0),
    .vin_tvalid      (1'b0),
    .vin_tlast       (1'b0),
    .vin_tuser       (1'b0),
    .vin_tready      (vin_tready),
    .vout_tdata      (vout_tdata),
    .vout_tvalid     (vout_tvalid),
    .vout_tlast      (vout_tlast),
    .vout_tuser      (vout_tuser),
    .vout_tready     (1'b0),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Shift clock, 10 ns
  always #5 clk = ~clk;

  // One xorshift source per chain, so that no two chains carry the same pattern
  int unsigned source [CHAINS];

  function automatic int unsigned step(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Each line holds the bits driven into scan_in before an edge and scan_out seen just before it
  initial begin
    if (!$value$plusargs("cycles=%d", shift_cycles))
      shift_cycles = 1600;
    if (!$value$plusargs("trace=%s", trace_name))
      trace_name = "scan_trace.txt";
    trace = $fopen(trace_name, "w");
    if (trace == 0) begin
      $display("scan_shift_tb: cannot open %s", trace_name);
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++)
      source[chain] = 32'h9E3779B9 * (chain + 1);

    for (int cycle = 0; cycle < shift_cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        source[chain] = step(source[chain]);
        scan_in[chain] = source[chain][7];
      end
      #4;
      $fdisplay(trace, "%0d %b %b", cycle, scan_in, scan_out);
    end
    $fclose(trace);
    $display("scan_shift_tb: %0d shift cycles written to %s", shift_cycles, trace_name);
    $finish;
  end

endmodule
