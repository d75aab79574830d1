# $(1) is the script in flow/, $(2) the stage whose database it reads and
# $(3) the corner, for a script that takes one
define run_stage_report
	@echo "$(1) $(2)$(if $(3), $(3)): $(BUILD_DIR)/$(2)/$(1)$(if $(3),.$(3)).log"
	@STAGE=$(2) CORNER=$(3) laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD_DIR)/$(2)/$(1)$(if $(3),.$(3)).log \
	  flow/$(1).tcl > /dev/null 2>&1 || { tail -25 $(BUILD_DIR)/$(2)/$(1)$(if $(3),.$(3)).log; exit 1; }
endef

MACRO_ACCESS_DIR = $(BUILD_DIR)/macro_access
MACRO_ACCESS_THREADS = 4
MACRO_ACCESS_WALL = 300

# kit models of the cells, pads and SRAMs that the RTL instantiates
MACRO_ACCESS_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                      $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v \
                      $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                      $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# $(1) is the bench's run. Registers start at zero, as in the sign-off
# command's activity run. The assertions are left out, because they fire on
# the unknown inputs of the first edge, and the bench check runs them anyway.
define run_macro_access
	@mkdir -p $(MACRO_ACCESS_DIR)
	@echo "macro accesses $(1): $(MACRO_ACCESS_DIR)/$(1).log"
	@for file in $(MACRO_ACCESS_MODELS); do test -f $$file || { echo "missing model: $$file"; exit 1; }; done
	@timeout $(MACRO_ACCESS_WALL) poppy sim --timescale 1ns/1ps -DFUNCTIONAL -nospecify --x-initial 0 --no-assert \
	  --threads $(MACRO_ACCESS_THREADS) --build-threads $(MACRO_ACCESS_THREADS) \
	  $(foreach model,$(MACRO_ACCESS_MODELS),-v $(model)) $(RTL_FILES) $(BENCH_FILES) tb/macro_access.sv \
	  --top $(BENCH_TOP) +test=$(1) +period_ns=$(BENCH_PERIOD) > $(MACRO_ACCESS_DIR)/$(1).log 2>&1; \
	  status=$$?; grep -v '^MACRO_ACCESS ' $(MACRO_ACCESS_DIR)/$(1).log | tail -5; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(MACRO_ACCESS_DIR)/$(1).log
endef
