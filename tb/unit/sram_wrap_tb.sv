module sram_wrap_tb;
  import cic_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #4.1665 clk = ~clk;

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

  // memory test control and sequencers
  logic         start_req = 1'b0;
  logic         start_ack;
  logic         drained = 1'b0;
  logic         hold;
  logic         freeze;
  logic         bist_en;
  logic         clear;
  logic         seq_start;
  logic         short_done;
  logic         long_done;
  logic         short_busy;
  logic         long_busy;
  logic [10:0]  fail_vector;
  logic         busy;
  logic         done;
  logic         fail;
  bist_cmd_t    cmd_short;
  bist_cmd_t    cmd_long;
  bist_result_t result_a;
  bist_result_t result_b;
  bist_result_t result_c;

  mbist_ctrl u_ctrl (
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
    .busy_o          (busy),
    .done_o          (done),
    .fail_o          (fail)
  );

  mbist_seq #(.ADDR_BITS(8)) u_seq_short (
    .clk_i  (clk),
    .rst_ni (rst_n),
    .start_i(seq_start),
    .busy_o (short_busy),
    .done_o (short_done),
    .cmd_o  (cmd_short)
  );

  mbist_seq #(.ADDR_BITS(9)) u_seq_long (
    .clk_i  (clk),
    .rst_ni (rst_n),
    .start_i(seq_start),
    .busy_o (long_busy),
    .done_o (long_done),
    .cmd_o  (cmd_long)
  );

  assign fail_vector = {1'b0, result_c.fail, 7'd0, result_b.fail, result_a.fail};

  // two 256x64 wrappers and one 512x32 wrapper
  logic        req_a = 1'b0;
  logic        we_a = 1'b0;
  logic [7:0]  addr_a = '0;
  logic [63:0] wdata_a = '0;
  logic [63:0] rdata_a;
  logic        req_b = 1'b0;
  logic        we_b = 1'b0;
  logic [7:0]  addr_b = '0;
  logic [63:0] wdata_b = '0;
  logic [63:0] rdata_b;
  logic        req_c = 1'b0;
  logic        we_c = 1'b0;
  logic [8:0]  addr_c = '0;
  logic [31:0] wdata_c = '0;
  logic [31:0] rdata_c;

  sram_wrap #(.ADDR_BITS(8), .DATA_BITS(64)) u_wrap_a (
    .clk_i        (clk),
    .rst_ni       (rst_n),
    .scan_en_i    (1'b0),
    .req_i        (req_a),
    .we_i         (we_a),
    .addr_i       (addr_a),
    .wdata_i      (wdata_a),
    .rdata_o      (rdata_a),
    .bist_en_i    (bist_en),
    .bist_cmd_i   (cmd_short),
    .bist_result_o(result_a)
  );

  sram_wrap #(.ADDR_BITS(8), .DATA_BITS(64)) u_wrap_b (
    .clk_i        (clk),
    .rst_ni       (rst_n),
    .scan_en_i    (1'b0),
    .req_i        (req_b),
    .we_i         (we_b),
    .addr_i       (addr_b),
    .wdata_i      (wdata_b),
    .rdata_o      (rdata_b),
    .bist_en_i    (bist_en),
    .bist_cmd_i   (cmd_short),
    .bist_result_o(result_b)
  );

  sram_wrap #(.ADDR_BITS(9), .DATA_BITS(32)) u_wrap_c (
    .clk_i        (clk),
    .rst_ni       (rst_n),
    .scan_en_i    (1'b0),
    .req_i        (req_c),
    .we_i         (we_c),
    .addr_i       (addr_c),
    .wdata_i      (wdata_c),
    .rdata_o      (rdata_c),
    .bist_en_i    (bist_en),
    .bist_cmd_i   (cmd_long),
    .bist_result_o(result_c)
  );

  // fault injection: a bit of one word is held after every clock edge
  logic        stuck_a = 1'b0;
  logic [7:0]  stuck_a_addr;
  int          stuck_a_bit;
  logic        stuck_a_value;
  logic        stuck_c = 1'b0;
  logic [8:0]  stuck_c_addr;
  int          stuck_c_bit;
  logic        stuck_c_value;

  always @(negedge clk) begin
    if (stuck_a) begin
      u_wrap_a.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_a_addr][stuck_a_bit] = stuck_a_value;
    end
    if (stuck_c) begin
      u_wrap_c.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_c_addr][stuck_c_bit] = stuck_c_value;
    end
  end

  // A_BIST_EN rule: no access at the two edges before and after each change
  bit en_history [$];
  bit access_history [$];
  logic any_access;

  assign any_access = req_a | req_b | req_c | u_wrap_a.bist_men | u_wrap_b.bist_men | u_wrap_c.bist_men;

  always @(posedge clk) begin
    en_history.push_back(bist_en);
    access_history.push_back(any_access);
  end

  task automatic check_enable_rule();
    int changes = 0;
    int violations = 0;
    for (int index = 2; index + 1 < en_history.size(); index++) begin
      if (en_history[index] != en_history[index-1]) begin
        changes++;
        for (int near = index - 2; near <= index + 1; near++) begin
          if (access_history[near]) begin
            violations++;
          end
        end
      end
    end
    check(changes == 2, $sformatf("A_BIST_EN changed %0d times in the run", changes));
    check(violations == 0, $sformatf("%0d accesses next to an A_BIST_EN edge", violations));
    en_history.delete();
    access_history.delete();
  endtask

  // run timing
  int cycle = 0;
  int enable_rise_cycle;
  int done_cycle;
  int clear_pulses;
  int freeze_before_drained;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (bist_en && !u_ctrl.bist_en_q) begin
      enable_rise_cycle <= cycle;
    end
    if (clear) begin
      clear_pulses <= clear_pulses + 1;
    end
    if (freeze && !drained) begin
      freeze_before_drained <= freeze_before_drained + 1;
    end
  end

  // status order
  // The BIST status bits change one at a time and at least STATUS_GAP cycles
  // apart, so that the TAP's synchronizers see them in order (Interface, BIST).
  localparam int STATUS_GAP = 16;
  logic [2:0] status_last = '0;
  int         status_change_cycle = -STATUS_GAP;

  always @(posedge clk) begin
    #1;
    if (rst_n && {fail, done, busy} != status_last) begin
      check($countones({fail, done, busy} ^ status_last) == 1,
            $sformatf("status %b to %b changes one bit", status_last, {fail, done, busy}));
      check(cycle - status_change_cycle >= STATUS_GAP,
            $sformatf("status change %0d cycles after the one before", cycle - status_change_cycle));
      status_change_cycle = cycle;
    end
    if (!rst_n) begin
      status_change_cycle = cycle - STATUS_GAP;
    end
    status_last = {fail, done, busy};
  end


  always @(posedge clk) begin
    if (u_ctrl.state_q == u_ctrl.ENABLE && !u_ctrl.bist_en_q) begin
      enable_rise_cycle <= cycle;
    end
  end

  task automatic run_bist(input int drain_delay, output int run_cycles);
    int start_cycle;
    clear_pulses = 0;
    @(posedge clk);
    #1 start_req = 1'b1;
    wait (start_ack);
    @(posedge clk);
    #1 start_req = 1'b0;
    wait (hold);
    check(!freeze && !bist_en, "no freeze or enable before drained");
    repeat (drain_delay) @(posedge clk);
    check(!freeze && !bist_en, "still no freeze while not drained");
    #1 drained = 1'b1;
    #1 check(freeze, "freeze in the cycle that sees drained");
    wait (bist_en);
    start_cycle = cycle;
    // the status bits change one at a time, STATUS_GAP cycles apart
    repeat (3 * STATUS_GAP) @(posedge clk);
    #1 check(busy && !done && !fail, "busy, neither done nor fail during the run");
    wait (done);
    run_cycles = cycle - start_cycle;
    #1 drained = 1'b0;
    @(posedge clk);
    #1;
    check(!hold && !freeze && !bist_en, "released by done");
    check(clear_pulses == 1, $sformatf("one clear pulse, saw %0d", clear_pulses));
    repeat (STATUS_GAP) @(posedge clk);
    #1 check(!busy && done, "busy cleared after done");
    repeat (3) @(posedge clk);
    check_enable_rule();
  endtask

  // functional access
  task automatic write_a(input logic [7:0] address, input logic [63:0] data);
    @(posedge clk);
    #1 req_a = 1'b1;
    we_a = 1'b1;
    addr_a = address;
    wdata_a = data;
    @(posedge clk);
    #1 req_a = 1'b0;
    we_a = 1'b0;
  endtask

  task automatic read_a(input logic [7:0] address, output logic [63:0] data);
    @(posedge clk);
    #1 req_a = 1'b1;
    we_a = 1'b0;
    addr_a = address;
    @(posedge clk);
    #1 req_a = 1'b0;
    @(posedge clk);
    #1 data = rdata_a;
  endtask

  task automatic write_c(input logic [8:0] address, input logic [31:0] data);
    @(posedge clk);
    #1 req_c = 1'b1;
    we_c = 1'b1;
    addr_c = address;
    wdata_c = data;
    @(posedge clk);
    #1 req_c = 1'b0;
    we_c = 1'b0;
  endtask

  task automatic read_c(input logic [8:0] address, output logic [31:0] data);
    @(posedge clk);
    #1 req_c = 1'b1;
    we_c = 1'b0;
    addr_c = address;
    @(posedge clk);
    #1 req_c = 1'b0;
    @(posedge clk);
    #1 data = rdata_c;
  endtask

  task automatic functional_test(input string when);
    logic [63:0] words [16];
    logic [31:0] short_words [16];
    logic [63:0] word;
    logic [31:0] short_word;
    logic [63:0] held;
    for (int index = 0; index < 16; index++) begin
      words[index] = {$urandom, $urandom};
      short_words[index] = $urandom;
      write_a(8'(index * 17), words[index]);
      write_c(9'(index * 33), short_words[index]);
    end
    for (int index = 0; index < 16; index++) begin
      read_a(8'(index * 17), word);
      check(word == words[index], $sformatf("%s: 256x64 word %0d read back", when, index));
      read_c(9'(index * 33), short_word);
      check(short_word == short_words[index], $sformatf("%s: 512x32 word %0d read back", when, index));
    end

    // read data appear exactly two cycles after the request and are kept afterwards
    @(posedge clk);
    #1 req_a = 1'b1;
    addr_a = 8'(3 * 17);
    @(posedge clk);
    #1 req_a = 1'b0;
    check(rdata_a == words[15], $sformatf("%s: previous word kept one cycle after a request", when));
    @(posedge clk);
    #1 check(rdata_a == words[3], $sformatf("%s: word out two cycles after the request", when));
    held = rdata_a;
    write_a(8'(3 * 17), ~words[3]);
    repeat (3) @(posedge clk);
    #1 check(rdata_a == held, $sformatf("%s: a write leaves the read data", when));
  endtask

  // March C- result checks
  task automatic check_clean(input string when);
    check(!result_a.fail && !result_b.fail && !result_c.fail, $sformatf("%s: no macro fails", when));
    check(result_a == '0 && result_b == '0 && result_c == '0, $sformatf("%s: results all zero", when));
    check(done && !fail, $sformatf("%s: done without fail", when));
  endtask

  int run_cycles;

  initial begin
    #1 rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;

    // normal access before any test
    functional_test("before BIST");

    // good memories
    run_bist(7, run_cycles);
    check_clean("good run");
    check(run_cycles < 6000, $sformatf("run took %0d cycles from A_BIST_EN to done", run_cycles));
    $display("run from A_BIST_EN rise to done: %0d cycles", run_cycles);
    functional_test("after BIST");

    // stuck-at-0 in the 256x64 macro: first seen by element 2, r1
    stuck_a_addr = 8'h5A;
    stuck_a_bit = 17;
    stuck_a_value = 1'b0;
    stuck_a = 1'b1;
    run_bist(1, run_cycles);
    stuck_a = 1'b0;
    check(result_a.fail && fail, "stuck-at-0 found");
    check(result_a.addr == 9'h05A, $sformatf("stuck-at-0 address %h", result_a.addr));
    check(result_a.element == 3'd2 && result_a.op == 1'b0, $sformatf("stuck-at-0 element %0d op %0d", result_a.element, result_a.op));
    check(result_a.bits == 64'd1 << 17, $sformatf("stuck-at-0 bits %h", result_a.bits));
    check(!result_b.fail && !result_c.fail, "other macros clean");

    // stuck-at-1 in the 512x32 macro: first seen by element 1, r0
    stuck_c_addr = 9'h1C3;
    stuck_c_bit = 30;
    stuck_c_value = 1'b1;
    stuck_c = 1'b1;
    run_bist(0, run_cycles);
    stuck_c = 1'b0;
    check(!result_a.fail, "result of the previous run cleared");
    check(result_c.fail && fail, "stuck-at-1 found");
    check(result_c.addr == 9'h1C3, $sformatf("stuck-at-1 address %h", result_c.addr));
    check(result_c.element == 3'd1 && result_c.op == 1'b0, $sformatf("stuck-at-1 element %0d op %0d", result_c.element, result_c.op));
    check(result_c.bits == 64'd1 << 30, $sformatf("stuck-at-1 bits %h", result_c.bits));

    // flips during the descending elements: element 4 (r1) at 0x03 and element 5 (r0) at 0x1F0
    fork
      begin
        wait (u_seq_short.element_q == 3'd4);
        u_wrap_a.g_256x64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h03] ^= 64'h8000_0000_0000_0101;
      end
      begin
        wait (u_seq_long.element_q == 3'd4);
        wait (u_seq_long.element_q == 3'd5);
        u_wrap_c.g_512x32.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[9'h1F0] ^= 32'h0000_C000;
      end
      run_bist(2, run_cycles);
    join
    check(result_a.fail && result_a.addr == 9'h003 && result_a.element == 3'd4 && result_a.op == 1'b0,
          $sformatf("element 4 flip found at %h element %0d", result_a.addr, result_a.element));
    check(result_a.bits == 64'h8000_0000_0000_0101, $sformatf("element 4 bits %h", result_a.bits));
    check(result_c.fail && result_c.addr == 9'h1F0 && result_c.element == 3'd5 && result_c.op == 1'b0,
          $sformatf("element 5 flip found at %h element %0d", result_c.addr, result_c.element));
    check(result_c.bits == 64'h0000_0000_0000_C000, $sformatf("element 5 bits %h", result_c.bits));
    check(!result_b.fail, "untouched 256x64 clean");

    // a clean run clears the results
    run_bist(3, run_cycles);
    check_clean("clean run after faults");

    // a request level still high across a core reset starts nothing
    @(posedge clk);
    #1 start_req = 1'b1;
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    #1 rst_n = 1'b1;
    check(start_ack, "request acknowledged during reset");
    repeat (20) @(posedge clk);
    check(!hold && !busy && !done, "no run after a core reset with the request high");
    #1 start_req = 1'b0;
    repeat (5) @(posedge clk);

    // a second rising edge during a run is ignored
    @(posedge clk);
    #1 start_req = 1'b1;
    wait (hold);
    #1 start_req = 1'b0;
    repeat (4) @(posedge clk);
    #1 start_req = 1'b1;
    repeat (4) @(posedge clk);
    #1 start_req = 1'b0;
    drained = 1'b1;
    wait (!done);
    wait (done);
    #1 drained = 1'b0;
    repeat (2 * STATUS_GAP) @(posedge clk);
    check(!busy && done && !hold, "no second run from an edge during the first");
    check_clean("run with an edge inside");
    en_history.delete();
    access_history.delete();

    // core reset in the middle of a run
    @(posedge clk);
    #1 start_req = 1'b1;
    drained = 1'b1;
    wait (u_seq_long.addr_q == 9'd100);
    #1 rst_n = 1'b0;
    #1 check(!bist_en && !hold && !freeze && !busy && !done, "reset ends a run at once");
    start_req = 1'b0;
    drained = 1'b0;
    repeat (4) @(posedge clk);

    // a write in the first cycle after the reset and a read in the next
    #1 rst_n = 1'b1;
    req_a = 1'b1;
    we_a = 1'b1;
    addr_a = 8'hC3;
    wdata_a = 64'h0123_4567_89AB_CDEF;
    @(posedge clk);
    #1 we_a = 1'b0;
    @(posedge clk);
    #1 req_a = 1'b0;
    @(posedge clk);
    #1 check(rdata_a == 64'h0123_4567_89AB_CDEF, "access in the first cycle after reset");
    functional_test("after a reset in a run");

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
    $display("FAIL timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
