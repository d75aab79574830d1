module merger (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,
  input  logic        freeze_i,
  input  logic        strip_rec_avail_i,
  output logic        strip_rec_pop_o,
  input  logic        strip_rec_gnt_i,
  input  logic        strip_rec_valid_i,
  input  logic [31:0] strip_rec_data_i,
  input  logic        strip_evt_ended_i,
  input  logic        strip_evt_done_i,
  input  logic [15:0] strip_evt_number_i,
  input  logic        strip_evt_overflow_i,
  output logic        strip_evt_pop_o,
  input  logic        pixel_rec_avail_i,
  output logic        pixel_rec_pop_o,
  input  logic        pixel_rec_gnt_i,
  input  logic        pixel_rec_valid_i,
  input  logic [31:0] pixel_rec_data_i,
  input  logic        pixel_evt_done_i,
  input  logic [15:0] pixel_evt_number_i,
  input  logic        pixel_evt_overflow_i,
  input  logic        pixel_evt_truncated_i,
  input  logic [11:0] pixel_evt_dropped_i,
  output logic        pixel_evt_pop_o,
  output logic        push_o,
  output logic [63:0] push_data_o,
  input  logic        push_ready_i,
  output logic        idle_o,
  output logic        trailer_o,
  output logic        trailer_overflow_o,
  output logic        trailer_truncated_o,
  output logic [11:0] trailer_dropped_o
);

  import cic_pkg::*;

  typedef enum logic [1:0] {
    WAIT_EVENT,
    STRIP,
    PIXEL,
    TRAILER
  } state_t;

  state_t      state_q;
  logic [15:0] number_q;
  logic        overflow_q;
  logic [9:0]  strip_count_q;
  logic [11:0] pixel_count_q;
  logic        granted_q;
  logic        half_valid_q;
  logic [31:0] half_q;
  logic        push_q;
  logic [63:0] word_q;

  // records coming back
  logic        arrive;
  logic [31:0] record;
  logic        keep;
  logic        word_free;
  logic        room;
  logic        granted;

  assign arrive = strip_rec_valid_i || pixel_rec_valid_i;
  assign record = pixel_rec_valid_i ? pixel_rec_data_i : strip_rec_data_i;
  assign keep = arrive && (record != 32'd0);
  assign word_free = !push_q || push_ready_i;

  // Records granted, returning or held never exceed what the half and the
  // output word can take, so a record that returns always finds a place.
  assign room = push_q ? !(half_valid_q || granted_q || arrive) : !(half_valid_q && granted_q && arrive);

  assign strip_rec_pop_o = (state_q == STRIP) && strip_rec_avail_i && room;
  assign pixel_rec_pop_o = (state_q == PIXEL) && pixel_rec_avail_i && room;
  assign granted = (strip_rec_pop_o && strip_rec_gnt_i) || (pixel_rec_pop_o && pixel_rec_gnt_i);

  // steps of an event
  logic settled;
  logic start_event;
  logic strip_last;
  logic pixel_last;
  logic send_trailer;
  logic flush;
  logic pair;
  logic word_load;
  logic half_load;

  assign settled = !granted_q && !arrive && (!half_valid_q || word_free);
  assign start_event = (state_q == WAIT_EVENT) && strip_evt_ended_i && !freeze_i && word_free;
  assign strip_last = (state_q == STRIP) && strip_evt_done_i && settled;
  assign pixel_last = (state_q == PIXEL) && pixel_evt_done_i && settled;
  assign send_trailer = (state_q == TRAILER) && word_free;
  assign flush = (strip_last || pixel_last) && half_valid_q;
  assign pair = keep && half_valid_q;
  assign word_load = start_event || pair || flush || send_trailer;
  assign half_load = keep && !half_valid_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      state_q <= WAIT_EVENT;
      number_q <= '0;
      overflow_q <= 1'b0;
      strip_count_q <= '0;
      pixel_count_q <= '0;
      granted_q <= 1'b0;
      half_valid_q <= 1'b0;
      push_q <= 1'b0;
    end else begin
      granted_q <= granted;
      push_q <= word_load || (push_q && !push_ready_i);

      if (half_load) begin
        half_valid_q <= 1'b1;
      end else if (pair || flush) begin
        half_valid_q <= 1'b0;
      end

      if (start_event) begin
        number_q <= strip_evt_number_i;
        overflow_q <= strip_evt_overflow_i;
        strip_count_q <= '0;
        pixel_count_q <= '0;
      end else if (keep && (state_q == STRIP)) begin
        strip_count_q <= strip_count_q + 10'd1;
      end else if (keep) begin
        pixel_count_q <= pixel_count_q + 12'd1;
      end

      case (state_q)
        WAIT_EVENT: begin
          if (start_event) begin
            state_q <= STRIP;
          end
        end
        STRIP: begin
          if (strip_last) begin
            state_q <= PIXEL;
          end
        end
        PIXEL: begin
          if (pixel_last) begin
            state_q <= TRAILER;
          end
        end
        default: begin
          if (send_trailer) begin
            state_q <= WAIT_EVENT;
          end
        end
      endcase
    end
  end

  // word and half registers
  logic        word_clk;
  logic        half_clk;
  logic [63:0] header;
  logic [63:0] trailer;

  assign header = {TAG_EVENT, KIND_HEADER, strip_evt_number_i, 44'd0};
  assign trailer = {TAG_EVENT, KIND_TRAILER, number_q, overflow_q, pixel_evt_truncated_i,
                    strip_count_q, pixel_count_q, pixel_evt_dropped_i, 8'd0};

  clock_gate u_word_gate (
    .clk_i    (clk_i),
    .enable_i (word_load),
    .scan_en_i(scan_en_i),
    .clk_o    (word_clk)
  );

  clock_gate u_half_gate (
    .clk_i    (clk_i),
    .enable_i (half_load),
    .scan_en_i(scan_en_i),
    .clk_o    (half_clk)
  );

  always_ff @(posedge word_clk) begin
    if (start_event) begin
      word_q <= header;
    end else if (send_trailer) begin
      word_q <= trailer;
    end else begin
      word_q <= {half_q, pair ? record : 32'd0};
    end
  end

  always_ff @(posedge half_clk) begin
    half_q <= record;
  end

  // outputs
  assign strip_evt_pop_o = strip_last;
  assign pixel_evt_pop_o = send_trailer;
  assign push_o = push_q;
  assign push_data_o = word_q;
  assign idle_o = (state_q == WAIT_EVENT) && !push_q;
  assign trailer_o = push_q && push_ready_i && (word_q[63:60] == {TAG_EVENT, KIND_TRAILER});
  assign trailer_overflow_o = word_q[43];
  assign trailer_truncated_o = word_q[42];
  assign trailer_dropped_o = word_q[19:8];

  a_same_event: assert property (@(posedge clk_i) disable iff (!rst_ni)
    !pixel_evt_pop_o || ((pixel_evt_number_i == number_q) && (pixel_evt_overflow_i == overflow_q)));
  a_one_bank: assert property (@(posedge clk_i) disable iff (!rst_ni) !(strip_rec_valid_i && pixel_rec_valid_i));
  a_record_room: assert property (@(posedge clk_i) disable iff (!rst_ni) !pair || word_free);

endmodule
