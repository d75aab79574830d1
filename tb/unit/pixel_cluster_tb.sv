module pixel_cluster_tb #(
  parameter int WINDOW = 12
);

  localparam int CHIPS = 8;
  localparam int ROWS = 16;
  localparam int COLUMNS = 120;
  localparam int ENTRIES = 512;
  localparam int MAX_EVENTS = 96;
  localparam int MAX_CLUSTERS = 4096;
  localparam int MAX_LOG = 65536;

  // Loop bounds held in variables keep the simulator from unrolling the
  // model's loops, which would make the bench slow to build.
  int chips = CHIPS;
  int rows = ROWS;
  int columns = COLUMNS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // device under test
  logic             freeze = 1'b0;
  logic             evt_valid = 1'b0;
  logic [15:0]      evt_number = '0;
  logic [2:0]       evt_slot = '0;
  logic             evt_take;
  logic             evt_release;
  logic [7:0]       rd_req;
  logic [7:0]       rd_addr;
  logic [7:0]       rd_gnt;
  logic [7:0]       rd_valid;
  logic [7:0][63:0] rd_data;
  logic [4:0]       rsv_count;
  logic [8:0]       rsv_entry;
  logic [9:0]       free;
  logic             head_closed;
  logic             wr_en;
  logic [8:0]       wr_entry;
  logic [31:0]      wr_data;
  logic             wr_ready = 1'b1;
  logic             end_valid;
  logic [15:0]      end_number;
  logic             end_overflow;
  logic             end_truncated;
  logic [11:0]      end_dropped;
  logic             end_ready = 1'b1;

  pixel_cluster #(
    .WINDOW(WINDOW)
  ) dut (
    .clk_i          (clk),
    .rst_ni         (rst_n),
    .scan_en_i      (1'b0),
    .freeze_i       (freeze),
    .evt_valid_i    (evt_valid),
    .evt_number_i   (evt_number),
    .evt_slot_i     (evt_slot),
    .evt_take_o     (evt_take),
    .evt_release_o  (evt_release),
    .rd_req_o       (rd_req),
    .rd_addr_o      (rd_addr),
    .rd_gnt_i       (rd_gnt),
    .rd_valid_i     (rd_valid),
    .rd_data_i      (rd_data),
    .rsv_count_o    (rsv_count),
    .rsv_entry_i    (rsv_entry),
    .free_i         (free),
    .head_closed_i  (head_closed),
    .wr_en_o        (wr_en),
    .wr_entry_o     (wr_entry),
    .wr_data_o      (wr_data),
    .wr_ready_i     (wr_ready),
    .end_o          (end_valid),
    .end_number_o   (end_number),
    .end_overflow_o (end_overflow),
    .end_truncated_o(end_truncated),
    .end_dropped_o  (end_dropped),
    .end_ready_i    (end_ready)
  );

  // test knobs
  int write_busy_percent = 0;
  int pop_percent = 100;
  int end_ready_percent = 100;
  int bank_hold = 0;
  int read_delay = 0;
  bit [7:0] late_pairs = '0;

  // hit-map buffers: a read waits while a receiver write takes the macro
  logic [63:0] buffer_mem [CHIPS][256];
  logic [1:0]  read_pipe [CHIPS];
  logic [7:0]  read_addr [CHIPS][2];
  logic [7:0]  writing;
  int          request_age = 0;

  function automatic bit late_word(input logic [7:0] address);
    int offset;
    offset = int'(address) % 34 - 2;
    return offset >= 0 && late_pairs[offset / 4];
  endfunction

  // the first word of a late row pair waits read_delay cycles for its grant
  always @(negedge clk) begin
    for (int chip = 0; chip < CHIPS; chip++) begin
      writing[chip] = ($urandom % 100) < write_busy_percent
        || (rd_req[chip] && late_word(rd_addr) && request_age < read_delay);
    end
  end

  assign rd_gnt = rd_req & ~writing;

  always @(posedge clk) begin
    for (int chip = 0; chip < CHIPS; chip++) begin
      read_pipe[chip] <= {read_pipe[chip][0], rd_gnt[chip]};
      read_addr[chip][1] <= read_addr[chip][0];
      read_addr[chip][0] <= rd_addr;
      if (read_pipe[chip][0]) begin
        rd_data[chip] <= buffer_mem[chip][read_addr[chip][0]];
      end
    end
  end

  always_comb begin
    for (int chip = 0; chip < CHIPS; chip++) begin
      rd_valid[chip] = read_pipe[chip][1];
    end
  end

  // pixel bank and a merger that frees closed head entries
  int          bank_tail = 0;
  int          bank_head = 0;
  bit          bank_reserved [ENTRIES];
  bit          bank_closed [ENTRIES];
  int          bank_seq [ENTRIES];
  logic [31:0] log_value [MAX_LOG];
  bit          log_written [MAX_LOG];
  int          ends_taken = 0;
  int          end_first [MAX_EVENTS];
  int          end_last [MAX_EVENTS];
  logic [15:0] end_number_log [MAX_EVENTS];
  bit          end_overflow_log [MAX_EVENTS];
  bit          end_truncated_log [MAX_EVENTS];
  int          end_dropped_log [MAX_EVENTS];
  int          end_cycle_log [MAX_EVENTS];
  int          cycle = 0;
  int          protocol_errors = 0;

  assign rsv_entry = 9'(bank_tail % ENTRIES);
  assign free = 10'(ENTRIES - (bank_tail - bank_head));
  assign head_closed = bank_head < bank_tail && bank_closed[bank_head % ENTRIES];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      int tail;
      int head;
      tail = bank_tail;
      head = bank_head;
      if (32'(rsv_count) > 32'(free)) begin
        protocol_errors++;
        $display("FAIL reservation of %0d with %0d free", rsv_count, free);
      end
      if (wr_en && wr_ready) begin
        if (!bank_reserved[wr_entry] || bank_closed[wr_entry]) begin
          protocol_errors++;
          $display("FAIL write to entry %0d that is not open", wr_entry);
        end else begin
          bank_closed[wr_entry] <= 1'b1;
          log_value[bank_seq[wr_entry]] <= wr_data;
          log_written[bank_seq[wr_entry]] <= 1'b1;
        end
      end
      // A held bank frees its closed head only while fewer than bank_hold
      // entries are free, so it stays full of closed entries.
      if (head < tail && bank_closed[head % ENTRIES]
          && (bank_hold == 0 ? ($urandom % 100) < pop_percent : 32'(free) < bank_hold)) begin
        bank_reserved[head % ENTRIES] <= 1'b0;
        bank_closed[head % ENTRIES] <= 1'b0;
        head++;
      end
      for (int index = 0; index < int'(rsv_count); index++) begin
        bank_reserved[tail % ENTRIES] <= 1'b1;
        bank_closed[tail % ENTRIES] <= 1'b0;
        bank_seq[tail % ENTRIES] <= tail;
        log_written[tail] <= 1'b0;
        tail++;
      end
      if (end_valid && end_ready) begin
        end_first[ends_taken] <= ends_taken == 0 ? 0 : end_last[ends_taken-1];
        end_last[ends_taken] <= bank_tail;
        end_number_log[ends_taken] <= end_number;
        end_overflow_log[ends_taken] <= end_overflow;
        end_truncated_log[ends_taken] <= end_truncated;
        end_dropped_log[ends_taken] <= int'(end_dropped);
        end_cycle_log[ends_taken] <= cycle;
        ends_taken <= ends_taken + 1;
      end
      bank_tail <= tail;
      bank_head <= head;
    end
  end

  int freeze_percent = 0;

  always @(negedge clk) begin
    end_ready <= ($urandom % 100) < end_ready_percent;
    if (($urandom % 64) == 0) begin
      freeze <= ($urandom % 100) < freeze_percent;
    end
  end

  always @(posedge clk) begin
    if (freeze && evt_take) begin
      protocol_errors++;
      $display("FAIL event taken while frozen");
    end
  end

  // events and their maps
  logic [COLUMNS-1:0] event_map [MAX_EVENTS][CHIPS][ROWS];
  bit                 event_overflow [MAX_EVENTS];
  int                 events = 0;
  int                 sent = 0;
  int                 take_cycle [MAX_EVENTS];
  int                 slot_of_event [MAX_EVENTS];
  bit [6:0]           slot_busy = '0;
  int                 release_next = 0;

  function automatic void clear_map(input int index);
    for (int chip = 0; chip < CHIPS; chip++) begin
      for (int row = 0; row < ROWS; row++) begin
        event_map[index][chip][row] = '0;
      end
    end
    event_overflow[index] = 1'b0;
  endfunction

  task automatic set_pixel(input int index, input int chip, input int row, input int column);
    if (chip >= 0 && chip < CHIPS && row >= 0 && row < ROWS && column >= 0 && column < COLUMNS) begin
      event_map[index][chip][row][column] = 1'b1;
    end
  endtask

  function automatic int new_event();
    clear_map(events);
    events++;
    return events - 1;
  endfunction

  // releases come in the order the slotted events were taken
  always @(posedge clk) begin
    if (evt_release) begin
      while (release_next < sent && event_overflow[release_next]) begin
        release_next++;
      end
      if (release_next >= sent) begin
        protocol_errors++;
        $display("FAIL release with no slotted event outstanding");
      end else begin
        slot_busy[slot_of_event[release_next]] = 1'b0;
        release_next++;
      end
    end
  end

  task automatic send_events();
    while (sent < events) begin
      int slot;
      slot = 7;
      if (!event_overflow[sent]) begin
        slot = -1;
        while (slot < 0) begin
          for (int candidate = 0; candidate < 7; candidate++) begin
            if (slot < 0 && !slot_busy[candidate]) begin
              slot = candidate;
            end
          end
          if (slot < 0) begin
            @(posedge clk);
          end
        end
        slot_busy[slot] = 1'b1;
        for (int chip = 0; chip < CHIPS; chip++) begin
          for (int row = 0; row < ROWS; row++) begin
            logic [127:0] bits;
            bits = {8'd0, event_map[sent][chip][row]};
            buffer_mem[chip][34*slot+2+2*row] = bits[63:0];
            buffer_mem[chip][34*slot+3+2*row] = bits[127:64];
          end
        end
      end
      slot_of_event[sent] = slot;
      @(negedge clk);
      evt_valid = 1'b1;
      evt_number = 16'(1000 + sent);
      evt_slot = 3'(slot);
      @(posedge clk);
      while (!evt_take) begin
        @(posedge clk);
      end
      take_cycle[sent] = cycle;
      sent++;
      @(negedge clk);
      evt_valid = 1'b0;
    end
  endtask

  // golden model: pixels in window order, union by the oldest cluster
  int          model_label [CHIPS][ROWS][COLUMNS];
  int          model_parent [MAX_CLUSTERS];
  int          model_entry [MAX_CLUSTERS];
  int          model_first [MAX_CLUSTERS];
  int          model_count [MAX_CLUSTERS];
  int          model_stamp [MAX_CLUSTERS];
  bit [7:0]    model_edges [MAX_CLUSTERS];
  bit          model_open [MAX_CLUSTERS];
  int          model_clusters;
  logic [31:0] model_value [MAX_LOG];
  bit          model_pending [MAX_LOG];
  int          model_size;
  int          model_head;
  int          model_dropped;

  function automatic int find(input int index);
    int node;
    node = index;
    while (model_parent[node] != node) begin
      model_parent[node] = model_parent[model_parent[node]];
      node = model_parent[node];
    end
    return node;
  endfunction

  function automatic int window_key(input int chip, input int row, input int column);
    return ((chip * 8 + row / 2) * COLUMNS + column) * 2 + row % 2;
  endfunction

  function automatic logic [31:0] record(input int first, input int count);
    return {2'b10, 3'(first / 2048), 4'((first / 128) % 16), 7'(first % 128), 8'd0, 8'(count > 255 ? 255 : count)};
  endfunction

  function automatic void advance();
    while (model_head < model_size && !model_pending[model_head]) begin
      model_head++;
    end
  endfunction

  function automatic void model_event(input int index);
    model_clusters = 0;
    model_size = 0;
    model_head = 0;
    model_dropped = 0;
    for (int chip = 0; chip < chips; chip++) begin
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < columns; column++) begin
          model_label[chip][row][column] = -1;
        end
      end
    end
    for (int chip = 0; chip < chips; chip++) begin
      for (int pair = 0; pair < 8; pair++) begin
        int stamp;
        stamp = chip * 8 + pair;
        for (int column = 0; column < columns; column++) begin
          for (int row = 2 * pair; row <= 2 * pair + 1; row++) begin
            int roots [8];
            int root_count;
            int survivor;
            if (!event_map[index][chip][row][column]) begin
              continue;
            end
            root_count = 0;
            for (int row_step = -1; row_step <= 1; row_step++) begin
              for (int column_step = -1; column_step <= 1; column_step++) begin
                int other_row;
                int across;
                int other_chip;
                int other_column;
                other_row = row + row_step;
                across = chip * COLUMNS + column + column_step;
                if ((row_step == 0 && column_step == 0) || other_row < 0 || other_row >= ROWS
                    || across < 0 || across >= CHIPS * COLUMNS) begin
                  continue;
                end
                other_chip = across / COLUMNS;
                other_column = across % COLUMNS;
                if (window_key(other_chip, other_row, other_column) < window_key(chip, row, column)
                    && model_label[other_chip][other_row][other_column] >= 0) begin
                  int root;
                  bit seen;
                  root = find(model_label[other_chip][other_row][other_column]);
                  seen = 1'b0;
                  for (int known = 0; known < root_count; known++) begin
                    seen = seen || roots[known] == root;
                  end
                  if (!seen) begin
                    roots[root_count] = root;
                    root_count++;
                  end
                end
              end
            end
            if (root_count == 0) begin
              survivor = model_clusters;
              model_clusters++;
              model_parent[survivor] = survivor;
              if (model_size - model_head >= ENTRIES) begin
                model_entry[survivor] = -1;
                model_dropped++;
              end else begin
                model_entry[survivor] = model_size;
                model_pending[model_size] = 1'b1;
                model_value[model_size] = '0;
                model_size++;
              end
              model_first[survivor] = (chip * 16 + row) * 128 + column;
              model_count[survivor] = 0;
              model_stamp[survivor] = -1;
              model_edges[survivor] = '0;
              model_open[survivor] = 1'b1;
            end else begin
              survivor = roots[0];
              for (int known = 1; known < root_count; known++) begin
                if (roots[known] < survivor) begin
                  survivor = roots[known];
                end
              end
              for (int known = 0; known < root_count; known++) begin
                int gone;
                gone = roots[known];
                if (gone == survivor) begin
                  continue;
                end
                if (!model_open[gone]) begin
                  $display("FAIL model touches a closed cluster");
                end
                model_parent[gone] = survivor;
                model_open[gone] = 1'b0;
                model_count[survivor] += model_count[gone];
                if (model_stamp[gone] == stamp) begin
                  model_stamp[survivor] = stamp;
                end
                model_edges[survivor] |= model_edges[gone];
                if (model_entry[gone] >= 0) begin
                  model_pending[model_entry[gone]] = 1'b0;
                  model_value[model_entry[gone]] = '0;
                end
              end
              advance();
            end
            model_count[survivor]++;
            if (row == 2 * pair + 1) begin
              model_stamp[survivor] = stamp;
            end
            if (column == COLUMNS - 1) begin
              model_edges[survivor][chip] = 1'b1;
            end
            model_label[chip][row][column] = survivor;
          end
        end
        for (int cluster = 0; cluster < model_clusters; cluster++) begin
          bit keep;
          if (!model_open[cluster]) begin
            continue;
          end
          keep = (pair < 7 && model_stamp[cluster] == stamp)
            || (chip < 7 && model_edges[cluster][chip])
            || (chip > 0 && pair < 7 && model_edges[cluster][chip-1]);
          if (keep) begin
            continue;
          end
          model_open[cluster] = 1'b0;
          if (model_entry[cluster] >= 0) begin
            model_pending[model_entry[cluster]] = 1'b0;
            model_value[model_entry[cluster]] = record(model_first[cluster], model_count[cluster]);
          end
        end
        advance();
      end
    end
    for (int cluster = 0; cluster < model_clusters; cluster++) begin
      if (model_open[cluster]) begin
        $display("FAIL model leaves a cluster open");
      end
    end
  endfunction

  // flood fill of the whole 16 x 960 map, as a check of the model
  int fill_component [ROWS][CHIPS*COLUMNS];
  int fill_stack [ROWS*CHIPS*COLUMNS];

  function automatic bit fill_agrees(input int index);
    logic [31:0] records [$];
    logic [31:0] model_records [$];
    int          components;
    components = 0;
    for (int row = 0; row < rows; row++) begin
      for (int across = 0; across < chips * columns; across++) begin
        fill_component[row][across] = -1;
      end
    end
    for (int chip = 0; chip < chips; chip++) begin
      for (int pair = 0; pair < 8; pair++) begin
        for (int column = 0; column < columns; column++) begin
          for (int row = 2 * pair; row <= 2 * pair + 1; row++) begin
            int across;
            int depth;
            int count;
            across = chip * COLUMNS + column;
            if (!event_map[index][chip][row][column] || fill_component[row][across] >= 0) begin
              continue;
            end
            depth = 0;
            count = 0;
            fill_component[row][across] = components;
            fill_stack[depth] = row * CHIPS * COLUMNS + across;
            depth++;
            while (depth > 0) begin
              int here;
              depth--;
              here = fill_stack[depth];
              count++;
              for (int row_step = -1; row_step <= 1; row_step++) begin
                for (int column_step = -1; column_step <= 1; column_step++) begin
                  int other_row;
                  int other_across;
                  other_row = here / (CHIPS * COLUMNS) + row_step;
                  other_across = here % (CHIPS * COLUMNS) + column_step;
                  if (other_row < 0 || other_row >= ROWS || other_across < 0 || other_across >= CHIPS * COLUMNS) begin
                    continue;
                  end
                  if (event_map[index][other_across/COLUMNS][other_row][other_across%COLUMNS]
                      && fill_component[other_row][other_across] < 0) begin
                    fill_component[other_row][other_across] = components;
                    fill_stack[depth] = other_row * CHIPS * COLUMNS + other_across;
                    depth++;
                  end
                end
              end
            end
            records.push_back(record((chip * 16 + row) * 128 + column, count));
            components++;
          end
        end
      end
    end
    for (int entry = 0; entry < model_size; entry++) begin
      if (model_value[entry] != '0) begin
        model_records.push_back(model_value[entry]);
      end
    end
    return records == model_records;
  endfunction

  // maps
  task automatic random_map(input int index, input int percent);
    for (int chip = 0; chip < chips; chip++) begin
      for (int row = 0; row < rows; row++) begin
        for (int column = 0; column < columns; column++) begin
          event_map[index][chip][row][column] = ($urandom % 1000) < 10 * percent;
        end
      end
    end
  endtask

  task automatic full_map(input int index);
    for (int chip = 0; chip < chips; chip++) begin
      for (int row = 0; row < rows; row++) begin
        event_map[index][chip][row] = '1;
      end
    end
  endtask

  // Diagonal pairs across each chip edge and each row pair boundary. The
  // variant picks the direction and the row, so a few events cover every
  // place with pairs that stay apart from each other.
  task automatic diagonal_map(input int index, input int variant);
    int up;
    up = variant % 2;
    for (int chip = 0; chip < CHIPS - 1; chip++) begin
      for (int row = variant / 2 % 4; row < rows; row += 4) begin
        if (up == 1) begin
          set_pixel(index, chip, row, 119);
          set_pixel(index, chip + 1, row - 1, 0);
        end else begin
          set_pixel(index, chip, row, 119);
          set_pixel(index, chip + 1, row + 1, 0);
        end
      end
    end
    for (int chip = 0; chip < chips; chip++) begin
      for (int pair = 0; pair < 7; pair++) begin
        int column;
        column = 10 + 12 * ((pair + variant) % 8) + 3 * (variant % 3);
        if (up == 1) begin
          set_pixel(index, chip, 2 * pair + 1, column);
          set_pixel(index, chip, 2 * pair + 2, column + 1);
        end else begin
          set_pixel(index, chip, 2 * pair + 1, column + 1);
          set_pixel(index, chip, 2 * pair + 2, column);
        end
      end
    end
  endtask

  // Two clusters of chip 2 reach column 119 in row pairs 0 and 2 and meet in
  // row pair 4, so the kept label of the younger one must have been rewritten
  // when chip 3 touches both rows. A U shape in chip 5 meets across a window
  // step after both arms have been kept in the row store, and a line on
  // column 119 of chip 6 is met from chip 7 at its last row pair.
  task automatic merged_away_map(input int index);
    for (int row = 0; row <= 8; row++) begin
      set_pixel(index, 2, row, 100);
    end
    for (int column = 101; column < columns; column++) begin
      set_pixel(index, 2, 0, column);
    end
    for (int column = 104; column < columns; column++) begin
      set_pixel(index, 2, 4, column);
    end
    for (int row = 5; row <= 8; row++) begin
      set_pixel(index, 2, row, 110);
    end
    for (int column = 101; column < 110; column++) begin
      set_pixel(index, 2, 8, column);
    end
    set_pixel(index, 3, 1, 0);
    set_pixel(index, 3, 5, 0);
    for (int row = 0; row < 6; row++) begin
      set_pixel(index, 5, row, 40);
      set_pixel(index, 5, row, 70);
    end
    for (int column = 40; column <= 70; column++) begin
      set_pixel(index, 5, 6, column);
    end
    for (int row = 0; row < rows; row++) begin
      set_pixel(index, 6, row, 119);
    end
    set_pixel(index, 7, 15, 0);
    set_pixel(index, 7, 14, 5);
    set_pixel(index, 7, 15, 4);
  endtask

  // vertical lines on every other column, 60 clusters open through a chip
  task automatic stripe_map(input int index, input int offset);
    for (int chip = 0; chip < chips; chip++) begin
      for (int row = 0; row < rows; row++) begin
        for (int column = offset; column < columns; column += 2) begin
          set_pixel(index, chip, row, column);
        end
      end
    end
  endtask

  // Isolated pixels on odd rows and even columns: in every row pair the 60
  // clusters of the row above close while 60 new ones open, more than there
  // are labels, so finished records must leave before their row pair ends.
  task automatic zebra_map(input int index);
    for (int chip = 0; chip < chips; chip++) begin
      for (int row = 1; row < rows; row += 2) begin
        for (int column = 0; column < columns; column += 2) begin
          set_pixel(index, chip, row, column);
        end
      end
    end
  endtask

  // isolated pixels on even rows and columns, one record each
  task automatic dot_map(input int index);
    for (int chip = 0; chip < chips; chip++) begin
      for (int row = 0; row < rows; row += 2) begin
        for (int column = 0; column < columns; column += 2) begin
          set_pixel(index, chip, row, column);
        end
      end
    end
  endtask

  // Teeth on even columns in one row pair and a bar in the next: 59 entries
  // a band, all but one emptied when the bar joins them. The bar stops short
  // of column 119, so each comb closes after its bar.
  task automatic comb_map(input int index, input int chips);
    for (int chip = 0; chip < chips; chip++) begin
      for (int pair = 0; pair < 8; pair += 2) begin
        for (int column = 0; column < COLUMNS - 2; column += 2) begin
          set_pixel(index, chip, 2 * pair, column);
          set_pixel(index, chip, 2 * pair + 1, column);
        end
        for (int column = 0; column < COLUMNS - 2; column++) begin
          set_pixel(index, chip, 2 * pair + 2, column);
        end
      end
    end
  endtask

  // the same comb with its bar on column 119, which keeps each band open
  // through the next chip, so the bank fills
  task automatic open_comb_map(input int index);
    for (int chip = 0; chip < chips; chip++) begin
      for (int pair = 0; pair < 8; pair += 2) begin
        for (int column = 0; column < columns; column += 2) begin
          set_pixel(index, chip, 2 * pair, column);
          set_pixel(index, chip, 2 * pair + 1, column);
        end
        for (int column = 0; column < columns; column++) begin
          set_pixel(index, chip, 2 * pair + 2, column);
        end
      end
    end
  endtask

  // A line along row 0 of every chip holds the oldest entry open while
  // isolated pixels fill the bank.
  task automatic bank_full_map(input int index);
    for (int chip = 0; chip < chips; chip++) begin
      event_map[index][chip][0] = '1;
      for (int row = 2; row < rows; row += 2) begin
        for (int column = 0; column < columns; column += 2) begin
          set_pixel(index, chip, row, column);
        end
      end
    end
  endtask

  // One start in each window step, at its first column in the top row of a
  // row pair, but in step 0 only for the row pairs of the given parity. Step
  // 0 thus starts one cluster and none in turn from one row pair to the next.
  task automatic step_dot_map(input int index, input int parity);
    for (int chip = 0; chip < chips; chip++) begin
      for (int pair = 0; pair < 8; pair++) begin
        for (int column = pair % 2 == parity ? 0 : WINDOW; column < columns; column += WINDOW) begin
          set_pixel(index, chip, 2 * pair, column);
        end
      end
    end
  endtask

  // checking
  task automatic check_events(input int first, input int last);
    for (int index = first; index < last; index++) begin
      string name;
      name = $sformatf("event %0d", index);
      check(end_number_log[index] == 16'(1000 + index), {name, " number"});
      check(end_overflow_log[index] == event_overflow[index], {name, " overflow flag"});
      if (event_overflow[index]) begin
        check(end_last[index] == end_first[index], {name, " overflow event has no entries"});
        check(!end_truncated_log[index] && end_dropped_log[index] == 0, {name, " overflow counts"});
        continue;
      end
      model_event(index);
      if (model_dropped == 0) begin
        check(fill_agrees(index), {name, " model agrees with flood fill"});
      end
      check(end_last[index] - end_first[index] == model_size,
        $sformatf("%s entries %0d, expected %0d", name, end_last[index] - end_first[index], model_size));
      begin
        int mismatches;
        mismatches = 0;
        for (int entry = 0; entry < model_size && entry < end_last[index] - end_first[index]; entry++) begin
          int position;
          position = end_first[index] + entry;
          if (!log_written[position] || log_value[position] != model_value[entry]) begin
            if (mismatches < 4) begin
              $display("  %s entry %0d: got %08h%s, expected %08h", name, entry, log_value[position],
                log_written[position] ? "" : " (not written)", model_value[entry]);
            end
            mismatches++;
          end
        end
        check(mismatches == 0, $sformatf("%s records (%0d wrong)", name, mismatches));
      end
      check(end_dropped_log[index] == (model_dropped > 4095 ? 4095 : model_dropped),
        $sformatf("%s dropped %0d, expected %0d", name, end_dropped_log[index], model_dropped));
      check(end_truncated_log[index] == (model_dropped != 0), {name, " truncated flag"});
      if (model_dropped != 0) begin
        $display("%s: %0d entries, %0d clusters dropped", name, model_size, model_dropped);
      end
    end
  endtask

  int written_count = 0;

  always @(posedge clk) begin
    if (rst_n && wr_en && wr_ready) begin
      written_count <= written_count + 1;
    end
  end

  // held bank monitors
  // These blocks stay below every block that draws random numbers, because
  // each block takes its seed in the order of the source, and the draws of
  // the other tests then stay as they were.
  int quiet_cycles = 0;
  int late_loads = 0;
  int short_open_cycles = 0;

  always @(posedge clk) begin
    request_age <= rd_req != '0 ? request_age + 1 : 0;
  end

  // A row pair counts as loaded late when its last word arrives after 16
  // cycles without a reservation. Every step but the first starts a cluster
  // in these maps, so the window has run out of steps by then.
  always @(posedge clk) begin
    if (rst_n && bank_hold != 0) begin
      quiet_cycles <= rsv_count != '0 ? 0 : quiet_cycles + 1;
      if (32'(free) < WINDOW && !head_closed) begin
        short_open_cycles <= short_open_cycles + 1;
      end
      for (int chip = 0; chip < CHIPS; chip++) begin
        if (rd_valid[chip] && late_word(read_addr[chip][1]) && (int'(read_addr[chip][1]) % 34 - 2) % 4 == 3
            && free >= 10'd1 && free <= 10'd3 && head_closed && quiet_cycles >= 16) begin
          late_loads <= late_loads + 1;
        end
      end
    end
  end

  function automatic bit all_written();
    return written_count == bank_tail;
  endfunction

  task automatic run_batch(input string name, input int timeout);
    int first;
    int start_cycle;
    first = ends_taken;
    start_cycle = cycle;
    fork
      send_events();
    join_none
    while ((ends_taken < events || !all_written()) && cycle - start_cycle < timeout) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);
    check(ends_taken == events, $sformatf("%s: %0d of %0d events ended", name, ends_taken - first, events - first));
    check(all_written(), $sformatf("%s: every reserved entry written (%0d reserved, %0d written)", name, bank_tail, written_count));
    check_events(first, ends_taken);
    check(protocol_errors == 0, $sformatf("%s: bank and buffer protocol", name));
    $display("%s: events %0d to %0d, %0d cycles", name, first, ends_taken - 1, cycle - start_cycle);
  endtask

  // The words of each even row pair arrive after the last step of the row
  // pair before, while the bank is held at 1 to 3 free entries with its oldest
  // entry closed. The maps start at most one cluster a step, so the
  // clusterizer never waits for more entries than the held bank frees.
  task automatic late_words(input string name, input int parity);
    int loads;
    int short_open;
    int dropped;
    loads = late_loads;
    short_open = short_open_cycles;
    dropped = 0;
    read_delay = 100;
    late_pairs = 8'b0101_0101;
    for (int held = 3; held >= 1; held--) begin
      int first;
      bank_hold = held;
      first = events;
      repeat (2) begin
        int index;
        index = new_event();
        step_dot_map(index, parity);
      end
      run_batch($sformatf("%s, %0d free", name, held), 100000);
      for (int index = first; index < ends_taken; index++) begin
        dropped += end_dropped_log[index];
      end
    end
    check(short_open_cycles == short_open,
      $sformatf("%s: oldest entry closed while the bank was short (%0d cycles open)", name, short_open_cycles - short_open));
    check(dropped == 0, $sformatf("%s: no start dropped while the oldest entry was closed (%0d dropped)", name, dropped));
    check(late_loads - loads >= 96, $sformatf("%s: %0d of 192 row pairs loaded late into a held bank", name, late_loads - loads));
    $display("%s: %0d of 192 row pairs loaded late into a held bank", name, late_loads - loads);
    bank_hold = 0;
    read_delay = 0;
    late_pairs = '0;
  endtask

  initial begin
    int index;
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chip = 0; chip < CHIPS; chip++) begin
      read_pipe[chip] = '0;
      rd_data[chip] = '0;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;
    repeat (5) @(posedge clk);

    // directed maps
    for (int variant = 0; variant < 8; variant++) begin
      index = new_event();
      diagonal_map(index, variant);
    end
    index = new_event();
    merged_away_map(index);
    index = new_event();
    stripe_map(index, 0);
    index = new_event();
    stripe_map(index, 1);
    index = new_event();
    dot_map(index);
    index = new_event();
    zebra_map(index);
    index = new_event();
    event_overflow[index] = 1'b1;
    index = new_event();
    comb_map(index, 3);
    index = new_event();
    comb_map(index, 8);
    run_batch("directed", 400000);
    check(!end_truncated_log[events-2] && !end_truncated_log[events-1], "combs are not truncated");
    check(end_last[events-5] - end_first[events-5] == 3840, "isolated pixels take 3840 entries");
    check(end_last[events-2] - end_first[events-2] == 3 * 4 * 59, "comb of three chips reserves 708 entries");

    // bank full with the oldest entry open, under a slow merger
    pop_percent = 30;
    index = new_event();
    bank_full_map(index);
    index = new_event();
    open_comb_map(index);
    index = new_event();
    random_map(index, 10);
    run_batch("bank full", 400000);

    // random maps with read delays and a stalling bank
    pop_percent = 60;
    write_busy_percent = 20;
    end_ready_percent = 70;
    freeze_percent = 30;
    for (int percent = 5; percent <= 30; percent += 5) begin
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        index = new_event();
        random_map(index, percent);
        if (($urandom % 8) == 0) begin
          index = new_event();
          event_overflow[index] = 1'b1;
        end
      end
    end
    run_batch("random", 400000);

    // sustained full-hit events
    pop_percent = 100;
    write_busy_percent = 0;
    end_ready_percent = 100;
    freeze_percent = 0;
    repeat (64) @(posedge clk);
    begin
      int first;
      int cycles;
      first = events;
      for (int count = 0; count < 12; count++) begin
        index = new_event();
        full_map(index);
      end
      run_batch("full hits", 400000);
      cycles = end_cycle_log[events-1] - end_cycle_log[first+3];
      $display("FIGURE event_cycles %0.1f (W = %0d, %0d events after the first four)",
        real'(cycles) / real'(events - first - 4), WINDOW, events - first - 4);
      check(cycles <= (events - first - 4) * 64 * ((COLUMNS + WINDOW - 1) / WINDOW),
        "full-hit events within 64 x ceil(120/W) cycles each");
    end

    // late words into a held bank
    late_words("late words, start after none", 0);
    late_words("late words, none after a start", 1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
