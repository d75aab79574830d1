module event_ctrl (
  input  logic            link_clk_i,
  input  logic            link_rst_ni,
  input  logic            clk_i,
  input  logic            rst_ni,
  input  logic            trig_i,
  input  logic            tick_i,
  input  logic [7:0][7:0] delay_i,
  input  logic            hold_i,
  input  logic            clear_i,
  input  logic [7:0]      rx_busy_i,
  output logic [7:0]      rx_start_o,
  output logic [7:0][2:0] rx_slot_o,
  input  logic [7:0]      rx_done_i,
  output logic            strip_evt_valid_o,
  output logic [15:0]     strip_evt_number_o,
  output logic [2:0]      strip_evt_slot_o,
  input  logic            strip_evt_take_i,
  input  logic            strip_evt_release_i,
  output logic            pixel_evt_valid_o,
  output logic [15:0]     pixel_evt_number_o,
  output logic [2:0]      pixel_evt_slot_o,
  input  logic            pixel_evt_take_i,
  input  logic            pixel_evt_release_i,
  output logic            slots_free_o,
  output logic            trigger_o,
  output logic            trigger_refused_o,
  output logic            event_lost_o
);

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'd6) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic [2:0] add_slot(input logic [2:0] slot, input logic [2:0] steps);
    logic [3:0] sum;
    sum = {1'b0, slot} + {1'b0, steps};
    return (sum >= 4'd7) ? 3'(sum - 4'd7) : sum[2:0];
  endfunction

  // steps from slot to the first slot that is not lost
  function automatic logic [2:0] first_kept(input logic [2:0] slot, input logic [6:0] lost);
    logic [2:0] steps;
    steps = 3'd0;
    for (int step = 6; step >= 0; step--) begin
      if (!lost[add_slot(slot, 3'(step))]) begin
        steps = 3'(step);
      end
    end
    return steps;
  endfunction

  // trigger port register
  logic trig_q;

  always_ff @(posedge link_clk_i or negedge link_rst_ni) begin
    if (!link_rst_ni) begin
      trig_q <= 1'b0;
    end else begin
      trig_q <= trig_i;
    end
  end

  // state
  logic [4:0]      head_q;
  logic [4:0]      tail_q;
  logic [4:0]      decide_q;
  logic [15:0]     head_number_q;
  logic [2:0]      entry_slot_q [16];
  logic [2:0]      last_slot_q;
  logic [7:0][4:0] start_ptr_q;
  logic [7:0]      inflight_q;
  logic [7:0][7:0] age_q;

  logic [4:0]      event_wr_q;
  logic [4:0]      strip_rd_q;
  logic [4:0]      pixel_rd_q;
  logic [15:0]     event_number_q [16];
  logic [2:0]      event_slot_q [16];

  logic [2:0]      alloc_q;
  logic [2:0]      oldest_q;
  logic [2:0]      held_q;
  logic [6:0]      strip_done_q;
  logic [6:0]      pixel_done_q;
  logic [6:0]      lost_q;
  logic [2:0]      strip_passed_q;
  logic [2:0]      pixel_passed_q;

  // triggers
  logic [4:0] pending;
  logic       trigger;
  logic       accept;

  assign pending = tail_q - head_q;
  assign trigger = tick_i && trig_q;
  assign accept = trigger && !pending[4];

  // frame starts
  logic [7:0] start;
  logic [7:0] at_decide;
  logic       first;
  logic       allocate;
  logic [2:0] decided_slot;

  always_comb begin
    for (int chip = 0; chip < 8; chip++) begin
      start[chip] = tick_i && !rx_busy_i[chip] && (start_ptr_q[chip] != tail_q) &&
                    (age_q[chip] >= ((delay_i[chip] < 8'd2) ? 8'd2 : delay_i[chip]));
      at_decide[chip] = start_ptr_q[chip] == decide_q;
    end
  end

  assign first = |(start & at_decide);
  assign allocate = first && !hold_i && (held_q != 3'd7);
  assign decided_slot = allocate ? alloc_q : 3'd7;

  // A chip that starts an entry already decided starts the latest one. Chips
  // start the same entry at most 253 link cycles apart (delays of 2 to 255),
  // and a frame lasts 510, so no chip has started the next entry by then.
  always_comb begin
    for (int chip = 0; chip < 8; chip++) begin
      rx_slot_o[chip] = at_decide[chip] ? decided_slot : last_slot_q;
    end
  end

  assign rx_start_o = start;

  // trigger queue retirement
  logic [4:0] head_next;
  logic [7:0] finished;
  logic       retire;
  logic [2:0] retire_slot;

  assign head_next = head_q + 5'd1;

  always_comb begin
    for (int chip = 0; chip < 8; chip++) begin
      finished[chip] = start_ptr_q[chip] != (inflight_q[chip] ? head_next : head_q);
    end
  end

  assign retire = &finished;
  assign retire_slot = entry_slot_q[head_q[3:0]];

  // event queue
  logic queue_full;
  logic push;
  logic lose;

  assign queue_full = ((event_wr_q ^ strip_rd_q) == 5'b10000) || ((event_wr_q ^ pixel_rd_q) == 5'b10000);
  assign push = retire && !queue_full;
  assign lose = retire && queue_full;

  // slot ring
  // Slots are allocated and freed in ring order. A release names no slot, so
  // each clusterizer counts the slots it has passed from the oldest one and
  // steps over lost slots, which it never sees.
  logic       free_oldest;
  logic [2:0] strip_release_slot;
  logic [2:0] strip_release_step;
  logic [2:0] pixel_release_slot;
  logic [2:0] pixel_release_step;

  assign free_oldest = (held_q != 3'd0) &&
                       (lost_q[oldest_q] || (strip_done_q[oldest_q] && pixel_done_q[oldest_q]));

  always_comb begin
    logic [2:0] strip_from;
    logic [2:0] pixel_from;

    strip_from = add_slot(oldest_q, strip_passed_q);
    pixel_from = add_slot(oldest_q, pixel_passed_q);
    strip_release_step = first_kept(strip_from, lost_q);
    pixel_release_step = first_kept(pixel_from, lost_q);
    strip_release_slot = add_slot(strip_from, strip_release_step);
    pixel_release_slot = add_slot(pixel_from, pixel_release_step);
  end

  logic [2:0] alloc_d;
  logic [2:0] oldest_d;
  logic [2:0] held_d;
  logic [6:0] strip_done_d;
  logic [6:0] pixel_done_d;
  logic [6:0] lost_d;
  logic [2:0] strip_passed_d;
  logic [2:0] pixel_passed_d;

  always_comb begin
    alloc_d = allocate ? next_slot(alloc_q) : alloc_q;
    oldest_d = free_oldest ? next_slot(oldest_q) : oldest_q;
    held_d = held_q + {2'd0, allocate} - {2'd0, free_oldest};
    strip_done_d = strip_done_q;
    pixel_done_d = pixel_done_q;
    lost_d = lost_q;
    strip_passed_d = strip_passed_q;
    pixel_passed_d = pixel_passed_q;

    if (strip_evt_release_i) begin
      strip_done_d[strip_release_slot] = 1'b1;
      strip_passed_d = strip_passed_d + strip_release_step + 3'd1;
    end

    if (pixel_evt_release_i) begin
      pixel_done_d[pixel_release_slot] = 1'b1;
      pixel_passed_d = pixel_passed_d + pixel_release_step + 3'd1;
    end

    if (lose && (retire_slot != 3'd7)) begin
      lost_d[retire_slot] = 1'b1;
    end

    if (free_oldest) begin
      strip_done_d[oldest_q] = 1'b0;
      pixel_done_d[oldest_q] = 1'b0;
      lost_d[oldest_q] = 1'b0;
      if (strip_passed_d != 3'd0) begin
        strip_passed_d = strip_passed_d - 3'd1;
      end
      if (pixel_passed_d != 3'd0) begin
        pixel_passed_d = pixel_passed_d - 3'd1;
      end
    end

    if (clear_i) begin
      alloc_d = '0;
      oldest_d = '0;
      held_d = '0;
      strip_done_d = '0;
      pixel_done_d = '0;
      lost_d = '0;
      strip_passed_d = '0;
      pixel_passed_d = '0;
    end
  end

  // registers
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      head_q <= '0;
      tail_q <= '0;
      decide_q <= '0;
      head_number_q <= '0;
      last_slot_q <= '0;
      start_ptr_q <= '0;
      inflight_q <= '0;
      age_q <= '0;
      event_wr_q <= '0;
      strip_rd_q <= '0;
      pixel_rd_q <= '0;
      for (int entry = 0; entry < 16; entry++) begin
        entry_slot_q[entry] <= '0;
        event_number_q[entry] <= '0;
        event_slot_q[entry] <= '0;
      end
    end else begin
      if (accept) begin
        tail_q <= tail_q + 5'd1;
      end

      if (first) begin
        entry_slot_q[decide_q[3:0]] <= decided_slot;
        last_slot_q <= decided_slot;
        decide_q <= decide_q + 5'd1;
      end

      for (int chip = 0; chip < 8; chip++) begin
        if (start[chip]) begin
          start_ptr_q[chip] <= start_ptr_q[chip] + 5'd1;
          inflight_q[chip] <= 1'b1;
        end else if (rx_done_i[chip]) begin
          inflight_q[chip] <= 1'b0;
        end

        // The age is that of the chip's next entry. It restarts only when that
        // entry is a new trigger. An entry already queued when the chip starts
        // a frame inherits the running count, which saturates before the frame
        // ends (510 link cycles), so the entry is due then as it must be.
        if (tick_i) begin
          if (accept && (start_ptr_q[chip] + {4'd0, start[chip]} == tail_q)) begin
            age_q[chip] <= 8'd1;
          end else if (age_q[chip] != 8'd255) begin
            age_q[chip] <= age_q[chip] + 8'd1;
          end
        end
      end

      if (retire) begin
        head_q <= head_next;
        head_number_q <= head_number_q + 16'd1;
      end

      if (push) begin
        event_number_q[event_wr_q[3:0]] <= head_number_q;
        event_slot_q[event_wr_q[3:0]] <= retire_slot;
        event_wr_q <= event_wr_q + 5'd1;
      end

      if (strip_evt_take_i) begin
        strip_rd_q <= strip_rd_q + 5'd1;
      end

      if (pixel_evt_take_i) begin
        pixel_rd_q <= pixel_rd_q + 5'd1;
      end
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      alloc_q <= '0;
      oldest_q <= '0;
      held_q <= '0;
      strip_done_q <= '0;
      pixel_done_q <= '0;
      lost_q <= '0;
      strip_passed_q <= '0;
      pixel_passed_q <= '0;
    end else begin
      alloc_q <= alloc_d;
      oldest_q <= oldest_d;
      held_q <= held_d;
      strip_done_q <= strip_done_d;
      pixel_done_q <= pixel_done_d;
      lost_q <= lost_d;
      strip_passed_q <= strip_passed_d;
      pixel_passed_q <= pixel_passed_d;
    end
  end

  // outputs
  assign strip_evt_valid_o = strip_rd_q != event_wr_q;
  assign strip_evt_number_o = event_number_q[strip_rd_q[3:0]];
  assign strip_evt_slot_o = event_slot_q[strip_rd_q[3:0]];
  assign pixel_evt_valid_o = pixel_rd_q != event_wr_q;
  assign pixel_evt_number_o = event_number_q[pixel_rd_q[3:0]];
  assign pixel_evt_slot_o = event_slot_q[pixel_rd_q[3:0]];
  assign slots_free_o = held_q == 3'd0;
  assign trigger_o = accept;
  assign trigger_refused_o = trigger && pending[4];
  assign event_lost_o = lose;

  // queue invariants
  for (genvar chip = 0; chip < 8; chip++) begin : g_check
    a_start_latest: assert property (@(posedge clk_i) disable iff (!rst_ni) !start[chip] || at_decide[chip] || (start_ptr_q[chip] + 5'd1 == decide_q));
    a_start_idle: assert property (@(posedge clk_i) disable iff (!rst_ni) !start[chip] || (tick_i && !rx_busy_i[chip] && !inflight_q[chip]));
    a_done_inflight: assert property (@(posedge clk_i) disable iff (!rst_ni) !rx_done_i[chip] || inflight_q[chip]);
    a_free_unwritten: assert property (@(posedge clk_i) disable iff (!rst_ni)
      !(free_oldest && inflight_q[chip] && (entry_slot_q[start_ptr_q[chip][3:0] - 4'd1] == oldest_q)));
  end

  a_allocate_free: assert property (@(posedge clk_i) disable iff (!rst_ni)
    !allocate || ((held_q != 3'd7) && !strip_done_q[alloc_q] && !pixel_done_q[alloc_q] && !lost_q[alloc_q]));
  a_clear_quiet: assert property (@(posedge clk_i) disable iff (!rst_ni) !(clear_i && allocate));
  a_pending: assert property (@(posedge clk_i) disable iff (!rst_ni) pending <= 5'd16);
  a_strip_passed: assert property (@(posedge clk_i) disable iff (!rst_ni) strip_passed_q <= held_q);
  a_pixel_passed: assert property (@(posedge clk_i) disable iff (!rst_ni) pixel_passed_q <= held_q);
  a_strip_take: assert property (@(posedge clk_i) disable iff (!rst_ni) !strip_evt_take_i || strip_evt_valid_o);
  a_pixel_take: assert property (@(posedge clk_i) disable iff (!rst_ni) !pixel_evt_take_i || pixel_evt_valid_o);
  a_strip_release: assert property (@(posedge clk_i) disable iff (!rst_ni)
    !strip_evt_release_i || ({1'b0, strip_passed_q} + {1'b0, strip_release_step} < {1'b0, held_q}));
  a_pixel_release: assert property (@(posedge clk_i) disable iff (!rst_ni)
    !pixel_evt_release_i || ({1'b0, pixel_passed_q} + {1'b0, pixel_release_step} < {1'b0, held_q}));

endmodule
