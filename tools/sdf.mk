SDF_TOOL_FILES = tools/write_sdf.tcl tools/sdf.mk

# $(1) is the corner: one session of flow/sdf.tcl on the routed database
define run_sdf
	@mkdir -p $(FINAL_DIR)
	@echo "sdf $(1): $(FINAL_DIR)/sdf.$(1).log"
	@CORNER=$(1) laypnr -exit -no_splash -threads $(THREADS) -log $(FINAL_DIR)/sdf.$(1).log \
	  flow/sdf.tcl > /dev/null 2>&1 || { tail -25 $(FINAL_DIR)/sdf.$(1).log; exit 1; }
endef
