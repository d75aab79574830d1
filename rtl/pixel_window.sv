module pixel_window #(
  parameter int WINDOW = 12,
  parameter int LABEL_BITS = 7,
  localparam int PAIRS = (WINDOW + 1) / 2,
  localparam int SLOTS = PAIRS + 4
) (
  input  logic [SLOTS-1:0][LABEL_BITS-1:0] slot_label_i,
  input  logic [SLOTS-1:0][SLOTS-1:0]      same_i,
  input  logic [SLOTS-1:0][SLOTS-1:0]      local_i,
  input  logic [WINDOW-1:0][WINDOW-1:0]    in_run_i,
  input  logic [SLOTS-1:0][WINDOW-1:0]     touched_i,
  input  logic [WINDOW+1:0]                above_i,
  input  logic [1:0]                       left_i,
  input  logic                             below_i,
  input  logic [WINDOW-1:0]                hit0_i,
  input  logic [WINDOW-1:0]                hit1_i,
  input  logic [PAIRS-1:0][LABEL_BITS-1:0] fresh_i,
  input  logic [SLOTS-1:0]                 present_i,
  input  logic                             last_step_i,
  input  logic                             keep_row_i,
  input  logic                             keep_edge_i,
  output logic [SLOTS-1:0][LABEL_BITS-1:0] survivor_o,
  output logic [SLOTS-1:0]                 merged_o,
  output logic [SLOTS-1:0]                 first_o,
  output logic [SLOTS-1:0]                 rep_o,
  output logic [SLOTS-1:0]                 finish_o,
  output logic [SLOTS-1:0]                 left_rep_o,
  output logic [SLOTS-1:0][SLOTS-1:0]      reach_o,
  output logic [SLOTS-1:0]                 left_class_o,
  output logic [WINDOW-1:0][LABEL_BITS-1:0] column_label_o,
  output logic [WINDOW-1:0]                start_o,
  output logic [WINDOW-1:0]                start_row_o,
  output logic [PAIRS-1:0]                 run_o,
  output logic [PAIRS-1:0]                 run_new_o,
  output logic [PAIRS-1:0][SLOTS-1:0]      run_rep_o,
  output logic [PAIRS-1:0]                 run_finish_o,
  output logic [PAIRS-1:0]                 run_left_o
);

  // Slot 0 is the above-left pixel, slots 1 to PAIRS the column pairs of the
  // row above the window, then the first column right of the window, the
  // left neighbours in rows 2p and 2p+1, and the left neighbour in row 2p+2.
  localparam int SLOT_LEFT = PAIRS + 2;
  localparam int SLOT_LAST = PAIRS;
  localparam int STEPS = (120 + WINDOW - 1) / WINDOW;
  localparam int EDGE_COLUMN = 119 - (STEPS - 1) * WINDOW;
  localparam int ROUNDS = $clog2(SLOTS);

  // runs of occupied columns and the slots they touch
  logic [WINDOW-1:0]             occupied;
  logic [WINDOW-1:0]             run_start;
  logic [WINDOW-1:0][WINDOW-1:0] in_run;
  logic [SLOTS-1:0][WINDOW-1:0]  touched;
  logic [SLOTS-1:0]              valid;

  assign occupied = hit0_i | hit1_i;
  assign in_run = in_run_i;
  assign touched = touched_i;

  always_comb begin
    for (int column = 0; column < WINDOW; column++) begin
      run_start[column] = in_run[column][column];
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      valid[slot] = same_i[slot][slot];
    end
  end

  // equivalence of slots, with equal labels found a step ahead
  logic [SLOTS-1:0][SLOTS-1:0] same;
  logic [SLOTS-1:0][SLOTS-1:0] joined;

  assign same = same_i;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int other = 0; other < SLOTS; other++) begin
        joined[slot][other] = same[slot][other] || (valid[slot] && valid[other] && local_i[slot][other]);
      end
    end
  end

  // transitive closure by repeated squaring
  logic [SLOTS-1:0][SLOTS-1:0] reach;

  always_comb begin
    logic [SLOTS-1:0][SLOTS-1:0] square;
    logic [SLOTS-1:0][SLOTS-1:0] flipped;
    reach = joined;
    for (int round = 0; round < ROUNDS; round++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int other = 0; other < SLOTS; other++) begin
          flipped[other][slot] = reach[slot][other];
        end
      end
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int other = 0; other < SLOTS; other++) begin
          square[slot][other] = |(reach[slot] & flipped[other]);
        end
      end
      reach = square;
    end
  end

  // survivor is the label of the lowest slot of each class
  logic [SLOTS-1:0]            lowest_of_class;
  logic [SLOTS-1:0][SLOTS-1:0] lowest;

  always_comb begin
    for (int other = 0; other < SLOTS; other++) begin
      lowest_of_class[other] = valid[other];
      for (int below = 0; below < other; below++) begin
        lowest_of_class[other] = lowest_of_class[other] && !reach[other][below];
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      lowest[slot] = reach[slot] & lowest_of_class;
      survivor_o[slot] = '0;
      for (int other = 0; other < SLOTS; other++) begin
        survivor_o[slot] = survivor_o[slot] | (lowest[slot][other] ? slot_label_i[other] : '0);
      end
      rep_o[slot] = lowest[slot][slot];
      merged_o[slot] = valid[slot] && !(|(lowest[slot] & same[slot]));
      first_o[slot] = valid[slot];
      for (int other = 0; other < slot; other++) begin
        first_o[slot] = first_o[slot] && !same[slot][other];
      end
    end
  end

  assign left_rep_o = lowest[SLOT_LEFT];
  assign reach_o = reach;

  // runs and columns with the slot each one reaches first, from hits alone
  logic [WINDOW-1:0]                 run_touched;
  logic [WINDOW-1:0][SLOTS-1:0]      first_touch;
  logic [WINDOW-1:0][SLOTS-1:0]      rep_of_run;
  logic [WINDOW-1:0][SLOTS-1:0]      column_touch;
  logic [WINDOW-1:0][LABEL_BITS-1:0] column_fresh;

  always_comb begin
    for (int first = 0; first < WINDOW; first++) begin
      logic seen;
      seen = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        first_touch[first][slot] = touched[slot][first] && !seen;
        seen = seen || touched[slot][first];
      end
      run_touched[first] = seen;
    end
    for (int column = 0; column < WINDOW; column++) begin
      column_touch[column] = '0;
      column_fresh[column] = '0;
      for (int first = 0; first < WINDOW; first++) begin
        if (in_run[first][column]) begin
          column_touch[column] = column_touch[column] | first_touch[first];
          column_fresh[column] = column_fresh[column] | (run_touched[first] ? '0 : fresh_i[first/2]);
        end
      end
    end
  end

  // labels of runs and columns
  // A column takes the label of the first slot its run touches, before this
  // step's merges. The kept labels are read through the map of this step,
  // which turns it into the survivor, so no column label waits for the
  // closure.
  always_comb begin
    for (int first = 0; first < WINDOW; first++) begin
      rep_of_run[first] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (first_touch[first][slot]) begin
          rep_of_run[first] = rep_of_run[first] | lowest[slot];
        end
      end
    end
    for (int column = 0; column < WINDOW; column++) begin
      column_label_o[column] = column_fresh[column];
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (column_touch[column][slot]) begin
          column_label_o[column] = column_label_o[column] | slot_label_i[slot];
        end
      end
    end
    left_class_o = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (column_touch[WINDOW-1][slot]) begin
        left_class_o = left_class_o | reach[slot];
      end
    end
  end

  // pixels with no hit neighbour earlier in window order
  always_comb begin
    for (int column = 0; column < WINDOW; column++) begin
      logic earlier;
      earlier = column > 0 ? occupied[column-1] : |left_i;
      start_o[column] = !earlier && (
        (hit0_i[column] && !above_i[column] && !above_i[column+1] && !above_i[column+2])
        || (hit1_i[column] && !hit0_i[column] && !(column == 0 && below_i)));
      start_row_o[column] = !hit0_i[column];
    end
  end

  // what each run leaves in the kept labels, and which classes close
  logic [WINDOW-1:0] writes;
  logic [WINDOW-1:0] to_left;
  logic [SLOTS-1:0]  kept;

  always_comb begin
    for (int first = 0; first < WINDOW; first++) begin
      to_left[first] = !last_step_i && in_run[first][WINDOW-1];
      writes[first] = to_left[first]
        || (keep_edge_i && in_run[first][EDGE_COLUMN])
        || (keep_row_i && |(in_run[first] & hit1_i));
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      kept[slot] = present_i[slot]
        || (!last_step_i && above_i[WINDOW] && same[slot][SLOT_LAST])
        || |(touched[slot] & writes);
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      finish_o[slot] = !(|(reach[slot] & kept));
    end
  end

  // one run at most starts in each column pair
  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      int first;
      first = (2 * pair + 1 < WINDOW && !run_start[2*pair]) ? 2 * pair + 1 : 2 * pair;
      run_o[pair] = run_start[first];
      run_new_o[pair] = run_start[first] && !run_touched[first];
      run_rep_o[pair] = rep_of_run[first];
      run_finish_o[pair] = !writes[first];
      run_left_o[pair] = to_left[first];
    end
  end

endmodule
