module mbist_collar
  import cic_pkg::*;
#(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64
) (
  input  logic                 clk_i,
  input  logic                 rst_ni,
  input  logic                 scan_en_i,
  input  logic                 bist_en_i,
  input  bist_cmd_t            cmd_i,
  output logic                 macro_men_o,
  output logic                 macro_wen_o,
  output logic                 macro_ren_o,
  output logic [ADDR_BITS-1:0] macro_addr_o,
  output logic [DATA_BITS-1:0] macro_din_o,
  input  logic [DATA_BITS-1:0] rdata_i,
  output bist_result_t         result_o
);

  typedef struct packed {
    logic                 check;
    logic                 expected;
    logic [2:0]           element;
    logic                 op;
    logic [ADDR_BITS-1:0] addr;
  } tag_t;

  logic                 men_q;
  logic                 wen_q;
  logic                 ren_q;
  logic                 data_q;
  tag_t                 tag_q [3];
  tag_t                 tag_in;
  logic                 bist_en_q;
  logic                 run_start;
  logic [DATA_BITS-1:0] mismatch;
  logic                 first_fail;
  logic                 result_clk;
  logic                 fail_q;
  logic [ADDR_BITS-1:0] fail_addr_q;
  logic [2:0]           fail_element_q;
  logic                 fail_op_q;
  logic [DATA_BITS-1:0] fail_bits_q;

  // command at the macro pins
  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
    end else begin
      men_q <= cmd_i.men;
      wen_q <= cmd_i.wen;
      ren_q <= cmd_i.ren;
    end
  end

  always_ff @(posedge clk_i) begin
    data_q <= cmd_i.data;
  end

  assign macro_men_o = men_q;
  assign macro_wen_o = wen_q;
  assign macro_ren_o = ren_q;
  assign macro_addr_o = tag_q[0].addr;
  assign macro_din_o = {DATA_BITS{data_q}};

  // tags travel with the access to the registered read data
  assign tag_in.check = cmd_i.check;
  assign tag_in.expected = cmd_i.expected;
  assign tag_in.element = cmd_i.element;
  assign tag_in.op = cmd_i.op;
  assign tag_in.addr = cmd_i.addr[ADDR_BITS-1:0];

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      for (int stage = 0; stage < 3; stage++) begin
        tag_q[stage] <= '0;
      end
    end else begin
      tag_q[0] <= tag_in;
      tag_q[1] <= tag_q[0];
      tag_q[2] <= tag_q[1];
    end
  end

  // compare
  assign mismatch = rdata_i ^ {DATA_BITS{tag_q[2].expected}};
  assign first_fail = tag_q[2].check && (|mismatch) && !fail_q;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      bist_en_q <= 1'b0;
    end else begin
      bist_en_q <= bist_en_i;
    end
  end

  assign run_start = bist_en_i && !bist_en_q;

  // first failure
  clock_gate u_result_gate (
    .clk_i    (clk_i),
    .enable_i (run_start | first_fail),
    .scan_en_i(scan_en_i),
    .clk_o    (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_ni) begin
    if (!rst_ni) begin
      fail_q <= 1'b0;
      fail_addr_q <= '0;
      fail_element_q <= '0;
      fail_op_q <= 1'b0;
      fail_bits_q <= '0;
    end else if (run_start) begin
      fail_q <= 1'b0;
      fail_addr_q <= '0;
      fail_element_q <= '0;
      fail_op_q <= 1'b0;
      fail_bits_q <= '0;
    end else begin
      fail_q <= 1'b1;
      fail_addr_q <= tag_q[2].addr;
      fail_element_q <= tag_q[2].element;
      fail_op_q <= tag_q[2].op;
      fail_bits_q <= mismatch;
    end
  end

  assign result_o.fail = fail_q;
  assign result_o.addr = 9'(fail_addr_q);
  assign result_o.element = fail_element_q;
  assign result_o.op = fail_op_q;
  assign result_o.bits = 64'(fail_bits_q);

endmodule
