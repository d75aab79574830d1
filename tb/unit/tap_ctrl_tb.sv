module tap_ctrl_tb;
  import cic_pkg::*;

  localparam realtime TCK_PERIOD = 100ns;
  localparam realtime CORE_PERIOD = 8.333ns;
  localparam int CELLS = 51;
  localparam int FIRST_OUTPUT = 40;

  logic tck = 1'b0;
  logic trst_n = 1'b1;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #(CORE_PERIOD / 2) clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t %s", $time, what);
    end
  endtask

  // TAP and a boundary-scan chain laid out as on the chip: 40 input cells, then 11 output cells
  logic               bsr_capture;
  logic               bsr_shift;
  logic               bsr_update;
  logic               bsr_extest;
  logic [CELLS:0]     chain;
  logic [CELLS-1:0]   pin_in = '0;
  logic [CELLS-1:0]   pin_out;
  logic               start_req;
  logic               start_ack;
  logic               bist_busy;
  logic               bist_done;
  logic               bist_fail;
  logic [3:0]         select;
  bist_result_t       result;

  assign chain[0] = tdi;

  tap_ctrl u_tap (
    .tck_i           (tck),
    .trst_ni         (trst_n),
    .tms_i           (tms),
    .tdi_i           (tdi),
    .tdo_o           (tdo),
    .bsr_capture_o   (bsr_capture),
    .bsr_shift_o     (bsr_shift),
    .bsr_update_o    (bsr_update),
    .bsr_extest_o    (bsr_extest),
    .bsr_tdo_i       (chain[CELLS]),
    .bist_start_req_o(start_req),
    .bist_start_ack_i(start_ack),
    .bist_busy_i     (bist_busy),
    .bist_done_i     (bist_done),
    .bist_fail_i     (bist_fail),
    .bist_select_o   (select),
    .bist_result_i   (result)
  );

  for (genvar position = 0; position < CELLS; position++) begin : g_cell
    bsr_cell #(
      .OUTPUT(position >= FIRST_OUTPUT)
    ) u_bsr (
      .tck_i     (tck),
      .trst_ni   (trst_n),
      .capture_i (bsr_capture),
      .shift_i   (bsr_shift),
      .update_i  (bsr_update),
      .extest_i  (bsr_extest),
      .scan_in_i (chain[position]),
      .scan_out_o(chain[position+1]),
      .data_i    (pin_in[position]),
      .data_o    (pin_out[position])
    );
  end

  // core side: memory test control with sequencers, results that depend on the selected macro
  logic         drained = 1'b1;
  logic         hold;
  logic         freeze;
  logic         bist_en;
  logic         clear;
  logic         seq_start;
  logic         short_done;
  logic         long_done;
  bist_cmd_t    cmd_short;
  bist_cmd_t    cmd_long;
  logic [10:0]  fail_vector = '0;
  int           runs = 0;

  mbist_ctrl u_ctrl (
    .clk_i           (clk),
    .rst_ni          (rst_n),
    .start_req_i     (start_req),
    .start_ack_o     (start_ack),
    .drained_i       (drained),
    .hold_o          (hold),
    .freeze_o        (freeze),
    .bist_en_o       (bist_en),
    .clear_o         (clear),
    .seq_start_o     (seq_start),
    .seq_short_done_i(short_done),
    .seq_long_done_i (long_done),
    .fail_i          (fail_vector),
    .busy_o          (bist_busy),
    .done_o          (bist_done),
    .fail_o          (bist_fail)
  );

  mbist_seq #(.ADDR_BITS(8)) u_seq_short (
    .clk_i  (clk),
    .rst_ni (rst_n),
    .start_i(seq_start),
    .busy_o (),
    .done_o (short_done),
    .cmd_o  (cmd_short)
  );

  mbist_seq #(.ADDR_BITS(9)) u_seq_long (
    .clk_i  (clk),
    .rst_ni (rst_n),
    .start_i(seq_start),
    .busy_o (),
    .done_o (long_done),
    .cmd_o  (cmd_long)
  );

  always @(posedge clk) begin
    if (seq_start) begin
      runs++;
    end
  end

  function automatic bist_result_t result_of(input logic [3:0] macro);
    bist_result_t value;
    value.fail = macro[0];
    value.addr = 9'h100 | 9'(macro * 13);
    value.element = 3'(macro);
    value.op = macro[1];
    value.bits = {16{macro}} ^ 64'hF0E1_D2C3_B4A5_9687;
    return value;
  endfunction

  assign result = select < 4'd11 ? result_of(select) : '0;

  // TDO changes only on falling edges of TCK
  int tdo_faults = 0;

  always @(tdo) begin
    if (tck !== 1'b0 && trst_n) begin
      tdo_faults++;
      $display("FAIL %0t tdo_o changed away from a falling edge", $time);
    end
  end

  // host: TMS and TDI change at the falling edge, TDO is read one period after it changed
  task automatic step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_PERIOD / 2);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2);
    tck = 1'b0;
  endtask

  task automatic idle(input int count);
    logic ignored;
    repeat (count) step(1'b0, 1'b0, ignored);
  endtask

  task automatic tms_reset();
    logic ignored;
    repeat (5) step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic shift_ir(input logic [3:0] instruction, output logic [3:0] captured);
    logic ignored;
    step(1'b1, 1'b0, ignored);
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int index = 0; index < 4; index++) begin
      step(index == 3, instruction[index], captured[index]);
    end
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  task automatic load_ir(input logic [3:0] instruction);
    logic [3:0] captured;
    shift_ir(instruction, captured);
    check(captured == 4'b0001, $sformatf("instruction register captured %b", captured));
  endtask

  task automatic shift_dr(input int length, input logic [127:0] data_in, output logic [127:0] data_out, input int pause_at = -1);
    logic ignored;
    data_out = '0;
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
    for (int index = 0; index < length; index++) begin
      step(index == length - 1 || index == pause_at, data_in[index], data_out[index]);
      if (index == pause_at) begin
        step(1'b0, 1'b0, ignored);
        step(1'b0, 1'b0, ignored);
        step(1'b1, 1'b0, ignored);
        step(1'b0, 1'b0, ignored);
      end
    end
    step(1'b1, 1'b0, ignored);
    step(1'b0, 1'b0, ignored);
  endtask

  // boundary-scan bits leave from the cell nearest TDO first
  function automatic logic [127:0] cells_to_stream(input logic [CELLS-1:0] cells);
    logic [127:0] stream = '0;
    for (int index = 0; index < CELLS; index++) begin
      stream[index] = cells[CELLS-1-index];
    end
    return stream;
  endfunction

  logic [127:0]     out;
  logic [127:0]     pattern;
  logic [CELLS-1:0] cells;
  logic [3:0]       captured;
  int               runs_before;

  initial begin
    #1ns trst_n = 1'b0;
    rst_n = 1'b0;
    #(3 * TCK_PERIOD);
    trst_n = 1'b1;
    repeat (10) @(posedge clk);
    #1ns rst_n = 1'b1;
    idle(2);

    // after reset the instruction is BYPASS and the functional path goes through the cells
    check(!bsr_extest && select == 4'd0 && !start_req, "TAP reset state");
    pin_in = {$urandom, $urandom};
    #1ns check(pin_out[CELLS-1:FIRST_OUTPUT] == pin_in[CELLS-1:FIRST_OUTPUT], "outputs follow the core outside EXTEST");
    pattern = 128'hA5;
    shift_dr(9, pattern, out);
    check(out[0] == 1'b0 && out[8:1] == pattern[7:0], $sformatf("bypass delays by one bit: %h", out[8:0]));

    // instruction capture and BYPASS for unused codes
    shift_ir(4'b0110, captured);
    check(captured == 4'b0001, "instruction capture 0001");
    shift_dr(5, 128'b10111, out);
    check(out[4:0] == 5'b01110, "BYPASS for an unused code");

    // SAMPLE/PRELOAD: capture every pad, then preload a pattern
    load_ir(4'b0001);
    pin_in = {$urandom, $urandom};
    cells = {$urandom, $urandom};
    shift_dr(CELLS, cells_to_stream(cells), out);
    check(out[CELLS-1:0] == cells_to_stream(pin_in), "SAMPLE captures every pad");
    check(pin_out[CELLS-1:FIRST_OUTPUT] == pin_in[CELLS-1:FIRST_OUTPUT], "SAMPLE leaves the outputs");

    // EXTEST drives the preloaded values and observes the inputs
    load_ir(4'b0000);
    check(bsr_extest, "EXTEST selected");
    check(pin_out[CELLS-1:FIRST_OUTPUT] == cells[CELLS-1:FIRST_OUTPUT], "EXTEST drives the preloaded outputs");
    pin_in = {$urandom, $urandom};
    shift_dr(CELLS, cells_to_stream(~cells), out, 20);
    check(out[CELLS-1:0] == cells_to_stream(pin_in), "EXTEST captures every pad, across Pause-DR");
    check(pin_out[CELLS-1:FIRST_OUTPUT] == ~cells[CELLS-1:FIRST_OUTPUT], "EXTEST updates the outputs");

    // a TAP reset by TMS leaves EXTEST
    tms_reset();
    #1ns check(!bsr_extest && pin_out[CELLS-1:FIRST_OUTPUT] == pin_in[CELLS-1:FIRST_OUTPUT], "TMS reset ends EXTEST");

    // trst_ni ends EXTEST at once
    load_ir(4'b0000);
    check(bsr_extest, "EXTEST again");
    #7ns trst_n = 1'b0;
    #1ns check(!bsr_extest && pin_out[CELLS-1:FIRST_OUTPUT] == pin_in[CELLS-1:FIRST_OUTPUT], "trst_ni ends EXTEST");
    #50ns trst_n = 1'b1;
    idle(1);

    // select and result of every macro
    for (int macro = 0; macro < 12; macro++) begin
      load_ir(4'b1010);
      shift_dr(4, 128'(macro), out);
      check(select == 4'(macro), $sformatf("BIST_SELECT %0d", macro));
      shift_dr(4, 128'(macro), out);
      check(out[3:0] == 4'(macro), "BIST_SELECT captures the selection");
      load_ir(4'b1011);
      shift_dr(78, '0, out);
      check(out[77:0] == (macro < 11 ? result_of(4'(macro)) : 78'd0), $sformatf("BIST_RESULT of macro %0d", macro));
    end

    // status before any run
    load_ir(4'b1001);
    shift_dr(3, '0, out);
    check(out[2:0] == 3'b000, $sformatf("status before a run %b", out[2:0]));

    // a 0 does not request a run
    load_ir(4'b1000);
    shift_dr(1, 128'd0, out);
    idle(10);
    check(runs == 0 && !start_req, "a 0 in BIST_START requests nothing");

    // a 1 requests one run, and the request clears once acknowledged
    fail_vector = 11'b000_0100_0000;
    shift_dr(1, 128'd1, out);
    check(start_req, "request set at Update-DR");
    idle(6);
    check(!start_req, "request cleared after the acknowledge");
    load_ir(4'b1001);
    shift_dr(3, '0, out);
    check(out[2:0] == 3'b001, $sformatf("busy during the run %b", out[2:0]));
    wait (bist_done);
    idle(3);
    shift_dr(3, '0, out);
    check(out[2:0] == 3'b110, $sformatf("done and fail after the run %b", out[2:0]));
    check(runs == 1, $sformatf("one run, saw %0d", runs));

    // the captured request bit shows a request waiting for the core
    rst_n = 1'b0;
    load_ir(4'b1000);
    shift_dr(1, 128'd1, out);
    check(start_req, "request waits while the core clock domain is in reset");
    idle(5);
    shift_dr(1, 128'd0, out);
    check(out[0] == 1'b0, "the request is acknowledged while the core is in reset");
    #1ns rst_n = 1'b1;
    idle(20);
    check(runs == 1 && !bist_busy, "no run from a request made during a core reset");

    // trst_ni never starts a run: neither with a request pending nor in idle
    runs_before = runs;
    shift_dr(1, 128'd1, out);
    #1ns trst_n = 1'b0;
    #(TCK_PERIOD);
    check(!start_req, "trst_ni clears the request");
    trst_n = 1'b1;
    for (int pulse = 0; pulse < 20; pulse++) begin
      #($urandom_range(1, 400) * 1ns) trst_n = 1'b0;
      #($urandom_range(1, 200) * 1ns) trst_n = 1'b1;
    end
    idle(10);
    check(runs <= runs_before + 1, "trst_ni during a request starts at most the requested run");
    wait (!bist_busy);
    runs_before = runs;
    for (int pulse = 0; pulse < 20; pulse++) begin
      #($urandom_range(1, 400) * 1ns) trst_n = 1'b0;
      #($urandom_range(1, 200) * 1ns) trst_n = 1'b1;
    end
    idle(20);
    check(runs == runs_before && !bist_busy, "trst_ni alone starts no run");

    // a second request after the first was acknowledged gives a second run
    load_ir(4'b1000);
    shift_dr(1, 128'd1, out);
    wait (bist_done && !bist_busy);
    runs_before = runs;
    shift_dr(1, 128'd1, out);
    idle(5);
    wait (bist_done && !bist_busy);
    check(runs == runs_before + 1, "each request gives one run");

    // trst_ni in the middle of a run leaves the run alone
    runs_before = runs;
    shift_dr(1, 128'd1, out);
    wait (bist_busy);
    #3us trst_n = 1'b0;
    #(2 * TCK_PERIOD) trst_n = 1'b1;
    check(bist_busy, "run goes on through trst_ni");
    wait (bist_done && !bist_busy);
    check(runs == runs_before + 1, "run completed after trst_ni");

    // access in the first TCK period after trst_ni
    #7ns trst_n = 1'b0;
    #(TCK_PERIOD) trst_n = 1'b1;
    idle(1);
    load_ir(4'b1010);
    shift_dr(4, 128'd9, out);
    check(select == 4'd9, "selection right after trst_ni");

    // TDO stays low outside the shift states
    idle(3);
    check(tdo == 1'b0, "TDO low in Run-Test/Idle");
    check(tdo_faults == 0, $sformatf("%0d TDO changes away from falling edges", tdo_faults));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
