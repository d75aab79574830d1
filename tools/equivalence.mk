# The equivalence of the stitched netlist with the RTL, in two proofs:
#   rtl       the reference written from the RTL against the synthesized netlist,
#             guided by the synthesis stages (tools/eqcheck.yaml);
#   netlists  the synthesized netlist against the stitched one, both of cells
#             (tools/eqcheck_netlists.yaml).
# Both are of mode replace, so each power-up of the candidate acts as one of
# the golden; the two together give that claim for the stitched netlist
# against the RTL. Placement repair restructures logic, which leaves the
# synthesis stages no guide from the RTL to the placed netlist: that direct
# proof stopped without an answer (runs/equivalence_two_steps.rst).
#
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below. It reads pad cells
# as boxes, which would stop the held scan enable at its pad, so the pads come
# as models, also into the copied stages that guide it.
EQUIVALENCE_TOOL_FILES = tools/eqcheck.yaml tools/eqcheck_netlists.yaml tools/pad_models.v tools/equivalence.mk
EQUIVALENCE_CLOCKS = clk_i, spi_sclk_i, tck_i
EQUIVALENCE_CONSTANTS = scan_en_i: 0, test_mode_i: 0
EQUIVALENCE_WALL = 600
EQUIVALENCE_LIBS = $(foreach lib,$(SLOW_LIBS),$(if $(findstring /sg13g2_io/,$(lib)),,$(lib)))
.PHONY: eqcheck
eqcheck: equivalence

# job_file TEMPLATE JOB GOLDEN_X
define equivalence_job
	sed -e 's|@TOP@|$(TOP)|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(EQUIVALENCE_LIBS)))|' \
	  -e 's|@CLOCKS@|$(EQUIVALENCE_CLOCKS)|' -e 's|@CONSTANTS@|$(EQUIVALENCE_CONSTANTS)|' -e "s|@GOLDEN_X@|$(3)|" \
	  -e 's|@WALL@|$(EQUIVALENCE_WALL)|' -e 's|@THREADS@|$(THREADS)|' $(1) > $(EQUIVALENCE_DIR)/$(2)
endef

define run_equivalence
	@rm -rf $(EQUIVALENCE_DIR)/in $(EQUIVALENCE_DIR)/pass
	@mkdir -p $(EQUIVALENCE_DIR)/in
	@echo "equivalence: $(EQUIVALENCE_DIR)/rtl.log, $(EQUIVALENCE_DIR)/netlists.log"
	@gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --findings $(EQUIVALENCE_DIR)/in/findings.txt \
	  -o $(EQUIVALENCE_DIR)/in/ref.v $(RTL_FILES) > $(EQUIVALENCE_DIR)/ref.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/ref.log; exit 1; }
	@cp $(NETLIST) $(EQUIVALENCE_DIR)/in/synth.v
	@cp $(STITCH_NETLIST) $(EQUIVALENCE_DIR)/in/net.v
	@cp tools/pad_models.v $(EQUIVALENCE_DIR)/in/
	@cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/in/stages
	@for stage in $(EQUIVALENCE_DIR)/in/stages/*.v; do cat tools/pad_models.v >> $$stage; done
	@if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIVALENCE_DIR)/in/findings.txt; then \
	  $(call equivalence_job,tools/eqcheck.yaml,rtl.yaml,dont_care); else \
	  $(call equivalence_job,tools/eqcheck.yaml,rtl.yaml,free); fi
	@$(call equivalence_job,tools/eqcheck_netlists.yaml,netlists.yaml,free)
	@cd $$(realpath $(EQUIVALENCE_DIR)) && for job in rtl netlists; do \
	  eqcheck --config $$job.yaml > $$job.log 2>&1; status=$$?; \
	  echo "$$job: $$(grep -o 'Verdict: .*' $$job.log | tail -1 | cut -c1-400)"; \
	  test $$status -eq 0 || { echo "$$job: exit $$status"; exit 1; }; \
	done; touch pass
endef
