module framer (
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,
  input  logic        tick_i,
  input  logic        pop_ready_i,
  output logic        pop_o,
  input  logic        pop_valid_i,
  input  logic [63:0] pop_data_i,
  output logic [7:0]  dout_o,
  output logic        dclk_o,
  output logic        idle_o
);

  // link phase
  // Cleared with the core reset, so that no divider tick from before the release
  // is counted, whatever the release phase. The first tick after the release
  // (link edge 0 at R0+3) then reaches period_q at R0+6, which the reset value of
  // 1 makes the second link period of slot 0: bit time 0 of every word comes at
  // R0+12+12k.
  logic tick_d1_q;
  logic tick_d2_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      tick_d1_q <= 1'b0;
      tick_d2_q <= 1'b0;
    end else begin
      tick_d1_q <= tick_i;
      tick_d2_q <= tick_d1_q;
    end
  end

  // word slots of four link periods
  logic [1:0] period_q;
  logic       fetch_q;
  logic       sending_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      period_q <= 2'd1;
      fetch_q <= 1'b0;
      sending_q <= 1'b0;
    end else begin
      fetch_q <= pop_o;
      if (tick_d2_q) begin
        period_q <= period_q + 2'd1;
        if (period_q == 2'd3) begin
          sending_q <= pop_valid_i;
        end
      end
    end
  end

  // the word arrives in the last cycle of the slot before its own
  assign pop_o = tick_i && (period_q == 2'd3) && pop_ready_i;

  // byte shifter
  // Byte 0 of a word goes straight to the rising registers, so the shifter
  // holds bytes 1 to 7 and has run empty by the end of the slot.
  logic [55:0] shift_q;
  logic        shift_clk;
  logic [7:0]  even_byte;

  assign even_byte = pop_valid_i ? pop_data_i[63:56] : shift_q[55:48];

  clock_gate u_shift_gate (
    .clk_i    (clk_i),
    .enable_i (tick_d1_q || tick_d2_q),
    .scan_en_i(scan_en_i),
    .clk_o    (shift_clk)
  );

  always_ff @(posedge shift_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      shift_q <= '0;
    end else if (pop_valid_i) begin
      shift_q <= pop_data_i[55:0];
    end else begin
      shift_q <= {shift_q[47:0], 8'd0};
    end
  end

  // DDR lines
  // Each line is the XOR of a rising-edge and a falling-edge register, and
  // each register is loaded with the wanted bit XOR the other one, so only one
  // input of the XOR changes at a time and the clock is never used as data.
  logic [7:0] rise_q;
  logic [7:0] fall_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      rise_q <= '0;
    end else if (tick_d2_q) begin
      rise_q <= even_byte ^ fall_q;
    end
  end

  always_ff @(negedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      fall_q <= '0;
    end else if (tick_d1_q) begin
      fall_q <= shift_q[55:48] ^ rise_q;
    end
  end

  // forwarded clock
  // An XOR pair would need a divide-by-two state, which a reset either cuts
  // short or leaves unknown. The OR of the cycle after the tick and the same
  // half a cycle later needs no state and no reset, so dclk_o runs through
  // reset, follows every stretch of the divider and never has a short pulse.
  // The rising register copies tick_d1_q so that the pad sees a lightly loaded
  // register, as the data lines do.
  logic clock_rise_q;
  logic clock_fall_q;

  always_ff @(posedge clk_i) begin
    clock_rise_q <= tick_i;
  end

  always_ff @(negedge clk_i) begin
    clock_fall_q <= clock_rise_q;
  end

  // outputs
  assign dout_o = rise_q ^ fall_q;
  assign dclk_o = clock_rise_q || clock_fall_q;
  assign idle_o = !sending_q && !fetch_q && !pop_valid_i;

  a_word_in_time: assert property (@(posedge clk_i) disable iff (!rst_ni)
    !pop_valid_i || (tick_d2_q && (period_q == 2'd3)));

endmodule
