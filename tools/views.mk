# The router's sessions of the hand-off views and of their read-back. $(1) is
# the script in flow/, $(2) the log's name and $(3) the settings that the
# script reads from the environment.
VIEWS_TOOL_FILES = tools/views.mk
VIEWS_THREADS = 4

define run_view
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "view $(2): $(VIEWS_DIR)/logs/$(2).log"
	@$(3) laypnr -exit -no_splash -threads $(VIEWS_THREADS) -log $(VIEWS_DIR)/logs/$(2).log \
	  flow/$(1).tcl > /dev/null 2>&1 || { tail -25 $(VIEWS_DIR)/logs/$(2).log; exit 1; }
endef

# A read-back passes on exit 0 and a report without a FAIL line. One that runs
# past VIEWS_CHECK_WALL seconds is ended and fails.
VIEWS_CHECK_WALL = 600

define run_view_check
	@mkdir -p $(VIEWS_CHECK_DIR)
	@rm -f $(VIEWS_CHECK_DIR)/$(2).rpt
	@echo "read-back $(2): $(VIEWS_CHECK_DIR)/$(2).log"
	@$(3) CHECK_REPORT=$(VIEWS_CHECK_DIR)/$(2).rpt timeout $(VIEWS_CHECK_WALL) \
	  laypnr -exit -no_splash -threads $(VIEWS_THREADS) -log $(VIEWS_CHECK_DIR)/$(2).log \
	  flow/$(1).tcl > /dev/null 2>&1; status=$$?; \
	  test -f $(VIEWS_CHECK_DIR)/$(2).rpt && cat $(VIEWS_CHECK_DIR)/$(2).rpt || tail -5 $(VIEWS_CHECK_DIR)/$(2).log; \
	  test $$status -eq 0 -a -f $(VIEWS_CHECK_DIR)/$(2).rpt && ! grep -q '^FAIL' $(VIEWS_CHECK_DIR)/$(2).rpt
endef
