module tb_tap_host (
  output logic        tck,
  output logic        tms,
  output logic        tdi,
  input  logic        tdo,
  input  logic        clk,
  input  logic        mclk,
  input  longint      machine_edge,
  input  logic [50:0] pads
);
  import tb_pkg::*;

  localparam realtime HALF = 50.0;

  localparam int IR_SCAN = 0;
  localparam int DR_SCAN = 1;
  localparam int TMS_RESET = 2;

  realtime period = 8.333;

  // capture alignment, in quarter clk_i periods from an edge or align_offset from a machine edge
  // (1 after a clk_i edge, 2 before machine edge align_edge, 3 after a machine edge, 4 as 3 with
  // pad cell align_cell high)
  int align = 0;
  realtime align_offset = 0.0;
  longint align_edge = 0;
  int align_cell = 0;
  logic [50:0] snapshot;
  realtime capture_time;
  realtime update_time;
  bit in_reset = 1;

  initial begin
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
  end

  // TDO is taken just before the falling edge that changes it
  task automatic cycle(input logic tms_value, input logic tdi_value, input bit shifting, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(HALF);
    tck = 1'b1;
    #(HALF);
    tdo_value = tdo;
    if (!shifting && tdo_value !== 1'b0)
      fail("tdo_o is high outside Shift-IR and Shift-DR");
    tck = 1'b0;
  endtask

  task automatic step(input logic tms_value);
    logic ignored;
    cycle(tms_value, 1'b0, 0, ignored);
  endtask

  task automatic wait_alignment();
    case (align)
      1: begin
        @(clk);
        #(period / 4.0);
      end
      2: begin
        if (machine_edge >= align_edge - 1)
          fail("testbench: capture alignment missed its machine edge");
        while (machine_edge < align_edge - 1)
          @(posedge mclk);
        #(3.0 * period - period / 4.0);
      end
      3: begin
        @(posedge mclk);
        #(align_offset);
      end
      4: begin
        longint give_up;
        give_up = machine_edge + 40000;
        do begin
          @(posedge mclk);
          #(align_offset);
        end while (pads[align_cell] !== 1'b1 && machine_edge < give_up);
        if (pads[align_cell] !== 1'b1)
          fail($sformatf("boundary-scan cell %0d never went high for a capture", align_cell));
      end
      default: ;
    endcase
  endtask

  // the capture happens at the rising edge that leaves Capture-DR or Capture-IR
  task automatic capture_cycle();
    logic ignored;
    tms = 1'b0;
    tdi = 1'b0;
    #(HALF);
    wait_alignment();
    snapshot = pads;
    capture_time = $realtime;
    tck = 1'b1;
    #(HALF);
    ignored = tdo;
    if (ignored !== 1'b0)
      fail("tdo_o is high in a capture state");
    tck = 1'b0;
  endtask

  // from Run-Test/Idle through one scan and back
  // a set bit of pauses leaves Shift after that bit for Pause, held for pause_length cycles, and
  // returns through Exit2; after the last bit it goes on from Exit2 to Update
  task automatic scan(input int kind, input int length, input logic [255:0] data_in, input logic [255:0] pauses,
                      input int pause_length, output logic [255:0] data_out);
    logic bit_out;
    data_out = '0;
    if (in_reset)
      step(1'b0);
    in_reset = 0;
    if (kind == TMS_RESET) begin
      repeat (5)
        step(1'b1);
      step(1'b0);
      return;
    end
    step(1'b1);
    if (kind == IR_SCAN)
      step(1'b1);
    step(1'b0);
    capture_cycle();
    for (int i = 0; i < length; i++) begin
      cycle(i == length - 1 || pauses[i], data_in[i], 1, bit_out);
      data_out[i] = bit_out;
      if (pauses[i]) begin
        repeat (pause_length + 1)
          step(1'b0);
        step(1'b1);
        if (i < length - 1)
          step(1'b0);
      end
    end
    step(1'b1);
    update_time = $realtime;
    step(1'b0);
  endtask

  // callers queue scans, and this process alone drives the pins
  typedef struct {
    int kind;
    int length;
    logic [255:0] data;
    logic [255:0] pauses;
    int pause_length;
  } request_t;

  request_t requests [$];
  logic [255:0] results [int];
  int posted = 0;
  int completed = 0;
  event posted_event;
  event completed_event;

  function automatic int post(int kind, int length, logic [255:0] data, logic [255:0] pauses, int pause_length);
    request_t request;
    request.kind = kind;
    request.length = length;
    request.data = data;
    request.pauses = pauses;
    request.pause_length = pause_length;
    requests.push_back(request);
    posted++;
    ->posted_event;
    return posted - 1;
  endfunction

  initial begin
    request_t request;
    logic [255:0] result;
    forever begin
      while (requests.size() == 0)
        @(posted_event);
      request = requests.pop_front();
      scan(request.kind, request.length, request.data, request.pauses, request.pause_length, result);
      results[completed] = result;
      completed++;
      ->completed_event;
    end
  end

  task automatic run(input int kind, input int length, input logic [255:0] data_in, output logic [255:0] data_out,
                     input logic [255:0] pauses = '0, input int pause_length = 0);
    int ticket;
    ticket = post(kind, length, data_in, pauses, pause_length);
    while (completed <= ticket)
      @(completed_event);
    data_out = results[ticket];
    results.delete(ticket);
  endtask

  task automatic ir_scan(input logic [3:0] code, output logic [3:0] captured);
    logic [255:0] data_out;
    run(IR_SCAN, 4, {252'd0, code}, data_out);
    captured = data_out[3:0];
  endtask

  task automatic dr_scan(input int length, input logic [255:0] data_in, output logic [255:0] data_out);
    run(DR_SCAN, length, data_in, data_out);
  endtask

  task automatic ir_scan_paused(input logic [3:0] code, input logic [3:0] pauses, input int pause_length,
                                output logic [3:0] captured);
    logic [255:0] data_out;
    run(IR_SCAN, 4, {252'd0, code}, data_out, {252'd0, pauses}, pause_length);
    captured = data_out[3:0];
  endtask

  task automatic dr_scan_paused(input int length, input logic [255:0] data_in, input logic [255:0] pauses,
                                input int pause_length, output logic [255:0] data_out);
    run(DR_SCAN, length, data_in, data_out, pauses, pause_length);
  endtask

  task automatic reset_by_tms();
    logic [255:0] ignored;
    run(TMS_RESET, 0, '0, ignored);
  endtask

  // the instruction register captures 0001 on every load
  task automatic instruction(input logic [3:0] code);
    logic [3:0] captured;
    ir_scan(code, captured);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  // a random marker shifted in behind the captured bits shows the register length
  task automatic check_length(input logic [3:0] code, input int length, input string name);
    logic [255:0] data_out;
    logic [31:0] marker;
    int found;
    marker = random_word();
    instruction(code);
    dr_scan(160, {224'd0, marker}, data_out);
    found = -1;
    for (int i = 1; i <= 128; i++)
      if (data_out[i +: 32] == marker) begin
        found = i;
        break;
      end
    if (found != length)
      fail($sformatf("%s register is %0d bits long, expected %0d", name, found, length));
  endtask

  // a bypass register captures 0 and delays TDI by one bit
  task automatic check_bypass(input logic [3:0] code, input bit load);
    logic [255:0] data_in;
    logic [255:0] data_out;
    data_in = {192'd0, random_word(), random_word()};
    if (load)
      instruction(code);
    dr_scan(65, data_in, data_out);
    if (data_out[0] !== 1'b0 || data_out[64:1] !== data_in[63:0])
      fail($sformatf("instruction %b is not a one-bit bypass: sent %h, got %h", code, data_in[63:0], data_out[64:0]));
  endtask

  task automatic read_status(output logic [2:0] status);
    logic [255:0] data_out;
    dr_scan(3, 256'd0, data_out);
    status = data_out[2:0];
  endtask

endmodule
