// Core reset testbench of the top: nothing in flight at the assertion reaches a port.
`timescale 1ns/1ps

module core_reset_tb;

  import iqc_pkg::*;

  localparam real CLK_NS = 0.889;
  localparam real TCK_NS = 20.0;
  localparam int  LATENCY = 10;
  localparam int  FIRST_VECTOR_EDGE = 5;    // counted from the first edge with rst_n high
  localparam int  SYNC_EDGES = 2;           // release edges at which the synchronizer still holds reset
  localparam int  RESUMED_EDGES = 8;        // full-rate vectors checked after the first one
  localparam int  READ_COUNT = 8;
  localparam int  REG_MANUAL_COEF = 8'h10;
  localparam logic [31:0] RESET_COEF = 32'hFFFF_FFC0;   // cI[0] of the reset set, -64
  localparam int  TIMEOUT_EDGES = 200;
  localparam real SETTLE_NS = 0.05;         // assertion to the first look at the valids
  localparam int  MAX_MESSAGES = 6;         // a case

  // PORTS
  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     in_valid = 1'b0;
  logic [SAMPLES*IN_W-1:0]  in_i = '0;
  logic [SAMPLES*IN_W-1:0]  in_q = '0;
  wire                      out_valid;
  wire  [SAMPLES*OUT_W-1:0] out_i;
  wire  [SAMPLES*OUT_W-1:0] out_q;
  logic                     pkt_in_valid = 1'b0;
  wire                      pkt_in_ready;
  logic                     pkt_in_last = 1'b0;
  logic [31:0]              pkt_in_data = '0;
  wire                      pkt_out_valid;
  logic                     pkt_out_ready = 1'b1;
  wire                      pkt_out_last;
  wire  [31:0]              pkt_out_data;
  logic                     tck = 1'b0;
  logic                     trst_n = 1'b0;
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
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_last   (pkt_in_last),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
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

  // REPORTING
  int    errors = 0;
  int    case_errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    if (case_errors < MAX_MESSAGES)
      $display("ERROR: %s at %0.3f ns", message, $realtime);
    if (first_error == "")
      first_error = message;
    errors++;
    case_errors++;
  endfunction

  // VECTORS
  // Full rate, new random samples on every falling edge.
  bit streaming = 1'b0;

  always @(negedge clk) begin
    in_valid = streaming;
    for (int w = 0; w < SAMPLES * IN_W / 32; w++) begin
      in_i[w*32 +: 32] = $urandom;
      in_q[w*32 +: 32] = $urandom;
    end
  end

  // HOST
  // The host takes accept_limit words of a response and then holds
  // pkt_out_ready low, or takes every word while accept_limit is negative.
  int          accept_limit = -1;
  int          words_taken = 0;
  logic [32:0] received [$];        // {last, data}

  always @(negedge clk)
    pkt_out_ready = accept_limit < 0 || words_taken < accept_limit;

  always @(posedge clk) begin
    if (pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) begin
      words_taken++;
      received.push_back({pkt_out_last, pkt_out_data});
    end
  end

  function automatic logic [31:0] header(input logic [3:0] opcode, input int count, input int address);
    return {opcode, 4'd0, 8'(count), 8'd0, 8'(address)};
  endfunction

  // Offers a request word on the next falling edge and waits for the edge
  // that takes it.
  task automatic send_word(input logic [31:0] word, input bit last, output bit taken);
    int waited;
    @(negedge clk);
    pkt_in_valid = 1'b1;
    pkt_in_data  = word;
    pkt_in_last  = last;
    waited = 0;
    do begin
      @(posedge clk);
      taken = pkt_in_ready === 1'b1;
      waited++;
    end while (!taken && waited < TIMEOUT_EDGES);
    @(negedge clk);
    pkt_in_valid = 1'b0;
    pkt_in_last  = 1'b0;
    pkt_in_data  = '0;
  endtask

  // Waits for a response of count data words after its header and checks its form.
  task automatic expect_read_response(input string name, input int count, input int address,
                                      output logic [31:0] data [$]);
    int waited;
    logic [32:0] word;
    data = {};
    waited = 0;
    while (received.size() < count + 1 && waited < TIMEOUT_EDGES) begin
      @(negedge clk);
      waited++;
    end
    if (received.size() < count + 1) begin
      fail($sformatf("%s: %0d of %0d response words", name, received.size(), count + 1));
      return;
    end
    for (int k = 0; k <= count; k++) begin
      word = received.pop_front();
      if ($isunknown(word))
        fail($sformatf("%s: response word %0d unknown (%h)", name, k, word));
      else if (word[32] != (k == count))
        fail($sformatf("%s: pkt_out_last %0b on response word %0d of %0d", name, word[32], k, count + 1));
      else if (k == 0 && word[31:0] !== header(4'd1, count, address))
        fail($sformatf("%s: response header %h, expected %h", name, word[31:0], header(4'd1, count, address)));
      else if (k > 0)
        data.push_back(word[31:0]);
    end
  endtask

  // RESET MONITOR
  // From the assertion on, edges are counted from E (E+1 is the first edge
  // after the assertion) and from the release (edge 1 is the first with
  // rst_n high). Until the request sent after the release is taken, no
  // response word may be valid, and no vector may be valid before the one
  // taken at release edge 5 arrives.
  bit    watching = 1'b0;
  bit    after_request = 1'b0;
  int    edge_index = 0;
  int    release_edge = 0;
  string case_name = "";

  always @(posedge clk) begin
    if (watching) begin
      edge_index++;
      release_edge = rst_n === 1'b1 ? release_edge + 1 : 0;

      if (out_valid !== (release_edge >= FIRST_VECTOR_EDGE + LATENCY))
        fail($sformatf("%s: out_valid %b at edge E+%0d (%s)", case_name, out_valid, edge_index,
                       release_edge == 0 ? "rst_n low" : $sformatf("release edge %0d", release_edge)));

      if (release_edge <= SYNC_EDGES && pkt_in_ready !== 1'b0)
        fail($sformatf("%s: pkt_in_ready %b at edge E+%0d (%s)", case_name, pkt_in_ready, edge_index,
                       release_edge == 0 ? "rst_n low" : $sformatf("release edge %0d", release_edge)));

      if (!after_request && pkt_out_valid !== 1'b0)
        fail($sformatf("%s: pkt_out_valid %b at edge E+%0d (%s)%s", case_name, pkt_out_valid, edge_index,
                       release_edge == 0 ? "rst_n low" : $sformatf("release edge %0d", release_edge),
                       pkt_out_ready === 1'b1 ? ", word taken by the host" : ""));

      if (pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1)
        after_request = 1'b1;
    end
  end

  // Ends a case once the vectors have run on for a while after the release.
  task automatic end_case(input string name);
    while (release_edge < FIRST_VECTOR_EDGE + LATENCY + RESUMED_EDGES)
      @(posedge clk);
    @(negedge clk);
    watching = 1'b0;
    if (received.size() != 0)
      fail($sformatf("%s: %0d response words beyond the READ after the release", name, received.size()));
  endtask

  // CASES
  // A READ of READ_COUNT words is answered while the host has taken
  // taken_first words of it and holds the next. E is an edge at which that
  // word waits and vectors are on out_*. rst_n falls fall_ns after E and
  // rises rise_ns after the last of low_edges edges with rst_n low, or after
  // E for a pulse between E and E+1. The host raises pkt_out_ready at the
  // assertion, or after E+1 with ready_late.
  task automatic run_case(input string name, input int taken_first, input bit ready_late,
                          input real fall_ns, input int low_edges, input real rise_ns);
    bit taken;
    int waited;
    realtime edge_e;
    logic [31:0] data [$];
    case_name = name;
    case_errors = 0;
    received = {};
    words_taken = 0;
    accept_limit = taken_first;

    send_word(header(4'd1, READ_COUNT, 8'h00), 1'b1, taken);
    if (!taken) begin
      fail($sformatf("%s: READ header not taken", name));
      return;
    end

    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!(pkt_out_valid === 1'b1 && pkt_out_ready === 1'b0 && words_taken == taken_first)
               && waited < TIMEOUT_EDGES);
    repeat (3)
      @(posedge clk);
    edge_e = $realtime;
    if (pkt_out_valid !== 1'b1 || pkt_out_ready !== 1'b0 || words_taken != taken_first) begin
      fail($sformatf("%s: no response word waits at E (%0d words taken)", name, words_taken));
      return;
    end
    if (out_valid !== 1'b1) begin
      fail($sformatf("%s: no vector on out_* at E", name));
      return;
    end

    // ASSERTION
    #(fall_ns);
    rst_n = 1'b0;
    if (ready_late)
      fork
        begin
          @(posedge clk);
          accept_limit = -1;
        end
      join_none
    else
      accept_limit = -1;
    received = {};
    edge_index = 0;
    release_edge = 0;
    after_request = 1'b0;
    watching = 1'b1;
    #(SETTLE_NS);
    if (out_valid !== 1'b0)
      fail($sformatf("%s: out_valid %b %0.2f ns after the assertion", name, out_valid, SETTLE_NS));
    if (pkt_out_valid !== 1'b0)
      fail($sformatf("%s: pkt_out_valid %b %0.2f ns after the assertion", name, pkt_out_valid, SETTLE_NS));

    // RELEASE
    if (low_edges > 0) begin
      repeat (low_edges)
        @(posedge clk);
      #(rise_ns);
    end
    else
      #(edge_e + rise_ns - $realtime);
    rst_n = 1'b1;

    // The next request is offered in the first cycle after the release.
    send_word(header(4'd1, 2, 8'h00), 1'b1, taken);
    if (!taken)
      fail($sformatf("%s: READ after the release not taken", name));
    else
      expect_read_response($sformatf("%s, READ after the release", name), 2, 8'h00, data);

    end_case(name);
    $display("case %s: rst_n low from E+%0.2f ns over %0d edges, %0d words taken first, %0d errors",
             name, fall_ns, low_edges, taken_first, case_errors);
  endtask

  // A WRITE of three words loses its last word to a long reset. The READ
  // after the release must be answered as a new request, with the reset set
  // in MANUAL_COEF[0].
  task automatic run_dropped_write(input string name);
    bit taken;
    logic [31:0] data [$];
    case_name = name;
    case_errors = 0;
    received = {};
    accept_limit = -1;

    send_word(header(4'd2, 3, REG_MANUAL_COEF), 1'b0, taken);
    if (taken)
      send_word(32'h0000_0155, 1'b0, taken);
    if (taken)
      send_word(32'h0000_0156, 1'b0, taken);
    if (!taken) begin
      fail($sformatf("%s: WRITE words not taken", name));
      return;
    end

    repeat (4)
      @(posedge clk);
    #0.30;
    rst_n = 1'b0;
    edge_index = 0;
    release_edge = 0;
    after_request = 1'b0;
    watching = 1'b1;
    repeat (8)
      @(posedge clk);
    #0.40;
    rst_n = 1'b1;

    send_word(header(4'd1, 1, REG_MANUAL_COEF), 1'b1, taken);
    if (!taken)
      fail($sformatf("%s: READ after the release not taken", name));
    else begin
      expect_read_response($sformatf("%s, READ after the release", name), 1, REG_MANUAL_COEF, data);
      if (data.size() == 1 && data[0] !== RESET_COEF)
        fail($sformatf("%s: MANUAL_COEF[0] reads %h after the reset, expected %h", name, data[0], RESET_COEF));
    end

    end_case(name);
    $display("case %s: %0d errors", name, case_errors);
  endtask

  // SEQUENCE
  initial begin
    #(TCK_NS);
    trst_n = 1'b1;
    repeat (8)
      @(posedge clk);
    #(CLK_NS / 4);
    rst_n = 1'b1;
    streaming = 1'b1;
    repeat (32)
      @(posedge clk);
    if (pkt_in_ready !== 1'b1)
      fail("pkt_in_ready low 32 cycles after the first release");

    run_case("long reset", 2, 1'b0, 0.30, 12, 0.40);
    run_case("long reset, host ready after E+1", 2, 1'b1, 0.30, 12, 0.40);
    run_case("long reset, header waiting", 0, 1'b1, 0.05, 4, 0.70);
    run_case("pulse early in the cycle", 0, 1'b1, 0.15, 0, 0.60);
    run_case("pulse late in the cycle", 5, 1'b0, 0.50, 0, 0.80);
    run_case("short pulse", 1, 1'b1, 0.20, 0, 0.35);
    run_dropped_write("WRITE cut by the reset");

    streaming = 1'b0;
    repeat (16)
      @(posedge clk);
    if (errors == 0)
      $display("PASS core_reset");
    else begin
      $display("FAIL core_reset: %s (%0d errors)", first_error, errors);
      $error("core_reset_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(20000 * CLK_NS);
    $display("FAIL core_reset: time-out");
    $error("core_reset_tb: time-out");
    $finish;
  end

endmodule
