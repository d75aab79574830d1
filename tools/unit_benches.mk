UNIT_BENCH_DIR = $(BUILD_DIR)/unit_benches
UNIT_BENCH_THREADS = 2
UNIT_BENCH_WALL = 600
UNIT_BENCH_SEED = 1

# every bench in tb/unit, the pixel clusterizer at the window width that is built
UNIT_BENCHES = $(patsubst tb/unit/%_tb.sv,%,$(wildcard tb/unit/*_tb.sv))
UNIT_BENCH_PARAMETERS_pixel_cluster = -G WINDOW=8

UNIT_BENCH_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
UNIT_BENCH_MACRO_MODELS = tb/sram_fault_pkg.sv tb/sram_models.sv

# $(1) is the bench. Registers start at zero, as in the bench runs on the RTL.
# A failed bench is noted and the next one still runs.
define run_unit_bench
	@echo "unit bench $(1): $(UNIT_BENCH_DIR)/$(1).log"
	@timeout $(UNIT_BENCH_WALL) poppy sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify --x-initial 0 \
	  --threads $(UNIT_BENCH_THREADS) --build-threads $(UNIT_BENCH_THREADS) --seed $(UNIT_BENCH_SEED) \
	  $(foreach model,$(UNIT_BENCH_MODELS),-v $(model)) $(RTL_FILES) $(UNIT_BENCH_MACRO_MODELS) tb/unit/$(1)_tb.sv \
	  --top $(1)_tb $(UNIT_BENCH_PARAMETERS_$(1)) > $(UNIT_BENCH_DIR)/$(1).log 2>&1; \
	  status=$$?; grep '^FAIL' $(UNIT_BENCH_DIR)/$(1).log | head -5; tail -2 $(UNIT_BENCH_DIR)/$(1).log; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(UNIT_BENCH_DIR)/$(1).log || echo $(1) >> $(UNIT_BENCH_DIR)/failed

endef

.PHONY: unit-benches

unit-benches:
	@rm -rf $(UNIT_BENCH_DIR)
	@mkdir -p $(UNIT_BENCH_DIR)
	@for file in $(UNIT_BENCH_MODELS) $(UNIT_BENCH_MACRO_MODELS); do test -f $$file || { echo "missing model: $$file"; exit 1; }; done
	$(foreach bench,$(UNIT_BENCHES),$(call run_unit_bench,$(bench)))
	@test ! -f $(UNIT_BENCH_DIR)/failed || { echo "unit benches failed: $$(tr '\n' ' ' < $(UNIT_BENCH_DIR)/failed)"; exit 1; }
	@echo "unit benches passed: $(words $(UNIT_BENCHES))"
