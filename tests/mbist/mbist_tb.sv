// MBIST testbench of the top netlist: a BIST run started and read through the TAP.
`timescale 1ns/1ps

module mbist_tb;

  localparam real CLK_NS = 0.889;
  localparam logic [3:0]  IR_IDCODE       = 4'h1;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE          = 32'h1C1A_0001;
  localparam int          MAX_POLLS       = 100;

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  wire          tck;
  wire          tms;
  wire          tdi;
  wire          tdo;
  wire          trst_n;
  wire          out_valid;
  wire  [255:0] out_i;
  wire  [255:0] out_q;
  wire          pkt_in_ready;
  wire          pkt_out_valid;
  wire          pkt_out_last;
  wire  [31:0]  pkt_out_data;
  wire  [3:0]   scan_out;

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
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_clk0     (1'b0),
    .scan_clk1     (1'b0),
    .scan_clk2     (1'b0),
    .scan_clk3     (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  iqc_tap_bfm tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  always #(CLK_NS / 2) clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR: %s at %0.1f ns", message, $realtime);
    errors++;
  endtask

  // RUN LENGTH AT SLICE 0
  // Clock cycles from the slice's start to its done, read at its ports.
  int cycle = 0;
  int start_cycle = -1;
  int done_cycle = -1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (dut.u_slice0.bist_start === 1'b1 && start_cycle < 0)
      start_cycle <= cycle;
    if (dut.u_slice0.bist_done === 1'b1 && start_cycle >= 0 && done_cycle < 0)
      done_cycle <= cycle;
  end

  // TAP ACCESS
  task automatic instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap.shift_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction capture %b, expected 0001", captured));
  endtask

  task automatic control(input bit select, input bit start);
    logic [63:0] out;
    instruction(IR_MBIST_CTRL);
    tap.shift_dr(2, {62'd0, start, select}, out);
  endtask

  // SEQUENCE
  initial begin
    logic [63:0] out;
    logic [16:0] status;
    logic [15:0] expected;
    realtime started;
    int polls;

    if (!$value$plusargs("expect_fail=%h", expected))
      expected = 16'h0000;

    // resets
    tap.reset_by_pin();
    repeat (16) @(posedge clk);
    #(CLK_NS / 4);
    rst_n = 1'b1;
    repeat (32) @(posedge clk);

    // IDCODE
    tap.shift_dr(32, 64'd0, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("IDCODE after reset %h, expected %h", out[31:0], IDCODE));
    instruction(IR_IDCODE);
    tap.shift_dr(32, 64'd0, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("IDCODE %h, expected %h", out[31:0], IDCODE));

    // select, then start
    control(1'b1, 1'b0);
    tap.idle(10);
    control(1'b1, 1'b1);
    started = $realtime;

    // poll until done
    instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      tap.shift_dr(17, 64'd0, out);
      status = out[16:0];
      polls++;
    end while (status[0] !== 1'b1 && polls < MAX_POLLS && !$isunknown(status));

    if ($isunknown(status))
      fail($sformatf("MBIST_STATUS unknown: %b", status));
    else if (status[0] !== 1'b1)
      fail($sformatf("MBIST not done after %0d status reads", polls));
    else if (status[16:1] !== expected)
      fail($sformatf("fail flags %h, expected %h", status[16:1], expected));
    $display("fail flags %h after %0d status reads, %0.0f ns after start", status[16:1], polls,
             $realtime - started);
    $display("BIST run at slice 0: %0d clk cycles", done_cycle - start_cycle);
    if (start_cycle < 0 || done_cycle < 0)
      fail("slice 0 never started or finished");

    // deselect
    control(1'b0, 1'b0);
    tap.idle(4);

    if (errors == 0)
      $display("PASS: mbist_tb");
    else
      $error("mbist_tb: %0d errors", errors);
    $finish;
  end

endmodule
