module list_bank
  import cic_pkg::*;
(
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,
  input  logic         clear_i,
  input  logic [4:0]   rsv_count_i,
  output logic [8:0]   rsv_entry_o,
  output logic [9:0]   free_o,
  output logic         head_closed_o,
  input  logic         wr_en_i,
  input  logic [8:0]   wr_entry_i,
  input  logic [31:0]  wr_data_i,
  output logic         wr_ready_o,
  input  logic         end_i,
  input  logic [15:0]  end_number_i,
  input  logic         end_overflow_i,
  input  logic         end_truncated_i,
  input  logic [11:0]  end_dropped_i,
  output logic         end_ready_o,
  output logic         rec_avail_o,
  input  logic         rec_pop_i,
  output logic         rec_gnt_o,
  output logic         rec_valid_o,
  output logic [31:0]  rec_data_o,
  output logic         evt_ended_o,
  output logic         evt_done_o,
  output logic [15:0]  evt_number_o,
  output logic         evt_overflow_o,
  output logic         evt_truncated_o,
  output logic [11:0]  evt_dropped_o,
  input  logic         evt_pop_i,
  output logic         empty_o,
  input  logic         bist_en_i,
  input  bist_cmd_t    bist_cmd_i,
  output bist_result_t bist_result_o
);

  typedef struct packed {
    logic [15:0] number;
    logic        overflow;
    logic        truncated;
    logic [11:0] dropped;
    logic [9:0]  last;
  } directory_entry_t;

  // ring
  // Head and tail carry a wrap bit, so an event of all 512 entries ends at a
  // position that differs from its first entry.
  logic [9:0] head_q;
  logic [9:0] tail_q;
  logic [9:0] free_q;
  logic [1:0] read_q;

  logic       take_end;
  logic       access;
  logic [8:0] access_entry;

  assign rec_gnt_o = rec_pop_i && !wr_en_i;
  assign take_end = end_i && end_ready_o;
  assign access = wr_en_i || rec_gnt_o;
  assign access_entry = wr_en_i ? wr_entry_i : head_q[8:0];

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      head_q <= '0;
      tail_q <= '0;
      free_q <= 10'd512;
    end else if (clear_i) begin
      head_q <= '0;
      tail_q <= '0;
      free_q <= 10'd512;
    end else begin
      head_q <= head_q + {9'd0, rec_gnt_o};
      tail_q <= tail_q + {5'd0, rsv_count_i};
      free_q <= free_q - {5'd0, rsv_count_i} + {9'd0, rec_gnt_o};
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      read_q <= '0;
    end else begin
      read_q <= {read_q[0], rec_gnt_o};
    end
  end

  // closed flags
  // A write sets the flag of its entry and a granted pop clears the head's,
  // never both in one cycle, so each group of 16 flags is clocked only when
  // the entry it addresses lies in the group. A clear selects every flag.
  logic [511:0] closed;
  logic [15:0]  flag_select;
  logic         flag_value;

  always_comb begin
    for (int flag = 0; flag < 16; flag++) begin
      flag_select[flag] = clear_i || (access_entry[3:0] == 4'(flag));
    end
  end

  assign flag_value = wr_en_i && !clear_i;

  for (genvar group = 0; group < 32; group++) begin : g_closed
    logic        group_clk;
    logic [15:0] flags_q;

    clock_gate u_group_gate (
      .clk_i    (clk_i),
      .enable_i (clear_i || (access && (access_entry[8:4] == 5'(group)))),
      .scan_en_i(scan_en_i),
      .clk_o    (group_clk)
    );

    always_ff @(posedge group_clk or negedge rst_ni) begin
      if (!rst_ni) begin
        flags_q <= '0;
      end else begin
        for (int flag = 0; flag < 16; flag++) begin
          if (flag_select[flag]) begin
            flags_q[flag] <= flag_value;
          end
        end
      end
    end

    assign closed[16*group+:16] = flags_q;
  end

  // record memory
  sram_wrap #(
    .ADDR_BITS(9),
    .DATA_BITS(32)
  ) u_sram_wrap (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .scan_en_i    (scan_en_i),
    .req_i        (access),
    .we_i         (wr_en_i),
    .addr_i       (access_entry),
    .wdata_i      (wr_data_i),
    .rdata_o      (rec_data_o),
    .bist_en_i    (bist_en_i),
    .bist_cmd_i   (bist_cmd_i),
    .bist_result_o(bist_result_o)
  );

  // directory of ended events
  logic [1:0]       dir_read_q;
  logic [1:0]       dir_write_q;
  logic [2:0]       dir_count_q;
  directory_entry_t directory [4];
  directory_entry_t oldest;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      dir_read_q <= '0;
      dir_write_q <= '0;
      dir_count_q <= '0;
    end else if (clear_i) begin
      dir_read_q <= '0;
      dir_write_q <= '0;
      dir_count_q <= '0;
    end else begin
      dir_read_q <= dir_read_q + {1'b0, evt_pop_i};
      dir_write_q <= dir_write_q + {1'b0, take_end};
      dir_count_q <= dir_count_q + {2'd0, take_end} - {2'd0, evt_pop_i};
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_directory
    logic             entry_clk;
    directory_entry_t entry_q;

    clock_gate u_entry_gate (
      .clk_i    (clk_i),
      .enable_i (take_end && (dir_write_q == 2'(slot))),
      .scan_en_i(scan_en_i),
      .clk_o    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= {end_number_i, end_overflow_i, end_truncated_i, end_dropped_i, tail_q};
    end

    assign directory[slot] = entry_q;
  end

  assign oldest = directory[dir_read_q];

  // outputs
  assign rsv_entry_o = tail_q[8:0];
  assign free_o = free_q;
  assign head_closed_o = closed[head_q[8:0]];
  assign wr_ready_o = 1'b1;
  assign end_ready_o = !dir_count_q[2];
  assign evt_ended_o = dir_count_q != 3'd0;
  assign evt_done_o = evt_ended_o && (head_q == oldest.last);
  assign evt_number_o = oldest.number;
  assign evt_overflow_o = oldest.overflow;
  assign evt_truncated_o = oldest.truncated;
  assign evt_dropped_o = oldest.dropped;
  assign rec_avail_o = head_closed_o && !evt_done_o;
  assign rec_valid_o = read_q[1];
  assign empty_o = free_q[9] && !evt_ended_o;

  // handshake rules
  a_reserve_free: assert property (@(posedge clk_i) disable iff (!rst_ni) {5'd0, rsv_count_i} <= free_q);
  a_write_reserved: assert property (@(posedge clk_i) disable iff (!rst_ni)
    !wr_en_i || ({1'b0, 9'(wr_entry_i - head_q[8:0])} < 10'd512 - free_q + {5'd0, rsv_count_i}));
  a_write_once: assert property (@(posedge clk_i) disable iff (!rst_ni) !wr_en_i || !closed[wr_entry_i]);
  a_pop_available: assert property (@(posedge clk_i) disable iff (!rst_ni) !rec_pop_i || rec_avail_o);
  a_event_done: assert property (@(posedge clk_i) disable iff (!rst_ni) !evt_pop_i || evt_done_o);
  a_quiet_in_bist: assert property (@(posedge clk_i) disable iff (!rst_ni)
    !(bist_en_i && (wr_en_i || rec_pop_i || rsv_count_i != 5'd0)));

endmodule
