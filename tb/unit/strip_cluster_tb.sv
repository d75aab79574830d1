module strip_cluster_tb;
  import cic_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // hit-map buffers
  logic [7:0]       wr_en = '0;
  logic [7:0][7:0]  wr_addr = '0;
  logic [7:0][63:0] wr_data = '0;
  logic [7:0]       pix_req = '0;
  logic [7:0]       pix_addr = '0;
  logic [7:0]       pix_gnt;
  logic [7:0]       pix_valid;
  logic [7:0]       strip_req;
  logic [7:0]       strip_addr;
  logic [7:0]       strip_gnt;
  logic [7:0]       strip_valid;
  logic [7:0][63:0] map_data;

  for (genvar chip = 0; chip < 8; chip++) begin : g_chip
    hitbuf u_hitbuf (
      .clk_i        (clk),
      .rst_ni       (rst_n),
      .scan_en_i    (1'b0),
      .wr_en_i      (wr_en[chip]),
      .wr_addr_i    (wr_addr[chip]),
      .wr_data_i    (wr_data[chip]),
      .pix_req_i    (pix_req[chip]),
      .pix_addr_i   (pix_addr),
      .pix_gnt_o    (pix_gnt[chip]),
      .pix_valid_o  (pix_valid[chip]),
      .strip_req_i  (strip_req[chip]),
      .strip_addr_i (strip_addr),
      .strip_gnt_o  (strip_gnt[chip]),
      .strip_valid_o(strip_valid[chip]),
      .rdata_o      (map_data[chip]),
      .bist_en_i    (1'b0),
      .bist_cmd_i   ('0),
      .bist_result_o()
    );
  end

  // strip clusterizer
  logic        freeze = 1'b0;
  logic        evt_valid = 1'b0;
  logic [15:0] evt_number = '0;
  logic [2:0]  evt_slot = '0;
  logic        evt_take;
  logic        evt_release;
  logic [4:0]  rsv_count;
  logic [8:0]  rsv_entry = '0;
  logic [9:0]  free = 10'd512;
  logic        bank_wr_en;
  logic [8:0]  bank_wr_entry;
  logic [31:0] bank_wr_data;
  logic        wr_ready = 1'b1;
  logic        end_valid;
  logic [15:0] end_number;
  logic        end_overflow;
  logic        end_truncated;
  logic [11:0] end_dropped;
  logic        end_ready = 1'b1;

  strip_cluster dut (
    .clk_i          (clk),
    .rst_ni         (rst_n),
    .scan_en_i      (1'b0),
    .freeze_i       (freeze),
    .evt_valid_i    (evt_valid),
    .evt_number_i   (evt_number),
    .evt_slot_i     (evt_slot),
    .evt_take_o     (evt_take),
    .evt_release_o  (evt_release),
    .rd_req_o       (strip_req),
    .rd_addr_o      (strip_addr),
    .rd_gnt_i       (strip_gnt),
    .rd_valid_i     (strip_valid),
    .rd_data_i      (map_data),
    .rsv_count_o    (rsv_count),
    .rsv_entry_i    (rsv_entry),
    .free_i         (free),
    .head_closed_i  (1'b0),
    .wr_en_o        (bank_wr_en),
    .wr_entry_o     (bank_wr_entry),
    .wr_data_o      (bank_wr_data),
    .wr_ready_i     (wr_ready),
    .end_o          (end_valid),
    .end_number_o   (end_number),
    .end_overflow_o (end_overflow),
    .end_truncated_o(end_truncated),
    .end_dropped_o  (end_dropped),
    .end_ready_i    (end_ready)
  );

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

  // shadow of the buffers and the read pipes
  logic [63:0] shadow [8][256];
  logic [63:0] pipe_data [8][2];
  bit          pipe_pix [8][2];
  bit          pipe_strip [8][2];
  bit          pipe_read [8][2];
  logic [63:0] last_read [8];
  bit          read_known [8];
  int          pixel_reads;
  int          contended;

  always @(posedge clk) begin
    for (int chip = 0; chip < 8; chip++) begin
      // arbitration
      check(pix_gnt[chip] == (pix_req[chip] && !wr_en[chip]), $sformatf("chip %0d pixel grant", chip));
      check(strip_gnt[chip] == (strip_req[chip] && !wr_en[chip] && !pix_req[chip]), $sformatf("chip %0d strip grant", chip));
      if (strip_req[chip] && (wr_en[chip] || pix_req[chip])) contended++;

      // read data two cycles after the grant, held otherwise
      // a reset forgets the read word
      if (rst_n) begin
        check(pix_valid[chip] == pipe_pix[chip][1], $sformatf("chip %0d pixel valid", chip));
        check(strip_valid[chip] == pipe_strip[chip][1], $sformatf("chip %0d strip valid", chip));
        if (pipe_read[chip][1]) begin
          check(map_data[chip] == pipe_data[chip][1], $sformatf("chip %0d read data", chip));
          last_read[chip] = pipe_data[chip][1];
          read_known[chip] = 1'b1;
        end else if (read_known[chip]) begin
          check(map_data[chip] == last_read[chip], $sformatf("chip %0d read data not held", chip));
        end
      end else begin
        read_known[chip] = 1'b0;
      end
      pipe_pix[chip][1] = pipe_pix[chip][0] && rst_n;
      pipe_strip[chip][1] = pipe_strip[chip][0] && rst_n;
      pipe_read[chip][1] = pipe_read[chip][0] && rst_n;
      pipe_data[chip][1] = pipe_data[chip][0];
      pipe_pix[chip][0] = rst_n && pix_gnt[chip];
      pipe_strip[chip][0] = rst_n && strip_gnt[chip];
      pipe_read[chip][0] = rst_n && (pix_gnt[chip] || strip_gnt[chip]);
      if (pix_gnt[chip]) begin
        pipe_data[chip][0] = shadow[chip][pix_addr];
        pixel_reads++;
      end
      if (strip_gnt[chip]) pipe_data[chip][0] = shadow[chip][strip_addr];
      if (wr_en[chip]) shadow[chip][wr_addr[chip]] = wr_data[chip];
    end
  end

  // events and their expected records
  typedef struct {
    int          number;
    int          slot;
    logic [119:0] row [8];
    int          records [$];
  } event_t;

  event_t prepared [$];
  event_t taken [$];
  int     next_number = 0;

  function automatic void add_runs(ref event_t entry);
    entry.records.delete();
    if (entry.slot == 7) return;
    for (int chip = 0; chip < 8; chip++) begin
      int first;
      first = -1;
      for (int strip = 0; strip <= 120; strip++) begin
        bit hit;
        hit = (strip < 120) ? entry.row[chip][strip] : 1'b0;
        if (hit && first < 0) first = strip;
        if (!hit && first >= 0) begin
          entry.records.push_back({2'b01, 3'(chip), 7'(first), 7'(strip - first), 13'd0});
          first = -1;
        end
      end
    end
  endfunction

  // map writer: the strip rows of prepared events, and other words to disturb reads
  int  write_queue_chip [$];
  int  write_queue_addr [$];
  logic [63:0] write_queue_data [$];
  bit  slot_busy [7];
  int  disturb_rate = 0;

  always @(posedge clk) begin
    bit queued_write;
    wr_en <= '0;
    queued_write = write_queue_chip.size() > 0;
    if (queued_write) begin
      int chip;
      chip = write_queue_chip.pop_front();
      wr_en[chip] <= 1'b1;
      wr_addr[chip] <= 8'(write_queue_addr.pop_front());
      wr_data[chip] <= write_queue_data.pop_front();
    end
    for (int chip = 0; chip < 8; chip++) begin
      if (rst_n && disturb_rate > 0 && $urandom_range(0, 99) < disturb_rate && !queued_write) begin
        int word;
        word = int'($urandom_range(2, 33));
        wr_en[chip] <= 1'b1;
        wr_addr[chip] <= 8'(34 * int'($urandom_range(0, 6)) + word);
        wr_data[chip] <= {$urandom, $urandom};
      end
    end
  end

  // pixel side: one chip at a time, request held until granted
  int pixel_rate = 0;
  int pixel_chip = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      pix_req <= '0;
    end else if (pix_req == 0 || (pix_gnt[pixel_chip])) begin
      pix_req <= '0;
      if (pixel_rate > 0 && $urandom_range(0, 99) < pixel_rate) begin
        pixel_chip = int'($urandom_range(0, 7));
        pix_req <= 8'(1 << pixel_chip);
        pix_addr <= 8'($urandom);
      end
    end
  end

  // event queue
  int gap_rate = 0;

  // The queue offers events during reset too, which must not be taken.
  always @(posedge clk) begin
    if (evt_take) begin
      check(rst_n && evt_valid && !freeze, "take without a valid event, while frozen or in reset");
      taken.push_back(prepared.pop_front());
    end
    if (prepared.size() > 0 && ($urandom_range(0, 99) >= gap_rate)) begin
      event_t next;
      next = prepared[0];
      evt_valid <= 1'b1;
      evt_number <= 16'(next.number);
      evt_slot <= 3'(next.slot);
    end else if (evt_take || !evt_valid || prepared.size() == 0) begin
      evt_valid <= 1'b0;
    end
  end

  // list bank: a ring of 512 entries emptied by a merger at its own pace
  int  bank_used = 0;
  int  pop_rate = 100;
  int  ready_rate = 100;
  int  end_rate = 100;
  int  events_done = 0;
  int  records_done = 0;
  int  strip_grants = 0;
  int  release_count = 0;
  int  take_cycle = 0;
  int  release_due = -1;
  int  cycle = 0;
  int  busy_cycles = 0;
  bit  measure = 1'b0;
  int  measured_events = 0;
  int  measured_cycles = 0;
  bit  full_seen = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      bank_used = 0;
      rsv_entry <= '0;
      free <= 10'd512;
    end else begin
      int used;
      used = bank_used;

      // writes
      check(rsv_count == {4'd0, bank_wr_en}, "reservation without a write");
      if (bank_wr_en) begin
        check(free != 0 && wr_ready, "write while the bank is full or not ready");
        check(bank_wr_entry == rsv_entry, "write not at the reserved entry");
        if (taken.size() == 0 || taken[0].records.size() == 0) begin
          check(1'b0, $sformatf("unexpected record %h", bank_wr_data));
        end else begin
          int expected;
          expected = taken[0].records.pop_front();
          check(bank_wr_data == 32'(expected),
                $sformatf("event %0d record %h, expected %h", taken[0].number, bank_wr_data, 32'(expected)));
        end
        rsv_entry <= rsv_entry + 9'd1;
        used++;
        records_done++;
      end
      if (used == 512) full_seen = 1'b1;
      if (used > 0 && $urandom_range(0, 99) < pop_rate) used--;
      bank_used = used;
      free <= 10'(512 - used);
      wr_ready <= $urandom_range(0, 99) < ready_rate;

      // end of event
      if (end_valid && end_ready) begin
        if (taken.size() == 0) begin
          check(1'b0, "end without an event");
        end else begin
          event_t entry;
          entry = taken.pop_front();
          check(int'(end_number) == entry.number, $sformatf("end number %0d, expected %0d", end_number, entry.number));
          check(end_overflow == (entry.slot == 7), "end overflow flag");
          check(!end_truncated && end_dropped == 0, "end truncated or dropped");
          check(entry.records.size() == 0, $sformatf("event %0d ended with %0d records missing", entry.number,
                                                     entry.records.size()));
          if (entry.slot != 7) begin
            check(release_count == 1, $sformatf("event %0d released %0d times", entry.number, release_count));
            slot_busy[entry.slot] = 1'b0;
          end else begin
            check(release_count == 0, "overflow event released");
          end
          if (measure) begin
            measured_events++;
            measured_cycles += cycle - take_cycle;
          end
          events_done++;
        end
      end
      end_ready <= $urandom_range(0, 99) < end_rate;

      // reads of the event and its release
      if (evt_take) begin
        strip_grants = 0;
        release_count = 0;
        take_cycle = cycle;
      end
      for (int chip = 0; chip < 8; chip++) begin
        if (strip_gnt[chip]) begin
          check(taken.size() > 0 && int'(strip_addr) == 34 * taken[0].slot + (strip_grants % 2) &&
                chip == strip_grants / 2, $sformatf("strip read of chip %0d at %0d", chip, strip_addr));
          strip_grants++;
          if (strip_grants == 16) release_due = cycle + 1;
        end
      end
      if (evt_release) begin
        release_count++;
        check(cycle == release_due, "release not in the cycle after the last read");
      end
    end
  end

  // stimulus
  task automatic prepare(input int kind);
    event_t entry;
    int slot;
    entry.number = next_number;
    next_number = (next_number + 1) % 65536;
    slot = 7;
    if (kind != 7) begin
      do begin
        slot = int'($urandom_range(0, 6));
      end while (slot_busy[slot]);
      slot_busy[slot] = 1'b1;
    end
    entry.slot = slot;
    for (int chip = 0; chip < 8; chip++) begin
      logic [119:0] row;
      int density;
      case (kind)
        0: density = 3;
        1: density = 30;
        2: density = 60;
        3: density = 100;
        default: density = 0;
      endcase
      for (int strip = 0; strip < 120; strip++) begin
        row[strip] = $urandom_range(0, 99) < density;
      end
      if (kind == 4) begin
        for (int strip = 0; strip < 120; strip++) row[strip] = ((strip + chip) % 2) == 0;
      end
      if (kind == 5) begin
        // runs that touch the word boundary and the chip edges
        row = '0;
        case (chip)
          0: row[63] = 1'b1;
          1: row[64] = 1'b1;
          2: row[63:62] = 2'b11;
          3: row[65:63] = 3'b111;
          4: row[0] = 1'b1;
          5: row[119] = 1'b1;
          6: begin
            row[63:0] = '1;
          end
          default: begin
            row[119:64] = '1;
            row[62] = 1'b1;
          end
        endcase
      end
      if (kind == 6) row = '0;
      entry.row[chip] = row;
      if (slot != 7) begin
        write_queue_chip.push_back(chip);
        write_queue_addr.push_back(34 * slot);
        write_queue_data.push_back(row[63:0]);
        write_queue_chip.push_back(chip);
        write_queue_addr.push_back(34 * slot + 1);
        write_queue_data.push_back({8'h00, row[119:64]});
      end
    end
    add_runs(entry);
    while (write_queue_chip.size() > 0) @(posedge clk);
    @(posedge clk);
    prepared.push_back(entry);
  endtask

  task automatic wait_idle();
    for (int wait_cycles = 0; wait_cycles < 100000; wait_cycles++) begin
      @(posedge clk);
      if (prepared.size() == 0 && taken.size() == 0) break;
    end
    repeat (4) @(posedge clk);
    check(prepared.size() == 0 && taken.size() == 0 && !end_valid, "events left after the wait");
  endtask

  task automatic random_events(input int count);
    for (int index = 0; index < count; index++) begin
      int kind;
      kind = int'($urandom_range(0, 7));
      while (prepared.size() > 3 || (kind != 7 && slot_busy.sum() with (int'(item)) > 5)) @(posedge clk);
      prepare(kind);
    end
  endtask

  initial begin

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    prepare(0);
    wait_idle();

    // an event offered through reset is taken only after it
    freeze = 1'b1;
    prepare(2);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    freeze = 1'b0;
    repeat (4) @(posedge clk);
    check(taken.size() == 0 && evt_valid, "event taken in reset");
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    check(taken.size() == 1, "event not taken in the second cycle after reset");
    wait_idle();

    // directed rows and an event with no slot
    for (int kind = 3; kind <= 7; kind++) prepare(kind);
    wait_idle();

    // sparse events without contention, for the cycle count
    measure = 1'b1;
    for (int index = 0; index < 20; index++) begin
      prepare(0);
      wait_idle();
    end
    measure = 1'b0;
    $display("sparse events: %0d cycles each from take to end", measured_cycles / measured_events);
    check(measured_cycles / measured_events < 60, "strip work of a sparse event too slow");

    // contention from writes and pixel reads, stalls at the bank and the end
    disturb_rate = 20;
    pixel_rate = 60;
    ready_rate = 70;
    end_rate = 30;
    gap_rate = 30;
    random_events(60);
    wait_idle();
    check(contended > 0, "no strip read met a write or a pixel read");

    // a full bank: the merger stops, then drains slowly
    pop_rate = 0;
    for (int index = 0; index < 3; index++) prepare(4);
    repeat (2000) @(posedge clk);
    check(full_seen, "bank never became full");
    pop_rate = 40;
    wait_idle();

    // freeze holds new events back
    freeze = 1'b1;
    prepare(1);
    repeat (50) @(posedge clk);
    check(taken.size() == 0, "event taken while frozen");
    freeze = 1'b0;
    wait_idle();

    // reset in the middle of an event
    pop_rate = 100;
    prepare(2);
    prepare(4);
    while (taken.size() == 0) @(posedge clk);
    repeat (int'($urandom_range(3, 40))) @(posedge clk);
    #1;
    rst_n = 1'b0;
    prepared.delete();
    taken.delete();
    for (int slot = 0; slot < 7; slot++) slot_busy[slot] = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    prepare(1);
    wait_idle();

    random_events(40);
    wait_idle();

    $display("%0d events, %0d records, %0d pixel reads, %0d contended strip requests", events_done, records_done,
             pixel_reads, contended);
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
