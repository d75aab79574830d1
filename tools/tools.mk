SYNTH_TOOL_FILES = tools/synth.tcl tools/tools.mk
EQUIVALENCE_TOOL_FILES = tools/eqcheck.yaml tools/pad_models.v tools/tools.mk
EQUIVALENCE_CLOCKS = clk_i, spi_sclk_i, tck_i
EQUIVALENCE_CONSTANTS = scan_en_i: 0, test_mode_i: 0
EQUIVALENCE_WALL = 600
.PHONY: eqcheck
eqcheck: equivalence

comma = ,
space = $(empty) $(empty)

define run_synthesis
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_DIR)/synth.log"
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC=$(SDC_DIR)/func.sdc \
	  gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-04[02]" $(SYNTH_DIR)/synth.log || true
	@cat $(SYNTH_DIR)/cell_count.rpt
endef

# $(1) is the stage and its folder, $(2) the script when it is named otherwise
define run_layout
	@mkdir -p $(BUILD_DIR)/$(1)
	@rm -f $(BUILD_DIR)/$(1)/$(TOP).*
	@echo "layout $(1): $(BUILD_DIR)/$(1)/$(1).log"
	@laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD_DIR)/$(1)/$(1).log \
	  flow/$(or $(2),$(1)).tcl > /dev/null 2>&1 || { tail -25 $(BUILD_DIR)/$(1)/$(1).log; exit 1; }
endef

# timing of stage $(1) in every mode and corner, one session each, with the
# parasitics named by $(2): placement, global_routing or extraction
define run_timing
	@rm -f $(BUILD_DIR)/$(1)/*.timing.rpt
	@for corner in $(TIMING_CORNERS); do for mode in $(MODES); do \
	  echo "timing $(1) $$mode $$corner: $(BUILD_DIR)/$(1)/$$mode.$$corner.timing.log"; \
	  STAGE=$(1) MODE=$$mode CORNER=$$corner PARASITICS=$(2) \
	    laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD_DIR)/$(1)/$$mode.$$corner.timing.log \
	    flow/timing.tcl > /dev/null 2>&1 || { tail -25 $(BUILD_DIR)/$(1)/$$mode.$$corner.timing.log; exit 1; }; \
	done; done
	@cat $(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(MODES),$(BUILD_DIR)/$(1)/$(mode).$(corner).timing.rpt))
endef

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. It reads pad cells
# as boxes, which would stop the held scan enable at its pad, so the pads come
# as models, also into the copied stages that guide it.
EQUIVALENCE_LIBS = $(foreach lib,$(SLOW_LIBS),$(if $(findstring /sg13g2_io/,$(lib)),,$(lib)))

define run_equivalence
	@rm -rf $(EQUIVALENCE_DIR)/in $(EQUIVALENCE_DIR)/pass
	@mkdir -p $(EQUIVALENCE_DIR)/in
	@echo "equivalence: $(EQUIVALENCE_DIR)/eqcheck.log"
	@gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --findings $(EQUIVALENCE_DIR)/in/findings.txt \
	  -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	@cp $(STITCH_NETLIST) $(EQUIVALENCE_DIR)/in/net.v
	@cp tools/pad_models.v $(EQUIVALENCE_DIR)/in/
	@cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	@for stage in $(EQUIVALENCE_DIR)/in/stages/*.v; do cat tools/pad_models.v >> $$stage; done
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/in/findings.txt; then golden_x=dont_care; else golden_x=free; fi; \
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))|' \
	  -e 's|@CLOCKS@|$(EQUIVALENCE_CLOCKS)|' -e 's|@CONSTANTS@|$(EQUIVALENCE_CONSTANTS)|' -e "s|@GOLDEN_X@|$$golden_x|" \
	  -e 's|@WALL@|$(EQUIVALENCE_WALL)|' -e 's|@THREADS@|$(THREADS)|' tools/eqcheck.yaml > $(EQUIVALENCE_DIR)/job.yaml
	@cd $$(realpath $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -3 eqcheck.log | cut -c1-600; test $$status -eq 0 && touch pass
endef
