# Power breakdown and bank load counts

POWER_DIR ?= $(BUILD)/power_breakdown
POWER_RUN_DIR ?= $(SIGNOFF_OUT)
BANK_LOADS_SIM ?= $(SIM)
BANK_LOADS_CPUS ?= 13-14
BANK_LOADS_THREADS ?= 2
BANK_LOADS_DIR = $(POWER_DIR)/loads_$(BANK_LOADS_SIM)
POWER_BREAKDOWN = taskset -c $(BANK_LOADS_CPUS) $(PYTHON) scripts/power_breakdown.py
POWER_SELFTEST_DIR := $(POWER_DIR)/selftest
POWER_CASES := tests/cases/bad_power

.PHONY: power-rtl bank-loads power-breakdown power-breakdown-selftest

# Copy the RTL of POWER_COMMIT file by file from git, whatever rtl/ holds now.
# The breakdown fails unless it equals the RTL that the sign-off run hashed.
POWER_COMMIT ?= HEAD
POWER_RTL ?= $(POWER_DIR)/rtl

power-rtl:
	@rm -rf $(POWER_RTL) && mkdir -p $(POWER_RTL)
	@for file in $$(git ls-tree --name-only $(POWER_COMMIT) rtl/); do \
	  git show $(POWER_COMMIT):$$file > $(POWER_RTL)/$$(basename $$file) || exit 1; done
	@echo "power-rtl: $$(ls $(POWER_RTL) | wc -l) files of $$(git log -1 --format='%h %s' $(POWER_COMMIT)) in $(POWER_RTL)"

bank-loads: power-rtl
	env SIM=$(BANK_LOADS_SIM) BANK_LOADS_CPUS=$(BANK_LOADS_CPUS) BANK_LOADS_THREADS=$(BANK_LOADS_THREADS) \
	  tools/bank_loads.sh $(BANK_LOADS_DIR) $(POWER_RTL)

power-breakdown: bank-loads
	$(POWER_BREAKDOWN) $(POWER_RUN_DIR) --loads $(BANK_LOADS_DIR)/loads.txt --out $(POWER_DIR)/report \
	  > $(POWER_DIR)/breakdown.log
	@tail -n 1 $(POWER_DIR)/breakdown.log

# The good cases must pass; each bad one must fail with its own message.
POWER_TRUNCATED_ROW_FAILURE := instances.tsv line 6: 4 fields, expected 6
POWER_MISSING_FIGURE_FAILURE := report.json: the figure clock_power_mw is missing or not a number
POWER_MISSING_TABLE_FAILURE := power/instances.tsv is missing
POWER_MISSING_BANK_FAILURE := the monitor has no entry for 1 of the banks of at least 16 flops: g_lane\[0\].u_lane.u_plane_fifo.g_entry\[1\] (16 flops)
POWER_OTHER_RTL_FAILURE := the monitor's sources differ from the sign-off run's in rtl/lane_fifo.sv
POWER_CASE_LOADS = --loads $(POWER_CASES)/$(1)/loads/loads.txt

define power_bad_case
	@if $(POWER_BREAKDOWN) $(POWER_CASES)/$(1) --no-netlist $(3) --out $(POWER_SELFTEST_DIR)/$(1) > $(POWER_SELFTEST_DIR)/$(1).log 2>&1; then \
	  echo "power-breakdown-selftest: FAILED, $(1) passed"; exit 1; fi
	@grep -q "^power-breakdown: FAILED: .*$(2)" $(POWER_SELFTEST_DIR)/$(1).log \
	  || { cat $(POWER_SELFTEST_DIR)/$(1).log; echo "power-breakdown-selftest: FAILED, $(1) failed with another message"; exit 1; }
	@echo "power-breakdown-selftest: $(1) fails as it must: $$(cat $(POWER_SELFTEST_DIR)/$(1).log)"
endef

power-breakdown-selftest:
	@rm -rf $(POWER_SELFTEST_DIR) && mkdir -p $(POWER_SELFTEST_DIR)
	@$(POWER_BREAKDOWN) $(POWER_CASES)/good --no-netlist --out $(POWER_SELFTEST_DIR)/good > $(POWER_SELFTEST_DIR)/good.log 2>&1 \
	  || { cat $(POWER_SELFTEST_DIR)/good.log; echo "power-breakdown-selftest: FAILED, the good case failed"; exit 1; }
	@grep -q "= 6.000000000 mW each" $(POWER_SELFTEST_DIR)/good.log \
	  || { echo "power-breakdown-selftest: FAILED, the good case does not find its 6 mW macro"; exit 1; }
	@echo "power-breakdown-selftest: good passes"
	@$(POWER_BREAKDOWN) $(POWER_CASES)/gated_banks --no-netlist $(call POWER_CASE_LOADS,gated_banks) \
	  --out $(POWER_SELFTEST_DIR)/gated_banks > $(POWER_SELFTEST_DIR)/gated_banks.log 2>&1 \
	  || { cat $(POWER_SELFTEST_DIR)/gated_banks.log; echo "power-breakdown-selftest: FAILED, the gated_banks case failed"; exit 1; }
	@grep -q "^g_lane\[0\].u_lane.u_plane_fifo.g_entry\[1\] *clk *16 .* gated *4 *4.00% *gated$$" $(POWER_SELFTEST_DIR)/gated_banks.log \
	  || { echo "power-breakdown-selftest: FAILED, the gated_banks case does not give entry 1 its 4.00% load share"; exit 1; }
	@echo "power-breakdown-selftest: gated_banks passes with its load shares"
	$(call power_bad_case,truncated_row,$(POWER_TRUNCATED_ROW_FAILURE))
	$(call power_bad_case,missing_figure,$(POWER_MISSING_FIGURE_FAILURE))
	$(call power_bad_case,missing_table,$(POWER_MISSING_TABLE_FAILURE))
	$(call power_bad_case,missing_bank,$(POWER_MISSING_BANK_FAILURE),$(call POWER_CASE_LOADS,missing_bank))
	$(call power_bad_case,other_rtl,$(POWER_OTHER_RTL_FAILURE),$(call POWER_CASE_LOADS,other_rtl))
	@echo "power-breakdown-selftest: passed"
