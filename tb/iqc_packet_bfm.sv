`timescale 1ns/1ps

module iqc_packet_bfm (
  input  logic        clk,
  output logic        pkt_in_valid,
  input  logic        pkt_in_ready,
  output logic        pkt_in_last,
  output logic [31:0] pkt_in_data,
  input  logic        pkt_out_valid,
  output logic        pkt_out_ready,
  input  logic        pkt_out_last,
  input  logic [31:0] pkt_out_data
);

  localparam logic [3:0] OP_READ  = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;

  int unsigned gap_percent   = 0;   // idle cycles between request words
  int unsigned stall_percent = 0;   // cycles with pkt_out_ready low
  int unsigned timeout_cycles = 4000;
  bit          start_now = 0;       // next request starts in the current cycle

  logic [32:0] received [$];        // {last, data} in arrival order
  int unsigned protocol_errors = 0;
  string       first_protocol_error = "";

  initial begin
    pkt_in_valid  = 1'b0;
    pkt_in_last   = 1'b0;
    pkt_in_data   = '0;
    pkt_out_ready = 1'b1;
  end

  // RESPONSE SIDE
  always @(posedge clk) begin
    if (pkt_out_ready === 1'b1 && pkt_out_valid === 1'b1)
      received.push_back({pkt_out_last, pkt_out_data});
  end

  always @(negedge clk) begin
    if (stall_percent != 0 && $urandom_range(99) < stall_percent)
      pkt_out_ready = 1'b0;
    else
      pkt_out_ready = 1'b1;
  end

  function automatic void protocol_error(string text);
    protocol_errors++;
    if (first_protocol_error == "")
      first_protocol_error = text;
  endfunction

  // REQUEST SIDE
  // Words are driven on the falling edge and taken on the rising edge that sees ready.
  task automatic send_word(input logic [31:0] data, input bit last);
    int unsigned waited;
    while (gap_percent != 0 && $urandom_range(99) < gap_percent)
      @(negedge clk);
    pkt_in_valid = 1'b1;
    pkt_in_data  = data;
    pkt_in_last  = last;
    waited = 0;
    forever begin
      @(posedge clk);
      if (pkt_in_ready === 1'b1)
        break;
      waited++;
      if (waited > timeout_cycles) begin
        protocol_error($sformatf("pkt_in_ready low for %0d cycles", waited));
        break;
      end
    end
    @(negedge clk);
    pkt_in_valid = 1'b0;
    pkt_in_last  = 1'b0;
    pkt_in_data  = '0;
  endtask

  // The first word waits for a falling edge, so a caller may start at any time,
  // unless start_now says that the caller is on a falling edge already.
  task automatic send_words(input logic [31:0] words [$], input bit lasts [$]);
    if (start_now)
      start_now = 0;
    else
      @(negedge clk);
    foreach (words[k])
      send_word(words[k], lasts[k]);
  endtask

  task automatic send_request(input logic [31:0] words [$]);
    bit lasts [$];
    foreach (words[k])
      lasts.push_back(k == words.size() - 1);
    send_words(words, lasts);
  endtask

  function automatic logic [31:0] header(input logic [3:0] opcode, input int count, input int address);
    return {opcode, 4'd0, 8'(count), 8'd0, 8'(address)};
  endfunction

  // Collects one response, up to and including the word with pkt_out_last.
  task automatic get_response(output logic [31:0] words [$]);
    int unsigned waited;
    logic [32:0] word;
    words = {};
    waited = 0;
    forever begin
      if (received.size() != 0) begin
        word = received.pop_front();
        words.push_back(word[31:0]);
        if (word[32] === 1'b1)
          break;
        if (word[32] !== 1'b0)
          protocol_error("pkt_out_last unknown");
      end
      else begin
        @(negedge clk);
        waited++;
        if (waited > timeout_cycles) begin
          protocol_error($sformatf("response incomplete after %0d cycles (%0d words)", waited, words.size()));
          break;
        end
      end
    end
  endtask

  // Checks a response header and returns its status, or -1 if the header is wrong.
  function automatic int response_status(input logic [31:0] words [$], input logic [3:0] opcode,
                                         input int count, input int address, input bit has_data);
    logic [31:0] head;
    int status;
    if (words.size() == 0) begin
      protocol_error("empty response");
      return -1;
    end
    head = words[0];
    if ($isunknown(head)) begin
      protocol_error($sformatf("response header unknown %h", head));
      return -1;
    end
    status = int'(head[27:24]);
    if (head[31:28] != opcode || head[23:16] != 8'(count) || head[7:0] != 8'(address) || head[15:8] != 0) begin
      protocol_error($sformatf("response header %h for opcode %0d count %0d address %h", head, opcode, count, address));
      return -1;
    end
    if (has_data && (status == 0 || status == 3)) begin
      if (words.size() != count + 1) begin
        protocol_error($sformatf("read response of %0d words, expected %0d", words.size(), count + 1));
        return -1;
      end
    end
    else if (words.size() != 1) begin
      protocol_error($sformatf("response of %0d words with status %0d, expected the header alone", words.size(), status));
      return -1;
    end
    return status;
  endfunction

  // TRANSACTIONS
  task automatic read(input int address, input int count, output logic [31:0] data [$], output int status);
    logic [31:0] request [$];
    logic [31:0] response [$];
    request = {header(OP_READ, count, address)};
    send_request(request);
    get_response(response);
    status = response_status(response, OP_READ, count, address, 1);
    data = {};
    for (int k = 1; k < response.size(); k++)
      data.push_back(response[k]);
  endtask

  task automatic write(input int address, input logic [31:0] data [$], output int status);
    logic [31:0] request [$];
    logic [31:0] response [$];
    request = {header(OP_WRITE, data.size(), address)};
    foreach (data[k])
      request.push_back(data[k]);
    send_request(request);
    get_response(response);
    status = response_status(response, OP_WRITE, data.size(), address, 0);
  endtask

  task automatic write_one(input int address, input logic [31:0] value, output int status);
    logic [31:0] data [$];
    data = {value};
    write(address, data, status);
  endtask

endmodule
