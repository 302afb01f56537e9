// Packet testbench of the top: one request in flight, up to the last word of its response.
`timescale 1ns/1ps

module packet_flight_tb;

  import iqc_pkg::*;

  localparam real CLK_NS = 0.889;
  localparam real TCK_NS = 20.0;
  localparam int  HOLD_EDGES = 64;          // last response word held with the next header offered
  localparam int  TIMEOUT_EDGES = 400;
  localparam int  MAX_MESSAGES = 20;

  localparam logic [3:0] OP_READ  = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_BAD   = 4'd3;
  localparam int         BAD_OPCODE = 1;
  localparam int         REG_ID = 8'h00;
  localparam int         REG_MANUAL_COEF = 8'h10;
  localparam logic [31:0] COEF_WORD = 32'h0000_0123;

  // PORTS
  logic                     clk = 1'b0;
  logic                     rst_n = 1'b0;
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
    .in_valid      (1'b0),
    .in_i          ('0),
    .in_q          ('0),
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
  string first_error = "";

  function automatic void fail(input string message);
    if (errors < MAX_MESSAGES)
      $display("ERROR: %s at %0.3f ns", message, $realtime);
    if (first_error == "")
      first_error = message;
    errors++;
  endfunction

  // HOST
  // The host takes accept_limit words of a response and then holds
  // pkt_out_ready low, or takes every word while accept_limit is negative.
  // The last word of a response loads next_limit for the response after it,
  // since that one can follow too closely for the sequence to set it.
  int          accept_limit = -1;
  int          next_limit = -1;
  int          words_taken = 0;
  logic [32:0] received [$];        // {last, data}

  always @(negedge clk)
    pkt_out_ready = accept_limit < 0 || words_taken < accept_limit;

  // FLIGHT MONITOR
  // A request is in flight from the edge that takes its last word to the
  // edge that takes the last word of its response. A request word taken in
  // that span, the closing edge included, is a second request in flight.
  int requests_taken = 0;           // last words of requests
  int responses_taken = 0;          // last words of responses

  always @(posedge clk) begin
    if (pkt_in_valid === 1'b1 && pkt_in_ready === 1'b1) begin
      if (requests_taken > responses_taken)
        fail($sformatf("request word %h taken while response %0d is not complete (%0d of its words taken)",
                       pkt_in_data, responses_taken, words_taken));
      if (pkt_in_last === 1'b1)
        requests_taken++;
    end
    if (pkt_out_valid === 1'b1 && pkt_out_ready === 1'b1) begin
      words_taken++;
      received.push_back({pkt_out_last, pkt_out_data});
      if (pkt_out_last === 1'b1) begin
        if (requests_taken <= responses_taken)
          fail("response word with pkt_out_last while no request is in flight");
        responses_taken++;
        words_taken = 0;
        accept_limit = next_limit;
        next_limit = -1;
      end
    end
    if (rst_n === 1'b1 && $isunknown({pkt_in_ready, pkt_out_valid}))
      fail($sformatf("pkt_in_ready %b, pkt_out_valid %b", pkt_in_ready, pkt_out_valid));
  end

  // REQUESTS
  function automatic logic [31:0] header(input logic [3:0] opcode, input int status, input int count,
                                         input int address);
    return {opcode, 4'(status), 8'(count), 8'd0, 8'(address)};
  endfunction

  // Offers a word from the next falling edge and waits until it is taken.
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
    if (!taken)
      fail($sformatf("request word %h not taken in %0d cycles", word, TIMEOUT_EDGES));
  endtask

  task automatic send_request(input logic [31:0] words [$]);
    bit taken;
    foreach (words[k]) begin
      send_word(words[k], k == words.size() - 1, taken);
      if (!taken)
        return;
    end
  endtask

  // Waits for a response of length words and checks its header and its last flags.
  task automatic get_response(input string name, input logic [31:0] head, input int length,
                              output logic [31:0] data [$]);
    int waited;
    logic [32:0] word;
    data = {};
    waited = 0;
    while (received.size() < length && waited < TIMEOUT_EDGES) begin
      @(negedge clk);
      waited++;
    end
    if (received.size() < length) begin
      fail($sformatf("%s: %0d of %0d response words", name, received.size(), length));
      received = {};
      return;
    end
    for (int k = 0; k < length; k++) begin
      word = received.pop_front();
      if ($isunknown(word))
        fail($sformatf("%s: response word %0d unknown (%h)", name, k, word));
      else if (word[32] != (k == length - 1))
        fail($sformatf("%s: pkt_out_last %0b on response word %0d of %0d", name, word[32], k, length));
      else if (k == 0 && word[31:0] !== head)
        fail($sformatf("%s: response header %h, expected %h", name, word[31:0], head));
      else if (k > 0)
        data.push_back(word[31:0]);
    end
  endtask

  // HELD RESPONSE
  // The host holds the last word of the current response, of length words,
  // once it waits. The next request's header is offered one cycle after the
  // current request is taken, before the response starts, and the held word is
  // released HOLD_EDGES edges after it first waits, with the host set to
  // hold after next_taken words of the next response. Returns once the next
  // header is taken.
  task automatic hold_last_word(input string name, input logic [31:0] request [$], input int length,
                                input logic [31:0] next_header, input bit next_alone, input int next_taken);
    int waited;
    int held;
    bit taken;
    if (accept_limit != length - 1)
      fail($sformatf("%s: host set to take %0d words before holding", name, accept_limit));
    send_request(request);

    fork
      send_word(next_header, next_alone, taken);
      begin
        waited = 0;
        held = 0;
        while (held < HOLD_EDGES && waited < TIMEOUT_EDGES) begin
          @(posedge clk);
          waited++;
          if (pkt_out_valid === 1'b1 && pkt_out_ready === 1'b0)
            held++;
        end
        if (held < HOLD_EDGES)
          fail($sformatf("%s: last response word waited %0d cycles, not %0d", name, held, HOLD_EDGES));
        if (pkt_out_last !== 1'b1 || words_taken != length - 1)
          fail($sformatf("%s: held word has pkt_out_last %b after %0d words", name, pkt_out_last,
                         words_taken));
        @(negedge clk);
        next_limit = next_taken;
        accept_limit = -1;
      end
    join
    if (!taken)
      fail($sformatf("%s: next header not taken after the response", name));
  endtask

  // SEQUENCE
  // Each held request is followed by the next one, whose header waits
  // beside the held word: a two-word READ, then a WRITE, then a bad opcode,
  // then a READ of the written word.
  initial begin
    logic [31:0] request [$];
    logic [31:0] first_read [$];
    logic [31:0] data [$];

    #(TCK_NS);
    trst_n = 1'b1;
    repeat (8)
      @(posedge clk);
    #(CLK_NS / 4);
    rst_n = 1'b1;
    repeat (32)
      @(posedge clk);
    if (pkt_in_ready !== 1'b1)
      fail("pkt_in_ready low 32 cycles after the reset");

    accept_limit = 2;
    request = {header(OP_READ, 0, 2, REG_ID)};
    hold_last_word("READ of 2 words", request, 3, header(OP_WRITE, 0, 1, REG_MANUAL_COEF), 1'b0, 0);
    get_response("READ of 2 words", header(OP_READ, 0, 2, REG_ID), 3, first_read);

    request = {COEF_WORD};
    hold_last_word("WRITE", request, 1, header(OP_BAD, 0, 1, REG_ID), 1'b1, 0);
    get_response("WRITE", header(OP_WRITE, 0, 1, REG_MANUAL_COEF), 1, data);

    request = {};
    hold_last_word("bad opcode", request, 1, header(OP_READ, 0, 1, REG_MANUAL_COEF), 1'b1, -1);
    get_response("bad opcode", header(OP_BAD, BAD_OPCODE, 1, REG_ID), 1, data);

    get_response("READ after the bad opcode", header(OP_READ, 0, 1, REG_MANUAL_COEF), 2, data);
    if (data.size() == 1 && data[0] !== COEF_WORD)
      fail($sformatf("MANUAL_COEF[0] reads %h after the held WRITE, expected %h", data[0], COEF_WORD));

    // The first READ again, unheld, must return the same words.
    request = {header(OP_READ, 0, 2, REG_ID)};
    send_request(request);
    get_response("READ of 2 words, unheld", header(OP_READ, 0, 2, REG_ID), 3, data);
    if (data.size() == 2 && first_read.size() == 2 && (data[0] !== first_read[0] || data[1] !== first_read[1]))
      fail($sformatf("READ of 2 words gives %h %h unheld, %h %h held", data[0], data[1], first_read[0],
                     first_read[1]));

    repeat (8)
      @(posedge clk);
    if (received.size() != 0)
      fail($sformatf("%0d response words beyond the requests", received.size()));
    if (requests_taken != 5 || responses_taken != 5)
      fail($sformatf("%0d requests and %0d responses taken, expected 5 each", requests_taken, responses_taken));
    $display("%0d requests, %0d responses, last words held %0d cycles", requests_taken, responses_taken,
             HOLD_EDGES);
    if (errors == 0)
      $display("PASS packet_flight");
    else begin
      $display("FAIL packet_flight: %s (%0d errors)", first_error, errors);
      $error("packet_flight_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(5000 * CLK_NS);
    $display("FAIL packet_flight: time-out");
    $error("packet_flight_tb: time-out");
    $finish;
  end

endmodule
