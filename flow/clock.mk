# Clock tree reports of the routed layout

FLOW_DIR ?= $(BUILD)/flow
CLOCK_REPORT_DIR ?= $(FLOW_DIR)/reports
CLOCK_LOG_DIR ?= $(FLOW_DIR)/logs
CLOCK_TYPICAL_SPEF ?= $(FLOW_DIR)/final_typical.spef
CLOCK_MODES := func shift
CLOCK_CORNERS := slow typical fast
CLOCK_REPORTS := $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_REPORT_DIR)/clock_$(mode)_$(corner).rpt))
CLOCK_INPUTS := flow/clock_report.tcl flow/settings/design.tcl flow/settings/corners.tcl flow/settings/finish.tcl \
  $(call level_settings,design corners finish cts) \
  $(wildcard constraints/*.sdc) $(FLOW_DIR)/final.odb $(FLOW_VIEWS)
CLOCK_TCLSH ?= tclsh
CLOCK_TIMEOUT ?= 1200

# An empty limit takes clock_skew_limit from the tree settings.
CLOCK_SKEW_LIMIT ?=

# The sessions are short and run beside the layout runs, on cores of their own.
CLOCK_CPUS ?= 4-6
CLOCK_THREADS ?= 3
$(CLOCK_REPORTS) $(CLOCK_TYPICAL_SPEF): PNR_CPUS = $(CLOCK_CPUS)
$(CLOCK_REPORTS) $(CLOCK_TYPICAL_SPEF): PNR_THREADS = $(CLOCK_THREADS)

.PHONY: flow-clock-report flow-clock-report-selftest

# A failure passes only where signoff/pending lists it as clock-tree/WHERE/WHAT (with
# LEVEL/ in front at a level other than the five-lane one), and a listed row that no
# longer fails is a failure too.
CLOCK_PENDING ?= signoff/pending

flow-clock-report: $(CLOCK_REPORTS)
	@rm -f $(CLOCK_REPORT_DIR)/clock_summary.rpt
	@$(CLOCK_TCLSH) flow/clock_summary.tcl -reports $(CLOCK_REPORT_DIR) -summary $(CLOCK_REPORT_DIR)/clock_summary.rpt \
	  -modes "$(CLOCK_MODES)" -corners "$(CLOCK_CORNERS)" $(if $(CLOCK_SKEW_LIMIT),-skew_limit $(CLOCK_SKEW_LIMIT)); \
	  status=$$?; failures=$$(grep -c "^FAIL " $(CLOCK_REPORT_DIR)/clock_summary.rpt); \
	  if [ $$status -gt 1 ] || { [ $$status -eq 1 ] && [ $$failures -eq 0 ]; } || { [ $$status -eq 0 ] && [ $$failures -ne 0 ]; }; then \
	    echo "clock summary: exit $$status with $$failures failure lines"; exit 1; fi; \
	  python3 scripts/own_pending.py --summary $(CLOCK_REPORT_DIR)/clock_summary.rpt --pending $(CLOCK_PENDING) --prefix $(OWN_PENDING_PREFIX)clock-tree

# One session loads one mode at one corner. $(1) mode, $(2) corner, $(3) parasitics,
# $(4) 1 to extract them first.
define clock_session
	@test -n "$(PNR_RUN)" || { echo "clock report: PNR_RUN is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(CLOCK_REPORT_DIR) $(CLOCK_LOG_DIR)
	@rm -f $@
	@echo "clock report: $(1) at $(2) running, log in $(CLOCK_LOG_DIR)/clock_$(1)_$(2).log"
	@env FLOW_DIR=$(FLOW_DIR) CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SPEF=$(3) CLOCK_EXTRACT=$(4) \
	  CLOCK_REPORT=$(CLOCK_REPORT_DIR)/clock_$(1)_$(2).rpt \
	  /usr/bin/time -f "clock report: $(1) at $(2) took %e s, peak memory %M kB" -o $(CLOCK_LOG_DIR)/clock_$(1)_$(2).time \
	  timeout $(CLOCK_TIMEOUT) $(PNR_RUN) flow/clock_report.tcl > $(CLOCK_LOG_DIR)/clock_$(1)_$(2).log 2>&1 \
	  || { tail -n 20 $(CLOCK_LOG_DIR)/clock_$(1)_$(2).log; rm -f $(CLOCK_REPORT_DIR)/clock_$(1)_$(2).rpt; \
	       echo "clock report: $(1) at $(2) failed"; exit 1; }
	@cat $(CLOCK_LOG_DIR)/clock_$(1)_$(2).time
endef

$(CLOCK_REPORT_DIR)/clock_%_slow.rpt: $(CLOCK_INPUTS) $(FLOW_DIR)/final_slow.spef
	$(call clock_session,$*,slow,$(FLOW_DIR)/final_slow.spef,0)

$(CLOCK_REPORT_DIR)/clock_%_fast.rpt: $(CLOCK_INPUTS) $(FLOW_DIR)/final_fast.spef
	$(call clock_session,$*,fast,$(FLOW_DIR)/final_fast.spef,0)

# The flow extracts the slow and fast corners only. The functional session at the
# typical corner extracts with the nominal rules for both modes.
$(CLOCK_REPORT_DIR)/clock_func_typical.rpt $(CLOCK_TYPICAL_SPEF) &: $(CLOCK_INPUTS)
	@rm -f $(CLOCK_TYPICAL_SPEF)
	$(call clock_session,func,typical,$(CLOCK_TYPICAL_SPEF),1)

$(CLOCK_REPORT_DIR)/clock_shift_typical.rpt: $(CLOCK_INPUTS) $(CLOCK_TYPICAL_SPEF)
	$(call clock_session,shift,typical,$(CLOCK_TYPICAL_SPEF),0)

# bad case
# The committed reports break each check once and leave out one report. The summary
# must fail on exactly these and on nothing else.
CLOCK_BAD_CASE := tests/cases/bad_clock
# Each entry is the place and the start of the reason of one failure line.
CLOCK_BAD_CHECKS := func slow clk: register skew|func slow pclk: 3 sinks have no arrival|func typical: unparsed line in insertion|func typical clk: memory|func fast pclk: no sinks|func fast pclk: clock is not propagated|shift slow clk: transition limit broken|shift typical: section transition is missing|shift typical clk: no transition row|shift fast: no report
CLOCK_BAD_CHECKS := $(CLOCK_BAD_CHECKS)|func typical clk: 2 registers not reached|func slow clk: clock tree inverts at|func slow: no clock at 1 of 3 SRAM clock pins|func typical clk: clock sense unknown at|func fast: section sram_clocks is missing|func fast clk: no SRAM clock row|func fast pclk: no SRAM clock row|func fast pclk: no sense row|shift slow clk: SRAM clock spread|shift typical: no SRAM clock pins in Liberty|shift typical clk: 0 SRAM clock pins of Liberty take the clock

# bad layout
# One session loads the routed layout with an inverter in place of the leaf buffer of
# an SRAM clock pin and with another SRAM clock pin left open. The summary must fail on
# both, whatever else the faults break.
CLOCK_BAD_EDIT := tests/cases/bad_clock_tree/edit.tcl
CLOCK_BAD_TREE_DIR := $(CLOCK_LOG_DIR)/bad_tree
CLOCK_BAD_TREE_CHECKS := func fast clk: clock tree inverts at 1 sinks|func fast: no clock at 1 of

flow-clock-report-selftest: PNR_CPUS = $(CLOCK_CPUS)
flow-clock-report-selftest: PNR_THREADS = $(CLOCK_THREADS)

flow-clock-report-selftest:
	@mkdir -p $(CLOCK_LOG_DIR)
	@$(CLOCK_TCLSH) flow/clock_summary.tcl -reports $(CLOCK_BAD_CASE) -summary $(CLOCK_LOG_DIR)/clock_selftest_summary.rpt \
	  -modes "$(CLOCK_MODES)" -corners "$(CLOCK_CORNERS)" > $(CLOCK_LOG_DIR)/clock_selftest.log 2>&1; status=$$?; \
	  cat $(CLOCK_LOG_DIR)/clock_selftest.log; \
	  if [ $$status -ne 1 ]; then echo "clock summary: bad case gave exit code $$status, expected 1"; exit 1; fi; \
	  checks="$(CLOCK_BAD_CHECKS)"; expected=0; IFS="|"; set -f; for check in $$checks; do \
	    where=$${check%%: *}; reason=$${check#*: }; expected=$$((expected + 1)); \
	    grep -q "^FAIL $$where: $$reason" $(CLOCK_LOG_DIR)/clock_selftest_summary.rpt \
	    || { echo "clock summary: bad case passed '$$check'"; exit 1; }; \
	  done; found=$$(grep -c "^FAIL " $(CLOCK_LOG_DIR)/clock_selftest_summary.rpt); \
	  if [ $$found -ne $$expected ]; then echo "clock summary: bad case gave $$found failures, expected $$expected"; exit 1; fi; \
	  echo "clock summary: bad case failed as it must, on all $$expected checks"; \
	  if python3 scripts/own_pending.py --summary $(CLOCK_LOG_DIR)/clock_selftest_summary.rpt --pending $(CLOCK_PENDING) \
	    --prefix clock-tree > $(CLOCK_LOG_DIR)/clock_selftest_pending.log 2>&1; then \
	    cat $(CLOCK_LOG_DIR)/clock_selftest_pending.log; echo "clock summary: the bad case's failures passed as listed"; exit 1; fi; \
	  echo "clock summary: the bad case's failures are not listed in $(CLOCK_PENDING), as they must not be"
	@for file in $(FLOW_DIR)/final.odb $(FLOW_DIR)/final_fast.spef; do \
	  test -s $$file || { echo "clock report: no $$file for the bad layout"; exit 1; }; done
	@mkdir -p $(CLOCK_BAD_TREE_DIR)
	@echo "clock report: bad layout at func fast running, log in $(CLOCK_BAD_TREE_DIR)/clock_func_fast.log"
	@env FLOW_DIR=$(FLOW_DIR) CLOCK_MODE=func CLOCK_CORNER=fast CLOCK_SPEF=$(FLOW_DIR)/final_fast.spef CLOCK_EXTRACT=0 \
	  CLOCK_REPORT=$(CLOCK_BAD_TREE_DIR)/clock_func_fast.rpt CLOCK_EDIT=$(CLOCK_BAD_EDIT) \
	  timeout $(CLOCK_TIMEOUT) $(PNR_RUN) flow/clock_report.tcl > $(CLOCK_BAD_TREE_DIR)/clock_func_fast.log 2>&1 \
	  || { tail -n 20 $(CLOCK_BAD_TREE_DIR)/clock_func_fast.log; echo "clock report: the bad layout gave no report"; exit 1; }
	@grep "^bad clock tree:" $(CLOCK_BAD_TREE_DIR)/clock_func_fast.log
	@$(CLOCK_TCLSH) flow/clock_summary.tcl -reports $(CLOCK_BAD_TREE_DIR) -summary $(CLOCK_BAD_TREE_DIR)/clock_summary.rpt \
	  -modes func -corners fast > $(CLOCK_BAD_TREE_DIR)/summary.log 2>&1; status=$$?; grep "FAIL" $(CLOCK_BAD_TREE_DIR)/summary.log; \
	  if [ $$status -ne 1 ]; then echo "clock summary: bad layout gave exit code $$status, expected 1"; exit 1; fi; \
	  checks="$(CLOCK_BAD_TREE_CHECKS)"; IFS="|"; set -f; for check in $$checks; do \
	    grep -q "^FAIL $$check" $(CLOCK_BAD_TREE_DIR)/clock_summary.rpt \
	    || { echo "clock summary: bad layout passed '$$check'"; exit 1; }; \
	  done; echo "clock summary: bad layout failed as it must, on the inverter and the open SRAM clock pin"
