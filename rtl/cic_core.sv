module cic_core
  import cic_pkg::*;
#(
  parameter int WINDOW = 8
) (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        trig_i,
  input  logic [31:0] link_i,
  output logic        fe_clk_o,
  output logic [7:0]  dout_o,
  output logic        dclk_o,
  input  logic        spi_sclk_i,
  input  logic        spi_cs_ni,
  input  logic        spi_mosi_i,
  output logic        spi_miso_o,
  input  logic        tck_i,
  input  logic        tms_i,
  input  logic        tdi_i,
  input  logic        trst_ni,
  output logic        tdo_o,
  input  logic        scan_en_i,
  input  logic        test_mode_i,
  output logic        bsr_capture_o,
  output logic        bsr_shift_o,
  output logic        bsr_update_o,
  output logic        bsr_extest_o,
  input  logic        bsr_tdo_i
);

  // clocks and resets
  logic       link_clk;
  logic       link_tick;
  logic       spi_clk;
  logic       core_rst_n;
  logic       link_rst_n;
  logic       spi_rst_n;

  clock_reset u_clock_reset (
    .clk_i       (clk_i),
    .rst_ni      (rst_ni),
    .spi_sclk_i  (spi_sclk_i),
    .spi_cs_ni   (spi_cs_ni),
    .test_mode_i (test_mode_i),
    .link_clk_o  (link_clk),
    .fe_clk_o    (fe_clk_o),
    .link_tick_o (link_tick),
    .spi_clk_o   (spi_clk),
    .core_rst_no (core_rst_n),
    .link_rst_no (link_rst_n),
    .spi_rst_no  (spi_rst_n)
  );

  // configuration
  logic            spi_wr_toggle;
  logic [6:0]      spi_wr_addr;
  logic [15:0]     spi_wr_data;
  logic            spi_rd_toggle;
  logic [6:0]      spi_rd_addr;
  logic [15:0]     spi_rd_data;
  logic [7:0][7:0] fe_delay;

  // the chip select clears the frame asynchronously, so test mode holds it selected like the resets
  logic spi_select_n;

  assign spi_select_n = spi_cs_ni & !test_mode_i;

  spi_slave u_spi_slave (
    .spi_clk_i  (spi_clk),
    .rst_ni     (spi_rst_n),
    .spi_cs_ni  (spi_select_n),
    .spi_mosi_i (spi_mosi_i),
    .spi_miso_o (spi_miso_o),
    .wr_toggle_o(spi_wr_toggle),
    .wr_addr_o  (spi_wr_addr),
    .wr_data_o  (spi_wr_data),
    .rd_toggle_o(spi_rd_toggle),
    .rd_addr_o  (spi_rd_addr),
    .rd_data_i  (spi_rd_data)
  );

  logic        trigger_accepted;
  logic        trigger_refused;
  logic        event_lost;
  logic        trailer;
  logic        trailer_overflow;
  logic        trailer_truncated;
  logic [11:0] trailer_dropped;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_fail;

  config_regs u_config_regs (
    .clk_i              (clk_i),
    .rst_ni             (core_rst_n),
    .wr_toggle_i        (spi_wr_toggle),
    .wr_addr_i          (spi_wr_addr),
    .wr_data_i          (spi_wr_data),
    .rd_toggle_i        (spi_rd_toggle),
    .rd_addr_i          (spi_rd_addr),
    .rd_data_o          (spi_rd_data),
    .fe_delay_o         (fe_delay),
    .trigger_i          (trigger_accepted),
    .trigger_refused_i  (trigger_refused),
    .event_lost_i       (event_lost),
    .trailer_i          (trailer),
    .trailer_overflow_i (trailer_overflow),
    .trailer_truncated_i(trailer_truncated),
    .trailer_dropped_i  (trailer_dropped),
    .bist_busy_i        (bist_busy),
    .bist_done_i        (bist_done),
    .bist_fail_i        (bist_fail)
  );

  // memory test control
  logic         bist_start_req;
  logic         bist_start_ack;
  logic         drained;
  logic         bist_hold;
  logic         bist_freeze;
  logic         bist_en;
  logic         bist_clear;
  logic         seq_start;
  logic         seq_short_done;
  logic         seq_long_done;
  bist_cmd_t    cmd_short;
  bist_cmd_t    cmd_long;
  bist_result_t result [11];
  logic [10:0]  result_fail;
  logic [3:0]   bist_select;
  bist_result_t result_selected;

  mbist_ctrl u_mbist_ctrl (
    .clk_i           (clk_i),
    .rst_ni          (core_rst_n),
    .start_req_i     (bist_start_req),
    .start_ack_o     (bist_start_ack),
    .drained_i       (drained),
    .hold_o          (bist_hold),
    .freeze_o        (bist_freeze),
    .bist_en_o       (bist_en),
    .clear_o         (bist_clear),
    .seq_start_o     (seq_start),
    .seq_short_done_i(seq_short_done),
    .seq_long_done_i (seq_long_done),
    .fail_i          (result_fail),
    .busy_o          (bist_busy),
    .done_o          (bist_done),
    .fail_o          (bist_fail)
  );

  mbist_seq #(
    .ADDR_BITS(8)
  ) u_mbist_seq_short (
    .clk_i  (clk_i),
    .rst_ni (core_rst_n),
    .start_i(seq_start),
    .busy_o (),
    .done_o (seq_short_done),
    .cmd_o  (cmd_short)
  );

  mbist_seq #(
    .ADDR_BITS(9)
  ) u_mbist_seq_long (
    .clk_i  (clk_i),
    .rst_ni (core_rst_n),
    .start_i(seq_start),
    .busy_o (),
    .done_o (seq_long_done),
    .cmd_o  (cmd_long)
  );

  always_comb begin
    for (int index = 0; index < 11; index++) begin
      result_fail[index] = result[index].fail;
    end
  end

  always_comb begin
    result_selected = '0;
    if (bist_select < 4'd11) begin
      result_selected = result[bist_select];
    end
  end

  tap_ctrl u_tap_ctrl (
    .tck_i           (tck_i),
    .trst_ni         (trst_ni),
    .tms_i           (tms_i),
    .tdi_i           (tdi_i),
    .tdo_o           (tdo_o),
    .bsr_capture_o   (bsr_capture_o),
    .bsr_shift_o     (bsr_shift_o),
    .bsr_update_o    (bsr_update_o),
    .bsr_extest_o    (bsr_extest_o),
    .bsr_tdo_i       (bsr_tdo_i),
    .bist_start_req_o(bist_start_req),
    .bist_start_ack_i(bist_start_ack),
    .bist_busy_i     (bist_busy),
    .bist_done_i     (bist_done),
    .bist_fail_i     (bist_fail),
    .bist_select_o   (bist_select),
    .bist_result_i   (result_selected)
  );

  // event control and link receivers
  logic [7:0]       rx_busy;
  logic [7:0]       rx_start;
  logic [7:0][2:0]  rx_slot;
  logic [7:0]       rx_done;
  logic [7:0]       wr_en;
  logic [7:0][7:0]  wr_addr;
  logic [7:0][63:0] wr_data;
  logic             strip_evt_valid;
  logic [15:0]      strip_evt_number;
  logic [2:0]       strip_evt_slot;
  logic             strip_evt_take;
  logic             strip_evt_release;
  logic             pixel_evt_valid;
  logic [15:0]      pixel_evt_number;
  logic [2:0]       pixel_evt_slot;
  logic             pixel_evt_take;
  logic             pixel_evt_release;
  logic             slots_free;

  event_ctrl u_event_ctrl (
    .link_clk_i         (link_clk),
    .link_rst_ni        (link_rst_n),
    .clk_i              (clk_i),
    .rst_ni             (core_rst_n),
    .trig_i             (trig_i),
    .tick_i             (link_tick),
    .delay_i            (fe_delay),
    .hold_i             (bist_hold),
    .clear_i            (bist_clear),
    .rx_busy_i          (rx_busy),
    .rx_start_o         (rx_start),
    .rx_slot_o          (rx_slot),
    .rx_done_i          (rx_done),
    .strip_evt_valid_o  (strip_evt_valid),
    .strip_evt_number_o (strip_evt_number),
    .strip_evt_slot_o   (strip_evt_slot),
    .strip_evt_take_i   (strip_evt_take),
    .strip_evt_release_i(strip_evt_release),
    .pixel_evt_valid_o  (pixel_evt_valid),
    .pixel_evt_number_o (pixel_evt_number),
    .pixel_evt_slot_o   (pixel_evt_slot),
    .pixel_evt_take_i   (pixel_evt_take),
    .pixel_evt_release_i(pixel_evt_release),
    .slots_free_o       (slots_free),
    .trigger_o          (trigger_accepted),
    .trigger_refused_o  (trigger_refused),
    .event_lost_o       (event_lost)
  );

  // hit-map buffers
  logic [7:0]       pix_req;
  logic [7:0]       pix_addr;
  logic [7:0]       pix_gnt;
  logic [7:0]       pix_valid;
  logic [7:0]       strip_req;
  logic [7:0]       strip_addr;
  logic [7:0]       strip_gnt;
  logic [7:0]       strip_valid;
  logic [7:0][63:0] map_data;

  for (genvar chip = 0; chip < 8; chip++) begin : g_chip
    link_rx u_link_rx (
      .link_clk_i (link_clk),
      .link_rst_ni(link_rst_n),
      .clk_i      (clk_i),
      .rst_ni     (core_rst_n),
      .scan_en_i  (scan_en_i),
      .link_i     (link_i[4*chip+:4]),
      .tick_i     (link_tick),
      .busy_o     (rx_busy[chip]),
      .start_i    (rx_start[chip]),
      .slot_i     (rx_slot[chip]),
      .done_o     (rx_done[chip]),
      .wr_en_o    (wr_en[chip]),
      .wr_addr_o  (wr_addr[chip]),
      .wr_data_o  (wr_data[chip])
    );

    hitbuf u_hitbuf (
      .clk_i        (clk_i),
      .rst_ni       (core_rst_n),
      .scan_en_i    (scan_en_i),
      .wr_en_i      (wr_en[chip]),
      .wr_addr_i    (wr_addr[chip]),
      .wr_data_i    (wr_data[chip]),
      .pix_req_i    (pix_req[chip]),
      .pix_addr_i   (pix_addr),
      .pix_gnt_o    (pix_gnt[chip]),
      .pix_valid_o  (pix_valid[chip]),
      .strip_req_i  (strip_req[chip]),
      .strip_addr_i (strip_addr),
      .strip_gnt_o  (strip_gnt[chip]),
      .strip_valid_o(strip_valid[chip]),
      .rdata_o      (map_data[chip]),
      .bist_en_i    (bist_en),
      .bist_cmd_i   (cmd_short),
      .bist_result_o(result[chip])
    );
  end

  // clusterizers and list banks
  logic [4:0]  strip_rsv_count;
  logic [8:0]  strip_rsv_entry;
  logic [9:0]  strip_free;
  logic        strip_head_closed;
  logic        strip_wr_en;
  logic [8:0]  strip_wr_entry;
  logic [31:0] strip_wr_data;
  logic        strip_wr_ready;
  logic        strip_end;
  logic [15:0] strip_end_number;
  logic        strip_end_overflow;
  logic        strip_end_truncated;
  logic [11:0] strip_end_dropped;
  logic        strip_end_ready;

  strip_cluster u_strip_cluster (
    .clk_i          (clk_i),
    .rst_ni         (core_rst_n),
    .scan_en_i      (scan_en_i),
    .freeze_i       (bist_freeze),
    .evt_valid_i    (strip_evt_valid),
    .evt_number_i   (strip_evt_number),
    .evt_slot_i     (strip_evt_slot),
    .evt_take_o     (strip_evt_take),
    .evt_release_o  (strip_evt_release),
    .rd_req_o       (strip_req),
    .rd_addr_o      (strip_addr),
    .rd_gnt_i       (strip_gnt),
    .rd_valid_i     (strip_valid),
    .rd_data_i      (map_data),
    .rsv_count_o    (strip_rsv_count),
    .rsv_entry_i    (strip_rsv_entry),
    .free_i         (strip_free),
    .head_closed_i  (strip_head_closed),
    .wr_en_o        (strip_wr_en),
    .wr_entry_o     (strip_wr_entry),
    .wr_data_o      (strip_wr_data),
    .wr_ready_i     (strip_wr_ready),
    .end_o          (strip_end),
    .end_number_o   (strip_end_number),
    .end_overflow_o (strip_end_overflow),
    .end_truncated_o(strip_end_truncated),
    .end_dropped_o  (strip_end_dropped),
    .end_ready_i    (strip_end_ready)
  );

  logic [4:0]  pixel_rsv_count;
  logic [8:0]  pixel_rsv_entry;
  logic [9:0]  pixel_free;
  logic        pixel_head_closed;
  logic        pixel_wr_en;
  logic [8:0]  pixel_wr_entry;
  logic [31:0] pixel_wr_data;
  logic        pixel_wr_ready;
  logic        pixel_end;
  logic [15:0] pixel_end_number;
  logic        pixel_end_overflow;
  logic        pixel_end_truncated;
  logic [11:0] pixel_end_dropped;
  logic        pixel_end_ready;

  pixel_cluster #(
    .WINDOW(WINDOW)
  ) u_pixel_cluster (
    .clk_i          (clk_i),
    .rst_ni         (core_rst_n),
    .scan_en_i      (scan_en_i),
    .freeze_i       (bist_freeze),
    .evt_valid_i    (pixel_evt_valid),
    .evt_number_i   (pixel_evt_number),
    .evt_slot_i     (pixel_evt_slot),
    .evt_take_o     (pixel_evt_take),
    .evt_release_o  (pixel_evt_release),
    .rd_req_o       (pix_req),
    .rd_addr_o      (pix_addr),
    .rd_gnt_i       (pix_gnt),
    .rd_valid_i     (pix_valid),
    .rd_data_i      (map_data),
    .rsv_count_o    (pixel_rsv_count),
    .rsv_entry_i    (pixel_rsv_entry),
    .free_i         (pixel_free),
    .head_closed_i  (pixel_head_closed),
    .wr_en_o        (pixel_wr_en),
    .wr_entry_o     (pixel_wr_entry),
    .wr_data_o      (pixel_wr_data),
    .wr_ready_i     (pixel_wr_ready),
    .end_o          (pixel_end),
    .end_number_o   (pixel_end_number),
    .end_overflow_o (pixel_end_overflow),
    .end_truncated_o(pixel_end_truncated),
    .end_dropped_o  (pixel_end_dropped),
    .end_ready_i    (pixel_end_ready)
  );

  logic        strip_rec_avail;
  logic        strip_rec_pop;
  logic        strip_rec_gnt;
  logic        strip_rec_valid;
  logic [31:0] strip_rec_data;
  logic        strip_evt_ended;
  logic        strip_evt_done;
  logic [15:0] strip_evt_done_number;
  logic        strip_evt_overflow;
  logic        strip_evt_pop;
  logic        strip_empty;

  list_bank u_strip_bank (
    .clk_i          (clk_i),
    .rst_ni         (core_rst_n),
    .scan_en_i      (scan_en_i),
    .clear_i        (bist_clear),
    .rsv_count_i    (strip_rsv_count),
    .rsv_entry_o    (strip_rsv_entry),
    .free_o         (strip_free),
    .head_closed_o  (strip_head_closed),
    .wr_en_i        (strip_wr_en),
    .wr_entry_i     (strip_wr_entry),
    .wr_data_i      (strip_wr_data),
    .wr_ready_o     (strip_wr_ready),
    .end_i          (strip_end),
    .end_number_i   (strip_end_number),
    .end_overflow_i (strip_end_overflow),
    .end_truncated_i(strip_end_truncated),
    .end_dropped_i  (strip_end_dropped),
    .end_ready_o    (strip_end_ready),
    .rec_avail_o    (strip_rec_avail),
    .rec_pop_i      (strip_rec_pop),
    .rec_gnt_o      (strip_rec_gnt),
    .rec_valid_o    (strip_rec_valid),
    .rec_data_o     (strip_rec_data),
    .evt_ended_o    (strip_evt_ended),
    .evt_done_o     (strip_evt_done),
    .evt_number_o   (strip_evt_done_number),
    .evt_overflow_o (strip_evt_overflow),
    .evt_truncated_o(),
    .evt_dropped_o  (),
    .evt_pop_i      (strip_evt_pop),
    .empty_o        (strip_empty),
    .bist_en_i      (bist_en),
    .bist_cmd_i     (cmd_long),
    .bist_result_o  (result[9])
  );

  logic        pixel_rec_avail;
  logic        pixel_rec_pop;
  logic        pixel_rec_gnt;
  logic        pixel_rec_valid;
  logic [31:0] pixel_rec_data;
  logic        pixel_evt_done;
  logic [15:0] pixel_evt_done_number;
  logic        pixel_evt_overflow;
  logic        pixel_evt_truncated;
  logic [11:0] pixel_evt_dropped;
  logic        pixel_evt_pop;
  logic        pixel_empty;

  list_bank u_pixel_bank (
    .clk_i          (clk_i),
    .rst_ni         (core_rst_n),
    .scan_en_i      (scan_en_i),
    .clear_i        (bist_clear),
    .rsv_count_i    (pixel_rsv_count),
    .rsv_entry_o    (pixel_rsv_entry),
    .free_o         (pixel_free),
    .head_closed_o  (pixel_head_closed),
    .wr_en_i        (pixel_wr_en),
    .wr_entry_i     (pixel_wr_entry),
    .wr_data_i      (pixel_wr_data),
    .wr_ready_o     (pixel_wr_ready),
    .end_i          (pixel_end),
    .end_number_i   (pixel_end_number),
    .end_overflow_i (pixel_end_overflow),
    .end_truncated_i(pixel_end_truncated),
    .end_dropped_i  (pixel_end_dropped),
    .end_ready_o    (pixel_end_ready),
    .rec_avail_o    (pixel_rec_avail),
    .rec_pop_i      (pixel_rec_pop),
    .rec_gnt_o      (pixel_rec_gnt),
    .rec_valid_o    (pixel_rec_valid),
    .rec_data_o     (pixel_rec_data),
    .evt_ended_o    (),
    .evt_done_o     (pixel_evt_done),
    .evt_number_o   (pixel_evt_done_number),
    .evt_overflow_o (pixel_evt_overflow),
    .evt_truncated_o(pixel_evt_truncated),
    .evt_dropped_o  (pixel_evt_dropped),
    .evt_pop_i      (pixel_evt_pop),
    .empty_o        (pixel_empty),
    .bist_en_i      (bist_en),
    .bist_cmd_i     (cmd_long),
    .bist_result_o  (result[10])
  );

  // merger, output buffer and framer
  logic        push;
  logic [63:0] push_data;
  logic        push_ready;
  logic        merger_idle;

  merger u_merger (
    .clk_i                (clk_i),
    .rst_ni               (core_rst_n),
    .scan_en_i            (scan_en_i),
    .freeze_i             (bist_freeze),
    .strip_rec_avail_i    (strip_rec_avail),
    .strip_rec_pop_o      (strip_rec_pop),
    .strip_rec_gnt_i      (strip_rec_gnt),
    .strip_rec_valid_i    (strip_rec_valid),
    .strip_rec_data_i     (strip_rec_data),
    .strip_evt_ended_i    (strip_evt_ended),
    .strip_evt_done_i     (strip_evt_done),
    .strip_evt_number_i   (strip_evt_done_number),
    .strip_evt_overflow_i (strip_evt_overflow),
    .strip_evt_pop_o      (strip_evt_pop),
    .pixel_rec_avail_i    (pixel_rec_avail),
    .pixel_rec_pop_o      (pixel_rec_pop),
    .pixel_rec_gnt_i      (pixel_rec_gnt),
    .pixel_rec_valid_i    (pixel_rec_valid),
    .pixel_rec_data_i     (pixel_rec_data),
    .pixel_evt_done_i     (pixel_evt_done),
    .pixel_evt_number_i   (pixel_evt_done_number),
    .pixel_evt_overflow_i (pixel_evt_overflow),
    .pixel_evt_truncated_i(pixel_evt_truncated),
    .pixel_evt_dropped_i  (pixel_evt_dropped),
    .pixel_evt_pop_o      (pixel_evt_pop),
    .push_o               (push),
    .push_data_o          (push_data),
    .push_ready_i         (push_ready),
    .idle_o               (merger_idle),
    .trailer_o            (trailer),
    .trailer_overflow_o   (trailer_overflow),
    .trailer_truncated_o  (trailer_truncated),
    .trailer_dropped_o    (trailer_dropped)
  );

  logic        pop_ready;
  logic        pop;
  logic        pop_valid;
  logic [63:0] pop_data;
  logic        outbuf_empty;
  logic        framer_idle;
  logic [7:0]  framer_dout;
  logic        framer_dclk;

  outbuf u_outbuf (
    .clk_i        (clk_i),
    .rst_ni       (core_rst_n),
    .scan_en_i    (scan_en_i),
    .clear_i      (bist_clear),
    .push_i       (push),
    .push_data_i  (push_data),
    .push_ready_o (push_ready),
    .pop_ready_o  (pop_ready),
    .pop_i        (pop),
    .pop_valid_o  (pop_valid),
    .pop_data_o   (pop_data),
    .empty_o      (outbuf_empty),
    .bist_en_i    (bist_en),
    .bist_cmd_i   (cmd_short),
    .bist_result_o(result[8])
  );

  framer u_framer (
    .clk_i      (clk_i),
    .rst_ni     (core_rst_n),
    .scan_en_i  (scan_en_i),
    .tick_i     (link_tick),
    .pop_ready_i(pop_ready),
    .pop_o      (pop),
    .pop_valid_i(pop_valid),
    .pop_data_i (pop_data),
    .dout_o     (framer_dout),
    .dclk_o     (framer_dclk),
    .idle_o     (framer_idle)
  );

  // scan outputs share the data lines
  for (genvar line = 0; line < 8; line++) begin : g_scan_out
    scan_out_mux u_scan_out_mux (
      .data_i     (framer_dout[line]),
      .test_mode_i(test_mode_i),
      .data_o     (dout_o[line])
    );
  end

  // the forwarded output clock stops in test mode, like the link clock
  assign dclk_o = framer_dclk & !test_mode_i;

  assign drained = slots_free && strip_empty && pixel_empty && merger_idle && outbuf_empty && framer_idle;

endmodule
