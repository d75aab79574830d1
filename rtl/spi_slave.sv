module spi_slave (
  input  logic        spi_clk_i,
  input  logic        rst_ni,
  input  logic        spi_cs_ni,
  input  logic        spi_mosi_i,
  output logic        spi_miso_o,
  output logic        wr_toggle_o,
  output logic [6:0]  wr_addr_o,
  output logic [15:0] wr_data_o,
  output logic        rd_toggle_o,
  output logic [6:0]  rd_addr_o,
  input  logic [15:0] rd_data_i
);

  logic        frame_rst_n;
  logic        select_rst_n;
  logic [5:0]  count_q;
  logic [14:0] shift_q;
  logic [7:0]  command_q;
  logic [15:0] wr_data_q;
  logic        wr_toggle_q;
  logic        rd_toggle_q;
  logic [15:0] out_q;

  // a high chip select ends and discards a frame
  assign frame_rst_n = rst_ni & ~spi_cs_ni;

  // bit count, stops after the 32nd bit
  // rst_ni can end at the second or third rising edge of the first frame after reset, so the count is
  // cleared by the chip select alone and starts with the frame's first bit. The first access is taken
  // at bit 8, after rst_ni has ended.
  assign select_rst_n = ~spi_cs_ni;

  always_ff @(posedge spi_clk_i or negedge select_rst_n) begin
    if (!select_rst_n) begin
      count_q <= '0;
    end else if (count_q != 6'd32) begin
      count_q <= count_q + 6'd1;
    end
  end

  always_ff @(posedge spi_clk_i) begin
    shift_q <= {shift_q[13:0], spi_mosi_i};
  end

  // address byte and write data, held for the core
  always_ff @(posedge spi_clk_i) begin
    if (count_q == 6'd7) begin
      command_q <= {shift_q[6:0], spi_mosi_i};
    end
    if (count_q == 6'd31 && !command_q[7]) begin
      wr_data_q <= {shift_q, spi_mosi_i};
    end
  end

  // the toggles keep their value between frames and return to the reset value of the core's
  // edge detectors, so a reset never looks like a new access.
  always_ff @(posedge spi_clk_i or negedge rst_ni) begin
    if (!rst_ni) begin
      rd_toggle_q <= 1'b0;
      wr_toggle_q <= 1'b0;
    end else begin
      if (count_q == 6'd7 && shift_q[6]) begin
        rd_toggle_q <= !rd_toggle_q;
      end
      if (count_q == 6'd31 && !command_q[7]) begin
        wr_toggle_q <= !wr_toggle_q;
      end
    end
  end

  // read data, loaded at the falling edge before the first data bit
  always_ff @(negedge spi_clk_i or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      out_q <= '0;
    end else if (count_q == 6'd16) begin
      out_q <= command_q[7] ? rd_data_i : 16'h0000;
    end else begin
      out_q <= {out_q[14:0], 1'b0};
    end
  end

  assign spi_miso_o = out_q[15];
  assign wr_toggle_o = wr_toggle_q;
  assign wr_addr_o = command_q[6:0];
  assign wr_data_o = wr_data_q;
  assign rd_toggle_o = rd_toggle_q;
  assign rd_addr_o = command_q[6:0];

endmodule
