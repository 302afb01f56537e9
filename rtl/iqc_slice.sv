// Slice of four corrected lanes with its moment window, SRAM ring and BIST.
module iqc_slice
  import iqc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        smp_valid,
  input  logic [WINDOW_IN*IN_W-1:0]   smp_i,
  input  logic [WINDOW_IN*IN_W-1:0]   smp_q,
  output logic                        cor_valid,
  output logic [LANES*OUT_W-1:0]      cor_i,
  output logic [LANES*OUT_W-1:0]      cor_q,
  input  logic                        coef_valid,
  input  logic [3:0]                  coef_index,
  input  logic [COEF_W-1:0]           coef_value,
  input  logic                        coef_commit,
  input  logic                        coef_block_end,
  input  logic [WINDOW_W-1:0]         coef_window,
  output logic                        mom_valid,
  output logic [3:0]                  mom_index,
  output logic [TOTAL_W-1:0]          mom_data,
  input  logic                        bist_mode,
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic [SRAMS_PER_SLICE-1:0]  bist_fail,
  input  logic                        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,   // chains are stitched after synthesis
  input  logic [SCAN_CHAINS-1:0]      scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]      scan_out
);

  localparam int ADDR_W = $clog2(RING / SRAMS_PER_SLICE);

  // INPUT REGISTER
  logic                      valid_in;
  logic [WINDOW_IN*IN_W-1:0] samples_i;
  logic [WINDOW_IN*IN_W-1:0] samples_q;
  logic                      load;
  logic [3:0]                index;
  logic [COEF_W-1:0]         value;
  logic                      commit;
  logic                      block_end;
  logic [WINDOW_W-1:0]       window;
  logic                      bist_select;
  logic                      bist_run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      load <= 1'b0;
      commit <= 1'b0;
      block_end <= 1'b0;
      bist_select <= 1'b0;
      bist_run <= 1'b0;
    end else begin
      valid_in <= smp_valid;
      load <= coef_valid;
      commit <= coef_commit;
      block_end <= coef_block_end;
      bist_select <= bist_mode;
      bist_run <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    samples_i <= smp_i;
    samples_q <= smp_q;
    index <= coef_index;
    value <= coef_value;
    window <= coef_window;
  end

  // COEFFICIENTS
  logic [2*TAPS*COEF_W-1:0] taps;
  logic [COEF_W-1:0]        cross_coef;

  iqc_coef_bank u_coef_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (load),
    .index      (index),
    .value      (value),
    .commit     (commit),
    .taps       (taps),
    .cross_coef (cross_coef)
  );

  // LANES
  // Lane j takes samples 4k+j-TAPS+1 to 4k+j of the window.
  localparam int LANE_BASE = HALO - TAPS + 1;
  localparam int TAP_BITS  = TAPS * IN_W;
  localparam int COEF_BITS = TAPS * COEF_W;

  iqc_fir_lane u_lane0 (
    .clk    (clk),
    .in_i   (samples_i[IN_W*(LANE_BASE+0) +: TAP_BITS]),
    .in_q   (samples_q[IN_W*(LANE_BASE+0) +: TAP_BITS]),
    .coef_i (taps[0 +: COEF_BITS]),
    .coef_q (taps[COEF_BITS +: COEF_BITS]),
    .coef_x (cross_coef),
    .out_i  (cor_i[OUT_W*0 +: OUT_W]),
    .out_q  (cor_q[OUT_W*0 +: OUT_W])
  );

  iqc_fir_lane u_lane1 (
    .clk    (clk),
    .in_i   (samples_i[IN_W*(LANE_BASE+1) +: TAP_BITS]),
    .in_q   (samples_q[IN_W*(LANE_BASE+1) +: TAP_BITS]),
    .coef_i (taps[0 +: COEF_BITS]),
    .coef_q (taps[COEF_BITS +: COEF_BITS]),
    .coef_x (cross_coef),
    .out_i  (cor_i[OUT_W*1 +: OUT_W]),
    .out_q  (cor_q[OUT_W*1 +: OUT_W])
  );

  iqc_fir_lane u_lane2 (
    .clk    (clk),
    .in_i   (samples_i[IN_W*(LANE_BASE+2) +: TAP_BITS]),
    .in_q   (samples_q[IN_W*(LANE_BASE+2) +: TAP_BITS]),
    .coef_i (taps[0 +: COEF_BITS]),
    .coef_q (taps[COEF_BITS +: COEF_BITS]),
    .coef_x (cross_coef),
    .out_i  (cor_i[OUT_W*2 +: OUT_W]),
    .out_q  (cor_q[OUT_W*2 +: OUT_W])
  );

  iqc_fir_lane u_lane3 (
    .clk    (clk),
    .in_i   (samples_i[IN_W*(LANE_BASE+3) +: TAP_BITS]),
    .in_q   (samples_q[IN_W*(LANE_BASE+3) +: TAP_BITS]),
    .coef_i (taps[0 +: COEF_BITS]),
    .coef_q (taps[COEF_BITS +: COEF_BITS]),
    .coef_x (cross_coef),
    .out_i  (cor_i[OUT_W*3 +: OUT_W]),
    .out_q  (cor_q[OUT_W*3 +: OUT_W])
  );

  // VALID PIPELINE
  logic [4:0] valid_stage;   // stages 2 to 6

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[3:0], valid_in};
    end
  end

  assign cor_valid = valid_stage[4];

  // MOMENTS
  logic [MOMENTS*BLOCK_W-1:0] block_sum;

  iqc_moment_acc u_moment_acc (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .valid     (valid_in),
    .block_end (block_end),
    .center_i  (samples_i[IN_W*HALO +: IN_W]),
    .samples_q (samples_q),
    .block_sum (block_sum)
  );

  // WINDOW
  logic                 ring_ce0;
  logic                 ring_ce1;
  logic                 ring_we;
  logic [ADDR_W-1:0]    ring_addr;
  logic [RECORD_W-1:0]  ring_wdata;
  logic [RECORD_W-1:0]  read_data0;
  logic [RECORD_W-1:0]  read_data1;

  iqc_window u_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .block_end  (block_end),
    .window     (window),
    .bist_mode  (bist_select),
    .block_sum  (block_sum),
    .read_data0 (read_data0[MOMENTS*BLOCK_W-1:0]),
    .read_data1 (read_data1[MOMENTS*BLOCK_W-1:0]),
    .ram_ce0    (ring_ce0),
    .ram_ce1    (ring_ce1),
    .ram_we     (ring_we),
    .ram_addr   (ring_addr),
    .ram_wdata  (ring_wdata),
    .mom_valid  (mom_valid),
    .mom_index  (mom_index),
    .mom_data   (mom_data)
  );

  // MEMORY BIST
  logic                bist_ce;
  logic                bist_we;
  logic [ADDR_W-1:0]   bist_addr;
  logic [RECORD_W-1:0] bist_wdata;

  iqc_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .mode       (bist_select),
    .start      (bist_run),
    .done       (bist_done),
    .fail       (bist_fail),
    .ram_ce     (bist_ce),
    .ram_we     (bist_we),
    .ram_addr   (bist_addr),
    .ram_wdata  (bist_wdata),
    .ram_rdata0 (read_data0),
    .ram_rdata1 (read_data1)
  );

  // SRAMS
  logic                sram_ce0;
  logic                sram_ce1;
  logic                sram_we;
  logic [ADDR_W-1:0]   sram_addr;
  logic [RECORD_W-1:0] sram_wdata;

  assign sram_ce0 = bist_select ? bist_ce : ring_ce0;
  assign sram_ce1 = bist_select ? bist_ce : ring_ce1;
  assign sram_we = bist_select ? bist_we : ring_we;
  assign sram_addr = bist_select ? bist_addr : ring_addr;
  assign sram_wdata = bist_select ? bist_wdata : ring_wdata;

  iqc_sram u_sram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce0),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .rdata     (read_data0)
  );

  iqc_sram u_sram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (sram_ce1),
    .we        (sram_we),
    .addr      (sram_addr),
    .wdata     (sram_wdata),
    .rdata     (read_data1)
  );

  // SCAN
  assign scan_out = '0;

endmodule
