// Unit testbench of the TAP controller and its MBIST registers.
`timescale 1ns/1ps

module tap_tb;

  localparam logic [31:0] EXPECTED_ID = 32'h1C1A_0001;
  localparam logic [15:0] FAIL_PATTERN = 16'hA5C3;

  logic        tck = 1'b0;
  logic        tck_running = 1'b0;
  logic        trst_n;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;
  logic        mbist_select;
  logic        mbist_start;
  logic        mbist_done = 1'b0;
  logic [15:0] mbist_fail = 16'd0;

  int errors = 0;

  always #10 begin
    if (tck_running) begin
      tck = ~tck;
    end
  end

  // DESIGN UNDER TEST
  iqc_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .mbist_select (mbist_select),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // TDO EDGE MONITOR
  always @(tdo) begin
    if ($time > 0 && tck !== 1'b0) begin
      $display("ERROR %0t: tdo changed while tck is high", $time);
      errors++;
    end
  end

  // TASKS
  // Inputs change after the falling edge and tdo is taken at the rising edge.
  task automatic clock(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    #1;
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic move(input logic tms_value);
    logic unused;
    clock(tms_value, 1'b0, unused);
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR %0t: %s", $time, message);
      errors++;
    end
  endtask

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
    move(1'b1);
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < 4; i++) begin
      clock(i == 3, value[i], captured[i]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic shift_dr(input int width, input logic [31:0] value, output logic [31:0] captured);
    captured = '0;
    move(1'b1);
    move(1'b0);
    move(1'b0);
    for (int i = 0; i < width; i++) begin
      clock(i == width - 1, value[i], captured[i]);
    end
    move(1'b1);
    move(1'b0);
  endtask

  task automatic logic_reset;
    repeat (5) begin
      move(1'b1);
    end
    move(1'b0);
  endtask

  // SEQUENCE
  logic [3:0]  ir_out;
  logic [31:0] dr_out;

  initial begin
    // Power-up with tck stopped
    // trst_n falls just after time 0, because an edge at time 0 races the
    // TAP processes and a declaration value gives no edge at all.
    #1 trst_n = 1'b0;
    #50;
    check(mbist_select === 1'b0 && mbist_start === 1'b0, "MBIST control not cleared by trst_n at power-up");
    check(tdo === 1'b0, "tdo not cleared by trst_n at power-up");
    tck_running = 1'b1;
    repeat (3) @(posedge tck);
    #3 trst_n = 1'b1;
    logic_reset();
    check(!mbist_select && !mbist_start, "MBIST control set after reset");

    // IDCODE after reset
    shift_dr(32, 32'd0, dr_out);
    check(dr_out == EXPECTED_ID, $sformatf("IDCODE read %h", dr_out));

    // Instruction capture and MBIST_CTRL
    shift_ir(4'h8, ir_out);
    check(ir_out == 4'b0001, $sformatf("IR capture %b", ir_out));
    shift_dr(2, 32'd3, dr_out);
    check(dr_out[1:0] == 2'b00, "MBIST_CTRL capture after reset");
    check(mbist_select && mbist_start, "MBIST_CTRL write 11");
    shift_dr(2, 32'd1, dr_out);
    check(dr_out[1:0] == 2'b11, "MBIST_CTRL read back");
    check(mbist_select && !mbist_start, "MBIST_CTRL write 01");

    // MBIST_STATUS before and after done
    mbist_fail = FAIL_PATTERN;
    shift_ir(4'h9, ir_out);
    shift_dr(17, 32'd0, dr_out);
    check(dr_out[16:0] == 17'd0, $sformatf("MBIST_STATUS before done %h", dr_out));
    mbist_done = 1'b1;
    repeat (3) @(posedge tck);
    shift_dr(17, 32'd0, dr_out);
    check(dr_out[16:0] == {FAIL_PATTERN, 1'b1}, $sformatf("MBIST_STATUS after done %h", dr_out));

    // BYPASS on its own code, EXTEST, SAMPLE/PRELOAD and an unused code
    for (int code = 0; code < 16; code++) begin
      if (code == 1 || code == 8 || code == 9) begin
        continue;
      end
      shift_ir(code[3:0], ir_out);
      shift_dr(9, 32'h0B5, dr_out);
      check(dr_out[8:0] == 9'h16A, $sformatf("BYPASS with code %h read %h", code, dr_out[8:0]));
    end
    check(mbist_select && !mbist_start, "MBIST_CTRL changed outside its instruction");

    // Test-Logic-Reset through TMS
    shift_ir(4'h8, ir_out);
    shift_dr(2, 32'd3, dr_out);
    check(mbist_select && mbist_start, "MBIST_CTRL write before TMS reset");
    logic_reset();
    check(!mbist_select && !mbist_start, "TMS reset left MBIST_CTRL set");
    shift_dr(32, 32'd0, dr_out);
    check(dr_out == EXPECTED_ID, "IDCODE not selected after TMS reset");

    // trst_n with tck running
    shift_ir(4'h8, ir_out);
    shift_dr(2, 32'd3, dr_out);
    @(negedge tck);
    #3 trst_n = 1'b0;
    repeat (2) @(posedge tck);
    #1;
    check(!mbist_select && !mbist_start, "trst_n left MBIST_CTRL set");
    #3 trst_n = 1'b1;
    move(1'b0);
    move(1'b0);
    move(1'b0);
    shift_dr(32, 32'd0, dr_out);
    check(dr_out == EXPECTED_ID, "IDCODE not selected after trst_n");

    // trst_n with tck stopped
    shift_ir(4'h8, ir_out);
    shift_dr(2, 32'd3, dr_out);
    check(mbist_select && mbist_start, "MBIST_CTRL write before stopping tck");
    @(negedge tck);
    tck_running = 1'b0;
    #5 tms = 1'b1;
    #20 trst_n = 1'b0;
    #50;
    check(mbist_select === 1'b0 && mbist_start === 1'b0, "trst_n with tck stopped left MBIST_CTRL set");
    check(tdo === 1'b0, "trst_n with tck stopped left tdo set");
    #20 trst_n = 1'b1;
    #20 tck_running = 1'b1;
    move(1'b0);
    move(1'b0);
    move(1'b0);
    shift_dr(32, 32'd0, dr_out);
    check(dr_out == EXPECTED_ID, "IDCODE not selected after trst_n with tck stopped");

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: tap_tb");
    $finish;
  end

endmodule
