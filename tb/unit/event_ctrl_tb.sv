module event_ctrl_tb;

  logic            clk = 1'b0;
  logic            link_clk = 1'b0;
  logic            rst_n = 1'b0;
  logic            link_rst_n = 1'b0;
  logic            trig = 1'b0;
  logic            tick = 1'b0;
  logic [7:0][7:0] delay;
  logic            hold = 1'b0;
  logic            clear = 1'b0;
  logic [31:0]     link = '0;
  logic [7:0]      rx_busy;
  logic [7:0]      rx_start;
  logic [7:0][2:0] rx_slot;
  logic [7:0]      rx_done;
  logic [7:0]      wr_en;
  logic [7:0][7:0] wr_addr;
  logic            strip_valid;
  logic [15:0]     strip_number;
  logic [2:0]      strip_slot;
  logic            strip_take = 1'b0;
  logic            strip_release = 1'b0;
  logic            pixel_valid;
  logic [15:0]     pixel_number;
  logic [2:0]      pixel_slot;
  logic            pixel_take = 1'b0;
  logic            pixel_release = 1'b0;
  logic            slots_free;
  logic            trigger_accepted;
  logic            trigger_refused;
  logic            event_lost;

  event_ctrl dut (
    .link_clk_i         (link_clk),
    .link_rst_ni        (link_rst_n),
    .clk_i              (clk),
    .rst_ni             (rst_n),
    .trig_i             (trig),
    .tick_i             (tick),
    .delay_i            (delay),
    .hold_i             (hold),
    .clear_i            (clear),
    .rx_busy_i          (rx_busy),
    .rx_start_o         (rx_start),
    .rx_slot_o          (rx_slot),
    .rx_done_i          (rx_done),
    .strip_evt_valid_o  (strip_valid),
    .strip_evt_number_o (strip_number),
    .strip_evt_slot_o   (strip_slot),
    .strip_evt_take_i   (strip_take),
    .strip_evt_release_i(strip_release),
    .pixel_evt_valid_o  (pixel_valid),
    .pixel_evt_number_o (pixel_number),
    .pixel_evt_slot_o   (pixel_slot),
    .pixel_evt_take_i   (pixel_take),
    .pixel_evt_release_i(pixel_release),
    .slots_free_o       (slots_free),
    .trigger_o          (trigger_accepted),
    .trigger_refused_o  (trigger_refused),
    .event_lost_o       (event_lost)
  );

  for (genvar chip = 0; chip < 8; chip++) begin : g_rx
    link_rx u_link_rx (
      .link_clk_i (link_clk),
      .link_rst_ni(link_rst_n),
      .clk_i      (clk),
      .rst_ni     (rst_n),
      .scan_en_i  (1'b0),
      .link_i     (link[4 * chip +: 4]),
      .tick_i     (tick),
      .busy_o     (rx_busy[chip]),
      .start_i    (rx_start[chip]),
      .slot_i     (rx_slot[chip]),
      .done_o     (rx_done[chip]),
      .wr_en_o    (wr_en[chip]),
      .wr_addr_o  (wr_addr[chip]),
      .wr_data_o  ()
    );
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 40) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // clocks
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

  always @(posedge clk) begin
    tick <= (edge_count % 3 == 0);
  end

  // trigger system: trig_i changes 3 ns after a link edge
  int link_cycle = -1;
  bit trigger_at[int];
  int last_trigger = 0;

  task automatic add_trigger(input int at);
    trigger_at[at] = 1'b1;
    if (at > last_trigger) last_trigger = at;
  endtask

  always @(posedge link_clk) begin
    link_cycle <= link_cycle + 1;
    #3;
    trig = trigger_at.exists(link_cycle + 1);
    link = $urandom;
  end

  // reference model
  typedef struct {
    int number;
    int at;
    int start[8];
    int done_count;
    int slot;
    bit decided;
    bit retired;
    int retire_cycle;
  } event_t;

  event_t events[$];
  int     live_from;
  int     last_start[8];
  int     next_number;
  int     cycle = 0;

  // slot ring of the model
  int ring_oldest;
  int ring_alloc;
  int ring_held;
  bit strip_done_flag[7];
  bit pixel_done_flag[7];
  bit lost_flag[7];

  // event queue of the model
  int queued[$];
  int strip_expect;
  int pixel_expect;
  int strip_taken_total;
  int pixel_taken_total;
  int pushed_total;
  int lost_total;
  int refused_total;
  int overflow_total;
  int lost_slotted;
  int same_tick;

  function automatic int effective_delay(input int chip);
    return (delay[chip] < 2) ? 2 : int'(delay[chip]);
  endfunction

  function automatic int pending_at(input int at);
    int count;
    count = 0;
    for (int index = live_from; index < events.size(); index++) begin
      int last;
      last = 0;
      for (int chip = 0; chip < 8; chip++) begin
        if (events[index].start[chip] > last) last = events[index].start[chip];
      end
      if (events[index].at < at && last + 510 > at) count++;
    end
    return count;
  endfunction

  function automatic void model_reset();
    events.delete();
    live_from = 0;
    queued.delete();
    for (int chip = 0; chip < 8; chip++) last_start[chip] = -100000;
    next_number = 0;
    ring_oldest = 0;
    ring_alloc = 0;
    ring_held = 0;
    for (int slot = 0; slot < 7; slot++) begin
      strip_done_flag[slot] = 1'b0;
      pixel_done_flag[slot] = 1'b0;
      lost_flag[slot] = 1'b0;
    end
    strip_expect = 0;
    pixel_expect = 0;
    strip_taken_total = 0;
    pixel_taken_total = 0;
    pushed_total = 0;
  endfunction

  // clusterizer stubs
  int strip_hold[$];
  int pixel_hold[$];
  int strip_release_at = -1;
  int pixel_release_at = -1;
  bit strip_stop = 1'b0;
  bit pixel_stop = 1'b0;
  int pixel_slow = 400;
  int pixel_outstanding = 2;

  // The model runs at the end of every core cycle on what the design showed
  // during that cycle.
  always @(posedge clk) begin
    if (!rst_n) begin
      model_reset();
      strip_hold.delete();
      pixel_hold.delete();
      strip_release_at = -1;
      pixel_release_at = -1;
      strip_take <= 1'b0;
      pixel_take <= 1'b0;
      strip_release <= 1'b0;
      pixel_release <= 1'b0;
      check(!(rx_start != 0 || trigger_accepted || strip_valid || pixel_valid || event_lost),
            "activity in reset");
    end else begin
      int  free_slot;
      bit  free_now;
      bit  first_seen;
      int  decided_slot;
      int  full;

      cycle++;

      // triggers
      if (tick && trigger_at.exists(link_cycle)) begin
        if (pending_at(link_cycle) < 16) begin
          event_t entry;
          check(trigger_accepted && !trigger_refused, $sformatf("trigger at %0d not accepted", link_cycle));
          entry.number = next_number;
          entry.at = link_cycle;
          for (int chip = 0; chip < 8; chip++) begin
            int start;
            start = link_cycle + effective_delay(chip);
            if (last_start[chip] + 510 == start) same_tick++;
            if (last_start[chip] + 510 > start) start = last_start[chip] + 510;
            entry.start[chip] = start;
            last_start[chip] = start;
          end
          entry.done_count = 0;
          entry.slot = -1;
          entry.decided = 1'b0;
          entry.retired = 1'b0;
          entry.retire_cycle = -1;
          events.push_back(entry);
          next_number = (next_number + 1) % 65536;
        end else begin
          check(trigger_refused && !trigger_accepted, $sformatf("trigger at %0d not refused", link_cycle));
          refused_total++;
        end
      end else begin
        check(!trigger_accepted && !trigger_refused, "trigger pulse without a trigger");
      end

      // frame starts and the slot decision
      free_now = (ring_held > 0) &&
                 (lost_flag[ring_oldest] || (strip_done_flag[ring_oldest] && pixel_done_flag[ring_oldest]));
      free_slot = (hold || ring_held == 7) ? 7 : ring_alloc;
      first_seen = 1'b0;
      decided_slot = 7;
      for (int chip = 0; chip < 8; chip++) begin
        bit expected;
        int which;
        expected = 1'b0;
        which = -1;
        if (tick) begin
          for (int index = live_from; index < events.size(); index++) begin
            if (events[index].start[chip] == link_cycle) begin
              expected = 1'b1;
              which = index;
            end
          end
        end
        check(rx_start[chip] == expected,
              $sformatf("chip %0d start %0d in link cycle %0d, expected %0d", chip, rx_start[chip], link_cycle, expected));
        if (expected && rx_start[chip]) begin
          if (!events[which].decided) begin
            events[which].decided = 1'b1;
            events[which].slot = free_slot;
            first_seen = 1'b1;
            decided_slot = free_slot;
            if (free_slot == 7) overflow_total++;
          end
          check(int'(rx_slot[chip]) == events[which].slot,
                $sformatf("event %0d chip %0d slot %0d, expected %0d", events[which].number, chip, rx_slot[chip],
                          events[which].slot));
        end
      end

      // writes land in the slot of the frame being received
      for (int chip = 0; chip < 8; chip++) begin
        if (wr_en[chip]) begin
          int owner;
          owner = -1;
          for (int index = live_from; index < events.size(); index++) begin
            if (events[index].start[chip] < link_cycle && events[index].start[chip] + 510 > link_cycle) owner = index;
          end
          check(owner >= 0 && events[owner].slot != 7 && int'(wr_addr[chip]) / 34 == events[owner].slot,
                $sformatf("chip %0d write to %0d outside its slot", chip, wr_addr[chip]));
        end
      end

      // frame completion and retirement
      for (int index = live_from; index < events.size(); index++) begin
        if (events[index].retire_cycle == cycle && !events[index].retired) begin
          events[index].retired = 1'b1;
          full = (pushed_total - ((strip_taken_total < pixel_taken_total) ? strip_taken_total : pixel_taken_total)) == 16;
          check(event_lost == full, $sformatf("event %0d lost %0d, expected %0d", events[index].number, event_lost, full));
          if (full) begin
            lost_total++;
            if (events[index].slot != 7) begin
              lost_flag[events[index].slot] = 1'b1;
              lost_slotted++;
            end
          end else begin
            queued.push_back(index);
            pushed_total++;
          end
        end
      end
      for (int chip = 0; chip < 8; chip++) begin
        if (rx_done[chip]) begin
          int owner;
          owner = -1;
          for (int index = live_from; index < events.size(); index++) begin
            if (events[index].start[chip] + 509 == link_cycle) owner = index;
          end
          check(owner >= 0, $sformatf("chip %0d done without a frame", chip));
          if (owner >= 0) begin
            events[owner].done_count++;
            if (events[owner].done_count == 8) events[owner].retire_cycle = cycle + 1;
          end
        end
      end

      while (live_from < events.size() && events[live_from].retired) live_from++;

      // takes and releases seen this cycle
      if (strip_take) begin
        check(strip_valid, "strip take without valid");
        check(strip_expect < queued.size(), "strip takes an event the model has not queued");
        if (strip_expect < queued.size()) begin
          check(int'(strip_number) == events[queued[strip_expect]].number &&
                int'(strip_slot) == events[queued[strip_expect]].slot,
                $sformatf("strip event %0d slot %0d, expected %0d slot %0d", strip_number, strip_slot,
                          events[queued[strip_expect]].number, events[queued[strip_expect]].slot));
        end
        strip_expect++;
        strip_taken_total++;
        if (strip_slot != 7) strip_hold.push_back(int'(strip_slot));
      end
      if (pixel_take) begin
        check(pixel_valid, "pixel take without valid");
        if (pixel_expect < queued.size()) begin
          check(int'(pixel_number) == events[queued[pixel_expect]].number &&
                int'(pixel_slot) == events[queued[pixel_expect]].slot,
                $sformatf("pixel event %0d slot %0d, expected %0d slot %0d", pixel_number, pixel_slot,
                          events[queued[pixel_expect]].number, events[queued[pixel_expect]].slot));
        end
        pixel_expect++;
        pixel_taken_total++;
        if (pixel_slot != 7) pixel_hold.push_back(int'(pixel_slot));
      end
      if (strip_release) strip_done_flag[strip_hold.pop_front()] = 1'b1;
      if (pixel_release) pixel_done_flag[pixel_hold.pop_front()] = 1'b1;

      // ring update, as registered state
      if (free_now) begin
        strip_done_flag[ring_oldest] = 1'b0;
        pixel_done_flag[ring_oldest] = 1'b0;
        lost_flag[ring_oldest] = 1'b0;
        ring_oldest = (ring_oldest + 1) % 7;
        ring_held--;
      end
      if (first_seen && decided_slot != 7) begin
        ring_alloc = (ring_alloc + 1) % 7;
        ring_held++;
      end
      if (clear) begin
        ring_oldest = 0;
        ring_alloc = 0;
        ring_held = 0;
        for (int slot = 0; slot < 7; slot++) begin
          strip_done_flag[slot] = 1'b0;
          pixel_done_flag[slot] = 1'b0;
          lost_flag[slot] = 1'b0;
        end
      end

      // stubs for the next cycle
      strip_take <= !strip_stop && strip_valid && !strip_take && (strip_hold.size() == 0) && ($urandom_range(0, 3) == 0);
      pixel_take <= !pixel_stop && pixel_valid && !pixel_take && (pixel_hold.size() < pixel_outstanding) &&
                    ($urandom_range(0, 7) == 0);
      strip_release <= 1'b0;
      pixel_release <= 1'b0;
      if (strip_hold.size() > 0 && !strip_release) begin
        if (strip_release_at < 0) strip_release_at = cycle + int'($urandom_range(16, 120));
        if (cycle >= strip_release_at) begin
          strip_release <= 1'b1;
          strip_release_at = -1;
        end
      end
      if (pixel_hold.size() > 0 && !pixel_release) begin
        if (pixel_release_at < 0) pixel_release_at = cycle + int'($urandom_range(pixel_slow / 2, pixel_slow));
        if (cycle >= pixel_release_at) begin
          pixel_release <= 1'b1;
          pixel_release_at = -1;
        end
      end
    end
  end

  // idle checks
  task automatic wait_link_cycle(input int at);
    while (link_cycle < at) @(posedge clk);
  endtask

  task automatic drain_all();
    int last;
    wait_link_cycle(last_trigger + 1);
    last = link_cycle;
    for (int index = live_from; index < events.size(); index++) begin
      for (int chip = 0; chip < 8; chip++) begin
        if (events[index].start[chip] + 520 > last) last = events[index].start[chip] + 520;
      end
    end
    wait_link_cycle(last);
    for (int wait_cycles = 0; wait_cycles < 400000; wait_cycles++) begin
      @(posedge clk);
      if (strip_expect == queued.size() && pixel_expect == queued.size() && strip_hold.size() == 0 &&
          pixel_hold.size() == 0) break;
    end
    repeat (10) @(posedge clk);
    check(strip_expect == queued.size() && pixel_expect == queued.size(), "events left in the queue");
    check(!strip_valid && !pixel_valid, "queue not empty after the drain");
    check(ring_held == 0 && slots_free, $sformatf("%0d slots still held after the drain", ring_held));
  endtask

  // delays change only while no trigger is pending
  task automatic set_delays(input int low, input int high);
    while (pending_at(link_cycle) != 0) @(posedge clk);
    for (int chip = 0; chip < 8; chip++) begin
      delay[chip] = 8'($urandom_range(low, high));
    end
  endtask

  task automatic burst(input int count, input int spacing_low, input int spacing_high);
    int at;
    at = link_cycle + 5;
    for (int index = 0; index < count; index++) begin
      add_trigger(at);
      at = at + int'($urandom_range(spacing_low, spacing_high));
    end
    wait_link_cycle(at);
  endtask

  task automatic reset_pulse();
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    link_rst_n = 1'b0;
    // triggers during reset are ignored
    add_trigger(link_cycle + 3);
    add_trigger(link_cycle + 7);
    repeat (60) @(posedge clk);
    // the link reset ends first, the core reset at a link edge, and a
    // trigger comes at that edge
    while (edge_count % 3 != 2) @(posedge clk);
    add_trigger(edge_count / 3 + 2);
    repeat (2) @(posedge clk);
    link_rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  int seed_runs;
  int lost_before;

  initial begin
    for (int chip = 0; chip < 8; chip++) last_start[chip] = -100000;
    delay = '0;
    for (int chip = 0; chip < 8; chip++) delay[chip] = 8'(2 + 3 * chip);
    repeat (12) @(posedge clk);
    reset_pulse();
    wait_link_cycle(link_cycle + 10);
    check(events.size() == 1, $sformatf("%0d events after reset, expected 1", events.size()));
    drain_all();

    // previous frame ends in the same tick as the delay, one before and one after
    set_delays(40, 40);
    add_trigger(link_cycle + 5);
    add_trigger(link_cycle + 5 + 510);
    add_trigger(link_cycle + 5 + 1019);
    add_trigger(link_cycle + 5 + 1531);
    drain_all();

    // delays below two, the largest delay, close triggers
    set_delays(0, 0);
    delay[0] = 8'd0;
    delay[1] = 8'd1;
    delay[2] = 8'd2;
    delay[3] = 8'd255;
    delay[4] = 8'd3;
    delay[5] = 8'd254;
    delay[6] = 8'd100;
    delay[7] = 8'd128;
    burst(6, 1, 3);
    drain_all();

    // random bursts against a pixel side of varying speed
    for (int round = 0; round < 12; round++) begin
      set_delays(0, 255);
      pixel_slow = (round % 3 == 0) ? 6000 : 500;
      burst(int'($urandom_range(2, 8)), 1, 509);
      if (round % 4 == 3) drain_all();
    end
    drain_all();

    // the pixel side takes nothing for a while, so the eighth event finds no slot
    set_delays(0, 255);
    pixel_stop = 1'b1;
    overflow_total = 0;
    burst(10, 510, 520);
    pixel_stop = 1'b0;
    pixel_slow = 300;
    drain_all();
    check(overflow_total >= 3, $sformatf("%0d events found no slot, expected at least 3", overflow_total));

    // more than 16 pending triggers
    set_delays(2, 20);
    pixel_slow = 300;
    burst(20, 1, 2);
    drain_all();
    check(refused_total >= 4, $sformatf("%0d triggers refused, expected at least 4", refused_total));

    // event queue full: nothing taken, so events from the 17th on are lost
    set_delays(2, 10);
    strip_stop = 1'b1;
    pixel_stop = 1'b1;
    lost_before = lost_total;
    burst(20, 520, 530);
    wait_link_cycle(link_cycle + 600);
    check(lost_total - lost_before == 4, $sformatf("%0d events lost, expected 4", lost_total - lost_before));
    strip_stop = 1'b0;
    pixel_stop = 1'b0;
    drain_all();

    // a lost event that holds a slot, between slotted events still in use
    set_delays(2, 10);
    strip_stop = 1'b1;
    pixel_stop = 1'b1;
    burst(1, 520, 530);
    hold = 1'b1;
    burst(15, 520, 530);
    hold = 1'b0;
    burst(1, 520, 530);
    strip_stop = 1'b0;
    pixel_stop = 1'b0;
    pixel_slow = 3000;
    burst(3, 520, 530);
    drain_all();
    check(lost_slotted > 0, "no lost event held a slot");

    // hold: new events take no slot, then clear and allocate from slot 0
    set_delays(2, 200);
    pixel_slow = 300;
    burst(3, 100, 300);
    hold = 1'b1;
    overflow_total = 0;
    burst(4, 300, 600);
    drain_all();
    check(overflow_total >= 3, $sformatf("%0d events overflowed in hold", overflow_total));
    @(posedge clk);
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
    hold <= 1'b0;
    burst(3, 510, 520);
    drain_all();

    // reset in mid-traffic
    set_delays(0, 255);
    pixel_slow = 800;
    burst(5, 100, 400);
    wait_link_cycle(link_cycle + 300);
    reset_pulse();
    wait_link_cycle(link_cycle + 5);
    check(events.size() == 1 && events[0].number == 0, "event numbers restart after reset");
    burst(4, 1, 509);
    drain_all();

    for (seed_runs = 0; seed_runs < 6; seed_runs++) begin
      set_delays(0, 255);
      pixel_slow = int'($urandom_range(200, 3000));
      pixel_outstanding = int'($urandom_range(1, 3));
      burst(int'($urandom_range(4, 18)), 1, 700);
    end
    drain_all();

    check(same_tick > 0, "no frame started in the tick where the previous one ended");
    $display("%0d events with no slot, %0d refused, %0d lost (%0d with a slot), %0d starts on a frame end",
             overflow_total, refused_total, lost_total, lost_slotted, same_tick);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL timeout");
    $finish;
  end

endmodule
