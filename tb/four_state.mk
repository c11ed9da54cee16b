# Four-state reset bench

FOUR_STATE_DIR := $(BUILD)/fourstate
FOUR_STATE_CPUS ?= 4-6
FOUR_STATE_THREADS ?= 3
FOUR_STATE_RUN = env SIM=$(SIM) SIM_THREADS=$(FOUR_STATE_THREADS) taskset -c $(FOUR_STATE_CPUS) tools/four_state.sh
FOUR_STATE_MUTANT := $(FOUR_STATE_DIR)/selftest/design

.PHONY: four-state four-state-netlist four-state-selftest

four-state:
	$(FOUR_STATE_RUN) $(FOUR_STATE_DIR)/rtl rtl

four-state-netlist: $(SYNTH_NETLIST)
	$(FOUR_STATE_RUN) $(FOUR_STATE_DIR)/netlist netlist $(SYNTH_NETLIST)

# A copy of the RTL whose m_axis_tvalid register has no reset value must fail
# the bench, and the failure must name that output.
four-state-selftest:
	@rm -rf $(FOUR_STATE_MUTANT) && mkdir -p $(FOUR_STATE_MUTANT)/rtl
	cp $(RTL_FILES) $(FOUR_STATE_MUTANT)/rtl/
	sed -i "/^      m_axis_tvalid <= 1'b0;$$/d" $(FOUR_STATE_MUTANT)/rtl/output_interface.sv
	@test "$$(diff rtl/output_interface.sv $(FOUR_STATE_MUTANT)/rtl/output_interface.sv | grep -c '^<')" -eq 1 \
	  || { echo "four-state-selftest: the reset of m_axis_tvalid was not removed exactly once"; exit 1; }
	@if $(FOUR_STATE_RUN) $(FOUR_STATE_DIR)/selftest rtl $(FOUR_STATE_MUTANT); then \
	  echo "four-state-selftest: FAILED, the bench passed a design whose m_axis_tvalid has no reset"; exit 1; fi
	@if grep -q "^FOUR-STATE FAIL: unknown control output at .*m_axis_tvalid = x" $(FOUR_STATE_DIR)/selftest/four_state.log; then \
	  echo "four-state-selftest: passed, the bench fails on m_axis_tvalid as it must"; \
	else echo "four-state-selftest: FAILED, the bench failed but did not name m_axis_tvalid"; exit 1; fi
