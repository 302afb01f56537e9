// Synchronous reset fan-out from the synchroniser to the top and the slices.
module iqc_reset_pipe
  import iqc_pkg::*;
(
  input  logic               clk,
  input  logic               rst_sync_n,       // synchroniser output
  output logic               top_rst_n,        // top's own registers
  output logic [SLICES-1:0]  slice_rst_n,      // one a slice, equal depth
  output logic               capture_enable    // input capture may take vectors
);

  // CENTRAL STAGE
  logic central_rst_n;

  always_ff @(posedge clk) begin
    central_rst_n <= rst_sync_n;
    top_rst_n <= rst_sync_n;
  end

  // SLICE STAGE
  // One register a slice, placed beside the slice's reset pin.
  always_ff @(posedge clk) begin
    slice_rst_n <= {SLICES{central_rst_n}};
  end

  // CAPTURE RELEASE
  // Released on the same edge as the slice reset pins, one cycle after the
  // top's own logic. The first vector taken reaches the slice input registers
  // two edges after their reset has released, so no slice sees part of it.
  always_ff @(posedge clk) begin
    capture_enable <= central_rst_n;
  end

endmodule
