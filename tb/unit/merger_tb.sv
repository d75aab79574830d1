module merger_tb;
  import cic_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic freeze = 1'b0;

  always #5 clk = ~clk;

  // clusterizer side of the banks
  logic [4:0]  strip_rsv_count = '0;
  logic [8:0]  strip_rsv_entry;
  logic [9:0]  strip_free;
  logic        strip_head_closed;
  logic        strip_wr_en = 1'b0;
  logic [8:0]  strip_wr_entry = '0;
  logic [31:0] strip_wr_data = '0;
  logic        strip_wr_ready;
  logic        strip_end = 1'b0;
  logic [15:0] strip_end_number = '0;
  logic        strip_end_overflow = 1'b0;
  logic        strip_end_ready;

  logic [4:0]  pixel_rsv_count = '0;
  logic [8:0]  pixel_rsv_entry;
  logic [9:0]  pixel_free;
  logic        pixel_head_closed;
  logic        pixel_wr_en = 1'b0;
  logic [8:0]  pixel_wr_entry = '0;
  logic [31:0] pixel_wr_data = '0;
  logic        pixel_wr_ready;
  logic        pixel_end = 1'b0;
  logic [15:0] pixel_end_number = '0;
  logic        pixel_end_overflow = 1'b0;
  logic        pixel_end_truncated = 1'b0;
  logic [11:0] pixel_end_dropped = '0;
  logic        pixel_end_ready;

  // between the banks and the merger
  logic        strip_rec_avail;
  logic        strip_rec_pop;
  logic        strip_rec_gnt;
  logic        strip_rec_valid;
  logic [31:0] strip_rec_data;
  logic        strip_evt_ended;
  logic        strip_evt_done;
  logic [15:0] strip_evt_number;
  logic        strip_evt_overflow;
  logic        strip_evt_pop;
  logic        strip_empty;
  logic        pixel_rec_avail;
  logic        pixel_rec_pop;
  logic        pixel_rec_gnt;
  logic        pixel_rec_valid;
  logic [31:0] pixel_rec_data;
  logic        pixel_evt_done;
  logic [15:0] pixel_evt_number;
  logic        pixel_evt_overflow;
  logic        pixel_evt_truncated;
  logic [11:0] pixel_evt_dropped;
  logic        pixel_evt_pop;
  logic        pixel_empty;

  // merger to output buffer
  logic        push;
  logic [63:0] push_data;
  logic        push_ready;
  logic        merger_idle;
  logic        trailer;
  logic        trailer_overflow;
  logic        trailer_truncated;
  logic [11:0] trailer_dropped;
  logic        pop_ready;
  logic        pop = 1'b0;
  logic        pop_valid;
  logic [63:0] pop_data;
  logic        outbuf_empty;

  bist_result_t result_strip;
  bist_result_t result_pixel;
  bist_result_t result_outbuf;

  list_bank u_strip_bank (
    .clk_i          (clk),
    .rst_ni         (rst_n),
    .scan_en_i      (1'b0),
    .clear_i        (1'b0),
    .rsv_count_i    (strip_rsv_count),
    .rsv_entry_o    (strip_rsv_entry),
    .free_o         (strip_free),
    .head_closed_o  (strip_head_closed),
    .wr_en_i        (strip_wr_en),
    .wr_entry_i     (strip_wr_entry),
    .wr_data_i      (strip_wr_data),
    .wr_ready_o     (strip_wr_ready),
    .end_i          (strip_end),
    .end_number_i   (strip_end_number),
    .end_overflow_i (strip_end_overflow),
    .end_truncated_i(1'b0),
    .end_dropped_i  (12'd0),
    .end_ready_o    (strip_end_ready),
    .rec_avail_o    (strip_rec_avail),
    .rec_pop_i      (strip_rec_pop),
    .rec_gnt_o      (strip_rec_gnt),
    .rec_valid_o    (strip_rec_valid),
    .rec_data_o     (strip_rec_data),
    .evt_ended_o    (strip_evt_ended),
    .evt_done_o     (strip_evt_done),
    .evt_number_o   (strip_evt_number),
    .evt_overflow_o (strip_evt_overflow),
    .evt_truncated_o(),
    .evt_dropped_o  (),
    .evt_pop_i      (strip_evt_pop),
    .empty_o        (strip_empty),
    .bist_en_i      (1'b0),
    .bist_cmd_i     ('0),
    .bist_result_o  (result_strip)
  );

  list_bank u_pixel_bank (
    .clk_i          (clk),
    .rst_ni         (rst_n),
    .scan_en_i      (1'b0),
    .clear_i        (1'b0),
    .rsv_count_i    (pixel_rsv_count),
    .rsv_entry_o    (pixel_rsv_entry),
    .free_o         (pixel_free),
    .head_closed_o  (pixel_head_closed),
    .wr_en_i        (pixel_wr_en),
    .wr_entry_i     (pixel_wr_entry),
    .wr_data_i      (pixel_wr_data),
    .wr_ready_o     (pixel_wr_ready),
    .end_i          (pixel_end),
    .end_number_i   (pixel_end_number),
    .end_overflow_i (pixel_end_overflow),
    .end_truncated_i(pixel_end_truncated),
    .end_dropped_i  (pixel_end_dropped),
    .end_ready_o    (pixel_end_ready),
    .rec_avail_o    (pixel_rec_avail),
    .rec_pop_i      (pixel_rec_pop),
    .rec_gnt_o      (pixel_rec_gnt),
    .rec_valid_o    (pixel_rec_valid),
    .rec_data_o     (pixel_rec_data),
    .evt_ended_o    (),
    .evt_done_o     (pixel_evt_done),
    .evt_number_o   (pixel_evt_number),
    .evt_overflow_o (pixel_evt_overflow),
    .evt_truncated_o(pixel_evt_truncated),
    .evt_dropped_o  (pixel_evt_dropped),
    .evt_pop_i      (pixel_evt_pop),
    .empty_o        (pixel_empty),
    .bist_en_i      (1'b0),
    .bist_cmd_i     ('0),
    .bist_result_o  (result_pixel)
  );

  merger dut (
    .clk_i                (clk),
    .rst_ni               (rst_n),
    .scan_en_i            (1'b0),
    .freeze_i             (freeze),
    .strip_rec_avail_i    (strip_rec_avail),
    .strip_rec_pop_o      (strip_rec_pop),
    .strip_rec_gnt_i      (strip_rec_gnt),
    .strip_rec_valid_i    (strip_rec_valid),
    .strip_rec_data_i     (strip_rec_data),
    .strip_evt_ended_i    (strip_evt_ended),
    .strip_evt_done_i     (strip_evt_done),
    .strip_evt_number_i   (strip_evt_number),
    .strip_evt_overflow_i (strip_evt_overflow),
    .strip_evt_pop_o      (strip_evt_pop),
    .pixel_rec_avail_i    (pixel_rec_avail),
    .pixel_rec_pop_o      (pixel_rec_pop),
    .pixel_rec_gnt_i      (pixel_rec_gnt),
    .pixel_rec_valid_i    (pixel_rec_valid),
    .pixel_rec_data_i     (pixel_rec_data),
    .pixel_evt_done_i     (pixel_evt_done),
    .pixel_evt_number_i   (pixel_evt_number),
    .pixel_evt_overflow_i (pixel_evt_overflow),
    .pixel_evt_truncated_i(pixel_evt_truncated),
    .pixel_evt_dropped_i  (pixel_evt_dropped),
    .pixel_evt_pop_o      (pixel_evt_pop),
    .push_o               (push),
    .push_data_o          (push_data),
    .push_ready_i         (push_ready),
    .idle_o               (merger_idle),
    .trailer_o            (trailer),
    .trailer_overflow_o   (trailer_overflow),
    .trailer_truncated_o  (trailer_truncated),
    .trailer_dropped_o    (trailer_dropped)
  );

  outbuf u_outbuf (
    .clk_i        (clk),
    .rst_ni       (rst_n),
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
    .bist_result_o(result_outbuf)
  );

  // events of a session
  typedef struct {
    logic [15:0] number;
    bit          overflow;
    bit          truncated;
    logic [11:0] dropped;
    logic [31:0] strips [$];
    logic [31:0] entries [$];
  } event_t;

  event_t      events [$];
  logic [63:0] expected [$];
  event_t      trailers [$];
  int          passed;
  int          failed;
  int          words_seen;
  int          events_seen;
  int          stalled_cycles;
  bit          abort;
  int          strip_gap;
  int          pixel_gap;
  int          pop_weight;
  int          freeze_weight;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  function automatic logic [63:0] header_word(input logic [15:0] number);
    return {2'b11, 2'b00, number, 44'd0};
  endfunction

  function automatic void pack(input logic [31:0] records [$]);
    for (int index = 0; index < records.size(); index += 2) begin
      expected.push_back({records[index], index + 1 < records.size() ? records[index + 1] : 32'd0});
    end
  endfunction

  function automatic void expect_event(input event_t event_item);
    logic [31:0] pixels [$];
    foreach (event_item.entries[index]) begin
      if (event_item.entries[index] != 32'd0) begin
        pixels.push_back(event_item.entries[index]);
      end
    end
    expected.push_back(header_word(event_item.number));
    pack(event_item.strips);
    pack(pixels);
    expected.push_back({2'b11, 2'b01, event_item.number, event_item.overflow, event_item.truncated,
                        10'(event_item.strips.size()), 12'(pixels.size()), event_item.dropped, 8'd0});
    trailers.push_back(event_item);
  endfunction

  function automatic event_t make_event(input int number);
    event_t item;
    int     strips;
    int     entries;
    int     shape;
    item.number = 16'(number);
    item.overflow = $urandom_range(0, 9) == 0;
    item.truncated = !item.overflow && $urandom_range(0, 5) == 0;
    item.dropped = item.truncated ? 12'($urandom_range(1, 4095)) : 12'd0;
    shape = $urandom_range(0, 19);
    strips = shape == 0 ? $urandom_range(300, 480) : $urandom_range(0, 12);
    entries = shape == 1 ? $urandom_range(400, 1200) : $urandom_range(0, 30);
    if (item.overflow) begin
      strips = 0;
      entries = 0;
    end
    for (int index = 0; index < strips; index++) begin
      item.strips.push_back({2'b01, 30'($urandom)});
    end
    for (int index = 0; index < entries; index++) begin
      item.entries.push_back($urandom_range(0, 2) == 0 ? 32'd0 : {2'b10, 30'($urandom)});
    end
    return item;
  endfunction

  // strip clusterizer: reserve and write in one cycle, then end the event
  task automatic strip_driver();
    foreach (events[index]) begin
      foreach (events[index].strips[record]) begin
        while (strip_free == 10'd0 || $urandom_range(0, 99) < strip_gap) begin
          @(posedge clk);
          #1;
          if (abort) return;
        end
        strip_rsv_count = 5'd1;
        strip_wr_en = 1'b1;
        strip_wr_entry = strip_rsv_entry;
        strip_wr_data = events[index].strips[record];
        @(posedge clk);
        #1;
        strip_rsv_count = '0;
        strip_wr_en = 1'b0;
        if (abort) return;
      end
      strip_end = 1'b1;
      strip_end_number = events[index].number;
      strip_end_overflow = events[index].overflow;
      do begin
        @(posedge clk);
        #1;
        if (abort) return;
      end while (!strip_end_ready_seen);
      strip_end = 1'b0;
    end
  endtask

  // the end is taken at the edge where end_ready was high
  bit strip_end_ready_seen;
  bit pixel_end_ready_seen;

  always @(posedge clk) begin
    strip_end_ready_seen <= strip_end && strip_end_ready;
    pixel_end_ready_seen <= pixel_end && pixel_end_ready;
  end

  // pixel clusterizer: reserve in order, write in any order, end after the last reservation
  int pending_entry [$];
  logic [31:0] pending_value [$];

  task automatic pixel_write_one();
    int pick;
    pixel_wr_en = 1'b0;
    if (pending_entry.size() != 0 && $urandom_range(0, 99) >= pixel_gap) begin
      pick = $urandom_range(0, 3) == 0 ? $urandom_range(0, pending_entry.size() - 1) : 0;
      pixel_wr_en = 1'b1;
      pixel_wr_entry = 9'(pending_entry[pick]);
      pixel_wr_data = pending_value[pick];
      pending_entry.delete(pick);
      pending_value.delete(pick);
    end
  endtask

  task automatic pixel_driver();
    int next;
    int count;
    foreach (events[index]) begin
      next = 0;
      while (next < events[index].entries.size()) begin
        pixel_write_one();
        count = $urandom_range(0, 99) < pixel_gap ? 0 : $urandom_range(1, 3);
        if (count > events[index].entries.size() - next) begin
          count = events[index].entries.size() - next;
        end
        if (count > pixel_free) begin
          count = pixel_free;
        end
        pixel_rsv_count = 5'(count);
        for (int offset = 0; offset < count; offset++) begin
          pending_entry.push_back((pixel_rsv_entry + offset) % 512);
          pending_value.push_back(events[index].entries[next + offset]);
        end
        next += count;
        @(posedge clk);
        #1;
        pixel_rsv_count = '0;
        pixel_wr_en = 1'b0;
        if (abort) return;
      end
      pixel_end = 1'b1;
      pixel_end_number = events[index].number;
      pixel_end_overflow = events[index].overflow;
      pixel_end_truncated = events[index].truncated;
      pixel_end_dropped = events[index].dropped;
      do begin
        pixel_write_one();
        @(posedge clk);
        #1;
        pixel_wr_en = 1'b0;
        if (abort) return;
      end while (!pixel_end_ready_seen);
      pixel_end = 1'b0;
    end
    while (pending_entry.size() != 0) begin
      pixel_write_one();
      @(posedge clk);
      #1;
      pixel_wr_en = 1'b0;
      if (abort) return;
    end
  endtask

  // framer side: pop at random, check every word and trailer pulse
  always @(posedge clk) begin
    #1;
    if (rst_n) begin
      if (pop_valid) begin
        words_seen++;
        if (expected.size() == 0) begin
          check(1'b0, $sformatf("unexpected word %016x", pop_data));
        end else begin
          check(pop_data == expected[0], $sformatf("word %016x, expected %016x", pop_data, expected[0]));
          void'(expected.pop_front());
        end
      end
      pop = pop_ready && $urandom_range(0, 99) < pop_weight;
      if (push && !push_ready) begin
        stalled_cycles++;
      end
    end else begin
      pop = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && trailer) begin
      events_seen++;
      if (trailers.size() == 0) begin
        check(1'b0, "unexpected trailer pulse");
      end else begin
        check(trailer_overflow == trailers[0].overflow && trailer_truncated == trailers[0].truncated &&
              trailer_dropped == trailers[0].dropped, "trailer flags");
        void'(trailers.pop_front());
      end
    end
  end

  // freeze: no event starts while it is high
  logic idle_before;

  always @(posedge clk) begin
    #1;
    if (rst_n) begin
      if (idle_before && freeze) begin
        check(merger_idle, "event started while frozen");
      end
      idle_before = merger_idle;
      freeze = $urandom_range(0, 99) < freeze_weight;
    end else begin
      idle_before = 1'b0;
      freeze = 1'b0;
    end
  end

  // a session: events from number 0 after a reset, optionally cut by another reset
  task automatic session(input int count, input bit cut);
    int limit;
    abort = 1'b0;
    events.delete();
    expected.delete();
    trailers.delete();
    pending_entry.delete();
    pending_value.delete();
    for (int index = 0; index < count; index++) begin
      events.push_back(make_event(index));
      expect_event(events[index]);
    end
    limit = 400000;
    fork
      strip_driver();
      pixel_driver();
      begin
        if (cut) begin
          repeat ($urandom_range(200, 4000)) @(posedge clk);
        end else begin
          while ((expected.size() != 0 || !merger_idle) && limit > 0) begin
            @(posedge clk);
            limit--;
          end
        end
        abort = 1'b1;
      end
    join
    if (!cut) begin
      check(expected.size() == 0, $sformatf("%0d words missing", expected.size()));
      check(trailers.size() == 0, "trailer pulses missing");
      repeat (3) @(posedge clk);
      #2;
      check(merger_idle && strip_empty && pixel_empty && outbuf_empty, "idle and empty after the session");
    end
  endtask

  // reset asserted between edges, released just after an edge
  task automatic reset_all(input int cycles);
    #($urandom_range(2, 7));
    rst_n = 1'b0;
    strip_rsv_count = '0;
    strip_wr_en = 1'b0;
    strip_end = 1'b0;
    pixel_rsv_count = '0;
    pixel_wr_en = 1'b0;
    pixel_end = 1'b0;
    pop = 1'b0;
    #1;
    check(merger_idle && !push && strip_empty && pixel_empty && outbuf_empty && !pop_ready && push_ready,
          "outputs during reset");
    repeat (cycles) @(posedge clk);
    #1 rst_n = 1'b1;
  endtask

  initial begin
    passed = 0;
    failed = 0;
    words_seen = 0;
    events_seen = 0;
    stalled_cycles = 0;
    strip_gap = 20;
    pixel_gap = 20;
    pop_weight = 50;
    freeze_weight = 0;
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int run = 0; run < 24; run++) begin
      strip_gap = $urandom_range(0, 80);
      pixel_gap = $urandom_range(0, 80);
      pop_weight = run % 4 == 0 ? 100 : $urandom_range(2, 60);
      freeze_weight = run % 3 == 0 ? $urandom_range(10, 90) : 0;
      session($urandom_range(5, 60), run % 5 == 4);
      reset_all($urandom_range(1, 4));
    end

    $display("merger: %0d words and %0d events checked, %0d cycles with a push held back", words_seen,
             events_seen, stalled_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && words_seen > 5000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL: no end after 20ms");
    $finish;
  end

endmodule
