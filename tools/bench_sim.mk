BENCH_SIM_DIR = $(BUILD_DIR)/bench_sim
BENCH_SIM_THREADS = 4
BENCH_SIM_WALL = 300
BENCH_SIM_SEED = 1

# kit models of the cells, pads and SRAM core, and the macro models with faults that the
# sign-off configuration names; their package is a bench file
BENCH_SIM_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                   $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                   $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v \
                   $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
BENCH_SIM_MACRO_MODELS = tb/sram_models.sv

# $(1) is the bench's run. Registers start at zero and the assertions are left out, as in the
# macro access count, because they fire on the unknown inputs of the first edge; the sign-off
# bench check runs them.
define run_bench_sim
	@mkdir -p $(BENCH_SIM_DIR)
	@echo "bench run $(1) on the RTL: $(BENCH_SIM_DIR)/$(1).log"
	@for file in $(BENCH_SIM_MODELS) $(BENCH_SIM_MACRO_MODELS); do test -f $$file || { echo "missing model: $$file"; exit 1; }; done
	@timeout $(BENCH_SIM_WALL) poppy sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify --x-initial 0 --no-assert \
	  --threads $(BENCH_SIM_THREADS) --build-threads $(BENCH_SIM_THREADS) --seed $(BENCH_SIM_SEED) \
	  $(foreach model,$(BENCH_SIM_MODELS),-v $(model)) $(RTL_FILES) $(BENCH_FILES) $(BENCH_SIM_MACRO_MODELS) \
	  --top $(BENCH_TOP) +test=$(1) +seed=$(BENCH_SIM_SEED) +period_ns=$(BENCH_PERIOD) > $(BENCH_SIM_DIR)/$(1).log 2>&1; \
	  status=$$?; tail -5 $(BENCH_SIM_DIR)/$(1).log; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(BENCH_SIM_DIR)/$(1).log
endef
