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

  // The read, modify and write of an entry take two stages. Stage a reads
  // the table and stage b writes it, so an entry that stage b writes is
  // passed straight to stage a when both name it. A drain reads in any cycle
  // in which stage a does not.
  logic                  a_valid_q;
  logic [2:0]            a_kind_q;
  logic [LABEL_BITS-1:0] a_label_q;
  logic [7:0]            a_count_q;
  logic [13:0]           a_first_q;
  logic [8:0]            a_entry_q;
  logic                  a_has_q;
  logic                  a_finish_q;
  logic                  a_release_q;
  logic                  b_valid_q;
  logic [2:0]            b_kind_q;
  logic [LABEL_BITS-1:0] b_label_q;
  logic [7:0]            b_count_q;
  logic [13:0]           b_first_q;
  logic [8:0]            b_entry_q;
  logic                  b_has_q;
  logic                  b_finish_q;
  logic                  b_release_q;
  cluster_t              b_read_q;

  // stage b
  cluster_t   merged;
  cluster_t   written;
  logic       loaded_first;
  logic [8:0] later_entry;
  logic       later_has;
  logic [8:0] count_sum;
  logic       b_writes;
  logic       b_bank;
  logic       b_go;

  assign loaded_first = order_key(loaded_q.first) < order_key(b_read_q.first);
  assign later_entry = loaded_first ? b_read_q.entry : loaded_q.entry;
  assign later_has = loaded_first ? b_read_q.has : loaded_q.has;
  assign count_sum = {1'b0, b_read_q.count} + {1'b0, (b_kind_q == OP_MERGE) ? loaded_q.count : b_count_q};

  always_comb begin
    merged = loaded_first ? loaded_q : b_read_q;
    merged.count = saturate(count_sum);
    case (b_kind_q)
      OP_INIT: written = '{first: b_first_q, entry: b_entry_q, has: b_has_q, count: b_count_q};
      OP_ADD, OP_FINISH: begin
        written = b_read_q;
        written.count = saturate(count_sum);
      end
      default: written = merged;
    endcase
  end

  // A merge waits for the write port even when it empties nothing, so the
  // handshake does not depend on the table read.
  assign b_writes = b_kind_q inside {OP_INIT, OP_ADD, OP_FINISH, OP_MERGE};
  assign b_bank = b_kind_q inside {OP_EMPTY, OP_MERGE};
  assign b_go = b_valid_q && (!b_bank || wr_free);

  // stage a
  logic                  a_moves;
  logic                  a_ready;
  logic                  a_reads;
  logic [LABEL_BITS-1:0] read_label;
  cluster_t              read_entry;
  cluster_t              a_read;

  assign a_moves = a_valid_q && (!b_valid_q || b_go);
  assign a_ready = !a_valid_q || a_moves;
  assign a_reads = a_valid_q && a_kind_q inside {OP_ADD, OP_FINISH, OP_LOAD, OP_MERGE};
  assign op_ready_o = a_ready;
  assign read_label = a_reads ? a_label_q : drain_label;
  assign read_entry = table_q[read_label];

  always_comb begin
    a_read = read_entry;
    if (b_valid_q && b_writes && b_label_q == a_label_q) begin
      a_read = written;
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      a_valid_q <= 1'b0;
      a_kind_q <= OP_INIT;
      a_label_q <= '0;
      a_count_q <= '0;
      a_first_q <= '0;
      a_entry_q <= '0;
      a_has_q <= 1'b0;
      a_finish_q <= 1'b0;
      a_release_q <= 1'b0;
    end else if (!a_ready) begin
      a_release_q <= a_release_q || release_all_i;
    end else begin
      a_valid_q <= op_valid_i;
      a_kind_q <= op_kind_i;
      a_label_q <= op_label_i;
      a_count_q <= op_count_i;
      a_first_q <= op_first_i;
      a_entry_q <= op_entry_i;
      a_has_q <= op_has_i;
      a_finish_q <= op_finish_i;
      a_release_q <= op_release_i;
    end
  end

  // drain of one released record
  logic                  d_valid_q;
  logic [LABEL_BITS-1:0] d_label_q;
  cluster_t              d_read_q;
  logic                  d_go;
  logic                  drain_take;

  assign d_go = d_valid_q && wr_free && !(b_valid_q && b_bank);
  assign drain_take = drain_any && !a_reads && (!d_valid_q || d_go);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      d_valid_q <= 1'b0;
      d_label_q <= '0;
    end else if (!d_valid_q || d_go) begin
      d_valid_q <= drain_take;
      d_label_q <= drain_label;
    end
  end

  always_ff @(posedge clk_i) begin
    if (drain_take) begin
      d_read_q <= read_entry;
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      b_valid_q <= 1'b0;
      b_kind_q <= OP_INIT;
      b_label_q <= '0;
      b_count_q <= '0;
      b_first_q <= '0;
      b_entry_q <= '0;
      b_has_q <= 1'b0;
      b_finish_q <= 1'b0;
      b_release_q <= 1'b0;
    end else if (b_valid_q && !b_go) begin
      b_release_q <= b_release_q || release_all_i;
    end else begin
      b_valid_q <= a_valid_q;
      b_kind_q <= a_kind_q;
      b_label_q <= a_label_q;
      b_count_q <= a_count_q;
      b_first_q <= a_first_q;
      b_entry_q <= a_entry_q;
      b_has_q <= a_has_q;
      b_finish_q <= a_finish_q;
      b_release_q <= a_release_q || release_all_i;
    end
  end

  always_ff @(posedge clk_i) begin
    if (a_moves) begin
      b_read_q <= a_read;
    end
    if (b_go && b_kind_q == OP_LOAD) begin
      loaded_q <= b_read_q;
      loaded_label_q <= b_label_q;
    end
  end

  // table entries, each clocked only when written
  for (genvar label = 1; label < CLUSTERS; label++) begin : g_entry
    logic entry_clk;

    clock_gate u_entry_gate (
      .clk_i    (clk_i),
      .enable_i (b_go && b_writes && b_label_q == LABEL_BITS'(label)),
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
  // A record leaves the released set as its drain starts, so it is taken
  // once.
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
      if (drain_take) begin
        held_q[drain_label] <= 1'b0;
        release_q[drain_label] <= 1'b0;
      end
      if (d_go) begin
        busy_q[d_label_q] <= 1'b0;
      end
      if (b_go) begin
        case (b_kind_q)
          OP_INIT: begin
            held_q[b_label_q] <= b_finish_q;
            release_q[b_label_q] <= b_finish_q && (b_release_q || release_all_i);
          end
          OP_FINISH: begin
            held_q[b_label_q] <= 1'b1;
            release_q[b_label_q] <= b_release_q || release_all_i;
          end
          OP_RETIRE: begin
            held_q[b_label_q] <= 1'b1;
            release_q[b_label_q] <= 1'b1;
          end
          OP_MERGE: begin
            busy_q[loaded_label_q] <= 1'b0;
          end
          default: ;
        endcase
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
      if (b_go && b_kind_q == OP_EMPTY) begin
        wr_valid_q <= 1'b1;
        wr_entry_q <= b_entry_q;
        wr_data_q <= '0;
      end else if (b_go && b_kind_q == OP_MERGE) begin
        wr_valid_q <= later_has;
        wr_entry_q <= later_entry;
        wr_data_q <= '0;
      end else if (d_go) begin
        wr_valid_q <= d_read_q.has;
        wr_entry_q <= d_read_q.entry;
        wr_data_q <= {2'b10, d_read_q.first, 8'd0, d_read_q.count};
      end
    end
  end

  assign wr_en_o = wr_valid_q;
  assign wr_entry_o = wr_entry_q;
  assign wr_data_o = wr_data_q;
  assign fresh_none_o = !any_free;
  assign held_o = |held_q;
  assign quiet_o = !a_valid_q && !b_valid_q && !d_valid_q && !wr_valid_q && !drain_any;

endmodule
