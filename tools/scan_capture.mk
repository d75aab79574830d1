SCAN_CAPTURE_CORNER =
SCAN_CAPTURE_DIR = $(BUILD_DIR)/scan_capture$(if $(SCAN_CAPTURE_CORNER),_$(SCAN_CAPTURE_CORNER))
SCAN_CAPTURE_BENCH = tb/scan_capture_tb.sv
SCAN_CAPTURE_THREADS = 4
SCAN_CAPTURE_SEED = 1
SCAN_CAPTURE_PATTERN = 1
SCAN_CAPTURE_WALL = 300

# kit models of the cells, pads and SRAMs of the netlist
SCAN_CAPTURE_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                      $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v \
                      $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                      $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# SDF of the routed chip at SCAN_CAPTURE_CORNER, as in the scan shift
SCAN_CAPTURE_SDF = $(if $(SCAN_CAPTURE_CORNER),$(FINAL_DIR)/$(TOP).$(SCAN_CAPTURE_CORNER).sdf)

# $(1) is the netlist, $(2) its stitch report, $(3) the run's name, which names
# its log and response, $(4) the response that this one must equal, if any,
# and $(5) its SDF, if any. Four states from unknown registers, as in the
# scan shift.
define run_scan_capture
	@mkdir -p $(SCAN_CAPTURE_DIR)
	@rm -f $(SCAN_CAPTURE_DIR)/$(3).log $(SCAN_CAPTURE_DIR)/$(3).response
	@echo "scan capture of $(1): $(SCAN_CAPTURE_DIR)/$(3).log"
	@for file in $(SCAN_CAPTURE_MODELS) $(SCAN_CAPTURE_BENCH) $(1) $(2) $(4) $(5); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	@timeout $(SCAN_CAPTURE_WALL) poppy sim --timescale 1ns/1ps -DFUNCTIONAL \
	  $(if $(5),-sdf $(if $(filter fast,$(SCAN_CAPTURE_CORNER)),min,max):scan_capture_tb.dut=$(5) \
	    -tchk_xgen -tchk_report $(SCAN_CAPTURE_DIR)/$(3).violations.tsv,-nospecify) \
	  --threads $(SCAN_CAPTURE_THREADS) --build-threads $(SCAN_CAPTURE_THREADS) --seed $(SCAN_CAPTURE_SEED) \
	  $(foreach model,$(SCAN_CAPTURE_MODELS),-v $(model)) $(1) $(SCAN_CAPTURE_BENCH) \
	  +stitch_report=$(abspath $(2)) +pattern_seed=$(SCAN_CAPTURE_PATTERN) \
	  +response=$(abspath $(SCAN_CAPTURE_DIR)/$(3).response) $(if $(4),+reference=$(abspath $(4))) \
	  --top scan_capture_tb > $(SCAN_CAPTURE_DIR)/$(3).log 2>&1; \
	  status=$$?; grep -v '^pass: ' $(SCAN_CAPTURE_DIR)/$(3).log | tail -40; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(SCAN_CAPTURE_DIR)/$(3).log
	$(if $(5),@violations=$$(($$(wc -l < $(SCAN_CAPTURE_DIR)/$(3).violations.tsv) - 1)); \
	  echo "timing check violations at the $(SCAN_CAPTURE_CORNER) corner: $$violations"; test $$violations -eq 0)
endef
