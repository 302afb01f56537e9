// Unit test of the register file's CTRL word: its reset value, a write, and a
// core reset after the write, which must bring back the reset value of every
// field, narrow_fit (CTRL[2]) included.
module regs_tb;
  import iqc_pkg::*;

  localparam logic [7:0]  ADDR_CTRL = 8'h01;
  localparam logic [31:0] CTRL_RESET = {17'd0, 7'h7f, 5'd0, 1'b0, 1'b0, 1'b1};
  localparam logic [31:0] CTRL_WORD = {17'd0, 7'h02, 5'd0, 1'b1, 1'b1, 1'b0};

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         write_enable = 1'b0;
  logic [7:0]                   write_address = '0;
  logic [31:0]                  write_data = '0;
  logic [7:0]                   read_address = ADDR_CTRL;
  logic [31:0]                  read_data;
  logic [WINDOW_W-1:0]          window_m1;
  logic                         narrow_fit;
  logic                         set_request;
  logic [COEFS*COEF_W-1:0]      set_coef;

  int errors = 0;

  iqc_regs dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .write_enable     (write_enable),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_address     (read_address),
    .read_data        (read_data),
    .packet_error     (1'b0),
    .window_m1        (window_m1),
    .narrow_fit       (narrow_fit),
    .set_request      (set_request),
    .set_coef         (set_coef),
    .set_pending      (1'b0),
    .commit_sent      (1'b0),
    .pending_coef     ('0),
    .block_count      ('0),
    .solver_busy      (1'b0),
    .solver_done      (1'b0),
    .solver_set_valid (1'b0),
    .solver_coef      ('0),
    .solver_gain      ('0),
    .solver_phase     ('0),
    .solver_skew      ('0),
    .solver_flags     ('0),
    .solve_start      (1'b0),
    .totals           ('0)
  );

  always #1 clk = ~clk;

  // CHECKS
  task automatic expect_ctrl(input string label, input logic [31:0] wanted);
    if (read_data !== wanted) begin
      $display("FAIL %s: CTRL reads %h, expected %h", label, read_data, wanted);
      errors++;
    end
    if (narrow_fit !== wanted[2]) begin
      $display("FAIL %s: narrow_fit is %b, expected %b", label, narrow_fit, wanted[2]);
      errors++;
    end
    if (window_m1 !== wanted[14:8]) begin
      $display("FAIL %s: window_m1 is %h, expected %h", label, window_m1, wanted[14:8]);
      errors++;
    end
  endtask

  task automatic core_reset();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // SEQUENCE
  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    expect_ctrl("after reset", CTRL_RESET);

    write_enable = 1'b1;
    write_address = ADDR_CTRL;
    write_data = CTRL_WORD;
    @(negedge clk);
    write_enable = 1'b0;
    expect_ctrl("after the write", CTRL_WORD);

    core_reset();
    expect_ctrl("after a core reset", CTRL_RESET);

    if (errors == 0) begin
      $display("PASS regs");
    end else begin
      $display("FAIL regs: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
