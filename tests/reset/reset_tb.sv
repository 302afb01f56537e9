// Four-state reset testbench of the top: no control output stays unknown after reset.
`timescale 1ns/1ps

module reset_tb;

  import iqc_pkg::*;

  localparam real CLK_NS = 0.889;
  localparam real TCK_NS = 20.0;
  localparam int  RESET_CYCLES = 16;
  localparam int  SETTLE_CYCLES = 24;   // release to the first check
  localparam int  IDLE_CYCLES = 64;
  localparam int  TRAFFIC_CYCLES = 48;
  localparam int  DRAIN_CYCLES = 24;

  // PORTS
  // Every input is driven from time 0 and every register starts unknown.
  logic                     clk = 1'b0;
  logic                     rst_n = 1'b1;
  logic                     in_valid = 1'b0;
  logic [SAMPLES*IN_W-1:0]  in_i = '0;
  logic [SAMPLES*IN_W-1:0]  in_q = '0;
  wire                      out_valid;
  wire  [SAMPLES*OUT_W-1:0] out_i;
  wire  [SAMPLES*OUT_W-1:0] out_q;
  wire                      pkt_in_ready;
  wire                      pkt_out_valid;
  wire                      pkt_out_last;
  wire  [31:0]              pkt_out_data;
  logic                     tck = 1'b0;
  logic                     trst_n = 1'b1;
  wire                      tdo;
  wire  [SCAN_CHAINS-1:0]   scan_out;

  carpo_iqc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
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
    .tck           (tck),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_clk0     (1'b0),
    .scan_clk1     (1'b0),
    .scan_clk2     (1'b0),
    .scan_clk3     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  always #(CLK_NS / 2) clk = ~clk;
  always #(TCK_NS / 2) tck = ~tck;

  // CHECKS
  // The slices' valids are read at the slices' own ports, which both the RTL
  // and the netlist keep, since no top port shows them.
  wire [SLICES-1:0] cor_valid = {dut.u_slice7.cor_valid, dut.u_slice6.cor_valid, dut.u_slice5.cor_valid,
                                 dut.u_slice4.cor_valid, dut.u_slice3.cor_valid, dut.u_slice2.cor_valid,
                                 dut.u_slice1.cor_valid, dut.u_slice0.cor_valid};
  wire [SLICES-1:0] mom_valid = {dut.u_slice7.mom_valid, dut.u_slice6.mom_valid, dut.u_slice5.mom_valid,
                                 dut.u_slice4.mom_valid, dut.u_slice3.mom_valid, dut.u_slice2.mom_valid,
                                 dut.u_slice1.mom_valid, dut.u_slice0.mom_valid};
  int errors = 0;
  int checked = 0;
  bit checking = 1'b0;
  bit unknown_seen [string];

  task automatic expect_known(input string name, input logic [SLICES-1:0] value, input int width = 1);
    string bits;
    if ($isunknown(value)) begin
      bits = $sformatf("%b", value);
      if (!unknown_seen.exists(name))
        $display("ERROR: %s is %s at %0.3f ns", name, bits.substr(SLICES - width, SLICES - 1), $realtime);
      unknown_seen[name] = 1'b1;
      errors++;
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      checked++;
      expect_known("out_valid", SLICES'(out_valid));
      expect_known("pkt_in_ready", SLICES'(pkt_in_ready));
      expect_known("pkt_out_valid", SLICES'(pkt_out_valid));
      expect_known("pkt_out_last", SLICES'(pkt_out_last));
      expect_known("tdo", SLICES'(tdo));
      expect_known("scan_out", SLICES'(scan_out), SCAN_CHAINS);
      expect_known("cor_valid", cor_valid, SLICES);
      expect_known("mom_valid", mom_valid, SLICES);
      if (out_valid === 1'b1 && $isunknown({out_i, out_q})) begin
        if (!unknown_seen.exists("out_i, out_q"))
          $display("ERROR: out_i or out_q unknown with out_valid at %0.3f ns", $realtime);
        unknown_seen["out_i, out_q"] = 1'b1;
        errors++;
      end
    end
  end

  // SEQUENCE
  // Both resets are pulsed from an unknown start, the block idles, then
  // takes a burst of vectors and drains it.
  int vectors_out = 0;

  always @(posedge clk)
    if (checking && out_valid === 1'b1)
      vectors_out++;

  initial begin
    repeat (4) @(posedge clk);
    #(CLK_NS / 4);
    rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_NS / 4);
    rst_n = 1'b1;
    @(negedge tck);
    trst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking = 1'b1;
    repeat (IDLE_CYCLES) @(posedge clk);

    for (int k = 0; k < TRAFFIC_CYCLES; k++) begin
      #(CLK_NS / 4);
      in_valid = (k % 5) != 3;
      for (int w = 0; w < SAMPLES * IN_W / 32; w++) begin
        in_i[w*32 +: 32] = $urandom;
        in_q[w*32 +: 32] = $urandom;
      end
      @(posedge clk);
    end
    #(CLK_NS / 4);
    in_valid = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);

    if (vectors_out == 0) begin
      $display("ERROR: no vector came out");
      errors++;
    end
    $display("%0d cycles checked, %0d vectors out, %0d unknown outputs", checked, vectors_out,
             unknown_seen.num());
    if (errors == 0)
      $display("PASS: reset_tb");
    else
      $error("reset_tb: %0d unknown samples", errors);
    $finish;
  end

endmodule
