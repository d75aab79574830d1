include flow/config.mk

.DEFAULT_GOAL := all

export BUILD_DIR = build
export RTL_FILES := $(shell cat rtl/files.f)
export NETLIST = $(BUILD_DIR)/synth/$(TOP).v

SYNTH_DIR = $(BUILD_DIR)/synth
FLOORPLAN_DB = $(BUILD_DIR)/floorplan/$(TOP).odb
SCAN_DB = $(BUILD_DIR)/scan/$(TOP).odb
POWER_DB = $(BUILD_DIR)/power/$(TOP).odb
PLACE_DB = $(BUILD_DIR)/place/$(TOP).odb
PLACE_DEF = $(BUILD_DIR)/place/$(TOP).def
PLACE_NETLIST = $(BUILD_DIR)/place/$(TOP).v
STITCH_DB = $(BUILD_DIR)/stitch/$(TOP).odb
STITCH_DEF = $(BUILD_DIR)/stitch/$(TOP).def
STITCH_NETLIST = $(BUILD_DIR)/stitch/$(TOP).v
CTS_DB = $(BUILD_DIR)/cts/$(TOP).odb
ROUTE_DB = $(BUILD_DIR)/route/$(TOP).odb
FINAL_DIR = $(BUILD_DIR)/final
FINAL_GDS = $(FINAL_DIR)/$(TOP).gds
FINAL_NOFILL_GDS = $(FINAL_DIR)/$(TOP).nofill.gds
FINAL_NETLIST = $(FINAL_DIR)/$(TOP).v
EQUIVALENCE_DIR = $(BUILD_DIR)/equivalence
MODE_SDCS = $(foreach mode,$(MODES),$(SDC_DIR)/$(mode).sdc)
SDC_FILES = $(sort $(MODE_SDCS) $(wildcard $(SDC_DIR)/*.sdc))
LAYOUT_SCRIPTS = flow/util.tcl flow/forwarded_ports.sdc flow/ideal_clocks.sdc flow/config.mk flow/pad_list.tsv tools/tools.mk

include tools/tools.mk
include tools/gds.mk
include tools/equivalence.mk
include tools/reset_xcheck.mk
include tools/scan_shift.mk
include tools/bist_sim.mk
include tools/scan_capture.mk
include tools/sdf.mk
include tools/bench_sim.mk
include tools/release_window.mk
include tools/fill_extract.mk
include tools/route_hold.mk
include tools/unit_benches.mk

.DELETE_ON_ERROR:
.PHONY: all ci signoff check-scan-routed synth floorplan scan power place stitch cts route final check-floorplan sdf scan-shift scan-capture bist-sim netlist-sims bench-sim equivalence early reset-xcheck picture clean FORCE

all: stitch

-include model/model.mk

# the sign-off checks of CI run alone, so they may take most of the machine
SIGNOFF_THREADS ?= 14
# more options of the whole sign-off run: --record renews runs/signoff.csv after a
# change that moves the figures, --release applies the release bars
SIGNOFF_ARGS ?=

ci: model reset-xcheck
	signoff run signoff/cic.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/ci
	$(MAKE) synth place stitch check-floorplan scan-shift equivalence early

# Each stage keeps a hash of its inputs' contents and of the settings given on
# the command line. The stamp is rewritten only when the hash changes, so a
# stage reruns after a change of content, never after a mere touch.
define stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "missing input: $$file"; exit 1; }; done
	@{ sha256sum $(1); echo '$(SDC_DIR) $(MODES) $(CORE_SIDE) $(THREADS)$(if $(2), $(2))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(SYNTH_DIR)/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) rtl/files.f $(SDC_FILES) flow/config.mk $(IDEAL_CLOCKS_SDC) $(SYNTH_TOOL_FILES))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	$(run_synthesis)

synth: $(NETLIST)

# floorplan, scan flops, power grid, placement, scan chains
$(BUILD_DIR)/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/floorplan.tcl $(LAYOUT_SCRIPTS))

$(FLOORPLAN_DB): $(BUILD_DIR)/floorplan/inputs.sha
	$(call run_layout,floorplan)

$(BUILD_DIR)/scan/inputs.sha: $(FLOORPLAN_DB) FORCE
	$(call stamp,$(FLOORPLAN_DB) flow/scan_swap.tcl $(SDC_FILES) $(LAYOUT_SCRIPTS))

$(SCAN_DB): $(BUILD_DIR)/scan/inputs.sha
	$(call run_layout,scan,scan_swap)

$(BUILD_DIR)/power/inputs.sha: $(SCAN_DB) FORCE
	$(call stamp,$(SCAN_DB) flow/power.tcl $(LAYOUT_SCRIPTS))

$(POWER_DB): $(BUILD_DIR)/power/inputs.sha
	$(call run_layout,power)

$(BUILD_DIR)/place/inputs.sha: $(POWER_DB) $(BUILD_DIR)/power/pad_supply.rpt FORCE
	$(call stamp,$(POWER_DB) flow/place.tcl flow/timing.tcl $(SDC_FILES) $(LAYOUT_SCRIPTS))

$(PLACE_DB): $(BUILD_DIR)/place/inputs.sha
	$(call run_layout,place)
	$(call run_timing,place,placement)

$(PLACE_DEF) $(PLACE_NETLIST): $(PLACE_DB)

$(BUILD_DIR)/stitch/inputs.sha: $(PLACE_DB) FORCE
	$(call stamp,$(PLACE_DB) flow/scan_stitch.tcl flow/timing.tcl $(SDC_FILES) $(LAYOUT_SCRIPTS))

$(STITCH_DB): $(BUILD_DIR)/stitch/inputs.sha
	$(call run_layout,stitch,scan_stitch)
	$(call run_timing,stitch,placement)

$(STITCH_DEF) $(STITCH_NETLIST): $(STITCH_DB)

# clock trees, routing, and the final views
$(BUILD_DIR)/cts/inputs.sha: $(STITCH_DB) FORCE
	$(call stamp,$(STITCH_DB) flow/cts.tcl flow/timing.tcl $(SDC_FILES) $(LAYOUT_SCRIPTS))

$(CTS_DB): $(BUILD_DIR)/cts/inputs.sha
	$(call run_layout,cts)
	$(call run_timing,cts,placement)

$(BUILD_DIR)/route/inputs.sha: $(CTS_DB) FORCE
	$(call stamp,$(CTS_DB) flow/route.tcl flow/route_setup.tcl flow/route_hold.tcl flow/timing.tcl $(SDC_FILES) $(LAYOUT_SCRIPTS) \
	  $(ROUTE_HOLD_TOOL_FILES))

$(ROUTE_DB): $(BUILD_DIR)/route/inputs.sha
	$(call run_layout,route)
	$(call run_route_setup)
	$(call run_route_hold)
	$(call run_timing,route,extraction)

$(FINAL_DIR)/inputs.sha: $(ROUTE_DB) FORCE
	$(call stamp,$(ROUTE_DB) flow/final.tcl flow/export.tcl flow/fill_nets.tcl flow/fill_extract.tcl scripts/fill.py \
	  scripts/fill_boxes.py $(GDS_TOOL_FILES) $(FILL_EXTRACT_TOOL_FILES) $(LAYOUT_SCRIPTS),$(FILL_KEEPOUT_SLACK) $(FILL_KEEPOUT_C_UNIT))

# The seal ring follows the die outline of the routed DEF, and the fill is
# added to the GDS that the final stage writes without it, in two passes. The
# first fills without a keep-out. The route stage's DEF is extracted with that
# fill as grounded wires, as make check-fill-coupling extracts the final one,
# and timed with the slow corner's capacitance unit of sign-off's parasitics
# (1.12 pF); every net whose setup slack in func or bist then falls below
# FILL_KEEPOUT_SLACK gets a fill keep-out, and the second pass fills around it.
FILL_KEEPOUT_SLACK = 0.03
FILL_KEEPOUT_C_UNIT = 1.12 PF
$(FINAL_GDS): $(FINAL_DIR)/inputs.sha
	@mkdir -p $(FINAL_DIR)
	@awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {printf "-rd width=%.3f -rd height=%.3f\n", ($$7 - $$3) / unit, ($$8 - $$4) / unit}' \
	  $(BUILD_DIR)/route/$(TOP).def > $(FINAL_DIR)/die.args
	PDK=ihp-sg13g2 klayout -n sg13g2 -zz -r $(SEAL_RING_SCRIPT) $$(cat $(FINAL_DIR)/die.args) \
	  -rd output=$(abspath $(FINAL_DIR))/seal.gds > $(FINAL_DIR)/seal.log 2>&1 || { tail -20 $(FINAL_DIR)/seal.log; exit 1; }
	$(call run_layout,final)
	@mkdir -p $(FINAL_DIR)/keepout
	python3 scripts/fill.py $(FINAL_NOFILL_GDS) $(FINAL_DIR)/keepout/$(TOP).first_fill.gds --jobs $(THREADS) \
	  > $(FINAL_DIR)/keepout/first_fill.log 2>&1 || { tail -20 $(FINAL_DIR)/keepout/first_fill.log; exit 1; }
	python3 scripts/fill_boxes.py --gds $(FINAL_DIR)/keepout/$(TOP).first_fill.gds --top $(TOP) \
	  --out $(FINAL_DIR)/keepout/fill_boxes.txt
	$(call run_fill_extract,$(FINAL_DIR)/keepout/fill_boxes.txt,$(FINAL_DIR)/keepout/first_fill.spef,$(BUILD_DIR)/route/$(TOP).def)
	@grep -qx '\*C_UNIT 1 PF' $(FINAL_DIR)/keepout/first_fill.spef || { echo "first fill's parasitics are not in pF"; exit 1; }
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT $(FILL_KEEPOUT_C_UNIT)/' $(FINAL_DIR)/keepout/first_fill.spef > $(FINAL_DIR)/keepout/first_fill.slow.spef
	$(call run_fill_nets,func)
	$(call run_fill_nets,bist)
	python3 scripts/fill.py $(FINAL_NOFILL_GDS) $(FINAL_GDS) --jobs $(THREADS) \
	  --def $(BUILD_DIR)/route/$(TOP).def --tech-lef $(TECH_LEF) \
	  --keepout-nets $(FINAL_DIR)/keepout/func.nets $(FINAL_DIR)/keepout/bist.nets \
	  > $(FINAL_DIR)/fill.log 2>&1 || { tail -20 $(FINAL_DIR)/fill.log; exit 1; }
	@rm -f $(FINAL_DIR)/keepout/$(TOP).first_fill.gds $(FINAL_DIR)/keepout/fill_boxes.txt $(FINAL_DIR)/keepout/first_fill*.spef
	EXPORT_DEF=$(FINAL_DIR)/$(TOP).def EXPORT_DB=$(FINAL_DIR)/$(TOP).odb \
	  openroad -no_init -exit flow/export.tcl > $(FINAL_DIR)/export.log 2>&1 || { tail -20 $(FINAL_DIR)/export.log; exit 1; }

$(FINAL_NETLIST) $(FINAL_DIR)/$(TOP).def: $(FINAL_GDS)

# delays of the routed chip at each corner, for the scan shift with delays
SDF_FILES = $(foreach corner,$(TIMING_CORNERS),$(FINAL_DIR)/$(TOP).$(corner).sdf)

$(FINAL_DIR)/$(TOP).%.sdf: $(ROUTE_DB) flow/sdf.tcl $(SDF_TOOL_FILES)
	$(call run_sdf,$*)

sdf: $(SDF_FILES)

floorplan: $(FLOORPLAN_DB)
scan: $(SCAN_DB)
power: $(POWER_DB) $(BUILD_DIR)/power/pad_supply.rpt
place: $(PLACE_DB)
stitch: $(STITCH_DB)
cts: $(CTS_DB)
route: $(ROUTE_DB)
final: $(FINAL_GDS)

# checks
# four-state run of the chip from unknown registers through both resets
reset-xcheck:
	$(run_reset_xcheck)

check-floorplan: $(STITCH_DEF) $(BUILD_DIR)/power/pad_supply.rpt
	python3 scripts/check_floorplan.py --def $(STITCH_DEF) --floorplan $(BUILD_DIR)/floorplan/floorplan.rpt \
	  --pads $(PAD_LIST) --config flow/config.mk

# Shift through every chain of the stitched netlist. SCAN_SHIFT_CORNER=slow or
# fast shifts the routed netlist with that corner's delays.
SCAN_SHIFT_NETLIST = $(if $(SCAN_SHIFT_CORNER),$(FINAL_NETLIST),$(STITCH_NETLIST))
SCAN_SHIFT_REPORT = $(BUILD_DIR)/stitch/stitch.rpt

scan-shift: $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_SDF)
	$(call run_scan_shift,$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_REPORT))

# One capture from a seeded load, first on the stitched netlist and then on
# the routed one, whose response must equal it bit for bit. Routing changes
# gates but not flops or chains, so both read the same stitch report.
# SCAN_CAPTURE_CORNER=slow or fast gives the routed run that corner's delays.
SCAN_CAPTURE_REFERENCE = $(STITCH_NETLIST)
SCAN_CAPTURE_NETLIST = $(FINAL_NETLIST)

scan-capture: $(SCAN_CAPTURE_REFERENCE) $(SCAN_CAPTURE_NETLIST) $(SCAN_CAPTURE_SDF)
	$(call run_scan_capture,$(SCAN_CAPTURE_REFERENCE),$(SCAN_SHIFT_REPORT),reference)
	$(call run_scan_capture,$(SCAN_CAPTURE_NETLIST),$(SCAN_SHIFT_REPORT),netlist,$(SCAN_CAPTURE_DIR)/reference.response,$(SCAN_CAPTURE_SDF))

# memory BIST through the TAP, on the routed netlist unless told otherwise
BIST_SIM_NETLIST = $(FINAL_NETLIST)

bist-sim: $(BIST_SIM_NETLIST)
	$(call run_bist_sim,$(BIST_SIM_NETLIST))

# Scan shift, scan capture and BIST on the routed netlist, BIST also with faults in two macros,
# and the release window of rst_ni at both corners. Routing does not restitch, so the stitch
# report still gives its chains. Every run goes ahead after a failure, and the target fails at the end.
netlist-sims:
	@failed=""; \
	$(MAKE) scan-shift SCAN_SHIFT_NETLIST=$(FINAL_NETLIST) || failed="$$failed scan-shift"; \
	$(MAKE) scan-shift SCAN_SHIFT_NETLIST=$(FINAL_NETLIST) SCAN_SHIFT_CORNER=slow || failed="$$failed scan-shift-slow"; \
	$(MAKE) scan-shift SCAN_SHIFT_NETLIST=$(FINAL_NETLIST) SCAN_SHIFT_CORNER=fast || failed="$$failed scan-shift-fast"; \
	$(MAKE) scan-capture || failed="$$failed scan-capture"; \
	$(MAKE) scan-capture SCAN_CAPTURE_CORNER=slow || failed="$$failed scan-capture-slow"; \
	$(MAKE) scan-capture SCAN_CAPTURE_CORNER=fast || failed="$$failed scan-capture-fast"; \
	$(MAKE) bist-sim BIST_SIM_NETLIST=$(FINAL_NETLIST) || failed="$$failed bist-sim"; \
	$(MAKE) bist-sim BIST_SIM_NETLIST=$(FINAL_NETLIST) BIST_SIM_PLUSARGS=+faults BIST_SIM_MACRO_MODELS=tb/sram_models.sv \
	  BIST_SIM_DIR=$(BUILD_DIR)/bist_sim_faults || failed="$$failed bist-sim-faults"; \
	$(MAKE) release-window RELEASE_WINDOW_CORNER=slow || failed="$$failed release-window-slow"; \
	$(MAKE) release-window RELEASE_WINDOW_CORNER=fast || failed="$$failed release-window-fast"; \
	if test -n "$$failed"; then echo "netlist simulations failed:$$failed"; exit 1; fi; \
	echo "netlist simulations passed"

# one run of the testbench on the RTL in the simulator
BENCH_SIM_TEST = bist_faults

bench-sim:
	$(call run_bench_sim,$(BENCH_SIM_TEST))

equivalence: $(EQUIVALENCE_DIR)/pass

$(EQUIVALENCE_DIR)/inputs.sha: $(STITCH_NETLIST) FORCE
	$(call stamp,$(NETLIST) $(STITCH_NETLIST) $(RTL_FILES) $(EQUIVALENCE_TOOL_FILES))

$(EQUIVALENCE_DIR)/pass: $(EQUIVALENCE_DIR)/inputs.sha
	$(run_equivalence)

early: $(STITCH_DEF)
	signoff run signoff/cic.toml -j $(THREADS) --early $(STITCH_DEF) --out $(BUILD_DIR)/signoff/early

# layout figures that the sign-off command leaves to the project
include tools/reports.mk
.PHONY: check-routing-layers check-utilization check-hold-buffers check-clocks check-pad-supply power-ir check-macro-power

REPORT_STAGES = floorplan scan power place stitch cts route
UTILIZATION_STAGE = power
HOLD_STAGE = route
CLOCK_STAGE = cts

$(BUILD_DIR)/%/area.rpt: $(BUILD_DIR)/%/$(TOP).odb flow/area.tcl
	$(call run_stage_report,area,$*)

# every supply pad joined to its own ring, before placement starts
$(BUILD_DIR)/%/pad_supply.rpt: $(BUILD_DIR)/%/$(TOP).odb flow/pad_supply.tcl flow/util.tcl $(PAD_LIST)
	$(call run_stage_report,pad_supply,$*)

check-pad-supply: $(BUILD_DIR)/power/pad_supply.rpt

$(BUILD_DIR)/%/clocks.slow.rpt $(BUILD_DIR)/%/clocks.fast.rpt: $(BUILD_DIR)/%/$(TOP).odb flow/clocks.tcl $(SDC_FILES)
	$(call run_stage_report,clocks,$*,slow)
	$(call run_stage_report,clocks,$*,fast)

# every stage built so far is reported, and the one that placement starts from is judged
UTILIZATION_STAGES = $(foreach stage,$(REPORT_STAGES),$(if $(or $(filter $(stage),$(UTILIZATION_STAGE)),$(wildcard $(BUILD_DIR)/$(stage)/$(TOP).odb)),$(stage)))

check-utilization: $(foreach stage,$(UTILIZATION_STAGES),$(BUILD_DIR)/$(stage)/area.rpt)
	python3 scripts/check_utilization.py --judge $(UTILIZATION_STAGE) --target-pct 56 --tolerance-pct 0.5 --site-um 0.48 \
	  $(foreach stage,$(UTILIZATION_STAGES),--stage $(stage)=$(BUILD_DIR)/$(stage)/area.rpt)

check-hold-buffers: $(BUILD_DIR)/$(HOLD_STAGE)/area.rpt
	python3 scripts/check_hold_buffers.py --report $< --limit-pct 8

# every routed signal and clock wire on Metal1 to Metal5, pads and supplies aside
SIGNAL_LAYERS = Metal1,Metal2,Metal3,Metal4,Metal5
ROUTING_LAYERS = $(SIGNAL_LAYERS),TopMetal1,TopMetal2

# the scan chains, their lockup latches and the scan enable, traced through the
# routed DEF's inverter pairs and hold delay cells; SCAN_DEF may name another DEF,
# such as one written by scripts/bypass_lockup.py
SCAN_DEF ?= $(FINAL_DIR)/$(TOP).def
check-scan-routed: $(SCAN_DEF)
	python3 scripts/check_floorplan.py --def $< --floorplan $(BUILD_DIR)/floorplan/floorplan.rpt \
	  --pads $(PAD_LIST) --config flow/config.mk --only scan/

check-routing-layers: $(FINAL_DIR)/$(TOP).def
	python3 scripts/check_routing_layers.py --def $< --lef $(TECH_LEF) \
	  --layers $(SIGNAL_LAYERS) --all-layers $(ROUTING_LAYERS)

check-clocks: $(BUILD_DIR)/$(CLOCK_STAGE)/clocks.slow.rpt
	python3 scripts/check_clocks.py --report slow=$(BUILD_DIR)/$(CLOCK_STAGE)/clocks.slow.rpt \
	  --report fast=$(BUILD_DIR)/$(CLOCK_STAGE)/clocks.fast.rpt --clocks core_clk,link_clk,spi_clk,tck \
	  --ports fe_clk,dout_clk --macro-pins 22 --macro-lead-ns 0 --planned-lead-ns 0.6

# power and drop of one workload (POWER_RUN = workload or bist), on the final layout unless POWER_LAYOUT names another
POWER_RUN = bist
POWER_DIR = $(BUILD_DIR)/signoff/power_$(POWER_RUN)

power-ir:
	signoff run signoff/cic.toml -j $(THREADS) --only power,ir -D power_run=$(POWER_RUN) \
	  $(if $(POWER_LAYOUT),-D layout=$(POWER_LAYOUT)) --out $(POWER_DIR)

# the run of the power check, once more on the RTL, with a count of the macros' accesses
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_PERIOD := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
SRAM_TYPICAL_LIBS = $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib \
                    $(KIT_DIR)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib

check-macro-power:
	@test -f $(POWER_DIR)/power/instances.tsv || { echo "FAIL macro power: no power run in $(POWER_DIR) (make power-ir)"; exit 1; }
	$(call run_macro_access,$(POWER_RUN))
	python3 scripts/check_macro_power.py --accesses $(MACRO_ACCESS_DIR)/$(POWER_RUN).log \
	  --instances $(POWER_DIR)/power/instances.tsv --report $(POWER_DIR)/report.json \
	  $(foreach lib,$(SRAM_TYPICAL_LIBS),--liberty $(lib)) \
	  --from-ns $(POWER_RUN)_start_ns --to-ns $(POWER_RUN)_end_ns --top $(BENCH_TOP).dut --tolerance-pct 10 \
	  --power-config signoff/power.toml

# layout picture of a stage's DEF, and a copy in 64 colours for the run records (runs/chip_routed.png)
PICTURE_STAGE ?= final
PICTURE_DEF = $(BUILD_DIR)/$(PICTURE_STAGE)/$(TOP).def

picture: $(PICTURE_DEF)
	PICTURE_DEF=$(PICTURE_DEF) PICTURE_PNG=$(abspath $(BUILD_DIR))/$(PICTURE_STAGE)/$(TOP).png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/picture.tcl > $(BUILD_DIR)/$(PICTURE_STAGE)/picture.log 2>&1 || { tail -20 $(BUILD_DIR)/$(PICTURE_STAGE)/picture.log; exit 1; }
	convert $(BUILD_DIR)/$(PICTURE_STAGE)/$(TOP).png -strip -colors 64 $(BUILD_DIR)/$(PICTURE_STAGE)/$(TOP).small.png

# hand-off views of the routed chip, from the final stage unless VIEWS_LAYOUT
# names another layout's files (without the extension)
include tools/views.mk
.PHONY: views views-check

VIEWS_DIR = $(BUILD_DIR)/views
VIEWS_LAYOUT = $(FINAL_DIR)/$(TOP)
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
export TYP_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $(KIT_DIR)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                  $(SRAM_TYPICAL_LIBS)
EXTRACTION_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Sign-off reads one extraction at every corner, with 12% more capacitance at
# the slow corner and 12% less at the fast one, so each corner's SPEF is the
# nominal file under another capacitance unit.
CAPACITANCE_UNIT_slow_1p08V_125C = 1.12
CAPACITANCE_UNIT_typ_1p20V_25C = 1
CAPACITANCE_UNIT_fast_1p32V_m40C = 0.88

VIEW_GDS = $(VIEWS_DIR)/$(TOP).gds
VIEW_NETLIST = $(VIEWS_DIR)/$(TOP).v
VIEW_PG_NETLIST = $(VIEWS_DIR)/$(TOP).pg.v
VIEW_LEF = $(VIEWS_DIR)/$(TOP).lef
VIEW_PADS = $(VIEWS_DIR)/pads.tsv
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/spef/$(corner).spef)
VIEW_SDCS = $(foreach mode,$(MODES),$(VIEWS_DIR)/sdc/$(mode).sdc)
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/lib/$(TOP)_$(corner).lib)
VIEW_ENV = VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR)

views: $(VIEW_GDS) $(VIEW_NETLIST) $(VIEW_PG_NETLIST) $(VIEW_LEF) $(VIEW_PADS) $(VIEW_SPEFS) $(VIEW_SDCS) $(VIEW_LIBS)

# layout and netlist as the final stage wrote them
$(VIEWS_DIR)/stamps/gds.sha: $(VIEWS_LAYOUT).gds FORCE
	$(call stamp,$(VIEWS_LAYOUT).gds)

$(VIEW_GDS): $(VIEWS_DIR)/stamps/gds.sha
	cp $(VIEWS_LAYOUT).gds $@

$(VIEWS_DIR)/stamps/netlist.sha: $(VIEWS_LAYOUT).v FORCE
	$(call stamp,$(VIEWS_LAYOUT).v)

$(VIEW_NETLIST): $(VIEWS_DIR)/stamps/netlist.sha
	cp $(VIEWS_LAYOUT).v $@

# netlist with supplies, abstract and pad list
$(VIEWS_DIR)/stamps/layout.sha: $(VIEWS_LAYOUT).def FORCE
	$(call stamp,$(VIEWS_LAYOUT).def flow/views_layout.tcl flow/util.tcl $(VIEWS_TOOL_FILES))

$(VIEW_PG_NETLIST): $(VIEWS_DIR)/stamps/layout.sha
	@rm -f $(VIEW_PG_NETLIST) $(VIEW_LEF) $(VIEW_PADS)
	$(call run_view,views_layout,layout,$(VIEW_ENV))

$(VIEW_LEF) $(VIEW_PADS): $(VIEW_PG_NETLIST)

# parasitics, by the extractor and rules of sign-off's own run
$(VIEWS_DIR)/stamps/spef.sha: $(VIEWS_LAYOUT).odb FORCE
	$(call stamp,$(VIEWS_LAYOUT).odb flow/views_spef.tcl $(EXTRACTION_RULES))

$(VIEWS_DIR)/spef/nominal.spef: $(VIEWS_DIR)/stamps/spef.sha
	@mkdir -p $(VIEWS_DIR)/spef $(VIEWS_DIR)/logs
	@echo "view spef: $(VIEWS_DIR)/logs/spef.log"
	@VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEWS_DIR=$(VIEWS_DIR) EXTRACTION_RULES=$(EXTRACTION_RULES) \
	  openroad -no_splash -no_init -threads 1 -exit flow/views_spef.tcl > $(VIEWS_DIR)/logs/spef.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/logs/spef.log; exit 1; }

$(VIEWS_DIR)/spef/%.spef: $(VIEWS_DIR)/spef/nominal.spef
	sed '1,20s/^\*C_UNIT .*/*C_UNIT $(CAPACITANCE_UNIT_$*) PF/' $< > $@
	@grep -qx '\*C_UNIT $(CAPACITANCE_UNIT_$*) PF' $@ || { echo "no capacitance unit for $*"; rm $@; exit 1; }

# constraints of each mode, flattened
$(VIEWS_DIR)/stamps/sdc.sha: $(VIEWS_LAYOUT).def FORCE
	$(call stamp,$(VIEWS_LAYOUT).def flow/views_sdc.tcl flow/util.tcl $(SDC_FILES) $(VIEWS_TOOL_FILES))

$(VIEWS_DIR)/sdc/%.sdc: $(VIEWS_DIR)/stamps/sdc.sha
	@mkdir -p $(VIEWS_DIR)/sdc
	$(call run_view,views_sdc,sdc_$*,$(VIEW_ENV) MODE=$*)

# timing models of the functional mode, one session a corner
$(VIEWS_DIR)/stamps/lib.sha: $(VIEWS_LAYOUT).def $(VIEW_SPEFS) FORCE
	$(call stamp,$(VIEWS_LAYOUT).def $(VIEW_SPEFS) flow/views_liberty.tcl flow/util.tcl $(SDC_FILES) $(VIEWS_TOOL_FILES))

$(VIEWS_DIR)/lib/$(TOP)_%.lib: $(VIEWS_DIR)/stamps/lib.sha
	@mkdir -p $(VIEWS_DIR)/lib
	$(call run_view,views_liberty,lib_$*,$(VIEW_ENV) CORNER=$*)

# Read-back of the views in the timer, the router and KLayout. It reads what
# make views left in VIEWS_DIR and builds nothing. Every mode is timed at the
# slow and fast corners, and func at the typical one too.
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEW_TIMING_RUNS = $(foreach corner,slow_1p08V_125C fast_1p32V_m40C,$(foreach mode,$(MODES),$(mode).$(corner))) \
                   func.typ_1p20V_25C
VIEW_CHECK_ENV = VIEWS_DIR=$(VIEWS_DIR) VIEWS_LAYOUT=$(VIEWS_LAYOUT) VIEW_CORNERS="$(VIEW_CORNERS)"

views-check: $(foreach run,$(VIEW_TIMING_RUNS),$(VIEWS_CHECK_DIR)/timing.$(run).done) \
  $(VIEWS_CHECK_DIR)/liberty.done $(VIEWS_CHECK_DIR)/lef.done $(VIEWS_CHECK_DIR)/gds.done

$(VIEWS_CHECK_DIR)/timing.%.done: FORCE
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/timing.$*.rpt
	@echo "read-back timing $*: $(VIEWS_CHECK_DIR)/timing.$*.log"
	@MODE=$(word 1,$(subst ., ,$*)) CORNER=$(word 2,$(subst ., ,$*)) CHECK_REPORT=$(VIEWS_CHECK_DIR)/timing.$*.rpt $(VIEW_CHECK_ENV) \
	  timeout $(VIEWS_CHECK_WALL) sta -no_splash -exit flow/views_check_timing.tcl > $(VIEWS_CHECK_DIR)/timing.$*.log 2>&1; status=$$?; \
	  test -f $(VIEWS_CHECK_DIR)/timing.$*.rpt && cat $(VIEWS_CHECK_DIR)/timing.$*.rpt || tail -5 $(VIEWS_CHECK_DIR)/timing.$*.log; \
	  test $$status -eq 0 -a -f $(VIEWS_CHECK_DIR)/timing.$*.rpt && ! grep -q '^FAIL' $(VIEWS_CHECK_DIR)/timing.$*.rpt

$(VIEWS_CHECK_DIR)/liberty.done: FORCE
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/liberty.rpt
	@echo "read-back liberty: $(VIEWS_CHECK_DIR)/liberty.log"
	@CHECK_REPORT=$(VIEWS_CHECK_DIR)/liberty.rpt $(VIEW_CHECK_ENV) \
	  timeout $(VIEWS_CHECK_WALL) sta -no_splash -exit flow/views_check_liberty.tcl > $(VIEWS_CHECK_DIR)/liberty.log 2>&1; status=$$?; \
	  test -f $(VIEWS_CHECK_DIR)/liberty.rpt && cat $(VIEWS_CHECK_DIR)/liberty.rpt || tail -5 $(VIEWS_CHECK_DIR)/liberty.log; \
	  test $$status -eq 0 -a -f $(VIEWS_CHECK_DIR)/liberty.rpt && ! grep -q '^FAIL' $(VIEWS_CHECK_DIR)/liberty.rpt

$(VIEWS_CHECK_DIR)/lef.done: FORCE
	$(call run_view_check,views_check_lef,lef,$(VIEW_CHECK_ENV))

$(VIEWS_CHECK_DIR)/gds.done: FORCE
	@mkdir -p $(VIEWS_CHECK_DIR)
	@echo "read-back gds: $(VIEWS_CHECK_DIR)/gds.rpt"
	@timeout $(VIEWS_CHECK_WALL) python3 scripts/check_views_gds.py --gds $(VIEWS_DIR)/$(TOP).gds --def $(VIEWS_LAYOUT).def \
	  --top $(TOP) --allow-empty '$(GDS_ALLOW_EMPTY)' --cells sealring_top $(TOP)_FILL --report $(VIEWS_CHECK_DIR)/gds.rpt

# Geometric estimate of the capacitance that the metal fill adds to each routed
# net, with the fill held at ground, and setup and hold of every mode with and
# without it. It reads the final layout and the parasitics that sign-off
# extracted from it, and counts fill beside a wire and on the adjacent layers
# only. FILL_COUPLING_STAGES picks fill stages by their distance from drawn
# metal (1.0, 0.5, 0.45, and 3.5 on the top metals), and FILL_COUPLING_PLACES
# the fill beside, above or below the wires.
.PHONY: fill-coupling check-fill-coupling
FILL_COUPLING_SPEF_DIR ?= $(BUILD_DIR)/signoff/cic/parasitics
FILL_COUPLING_STAGES ?= 1.0,0.5,0.45,3.5
FILL_COUPLING_PLACES ?= beside,above,below
FILL_COUPLING_DIR ?= $(BUILD_DIR)/fill_coupling
FILL_COUPLING_JOBS ?= 2

fill-coupling:
	python3 scripts/fill_coupling.py --gds $(FINAL_GDS) --def $(FINAL_DIR)/$(TOP).def --netlist $(FINAL_NETLIST) \
	  --tech-lef $(TECH_LEF) --spef-dir $(FILL_COUPLING_SPEF_DIR) \
	  --stack $(KLAYOUT_PATH)/tech/d25/sg13g2_beol.lyd25 --itf $(PDK_ROOT)/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf \
	  --timing-script flow/fill_coupling_timing.tcl --sdc-dir $(SDC_DIR) --modes $(subst $(space),$(comma),$(MODES)) \
	  --stages $(FILL_COUPLING_STAGES) --places $(FILL_COUPLING_PLACES) --jobs $(FILL_COUPLING_JOBS) --out $(FILL_COUPLING_DIR) \
	  $(FILL_COUPLING_FLAGS)

# The final DEF extracted again with the GDS's metal fill as grounded wires,
# and once without it, and every mode timed at slow and fast with the first.
# check-fill-coupling, which make signoff runs, fails when any endpoint's slack
# falls below zero with the fill.
FILL_EXTRACT_DIR = $(BUILD_DIR)/fill_extract

$(FILL_EXTRACT_DIR)/fill_boxes.txt: $(FINAL_GDS) scripts/fill_boxes.py
	@mkdir -p $(@D)
	python3 scripts/fill_boxes.py --gds $(FINAL_GDS) --top $(TOP) --out $@

$(FILL_EXTRACT_DIR)/filled.spef: $(FILL_EXTRACT_DIR)/fill_boxes.txt $(FINAL_DIR)/$(TOP).def flow/fill_extract.tcl $(FILL_EXTRACT_TOOL_FILES)
	$(call run_fill_extract,$(FILL_EXTRACT_DIR)/fill_boxes.txt,$@)

$(FILL_EXTRACT_DIR)/plain.spef: $(FINAL_DIR)/$(TOP).def flow/fill_extract.tcl $(FILL_EXTRACT_TOOL_FILES)
	$(call run_fill_extract,,$@)

check-fill-coupling: $(FILL_EXTRACT_DIR)/filled.spef $(FILL_EXTRACT_DIR)/plain.spef
	python3 scripts/fill_coupling.py --gds $(FINAL_GDS) --def $(FINAL_DIR)/$(TOP).def --netlist $(FINAL_NETLIST) \
	  --tech-lef $(TECH_LEF) --spef-dir $(FILL_COUPLING_SPEF_DIR) \
	  --stack $(KLAYOUT_PATH)/tech/d25/sg13g2_beol.lyd25 --itf $(PDK_ROOT)/ihp-sg13g2/libs.tech/parasitics/itf/sg13g2_typ.itf \
	  --timing-script flow/fill_coupling_timing.tcl --sdc-dir $(SDC_DIR) --modes $(subst $(space),$(comma),$(MODES)) \
	  --extracted $(FILL_EXTRACT_DIR)/filled.spef --extracted-plain $(FILL_EXTRACT_DIR)/plain.spef \
	  --jobs $(FILL_COUPLING_JOBS) --out $(FILL_EXTRACT_DIR)/timing --check

# Every stage to the GDS, the whole sign-off, and the project's own checks of the
# routed chip. The checks run even when sign-off fails, so that one run lists
# every miss.
signoff: $(FINAL_GDS)
	signoff run signoff/cic.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) --out $(BUILD_DIR)/signoff/cic; status=$$?; \
	  $(MAKE) netlist-sims; sims=$$?; \
	  $(MAKE) -k check-routing-layers check-scan-routed check-utilization check-hold-buffers check-clocks check-pad-supply \
	    check-macro-power check-fill-coupling POWER_DIR=$(BUILD_DIR)/signoff/cic FILL_COUPLING_JOBS=4; checks=$$?; \
	  test $$status -eq 0 -a $$sims -eq 0 -a $$checks -eq 0

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/scan $(BUILD_DIR)/power \
	  $(BUILD_DIR)/place $(BUILD_DIR)/stitch $(BUILD_DIR)/cts $(BUILD_DIR)/route $(FINAL_DIR) $(EQUIVALENCE_DIR) $(BUILD_DIR)/signoff/early
