// Scan shift testbench for the top netlist with its slices, on staggered phases.
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 4;
  localparam real PERIOD_NS = 4.0;
  localparam int MAX_CYCLES = 32768;

  // CONFIGURATION
  // +lengthC and +parityC give chain C's flop count and inversion as traced in
  // the netlist. The pattern shifts long enough to load and unload the longest.
  int expected_length [CHAINS];
  int expected_parity [CHAINS];
  int cycles;
  int errors = 0;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [3:0]   scan_clk = 4'b0000;
  logic [3:0]   scan_in = 4'b0000;
  wire  [3:0]   scan_out;
  wire          out_valid;
  wire  [255:0] out_i;
  wire  [255:0] out_q;
  wire          pkt_in_ready;
  wire          pkt_out_valid;
  wire          pkt_out_last;
  wire  [31:0]  pkt_out_data;
  wire          tdo;

  carpo_iqc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_i          (224'd0),
    .in_q          (224'd0),
    .out_valid     (out_valid),
    .out_i         (out_i),
    .out_q         (out_q),
    .pkt_in_valid  (1'b0),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_last   (1'b0),
    .pkt_in_data   (32'd0),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (1'b1),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_data  (pkt_out_data),
    .tck           (1'b0),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .trst_n        (1'b0),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk0     (scan_clk[0]),
    .scan_clk1     (scan_clk[1]),
    .scan_clk2     (scan_clk[2]),
    .scan_clk3     (scan_clk[3]),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // STAGGERED SCAN CLOCKS
  // scan_clkN rises at N ns of every 4 ns period, high for half of it. The
  // first edges come one period in, after the first bit is driven.
  for (genvar group = 0; group < 4; group++) begin : g_clock
    initial begin
      #(PERIOD_NS + real'(group));
      forever begin
        scan_clk[group] = 1'b1;
        #(PERIOD_NS / 2);
        scan_clk[group] = 1'b0;
        #(PERIOD_NS / 2);
      end
    end
  end

  // PATTERN
  // One 32-bit LFSR a chain, each from its own seed.
  logic pattern [CHAINS][MAX_CYCLES];
  logic sampled [CHAINS][MAX_CYCLES];

  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int longest;
    int seed;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), expected_length[c])
          || !$value$plusargs($sformatf("parity%0d=%%d", c), expected_parity[c])) begin
        $error("no +length%0d or +parity%0d given", c, c);
        $finish;
      end
      if (expected_length[c] > longest)
        longest = expected_length[c];
    end
    cycles = 2 * longest + 64;
    if (cycles > MAX_CYCLES) begin
      $error("chains of %0d flops exceed the pattern store", longest);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9E37_79B9 * (c + 1) + 32'(seed);
      for (int k = 0; k < cycles; k++) begin
        state[c] = lfsr_step(state[c]);
        pattern[c][k] = state[c][0];
      end
    end

    // SHIFT
    // Bit k is driven at 4k+2 ns and taken by group 0 at 4k+4 ns. scan_out
    // comes from slice 7 on group 3 and is sampled 0.5 ns after that group's
    // edge, so sample k belongs to the period of bit k+1.
    #(PERIOD_NS / 2);
    for (int k = 0; k <= cycles; k++) begin
      if (k < cycles)
        for (int c = 0; c < CHAINS; c++)
          scan_in[c] = pattern[c][k];
      #(1.5);
      if (k > 0)
        for (int c = 0; c < CHAINS; c++)
          sampled[c][k - 1] = scan_out[c];
      #(PERIOD_NS - 1.5);
    end

    check_chains();
    if (errors == 0)
      $display("PASS: scan_tb");
    else
      $error("%0d chains failed", errors);
    $finish;
  end

  // CHECKS
  // A chain of L flops shows the bit shifted in at cycle k at scan_out after
  // cycle k+L-1, inverted when the chain's parity is 1. The measured length is
  // the shortest delay at which every later sample matches the pattern with
  // one parity.
  function automatic bit pattern_fits(int c, int length, int parity);
    for (int k = length - 1; k < cycles; k++)
      if (sampled[c][k] !== (pattern[c][k - length + 1] ^ parity[0]))
        return 0;
    return 1;
  endfunction

  task automatic check_chains();
    for (int c = 0; c < CHAINS; c++) begin
      int measured_length;
      int measured_parity;
      int mismatches;
      int unknown;
      int checked;
      int leading;
      int length;

      measured_length = -1;
      measured_parity = -1;
      for (int candidate = 1; candidate < cycles - 64 && measured_length < 0; candidate++)
        for (int parity = 0; parity < 2; parity++)
          if (pattern_fits(c, candidate, parity)) begin
            measured_length = candidate;
            measured_parity = parity;
            break;
          end

      length = expected_length[c];
      mismatches = 0;
      unknown = 0;
      checked = 0;
      for (int k = (length > 0 ? length - 1 : cycles); k < cycles; k++) begin
        checked++;
        if ($isunknown(sampled[c][k]))
          unknown++;
        else if (sampled[c][k] !== (pattern[c][k - length + 1] ^ expected_parity[c][0]))
          mismatches++;
      end
      leading = 0;
      while (leading < cycles && $isunknown(sampled[c][leading]))
        leading++;

      if (length > 0 && measured_length == length && measured_parity == expected_parity[c]
          && mismatches == 0 && unknown == 0 && checked >= length) begin
        $display("chain %0d: PASS length %0d parity %0d, %0d bits checked, %0d unknown before the first bit",
                 c, measured_length, measured_parity, checked, leading);
      end else begin
        $display("chain %0d: FAIL measured length %0d parity %0d, netlist length %0d parity %0d, %0d of %0d bits wrong, %0d unknown",
                 c, measured_length, measured_parity, length, expected_parity[c], mismatches, checked, unknown);
        errors++;
      end
    end
  endtask

endmodule
