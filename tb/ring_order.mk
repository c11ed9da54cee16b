# Segment ring order check: the locked bench's runs with a check on each lane's
# ring (tb/ring_order_check.sv, tb/ring_order_tb.sv, tools/ring_order.sh)

RING_ORDER_DIR := $(BUILD)/ring_order
RING_ORDER_CPUS ?= 11-12
RING_ORDER_THREADS ?= 2
# Every bench entry of design.json unless some are named, one shell word each:
# RING_ORDER_RUNS="+test=mixed '+test=random +seed=2'"
RING_ORDER_RUNS ?=
RING_ORDER_RUN = env SIM=$(SIM) SIM_THREADS=$(RING_ORDER_THREADS) taskset -c $(RING_ORDER_CPUS) tools/ring_order.sh
RING_ORDER_MUTANT := $(RING_ORDER_DIR)/selftest/design

.PHONY: ring-order ring-order-selftest

ring-order:
	$(RING_ORDER_RUN) $(RING_ORDER_DIR)/rtl . $(RING_ORDER_RUNS)

# Copies of the RTL that must fail the check, each with its own message and the
# bench entry that shows it. In the mixed entry the clean RTL has a block whose
# first ring read comes four clk cycles after its segment_done, the least the
# comment allows, and is of the segment's last word (the backward reader's
# first fetch), three cycles after that word landed.
RING_ORDER_COPIES := early late clash
RING_ORDER_EARLY_RUN := +test=mixed
RING_ORDER_LATE_RUN := +test=mixed
RING_ORDER_CLASH_RUN := +test=mixed
RING_ORDER_EARLY_FAILURE := ^FAIL fetch distance: lane [0-9] at [0-9.]* ns: first ring read of segment [0-9]*, address [0-9a-f]*, came 3 clk cycles after its segment_done
RING_ORDER_LATE_FAILURE := ^FAIL landing: lane [0-9] at [0-9.]* ns: the word of address [0-9a-f]* taken at write_now at [0-9.]* ns reached the ring's write port 2 clk cycles ([0-9]* ring clock edges) later
RING_ORDER_CLASH_FAILURE := ^FAIL held write: lane [0-9] at [0-9.]* ns (clk edge [0-9]*): ring read address [0-9a-f]* equals the address of the write held at the loader
RING_ORDER_CLASH_ORDER := ^FAIL read before write: lane [0-9] at [0-9.]* ns: ring read of address [0-9a-f]* for the block of segment [0-9]* .*, whose word is still held at the loader (taken at write_now at [0-9.]* ns, 4 clk cycles and [0-9]* ring clock edges ago, at the write port at this edge)

# Delay the loader's ring write register by $(1) more cycles: 5 lines
define ring_order_delay
	sed -i "s/^  logic       write_now;$$/  logic       write_now; logic [$(1)-1:0] late_enable; logic [9*$(1)-1:0] late_address; logic [32*$(1)-1:0] late_data;/; \
	  s/^      write_enable <= 1'b0;$$/      {write_enable, late_enable} <= '0;/; \
	  s/^      write_enable <= write_now;$$/      {write_enable, late_enable} <= {late_enable, write_now};/; \
	  s/^    write_address <= write_pointer;$$/    {write_address, late_address} <= {late_address, write_pointer};/; \
	  s/^    write_data <= beat_data\[{word, 5'b00000} +: 32\];$$/    {write_data, late_data} <= {late_data, beat_data[{word, 5'b00000} +: 32]};/" \
	  $(RING_ORDER_MUTANT)/$(2)/rtl/segment_loader.sv
endef

# Check that a sed changed exactly the expected number of lines of one file.
# Arguments: copy, file, line count, what was changed
define ring_order_changed
	@test "$$(diff rtl/$(2) $(RING_ORDER_MUTANT)/$(1)/rtl/$(2) | grep -c '^<')" -eq $(3) \
	  || { echo "ring-order-selftest: $(4) in $(1)/rtl/$(2) did not change exactly $(3) lines"; exit 1; }
