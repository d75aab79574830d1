module clock_reset_tb;

  localparam realtime PERIOD = 8.333ns;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic sclk = 1'b0;
  logic cs_n = 1'b1;
  logic test_mode = 1'b0;
  logic link_clk;
  logic fe_clk;
  logic tick;
  logic spi_clk;
  logic core_rst_n;
  logic link_rst_n;
  logic spi_rst_n;
  logic spi_release;

  always #(PERIOD / 2) clk = ~clk;

  clock_reset u_dut (
    .clk_i      (clk),
    .rst_ni     (rst_n),
    .spi_sclk_i (sclk),
    .spi_cs_ni  (cs_n),
    .test_mode_i(test_mode),
    .link_clk_o (link_clk),
    .fe_clk_o   (fe_clk),
    .link_tick_o(tick),
    .spi_clk_o  (spi_clk),
    .core_rst_no(core_rst_n),
    .link_rst_no(link_rst_n),
    .spi_rst_no (spi_rst_n)
  );

  // core side of the SPI release, ahead of the synchronizer on spi_sclk_i
  assign spi_release = u_dut.spi_release_q;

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

  function automatic bit near(input realtime a, input realtime b);
    return (a - b) < 0.02ns && (b - a) < 0.02ns;
  endfunction

  // clock edges
  longint    edge_index = 0;
  realtime   last_rise_time = 0;
  realtime   last_fall_time = 0;

  // tick: high in the cycle that starts at a link edge
  realtime fe_rise_time = -1;
  bit      width_checks = 1'b0;
  int      tick_faults = 0;

  // clock period as simulated, which a coarse time precision can round
  realtime period_seen = PERIOD;

  always @(posedge clk) begin
    if (width_checks && tick !== near(fe_rise_time, last_rise_time)) begin
      tick_faults++;
      $display("FAIL %0t tick %b", $time, tick);
    end
    edge_index++;
    if (edge_index > 1) begin
      period_seen = $realtime - last_rise_time;
    end
    last_rise_time = $realtime;
  end

  always @(negedge clk) begin
    last_fall_time = $realtime;
  end

  // forwarded clock: edges on the right clk_i edges, full high phase, no short low phase
  realtime fe_change_time = 0;
  realtime high_width;
  realtime low_width;
  int      width_faults = 0;
  int      short_lows = 0;

  always @(posedge fe_clk) begin
    #0.001ns;
    if (width_checks) begin
      low_width = $realtime - 0.001ns - fe_change_time;
      if (low_width < 1.5 * period_seen - 0.01ns) begin
        short_lows++;
        $display("FAIL %0t low phase of %0t", $time, low_width);
      end
      if (!near(last_rise_time, $realtime - 0.001ns)) begin
        width_faults++;
        $display("FAIL %0t link clock rose away from a clk_i rising edge", $time);
      end
    end
    fe_change_time = $realtime - 0.001ns;
    fe_rise_time = fe_change_time;
  end

  always @(negedge fe_clk) begin
    #0.001ns;
    if (width_checks) begin
      high_width = $realtime - 0.001ns - fe_change_time;
      if (!near(high_width, 1.5 * period_seen)) begin
        width_faults++;
        $display("FAIL %0t high phase of %0t", $time, high_width);
      end
      if (!near(last_fall_time, $realtime - 0.001ns)) begin
        width_faults++;
        $display("FAIL %0t link clock fell away from a clk_i falling edge", $time);
      end
    end
    fe_change_time = $realtime - 0.001ns;
  end

  // link edges once the core and link domains have left reset
  realtime release_edge;
  realtime link_edges [$];

  always @(posedge fe_clk) begin
    if (core_rst_n) begin
      link_edges.push_back($realtime);
    end
  end

  int phase_seen [3];

  task automatic release_at_machine_edge(input int machine_phase);
    // wait for the clk_i edge before a machine clock edge, then release 2 ns ahead of that edge
    do begin
      @(posedge clk);
    end while ((edge_index + 1) % 3 != machine_phase);
    phase_seen[int'(($realtime + period_seen - fe_rise_time) / period_seen + 0.5) % 3]++;
    #(period_seen - 2ns);
    rst_n = 1'b1;
    release_edge = $realtime + 2ns;
    link_edges.delete();
  endtask

  task automatic check_release(input string what);
    #(release_edge + 1 * period_seen - 1ns - $realtime);
    check(!core_rst_n && !link_rst_n, {what, ": core and link still in reset before edge R0+1"});
    #2ns;
    check(core_rst_n && link_rst_n, {what, ": core and link out of reset after edge R0+1"});
    #(release_edge + 30 * period_seen - $realtime);
    check(link_edges.size() >= 8, {what, ": link clock running"});
    check(link_edges.size() > 0 && near(link_edges[0], release_edge + 3 * period_seen),
          $sformatf("%s: first link edge %0t after R0, expected %0t", what, link_edges[0] - release_edge, 3 * period_seen));
    for (int index = 1; index < link_edges.size(); index++) begin
      check(near(link_edges[index] - link_edges[index-1], 3 * period_seen), {what, ": link period"});
    end
  endtask

  // the SPI domain leaves reset at the second rising edge of spi_sclk_i after the core side
  task automatic spi_edges(input string what);
    check(!spi_rst_n, {what, ": SPI domain waits for spi_sclk_i"});
    #20ns sclk = 1'b1;
    #1ns check(!spi_rst_n, {what, ": SPI domain in reset after one spi_sclk_i edge"});
    #49ns sclk = 1'b0;
    #50ns sclk = 1'b1;
    #1ns check(spi_rst_n, {what, ": SPI domain released at the second spi_sclk_i edge"});
    #49ns sclk = 1'b0;
  endtask

  // reset asserted at a given offset into a link period
  task automatic reset_trial(input realtime offset, input int hold_cycles, input int machine_phase, input string what);
    @(posedge fe_clk);
    #(offset);
    rst_n = 1'b0;
    #0.5ns;
    check(!core_rst_n && !link_rst_n && !spi_rst_n, {what, ": resets asserted at once"});
    repeat (hold_cycles) @(posedge clk);
    release_at_machine_edge(machine_phase);
    check_release(what);
  endtask

  initial begin
    // power-up reset, machine clock edges on clk_i edges 1, 4, 7 and so on
    #1ps rst_n = 1'b0;
    #(3.3 * PERIOD);
    repeat (20) @(posedge clk);

    // a four-state run has no divider state before the first release
    fork
      begin
        wait (!$isunknown({fe_clk, tick}));
        repeat (2) @(posedge fe_clk);
        width_checks = 1'b1;
      end
    join_none
    release_at_machine_edge(1);
    check_release("power-up");
    check(spi_release, "SPI release with spi_cs_ni high");
    spi_edges("power-up");

    // reset asserted at 1 ns steps across one link period, with random length
    for (int step = 0; step < 25; step++) begin
      reset_trial(step * 1ns, 5 + $urandom_range(0, 40), $urandom_range(0, 2), $sformatf("assert at %0d ns", step));
    end

    // reset at its minimum length of 8,925 link cycles
    reset_trial(3.7ns, 3 * 8925, 0, "minimum length");

    check(phase_seen[0] > 0 && phase_seen[1] > 0 && phase_seen[2] > 0,
          $sformatf("divider met every phase at release: %0d %0d %0d", phase_seen[0], phase_seen[1], phase_seen[2]));

    // SPI domain: a frame in progress at the release keeps it in reset until spi_cs_ni is high
    @(posedge clk);
    #1ns rst_n = 1'b0;
    cs_n = 1'b0;
    repeat (30) @(posedge clk);
    fork
      begin
        repeat (20) begin
          #50ns sclk = 1'b1;
          #50ns sclk = 1'b0;
        end
      end
      begin
        release_at_machine_edge(2);
        check_release("frame across the release");
      end
    join
    check(!spi_release && !spi_rst_n, "SPI domain held while spi_cs_ni is low");
    #1ns check(spi_clk === sclk, "spi_clk_o follows spi_sclk_i");
    #37ns cs_n = 1'b1;
    repeat (2) @(posedge clk);
    #1ns check(!spi_release, "SPI domain not released before spi_cs_ni is synchronized");
    repeat (2) @(posedge clk);
    #1ns check(spi_release, "SPI domain released once spi_cs_ni is high");
    spi_edges("frame across the release");

    // SPI domain is asserted with rst_ni and not released by the core alone
    @(posedge clk);
    #3ns rst_n = 1'b0;
    #0.5ns check(!spi_rst_n, "SPI reset asserted with rst_ni");
    #100ns cs_n = 1'b0;
    release_at_machine_edge(0);
    check_release("core released, spi_cs_ni low");
    repeat (50) @(posedge clk);
    check(!spi_release && !spi_rst_n, "SPI domain still in reset");
    #1ns cs_n = 1'b1;
    repeat (4) @(posedge clk);
    #1ns check(spi_release, "SPI domain released after spi_cs_ni rose");
    spi_edges("spi_cs_ni low at the release");

    // test mode: clocks from clk_i, resets held inactive
    width_checks = 1'b0;
    @(posedge clk);
    #1ns test_mode = 1'b1;
    rst_n = 1'b0;
    #1ns check(core_rst_n && link_rst_n && spi_rst_n, "resets held inactive in test mode");
    repeat (3) begin
      #1.5ns check(link_clk === clk && spi_clk === clk, "test clocks follow clk_i");
      #3ns check(link_clk === clk && spi_clk === clk, "test clocks follow clk_i");
    end
    #1ns test_mode = 1'b0;
    #1ns check(!core_rst_n && !link_rst_n && !spi_rst_n, "resets back with test mode off");

    check(width_faults == 0, $sformatf("%0d link clock edge or width faults", width_faults));
    check(short_lows == 0, $sformatf("%0d short low phases", short_lows));
    check(tick_faults == 0, $sformatf("%0d tick faults", tick_faults));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // the functional clock outside test mode
  always @(posedge link_clk) begin
    if (!test_mode && width_checks && link_clk !== fe_clk) begin
      width_faults++;
      $display("FAIL %0t link_clk_o differs from fe_clk_o", $time);
    end
  end

endmodule
