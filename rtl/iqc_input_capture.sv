// Input sample registers beside the north-edge pins.
module iqc_input_capture
  import iqc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      capture_enable,
  input  logic                      in_valid,
  input  logic [SAMPLES*IN_W-1:0]   in_i,
  input  logic [SAMPLES*IN_W-1:0]   in_q,
  output logic                      capture_valid,
  output logic [SAMPLES*IN_W-1:0]   capture_i,
  output logic [SAMPLES*IN_W-1:0]   capture_q
);

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= in_valid & capture_enable;
    end
  end

  // SAMPLES
  // Data registers load every cycle and have no reset, because only a valid
  // vector moves the halo, the taps and the moments downstream.
  always_ff @(posedge clk) begin
    capture_i <= in_i;
    capture_q <= in_q;
  end

endmodule
