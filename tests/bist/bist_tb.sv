// Unit testbench of the slice BIST engine on two SRAM wrappers.
`timescale 1ns/1ps

module bist_tb #(
  parameter int FAULT_SRAM  = 1,     // SRAM that receives the fault
  parameter int STUCK_ADDR  = -1,
  parameter int STUCK_BIT   = 0,
  parameter int STUCK_VALUE = 0,
  parameter int OPEN_ROW    = -1,
  parameter int OPEN_BIT    = 0,
  parameter int FAULT_READ  = -1,
  parameter int EXPECT_FAIL = 0      // fail flags expected at done
);

  localparam int TIMEOUT = 20000;
  localparam logic [255:0] PATTERN = {8{32'hC1A5_0F3E}};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         mode = 1'b0;
  logic         start = 1'b0;
  logic         test_mode = 1'b0;
  logic         done;
  logic [1:0]   fail;
  logic         bist_ce;
  logic         bist_we;
  logic [5:0]   bist_addr;
  logic [255:0] bist_wdata;
  logic [255:0] rdata0;
  logic [255:0] rdata1;

  // Direct SRAM access for the wrapper checks
  logic         bench_drive = 1'b0;
  logic         bench_ce = 1'b0;
  logic         bench_we = 1'b0;
  logic [5:0]   bench_addr = 6'd0;
  logic [255:0] bench_wdata = '0;

  logic         ram_ce;
  logic         ram_we;
  logic [5:0]   ram_addr;
  logic [255:0] ram_wdata;

  int errors = 0;
  int cycle = 0;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DESIGN UNDER TEST
  iqc_bist u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .mode       (mode),
    .start      (start),
    .done       (done),
    .fail       (fail),
    .ram_ce     (bist_ce),
    .ram_we     (bist_we),
    .ram_addr   (bist_addr),
    .ram_wdata  (bist_wdata),
    .ram_rdata0 (rdata0),
    .ram_rdata1 (rdata1)
  );

  assign ram_ce = bench_drive ? bench_ce : bist_ce;
  assign ram_we = bench_drive ? bench_we : bist_we;
  assign ram_addr = bench_drive ? bench_addr : bist_addr;
  assign ram_wdata = bench_drive ? bench_wdata : bist_wdata;

  iqc_sram u_sram0 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (rdata0)
  );

  iqc_sram u_sram1 (
    .clk       (clk),
    .test_mode (test_mode),
    .ce        (ram_ce),
    .we        (ram_we),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (rdata1)
  );

  // FAULT INJECTION
  // The open-source build takes no defparam below the first level, so it
  // defines BIST_TB_NO_FAULTS and runs the fault-free case only.
`ifndef BIST_TB_NO_FAULTS
  defparam u_sram0.u_macro.STUCK_ADDR  = (FAULT_SRAM == 0) ? STUCK_ADDR : -1;
  defparam u_sram0.u_macro.STUCK_BIT   = STUCK_BIT;
  defparam u_sram0.u_macro.STUCK_VALUE = STUCK_VALUE[0];
  defparam u_sram0.u_macro.OPEN_ROW    = (FAULT_SRAM == 0) ? OPEN_ROW : -1;
  defparam u_sram0.u_macro.OPEN_BIT    = OPEN_BIT;
  defparam u_sram0.u_macro.FAULT_READ  = (FAULT_SRAM == 0) ? FAULT_READ : -1;
  defparam u_sram1.u_macro.STUCK_ADDR  = (FAULT_SRAM == 1) ? STUCK_ADDR : -1;
  defparam u_sram1.u_macro.STUCK_BIT   = STUCK_BIT;
  defparam u_sram1.u_macro.STUCK_VALUE = STUCK_VALUE[0];
  defparam u_sram1.u_macro.OPEN_ROW    = (FAULT_SRAM == 1) ? OPEN_ROW : -1;
  defparam u_sram1.u_macro.OPEN_BIT    = OPEN_BIT;
  defparam u_sram1.u_macro.FAULT_READ  = (FAULT_SRAM == 1) ? FAULT_READ : -1;
