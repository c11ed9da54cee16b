# Clock gate phase check

GATE_PHASE_DIR := $(BUILD)/gate_check/selftest
GATE_PHASE_CHECK := tb/clock_gate_check.sv
GATE_PHASE_CPUS ?= 8-11
GATE_PHASE_JOBS ?= 2
GATE_PHASE_TEST := +test=small
GATE_PHASE_LOG := $(shell echo "$(GATE_PHASE_TEST)" | tr -d '+' | tr ' ' ',').log
GATE_PHASE_COPIES := clean whole next
GATE_PHASE_IN.simulator := in the simulator
GATE_PHASE_IN.verilator := in Verilator
GATE_PHASE_WHOLE_FAILURE := gate phase: bullhead_rpd_tb\.dut\.[^ ]*: gated clock rose at [0-9.]* ns while clk was 0
GATE_PHASE_NEXT_FAILURE := gate phase: bullhead_rpd_tb\.dut\.g_lane\[[0-9]\]\.u_lane\.u_backward_reader\.u_next_word_gate: gated clock rose at [0-9.]* ns while clk was 0

# Write a design description that takes the RTL from a copy, adds the check to
# the bench and runs one test. The check stays out of design.json itself,
# because the sign-off design check refuses a bench that binds into the design.
# Arguments: copy folder, description, plusargs
GATE_PHASE_DESIGN = $(PYTHON) -c 'import json, sys; \
  design = json.load(open("design.json")); \
  design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; \
  design["bench"]["files"].append("$(GATE_PHASE_CHECK)"); \
  design["bench"]["plusargs"] = [sys.argv[3]]; \
  json.dump(design, open(sys.argv[2], "w"), indent=2)'

# Check that a sed changed exactly the expected number of lines of one file.
# Arguments: copy, file, line count, what was changed
define gate_phase_changed
	@test "$$(diff rtl/$(2) $(GATE_PHASE_DIR)/$(1)/rtl/$(2) | grep -c '^<')" -eq $(3) \
	  || { echo "gate-phase-selftest: $(4) in $(1)/rtl/$(2) did not change exactly $(3) lines"; exit 1; }
endef

# Check that the clean copy passed its run with no report from the check.
# Arguments: simulator or verilator
define gate_phase_expect_pass
	@if [ "$$(cat $(GATE_PHASE_DIR)/clean/$(1).status)" -ne 0 ] || grep -q "gate phase:" $(GATE_PHASE_DIR)/clean/$(1)/$(GATE_PHASE_LOG); then \
	  cat $(GATE_PHASE_DIR)/clean/$(1).log; echo "gate-phase-selftest: FAILED, the clean RTL did not pass $(GATE_PHASE_TEST) with the check $(GATE_PHASE_IN.$(1))"; exit 1; fi
	@echo "gate-phase-selftest: the clean RTL passes $(GATE_PHASE_TEST) with the check $(GATE_PHASE_IN.$(1)), as it must"
endef

# Check that a copy failed its run with the check's message.
# Arguments: copy, simulator or verilator, name of the message variable, the fault
define gate_phase_expect_failure
	@if [ "$$(cat $(GATE_PHASE_DIR)/$(1)/$(2).status)" -eq 0 ]; then \
	  cat $(GATE_PHASE_DIR)/$(1)/$(2).log; echo "gate-phase-selftest: FAILED, the bench passed a design that $(4) $(GATE_PHASE_IN.$(2))"; exit 1; fi
	@grep -m 1 "$($(3))" $(GATE_PHASE_DIR)/$(1)/$(2)/$(GATE_PHASE_LOG) \
	  || { cat $(GATE_PHASE_DIR)/$(1)/$(2).log; echo "gate-phase-selftest: FAILED, the check did not report a design that $(4) $(GATE_PHASE_IN.$(2))"; exit 1; }
	@echo "gate-phase-selftest: the check fails on a design that $(4) $(GATE_PHASE_IN.$(2)), as it must"
endef

.PHONY: gate-phase-selftest

