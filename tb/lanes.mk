# Bench at other lane counts

LANES_DIR := $(CI_DIR)/lanes
BENCH_LANES ?= 3 4 6
LANES_CPUS ?= 0-3
LANES_JOBS ?= 4
LANES_RUN = env BENCH_JOBS=$(LANES_JOBS) taskset -c $(LANES_CPUS) scripts/verilate_lanes.sh
STALL_DIR := $(CI_DIR)/stall_selftest

.PHONY: bench-lanes bench-stall-selftest

bench-lanes:
	@failed=""; \
	for lanes in $(BENCH_LANES); do \
	  $(LANES_RUN) $(LANES_DIR)/$$lanes $$lanes || failed="$$failed $$lanes"; \
	done; \
	if [ -n "$$failed" ]; then echo "bench-lanes: failed at LANES =$$failed"; exit 1; fi; \
	echo "bench-lanes: passed at LANES = $(BENCH_LANES)"

# A copy of the RTL whose lane ready bits come four cycles late must fail the
# small-block run, and the failure must name a beat held with its lane bit high.
bench-stall-selftest:
	@rm -rf $(STALL_DIR) && mkdir -p $(STALL_DIR)
	@$(PYTHON) scripts/lane_ready_mutant.py rtl $(STALL_DIR)/rtl --cycles 4
	@if env BENCH_RTL=$(STALL_DIR)/rtl $(LANES_RUN) $(STALL_DIR) 5 +test=small > $(STALL_DIR)/run.log 2>&1; then \
	  cat $(STALL_DIR)/run.log; echo "bench-stall-selftest: FAILED, the bench passed a design with late lane ready bits"; exit 1; fi
	@if grep -q "^BENCH FAIL small: data beat for lane [0-9] held with its lane ready bit high" "$(STALL_DIR)/test=small.log"; then \
	  grep -m 1 "^BENCH FAIL" "$(STALL_DIR)/test=small.log"; \
	  echo "bench-stall-selftest: passed, the bench fails on the stalled beat as it must"; \
	else cat $(STALL_DIR)/run.log; echo "bench-stall-selftest: FAILED, the bench failed but not on a beat held with its lane bit high"; exit 1; fi

# Write the cases of another lane count; tests/cases/lanes3 is committed for
# the three-lane level, and the five-lane cases are locked.
cases-lanes%:
	$(PYTHON) model/gen_cases.py --lanes $* --output tests/cases/lanes$*

# The committed three-lane cases must equal what the model writes now.
CASES_CHECK_DIR := $(CI_DIR)/cases_lanes3
.PHONY: cases-lanes3-check
cases-lanes3-check:
	@rm -rf $(CASES_CHECK_DIR) && mkdir -p $(CASES_CHECK_DIR)
	@$(PYTHON) model/gen_cases.py --lanes 3 --output $(CASES_CHECK_DIR) > $(CASES_CHECK_DIR).log 2>&1 \
	  || { cat $(CASES_CHECK_DIR).log; echo "cases: FAIL, the model did not write the three-lane cases"; exit 1; }
	@diff -r -q -x README.rst tests/cases/lanes3 $(CASES_CHECK_DIR) \
	  && echo "cases: tests/cases/lanes3 equals the model's cases at three lanes" \
	  || { echo "cases: FAIL, tests/cases/lanes3 differs from the model's cases"; exit 1; }
