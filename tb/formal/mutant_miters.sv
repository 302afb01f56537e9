// INPUT RULES
// The core reset reaches a slice for at least two cycles, MBIST select stays
// high for many tck cycles, and block ends come 256 valid vectors apart.
// Registers start from any value, so outputs are compared only after the
// first reset has held for RESET_CYCLES cycles.
module input_rules #(
  parameter int RESET_CYCLES = 4
) (
  input logic clk,
  input logic rst_n,
  input logic bist_mode,
  input logic block_end,
  output logic settled
);

  logic [2:0] reset_count = '0;
  logic       rst_q1 = 1'b0;
  logic       rst_q2 = 1'b0;
  logic       mode_q1 = 1'b0;
  logic       mode_q2 = 1'b0;
  logic [2:0] end_q = '0;

  always_ff @(posedge clk) begin
    if (reset_count != 3'(RESET_CYCLES))
      reset_count <= reset_count + 3'd1;
    rst_q1 <= rst_n;
    rst_q2 <= rst_q1;
    mode_q1 <= bist_mode;
    mode_q2 <= mode_q1;
    end_q <= {end_q[1:0], block_end};
  end

  assign settled = reset_count == 3'(RESET_CYCLES);

  // An induction trace may start from any count, and with the clock stopped
  // it can stay in the first reset for all of its steps. The count is bounded,
  // and until it settles the last edge sampled reset low.
`ifdef STATE_INVARIANTS
  always_comb begin
    assert (reset_count <= 3'(RESET_CYCLES));
    if (reset_count != 3'd0 && !settled)
      assert (!rst_q1);
  end
`endif

  always_comb begin
`ifndef ANY_STATE
    if (!settled)
      assume (!rst_n);
`endif
    assume (!(rst_q2 && !rst_q1 && rst_n));
`ifndef ANY_SELECT
    assume (!(!mode_q2 && mode_q1 && !bist_mode));
`endif
    assume (!(block_end && end_q != 3'd0));
  end

endmodule

// WINDOW
// The slice hands both SRAMs to the BIST while MBIST is selected, so the
// ring's pins count only with select low. The moment adders read a word only
// with its valid.
module window_miter
  import iqc_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       block_end,
  input logic [WINDOW_W-1:0]        window,
  input logic                       bist_mode,
  input logic [MOMENTS*BLOCK_W-1:0] block_sum,
  input logic [MOMENTS*BLOCK_W-1:0] read_data0,
  input logic [MOMENTS*BLOCK_W-1:0] read_data1
);

  localparam int ADDR_W = $clog2(RING / SRAMS_PER_SLICE);

  logic                settled;
  logic                ce0 [2];
  logic                ce1 [2];
  logic                we [2];
  logic [ADDR_W-1:0]   addr [2];
  logic [RECORD_W-1:0] wdata [2];
  logic                valid [2];
  logic [3:0]          index [2];
  logic [TOTAL_W-1:0]  data [2];

  input_rules u_rules (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_mode (bist_mode),
    .block_end (block_end),
    .settled   (settled)
  );

  iqc_window u_original (
    .clk        (clk),
    .scan_en    (1'b0),
    .rst_n      (rst_n),
    .block_end  (block_end),
    .window     (window),
    .bist_mode  (bist_mode),
    .block_sum  (block_sum),
    .read_data0 (read_data0),
    .read_data1 (read_data1),
    .ram_ce0    (ce0[0]),
    .ram_ce1    (ce1[0]),
    .ram_we     (we[0]),
    .ram_addr   (addr[0]),
    .ram_wdata  (wdata[0]),
    .mom_valid  (valid[0]),
    .mom_index  (index[0]),
    .mom_data   (data[0])
  );

  iqc_window_mutant u_mutant (
    .clk        (clk),
    .scan_en    (1'b0),
    .rst_n      (rst_n),
    .block_end  (block_end),
    .window     (window),
    .bist_mode  (bist_mode),
    .block_sum  (block_sum),
    .read_data0 (read_data0),
    .read_data1 (read_data1),
    .ram_ce0    (ce0[1]),
    .ram_ce1    (ce1[1]),
    .ram_we     (we[1]),
    .ram_addr   (addr[1]),
    .ram_wdata  (wdata[1]),
    .mom_valid  (valid[1]),
    .mom_index  (index[1]),
    .mom_data   (data[1])
  );

  always_comb begin
    if (settled && !bist_mode) begin
      assert (ce0[0] == ce0[1] && ce1[0] == ce1[1]);
      if (ce0[0] || ce1[0]) begin
        assert (we[0] == we[1] && addr[0] == addr[1]);
        if (we[0])
          assert (wdata[0] == wdata[1]);
      end
    end
    if (settled) begin
      assert (valid[0] == valid[1]);
      if (valid[0])
        assert (index[0] == index[1] && data[0] == data[1]);
    end
  end

`ifdef STATE_INVARIANTS
  // STATE INVARIANTS
  // Induction needs the two copies tied together. Every register of the
  // mutant equals the original's, except for the one difference that the
  // define of its mutant allows. Each such difference starts on an edge at
  // which select rises or reset falls, and the input rules then keep select
  // high or reset low for one more cycle, which clears it in both copies.
  //
  // The clock can stop for any number of steps, so an induction trace may
  // spend its whole length in the first reset, and every invariant must carry
  // over a single cycle. The copies are tied from the first edge of that
  // reset, which resets both and clears their sums (sums_clear holds the gate
  // open). The registers without a reset are tied from the second edge, and
  // so is change_step, which the mutant of window_107 loads from the
  // power-up value of update_step on the first.
  logic select_rose;
  logic reset_fell;

  assign select_rose = u_rules.mode_q1 && !u_rules.mode_q2;
  assign reset_fell = !u_rules.rst_q1 && u_rules.rst_q2;

  always_comb begin
    // Registers with a reset, sums and gate
    if (u_rules.reset_count != 3'd0) begin
      assert (u_mutant.length == u_original.length);
      assert (u_mutant.ram_ce0 == u_original.ram_ce0);
      assert (u_mutant.ram_ce1 == u_original.ram_ce1);
      assert (u_mutant.write_step == u_original.write_step);
      assert (u_mutant.pointer == u_original.pointer);
      assert (u_mutant.fill == u_original.fill);
      assert (u_mutant.full == u_original.full);
      assert (u_mutant.send == u_original.send);
      assert (u_mutant.mom_valid == u_original.mom_valid);
      assert (u_mutant.mom_index == u_original.mom_index);
      assert (u_mutant.u_sums_gate.u_cell.enable_latched == u_original.u_sums_gate.u_cell.enable_latched);

`ifdef WINDOW_90
      // Record taken in as select rises
      assert (u_mutant.update_step == u_original.update_step
              || (u_mutant.update_step && select_rose));
`else
      assert (u_mutant.update_step == u_original.update_step);
`endif

`ifdef WINDOW_19
      // Sum 3 takes the change in as select rises or reset falls
      for (int i = 0; i < MOMENTS; i++)
        assert (u_mutant.window_sum[i] == u_original.window_sum[i]
                || (i == 3 && (select_rose || reset_fell)));
`else
      for (int i = 0; i < MOMENTS; i++)
        assert (u_mutant.window_sum[i] == u_original.window_sum[i]);
`endif
    end

    // Original after an edge in reset or MBIST
    if (u_rules.reset_count != 3'd0 && (!u_rules.rst_q1 || u_rules.mode_q1)) begin
      assert (!u_original.write_step && !u_original.update_step);
      assert (!u_original.full);
    end

    // From the second edge
    if (u_rules.reset_count >= 3'd2) begin
`ifdef WINDOW_107
      // Change step held over the first reset cycle
      assert (u_mutant.change_step == u_original.change_step
              || (u_mutant.change_step && reset_fell));
`else
      assert (u_mutant.change_step == u_original.change_step);
`endif

      assert (u_mutant.ram_addr == u_original.ram_addr);
      assert (u_mutant.leaving_sel == u_original.leaving_sel);
      for (int i = 0; i < MOMENTS; i++)
        assert (u_mutant.change[i] == u_original.change[i]);

`ifdef WINDOW_19
      // A word read from sum 3 as it differs is loaded with valid low
      assert (u_mutant.mom_data == u_original.mom_data
              || (!u_original.mom_valid && (u_rules.mode_q1 || !u_rules.rst_q1)));
`else
      assert (u_mutant.mom_data == u_original.mom_data);
`endif
    end
  end
`endif

endmodule

// BLOCK RECORD
// The moment accumulator of each copy feeds its own window. A block end comes
// with a valid vector, as the top sends it with the block's last vector.
module moment_miter
  import iqc_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic                       valid,
  input logic                       block_end,
  input logic signed [IN_W-1:0]     center_i,
  input logic [WINDOW_IN*IN_W-1:0]  samples_q,
  input logic [WINDOW_W-1:0]        window,
  input logic                       bist_mode,
  input logic [MOMENTS*BLOCK_W-1:0] read_data0,
  input logic [MOMENTS*BLOCK_W-1:0] read_data1
);

  localparam int ADDR_W = $clog2(RING / SRAMS_PER_SLICE);

  logic                       settled;
  logic [MOMENTS*BLOCK_W-1:0] block_sum [2];
  logic                       ce0 [2];
  logic                       ce1 [2];
  logic                       we [2];
  logic [ADDR_W-1:0]          addr [2];
  logic [RECORD_W-1:0]        wdata [2];
  logic                       mom_valid [2];
  logic [3:0]                 index [2];
  logic [TOTAL_W-1:0]         data [2];

  input_rules u_rules (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_mode (bist_mode),
    .block_end (block_end),
    .settled   (settled)
  );

  always_comb
    assume (!block_end || valid);

  iqc_moment_acc u_original (
    .clk       (clk),
    .scan_en   (1'b0),
    .rst_n     (rst_n),
    .valid     (valid),
    .block_end (block_end),
    .center_i  (center_i),
    .samples_q (samples_q),
    .block_sum (block_sum[0])
  );

  iqc_moment_acc_mutant u_mutant (
    .clk       (clk),
    .scan_en   (1'b0),
    .rst_n     (rst_n),
    .valid     (valid),
    .block_end (block_end),
    .center_i  (center_i),
    .samples_q (samples_q),
    .block_sum (block_sum[1])
  );

  for (genvar k = 0; k < 2; k++) begin : g_window
    iqc_window u_window (
      .clk        (clk),
      .scan_en    (1'b0),
      .rst_n      (rst_n),
      .block_end  (block_end),
      .window     (window),
      .bist_mode  (bist_mode),
      .block_sum  (block_sum[k]),
      .read_data0 (read_data0),
      .read_data1 (read_data1),
      .ram_ce0    (ce0[k]),
      .ram_ce1    (ce1[k]),
      .ram_we     (we[k]),
      .ram_addr   (addr[k]),
      .ram_wdata  (wdata[k]),
      .mom_valid  (mom_valid[k]),
      .mom_index  (index[k]),
      .mom_data   (data[k])
    );
  end

  always_comb begin
    if (settled && !bist_mode) begin
      assert (ce0[0] == ce0[1] && ce1[0] == ce1[1]);
      if (ce0[0] || ce1[0]) begin
        assert (we[0] == we[1] && addr[0] == addr[1]);
        if (we[0])
          assert (wdata[0] == wdata[1]);
      end
    end
    if (settled) begin
      assert (mom_valid[0] == mom_valid[1]);
      if (mom_valid[0])
        assert (index[0] == index[1] && data[0] == data[1]);
    end
  end

`ifdef STATE_INVARIANTS
  // STATE INVARIANTS
  // Once settled, both accumulators and both windows hold the same state.
  // The mutant's block record may differ, but not in the cycle in which its
  // window takes the record in, and the window's registered change may
  // differ, but not when it is added to the sums.
  always_comb begin
    if (settled) begin
      assert (u_mutant.product_valid == u_original.product_valid);
      assert (u_mutant.product_end == u_original.product_end);
      for (int i = 0; i < MOMENTS; i++) begin
        assert (u_mutant.product[i] == u_original.product[i]);
        assert (u_mutant.total[i] == u_original.total[i]);
      end
`ifdef MOMENT_29
      if (g_window[0].u_window.update_step)
        assert (block_sum[1] == block_sum[0]);
`else
      assert (block_sum[1] == block_sum[0]);
`endif

      assert (g_window[1].u_window.length == g_window[0].u_window.length);
      assert (g_window[1].u_window.ram_ce0 == g_window[0].u_window.ram_ce0);
      assert (g_window[1].u_window.ram_ce1 == g_window[0].u_window.ram_ce1);
      assert (g_window[1].u_window.write_step == g_window[0].u_window.write_step);
      assert (g_window[1].u_window.update_step == g_window[0].u_window.update_step);
      assert (g_window[1].u_window.pointer == g_window[0].u_window.pointer);
      assert (g_window[1].u_window.ram_addr == g_window[0].u_window.ram_addr);
      assert (g_window[1].u_window.leaving_sel == g_window[0].u_window.leaving_sel);
      assert (g_window[1].u_window.fill == g_window[0].u_window.fill);
      assert (g_window[1].u_window.full == g_window[0].u_window.full);
      assert (g_window[1].u_window.change_step == g_window[0].u_window.change_step);
      assert (g_window[1].u_window.send == g_window[0].u_window.send);
      assert (g_window[1].u_window.mom_valid == g_window[0].u_window.mom_valid);
      assert (g_window[1].u_window.mom_index == g_window[0].u_window.mom_index);
      assert (g_window[1].u_window.mom_data == g_window[0].u_window.mom_data);
      for (int i = 0; i < MOMENTS; i++) begin
        assert (g_window[1].u_window.window_sum[i] == g_window[0].u_window.window_sum[i]);
`ifdef MOMENT_29
        if (g_window[0].u_window.change_step)
          assert (g_window[1].u_window.change[i] == g_window[0].u_window.change[i]);
`else
        assert (g_window[1].u_window.change[i] == g_window[0].u_window.change[i]);
`endif
      end
    end
  end
`endif

endmodule

// COEFFICIENT BANKS
// The top's broadcast and reset fan-out drive the slice's input register and
// both banks, so every commit follows the nine words of its set.
module coef_miter
  import iqc_pkg::*;
(
  input logic                    clk,
  input logic                    rst_sync_n,
  input logic                    vector_take,
  input logic                    block_first,
  input logic                    block_last,
  input logic [WINDOW_W-1:0]     window_m1,
  input logic                    set_request,
  input logic [COEFS*COEF_W-1:0] set_coef
);

  logic                            top_rst_n;
  logic [SLICES-1:0]               slice_rst_n;
  logic                            capture_enable;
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
  logic                            settled;
  logic [2*TAPS*COEF_W-1:0]        taps [2];
  logic [COEF_W-1:0]               cross_coef [2];

  input_rules u_rules (
    .clk       (clk),
    .rst_n     (rst_sync_n),
    .bist_mode (1'b0),
    .block_end (1'b0),
    .settled   (settled)
  );

  iqc_reset_pipe u_reset_pipe (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .top_rst_n      (top_rst_n),
    .slice_rst_n    (slice_rst_n),
    .capture_enable (capture_enable)
  );

  iqc_broadcast u_broadcast (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .vector_take    (vector_take),
    .block_first    (block_first),
    .block_last     (block_last),
    .window_m1      (window_m1),
    .set_request    (set_request),
    .set_coef       (set_coef),
    .set_pending    (set_pending),
    .commit_sent    (commit_sent),
    .pending_coef   (pending_coef),
    .window_sent    (window_sent),
    .coef_valid     (coef_valid),
    .coef_index     (coef_index),
    .coef_value     (coef_value),
    .coef_commit    (coef_commit),
    .coef_block_end (coef_block_end),
    .coef_window    (coef_window)
  );

  // SLICE INPUT REGISTER
  logic              load;
  logic [3:0]        index;
  logic [COEF_W-1:0] value;
  logic              commit;

  always_ff @(posedge clk) begin
    if (!slice_rst_n[0]) begin
      load <= 1'b0;
      commit <= 1'b0;
    end else begin
      load <= coef_valid[0];
      commit <= coef_commit[0];
    end
  end

  always_ff @(posedge clk) begin
    index <= coef_index[0];
    value <= coef_value[0];
  end

  iqc_coef_bank u_original (
    .clk        (clk),
    .scan_en    (1'b0),
    .rst_n      (slice_rst_n[0]),
    .load       (load),
    .index      (index),
    .value      (value),
    .commit     (commit),
    .taps       (taps[0]),
    .cross_coef (cross_coef[0])
  );

  iqc_coef_bank_mutant u_mutant (
    .clk        (clk),
    .scan_en    (1'b0),
    .rst_n      (slice_rst_n[0]),
    .load       (load),
    .index      (index),
    .value      (value),
    .commit     (commit),
    .taps       (taps[1]),
    .cross_coef (cross_coef[1])
  );

  always_comb begin
    if (settled)
      assert (taps[0] == taps[1] && cross_coef[0] == cross_coef[1]);
  end

endmodule

// SOLVER
// Top mutant 2 sets bit 5 of skew_new on the cycle that takes the solver from
// D_WAIT_FIT to the skew divide, where the original keeps the register. The
// solver's datapath is too deep for a miter of two copies, so the check marks
// the value that the mutant would change and proves that no one reads it: a
// mark is set by that write and cleared only by the writes that load
// skew_new from elsewhere (reset, the held skew, the divide's quotient). It
// follows skew_new into the row indices and the table rows, which are
// loaded every cycle, and the solver reads them only in the commit (skew and
// the I rows) and in the multiplier's start for the tap build (the Q rows).
// The write conditions repeat the solver's own; the reads are every reader of
// skew_new, skew_clamped, the row indices and the rows in the solver. The
// run script cuts the outputs of the multiplier, divider and square root
// (their done, overflow and result words take any value on any cycle), which
// only adds behaviours, so a proof of the cut design holds for the solver.
module solver_mark (
  input logic clk,
  input logic rst_n,
  input logic mutant_write,
  input logic fresh_write,
  input logic commit,
  input logic row_q_read
);

  logic skew_marked = 1'b0;
  logic index_marked = 1'b0;
  logic row_marked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skew_marked <= 1'b0;
      index_marked <= 1'b0;
      row_marked <= 1'b0;
    end else begin
      if (mutant_write)
        skew_marked <= 1'b1;
      else if (fresh_write)
        skew_marked <= 1'b0;
      index_marked <= skew_marked;
      row_marked <= index_marked;
    end
  end

  always_comb begin
    if (rst_n) begin
      assert (!(commit && (skew_marked || row_marked)));
      assert (!(row_q_read && row_marked));
    end
  end

endmodule

`ifdef SOLVER_MARK
bind iqc_solver solver_mark u_mark (
  .clk          (clk),
  .rst_n        (rst_n),
  .mutant_write (!start && divide_state == D_WAIT_FIT && fit_ready && significant),
`ifndef MARK_NO_CLEAR
  .fresh_write  (!start && ((divide_state == D_WAIT_FIT && fit_ready && !significant)
                  || (divide_state == D_SKEW && divide_done
                      && !(divide_overflow || skew_magnitude > 7'(SKEW_HALF_RANGE))))),
`else
  .fresh_write  (!start && divide_state == D_WAIT_FIT && fit_ready && !significant),
`endif
  .commit       (divide_state == D_FINISH && !start && solve_ok),
  .row_q_read   (!start && multiply_start
                  && (multiply_state == M_WAIT_BUILD || multiply_state == M_TAP))
);
`endif

// The solver alone, with every input free once the first reset has held and
// restarts at any cycle.
module solver_top (
  input logic         clk,
  input logic         rst_n,
  input logic         start,
  input logic [287:0] totals,
  input logic [6:0]   window_m1,
  input logic         narrow_fit
);

  logic         settled;
  logic         busy;
  logic         done;
  logic         set_valid;
  logic [107:0] coef;
  logic [31:0]  gain;
  logic [31:0]  phase;
  logic [31:0]  skew;
  logic [7:0]   flags;

  input_rules u_rules (
    .clk       (clk),
    .rst_n     (rst_n),
    .bist_mode (1'b0),
    .block_end (1'b0),
    .settled   (settled)
  );

  iqc_solver u_solver (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .totals    (totals),
    .window_m1 (window_m1),
    .narrow_fit (narrow_fit),
    .busy      (busy),
    .done      (done),
    .set_valid (set_valid),
    .coef      (coef),
    .gain      (gain),
    .phase     (phase),
    .skew      (skew),
    .flags     (flags)
  );

endmodule
