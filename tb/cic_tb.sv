module cic_tb;
  import tb_pkg::*;

  localparam int ID = 'h00;
  localparam int SCRATCH = 'h01;
  localparam int STATUS = 'h02;
  localparam int TRIGGER_COUNT = 'h03;
  localparam int OVERFLOW_COUNT = 'h04;
  localparam int TRUNC_COUNT = 'h05;
  localparam int DROPPED_COUNT = 'h06;
  localparam int ERROR_COUNT = 'h07;
  localparam int LOST_COUNT = 'h08;
  localparam int FE_DELAY = 'h10;

  localparam logic [3:0] EXTEST = 4'b0000;
  localparam logic [3:0] SAMPLE = 4'b0001;
  localparam logic [3:0] BIST_START = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] BIST_SELECT = 4'b1010;
  localparam logic [3:0] BIST_RESULT = 4'b1011;
  localparam logic [3:0] BYPASS = 4'b1111;

  // boundary-scan cells
  localparam int CELL_TRIG = 32;
  localparam int CELL_RESET = 33;
  localparam int FIRST_OUTPUT_CELL = 40;
  localparam int CELL_DCLK = 48;
  localparam int CELL_FE_CLK = 49;

  realtime period = 8.333;
  realtime clk_high = 4.166;
  realtime reset_length;
  realtime short_reset_length;
  realtime power_up_length;
  string test_name = "";
  int seed = 1;

  logic clk = 1'b0;
  logic mclk = 1'b0;
  int phase = 0;
  longint machine_count = 0;

  logic rst_n = 1'b1;
  logic trst_n = 1'b1;

  // Both resets fall just after time zero, so that flops with an asynchronous reset see an edge. Test
  // mode holds the internal resets inactive until then, so they fall from a known level too, because a
  // simulator acts on an asynchronous reset only at its edge.
  logic scan_en = 1'b0;
  logic test_mode = 1'b1;

  initial begin
    #(0.5);
    rst_n = 1'b0;
    trst_n = 1'b0;
    test_mode = 1'b0;
  end

  // trigger seen by the chip alone
  logic stray_trigger = 1'b0;

  wire        trig;
  wire        trig_pad;
  wire [31:0] link;
  wire        fe_clk;
  wire [7:0]  dout;
  wire        dclk;
  wire        sclk;
  wire        cs_n;
  wire        mosi;
  wire        miso;
  wire        tck;
  wire        tms;
  wire        tdi;
  wire        tdo;
  wire [50:0] pads;

  assign trig_pad = trig | stray_trigger;
  assign pads = {miso, fe_clk, dclk, dout, test_mode, scan_en, mosi, cs_n, sclk, clk, rst_n, trig_pad, link};

  cic_chip dut (
    .clk_i      (clk),
    .rst_ni     (rst_n),
    .trig_i     (trig_pad),
    .link_i     (link),
    .fe_clk_o   (fe_clk),
    .dout_o     (dout),
    .dclk_o     (dclk),
    .spi_sclk_i (sclk),
    .spi_cs_ni  (cs_n),
    .spi_mosi_i (mosi),
    .spi_miso_o (miso),
    .tck_i      (tck),
    .tms_i      (tms),
    .tdi_i      (tdi),
    .trst_ni    (trst_n),
    .tdo_o      (tdo),
    .scan_en_i  (scan_en),
    .test_mode_i(test_mode)
  );

  tb_frontend u_frontend (
    .mclk  (mclk),
    .fe_clk(fe_clk),
    .rst_n (rst_n),
    .trig  (trig),
    .link  (link)
  );

  tb_receiver u_receiver (
    .dclk (dclk),
    .dout (dout),
    .rst_n(rst_n)
  );

  tb_clock_monitor u_monitor (
    .clk   (clk),
    .mclk  (mclk),
    .fe_clk(fe_clk),
    .dclk  (dclk),
    .rst_n (rst_n),
    .dout  (dout)
  );

  tb_spi_host u_spi (
    .sclk (sclk),
    .cs_n (cs_n),
    .mosi (mosi),
    .miso (miso),
    .rst_n(rst_n)
  );

  tb_tap_host u_tap (
    .tck (tck),
    .tms (tms),
    .tdi (tdi),
    .tdo (tdo),
    .clk         (clk),
    .mclk        (mclk),
    .machine_edge(machine_count),
    .pads        (pads)
  );

  tb_bist_faults u_faults ();

  // machine clock
  // the count moves before the edge, so a process woken by the edge reads its number
  always @(posedge clk) begin
    phase = phase == 2 ? 0 : phase + 1;
    if (phase == 0) begin
      machine_count++;
      mclk = 1'b1;
    end
  end

  always @(negedge clk)
    if (phase == 1)
      mclk = 1'b0;

  // trig_i at the pad against the interface window after a machine clock edge
  realtime machine_time = 0.0;
  realtime trigger_earliest = 1.0e9;
  realtime trigger_latest = -1.0;
  int trigger_changes = 0;

  always @(posedge mclk)
    machine_time = $realtime;

  // the pad settles at time zero, before the first machine clock edge
  always @(trig_pad) if (machine_count > 0) begin
    realtime offset;
    offset = $realtime - machine_time;
    trigger_changes++;
    if (offset < trigger_earliest)
      trigger_earliest = offset;
    if (offset > trigger_latest)
      trigger_latest = offset;
    if (offset < 2.0 || offset > 13.0)
      fail($sformatf("trig_i changed %0.3f ns after a machine clock edge, outside 2 to 13 ns", offset));
  end

  // the first rising edge comes after the resets fall, so no edge samples the random start state
  task automatic clock_generator();
    #(1.0);
    forever begin
      clk = 1'b1;
      #(clk_high);
      clk = 1'b0;
      #(period - clk_high);
    end
  endtask

  // run state since the last rst_ni
  longint link_zero = 0;
  int events_since_reset = 0;
  int triggers_since_reset = 0;
  int tags = 0;
  bit bist_ran = 0;
  realtime reset_low = 0.0;
  realtime reset_start = 0.0;

  task automatic wait_cycles(int count);
    #(count * period);
  endtask

  task automatic wait_link(longint edge_number);
    while (machine_count < edge_number)
      @(posedge mclk);
  endtask

  task automatic assert_reset();
    rst_n = 1'b0;
    reset_start = $realtime;
    if (u_receiver.expected.size() > 0)
      note($sformatf("%0d expected events dropped by rst_ni", u_receiver.expected.size()));
    u_receiver.expected.delete();
  endtask

  // release 2 ns before a machine edge
  task automatic release_reset();
    @(posedge mclk);
    #(3.0 * period - 2.0);
    rst_n = 1'b1;
    reset_low += $realtime - reset_start;
    link_zero = u_frontend.machine_edge + 2;
    u_monitor.aligned = 1;
    u_receiver.enabled = 1;
    u_receiver.clear_counts();
    events_since_reset = 0;
    triggers_since_reset = 0;
    bist_ran = 0;
    for (int c = 0; c < 8; c++)
      u_frontend.delay[c] = 8;
  endtask

  task automatic chip_reset();
    assert_reset();
    #(reset_length);
    release_reset();
  endtask

  task automatic power_up();
    fork
      begin
        #(100.0);
        trst_n = 1'b1;
        u_tap.in_reset = 1;
      end
      begin
        wait_cycles(12);
        u_monitor.enabled = 1;
      end
    join_none
    #(power_up_length - $realtime);
    release_reset();
    wait_cycles(24);
  endtask

  // first cycle after the release edge
  task automatic first_cycle_pause();
    #(2.0 + random_ns(0.3, period - 0.3));
  endtask

  task automatic set_delay(int chip, int value);
    u_spi.write(FE_DELAY + chip, 16'(value));
    u_frontend.delay[chip] = value;
  endtask

  longint case_origin;
  int case_first_tag;

  task automatic play_case(int slot);
    for (int c = 0; c < 8; c++)
      set_delay(c, case_delay[slot][c]);
    case_origin = u_frontend.machine_edge + 6;
    case_first_tag = tags;
    u_receiver.expect_case(slot, events_since_reset, tags);
    for (int n = 0; n < case_triggers[slot]; n++)
      u_frontend.add_trigger(case_origin + case_trigger(slot, n), frame_base(slot, n, 0), tags + n);
    events_since_reset += case_triggers[slot];
    triggers_since_reset += case_triggers[slot];
    tags += case_triggers[slot];
  endtask

  // single trigger, empty frames for a negative index
  task automatic single_trigger(longint edge_number, int slot, int trigger);
    u_frontend.add_trigger(edge_number, trigger < 0 ? -1 : frame_base(slot, trigger, 0), tags);
    tags++;
    events_since_reset++;
    triggers_since_reset++;
  endtask

  function automatic realtime case_span(int slot);
    return (case_trigger(slot, case_triggers[slot] - 1) + 2000.0) * 3.0 * period
           + (case_words[slot] * 12.0 + case_triggers[slot] * 4000.0) * period;
  endfunction

  task automatic wait_drained(realtime limit);
    realtime start;
    start = $realtime;
    while (u_receiver.expected.size() > 0 || !u_frontend.idle()) begin
      wait_cycles(200);
      if ($realtime - start > limit) begin
        if (u_receiver.expected.size() > 0)
          fail($sformatf("%0d expected events not received, next is event %0d", u_receiver.expected.size(),
                         u_receiver.expected[0].number));
        else
          fail("front ends still busy");
        u_receiver.expected.delete();
        break;
      end
    end
    wait_cycles(2000);
    if (u_receiver.in_event)
      fail("output stream stopped inside an event");
  endtask

  // counters against the output stream
  task automatic check_counters();
    logic [15:0] status;
    logic [15:0] accepted;
    logic [15:0] overflows;
    logic [15:0] truncated;
    logic [15:0] dropped;
    logic [15:0] refused;
    logic [15:0] lost;
    logic [15:0] expected_dropped;
    u_spi.read(STATUS, status);
    u_spi.read(TRIGGER_COUNT, accepted);
    u_spi.read(OVERFLOW_COUNT, overflows);
    u_spi.read(TRUNC_COUNT, truncated);
    u_spi.read(DROPPED_COUNT, dropped);
    u_spi.read(ERROR_COUNT, refused);
    u_spi.read(LOST_COUNT, lost);
    note($sformatf("counters: status %04h, triggers %0d, overflow %0d, truncated %0d, dropped %0d, refused %0d, lost %0d",
                   status, accepted, overflows, truncated, dropped, refused, lost));
    if (16'(accepted + refused) != 16'(triggers_since_reset))
      fail($sformatf("TRIGGER_COUNT %0d and ERROR_COUNT %0d do not add up to the %0d triggers sent",
                     accepted, refused, triggers_since_reset));
    if (overflows != 16'(u_receiver.overflow_events))
      fail($sformatf("OVERFLOW_COUNT is %0d, %0d overflow events were sent", overflows, u_receiver.overflow_events));
    if (truncated != 16'(u_receiver.truncated_events))
      fail($sformatf("TRUNC_COUNT is %0d, %0d truncated events were sent", truncated, u_receiver.truncated_events));
    expected_dropped = u_receiver.dropped > 65535 ? 16'hFFFF : 16'(u_receiver.dropped);
    if (!u_receiver.dropped_saturated && dropped != expected_dropped)
      fail($sformatf("DROPPED_COUNT is %0d, trailers report %0d", dropped, u_receiver.dropped));
    if (lost != 16'(accepted - 16'(u_receiver.events)))
      fail($sformatf("LOST_COUNT is %0d, %0d triggers accepted and %0d events sent", lost, accepted,
                     u_receiver.events));
    if (status[0] != (refused != 0) || status[1] != (lost != 0))
      fail($sformatf("STATUS %04h disagrees with ERROR_COUNT %0d and LOST_COUNT %0d", status, refused, lost));
    if (status[4:2] != (bist_ran ? 3'b010 : 3'b000))
      fail($sformatf("STATUS %04h shows BIST bits %b", status, status[4:2]));
  endtask

  task automatic check_reset_values(bit skip_scratch);
    u_spi.check(ID, 16'hC1C0, "reset value");
    if (!skip_scratch)
      u_spi.check(SCRATCH, 16'h0000, "reset value");
    for (int address = STATUS; address <= LOST_COUNT; address++)
      u_spi.check(address, address == TRIGGER_COUNT ? 16'(triggers_since_reset) : 16'h0000, "reset value");
    for (int c = 0; c < 8; c++)
      u_spi.check(FE_DELAY + c, 16'h0008, "reset value");
  endtask

  // an SPI frame in the first cycle after reset is either taken whole or ignored
  task automatic first_cycle_write(logic [15:0] value);
    logic [15:0] data;
    first_cycle_pause();
    u_spi.write(SCRATCH, value);
    u_spi.read(SCRATCH, data);
    if (data != value && data != 0)
      fail($sformatf("SCRATCH is %04h after a write of %04h in the first cycle after reset", data, value));
    else
      note($sformatf("write in the first cycle after reset was %0s", data == value ? "taken" : "ignored"));
  endtask

  // BIST through the TAP, timed from the pads
  realtime bist_request;
  realtime bist_done_capture;
  realtime bist_last_running;

  task automatic run_bist(realtime limit);
    logic [255:0] data_out;
    logic [2:0] status;
    bit busy_seen;
    real cycles;
    realtime quiet_start;
    realtime quiet_stop;
    realtime window_start;
    realtime window_end;

    u_tap.instruction(BIST_START);
    u_tap.dr_scan(1, 256'd1, data_out);
    bist_request = u_tap.update_time;
    note("BIST requested");
    u_tap.instruction(BIST_STATUS);
    busy_seen = 0;
    bist_last_running = bist_request;
    forever begin
      u_tap.read_status(status);
      if (status[1]) begin
        bist_done_capture = u_tap.capture_time;
        break;
      end
      if (status[0])
        busy_seen = 1;
      bist_last_running = u_tap.capture_time;
      if ($realtime - bist_request > limit) begin
        fail("BIST did not finish");
        return;
      end
    end
    bist_ran = 1;
    if (status != 3'b010)
      fail($sformatf("BIST_STATUS is %b at the end of the run, expected done alone", status));
    if (!busy_seen)
      fail("BIST_STATUS never showed busy during the run");

    // the run lies in the longest quiet stretch between the request and the poll that saw done;
    // events queued during the run may go out before done reaches the TCK domain
    u_receiver.longest_quiet(bist_request, bist_done_capture, quiet_start, quiet_stop);
    cycles = (quiet_stop - quiet_start) / period;
    note($sformatf("BIST ran in a quiet stretch of %0.0f clk_i cycles", cycles));
    if (cycles >= 6000.0)
      fail($sformatf("BIST took up to %0.0f cycles, limit 6000", cycles));
    if (cycles < 5120.0)
      fail($sformatf("output was quiet for only %0.0f cycles during the BIST run", cycles));

    // power window with all 11 macros under test
    // Both sequencers start together inside the quiet stretch. The 512-word test takes at least
    // 5,120 cycles and the 256-word test at least 2,560, so this window lies inside the 256-word
    // test wherever the run falls in the stretch.
    if (test_name == "bist") begin
      window_start = quiet_stop - 5120.0 * period;
      window_end = quiet_start + 2560.0 * period;
      if (window_end <= window_start)
        fail("BIST run too long to bound a window with every macro under test");
      $display("FIGURE bist_start_ns %0d", longint'($ceil(window_start)));
      $display("FIGURE bist_end_ns %0d", longint'($floor(window_end)));
    end

    for (int macro = 0; macro < 11; macro++) begin
      u_tap.instruction(BIST_SELECT);
      u_tap.dr_scan(4, 256'(macro), data_out);
      u_tap.instruction(BIST_RESULT);
      u_tap.dr_scan(78, 256'd0, data_out);
      if (data_out[77])
        fail($sformatf("BIST macro %0d failed: address %0d, element %0d, operation %0d, bits %h", macro,
                       data_out[76:68], data_out[67:65], data_out[64], data_out[63:0]));
    end
  endtask

  // boundary scan
  bit cell_seen_zero [51];
  bit cell_seen_one [51];

  // the chain shifts cell 50 out first and takes cell 0 in last
  function automatic logic [255:0] chain_order(logic [50:0] cells);
    logic [255:0] bits;
    bits = '0;
    for (int i = 0; i < 51; i++)
      bits[i] = cells[50 - i];
    return bits;
  endfunction

  function automatic void compare_capture(logic [255:0] shifted, int cells, string context_text);
    logic [50:0] captured;
    for (int i = 0; i < 51; i++)
      captured[i] = shifted[50 - i];
    for (int i = 0; i < cells; i++) begin
      if (captured[i] !== u_tap.snapshot[i])
        fail($sformatf("%s: boundary-scan cell %0d captured %b, pad was %b", context_text, i, captured[i],
                       u_tap.snapshot[i]));
      if (u_tap.snapshot[i])
        cell_seen_one[i] = 1;
      else
        cell_seen_zero[i] = 1;
    end
  endfunction

  task automatic sample(string context_text);
    logic [255:0] data_out;
    u_tap.dr_scan(51, 256'd0, data_out);
    compare_capture(data_out, 51, context_text);
  endtask

  function automatic logic [50:0] extest_pattern();
    logic [50:0] pattern;
    pattern = '0;
    pattern[50:FIRST_OUTPUT_CELL] = 11'(random_word());
    return pattern;
  endfunction

  task automatic check_driven(logic [50:0] pattern, string context_text);
    if (pads[50:FIRST_OUTPUT_CELL] !== pattern[50:FIRST_OUTPUT_CELL])
      fail($sformatf("%s: outputs are %b, EXTEST drives %b", context_text, pads[50:FIRST_OUTPUT_CELL],
                     pattern[50:FIRST_OUTPUT_CELL]));
  endtask

  // the switch back to the core may cut a pulse, so timing checks resume a link period later
  task automatic check_released(string context_text);
    int pulses;
    wait_cycles(6);
    u_monitor.restart();
    u_monitor.enabled = 1;
    pulses = u_monitor.fe_pulses;
    wait_cycles(12);
    if (u_monitor.fe_pulses - pulses < 2)
      fail($sformatf("%s: fe_clk_o does not run", context_text));
    if (dout !== 8'h00 || miso !== 1'b0)
      fail($sformatf("%s: dout_o %h and spi_miso_o %b in reset", context_text, dout, miso));
  endtask

  // pauses after a bit in each half of a scan, and after the last bit if asked
  function automatic logic [255:0] random_pauses(int length, bit after_last);
    logic [255:0] pauses;
    pauses = '0;
    pauses[random_range(0, length / 2 - 1)] = 1'b1;
    pauses[random_range(length / 2, length - 2)] = 1'b1;
    pauses[length - 1] = after_last;
    return pauses;
  endfunction

  // rising edges that a pause adds: into Pause, its length, Exit2, and back to Shift unless last
  function automatic int pause_edges(int length, logic [255:0] pauses, int pause_length);
    int edges;
    edges = 0;
    for (int i = 0; i < length; i++)
      if (pauses[i])
        edges += pause_length + 2 + (i < length - 1 ? 1 : 0);
    return edges;
  endfunction

  // EXTEST shift with held outputs
  task automatic extest_shift(logic [50:0] held, logic [50:0] next, logic [255:0] pauses = '0,
                              int pause_length = 0);
    logic [255:0] data_out;
    int edges;
    // 56 rising edges from Run-Test/Idle back to it without pauses, the update after the last but one
    edges = 56 + pause_edges(51, pauses, pause_length);
    fork
      begin
        u_tap.align = 1;
        u_tap.dr_scan_paused(51, chain_order(next), pauses, pause_length, data_out);
        u_tap.align = 0;
      end
      begin
        for (int edge_count = 1; edge_count <= edges; edge_count++) begin
          @(posedge tck);
          if (edge_count < edges)
            check_driven(held, pauses == 0 ? "EXTEST shift" : "EXTEST shift through Pause-DR");
        end
      end
    join
    compare_capture(data_out, FIRST_OUTPUT_CELL, "EXTEST capture");
    check_driven(next, "EXTEST update");
  endtask

  // an instruction takes effect at Update-IR, so EXTEST holds the outputs through Pause-IR
  task automatic extest_leave_paused(logic [50:0] held);
    logic [3:0] captured;
    int pause_length;
    int edges;
    pause_length = random_range(1, 4);
    // 10 rising edges from Run-Test/Idle back to it without the pause, the update after the last but one
    edges = 10 + pause_edges(4, 256'b1000, pause_length);
    fork
      u_tap.ir_scan_paused(BYPASS, 4'b1000, pause_length, captured);
      for (int edge_count = 1; edge_count < edges; edge_count++) begin
        @(posedge tck);
        check_driven(held, "EXTEST through Pause-IR");
      end
    join
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %b in a scan through Pause-IR, expected 0001", captured));
  endtask

  // scans through Pause-IR and Pause-DR
  task automatic test_pauses();
    logic [255:0] data_in;
    logic [255:0] data_out;
    logic [3:0] captured;
    logic [31:0] marker;

    u_tap.ir_scan_paused(BYPASS, 4'b0010, random_range(0, 3), captured);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %b in a scan through Pause-IR, expected 0001", captured));
    data_in = {192'd0, random_word(), random_word()};
    u_tap.dr_scan_paused(65, data_in, random_pauses(65, 1), random_range(0, 3), data_out);
    if (data_out[0] !== 1'b0 || data_out[64:1] !== data_in[63:0])
      fail($sformatf("BYPASS scan through Pause-DR: sent %h, got %h", data_in[63:0], data_out[64:0]));

    u_tap.ir_scan_paused(SAMPLE, 4'b0101, random_range(0, 3), captured);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %b in a scan through Pause-IR, expected 0001", captured));
    marker = random_word();
    u_tap.dr_scan_paused(160, {224'd0, marker}, random_pauses(160, 0), random_range(0, 3), data_out);
    if (data_out[51 +: 32] !== marker)
      fail($sformatf("SAMPLE/PRELOAD scan through Pause-DR: marker %h came out as %h", marker, data_out[51 +: 32]));
  endtask

  task automatic test_boundary_scan_in_reset();
    logic [255:0] data_out;
    logic [50:0] pattern;
    logic [50:0] next;

    // SAMPLE in reset
    u_frontend.hold_lines = 1;
    u_spi.manual = 1;
    u_tap.align = 1;
    u_tap.instruction(SAMPLE);
    for (int k = 0; k < 8; k++) begin
      u_frontend.held = k % 2 == 0 ? random_word() : ~u_frontend.held;
      u_spi.manual_sclk = k[0];
      u_spi.manual_cs_n = k[1];
      u_spi.manual_mosi = k[2];
      if (k >= 6) begin
        u_monitor.enabled = 0;
        scan_en = k == 6;
        test_mode = k == 7;
      end
      sample("SAMPLE in reset");
      if (test_mode && (u_tap.snapshot[CELL_FE_CLK] !== 1'b0 || u_tap.snapshot[CELL_DCLK] !== 1'b0))
        fail("fe_clk_o or dclk_o is not held low in test mode");
      scan_en = 1'b0;
      test_mode = 1'b0;
    end
    u_tap.align = 0;
    u_spi.manual_sclk = 1'b0;
    u_spi.manual_cs_n = 1'b1;
    u_spi.manual_mosi = 1'b0;
    u_frontend.held = '0;
    check_released("after scan inputs");

    // EXTEST left by an instruction
    pattern = extest_pattern();
    u_tap.dr_scan(51, chain_order(pattern), data_out);
    u_monitor.enabled = 0;
    u_tap.instruction(EXTEST);
    #(10.0);
    check_driven(pattern, "EXTEST after PRELOAD");
    next = extest_pattern();
    extest_shift(pattern, next);
    pattern = next;
    next = extest_pattern();
    extest_shift(pattern, next);
    u_tap.instruction(BYPASS);
    check_released("EXTEST left by BYPASS");

    // PRELOAD and EXTEST through Pause-DR, left through Pause-IR
    u_tap.instruction(SAMPLE);
    pattern = extest_pattern();
    u_tap.dr_scan_paused(51, chain_order(pattern), random_pauses(51, 0), random_range(0, 3), data_out);
    u_monitor.enabled = 0;
    u_tap.instruction(EXTEST);
    #(10.0);
    check_driven(pattern, "EXTEST after a PRELOAD through Pause-DR");
    next = extest_pattern();
    extest_shift(pattern, next, random_pauses(51, 1), random_range(0, 3));
    extest_leave_paused(next);
    check_released("EXTEST left through Pause-IR");

    // EXTEST left by trst_ni
    u_tap.instruction(SAMPLE);
    pattern = extest_pattern();
    u_tap.dr_scan(51, chain_order(pattern), data_out);
    u_monitor.enabled = 0;
    u_tap.instruction(EXTEST);
    #(10.0);
    check_driven(pattern, "second EXTEST");
    trst_n = 1'b0;
    #(100.0);
    trst_n = 1'b1;
    u_tap.in_reset = 1;
    u_tap.check_bypass(BYPASS, 0);
    check_released("EXTEST left by trst_ni");

    u_frontend.hold_lines = 0;
    u_spi.manual = 0;
  endtask

  // runs
  task automatic run_case_test();
    power_up();
    play_case(0);
    wait_drained(case_span(0));
    check_counters();
  endtask

  // Each group of the bank case is a backlog event, a full event and a late event. A word leaves the
  // pads at most 256 words after it enters the output buffer, and the full event has 240 strip words,
  // so its first pixel entry is freed no earlier than 16 words before its header leaves. A late event
  // whose frames end 256 cycles before that header therefore finds the full event's entries in the bank.
  // The bank case must be the last case played.
  task automatic check_bank(int slot);
    int full_tag;
    int late_tag;
    bit found;
    real margin;

    for (int late = 2; late < case_triggers[slot]; late += 3) begin
      full_tag = case_first_tag + late - 1;
      late_tag = case_first_tag + late;
      found = 0;
      foreach (u_receiver.history[i])
        if (!found && u_receiver.history[i].tag == full_tag && u_frontend.last_bit.exists(late_tag)) begin
          found = 1;
          margin = (u_receiver.history[i].header_time - u_frontend.last_bit[late_tag]) / period;
          note($sformatf("bank: frames of event %0d ended %0.0f cycles before the header of event %0d left",
                         u_receiver.history[i].number + 1, margin, u_receiver.history[i].number));
          if (margin < 256.0)
            fail($sformatf("testbench: event %0d came too late to find a full bank", u_receiver.history[i].number + 1));
        end
      if (!found)
        fail($sformatf("testbench: bank timing of case trigger %0d not seen", late));
    end
  endtask

  // test mode: the SPI slave takes clk_i as its clock, and while events go out the forwarded
  // clocks stop
  task automatic check_test_mode();
    logic [15:0] read_back;
    logic [7:0] command;
    logic [7:0] lines_seen;
    int fe_stopped;
    int dclk_stopped;
    realtime give_up;

    u_monitor.enabled = 0;
    u_receiver.enabled = 0;
    // test mode holds the chip select low, so a frame starts at the first clk_i edge in it
    @(negedge clk);
    u_spi.manual = 1;
    u_spi.manual_sclk = 1'b0;
    u_spi.manual_cs_n = 1'b0;
    command = {1'b1, 7'(ID)};
    u_spi.manual_mosi = command[7];
    test_mode = 1'b1;
    read_back = '0;
    for (int edge_index = 1; edge_index <= 32; edge_index++) begin
      @(posedge clk);
      #(0.1);
      if (edge_index > 16)
        read_back[32 - edge_index] = miso;
      @(negedge clk);
      u_spi.manual_mosi = edge_index < 8 ? command[7 - edge_index] : 1'b0;
    end
    @(negedge clk);
    u_spi.manual_cs_n = 1'b1;
    u_spi.manual_mosi = 1'b0;
    if (read_back !== 16'hC1C0)
      fail($sformatf("test mode: SPI read of ID on clk_i gives %04h, expected c1c0", read_back));
    @(negedge clk);
    test_mode = 1'b0;
    u_spi.manual = 0;

    // a pulse of test mode wherever a line is high, until every line has been seen so
    single_trigger(u_frontend.machine_edge + 6, 0, 0);
    single_trigger(u_frontend.machine_edge + 600, 0, 1);
    lines_seen = '0;
    fe_stopped = 0;
    dclk_stopped = 0;
    give_up = $realtime + 80000.0;
    while (lines_seen !== 8'hFF && $realtime < give_up) begin
      @(posedge clk);
      #(1.0);
      if ((dout & ~lines_seen) !== 8'h00) begin
        lines_seen = lines_seen | dout;
        fe_stopped += fe_clk === 1'b1;
        dclk_stopped += dclk === 1'b1;
        test_mode = 1'b1;
        #(1.0);
        // dout_o is left alone: in test mode it carries the chains' ends, tied low in the RTL but
        // live flops in a stitched netlist
        if (fe_clk !== 1'b0 || dclk !== 1'b0)
          fail($sformatf("test mode: fe_clk_o %b and dclk_o %b, expected both low", fe_clk, dclk));
        #(1.0);
        test_mode = 1'b0;
      end
    end
    if (lines_seen !== 8'hFF)
      fail($sformatf("testbench: lines %b never high for the test-mode check", ~lines_seen));
    if (fe_stopped == 0 || dclk_stopped == 0)
      fail("testbench: test mode never came while fe_clk_o or dclk_o was high");

    wait_drained(1.0e5);
    assert_reset();
    #(short_reset_length);
    release_reset();
    wait_cycles(24);
    u_monitor.enabled = 1;
  endtask

  task automatic run_smoke();
    power_up();
    u_spi.check(ID, 16'hC1C0, "smoke");
    u_tap.instruction(BYPASS);
    u_tap.check_bypass(BYPASS, 0);
    play_case(0);
    wait_drained(case_span(0));
    check_counters();
    check_test_mode();
  endtask

  function automatic bit full_hit_event(int index);
    int tag;
    tag = u_receiver.history[index].tag;
    return tag >= case_first_tag && tag < case_first_tag + case_triggers[0] && !u_receiver.history[index].overflow
           && case_full_hit[0][tag - case_first_tag] && u_frontend.last_bit.exists(tag);
  endfunction

  // queueing delay cancels over a span whose end trailers both left an idle output
  task automatic run_workload();
    int best_first;
    int best_count;
    int isolated;
    real latency;

    power_up();
    play_case(0);
    wait_drained(case_span(0));
    check_counters();

    best_first = -1;
    best_count = 0;
    for (int first = 0; first < u_receiver.history.size(); first++) begin
      if (!full_hit_event(first) || !u_receiver.history[first].idle_before)
        continue;
      for (int last = first + 1; last < u_receiver.history.size(); last++) begin
        if (!full_hit_event(last) || u_receiver.history[last].tag != u_receiver.history[last - 1].tag + 1)
          break;
        if (u_frontend.last_bit[u_receiver.history[last].tag]
            > u_receiver.history[first].trailer_time - 2.0 * 640.0 * period)
          break;
        // 640 cycles are 53 1/3 output slots of 12 cycles, so only spans of three events land
        // the trailers on the same slot phase and measure the rate without quantization
        if (u_receiver.history[last].idle_before && (last - first) % 3 == 0 && last - first > best_count) begin
          best_first = first;
          best_count = last - first;
        end
      end
    end
    if (best_count == 0) begin
      fail("workload: no span of stored full-hit events was sent with an idle output at both ends");
      latency = 0.0;
      isolated = 0;
      for (int i = 1; i < u_receiver.history.size(); i++)
        if (full_hit_event(i) && u_receiver.history[i].idle_before
            && u_frontend.last_bit[u_receiver.history[i].tag] > u_receiver.history[i - 1].trailer_time) begin
          latency += (u_receiver.history[i].trailer_time - u_frontend.last_bit[u_receiver.history[i].tag]) / period;
          isolated++;
        end
      if (isolated > 0)
        note($sformatf("workload: %0d full-hit events that found the chip idle took %0.1f cycles from their last frame bit to their trailer",
                       isolated, latency / isolated));
    end else begin
      note($sformatf("workload: events %0d to %0d sent from stored maps", u_receiver.history[best_first].number,
                     u_receiver.history[best_first + best_count].number));
      $display("FIGURE event_cycles %0.1f", (u_receiver.history[best_first + best_count].trailer_time
                                            - u_receiver.history[best_first].trailer_time) / period / best_count);

      // the same span is the power window of sustained readout
      $display("FIGURE workload_start_ns %0d", longint'($ceil(u_receiver.history[best_first].trailer_time)));
      $display("FIGURE workload_end_ns %0d", longint'($floor(u_receiver.history[best_first + best_count].trailer_time)));
    end

    // the activity run must also spend most of its time out of reset
    if (reset_low * 2.0 >= $realtime)
      #(reset_low * 2.0 - $realtime + 1000.0);
  endtask

  task automatic run_two_cases();
    power_up();
    play_case(0);
    wait_drained(case_span(0));
    play_case(1);
    wait_drained(case_span(1));
    check_counters();
  endtask

  task automatic run_bist_test();
    longint request_edge;
    int low;
    int high;
    int window_overflows;
    realtime start;
    realtime margin;

    if (!case_bist[0])
      fail("case bist does not ask for a BIST run");
    power_up();
    play_case(0);

    // request at a random link cycle
    low = case_trigger(0, 0) + 600;
    high = case_trigger(0, case_triggers[0] - 1) - 2400;
    if (high < low)
      high = low;
    request_edge = case_origin + random_range(low, high);
    wait_link(request_edge);
    wait_cycles(random_range(0, 2));
    run_bist(1.0e6);
    wait_drained(case_span(0));

    // events inside the run overflow, the rest are exact
    margin = 8.0 * 3.0 * period;
    window_overflows = 0;
    foreach (u_receiver.history[i]) begin
      int tag;
      tag = u_receiver.history[i].tag;
      if (tag < 0 || !u_frontend.first_bit.exists(tag))
        continue;
      start = u_frontend.first_bit[tag];
      if (start > bist_request + margin && start < bist_last_running) begin
        if (!u_receiver.history[i].overflow)
          fail($sformatf("event %0d started during BIST but was not sent as overflow", u_receiver.history[i].number));
        else
          window_overflows++;
      end else if (u_receiver.history[i].substituted && (start < bist_request || start > bist_done_capture + margin)) begin
        fail($sformatf("event %0d started outside the BIST run but was sent as overflow", u_receiver.history[i].number));
      end
    end
    note($sformatf("%0d overflow events during the BIST run", window_overflows));
    if (window_overflows == 0)
      fail("no event overflowed during the BIST run, so the run was not seen under traffic");
    check_counters();
  endtask

  task automatic run_tap();
    logic [2:0] status;
    int tag;
    realtime trst_time;

    fork
      begin
        wait_cycles(12);
        u_monitor.enabled = 1;
      end
    join_none

    // trst_ni at its minimum, then an access in the first TCK cycle
    #(100.0);
    trst_n = 1'b1;
    u_tap.in_reset = 1;
    u_tap.check_bypass(BYPASS, 0);
    u_tap.instruction(SAMPLE);
    u_tap.reset_by_tms();
    u_tap.check_bypass(BYPASS, 0);
    for (int code = 2; code < 8; code++)
      u_tap.check_bypass(4'(code), 1);
    for (int code = 12; code < 16; code++)
      u_tap.check_bypass(4'(code), 1);
    u_tap.check_length(SAMPLE, 51, "SAMPLE/PRELOAD");
    u_tap.check_length(BIST_START, 1, "BIST_START");
    u_tap.check_length(BIST_STATUS, 3, "BIST_STATUS");
    u_tap.check_length(BIST_SELECT, 4, "BIST_SELECT");
    u_tap.check_length(BIST_RESULT, 78, "BIST_RESULT");
    test_pauses();
    u_tap.instruction(BIST_STATUS);
    u_tap.read_status(status);
    if (status != 3'b000)
      fail($sformatf("BIST_STATUS is %b in reset", status));
    test_boundary_scan_in_reset();

    // nothing is queued at the front ends, so the short reset follows the last scan-input pulse
    #(short_reset_length);
    release_reset();

    // capture with trig_i and rst_ni high
    u_tap.instruction(SAMPLE);
    tag = tags;
    u_receiver.expect_empty(events_since_reset, tag);
    u_tap.align_edge = u_frontend.machine_edge + 16;
    single_trigger(u_tap.align_edge, 0, -1);
    u_tap.align = 2;
    sample("SAMPLE with a trigger");
    u_tap.align = 0;
    if (u_tap.snapshot[CELL_TRIG] !== 1'b1 || u_tap.snapshot[CELL_RESET] !== 1'b1)
      fail("testbench: the capture missed the trigger");
    wait_drained(1.0e5);

    // BIST on a quiet core
    run_bist(3.0e5);
    check_counters();

    // SAMPLE under traffic, at two offsets that see the clocks at both levels
    play_case(0);
    u_tap.instruction(SAMPLE);
    u_tap.align = 3;
    for (int k = 0; k < 4; k++) begin
      u_tap.align_offset = k % 2 == 0 ? 1.75 * period : 0.2 * period;
      wait_cycles(random_range(50, 500));
      sample("SAMPLE under traffic");
    end
    u_tap.align = 4;
    u_tap.align_offset = 1.75 * period;
    for (int output_cell = FIRST_OUTPUT_CELL; output_cell < CELL_DCLK; output_cell++)
      if (!cell_seen_one[output_cell]) begin
        u_tap.align_cell = output_cell;
        sample("SAMPLE of a high output");
      end
    fork
      u_spi.check(ID, 16'hC1C0, "read under SAMPLE");
      begin
        u_tap.align_cell = 50;
        sample("SAMPLE of spi_miso_o high");
      end
    join
    u_tap.align = 0;
    for (int i = 0; i < 51; i++)
      if (!cell_seen_zero[i] || !cell_seen_one[i])
        fail($sformatf("testbench: boundary-scan cell %0d never captured %0d", i, cell_seen_one[i] ? 0 : 1));

    // trst_ni in mid-traffic must neither start BIST nor touch the readout
    wait_cycles(random_range(100, 3000));
    trst_n = 1'b0;
    trst_time = $realtime;
    #(100.0);
    trst_n = 1'b1;
    u_tap.in_reset = 1;
    u_tap.check_bypass(BYPASS, 0);
    u_tap.instruction(BIST_STATUS);
    while (u_receiver.expected.size() > 0 && $realtime - trst_time < case_span(0)) begin
      u_tap.read_status(status);
      if (status != 3'b010)
        fail($sformatf("BIST_STATUS is %b after trst_ni, expected done alone", status));
      wait_cycles(300);
    end
    wait_drained(case_span(0));
    if (u_receiver.substituted != 0)
      fail($sformatf("%0d events came out as overflow around trst_ni", u_receiver.substituted));
    check_counters();
  endtask

  task automatic run_spi();
    logic [15:0] data;
    logic [15:0] value;
    logic [15:0] values [8];
    logic [15:0] old_value;
    bit listed [128];
    int partial_lengths [8] = '{1, 7, 8, 15, 16, 17, 24, 31};
    int address;
    int bits;
    realtime frame_start;

    foreach (listed[i])
      listed[i] = i <= LOST_COUNT || (i >= FE_DELAY && i < FE_DELAY + 8);

    // both resets from the start state
    fork
      begin
        #(100.0);
        trst_n = 1'b1;
        u_tap.in_reset = 1;
      end
      begin
        wait_cycles(12);
        u_monitor.enabled = 1;
      end
    join_none
    #(short_reset_length - $realtime);
    release_reset();
    first_cycle_pause();
    u_spi.read(ID, data);
    if (data != 16'hC1C0 && data != 16'h0000)
      fail($sformatf("ID read in the first cycle after reset gives %04h", data));

    // rst_ni after one and after two writes
    u_spi.write(SCRATCH, 16'h1234);
    assert_reset();
    #(short_reset_length);
    release_reset();
    first_cycle_pause();
    u_spi.check(SCRATCH, 16'h0000, "first cycle after reset");
    check_reset_values(0);
    u_spi.write(SCRATCH, 16'h4321);
    u_spi.write(FE_DELAY + 3, 16'h00C3);
    assert_reset();
    wait_cycles(100);
    u_spi.write(SCRATCH, 16'h7777);
    u_spi.read(ID, data);
    if (data != 16'h0000)
      fail($sformatf("SPI read during rst_ni returned %04h", data));
    #(short_reset_length - 100 * period);
    release_reset();
    first_cycle_write(16'h0F0F);
    check_reset_values(1);

    // unlisted addresses read zero
    for (int a = 0; a < 128; a++)
      if (!listed[a] && (a < 32 || a % 7 == 3))
        u_spi.check(a, 16'h0000, "unlisted address");

    // read-write registers
    for (int k = 0; k < 8; k++) begin
      case (k)
        0: value = 16'hFFFF;
        1: value = 16'h0000;
        2: value = 16'hA5A5;
        3: value = 16'h5A5A;
        default: value = 16'(random_word());
      endcase
      u_spi.write(SCRATCH, value);
      u_spi.check(SCRATCH, value, "SCRATCH write");
    end
    for (int c = 0; c < 8; c++) begin
      values[c] = 16'(random_range(0, 255));
      u_spi.write(FE_DELAY + c, values[c]);
    end
    for (int c = 0; c < 8; c++)
      u_spi.check(FE_DELAY + c, values[c], "FE_DELAY write");
    for (int c = 0; c < 8; c++) begin
      u_spi.write(FE_DELAY + c, 16'h5A00 | 16'(c * 17));
      u_spi.read(FE_DELAY + c, data);
      if (data[7:0] != 8'(c * 17))
        fail($sformatf("FE_DELAY%0d bits 7:0 read %02h after a write of %04h", c, data[7:0], 16'h5A00 | 16'(c * 17)));
      values[c] = data;
    end

    // read-only registers and addresses one bit away from a writable one ignore writes
    value = 16'(random_word());
    u_spi.write(SCRATCH, value);
    u_spi.write(ID, 16'hFFFF);
    for (int a = STATUS; a <= LOST_COUNT; a++)
      u_spi.write(a, 16'hFFFF);
    for (int b = 0; b < 7; b++) begin
      address = SCRATCH ^ (1 << b);
      if (!listed[address])
        u_spi.write(address, 16'(random_word()));
      address = (FE_DELAY + b) ^ (1 << b);
      if (!listed[address])
        u_spi.write(address, 16'(random_word()));
    end
    u_spi.check(ID, 16'hC1C0, "read-only");
    for (int a = STATUS; a <= LOST_COUNT; a++)
      u_spi.check(a, 16'h0000, "read-only");
    u_spi.check(SCRATCH, value, "after writes to other addresses");
    for (int c = 0; c < 8; c++)
      u_spi.check(FE_DELAY + c, values[c], "after writes to other addresses");

    // partial frames are discarded, bits after the 32nd ignored
    for (int k = 0; k < 8; k++) begin
      bits = partial_lengths[k];
      u_spi.transfer({1'b0, 7'(SCRATCH)}, ~value, bits, data);
      u_spi.check(SCRATCH, value, $sformatf("after a write frame of %0d bits", bits));
    end
    u_spi.transfer({1'b1, 7'(ID)}, 16'h0000, 20, data);
    u_spi.check(ID, 16'hC1C0, "after a read frame of 20 bits");
    value = 16'(random_word());
    u_spi.transfer({1'b0, 7'(SCRATCH)}, value, 40, data);
    u_spi.check(SCRATCH, value, "after a write frame of 40 bits");
    u_spi.transfer({1'b1, 7'(SCRATCH)}, 16'h0000, 40, data);
    if (data != value)
      fail($sformatf("read frame of 40 bits gives %04h, expected %04h", data, value));

    // rst_ni in each clk_i cycle from one before the 32nd spi_sclk_i edge to four after it
    for (int k = -1; k <= 4; k++) begin
      value = 16'(random_range(1, 65535));
      frame_start = $realtime + random_ns(0.0, period);
      fork
        begin
          #(frame_start - $realtime);
          u_spi.write(SCRATCH, value);
        end
        begin
          #(frame_start - $realtime + 50.0 + 31.0 * 100.0 + k * period + random_ns(0.1, period - 0.1));
          assert_reset();
        end
      join
      #(short_reset_length - ($realtime - reset_start));
      release_reset();
      old_value = value;
      value = 16'(random_range(1, 65535));
      if (value == old_value)
        value = ~old_value;
      first_cycle_write(value);
      u_spi.read(SCRATCH, data);
      if (data == old_value)
        fail($sformatf("write of %04h ending %0d cycles from rst_ni came back after the reset", old_value, k));
      for (int c = 0; c < 8; c++)
        u_spi.check(FE_DELAY + c, 16'h0008, "after reset at the end of a frame");
      value = 16'(random_word());
      u_spi.write(SCRATCH, value);
      u_spi.check(SCRATCH, value, "write after reset at the end of a frame");
      value = ~value;
      u_spi.write(SCRATCH, value);
      u_spi.check(SCRATCH, value, "second write after reset at the end of a frame");
    end
  endtask

  task automatic run_resets();
    longint edge_number;
    bit queued;

    // both resets from the start state
    fork
      begin
        #(100.0);
        trst_n = 1'b1;
        u_tap.in_reset = 1;
        u_tap.check_bypass(BYPASS, 0);
        u_tap.instruction(SAMPLE);
      end
      begin
        wait_cycles(12);
        u_monitor.enabled = 1;
      end
    join_none
    #(reset_length - $realtime);
    release_reset();
    u_receiver.expect_case(0, 0, tags, 0);
    single_trigger(link_zero, 0, 0);
    first_cycle_write(16'hBEEF);
    check_reset_values(1);
    wait_drained(1.0e5);

    // trst_ni alone in mid-traffic, with a TAP access in its first cycle after
    play_case(1);
    wait_link(u_frontend.machine_edge + case_trigger(1, case_triggers[1] - 1) / 2 + 10);
    trst_n = 1'b0;
    #(100.0);
    trst_n = 1'b1;
    u_tap.in_reset = 1;
    u_tap.check_bypass(BYPASS, 0);
    u_tap.instruction(SAMPLE);
    wait_drained(case_span(1));
    if (u_receiver.substituted != 0)
      fail($sformatf("%0d events came out as overflow around trst_ni", u_receiver.substituted));
    check_counters();

    // rst_ni alone behind 16 pending triggers
    for (int c = 0; c < 8; c++)
      set_delay(c, c == 0 ? 255 : random_range(2, 255));
    edge_number = u_frontend.machine_edge + 6;
    for (int n = 0; n < 16; n++) begin
      single_trigger(edge_number, 1, n % case_triggers[1]);
      edge_number += random_range(1, 3);
    end
    wait_link(edge_number);
    queued = !u_frontend.idle();
    assert_reset();
    if (!queued)
      fail("testbench: the front ends had nothing queued at rst_ni");
    #(reset_length);
    release_reset();
    if (!u_frontend.idle())
      fail("testbench: front-end frames still queued at the end of rst_ni");
    u_receiver.expect_case(0, 0, tags, 0);
    single_trigger(link_zero, 0, 0);
    first_cycle_write(16'hCAFE);
    for (int c = 0; c < 8; c++)
      u_spi.check(FE_DELAY + c, 16'h0008, "after rst_ni in mid-traffic");
    wait_drained(1.0e5);

    // 1 ns steps of rst_ni across a link period, the reset above being step 0
    for (int k = 1; k < 25; k++) begin
      single_trigger(u_frontend.machine_edge + 6, 1, k % case_triggers[1]);
      wait_link(u_frontend.machine_edge + 300);
      #(real'(k));
      if (k == 12) begin
        assert_reset();
        wait_link(machine_count + 20);
        #(random_ns(2.0, 13.0));
        stray_trigger = 1'b1;
        wait_link(machine_count + 1);
        #(random_ns(2.0, 13.0));
        stray_trigger = 1'b0;
        #(300.0 * 3.0 * period - ($realtime - reset_start));
        release_reset();
      end else begin
        // one frame is queued with about 225 of its link cycles left, so 300 cover it and the delay of 8
        assert_reset();
        #(300.0 * 3.0 * period);
        release_reset();
      end
      u_receiver.expect_case(0, 0, tags, 0);
      single_trigger(link_zero, 0, 0);
      wait_drained(1.0e5);
    end
    check_counters();
  endtask

  realtime deadline;

  initial begin
    int period_ps;
    string case_names [$];
    bit loaded;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    if ($value$plusargs("period_ns=%f", period)) begin
      period_ps = int'(period * 1000.0);
      period = period_ps / 1000.0;
      clk_high = (period_ps / 2) / 1000.0;
    end
    reset_length = RESET_NS > 8925.0 * 3.0 * period ? RESET_NS : 8925.0 * 3.0 * period;

    // with nothing queued at the front ends a reset of 40 link cycles is enough, which keeps the
    // runs short; the resets run keeps the full length at power-up
    short_reset_length = 40.0 * 3.0 * period;
    power_up_length = test_name == "resets" ? reset_length : short_reset_length;
    u_monitor.period = period;
    u_monitor.clk_high = clk_high;
    u_tap.period = period;
    phase = random_range(0, 2);
    note($sformatf("test %s, seed %0d, clk_i period %0.3f ns", test_name, seed, period));

    fork
      clock_generator();
    join_none

    case (test_name)
      "workload", "random", "bursts", "bist": case_names.push_back(test_name);
      "overflow": case_names = '{"overflow", "bank"};
      "clusters": case_names = '{"clusters", "edges"};
      "pressure": case_names = '{"readers", "labels"};
      "tap": case_names.push_back("edges");
      "resets": case_names = '{"smoke", "edges"};
      "smoke": case_names.push_back("smoke");
      default: ;
    endcase
    loaded = 1;
    foreach (case_names[i])
      if (loaded)
        loaded = load_case(case_names[i], i);

    // watchdog in simulated time
    case (test_name)
      "spi": deadline = 9.0 * reset_length + 3.0e6;
      "tap": deadline = 3.0 * reset_length + 1.0e6;
      "resets": deadline = 27.0 * reset_length + 2.0e6;
      "bist": deadline = reset_length + 1.0e6;
      "bist_faults": deadline = reset_length + 1.0e6;
      default: deadline = reset_length + 2.0e5;
    endcase
    if (loaded)
      foreach (case_names[i])
        deadline += case_span(i);
    fork
      begin
        #(deadline);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, deadline));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    if (loaded) begin
      case (test_name)
        "workload": run_workload();
        "random", "bursts": run_case_test();
        "overflow": begin
          run_two_cases();
          check_bank(1);
        end
        "clusters", "pressure": run_two_cases();
        "bist": run_bist_test();
        "bist_faults": begin
          power_up();
          u_faults.run();
        end
        "spi": run_spi();
        "tap": run_tap();
        "resets": run_resets();
        "smoke": run_smoke();
        default: fail($sformatf("unknown test '%s'", test_name));
      endcase
    end

    if (trigger_changes > 0)
      note($sformatf("trig_i changed %0d times, %0.3f to %0.3f ns after a machine clock edge", trigger_changes,
                     trigger_earliest, trigger_latest));
    if (u_receiver.idle_inside != 0)
      note($sformatf("%0d idle words inside events", u_receiver.idle_inside));
    note($sformatf("%0d events received, rst_ni low for %0.1f%% of the run", u_receiver.history.size(),
                   100.0 * reset_low / $realtime));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
