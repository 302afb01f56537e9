// Valid-vector counter that marks block starts and ends and counts block ends.
module iqc_block_counter
  import iqc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        capture_valid,    // a vector sits in the input capture
  output logic        block_first,      // a vector taken at the next edge starts a block
  output logic        block_last,       // a vector taken at the next edge ends a block
  output logic [31:0] block_count       // block ends since reset
);

  localparam int POSITION_W = 8;              // BLOCK_LEN vectors a block

  // POSITION IN THE BLOCK
  // The count follows the capture register rather than in_valid, so the late
  // input only meets two gates. The vector now in the capture is added back
  // when the next one is classed.
  logic [POSITION_W-1:0] position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (capture_valid) begin
      position <= position + 1'b1;
    end
  end

  always_comb begin
    if (capture_valid) begin
      block_first = (position == POSITION_W'(BLOCK_LEN - 1));
      block_last = (position == POSITION_W'(BLOCK_LEN - 2));
    end else begin
      block_first = (position == '0);
      block_last = (position == POSITION_W'(BLOCK_LEN - 1));
    end
  end

  // BLOCK ENDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_count <= '0;
    end else if (capture_valid && position == POSITION_W'(BLOCK_LEN - 1)) begin
      block_count <= block_count + 1'b1;
    end
  end

endmodule
