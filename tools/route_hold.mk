ROUTE_HOLD_TOOL_FILES = tools/route_hold.mk

# the sessions after the route stage's own, on its database: setup of func at
# the slow corner on its parasitics given sign-off's slow capacitance unit,
# then hold of the shift mode at the fast and at the slow corner
define run_route_setup
	@grep -qx '\*C_UNIT 1 PF' $(BUILD_DIR)/route/$(TOP).spef || { echo "route parasitics are not in pF"; exit 1; }
	@sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(ROUTE_SETUP_C_UNIT)/' $(BUILD_DIR)/route/$(TOP).spef > $(BUILD_DIR)/route/$(TOP).slow.spef
	@echo "layout route, func setup: $(BUILD_DIR)/route/route_setup.log"
	@ROUTE_SETUP_SPEF=$(BUILD_DIR)/route/$(TOP).slow.spef \
	  laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD_DIR)/route/route_setup.log \
	  flow/route_setup.tcl > /dev/null 2>&1 || { tail -25 $(BUILD_DIR)/route/route_setup.log; exit 1; }
	@rm -f $(BUILD_DIR)/route/$(TOP).slow.spef
	@grep "^setup repair of func" $(BUILD_DIR)/route/route_setup.log
endef

define run_route_hold
	@for corner in fast slow; do \
	  echo "layout route, scan-mode hold at the $$corner corner: $(BUILD_DIR)/route/route_hold.$$corner.log"; \
	  ROUTE_HOLD_CORNER=$$corner laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD_DIR)/route/route_hold.$$corner.log \
	    flow/route_hold.tcl > /dev/null 2>&1 || { tail -25 $(BUILD_DIR)/route/route_hold.$$corner.log; exit 1; }; \
	done
endef
