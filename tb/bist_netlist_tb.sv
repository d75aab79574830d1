module bist_netlist_tb;
  import tb_pkg::*;

  localparam realtime PERIOD = 8.333;
  localparam realtime CLK_HIGH = 4.166;
  localparam realtime ASSERT_TIME = 0.5;
  localparam realtime RELEASE_SETUP = 2.0;
  localparam int RESET_LINK_CYCLES = 40;
  localparam int SETTLE_CYCLES = 24;
  localparam int MACROS = 11;
  localparam int CYCLE_LIMIT = 6000;
  localparam int MARCH_CYCLES = 10 * 512;
  localparam int GIVE_UP_CYCLES = 20000;
  localparam realtime WATCHDOG = 600_000.0;

  localparam logic [3:0] BIST_START = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] BIST_SELECT = 4'b1010;
  localparam logic [3:0] BIST_RESULT = 4'b1011;

  logic clk = 1'b0;
  logic mclk = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b1;

  wire       fe_clk;
  wire       dclk;
  wire [7:0] dout;
  wire       miso;
  wire       tck;
  wire       tms;
  wire       tdi;
  wire       tdo;

  // no trigger, quiet links and SPI, scan inputs at their functional values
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
    .tms_i      (tms),
    .tdi_i      (tdi),
    .trst_ni    (trst_n),
    .tdo_o      (tdo),
    .scan_en_i  (1'b0),
    .test_mode_i(1'b0)
  );

  // the host's capture alignment stays off, so its machine clock and pad inputs are unused
  tb_tap_host u_tap (
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .clk         (clk),
    .mclk        (mclk),
    .machine_edge(64'd0),
    .pads        (51'd0)
  );

  // clk_i, whose rising edge n is at PERIOD - CLK_HIGH + n * PERIOD
  always begin
    #(PERIOD - CLK_HIGH);
    clk = 1'b1;
    #(CLK_HIGH);
    clk = 1'b0;
  end

  function automatic realtime edge_time(int edge_number);
    return PERIOD - CLK_HIGH + edge_number * PERIOD;
  endfunction

  // rising edges of clk_i up to a time
  function automatic longint edges_until(realtime moment);
    if (moment < edge_time(0))
      return 0;
    return longint'($floor((moment - edge_time(0)) / PERIOD)) + 1;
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

  function automatic void finish();
    result(errors == 0, $sformatf("TAP host and fault injectors saw %0d errors", errors));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("BIST simulation failed");
    end
    $finish;
  endfunction

  // names of the macros by BIST_SELECT code
  string macro_names [MACROS] = '{"hit-map buffer 0", "hit-map buffer 1", "hit-map buffer 2", "hit-map buffer 3",
                                  "hit-map buffer 4", "hit-map buffer 5", "hit-map buffer 6", "hit-map buffer 7",
                                  "output buffer", "strip bank", "pixel bank"};

  // resets
  // Both resets fall together and rise 2 ns before a machine clock edge after 40 link cycles,
  // which is long enough here because no frame is queued.
  int release_edge = 0;
  realtime release_time;

  initial begin
    while (edge_time(release_edge) - RELEASE_SETUP < ASSERT_TIME + 3 * RESET_LINK_CYCLES * PERIOD)
      release_edge += 3;
    release_time = edge_time(release_edge) - RELEASE_SETUP;
    #(ASSERT_TIME);
    rst_n = 1'b0;
    trst_n = 1'b0;
    #(release_time - $realtime);
    rst_n = 1'b1;
    trst_n = 1'b1;
  end

  // watchdog in simulated time
  initial begin
    #(WATCHDOG);
    result(0, $sformatf("run ended by the watchdog at %0.0f ns", $realtime));
    finish();
  end

  // run
  logic [255:0] data_out;
  logic [2:0] status;
  realtime request_time;
  realtime done_capture;
  realtime last_running;
  bit busy_seen;
  bit finished;
  longint cycles;
  longint running_cycles;
  logic [77:0] macro_result;
  logic [3:0] previous_select;
  int clean_macros;
  int seed;
  bit faults;
  logic [2:0] final_status;
  march_model_pkg::expected_t expected [MACROS];

  initial begin
    faults = $test$plusargs("faults");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    wait (release_time > 0.0);
    #(edge_time(release_edge + SETTLE_CYCLES) - $realtime);

    // faults in one 256x64 and one 512x32 macro, with the first failure that March C- must find in each
    final_status = 3'b010;
    if (faults) begin
      march_model_pkg::draw_pair();
      for (int macro = 0; macro < MACROS; macro++) begin
        if (!sram_fault_pkg::present[macro])
          result(0, $sformatf("fault injector found in %s", macro_names[macro]));
        expected[macro] = march_model_pkg::march_expected(macro);
        if (expected[macro].fail) begin
          final_status = 3'b110;
          $display("%s must hold %s", macro_names[macro], march_model_pkg::expected_text(expected[macro]));
        end
      end
    end

    // idle status after reset
    u_tap.instruction(BIST_STATUS);
    u_tap.read_status(status);
    result(status === 3'b000, $sformatf("BIST_STATUS after reset is %b, expected 000", status));

    // request and poll
    u_tap.instruction(BIST_START);
    u_tap.dr_scan(1, 256'd1, data_out);
    request_time = u_tap.update_time;
    $display("%0.3f ns: BIST requested", request_time);
    u_tap.instruction(BIST_STATUS);
    busy_seen = 0;
    finished = 0;
    last_running = request_time;
    forever begin
      u_tap.read_status(status);
      if (status[1] === 1'b1) begin
        done_capture = u_tap.capture_time;
        finished = 1;
        break;
      end
      if (status[0] === 1'b1)
        busy_seen = 1;
      last_running = u_tap.capture_time;
      if (edges_until($realtime) - edges_until(request_time) > GIVE_UP_CYCLES)
        break;
    end

    // run time in clk_i cycles
    // Done is seen two TCK edges late through the TAP's synchronizer, and the request waits for
    // the core's synchronizer, so the count from Update-DR to the capture that shows done is an
    // upper bound of the run.
    result(finished, $sformatf("BIST_STATUS shows done within %0d clk_i cycles of the request", GIVE_UP_CYCLES));
    cycles = edges_until(finished ? done_capture : $realtime) - edges_until(request_time);
    running_cycles = edges_until(last_running) - edges_until(request_time);
    if (finished) begin
      $display("FIGURE bist_cycles %0d", cycles);
      $display("BIST done within %0d clk_i cycles of the request, not yet done %0d cycles after it",
               cycles, running_cycles);
    end
    result(finished && cycles < CYCLE_LIMIT,
           $sformatf("BIST took at most %0d clk_i cycles%s, limit %0d", cycles, finished ? "" : " and did not finish",
                     CYCLE_LIMIT));
    result(status === final_status, $sformatf("BIST_STATUS at the end is %b, expected %b", status, final_status));
    result(busy_seen, "BIST_STATUS showed busy during the run");
    result(running_cycles >= MARCH_CYCLES,
           $sformatf("BIST not done for at least the %0d cycles of March C- on 512 words (%0d seen)",
                     MARCH_CYCLES, running_cycles));

    // results by macro
    // BIST_SELECT captures the previous selection, which shows that each selection was taken
    clean_macros = 0;
    previous_select = 4'd0;
    for (int macro = 0; macro < MACROS; macro++) begin
      u_tap.instruction(BIST_SELECT);
      u_tap.dr_scan(4, 256'(macro), data_out);
      if (data_out[3:0] !== previous_select)
        result(0, $sformatf("BIST_SELECT captured %b, expected %b", data_out[3:0], previous_select));
      previous_select = 4'(macro);
      u_tap.instruction(BIST_RESULT);
      u_tap.dr_scan(78, 256'd0, data_out);
      macro_result = data_out[77:0];
      if (faults) begin
        result(march_model_pkg::result_matches(macro_result, expected[macro]),
               $sformatf("macro %0d (%s) holds %s, expected %s", macro, macro_names[macro],
                         march_model_pkg::result_text(macro_result), march_model_pkg::expected_text(expected[macro])));
      end else if ($isunknown(macro_result)) begin
        $display("macro %0d (%s): result unknown, %b", macro, macro_names[macro], macro_result);
      end else if (macro_result[77]) begin
        $display("macro %0d (%s): failed at address %0d, element %0d, operation %0d, bits %h", macro,
                 macro_names[macro], macro_result[76:68], macro_result[67:65], macro_result[64], macro_result[63:0]);
      end else if (macro_result != '0) begin
        $display("macro %0d (%s): no fail but a nonzero result %h", macro, macro_names[macro], macro_result);
      end else begin
        $display("macro %0d (%s): pass", macro, macro_names[macro]);
        clean_macros++;
      end
    end
    if (!faults)
      result(clean_macros == MACROS, $sformatf("%0d of %0d macros pass", clean_macros, MACROS));

    finish();
  end

endmodule
