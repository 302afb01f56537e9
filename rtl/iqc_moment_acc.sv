// Block sums of the nine second-order moments of one slice.
module iqc_moment_acc
  import iqc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          valid,       // vector in the input register
  input  logic                          block_end,   // with the last vector of a block
  input  logic signed [IN_W-1:0]        center_i,    // I[n]
  input  logic [WINDOW_IN*IN_W-1:0]     samples_q,
  output logic [MOMENTS*BLOCK_W-1:0]    block_sum    // loaded on the edge after the last product
);

  localparam int PRODUCT_W = 2 * IN_W;

  // MOMENT OPERANDS
  // The lag products pair I[n] with Q[n-3] to Q[n+3], all of which are in
  // the sample window because the halo is at least MAX_LAG samples deep.
  logic signed [IN_W-1:0] center_q;
  logic signed [IN_W-1:0] lag_q [2*MAX_LAG+1];

  assign center_q = samples_q[IN_W*HALO +: IN_W];

  always_comb begin
    for (int m = 0; m <= 2 * MAX_LAG; m++) begin
      lag_q[m] = samples_q[IN_W*(HALO-MAX_LAG+m) +: IN_W];
    end
  end

  // STAGE 2: PRODUCTS
  logic signed [PRODUCT_W-1:0] product [MOMENTS];
  logic                        product_valid;
  logic                        product_end;

  always_ff @(posedge clk) begin
    product[0] <= PRODUCT_W'(center_i) * PRODUCT_W'(center_i);
    product[1] <= PRODUCT_W'(center_q) * PRODUCT_W'(center_q);
    for (int m = 0; m <= 2 * MAX_LAG; m++) begin
      product[2+m] <= PRODUCT_W'(center_i) * PRODUCT_W'(lag_q[m]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_end <= 1'b0;
    end else begin
      product_valid <= valid;
      product_end <= block_end;
    end
  end

  // STAGE 3: BLOCK ACCUMULATORS
  logic signed [BLOCK_W-1:0] total [MOMENTS];
  logic signed [BLOCK_W-1:0] sum [MOMENTS];

  always_comb begin
    for (int i = 0; i < MOMENTS; i++) begin
      sum[i] = total[i] + BLOCK_W'(product[i]);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MOMENTS; i++) begin
      if (!rst_n || (product_valid && product_end)) begin
        total[i] <= '0;
      end else if (product_valid) begin
        total[i] <= sum[i];
      end
    end
  end

  // BLOCK RECORD
  // The record is clocked only on the edge that loads it, once a block.
  logic record_load;
  logic record_clk;

  assign record_load = product_valid && product_end;

  iqc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    for (int i = 0; i < MOMENTS; i++) begin
      block_sum[BLOCK_W*i +: BLOCK_W] <= sum[i];
    end
  end

endmodule
