// One corrected lane: I and Q tap filters with the I-to-Q cross term.
module iqc_fir_lane
  import iqc_pkg::*;
(
  input  logic                     clk,
  input  logic [TAPS*IN_W-1:0]     in_i,     // oldest sample in the lowest bits
  input  logic [TAPS*IN_W-1:0]     in_q,
  input  logic [TAPS*COEF_W-1:0]   coef_i,   // tap k at bits [12k+11:12k]
  input  logic [TAPS*COEF_W-1:0]   coef_q,
  input  logic signed [COEF_W-1:0] coef_x,   // belongs to the sums in stage 3
  output logic [OUT_W-1:0]         out_i,
  output logic [OUT_W-1:0]         out_q
);

  // WIDTHS
  localparam int PROD_W   = IN_W + COEF_W;
  localparam int HIGH_W   = ACC_W - COEF_FRAC;
  localparam int PART_W   = HIGH_W + COEF_W;
  localparam int SUM_W    = ACC_W + 1;   // cross coefficient below 2.0
  localparam int SHIFT    = COEF_FRAC - 1;
  localparam int ROUND_W  = SUM_W - SHIFT;

  // Unity gain gives y = 2x, so the output is taken from bit COEF_FRAC-1 up.
  localparam logic signed [SUM_W-1:0]   HALF_LSB = SUM_W'(1) <<< (SHIFT - 1);
  localparam logic signed [ROUND_W-1:0] OUT_MAX  = ROUND_W'(2 ** (OUT_W - 1) - 1);
  localparam logic signed [ROUND_W-1:0] OUT_MIN  = -ROUND_W'(2 ** (OUT_W - 1));

  function automatic logic [OUT_W-1:0] saturate(input logic signed [ROUND_W-1:0] value);
    if (value > OUT_MAX) begin
      return OUT_MAX[OUT_W-1:0];
    end
    if (value < OUT_MIN) begin
      return OUT_MIN[OUT_W-1:0];
    end
    return value[OUT_W-1:0];
  endfunction

  // TAPS AND SAMPLES
  logic signed [IN_W-1:0]   sample_i [TAPS];   // sample_i[k] = I[n-k]
  logic signed [IN_W-1:0]   sample_q [TAPS];
  logic signed [COEF_W-1:0] tap_i [TAPS];
  logic signed [COEF_W-1:0] tap_q [TAPS];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      sample_i[k] = in_i[IN_W*(TAPS-1-k) +: IN_W];
      sample_q[k] = in_q[IN_W*(TAPS-1-k) +: IN_W];
      tap_i[k] = coef_i[COEF_W*k +: COEF_W];
      tap_q[k] = coef_q[COEF_W*k +: COEF_W];
    end
  end

  // STAGE 2: TAP PRODUCTS
  logic signed [PROD_W-1:0] product_i [TAPS];
  logic signed [PROD_W-1:0] product_q [TAPS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < TAPS; k++) begin
      product_i[k] <= PROD_W'(tap_i[k]) * PROD_W'(sample_i[k]);
      product_q[k] <= PROD_W'(tap_q[k]) * PROD_W'(sample_q[k]);
    end
  end

  // STAGE 3: TRIBUTARY SUMS
  logic signed [ACC_W-1:0] acc_i_next;
  logic signed [ACC_W-1:0] acc_q_next;
  logic signed [ACC_W-1:0] acc_i;
  logic signed [ACC_W-1:0] acc_q;

  always_comb begin
    acc_i_next = '0;
    acc_q_next = '0;
    for (int k = 0; k < TAPS; k++) begin
      acc_i_next += ACC_W'(product_i[k]);
      acc_q_next += ACC_W'(product_q[k]);
    end
  end

  always_ff @(posedge clk) begin
    acc_i <= acc_i_next;
    acc_q <= acc_q_next;
  end

  // STAGE 4: CROSS PRODUCT IN TWO HALVES, I ROUNDED
  // The I sum is split at the binary point of the cross coefficient, so that
  // floor(cX * accI / 1024) = cX * high + floor(cX * low / 1024) exactly and
  // the two shorter multiplies fit the cycle at SS.
  logic signed [HIGH_W-1:0] acc_i_high;
  logic signed [HIGH_W-1:0] acc_i_low;   // low bits, zero-extended
  logic signed [SUM_W-1:0]  cross_high;
  logic signed [COEF_W-1:0] cross_low;
  logic signed [ACC_W-1:0]  acc_q_delayed;
  logic [OUT_W-1:0]         result_i;

  assign acc_i_high = acc_i[ACC_W-1:COEF_FRAC];
  assign acc_i_low = HIGH_W'(acc_i[COEF_FRAC-1:0]);

  always_ff @(posedge clk) begin
    cross_high <= SUM_W'(PART_W'(coef_x) * PART_W'(acc_i_high));
    cross_low <= COEF_W'((PART_W'(coef_x) * PART_W'(acc_i_low)) >>> COEF_FRAC);
    acc_q_delayed <= acc_q;
    result_i <= saturate(ROUND_W'((SUM_W'(acc_i) + HALF_LSB) >>> SHIFT));
  end

  // STAGE 5: CROSS TERM ADDED TO Q
  logic signed [SUM_W-1:0] sum_q;
  logic [OUT_W-1:0]        result_q;
  logic [OUT_W-1:0]        result_i_delayed;

  assign sum_q = SUM_W'(acc_q_delayed) + cross_high + SUM_W'(cross_low) + HALF_LSB;

  always_ff @(posedge clk) begin
    result_q <= saturate(ROUND_W'(sum_q >>> SHIFT));
    result_i_delayed <= result_i;
  end

  // STAGE 6: OUTPUT REGISTER
  always_ff @(posedge clk) begin
    out_i <= result_i_delayed;
    out_q <= result_q;
  end

endmodule
