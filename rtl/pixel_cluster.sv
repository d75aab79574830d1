module pixel_cluster #(
  parameter int WINDOW = 12
) (
  input  logic             clk_i,
  input  logic             rst_ni,
  input  logic             scan_en_i,
  input  logic             freeze_i,
  input  logic             evt_valid_i,
  input  logic [15:0]      evt_number_i,
  input  logic [2:0]       evt_slot_i,
  output logic             evt_take_o,
  output logic             evt_release_o,
  output logic [7:0]       rd_req_o,
  output logic [7:0]       rd_addr_o,
  input  logic [7:0]       rd_gnt_i,
  input  logic [7:0]       rd_valid_i,
  input  logic [7:0][63:0] rd_data_i,
  output logic [4:0]       rsv_count_o,
  input  logic [8:0]       rsv_entry_i,
  input  logic [9:0]       free_i,
  input  logic             head_closed_i,
  output logic             wr_en_o,
  output logic [8:0]       wr_entry_o,
  output logic [31:0]      wr_data_o,
  input  logic             wr_ready_i,
  output logic             end_o,
  output logic [15:0]      end_number_o,
  output logic             end_overflow_o,
  output logic             end_truncated_o,
  output logic [11:0]      end_dropped_o,
  input  logic             end_ready_i
);

  localparam int LABEL_BITS = 7;
  localparam int STEPS = (120 + WINDOW - 1) / WINDOW;
  localparam int PAIRS = (WINDOW + 1) / 2;
  localparam int SLOTS = PAIRS + 4;
  localparam int WIDTH = STEPS * WINDOW;
  localparam int SLOT_LEFT = PAIRS + 2;
  localparam int SLOT_BELOW = PAIRS + 3;
  localparam int SLOT_RIGHT = PAIRS + 1;
  localparam int EDGE_COLUMN = 119 - (STEPS - 1) * WINDOW;

  typedef logic [LABEL_BITS-1:0] label_t;

  function automatic label_t relabel(
    input label_t             label,
    input label_t [SLOTS-1:0] slots,
    input label_t [SLOTS-1:0] targets
  );
    label_t result;
    logic   hit;
    result = '0;
    hit = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (label != '0 && label == slots[slot]) begin
        hit = 1'b1;
        result = result | targets[slot];
      end
    end
    return hit ? result : label;
  endfunction

  // events queued between reader and window
  logic [3:0][15:0] queue_number_q;
  logic [3:0]       queue_overflow_q;
  logic [1:0]       queue_read_q;
  logic [1:0]       queue_write_q;
  logic [2:0]       queue_count_q;
  logic             queue_pop;
  logic             take;

  // reader
  logic             fetch_active_q;
  logic [2:0]       fetch_slot_q;
  logic [2:0]       fetch_chip_q;
  logic [2:0]       fetch_pair_q;
  logic             fetching_q;
  logic [2:0]       request_q;
  logic [2:0]       arrived_q;
  logic [3:0][63:0] next_word_q;
  logic             next_valid_q;
  logic             release_q;
  logic             arrive;
  logic [63:0]      arrive_data;
  logic             granted;

  assign take = !fetch_active_q && evt_valid_i && !freeze_i && !queue_count_q[2];
  assign evt_take_o = take;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
    end else begin
      queue_write_q <= queue_write_q + {1'b0, take};
      queue_read_q <= queue_read_q + {1'b0, queue_pop};
      queue_count_q <= queue_count_q + {2'd0, take} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk_i) begin
    if (take) begin
      queue_number_q[queue_write_q] <= evt_number_i;
      queue_overflow_q[queue_write_q] <= evt_slot_i == cic_pkg::SLOT_NONE;
    end
  end

  always_comb begin
    arrive_data = '0;
    for (int chip = 0; chip < 8; chip++) begin
      if (rd_valid_i[chip]) begin
        arrive_data = arrive_data | rd_data_i[chip];
      end
    end
  end

  assign arrive = |rd_valid_i;
  assign granted = fetching_q && !request_q[2] && rd_gnt_i[fetch_chip_q];

  always_comb begin
    rd_req_o = '0;
    rd_req_o[fetch_chip_q] = fetching_q && !request_q[2];
  end

  assign rd_addr_o = 8'(34 * fetch_slot_q) + 8'd2 + {3'd0, fetch_pair_q, 2'd0} + {6'd0, request_q[1:0]};

  logic take_next;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      fetch_active_q <= 1'b0;
      fetch_slot_q <= '0;
      fetch_chip_q <= '0;
      fetch_pair_q <= '0;
      fetching_q <= 1'b0;
      request_q <= '0;
      arrived_q <= '0;
      next_valid_q <= 1'b0;
      release_q <= 1'b0;
    end else begin
      release_q <= 1'b0;
      if (take && evt_slot_i != cic_pkg::SLOT_NONE) begin
        fetch_active_q <= 1'b1;
        fetch_slot_q <= evt_slot_i;
        fetch_chip_q <= '0;
        fetch_pair_q <= '0;
      end
      if (fetch_active_q && !fetching_q && !next_valid_q) begin
        fetching_q <= 1'b1;
        request_q <= '0;
        arrived_q <= '0;
      end
      if (granted) begin
        request_q <= request_q + 3'd1;
      end
      if (arrive) begin
        arrived_q <= arrived_q + 3'd1;
        if (arrived_q == 3'd3) begin
          fetching_q <= 1'b0;
          next_valid_q <= 1'b1;
          fetch_pair_q <= fetch_pair_q + 3'd1;
          if (fetch_pair_q == 3'd7) begin
            fetch_chip_q <= fetch_chip_q + 3'd1;
            if (fetch_chip_q == 3'd7) begin
              fetch_active_q <= 1'b0;
              release_q <= 1'b1;
            end
          end
        end
      end
      if (take_next) begin
        next_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (arrive) begin
      next_word_q[arrived_q[1:0]] <= arrive_data;
    end
  end

  assign evt_release_o = release_q;

  // row pair under the window
  logic [3:0][63:0] word_q;
  logic             word_valid_q;
  logic             pair_done;
  logic [WIDTH-1:0] row0;
  logic [WIDTH-1:0] row1;

  assign take_next = next_valid_q && (!word_valid_q || pair_done);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      word_valid_q <= 1'b0;
    end else if (take_next) begin
      word_valid_q <= 1'b1;
    end else if (pair_done) begin
      word_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_i) begin
    if (take_next) begin
      word_q <= next_word_q;
    end
  end

  assign row0 = WIDTH'({word_q[1][55:0], word_q[0]});
  assign row1 = WIDTH'({word_q[3][55:0], word_q[2]});

  // window position
  logic             active;
  logic [15:0]      number;
  logic             overflow;
  logic [2:0]       chip_q;
  logic [2:0]       pair_q;
  logic [3:0]       step_q;
  logic             last_step;
  logic             first_step;
  logic             edge_left;
  logic             tag_q;
  logic             commit;
  logic [2:0]       next_chip;
  logic [2:0]       next_pair;

  assign number = queue_number_q[queue_read_q];
  assign overflow = queue_overflow_q[queue_read_q];
  assign active = queue_count_q != 3'd0 && !overflow;
  assign last_step = step_q == 4'(STEPS - 1);
  assign first_step = step_q == 4'd0;
  assign edge_left = first_step && chip_q != 3'd0;
  assign pair_done = commit && last_step;

  logic [WINDOW-1:0] hit0;
  logic [WINDOW-1:0] hit1;

  always_comb begin
    hit0 = '0;
    hit1 = '0;
    for (int step = 0; step < STEPS; step++) begin
      if (step_q == 4'(step)) begin
        hit0 = row0[step*WINDOW+:WINDOW];
        hit1 = row1[step*WINDOW+:WINDOW];
      end
    end
  end

  // kept labels: row store by window step, the left neighbours and column 119
  label_t [STEPS-1:0][PAIRS-1:0]      store_label_q;
  logic   [STEPS-1:0][PAIRS-1:0][1:0] store_hit_q;
  label_t                             corner_label_q;
  logic                               corner_hit_q;
  label_t                             left_label_q;
  logic   [1:0]                       left_hit_q;
  label_t [7:0]                       edge_label_q;
  logic   [7:0][1:0]                  edge_hit_q;
  label_t [7:0]                       column_label_q;
  logic   [7:0][1:0]                  column_hit_q;
  label_t [7:0]                       retire_label_q;
  logic                               retire_q;
  label_t [PAIRS-1:0]                 chunk_label;
  logic   [PAIRS-1:0][1:0]            chunk_hit;
  label_t [7:0]                       column_next;
  logic   [7:0][1:0]                  column_hit_next;

  // The kept labels lag one step: the merges of the last step are held as a
  // map and applied as the labels are read, and written back with the next
  // step. The survivors of a step then go into the map registers only, which
  // keeps the wide rewrite off the merge loop.
  label_t [SLOTS-1:0]            map_from_q;
  label_t [SLOTS-1:0]            map_to_q;
  logic   [SLOTS-1:0]            map_finish_q;
  label_t [STEPS-1:0][PAIRS-1:0] store_now;
  label_t [7:0]                  edge_now;
  label_t [7:0]                  column_now;

  always_comb begin
    for (int step = 0; step < STEPS; step++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        store_now[step][pair] = relabel(store_label_q[step][pair], map_from_q, map_to_q);
      end
    end
    for (int row_pair = 0; row_pair < 8; row_pair++) begin
      edge_now[row_pair] = relabel(edge_label_q[row_pair], map_from_q, map_to_q);
      column_now[row_pair] = relabel(column_label_q[row_pair], map_from_q, map_to_q);
    end
  end

  // window slots
  label_t [SLOTS-1:0] slot_label;
  logic [WINDOW+1:0]  above;
  logic [1:0]         left_hit;
  logic               below_hit;

  label_t [SLOTS-1:0] slot_raw;

  always_comb begin
    slot_raw = '0;
    above = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      slot_raw[1+pair] = store_label_q[0][pair];
      above[1+2*pair] = store_hit_q[0][pair][0];
      if (2 * pair + 1 < WINDOW) begin
        above[2+2*pair] = store_hit_q[0][pair][1];
      end
    end
    if (!last_step) begin
      slot_raw[SLOT_RIGHT] = store_label_q[1][0];
      above[WINDOW+1] = store_hit_q[1][0][0];
    end
    if (first_step) begin
      left_hit = '0;
      below_hit = 1'b0;
      if (edge_left) begin
        if (pair_q != 3'd0) begin
          slot_raw[0] = edge_label_q[pair_q-1];
          above[0] = edge_hit_q[pair_q-1][1];
        end
        slot_raw[SLOT_LEFT] = edge_label_q[pair_q];
        left_hit = edge_hit_q[pair_q];
        if (pair_q != 3'd7) begin
          slot_raw[SLOT_BELOW] = edge_label_q[pair_q+1];
          below_hit = edge_hit_q[pair_q+1][0];
        end
      end
    end else begin
      slot_raw[0] = corner_label_q;
      above[0] = corner_hit_q;
      slot_raw[SLOT_LEFT] = left_label_q;
      left_hit = left_hit_q;
      below_hit = 1'b0;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_label[slot] = relabel(slot_raw[slot], map_from_q, map_to_q);
    end
  end

  // labels that stay kept after this step
  localparam int POSITIONS = (STEPS - 1) * PAIRS + 16;

  logic chip_end;

  assign chip_end = last_step && pair_q == 3'd7;

  // A kept label and a slot name one cluster when their stored labels are
  // equal, or when both are labels of one class of the last step, whose map
  // is still pending. Column 119 of the previous chip is dropped after the
  // last step of a chip, so its clusters close there.
  label_t [POSITIONS-1:0]        position;
  logic   [SLOTS-1:0]            present;
  logic   [SLOTS-1:0]            from_present;
  logic   [SLOTS-1:0][SLOTS-1:0] slot_from;
  logic   [SLOTS-1:0][SLOTS-1:0] map_reach_q;

  always_comb begin
    for (int step = 1; step < STEPS; step++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        position[(step-1)*PAIRS+pair] = store_label_q[step][pair];
      end
    end
    for (int row_pair = 0; row_pair < 8; row_pair++) begin
      position[(STEPS-1)*PAIRS+row_pair] = column_label_q[row_pair];
      position[(STEPS-1)*PAIRS+8+row_pair] = edge_label_q[row_pair];
    end
    present = '0;
    from_present = '0;
    for (int index = 0; index < POSITIONS; index++) begin
      if (position[index] != '0 && (index < POSITIONS - 8 || !chip_end)) begin
        for (int slot = 0; slot < SLOTS; slot++) begin
          present[slot] = present[slot] || position[index] == slot_raw[slot];
          from_present[slot] = from_present[slot] || position[index] == map_from_q[slot];
        end
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int other = 0; other < SLOTS; other++) begin
        slot_from[slot][other] = slot_raw[slot] != '0 && slot_raw[slot] == map_from_q[other];
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int other = 0; other < SLOTS; other++) begin
        present[slot] = present[slot] || (from_present[other] && |(map_reach_q[other] & slot_from[slot]));
      end
    end
  end

  function automatic logic [SLOTS-1:0] present_direct(
    input label_t [POSITIONS-1:0] kept,
    input label_t [SLOTS-1:0]     labels,
    input logic                   without_edge
  );
    logic [SLOTS-1:0] result;
    result = '0;
    for (int index = 0; index < POSITIONS; index++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if ((index < POSITIONS - 8 || !without_edge) && labels[slot] != '0 && kept[index] == labels[slot]) begin
          result[slot] = 1'b1;
        end
      end
    end
    return result;
  endfunction

  label_t [POSITIONS-1:0] position_now;

  always_comb begin
    for (int step = 1; step < STEPS; step++) begin
      for (int pair = 0; pair < PAIRS; pair++) begin
        position_now[(step-1)*PAIRS+pair] = store_now[step][pair];
      end
    end
    for (int row_pair = 0; row_pair < 8; row_pair++) begin
      position_now[(STEPS-1)*PAIRS+row_pair] = column_now[row_pair];
      position_now[(STEPS-1)*PAIRS+8+row_pair] = edge_now[row_pair];
    end
  end

  a_present: assert property (@(posedge clk_i) disable iff (!rst_ni) present == present_direct(position_now, slot_label, chip_end));

  // class resolution
  logic                          keep_row;
  logic                          keep_edge;
  label_t [PAIRS-1:0]            fresh_label;
  logic   [PAIRS-1:0]            fresh_valid;
  label_t [SLOTS-1:0]            survivor;
  logic   [SLOTS-1:0]            merged;
  logic   [SLOTS-1:0]            first;
  logic   [SLOTS-1:0]            rep;
  logic   [SLOTS-1:0]            finish;
  logic   [SLOTS-1:0]            left_rep;
  label_t [WINDOW-1:0]           column_label;
  logic   [WINDOW-1:0]           start;
  logic   [WINDOW-1:0]           start_row;
  logic   [PAIRS-1:0]            run;
  logic   [PAIRS-1:0]            run_new;
  logic   [PAIRS-1:0][SLOTS-1:0] run_rep;
  logic   [PAIRS-1:0]            run_finish;
  logic   [PAIRS-1:0]            run_left;

  assign keep_row = pair_q != 3'd7;
  assign keep_edge = last_step && chip_q != 3'd7;

  logic [SLOTS-1:0][SLOTS-1:0] same_q;
  logic [SLOTS-1:0][SLOTS-1:0] reach;
  logic [SLOTS-1:0]            left_class;

  // runs of this step
  logic [WINDOW-1:0][WINDOW-1:0] in_run;
  logic [SLOTS-1:0][WINDOW-1:0]  touched;
  logic [SLOTS-1:0][SLOTS-1:0]   local_now;

  pixel_runs #(
    .WINDOW(WINDOW)
  ) u_runs (
    .above_i  (above),
    .left_i   (left_hit),
    .below_i  (below_hit),
    .hit0_i   (hit0),
    .hit1_i   (hit1),
    .in_run_o (in_run),
    .touched_o(touched),
    .local_o  (local_now)
  );

  // Slots that share a run are found a step ahead from the hits of the next
  // step, which do not depend on labels, so the closure starts from flops.
  // A window waiting for its words has its step worked out when they load.
  logic [2:0]                  ahead_chip;
  logic [2:0]                  ahead_pair;
  logic                        ahead_first;
  logic                        ahead_last;
  logic [3:0]                  ahead_step;
  logic [3:0][63:0]            ahead_word;
  logic [WIDTH-1:0]            ahead_row0;
  logic [WIDTH-1:0]            ahead_row1;
  logic [7:0][1:0]             ahead_edge_hit;
  logic [WINDOW-1:0]           ahead_hit0;
  logic [WINDOW-1:0]           ahead_hit1;
  logic [WINDOW+1:0]           ahead_above;
  logic [1:0]                  ahead_left;
  logic                        ahead_below;
  logic [SLOTS-1:0][SLOTS-1:0] ahead_local;
  logic [SLOTS-1:0][SLOTS-1:0] local_q;
  logic                        ahead_load;

  assign ahead_chip = word_valid_q ? next_chip : chip_q;
  assign ahead_pair = word_valid_q ? next_pair : pair_q;
  assign ahead_first = !word_valid_q || last_step;
  assign ahead_last = word_valid_q && step_q == 4'(STEPS - 2);
  assign ahead_step = ahead_first ? 4'd0 : step_q + 4'd1;
  assign ahead_word = ahead_first ? next_word_q : word_q;
  assign ahead_row0 = WIDTH'({ahead_word[1][55:0], ahead_word[0]});
  assign ahead_row1 = WIDTH'({ahead_word[3][55:0], ahead_word[2]});
  assign ahead_edge_hit = (word_valid_q && chip_end) ? column_hit_next : edge_hit_q;
  assign ahead_load = commit || (take_next && !word_valid_q);

  always_comb begin
    ahead_hit0 = '0;
    ahead_hit1 = '0;
    for (int step = 0; step < STEPS; step++) begin
      if (ahead_step == 4'(step)) begin
        ahead_hit0 = ahead_row0[step*WINDOW+:WINDOW];
        ahead_hit1 = ahead_row1[step*WINDOW+:WINDOW];
      end
    end
    ahead_above = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      ahead_above[1+2*pair] = word_valid_q ? store_hit_q[1][pair][0] : store_hit_q[0][pair][0];
      if (2 * pair + 1 < WINDOW) begin
        ahead_above[2+2*pair] = word_valid_q ? store_hit_q[1][pair][1] : store_hit_q[0][pair][1];
      end
    end
    if (!ahead_last) begin
      ahead_above[WINDOW+1] = word_valid_q ? store_hit_q[2][0][0] : store_hit_q[1][0][0];
    end
    ahead_left = '0;
    ahead_below = 1'b0;
    if (!ahead_first) begin
      ahead_above[0] = above[WINDOW];
      ahead_left = {hit1[WINDOW-1], hit0[WINDOW-1]};
    end else if (ahead_chip != 3'd0) begin
      if (ahead_pair != 3'd0) begin
        ahead_above[0] = ahead_edge_hit[ahead_pair-1][1];
      end
      ahead_left = ahead_edge_hit[ahead_pair];
      if (ahead_pair != 3'd7) begin
        ahead_below = ahead_edge_hit[ahead_pair+1][0];
      end
    end
  end

  pixel_runs #(
    .WINDOW(WINDOW)
  ) u_runs_ahead (
    .above_i  (ahead_above),
    .left_i   (ahead_left),
    .below_i  (ahead_below),
    .hit0_i   (ahead_hit0),
    .hit1_i   (ahead_hit1),
    .in_run_o (),
    .touched_o(),
    .local_o  (ahead_local)
  );

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      local_q <= '0;
    end else if (ahead_load) begin
      local_q <= ahead_local;
    end
  end

  a_local_ahead: assert property (@(posedge clk_i) disable iff (!rst_ni) !word_valid_q || local_q == local_now);

  pixel_window #(
    .WINDOW    (WINDOW),
    .LABEL_BITS(LABEL_BITS)
  ) u_window (
    .slot_label_i  (slot_label),
    .same_i        (same_q),
    .local_i       (local_q),
    .in_run_i      (in_run),
    .touched_i     (touched),
    .above_i       (above),
    .left_i        (left_hit),
    .below_i       (below_hit),
    .hit0_i        (hit0),
    .hit1_i        (hit1),
    .fresh_i       (fresh_label),
    .present_i     (present),
    .last_step_i   (last_step),
    .keep_row_i    (keep_row),
    .keep_edge_i   (keep_edge),
    .survivor_o    (survivor),
    .merged_o      (merged),
    .first_o       (first),
    .rep_o         (rep),
    .finish_o      (finish),
    .left_rep_o    (left_rep),
    .reach_o       (reach),
    .left_class_o  (left_class),
    .column_label_o(column_label),
    .start_o       (start),
    .start_row_o   (start_row),
    .run_o         (run),
    .run_new_o     (run_new),
    .run_rep_o     (run_rep),
    .run_finish_o  (run_finish),
    .run_left_o    (run_left)
  );

  // equal labels of the next window
  // Each slot of the next step takes its label from a kept position or from
  // this step's result. Two of them are equal when their labels are equal now
  // or when both fall into one class of this step, so the compare stays off
  // the merge loop.
  function automatic logic [SLOTS-1:0] class_of(
    input label_t                        label,
    input label_t [SLOTS-1:0]            slots,
    input logic   [SLOTS-1:0][SLOTS-1:0] classes
  );
    logic [SLOTS-1:0] result;
    result = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (label != '0 && label == slots[slot]) begin
        result = result | classes[slot];
      end
    end
    return result;
  endfunction

  function automatic logic [SLOTS-1:0][SLOTS-1:0] label_equality(input label_t [SLOTS-1:0] labels);
    logic [SLOTS-1:0][SLOTS-1:0] result;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int other = 0; other < SLOTS; other++) begin
        result[slot][other] = labels[slot] != '0 && labels[slot] == labels[other];
      end
    end
    return result;
  endfunction

  logic                          next_edge;
  logic                          next_last;
  label_t [7:0]                  next_edge_source;
  label_t [SLOTS-1:0]            next_label;
  logic   [SLOTS-1:0]            next_kept;
  logic   [SLOTS-1:0]            next_valid;
  logic   [SLOTS-1:0][SLOTS-1:0] next_class;
  logic   [SLOTS-1:0][SLOTS-1:0] same_next;

  assign next_pair = last_step ? pair_q + 3'd1 : pair_q;
  assign next_chip = (last_step && pair_q == 3'd7) ? chip_q + 3'd1 : chip_q;
  assign next_edge = last_step && next_chip != 3'd0;
  assign next_last = !last_step && step_q == 4'(STEPS - 2);
  assign next_edge_source = chip_end ? column_now : edge_now;

  always_comb begin
    next_label = '0;
    next_kept = '0;
    for (int pair = 0; pair < PAIRS; pair++) begin
      next_label[1+pair] = store_now[1][pair];
      next_kept[1+pair] = 1'b1;
    end
    if (!next_last) begin
      next_label[SLOT_RIGHT] = store_now[2][0];
      next_kept[SLOT_RIGHT] = 1'b1;
    end
    if (next_edge) begin
      if (next_pair != 3'd0) begin
        next_label[0] = next_edge_source[next_pair-1];
        next_kept[0] = 1'b1;
      end
      next_label[SLOT_LEFT] = next_edge_source[next_pair];
      next_kept[SLOT_LEFT] = 1'b1;
      if (next_pair != 3'd7) begin
        next_label[SLOT_BELOW] = next_edge_source[next_pair+1];
        next_kept[SLOT_BELOW] = 1'b1;
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      next_valid[slot] = next_kept[slot] && next_label[slot] != '0;
      next_class[slot] = class_of(next_label[slot], slot_label, reach);
    end
    if (!last_step) begin
      next_valid[0] = above[WINDOW];
      next_class[0] = above[WINDOW] ? reach[PAIRS] : '0;
      next_valid[SLOT_LEFT] = hit0[WINDOW-1] || hit1[WINDOW-1];
      next_class[SLOT_LEFT] = left_class;
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int other = 0; other < SLOTS; other++) begin
        same_next[slot][other] = next_valid[slot] && next_valid[other] && (slot == other
          || (next_kept[slot] && next_kept[other] && next_label[slot] == next_label[other])
          || |(next_class[slot] & next_class[other]));
      end
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      same_q <= '0;
    end else if (commit) begin
      same_q <= same_next;
    end
  end

  a_same_ahead: assert property (@(posedge clk_i) disable iff (!rst_ni) same_q == label_equality(slot_label));

  function automatic label_t relabel_open(
    input label_t             label,
    input label_t [SLOTS-1:0] slots,
    input label_t [SLOTS-1:0] targets,
    input logic   [SLOTS-1:0] closed
  );
    label_t result;
    logic   hit;
    logic   gone;
    result = '0;
    hit = 1'b0;
    gone = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (label != '0 && label == slots[slot]) begin
        hit = 1'b1;
        gone = gone || closed[slot];
        result = result | targets[slot];
      end
    end
    return gone ? '0 : hit ? result : label;
  endfunction


  // new clusters, one start at most in each column pair
  logic [PAIRS-1:0]      pair_start;
  logic [PAIRS-1:0]      pair_start_row;
  logic [PAIRS-1:0]      pair_has;
  logic [PAIRS-1:0][8:0] pair_entry;
  logic [PAIRS-1:0][3:0] pair_index;
  logic [PAIRS-1:0]      pair_run_start;
  logic [3:0]            starts;
  logic [3:0]            granted_entries;

  function automatic logic [3:0] count_below(input logic [PAIRS-1:0] bits, input int limit);
    logic [3:0] partial [8];
    for (int node = 0; node < 8; node++) begin
      partial[node] = (node < limit && node < PAIRS) ? {3'd0, bits[node]} : 4'd0;
    end
    for (int level = 0; level < 3; level++) begin
      for (int node = 0; node < (4 >> level); node++) begin
        partial[node] = partial[2*node] + partial[2*node+1];
      end
    end
    return partial[0];
  endfunction

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      logic second_column;
      second_column = 2 * pair + 1 < WINDOW && start[2*pair+1 < WINDOW ? 2*pair+1 : 2*pair];
      pair_start[pair] = start[2*pair] || second_column;
      pair_start_row[pair] = second_column ? start_row[2*pair+1 < WINDOW ? 2*pair+1 : 2*pair] : start_row[2*pair];
      pair_run_start[pair] = hit0[2*pair] || hit1[2*pair]
        || (2 * pair + 1 < WINDOW && (hit0[2*pair+1 < WINDOW ? 2*pair+1 : 2*pair] || hit1[2*pair+1 < WINDOW ? 2*pair+1 : 2*pair]));
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_index[pair] = count_below(pair_start, pair);
      pair_entry[pair] = rsv_entry_i + {5'd0, pair_index[pair]};
    end
    starts = count_below(pair_start, PAIRS);
  end

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      pair_has[pair] = pair_start[pair] && pair_index[pair] < granted_entries;
    end
  end

  // bank space
  // With fewer free entries than a step can start, the decision takes a
  // cycle of its own. It waits until every earlier write has landed, so the
  // head flag tells whether the oldest open cluster blocks the bank, and
  // starts beyond the free entries are then dropped.
  // The decision is taken only while the window holds a valid step. The
  // window and its starts change only at a commit or when words load into an
  // empty window, so a decision taken in a cycle without commit is for the
  // step that commits next. Until that commit the free count can only grow,
  // and with the oldest entry open no entry is freed.
  logic       ops_ready;
  logic       ops_idle;
  logic       table_quiet;
  logic       roomy;
  logic       tight_go;
  logic [3:0] tight_entries;
  logic       tight_go_q;
  logic [3:0] tight_entries_q;
  logic       bank_go;

  assign roomy = free_i >= 10'(PAIRS);
  assign tight_go = free_i >= {6'd0, starts} || (ops_idle && table_quiet && !retire_q && !head_closed_i);
  assign tight_entries = free_i >= {6'd0, starts} ? starts : free_i[3:0];
  assign bank_go = roomy || tight_go_q;
  assign granted_entries = roomy ? starts : tight_entries_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      tight_go_q <= 1'b0;
      tight_entries_q <= '0;
    end else begin
      tight_go_q <= word_valid_q && !commit && !roomy && tight_go;
      tight_entries_q <= tight_entries;
    end
  end

  a_grant_within_starts: assert property (@(posedge clk_i) disable iff (!rst_ni)
    !commit || granted_entries <= starts);

  // step commit
  logic end_valid_q;
  logic end_free;
  logic fresh_ok;

  assign end_free = !end_valid_q || end_ready_i;
  assign fresh_ok = &(fresh_valid | ~pair_run_start);
  assign commit = active && word_valid_q && end_free && fresh_ok && ops_ready && bank_go;
  assign rsv_count_o = commit ? {1'b0, granted_entries} : 5'd0;

  // end entries
  logic [15:0] end_number_q;
  logic        end_overflow_q;
  logic        end_truncated_q;
  logic [11:0] end_dropped_q;
  logic [11:0] dropped_q;
  logic [12:0] dropped_sum;
  logic        event_done;
  logic        overflow_done;

  assign dropped_sum = {1'b0, dropped_q} + {9'd0, starts - granted_entries};
  assign event_done = commit && last_step && pair_q == 3'd7 && chip_q == 3'd7;
  assign overflow_done = queue_count_q != 3'd0 && overflow && end_free;
  assign queue_pop = event_done || overflow_done;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      end_valid_q <= 1'b0;
      end_number_q <= '0;
      end_overflow_q <= 1'b0;
      end_truncated_q <= 1'b0;
      end_dropped_q <= '0;
      dropped_q <= '0;
    end else begin
      if (end_valid_q && end_ready_i) begin
        end_valid_q <= 1'b0;
      end
      if (commit) begin
        dropped_q <= dropped_sum[12] ? 12'hFFF : dropped_sum[11:0];
      end
      if (event_done) begin
        end_valid_q <= 1'b1;
        end_number_q <= number;
        end_overflow_q <= 1'b0;
        end_dropped_q <= dropped_sum[12] ? 12'hFFF : dropped_sum[11:0];
        end_truncated_q <= dropped_sum != 13'd0;
        dropped_q <= '0;
      end else if (overflow_done) begin
        end_valid_q <= 1'b1;
        end_number_q <= number;
        end_overflow_q <= 1'b1;
        end_dropped_q <= '0;
        end_truncated_q <= 1'b0;
      end
    end
  end

  assign end_o = end_valid_q;
  assign end_number_o = end_number_q;
  assign end_overflow_o = end_overflow_q;
  assign end_truncated_o = end_truncated_q;
  assign end_dropped_o = end_dropped_q;

  // new row chunk and column 119 after this step

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      chunk_hit[pair][0] = keep_row && hit1[2*pair];
      chunk_hit[pair][1] = keep_row && 2 * pair + 1 < WINDOW && hit1[2*pair+1 < WINDOW ? 2*pair+1 : 2*pair];
      chunk_label[pair] = chunk_hit[pair][0] ? column_label[2*pair]
        : chunk_hit[pair][1] ? column_label[2*pair+1 < WINDOW ? 2*pair+1 : 2*pair] : '0;
    end
    for (int row_pair = 0; row_pair < 8; row_pair++) begin
      column_next[row_pair] = column_now[row_pair];
      column_hit_next[row_pair] = column_hit_q[row_pair];
      if (keep_edge && pair_q == 3'(row_pair)) begin
        column_hit_next[row_pair] = {hit1[EDGE_COLUMN], hit0[EDGE_COLUMN]};
        column_next[row_pair] = (hit0[EDGE_COLUMN] || hit1[EDGE_COLUMN]) ? column_label[EDGE_COLUMN] : '0;
      end
    end
  end

  // window position and kept labels
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      chip_q <= '0;
      pair_q <= '0;
      step_q <= '0;
      tag_q <= 1'b0;
      store_label_q <= '0;
      store_hit_q <= '0;
      corner_label_q <= '0;
      corner_hit_q <= 1'b0;
      left_label_q <= '0;
      left_hit_q <= '0;
      edge_label_q <= '0;
      edge_hit_q <= '0;
      column_label_q <= '0;
      column_hit_q <= '0;
      map_from_q <= '0;
      map_to_q <= '0;
      map_finish_q <= '0;
      map_reach_q <= '0;
    end else if (commit) begin
      map_reach_q <= reach;
      map_from_q <= slot_label;
      map_to_q <= survivor;
      map_finish_q <= finish;
      step_q <= last_step ? 4'd0 : step_q + 4'd1;
      if (last_step) begin
        pair_q <= pair_q + 3'd1;
        tag_q <= !tag_q;
        if (pair_q == 3'd7) begin
          chip_q <= chip_q + 3'd1;
        end
      end

      for (int step = 0; step + 1 < STEPS; step++) begin
        for (int pair = 0; pair < PAIRS; pair++) begin
          store_label_q[step][pair] <= store_now[step+1][pair];
          store_hit_q[step][pair] <= store_hit_q[step+1][pair];
        end
      end
      store_hit_q[STEPS-1] <= chunk_hit;
      store_label_q[STEPS-1] <= chunk_label;

      corner_hit_q <= !last_step && above[WINDOW];
      corner_label_q <= (!last_step && above[WINDOW]) ? slot_label[PAIRS] : '0;
      left_hit_q <= last_step ? 2'b00 : {hit1[WINDOW-1], hit0[WINDOW-1]};
      left_label_q <= (!last_step && (hit0[WINDOW-1] || hit1[WINDOW-1])) ? column_label[WINDOW-1] : '0;

      for (int row_pair = 0; row_pair < 8; row_pair++) begin
        if (chip_end) begin
          edge_label_q[row_pair] <= column_next[row_pair];
          edge_hit_q[row_pair] <= column_hit_next[row_pair];
          column_label_q[row_pair] <= '0;
          column_hit_q[row_pair] <= '0;
        end else begin
          edge_label_q[row_pair] <= edge_now[row_pair];
          column_label_q[row_pair] <= column_next[row_pair];
          column_hit_q[row_pair] <= column_hit_next[row_pair];
        end
      end
    end
  end

  // clusters of column 119 of the previous chip close at the end of a chip
  // The labels kept at the last step of a chip are read through that step's
  // map. Those whose class closed in that step are gone already.
  label_t [7:0] retire_now;
  logic   [7:0] retire;
  logic         retire_load;

  always_comb begin
    for (int row_pair = 0; row_pair < 8; row_pair++) begin
      retire_now[row_pair] = relabel_open(retire_label_q[row_pair], map_from_q, map_to_q, map_finish_q);
    end
  end

  always_comb begin
    for (int row_pair = 0; row_pair < 8; row_pair++) begin
      retire[row_pair] = retire_q && retire_now[row_pair] != '0;
      for (int other = 0; other < 8; other++) begin
        if (retire_now[row_pair] == edge_now[other]) begin
          retire[row_pair] = 1'b0;
        end
        if (other < row_pair && retire_now[row_pair] == retire_now[other]) begin
          retire[row_pair] = 1'b0;
        end
      end
    end
  end

  assign retire_load = retire_q && !commit && ops_ready;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      retire_q <= 1'b0;
      retire_label_q <= '0;
    end else if (commit && chip_end) begin
      retire_q <= 1'b1;
      for (int row_pair = 0; row_pair < 8; row_pair++) begin
        retire_label_q[row_pair] <= edge_now[row_pair];
      end
    end else if (commit || retire_load) begin
      retire_q <= 1'b0;
    end
  end

  // operations on the cluster table
  logic                  op_valid;
  logic [2:0]            op_kind;
  label_t                op_label;
  logic [7:0]            op_count;
  logic [13:0]           op_first;
  logic [8:0]            op_entry;
  logic                  op_has;
  logic                  op_finish;
  logic                  op_release;
  logic                  op_ready;
  logic                  ops_load;
  logic                  fresh_none;
  logic                  held;
  logic                  starving;
  logic                  release_all;
  logic [PAIRS-1:0]      fresh_take;

  assign ops_load = commit || retire_load;
  assign fresh_take = commit ? (run & run_new) : '0;

  pixel_ops #(
    .WINDOW    (WINDOW),
    .LABEL_BITS(LABEL_BITS)
  ) u_ops (
    .clk_i         (clk_i),
    .rst_ni        (rst_ni),
    .load_i        (ops_load),
    .ready_o       (ops_ready),
    .idle_o        (ops_idle),
    .tag_i         (tag_q),
    .release_i     (release_all),
    .slot_label_i  (slot_label),
    .survivor_i    (survivor),
    .merge_i       (commit ? (merged & first) : '0),
    .rep_i         (commit ? rep : '0),
    .finish_i      (finish),
    .left_rep_i    (left_rep),
    .carry_i       (!first_step),
    .hit0_i        (hit0),
    .hit1_i        (hit1),
    .run_i         (commit ? run : '0),
    .run_new_i     (run_new),
    .run_label_i   (fresh_label),
    .run_rep_i     (run_rep),
    .run_finish_i  (run_finish),
    .run_left_i    (run_left),
    .start_i       (pair_start),
    .start_row_i   (pair_start_row),
    .start_has_i   (pair_has),
    .start_entry_i (pair_entry),
    .chip_i        (chip_q),
    .pair_i        (pair_q),
    .base_i        (7'(int'(step_q) * WINDOW)),
    .retire_i      (retire),
    .retire_label_i(retire_now),
    .op_valid_o    (op_valid),
    .op_kind_o     (op_kind),
    .op_label_o    (op_label),
    .op_count_o    (op_count),
    .op_first_o    (op_first),
    .op_entry_o    (op_entry),
    .op_has_o      (op_has),
    .op_finish_o   (op_finish),
    .op_release_o  (op_release),
    .op_ready_i    (op_ready)
  );

  // A window that waits for a free label while finished clusters hold the
  // rest releases their records before their row pair ends, so it cannot
  // wait forever.
  assign starving = active && word_valid_q && !fresh_ok && fresh_none && ops_idle && held;
  assign release_all = pair_done || starving;

  pixel_table #(
    .LABEL_BITS(LABEL_BITS),
    .FRESH     (PAIRS)
  ) u_table (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .scan_en_i    (scan_en_i),
    .op_valid_i   (op_valid),
    .op_kind_i    (op_kind),
    .op_label_i   (op_label),
    .op_count_i   (op_count),
    .op_first_i   (op_first),
    .op_entry_i   (op_entry),
    .op_has_i     (op_has),
    .op_finish_i  (op_finish),
    .op_release_i (op_release),
    .op_ready_o   (op_ready),
    .release_all_i(release_all),
    .fresh_take_i (fresh_take),
    .fresh_label_o(fresh_label),
    .fresh_valid_o(fresh_valid),
    .fresh_none_o (fresh_none),
    .held_o       (held),
    .quiet_o      (table_quiet),
    .wr_en_o      (wr_en_o),
    .wr_entry_o   (wr_entry_o),
    .wr_data_o    (wr_data_o),
    .wr_ready_i   (wr_ready_i)
  );

endmodule
