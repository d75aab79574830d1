module link_rx_tb;

  logic        clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        link_rst_n = 1'b0;
  logic [3:0]  link = '0;
  logic        tick = 1'b0;
  logic        start = 1'b0;
  logic [2:0]  slot = '0;
  logic        busy;
  logic        done;
  logic        wr_en;
  logic [7:0]  wr_addr;
  logic [63:0] wr_data;

  link_rx dut (
    .link_clk_i (link_clk),
    .link_rst_ni(link_rst_n),
    .clk_i      (clk),
    .rst_ni     (rst_n),
    .scan_en_i  (1'b0),
    .link_i     (link),
    .tick_i     (tick),
    .busy_o     (busy),
    .start_i    (start),
    .slot_i     (slot),
    .done_o     (done),
    .wr_en_o    (wr_en),
    .wr_addr_o  (wr_addr),
    .wr_data_o  (wr_data)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // clocks: link edge at every third rising edge of clk
  int edge_count = 0;

  always begin
    #4;
    clk = 1'b1;
    if (edge_count % 3 == 0) link_clk = 1'b1;
    #4;
    clk = 1'b0;
    if (edge_count % 3 == 1) link_clk = 1'b0;
    edge_count++;
  end

  // front end: frames by start edge
  typedef struct {
    int          start;
    int          slot;
    logic [2039:0] bits;
  } frame_t;

  frame_t frames[$];
  int     link_cycle = -1;

  function automatic logic [3:0] sample_at(input int cycle);
    foreach (frames[index]) begin
      if (cycle >= frames[index].start && cycle < frames[index].start + 510) begin
        return frames[index].bits[4 * (cycle - frames[index].start) +: 4];
      end
    end
    return 4'($urandom);
  endfunction

  always @(posedge link_clk) begin
    link_cycle <= link_cycle + 1;
    #3;
    link = sample_at(link_cycle + 1);
  end

  // expected writes
  typedef struct {
    int          cycle;
    logic [7:0]  addr;
    logic [63:0] data;
  } write_t;

  write_t expected_writes[$];
  int     expected_done[$];
  int     busy_to = -1;

  function automatic bit busy_expected(input int cycle);
    foreach (frames[index]) begin
      if (cycle > frames[index].start && cycle < frames[index].start + 510) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void expect_frame(input frame_t frame);
    int sample_end;
    sample_end = -1;
    for (int word = 0; word < 34; word++) begin
      write_t entry;
      int first_bit;
      int width;
      first_bit = (word < 2) ? 64 * word : 120 + 120 * ((word - 2) / 2) + 64 * (word % 2);
      width = (word % 2 == 0) ? 64 : 56;
      sample_end = sample_end + width / 4;
      entry.cycle = frame.start + sample_end;
      entry.addr = 8'(34 * frame.slot + word);
      entry.data = '0;
      for (int bit_index = 0; bit_index < width; bit_index++) begin
        entry.data[bit_index] = frame.bits[first_bit + bit_index];
      end
      if (frame.slot != 7) begin
        expected_writes.push_back(entry);
      end
    end
    expected_done.push_back(frame.start + 509);
  endfunction

  // stimulus in core cycles: a start request is raised in the tick cycle of its edge
  int planned_start = -1;
  int planned_slot = 0;

  always @(posedge clk) begin
    tick <= (edge_count % 3 == 0);
    if ((edge_count % 3 == 0) && (edge_count / 3 == planned_start)) begin
      start <= 1'b1;
      slot <= 3'(planned_slot);
    end else begin
      start <= 1'b0;
      slot <= 3'($urandom);
    end
  end

  // monitor, sampled at the end of each core cycle
  int cycle_of_tick;

  always @(posedge clk) begin
    if (rst_n) begin
      if (wr_en) begin
        if (expected_writes.size() == 0) begin
          check(1'b0, $sformatf("unexpected write to %0d", wr_addr));
        end else begin
          write_t entry;
          entry = expected_writes.pop_front();
          check(wr_addr == entry.addr, $sformatf("write address %0d, expected %0d", wr_addr, entry.addr));
          check(wr_data == entry.data, $sformatf("write data %h, expected %h at %0d", wr_data, entry.data, entry.addr));
          check(link_cycle == entry.cycle, $sformatf("write after link cycle %0d, expected %0d", link_cycle, entry.cycle));
          check(!tick, "write in a tick cycle");
        end
      end
      if (done) begin
        if (expected_done.size() == 0) begin
          check(1'b0, "unexpected done");
        end else begin
          int cycle;
          cycle = expected_done.pop_front();
          check(link_cycle == cycle && !tick, $sformatf("done after link cycle %0d, expected %0d", link_cycle, cycle));
        end
      end
      if (tick) begin
        check(busy == busy_expected(link_cycle), $sformatf("busy %0d in link cycle %0d", busy, link_cycle));
      end
    end
  end

  task automatic wait_link_cycle(input int cycle);
    while (link_cycle < cycle) @(posedge clk);
  endtask

  // start a frame at link edge `at`, with busy expected until the frame's last sample
  task automatic send_frame(input int at, input int slot_number, input bit fill_random);
    frame_t frame;
    frame.start = at;
    frame.slot = slot_number;
    for (int word = 0; word < 64; word++) begin
      frame.bits[32 * word +: 32] = fill_random ? $urandom : 32'(word * 32'h01010101);
    end
    frames.push_back(frame);
    expect_frame(frame);
    planned_start = at;
    planned_slot = slot_number;
    busy_to = at + 509;
  endtask

  task automatic drain();
    wait_link_cycle(busy_to + 3);
    check(expected_writes.size() == 0, $sformatf("%0d writes missing", expected_writes.size()));
    check(expected_done.size() == 0, "done missing");
  endtask

  // The link reset ends two cycles before the link edge and the core reset
  // at it, so the tick cycle of that edge is the first cycle after reset.
  task automatic release_with_start(input int slot_number);
    while (edge_count % 3 != 2) @(posedge clk);
    send_frame(edge_count / 3 + 2, slot_number, 1'b1);
    repeat (2) @(posedge clk);
    link_rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  initial begin
    // reset and first access in the first cycle after it ends
    repeat (10) @(posedge clk);
    release_with_start(3);
    wait_link_cycle(planned_start + 2);
    check(busy, "busy after the start in the first cycle after reset");
    drain();

    // back-to-back frames: the second starts in the tick where busy falls
    send_frame(link_cycle + 5, 0, 1'b1);
    wait_link_cycle(planned_start + 10);
    send_frame(planned_start + 510, 6, 1'b0);
    drain();

    // discarded frame writes nothing and still reports done
    send_frame(link_cycle + 4, 7, 1'b1);
    wait_link_cycle(planned_start + 200);
    send_frame(planned_start + 510, 5, 1'b1);
    drain();

    // reset in the middle of a frame, start held during reset
    send_frame(link_cycle + 3, 2, 1'b1);
    wait_link_cycle(planned_start + 137);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    expected_writes.delete();
    expected_done.delete();
    frames.delete();
    busy_to = -1;
    planned_start = link_cycle + 2;
    planned_slot = 1;
    wait_link_cycle(planned_start + 3);
    release_with_start(4);
    drain();
    check(!busy, "idle after the frame that followed the reset");

    // random slots back to back
    for (int frame_index = 0; frame_index < 6; frame_index++) begin
      int gap;
      gap = (frame_index % 2 == 0) ? 0 : int'($urandom_range(1, 40));
      send_frame((frame_index == 0) ? link_cycle + 3 : planned_start + 510 + gap, int'($urandom_range(0, 7)), 1'b1);
      wait_link_cycle(planned_start + 20);
    end
    drain();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL timeout");
    $finish;
  end

endmodule
