// IEEE 1149.1 test access port with IDCODE, BYPASS and the MBIST registers.
module iqc_tap
  import iqc_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_select,
  output logic        mbist_start,
  input  logic        mbist_done,     // clk domain
  input  logic [15:0] mbist_fail      // clk domain, still while mbist_done is high
);

  typedef enum logic [3:0] {
    EXIT2_DR         = 4'h0,
    EXIT1_DR         = 4'h1,
    SHIFT_DR         = 4'h2,
    PAUSE_DR         = 4'h3,
    SELECT_IR        = 4'h4,
    UPDATE_DR        = 4'h5,
    CAPTURE_DR       = 4'h6,
    SELECT_DR        = 4'h7,
    EXIT2_IR         = 4'h8,
    EXIT1_IR         = 4'h9,
    SHIFT_IR         = 4'hA,
    PAUSE_IR         = 4'hB,
    RUN_TEST_IDLE    = 4'hC,
    UPDATE_IR        = 4'hD,
    CAPTURE_IR       = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_CAPTURE      = 4'b0001;

  // TAP RESET
  // trst_n clears the TAP registers asynchronously and is released without a
  // synchroniser. TMS is held high while trst_n rises, and in Test-Logic-Reset
  // with TMS high every register keeps or reloads its reset value, so a flop
  // that sees the release one edge late ends up in the same state.

  // CONTROLLER
  tap_state_t state;
  tap_state_t state_next;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
    end
  end

  // INSTRUCTION DECODE
  // EXTEST, SAMPLE/PRELOAD and every unassigned code select BYPASS, since
  // the block has no boundary register.
  logic select_idcode;
  logic select_ctrl;
  logic select_status;

  assign select_idcode = (instruction == IR_IDCODE);
  assign select_ctrl = (instruction == IR_MBIST_CTRL);
  assign select_status = (instruction == IR_MBIST_STATUS);

  // MBIST RESULT SYNCHRONISER
  // The two stages are written out rather than taken from iqc_sync, whose
  // reset is synchronous, to keep trst_n an asynchronous reset only. The
  // flags are taken on the same edges as done, so the status pairs a done
  // with the flags of the same moment, even when a core reset clears both
  // between the sample and the capture.
  logic        done_meta;
  logic        done_sync;
  logic [15:0] fail_meta;
  logic [15:0] fail_sync;

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_meta <= 1'b0;
      done_sync <= 1'b0;
      fail_meta <= '0;
      fail_sync <= '0;
    end else begin
      done_meta <= mbist_done;
      done_sync <= done_meta;
      fail_meta <= mbist_fail;
      fail_sync <= fail_meta;
    end
  end

  // DATA REGISTERS
  // One shift register serves every data register. The flags are read only
  // with done high, when they stand still.
  logic [31:0] dr_shift;
  logic [1:0]  mbist_ctrl;
  logic [16:0] status;

  assign status = {fail_sync & {16{done_sync}}, done_sync};

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      if (select_idcode) begin
        dr_shift <= IDCODE;
      end else if (select_ctrl) begin
        dr_shift <= {30'd0, mbist_ctrl};
      end else if (select_status) begin
        dr_shift <= {15'd0, status};
      end else begin
        dr_shift <= 32'd0;
      end
    end else if (state == SHIFT_DR) begin
      dr_shift <= {1'b0, dr_shift[31:1]};
      if (select_idcode) begin
        dr_shift[31] <= tdi;
      end else if (select_ctrl) begin
        dr_shift[1] <= tdi;
      end else if (select_status) begin
        dr_shift[16] <= tdi;
      end else begin
        dr_shift[0] <= tdi;
      end
    end
  end

  // MBIST CONTROL REGISTER
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_ctrl <= 2'b00;
    end else if (state == TEST_LOGIC_RESET) begin
      mbist_ctrl <= 2'b00;
    end else if (state == UPDATE_DR && select_ctrl) begin
      mbist_ctrl <= dr_shift[1:0];
    end
  end

  assign mbist_select = mbist_ctrl[0];
  assign mbist_start = mbist_ctrl[1];

  // TEST DATA OUTPUT
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