endef

# Run the check on one copy, which must fail with the message in a variable.
# Arguments: copy, name of the run variable, name of the message variable, the fault
define ring_order_expect_failure
	@if $(RING_ORDER_RUN) $(RING_ORDER_DIR)/selftest/$(1) $(RING_ORDER_MUTANT)/$(1) "$($(2))"; then \
	  echo "ring-order-selftest: FAILED, the check passed a design that $(4)"; exit 1; fi
	@grep -q "$($(3))" $(RING_ORDER_DIR)/selftest/$(1)/$$(echo "$($(2))" | tr -d '+' | tr ' ' ',').log \
	  || { echo "ring-order-selftest: FAILED, the check did not report a design that $(4)"; exit 1; }
	@grep -m 1 "$($(3))" $(RING_ORDER_DIR)/selftest/$(1)/$$(echo "$($(2))" | tr -d '+' | tr ' ' ',').log
	@echo "ring-order-selftest: the check fails on a design that $(4), as it must"
endef

# A further message that the failed run of a copy must hold.
# Arguments: copy, name of the run variable, name of the message variable, the fault
define ring_order_expect_report
	@grep -m 1 "$($(3))" $(RING_ORDER_DIR)/selftest/$(1)/$$(echo "$($(2))" | tr -d '+' | tr ' ' ',').log \
	  || { echo "ring-order-selftest: FAILED, the check did not report a design that $(4)"; exit 1; }
	@echo "ring-order-selftest: the check reports a design that $(4), as it must"
endef

# The early copy sees a segment as loaded in the cycle of its segment_done, so
# a block starts one cycle sooner and reads three cycles after segment_done.
# The late copy puts one more register on the ring write, so a word lands two
# cycles after write_now. Both keep the last word in the ring before the read
# (margins 2) and break only the comment's figures. The clash copy puts three
# more registers on the ring write, so the last word of a segment reaches the
# ring at the edge of the block's first read of it.
ring-order-selftest:
	@rm -rf $(RING_ORDER_MUTANT)
	@for copy in $(RING_ORDER_COPIES); do mkdir -p $(RING_ORDER_MUTANT)/$$copy/rtl && cp $(RTL_FILES) $(RING_ORDER_MUTANT)/$$copy/rtl/ || exit 1; done
	sed -i "s/^\(  assign block_loaded = .*\)segment_full\[next_slot\]/\1(segment_full[next_slot] | (segment_done \& (segment_slot == next_slot)))/" \
	  $(RING_ORDER_MUTANT)/early/rtl/lane.sv
	$(call ring_order_delay,1,late)
	$(call ring_order_delay,3,clash)
	$(call ring_order_changed,early,lane.sv,1,seeing the segment loaded at segment_done)
	$(call ring_order_changed,late,segment_loader.sv,5,delaying the ring write one cycle)
	$(call ring_order_changed,clash,segment_loader.sv,5,delaying the ring write three cycles)
	$(call ring_order_expect_failure,early,RING_ORDER_EARLY_RUN,RING_ORDER_EARLY_FAILURE,starts a block one cycle sooner after segment_done)
	$(call ring_order_expect_failure,late,RING_ORDER_LATE_RUN,RING_ORDER_LATE_FAILURE,lands a ring word two cycles after write_now)
	$(call ring_order_expect_failure,clash,RING_ORDER_CLASH_RUN,RING_ORDER_CLASH_FAILURE,writes a ring word at the edge a reader reads it)
	$(call ring_order_expect_report,clash,RING_ORDER_CLASH_RUN,RING_ORDER_CLASH_ORDER,reads a ring word still held at the loader)
	@echo "ring-order-selftest: passed, the check fails on all $(words $(RING_ORDER_COPIES)) faulty designs as it must"
