// Register file for control, status, coefficient sets and moment totals.
module iqc_regs
  import iqc_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // packet access
  input  logic                          write_enable,
  input  logic [7:0]                    write_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                   write_data,       // no register is wider than 15 bits
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0]                    read_address,
  output logic [31:0]                   read_data,
  input  logic                          packet_error,     // pulse, a response with bad status

  // control
  output logic [WINDOW_W-1:0]           window_m1,
  output logic                          narrow_fit,       // skew fit for the 0.6 band
  output logic                          set_request,      // pulse, a new set for the broadcast
  output logic [COEFS*COEF_W-1:0]       set_coef,

  // broadcast
  input  logic                          set_pending,
  input  logic                          commit_sent,
  input  logic [COEFS*COEF_W-1:0]       pending_coef,
  input  logic [31:0]                   block_count,

  // solver
  input  logic                          solver_busy,
  input  logic                          solver_done,
  input  logic                          solver_set_valid,
  input  logic [COEFS*COEF_W-1:0]       solver_coef,
  input  logic [31:0]                   solver_gain,
  input  logic [31:0]                   solver_phase,
  input  logic [31:0]                   solver_skew,
  input  logic [7:0]                    solver_flags,

  // moments
  input  logic                          solve_start,
  input  logic [MOMENTS*TOTAL_W-1:0]    totals
);

  // ADDRESSES
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CTRL         = 8'h01;
  localparam logic [7:0] ADDR_COMMIT       = 8'h02;
  localparam logic [7:0] ADDR_STATUS       = 8'h03;
  localparam logic [7:0] ADDR_FLAGS        = 8'h04;
  localparam logic [7:0] ADDR_BLOCK_COUNT  = 8'h05;
  localparam logic [7:0] ADDR_SOLVE_COUNT  = 8'h06;
  localparam logic [7:0] ADDR_COMMIT_COUNT = 8'h07;
  localparam logic [7:0] ADDR_COMMIT_BLOCK = 8'h08;
  localparam logic [7:0] ADDR_MANUAL       = 8'h10;
  localparam logic [7:0] ADDR_ACTIVE       = 8'h20;
  localparam logic [7:0] ADDR_GAIN         = 8'h30;
  localparam logic [7:0] ADDR_PHASE        = 8'h31;
  localparam logic [7:0] ADDR_SKEW         = 8'h32;
  localparam logic [7:0] ADDR_MOMENT       = 8'h40;

  // CONTROL
  logic adapt_enable;
  logic manual_mode;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      adapt_enable <= 1'b1;
      manual_mode <= 1'b0;
      narrow_fit <= 1'b0;
      window_m1 <= '1;
    end else if (write_enable && write_address == ADDR_CTRL) begin
      adapt_enable <= write_data[0];
      manual_mode <= write_data[1];
      narrow_fit <= write_data[2];
      window_m1 <= write_data[14:8];
    end
  end

  // MANUAL SET
  logic [COEF_W-1:0] manual_coef [COEFS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < COEFS; i++) begin
      if (!rst_n) begin
        manual_coef[i] <= RESET_COEF[i];
      end else if (write_enable && write_address == ADDR_MANUAL + 8'(i)) begin
        manual_coef[i] <= write_data[COEF_W-1:0];
      end
    end
  end

  // NEW SET FOR THE BROADCAST
  // A COMMIT takes a snapshot of the manual set. It wins over a solved set
  // that arrives on the same cycle.
  logic commit_write;
  logic solver_accept;

  assign commit_write = write_enable && write_address == ADDR_COMMIT && write_data[0];
  assign solver_accept = solver_done & solver_set_valid & adapt_enable & ~manual_mode;
  assign set_request = commit_write | solver_accept;

  always_comb begin
    set_coef = solver_coef;
    if (commit_write) begin
      for (int i = 0; i < COEFS; i++) begin
        set_coef[i*COEF_W +: COEF_W] = manual_coef[i];
      end
    end
  end

  // ACTIVE SET AND COUNTERS
  logic [COEF_W-1:0] active_coef [COEFS];
  logic [31:0]       solve_count;
  logic [31:0]       commit_count;
  logic [31:0]       commit_block;

  always_ff @(posedge clk) begin
    for (int i = 0; i < COEFS; i++) begin
      if (!rst_n) begin
        active_coef[i] <= RESET_COEF[i];
      end else if (commit_sent) begin
        active_coef[i] <= pending_coef[i*COEF_W +: COEF_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_count <= '0;
      commit_block <= '0;
    end else if (commit_sent) begin
      commit_count <= commit_count + 1'b1;
      commit_block <= block_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      solve_count <= '0;
    end else if (solver_done && solver_set_valid) begin
      solve_count <= solve_count + 1'b1;
    end
  end

  // STICKY FLAGS
  // A flag raised on the cycle of a write-one-to-clear stays set.
  logic [7:0] flags;
  logic [7:0] flags_raised;
  logic [7:0] flags_cleared;
  logic       window_full_seen;

  always_comb begin
    flags_raised = '0;
    if (solver_done) begin
      flags_raised = solver_flags;
    end
    flags_raised[6] = solver_flags[6];
    flags_raised[7] = packet_error;
  end

  always_comb begin
    flags_cleared = '0;
    if (write_enable && write_address == ADDR_FLAGS) begin
      flags_cleared = write_data[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= '0;
      window_full_seen <= 1'b0;
    end else begin
      flags <= (flags & ~flags_cleared) | flags_raised;
      if (solve_start) begin
        window_full_seen <= 1'b1;
      end
    end
  end

  // READ
  // Reads see register values before this cycle's updates.
  always_comb begin
    read_data = '0;
    case (read_address)
      ADDR_ID: read_data = IDCODE;
      ADDR_CTRL: read_data = {17'd0, window_m1, 5'd0, narrow_fit, manual_mode, adapt_enable};
      ADDR_STATUS: read_data = {29'd0, window_full_seen, set_pending, solver_busy};
      ADDR_FLAGS: read_data = {24'd0, flags};
      ADDR_BLOCK_COUNT: read_data = block_count;
      ADDR_SOLVE_COUNT: read_data = solve_count;
      ADDR_COMMIT_COUNT: read_data = commit_count;
      ADDR_COMMIT_BLOCK: read_data = commit_block;
      ADDR_GAIN: read_data = solver_gain;
      ADDR_PHASE: read_data = solver_phase;
      ADDR_SKEW: read_data = solver_skew;
      default: read_data = '0;
    endcase
    for (int i = 0; i < COEFS; i++) begin
      if (read_address == ADDR_MANUAL + 8'(i)) begin
        read_data = 32'(signed'(manual_coef[i]));
      end
      if (read_address == ADDR_ACTIVE + 8'(i)) begin
        read_data = 32'(signed'(active_coef[i]));
      end
    end
    for (int i = 0; i < MOMENTS; i++) begin
      if (read_address == ADDR_MOMENT + 8'(i)) begin
        read_data = totals[i*TOTAL_W +: TOTAL_W];
      end
    end
  end

endmodule
