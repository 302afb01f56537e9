// Unit test of the MBIST result path: the fail flags stand still around done.
`timescale 1ns/1ps

module test_sync_tb;

  import iqc_pkg::*;

  localparam real CLK_NS = 1.0;
  localparam real TCK_NS = 3.7;
  localparam int  FLAGS = SLICES * SRAMS_PER_SLICE;
  localparam int  RUNS = 100;
  localparam int  QUIET_EVERY = 40;         // runs between quiet resets
  localparam int  QUIET_EDGES = 12;         // TAP levels and slices low before a quiet reset
  localparam int  FIRST_RESET = 3;          // cycles
  localparam int  TIMEOUT_EDGES = 6000;
  localparam int  MAX_MESSAGES = 6;

  // PORTS
  logic                                   clk = 1'b0;
  logic                                   tck = 1'b0;
  logic                                   rst_n = 1'b0;
  logic                                   mbist_select = 1'b0;
  logic                                   mbist_start = 1'b0;
  wire                                    mbist_done;
  wire  [FLAGS-1:0]                       mbist_fail;
  wire  [SLICES-1:0]                      bist_mode;
  wire  [SLICES-1:0]                      bist_start;
  logic [SLICES-1:0]                      bist_done = '0;
  logic [SLICES-1:0][SRAMS_PER_SLICE-1:0] bist_fail = '0;

  iqc_test_sync dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .mbist_select (mbist_select),
    .mbist_start  (mbist_start),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  always #(CLK_NS / 2) clk = ~clk;
  always #(TCK_NS / 2) tck = ~tck;

  // REPORTING
  int    errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    if (errors < MAX_MESSAGES)
      $display("ERROR: %s", message);
    if (first_error == "")
      first_error = message;
    errors++;
  endfunction

  // TAP LEVELS
  logic tap_select = 1'b0;
  logic tap_start = 1'b0;

  always @(posedge tck) begin
    mbist_select <= tap_select;
    mbist_start <= tap_start;
  end

  // SLICES AND CORE RESET
  // The slices and the reset are registers on clk. Every run picks its own
  // flags, timing and reset plan. A reset can also clear the slices, which
  // then start a new run once rst_n is high again.
  typedef enum int {IDLE, RUNNING, HOLDING, QUIET} stage_t;
  typedef enum int {BUSY, SETTLED, FINISHED} phase_t;
  typedef enum int {NO_RESET, DURING_RUN, AT_LAST_DONE, DURING_HOLD} plan_t;

  stage_t                     stage = IDLE;
  phase_t                     phase [SLICES];
  int                         busy_left [SLICES];
  int                         settle_left [SLICES];
  logic [SRAMS_PER_SLICE-1:0] flags [SLICES];
  logic [SRAMS_PER_SLICE-1:0] final_flags [SLICES];
  logic [SLICES-1:0]          done = '0;
  logic [FLAGS-1:0]           done_flags = '0;   // final flags of the run that last raised every done

  int     edge_count = 0;
  int     run = 0;
  int     run_edges = 0;
  int     run_start_edge = 0;
  int     hold = 0;
  int     hold_edges = 0;
  int     quiet_edges = 0;
  int     quiet_check_edge = FIRST_RESET;
  bit     last_quiet = 1'b0;
  bit     noisy = 1'b0;
  plan_t  plan = NO_RESET;
  int     fire_at = 0;
  int     reset_length = 0;
  bit     reset_follow = 1'b0;
  bit     reset_fired = 1'b0;
  int     reset_left = FIRST_RESET - 1;
  bit     follow_active = 1'b1;
  string  case_name = "first reset";
  string  last_case = "first reset";

  initial begin
    for (int s = 0; s < SLICES; s++) begin
      phase[s] = FINISHED;
      flags[s] = '0;
      final_flags[s] = '0;
    end
  end

  function automatic void clear_slices();
    for (int s = 0; s < SLICES; s++) begin
      flags[s] = '0;
      done[s] = 1'b0;
    end
  endfunction

  function automatic void start_run();
    string reset_text;
    run++;
    stage = RUNNING;
    run_edges = 0;
    run_start_edge = edge_count;
    noisy = $urandom_range(1);
    for (int s = 0; s < SLICES; s++) begin
      phase[s] = BUSY;
      busy_left[s] = $urandom_range(14);
      settle_left[s] = $urandom_range(3);
      final_flags[s] = SRAMS_PER_SLICE'($urandom);
      if (run % 10 == 3)
        final_flags[s] = '0;
      if (run % 10 == 7)
        final_flags[s] = '1;
    end
    hold = ($urandom_range(3) == 0) ? $urandom_range(1, 2) : $urandom_range(3, 20);

    reset_length = $urandom_range(1, 5);
    reset_follow = $urandom_range(1);
    reset_fired = 1'b0;
    case ($urandom_range(9))
      4: begin
        plan = DURING_RUN;
        fire_at = $urandom_range(12);
        reset_text = "while the slices run";
      end
      5: begin
        plan = AT_LAST_DONE;
        reset_text = "on the edge the last slice raises done";
      end
      6: begin
        plan = DURING_HOLD;
        fire_at = 0;
        reset_text = "on the edge mbist_done rises";
      end
      7: begin
        plan = DURING_HOLD;
        fire_at = $urandom_range(1, 2);
        if (hold <= fire_at)
          hold = fire_at + 1;
        reset_text = (fire_at == 1) ? "a cycle after mbist_done rose" : "two cycles after mbist_done rose";
      end
      8: begin
        plan = DURING_HOLD;
        fire_at = $urandom_range(hold - 1);
        reset_text = "while mbist_done is high";
      end
      9: begin
        plan = DURING_HOLD;
        fire_at = hold - $urandom_range(1);
        reset_text = (fire_at == hold) ? "on the edge mbist_done falls for the next run"
                                       : "on the edge the slices clear for the next run";
      end
      default: begin
        plan = NO_RESET;
        reset_text = "";
      end
    endcase

    last_case = case_name;
    case_name = $sformatf("run %0d, %s flags, %0d-cycle done", run, noisy ? "changing" : "steady", hold);
    if (plan != NO_RESET)
      case_name = $sformatf("%s, %0d-cycle reset %s, slices %s", case_name, reset_length, reset_text,
                            reset_follow ? "reset too" : "kept");
    tap_select = 1'b1;
    tap_start = 1'b1;
  endfunction

  function automatic void fire_reset();
    if (!reset_fired && reset_left == 0 && rst_n) begin
      reset_left = reset_length;
      follow_active = reset_follow;
      reset_fired = 1'b1;
    end
  endfunction

  function automatic bit last_done_next();
    for (int s = 0; s < SLICES; s++)
      if (!(phase[s] == FINISHED || (phase[s] == SETTLED && settle_left[s] == 0)))
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void enter_hold();
    stage = HOLDING;
    hold_edges = 0;
    for (int s = 0; s < SLICES; s++)
      for (int m = 0; m < SRAMS_PER_SLICE; m++)
        done_flags[SRAMS_PER_SLICE*s + m] = final_flags[s][m];
    if (plan == DURING_HOLD && fire_at == 0)
      fire_reset();
  endfunction

  always @(posedge clk) begin
    edge_count++;

    // Slices clear on the first reset edge if the plan resets them too.
    if (!rst_n && follow_active) begin
      clear_slices();
      if (stage == RUNNING || stage == HOLDING)
        stage = IDLE;
    end

    case (stage)
      IDLE: begin
        if (rst_n && run < RUNS) begin
          start_run();
        end else if (rst_n && !last_quiet) begin
          stage = QUIET;
          quiet_edges = 0;
          tap_select = 1'b0;
          tap_start = 1'b0;
        end
      end

      RUNNING: begin
        run_edges++;
        for (int s = 0; s < SLICES; s++) begin
          case (phase[s])
            BUSY: begin
              if (busy_left[s] == 0) begin
                flags[s] = final_flags[s];
                phase[s] = SETTLED;
              end else begin
                busy_left[s]--;
                if (noisy)
                  flags[s] = SRAMS_PER_SLICE'($urandom);
              end
            end
            SETTLED: begin
              if (settle_left[s] == 0) begin
                done[s] = 1'b1;
                phase[s] = FINISHED;
              end else begin
                settle_left[s]--;
              end
            end
            default: ;
          endcase
        end
        if (&done)
          enter_hold();
        else if (plan == AT_LAST_DONE && last_done_next())
          fire_reset();
        else if (plan == DURING_RUN && run_edges == fire_at)
          fire_reset();
      end

      HOLDING: begin
        hold_edges++;
        if (plan == DURING_HOLD && hold_edges == fire_at)
          fire_reset();
        if (hold_edges == hold) begin
          clear_slices();
          if (run % QUIET_EVERY == 0 || run >= RUNS) begin
            stage = QUIET;
            quiet_edges = 0;
            tap_select = 1'b0;
            tap_start = 1'b0;
          end else begin
            start_run();
          end
        end
      end

      QUIET: begin
        quiet_edges++;
        if (quiet_edges == QUIET_EDGES) begin
          reset_left = $urandom_range(3, 5);
          follow_active = 1'b1;
          quiet_check_edge = edge_count + reset_left;
          last_quiet = run >= RUNS;
          last_case = case_name;
          case_name = $sformatf("%0d-cycle reset with the inputs quiet after run %0d", reset_left, run);
          stage = IDLE;
        end
      end
    endcase

    if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left--;
    end else begin
      rst_n <= 1'b1;
    end
    for (int s = 0; s < SLICES; s++) begin
      bist_done[s] <= done[s];
      bist_fail[s] <= flags[s];
    end
  end

  // CHECKS
  // Values read at a falling edge are those after the last rising edge, and
  // those of the falling edge before are the values just ahead of it.
  bit                checking = 1'b0;
  logic              last_done;
  logic [FLAGS-1:0]  last_fail;
  logic              reset_at_edge;
  logic              all_done_at_edge;
  int                quiet_checks = 0;
  int                rises = 0;
  int                run_falls = 0;
  int                reset_falls = 0;
  int                blocked_rises = 0;

  always @(posedge clk) begin
    reset_at_edge = !rst_n;
    all_done_at_edge = &bist_done;
  end

  function automatic string edge_case();
    if (edge_count - run_start_edge <= 1)
      return last_case;
    return case_name;
  endfunction

  task automatic finish_test();
    $display("%0d runs, %0d mbist_done rises, %0d falls on a new run, %0d on a core reset, %0d rises held off by a reset",
             run, rises, run_falls, reset_falls, blocked_rises);
    if (rises < RUNS / 2 || run_falls == 0 || reset_falls == 0 || blocked_rises == 0 || quiet_checks < 3)
      fail("the runs did not reach every case");
    if (errors == 0)
      $display("PASS test_sync");
    else begin
      $display("FAIL test_sync: %s (%0d errors)", first_error, errors);
      $error("test_sync_tb: %0d errors", errors);
    end
    $finish;
  endtask

  always @(negedge clk) begin
    if (checking) begin
      if (mbist_done !== 1'b0 && mbist_done !== 1'b1) begin
        fail($sformatf("edge %0d, %s: mbist_done is %b", edge_count, edge_case(), mbist_done));
      end else begin
        if (mbist_fail !== last_fail && (last_done !== 1'b0 || mbist_done !== 1'b0))
          fail($sformatf("edge %0d, %s: mbist_fail went from %h to %h with mbist_done %b before the edge and %b after",
                         edge_count, edge_case(), last_fail, mbist_fail, last_done, mbist_done));
        if (mbist_done === 1'b1 && mbist_fail !== done_flags)
          fail($sformatf("edge %0d, %s: mbist_fail is %h with mbist_done high, the final flags are %h",
                         edge_count, edge_case(), mbist_fail, done_flags));
      end

      if (last_done === 1'b0 && mbist_done === 1'b1)
        rises++;
      if (last_done === 1'b1 && mbist_done === 1'b0) begin
        if (reset_at_edge)
          reset_falls++;
        else
          run_falls++;
      end
      if (reset_at_edge && all_done_at_edge && last_done === 1'b0)
        blocked_rises++;
    end

    if (edge_count == quiet_check_edge) begin
      quiet_checks++;
      if (mbist_done !== 1'b0 || bist_mode !== '0 || bist_start !== '0)
        fail($sformatf("edge %0d, %s: mbist_done %b, bist_mode %b, bist_start %b, expected all 0",
                       edge_count, case_name, mbist_done, bist_mode, bist_start));
      checking = 1'b1;
      if (last_quiet)
        finish_test();
    end

    last_done = mbist_done;
    last_fail = mbist_fail;
  end

  initial begin
    #(TIMEOUT_EDGES * CLK_NS);
    $display("FAIL test_sync: time-out after %0d edges, run %0d", edge_count, run);
    $error("test_sync_tb: time-out");
    $finish;
  end

endmodule
