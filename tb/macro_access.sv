module macro_access_monitor (
  input logic clk_i,
  input logic men_i,
  input logic wen_i,
  input logic ren_i
);

  // every edge with an enable set, so that any window can be counted afterwards
  always @(posedge clk_i) begin
    if (men_i !== 1'b0 || wen_i !== 1'b0 || ren_i !== 1'b0)
      $display("MACRO_ACCESS %m %b%b%b %0d", men_i, wen_i, ren_i, longint'($realtime * 1000.0));
  end

endmodule

bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_access_monitor u_access (
  .clk_i(A_CLK),
  .men_i(A_MEN),
  .wen_i(A_WEN),
  .ren_i(A_REN)
);

bind RM_IHPSG13_1P_256x64_c2_bm_bist macro_access_monitor u_bist_access (
  .clk_i(A_BIST_CLK),
  .men_i(A_BIST_MEN),
  .wen_i(A_BIST_WEN),
  .ren_i(A_BIST_REN)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist macro_access_monitor u_access (
  .clk_i(A_CLK),
  .men_i(A_MEN),
  .wen_i(A_WEN),
  .ren_i(A_REN)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist macro_access_monitor u_bist_access (
  .clk_i(A_BIST_CLK),
  .men_i(A_BIST_MEN),
  .wen_i(A_BIST_WEN),
  .ren_i(A_BIST_REN)
);
