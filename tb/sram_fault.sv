module sram_fault #(
  parameter int WORDS = 256,
  parameter int WIDTH = 64
) (
  input logic clk_i
);
  import sram_fault_pkg::*;

  int   macro = -1;
  int   generation_seen = 0;
  logic previous [MACRO_FAULTS];
  logic aggressor_previous [MACRO_FAULTS];

  initial begin
    macro = macro_of_path($sformatf("%m"));
    if (macro >= 0 && (macro_words(macro) != WORDS || macro_width(macro) != WIDTH)) begin
      tb_pkg::fail($sformatf("testbench: %m is taken for the %s, which is not %0dx%0d", macro_names[macro], WORDS,
                             WIDTH));
      macro = -1;
    end
    if (macro >= 0)
      present[macro] = 1;
  end

  // The faults act on the kit model's own array at the falling edge, between a write at a rising
  // edge and the next read. The updates are nonblocking because the model writes the array so too.
  always @(negedge clk_i) begin
    fault_t fault;
    logic   stored;
    logic   aggressor_stored;

    if (macro >= 0) begin
      for (int slot = 0; slot < fault_count[macro]; slot++) begin
        fault = faults[macro][slot];
        stored = i_SRAM_1P_behavioral_bm_bist.memory[fault.address][fault.bit_index];

        // start values when a fault is armed
        if (generation_seen != generation) begin
          stored = fault.kind == STUCK_AT ? fault.value : fault.start;
          i_SRAM_1P_behavioral_bm_bist.memory[fault.address][fault.bit_index] <= stored;
          previous[slot] = stored;
          if (fault.kind == COUPLING) begin
            i_SRAM_1P_behavioral_bm_bist.memory[fault.aggressor][fault.aggressor_bit] <= fault.aggressor_start;
            aggressor_previous[slot] = fault.aggressor_start;
          end
          continue;
        end

        case (fault.kind)
          STUCK_AT: begin
            if (stored !== fault.value)
              i_SRAM_1P_behavioral_bm_bist.memory[fault.address][fault.bit_index] <= fault.value;
          end
          TRANSITION: begin
            if (previous[slot] === ~fault.value && stored === fault.value)
              i_SRAM_1P_behavioral_bm_bist.memory[fault.address][fault.bit_index] <= previous[slot];
            else
              previous[slot] = stored;
          end
          COUPLING: begin
            aggressor_stored = i_SRAM_1P_behavioral_bm_bist.memory[fault.aggressor][fault.aggressor_bit];
            if (aggressor_stored !== aggressor_previous[slot] && aggressor_stored === fault.rise)
              i_SRAM_1P_behavioral_bm_bist.memory[fault.address][fault.bit_index] <= fault.flip ? ~stored : fault.value;
            aggressor_previous[slot] = aggressor_stored;
          end
          default: ;
        endcase
      end
      generation_seen = generation;
    end
  end

endmodule

// The two sizes take different parameters because the reference into the array is resolved
// once for each parameter set in Verilator, and a shared one indexed the 512-word array with 8 bits.
bind RM_IHPSG13_1P_256x64_c2_bm_bist sram_fault #(
  .WORDS(256),
  .WIDTH(64)
) u_fault (
  .clk_i(A_BIST_CLK)
);

bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_fault #(
  .WORDS(512),
  .WIDTH(32)
) u_fault (
  .clk_i(A_BIST_CLK)
);
