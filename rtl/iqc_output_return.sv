// Return and output registers for the corrected samples.
module iqc_output_return
  import iqc_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic [SLICES-1:0]                 cor_valid,
  input  logic [SLICES-1:0][LANES*OUT_W-1:0] cor_i,
  input  logic [SLICES-1:0][LANES*OUT_W-1:0] cor_q,
  output logic                              out_valid,
  output logic [SAMPLES*OUT_W-1:0]          out_i,
  output logic [SAMPLES*OUT_W-1:0]          out_q
);

  // RETURN STAGE ABOVE THE SLICES
  logic [SLICES-1:0]        return_valid;
  logic [SAMPLES*OUT_W-1:0] return_i;
  logic [SAMPLES*OUT_W-1:0] return_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= '0;
    end else begin
      return_valid <= cor_valid;
    end
  end

  always_ff @(posedge clk) begin
    return_i <= cor_i;
    return_q <= cor_q;
  end

  // OUTPUT STAGE BESIDE THE PINS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= &return_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_i <= return_i;
    out_q <= return_q;
  end

endmodule
