module release_phase_tb;
  import cic_pkg::*;

  localparam realtime PERIOD = 8.334;
  localparam realtime SLACK = 0.002;
  localparam int ROUNDS = 5;
  localparam int BURST = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #(PERIOD / 2) clk = ~clk;

  int passed;
  int failed;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // clocks, resets, output buffer and framer as in the core
  logic         link_clk;
  logic         fe_clk;
  logic         link_tick;
  logic         core_rst_n;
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

  clock_reset u_clock_reset (
    .clk_i      (clk),
    .rst_ni     (rst_n),
    .spi_sclk_i (1'b0),
    .spi_cs_ni  (1'b1),
    .test_mode_i(1'b0),
    .link_clk_o (link_clk),
    .fe_clk_o   (fe_clk),
    .link_tick_o(link_tick),
    .spi_clk_o  (),
    .core_rst_no(core_rst_n),
    .link_rst_no(),
    .spi_rst_no ()
  );

  outbuf u_outbuf (
    .clk_i        (clk),
    .rst_ni       (core_rst_n),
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

  framer u_framer (
    .clk_i      (clk),
    .rst_ni     (core_rst_n),
    .scan_en_i  (1'b0),
    .tick_i     (link_tick),
    .pop_ready_i(pop_ready),
    .pop_o      (pop),
    .pop_valid_i(pop_valid),
    .pop_data_i (pop_data),
    .dout_o     (dout),
    .dclk_o     (dclk),
    .idle_o     (idle)
  );

  function automatic int cycles_between(input realtime later, input realtime earlier);
    return int'((later - earlier) / PERIOD);
  endfunction

  function automatic bit on_edge(input realtime later, input realtime earlier);
    realtime offset;
    offset = later - earlier - cycles_between(later, earlier) * PERIOD;
    return offset < SLACK && offset > -SLACK;
  endfunction

  // link edges and the tick
  realtime fe_rise_time;
  realtime tick_rise_time;

  always @(posedge fe_clk) begin
    fe_rise_time = $realtime;
  end

  always @(posedge link_tick) begin
    tick_rise_time = $realtime;
  end

  // dclk_o is the link clock one clk_i period late, and dout_o changes only at link clock edges
  always @(posedge dclk) begin
    check(on_edge($realtime, fe_rise_time) && cycles_between($realtime, fe_rise_time) == 1,
          $sformatf("dclk_o rose %0.3f ns after the link edge", $realtime - fe_rise_time));
  end

  // a change at a link edge is checked 1 ps late, after the rise of fe_clk_o in the same time step
  realtime dout_change;

  always @(dout) begin
    dout_change = $realtime;
    #0.001;
    if (core_rst_n) begin
      check((dout_change - fe_rise_time < SLACK) ||
            (dout_change - fe_rise_time > 1.5 * PERIOD - SLACK && dout_change - fe_rise_time < 1.5 * PERIOD + SLACK),
            $sformatf("dout_o changed %0.3f ns after the link edge", dout_change - fe_rise_time));
    end
  end

  // release bookkeeping
  int      release_phase;
  int      release_count;
  realtime release_edge;
  int      releases_of [3];
  int      late_releases_of [3];
  bit      release_late;
  bit      first_link_edge;

  always @(posedge fe_clk) begin
    if (first_link_edge) begin
      first_link_edge = 1'b0;
      check(on_edge($realtime, release_edge) && cycles_between($realtime, release_edge) == 3,
            $sformatf("release %0d: first link edge at R0+%0d", release_count, cycles_between($realtime, release_edge)));
    end
  end

  // receiver, sampling at every dclk_o edge
  // Bit time 0 is the first nonzero sample at a rising edge, and every word sent has bit 63 set.
  logic [63:0] expected [$];
  logic [63:0] word;
  int          bit_time;
  bit          in_word;
  realtime     word_start;
  int          word_slot;
  int          words_seen;
  int          words_after_release;
  int          previous_slot;

  always @(posedge dclk or negedge dclk) begin
    if (!core_rst_n) begin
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
          void'(expected.pop_front());
        end
      end
    end else if (dclk && dout != 8'd0) begin
      in_word = 1'b1;
      word = {56'd0, dout};
      bit_time = 1;
      word_start = $realtime - PERIOD;
      word_slot = cycles_between(word_start, release_edge);
      check(on_edge(word_start, release_edge), $sformatf("bit time 0 at %0.3f ns, away from a clk_i edge",
                                                         word_start - release_edge));
      check(word_slot >= 12 && word_slot % 12 == 0 && word_slot > previous_slot,
            $sformatf("release %0d, phase %0d: word %0d has bit time 0 at R0+%0d, off the slots R0+12+12k",
                      release_count, release_phase, words_after_release, word_slot));
      if (words_after_release < BURST) begin
        check(word_slot == 12 + 12 * words_after_release,
              $sformatf("release %0d, phase %0d: word %0d of the first burst has bit time 0 at R0+%0d, expected R0+%0d",
                        release_count, release_phase, words_after_release, word_slot, 12 + 12 * words_after_release));
      end
      if (word_slot % 12 != 0) begin
        release_late = 1'b1;
      end
      previous_slot = word_slot;
      words_after_release++;
    end
  end

  // output buffer side
  function automatic logic [63:0] random_word();
    logic [63:0] value;
    value = {$urandom, $urandom};
    value[63] = 1'b1;
    return value;
  endfunction

  task automatic push_word(input logic [63:0] data);
    push = 1'b1;
    push_data = data;
    do begin
      @(negedge clk);
    end while (!push_ready);
    @(posedge clk);
    expected.push_back(data);
    #1 push = 1'b0;
  endtask

  // reset at a random time, released 2 ns before R0 with the divider's last rise at R0-phase
  task automatic reset_and_release(input int phase, input int cycles);
    int lag;
    #($urandom_range(1, 8) * 0.9);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);

    // R0 comes 3 + phase clk_i edges after a rise of the divider, which runs through reset
    @(posedge fe_clk);
    repeat (2 + phase) @(posedge clk);
    #(PERIOD - 2.0);
    rst_n = 1'b1;
    release_edge = $realtime + 2.0;
    release_phase = phase;
    release_count++;
    release_late = 1'b0;
    words_after_release = 0;
    previous_slot = 0;

    // phase of the release as seen at fe_clk_o and link_tick_o
    #3.0;
    lag = cycles_between(release_edge, fe_rise_time);
    check(on_edge(release_edge, fe_rise_time) && lag == phase,
          $sformatf("release %0d: fe_clk_o last rose at R0-%0d, intended R0-%0d", release_count, lag, phase));
    check(tick_rise_time == fe_rise_time && link_tick == (phase == 0),
          $sformatf("release %0d: link_tick_o out of step with fe_clk_o", release_count));
    first_link_edge = 1'b1;
  endtask

  initial begin
    int order [$];
    int phase;

    passed = 0;
    failed = 0;
    release_count = 0;
    release_phase = 0;
    release_edge = 0;
    words_seen = 0;
    words_after_release = 0;
    previous_slot = 0;
    in_word = 1'b0;
    bit_time = 0;
    fe_rise_time = 0;
    tick_rise_time = 0;
    first_link_edge = 1'b0;
    releases_of = '{default: 0};
    late_releases_of = '{default: 0};
    repeat (10) @(posedge clk);

    for (int round = 0; round < ROUNDS; round++) begin
      order = '{0, 1, 2};
      order.shuffle();
      for (int index = 0; index < 3; index++) begin
        phase = order[index];

        // words queued from the first cycle after the reset, then a few at a random time
        reset_and_release(phase, $urandom_range(4, 30));
        @(posedge clk);
        #1;
        for (int count = 0; count < BURST; count++) begin
          push_word(random_word());
        end
        repeat ($urandom_range(60, 120)) @(posedge clk);
        #1;
        repeat ($urandom_range(1, 3)) begin
          push_word(random_word());
        end

        wait (expected.size() == 0 && !in_word);
        repeat ($urandom_range(20, 40)) @(posedge clk);
        check(idle && outbuf_empty && words_after_release >= BURST + 1,
              $sformatf("release %0d: %0d words sent, idle at the end", release_count, words_after_release));
        releases_of[phase]++;
        if (release_late) begin
          late_releases_of[phase]++;
        end
      end
    end

    for (int index = 0; index < 3; index++) begin
      $display("phase %0d: %0d releases, %0d with words off the slots", index, releases_of[index], late_releases_of[index]);
    end
    $display("release_phase: %0d releases, %0d words received", release_count, words_seen);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && release_count == 3 * ROUNDS) begin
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
