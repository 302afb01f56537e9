// Shared square root of the solver, one root bit a cycle.
module iqc_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [31:0] radicand,
  output logic        done,
  output logic [15:0] root
);

  logic [31:0] pending;
  logic [17:0] remainder;
  logic [4:0]  left;
  logic        running;
  logic [17:0] shifted;
  logic [17:0] trial;
  logic        fits;

  assign shifted = {remainder[15:0], pending[31:30]};
  assign trial = {root, 2'b01};
  assign fits = shifted >= trial;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      running <= 1'b0;
      done <= 1'b0;
      pending <= '0;
      remainder <= '0;
      root <= '0;
      left <= '0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      pending <= radicand;
      remainder <= '0;
      root <= '0;
      left <= 5'd16;
    end else if (running) begin
      if (fits) begin
        remainder <= shifted - trial;
      end else begin
        remainder <= shifted;
      end
      root <= {root[14:0], fits};
      pending <= pending << 2;
      left <= left - 5'd1;
      running <= left != 5'd1;
      done <= left == 5'd1;
    end else begin
      done <= 1'b0;
    end
  end

endmodule
