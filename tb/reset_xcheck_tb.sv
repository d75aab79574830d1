module reset_xcheck_tb;

  localparam realtime PERIOD = 8.333;
  localparam realtime CLK_HIGH = 4.166;
  localparam realtime ASSERT_TIME = 0.5;
  localparam realtime RELEASE_SETUP = 2.0;
  localparam int RESET_LINK_CYCLES = 40;
  localparam int CHECK_CYCLES = 600;
  localparam int REPORTS = 5;

  // watched outputs
  localparam int FE_CLK = 0;
  localparam int DCLK = 1;
  localparam int DOUT = 2;
  localparam int MISO = 3;
  localparam int TDO = 4;
  localparam int OUTPUTS = 5;

  // clk_i cycles after R0 from which each output must be known, or -1 for one cycle after the
  // assertion of the resets. The two clocks come from registers without reset, which take their
  // phase at R0+1, and each must be known before its first rising edge (R0+3 and R0+4).
  localparam int KNOWN_FROM [OUTPUTS] = '{2, 3, -1, -1, -1};

  // first rising edges, at the first link edge and one clk_i period later
  localparam int FIRST_RISE [2] = '{3, 4};

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;

  wire       fe_clk;
  wire       dclk;
  wire [7:0] dout;
  wire       miso;
  wire       tdo;

  cic_chip dut (
    .clk_i      (clk),
    .rst_ni     (rst_n),
    .trig_i     (1'b0),
    .link_i     (32'd0),
    .fe_clk_o   (fe_clk),
    .dout_o     (dout),
    .dclk_o     (dclk),
    .spi_sclk_i (1'b0),
    .spi_cs_ni  (1'b1),
    .spi_mosi_i (1'b0),
    .spi_miso_o (miso),
    .tck_i      (tck),
    .tms_i      (1'b1),
    .tdi_i      (1'b0),
    .trst_ni    (trst_n),
    .tdo_o      (tdo),
    .scan_en_i  (1'b0),
    .test_mode_i(1'b0)
  );

  // clk_i, whose rising edge n is at PERIOD - CLK_HIGH + n * PERIOD, with machine clock edges
  // at n = 0, 3, 6 and so on
  always begin
    #(PERIOD - CLK_HIGH);
    clk = 1'b1;
    #(CLK_HIGH);
    clk = 1'b0;
  end

  function automatic realtime edge_time(int edge_number);
    return PERIOD - CLK_HIGH + edge_number * PERIOD;
  endfunction

  // tck_i at 10 MHz, its edges 25 ns away from the release of trst_ni
  always begin
    #(25.0);
    tck = 1'b1;
    #(50.0);
    tck = 1'b0;
    #(25.0);
  end

  // release edge R0, the first machine clock edge after 40 link cycles of reset
  int release_edge = 0;
  realtime release_time = 0.0;

  initial begin
    while (edge_time(release_edge) - RELEASE_SETUP < ASSERT_TIME + 3 * RESET_LINK_CYCLES * PERIOD)
      release_edge += 3;
    release_time = edge_time(release_edge) - RELEASE_SETUP;
  end

  // resets
  initial begin
    #(ASSERT_TIME);
    rst_n = 1'b0;
    trst_n = 1'b0;
    wait (release_time > 0.0);
    #(release_time - $realtime);
    rst_n = 1'b1;
    trst_n = 1'b1;
  end

  // outputs by name
  string names [OUTPUTS] = '{"fe_clk_o", "dclk_o", "dout_o", "spi_miso_o", "tdo_o"};
  logic [7:0] values [OUTPUTS];

  assign values[FE_CLK] = {7'd0, fe_clk};
  assign values[DCLK] = {7'd0, dclk};
  assign values[DOUT] = dout;
  assign values[MISO] = {7'd0, miso};
  assign values[TDO] = {7'd0, tdo};

  function automatic string unknown_names(int index);
    string text = "";
    if (index != DOUT)
      return names[index];
    for (int line = 7; line >= 0; line--)
      if ($isunknown(values[index][line]))
        text = {text, text == "" ? "" : ", ", $sformatf("%s[%0d]", names[index], line)};
    return text;
  endfunction

  function automatic realtime check_start(int index);
    if (KNOWN_FROM[index] < 0)
      return ASSERT_TIME + PERIOD;
    return edge_time(release_edge + KNOWN_FROM[index]);
  endfunction

  function automatic string moment_text(realtime moment);
    if (moment < ASSERT_TIME)
      return "before the resets";
    if (moment < release_time)
      return $sformatf("%0.3f ns after the assertion of the resets", moment - ASSERT_TIME);
    return $sformatf("%0.3f cycles after R0", (moment - edge_time(release_edge)) / PERIOD);
  endfunction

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

  // unknown values
  bit armed [OUTPUTS];
  int errors [OUTPUTS];
  realtime first_error [OUTPUTS];
  realtime last_unknown [OUTPUTS] = '{default: -1.0};
  realtime known_since [OUTPUTS] = '{default: -1.0};

  function automatic void unknown_seen(int index);
    if (errors[index] == 0)
      first_error[index] = $realtime;
    errors[index]++;
    if (errors[index] <= REPORTS)
      $display("%0.3f ns: %s unknown (%b), %s", $realtime, unknown_names(index), values[index],
               moment_text($realtime));
  endfunction

  for (genvar index = 0; index < OUTPUTS; index++) begin : g_watch
    always @(values[index]) begin
      if ($isunknown(values[index])) begin
        last_unknown[index] = $realtime;
        if (armed[index])
          unknown_seen(index);
      end else if (known_since[index] <= last_unknown[index]) begin
        known_since[index] = $realtime;
      end
    end

    initial begin
      wait (release_time > 0.0);
      #(check_start(index) - $realtime);
      armed[index] = 1'b1;
      if ($isunknown(values[index]))
        unknown_seen(index);
    end
  end

  // both clocks unknown through the reset, which shows that the run starts from unknown registers
  int reset_samples [2];
  int known_in_reset [2];

  always @(posedge clk) begin
    if ($realtime > ASSERT_TIME + PERIOD && $realtime < release_time) begin
      for (int index = 0; index < 2; index++) begin
        reset_samples[index]++;
        if (!$isunknown(values[index]))
          known_in_reset[index]++;
      end
    end
  end

  // both clocks run after the reset
  int rises [2];
  realtime first_rise [2];

  for (genvar index = 0; index < 2; index++) begin : g_rise
    always @(posedge values[index][0]) begin
      if (armed[index]) begin
        if (rises[index] == 0)
          first_rise[index] = $realtime;
        rises[index]++;
      end
    end
  end

  // summary
  realtime end_time;
  int expected_rises;

  initial begin
    wait (release_time > 0.0);
    end_time = edge_time(release_edge + CHECK_CYCLES) - 1.0;
    #(end_time - $realtime);
    $display("reset from %0.3f to %0.3f ns (%0.2f link cycles), R0 = clk_i edge %0d at %0.3f ns, end at R0+%0d",
             ASSERT_TIME, release_time, (release_time - ASSERT_TIME) / (3.0 * PERIOD), release_edge,
             edge_time(release_edge), CHECK_CYCLES);
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(values[index]))
        $display("%s unknown at the end", names[index]);
      else if (known_since[index] < 0.0)
        $display("%s known from time zero", names[index]);
      else
        $display("%s known from %0.3f ns, %s", names[index], known_since[index], moment_text(known_since[index]));
    end

    for (int index = 0; index < 2; index++)
      result(reset_samples[index] > 0 && known_in_reset[index] == 0,
             $sformatf("%s unknown in reset, known at %0d of %0d clk_i edges", names[index],
                       known_in_reset[index], reset_samples[index]));
    for (int index = 0; index < OUTPUTS; index++)
      result(armed[index] && errors[index] == 0,
             $sformatf("%s known from %s (%0.3f ns) to R0+%0d%s", names[index],
                       KNOWN_FROM[index] < 0 ? "one cycle after the assertion" : $sformatf("R0+%0d", KNOWN_FROM[index]),
                       check_start(index), CHECK_CYCLES,
                       errors[index] == 0 ? "" : $sformatf(", first unknown at %0.3f ns (%s), unknown events: %0d",
                                                           first_error[index], moment_text(first_error[index]),
                                                           errors[index])));
    for (int index = 0; index < 2; index++) begin
      expected_rises = (CHECK_CYCLES - FIRST_RISE[index] + 2) / 3;
      result(rises[index] == expected_rises && first_rise[index] > edge_time(release_edge + FIRST_RISE[index]) - 0.01
               && first_rise[index] < edge_time(release_edge + FIRST_RISE[index]) + 0.01,
             $sformatf("%s rose %0d times from %s, expected %0d from R0+%0d", names[index], rises[index],
                       rises[index] == 0 ? "nowhere" : moment_text(first_rise[index]), expected_rises,
                       FIRST_RISE[index]));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("reset check failed");
    end
    $finish;
  end

endmodule
