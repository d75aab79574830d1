BIST_SIM_DIR = $(BUILD_DIR)/bist_sim
BIST_SIM_BENCH = tb/tb_pkg.sv tb/sram_fault_pkg.sv tb/march_model_pkg.sv tb/tb_tap_host.sv tb/bist_netlist_tb.sv
BIST_SIM_THREADS = 4
BIST_SIM_SEED = 1
BIST_SIM_WALL = 300
BIST_SIM_PLUSARGS =

# kit models of the cells, pads and SRAMs of the netlist; a run with faults takes the
# testbench's macro models (tb/sram_models.sv) around the same behavioural core
BIST_SIM_MACRO_MODELS = $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                        $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
BIST_SIM_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v \
                  $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(BIST_SIM_MACRO_MODELS)

# $(1) is the netlist, run in four states from unknown registers and SRAM words, so no
# --x-initial, -initreg or --two-state here
define run_bist_sim
	@rm -rf $(BIST_SIM_DIR)
	@mkdir -p $(BIST_SIM_DIR)
	@echo "BIST simulation of $(1): $(BIST_SIM_DIR)/sim.log"
	@for file in $(BIST_SIM_MODELS) $(BIST_SIM_BENCH) $(1); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	@timeout $(BIST_SIM_WALL) poppy sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify \
	  --threads $(BIST_SIM_THREADS) --build-threads $(BIST_SIM_THREADS) --seed $(BIST_SIM_SEED) \
	  $(foreach model,$(BIST_SIM_MODELS),-v $(model)) $(1) $(BIST_SIM_BENCH) \
	  --top bist_netlist_tb $(BIST_SIM_PLUSARGS) > $(BIST_SIM_DIR)/sim.log 2>&1; \
	  status=$$?; grep -v '^pass: ' $(BIST_SIM_DIR)/sim.log | tail -40; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(BIST_SIM_DIR)/sim.log
endef
