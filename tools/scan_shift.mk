SCAN_SHIFT_CORNER =
SCAN_SHIFT_DIR = $(BUILD_DIR)/scan_shift$(if $(SCAN_SHIFT_CORNER),_$(SCAN_SHIFT_CORNER))
SCAN_SHIFT_BENCH = tb/scan_shift_tb.sv
SCAN_SHIFT_THREADS = 8
SCAN_SHIFT_SEED = 1
SCAN_SHIFT_WALL = 300

# kit models of the cells, pads and SRAMs of the netlist
SCAN_SHIFT_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v \
                    $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                    $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                    $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# Without a corner every cell switches at once. With SCAN_SHIFT_CORNER the
# run takes that corner's SDF of the routed chip (the slow corner's maximum
# and the fast corner's minimum values) and the kit's timing checks, and a
# violation both sets its flop unknown and fails the run.
SCAN_SHIFT_SDF = $(if $(SCAN_SHIFT_CORNER),$(FINAL_DIR)/$(TOP).$(SCAN_SHIFT_CORNER).sdf)
SCAN_SHIFT_DELAYS = $(if $(SCAN_SHIFT_CORNER),-sdf $(if $(filter fast,$(SCAN_SHIFT_CORNER)),min,max):scan_shift_tb.dut=$(SCAN_SHIFT_SDF) \
                      -tchk_xgen -tchk_report $(SCAN_SHIFT_DIR)/violations.tsv,-nospecify)

# $(1) is the netlist and $(2) its stitch report; four states from unknown
# registers, so no --x-initial, -initreg or --two-state here
define run_scan_shift
	@rm -rf $(SCAN_SHIFT_DIR)
	@mkdir -p $(SCAN_SHIFT_DIR)
	@echo "scan shift: $(SCAN_SHIFT_DIR)/sim.log"
	@for file in $(SCAN_SHIFT_MODELS) $(1) $(2) $(SCAN_SHIFT_SDF); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	@timeout $(SCAN_SHIFT_WALL) poppy sim --timescale 1ns/1ps -DFUNCTIONAL $(SCAN_SHIFT_DELAYS) \
	  --threads $(SCAN_SHIFT_THREADS) --build-threads $(SCAN_SHIFT_THREADS) --seed $(SCAN_SHIFT_SEED) \
	  $(foreach model,$(SCAN_SHIFT_MODELS),-v $(model)) $(1) $(SCAN_SHIFT_BENCH) \
	  +stitch_report=$(abspath $(2)) --top scan_shift_tb > $(SCAN_SHIFT_DIR)/sim.log 2>&1; \
	  status=$$?; grep -v '^pass: ' $(SCAN_SHIFT_DIR)/sim.log | tail -40; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(SCAN_SHIFT_DIR)/sim.log
	$(if $(SCAN_SHIFT_CORNER),@violations=$$(($$(wc -l < $(SCAN_SHIFT_DIR)/violations.tsv) - 1)); \
	  echo "timing check violations at the $(SCAN_SHIFT_CORNER) corner: $$violations"; test $$violations -eq 0)
endef
