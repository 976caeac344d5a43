// Four-state reset from unknown state with idle inputs: no control output may stay unknown
`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_EDGES = 5;
  localparam int RUN_EDGES   = 200;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  wire          pix_prev_tready;
  wire          pix_next_tready;
  wire          vin_tready;
  wire  [63:0]  vout_tdata;
  wire          vout_tvalid;
  wire          vout_tlast;
  wire          vout_tuser;
  wire  [15:0]  scan_out;

  // Idle streams: valid low, payload unknown
  echidna_me dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pix_prev_tdata  ({512{1'bx}}),
    .pix_prev_tvalid (1'b0),
    .pix_prev_tlast  (1'bx),
    .pix_prev_tuser  (1'bx),
    .pix_prev_tready (pix_prev_tready),
    .pix_next_tdata  ({512{1'bx}}),
    .pix_next_tvalid (1'b0),
    .pix_next_tlast  (1'bx),
    .pix_next_tuser  (1'bx),
    .pix_next_tready (pix_next_tready),
    .vin_tdata       ({64{1'bx}}),
    .vin_tvalid      (1'b0),
    .vin_tlast       (1'bx),
    .vin_tuser       (1'bx),
    .vin_tready      (vin_tready),
    .vout_tdata      (vout_tdata),
    .vout_tvalid     (vout_tvalid),
    .vout_tlast      (vout_tlast),
    .vout_tuser      (vout_tuser),
    .vout_tready     (1'b1),
    .scan_en         (1'b0),
    .scan_in         ({16{1'bx}}),
    .scan_out        (scan_out)
  );

  always #0.5 clk = ~clk;

  logic [21:0] control;

  assign control = {pix_prev_tready, pix_next_tready, vin_tready, vout_tvalid, vout_tlast, vout_tuser, scan_out};

  function automatic string control_name(int bit_index);
    case (bit_index)
      21: return "pix_prev_tready";
      20: return "pix_next_tready";
      19: return "vin_tready";
      18: return "vout_tvalid";
      17: return "vout_tlast";
      16: return "vout_tuser";
      default: return $sformatf("scan_out[%0d]", bit_index);
    endcase
  endfunction

  // Edge E0 is the first to sample rst_n low; internal resets act from E1, so outputs are checked
  // from just before E2 on, through the reset and RUN_EDGES edges after its release.
  int unknown_before = 0;
  int control_unknown = 0;
  int data_unknown = 0;
  int checked = 0;

  initial begin
    #0.25;
    for (int i = 0; i < 22; i++)
      if ($isunknown(control[i]))
        unknown_before++;
    $display("reset_x: %0d control outputs unknown before the reset acts", unknown_before);

    for (int edge_index = 0; edge_index < RESET_EDGES + RUN_EDGES; edge_index++) begin
      @(posedge clk);
      if (edge_index == RESET_EDGES - 1)
        #0.25 rst_n = 1'b1;
      @(negedge clk);
      #0.4;
      if (edge_index >= 1) begin
        checked++;
        for (int i = 0; i < 22; i++)
          if ($isunknown(control[i])) begin
            control_unknown++;
            if (control_unknown <= 10)
              $display("reset_x: control %s is %b before edge E%0d", control_name(i), control[i], edge_index + 1);
          end
      end
    end

    for (int i = 0; i < 64; i++)
      if ($isunknown(vout_tdata[i]))
        data_unknown++;
    if (data_unknown != 0)
      $display("reset_x: vout_tdata has %0d unknown bits after the reset (%h)", data_unknown, vout_tdata);
    $display("reset_x: summary before %0d control %0d data %0d edges %0d", unknown_before, control_unknown,
             data_unknown, checked);
    $finish;
  end

endmodule
