module list_bank_tb;
  import cic_pkg::*;

  localparam int ENTRIES = 512;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clear = 1'b0;
  logic [4:0]   rsv_count = '0;
  logic [8:0]   rsv_entry;
  logic [9:0]   free;
  logic         head_closed;
  logic         wr_en = 1'b0;
  logic [8:0]   wr_entry = '0;
  logic [31:0]  wr_data = '0;
  logic         wr_ready;
  logic         end_valid = 1'b0;
  logic [15:0]  end_number = '0;
  logic         end_overflow = 1'b0;
  logic         end_truncated = 1'b0;
  logic [11:0]  end_dropped = '0;
  logic         end_ready;
  logic         rec_avail;
  logic         rec_pop = 1'b0;
  logic         rec_gnt;
  logic         rec_valid;
  logic [31:0]  rec_data;
  logic         evt_ended;
  logic         evt_done;
  logic [15:0]  evt_number;
  logic         evt_overflow;
  logic         evt_truncated;
  logic [11:0]  evt_dropped;
  logic         evt_pop = 1'b0;
  logic         empty;
  bist_result_t bist_result;

  always #5 clk = ~clk;

  list_bank dut (
    .clk_i          (clk),
    .rst_ni         (rst_n),
    .scan_en_i      (1'b0),
    .clear_i        (clear),
    .rsv_count_i    (rsv_count),
    .rsv_entry_o    (rsv_entry),
    .free_o         (free),
    .head_closed_o  (head_closed),
    .wr_en_i        (wr_en),
    .wr_entry_i     (wr_entry),
    .wr_data_i      (wr_data),
    .wr_ready_o     (wr_ready),
    .end_i          (end_valid),
    .end_number_i   (end_number),
    .end_overflow_i (end_overflow),
    .end_truncated_i(end_truncated),
    .end_dropped_i  (end_dropped),
    .end_ready_o    (end_ready),
    .rec_avail_o    (rec_avail),
    .rec_pop_i      (rec_pop),
    .rec_gnt_o      (rec_gnt),
    .rec_valid_o    (rec_valid),
    .rec_data_o     (rec_data),
    .evt_ended_o    (evt_ended),
    .evt_done_o     (evt_done),
    .evt_number_o   (evt_number),
    .evt_overflow_o (evt_overflow),
    .evt_truncated_o(evt_truncated),
    .evt_dropped_o  (evt_dropped),
    .evt_pop_i      (evt_pop),
    .empty_o        (empty),
    .bist_en_i      (1'b0),
    .bist_cmd_i     ('0),
    .bist_result_o  (bist_result)
  );

  // reference model
  typedef struct {
    logic [15:0] number;
    logic        overflow;
    logic        truncated;
    logic [11:0] dropped;
    int          last;
  } ended_t;

  typedef struct {
    longint      due;
    logic [31:0] data;
  } read_t;

  int          head;
  int          tail;
  int          free_count;
  bit          closed [ENTRIES];
  logic [31:0] memory [ENTRIES];
  ended_t      directory [$];
  read_t       reads [$];
  longint      cycle;
  int          passed;
  int          failed;
  int          popped;
  int          events_popped;
  int          peak_used;

  function automatic void model_reset();
    head = 0;
    tail = 0;
    free_count = ENTRIES;
    foreach (closed[entry]) begin
      closed[entry] = 1'b0;
    end
    directory.delete();
  endfunction

  function automatic bit model_done();
    return directory.size() != 0 && head == directory[0].last;
  endfunction

  function automatic bit model_avail();
    return closed[head % ENTRIES] && !model_done();
  endfunction

  function automatic bit model_grant();
    return rec_pop && !wr_en;
  endfunction

  // inputs as they stand at the edge
  function automatic void model_edge();
    bit grant;
    grant = model_grant();
    if (clear) begin
      model_reset();
      return;
    end
    if (wr_en) begin
      closed[wr_entry] = 1'b1;
      memory[wr_entry] = wr_data;
    end
    if (grant) begin
      reads.push_back('{due: cycle + 1, data: memory[head % ENTRIES]});
      closed[head % ENTRIES] = 1'b0;
      head = (head + 1) % 1024;
      popped++;
    end
    if (end_valid && directory.size() < 4) begin
      directory.push_back('{end_number, end_overflow, end_truncated, end_dropped, tail});
    end
    if (evt_pop) begin
      void'(directory.pop_front());
      events_popped++;
    end
    tail = (tail + rsv_count) % 1024;
    free_count = free_count - rsv_count + int'(grant);
    if (ENTRIES - free_count > peak_used) begin
      peak_used = ENTRIES - free_count;
    end
  endfunction

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // registered outputs against the model
  task automatic check_state();
    check(rsv_entry == 9'(tail % ENTRIES), $sformatf("rsv_entry %0d, model %0d", rsv_entry, tail % ENTRIES));
    check(free == 10'(free_count), $sformatf("free %0d, model %0d", free, free_count));
    check(head_closed == closed[head % ENTRIES], "head_closed");
    check(rec_avail == model_avail(), $sformatf("rec_avail %0b, model %0b", rec_avail, model_avail()));
    check(wr_ready == 1'b1, "wr_ready");
    check(end_ready == (directory.size() < 4), "end_ready");
    check(evt_ended == (directory.size() != 0), "evt_ended");
    check(evt_done == model_done(), $sformatf("evt_done %0b, model %0b", evt_done, model_done()));
    if (directory.size() != 0) begin
      check(evt_number == directory[0].number, "evt_number");
      check(evt_overflow == directory[0].overflow, "evt_overflow");
      check(evt_truncated == directory[0].truncated, "evt_truncated");
      check(evt_dropped == directory[0].dropped, "evt_dropped");
    end
    check(empty == (free_count == ENTRIES && directory.size() == 0), "empty");
    if (reads.size() != 0 && reads[0].due == cycle) begin
      check(rec_valid, "rec_valid missing");
      check(rec_data == reads[0].data, $sformatf("rec_data %08x, model %08x", rec_data, reads[0].data));
      void'(reads.pop_front());
    end else begin
      check(!rec_valid, "rec_valid without a grant");
    end
  endtask

  function automatic void quiet();
    rsv_count = '0;
    wr_en = 1'b0;
    end_valid = 1'b0;
    rec_pop = 1'b0;
    evt_pop = 1'b0;
    clear = 1'b0;
  endfunction

  // one cycle: the edge, then the next inputs from drive
  task automatic step();
    @(posedge clk);
    cycle++;
    if (rst_n) begin
      model_edge();
    end
    #2;
    check_state();
  endtask

  // random legal traffic
  int reserve_weight;
  int write_weight;
  int pop_weight;
  int end_weight;
  int zero_weight;

  function automatic void drive_random();
    int open_entries [$];
    int count;
    quiet();

    count = $urandom_range(0, 99) < reserve_weight ? $urandom_range(1, 4) : 0;
    if ($urandom_range(0, 199) == 0) begin
      count = $urandom_range(5, 31);
    end
    if (count > free_count) begin
      count = free_count;
    end
    rsv_count = 5'(count);

    for (int offset = 0; offset < ENTRIES - free_count + count; offset++) begin
      if (!closed[(head + offset) % ENTRIES]) begin
        open_entries.push_back((head + offset) % ENTRIES);
      end
    end
    if (open_entries.size() != 0 && $urandom_range(0, 99) < write_weight) begin
      wr_en = 1'b1;
      wr_entry = 9'(open_entries[$urandom_range(0, open_entries.size() - 1)]);
      wr_data = $urandom_range(0, 99) < zero_weight ? 32'd0 : $urandom;
    end

    if ($urandom_range(0, 99) < end_weight) begin
      end_valid = 1'b1;
      end_number = 16'($urandom);
      end_overflow = 1'($urandom);
      end_truncated = 1'($urandom);
      end_dropped = 12'($urandom);
    end

    rec_pop = model_avail() && $urandom_range(0, 99) < pop_weight;
    evt_pop = model_done() && $urandom_range(0, 3) == 0;
  endfunction

  task automatic run_random(input int cycles);
    for (int index = 0; index < cycles; index++) begin
      drive_random();
      #1;
      check(rec_gnt == model_grant(), "rec_gnt");
      step();
    end
    quiet();
  endtask

  // reset mid-traffic, asserted away from the clock edge and released just after one
  task automatic reset_now(input int cycles, input bit noise);
    #($urandom_range(1, 6));
    rst_n = 1'b0;
    quiet();
    model_reset();
    reads.delete();
    #1;
    check(free == 10'd512 && empty && !rec_avail && !evt_ended && !rec_valid && rsv_entry == 9'd0,
          "outputs during reset");
    for (int index = 0; index < cycles; index++) begin
      if (noise) begin
        rsv_count = 5'($urandom);
        end_valid = 1'($urandom);
      end
      @(posedge clk);
      cycle++;
    end
    quiet();
    #1 rst_n = 1'b1;
    #1;
    check_state();
  endtask

  // directed: a reservation, its write and the event end in the first cycle after reset
  task automatic first_cycle_after_reset();
    reset_now(4, 1'b1);
    rsv_count = 5'd1;
    wr_en = 1'b1;
    wr_entry = 9'd0;
    wr_data = 32'h8123_4567;
    step();
    quiet();
    end_valid = 1'b1;
    end_number = 16'd77;
    step();
    quiet();
    check(rec_avail && head_closed && free == 10'd511, "first-cycle record visible");
    rec_pop = 1'b1;
    #1;
    check(rec_gnt, "first-cycle record granted");
    step();
    quiet();
    check(free == 10'd512, "entry free in the cycle after its grant");
    check(evt_done && evt_number == 16'd77, "event done after its only record");
    evt_pop = 1'b1;
    step();
    quiet();
    step();
    check(empty, "empty after the first event");
  endtask

  // directed: one event of all 512 entries, written in reverse order
  task automatic whole_bank_event();
    reset_now(2, 1'b0);
    rsv_count = 5'd16;
    for (int index = 0; index < 32; index++) begin
      step();
    end
    quiet();
    check(free == 10'd0 && !head_closed && !rec_avail, "full bank, head open");
    end_valid = 1'b1;
    end_number = 16'd512;
    step();
    quiet();
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      wr_en = 1'b1;
      wr_entry = 9'(entry);
      wr_data = 32'h4000_0000 | 32'(entry);
      step();
      check(evt_ended && !evt_done, "ended event of 512 entries not done");
      check(rec_avail == (entry == 0), "record available only once the head is closed");
    end
    quiet();
    while (rec_avail) begin
      rec_pop = 1'b1;
      step();
    end
    quiet();
    step();
    check(evt_done && free == 10'd512, "512-entry event done after the last pop");
    evt_pop = 1'b1;
    step();
    quiet();
    step();
    check(empty, "empty after the 512-entry event");
  endtask

  // directed: a fifth ended event waits for room in the directory
  task automatic directory_full();
    reset_now(2, 1'b0);
    for (int index = 0; index < 4; index++) begin
      end_valid = 1'b1;
      end_number = 16'(index);
      step();
    end
    quiet();
    check(!end_ready && evt_done, "directory full");
    end_valid = 1'b1;
    end_number = 16'd4;
    step();
    quiet();
    evt_pop = 1'b1;
    step();
    quiet();
    check(end_ready && evt_number == 16'd1, "refused end not recorded");
    while (evt_ended) begin
      evt_pop = 1'b1;
      step();
      quiet();
    end
    step();
    check(empty, "empty after the directory drains");
  endtask

  // directed: a write and a pop in one cycle, the write goes first
  task automatic write_before_pop();
    reset_now(2, 1'b0);
    rsv_count = 5'd2;
    wr_en = 1'b1;
    wr_entry = 9'd0;
    wr_data = 32'h8000_0001;
    step();
    quiet();
    rec_pop = 1'b1;
    wr_en = 1'b1;
    wr_entry = 9'd1;
    wr_data = 32'h8000_0002;
    #1;
    check(!rec_gnt, "pop refused while writing");
    step();
    quiet();
    rec_pop = 1'b1;
    #1;
    check(rec_gnt, "pop granted after the write");
    step();
    quiet();
    step();
    step();
  endtask

  // directed: clear empties a bank that holds entries and events
  task automatic clear_bank();
    rsv_count = free_count < 9 ? 5'(free_count) : 5'd9;
    step();
    quiet();
    end_valid = 1'b1;
    step();
    quiet();
    clear = 1'b1;
    step();
    quiet();
    step();
    check(empty && free == 10'd512 && rsv_entry == 9'd0 && !head_closed, "empty after clear");
  endtask

  initial begin
    cycle = 0;
    passed = 0;
    failed = 0;
    popped = 0;
    events_popped = 0;
    peak_used = 0;
    model_reset();
    foreach (memory[entry]) begin
      memory[entry] = '0;
    end
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    first_cycle_after_reset();
    whole_bank_event();
    directory_full();
    write_before_pop();
    clear_bank();

    // random phases: filling, draining, balanced, with resets and clears in between
    for (int phase = 0; phase < 60; phase++) begin
      reserve_weight = $urandom_range(10, 90);
      write_weight = $urandom_range(20, 90);
      pop_weight = $urandom_range(10, 100);
      end_weight = $urandom_range(0, 5);
      zero_weight = $urandom_range(0, 60);
      run_random(3000);
      case ($urandom_range(0, 5))
        0: reset_now($urandom_range(1, 5), 1'b1);
        1: clear_bank();
        default: ;
      endcase
    end

    $display("list_bank: %0d records and %0d events popped, peak %0d entries in use", popped, events_popped,
             peak_used);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0 && popped > 10000 && peak_used == ENTRIES) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #10ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $display("BENCH FAIL: no end after 10ms");
    $finish;
  end

endmodule
