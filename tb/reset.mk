# Reset and crossing bench

RESET_DIR := build/reset
RESET_CPUS ?= 0-1
RESET_THREADS ?= 2
RESET_SEEDS ?= 1 2 3
RESET_RUN = env SIM=$(SIM) SIM_THREADS=$(RESET_THREADS) taskset -c $(RESET_CPUS) tools/reset_test.sh
RESET_MUTANT := $(RESET_DIR)/selftest/design

.PHONY: reset-test reset-test-selftest

reset-test:
	$(RESET_RUN) $(RESET_DIR)/rtl . $(RESET_SEEDS)

# Two copies of the RTL must fail the bench, each with its own message. The
# first applies every STATUS clear two cycles late, so that a clear still in
# flight at rst_n lands after the first error. It also sends CTRL again
# whenever the clk side comes back, or the registers would refuse every access
# after such a reset and the clear could not be read. The second answers CTRL,
# STATUS and BLOCKS while the clk domain is in reset.
reset-test-selftest:
	@rm -rf $(RESET_MUTANT) && mkdir -p $(RESET_MUTANT)/late/rtl $(RESET_MUTANT)/open/rtl
	cp $(RTL_FILES) $(RESET_MUTANT)/late/rtl/
	cp $(RTL_FILES) $(RESET_MUTANT)/open/rtl/
	sed -i "s/^  assign cleared = control_valid ? control_data\[6:1\] : '0;$$/  logic [5:0] late [2];\n  always_ff @(posedge clk) late <= '{control_valid ? control_data[6:1] : '0, late[0]};\n  assign cleared = late[1];/" \
	  $(RESET_MUTANT)/late/rtl/clk_registers.sv
	sed -i "s/(alive_rise && control_ready && !send_pending)/(alive_rise \&\& !send_pending)/" $(RESET_MUTANT)/late/rtl/apb_registers.sv
	sed -i "s/^  assign error = .*;$$/  assign error = !(is_id || clk_side);/" $(RESET_MUTANT)/open/rtl/apb_registers.sv
	@test "$$(diff rtl/clk_registers.sv $(RESET_MUTANT)/late/rtl/clk_registers.sv | grep -c '^<')" -eq 1 \
	  || { echo "reset-test-selftest: the STATUS clear was not delayed exactly once"; exit 1; }
	@test "$$(diff rtl/apb_registers.sv $(RESET_MUTANT)/late/rtl/apb_registers.sv | grep -c '^<')" -eq 1 \
	  || { echo "reset-test-selftest: the CTRL resend was not changed exactly once"; exit 1; }
	@test "$$(diff rtl/apb_registers.sv $(RESET_MUTANT)/open/rtl/apb_registers.sv | grep -c '^<')" -eq 1 \
	  || { echo "reset-test-selftest: the APB error term was not replaced exactly once"; exit 1; }
	@if env RESET_ARGS="+sweep_only +transfer=1" $(RESET_RUN) $(RESET_DIR)/selftest/late $(RESET_MUTANT)/late; then \
	  echo "reset-test-selftest: FAILED, the bench passed a design that applies a stale STATUS clear"; exit 1; fi
	@grep -q "^FAIL rst_n during STATUS clear, step [0-9]*: STATUS 00000000, expected 00000020: the error raised" \
	  $(RESET_DIR)/selftest/late/seed0.log \
	  || { echo "reset-test-selftest: FAILED, the bench did not report the cleared error"; exit 1; }
	@echo "reset-test-selftest: the bench fails on a late STATUS clear as it must"
	@if env RESET_ARGS="+sweep_only +transfer=3" $(RESET_RUN) $(RESET_DIR)/selftest/open $(RESET_MUTANT)/open; then \
	  echo "reset-test-selftest: FAILED, the bench passed a design that answers during rst_n"; exit 1; fi
	@grep -q "^FAIL rst_n during STATUS snapshot, step [0-9]*: APB read of [A-Z]* completed without pslverr while the clk domain was in reset" \
	  $(RESET_DIR)/selftest/open/seed0.log \
	  || { echo "reset-test-selftest: FAILED, the bench did not report the access answered in reset"; exit 1; }
	@echo "reset-test-selftest: passed, the bench fails on both faulty designs as it must"
