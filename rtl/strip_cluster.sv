module strip_cluster (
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
  // verilator lint_off UNUSEDSIGNAL
  input  logic             head_closed_i,
  // verilator lint_on UNUSEDSIGNAL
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

  // lowest set bit, as a tree of pairs
  function automatic logic [5:0] lowest_one(input logic [63:0] bits);
    logic       any [64];
    logic [5:0] index [64];
    for (int node = 0; node < 64; node++) begin
      any[node] = bits[node];
      index[node] = '0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        index[node] = any[2 * node] ? index[2 * node] : (index[2 * node + 1] | 6'(1 << level));
        any[node] = any[2 * node] || any[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  function automatic logic two_or_more(input logic [63:0] bits);
    logic any [64];
    logic two [64];
    for (int node = 0; node < 64; node++) begin
      any[node] = bits[node];
      two[node] = 1'b0;
    end
    for (int level = 0; level < 6; level++) begin
      for (int node = 0; node < (32 >> level); node++) begin
        two[node] = two[2 * node] || two[2 * node + 1] || (any[2 * node] && any[2 * node + 1]);
        any[node] = any[2 * node] || any[2 * node + 1];
      end
    end
    return two[0];
  endfunction

  // event
  logic        running_q;
  logic        busy_q;
  logic        overflow_q;
  logic [15:0] number_q;
  logic [6:0]  base_q;
  logic        end_q;
  logic        release_q;

  logic take;

  assign take = running_q && !busy_q && evt_valid_i && !freeze_i;

  // map word requests
  logic       req_q;
  logic [4:0] req_index_q;
  logic [1:0] credit_q;

  logic       granted;
  logic [4:0] req_index_next;
  logic       issue;

  // word store, oldest in first
  logic [63:0] first_q;
  logic        first_valid_q;
  logic [63:0] second_q;
  logic        second_valid_q;
  logic [4:0]  proc_index_q;
  logic [5:0]  from_q;
  logic        open_q;
  logic [5:0]  open_start_q;

  logic        arrive;
  logic [63:0] arrive_data;

  always_comb begin
    arrive_data = '0;
    for (int chip = 0; chip < 8; chip++) begin
      if (rd_valid_i[chip]) begin
        arrive_data = arrive_data | rd_data_i[chip];
      end
    end
  end

  assign arrive = |rd_valid_i;

  // run search in the first word
  // Bits below from_q belong to runs already written. Bit 63 ends no run in
  // word 0, because the run may go on in word 1. Word 1 holds zeros above
  // strip 119, so its last run ends there.
  logic        upper;
  logic [63:0] ends;
  logic [63:0] hits;
  logic        has_end;
  logic        more_ends;
  logic [5:0]  end_pos;
  logic [5:0]  start_pos;
  logic        open_end;
  logic        emit;
  logic        word_done;
  logic [6:0]  run_first;
  logic [6:0]  run_last;

  assign upper = proc_index_q[0];

  always_comb begin
    for (int bit_index = 0; bit_index < 64; bit_index++) begin
      hits[bit_index] = first_q[bit_index] && (6'(bit_index) >= from_q);
    end
    for (int bit_index = 0; bit_index < 63; bit_index++) begin
      ends[bit_index] = hits[bit_index] && !first_q[bit_index + 1];
    end
    ends[63] = 1'b0;
  end

  assign has_end = |ends;
  assign more_ends = two_or_more(ends);
  assign end_pos = lowest_one(ends);
  assign start_pos = lowest_one(hits);
  assign open_end = upper && open_q && !first_q[0];
  assign emit = first_valid_q && (open_end || has_end);
  assign run_first = (upper && open_q) ? {1'b0, open_start_q} : {upper, start_pos};
  assign run_last = open_end ? 7'd63 : {upper, end_pos};

  always_comb begin
    if (open_end) begin
      word_done = !has_end;
    end else if (has_end) begin
      word_done = !more_ends && !first_q[63];
    end else begin
      word_done = 1'b1;
    end
  end

  // record register
  logic       record_valid_q;
  logic [2:0] record_chip_q;
  logic [6:0] record_first_q;
  logic [6:0] record_length_q;

  logic write;
  logic stall;
  logic advance;
  logic finished;
  logic load_first;

  assign write = record_valid_q && wr_ready_i && (free_i != 10'd0);
  assign stall = emit && record_valid_q && !write;
  assign advance = first_valid_q && !stall;
  assign finished = advance && word_done;
  assign load_first = !first_valid_q || finished;

  assign granted = |rd_gnt_i;
  assign req_index_next = req_index_q + {4'd0, granted};
  assign issue = busy_q && !overflow_q && !(req_q && !granted) && (req_index_next != 5'd16) &&
                 ((credit_q != 2'd2) || finished);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      running_q <= 1'b0;
      busy_q <= 1'b0;
      overflow_q <= 1'b0;
      number_q <= '0;
      base_q <= '0;
      end_q <= 1'b0;
      release_q <= 1'b0;
      req_q <= 1'b0;
      req_index_q <= '0;
      credit_q <= '0;
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
      proc_index_q <= '0;
      from_q <= '0;
      open_q <= 1'b0;
      open_start_q <= '0;
      record_valid_q <= 1'b0;
      record_chip_q <= '0;
      record_first_q <= '0;
      record_length_q <= '0;
    end else begin
      running_q <= 1'b1;
      release_q <= granted && (req_index_q == 5'd15);

      // take an event
      if (take) begin
        busy_q <= 1'b1;
        overflow_q <= evt_slot_i == 3'd7;
        number_q <= evt_number_i;
        base_q <= {evt_slot_i, 4'd0} + {4'd0, evt_slot_i};
        end_q <= evt_slot_i == 3'd7;
        req_q <= evt_slot_i != 3'd7;
        req_index_q <= '0;
        credit_q <= {1'b0, evt_slot_i != 3'd7};
        proc_index_q <= '0;
        open_q <= 1'b0;
      end else begin
        req_q <= (req_q && !granted) || issue;
        req_index_q <= req_index_next;
        credit_q <= credit_q + {1'b0, issue} - {1'b0, finished};
        if (finished) begin
          proc_index_q <= proc_index_q + 5'd1;
        end
        if (busy_q && !end_q && (proc_index_q == 5'd16) && !record_valid_q) begin
          end_q <= 1'b1;
        end
        if (end_q && end_ready_i) begin
          end_q <= 1'b0;
          busy_q <= 1'b0;
        end
      end

      // word store
      if (load_first) begin
        first_valid_q <= second_valid_q || arrive;
        second_valid_q <= second_valid_q && arrive;
        from_q <= '0;
      end else begin
        if (arrive) begin
          second_valid_q <= 1'b1;
        end
        if (advance && !open_end) begin
          from_q <= end_pos + 6'd1;
        end
      end

      // runs across the word boundary
      if (advance) begin
        if (upper) begin
          open_q <= 1'b0;
        end else if (!has_end && first_q[63]) begin
          open_q <= 1'b1;
          open_start_q <= start_pos;
        end
      end

      // records
      if (emit && !stall) begin
        record_valid_q <= 1'b1;
        record_chip_q <= proc_index_q[3:1];
        record_first_q <= run_first;
        record_length_q <= run_last - run_first + 7'd1;
      end else if (write) begin
        record_valid_q <= 1'b0;
      end
    end
  end

  // map words hold no reset, they are loaded before use
  logic first_clk;
  logic second_clk;

  clock_gate u_first_gate (
    .clk_i    (clk_i),
    .enable_i (load_first && (second_valid_q || arrive)),
    .scan_en_i(scan_en_i),
    .clk_o    (first_clk)
  );

  clock_gate u_second_gate (
    .clk_i    (clk_i),
    .enable_i (arrive && !(load_first && !second_valid_q)),
    .scan_en_i(scan_en_i),
    .clk_o    (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first_q <= second_valid_q ? second_q : arrive_data;
  end

  always_ff @(posedge second_clk) begin
    second_q <= arrive_data;
  end

  // outputs
  assign evt_take_o = take;
  assign evt_release_o = release_q;
  assign rd_req_o = req_q ? (8'd1 << req_index_q[3:1]) : 8'd0;
  assign rd_addr_o = {base_q, req_index_q[0]};
  assign rsv_count_o = {4'd0, write};
  assign wr_en_o = write;
  assign wr_entry_o = rsv_entry_i;
  assign wr_data_o = {2'b01, record_chip_q, record_first_q, record_length_q, 13'd0};
  assign end_o = end_q;
  assign end_number_o = number_q;
  assign end_overflow_o = overflow_q;
  assign end_truncated_o = 1'b0;
  assign end_dropped_o = '0;

  a_store_room: assert property (@(posedge clk_i) disable iff (!rst_ni) !(arrive && first_valid_q && second_valid_q && !finished));
  a_one_grant: assert property (@(posedge clk_i) disable iff (!rst_ni) !granted || (req_q && ((rd_gnt_i & rd_req_o) == rd_gnt_i)));
  a_one_arrival: assert property (@(posedge clk_i) disable iff (!rst_ni) (rd_valid_i & (rd_valid_i - 8'd1)) == 8'd0);

endmodule
