// Shared restoring divider of the solver, one quotient bit a cycle.
module iqc_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [40:0] dividend_high,    // dividend >> count
  input  logic [27:0] dividend_low,     // remaining dividend bits, left aligned
  input  logic [39:0] divisor,
  input  logic [4:0]  count,            // quotient bits
  output logic        done,
  output logic        overflow,
  output logic [27:0] quotient
);

  logic [40:0] remainder;
  logic [27:0] pending;
  logic [39:0] denominator;
  logic [4:0]  left;
  logic        checking;
  logic        running;
  logic [41:0] shifted;
  logic [41:0] difference;
  logic        fits;

  assign shifted = {remainder, pending[27]};
  assign difference = shifted - {2'b00, denominator};
  assign fits = !difference[41];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      checking <= 1'b0;
      running <= 1'b0;
      done <= 1'b0;
      overflow <= 1'b0;
      remainder <= '0;
      pending <= '0;
      denominator <= '0;
      left <= '0;
      quotient <= '0;
    end else if (start) begin
      checking <= 1'b1;
      running <= 1'b0;
      done <= 1'b0;
      overflow <= 1'b0;
      quotient <= '0;
      pending <= dividend_low;
      denominator <= divisor;
      left <= count;
      remainder <= dividend_high;
    end else if (checking) begin
      // The quotient needs more than count bits, so there is nothing to run.
      checking <= 1'b0;
      if (remainder >= {1'b0, denominator}) begin
        overflow <= 1'b1;
        done <= 1'b1;
      end else begin
        running <= 1'b1;
      end
    end else if (running) begin
      if (fits) begin
        remainder <= difference[40:0];
      end else begin
        remainder <= shifted[40:0];
      end
      quotient <= {quotient[26:0], fits};
      pending <= pending << 1;
      left <= left - 5'd1;
      running <= left != 5'd1;
      done <= left == 5'd1;
    end else begin
      done <= 1'b0;
    end
  end

endmodule
