module tb_bist_faults;
  import tb_pkg::*;
  import sram_fault_pkg::*;
  import march_model_pkg::*;

  localparam logic [3:0] BIST_START = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [3:0] BIST_SELECT = 4'b1010;
  localparam logic [3:0] BIST_RESULT = 4'b1011;
  localparam int STATUS = 'h02;
  localparam realtime DONE_LIMIT = 2.0e5;

  // one BIST run with the faults drawn, every macro's result against the March C- model
  task automatic run_round(string name);
    expected_t expected [MACROS];
    logic [255:0] data_out;
    logic [2:0] status;
    logic [15:0] status_word;
    logic [77:0] result;
    logic any_fail;
    realtime request;

    note($sformatf("fault round: %s", name));
    any_fail = 1'b0;
    for (int macro = 0; macro < MACROS; macro++) begin
      expected[macro] = march_expected(macro);
      if (fault_count[macro] > 0 && !expected[macro].fail)
        fail($sformatf("testbench: March C- finds none of the faults of %s", macro_names[macro]));
      if (expected[macro].fail) begin
        any_fail = 1'b1;
        note($sformatf("%s must hold %s", macro_names[macro], expected_text(expected[macro])));
      end
    end

    // run
    u_tap.instruction(BIST_START);
    u_tap.dr_scan(1, 256'd1, data_out);
    request = u_tap.update_time;
    u_tap.instruction(BIST_STATUS);
    do
      u_tap.read_status(status);
    while (status[1] !== 1'b1 && $realtime - request < DONE_LIMIT);
    if (status !== {any_fail, 2'b10})
      fail($sformatf("%s: BIST_STATUS is %b at the end of the run, expected %b", name, status, {any_fail, 2'b10}));
    u_spi.read(STATUS, status_word);
    if (status_word[4:2] !== {any_fail, 2'b10})
      fail($sformatf("%s: STATUS %04h shows BIST bits %b, expected %b", name, status_word, status_word[4:2],
                     {any_fail, 2'b10}));

    // results
    for (int macro = 0; macro < MACROS; macro++) begin
      u_tap.instruction(BIST_SELECT);
      u_tap.dr_scan(4, 256'(macro), data_out);
      u_tap.instruction(BIST_RESULT);
      u_tap.dr_scan(78, 256'd0, data_out);
      result = data_out[77:0];
      if (result_matches(result, expected[macro]))
        note($sformatf("%s: %s", macro_names[macro], result_text(result)));
      else
        fail($sformatf("%s: BIST_RESULT of %s is %s, expected %s", name, macro_names[macro], result_text(result),
                       expected_text(expected[macro])));
    end
  endtask

  task automatic run();
    fault_kind_t bank_kind;

    for (int macro = 0; macro < MACROS; macro++)
      if (!present[macro])
        fail($sformatf("testbench: no fault injector found in %s", macro_names[macro]));

    draw_pair();
    run_round("two macros");
    bank_kind = draw_every();
    run_round("every macro");
    draw_bank(bank_kind);
    run_round("one bank");
    clear_faults();
  endtask

endmodule
