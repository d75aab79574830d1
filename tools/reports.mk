# $(1) is the script in flow/, $(2) the stage whose database it reads and
# $(3) the corner, for a script that takes one
define run_stage_report
	@echo "$(1) $(2)$(if $(3), $(3)): $(BUILD_DIR)/$(2)/$(1)$(if $(3),.$(3)).log"
	@STAGE=$(2) CORNER=$(3) laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD_DIR)/$(2)/$(1)$(if $(3),.$(3)).log \
	  flow/$(1).tcl > /dev/null 2>&1 || { tail -25 $(BUILD_DIR)/$(2)/$(1)$(if $(3),.$(3)).log; exit 1; }
endef
