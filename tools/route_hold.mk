ROUTE_HOLD_TOOL_FILES = tools/route_hold.mk

# the second session of the route stage, on the route stage's own database
define run_route_hold
	@echo "layout route, scan-mode hold: $(BUILD_DIR)/route/route_hold.log"
	@laypnr -exit -no_splash -threads $(THREADS) -log $(BUILD_DIR)/route/route_hold.log \
	  flow/route_hold.tcl > /dev/null 2>&1 || { tail -25 $(BUILD_DIR)/route/route_hold.log; exit 1; }
endef
