module scan_shift_tb;

  localparam realtime PERIOD = 40.0;
  localparam realtime INPUT_DELAY = 16.0;
  localparam realtime STROBE_TIME = PERIOD - 16.0;
  localparam realtime CLOCK_KNOWN = 10.0;
  localparam int CHAINS = 8;
  localparam int WALK_STEPS = 16;
  localparam int MARGIN = 64;
  localparam int REPORTS = 5;

  logic clk = 1'bx;
  logic tck = 1'bx;
  logic spi_clk = 1'bx;
  logic [31:0] link = 'x;

  wire       fe_clk;
  wire       dclk;
  wire [7:0] dout;
  wire       miso;
  wire       tdo;

  // rst_ni and spi_cs_ni stay asserted to show that test mode holds both resets inactive;
  // the TAP stays in reset, which keeps the boundary-scan cells off the output pads
  cic_chip dut (
    .clk_i      (clk),
    .rst_ni     (1'b0),
    .trig_i     (1'b0),
    .link_i     (link),
    .fe_clk_o   (fe_clk),
    .dout_o     (dout),
    .dclk_o     (dclk),
    .spi_sclk_i (spi_clk),
    .spi_cs_ni  (1'b1),
    .spi_mosi_i (1'b0),
    .spi_miso_o (miso),
    .tck_i      (tck),
    .tms_i      (1'b1),
    .tdi_i      (1'b0),
    .trst_ni    (1'b0),
    .tdo_o      (tdo),
    .scan_en_i  (1'b1),
    .test_mode_i(1'b1)
  );

  // scan clock
  // The clock pads stay unknown until every other input has settled through
  // the pads and the buffer trees. A register's clock pin then leaves the
  // unknown state after its data, enable and reset pins, so the start-up of the
  // four-state netlist puts no edge inside a setup or hold window.
  initial begin
    #(CLOCK_KNOWN);
    clk = 1'b0;
    tck = 1'b0;
    spi_clk = 1'b0;
  end

  always begin
    #(PERIOD / 2.0);
    clk = 1'b1;
    #(PERIOD / 2.0);
    clk = 1'b0;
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

  // chains from the stitch report
  // A lockup latch from a rising to a falling edge starts a falling-edge group.
  // Its first flop takes the bit at the falling edge after the launch, and the
  // rising flop behind the group takes its last bit half a cycle later, so the
  // group shifts in one cycle fewer than it has flops.
  int lengths [CHAINS];
  int latches [CHAINS];
  int falling_groups [CHAINS];
  int delays [CHAINS];
  bit listed [CHAINS];

  function automatic bit read_report(string path);
    int file;
    string line;
    string word;
    string name;
    string first;
    string last;
    string from_root;
    string from_edge;
    string to_root;
    string to_edge;
    int chain;
    int flops;
    int count;
    int chain_count = -1;
    int total_latches = -1;
    int latch_lines = 0;
    int listed_latches = 0;
    bit ok = 1'b1;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("cannot read the stitch report %s", path);
      return 1'b0;
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%s", word) != 1)
        continue;
      if (word == "chain") begin
        if ($sscanf(line, "chain %d flops %d lockups %d first %s last %s", chain, flops, count, first, last) != 5
            || chain < 0 || chain >= CHAINS || listed[chain] || flops <= 0) begin
          $display("stitch report: bad chain line: %s", line);
          ok = 1'b0;
          continue;
        end
        listed[chain] = 1'b1;
        lengths[chain] = flops;
        latches[chain] = count;
        listed_latches += count;
      end else if (word == "lockup") begin
        if ($sscanf(line, "lockup %s chain %d from %s %s to %s %s", name, chain, from_root, from_edge, to_root, to_edge) != 6
            || chain < 0 || chain >= CHAINS) begin
          $display("stitch report: bad lockup line: %s", line);
          ok = 1'b0;
          continue;
        end
        latch_lines++;
        if (from_edge == "rise" && to_edge == "fall")
          falling_groups[chain]++;
      end else if (word == "chains") begin
        void'($sscanf(line, "chains %d", chain_count));
      end else if (word == "lockups") begin
        void'($sscanf(line, "lockups %d", total_latches));
      end
    end
    $fclose(file);

    if (chain_count != CHAINS) begin
      $display("stitch report: %0d chains, expected %0d", chain_count, CHAINS);
      ok = 1'b0;
    end
    for (int index = 0; index < CHAINS; index++) begin
      if (!listed[index]) begin
        $display("stitch report: chain %0d missing", index);
        ok = 1'b0;
      end
    end
    if (total_latches != latch_lines || listed_latches != latch_lines) begin
      $display("stitch report: %0d lockup lines, %0d counted by chain, %0d in total", latch_lines, listed_latches,
               total_latches);
      ok = 1'b0;
    end
    return ok;
  endfunction

  // patterns
  // a walking one and a walking zero with gaps that differ by chain, then random bits
  bit sent [CHAINS][$];
  int cycles;

  function automatic void make_patterns();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      longest = lengths[chain] + delays[chain] > longest ? lengths[chain] + delays[chain] : longest;
    cycles = longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int value = 1; value >= 0; value--) begin
        for (int gap = chain + 1; gap <= chain + WALK_STEPS; gap++) begin
          sent[chain].push_back(value);
          repeat (gap)
            sent[chain].push_back(!value);
        end
      end
      while (sent[chain].size() < cycles)
        sent[chain].push_back($urandom_range(1, 0));
    end
  endfunction

  // checks by chain
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknown_after [CHAINS];
  int known_before [CHAINS];

  function automatic void check_cycle(int cycle);
    logic value;
    bit expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value = dout[chain];
      if (cycle < delays[chain]) begin
        if (!$isunknown(value))
          known_before[chain]++;
        continue;
      end
      expected = sent[chain][cycle - delays[chain]];
      compared[chain]++;
      if ($isunknown(value)) begin
        unknown_after[chain]++;
        if (unknown_after[chain] <= REPORTS)
          $display("%0.1f ns: chain %0d cycle %0d unknown, expected bit %0d (%0d)", $realtime, chain, cycle,
                   cycle - delays[chain], expected);
      end else if (value !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= REPORTS)
          $display("%0.1f ns: chain %0d cycle %0d gave %0d, expected bit %0d (%0d)", $realtime, chain, cycle, value,
                   cycle - delays[chain], expected);
      end
    end
  endfunction

  // shift
  // every chain takes its bit after each rising edge, at the tester's latest
  // input time, and every output is strobed 16 ns before the next rising edge
  string report_path;
  bit report_ok;

  initial begin
    if (!$value$plusargs("stitch_report=%s", report_path))
      report_path = "";
    report_ok = report_path != "" && read_report(report_path);
    result(report_ok, $sformatf("stitch report %s read", report_path));

    if (report_ok) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        delays[chain] = lengths[chain] - falling_groups[chain];
        $display("chain %0d: length %0d, lockup latches %0d, falling-edge groups %0d, delay %0d cycles", chain,
                 lengths[chain], latches[chain], falling_groups[chain], delays[chain]);
      end
      make_patterns();
      $display("shifting %0d cycles of %0.1f ns", cycles, PERIOD);

      @(posedge clk);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        #(INPUT_DELAY);
        for (int chain = 0; chain < CHAINS; chain++) begin
          link[4 * chain] = sent[chain][cycle];
          for (int line = 1; line < 4; line++)
            link[4 * chain + line] = $urandom_range(1, 0);
        end
        #(STROBE_TIME - INPUT_DELAY);
        check_cycle(cycle);
        @(posedge clk);
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        result(known_before[chain] == 0,
               $sformatf("chain %0d unknown for the %0d cycles before its first bit returns%s", chain, delays[chain],
                         known_before[chain] == 0 ? "" : $sformatf(", known at %0d", known_before[chain])));
        result(compared[chain] >= lengths[chain] + MARGIN && mismatches[chain] == 0 && unknown_after[chain] == 0,
               $sformatf("chain %0d returns %0d bits exactly, %0d cycles after they are sent%s", chain, compared[chain],
                         delays[chain], mismatches[chain] + unknown_after[chain] == 0 ? ""
                           : $sformatf(", %0d differ, %0d unknown", mismatches[chain], unknown_after[chain])));
        result(unknown_after[chain] == 0,
               $sformatf("chain %0d passes no unknown once flushed%s", chain,
                         unknown_after[chain] == 0 ? "" : $sformatf(", %0d unknown", unknown_after[chain])));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
