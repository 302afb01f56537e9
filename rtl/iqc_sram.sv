// Ring SRAM wrapper with a gated macro clock and a test-mode read bypass.
module iqc_sram (
  input  logic         clk,
  input  logic         test_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  logic         macro_enable;
  logic         macro_clk;
  logic [255:0] macro_rdata;

  // MACRO CLOCK
  // The test enable is tied low on purpose so that the macro is never
  // clocked in test mode, where its output is not observed.
  assign macro_enable = ce & ~test_mode;

  iqc_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (macro_enable),
    .test_enable (1'b0),
    .gated_clk   (macro_clk)
  );

  // MACRO
  fakeram7_64x256 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (macro_rdata)
  );

  // READ BYPASS
  assign rdata = test_mode ? wdata : macro_rdata;

endmodule
