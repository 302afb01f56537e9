`timescale 1ns/1ps

module carpo_iqc_tb;

  import iqc_pkg::*;

  localparam int MAX_LINES   = 40000;
  localparam int MAX_OUTPUTS = 40000;
  localparam int MAX_PARAMS  = 512;
  localparam logic [31:0] MISSING_WORD = 32'hDEAD_BEEF;

  // REGISTER MAP
  localparam int REG_ID           = 8'h00;
  localparam int REG_CTRL         = 8'h01;
  localparam int REG_COMMIT       = 8'h02;
  localparam int REG_STATUS       = 8'h03;
  localparam int REG_FLAGS        = 8'h04;
  localparam int REG_BLOCK_COUNT  = 8'h05;
  localparam int REG_SOLVE_COUNT  = 8'h06;
  localparam int REG_COMMIT_COUNT = 8'h07;
  localparam int REG_COMMIT_BLOCK = 8'h08;
  localparam int REG_MANUAL_COEF  = 8'h10;
  localparam int REG_ACTIVE_COEF  = 8'h20;
  localparam int REG_GAIN         = 8'h30;
  localparam int REG_MOMENT       = 8'h40;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;

  // CASE FILE WORDS
  localparam int P_INPUT_CYCLES  = 0;
  localparam int P_OUTPUTS       = 1;
  localparam int P_WINDOW        = 2;
  localparam int P_MANUAL        = 3;
  localparam int P_MANUAL_COEF   = 4;
  localparam int P_BLOCK_COUNT   = 13;
  localparam int P_MOMENT        = 14;
  localparam int P_ACTIVE_COEF   = 23;
  localparam int P_FLAGS         = 32;
  localparam int P_COMMIT_BLOCK  = 33;
  localparam int P_SOLVE_COUNT   = 34;
  localparam int P_CTRL          = 35;
  localparam int P_COMMIT_COUNT  = 36;
  localparam int P_STATUS        = 37;
  localparam int P_GAIN          = 39;
  localparam int P_OPERATIONS    = 42;

  // OPERATION CODES
  localparam int OP_WRITE     = 1;
  localparam int OP_READ      = 2;
  localparam int OP_RESET     = 3;
  localparam int OP_TAP_RESET = 4;
  localparam int OP_MBIST     = 5;
  localparam int OP_MBIST_LIVE = 6;
  localparam int OP_SOLVE_TIME = 7;
  localparam int OP_BUSY_WRITE = 8;
  localparam int OP_READ_RANGE = 9;

  // MBIST TIMING
  // A BIST takes BIST_CYCLES clk cycles at the slice from start to done. The
  // start and the done travel through SYNC_CYCLES clk registers on their way,
  // and the done crosses back to tck through two flops. Status is captured
  // EARLY_TCK tck cycles before the expected done, where it must still be 0,
  // and LATE_TCK after it, where done must be 1.
  localparam int BIST_CYCLES = 2951;
  localparam int SYNC_CYCLES = 5;
  localparam int EARLY_TCK   = 4;
  localparam int LATE_TCK    = 4;
  localparam real TCK_NS     = 20.0;

  // Each BIST also takes one exact look at done, with tck paused so that the
  // capture falls DONE_MARGIN clk cycles before or after the clk edge that
  // raises done at the top. The first BIST of a run looks early, the next late.
  localparam real DONE_MARGIN = 1.5;
  localparam int  DONE_EDGES  = SYNC_CYCLES + BIST_CYCLES - 1;   // first clk edge after the update to the top's done

  // Lines of a case from an MBIST_LIVE operation to select at the slices, and
  // from its end line to select low again (SELECT_RISE and SELECT_FALL of the
  // generator), less the synchroniser and distribution cycles.
  localparam int SELECT_RISE = 450 - 8;
  localparam int SELECT_FALL = 450 - 8;

  // PINS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [223:0] in_i = '0;
  logic [223:0] in_q = '0;
  wire          out_valid;
  wire  [255:0] out_i;
  wire  [255:0] out_q;
  wire          pkt_in_valid;
  wire          pkt_in_ready;
  wire          pkt_in_last;
  wire  [31:0]  pkt_in_data;
  wire          pkt_out_valid;
  wire          pkt_out_ready;
  wire          pkt_out_last;
  wire  [31:0]  pkt_out_data;
  wire          tck;
  wire          tms;
  wire          tdi;
  wire          tdo;
  wire          trst_n;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_clk0 = 1'b0;
  logic         scan_clk1 = 1'b0;
  logic         scan_clk2 = 1'b0;
  logic         scan_clk3 = 1'b0;
  logic [3:0]   scan_in = '0;
  wire  [3:0]   scan_out;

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
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk0     (scan_clk0),
    .scan_clk1     (scan_clk1),
    .scan_clk2     (scan_clk2),
    .scan_clk3     (scan_clk3),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  iqc_packet_bfm packet (
    .clk           (clk),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_in_last   (pkt_in_last),
    .pkt_in_data   (pkt_in_data),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (pkt_out_ready),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_data  (pkt_out_data)
  );

  iqc_tap_bfm tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .trst_n (trst_n),
    .tdo    (tdo)
  );

  // RUN STATE
  string       test_name = "";
  string       case_dir = "";
  string       case_root = "";
  real         period_ns = 0.889;
  int unsigned failures = 0;
  int unsigned report_limit = 8;          // errors printed in full
  string       first_failure = "";
  longint      cycle = 0;                 // rising edges of clk so far
  bit          core_clock_on = 1'b0;
  bit          scan_clock_on = 1'b0;
  bit          monitor_on = 1'b0;

  logic [451:0] stimulus [MAX_LINES];
  logic [511:0] expected [MAX_OUTPUTS];
  logic [31:0]  params [MAX_PARAMS];
  int           input_lines = 0;
  int           output_vectors = 0;
  int           operations = 0;

  int           line = 0;                 // next stimulus line
  int           line_driven = -1;
  bit           stream_paused = 1'b0;
  int           resume_line = -1;         // line that a paused stream may drive
  int           operation_start = 0;
  int           vector_target = 0;
  bit           zero_traffic = 1'b0;
  int           vectors_driven = 0;       // since the last core reset
  longint       input_cycle [$];          // drive cycle of every vector the core must take
  longint       output_cycle [$];
  int           outputs_seen = 0;
  int           latency_seen = -1;
  int           halo_vector = -1;         // output whose lower lanes still see case samples
  real          stream_from_ns = 0.0;     // case stream, from its first vector to the drain
  real          stream_to_ns = 0.0;
  bit           bad_requests_sent = 1'b0;

  // REPORTING
  function automatic void fail(string text);
    failures++;
    if (first_failure == "")
      first_failure = text;
    if (failures <= report_limit)
      $display("ERROR at %0.1f ns, cycle %0d: %s", $realtime, cycle, text);
  endfunction

  task automatic finish_run();
    if (packet.protocol_errors != 0)
      fail($sformatf("packet interface: %s (%0d errors)", packet.first_protocol_error, packet.protocol_errors));
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors, first: %s", test_name, failures, first_failure);
    $finish;

    // The caller must not run on while the simulator winds down.
    forever
      #1.0;
  endtask

  // CLOCKS
  // The high phase is rounded to the picosecond and the low phase takes the rest,
  // so the period stays exact.
  initial begin
    real high_ns;
    real low_ns;
    wait (core_clock_on);
    high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    clock_period_ps = longint'(period_ns * 1000.0);
    forever begin
      wait (core_clock_on);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Times of the clk grid in picoseconds, for the exact done check
  longint clock_period_ps = 0;
  longint last_rise_ps = 0;

  always @(posedge clk)
    last_rise_ps = longint'($realtime * 1000.0);

  // Each scan clock has a 4 ns period and rises at its group's own nanosecond.
  task automatic scan_clock(input int group, ref logic scan_clk);
    forever begin
      wait (scan_clock_on);
      #(1.0 * group);
      while (scan_clock_on) begin
        scan_clk = 1'b1;
        #2.0;
        scan_clk = 1'b0;
        #2.0;
      end
    end
  endtask

  initial scan_clock(0, scan_clk0);
  initial scan_clock(1, scan_clk1);
  initial scan_clock(2, scan_clk2);
  initial scan_clock(3, scan_clk3);

  // CASE FILES
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_case(input string name);
    // The folder of the case files can be moved, as for a patched copy.
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases/";
    case_dir = {case_root, name};
    if (!file_exists({case_dir, "/params.hex"}) || !file_exists({case_dir, "/in.hex"})
        || !file_exists({case_dir, "/out.hex"})) begin
      fail($sformatf("case files missing in %s", case_dir));
      finish_run();
    end
    // A two-state simulator has no unknown values, so words that a short file
    // leaves out are found by a fill pattern instead.
    foreach (params[k])
      params[k] = MISSING_WORD;
    $readmemh({case_dir, "/params.hex"}, params);
    input_lines = int'(params[P_INPUT_CYCLES]);
    output_vectors = int'(params[P_OUTPUTS]);
    operations = int'(params[P_OPERATIONS]);
    if (params[P_OPERATIONS] === MISSING_WORD || input_lines <= 0 || input_lines > MAX_LINES
        || output_vectors < 0 || output_vectors > MAX_OUTPUTS / 2
        || operations < 0 || P_OPERATIONS + 1 + 4 * operations > MAX_PARAMS) begin
      fail($sformatf("case %s: params.hex does not fit the bench", name));
      finish_run();
    end
    for (int k = 0; k < P_OPERATIONS + 1 + 4 * operations; k++)
      if ($isunknown(params[k]) || params[k] === MISSING_WORD) begin
        fail($sformatf("case %s: params.hex word %0d missing", name, k));
        finish_run();
      end
    for (int k = 0; k < input_lines; k++)
      stimulus[k] = '1;
    for (int k = 0; k < output_vectors; k++)
      expected[k] = {16{MISSING_WORD}};
    $readmemh({case_dir, "/in.hex"}, stimulus, 0, input_lines - 1);
    if (output_vectors > 0)
      $readmemh({case_dir, "/out.hex"}, expected, 0, output_vectors - 1);
    for (int k = 0; k < input_lines; k++)
      if ($isunknown(stimulus[k]) || stimulus[k][451:450] != 2'd0 || stimulus[k][449:448] == 2'b11) begin
        fail($sformatf("case %s: in.hex line %0d missing or unreadable", name, k + 1));
        finish_run();
      end
    for (int k = 0; k < output_vectors; k++)
      if ($isunknown(expected[k]) || expected[k] === {16{MISSING_WORD}}) begin
        fail($sformatf("case %s: out.hex line %0d missing or unreadable", name, k + 1));
        finish_run();
      end
  endtask

  function automatic int operation_line(input int index);
    return int'(params[P_OPERATIONS + 1 + 4 * index]);
  endfunction

  function automatic int operation_code(input int index);
    return int'(params[P_OPERATIONS + 2 + 4 * index]);
  endfunction

  function automatic int operation_address(input int index);
    return int'(params[P_OPERATIONS + 3 + 4 * index]);
  endfunction

  function automatic logic [31:0] operation_data(input int index);
    return params[P_OPERATIONS + 4 + 4 * index];
  endfunction

  function automatic bit pauses_traffic(input int index);
    return operation_code(index) == OP_RESET || operation_code(index) == OP_MBIST;
  endfunction

  // INPUT STREAM
  task automatic push_vector();
    input_cycle.push_back(cycle);
    vectors_driven++;
  endtask

  task automatic drive_line(input int index);
    logic [451:0] word;
    word = stimulus[index];
    in_valid = word[448];
    in_q = word[447:224];
    in_i = word[223:0];
    // A dropped line is offered with in_valid high while the core must still
    // refuse it.
    if (word[448])
      push_vector();
    else if (word[449])
      in_valid = 1'b1;
  endtask

  task automatic idle_input();
    in_valid = 1'b0;
    in_i = '0;
    in_q = '0;
  endtask

  task automatic random_input();
    for (int k = 0; k < 7; k++) begin
      in_i[32*k +: 32] = $urandom;
      in_q[32*k +: 32] = $urandom;
    end
  endtask

  // Drives every line, one a cycle, and stops before a line whose operation
  // needs the traffic held.
  task automatic stream();
    int next_pause;
    next_pause = 0;
    while (line < input_lines) begin
      @(negedge clk);
      while (next_pause < operations && (operation_line(next_pause) < line || !pauses_traffic(next_pause)))
        next_pause++;
      if (next_pause < operations && operation_line(next_pause) == line && resume_line != line) begin
        idle_input();
        stream_paused = 1'b1;
        wait (resume_line == line);
        stream_paused = 1'b0;
      end
      drive_line(line);
      line_driven = line;
      line++;
    end
    @(negedge clk);
    idle_input();
  endtask

  // Zero vectors after the case, whose outputs must be zero. The first one
  // still sees the last case vector through the halo, so its lower lanes are not
  // checked.
  task automatic expect_zero_vector();
    if (output_vectors == int'(params[P_OUTPUTS]))
      halo_vector = output_vectors;
    expected[output_vectors] = '0;
    output_vectors++;
  endtask

  always @(negedge clk) begin
    if (zero_traffic && output_vectors < MAX_OUTPUTS) begin
      in_valid = 1'b1;
      in_i = '0;
      in_q = '0;
      expect_zero_vector();
      push_vector();
    end
  end

  // The flag falls between falling edges, so the last vector driven is always
  // one that was also counted.
  task automatic stop_zero_traffic();
    @(posedge clk);
    zero_traffic = 1'b0;
    @(negedge clk);
    idle_input();
  endtask

  // OUTPUT CHECK
  // Outputs are taken on the falling edge: a vector driven in cycle c is taken by
  // the core on edge c+1 and its output, registered on edge c+10, is seen in cycle c+10.
  always @(negedge clk) begin
    if (monitor_on) begin
      if (out_valid === 1'b1)
        check_output();
      else if (out_valid !== 1'b0)
        fail("out_valid unknown");
      if ($isunknown(pkt_in_ready) || $isunknown(pkt_out_valid))
        fail("pkt_in_ready or pkt_out_valid unknown");
    end
  end

  task automatic check_output();
    int index;
    int latency;
    logic [511:0] got;
    logic [511:0] want;
    logic [7:0] want_i;
    logic [7:0] want_q;
    logic [7:0] got_i;
    logic [7:0] got_q;
    index = outputs_seen;
    outputs_seen++;
    output_cycle.push_back(cycle);
    if (index >= output_vectors) begin
      fail($sformatf("output vector %0d beyond the %0d expected", index, output_vectors));
      return;
    end
    if (index >= input_cycle.size()) begin
      fail($sformatf("output vector %0d with no input vector behind it", index));
      return;
    end
    latency = int'(cycle - input_cycle[index]);
    if (latency_seen < 0)
      latency_seen = latency;
    if (latency != LATENCY)
      fail($sformatf("output vector %0d: latency %0d cycles, expected %0d", index, latency, LATENCY));
    got = {out_q, out_i};
    want = expected[index];
    for (int lane = 0; lane < SAMPLES; lane++) begin
      want_i = want[8*lane +: 8];
      want_q = want[256 + 8*lane +: 8];
      got_i = got[8*lane +: 8];
      got_q = got[256 + 8*lane +: 8];
      if (index == halo_vector && lane < HALO)
        continue;
      if (got_i !== want_i || got_q !== want_q) begin
        fail($sformatf("output vector %0d lane %0d: expected I %h Q %h, got I %h Q %h",
                       index, lane, want_i, want_q, got_i, got_q));
        break;
      end
    end
  endtask

  task automatic drain_outputs();
    int waited;
    waited = 0;
    while (outputs_seen < input_cycle.size() && waited < 4 * LATENCY) begin
      @(negedge clk);
      waited++;
    end
    repeat (4)
      @(negedge clk);
    if (outputs_seen != output_vectors)
      fail($sformatf("%0d output vectors, expected %0d", outputs_seen, output_vectors));
  endtask

  // RESET
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge clk);
    rst_n = 1'b1;
  endtask

  // A port in reset takes no transfer.
  int reset_edges = 0;
  always @(posedge clk) begin
    if (rst_n === 1'b0)
      reset_edges <= reset_edges + 1;
    else
      reset_edges <= 0;
    if (rst_n === 1'b0 && reset_edges >= 2 && pkt_in_ready !== 1'b0)
      fail("pkt_in_ready not low during core reset");
  end

  task automatic wait_packet_ready();
    int waited;
    waited = 0;
    while (pkt_in_ready !== 1'b1 && waited < 1000) begin
      @(posedge clk);
      waited++;
    end
    if (pkt_in_ready !== 1'b1)
      fail("pkt_in_ready not high 1000 cycles after reset");
  endtask

  // PACKET ACCESS
  task automatic read_regs(input int address, input int count, output logic [31:0] data [$]);
    int status;
    packet.read(address, count, data, status);
    if (status != 0)
      fail($sformatf("read of %0d words at %h: status %0d", count, address, status));
    if (data.size() != count) begin
      data = {};
      repeat (count)
        data.push_back('x);
    end
  endtask

  task automatic write_regs(input int address, input logic [31:0] data [$]);
    int status;
    packet.write(address, data, status);
    if (status != 0)
      fail($sformatf("write of %0d words at %h: status %0d", data.size(), address, status));
  endtask

  task automatic write_reg(input int address, input logic [31:0] value);
    logic [31:0] data [$];
    data = {value};
    write_regs(address, data);
  endtask

  task automatic expect_reg(input string name, input int address, input logic [31:0] want);
    logic [31:0] data [$];
    read_regs(address, 1, data);
    if (data[0] !== want)
      fail($sformatf("%s (%h): expected %h, got %h", name, address, want, data[0]));
  endtask

  task automatic expect_words(input string name, input int address, input int count, input int first_word);
    logic [31:0] data [$];
    read_regs(address, count, data);
    for (int k = 0; k < count; k++)
      if (data[k] !== params[first_word + k])
        fail($sformatf("%s[%0d] (%h): expected %h, got %h", name, k, address + k, params[first_word + k], data[k]));
  endtask

  // Control word, manual set and COMMIT before traffic.
  task automatic configure();
    logic [31:0] data [$];
    write_reg(REG_CTRL, params[P_CTRL]);
    if (params[P_MANUAL][0]) begin
      data = {};
      for (int k = 0; k < COEFS; k++)
        data.push_back(params[P_MANUAL_COEF + k]);
      write_regs(REG_MANUAL_COEF, data);
      write_reg(REG_COMMIT, 32'd1);
    end
    expect_reg("CTRL", REG_CTRL, params[P_CTRL]);
  endtask

  task automatic check_final_registers();
    logic [31:0] data [$];
    logic [31:0] flags_mask;
    read_regs(REG_STATUS, 6, data);
    if (data[0] !== params[P_STATUS])
      fail($sformatf("STATUS: expected %h, got %h", params[P_STATUS], data[0]));
    flags_mask = bad_requests_sent ? 32'hFFFF_FF7F : 32'hFFFF_FFFF;
    if ((data[1] & flags_mask) !== (params[P_FLAGS] & flags_mask))
      fail($sformatf("FLAGS: expected %h, got %h", params[P_FLAGS], data[1]));
    if (data[2] !== params[P_BLOCK_COUNT])
      fail($sformatf("BLOCK_COUNT: expected %0d, got %0d", params[P_BLOCK_COUNT], data[2]));
    if (data[3] !== params[P_SOLVE_COUNT])
      fail($sformatf("SOLVE_COUNT: expected %0d, got %0d", params[P_SOLVE_COUNT], data[3]));
    if (data[4] !== params[P_COMMIT_COUNT])
      fail($sformatf("COMMIT_COUNT: expected %0d, got %0d", params[P_COMMIT_COUNT], data[4]));
    if (data[5] !== params[P_COMMIT_BLOCK])
      fail($sformatf("COMMIT_BLOCK: expected %0d, got %0d", params[P_COMMIT_BLOCK], data[5]));
    expect_words("ACTIVE_COEF", REG_ACTIVE_COEF, COEFS, P_ACTIVE_COEF);
    expect_words("GAIN, PHASE, SKEW", REG_GAIN, 3, P_GAIN);
    expect_words("MOMENT", REG_MOMENT, MOMENTS, P_MOMENT);
  endtask

  // TAP ACCESS
  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap.shift_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("TAP instruction capture %b, expected 0001", captured));
  endtask

  task automatic check_idcode();
    logic [63:0] out;
    tap.shift_dr(32, 64'd0, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("IDCODE: expected %h, got %h", IDCODE, out[31:0]));
  endtask

  task automatic mbist_control(input bit select, input bit start);
    logic [63:0] out;
    tap_instruction(IR_MBIST_CTRL);
    tap.shift_dr(2, {62'd0, start, select}, out);
  endtask

  task automatic mbist_status(output logic [16:0] status);
    logic [63:0] out;
    tap.shift_dr(17, 64'd0, out);
    status = out[16:0];
  endtask

  // Captures MBIST_STATUS as close before the given time as the tck grid
  // allows and shifts out done alone, so that the next capture can follow
  // within a few tck cycles. The scan captures on its third rising tck edge.
  task automatic done_at(input realtime when, output logic done);
    logic [63:0] out;
    int cycles;
    cycles = int'($floor((when - $realtime) / TCK_NS)) - 3;
    if (cycles > 0)
      tap.idle(cycles);
    tap.shift_dr(1, 64'd0, out);
    done = out[0];
  endtask

  // Time of the clk edge that raises the top's done for a start bit updated
  // at the given time. The start reaches the slices on the fourth clk edge
  // after the update, and the top registers done one edge after the slices.
  function automatic realtime top_done_edge(input realtime updated);
    longint update_ps;
    longint offset;
    longint edges;
    update_ps = longint'(updated * 1000.0);
    offset = update_ps - last_rise_ps;
    edges = offset >= 0 ? offset / clock_period_ps : -((-offset + clock_period_ps - 1) / clock_period_ps);
    return real'(last_rise_ps + (edges + 1 + DONE_EDGES) * clock_period_ps) / 1000.0;
  endfunction

  // Holds tck low until the given time, where the status scan's first rising
  // edge falls. That edge and the next pass done through the synchroniser and
  // the third captures it, so the result is done as it stood at that time.
  task automatic done_exact(input realtime when, output logic done);
    logic [63:0] out;
    if (when < $realtime + 2.0 * TCK_NS) begin
      fail($sformatf("exact done check at %0.3f ns comes too soon", when));
      done = 1'bx;
      return;
    end
    tap.resume_at = when;
    tap.shift_dr(1, 64'd0, out);
    done = out[0];
  endtask

  // Starts the BIST with select already high and checks its run length and
  // its final status. MBIST_STATUS must be selected afterwards.
  bit done_look_late = 1'b0;

  task automatic bist_run(input logic [16:0] want);
    logic [16:0] status;
    logic done;
    realtime started;
    realtime expected;
    realtime done_edge;
    int polls;
    mbist_control(1'b1, 1'b1);

    // The control register takes the word on the falling tck edge in
    // Update-DR, half a tck before the scan returns. Done is seen two tck
    // edges after it rises.
    started = $realtime - 0.5 * TCK_NS;
    expected = started + (BIST_CYCLES + SYNC_CYCLES) * period_ns + 2.0 * TCK_NS;
    done_edge = top_done_edge(started);
    tap_instruction(IR_MBIST_STATUS);
    if (done_look_late) begin
      done_at(expected - 2 * EARLY_TCK * TCK_NS, done);
      if (done !== 1'b0)
        fail($sformatf("MBIST done %0d tck cycles before the expected end of the BIST", 2 * EARLY_TCK));
      done_exact(done_edge + DONE_MARGIN * period_ns, done);
      if (done !== 1'b1)
        fail($sformatf("MBIST not done %0.1f clk cycles after the expected end of the BIST", DONE_MARGIN));
    end
    else begin
      done_exact(done_edge - DONE_MARGIN * period_ns, done);
      if (done !== 1'b0)
        fail($sformatf("MBIST done %0.1f clk cycles before the expected end of the BIST", DONE_MARGIN));
      done_at(expected + LATE_TCK * TCK_NS, done);
      if (done !== 1'b1)
        fail($sformatf("MBIST not done %0d tck cycles after the expected end of the BIST", LATE_TCK));
    end
    done_look_late = !done_look_late;
    mbist_status(status);
    polls = 1;
    while (status[0] !== 1'b1 && polls < 200) begin
      mbist_status(status);
      polls++;
    end
    if (status !== want)
      fail($sformatf("MBIST_STATUS after %0d reads: expected %h, got %h", polls, want, status));
    else
      $display("MBIST done after %0d status reads, status %h, %0.0f ns after start",
               polls, status, $realtime - started);
  endtask

  task automatic run_mbist(input logic [16:0] want);
    if (!tap.at_reset)
      tap_instruction(IR_IDCODE);
    check_idcode();
    mbist_control(1'b1, 1'b0);
    tap.idle(10);
    bist_run(want);
    mbist_control(1'b0, 1'b0);
    repeat (64)
      @(negedge clk);
  endtask

  // BIST while the stream runs on. Select must reach the slices within
  // SELECT_RISE lines of the operation and fall within SELECT_FALL lines of
  // its end line, because the case expects every block end in between and
  // none near the edges to be held off the window.
  task automatic run_mbist_live(input int index);
    int start_line;
    int end_line;
    start_line = operation_line(index);
    end_line = operation_address(index);
    mbist_control(1'b1, 1'b0);
    if (line_driven > start_line + SELECT_RISE)
      fail($sformatf("MBIST select set at line %0d, after line %0d", line_driven, start_line + SELECT_RISE));
    tap.idle(10);
    bist_run(17'(operation_data(index)));
    if (line_driven >= end_line)
      fail($sformatf("MBIST finished at line %0d, after its end line %0d", line_driven, end_line));
    wait (line_driven >= end_line || line >= input_lines);
    mbist_control(1'b0, 1'b0);
    if (line_driven > end_line + SELECT_FALL)
      fail($sformatf("MBIST select cleared at line %0d, after line %0d", line_driven, end_line + SELECT_FALL));
  endtask

  // Polls STATUS across the next solve and checks how long the solver stays
  // busy. Each read adds a few cycles of uncertainty at both ends.
  task automatic solve_time(input int limit);
    logic [31:0] data [$];
    longint busy_from;
    longint started;
    int span;
    busy_from = -1;
    started = cycle;
    forever begin
      read_regs(REG_STATUS, 1, data);
      if (data[0][0] === 1'b1 && busy_from < 0)
        busy_from = cycle;
      if (data[0][0] === 1'b0 && busy_from >= 0)
        break;
      if (cycle - started > 2000) begin
        fail($sformatf("solver not busy and done within 2000 cycles (busy since %0d)", busy_from));
        return;
      end
    end
    span = int'(cycle - busy_from);
    if (span > limit)
      fail($sformatf("solver busy for %0d cycles, at most %0d expected", span, limit));
    else
      $display("solver busy for %0d cycles", span);
  endtask

  // Writes a word once the next solve has started. STATUS must still show
  // the solver busy after the write, so the write met that solve.
  task automatic busy_write(input int address, input logic [31:0] value);
    logic [31:0] data [$];
    longint started;
    started = cycle;
    do begin
      read_regs(REG_STATUS, 1, data);
      if (cycle - started > 2000) begin
        fail("solver not busy within 2000 cycles");
        return;
      end
    end while (data[0][0] !== 1'b1);
    write_reg(address, value);
    read_regs(REG_STATUS, 1, data);
    if (data[0][0] !== 1'b1)
      fail($sformatf("solver done before the write of %h to %h completed", value, address));
  endtask

  // OPERATIONS
  task automatic perform(input int index);
    logic [31:0] data [$];
    int address;
    logic [31:0] value;
    int low;
    int high;
    address = operation_address(index);
    value = operation_data(index);
    case (operation_code(index))
      OP_WRITE:
        write_reg(address, value);
      OP_READ: begin
        read_regs(address, 1, data);
        if (data[0] !== value)
          fail($sformatf("operation %0d at line %0d: register %h expected %h, got %h",
                         index, operation_line(index), address, value, data[0]));
      end
      OP_RESET: begin
        // in_valid stays high with random samples through the reset. The lines
        // after it that the core must still drop come from the case.
        wait (stream_paused);
        in_valid = 1'b1;
        rst_n = 1'b0;
        repeat (8) begin
          random_input();
          @(negedge clk);
        end
        rst_n = 1'b1;
        vectors_driven = 0;
        packet.received.delete();
        resume_line = line;
        packet.start_now = 1'b1;
      end
      OP_TAP_RESET: begin
        tap.pulse_reset(20.0);
        tap.reset_by_tms();
      end
      OP_MBIST: begin
        wait (stream_paused);
        run_mbist(17'(value));
        resume_line = line;
      end
      OP_MBIST_LIVE:
        run_mbist_live(index);
      OP_SOLVE_TIME:
        solve_time(int'(value));
      OP_BUSY_WRITE:
        busy_write(address, value);
      OP_READ_RANGE: begin
        low = int'(signed'(value[15:0]));
        high = int'(signed'(value[31:16]));
        read_regs(address, 1, data);
        if ($isunknown(data[0]) || int'(data[0]) < low || int'(data[0]) > high)
          fail($sformatf("operation %0d at line %0d: register %h expected from %0d to %0d, got %0d",
                         index, operation_line(index), address, low, high, int'(data[0])));
      end
      default:
        fail($sformatf("operation %0d: unknown code %0d", index, operation_code(index)));
    endcase
  endtask

  task automatic perform_from(input int first);
    for (int k = first; k < operations; k++) begin
      if (!pauses_traffic(k)) begin
        operation_start = operation_line(k);
        wait (line_driven >= operation_start);
      end
      perform(k);
    end
  endtask

  // COMMON SEQUENCE
  task automatic start_core();
    core_clock_on = 1'b1;
    fork
      tap.reset_by_pin();
      core_reset(8);
    join
    packet.received.delete();
    monitor_on = 1'b1;
    wait_packet_ready();
  endtask

  task automatic run_case_traffic();
    int first;
    configure();
    first = 0;
    while (first < operations && operation_line(first) == 0) begin
      perform(first);
      first++;
    end
    repeat (64)
      @(negedge clk);
    stream_from_ns = $realtime;
    fork
      stream();
      perform_from(first);
    join
    drain_outputs();
    stream_to_ns = $realtime;
    repeat (400)
      @(negedge clk);
    check_final_registers();
  endtask

  // RUNS
  task automatic run_workload();
    int run_start;
    int run_length;
    int length;
    int first_output;
    int last_output;
    int span;
    load_case("workload");
    start_core();
    run_case_traffic();

    // Power window: the full-scale stream, without the configuration before it
    // and the idle cycles and register reads after it.
    $display("FIGURE stream_from_ns %0.1f", stream_from_ns);
    $display("FIGURE stream_to_ns %0.1f", stream_to_ns);

    // Sustained part: the longest run of back-to-back input vectors.
    run_start = 0;
    run_length = 0;
    length = 0;
    for (int k = 0; k < input_lines; k++) begin
      length = stimulus[k][448] ? length + 1 : 0;
      if (length > run_length) begin
        run_length = length;
        run_start = k - length + 1;
      end
    end
    first_output = 0;
    for (int k = 0; k < run_start; k++)
      if (stimulus[k][448])
        first_output++;
    last_output = first_output + run_length - 1;
    if (run_length < 2 || last_output >= output_cycle.size())
      fail("no sustained output to measure");
    else begin
      span = int'(output_cycle[last_output] - output_cycle[first_output]) + 1;
      if (span == run_length)
        $display("FIGURE samples_per_cycle %0d", SAMPLES);
      else begin
        $display("FIGURE samples_per_cycle %0.3f", real'(SAMPLES * run_length) / real'(span));
        fail($sformatf("%0d vectors over %0d cycles in the sustained part", run_length, span));
      end
    end
    $display("FIGURE latency_cycles %0d", latency_seen);
  endtask

  // Shift with random data, then back to functional mode and the first vectors
  // of the workload.
  task automatic run_shift();
    real shift_from;
    load_case("workload");
    input_lines = 96;
    output_vectors = 0;
    for (int k = 0; k < input_lines; k++)
      if (stimulus[k][448])
        output_vectors++;
    operations = 0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    rst_n = 1'b1;
    tap.reset_by_pin();
    #(4.0 * $ceil($realtime / 4.0 + 1.0) - $realtime);
    shift_from = $realtime;
    scan_clock_on = 1'b1;
    #1.0;
    repeat (400) begin
      scan_in = 4'($urandom);
      #4.0;
    end
    scan_clock_on = 1'b0;
    $display("FIGURE shift_from_ns %0.1f", shift_from);
    $display("FIGURE shift_to_ns %0.1f", $realtime);
    #8.0;
    scan_en = 1'b0;
    scan_in = '0;
    #4.0;
    test_mode = 1'b0;
    #4.0;
    start_core();
    configure();
    repeat (64)
      @(negedge clk);
    stream();
    drain_outputs();
    expect_reg("BLOCK_COUNT", REG_BLOCK_COUNT, 32'd0);
    expect_words("ACTIVE_COEF", REG_ACTIVE_COEF, COEFS, P_ACTIVE_COEF);
  endtask

  task automatic run_generic(input string name);
    load_case(name);
    start_core();
    run_case_traffic();
  endtask

  // Requests and responses outside the case: errors, back-to-back requests,
  // reads during counter updates and a manual write during a broadcast.
  task automatic packet_protocol();
    logic [31:0] words [$];
    bit lasts [$];
    logic [31:0] response [$];
    logic [31:0] data [$];
    logic [31:0] set_a [$];
    logic [31:0] set_b [$];
    logic [31:0] block_before;
    logic [31:0] commits_before;
    logic [31:0] last_count;
    int status;
    int lower;
    int upper;
    int target;

    // Back-to-back requests
    words = {packet.header(4'd1, 1, REG_ID), packet.header(4'd1, 1, REG_BLOCK_COUNT)};
    lasts = {1'b1, 1'b1};
    packet.send_words(words, lasts);
    packet.get_response(response);
    status = packet.response_status(response, 4'd1, 1, REG_ID, 1);
    if (status != 0 || response[1] !== IDCODE)
      fail($sformatf("first of two back-to-back reads: status %0d, ID %h", status, response.size() > 1 ? response[1] : 'x));
    packet.get_response(response);
    status = packet.response_status(response, 4'd1, 1, REG_BLOCK_COUNT, 1);
    if (status != 0 || response[1] !== params[P_BLOCK_COUNT])
      fail($sformatf("second of two back-to-back reads: status %0d", status));

    bad_requests_sent = 1'b1;

    // Bad opcode
    words = {{4'd3, 4'd0, 8'd1, 8'd0, 8'(REG_ID)}};
    lasts = {1'b1};
    packet.send_words(words, lasts);
    packet.get_response(response);
    if (packet.response_status(response, 4'd3, 1, REG_ID, 0) != 1)
      fail("opcode 3: status 1 expected");

    // Bad length: last early, last late, read with a data word
    words = {packet.header(4'd2, 3, REG_MANUAL_COEF), 32'h0000_0123, 32'h0000_0456};
    lasts = {1'b0, 1'b0, 1'b1};
    packet.send_words(words, lasts);
    packet.get_response(response);
    if (packet.response_status(response, 4'd2, 3, REG_MANUAL_COEF, 0) != 2)
      fail("write with last early: status 2 expected");
    words = {packet.header(4'd2, 1, REG_MANUAL_COEF + 2), 32'h0000_0077, 32'h0000_0088};
    lasts = {1'b0, 1'b0, 1'b1};
    packet.send_words(words, lasts);
    packet.get_response(response);
    if (packet.response_status(response, 4'd2, 1, REG_MANUAL_COEF + 2, 0) != 2)
      fail("write with last late: status 2 expected");
    read_regs(REG_MANUAL_COEF + 3, 1, data);
    if (data[0] === 32'h0000_0088)
      fail("word after a late last was written to the next register");
    words = {packet.header(4'd1, 1, REG_ID), 32'h0};
    lasts = {1'b0, 1'b1};
    packet.send_words(words, lasts);
    packet.get_response(response);
    if (packet.response_status(response, 4'd1, 1, REG_ID, 0) != 2)
      fail("read with a data word: status 2 expected");

    // Bad address
    packet.read(8'h09, 1, data, status);
    if (status != 3 || data.size() != 1 || data[0] !== 32'd0)
      fail($sformatf("read of 09: status %0d, expected 3 and a zero word", status));
    packet.read(REG_COMMIT_COUNT, 3, data, status);
    if (status != 3 || data.size() != 3 || data[0] !== params[P_COMMIT_COUNT]
        || data[1] !== params[P_COMMIT_BLOCK] || data[2] !== 32'd0)
      fail($sformatf("read of 07 to 09: status %0d, expected 3 with the mapped words", status));
    packet.write_one(REG_ID, 32'h0, status);
    if (status != 3)
      fail($sformatf("write of ID: status %0d, expected 3", status));
    expect_reg("ID after a write", REG_ID, IDCODE);
    data = {32'h0000_0155, 32'h0000_0abc};
    packet.write(REG_MANUAL_COEF + 8, data, status);
    if (status != 3)
      fail($sformatf("write of 18 and 19: status %0d, expected 3", status));
    expect_reg("MANUAL_COEF[8]", REG_MANUAL_COEF + 8, 32'h0000_0155);
    packet.write_one(REG_STATUS, 32'h0, status);
    if (status != 3)
      fail($sformatf("write of STATUS: status %0d, expected 3", status));

    // FLAGS bit 7 and write one to clear
    read_regs(REG_FLAGS, 1, data);
    if (data[0][7] !== 1'b1)
      fail($sformatf("FLAGS %h: packet error bit not set", data[0]));
    write_reg(REG_FLAGS, 32'h0000_0080);
    read_regs(REG_FLAGS, 1, data);
    if (data[0][7] !== 1'b0)
      fail($sformatf("FLAGS %h: packet error bit not cleared", data[0]));

    // Manual write during a broadcast
    write_reg(REG_CTRL, {params[P_CTRL][31:2], 1'b1, params[P_CTRL][0]});
    read_regs(REG_BLOCK_COUNT, 1, data);
    block_before = data[0];
    read_regs(REG_COMMIT_COUNT, 1, data);
    commits_before = data[0];
    set_a = {};
    set_b = {};
    for (int k = 0; k < COEFS; k++) begin
      set_a.push_back(32'(signed'(12'($urandom))));
      set_b.push_back(32'(signed'(12'($urandom))));
    end
    write_regs(REG_MANUAL_COEF, set_a);
    zero_traffic = 1'b1;
    wait (vectors_driven % BLOCK_LEN == BLOCK_LEN / 2);
    target = vectors_driven / BLOCK_LEN + 1;
    write_reg(REG_COMMIT, 32'd1);
    write_regs(REG_MANUAL_COEF, set_b);

    // Reads of BLOCK_COUNT across the block end, each old or new
    last_count = 0;
    while (vectors_driven < target * BLOCK_LEN + 64) begin
      lower = (vectors_driven - 2 * LATENCY) / BLOCK_LEN;
      read_regs(REG_BLOCK_COUNT, 1, data);
      upper = vectors_driven / BLOCK_LEN;
      if ($isunknown(data[0]) || int'(data[0]) < lower || int'(data[0]) > upper || data[0] < last_count)
        fail($sformatf("BLOCK_COUNT %0d read while it counts from %0d to %0d", data[0], lower, upper));
      last_count = data[0];
    end
    stop_zero_traffic();
    drain_outputs();
    read_regs(REG_ACTIVE_COEF, COEFS, data);
    foreach (set_a[k])
      if (data[k] !== set_a[k])
        fail($sformatf("ACTIVE_COEF[%0d] after a write during the broadcast: expected %h, got %h", k, set_a[k], data[k]));
    read_regs(REG_MANUAL_COEF, COEFS, data);
    foreach (set_b[k])
      if (data[k] !== set_b[k])
        fail($sformatf("MANUAL_COEF[%0d]: expected %h, got %h", k, set_b[k], data[k]));
    expect_reg("COMMIT_COUNT", REG_COMMIT_COUNT, commits_before + 1);
    expect_reg("COMMIT_BLOCK", REG_COMMIT_BLOCK, 32'(target));
  endtask

  task automatic run_packet();
    load_case("packet");
    packet.gap_percent = 25;
    packet.stall_percent = 40;
    start_core();
    run_case_traffic();
    packet_protocol();
  endtask

  // TAP reset in mid-BIST while zero vectors run through the data path.
  task automatic abort_mbist();
    logic [16:0] status;
    logic [31:0] coef_before [$];
    logic [31:0] coef_after [$];

    // Adaptation off and three blocks of zeros first, so that no set that the case
    // left pending can land after the snapshot.
    write_reg(REG_CTRL, {params[P_CTRL][31:2], 2'b00});
    zero_traffic = 1'b1;
    vector_target = vectors_driven + 3 * BLOCK_LEN;
    wait (vectors_driven >= vector_target);
    read_regs(REG_ACTIVE_COEF, COEFS, coef_before);
    mbist_control(1'b1, 1'b0);
    tap.idle(10);
    mbist_control(1'b1, 1'b1);
    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    if (status !== 17'd0)
      fail($sformatf("MBIST_STATUS %h before the TAP reset, expected a BIST in progress", status));
    tap.pulse_reset(20.0);
    tap.reset_by_tms();
    check_idcode();
    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    if (status !== 17'd0)
      fail($sformatf("MBIST_STATUS %h after the TAP reset, expected 0", status));
    tap.idle(200);
    mbist_status(status);
    if (status !== 17'd0)
      fail($sformatf("MBIST_STATUS %h long after the TAP reset, expected the BIST aborted", status));
    stop_zero_traffic();
    drain_outputs();
    read_regs(REG_ACTIVE_COEF, COEFS, coef_after);
    foreach (coef_before[k])
      if (coef_after[k] !== coef_before[k])
        fail($sformatf("ACTIVE_COEF[%0d] changed by the TAP reset", k));
  endtask

  task automatic run_reset();
    load_case("reset");
    start_core();
    run_case_traffic();
    abort_mbist();
  endtask

  // SRAM faults injected by the SRAM model from +sram_fault, each of which
  // must raise exactly its own SRAM's fail flag. Every scan takes a detour
  // through Pause-IR or Pause-DR.
  task automatic run_mbist_fault();
    string text;
    string piece;
    logic [16:0] want;
    logic [16:0] status;
    int slice;
    int sram;
    want = 17'd1;
    if (!$value$plusargs("sram_fault=%s", text))
      text = "";
    piece = "";
    for (int k = 0; k <= text.len(); k++) begin
      if (k == text.len() || text[k] == ",") begin
        slice = -1;
        sram = -1;
        for (int c = 0; c + 7 < piece.len(); c++)
          if (piece.substr(c, c + 6) == "u_slice" && piece[c + 7] >= 8'h30 && piece[c + 7] <= 8'h37)
            slice = int'(piece[c + 7]) - 8'h30;
        for (int c = 0; c + 6 < piece.len(); c++)
          if (piece.substr(c, c + 5) == "u_sram" && piece[c + 6] >= 8'h30 && piece[c + 6] <= 8'h31)
            sram = int'(piece[c + 6]) - 8'h30;
        if (slice < 0 || sram < 0)
          fail($sformatf("SRAM fault '%s' names no SRAM of a slice", piece));
        else
          want[1 + 2 * slice + sram] = 1'b1;
        piece = "";
      end
      else
        piece = {piece, string'(text[k])};
    end
    if (want == 17'd1)
      fail("no SRAM fault given");

    start_core();
    tap.pause_after = 1;
    tap_instruction(IR_IDCODE);
    check_idcode();
    mbist_control(1'b1, 1'b0);
    tap.idle(10);
    bist_run(want);

    // A capture with no shift must leave the TAP in step.
    tap.capture_update();
    mbist_status(status);
    if (status !== want)
      fail($sformatf("MBIST_STATUS %h after a capture without shift, expected %h", status, want));
    mbist_control(1'b0, 1'b0);
    tap_instruction(IR_MBIST_STATUS);
    mbist_status(status);
    if (status !== 17'd0)
      fail($sformatf("MBIST_STATUS %h after start was cleared, expected 0", status));
    tap.pause_after = -1;
    tap.reset_by_tms();
    check_idcode();
  endtask

  // WATCHDOG
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 60.0;
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.1f us", limit_us));
    finish_run();
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    if (!$value$plusargs("report_limit=%d", report_limit))
      report_limit = 8;
    $display("run %s, clock period %0.3f ns", test_name, period_ns);
    case (test_name)
      "workload":  run_workload();
      "shift":     run_shift();
      "packet":    run_packet();
      "reset":     run_reset();
      "mbist_fault", "mbist_late": run_mbist_fault();
      "commit", "solver", "zerophase", "dc", "window", "mbist":
        run_generic(test_name);
      default:
        fail($sformatf("unknown run '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
