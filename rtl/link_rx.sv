module link_rx (
  input  logic        link_clk_i,
  input  logic        link_rst_ni,
  input  logic        clk_i,
  input  logic        rst_ni,
  input  logic        scan_en_i,
  input  logic [3:0]  link_i,
  input  logic        tick_i,
  output logic        busy_o,
  input  logic        start_i,
  input  logic [2:0]  slot_i,
  output logic        done_o,
  output logic        wr_en_o,
  output logic [7:0]  wr_addr_o,
  output logic [63:0] wr_data_o
);

  // port register
  logic [3:0] port_q;

  always_ff @(posedge link_clk_i or negedge link_rst_ni) begin
    if (!link_rst_ni) begin
      port_q <= '0;
    end else begin
      port_q <= link_i;
    end
  end

  // frame position
  logic       active_q;
  logic       write_q;
  logic [3:0] nibble_q;
  logic [5:0] word_q;
  logic [7:0] addr_q;
  logic       wr_en_q;
  logic       done_q;

  logic take;
  logic writing;
  logic short_word;
  logic word_end;
  logic frame_end;

  assign take = tick_i && (start_i || active_q);
  assign writing = start_i ? (slot_i != 3'd7) : write_q;
  assign short_word = word_q[0];
  assign word_end = nibble_q == (short_word ? 4'd13 : 4'd15);
  assign frame_end = word_end && (word_q == 6'd33);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      active_q <= 1'b0;
      write_q <= 1'b0;
      nibble_q <= '0;
      word_q <= '0;
      addr_q <= '0;
      wr_en_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      wr_en_q <= take && word_end && writing;
      done_q <= take && frame_end;

      if (take) begin
        active_q <= !frame_end;
        write_q <= writing;
        if (word_end) begin
          nibble_q <= '0;
          word_q <= frame_end ? 6'd0 : word_q + 6'd1;
        end else begin
          nibble_q <= nibble_q + 4'd1;
        end
      end

      if (tick_i && start_i) begin
        addr_q <= {slot_i, 5'd0} + {4'd0, slot_i, 1'b0};
      end else if (wr_en_q) begin
        addr_q <= addr_q + 8'd1;
      end
    end
  end

  // word assembly
  // Samples enter at the top and move down one nibble per tick. A short word
  // (strips or columns 64 to 119) enters at nibble 13 while zeros enter at
  // nibble 15, so after 14 samples it lies in bits 55:0 with zeros above.
  logic        assembly_clk;
  logic [63:0] data_q;

  clock_gate u_clock_gate (
    .clk_i    (clk_i),
    .enable_i (take && writing),
    .scan_en_i(scan_en_i),
    .clk_o    (assembly_clk)
  );

  always_ff @(posedge assembly_clk) begin
    data_q[51:0] <= data_q[55:4];
    data_q[55:52] <= short_word ? port_q : data_q[59:56];
    data_q[59:56] <= data_q[63:60];
    data_q[63:60] <= short_word ? 4'd0 : port_q;
  end

  assign busy_o = active_q;
  assign done_o = done_q;
  assign wr_en_o = wr_en_q;
  assign wr_addr_o = addr_q;
  assign wr_data_o = data_q;

  a_start_idle: assert property (@(posedge clk_i) disable iff (!rst_ni) !(tick_i && start_i && active_q));

endmodule
