// Distribution registers that hand every slice its four samples and the halo below them.
module iqc_distribute
  import iqc_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 capture_valid,
  input  logic [SAMPLES*IN_W-1:0]              capture_i,
  input  logic [SAMPLES*IN_W-1:0]              capture_q,
  output logic [SLICES-1:0]                    smp_valid,
  output logic [SLICES-1:0][WINDOW_IN*IN_W-1:0] smp_i,
  output logic [SLICES-1:0][WINDOW_IN*IN_W-1:0] smp_q
);

  localparam int HALO_W = HALO * IN_W;

  // HALO FROM THE PREVIOUS VALID VECTOR
  // Cleared by reset, so the stream restarts from zero samples.
  logic [HALO_W-1:0] halo_i;
  logic [HALO_W-1:0] halo_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_i <= '0;
      halo_q <= '0;
    end else if (capture_valid) begin
      halo_i <= capture_i[SAMPLES*IN_W-1 -: HALO_W];
      halo_q <= capture_q[SAMPLES*IN_W-1 -: HALO_W];
    end
  end

  // VALID, ONE A SLICE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_valid <= '0;
    end else begin
      smp_valid <= {SLICES{capture_valid}};
    end
  end

  // SAMPLE WINDOWS
  // Slice k takes samples 4k-3 to 4k+3, and slice 0 takes its lower three from the halo.
  always_ff @(posedge clk) begin
    smp_i[0] <= {capture_i[LANES*IN_W-1:0], halo_i};
    smp_q[0] <= {capture_q[LANES*IN_W-1:0], halo_q};
    for (int k = 1; k < SLICES; k++) begin
      smp_i[k] <= capture_i[(LANES*k-HALO)*IN_W +: WINDOW_IN*IN_W];
      smp_q[k] <= capture_q[(LANES*k-HALO)*IN_W +: WINDOW_IN*IN_W];
    end
  end

endmodule
