module framer_tb;
  import cic_pkg::*;

  localparam realtime PERIOD = 8.334;
  localparam realtime SLACK = 0.002;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tick = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  logic         push = 1'b0;
  logic [63:0]  push_data = '0;
  logic         push_ready;
  logic         pop_ready;
  logic         pop;
  logic         pop_valid;
  logic [63:0]  pop_data;
  logic         outbuf_empty;
  logic [7:0]   dout;
  logic         dclk;
  logic         idle;
  bist_result_t bist_result;

  outbuf u_outbuf (
    .clk_i        (clk),
    .rst_ni       (rst_n),
    .scan_en_i    (1'b0),
    .clear_i      (1'b0),
    .push_i       (push),
    .push_data_i  (push_data),
    .push_ready_o (push_ready),
    .pop_ready_o  (pop_ready),
    .pop_i        (pop),
    .pop_valid_o  (pop_valid),
    .pop_data_o   (pop_data),
    .empty_o      (outbuf_empty),
    .bist_en_i    (1'b0),
    .bist_cmd_i   ('0),
    .bist_result_o(bist_result)
  );

  framer dut (
    .clk_i      (clk),
    .rst_ni     (rst_n),
    .scan_en_i  (1'b0),
    .tick_i     (tick),
    .pop_ready_i(pop_ready),
    .pop_o      (pop),
    .pop_valid_i(pop_valid),
    .pop_data_i (pop_data),
    .dout_o     (dout),
    .dclk_o     (dclk),
    .idle_o     (idle)
  );

  int passed;
  int failed;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // link clock divider: tick in the cycle that starts at a link edge, and a
  // period stretched by one cycle where a reset ends
  int      phase;
  bit      stretch;
  realtime link_edge;

  initial begin
    phase = 0;
    stretch = 1'b0;
    link_edge = 0;
  end

  always @(posedge clk) begin
    if (phase == 2 && stretch) begin
      stretch = 1'b0;
      tick <= 1'b0;
    end else begin
      phase = (phase + 1) % 3;
      tick <= phase == 0;
      if (phase == 0) begin
        link_edge = $realtime;
      end
    end
  end

  // output buffer side
  logic [63:0] expected [$];
  realtime     pushed_at [$];
  int          push_weight;
  bit          force_push;
  logic [63:0] force_data;

  function automatic logic [63:0] random_word();
    logic [63:0] word;
    word = {$urandom, $urandom};
    case ($urandom_range(0, 4))
      0: word[55:0] = '0;
      1: word[31:0] = '0;
      default: ;
    endcase
    if (word[63:62] == 2'b00) begin
      word[63] = 1'b1;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (rst_n && push && push_ready) begin
      expected.push_back(push_data);
      pushed_at.push_back($realtime);
    end
    #1;
    if (!rst_n) begin
      push = 1'b0;
    end else if (force_push) begin
      push = 1'b1;
      push_data = force_data;
      force_push = 1'b0;
    end else if (!push || push_ready) begin
      push = $urandom_range(0, 99) < push_weight;
      push_data = random_word();
    end
  end

  // forwarded clock: timing against the link edge and pulse widths
  realtime dclk_changed;
  int      dclk_pulses;
  int      reset_pulses;
  realtime reset_start;

  always @(dclk) begin
    if (dclk_changed != 0) begin
      check($realtime - dclk_changed >= 1.5 * PERIOD - SLACK,
            $sformatf("dclk_o %s pulse of %0.3f ns", dclk ? "low" : "high", $realtime - dclk_changed));
    end
    dclk_changed = $realtime;
    if ($realtime == 0) begin
      dclk_changed = 0;
    end else if (dclk) begin
      dclk_pulses++;
      if (!rst_n) begin
        reset_pulses++;
      end
      check($realtime - link_edge > PERIOD - SLACK && $realtime - link_edge < PERIOD + SLACK,
            $sformatf("dclk_o rose %0.3f ns after the link edge", $realtime - link_edge));
    end else begin
      check($realtime - link_edge > 2.5 * PERIOD - SLACK && $realtime - link_edge < 2.5 * PERIOD + SLACK,
            $sformatf("dclk_o fell %0.3f ns after the link edge", $realtime - link_edge));
    end
  end

  // data lines change only at the link clock edges, and are low in reset
  always @(dout) begin
    if (rst_n) begin
      check(($realtime - link_edge < SLACK) ||
            ($realtime - link_edge > 1.5 * PERIOD - SLACK && $realtime - link_edge < 1.5 * PERIOD + SLACK),
            $sformatf("dout_o changed %0.3f ns after the link edge", $realtime - link_edge));
    end
  end

  always @(negedge clk) begin
    if (!rst_n) begin
      check(dout == 8'd0, "dout_o not idle in reset");
    end
  end

  // the forwarded clock keeps running through reset
  always @(negedge rst_n) begin
    reset_start = $realtime;
    reset_pulses = 0;
  end

  always @(posedge rst_n) begin
    if ($realtime - reset_start > 7 * PERIOD) begin
      check(reset_pulses >= int'(($realtime - reset_start) / (3 * PERIOD)) - 1,
            $sformatf("%0d dclk_o pulses in a reset of %0.1f ns", reset_pulses, $realtime - reset_start));
    end
  end

  // receiver: a sample at every dclk_o edge, and a word from the first nonzero
  // bit time at a rising edge after idle
  logic [63:0] word;
  int          bit_time;
  bit          in_word;
  realtime     word_start;
  realtime     last_start;
  int          words_seen;
  int          late_words;
  int          back_to_back;
  realtime     previous_start;

  always @(negedge rst_n) begin
    in_word = 1'b0;
  end

  always @(posedge dclk or negedge dclk) begin
    if (!rst_n) begin
      in_word = 1'b0;
    end else if (in_word) begin
      word = {word[55:0], dout};
      bit_time++;
      if (bit_time == 8) begin
        in_word = 1'b0;
        words_seen++;
        if (expected.size() == 0) begin
          check(1'b0, $sformatf("unexpected word %016x", word));
        end else begin
          check(word == expected[0], $sformatf("word %016x, expected %016x", word, expected[0]));
          if (word_start > pushed_at[0] + 16 * PERIOD && word_start > previous_start + 12 * PERIOD + SLACK) begin
            late_words++;
          end
          previous_start = word_start;
          void'(expected.pop_front());
          void'(pushed_at.pop_front());
        end
      end
    end

    if (rst_n && !in_word && dclk && dout != 8'd0) begin
      in_word = 1'b1;
      word = {56'd0, dout};
      bit_time = 1;
      word_start = $realtime - PERIOD;
      if (last_start != 0) begin
        check(int'((word_start - last_start) / PERIOD) % 12 == 0, "word off the 12-cycle grid");
        if (int'((word_start - last_start) / PERIOD) == 12) begin
          back_to_back++;
        end
      end
      last_start = word_start;
    end
  end

  // idle_o against the lines
  always @(posedge clk) begin
    #1;
    if (rst_n && idle) begin
      check(dout == 8'd0, "idle_o high while the lines carry data");
    end
  end

  // a backlog is sent in consecutive slots
  task automatic burst(input int count);
    int first;
    first = words_seen;
    push_weight = 0;
    wait (expected.size() == 0);
    repeat (30) @(posedge clk);
    last_start = 0;
    back_to_back = 0;
    push_weight = 100;
    wait (expected.size() >= count);
    push_weight = 0;
    wait (expected.size() == 0 && words_seen >= first + count);
    check(back_to_back >= count - 1, $sformatf("backlog of %0d sent with %0d back-to-back words", count, back_to_back));
  endtask

  // reset between edges, release just after an edge with the divider stretch
  task automatic reset_now(input int cycles);
    #($urandom_range(1, 8) * 0.9);
    rst_n = 1'b0;
    push = 1'b0;
    expected.delete();
    pushed_at.delete();
    last_start = 0;
    repeat (cycles) @(posedge clk);
    #0.5;
    stretch = $urandom_range(0, 1);
    rst_n = 1'b1;
  endtask

  // reset asserted at 1 ns steps across a link period, with traffic
  task automatic reset_sweep();
    for (int offset = 0; offset < 25; offset++) begin
      push_weight = 30;
      repeat ($urandom_range(30, 90)) @(posedge clk);
      wait (tick);
      @(posedge clk);
      #(offset + 0.5);
      rst_n = 1'b0;
      push = 1'b0;
      expected.delete();
      pushed_at.delete();
      last_start = 0;
      repeat ($urandom_range(1, 12)) @(posedge clk);
      #0.5;
      stretch = $urandom_range(0, 1);
      rst_n = 1'b1;
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    words_seen = 0;
    late_words = 0;
    back_to_back = 0;
    dclk_changed = 0;
    dclk_pulses = 0;
    reset_pulses = 0;
    reset_start = 0;
    last_start = 0;
    previous_start = 0;
    in_word = 1'b0;
    bit_time = 0;
    push_weight = 0;
    force_push = 1'b0;
    repeat (10) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (3) @(posedge clk);
    check(idle && outbuf_empty && dout == 8'd0, "idle after reset");

    // a word pushed in the first cycle after a reset
    reset_now(12);
    force_data = 64'hC000_0000_0000_0000;
    force_push = 1'b1;
    @(posedge clk);
    check(push && push_ready, "push accepted in the first cycle after reset");
    repeat (60) @(posedge clk);
    check(words_seen == 1 && expected.size() == 0, "word pushed in the first cycle after reset");

    burst(40);

    for (int round = 0; round < 40; round++) begin
      push_weight = $urandom_range(1, 40);
      repeat ($urandom_range(200, 3000)) @(posedge clk);
      if (round % 2 == 1) begin
        reset_now($urandom_range(1, 20));
      end
      if (round % 10 == 5) begin
        burst($urandom_range(10, 200));
      end
    end
    reset_sweep();
    push_weight = 0;
    repeat (400) @(posedge clk);
    check(expected.size() == 0, $sformatf("%0d words not sent", expected.size()));
    check(idle && outbuf_empty, "idle at the end");
    check(late_words == 0, $sformatf("%0d words later than 17 cycles", late_words));

    $display("framer: %0d words received, %0d dclk_o pulses", words_seen, dclk_pulses);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && words_seen > 1000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL: no end after 3ms");
    $finish;
  end

endmodule
