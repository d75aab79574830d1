FILL_EXTRACT_TOOL_FILES = tools/fill_extract.mk

# $(1) is the fill box list, empty for none, $(2) the parasitics written and
# $(3) the DEF, the final one when empty: one session of flow/fill_extract.tcl
define run_fill_extract
	@mkdir -p $(dir $(2))
	@echo "fill extraction: $(basename $(2)).log"
	@FILL_EXTRACT_DEF=$(or $(3),$(FINAL_DIR)/$(TOP).def) FILL_BOXES=$(1) FILL_EXTRACT_SPEF=$(2) \
	  laypnr -exit -no_splash -threads $(THREADS) -log $(basename $(2)).log \
	  flow/fill_extract.tcl > /dev/null 2>&1 || { tail -25 $(basename $(2)).log; exit 1; }
endef
