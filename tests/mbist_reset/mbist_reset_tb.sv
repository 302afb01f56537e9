// MBIST testbench of the top: status captures around a core reset carry final flags or none.
`timescale 1ns/1ps

module mbist_reset_tb;

  import iqc_pkg::*;

  localparam real CLK_NS = 0.889;
  localparam real TCK_NS = 20.0;
  localparam logic [3:0]  IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam int          STATUS_BITS     = 17;
  localparam logic [16:0] FINAL_STATUS    = 17'h00101;   // done and the flag of slice 3, SRAM 1
  localparam int          MAX_POLLS       = 40;
  localparam int          MAX_MESSAGES    = 20;

  // PORTS
  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  wire                      out_valid;
  wire  [SAMPLES*OUT_W-1:0] out_i;
  wire  [SAMPLES*OUT_W-1:0] out_q;
  wire                      pkt_in_ready;
  wire                      pkt_out_valid;
  wire                      pkt_out_last;
  wire  [31:0]              pkt_out_data;
  wire                      tck;
  wire                      tms;
  wire                      tdi;
  wire                      tdo;
  wire                      trst_n;
  wire  [SCAN_CHAINS-1:0]   scan_out;

  carpo_iqc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_i          ('0),
    .in_q          ('0),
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
    .scan_in       ('0),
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

  // REPORTING
  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    if (errors < MAX_MESSAGES)
      $display("ERROR: %s at %0.1f ns", message, $realtime);
    if (first_error == "")
      first_error = message;
    errors++;
  endfunction

  // Every capture must read the final status of the run or all zero.
  int captures = 0;
  int done_captures = 0;

  function automatic void check_capture(input string name, input logic [16:0] status);
    captures++;
    if ($isunknown(status))
      fail($sformatf("%s: MBIST_STATUS %b", name, status));
    else if (status[0] && status !== FINAL_STATUS)
      fail($sformatf("%s: MBIST_STATUS %05h with done set, expected %05h", name, status, FINAL_STATUS));
    else if (!status[0] && status !== 17'h0)
      fail($sformatf("%s: MBIST_STATUS %05h with done clear, expected 00000", name, status));
    if (status[0] === 1'b1)
      done_captures++;
  endfunction

  // TAP ACCESS
  task automatic instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap.shift_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction capture %b, expected 0001", captured));
  endtask

  task automatic control(input bit select, input bit start, output logic [1:0] captured);
    logic [63:0] out;
    instruction(IR_MBIST_CTRL);
    tap.shift_dr(2, {62'd0, start, select}, out);
    captured = out[1:0];
  endtask

  // Polls MBIST_STATUS until done, checking every capture.
  task automatic poll_until_done(input string name, output logic [16:0] status, output int polls);
    logic [63:0] out;
    polls = 0;
    do begin
      tap.shift_dr(STATUS_BITS, 64'd0, out);
      status = out[16:0];
      check_capture($sformatf("%s, poll %0d", name, polls), status);
      polls++;
    end while (status[0] !== 1'b1 && polls < MAX_POLLS);
    if (status[0] !== 1'b1)
      fail($sformatf("%s: BIST not done after %0d status reads", name, polls));
  endtask

  // STATUS SCAN ACROSS A CORE RESET
  // From Run-Test/Idle, rise r1 enters Select-DR, r2 Capture-DR and r3
  // captures. rst_n falls reset_ns after r1 for reset_cycles clk cycles, or
  // before r1 for a negative reset_ns down to one tck. tck can be held low
  // for stop_ns after r1 (in Select-DR) or after r2 (in Capture-DR), which
  // moves the later rises. The task must start on a rising tck edge.
  task automatic scan_across_reset(input string name, input real reset_ns, input int reset_cycles,
                                   input int stop_state, input real stop_ns, output logic [16:0] status);
    logic [63:0] out;
    logic unused;
    realtime rise1;
    realtime fall;
    realtime rise;
    out = '0;

    fall = $realtime + TCK_NS + reset_ns;
    rise = fall + reset_cycles * CLK_NS;
    fork
      begin
        #(TCK_NS + reset_ns);
        rst_n = 1'b0;
        #(reset_cycles * CLK_NS);
        rst_n = 1'b1;
      end
    join_none

    tap.step(1'b1, 1'b0, unused);
    rise1 = $realtime;
    if (rise1 - (fall - reset_ns) > 0.001 || rise1 - (fall - reset_ns) < -0.001)
      fail($sformatf("%s: r1 at %0.1f ns, expected %0.1f ns", name, rise1, fall - reset_ns));
    if (stop_state == 1)
      tap.resume_at = $realtime + stop_ns;

    tap.step(1'b0, 1'b0, unused);
    if (stop_state == 2)
      tap.resume_at = $realtime + stop_ns;

    tap.step(1'b0, 1'b0, unused);
    $display("%s: r1 %0.1f ns, rst_n low %0.1f to %0.1f ns, capture at %0.1f ns", name, rise1, fall, rise,
             $realtime);

    for (int k = 0; k < STATUS_BITS; k++)
      tap.step(k == STATUS_BITS - 1, 1'b0, out[k]);
    tap.step(1'b1, 1'b0, unused);
    tap.step(1'b0, 1'b0, unused);
    status = out[16:0];
    check_capture(name, status);
  endtask

  // CASES
  // Each case starts with the BIST done and reads it through its rerun.
  task automatic run_case(input string name, input real reset_ns, input int reset_cycles,
                          input int stop_state, input real stop_ns);
    logic [16:0] status;
    logic [16:0] after;
    int polls;
    scan_across_reset(name, reset_ns, reset_cycles, stop_state, stop_ns, status);
    poll_until_done({name, ", rerun"}, after, polls);
    $display("%s: capture %05h, rerun done after %0d reads, %05h", name, status, polls, after);
  endtask

  // SEQUENCE
  initial begin
    logic [16:0] status;
    logic [1:0]  captured;
    int polls;

    tap.reset_by_pin();
    repeat (16)
      @(posedge clk);
    #(CLK_NS / 4);
    rst_n = 1'b1;
    repeat (32)
      @(posedge clk);

    control(1'b1, 1'b0, captured);
    tap.idle(10);
    control(1'b1, 1'b1, captured);
    instruction(IR_MBIST_STATUS);
    poll_until_done("first run", status, polls);
    $display("first run: done after %0d reads, %05h", polls, status);
    if (status !== FINAL_STATUS)
      fail($sformatf("first run reads %05h, expected %05h with the stuck cell", status, FINAL_STATUS));

    run_case("pulse before r1", -15.0, 4, 0, 0.0);
    run_case("pulse after r1", 1.0, 4, 0, 0.0);
    run_case("pulse before r2", 18.0, 4, 0, 0.0);
    run_case("pulse before r3", 38.5, 4, 0, 0.0);
    run_case("long pulse", 1.0, 64, 0, 0.0);
    run_case("tck stopped in Select-DR", 1.0, 4, 1, 300.0);
    run_case("tck stopped in Capture-DR", 25.0, 4, 2, 300.0);
    run_case("tck stopped in Select-DR, long pulse", 1.0, 200, 1, 300.0);

    // A core reset leaves MBIST_CTRL as written.
    control(1'b0, 1'b0, captured);
    if (captured !== 2'b11)
      fail($sformatf("MBIST_CTRL reads %b after the core resets, expected 11", captured));
    tap.idle(4);

    $display("%0d status captures, %0d with done", captures, done_captures);
    if (errors == 0)
      $display("PASS mbist_reset");
    else begin
      $display("FAIL mbist_reset: %s (%0d errors)", first_error, errors);
      $error("mbist_reset_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(40000.0 * CLK_NS);
    $display("FAIL mbist_reset: time-out");
    $error("mbist_reset_tb: time-out");
    $finish;
  end

endmodule
