module sram_wrap
  import cic_pkg::*;
#(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk_i,
  input  logic                 rst_ni,
  input  logic                 scan_en_i,
  input  logic                 req_i,
  input  logic                 we_i,
  input  logic [ADDR_BITS-1:0] addr_i,
  input  logic [DATA_BITS-1:0] wdata_i,
  output logic [DATA_BITS-1:0] rdata_o,
  input  logic                 bist_en_i,
  input  bist_cmd_t            bist_cmd_i,
  output bist_result_t         bist_result_o
);

  logic                 bist_men;
  logic                 bist_wen;
  logic                 bist_ren;
  logic [ADDR_BITS-1:0] bist_addr;
  logic [DATA_BITS-1:0] bist_din;
  logic [DATA_BITS-1:0] macro_dout;
  logic                 read_issued;
  logic                 read_return_q;
  logic                 rdata_clk;
  logic [DATA_BITS-1:0] rdata_q;

  mbist_collar #(
    .ADDR_BITS(ADDR_BITS),
    .DATA_BITS(DATA_BITS)
  ) u_collar (
    .clk_i       (clk_i),
    .rst_ni      (rst_ni),
    .scan_en_i   (scan_en_i),
    .bist_en_i   (bist_en_i),
    .cmd_i       (bist_cmd_i),
    .macro_men_o (bist_men),
    .macro_wen_o (bist_wen),
    .macro_ren_o (bist_ren),
    .macro_addr_o(bist_addr),
    .macro_din_o (bist_din),
    .rdata_i     (rdata_q),
    .result_o    (bist_result_o)
  );

  // macro
  if (ADDR_BITS == 8 && DATA_BITS == 64) begin : g_256x64
    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
      .A_CLK      (clk_i),
      .A_MEN      (req_i),
      .A_WEN      (req_i & we_i),
      .A_REN      (req_i & ~we_i),
      .A_ADDR     (addr_i),
      .A_DIN      (wdata_i),
      .A_DLY      (1'b1),
      .A_DOUT     (macro_dout),
      .A_BM       ({DATA_BITS{1'b1}}),
      .A_BIST_CLK (clk_i),
      .A_BIST_EN  (bist_en_i),
      .A_BIST_MEN (bist_men),
      .A_BIST_WEN (bist_wen),
      .A_BIST_REN (bist_ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN (bist_din),
      .A_BIST_BM  ({DATA_BITS{1'b1}})
    );
  end else if (ADDR_BITS == 9 && DATA_BITS == 32) begin : g_512x32
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK      (clk_i),
      .A_MEN      (req_i),
      .A_WEN      (req_i & we_i),
      .A_REN      (req_i & ~we_i),
      .A_ADDR     (addr_i),
      .A_DIN      (wdata_i),
      .A_DLY      (1'b1),
      .A_DOUT     (macro_dout),
      .A_BM       ({DATA_BITS{1'b1}}),
      .A_BIST_CLK (clk_i),
      .A_BIST_EN  (bist_en_i),
      .A_BIST_MEN (bist_men),
      .A_BIST_WEN (bist_wen),
      .A_BIST_REN (bist_ren),
      .A_BIST_ADDR(bist_addr),
      .A_BIST_DIN (bist_din),
      .A_BIST_BM  ({DATA_BITS{1'b1}})
    );
  end

  // read-data row at the pin edge
  assign read_issued = bist_en_i ? (bist_men & bist_ren) : (req_i & ~we_i);

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      read_return_q <= 1'b0;
    end else begin
      read_return_q <= read_issued;
    end
  end

  // the row loads only in the cycle a read returns, so A_DOUT reaches it through no logic
  clock_gate u_rdata_gate (
    .clk_i    (clk_i),
    .enable_i (read_return_q),
    .scan_en_i(scan_en_i),
    .clk_o    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= macro_dout;
  end

  assign rdata_o = rdata_q;

endmodule
