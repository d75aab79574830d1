module release_window_tb;

  localparam realtime PERIOD = 8.333;
  localparam realtime CLK_HIGH = 4.166;
  localparam realtime CLOCK_KNOWN = 20.0;
  localparam realtime CLOCK_START = 50.0;
  localparam realtime WINDOW_EARLY = 2.0;
  localparam realtime WINDOW_LATE = PERIOD - 2.0;
  localparam realtime LINK_HIGH = 12.5;
  localparam int RESET_LINK_CYCLES = 40;
  localparam int LINK_CYCLES = 16;
  localparam int EARLY_TRIGGER = 4;
  localparam int LATE_TRIGGER = 9;
  localparam realtime EARLY_TRIGGER_DELAY = 2.0;
  localparam realtime LATE_TRIGGER_DELAY = 13.0;
  localparam realtime TOLERANCE = 0.01;
  localparam realtime STEP = 0.001;
  localparam int REPORTS = 5;

  // The delay of fe_clk_o from its clk_i edge must lie in this window. It is less
  // than one clk_i period wide, so a rise launched one edge early or late falls
  // outside it at both corners.
  localparam realtime OUTPUT_DELAY_MIN = 2.0;
  localparam realtime OUTPUT_DELAY_MAX = 10.0;

  // the fall comes from the divider's falling-edge register, so its delay differs from the rise's
  localparam realtime FALL_TOLERANCE = 1.0;

  logic clk = 1'bx;
  logic tck = 1'bx;
  logic spi_clk = 1'bx;
  logic mclk = 1'b0;
  logic rst_n = 1'b0;
  logic trst_n = 1'b0;
  logic cs_n = 1'b1;
  logic test_mode = 1'b0;
  logic trig = 1'b0;

  wire       fe_clk;
  wire       dclk;
  wire [7:0] dout;
  wire       miso;
  wire       tdo;

  // quiet links and SPI, both resets asserted from the start, the TAP held in reset, scan enable low
  cic_chip dut (
    .clk_i      (clk),
    .rst_ni     (rst_n),
    .trig_i     (trig),
    .link_i     (32'd0),
    .fe_clk_o   (fe_clk),
    .dout_o     (dout),
    .dclk_o     (dclk),
    .spi_sclk_i (spi_clk),
    .spi_cs_ni  (cs_n),
    .spi_mosi_i (1'b0),
    .spi_miso_o (miso),
    .tck_i      (tck),
    .tms_i      (1'b1),
    .tdi_i      (1'b0),
    .trst_ni    (trst_n),
    .tdo_o      (tdo),
    .scan_en_i  (1'b0),
    .test_mode_i(test_mode)
  );

  // The trigger's link edge shows at the pads only through a whole event, so the
  // trigger port register of the event controller is read by its netlist name.
  wire trigger_q = dut.\u_core.u_event_ctrl.trig_q$_DFF_PP0_ .Q;

  // Rising edge n of clk_i, every third one a machine clock edge.
  // The clock pads stay unknown until every other input has settled through
  // the pads and the buffer trees. A register's clock pin then leaves the
  // unknown state after its data, enable and reset pins, so the start-up of the
  // four-state netlist puts no edge inside a setup or hold window.
  function automatic realtime edge_time(int edge_number);
    return CLOCK_START + edge_number * PERIOD;
  endfunction

  initial begin
    #(CLOCK_KNOWN);
    clk = 1'b0;
    tck = 1'b0;
    spi_clk = 1'b0;
  end

  always begin
    for (int edge_number = 0;; edge_number++) begin
      #(edge_time(edge_number) - $realtime);
      clk = 1'b1;
      if (edge_number % 3 == 0)
        mclk = 1'b1;
      #(edge_time(edge_number) + CLK_HIGH - $realtime);
      clk = 1'b0;
      if (edge_number % 3 == 1)
        mclk = 1'b0;
    end
  end

  // results
  int passed = 0;
  int failed = 0;

  function automatic void result(bit ok, string text);
    if (ok) begin
      passed++;
      $display("pass: %s", text);
    end else begin
      failed++;
      $display("FAIL: %s", text);
    end
  endfunction

  // release
  // R0 is the first machine clock edge after 40 link cycles of clk_i in reset, and
  // the release comes release_ns after the clk_i edge before it
  realtime release_delay = WINDOW_LATE;
  int r0 = 0;
  realtime release_time;
  realtime release_seen = -1.0;

  function automatic realtime link_edge(int cycle);
    return edge_time(r0 + 3 + 3 * cycle);
  endfunction

  always @(posedge rst_n)
    release_seen = $realtime;

  initial begin
    void'($value$plusargs("release_ns=%f", release_delay));
    r0 = 3 * RESET_LINK_CYCLES + 3;
    release_time = edge_time(r0 - 1) + release_delay;
    $display("R0 is clk_i edge %0d at %0.3f ns, release planned at %0.3f ns, %0.3f ns after edge %0d", r0,
             edge_time(r0), release_time, release_delay, r0 - 1);
    #(release_time - $realtime);
    rst_n = 1'b1;
  end

  // triggers
  // pulses of one machine clock period, launched 2 ns after the machine edge before
  // link edge EARLY_TRIGGER and 13 ns after the one before LATE_TRIGGER
  int machine_edge = -1;

  always @(posedge mclk)
    machine_edge++;

  task automatic trigger_at(int cycle, realtime delay);
    wait (machine_edge == r0 / 3 + cycle);
    #(delay);
    trig = 1'b1;
    @(posedge mclk);
    #(delay);
    trig = 1'b0;
  endtask

  initial begin
    wait (r0 > 0);
    trigger_at(EARLY_TRIGGER, EARLY_TRIGGER_DELAY);
    trigger_at(LATE_TRIGGER, LATE_TRIGGER_DELAY);
  end

  // fe_clk_o edges after the release
  realtime rises [$];
  realtime falls [$];
  int unknowns = 0;
  realtime first_unknown = -1.0;

  always @(fe_clk) begin
    if (release_seen >= 0.0) begin
      if ($isunknown(fe_clk)) begin
        if (rises.size() > 0) begin
          unknowns++;
          if (first_unknown < 0.0)
            first_unknown = $realtime;
        end
      end else if (fe_clk) begin
        rises.push_back($realtime);
      end else if (rises.size() > 0) begin
        falls.push_back($realtime);
      end
    end
  end

  // trigger register at each link edge, read half a link cycle after it
  logic captured [LINK_CYCLES];

  initial begin
    wait (r0 > 0);
    for (int cycle = 0; cycle < LINK_CYCLES; cycle++) begin
      #(link_edge(cycle) + LINK_HIGH - $realtime);
      captured[cycle] = trigger_q;
    end
  end

  // checks
  // the bench's own stimulus, reported apart from the chip's checks
  bit release_inside = 1'b0;

  function automatic void check_release();
    realtime delay;
    delay = release_seen - edge_time(r0 - 1);
    release_inside = release_seen >= 0.0 && delay > WINDOW_EARLY - STEP / 2.0 && delay < WINDOW_LATE + STEP / 2.0;
    $display("stimulus: rst_ni rose at the pin %0.3f ns after clk_i edge %0d, %s the window of %0.3f to %0.3f ns",
             delay, r0 - 1, release_inside ? "inside" : "OUTSIDE", WINDOW_EARLY, WINDOW_LATE);
    if (!release_inside)
      $display("STIMULUS OUTSIDE WINDOW");
  endfunction

  function automatic void check_clock();
    realtime delay;
    realtime expected;
    int late_rises = 0;
    int wrong_falls = 0;
    int count;

    result(rises.size() > 0, $sformatf("fe_clk_o rose after the release (%0d rises)", rises.size()));
    if (rises.size() == 0)
      return;

    delay = rises[0] - link_edge(0);
    result(delay > OUTPUT_DELAY_MIN && delay < OUTPUT_DELAY_MAX,
           $sformatf("first rise of fe_clk_o at %0.3f ns, %0.3f ns after R0+3 (window %0.1f to %0.1f ns)", rises[0],
                     delay, OUTPUT_DELAY_MIN, OUTPUT_DELAY_MAX));

    count = rises.size() < LINK_CYCLES - 1 ? rises.size() : LINK_CYCLES - 1;
    for (int index = 1; index < count; index++) begin
      expected = rises[0] + index * 3 * PERIOD;
      if (rises[index] < expected - TOLERANCE || rises[index] > expected + TOLERANCE) begin
        late_rises++;
        if (late_rises <= REPORTS)
          $display("%0.3f ns: rise %0d of fe_clk_o, expected at %0.3f ns", rises[index], index, expected);
      end
    end
    result(count == LINK_CYCLES - 1 && late_rises == 0,
           $sformatf("%0d rises of fe_clk_o every third clk_i edge after the first%s", count,
                     late_rises == 0 ? "" : $sformatf(", %0d off", late_rises)));

    for (int index = 0; index < count; index++) begin
      expected = rises[index] + LINK_HIGH;
      if (index >= falls.size() || falls[index] < expected - FALL_TOLERANCE || falls[index] > expected + FALL_TOLERANCE) begin
        wrong_falls++;
        if (wrong_falls <= REPORTS)
          $display("fall %0d of fe_clk_o at %0.3f ns, expected %0.3f ns", index,
                   index < falls.size() ? falls[index] : -1.0, expected);
      end
    end
    result(wrong_falls == 0,
           $sformatf("falls of fe_clk_o %0.3f ns after each rise (within %0.1f ns)%s",
                     falls.size() > 0 ? falls[0] - rises[0] : -1.0, FALL_TOLERANCE,
                     wrong_falls == 0 ? "" : $sformatf(", %0d off", wrong_falls)));

    result(unknowns == 0, $sformatf("fe_clk_o known after its first rise%s",
                                    unknowns == 0 ? "" : $sformatf(", unknown %0d times from %0.3f ns", unknowns,
                                                                   first_unknown)));
  endfunction

  function automatic void check_triggers();
    logic expected;
    int wrong = 0;
    for (int cycle = 0; cycle < LINK_CYCLES; cycle++) begin
      expected = cycle == EARLY_TRIGGER || cycle == LATE_TRIGGER;
      if (captured[cycle] !== expected) begin
        wrong++;
        if (wrong <= REPORTS)
          $display("link edge %0d: trigger register %b, expected %b", cycle, captured[cycle], expected);
      end
    end
    result(wrong == 0,
           $sformatf("trig_i taken at link edges %0d (%0.1f ns) and %0d (%0.1f ns) alone, of %0d", EARLY_TRIGGER,
                     EARLY_TRIGGER_DELAY, LATE_TRIGGER, LATE_TRIGGER_DELAY, LINK_CYCLES));
  endfunction

  initial begin
    wait (r0 > 0);
    #(link_edge(LINK_CYCLES) - $realtime);
    check_clock();
    check_triggers();
    $display("%0d passed, %0d failed", passed, failed);
    check_release();
    if (failed == 0 && release_inside) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("release window run failed");
    end
    $finish;
  end

endmodule
