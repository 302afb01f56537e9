// Shared sizes and reset values of Carpo-IQC.
package iqc_pkg;

  // DATA PATH
  localparam int SLICES     = 8;                // hardened slices
  localparam int LANES      = 4;                // samples per slice
  localparam int SAMPLES    = SLICES * LANES;   // samples per vector
  localparam int IN_W       = 7;                // input sample width
  localparam int OUT_W      = 8;                // output sample width
  localparam int TAPS       = 4;                // taps per tributary
  localparam int HALO       = (TAPS - 1 > 3) ? TAPS - 1 : 3;
  localparam int WINDOW_IN  = LANES + HALO;     // samples that reach one slice
  localparam int COEF_W     = 12;               // coefficient word
  localparam int COEF_FRAC  = 10;               // fraction bits of a coefficient
  localparam int COEFS      = 2 * TAPS + 1;     // I taps, Q taps, cross term
  localparam int ACC_W      = IN_W + COEF_W + 2;
  localparam int LATENCY    = 10;               // in_valid to out_valid, cycles

  // MOMENTS AND WINDOW
  localparam int MOMENTS    = 9;                // I^2, Q^2, I.Q at lags -3 to +3
  localparam int MAX_LAG    = 3;
  localparam int BLOCK_LEN  = 256;              // valid vectors per block
  localparam int RING       = 128;              // block records in the ring
  localparam int BLOCK_W    = 22;               // block sum width
  localparam int SLICE_SUM_W = 29;              // window sum width in one slice
  localparam int TOTAL_W    = 32;               // window total across slices
  localparam int RECORD_W   = 256;              // SRAM word
  localparam int WINDOW_W   = 7;                // window length minus one

  // RESET COEFFICIENT SET
  // Zero-skew row of the skew table at unity gain and zero phase. The row is
  // a cubic interpolator centred 1.5 samples back, the group delay of every
  // solved set, so the first commit does not move the output in time.
  localparam logic signed [COEF_W-1:0] RESET_COEF [COEFS] = '{
    -12'sd64, 12'sd576, 12'sd576, -12'sd64,
    -12'sd64, 12'sd576, 12'sd576, -12'sd64,
    12'sd0
  };

  // TEST
  localparam int SCAN_CHAINS = 4;
  localparam int SRAMS_PER_SLICE = 2;
  localparam logic [31:0] IDCODE = 32'h1C1A_0001;

endpackage
