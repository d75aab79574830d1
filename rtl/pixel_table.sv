module pixel_table #(
  parameter int LABEL_BITS = 7,
  parameter int CLUSTERS = 96,
  parameter int FRESH = 6
) (
  input  logic                             clk_i,
  input  logic                             rst_ni,
  input  logic                             scan_en_i,
  input  logic                             op_valid_i,
  input  logic [2:0]                       op_kind_i,
  input  logic [LABEL_BITS-1:0]            op_label_i,
  input  logic [7:0]                       op_count_i,
  input  logic [13:0]                      op_first_i,
  input  logic [8:0]                       op_entry_i,
  input  logic                             op_has_i,
  input  logic                             op_finish_i,
  input  logic                             op_release_i,
  output logic                             op_ready_o,
  input  logic                             release_all_i,
  input  logic [FRESH-1:0]                 fresh_take_i,
  output logic [FRESH-1:0][LABEL_BITS-1:0] fresh_label_o,
  output logic [FRESH-1:0]                 fresh_valid_o,
  output logic                             fresh_none_o,
  output logic                             held_o,
  output logic                             quiet_o,
  output logic                             wr_en_o,
  output logic [8:0]                       wr_entry_o,
  output logic [31:0]                      wr_data_o,
  input  logic                             wr_ready_i
);

  localparam int LABELS = 1 << LABEL_BITS;

  localparam logic [2:0] OP_INIT = 3'd0;
  localparam logic [2:0] OP_ADD = 3'd1;
  localparam logic [2:0] OP_FINISH = 3'd2;
  localparam logic [2:0] OP_LOAD = 3'd3;
  localparam logic [2:0] OP_MERGE = 3'd4;
  localparam logic [2:0] OP_EMPTY = 3'd5;
  localparam logic [2:0] OP_RETIRE = 3'd6;

  typedef struct packed {
    logic [13:0] first;
    logic [8:0]  entry;
    logic        has;
    logic [7:0]  count;
  } cluster_t;

  function automatic logic [13:0] order_key(input logic [13:0] first);
    return {first[13:11], first[10:8], first[6:0], first[7]};
  endfunction

  function automatic logic [7:0] saturate(input logic [8:0] sum);
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  // operation register
  logic                  op_valid_q;
  logic [2:0]            op_kind_q;
  logic [LABEL_BITS-1:0] op_label_q;
  logic [7:0]            op_count_q;
  logic [13:0]           op_first_q;
  logic [8:0]            op_entry_q;
  logic                  op_has_q;
  logic                  op_finish_q;
  logic                  op_release_q;

  // bank write register
  logic        wr_valid_q;
  logic [8:0]  wr_entry_q;
  logic [31:0] wr_data_q;
  logic        wr_free;

  assign wr_free = !wr_valid_q || wr_ready_i;

  // table and flags
  cluster_t              table_q [LABELS];
  logic [CLUSTERS-1:1]   busy_q;
  logic [CLUSTERS-1:1]   held_q;
  logic [CLUSTERS-1:1]   release_q;
  cluster_t              loaded_q;
  logic [LABEL_BITS-1:0] loaded_label_q;

  // lowest set bit, as a tree of pairs
  function automatic logic [LABEL_BITS:0] lowest_one(input logic [LABELS-1:0] bits);
    logic                  any [LABELS];
    logic [LABEL_BITS-1:0] index [LABELS];
    for (int node = 0; node < LABELS; node++) begin
      any[node] = bits[node];
      index[node] = '0;
    end
    for (int level = 0; level < LABEL_BITS; level++) begin
      for (int node = 0; node < (LABELS >> (level + 1)); node++) begin
        index[node] = any[2*node] ? index[2*node] : (index[2*node+1] | LABEL_BITS'(1 << level));
        any[node] = any[2*node] || any[2*node+1];
      end
    end
    return {any[0], index[0]};
  endfunction

  // drain of released records, lowest label first
  logic                  drain_any;
  logic [LABEL_BITS-1:0] drain_label;

  assign {drain_any, drain_label} = lowest_one(LABELS'({release_q, 1'b0}));

  // operation step
  logic                  op_reads;
  logic                  op_bank;
  logic                  op_go;
  logic                  drain_go;
  logic [LABEL_BITS-1:0] read_label;
  cluster_t              read_entry;
  cluster_t              merged;
  logic [8:0]            later_entry;
  logic                  later_has;
  logic                  loaded_first;
  logic [8:0]            count_sum;

  assign op_reads = op_kind_q inside {OP_ADD, OP_FINISH, OP_LOAD, OP_MERGE};
  assign read_label = (op_valid_q && op_reads) ? op_label_q : drain_label;
  assign read_entry = table_q[read_label];
  assign loaded_first = order_key(loaded_q.first) < order_key(read_entry.first);
  assign later_entry = loaded_first ? read_entry.entry : loaded_q.entry;
  assign later_has = loaded_first ? read_entry.has : loaded_q.has;
  assign count_sum = {1'b0, read_entry.count} + {1'b0, (op_kind_q == OP_MERGE) ? loaded_q.count : op_count_q};

  always_comb begin
    merged = loaded_first ? loaded_q : read_entry;
    merged.count = saturate(count_sum);
  end

  // A merge waits for the write port even when it has no entry to empty, so
  // the handshake does not depend on the table read.
  assign op_bank = (op_kind_q == OP_EMPTY) || (op_kind_q == OP_MERGE && later_has);
  assign op_go = op_valid_q && (!(op_kind_q inside {OP_EMPTY, OP_MERGE}) || wr_free);
  assign drain_go = drain_any && wr_free && !(op_valid_q && (op_reads || op_bank));
  assign op_ready_o = !op_valid_q || op_go;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      op_valid_q <= 1'b0;
      op_kind_q <= OP_INIT;
      op_label_q <= '0;
      op_count_q <= '0;
      op_first_q <= '0;
      op_entry_q <= '0;
      op_has_q <= 1'b0;
      op_finish_q <= 1'b0;
      op_release_q <= 1'b0;
    end else if (!op_ready_o) begin
      op_release_q <= op_release_q || release_all_i;
    end else begin
      op_valid_q <= op_valid_i;
      op_kind_q <= op_kind_i;
      op_label_q <= op_label_i;
      op_count_q <= op_count_i;
      op_first_q <= op_first_i;
      op_entry_q <= op_entry_i;
      op_has_q <= op_has_i;
      op_finish_q <= op_finish_i;
      op_release_q <= op_release_i;
    end
  end

  // table entries, each clocked only when written
  cluster_t written;

  always_comb begin
    written = merged;
    case (op_kind_q)
      OP_INIT: written = '{first: op_first_q, entry: op_entry_q, has: op_has_q, count: op_count_q};
      OP_ADD, OP_FINISH: begin
        written = read_entry;
        written.count = saturate(count_sum);
      end
      default: written = merged;
    endcase
  end

  for (genvar label = 1; label < CLUSTERS; label++) begin : g_entry
    logic entry_clk;
    logic write;

    assign write = op_go && op_label_q == LABEL_BITS'(label)
      && op_kind_q inside {OP_INIT, OP_ADD, OP_FINISH, OP_MERGE};

    clock_gate u_entry_gate (
      .clk_i    (clk_i),
      .enable_i (write),
      .scan_en_i(scan_en_i),
      .clk_o    (entry_clk)
    );

    cluster_t entry_q;

    always_ff @(posedge entry_clk) begin
      entry_q <= written;
    end

    assign table_q[label] = entry_q;
  end

  for (genvar label = CLUSTERS; label < LABELS; label++) begin : g_unused
    assign table_q[label] = '0;
  end

  assign table_q[0] = '0;

  always_ff @(posedge clk_i) begin
    if (op_go && op_kind_q == OP_LOAD) begin
      loaded_q <= read_entry;
      loaded_label_q <= op_label_q;
    end
  end

  // free labels, handed out two a cycle into the fresh slots
  // A slot taken by a step is filled again at the same edge, so the next
  // step finds a label in it.
  logic [LABEL_BITS-1:0] low_free;
  logic [LABEL_BITS-1:0] high_free;
  logic                  any_free;
  logic [FRESH-1:0]      fill_low;
  logic [FRESH-1:0]      fill_high;

  logic [LABELS-1:0]     idle_labels;
  logic [LABELS-1:0]     idle_reversed;
  logic                  any_high;
  logic [LABEL_BITS-1:0] high_offset;

  always_comb begin
    idle_labels = '0;
    idle_labels[CLUSTERS-1:1] = ~busy_q;
    for (int label = 0; label < LABELS; label++) begin
      idle_reversed[label] = idle_labels[LABELS-1-label];
    end
  end

  assign {any_free, low_free} = lowest_one(idle_labels);
  assign {any_high, high_offset} = lowest_one(idle_reversed);
  assign high_free = LABEL_BITS'(LABELS - 1) - high_offset;

  always_comb begin
    logic low_done;
    logic high_done;
    low_done = !any_free;
    high_done = !any_high || high_free == low_free;
    for (int slot = 0; slot < FRESH; slot++) begin
      logic open;
      open = !fresh_valid_o[slot] || fresh_take_i[slot];
      fill_low[slot] = open && !low_done;
      low_done = low_done || fill_low[slot];
      fill_high[slot] = open && !fill_low[slot] && !high_done;
      high_done = high_done || fill_high[slot];
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      fresh_valid_o <= '0;
      fresh_label_o <= '0;
    end else begin
      for (int slot = 0; slot < FRESH; slot++) begin
        if (fill_low[slot]) begin
          fresh_valid_o[slot] <= 1'b1;
          fresh_label_o[slot] <= low_free;
        end else if (fill_high[slot]) begin
          fresh_valid_o[slot] <= 1'b1;
          fresh_label_o[slot] <= high_free;
        end else if (fresh_take_i[slot]) begin
          fresh_valid_o[slot] <= 1'b0;
        end
      end
    end
  end

  // label flags
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      busy_q <= '0;
      held_q <= '0;
      release_q <= '0;
    end else begin
      if (release_all_i) begin
        release_q <= release_q | held_q;
      end
      if (any_free && |fill_low) begin
        busy_q[low_free] <= 1'b1;
      end
      if (any_free && |fill_high) begin
        busy_q[high_free] <= 1'b1;
      end
      if (op_go) begin
        case (op_kind_q)
          OP_INIT: begin
            held_q[op_label_q] <= op_finish_q;
            release_q[op_label_q] <= op_finish_q && (op_release_q || release_all_i);
          end
          OP_FINISH: begin
            held_q[op_label_q] <= 1'b1;
            release_q[op_label_q] <= op_release_q || release_all_i;
          end
          OP_RETIRE: begin
            held_q[op_label_q] <= 1'b1;
            release_q[op_label_q] <= 1'b1;
          end
          OP_MERGE: begin
            busy_q[loaded_label_q] <= 1'b0;
          end
          default: ;
        endcase
      end
      if (drain_go) begin
        busy_q[drain_label] <= 1'b0;
        held_q[drain_label] <= 1'b0;
        release_q[drain_label] <= 1'b0;
      end
    end
  end

  // bank writes
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      wr_valid_q <= 1'b0;
      wr_entry_q <= '0;
      wr_data_q <= '0;
    end else if (wr_free) begin
      wr_valid_q <= 1'b0;
      if (op_go && op_bank) begin
        wr_valid_q <= 1'b1;
        wr_entry_q <= (op_kind_q == OP_EMPTY) ? op_entry_q : later_entry;
        wr_data_q <= '0;
      end else if (drain_go && read_entry.has) begin
        wr_valid_q <= 1'b1;
        wr_entry_q <= read_entry.entry;
        wr_data_q <= {2'b10, read_entry.first, 8'd0, read_entry.count};
      end
    end
  end

  assign wr_en_o = wr_valid_q;
  assign wr_entry_o = wr_entry_q;
  assign wr_data_o = wr_data_q;
  assign fresh_none_o = !any_free;
  assign held_o = |held_q;
  assign quiet_o = !op_valid_q && !wr_valid_q && !drain_any;

endmodule
