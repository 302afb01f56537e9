// Gain, phase and skew solver that builds the correction set from window totals.
module iqc_solver
  import iqc_pkg::*;
  import iqc_skew_table_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic [287:0] totals,
  input  logic [6:0]   window_m1,
  input  logic         narrow_fit,     // fit weights for the 0.6 band
  output logic         busy,
  output logic         done,
  output logic         set_valid,
  output logic [107:0] coef,
  output logic [31:0]  gain,
  output logic [31:0]  phase,
  output logic [31:0]  skew,
  output logic [7:0]   flags
);

  // CONSTANTS
  localparam int THRESHOLD_SHIFT = 6;
  localparam logic [27:0] RATIO_MAX = 28'hFFF_FFFF;

  typedef enum logic [4:0] {
    D_IDLE,
    D_CHECK,
    D_RATIO,
    D_GAIN,
    D_WAIT_POWER,
    D_NORMALISE,
    D_ROOT,
    D_SCALE,
    D_TANGENT,
    D_ROUND,
    D_CROSS,
    D_WAIT_FIT,
    D_SKEW,
    D_INDEX,
    D_LOOKUP,
    D_BUILD,
    D_FINISH
  } divide_state_t;

  typedef enum logic [3:0] {
    M_IDLE,
    M_POWER,
    M_SQUARE,
    M_DIFFERENCE,
    M_WIDTH,
    M_FIT,
    M_PHASE_SKEW,
    M_CARRIER_SKEW,
    M_PHASE_SQUARE,
    M_CARRIER_SQUARE,
    M_NOISE,
    M_THRESHOLD,
    M_COMPARE,
    M_WAIT_BUILD,
    M_TAP,
    M_TAP_ROUND
  } multiply_state_t;

  divide_state_t   divide_state;
  multiply_state_t multiply_state;

  // CAPTURED TOTALS
  logic signed [31:0] power_i;
  logic signed [31:0] power_q;
  logic signed [31:0] lag [7];
  logic [7:0]         window_length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      power_i <= '0;
      power_q <= '0;
      window_length <= '0;
      for (int j = 0; j < 7; j++) begin
        lag[j] <= '0;
      end
    end else if (start) begin
      power_i <= totals[31:0];
      power_q <= totals[63:32];
      window_length <= {1'b0, window_m1} + 8'd1;
      for (int j = 0; j < 7; j++) begin
        lag[j] <= totals[32*(j+2) +: 32];
      end
    end
  end

  // SHARED UNITS
  logic               multiply_start;
  logic signed [41:0] multiply_a;
  logic signed [31:0] multiply_b;
  logic [1:0]         multiply_steps_m1;
  logic               multiply_done;
  logic signed [73:0] multiply_product;

  logic               divide_start;
  logic [40:0]        divide_high;
  logic [27:0]        divide_low;
  logic [39:0]        divide_divisor;
  logic [4:0]         divide_count;
  logic               divide_done;
  logic               divide_overflow;
  logic [27:0]        divide_quotient;

  logic               root_start;
  logic [31:0]        root_radicand;
  logic               root_done;
  logic [15:0]        root_result;

  iqc_multiplier u_multiplier (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (start),
    .start        (multiply_start),
    .multiplicand (multiply_a),
    .multiplier   (multiply_b),
    .steps_m1     (multiply_steps_m1),
    .done         (multiply_done),
    .product      (multiply_product)
  );

  iqc_divider u_divider (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (start),
    .start         (divide_start),
    .dividend_high (divide_high),
    .dividend_low  (divide_low),
    .divisor       (divide_divisor),
    .count         (divide_count),
    .done          (divide_done),
    .overflow      (divide_overflow),
    .quotient      (divide_quotient)
  );

  iqc_sqrt u_sqrt (
    .clk      (clk),
    .rst_n    (rst_n),
    .clear    (start),
    .start    (root_start),
    .radicand (root_radicand),
    .done     (root_done),
    .root     (root_result)
  );

  // MOMENT NORMALISATION
  // The lag totals are shifted by the width of the larger power so that the
  // fit runs on 16-bit words. The same shift scales the noise reference. This
  // pipeline runs freely and settles six cycles after start, long before the
  // multiplier program reads the fit.
  logic [30:0]        power_max;
  logic [4:0]         moment_shift;
  logic signed [31:0] lag_shifted [7];
  logic signed [15:0] lag_norm [7];
  logic signed [16:0] even [4];
  logic signed [16:0] odd [4];
  logic signed [25:0] half_sum [8];
  logic signed [25:0] sum_phase;
  logic signed [25:0] sum_carrier_skew;
  logic signed [25:0] sum_carrier;
  logic signed [25:0] sum_phase_skew;
  logic signed [18:0] fit_phase;            // a
  logic signed [18:0] fit_carrier_skew;     // q
  logic signed [18:0] fit_carrier;          // b
  logic signed [18:0] fit_phase_skew;       // p

  assign power_max = (power_i[30:0] > power_q[30:0]) ? power_i[30:0] : power_q[30:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moment_shift <= '0;
    end else begin
      moment_shift <= '0;
      for (int b = 15; b < 31; b++) begin
        if (power_max[b]) begin
          moment_shift <= 5'(b - 14);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int j = 0; j < 7; j++) begin
        lag_shifted[j] <= '0;
        lag_norm[j] <= '0;
      end
    end else begin
      for (int j = 0; j < 7; j++) begin
        lag_shifted[j] <= lag[j] >>> moment_shift;
        if (lag_shifted[j] > 32'sd32767) begin
          lag_norm[j] <= 16'sh7FFF;
        end else if (lag_shifted[j] < -32'sd32768) begin
          lag_norm[j] <= 16'sh8000;
        end else begin
          lag_norm[j] <= 16'(lag_shifted[j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        even[k] <= '0;
        odd[k] <= '0;
      end
    end else begin
      even[0] <= 17'(lag_norm[3]);
      odd[0] <= '0;
      for (int k = 1; k < 4; k++) begin
        even[k] <= 17'(lag_norm[3+k]) + 17'(lag_norm[3-k]);
        odd[k] <= 17'(lag_norm[3+k]) - 17'(lag_norm[3-k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 8; k++) begin
        half_sum[k] <= '0;
      end
      sum_phase <= '0;
      sum_carrier_skew <= '0;
      sum_carrier <= '0;
      sum_phase_skew <= '0;
    end else begin
      if (narrow_fit) begin
        half_sum[0] <= 26'(FIT_NARROW_PHASE[0]) * even[0] + 26'(FIT_NARROW_PHASE[1]) * even[1];
        half_sum[1] <= 26'(FIT_NARROW_PHASE[2]) * even[2] + 26'(FIT_NARROW_PHASE[3]) * even[3];
        half_sum[2] <= 26'(FIT_NARROW_CARRIER_SKEW[0]) * even[0] + 26'(FIT_NARROW_CARRIER_SKEW[1]) * even[1];
        half_sum[3] <= 26'(FIT_NARROW_CARRIER_SKEW[2]) * even[2] + 26'(FIT_NARROW_CARRIER_SKEW[3]) * even[3];
        half_sum[4] <= 26'(FIT_NARROW_CARRIER[0]) * odd[0] + 26'(FIT_NARROW_CARRIER[1]) * odd[1];
        half_sum[5] <= 26'(FIT_NARROW_CARRIER[2]) * odd[2] + 26'(FIT_NARROW_CARRIER[3]) * odd[3];
        half_sum[6] <= 26'(FIT_NARROW_PHASE_SKEW[0]) * odd[0] + 26'(FIT_NARROW_PHASE_SKEW[1]) * odd[1];
        half_sum[7] <= 26'(FIT_NARROW_PHASE_SKEW[2]) * odd[2] + 26'(FIT_NARROW_PHASE_SKEW[3]) * odd[3];
      end else begin
        half_sum[0] <= 26'(FIT_PHASE[0]) * even[0] + 26'(FIT_PHASE[1]) * even[1];
        half_sum[1] <= 26'(FIT_PHASE[2]) * even[2] + 26'(FIT_PHASE[3]) * even[3];
        half_sum[2] <= 26'(FIT_CARRIER_SKEW[0]) * even[0] + 26'(FIT_CARRIER_SKEW[1]) * even[1];
        half_sum[3] <= 26'(FIT_CARRIER_SKEW[2]) * even[2] + 26'(FIT_CARRIER_SKEW[3]) * even[3];
        half_sum[4] <= 26'(FIT_CARRIER[0]) * odd[0] + 26'(FIT_CARRIER[1]) * odd[1];
        half_sum[5] <= 26'(FIT_CARRIER[2]) * odd[2] + 26'(FIT_CARRIER[3]) * odd[3];
        half_sum[6] <= 26'(FIT_PHASE_SKEW[0]) * odd[0] + 26'(FIT_PHASE_SKEW[1]) * odd[1];
        half_sum[7] <= 26'(FIT_PHASE_SKEW[2]) * odd[2] + 26'(FIT_PHASE_SKEW[3]) * odd[3];
      end
      sum_phase <= half_sum[0] + half_sum[1];
      sum_carrier_skew <= half_sum[2] + half_sum[3];
      sum_carrier <= half_sum[4] + half_sum[5];
      sum_phase_skew <= half_sum[6] + half_sum[7];
    end
  end

  assign fit_phase = 19'(sum_phase >>> FIT_SHIFT);
  assign fit_carrier_skew = 19'(sum_carrier_skew >>> FIT_SHIFT);
  assign fit_carrier = 19'(sum_carrier >>> FIT_SHIFT);
  assign fit_phase_skew = 19'(sum_phase_skew >>> FIT_SHIFT);

  // MULTIPLIER PROGRAM
  // Runs ahead of the divider program: power product, square of the lag 0
  // total, skew fit products and threshold, then the Q taps once the skew
  // index is known.
  logic signed [63:0] power_product;
  logic signed [63:0] determinant;
  logic [61:0]        noise;
  logic signed [37:0] numerator;
  logic [37:0]        denominator;
  logic               significant;
  logic               power_ready;
  logic               fit_ready;
  logic               build_go;
  logic               build_done;
  logic               build_overflow;
  logic [1:0]         tap_index;
  logic signed [5:0]  skew_new;
  logic [16:0]        scale;
  logic signed [11:0] taps_q [4];
  logic signed [11:0] row_q [4];
  logic signed [11:0] row_i [4];
  logic signed [5:0]  skew_clamped;
  logic [5:0]         row_q_index;
  logic [5:0]         row_i_index;
  logic signed [29:0] tap_product;
  logic [1:0]         tap_slot;
  logic               tap_pending;
  logic signed [15:0] tap_rounded;
  logic signed [61:0] threshold_product;
  logic signed [61:0] threshold;           // registered ahead of the wide compare

  // Clamp the row index so that no read can pass the end of the table.
  always_comb begin
    if (skew_new > 6'sd16) begin
      skew_clamped = 6'sd16;
    end else if (skew_new < -6'sd16) begin
      skew_clamped = -6'sd16;
    end else begin
      skew_clamped = skew_new;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_q_index <= 6'(SKEW_HALF_RANGE);
      row_i_index <= 6'(SKEW_HALF_RANGE);
    end else begin
      row_q_index <= 6'(SKEW_HALF_RANGE + int'(skew_clamped));
      row_i_index <= 6'(SKEW_HALF_RANGE - int'(skew_clamped));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        row_q[k] <= '0;
        row_i[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        row_q[k] <= SKEW_TAPS[row_q_index][k];
        row_i[k] <= SKEW_TAPS[row_i_index][k];
      end
    end
  end

  assign tap_rounded = 16'((tap_product + 30'sd8192) >>> 14);
  assign threshold_product = signed'(multiply_product[61:0]) <<< THRESHOLD_SHIFT;

  always_comb begin
    multiply_start = 1'b0;
    multiply_a = '0;
    multiply_b = '0;
    multiply_steps_m1 = 2'd3;
    case (multiply_state)
      M_POWER: begin
        multiply_start = 1'b1;
        multiply_a = 42'(power_i);
        multiply_b = power_q;
      end
      M_SQUARE: begin
        multiply_start = multiply_done;
        multiply_a = 42'(lag[3]);
        multiply_b = lag[3];
      end
      M_FIT: begin
        multiply_start = 1'b1;
        multiply_a = 42'(fit_phase_skew);
        multiply_b = 32'(fit_phase);
        multiply_steps_m1 = 2'd2;
      end
      M_PHASE_SKEW: begin
        multiply_start = multiply_done;
        multiply_a = 42'(fit_carrier_skew);
        multiply_b = 32'(fit_carrier);
        multiply_steps_m1 = 2'd2;
      end
      M_CARRIER_SKEW: begin
        multiply_start = multiply_done;
        multiply_a = 42'(fit_phase);
        multiply_b = 32'(fit_phase);
        multiply_steps_m1 = 2'd2;
      end
      M_PHASE_SQUARE: begin
        multiply_start = multiply_done;
        multiply_a = 42'(fit_carrier);
        multiply_b = 32'(fit_carrier);
        multiply_steps_m1 = 2'd2;
      end
      M_NOISE: begin
        multiply_start = 1'b1;
        multiply_a = 42'(denominator);
        multiply_b = 32'(window_length);
        multiply_steps_m1 = 2'd1;
      end
      M_WAIT_BUILD: begin
        multiply_start = build_go;
        multiply_a = 42'(scale);
        multiply_b = 32'(row_q[0]);
        multiply_steps_m1 = 2'd1;
      end
      M_TAP: begin
        multiply_start = multiply_done && tap_index != 2'd3;
        multiply_a = 42'(scale);
        multiply_b = 32'(row_q[tap_index + 2'd1]);
        multiply_steps_m1 = 2'd1;
      end
      default: begin
        multiply_start = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiply_state <= M_IDLE;
      power_product <= '0;
      determinant <= '0;
      noise <= '0;
      numerator <= '0;
      denominator <= '0;
      significant <= 1'b0;
      power_ready <= 1'b0;
      fit_ready <= 1'b0;
      build_done <= 1'b0;
      tap_index <= '0;
    end else if (start) begin
      multiply_state <= M_POWER;
      power_ready <= 1'b0;
      fit_ready <= 1'b0;
      build_done <= 1'b0;
      tap_index <= '0;
    end else begin
      case (multiply_state)
        M_POWER: begin
          multiply_state <= M_SQUARE;
        end
        M_SQUARE: begin
          if (multiply_done) begin
            power_product <= multiply_product[63:0];
            multiply_state <= M_DIFFERENCE;
          end
        end
        M_DIFFERENCE: begin
          if (multiply_done) begin
            determinant <= power_product - multiply_product[63:0];
            noise <= 62'(power_product >> {moment_shift, 1'b0});
            multiply_state <= M_WIDTH;
          end
        end
        M_WIDTH: begin
          power_ready <= 1'b1;
          multiply_state <= M_FIT;
        end
        M_FIT: begin
          multiply_state <= M_PHASE_SKEW;
        end
        M_PHASE_SKEW: begin
          if (multiply_done) begin
            numerator <= multiply_product[37:0];
            multiply_state <= M_CARRIER_SKEW;
          end
        end
        M_CARRIER_SKEW: begin
          if (multiply_done) begin
            numerator <= numerator + multiply_product[37:0];
            multiply_state <= M_PHASE_SQUARE;
          end
        end
        M_PHASE_SQUARE: begin
          if (multiply_done) begin
            denominator <= multiply_product[37:0];
            multiply_state <= M_CARRIER_SQUARE;
          end
        end
        M_CARRIER_SQUARE: begin
          if (multiply_done) begin
            denominator <= denominator + multiply_product[37:0];
            multiply_state <= M_NOISE;
          end
        end
        M_NOISE: begin
          multiply_state <= M_THRESHOLD;
        end
        M_THRESHOLD: begin
          if (multiply_done) begin
            threshold <= threshold_product;
            multiply_state <= M_COMPARE;
          end
        end
        M_COMPARE: begin
          significant <= 64'(threshold) > {2'b00, noise};
          fit_ready <= 1'b1;
          multiply_state <= M_WAIT_BUILD;
        end
        M_WAIT_BUILD: begin
          if (build_go) begin
            tap_index <= '0;
            multiply_state <= M_TAP;
          end
        end
        M_TAP: begin
          if (multiply_done) begin
            tap_index <= tap_index + 2'd1;
            if (tap_index == 2'd3) begin
              multiply_state <= M_TAP_ROUND;
            end
          end
        end
        M_TAP_ROUND: begin
          build_done <= 1'b1;
          multiply_state <= M_IDLE;
        end
        default: begin
          multiply_state <= M_IDLE;
        end
      endcase
    end
  end

  // Q TAP ROUNDING
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      tap_product <= '0;
      tap_slot <= '0;
      tap_pending <= 1'b0;
      build_overflow <= 1'b0;
      for (int k = 0; k < 4; k++) begin
        taps_q[k] <= '0;
      end
    end else begin
      tap_pending <= multiply_state == M_TAP && multiply_done;
      tap_product <= multiply_product[29:0];
      tap_slot <= tap_index;
      if (tap_pending) begin
        taps_q[tap_slot] <= tap_rounded[11:0];
        if (tap_rounded > 16'sd2047 || tap_rounded < -16'sd2048) begin
          build_overflow <= 1'b1;
        end
      end
    end
  end

  // DIVIDER PROGRAM
  logic [15:0]        gain_new;
  logic [3:0]         root_shift;
  logic [15:0]        root_value;
  logic [15:0]        tangent;
  logic [31:0]        lag_zero_magnitude;
  logic [44:0]        scale_dividend;
  logic [45:0]        tangent_dividend;
  logic [36:0]        numerator_magnitude;
  logic [12:0]        cross_magnitude;
  logic signed [11:0] cross_new;
  logic signed [16:0] phase_new;
  logic [6:0]         skew_magnitude;
  logic [7:0]         solve_flags;
  logic               solve_ok;
  logic [5:0]         determinant_width;

  assign lag_zero_magnitude = lag[3][31] ? 32'(-lag[3]) : 32'(lag[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_dividend <= '0;
      tangent_dividend <= '0;
      cross_magnitude <= '0;
    end else begin
      scale_dividend <= {power_i[30:0], 14'd0} >> root_shift;
      tangent_dividend <= {lag_zero_magnitude, 14'd0} >> root_shift;
      cross_magnitude <= 13'(tangent[15:4]) + 13'(tangent[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      numerator_magnitude <= '0;
    end else begin
      numerator_magnitude <= numerator[37] ? 37'(-numerator) : 37'(numerator);
    end
  end

  assign skew_magnitude = 7'((divide_quotient[6:0] + 8'd1) >> 1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      determinant_width <= '0;
    end else begin
      determinant_width <= '0;
      for (int b = 0; b < 63; b++) begin
        if (determinant[b]) begin
          determinant_width <= 6'(b + 1);
        end
      end
    end
  end

  always_comb begin
    divide_start = 1'b0;
    divide_high = '0;
    divide_low = '0;
    divide_divisor = '0;
    divide_count = '0;
    root_start = 1'b0;
    root_radicand = '0;
    case (divide_state)
      D_CHECK: begin
        divide_start = 1'b1;
        divide_high = 41'(power_q[30:4]);
        divide_low = {power_q[3:0], 24'd0};
        divide_divisor = 40'(power_i[30:0]);
        divide_count = 5'd28;
      end
      D_RATIO: begin
        root_start = divide_done;
        root_radicand = divide_overflow ? 32'(RATIO_MAX) : 32'(divide_quotient);
      end
      D_NORMALISE: begin
        root_start = 1'b1;
        root_radicand = 32'(determinant >> {root_shift, 1'b0});
      end
      D_ROOT: begin
        divide_start = root_done;
        divide_high = 41'(scale_dividend[44:16]);
        divide_low = {scale_dividend[15:0], 12'd0};
        divide_divisor = 40'(root_result);
        divide_count = 5'd16;
      end
      D_SCALE: begin
        divide_start = divide_done && !divide_overflow;
        divide_high = 41'(tangent_dividend[45:16]);
        divide_low = {tangent_dividend[15:0], 12'd0};
        divide_divisor = 40'(root_value);
        divide_count = 5'd16;
      end
      D_WAIT_FIT: begin
        divide_start = fit_ready && significant;
        divide_high = 41'(numerator_magnitude[36:1]);
        divide_low = {numerator_magnitude[0], 27'd0};
        divide_divisor = 40'(denominator);
        divide_count = 5'd7;
      end
      default: begin
        divide_start = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_state <= D_IDLE;
      gain_new <= '0;
      root_shift <= '0;
      root_value <= '0;
      scale <= '0;
      tangent <= '0;
      cross_new <= '0;
      phase_new <= '0;
      skew_new <= '0;
      solve_flags <= '0;
      solve_ok <= 1'b0;
      build_go <= 1'b0;
    end else if (start) begin
      divide_state <= D_CHECK;
      solve_flags <= {1'b0, busy, 6'd0};
      solve_ok <= 1'b0;
      build_go <= 1'b0;
    end else begin
      case (divide_state)
        D_CHECK: begin
          if (power_i <= 0 || power_q <= 0) begin
            solve_flags[0] <= 1'b1;
            divide_state <= D_FINISH;
          end else begin
            divide_state <= D_RATIO;
          end
        end
        D_RATIO: begin
          if (divide_done) begin
            divide_state <= D_GAIN;
          end
        end
        D_GAIN: begin
          if (root_done) begin
            gain_new <= root_result;
            divide_state <= D_WAIT_POWER;
          end
        end
        D_WAIT_POWER: begin
          if (power_ready) begin
            if (determinant == 0) begin
              solve_flags[1] <= 1'b1;
              divide_state <= D_FINISH;
            end else if (determinant < 0) begin
              solve_flags[2] <= 1'b1;
              divide_state <= D_FINISH;
            end else begin
              root_shift <= (determinant_width > 6'd31) ? 4'((determinant_width - 6'd31) >> 1) : 4'd0;
              divide_state <= D_NORMALISE;
            end
          end
        end
        D_NORMALISE: begin
          divide_state <= D_ROOT;
        end
        D_ROOT: begin
          if (root_done) begin
            root_value <= root_result;
            divide_state <= D_SCALE;
          end
        end
        D_SCALE: begin
          if (divide_done) begin
            if (divide_overflow) begin
              solve_flags[4] <= 1'b1;
              divide_state <= D_FINISH;
            end else begin
              scale <= {1'b0, divide_quotient[15:0]};
              divide_state <= D_TANGENT;
            end
          end
        end
        D_TANGENT: begin
          if (divide_done) begin
            if (divide_overflow) begin
              solve_flags[4] <= 1'b1;
              divide_state <= D_FINISH;
            end else begin
              tangent <= divide_quotient[15:0];
              divide_state <= D_ROUND;
            end
          end
        end
        D_ROUND: begin
          divide_state <= D_CROSS;
        end
        D_CROSS: begin
          if (lag[3] >= 0) begin
            cross_new <= 12'(-cross_magnitude);
            phase_new <= 17'(tangent);
          end else begin
            cross_new <= 12'(cross_magnitude);
            phase_new <= -17'(tangent);
          end
          if ((lag[3] >= 0 && cross_magnitude > 13'd2048) || (lag[3] < 0 && cross_magnitude > 13'd2047)) begin
            solve_flags[4] <= 1'b1;
            divide_state <= D_FINISH;
          end else begin
            divide_state <= D_WAIT_FIT;
          end
        end
        D_WAIT_FIT: begin
          if (fit_ready) begin
            if (significant) begin
              divide_state <= D_SKEW;
            end else begin
              solve_flags[5] <= 1'b1;
              skew_new <= skew[5:0];
              divide_state <= D_INDEX;
            end
          end
        end
        D_SKEW: begin
          if (divide_done) begin
            if (divide_overflow || skew_magnitude > 7'(SKEW_HALF_RANGE)) begin
              solve_flags[3] <= 1'b1;
              divide_state <= D_FINISH;
            end else begin
              skew_new <= numerator[37] ? -6'(skew_magnitude) : 6'(skew_magnitude);
              divide_state <= D_INDEX;
            end
          end
        end
        D_INDEX: begin
          divide_state <= D_LOOKUP;
        end
        D_LOOKUP: begin
          build_go <= 1'b1;
          divide_state <= D_BUILD;
        end
        D_BUILD: begin
          build_go <= 1'b0;
          if (build_done) begin
            if (build_overflow) begin
              solve_flags[4] <= 1'b1;
            end else begin
              solve_ok <= 1'b1;
            end
            divide_state <= D_FINISH;
          end
        end
        D_FINISH: begin
          divide_state <= D_IDLE;
        end
        default: begin
          divide_state <= D_IDLE;
        end
      endcase
    end
  end

  // RESULTS
  // The set and words always hold the last good solve, so a guarded solve
  // leaves them as they were. Flags are driven only with done, because the
  // register block takes bit 6 on any cycle.
  assign busy = divide_state != D_IDLE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      set_valid <= 1'b0;
      flags <= '0;
      gain <= 32'd4096;
      phase <= '0;
      skew <= '0;
      for (int k = 0; k < COEFS; k++) begin
        coef[12*k +: 12] <= RESET_COEF[k];
      end
    end else begin
      done <= 1'b0;
      set_valid <= 1'b0;
      flags <= '0;
      if (divide_state == D_FINISH && !start) begin
        done <= 1'b1;
        set_valid <= solve_ok;
        flags <= solve_flags;
        if (solve_ok) begin
          gain <= 32'(gain_new);
          phase <= 32'(phase_new);
          skew <= 32'(skew_new);
          for (int k = 0; k < 4; k++) begin
            coef[12*k +: 12] <= row_i[k];
            coef[12*(k+4) +: 12] <= taps_q[k];
          end
          coef[96 +: 12] <= cross_new;
        end
      end
    end
  end

endmodule
