// Coefficient broadcast with commit, block-end strobe and window length to every slice.
module iqc_broadcast
  import iqc_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,

  // vector timing at the capture edge
  input  logic                            vector_take,
  input  logic                            block_first,
  input  logic                            block_last,
  input  logic [WINDOW_W-1:0]             window_m1,        // CTRL field
  input  logic                            narrow_fit,       // CTRL field

  // new set to send, from a manual COMMIT or the solver
  input  logic                            set_request,
  input  logic [COEFS*COEF_W-1:0]         set_coef,

  // status
  output logic                            set_pending,      // sending or waiting for a block start
  output logic                            commit_sent,      // pulse, a commit left on the last edge
  output logic [COEFS*COEF_W-1:0]         pending_coef,     // the set being sent or committed
  output logic [WINDOW_W-1:0]             window_sent,      // L-1 sent with the last block end
  output logic                            narrow_fit_sent,  // fit set taken at the last block end

  // to the slices
  output logic [SLICES-1:0]               coef_valid,
  output logic [SLICES-1:0][3:0]          coef_index,
  output logic [SLICES-1:0][COEF_W-1:0]   coef_value,
  output logic [SLICES-1:0]               coef_commit,
  output logic [SLICES-1:0]               coef_block_end,
  output logic [SLICES-1:0][WINDOW_W-1:0] coef_window
);

  // WORD SEQUENCER
  logic       sending;
  logic [3:0] send_index;
  logic       armed;                                        // all nine words sent
  logic       commit_now;
  logic       source_commit;

  // A new set that arrives on the edge of a commit replaces the armed set,
  // which is then never committed. The pending set therefore stays as it is
  // for the edge after the commit, where the active copy is taken.
  assign commit_now = armed & vector_take & block_first & ~set_request;
  assign commit_sent = source_commit;
  assign set_pending = sending | armed;

  always_ff @(posedge clk) begin
    if (set_request) begin
      pending_coef <= set_coef;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending <= 1'b0;
      send_index <= '0;
      armed <= 1'b0;
    end else if (set_request) begin
      sending <= 1'b1;
      send_index <= '0;
      armed <= 1'b0;
    end else if (sending) begin
      send_index <= send_index + 1'b1;
      if (send_index == 4'(COEFS - 1)) begin
        sending <= 1'b0;
        armed <= 1'b1;
      end
    end else if (source_commit) begin
      armed <= 1'b0;
    end
  end

  // SOURCE STAGE
  // Registered on the capture edge, so the source stage lines up with the
  // input capture and the slice stage with the distribution registers.
  logic                source_valid;
  logic [3:0]          source_index;
  logic [COEF_W-1:0]   source_value;
  logic                source_block_end;
  logic [WINDOW_W-1:0] source_window;
  logic [COEF_W-1:0]   send_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_valid <= 1'b0;
      source_commit <= 1'b0;
      source_block_end <= 1'b0;
    end else begin
      source_valid <= sending & ~set_request;
      source_commit <= commit_now;
      source_block_end <= vector_take & block_last;
    end
  end

  always_comb begin
    send_value = pending_coef[(COEFS-1)*COEF_W +: COEF_W];
    for (int i = 0; i < COEFS - 1; i++) begin
      if (send_index == 4'(i)) begin
        send_value = pending_coef[i*COEF_W +: COEF_W];
      end
    end
  end

  always_ff @(posedge clk) begin
    source_index <= send_index;
    source_value <= send_value;
    source_window <= window_m1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_sent <= '1;
    end else if (source_block_end) begin
      window_sent <= source_window;
    end
  end

  // The fit set is taken on the edge where L is, and holds for the solve of
  // the window that this block end closes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      narrow_fit_sent <= 1'b0;
    end else if (vector_take && block_last) begin
      narrow_fit_sent <= narrow_fit;
    end
  end

  // SLICE STAGE
  // One register a slice beside its south-edge pins, the same depth for all.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= '0;
      coef_commit <= '0;
      coef_block_end <= '0;
    end else begin
      coef_valid <= {SLICES{source_valid}};
      coef_commit <= {SLICES{source_commit}};
      coef_block_end <= {SLICES{source_block_end}};
    end
  end

  always_ff @(posedge clk) begin
    coef_index <= {SLICES{source_index}};
    coef_value <= {SLICES{source_value}};
    coef_window <= {SLICES{source_window}};
  end

endmodule
