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

  // an instance whose path names no macro of its size stays idle and is reported missing
  initial begin
    macro = macro_of_path($sformatf("%m"));
    if (macro >= 0 && (macro_words(macro) != WORDS || macro_width(macro) != WIDTH))
      macro = -1;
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

// Macro models with faults. Each is the kit's behavioural core, as the kit's own model
// instantiates it with FUNCTIONAL defined, and an injector at the same level. The two sizes take
// different injector parameters because Verilator resolves the reference into the array once for
// each parameter set, and a shared one indexed the 512-word array with 8 bits.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(64),
    .P_ADDR_WIDTH(8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (A_DIN),
    .A_DOUT     (A_DOUT),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM)
  );

  sram_fault #(
    .WORDS(256),
    .WIDTH(64)
  ) u_fault (
    .clk_i(A_BIST_CLK)
  );

endmodule

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH(32),
    .P_ADDR_WIDTH(9)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK      (A_CLK),
    .A_MEN      (A_MEN),
    .A_WEN      (A_WEN),
    .A_REN      (A_REN),
    .A_ADDR     (A_ADDR),
    .A_DLY      (A_DLY),
    .A_DIN      (A_DIN),
    .A_DOUT     (A_DOUT),
    .A_BM       (A_BM),
    .A_BIST_CLK (A_BIST_CLK),
    .A_BIST_EN  (A_BIST_EN),
    .A_BIST_MEN (A_BIST_MEN),
    .A_BIST_WEN (A_BIST_WEN),
    .A_BIST_REN (A_BIST_REN),
    .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN (A_BIST_DIN),
    .A_BIST_BM  (A_BIST_BM)
  );

  sram_fault #(
    .WORDS(512),
    .WIDTH(32)
  ) u_fault (
    .clk_i(A_BIST_CLK)
  );

endmodule
