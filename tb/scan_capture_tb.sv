module scan_capture_tb;

  localparam realtime PERIOD = 40.0;
  localparam realtime INPUT_DELAY = 16.0;
  localparam realtime STROBE_TIME = PERIOD - 16.0;
  localparam realtime CLOCK_KNOWN = 10.0;
  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int REPORTS = 5;

  logic clk = 1'bx;
  logic tck = 1'bx;
  logic spi_clk = 1'bx;
  logic scan_en = 1'b1;
  logic trig = 1'b0;
  logic spi_mosi = 1'b0;
  logic [31:0] link = 'x;

  wire       fe_clk;
  wire       dclk;
  wire [7:0] dout;
  wire       miso;
  wire       tdo;

  // test mode holds both core resets inactive, and the TAP stays in reset as in the shift run
  cic_chip dut (
    .clk_i      (clk),
    .rst_ni     (1'b1),
    .trig_i     (trig),
    .link_i     (link),
    .fe_clk_o   (fe_clk),
    .dout_o     (dout),
    .dclk_o     (dclk),
    .spi_sclk_i (spi_clk),
    .spi_cs_ni  (1'b1),
    .spi_mosi_i (spi_mosi),
    .spi_miso_o (miso),
    .tck_i      (tck),
    .tms_i      (1'b1),
    .tdi_i      (1'b0),
    .trst_ni    (1'b0),
    .tdo_o      (tdo),
    .scan_en_i  (scan_en),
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
  // A rising-to-falling lockup latch starts a falling-edge group, which shifts
  // in one cycle fewer than it has flops (see the scan shift testbench).
  int lengths [CHAINS];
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
      end else if (word == "lockup") begin
        if ($sscanf(line, "lockup %s chain %d from %s %s to %s %s", name, chain, from_root, from_edge, to_root, to_edge) != 6
            || chain < 0 || chain >= CHAINS) begin
          $display("stitch report: bad lockup line: %s", line);
          ok = 1'b0;
          continue;
        end
        if (from_edge == "rise" && to_edge == "fall")
          falling_groups[chain]++;
      end else if (word == "chains") begin
        void'($sscanf(line, "chains %d", chain_count));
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
    return ok;
  endfunction

  // seeded pattern
  // An xorshift generator of the testbench's own gives every input, so runs on
  // two netlists see the same bits whatever order the simulator starts processes in.
  int pattern_seed;
  int unsigned state = 32'd1;

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[31];
  endfunction

  // one cycle of inputs, chain c's bit on link_i[4c] and the other pins from the pattern
  function automatic void drive(bit bits [CHAINS]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      link[4 * chain] = bits[chain];
      for (int line = 1; line < 4; line++)
        link[4 * chain + line] = next_bit();
    end
    trig = next_bit();
    spi_mosi = next_bit();
  endfunction

  // pattern, capture and response by chain
  // Position u of a response is the strobe u cycles after the capture edge. A
  // run without capture would show the bit that entered at absolute cycle
  // load_cycles + 1 + u - delay there.
  int load_cycles;
  int unload_cycles;
  bit sent [CHAINS][$];
  string response [CHAINS];

  function automatic byte bit_char(logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : "x";
  endfunction

  task automatic cycle(bit bits [CHAINS], bit capture);
    @(posedge clk);
    #(INPUT_DELAY);
    scan_en = !capture;
    drive(bits);
    for (int chain = 0; chain < CHAINS; chain++)
      sent[chain].push_back(bits[chain]);
    #(STROBE_TIME - INPUT_DELAY);
  endtask

  // checks
  function automatic void check_shift();
    int mismatches;
    byte expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int position = delays[chain]; position < unload_cycles; position++) begin
        expected = sent[chain][load_cycles + 1 + position - delays[chain]] ? "1" : "0";
        if (response[chain][position] != expected) begin
          mismatches++;
          if (mismatches <= REPORTS)
            $display("chain %0d unload cycle %0d gave %s, expected %s", chain, position,
                     string'(response[chain][position]), string'(expected));
        end
      end
      result(mismatches == 0,
             $sformatf("chain %0d shifts %0d new bits through after the capture%s", chain,
                       unload_cycles - delays[chain], mismatches == 0 ? "" : $sformatf(", %0d differ", mismatches)));
    end
  endfunction

  function automatic void check_capture();
    int changed;
    int unknown;
    byte loaded;
    for (int chain = 0; chain < CHAINS; chain++) begin
      changed = 0;
      unknown = 0;
      for (int position = 0; position < delays[chain]; position++) begin
        loaded = sent[chain][load_cycles + 1 + position - delays[chain]] ? "1" : "0";
        if (response[chain][position] == "x")
          unknown++;
        else if (response[chain][position] != loaded)
          changed++;
      end
      $display("chain %0d: %0d captured bits, %0d known, %0d unknown, %0d changed by the capture", chain,
               delays[chain], delays[chain] - unknown, unknown, changed);
      $display("FIGURE capture_known_%0d %0d", chain, delays[chain] - unknown);
      result(changed > 0, $sformatf("chain %0d holds %0d known bits that the capture changed", chain, changed));
    end
  endfunction

  function automatic bit write_response(string path);
    int file;
    file = $fopen(path, "w");
    if (file == 0) begin
      $display("cannot write the response %s", path);
      return 1'b0;
    end
    $fdisplay(file, "seed %0d cycles %0d", pattern_seed, load_cycles);
    for (int chain = 0; chain < CHAINS; chain++)
      $fdisplay(file, "chain %0d %s", chain, response[chain].substr(0, delays[chain] - 1));
    $fclose(file);
    return 1'b1;
  endfunction

  // the reference must come from the same seed, load and chains
  function automatic void compare_response(string path);
    int file;
    int seed;
    int cycles;
    int chain;
    string bits;
    string header;
    bit seen [CHAINS];
    int mismatches;
    int shown;

    file = $fopen(path, "r");
    if (file == 0) begin
      result(0, $sformatf("reference response %s read", path));
      return;
    end
    void'($fgets(header, file));
    if ($sscanf(header, "seed %d cycles %d", seed, cycles) != 2 || seed != pattern_seed || cycles != load_cycles) begin
      result(0, $sformatf("reference response %s has seed and load %s, expected seed %0d cycles %0d", path, header,
                          pattern_seed, load_cycles));
      $fclose(file);
      return;
    end
    while ($fscanf(file, "chain %d %s\n", chain, bits) == 2) begin
      if (chain < 0 || chain >= CHAINS || seen[chain])
        break;
      seen[chain] = 1'b1;
      mismatches = 0;
      shown = 0;
      if (bits.len() != delays[chain]) begin
        result(0, $sformatf("chain %0d: reference has %0d bits, this run %0d", chain, bits.len(), delays[chain]));
        continue;
      end
      for (int position = 0; position < delays[chain]; position++) begin
        if (bits[position] != response[chain][position]) begin
          mismatches++;
          if (shown++ < REPORTS)
            $display("chain %0d position %0d gave %s, reference %s", chain, position,
                     string'(response[chain][position]), string'(bits[position]));
        end
      end
      result(mismatches == 0, $sformatf("chain %0d response equals the reference in all %0d bits%s", chain,
                                        delays[chain], mismatches == 0 ? "" : $sformatf(", %0d differ", mismatches)));
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++)
      if (!seen[index])
        result(0, $sformatf("chain %0d missing from the reference %s", index, path));
  endfunction

  // load, capture, unload
  string report_path;
  string response_path;
  string reference_path;
  bit report_ok;
  bit bits [CHAINS];

  initial begin
    if (!$value$plusargs("stitch_report=%s", report_path))
      report_path = "";
    if (!$value$plusargs("response=%s", response_path))
      response_path = "";
    if (!$value$plusargs("reference=%s", reference_path))
      reference_path = "";
    if (!$value$plusargs("pattern_seed=%d", pattern_seed))
      pattern_seed = 1;
    state = pattern_seed == 0 ? 32'd1 : pattern_seed;
    report_ok = report_path != "" && read_report(report_path);
    result(report_ok, $sformatf("stitch report %s read", report_path));

    if (report_ok) begin
      load_cycles = 0;
      unload_cycles = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        delays[chain] = lengths[chain] - falling_groups[chain];
        load_cycles = delays[chain] > load_cycles ? delays[chain] : load_cycles;
      end
      unload_cycles = load_cycles + MARGIN;
      $display("pattern seed %0d: load %0d cycles, capture 1, unload %0d, of %0.1f ns", pattern_seed, load_cycles,
               unload_cycles, PERIOD);

      repeat (load_cycles) begin
        foreach (bits[chain])
          bits[chain] = next_bit();
        cycle(bits, 1'b0);
      end

      foreach (bits[chain])
        bits[chain] = next_bit();
      cycle(bits, 1'b1);

      for (int position = 0; position < unload_cycles; position++) begin
        foreach (bits[chain])
          bits[chain] = next_bit();
        cycle(bits, 1'b0);
        for (int chain = 0; chain < CHAINS; chain++)
          response[chain] = {response[chain], string'(bit_char(dout[chain]))};
      end

      check_shift();
      check_capture();
      if (response_path != "")
        result(write_response(response_path), $sformatf("response written to %s", response_path));
      if (reference_path != "")
        compare_response(reference_path);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("scan capture failed");
    end
    $finish;
  end

endmodule
