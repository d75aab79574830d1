module pixel_ops #(
  parameter int WINDOW = 12,
  parameter int LABEL_BITS = 7,
  localparam int PAIRS = (WINDOW + 1) / 2,
  localparam int SLOTS = PAIRS + 4
) (
  input  logic                             clk_i,
  input  logic                             rst_ni,
  input  logic                             load_i,
  output logic                             ready_o,
  output logic                             idle_o,
  input  logic                             tag_i,
  input  logic                             release_i,
  input  logic [SLOTS-1:0][LABEL_BITS-1:0] slot_label_i,
  input  logic [SLOTS-1:0][LABEL_BITS-1:0] survivor_i,
  input  logic [SLOTS-1:0]                 merge_i,
  input  logic [SLOTS-1:0]                 rep_i,
  input  logic [SLOTS-1:0]                 finish_i,
  input  logic [SLOTS-1:0]                 left_rep_i,
  input  logic                             carry_i,
  input  logic [WINDOW-1:0]                hit0_i,
  input  logic [WINDOW-1:0]                hit1_i,
  input  logic [PAIRS-1:0]                 run_i,
  input  logic [PAIRS-1:0]                 run_new_i,
  input  logic [PAIRS-1:0][LABEL_BITS-1:0] run_label_i,
  input  logic [PAIRS-1:0][SLOTS-1:0]      run_rep_i,
  input  logic [PAIRS-1:0]                 run_finish_i,
  input  logic [PAIRS-1:0]                 run_left_i,
  input  logic [PAIRS-1:0]                 start_i,
  input  logic [PAIRS-1:0]                 start_row_i,
  input  logic [PAIRS-1:0]                 start_has_i,
  input  logic [PAIRS-1:0][8:0]            start_entry_i,
  input  logic [2:0]                       chip_i,
  input  logic [2:0]                       pair_i,
  input  logic [6:0]                       base_i,
  input  logic [7:0]                       retire_i,
  input  logic [7:0][LABEL_BITS-1:0]       retire_label_i,
  output logic                             op_valid_o,
  output logic [2:0]                       op_kind_o,
  output logic [LABEL_BITS-1:0]            op_label_o,
  output logic [7:0]                       op_count_o,
  output logic [13:0]                      op_first_o,
  output logic [8:0]                       op_entry_o,
  output logic                             op_has_o,
  output logic                             op_finish_o,
  output logic                             op_release_o,
  input  logic                             op_ready_i
);

  localparam logic [2:0] OP_INIT = 3'd0;
  localparam logic [2:0] OP_ADD = 3'd1;
  localparam logic [2:0] OP_FINISH = 3'd2;
  localparam logic [2:0] OP_LOAD = 3'd3;
  localparam logic [2:0] OP_MERGE = 3'd4;
  localparam logic [2:0] OP_EMPTY = 3'd5;
  localparam logic [2:0] OP_RETIRE = 3'd6;

  localparam int MERGE_OPS = 2 * SLOTS;
  localparam int OPS = MERGE_OPS + 2 * PAIRS + SLOTS + 8;
  localparam int INIT_BASE = MERGE_OPS;
  localparam int EMPTY_BASE = INIT_BASE + PAIRS;
  localparam int CLASS_BASE = EMPTY_BASE + PAIRS;
  localparam int RETIRE_BASE = CLASS_BASE + SLOTS;

  // snapshot of one window step
  logic                             valid_q;
  logic                             tag_q;
  logic [SLOTS-1:0][LABEL_BITS-1:0] slot_label_q;
  logic [SLOTS-1:0][LABEL_BITS-1:0] survivor_q;
  logic [SLOTS-1:0]                 rep_q;
  logic [SLOTS-1:0]                 finish_q;
  logic [SLOTS-1:0]                 left_rep_q;
  logic                             carry_valid_q;
  logic [WINDOW-1:0]                hit0_q;
  logic [WINDOW-1:0]                hit1_q;
  logic [PAIRS-1:0]                 run_q;
  logic [PAIRS-1:0]                 run_new_q;
  logic [PAIRS-1:0][LABEL_BITS-1:0] run_label_q;
  logic [PAIRS-1:0][SLOTS-1:0]      run_rep_q;
  logic [PAIRS-1:0]                 run_finish_q;
  logic [PAIRS-1:0]                 run_left_q;
  logic [PAIRS-1:0]                 start_row_q;
  logic [PAIRS-1:0]                 start_has_q;
  logic [PAIRS-1:0][8:0]            start_entry_q;
  logic [2:0]                       chip_q;
  logic [2:0]                       pair_q;
  logic [6:0]                       base_q;
  logic [7:0][LABEL_BITS-1:0]       retire_label_q;
  logic [OPS-1:0]                   pending_q;
  logic [7:0]                       carry_q;

  // pixels of each run
  function automatic logic [5:0] count_ones(input logic [2*WINDOW-1:0] bits);
    logic [5:0] partial [32];
    for (int node = 0; node < 32; node++) begin
      partial[node] = node < 2 * WINDOW ? {5'd0, bits[node]} : 6'd0;
    end
    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < (16 >> level); node++) begin
        partial[node] = partial[2*node] + partial[2*node+1];
      end
    end
    return partial[0];
  endfunction

  logic [WINDOW-1:0]            occupied;
  logic [PAIRS-1:0]             second;
  logic [PAIRS-1:0][WINDOW-1:0] run_columns;
  logic [PAIRS-1:0][5:0]        pixels;

  assign occupied = hit0_q | hit1_q;

  always_comb begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      int first;
      second[pair] = 2 * pair + 1 < WINDOW && (2 * pair == 0 ? !occupied[0] : !(occupied[2*pair] && !occupied[2*pair-1]));
      first = 2 * pair + (second[pair] ? 1 : 0);
      run_columns[pair] = '0;
      for (int column = 0; column < WINDOW; column++) begin
        if (column == first) begin
          run_columns[pair][column] = run_q[pair];
        end else if (column > first) begin
          run_columns[pair][column] = run_columns[pair][column-1] && occupied[column];
        end
      end
      pixels[pair] = count_ones({hit1_q & run_columns[pair], hit0_q & run_columns[pair]});
    end
  end

  // class of each representative slot
  logic [SLOTS-1:0] grows;
  logic [SLOTS-1:0] goes_left;
  logic [SLOTS-1:0] class_exists;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      grows[slot] = left_rep_q[slot] && carry_valid_q && carry_q != 8'd0;
      goes_left[slot] = 1'b0;
      for (int pair = 0; pair < PAIRS; pair++) begin
        grows[slot] = grows[slot] || (run_q[pair] && run_rep_q[pair][slot]);
        goes_left[slot] = goes_left[slot] || (run_q[pair] && run_rep_q[pair][slot] && run_left_q[pair]);
      end
      class_exists[slot] = rep_q[slot] && !goes_left[slot] && (finish_q[slot] || grows[slot]);
    end
  end

  // next operation, lowest pending first
  function automatic logic [OPS-1:0] lower_or(input logic [OPS-1:0] bits);
    logic [OPS-1:0] below;
    below = bits << 1;
    for (int span = 1; span < OPS; span = span * 2) begin
      below = below | (below << span);
    end
    return below;
  endfunction

  logic [OPS-1:0] exists;
  logic [OPS-1:0] earlier;
  logic [OPS-1:0] pick;
  logic           more;

  always_comb begin
    exists = pending_q;
    exists[CLASS_BASE+:SLOTS] = pending_q[CLASS_BASE+:SLOTS] & class_exists;
    earlier = lower_or(exists);
    pick = exists & ~earlier;
    more = |(exists & earlier);
  end

  // pixel sums for the picked class and for the class that goes on left
  function automatic logic [7:0] pixel_sum(
    input logic [PAIRS-1:0]      runs,
    input logic [PAIRS-1:0][5:0] counts,
    input logic                  with_carry,
    input logic [7:0]            carry
  );
    logic [9:0] partial [16];
    for (int node = 0; node < 16; node++) begin
      partial[node] = '0;
      if (node < PAIRS && runs[node]) begin
        partial[node] = {4'd0, counts[node]};
      end
    end
    partial[15] = with_carry ? {2'd0, carry} : 10'd0;
    for (int level = 0; level < 4; level++) begin
      for (int node = 0; node < (8 >> level); node++) begin
        partial[node] = partial[2*node] + partial[2*node+1];
      end
    end
    return (partial[0] > 10'd255) ? 8'hFF : partial[0][7:0];
  endfunction

  logic [SLOTS-1:0] class_pick;
  logic [PAIRS-1:0] class_runs;
  logic [PAIRS-1:0] left_runs;
  logic [7:0]       class_count;
  logic [7:0]       carry_next;

  always_comb begin
    class_pick = pick[CLASS_BASE+:SLOTS];
    for (int pair = 0; pair < PAIRS; pair++) begin
      class_runs[pair] = run_q[pair] && |(run_rep_q[pair] & class_pick);
      left_runs[pair] = run_q[pair] && ((run_new_q[pair] && run_left_q[pair]) || |(run_rep_q[pair] & goes_left & rep_q));
    end
    class_count = pixel_sum(class_runs, pixels, |(class_pick & left_rep_q) && carry_valid_q, carry_q);
    carry_next = pixel_sum(left_runs, pixels, |(goes_left & rep_q & left_rep_q) && carry_valid_q, carry_q);
  end

  // operation fields
  always_comb begin
    op_valid_o = valid_q && |exists;
    op_kind_o = OP_INIT;
    op_label_o = '0;
    op_count_o = '0;
    op_first_o = '0;
    op_entry_o = '0;
    op_has_o = 1'b0;
    op_finish_o = 1'b0;
    op_release_o = tag_q != tag_i || release_i;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (pick[2*slot]) begin
        op_kind_o = OP_LOAD;
        op_label_o = slot_label_q[slot];
      end
      if (pick[2*slot+1]) begin
        op_kind_o = OP_MERGE;
        op_label_o = survivor_q[slot];
      end
      if (pick[CLASS_BASE+slot]) begin
        op_kind_o = finish_q[slot] ? OP_FINISH : OP_ADD;
        op_label_o = survivor_q[slot];
        op_count_o = class_count;
      end
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (pick[INIT_BASE+pair]) begin
        op_kind_o = OP_INIT;
        op_label_o = run_label_q[pair];
        op_count_o = run_left_q[pair] ? 8'd0 : {2'd0, pixels[pair]};
        op_first_o = {chip_q, pair_q, start_row_q[pair], base_q + 7'(2 * pair) + {6'd0, second[pair]}};
        op_entry_o = start_entry_q[pair];
        op_has_o = start_has_q[pair];
        op_finish_o = run_finish_q[pair];
      end
      if (pick[EMPTY_BASE+pair]) begin
        op_kind_o = OP_EMPTY;
        op_entry_o = start_entry_q[pair];
      end
    end
    for (int edge_pair = 0; edge_pair < 8; edge_pair++) begin
      if (pick[RETIRE_BASE+edge_pair]) begin
        op_kind_o = OP_RETIRE;
        op_label_o = retire_label_q[edge_pair];
      end
    end
  end

  // snapshot register
  logic done;
  logic [OPS-1:0] pending_load;

  assign done = !valid_q || !(|exists) || (!more && op_ready_i);
  assign ready_o = done;
  assign idle_o = !valid_q;

  always_comb begin
    pending_load = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pending_load[2*slot] = merge_i[slot];
      pending_load[2*slot+1] = merge_i[slot];
      pending_load[CLASS_BASE+slot] = rep_i[slot];
    end
    for (int pair = 0; pair < PAIRS; pair++) begin
      pending_load[INIT_BASE+pair] = run_i[pair] && run_new_i[pair];
      pending_load[EMPTY_BASE+pair] = run_i[pair] && !run_new_i[pair] && start_i[pair] && start_has_i[pair];
    end
    pending_load[RETIRE_BASE+:8] = retire_i;
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      valid_q <= 1'b0;
      pending_q <= '0;
      carry_q <= '0;
      tag_q <= 1'b0;
    end else begin
      if (valid_q && op_ready_i) begin
        pending_q <= pending_q & ~pick;
      end
      if (valid_q && done) begin
        carry_q <= carry_next;
      end
      if (done) begin
        valid_q <= load_i;
        if (load_i) begin
          pending_q <= pending_load;
          tag_q <= tag_i;
        end
      end
    end
  end

  always_ff @(posedge clk_i) begin
    if (load_i && done) begin
      slot_label_q <= slot_label_i;
      survivor_q <= survivor_i;
      rep_q <= rep_i;
      finish_q <= finish_i;
      left_rep_q <= left_rep_i;
      carry_valid_q <= carry_i;
      hit0_q <= hit0_i;
      hit1_q <= hit1_i;
      run_q <= run_i;
      run_new_q <= run_new_i;
      run_label_q <= run_label_i;
      run_rep_q <= run_rep_i;
      run_finish_q <= run_finish_i;
      run_left_q <= run_left_i;
      start_row_q <= start_row_i;
      start_has_q <= start_has_i;
      start_entry_q <= start_entry_i;
      chip_q <= chip_i;
      pair_q <= pair_i;
      base_q <= base_i;
      retire_label_q <= retire_label_i;
    end
  end

endmodule
