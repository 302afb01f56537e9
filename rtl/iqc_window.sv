// Record ring, sliding window sums and moment stream of one slice.
module iqc_window
  import iqc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        block_end,   // in the input register
  input  logic [WINDOW_W-1:0]         window,      // L-1, with block_end
  input  logic                        bist_mode,
  input  logic [MOMENTS*BLOCK_W-1:0]  block_sum,   // valid from the second edge after block_end
  input  logic [MOMENTS*BLOCK_W-1:0]  read_data0,
  input  logic [MOMENTS*BLOCK_W-1:0]  read_data1,
  output logic                        ram_ce0,
  output logic                        ram_ce1,
  output logic                        ram_we,
  output logic [$clog2(RING/SRAMS_PER_SLICE)-1:0] ram_addr,
  output logic [RECORD_W-1:0]         ram_wdata,
  output logic                        mom_valid,
  output logic [3:0]                  mom_index,
  output logic [TOTAL_W-1:0]          mom_data
);

  localparam int SLOT_W = $clog2(RING);
  localparam int LAST   = MOMENTS - 1;

  // WINDOW LENGTH
  logic [WINDOW_W-1:0] length;   // L-1 in force
  logic                restart;

  assign restart = block_end && window != length;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length <= '1;
    end else if (block_end) begin
      length <= window;
    end
  end

  // RING ACCESS
  // The leaving record is read first and the new record written on the next
  // cycle, because with L = 128 both are the same slot. Nothing is started
  // while MBIST is selected, and the slice gives the SRAM ports to the BIST.
  logic [SLOT_W-1:0] pointer;
  logic [SLOT_W-1:0] leaving_slot;
  logic              write_step;
  logic              update_step;
  logic              leaving_sel;

  assign leaving_slot = pointer + SLOT_W'(~window);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce0 <= 1'b0;
      ram_ce1 <= 1'b0;
      write_step <= 1'b0;
      update_step <= 1'b0;
      pointer <= '0;
    end else begin
      write_step <= block_end && !bist_mode;
      update_step <= write_step && !bist_mode;
      if (block_end && !bist_mode) begin
        ram_ce0 <= !leaving_slot[SLOT_W-1];
        ram_ce1 <= leaving_slot[SLOT_W-1];
      end else if (write_step && !bist_mode) begin
        ram_ce0 <= !pointer[SLOT_W-1];
        ram_ce1 <= pointer[SLOT_W-1];
        pointer <= pointer + 1'b1;
      end else begin
        ram_ce0 <= 1'b0;
        ram_ce1 <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    ram_addr <= block_end ? leaving_slot[SLOT_W-2:0] : pointer[SLOT_W-2:0];
    leaving_sel <= ram_ce1;
  end

  // The record is written on the cycle in which the sums take it in.
  assign ram_we = update_step;
  assign ram_wdata = RECORD_W'(block_sum);

  // WINDOW SUMS
  // Until L records are in the ring the leaving record counts as zero, because
  // the slots past the fill hold old or power-up contents. Sums and fill stay
  // at zero while MBIST is selected, so the first block end after it starts a
  // new window.
  logic [MOMENTS*BLOCK_W-1:0]    leaving_record;
  logic signed [BLOCK_W-1:0]     arriving_word [MOMENTS];
  logic signed [BLOCK_W-1:0]     leaving_word [MOMENTS];
  logic signed [SLICE_SUM_W-1:0] window_sum [MOMENTS];
  logic [WINDOW_W-1:0]           fill;
  logic                          full;
  logic                          filled;

  assign leaving_record = leaving_sel ? read_data1 : read_data0;
  assign filled = full || fill == length;

  always_comb begin
    for (int i = 0; i < MOMENTS; i++) begin
      arriving_word[i] = block_sum[BLOCK_W*i +: BLOCK_W];
      leaving_word[i] = leaving_record[BLOCK_W*i +: BLOCK_W];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bist_mode || restart) begin
      fill <= '0;
      full <= 1'b0;
    end else if (update_step) begin
      fill <= fill + 1'b1;
      full <= filled;
    end
  end

  // The change of each sum is registered first, so the SRAM read and the
  // 29-bit accumulate fall in separate cycles.
  logic signed [BLOCK_W:0] change [MOMENTS];
  logic                    change_step;

  always_ff @(posedge clk) begin
    if (!rst_n || bist_mode || restart) begin
      change_step <= 1'b0;
    end else begin
      change_step <= update_step;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < MOMENTS; i++) begin
      change[i] <= (BLOCK_W+1)'(arriving_word[i]) - (full ? (BLOCK_W+1)'(leaving_word[i]) : '0);
    end
  end

  // The sums are clocked only when they clear or take a change.
  logic sums_clear;
  logic sums_clk;

  assign sums_clear = !rst_n || bist_mode || restart;

  iqc_clock_gate u_sums_gate (
    .clk         (clk),
    .enable      (sums_clear || change_step),
    .test_enable (scan_en),
    .gated_clk   (sums_clk)
  );

  always_ff @(posedge sums_clk) begin
    for (int i = 0; i < MOMENTS; i++) begin
      if (sums_clear) begin
        window_sum[i] <= '0;
      end else begin
        window_sum[i] <= window_sum[i] + SLICE_SUM_W'(change[i]);
      end
    end
  end

  // MOMENT STREAM
  logic               send;
  logic [3:0]         next_index;
  logic [TOTAL_W-1:0] next_word;

  assign next_index = send ? 4'd0 : mom_index + 1'b1;

  always_comb begin
    next_word = TOTAL_W'(window_sum[LAST]);
    for (int i = 0; i < LAST; i++) begin
      if (next_index == 4'(i)) begin
        next_word = TOTAL_W'(window_sum[i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send <= 1'b0;
      mom_valid <= 1'b0;
      mom_index <= '0;
    end else begin
      send <= change_step && !bist_mode && full;
      mom_valid <= !bist_mode && (send || (mom_valid && mom_index != 4'(LAST)));
      if (send || mom_valid) begin
        mom_index <= next_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    mom_data <= next_word;
  end

endmodule
