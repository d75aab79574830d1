RELEASE_WINDOW_CORNER = slow
RELEASE_WINDOW_NS =
RELEASE_WINDOW_NETLIST = $(FINAL_NETLIST)
RELEASE_WINDOW_SDF = $(FINAL_DIR)/$(TOP).$(RELEASE_WINDOW_CORNER).sdf
RELEASE_WINDOW_DIR = $(BUILD_DIR)/release_window_$(RELEASE_WINDOW_CORNER)$(if $(RELEASE_WINDOW_NS),_$(RELEASE_WINDOW_NS))
RELEASE_WINDOW_BENCH = tb/release_window_tb.sv
RELEASE_WINDOW_THREADS = 4
RELEASE_WINDOW_SEED = 1
RELEASE_WINDOW_WALL = 300

# both ends of the window, or the one release that RELEASE_WINDOW_NS gives
RELEASE_WINDOW_TIMES = $(or $(RELEASE_WINDOW_NS),2.0 6.333)

# kit models of the cells, pads and SRAMs of the netlist
RELEASE_WINDOW_MODELS = $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                        $(KIT_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                        $(KIT_DIR)/sg13g2_io/verilog/sg13g2_io.v \
                        $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                        $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                        $(KIT_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v

# the slow corner's maximum and the fast corner's minimum values, with the kit's
# timing checks; a violation sets its flop unknown and fails the run
RELEASE_WINDOW_MTM = $(if $(filter fast,$(RELEASE_WINDOW_CORNER)),min,max)

# $(1) is the release in ns after the clk_i edge before R0; four states from
# unknown registers, so no --x-initial, -initreg or --two-state here. A failed
# run is noted and the next one still runs.
define run_release_window
	@echo "release window, $(RELEASE_WINDOW_CORNER) corner, release at $(1) ns: $(RELEASE_WINDOW_DIR)/release_$(1).log"
	@timeout $(RELEASE_WINDOW_WALL) poppy sim --timescale 1ns/1ps -DFUNCTIONAL \
	  -sdf $(RELEASE_WINDOW_MTM):release_window_tb.dut=$(RELEASE_WINDOW_SDF) \
	  -tchk_xgen -tchk_report $(RELEASE_WINDOW_DIR)/release_$(1).violations.tsv \
	  --threads $(RELEASE_WINDOW_THREADS) --build-threads $(RELEASE_WINDOW_THREADS) --seed $(RELEASE_WINDOW_SEED) \
	  $(foreach model,$(RELEASE_WINDOW_MODELS),-v $(model)) $(RELEASE_WINDOW_NETLIST) $(RELEASE_WINDOW_BENCH) \
	  +release_ns=$(1) --top release_window_tb > $(RELEASE_WINDOW_DIR)/release_$(1).log 2>&1; \
	  status=$$?; grep -v '^pass: ' $(RELEASE_WINDOW_DIR)/release_$(1).log | tail -30; \
	  report=$(RELEASE_WINDOW_DIR)/release_$(1).violations.tsv; \
	  if test -f $$report; then violations=$$(($$(wc -l < $$report) - 1)); else violations=unknown; fi; \
	  echo "timing check violations at the $(RELEASE_WINDOW_CORNER) corner, release at $(1) ns: $$violations"; \
	  test $$status -eq 0 && grep -qx 'BENCH PASS' $(RELEASE_WINDOW_DIR)/release_$(1).log && test "$$violations" = 0 \
	    || echo $(1) >> $(RELEASE_WINDOW_DIR)/failed

endef

.PHONY: release-window

release-window:
	@case "$(RELEASE_WINDOW_CORNER)" in slow|fast) ;; *) echo "RELEASE_WINDOW_CORNER must be slow or fast"; exit 1;; esac
	@rm -rf $(RELEASE_WINDOW_DIR)
	@mkdir -p $(RELEASE_WINDOW_DIR)
	@for file in $(RELEASE_WINDOW_MODELS) $(RELEASE_WINDOW_NETLIST) $(RELEASE_WINDOW_SDF) $(RELEASE_WINDOW_BENCH); do \
	  test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	$(foreach time,$(RELEASE_WINDOW_TIMES),$(call run_release_window,$(time)))
	@test ! -f $(RELEASE_WINDOW_DIR)/failed || { echo "release window failed at $$(tr '\n' ' ' < $(RELEASE_WINDOW_DIR)/failed)ns"; exit 1; }
