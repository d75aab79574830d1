module bist_status_tb;
  import cic_pkg::*;

  localparam realtime PERIOD = 8.334;
  localparam realtime TCK_PERIOD = 100.0;
  localparam realtime SLACK = 0.002;
  localparam int PHASES = 10;
  localparam int LOOP_STEPS = 7;
  localparam realtime LOOP_PERIOD = LOOP_STEPS * TCK_PERIOD;
  localparam int RUN_END_LATENCY = 4;
  localparam int CAPTURES_AFTER_DONE = 5;

  // The fail level reaches the TAP this much later than busy and done. The crossing
  // bound allows each status path up to one TCK period, so the skew is legal.
  localparam realtime FAIL_DELAY = 60.0;

  localparam logic [3:0] BIST_START = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  always #(PERIOD / 2) clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // memory test control and TAP as in the core, with the fail path delayed
  logic         start_req;
  logic         start_ack;
  logic         drained = 1'b0;
  logic         hold;
  logic         freeze;
  logic         bist_en;
  logic         clear;
  logic         seq_start;
  logic         short_done = 1'b0;
  logic         long_done = 1'b0;
  logic [10:0]  fail_vector = '0;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_fail;
  logic         bist_fail_late = 1'b0;
  logic         bsr_capture;
  logic         bsr_shift;
  logic         bsr_update;
  logic         bsr_extest;
  logic [3:0]   select;

  mbist_ctrl u_mbist_ctrl (
    .clk_i           (clk),
    .rst_ni          (rst_n),
    .start_req_i     (start_req),
    .start_ack_o     (start_ack),
    .drained_i       (drained),
    .hold_o          (hold),
    .freeze_o        (freeze),
    .bist_en_o       (bist_en),
    .clear_o         (clear),
    .seq_start_o     (seq_start),
    .seq_short_done_i(short_done),
    .seq_long_done_i (long_done),
    .fail_i          (fail_vector),
    .busy_o          (bist_busy),
    .done_o          (bist_done),
    .fail_o          (bist_fail)
  );

  always @(bist_fail) begin
    bist_fail_late <= #(FAIL_DELAY) bist_fail;
  end

  tap_ctrl u_tap_ctrl (
    .tck_i           (tck),
    .trst_ni         (trst_n),
    .tms_i           (tms),
    .tdi_i           (tdi),
    .tdo_o           (tdo),
    .bsr_capture_o   (bsr_capture),
    .bsr_shift_o     (bsr_shift),
    .bsr_update_o    (bsr_update),
    .bsr_extest_o    (bsr_extest),
    .bsr_tdo_i       (1'b0),
    .bist_start_req_o(start_req),
    .bist_start_ack_i(start_ack),
    .bist_busy_i     (bist_busy),
    .bist_done_i     (bist_done),
    .bist_fail_i     (bist_fail_late),
    .bist_select_o   (select),
    .bist_result_i   ('0)
  );

  // run plan for the host and the core side
  bit      run_failing;
  realtime run_delta;
  bit      loop_running = 1'b0;
  realtime loop_start;
  realtime planned_capture;
  realtime planned_end;
  realtime run_end;

  always @(posedge clear) begin
    run_end = $realtime;
  end

  // drain, sequencers and macro results
  // The last sequencer finishes so that the run ends a chosen time before the TCK edge
  // whose sample reaches the planned capture, two TCK periods later through the synchronizers.
  initial begin
    realtime edge_time;
    realtime target;
    int      cycles;

    forever begin
      wait (hold);
      repeat ($urandom_range(0, 20)) @(posedge clk);
      #1 drained = 1'b1;

      wait (seq_start);
      #1;
      short_done = 1'b0;
      long_done = 1'b0;
      fail_vector = '0;
      repeat ($urandom_range(10, 40)) @(posedge clk);
      #1 fail_vector = run_failing ? 11'd1 << $urandom_range(0, 10) : 11'd0;
      repeat ($urandom_range(10, 40)) @(posedge clk);
      #1 short_done = 1'b1;

      // end of the run
      wait (loop_running);
      @(posedge clk);
      edge_time = $realtime;
      planned_capture = loop_start + 2 * LOOP_PERIOD;
      while (planned_capture - 2 * TCK_PERIOD - run_delta < edge_time + 8 * PERIOD) begin
        planned_capture += LOOP_PERIOD;
      end
      target = planned_capture - 2 * TCK_PERIOD - run_delta;
      cycles = int'($floor((target - edge_time) / PERIOD));
      planned_end = edge_time + cycles * PERIOD;
      repeat (cycles - RUN_END_LATENCY - 1) @(posedge clk);
      #1 long_done = 1'b1;

      wait (clear);
      #1 drained = 1'b0;
    end
  end

  // host, with TMS and TDI changed at the falling edge and TDO read just before the next one
  realtime rise_time;

  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2);
    tck = 1'b1;
    rise_time = $realtime;
    #(TCK_PERIOD / 2);
    tdo_value = tdo;
    tck = 1'b0;
  endtask

  task automatic idle(input int count);
    logic ignored;
    repeat (count) step(1'b0, 1'b0, ignored);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic load_ir(input logic [3:0] instruction);
    logic       ignored;
    logic [3:0] captured;
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int index = 0; index < 4; index++) begin
      step(index == 3, instruction[index], captured[index]);
    end
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    check(captured == 4'b0001, $sformatf("instruction register captured %b", captured));
  endtask

  task automatic request_run();
    logic ignored;
    load_ir(BIST_START);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b1, 1'b1, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    check(start_req, "request set at Update-DR of BIST_START");
  endtask

  // status polling
  // Capture-DR, three Shift-DR, Exit1-DR, Update-DR and Select-DR-Scan repeat without a
  // gap, so the captures come exactly LOOP_STEPS TCK periods apart.
  bit         status_seen = 1'b0;
  bit         busy_seen;
  bit         done_seen;
  logic [2:0] first_done;
  realtime    first_done_time;
  int         captures = 0;
  int         window_runs = 0;
  int         window_fail_runs = 0;

  task automatic poll();
    logic       ignored;
    logic [2:0] status;
    logic [2:0] expected;
    realtime    capture_time;
    int         after_done;
    int         loops;

    expected = run_failing ? 3'b110 : 3'b010;
    busy_seen = 1'b0;
    done_seen = 1'b0;
    after_done = 0;
    loops = 0;
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    forever begin
      step(1'b0, 1'b0, ignored);
      capture_time = rise_time;
      if (!loop_running) begin
        loop_start = capture_time;
        loop_running = 1'b1;
      end
      step(1'b0, 1'b0, status[0]);
      step(1'b0, 1'b0, status[1]);
      step(1'b1, 1'b0, status[2]);
      step(1'b1, 1'b0, ignored);
      captures++;
      loops++;

      // every capture shows the status of one run
      check(!(status[0] && status[1]), $sformatf("capture %b shows busy with done", status));
      check(!(status[2] && !status[1]), $sformatf("capture %b shows fail without done", status));
      check(!(status_seen && status == 3'b000), "capture 000 after a run started");
      if (status != 3'b000) begin
        status_seen = 1'b1;
      end
      if (status == 3'b001) begin
        busy_seen = 1'b1;
      end
      if (busy_seen && status[1]) begin
        if (!done_seen) begin
          done_seen = 1'b1;
          first_done = status;
          first_done_time = capture_time;
          check(status == expected, $sformatf("first capture that shows done reads %b, expected %b (%s run)",
                                              status, expected, run_failing ? "failing" : "passing"));
        end else begin
          check(status == expected, $sformatf("capture after done reads %b, expected %b", status, expected));
        end
      end
      if (done_seen) begin
        after_done++;
      end

      if (after_done > CAPTURES_AFTER_DONE || loops > 200) begin
        step(1'b0, 1'b0, ignored);
        break;
      end
      step(1'b1, 1'b0, ignored);
      step(1'b0, 1'b0, ignored);
    end
    loop_running = 1'b0;
    check(busy_seen, "busy seen before done");
    check(done_seen, "done seen within 200 captures");
  endtask

  // status after reset
  task automatic check_reset_status();
    logic       ignored;
    logic [2:0] status;
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, status[0]);
    step(1'b0, 1'b0, status[1]);
    step(1'b1, 1'b0, status[2]);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    check(status == 3'b000, $sformatf("status after reset %b", status));
  endtask

  initial begin
    realtime delta_seen;
    bit      in_window;

    #1 trst_n = 1'b0;
    #(3 * TCK_PERIOD) trst_n = 1'b1;
    repeat (10) @(posedge clk);
    #1 rst_n = 1'b1;
    idle(2);

    load_ir(BIST_STATUS);
    check_reset_status();

    // TCK phase against the end of the run swept across one TCK period, failing and passing runs in turn
    for (int index = 0; index < 2 * PHASES; index++) begin
      run_failing = index % 2 == 0;
      run_delta = 1.0 + 10.0 * (index / 2);
      request_run();
      load_ir(BIST_STATUS);
      poll();

      delta_seen = planned_capture - 2 * TCK_PERIOD - run_end;
      in_window = delta_seen > 0 && delta_seen < FAIL_DELAY;
      check(run_end > planned_end - SLACK && run_end < planned_end + SLACK,
            $sformatf("run ended %0.3f ns after the planned clk_i edge", run_end - planned_end));
      if (in_window) begin
        window_runs++;
        if (run_failing) begin
          window_fail_runs++;
        end
      end
      $display("run %0d, %s: capture %0d samples %0.3f ns after the end, first capture with done reads %b at %0.1f ns after the end",
               index, run_failing ? "failing" : "passing", int'((planned_capture - loop_start) / LOOP_PERIOD),
               delta_seen, first_done, first_done_time - run_end);
      idle($urandom_range(1, 5));
    end

    check(window_fail_runs >= PHASES / 2,
          $sformatf("%0d failing runs with a sample edge between the arrivals of done and fail", window_fail_runs));
    $display("bist_status: %0d runs, %0d captures, %0d runs with a sample edge between done and fail",
             2 * PHASES, captures, window_runs);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL: no end after 2ms");
    $finish;
  end

endmodule
