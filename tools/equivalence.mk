# Equivalence of the routed netlist

FINAL_NETLIST ?= $(FLOW_DIR)/final.v
EQCHECK_FINAL_DIR ?= $(CI_DIR)/equivalence_final
EQCHECK_FINAL_SELFTEST_DIR ?= $(CI_DIR)/equivalence_final_selftest

# Three threads on three cores, apart from synthesis and the layout stages
EQCHECK_FINAL_THREADS ?= 3
EQUIVALENCE_FINAL_CPUS ?= 4-6
EQCHECK_FINAL_CPUS ?= $(EQUIVALENCE_FINAL_CPUS)
EQCHECK_FINAL_RUN = env SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) EQCHECK_THREADS=$(EQCHECK_FINAL_THREADS) \
	taskset -c $(EQCHECK_FINAL_CPUS) tools/equivalence.sh --routed

# The checker drops cells with no connection and lets off cells with inputs only,
# and gives their counts alone. Only taps, fill, decap and diodes may be among them,
# and only buffers, inverters and the spare cells (spare_*) may have an open output. The scan
# outputs are off the copy but are read outside the block.
EQCHECK_DROPPED_RUN = $(PYTHON) tools/dropped_cells.py --removed-port scan_out

.PHONY: equivalence-final equivalence-final-selftest

# The routed netlist is taken as it is. A missing one fails rather than
# starting the layout flow from here.
equivalence-final:
	@test -s $(FINAL_NETLIST) || { echo "equivalence-final: FAIL (no routed netlist $(FINAL_NETLIST))"; exit 1; }
	@mkdir -p $(EQCHECK_FINAL_DIR)
	@/usr/bin/time -f "equivalence-final: took %e s, peak memory %M kB" -o $(EQCHECK_FINAL_DIR)/run.time \
	  $(EQCHECK_FINAL_RUN) $(FINAL_NETLIST) $(EQCHECK_FINAL_DIR); status=$$?; \
	  cat $(EQCHECK_FINAL_DIR)/run.time; exit $$status
	@$(EQCHECK_DROPPED_RUN) --dir $(EQCHECK_FINAL_DIR) > $(EQCHECK_FINAL_DIR)/dropped.log 2>&1; status=$$?; \
	  cat $(EQCHECK_FINAL_DIR)/dropped.log; exit $$status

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

EQCHECK_DROPPED_SELFTEST_DIR ?= $(CI_DIR)/equivalence_final_dropped

.PHONY: equivalence-final-dropped-selftest

# An extra NAND with an open output passes the checker unseen, so the check must name
# it. Copies of the good run's report and log must fail where one more cell is
# dropped, where the counts are gone from the report and where the verdict line is
# gone from the log. Each entry is the case and the start of its reason.
EQCHECK_DROPPED_BAD_CASES := extra: the checker dropped|counts:, no dropped and let-off counts|verdict:, 0 verdict lines

# The same NAND with a spare's name must pass, and with another name must fail, on the
# good run's report and log. The checker passes such a cell without a count, so its run
# is not repeated for these cases. Each entry is the instance name and the result.
EQCHECK_DROPPED_SPARE_CASES := spare_999_nand2_1:pass extra_nand_probe:fail

