// Shared signed multiplier of the solver, eight multiplier bits a cycle.
module iqc_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               start,
  input  logic signed [41:0] multiplicand,
  input  logic signed [31:0] multiplier,
  input  logic [1:0]         steps_m1,       // multiplier bytes used, minus one
  output logic               done,
  output logic signed [73:0] product
);

  logic signed [41:0] operand;
  logic [31:0]        bytes;
  logic [1:0]         step;
  logic [1:0]         last_step;
  logic               running;
  logic               top_byte;
  logic               next_top_byte;
  logic signed [8:0]  digit;
  logic signed [50:0] partial;
  logic [1:0]         partial_step;
  logic               partial_valid;
  logic               partial_last;
  logic signed [73:0] aligned;

  // PARTIAL PRODUCT
  // Lower bytes are unsigned digits and the last byte carries the sign, so
  // the sum is the exact product of the sign-extended low bytes. The next
  // digit is formed a cycle ahead to keep it off the multiply path.
  assign next_top_byte = step + 2'd1 == last_step;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      running <= 1'b0;
      step <= 2'd0;
      last_step <= 2'd0;
      operand <= '0;
      bytes <= '0;
      top_byte <= 1'b0;
      digit <= '0;
      partial <= '0;
      partial_step <= '0;
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      step <= 2'd0;
      last_step <= steps_m1;
      operand <= multiplicand;
      bytes <= multiplier;
      top_byte <= steps_m1 == 2'd0;
      digit <= {steps_m1 == 2'd0 && multiplier[7], multiplier[7:0]};
      partial_valid <= 1'b0;
      partial_last <= 1'b0;
    end else begin
      partial <= operand * digit;
      partial_step <= step;
      partial_valid <= running;
      partial_last <= running && top_byte;
      if (running) begin
        bytes <= bytes >> 8;
        step <= step + 2'd1;
        running <= !top_byte;
        top_byte <= next_top_byte;
        digit <= {next_top_byte & bytes[15], bytes[15:8]};
      end
    end
  end

  // ACCUMULATION
  always_comb begin
    case (partial_step)
      2'd0: aligned = 74'(partial);
      2'd1: aligned = 74'(partial) <<< 8;
      2'd2: aligned = 74'(partial) <<< 16;
      default: aligned = 74'(partial) <<< 24;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      done <= 1'b0;
      product <= '0;
    end else if (start) begin
      done <= 1'b0;
      product <= '0;
    end else begin
      done <= partial_valid && partial_last;
      if (partial_valid) begin
        product <= product + aligned;
      end
    end
  end

endmodule
