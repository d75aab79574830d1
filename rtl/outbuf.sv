module outbuf
  import cic_pkg::*;
(
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,
  input  logic         clear_i,
  input  logic         push_i,
  input  logic [63:0]  push_data_i,
  output logic         push_ready_o,
  output logic         pop_ready_o,
  input  logic         pop_i,
  output logic         pop_valid_o,
  output logic [63:0]  pop_data_o,
  output logic         empty_o,
  input  logic         bist_en_i,
  input  bist_cmd_t    bist_cmd_i,
  output bist_result_t bist_result_o
);

  logic [7:0] head_q;
  logic [7:0] tail_q;
  logic [8:0] count_q;
  logic [1:0] read_q;

  logic push;

  // a pop keeps its fixed latency, so a push waits for a cycle without one
  assign push_ready_o = !count_q[8] && !pop_i;
  assign push = push_i && push_ready_o;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else if (clear_i) begin
      head_q <= '0;
      tail_q <= '0;
      count_q <= '0;
    end else begin
      head_q <= head_q + {7'd0, pop_i};
      tail_q <= tail_q + {7'd0, push};
      count_q <= count_q + {8'd0, push} - {8'd0, pop_i};
    end
  end

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      read_q <= '0;
    end else begin
      read_q <= {read_q[0], pop_i};
    end
  end

  sram_wrap #(
    .ADDR_BITS(8),
    .DATA_BITS(64)
  ) u_sram_wrap (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .scan_en_i    (scan_en_i),
    .req_i        (push || pop_i),
    .we_i         (push),
    .addr_i       (pop_i ? head_q : tail_q),
    .wdata_i      (push_data_i),
    .rdata_o      (pop_data_o),
    .bist_en_i    (bist_en_i),
    .bist_cmd_i   (bist_cmd_i),
    .bist_result_o(bist_result_o)
  );

  assign pop_ready_o = count_q != 9'd0;
  assign pop_valid_o = read_q[1];
  assign empty_o = !pop_ready_o;

  a_pop_ready: assert property (@(posedge clk_i) disable iff (!rst_ni) !pop_i || pop_ready_o);
  a_quiet_in_bist: assert property (@(posedge clk_i) disable iff (!rst_ni) !(bist_en_i && (push_i || pop_i)));

endmodule
