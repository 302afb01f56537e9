// Top level of the I/Q corrector with its eight slices and the bands around them.
module carpo_iqc
  import iqc_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // samples
  input  logic                      in_valid,
  input  logic [SAMPLES*IN_W-1:0]   in_i,
  input  logic [SAMPLES*IN_W-1:0]   in_q,
  output logic                      out_valid,
  output logic [SAMPLES*OUT_W-1:0]  out_i,
  output logic [SAMPLES*OUT_W-1:0]  out_q,

  // configuration packets
  input  logic                      pkt_in_valid,
  output logic                      pkt_in_ready,
  input  logic                      pkt_in_last,
  input  logic [31:0]               pkt_in_data,
  output logic                      pkt_out_valid,
  input  logic                      pkt_out_ready,
  output logic                      pkt_out_last,
  output logic [31:0]               pkt_out_data,

  // TAP
  input  logic                      tck,
  input  logic                      tms,
  input  logic                      tdi,
  output logic                      tdo,
  input  logic                      trst_n,

  // scan
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      scan_clk0,
  input  logic                      scan_clk1,
  input  logic                      scan_clk2,
  input  logic                      scan_clk3,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // CLOCK GROUPS
  // Group 0 clocks the top's own registers, slices 0 and 1 and the lockups
  // that launch from them. Group g clocks slices 2g and 2g+1.
  logic clk_group0;
  logic clk_group1;
  logic clk_group2;
  logic clk_group3;

  iqc_clock_mux u_clock_mux0 (
    .clk_a   (clk),
    .clk_b   (scan_clk0),
    .select  (test_mode),
    .clk_out (clk_group0)
  );

  iqc_clock_mux u_clock_mux1 (
    .clk_a   (clk),
    .clk_b   (scan_clk1),
    .select  (test_mode),
    .clk_out (clk_group1)
  );

  iqc_clock_mux u_clock_mux2 (
    .clk_a   (clk),
    .clk_b   (scan_clk2),
    .select  (test_mode),
    .clk_out (clk_group2)
  );

  iqc_clock_mux u_clock_mux3 (
    .clk_a   (clk),
    .clk_b   (scan_clk3),
    .select  (test_mode),
    .clk_out (clk_group3)
  );

  // RESET
  logic              rst_sync_n;
  logic              top_rst_n;
  logic [SLICES-1:0] slice_rst_n;
  logic              capture_enable;

  iqc_reset_sync u_reset_sync (
    .clk         (clk_group0),
    .rst_n_async (rst_n),
    .test_mode   (test_mode),
    .rst_n_sync  (rst_sync_n)
  );

  iqc_reset_pipe u_reset_pipe (
    .clk            (clk_group0),
    .rst_sync_n     (rst_sync_n),
    .top_rst_n      (top_rst_n),
    .slice_rst_n    (slice_rst_n),
    .capture_enable (capture_enable)
  );

  // INPUT CAPTURE AND DISTRIBUTION
  logic                                  capture_valid;
  logic [SAMPLES*IN_W-1:0]               capture_i;
  logic [SAMPLES*IN_W-1:0]               capture_q;
  logic [SLICES-1:0]                     smp_valid;
  logic [SLICES-1:0][WINDOW_IN*IN_W-1:0] smp_i;
  logic [SLICES-1:0][WINDOW_IN*IN_W-1:0] smp_q;

  iqc_input_capture u_input_capture (
    .clk            (clk_group0),
    .rst_n          (top_rst_n),
    .capture_enable (capture_enable),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .capture_valid  (capture_valid),
    .capture_i      (capture_i),
    .capture_q      (capture_q)
  );

  iqc_distribute u_distribute (
    .clk           (clk_group0),
    .rst_n         (top_rst_n),
    .capture_valid (capture_valid),
    .capture_i     (capture_i),
    .capture_q     (capture_q),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q)
  );

  // BLOCK COUNT
  logic        vector_take;
  logic        block_first;
  logic        block_last;
  logic [31:0] block_count;

  assign vector_take = in_valid & capture_enable;

  iqc_block_counter u_block_counter (
    .clk           (clk_group0),
    .rst_n         (top_rst_n),
    .capture_valid (capture_valid),
    .block_first   (block_first),
    .block_last    (block_last),
    .block_count   (block_count)
  );

  // COEFFICIENT BROADCAST
  logic [WINDOW_W-1:0]             window_m1;
  logic                            narrow_fit;
  logic                            narrow_fit_sent;
  logic                            set_request;
  logic [COEFS*COEF_W-1:0]         set_coef;
  logic                            set_pending;
  logic                            commit_sent;
  logic [COEFS*COEF_W-1:0]         pending_coef;
  logic [WINDOW_W-1:0]             window_sent;
  logic [SLICES-1:0]               coef_valid;
  logic [SLICES-1:0][3:0]          coef_index;
  logic [SLICES-1:0][COEF_W-1:0]   coef_value;
  logic [SLICES-1:0]               coef_commit;
  logic [SLICES-1:0]               coef_block_end;
  logic [SLICES-1:0][WINDOW_W-1:0] coef_window;

  iqc_broadcast u_broadcast (
    .clk            (clk_group0),
    .rst_n          (top_rst_n),
    .vector_take    (vector_take),
    .block_first    (block_first),
    .block_last     (block_last),
    .window_m1      (window_m1),
    .narrow_fit     (narrow_fit),
    .set_request    (set_request),
    .set_coef       (set_coef),
    .set_pending    (set_pending),
    .commit_sent    (commit_sent),
    .pending_coef   (pending_coef),
    .window_sent    (window_sent),
    .narrow_fit_sent (narrow_fit_sent),
    .coef_valid     (coef_valid),
    .coef_index     (coef_index),
    .coef_value     (coef_value),
    .coef_commit    (coef_commit),
    .coef_block_end (coef_block_end),
    .coef_window    (coef_window)
  );

  // MOMENT TOTALS
  logic [SLICES-1:0]              mom_valid;
  logic [SLICES-1:0][3:0]         mom_index;
  logic [SLICES-1:0][TOTAL_W-1:0] mom_data;
  logic                           solve_start;
  logic [MOMENTS*TOTAL_W-1:0]     totals;
  logic [WINDOW_W-1:0]            totals_window;

  iqc_moment_sum u_moment_sum (
    .clk           (clk_group0),
    .rst_n         (top_rst_n),
    .mom_valid     (mom_valid),
    .mom_index     (mom_index),
    .mom_data      (mom_data),
    .window_sent   (window_sent),
    .solve_start   (solve_start),
    .totals        (totals),
    .totals_window (totals_window)
  );

  // SOLVER
  logic                    solver_busy;
  logic                    solver_done;
  logic                    solver_set_valid;
  logic [COEFS*COEF_W-1:0] solver_coef;
  logic [31:0]             solver_gain;
  logic [31:0]             solver_phase;
  logic [31:0]             solver_skew;
  logic [7:0]              solver_flags;

  iqc_solver u_solver (
    .clk       (clk_group0),
    .rst_n     (top_rst_n),
    .start     (solve_start),
    .totals    (totals),
    .window_m1 (totals_window),
    .narrow_fit (narrow_fit_sent),
    .busy      (solver_busy),
    .done      (solver_done),
    .set_valid (solver_set_valid),
    .coef      (solver_coef),
    .gain      (solver_gain),
    .phase     (solver_phase),
    .skew      (solver_skew),
    .flags     (solver_flags)
  );

  // PACKETS AND REGISTERS
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        packet_error;
  logic        packet_ready;

  logic        packet_out_valid;

  // The asynchronous reset drops ready and the response valid at once,
  // before the synchronous reset reaches the packet interface two edges later.
  assign pkt_in_ready = packet_ready & rst_sync_n;
  assign pkt_out_valid = packet_out_valid & rst_sync_n;

  iqc_packet u_packet (
    .clk           (clk_group0),
    .rst_n         (top_rst_n),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (packet_ready),
    .pkt_in_last   (pkt_in_last),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (packet_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_data  (pkt_out_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read_address  (read_address),
    .read_data     (read_data),
    .packet_error  (packet_error)
  );

  iqc_regs u_regs (
    .clk              (clk_group0),
    .rst_n            (top_rst_n),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_address     (read_address),
    .read_data        (read_data),
    .packet_error     (packet_error),
    .window_m1        (window_m1),
    .narrow_fit       (narrow_fit),
    .set_request      (set_request),
    .set_coef         (set_coef),
    .set_pending      (set_pending),
    .commit_sent      (commit_sent),
    .pending_coef     (pending_coef),
    .block_count      (block_count),
    .solver_busy      (solver_busy),
    .solver_done      (solver_done),
    .solver_set_valid (solver_set_valid),
    .solver_coef      (solver_coef),
    .solver_gain      (solver_gain),
    .solver_phase     (solver_phase),
    .solver_skew      (solver_skew),
    .solver_flags     (solver_flags),
    .solve_start      (solve_start),
    .totals           (totals)
  );

  // TAP AND MEMORY BIST
  logic                                   mbist_select;
  logic                                   mbist_start;
  logic                                   mbist_done;
  logic [SLICES*SRAMS_PER_SLICE-1:0]      mbist_fail;
  logic [SLICES-1:0]                      bist_mode;
  logic [SLICES-1:0]                      bist_start;
  logic [SLICES-1:0]                      bist_done;
  logic [SLICES-1:0][SRAMS_PER_SLICE-1:0] bist_fail;

  iqc_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_select (mbist_select),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  iqc_test_sync u_test_sync (
    .clk          (clk_group0),
    .rst_n        (top_rst_n),
    .mbist_select (mbist_select),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  // SLICES
  logic [SLICES-1:0]                      cor_valid;
  logic [SLICES-1:0][LANES*OUT_W-1:0]     cor_i;
  logic [SLICES-1:0][LANES*OUT_W-1:0]     cor_q;
  logic [SLICES-1:0][SCAN_CHAINS-1:0]     slice_scan_in;
  logic [SLICES-1:0][SCAN_CHAINS-1:0]     slice_scan_out;

  iqc_slice u_slice0 (
    .clk            (clk_group0),
    .rst_n          (slice_rst_n[0]),
    .smp_valid      (smp_valid[0]),
    .smp_i          (smp_i[0]),
    .smp_q          (smp_q[0]),
    .cor_valid      (cor_valid[0]),
    .cor_i          (cor_i[0]),
    .cor_q          (cor_q[0]),
    .coef_valid     (coef_valid[0]),
    .coef_index     (coef_index[0]),
    .coef_value     (coef_value[0]),
    .coef_commit    (coef_commit[0]),
    .coef_block_end (coef_block_end[0]),
    .coef_window    (coef_window[0]),
    .mom_valid      (mom_valid[0]),
    .mom_index      (mom_index[0]),
    .mom_data       (mom_data[0]),
    .bist_mode      (bist_mode[0]),
    .bist_start     (bist_start[0]),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[0]),
    .scan_out       (slice_scan_out[0])
  );

  iqc_slice u_slice1 (
    .clk            (clk_group0),
    .rst_n          (slice_rst_n[1]),
    .smp_valid      (smp_valid[1]),
    .smp_i          (smp_i[1]),
    .smp_q          (smp_q[1]),
    .cor_valid      (cor_valid[1]),
    .cor_i          (cor_i[1]),
    .cor_q          (cor_q[1]),
    .coef_valid     (coef_valid[1]),
    .coef_index     (coef_index[1]),
    .coef_value     (coef_value[1]),
    .coef_commit    (coef_commit[1]),
    .coef_block_end (coef_block_end[1]),
    .coef_window    (coef_window[1]),
    .mom_valid      (mom_valid[1]),
    .mom_index      (mom_index[1]),
    .mom_data       (mom_data[1]),
    .bist_mode      (bist_mode[1]),
    .bist_start     (bist_start[1]),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[1]),
    .scan_out       (slice_scan_out[1])
  );

  iqc_slice u_slice2 (
    .clk            (clk_group1),
    .rst_n          (slice_rst_n[2]),
    .smp_valid      (smp_valid[2]),
    .smp_i          (smp_i[2]),
    .smp_q          (smp_q[2]),
    .cor_valid      (cor_valid[2]),
    .cor_i          (cor_i[2]),
    .cor_q          (cor_q[2]),
    .coef_valid     (coef_valid[2]),
    .coef_index     (coef_index[2]),
    .coef_value     (coef_value[2]),
    .coef_commit    (coef_commit[2]),
    .coef_block_end (coef_block_end[2]),
    .coef_window    (coef_window[2]),
    .mom_valid      (mom_valid[2]),
    .mom_index      (mom_index[2]),
    .mom_data       (mom_data[2]),
    .bist_mode      (bist_mode[2]),
    .bist_start     (bist_start[2]),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[2]),
    .scan_out       (slice_scan_out[2])
  );

  iqc_slice u_slice3 (
    .clk            (clk_group1),
    .rst_n          (slice_rst_n[3]),
    .smp_valid      (smp_valid[3]),
    .smp_i          (smp_i[3]),
    .smp_q          (smp_q[3]),
    .cor_valid      (cor_valid[3]),
    .cor_i          (cor_i[3]),
    .cor_q          (cor_q[3]),
    .coef_valid     (coef_valid[3]),
    .coef_index     (coef_index[3]),
    .coef_value     (coef_value[3]),
    .coef_commit    (coef_commit[3]),
    .coef_block_end (coef_block_end[3]),
    .coef_window    (coef_window[3]),
    .mom_valid      (mom_valid[3]),
    .mom_index      (mom_index[3]),
    .mom_data       (mom_data[3]),
    .bist_mode      (bist_mode[3]),
    .bist_start     (bist_start[3]),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[3]),
    .scan_out       (slice_scan_out[3])
  );

  iqc_slice u_slice4 (
    .clk            (clk_group2),
    .rst_n          (slice_rst_n[4]),
    .smp_valid      (smp_valid[4]),
    .smp_i          (smp_i[4]),
    .smp_q          (smp_q[4]),
    .cor_valid      (cor_valid[4]),
    .cor_i          (cor_i[4]),
    .cor_q          (cor_q[4]),
    .coef_valid     (coef_valid[4]),
    .coef_index     (coef_index[4]),
    .coef_value     (coef_value[4]),
    .coef_commit    (coef_commit[4]),
    .coef_block_end (coef_block_end[4]),
    .coef_window    (coef_window[4]),
    .mom_valid      (mom_valid[4]),
    .mom_index      (mom_index[4]),
    .mom_data       (mom_data[4]),
    .bist_mode      (bist_mode[4]),
    .bist_start     (bist_start[4]),
    .bist_done      (bist_done[4]),
    .bist_fail      (bist_fail[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[4]),
    .scan_out       (slice_scan_out[4])
  );

  iqc_slice u_slice5 (
    .clk            (clk_group2),
    .rst_n          (slice_rst_n[5]),
    .smp_valid      (smp_valid[5]),
    .smp_i          (smp_i[5]),
    .smp_q          (smp_q[5]),
    .cor_valid      (cor_valid[5]),
    .cor_i          (cor_i[5]),
    .cor_q          (cor_q[5]),
    .coef_valid     (coef_valid[5]),
    .coef_index     (coef_index[5]),
    .coef_value     (coef_value[5]),
    .coef_commit    (coef_commit[5]),
    .coef_block_end (coef_block_end[5]),
    .coef_window    (coef_window[5]),
    .mom_valid      (mom_valid[5]),
    .mom_index      (mom_index[5]),
    .mom_data       (mom_data[5]),
    .bist_mode      (bist_mode[5]),
    .bist_start     (bist_start[5]),
    .bist_done      (bist_done[5]),
    .bist_fail      (bist_fail[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[5]),
    .scan_out       (slice_scan_out[5])
  );

  iqc_slice u_slice6 (
    .clk            (clk_group3),
    .rst_n          (slice_rst_n[6]),
    .smp_valid      (smp_valid[6]),
    .smp_i          (smp_i[6]),
    .smp_q          (smp_q[6]),
    .cor_valid      (cor_valid[6]),
    .cor_i          (cor_i[6]),
    .cor_q          (cor_q[6]),
    .coef_valid     (coef_valid[6]),
    .coef_index     (coef_index[6]),
    .coef_value     (coef_value[6]),
    .coef_commit    (coef_commit[6]),
    .coef_block_end (coef_block_end[6]),
    .coef_window    (coef_window[6]),
    .mom_valid      (mom_valid[6]),
    .mom_index      (mom_index[6]),
    .mom_data       (mom_data[6]),
    .bist_mode      (bist_mode[6]),
    .bist_start     (bist_start[6]),
    .bist_done      (bist_done[6]),
    .bist_fail      (bist_fail[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[6]),
    .scan_out       (slice_scan_out[6])
  );

  iqc_slice u_slice7 (
    .clk            (clk_group3),
    .rst_n          (slice_rst_n[7]),
    .smp_valid      (smp_valid[7]),
    .smp_i          (smp_i[7]),
    .smp_q          (smp_q[7]),
    .cor_valid      (cor_valid[7]),
    .cor_i          (cor_i[7]),
    .cor_q          (cor_q[7]),
    .coef_valid     (coef_valid[7]),
    .coef_index     (coef_index[7]),
    .coef_value     (coef_value[7]),
    .coef_commit    (coef_commit[7]),
    .coef_block_end (coef_block_end[7]),
    .coef_window    (coef_window[7]),
    .mom_valid      (mom_valid[7]),
    .mom_index      (mom_index[7]),
    .mom_data       (mom_data[7]),
    .bist_mode      (bist_mode[7]),
    .bist_start     (bist_start[7]),
    .bist_done      (bist_done[7]),
    .bist_fail      (bist_fail[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (slice_scan_in[7]),
    .scan_out       (slice_scan_out[7])
  );

  // SCAN CHAINS BETWEEN SLICES
  // Chain c runs from scan_in[c] through slices 0 to 7, and the top's own
  // chain is stitched in ahead of slice 0's entry gate by the flow. The gate
  // holds slice 0's scan input low while scan_en is low, so that it reads the
  // same with or without the top's chain in front. Where a chain enters a
  // later clock group, a lockup latch on the launching group's clock holds
  // the bit until that clock falls, so the later group's edge 1 ns after the
  // launch still takes the bit from before it.
  iqc_scan_gate u_scan_gate_c0 (
    .scan_in  (scan_in[0]),
    .scan_en  (scan_en),
    .scan_out (slice_scan_in[0][0])
  );

  iqc_scan_gate u_scan_gate_c1 (
    .scan_in  (scan_in[1]),
    .scan_en  (scan_en),
    .scan_out (slice_scan_in[0][1])
  );

  iqc_scan_gate u_scan_gate_c2 (
    .scan_in  (scan_in[2]),
    .scan_en  (scan_en),
    .scan_out (slice_scan_in[0][2])
  );

  iqc_scan_gate u_scan_gate_c3 (
    .scan_in  (scan_in[3]),
    .scan_en  (scan_en),
    .scan_out (slice_scan_in[0][3])
  );

  assign slice_scan_in[1] = slice_scan_out[0];
  assign slice_scan_in[3] = slice_scan_out[2];
  assign slice_scan_in[5] = slice_scan_out[4];
  assign slice_scan_in[7] = slice_scan_out[6];

  // The last flop of a chain can be one without a reset, so scan_out would
  // stay unknown in functional mode until the data path fills it. Gating
  // with test_mode holds it low outside test.
  assign scan_out = slice_scan_out[7] & {SCAN_CHAINS{test_mode}};

  iqc_lockup u_lockup_c0_g1 (
    .clk (clk_group0),
    .d   (slice_scan_out[1][0]),
    .q   (slice_scan_in[2][0])
  );

  iqc_lockup u_lockup_c1_g1 (
    .clk (clk_group0),
    .d   (slice_scan_out[1][1]),
    .q   (slice_scan_in[2][1])
  );

  iqc_lockup u_lockup_c2_g1 (
    .clk (clk_group0),
    .d   (slice_scan_out[1][2]),
    .q   (slice_scan_in[2][2])
  );

  iqc_lockup u_lockup_c3_g1 (
    .clk (clk_group0),
    .d   (slice_scan_out[1][3]),
    .q   (slice_scan_in[2][3])
  );

  iqc_lockup u_lockup_c0_g2 (
    .clk (clk_group1),
    .d   (slice_scan_out[3][0]),
    .q   (slice_scan_in[4][0])
  );

  iqc_lockup u_lockup_c1_g2 (
    .clk (clk_group1),
    .d   (slice_scan_out[3][1]),
    .q   (slice_scan_in[4][1])
  );

  iqc_lockup u_lockup_c2_g2 (
    .clk (clk_group1),
    .d   (slice_scan_out[3][2]),
    .q   (slice_scan_in[4][2])
  );

  iqc_lockup u_lockup_c3_g2 (
    .clk (clk_group1),
    .d   (slice_scan_out[3][3]),
    .q   (slice_scan_in[4][3])
  );

  iqc_lockup u_lockup_c0_g3 (
    .clk (clk_group2),
    .d   (slice_scan_out[5][0]),
    .q   (slice_scan_in[6][0])
  );

  iqc_lockup u_lockup_c1_g3 (
    .clk (clk_group2),
    .d   (slice_scan_out[5][1]),
    .q   (slice_scan_in[6][1])
  );

  iqc_lockup u_lockup_c2_g3 (
    .clk (clk_group2),
    .d   (slice_scan_out[5][2]),
    .q   (slice_scan_in[6][2])
  );

  iqc_lockup u_lockup_c3_g3 (
    .clk (clk_group2),
    .d   (slice_scan_out[5][3]),
    .q   (slice_scan_in[6][3])
  );

  // OUTPUT
  // The vector valid is gated with the asynchronous reset as the packet
  // valids are, so no vector leaves after the assertion.
  logic return_out_valid;

  iqc_output_return u_output_return (
    .clk       (clk_group0),
    .rst_n     (top_rst_n),
    .cor_valid (cor_valid),
    .cor_i     (cor_i),
    .cor_q     (cor_q),
    .out_valid (return_out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  assign out_valid = return_out_valid & rst_sync_n;

endmodule
