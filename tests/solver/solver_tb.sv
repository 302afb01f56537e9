// Unit testbench of the solver against vectors from the reference model.
`timescale 1ns / 1ps

module solver_tb;

  localparam int WORDS_PER_CASE = 25;
  localparam int MAX_CASES = 4096;
  localparam int SOLVE_LIMIT = 180;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         start = 1'b0;
  logic [287:0] totals = '0;
  logic [6:0]   window_m1 = '0;
  logic         narrow_fit = 1'b0;
  logic         busy;
  logic         done;
  logic         set_valid;
  logic [107:0] coef;
  logic [31:0]  gain;
  logic [31:0]  phase;
  logic [31:0]  skew;
  logic [7:0]   flags;

  logic [31:0] vectors [WORDS_PER_CASE * MAX_CASES + 1];
  string       cases_file;
  int          errors = 0;
  int          longest = 0;
  int          restarts = 0;
  int          narrow_solves = 0;

  iqc_solver dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .totals    (totals),
    .window_m1 (window_m1),
    .narrow_fit (narrow_fit),
    .busy      (busy),
    .done      (done),
    .set_valid (set_valid),
    .coef      (coef),
    .gain      (gain),
    .phase     (phase),
    .skew      (skew),
    .flags     (flags)
  );

  always #0.5 clk = !clk;

  // DECOY SOLVE
  // A full solve that a restart case cuts short.
  localparam logic [287:0] DECOY = {
    32'd0, 32'd0, 32'd0, 32'h0010_0000, 32'd0, 32'd0, 32'd0, 32'h0100_0000, 32'h0100_0000
  };

  task automatic check(input string name, input int index, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("FAIL case %0d %s: got %08x, expected %08x", index, name, seen, expected);
      end
    end
  endtask

  // narrow_fit is set with start and held until the next start, so it stays put through the solve.
  task automatic pulse_start(input logic [287:0] words, input logic [6:0] window, input logic narrow);
    @(negedge clk);
    totals = words;
    window_m1 = window;
    narrow_fit = narrow;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  initial begin
    int cases;
    int base;
    int cycles;
    logic [287:0] words;
    logic         narrow;

    if (!$value$plusargs("cases=%s", cases_file)) begin
      cases_file = "tests/solver/cases.hex";
    end
    $readmemh(cases_file, vectors);
    cases = vectors[0];
    if (cases <= 0 || cases > MAX_CASES) begin
      $fatal(1, "FAIL no cases read from %s", cases_file);
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    for (int index = 0; index < cases; index++) begin
      base = 1 + index * WORDS_PER_CASE;
      for (int j = 0; j < 9; j++) begin
        words[32*j +: 32] = vectors[base + 2 + j];
      end

      narrow = vectors[base][1];
      narrow_solves += narrow;

      // The decoy runs with the other weight set, so the restart must take the case's own.
      if (vectors[base][0]) begin
        restarts++;
        pulse_start(DECOY, 7'd0, !narrow);
        repeat (vectors[base][15:8] - 1) begin
          @(negedge clk);
          if (done) begin
            errors++;
            $display("FAIL case %0d: decoy solve finished before its restart", index);
          end
        end
      end

      pulse_start(words, vectors[base + 1][6:0], narrow);
      cycles = 1;
      while (!done && cycles <= SOLVE_LIMIT + 20) begin
        if (flags !== 8'd0) begin
          errors++;
          $display("FAIL case %0d: flags %02x without done", index, flags);
        end
        @(negedge clk);
        cycles++;
      end
      if (cycles > longest) begin
        longest = cycles;
      end
      if (!done || cycles > SOLVE_LIMIT) begin
        errors++;
        $display("FAIL case %0d: done after %0d cycles", index, cycles);
      end

      check("flags", index, 32'(flags), vectors[base + 11]);
      check("set_valid", index, 32'(set_valid), vectors[base + 12]);
      for (int k = 0; k < 9; k++) begin
        check($sformatf("coef %0d", k), index, 32'(signed'(coef[12*k +: 12])), vectors[base + 13 + k]);
      end
      check("gain", index, gain, vectors[base + 22]);
      check("phase", index, phase, vectors[base + 23]);
      check("skew", index, skew, vectors[base + 24]);

      @(negedge clk);
      if (busy) begin
        errors++;
        $display("FAIL case %0d: busy after done", index);
      end
    end

    $display("RESULT cases %0d narrow_fit %0d restarts %0d longest_solve_cycles %0d errors %0d",
             cases, narrow_solves, restarts, longest, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
