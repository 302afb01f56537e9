// Slice memory BIST: March C- and an address-decoder open test on both SRAMs.
module iqc_bist
  import iqc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mode,
  input  logic         start,
  output logic         done,
  output logic [1:0]   fail,
  output logic         ram_ce,
  output logic         ram_we,
  output logic [5:0]   ram_addr,
  output logic [RECORD_W-1:0] ram_wdata,
  input  logic [RECORD_W-1:0] ram_rdata0,
  input  logic [RECORD_W-1:0] ram_rdata1
);

  typedef enum logic [2:0] {
    IDLE,
    MARCH,
    DECODER,
    DRAIN,
    FINISHED
  } phase_t;

  localparam int GROUPS = 16;            // compare groups per read word
  localparam int GROUP_W = RECORD_W / GROUPS;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [2:0] LAST_BIT = 3'd5;
  localparam logic [1:0] READ_STEP = 2'd2;

  // Cycles from the last operation to done. A read reaches the fail flags
  // four edges after the sequencer issues it, so one more keeps the flags
  // settled for a full cycle before done rises.
  localparam logic [2:0] DRAIN_LAST = 3'd3;

  // CONTROL INPUTS
  logic mode_q;
  logic start_q;
  logic run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      mode_q <= mode;
      start_q <= start;
    end
  end

  assign run = mode_q & start_q;

  // SEQUENCER STATE
  phase_t     phase;
  logic [2:0] element;      // March C- element, 0 to 5
  logic       second_op;    // write half of a read-write element
  logic [5:0] address;
  logic       polarity;     // decoder test: 0 writes ones at the target, 1 zeros
  logic [2:0] bit_index;    // decoder test: address bit of the neighbour
  logic [1:0] step;         // decoder test: target, neighbour, read back
  logic [2:0] drain_count;

  // MARCH C- OPERATION
  logic march_single;
  logic march_descending;
  logic march_read_value;
  logic march_write;
  logic march_data;
  logic march_last_op;
  logic [5:0] march_end_address;

  assign march_single = (element == 3'd0) | (element == LAST_ELEMENT);
  assign march_descending = (element == 3'd3) | (element == 3'd4);
  assign march_read_value = (element == 3'd2) | (element == 3'd4);
  assign march_write = (element == 3'd0) | second_op;
  assign march_data = (element != 3'd0) & (march_write ^ march_read_value);
  assign march_last_op = march_single | second_op;
  assign march_end_address = march_descending ? 6'd0 : 6'd63;

  // DECODER TEST OPERATION
  // Every address is written, then its neighbour across one address bit is
  // written with the complement and the address is read on the next cycle.
  // A decoder open keeps the first row selected, so the read returns the
  // complement. Each of the 384 pairs needs its own triple because an open
  // can sit on any row.
  logic       target_data;
  logic       decoder_write;
  logic       decoder_data;
  logic [5:0] neighbour;

  assign target_data = ~polarity;
  assign decoder_write = (step != READ_STEP);
  assign decoder_data = (step == 2'd1) ? ~target_data : target_data;
  assign neighbour = address ^ (6'd1 << bit_index);

  // SELECTED OPERATION
  logic       op_valid;
  logic       op_write;
  logic       op_data;     // write data, or the expected read data
  logic [5:0] op_addr;

  always_comb begin
    op_valid = 1'b0;
    op_write = 1'b0;
    op_data = 1'b0;
    op_addr = address;
    if (phase == MARCH) begin
      op_valid = 1'b1;
      op_write = march_write;
      op_data = march_data;
    end else if (phase == DECODER) begin
      op_valid = 1'b1;
      op_write = decoder_write;
      op_data = decoder_data;
      if (step == 2'd1) begin
        op_addr = neighbour;
      end
    end
  end

  // SEQUENCER
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      phase <= IDLE;
      element <= 3'd0;
      second_op <= 1'b0;
      address <= 6'd0;
      polarity <= 1'b0;
      bit_index <= 3'd0;
      step <= 2'd0;
      drain_count <= 3'd0;
      done <= 1'b0;
    end else begin
      case (phase)
        IDLE: begin
          phase <= MARCH;
        end

        MARCH: begin
          if (!march_last_op) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (address != march_end_address) begin
              address <= march_descending ? address - 6'd1 : address + 6'd1;
            end else if (element == LAST_ELEMENT) begin
              phase <= DECODER;
              address <= 6'd0;
            end else begin
              element <= element + 3'd1;
              address <= ((element == 3'd2) | (element == 3'd3)) ? 6'd63 : 6'd0;
            end
          end
        end

        DECODER: begin
          if (step != READ_STEP) begin
            step <= step + 2'd1;
          end else begin
            step <= 2'd0;
            if (bit_index != LAST_BIT) begin
              bit_index <= bit_index + 3'd1;
            end else begin
              bit_index <= 3'd0;
              address <= address + 6'd1;
              if (address == 6'd63) begin
                polarity <= 1'b1;
                if (polarity) begin
                  phase <= DRAIN;
                end
              end
            end
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_LAST) begin
            phase <= FINISHED;
            done <= 1'b1;
          end
        end

        default: begin
          phase <= FINISHED;
        end
      endcase
    end
  end

  // SRAM PORT REGISTERS
  logic write_data;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= 6'd0;
      write_data <= 1'b0;
    end else begin
      ram_ce <= op_valid;
      ram_we <= op_write;
      ram_addr <= op_addr;
      write_data <= op_data;
    end
  end

  assign ram_wdata = {RECORD_W{write_data}};

  // READ CHECK PIPELINE
  logic              read_issued;
  logic              read_returned;
  logic              compare_valid;
  logic              expect_issued;
  logic              expect_returned;
  logic [GROUPS-1:0] mismatch0;
  logic [GROUPS-1:0] mismatch1;

  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      read_issued <= 1'b0;
      read_returned <= 1'b0;
      compare_valid <= 1'b0;
      expect_issued <= 1'b0;
      expect_returned <= 1'b0;
    end else begin
      read_issued <= op_valid & ~op_write;
      read_returned <= read_issued;
      compare_valid <= read_returned;
      expect_issued <= op_data;
      expect_returned <= expect_issued;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      mismatch0[g] <= |(ram_rdata0[g*GROUP_W +: GROUP_W] ^ {GROUP_W{expect_returned}});
      mismatch1[g] <= |(ram_rdata1[g*GROUP_W +: GROUP_W] ^ {GROUP_W{expect_returned}});
    end
  end

  // FAIL FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || !run) begin
      fail <= 2'b00;
    end else if (compare_valid) begin
      fail[0] <= fail[0] | (|mismatch0);
      fail[1] <= fail[1] | (|mismatch1);
    end
  end

endmodule