equivalence-final-dropped-selftest:
	@test -s $(FINAL_NETLIST) || { echo "equivalence-final-dropped-selftest: FAIL (no routed netlist $(FINAL_NETLIST))"; exit 1; }
	@test -s $(EQCHECK_FINAL_DIR)/report.json || { echo "equivalence-final-dropped-selftest: FAIL (no good run in $(EQCHECK_FINAL_DIR))"; exit 1; }
	@mkdir -p $(EQCHECK_DROPPED_SELFTEST_DIR)
	@$(EQCHECK_DROPPED_RUN) --dir $(EQCHECK_FINAL_DIR) > $(EQCHECK_DROPPED_SELFTEST_DIR)/good.log 2>&1 \
	  || { cat $(EQCHECK_DROPPED_SELFTEST_DIR)/good.log; echo "equivalence-final-dropped-selftest: FAIL (the good run does not pass)"; exit 1; }
	@echo "equivalence-final-dropped-selftest: the good run passes"

	@$(PYTHON) scripts/netlist_spare_cell.py $(FINAL_NETLIST) $(EQCHECK_DROPPED_SELFTEST_DIR)/spare.v \
	  > $(EQCHECK_DROPPED_SELFTEST_DIR)/spare.log 2>&1; status=$$?; cat $(EQCHECK_DROPPED_SELFTEST_DIR)/spare.log; \
	  [ $$status -eq 0 ] || { echo "equivalence-final-dropped-selftest: FAIL (no probe cell)"; exit 1; }
	@rm -rf $(EQCHECK_DROPPED_SELFTEST_DIR)/check
	@instance=$$(sed -n 's/^netlist_spare_cell: \(.*\) added, .*/\1/p' $(EQCHECK_DROPPED_SELFTEST_DIR)/spare.log); \
	  $(EQCHECK_FINAL_RUN) $(EQCHECK_DROPPED_SELFTEST_DIR)/spare.v $(EQCHECK_DROPPED_SELFTEST_DIR)/check \
	  || { echo "equivalence-final-dropped-selftest: FAIL (the checker did not pass the probe copy, so the case shows nothing)"; exit 1; }; \
	  $(EQCHECK_DROPPED_RUN) --dir $(EQCHECK_DROPPED_SELFTEST_DIR)/check > $(EQCHECK_DROPPED_SELFTEST_DIR)/spare_check.log 2>&1; status=$$?; \
	  grep "FAIL" $(EQCHECK_DROPPED_SELFTEST_DIR)/spare_check.log; \
	  if [ $$status -eq 1 ] && grep -q "^dropped cells: FAIL $$instance " $(EQCHECK_DROPPED_SELFTEST_DIR)/spare_check.log; then \
	    echo "equivalence-final-dropped-selftest: the probe copy fails on $$instance, as it must"; \
	  else echo "equivalence-final-dropped-selftest: FAIL (exit $$status, expected 1 naming $$instance)"; exit 1; fi

	@good=$(EQCHECK_FINAL_DIR); bad=$(EQCHECK_DROPPED_SELFTEST_DIR); \
	  perl -pe 's/("instances_dropped":\[\d+,)(\d+)/$$1.($$2+1)/e' $$good/report.json > $$bad/extra.json; \
	  perl -pe 's/(\d+)( in the candidate;)/($$1+1).$$2/e' $$good/eqcheck.log > $$bad/extra.log; \
	  sed 's/"counted"/"tallied"/' $$good/report.json > $$bad/counts.json; cp $$good/eqcheck.log $$bad/counts.log; \
	  cp $$good/report.json $$bad/verdict.json; grep -v "Verdict:" $$good/eqcheck.log > $$bad/verdict.log; \
	  cases="$(EQCHECK_DROPPED_BAD_CASES)"; IFS="|"; for entry in $$cases; do \
	    case=$${entry%%:*}; reason=$${entry#*:}; \
	    $(EQCHECK_DROPPED_RUN) --dir $$good --report $$bad/$$case.json --log $$bad/$$case.log > $$bad/$$case.out 2>&1; status=$$?; \
	    if [ $$status -eq 1 ] && grep -qF "dropped cells: FAIL$$reason" $$bad/$$case.out; then \
	      echo "equivalence-final-dropped-selftest: case $$case fails as it must: $$(grep -m1 'FAIL' $$bad/$$case.out)"; \
	    else cat $$bad/$$case.out; echo "equivalence-final-dropped-selftest: FAIL (case $$case gave exit $$status, expected 1 on '$$reason')"; exit 1; fi; \
	  done
	@for entry in $(EQCHECK_DROPPED_SPARE_CASES); do \
	  name=$${entry%%:*}; expected=$${entry##*:}; bad=$(EQCHECK_DROPPED_SELFTEST_DIR); \
	  $(PYTHON) scripts/netlist_spare_cell.py $(FINAL_NETLIST) $$bad/$$name.v --name $$name > $$bad/$$name.log 2>&1 \
	    || { cat $$bad/$$name.log; echo "equivalence-final-dropped-selftest: FAIL (no copy with $$name)"; exit 1; }; \
	  $(EQCHECK_DROPPED_RUN) --dir $(EQCHECK_FINAL_DIR) --netlist $$bad/$$name.v > $$bad/$$name.out 2>&1; status=$$?; \
	  if [ $$expected = pass ] && [ $$status -eq 0 ] && grep -q "sky130_fd_sc_hd__nand2_1, spare, output open" $$bad/$$name.out; then \
	    echo "equivalence-final-dropped-selftest: $$name passes as a spare, as it must"; \
	  elif [ $$expected = fail ] && [ $$status -eq 1 ] && grep -q "^dropped cells: FAIL $$name " $$bad/$$name.out; then \
	    echo "equivalence-final-dropped-selftest: $$name fails, as it must: $$(grep -m1 "FAIL $$name" $$bad/$$name.out)"; \
	  else cat $$bad/$$name.out; echo "equivalence-final-dropped-selftest: FAIL ($$name gave exit $$status, expected to $$expected)"; exit 1; fi; \
	done
	@echo "equivalence-final-dropped-selftest: PASS"
