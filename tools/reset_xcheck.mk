RESET_XCHECK_DIR = $(BUILD_DIR)/reset_xcheck
RESET_XCHECK_BENCH = tb/reset_xcheck_tb.sv
RESET_XCHECK_THREADS = 4
RESET_XCHECK_WALL = 120

# kit models of the cells, pads and SRAMs that the RTL instantiates
RESET_XCHECK_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                      $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v \
                      $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                      $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# four states from unknown registers, so no --x-initial, -initreg or --two-state here
define run_reset_xcheck
	@rm -rf $(RESET_XCHECK_DIR)
	@mkdir -p $(RESET_XCHECK_DIR)
	@echo "reset check: $(RESET_XCHECK_DIR)/sim.log"
	@for file in $(RESET_XCHECK_MODELS); do test -f $$file || { echo "missing model: $$file"; exit 1; }; done
	@timeout $(RESET_XCHECK_WALL) poppy sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
	  --threads $(RESET_XCHECK_THREADS) --build-threads $(RESET_XCHECK_THREADS) \
	  $(foreach model,$(RESET_XCHECK_MODELS),-v $(model)) $(RTL_FILES) $(RESET_XCHECK_BENCH) \
	  --top reset_xcheck_tb > $(RESET_XCHECK_DIR)/sim.log 2>&1; \
	  status=$$?; tail -40 $(RESET_XCHECK_DIR)/sim.log; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(RESET_XCHECK_DIR)/sim.log
endef
