SYNTH_TOOL_FILES = tools/synth.tcl tools/tools.mk
# synthesis reads the functional mode and the clock latency that the tree is expected to give
IDEAL_CLOCKS_SDC = flow/ideal_clocks.sdc
comma = ,
space = $(empty) $(empty)

define run_synthesis
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis: $(SYNTH_DIR)/synth.log"
	@SYNTH_DIR=$(SYNTH_DIR) SYNTH_SDC="$(SDC_DIR)/func.sdc $(IDEAL_CLOCKS_SDC)" \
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

# nets of mode $(1) whose setup slack with the first fill extracted is below
# FILL_KEEPOUT_SLACK, for the fill keep-out (flow/fill_nets.tcl)
define run_fill_nets
	@echo "fill keep-out nets $(1): $(FINAL_DIR)/keepout/$(1).log"
	@MODE=$(1) FILL_NETS=$(FINAL_DIR)/keepout/$(1).nets FILL_SPEF=$(FINAL_DIR)/keepout/first_fill.slow.spef \
	  FILL_KEEPOUT_SLACK=$(FILL_KEEPOUT_SLACK) \
	  laypnr -exit -no_splash -threads $(THREADS) -log $(FINAL_DIR)/keepout/$(1).log \
	  flow/fill_nets.tcl > /dev/null 2>&1 || { tail -25 $(FINAL_DIR)/keepout/$(1).log; exit 1; }
	@grep "^fill keep-out" $(FINAL_DIR)/keepout/$(1).log
endef
