// Request parser and response generator for the configuration packet streams.
module iqc_packet (
  input  logic        clk,
  input  logic        rst_n,

  // request stream
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  input  logic        pkt_in_last,
  input  logic [31:0] pkt_in_data,

  // response stream
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready,
  output logic        pkt_out_last,
  output logic [31:0] pkt_out_data,

  // register file
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [31:0] write_data,
  output logic [7:0]  read_address,
  input  logic [31:0] read_data,
  output logic        packet_error
);

  // OPCODES AND STATUS
  localparam logic [3:0] OPCODE_READ        = 4'd1;
  localparam logic [3:0] OPCODE_WRITE       = 4'd2;
  localparam logic [3:0] STATUS_OK          = 4'd0;
  localparam logic [3:0] STATUS_BAD_OPCODE  = 4'd1;
  localparam logic [3:0] STATUS_BAD_LENGTH  = 4'd2;
  localparam logic [3:0] STATUS_BAD_ADDRESS = 4'd3;

  typedef enum logic [1:0] {
    PARSE_HEADER,
    WRITE_WORDS,
    DISCARD_WORDS,
    RESPOND
  } state_t;

  state_t state;
  state_t state_next;

  // INPUT SLOT
  // One word is held between the pins and the parser. The ready is a
  // register, so after each word taken it drops for one cycle. The data
  // register follows the pins while the slot is empty, which leaves
  // pkt_in_valid with only the two flags to drive.
  logic        slot_valid;
  logic        slot_last;
  logic [31:0] slot_data;
  logic        consume;
  logic        slot_kept;

  assign consume = slot_valid & (state != RESPOND);
  assign slot_kept = slot_valid & ~consume;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
      pkt_in_ready <= 1'b0;
    end else begin
      slot_valid <= (pkt_in_valid & pkt_in_ready) | slot_kept;
      pkt_in_ready <= ~(pkt_in_valid & pkt_in_ready) & ~slot_kept & (state_next != RESPOND);
    end
  end

  always_ff @(posedge clk) begin
    if (!slot_valid) begin
      slot_data <= pkt_in_data;
      slot_last <= pkt_in_last;
    end
  end

  // HEADER DECODE
  logic [3:0] header_opcode;
  logic [7:0] header_count;
  logic       header_is_read;
  logic       header_is_write;

  assign header_opcode = slot_data[31:28];
  assign header_count = slot_data[23:16];
  assign header_is_read = (header_opcode == OPCODE_READ);
  assign header_is_write = (header_opcode == OPCODE_WRITE);

  // PARSER
  logic [3:0] request_opcode;
  logic [7:0] request_count;
  logic [7:0] request_address;
  logic [3:0] status;                // opcode and length errors
  logic [3:0] status_next;
  logic [8:0] word_address;
  logic [7:0] words_left;
  logic       respond_start;
  logic       response_done;

  always_comb begin
    state_next = state;
    status_next = status;
    respond_start = 1'b0;
    case (state)
      PARSE_HEADER: begin
        if (consume) begin
          if (!header_is_read && !header_is_write) begin
            status_next = STATUS_BAD_OPCODE;
          end else if (header_count == 8'd0 || slot_last != header_is_read) begin
            status_next = STATUS_BAD_LENGTH;
          end else begin
            status_next = STATUS_OK;
          end
          if (slot_last) begin
            state_next = RESPOND;
            respond_start = 1'b1;
          end else if (status_next != STATUS_OK) begin
            state_next = DISCARD_WORDS;
          end else begin
            state_next = WRITE_WORDS;
          end
        end
      end
      WRITE_WORDS: begin
        if (consume) begin
          if (slot_last) begin
            if (words_left != 8'd1) begin
              status_next = STATUS_BAD_LENGTH;
            end
            state_next = RESPOND;
            respond_start = 1'b1;
          end else if (words_left == 8'd1) begin
            status_next = STATUS_BAD_LENGTH;
            state_next = DISCARD_WORDS;
          end
        end
      end
      DISCARD_WORDS: begin
        if (consume && slot_last) begin
          state_next = RESPOND;
          respond_start = 1'b1;
        end
      end
      default: begin
        if (response_done) begin
          state_next = PARSE_HEADER;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PARSE_HEADER;
      status <= STATUS_OK;
    end else begin
      state <= state_next;
      status <= status_next;
    end
  end

  always_ff @(posedge clk) begin
    if (state == PARSE_HEADER && consume) begin
      request_opcode <= header_opcode;
      request_count <= header_count;
      request_address <= slot_data[7:0];
      word_address <= {1'b0, slot_data[7:0]};
      words_left <= header_count;
    end else if (state == WRITE_WORDS && consume) begin
      word_address <= word_address + 1'b1;
      words_left <= words_left - 1'b1;
    end
  end

  // ADDRESS RANGE
  // Checked from the registered request over the next cycle. A range is good
  // when it lies inside one block of the register map; for a write the block
  // must also be writable.
  logic [8:0] request_final;
  logic       range_readable;
  logic       range_writable;
  logic       range_bad;

  function automatic logic inside_block(input logic [7:0] first, input logic [8:0] final_word,
                                        input logic [7:0] low, input logic [7:0] high);
    inside_block = (first >= low) && (final_word <= {1'b0, high});
  endfunction

  assign request_final = {1'b0, request_address} + {1'b0, request_count} - 9'd1;
  assign range_readable = inside_block(request_address, request_final, 8'h00, 8'h08)
                        | inside_block(request_address, request_final, 8'h10, 8'h18)
                        | inside_block(request_address, request_final, 8'h20, 8'h28)
                        | inside_block(request_address, request_final, 8'h30, 8'h32)
                        | inside_block(request_address, request_final, 8'h40, 8'h48);
  assign range_writable = inside_block(request_address, request_final, 8'h01, 8'h02)
                        | inside_block(request_address, request_final, 8'h04, 8'h04)
                        | inside_block(request_address, request_final, 8'h10, 8'h18);

  always_ff @(posedge clk) begin
    if (request_opcode == OPCODE_READ) begin
      range_bad <= ~range_readable;
    end else begin
      range_bad <= ~range_writable;
    end
  end

  // REGISTER WRITES
  // Every data word inside the count is written, also in a request that
  // ends with a length error. The register file ignores read-only words.
  assign write_enable = (state == WRITE_WORDS) & consume & ~word_address[8];
  assign write_address = word_address[7:0];
  assign write_data = slot_data;

  // RESPONSE
  // A new word is loaded only while the output is empty, so pkt_out_ready,
  // which arrives late, reaches no register but pkt_out_valid. The stream
  // then carries at most one word every two cycles, as the request side does.
  // The header waits one cycle after the request ends for the range check.
  logic        header_pending;
  logic        header_wait;
  logic [3:0]  response_status;
  logic        read_words;
  logic [7:0]  read_left;
  logic [8:0]  read_pointer;
  logic        push;
  logic [32:0] next_word;      // {last, data}

  assign response_status = (status == STATUS_OK && range_bad) ? STATUS_BAD_ADDRESS : status;
  assign read_words = (request_opcode == OPCODE_READ)
                    && (response_status == STATUS_OK || response_status == STATUS_BAD_ADDRESS);
  assign push = (state == RESPOND) && ((header_pending && !header_wait) || read_left != 8'd0) && !pkt_out_valid;

  // The response ends once its last word has left the output register, so
  // the next request is taken only after the host has taken that word.
  assign response_done = (state == RESPOND) & ~header_pending & (read_left == 8'd0) & ~pkt_out_valid;
  assign read_address = read_pointer[7:0];

  always_comb begin
    if (header_pending) begin
      next_word = {~read_words, request_opcode, response_status, request_count, 8'd0, request_address};
    end else begin
      next_word = {read_left == 8'd1, read_pointer[8] ? 32'd0 : read_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_pending <= 1'b0;
      header_wait <= 1'b0;
      read_left <= '0;
      packet_error <= 1'b0;
    end else begin
      header_wait <= respond_start;
      packet_error <= 1'b0;
      if (respond_start) begin
        header_pending <= 1'b1;
      end else if (push && header_pending) begin
        header_pending <= 1'b0;
        read_left <= read_words ? request_count : 8'd0;
        packet_error <= (response_status != STATUS_OK);
      end else if (push) begin
        read_left <= read_left - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && header_pending) begin
      read_pointer <= {1'b0, request_address};
    end else if (push) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_out_valid <= 1'b0;
    end else if (pkt_out_valid) begin
      pkt_out_valid <= ~pkt_out_ready;
    end else begin
      pkt_out_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pkt_out_last <= 1'b0;
      pkt_out_data <= '0;
    end else if (push) begin
      {pkt_out_last, pkt_out_data} <= next_word;
    end
  end

endmodule
