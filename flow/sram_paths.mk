# SRAM paths of the routed layout

SRAM_PATHS_DIR ?= $(FLOW_DIR)/reports
SRAM_PATHS_LOG_DIR ?= $(FLOW_DIR)/logs
SRAM_PATHS_MODES := func shift
SRAM_PATHS_CORNERS := slow fast
SRAM_PATHS_REPORTS := $(foreach mode,$(SRAM_PATHS_MODES),$(foreach corner,$(SRAM_PATHS_CORNERS),$(SRAM_PATHS_DIR)/sram_paths_$(mode)_$(corner).rpt))
SRAM_PATHS_INPUTS := flow/sram_paths.tcl flow/settings/design.tcl flow/settings/corners.tcl $(call level_settings,design corners) \
  $(wildcard constraints/*.sdc) $(FLOW_DIR)/final.odb $(FLOW_VIEWS)
SRAM_PATHS_TCLSH ?= tclsh
SRAM_PATHS_TIMEOUT ?= 1200

# The sessions are short and run beside the layout runs, on cores of their own.
SRAM_PATHS_CPUS ?= 4-6
SRAM_PATHS_THREADS ?= 3
$(SRAM_PATHS_REPORTS): PNR_CPUS = $(SRAM_PATHS_CPUS)
$(SRAM_PATHS_REPORTS): PNR_THREADS = $(SRAM_PATHS_THREADS)

.PHONY: flow-sram-paths flow-sram-paths-selftest

flow-sram-paths: $(SRAM_PATHS_REPORTS)
	@$(SRAM_PATHS_TCLSH) flow/sram_paths_summary.tcl -reports $(SRAM_PATHS_DIR) -summary $(SRAM_PATHS_DIR)/sram_paths_summary.rpt \
	  -modes "$(SRAM_PATHS_MODES)" -corners "$(SRAM_PATHS_CORNERS)"

# One session loads one mode at one corner. $(1) mode, $(2) corner.
define sram_paths_session
	@test -n "$(PNR_RUN)" || { echo "sram paths: PNR_RUN is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(SRAM_PATHS_DIR) $(SRAM_PATHS_LOG_DIR)
	@rm -f $@
	@echo "sram paths: $(1) at $(2) running, log in $(SRAM_PATHS_LOG_DIR)/sram_paths_$(1)_$(2).log"
	@env FLOW_DIR=$(FLOW_DIR) SRAM_MODE=$(1) SRAM_CORNER=$(2) SRAM_SPEF=$(FLOW_DIR)/final_$(2).spef SRAM_REPORT=$@ \
	  /usr/bin/time -f "sram paths: $(1) at $(2) took %e s, peak memory %M kB" -o $(SRAM_PATHS_LOG_DIR)/sram_paths_$(1)_$(2).time \
	  timeout $(SRAM_PATHS_TIMEOUT) $(PNR_RUN) flow/sram_paths.tcl > $(SRAM_PATHS_LOG_DIR)/sram_paths_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(SRAM_PATHS_LOG_DIR)/sram_paths_$(1)_$(2).log; rm -f $@; echo "sram paths: $(1) at $(2) failed"; exit 1; }
	@cat $(SRAM_PATHS_LOG_DIR)/sram_paths_$(1)_$(2).time
endef

$(SRAM_PATHS_DIR)/sram_paths_%_slow.rpt: $(SRAM_PATHS_INPUTS) $(FLOW_DIR)/final_slow.spef
	$(call sram_paths_session,$*,slow)

$(SRAM_PATHS_DIR)/sram_paths_%_fast.rpt: $(SRAM_PATHS_INPUTS) $(FLOW_DIR)/final_fast.spef
	$(call sram_paths_session,$*,fast)

# bad case
# The committed reports lose the end mark, the paths section, a row, a path, a derate
# and a line's figures, carry a negative slack and leave out one report. The summary must
# fail on exactly these and on nothing else.
SRAM_PATHS_BAD_CASE := tests/cases/bad_sram_paths
SRAM_PATHS_BAD_CHECKS := func slow: section end is missing|func slow: no to_sram setup path|func slow: from_sram hold path has no SRAM time or derate|func fast: section paths is missing|shift slow: no to_sram hold row|shift slow: unparsed line in paths|shift slow: from_sram setup slack -0.120 ns|shift fast: no report

flow-sram-paths-selftest:
	@mkdir -p $(SRAM_PATHS_LOG_DIR)
	@$(SRAM_PATHS_TCLSH) flow/sram_paths_summary.tcl -reports $(SRAM_PATHS_BAD_CASE) -summary $(SRAM_PATHS_LOG_DIR)/sram_paths_selftest_summary.rpt \
	  -modes "$(SRAM_PATHS_MODES)" -corners "$(SRAM_PATHS_CORNERS)" > $(SRAM_PATHS_LOG_DIR)/sram_paths_selftest.log 2>&1; status=$$?; \
	  cat $(SRAM_PATHS_LOG_DIR)/sram_paths_selftest.log; \
	  if [ $$status -ne 1 ]; then echo "sram summary: bad case gave exit code $$status, expected 1"; exit 1; fi; \
	  checks="$(SRAM_PATHS_BAD_CHECKS)"; expected=0; IFS="|"; set -f; for check in $$checks; do \
	    expected=$$((expected + 1)); \
	    grep -q "^FAIL $$check" $(SRAM_PATHS_LOG_DIR)/sram_paths_selftest_summary.rpt \
	    || { echo "sram summary: bad case passed '$$check'"; exit 1; }; \
	  done; found=$$(grep -c "^FAIL " $(SRAM_PATHS_LOG_DIR)/sram_paths_selftest_summary.rpt); \
	  if [ $$found -ne $$expected ]; then echo "sram summary: bad case gave $$found failures, expected $$expected"; exit 1; fi; \
	  echo "sram summary: bad case failed as it must, on all $$expected checks"
