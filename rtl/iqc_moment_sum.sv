// Pipelined adders that total the slices' window moments for the solver.
module iqc_moment_sum
  import iqc_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [SLICES-1:0]              mom_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SLICES-1:0][3:0]         mom_index,       // slice 0's index is carried
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SLICES-1:0][TOTAL_W-1:0] mom_data,
  input  logic [WINDOW_W-1:0]            window_sent,     // L-1 of the last block end
  output logic                           solve_start,     // pulse, all nine totals in place
  output logic [MOMENTS*TOTAL_W-1:0]     totals,
  output logic [WINDOW_W-1:0]            totals_window    // L-1 of the window in totals
);

  // Every slice sends on the same cycle, so the valids are joined with an AND
  // and only slice 0's index is carried on.

  // SLICE CAPTURE
  // The slices' words are registered beside them before the first add,
  // because the wire from a slice and a 32-bit add missed the period at SS.
  logic [SLICES-1:0]              slice_valid;
  logic [3:0]                     slice_index;
  logic [SLICES-1:0][TOTAL_W-1:0] slice_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slice_valid <= '0;
    end else begin
      slice_valid <= mom_valid;
    end
  end

  always_ff @(posedge clk) begin
    slice_index <= mom_index[0];
    slice_data <= mom_data;
  end

  // PAIR SUMS BESIDE THE SLICES
  logic [3:0]              pair_valid;
  logic [3:0]              pair_index;
  logic [3:0][TOTAL_W-1:0] pair_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        pair_valid[p] <= slice_valid[2*p] & slice_valid[2*p+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    pair_index <= slice_index;
    for (int p = 0; p < 4; p++) begin
      pair_sum[p] <= slice_data[2*p] + slice_data[2*p+1];
    end
  end

  // QUAD SUMS
  logic [1:0]              quad_valid;
  logic [3:0]              quad_index;
  logic [1:0][TOTAL_W-1:0] quad_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_valid <= '0;
    end else begin
      for (int q = 0; q < 2; q++) begin
        quad_valid[q] <= pair_valid[2*q] & pair_valid[2*q+1];
      end
    end
  end

  always_ff @(posedge clk) begin
    quad_index <= pair_index;
    for (int q = 0; q < 2; q++) begin
      quad_sum[q] <= pair_sum[2*q] + pair_sum[2*q+1];
    end
  end

  // TOTAL AT THE WEST END
  logic               total_valid;
  logic [3:0]         total_index;
  logic [TOTAL_W-1:0] total_sum;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= quad_valid[0] & quad_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    total_index <= quad_index;
    total_sum <= quad_sum[0] + quad_sum[1];
  end

  // TOTALS FOR THE SOLVER AND THE MOMENT REGISTERS
  // Each total is replaced as its word arrives, and the solver takes all nine
  // with the start pulse after the ninth.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      totals <= '0;
      totals_window <= '1;
      solve_start <= 1'b0;
    end else begin
      solve_start <= total_valid && (total_index == 4'(MOMENTS - 1));
      if (total_valid) begin
        for (int i = 0; i < MOMENTS; i++) begin
          if (total_index == 4'(i)) begin
            totals[i*TOTAL_W +: TOTAL_W] <= total_sum;
          end
        end
      end
      if (total_valid && total_index == 4'd0) begin
        totals_window <= window_sent;
      end
    end
  end

endmodule
