// Window bank: one 256x128 single-port macro
// With ME_SRAM_CLOCK_GATE=1 the macro's clock passes an integrated clock gate whose enable is the
// registered chip enable on ce, so that the macro sees only the edges at which it is enabled; scan_en
// opens the gate in shift (Echidna-ME specification, Power recovery of the 4K 120 Hz derivative).
`ifndef ME_SRAM_CLOCK_GATE
`define ME_SRAM_CLOCK_GATE 0
`endif
module me_sram_256x128 #(
  parameter int CLOCK_GATE = `ME_SRAM_CLOCK_GATE
) (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  if (CLOCK_GATE == 1) begin : g_clock_gate
    me_clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (ce),
      .scan_en   (scan_en),
      .gated_clk (macro_clk)
    );
  end else if (CLOCK_GATE == 0) begin : g_free_clock
    assign macro_clk = clk;
  end else begin : g_clock_gate_check
    $fatal(1, "me_sram_256x128: CLOCK_GATE is %0d, but only 0 and 1 are built (define ME_SRAM_CLOCK_GATE)",
           CLOCK_GATE);
  end

  fakeram_256x128 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
