module mbist_seq
  import cic_pkg::*;
#(
  parameter int ADDR_BITS = 8
) (
  input  logic      clk_i,
  input  logic      rst_ni,
  input  logic      start_i,
  output logic      busy_o,
  output logic      done_o,
  output bist_cmd_t cmd_o
);

  logic                 running_q;
  logic                 done_q;
  logic [2:0]           element_q;
  logic                 op_q;
  logic [ADDR_BITS-1:0] addr_q;
  logic                 descending;
  logic                 last_op;
  logic                 last_addr;
  logic                 write_op;

  // elements 3 and 4 run down, the others up
  assign descending = element_q == 3'd3 || element_q == 3'd4;
  assign last_op = element_q == 3'd0 || element_q == 3'd5 || op_q;
  assign last_addr = descending ? addr_q == '0 : addr_q == '1;

  always_ff @(posedge clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      running_q <= 1'b0;
      done_q <= 1'b0;
      element_q <= '0;
      op_q <= 1'b0;
      addr_q <= '0;
    end else if (start_i) begin
      running_q <= 1'b1;
      done_q <= 1'b0;
      element_q <= '0;
      op_q <= 1'b0;
      addr_q <= '0;
    end else if (running_q) begin
      if (!last_op) begin
        op_q <= 1'b1;
      end else begin
        op_q <= 1'b0;
        if (!last_addr) begin
          addr_q <= descending ? addr_q - 1'b1 : addr_q + 1'b1;
        end else if (element_q == 3'd5) begin
          running_q <= 1'b0;
          done_q <= 1'b1;
        end else begin
          element_q <= element_q + 3'd1;
          addr_q <= (element_q == 3'd2 || element_q == 3'd3) ? '1 : '0;
        end
      end
    end
  end

  // command of the current operation
  assign write_op = element_q == 3'd0 || op_q;

  assign cmd_o.men = running_q;
  assign cmd_o.wen = running_q & write_op;
  assign cmd_o.ren = running_q & ~write_op;
  assign cmd_o.addr = 9'(addr_q);
  assign cmd_o.data = element_q == 3'd1 || element_q == 3'd3;
  assign cmd_o.check = running_q & ~write_op;
  assign cmd_o.expected = element_q == 3'd2 || element_q == 3'd4;
  assign cmd_o.element = element_q;
  assign cmd_o.op = op_q;

  assign busy_o = running_q;
  assign done_o = done_q;

endmodule