# The sign-off mutation report places the inverted clock at clock_gate.sv line
# 9, the cell's instance line, and the whole copy inverts the clock pin below it
# in every gate. The next copy inverts it in the backward reader's next-word
# gate alone, the survivor's place, through a parameter on that instance. The
# Verilator builds run side by side because each takes minutes.
gate-phase-selftest:
	@rm -rf $(GATE_PHASE_DIR)
	@for copy in $(GATE_PHASE_COPIES); do \
	  mkdir -p $(GATE_PHASE_DIR)/$$copy/rtl && cp $(RTL_FILES) $(GATE_PHASE_DIR)/$$copy/rtl/ || exit 1; \
	  $(GATE_PHASE_DESIGN) $(GATE_PHASE_DIR)/$$copy $(GATE_PHASE_DIR)/$$copy/design.json "$(GATE_PHASE_TEST)" || exit 1; \
	done
	sed -i "s/^      \.CLK(clk),$$/      .CLK(~clk),/" $(GATE_PHASE_DIR)/whole/rtl/clock_gate.sv
	sed -i "s/^module clock_gate ($$/module clock_gate #(parameter bit INVERT = 1'b0) (/; s/^      \.CLK(clk),$$/      .CLK(clk ^ INVERT),/" \
	  $(GATE_PHASE_DIR)/next/rtl/clock_gate.sv
	sed -i "s/^  clock_gate u_next_word_gate ($$/  clock_gate #(.INVERT(1'b1)) u_next_word_gate (/" $(GATE_PHASE_DIR)/next/rtl/backward_reader.sv
	$(call gate_phase_changed,whole,clock_gate.sv,1,inverting the clock pin)
	$(call gate_phase_changed,next,clock_gate.sv,2,adding the inverting parameter)
	$(call gate_phase_changed,next,backward_reader.sv,1,inverting the next-word gate's clock)

	@echo "gate-phase-selftest: running $(GATE_PHASE_TEST) on $(GATE_PHASE_COPIES) in the simulator"
	@for copy in $(GATE_PHASE_COPIES); do \
	  env DESIGN=$(GATE_PHASE_DIR)/$$copy/design.json taskset -c $(GATE_PHASE_CPUS) $(SIM_RUN) $(GATE_PHASE_DIR)/$$copy/simulator \
	    > $(GATE_PHASE_DIR)/$$copy/simulator.log 2>&1; \
	  echo $$? > $(GATE_PHASE_DIR)/$$copy/simulator.status; \
	done
	$(call gate_phase_expect_pass,simulator)
	$(call gate_phase_expect_failure,whole,simulator,GATE_PHASE_WHOLE_FAILURE,inverts the clock of every gate)
	$(call gate_phase_expect_failure,next,simulator,GATE_PHASE_NEXT_FAILURE,inverts the clock of the backward reader's next-word gate)

	@echo "gate-phase-selftest: building $(GATE_PHASE_COPIES) in Verilator on cores $(GATE_PHASE_CPUS), logs in $(GATE_PHASE_DIR)/*/verilator.log"
	@for copy in $(GATE_PHASE_COPIES); do \
	  ( env DESIGN=$(GATE_PHASE_DIR)/$$copy/design.json BENCH_JOBS=$(GATE_PHASE_JOBS) taskset -c $(GATE_PHASE_CPUS) \
	      scripts/verilate_bench.sh $(GATE_PHASE_DIR)/$$copy/verilator > $(GATE_PHASE_DIR)/$$copy/verilator.log 2>&1; \
	    echo $$? > $(GATE_PHASE_DIR)/$$copy/verilator.status ) & \
	done; wait
	$(call gate_phase_expect_pass,verilator)
	$(call gate_phase_expect_failure,whole,verilator,GATE_PHASE_WHOLE_FAILURE,inverts the clock of every gate)
	$(call gate_phase_expect_failure,next,verilator,GATE_PHASE_NEXT_FAILURE,inverts the clock of the backward reader's next-word gate)
	@echo "gate-phase-selftest: passed, the check passes the clean RTL and fails on both inverted clocks in the simulator and in Verilator"
