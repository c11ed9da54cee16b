# Scan shift check of the routed netlist

SCAN_NETLIST ?= $(FLOW_DIR)/final.v
SCAN_DIR ?= $(BUILD)/scan
SCAN_CPUS ?= 0-3
SCAN_PYTHON ?= python3
# chain count of the flow settings, with the level's own file read last
SCAN_SETTINGS := flow/settings/scan.tcl $(if $(FLOW_LEVEL),$(wildcard flow/settings/$(FLOW_LEVEL)/scan.tcl))
SCAN_CHAINS := $(lastword $(shell sed -n 's/^set scan_chains \([0-9][0-9]*\).*/\1/p' $(SCAN_SETTINGS)))
SCAN_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v $(wildcard tb/models/*.sv)
SCAN_SHIFT_RUN ?= env SIM=$(SIM) SIM_THREADS=$(SIM_THREADS) tools/scan_shift.sh
SCAN_TRACE = taskset -c $(SCAN_CPUS) $(SCAN_PYTHON) scripts/scan_chains.py --models $(SCAN_MODELS) --chains $(SCAN_CHAINS)

.PHONY: scan-shift scan-shift-selftest

# Traces the chains of netlist $(1) into folder $(2), then shifts through them in the simulator.
scan_check = mkdir -p $(2) && { test -n "$(SCAN_CHAINS)" || { echo "scan shift: FAIL, no chain count in $(SCAN_SETTINGS)"; false; }; } \
	&& { $(SCAN_TRACE) $(1) --out $(2) | tee $(2)/chains.log; [ $${PIPESTATUS[0]} -eq 0 ] \
	     || { echo "scan shift: FAIL, the chains of $(1) do not trace"; false; }; } \
	&& taskset -c $(SCAN_CPUS) $(SCAN_SHIFT_RUN) $(1) $(2) $(2)/sim

scan-shift: $(SCAN_NETLIST)
	@$(call scan_check,$(SCAN_NETLIST),$(SCAN_DIR))

# Each bad copy must fail on its own chain and on no other. An open scan input
# or scan enable stops the trace. A flop held in reset traces cleanly, so only
# the simulation can catch it.
SCAN_BAD_CASES := open-scd:5 open-sce:7 stuck-reset:2
SCAN_SELFTEST_DIR := $(SCAN_DIR)/selftest

scan-shift-selftest: $(SCAN_NETLIST)
	@mkdir -p $(SCAN_SELFTEST_DIR)
	@$(SCAN_TRACE) $(SCAN_NETLIST) --out $(SCAN_SELFTEST_DIR)/good > $(SCAN_SELFTEST_DIR)/good.log 2>&1 \
	  || { cat $(SCAN_SELFTEST_DIR)/good.log; echo "scan shift selftest: FAIL, good netlist does not trace"; exit 1; }
	@for case in $(SCAN_BAD_CASES); do \
	  fault=$${case%%:*}; chain=$${case##*:}; folder=$(SCAN_SELFTEST_DIR)/$$fault; \
	  $(SCAN_PYTHON) scripts/scan_break.py $(SCAN_NETLIST) --chains $(SCAN_SELFTEST_DIR)/good/chains.txt \
	    --chain $$chain --fault $$fault --out $$folder/broken.v || exit 1; \
	  echo "scan shift selftest: $$fault on chain $$chain, log in $$folder/check.log"; \
	  ( $(call scan_check,$$folder/broken.v,$$folder) ) > $$folder/check.log 2>&1; \
	  status=$$?; \
	  named=$$(grep -c "^chain $$chain: FAIL\|^scan_shift: chain $$chain FAIL" $$folder/check.log); \
	  others=$$(grep "^chain [0-9]*: FAIL\|^scan_shift: chain [0-9]* FAIL" $$folder/check.log | grep -vc "chain $$chain[: ]"); \
	  if [ $$status -ne 0 ] && [ $$named -ge 1 ] && [ $$others -eq 0 ]; then \
	    grep "chain $$chain[: ].*FAIL" $$folder/check.log | head -n 2; \
	    echo "scan shift selftest: $$fault fails on chain $$chain as it must"; \
	  else \
	    tail -n 20 $$folder/check.log; \
	    echo "scan shift selftest: FAIL, $$fault gave exit $$status, chain $$chain named $$named times, other chains $$others times"; \
	    exit 1; \
	  fi; \
	done
	@echo "scan shift selftest: PASS"
