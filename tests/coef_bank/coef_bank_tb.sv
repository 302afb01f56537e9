// Unit test of the coefficient bank: loads, commits and core resets.
module coef_bank_tb;
  import iqc_pkg::*;

  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     scan_en = 1'b0;
  logic                     load = 1'b0;
  logic [3:0]               index = '0;
  logic [COEF_W-1:0]        value = '0;
  logic                     commit = 1'b0;
  logic [2*TAPS*COEF_W-1:0] taps;
  logic [COEF_W-1:0]        cross_coef;

  int errors = 0;

  iqc_coef_bank dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .load       (load),
    .index      (index),
    .value      (value),
    .commit     (commit),
    .taps       (taps),
    .cross_coef (cross_coef)
  );

  always #1 clk = ~clk;

  // CHECKS
  function automatic logic [COEF_W-1:0] word(input int c);
    return COEF_W'(256 + 16 * c + 3);
  endfunction

  task automatic expect_taps(input string label, input logic reset_set);
    for (int c = 0; c < COEFS - 1; c++) begin
      logic [COEF_W-1:0] wanted;
      wanted = reset_set ? RESET_COEF[c] : word(c);
      if (taps[COEF_W*c +: COEF_W] !== wanted) begin
        $display("FAIL %s: tap %0d is %h, expected %h", label, c, taps[COEF_W*c +: COEF_W], wanted);
        errors++;
      end
    end
  endtask

  task automatic expect_cross(input string label, input logic reset_set);
    logic [COEF_W-1:0] wanted;
    wanted = reset_set ? RESET_COEF[COEFS-1] : word(COEFS - 1);
    if (cross_coef !== wanted) begin
      $display("FAIL %s: cross coefficient is %h, expected %h", label, cross_coef, wanted);
      errors++;
    end
  endtask

  task automatic load_set();
    for (int c = 0; c < COEFS; c++) begin
      @(negedge clk);
      load = 1'b1;
      index = 4'(c);
      value = word(c);
    end
    @(negedge clk);
    load = 1'b0;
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
    expect_taps("after reset", 1'b1);
    expect_cross("after reset", 1'b1);

    load_set();
    repeat (2) @(negedge clk);
    expect_taps("shadow loaded, no commit", 1'b1);

    commit = 1'b1;
    #0.1 expect_taps("in the commit cycle", 1'b0);
    @(negedge clk);
    commit = 1'b0;
    expect_taps("after the commit", 1'b0);
    repeat (2) @(negedge clk);
    expect_cross("after the commit", 1'b0);

    // A core reset must bring back the reset set without a commit.
    core_reset();
    expect_taps("after a core reset", 1'b1);
    repeat (2) @(negedge clk);
    expect_cross("after a core reset", 1'b1);

    // The shadow set was reset too, so a commit alone keeps the reset set.
    commit = 1'b1;
    @(negedge clk);
    commit = 1'b0;
    expect_taps("commit after a core reset", 1'b1);

    if (errors == 0) begin
      $display("PASS coef_bank");
    end else begin
      $display("FAIL coef_bank: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