`endif

  // OPERATION ORDER MONITOR
  // The first run is compared access by access with the expected order:
  // March C-, then a write, neighbour write and read back for every address
  // and address bit, first with ones and then with zeros at the address.
  localparam int MARCH_OPS = 640;
  localparam int DECODER_OPS = 2 * 64 * 6 * 3;
  localparam int TOTAL_OPS = MARCH_OPS + DECODER_OPS;

  logic       expected_we [TOTAL_OPS];
  logic [5:0] expected_addr [TOTAL_OPS];
  logic       expected_data [TOTAL_OPS];
  int         op_count = 0;
  logic       order_check = 1'b0;

  task automatic add_op(input logic write, input logic [5:0] address, input logic data);
    expected_we[op_count] = write;
    expected_addr[op_count] = address;
    expected_data[op_count] = data;
    op_count++;
  endtask

  task automatic build_expected_order;
    op_count = 0;
    for (int a = 0; a < 64; a++) begin
      add_op(1'b1, 6'(a), 1'b0);
    end
    for (int a = 0; a < 64; a++) begin
      add_op(1'b0, 6'(a), 1'b0);
      add_op(1'b1, 6'(a), 1'b1);
    end
    for (int a = 0; a < 64; a++) begin
      add_op(1'b0, 6'(a), 1'b1);
      add_op(1'b1, 6'(a), 1'b0);
    end
    for (int a = 63; a >= 0; a--) begin
      add_op(1'b0, 6'(a), 1'b0);
      add_op(1'b1, 6'(a), 1'b1);
    end
    for (int a = 63; a >= 0; a--) begin
      add_op(1'b0, 6'(a), 1'b1);
      add_op(1'b1, 6'(a), 1'b0);
    end
    for (int a = 0; a < 64; a++) begin
      add_op(1'b0, 6'(a), 1'b0);
    end
    for (int polarity = 0; polarity < 2; polarity++) begin
      for (int a = 0; a < 64; a++) begin
        for (int b = 0; b < 6; b++) begin
          add_op(1'b1, 6'(a), polarity == 0);
          add_op(1'b1, 6'(a ^ (1 << b)), polarity != 0);
          add_op(1'b0, 6'(a), polarity == 0);
        end
      end
    end
    op_count = 0;
  endtask

  always @(posedge clk) begin
    if (order_check && bist_ce) begin
      if (op_count >= TOTAL_OPS) begin
        $display("ERROR cycle %0d: access beyond the expected %0d", cycle, TOTAL_OPS);
        errors++;
      end else if (bist_we !== expected_we[op_count] || bist_addr !== expected_addr[op_count]
                   || (bist_we && bist_wdata !== {256{expected_data[op_count]}})) begin
        $display("ERROR cycle %0d: access %0d is we %b addr %0d, expected we %b addr %0d data %b",
                 cycle, op_count, bist_we, bist_addr, expected_we[op_count],
                 expected_addr[op_count], expected_data[op_count]);
        errors++;
      end
      op_count <= op_count + 1;
    end
  end

  // DONE AND FAIL MONITOR
  // Done must never be seen with flags other than the final ones, and the
  // flags must have settled at least one cycle before done rises.
  logic       done_seen = 1'b0;
  logic [1:0] fail_before = 2'b00;

  always @(posedge clk) begin
    if (done && fail !== EXPECT_FAIL[1:0]) begin
      $display("ERROR cycle %0d: done with fail %b, expected %b", cycle, fail, EXPECT_FAIL[1:0]);
      errors++;
    end
    if (done && !done_seen && fail !== fail_before) begin
      $display("ERROR cycle %0d: fail flags changed as done rose", cycle);
      errors++;
    end
    done_seen <= done;
    fail_before <= fail;
  end

  // TASKS
  task automatic step(input int cycles);
    repeat (cycles) @(posedge clk);
    #0.1;
  endtask

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      errors++;
    end
  endtask

  task automatic bench_access(input logic write, input logic [5:0] address, input logic [255:0] data);
    bench_ce = 1'b1;
    bench_we = write;
    bench_addr = address;
    bench_wdata = data;
    step(1);
    bench_ce = 1'b0;
    bench_we = 1'b0;
  endtask

  // SEQUENCE
  int start_cycle;
  int run_cycles;
  logic [1:0] done_fail;
  int gated_edges;

  initial begin
    build_expected_order();
    step(5);
    rst_n = 1'b1;
    step(3);
    check(!done && fail == 2'b00 && !bist_ce, "engine not idle after reset");

    // Full run
    order_check = 1'b1;
    mode = 1'b1;
    start = 1'b1;
    start_cycle = cycle;
    while (!done && cycle - start_cycle < TIMEOUT) begin
      step(1);
    end
    run_cycles = cycle - start_cycle;
    done_fail = fail;
    check(done, "no done before the timeout");
    check(fail == EXPECT_FAIL[1:0], "wrong fail flags at done");
    $display("BIST cycles from start to done: %0d, fail %b", run_cycles, fail);
    check(op_count == TOTAL_OPS, $sformatf("%0d accesses, expected %0d", op_count, TOTAL_OPS));

    step(20);
    check(done && fail == EXPECT_FAIL[1:0], "done or fail did not hold");
    check(!bist_ce, "SRAM access after done");

    // Start low clears
    order_check = 1'b0;
    start = 1'b0;
    step(3);
    check(!done && fail == 2'b00 && !bist_ce, "start low did not clear the engine");

    // Abort by mode in the decoder test
    start = 1'b1;
    step(1000);
    check(bist_ce && !done, "engine not running before the abort");
    mode = 1'b0;
    step(3);
    check(!done && fail == 2'b00 && !bist_ce, "mode low did not stop the engine");
    step(50);
    check(!done && fail == 2'b00 && !bist_ce, "engine restarted after the abort");
    start = 1'b0;
    step(3);

    // Wrapper write and read
    bench_drive = 1'b1;
    bench_access(1'b1, 6'd5, PATTERN);
    bench_access(1'b0, 6'd5, '0);
    check(rdata0 == PATTERN && rdata1 == PATTERN, "wrapper read back");

    // Test-mode bypass with the macro clock stopped
    test_mode = 1'b1;
    gated_edges = 0;
    fork
      begin
        repeat (4) begin
          @(posedge u_sram0.macro_clk);
          gated_edges++;
        end
      end
      begin
        bench_ce = 1'b1;
        bench_we = 1'b1;
        bench_addr = 6'd5;
        bench_wdata = ~PATTERN;
        step(1);
        check(rdata0 == ~PATTERN && rdata1 == ~PATTERN, "test-mode bypass");
        step(3);
      end
    join_any
    disable fork;
    check(gated_edges == 0, "macro clocked in test mode");
    bench_ce = 1'b0;
    bench_we = 1'b0;
    test_mode = 1'b0;
    step(1);
    bench_access(1'b0, 6'd5, '0);
    check(rdata0 == PATTERN && rdata1 == PATTERN, "macro written in test mode");

    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: bist_tb cycles=%0d fail=%b", run_cycles, done_fail);
    $finish;
  end

endmodule
