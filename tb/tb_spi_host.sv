module tb_spi_host (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso,
  input  logic rst_n
);
  import tb_pkg::*;

  localparam realtime HALF = 50.0;

  logic frame_sclk = 1'b0;
  logic frame_cs_n = 1'b0;
  logic frame_mosi = 1'b0;

  // the boundary-scan tests drive the pads directly
  bit manual = 0;
  logic manual_sclk = 1'b0;
  logic manual_cs_n = 1'b1;
  logic manual_mosi = 1'b0;

  // The chip select rises with the resets, because the bit count and the read register are cleared by
  // its level and a simulator acts on an asynchronous reset only at its edge.
  initial
    #(0.5) frame_cs_n = 1'b1;

  assign sclk = manual ? manual_sclk : frame_sclk;
  assign cs_n = manual ? manual_cs_n : frame_cs_n;
  assign mosi = manual ? manual_mosi : frame_mosi;

  realtime cs_high_since = 0.0;
  realtime sclk_fall = -1.0;
  realtime cs_edge = -1.0;

  // spi_miso_o may change on a falling spi_sclk_i edge, at chip select or in reset
  always @(miso) begin
    if (!manual && rst_n && $realtime > 0.0 && $realtime != sclk_fall && $realtime != cs_edge)
      fail($sformatf("spi_miso_o changed to %b away from a falling spi_sclk_i edge", miso));
  end

  // one mode 0 frame of any length
  task automatic frame(input logic [7:0] command, input logic [15:0] data, input int bits,
                       output logic [15:0] result);
    logic [31:0] bits_out;
    bits_out = {command, 8'h00, data};
    result = '0;
    if ($realtime - cs_high_since < 2.0 * HALF)
      #(2.0 * HALF - ($realtime - cs_high_since));
    frame_cs_n = 1'b0;
    cs_edge = $realtime;
    for (int i = 0; i < bits; i++) begin
      frame_mosi = i < 32 ? bits_out[31 - i] : 1'(random_word());
      #(HALF);
      if (i >= 16 && i < 32)
        result[31 - i] = miso;
      else if (miso !== 1'b0 && rst_n)
        fail($sformatf("spi_miso_o is %b at bit %0d, outside the data bits", miso, i));
      frame_sclk = 1'b1;
      #(HALF);
      frame_sclk = 1'b0;
      sclk_fall = $realtime;
    end
    #(HALF);
    frame_cs_n = 1'b1;
    frame_mosi = 1'b0;
    cs_edge = $realtime;
    cs_high_since = $realtime;
  endtask

  // callers queue frames, and this process alone runs them
  typedef struct {
    logic [7:0] command;
    logic [15:0] data;
    int bits;
  } request_t;

  request_t requests [$];
  logic [15:0] results [int];
  int posted = 0;
  int completed = 0;
  event posted_event;
  event completed_event;

  function automatic int post(logic [7:0] command, logic [15:0] data, int bits);
    request_t request;
    request.command = command;
    request.data = data;
    request.bits = bits;
    requests.push_back(request);
    posted++;
    ->posted_event;
    return posted - 1;
  endfunction

  initial begin
    request_t request;
    logic [15:0] result;
    forever begin
      while (requests.size() == 0)
        @(posted_event);
      request = requests.pop_front();
      frame(request.command, request.data, request.bits, result);
      results[completed] = result;
      completed++;
      ->completed_event;
    end
  end

  task automatic transfer(input logic [7:0] command, input logic [15:0] data, input int bits,
                          output logic [15:0] result);
    int ticket;
    ticket = post(command, data, bits);
    while (completed <= ticket)
      @(completed_event);
    result = results[ticket];
    results.delete(ticket);
  endtask

  task automatic write(input int address, input logic [15:0] data);
    logic [15:0] ignored;
    transfer({1'b0, 7'(address)}, data, 32, ignored);
  endtask

  task automatic read(input int address, output logic [15:0] data);
    transfer({1'b1, 7'(address)}, 16'h0000, 32, data);
  endtask

  task automatic check(input int address, input logic [15:0] expected, input string context_text);
    logic [15:0] data;
    read(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %04h, expected %04h", context_text, address, data, expected));
  endtask

endmodule
