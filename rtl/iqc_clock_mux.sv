// Static two-input clock multiplexer, select high passes clk_b.
module iqc_clock_mux (
  input  logic clk_a,
  input  logic clk_b,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no MUX2 cell, so one AO22 does the selection. The select
  // only changes while both clocks are stopped, so the cell never has to
  // switch between running clocks.
  assign select_n = ~select;

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_a),
    .A2 (select_n),
    .B1 (clk_b),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
