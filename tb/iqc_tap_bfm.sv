`timescale 1ns/1ps

module iqc_tap_bfm (
  output logic tck,
  output logic tms,
  output logic tdi,
  output logic trst_n,
  input  logic tdo
);

  localparam real HALF_PERIOD_NS = 10.0;

  bit at_reset = 0;   // IDCODE still selected since the last TAP reset
  int pause_after = -1;  // bits shifted before a detour through Pause, -1 for none
  int pause_cycles = 3;

  initial begin
    tck    = 1'b0;
    tms    = 1'b1;
    tdi    = 1'b0;
    trst_n = 1'b0;
  end

  realtime resume_at = 0.0;   // a later time holds tck low until its next rising edge

  // A static TAP may have tck stopped low, so a pause moves the rising edges
  // that follow to any point of the clk cycle.
  always begin
    #(HALF_PERIOD_NS) tck = 1'b1;
    #(HALF_PERIOD_NS) tck = 1'b0;
    if (resume_at > $realtime + HALF_PERIOD_NS)
      #(resume_at - HALF_PERIOD_NS - $realtime);
  end

  // TMS and TDI change on the falling edge, TDO is taken on the rising edge.
  task automatic step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic idle(input int cycles);
    logic unused;
    repeat (cycles)
      step(1'b0, 1'b0, unused);
  endtask

  // Test-Logic-Reset by trst_n, then Run-Test/Idle
  task automatic reset_by_pin();
    @(negedge tck);
    trst_n = 1'b0;
    tms    = 1'b1;
    repeat (2)
      @(negedge tck);
    trst_n = 1'b1;
    at_reset = 1;
    idle(2);
  endtask

  // trst_n alone, at any point of the tck cycle
  task automatic pulse_reset(input real width_ns);
    trst_n = 1'b0;
    #(width_ns);
    trst_n = 1'b1;
    at_reset = 1;
  endtask

  // Test-Logic-Reset by five TMS ones, then Run-Test/Idle
  task automatic reset_by_tms();
    logic unused;
    repeat (5)
      step(1'b1, 1'b0, unused);
    at_reset = 1;
    idle(1);
  endtask

  // Shifts from Run-Test/Idle and returns there. LSB first.
  task automatic scan(input bit instruction, input int length, input logic [63:0] data_in,
                      output logic [63:0] data_out);
    logic unused;
    data_out = '0;
    step(1'b1, 1'b0, unused);
    if (instruction)
      step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    for (int k = 0; k < length; k++) begin
      if (k == pause_after - 1 && k < length - 1) begin
        // Exit1, Pause, Exit2 and back to Shift, which shifts nothing
        step(1'b1, data_in[k], data_out[k]);
        repeat (pause_cycles)
          step(1'b0, 1'b0, unused);
        step(1'b1, 1'b0, unused);
        step(1'b0, 1'b0, unused);
      end
      else
        step(k == length - 1, data_in[k], data_out[k]);
    end
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  // Capture-DR straight to Exit1-DR and Update-DR, with nothing shifted
  task automatic capture_update();
    logic unused;
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic shift_ir(input logic [3:0] code, output logic [3:0] captured);
    logic [63:0] out;
    scan(1'b1, 4, 64'(code), out);
    at_reset = 0;
    captured = out[3:0];
  endtask

  task automatic shift_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    scan(1'b0, length, data_in, data_out);
  endtask

endmodule
