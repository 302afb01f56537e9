// MBIST control from the TAP to the slices and their results back.
module iqc_test_sync
  import iqc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // TAP side
  input  logic                                  mbist_select,    // tck domain
  input  logic                                  mbist_start,     // tck domain
  output logic                                  mbist_done,
  output logic [SLICES*SRAMS_PER_SLICE-1:0]     mbist_fail,

  // slice side
  output logic [SLICES-1:0]                     bist_mode,
  output logic [SLICES-1:0]                     bist_start,
  input  logic [SLICES-1:0]                     bist_done,
  input  logic [SLICES-1:0][SRAMS_PER_SLICE-1:0] bist_fail
);

  // TCK TO CLK
  logic select_sync;
  logic start_sync;

  iqc_sync u_sync_select (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_select),
    .q     (select_sync)
  );

  iqc_sync u_sync_start (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_start),
    .q     (start_sync)
  );

  // DISTRIBUTION, CENTRAL THEN ONE REGISTER A SLICE
  logic select_central;
  logic start_central;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_central <= 1'b0;
      start_central <= 1'b0;
      bist_mode <= '0;
      bist_start <= '0;
    end else begin
      select_central <= select_sync;
      start_central <= start_sync;
      bist_mode <= {SLICES{select_central}};
      bist_start <= {SLICES{start_central}};
    end
  end

  // RESULTS
  // The flags follow the slices only while done is low, so they stand still
  // from a cycle before done rises until a cycle after it falls, a core
  // reset included. The TAP samples them on the same tck edge as done, and
  // any sample taken with done high is therefore final.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
    end else begin
      mbist_done <= &bist_done;
    end
  end

  always_ff @(posedge clk) begin
    if (!mbist_done) begin
      mbist_fail <= bist_fail;
    end
  end

endmodule
