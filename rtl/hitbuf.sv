module hitbuf
  import cic_pkg::*;
(
  input  logic         clk_i,
  input  logic         rst_ni,
  input  logic         scan_en_i,
  input  logic         wr_en_i,
  input  logic [7:0]   wr_addr_i,
  input  logic [63:0]  wr_data_i,
  input  logic         pix_req_i,
  input  logic [7:0]   pix_addr_i,
  output logic         pix_gnt_o,
  output logic         pix_valid_o,
  input  logic         strip_req_i,
  input  logic [7:0]   strip_addr_i,
  output logic         strip_gnt_o,
  output logic         strip_valid_o,
  output logic [63:0]  rdata_o,
  input  logic         bist_en_i,
  input  bist_cmd_t    bist_cmd_i,
  output bist_result_t bist_result_o
);

  // arbitration
  logic       pix_gnt;
  logic       strip_gnt;
  logic [7:0] addr;

  assign pix_gnt = pix_req_i && !wr_en_i;
  assign strip_gnt = strip_req_i && !wr_en_i && !pix_req_i;

  always_comb begin
    if (wr_en_i) begin
      addr = wr_addr_i;
    end else if (pix_req_i) begin
      addr = pix_addr_i;
    end else begin
      addr = strip_addr_i;
    end
  end

  sram_wrap #(
    .ADDR_BITS(8),
    .DATA_BITS(64)
  ) u_sram_wrap (
    .clk_i        (clk_i),
    .rst_ni       (rst_ni),
    .scan_en_i    (scan_en_i),
    .req_i        (wr_en_i || pix_gnt || strip_gnt),
    .we_i         (wr_en_i),
    .addr_i       (addr),
    .wdata_i      (wr_data_i),
    .rdata_o      (rdata_o),
    .bist_en_i    (bist_en_i),
    .bist_cmd_i   (bist_cmd_i),
    .bist_result_o(bist_result_o)
  );

  // read data marks
  logic [1:0] pix_pipe_q;
  logic [1:0] strip_pipe_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      pix_pipe_q <= '0;
      strip_pipe_q <= '0;
    end else begin
      pix_pipe_q <= {pix_pipe_q[0], pix_gnt};
      strip_pipe_q <= {strip_pipe_q[0], strip_gnt};
    end
  end

  assign pix_gnt_o = pix_gnt;
  assign strip_gnt_o = strip_gnt;
  assign pix_valid_o = pix_pipe_q[1];
  assign strip_valid_o = strip_pipe_q[1];

  a_quiet_in_bist: assert property (@(posedge clk_i) disable iff (!rst_ni) !(bist_en_i && (wr_en_i || pix_req_i || strip_req_i)));

endmodule
