// Shadow and active coefficient sets of one slice.
module iqc_coef_bank
  import iqc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     load,
  input  logic [3:0]               index,
  input  logic [COEF_W-1:0]        value,
  input  logic                     commit,   // with the vector in the input register
  output logic [2*TAPS*COEF_W-1:0] taps,         // taps of the vector in the input register
  output logic [COEF_W-1:0]        cross_coef    // cross coefficient of the vector in stage 3
);

  localparam int CROSS = COEFS - 1;

  logic [COEF_W-1:0] shadow [COEFS];
  logic [COEF_W-1:0] active [COEFS];
  logic [COEF_W-1:0] selected [COEFS];

  // SET IN USE
  // A commit takes effect for the vector beside it, so the multipliers see the
  // shadow set at once and the active set follows on the next edge.
  always_comb begin
    for (int c = 0; c < COEFS; c++) begin
      selected[c] = commit ? shadow[c] : active[c];
    end
    for (int c = 0; c < CROSS; c++) begin
      taps[COEF_W*c +: COEF_W] = selected[c];
    end
  end

  // SHADOW SET
  // Each set is clocked only on a reset, a load or a commit, the edges on
  // which it can change.
  logic shadow_clk;
  logic active_clk;

  iqc_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (!rst_n || load),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    for (int c = 0; c < COEFS; c++) begin
      if (!rst_n) begin
        shadow[c] <= RESET_COEF[c];
      end else if (index == 4'(c)) begin
        shadow[c] <= value;
      end
    end
  end

  // ACTIVE SET
  iqc_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (!rst_n || commit),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int c = 0; c < COEFS; c++) begin
      if (!rst_n) begin
        active[c] <= RESET_COEF[c];
      end else begin
        active[c] <= shadow[c];
      end
    end
  end

  // CROSS COEFFICIENT DELAY
  // The cross multiply runs two stages after the tap multiply. The active set
  // already lags the selected set by one stage, so one more register aligns
  // the cross coefficient with the vector whose taps came from the same set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cross_coef <= RESET_COEF[CROSS];
    end else begin
      cross_coef <= active[CROSS];
    end
  end

endmodule
