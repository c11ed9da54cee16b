# Equivalence of the routed netlist

FINAL_NETLIST ?= build/flow/final.v
EQCHECK_FINAL_DIR ?= build/ci/equivalence_final
EQCHECK_FINAL_SELFTEST_DIR ?= build/ci/equivalence_final_selftest

# Three threads on three cores, apart from synthesis and the layout stages
EQCHECK_FINAL_THREADS ?= 3
EQCHECK_FINAL_CPUS ?= 4-6
EQCHECK_FINAL_RUN = env SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) EQCHECK_THREADS=$(EQCHECK_FINAL_THREADS) \
	taskset -c $(EQCHECK_FINAL_CPUS) tools/equivalence.sh --routed

.PHONY: equivalence-final equivalence-final-selftest

# The routed netlist is taken as it is. A missing one fails rather than
# starting the layout flow from here.
equivalence-final:
	@test -s $(FINAL_NETLIST) || { echo "equivalence-final: FAIL (no routed netlist $(FINAL_NETLIST))"; exit 1; }
	@mkdir -p $(EQCHECK_FINAL_DIR)
	@/usr/bin/time -f "equivalence-final: took %e s, peak memory %M kB" -o $(EQCHECK_FINAL_DIR)/run.time \
	  $(EQCHECK_FINAL_RUN) $(FINAL_NETLIST) $(EQCHECK_FINAL_DIR); status=$$?; \
	  cat $(EQCHECK_FINAL_DIR)/run.time; exit $$status

# One NAND on a functional path turned into an AND. The check must end in
# exit 1 and name that cell, since a time-out or a refused input proves nothing.
equivalence-final-selftest:
	@test -s $(FINAL_NETLIST) || { echo "equivalence-final-selftest: FAIL (no routed netlist $(FINAL_NETLIST))"; exit 1; }
	@mkdir -p $(EQCHECK_FINAL_SELFTEST_DIR)
	@$(PYTHON) scripts/netlist_mutant.py $(FINAL_NETLIST) $(EQCHECK_FINAL_SELFTEST_DIR)/mutant.v \
	  > $(EQCHECK_FINAL_SELFTEST_DIR)/mutant.log 2>&1; status=$$?; cat $(EQCHECK_FINAL_SELFTEST_DIR)/mutant.log; \
	  [ $$status -eq 0 ] || { echo "equivalence-final-selftest: FAIL (no mutant)"; exit 1; }
	@rm -rf $(EQCHECK_FINAL_SELFTEST_DIR)/check
	@instance=$$(sed -n 's/^netlist_mutant: \(.*\) changed from .*/\1/p' $(EQCHECK_FINAL_SELFTEST_DIR)/mutant.log); \
	  /usr/bin/time -f "equivalence-final-selftest: took %e s, peak memory %M kB" -o $(EQCHECK_FINAL_SELFTEST_DIR)/run.time \
	  $(EQCHECK_FINAL_RUN) $(EQCHECK_FINAL_SELFTEST_DIR)/mutant.v $(EQCHECK_FINAL_SELFTEST_DIR)/check; status=$$?; \
	  cat $(EQCHECK_FINAL_SELFTEST_DIR)/run.time; \
	  log=$(EQCHECK_FINAL_SELFTEST_DIR)/check/eqcheck.log; \
	  if [ $$status -eq 1 ] && grep -q "Verdict: NOT-EQUIVALENT" $$log && grep -qF "suspect: $$instance " $$log; then \
	    echo "equivalence-final-selftest: PASS (the check failed on $$instance, as it must)"; \
	  else \
	    echo "equivalence-final-selftest: FAIL (exit $$status, expected 1 with $$instance as suspect)"; exit 1; \
	  fi
