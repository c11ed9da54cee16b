# Reset and crossing bench

RESET_DIR := $(BUILD)/reset
RESET_CPUS ?= 0-1
RESET_THREADS ?= 2
RESET_SEEDS ?= 1 2 3
RESET_RUN = env SIM=$(SIM) SIM_THREADS=$(RESET_THREADS) taskset -c $(RESET_CPUS) tools/reset_test.sh
RESET_MUTANT := $(RESET_DIR)/selftest/design

.PHONY: reset-test reset-test-selftest

reset-test:
	$(RESET_RUN) $(RESET_DIR)/rtl . $(RESET_SEEDS)

# Copies of the RTL that must fail the bench, each with its own message
RESET_COPIES := stale late open early slow zero linger drop load rise twice stray reserved queue completion steady write bus free
RESET_STALE_FAILURE := ^FAIL rst_n during STATUS clear, step [0-9]*: control word [01]*, requested [0-9.]* ns before rst_n was released, reached the clk domain
RESET_LATE_FAILURE := ^FAIL rst_n during STATUS clear, step [0-9]*: STATUS 00000000, expected 00000020: the error raised
RESET_OPEN_FAILURE := ^FAIL rst_n during STATUS snapshot, step [0-9]*: APB read of [A-Z]* completed without pslverr while the clk domain was in reset
RESET_EARLY_FAILURE := ^FAIL rst_n asserted [0-9]* ns before the setup edge of a [A-Z]* [a-z]*: APB [a-z]* of [A-Z]* completed with pslverr, answered at pclk edge 3 after rst_n fell
RESET_SLOW_FAILURE := ^FAIL rst_n asserted [0-9]* ns before the setup edge of a [A-Z]* [a-z]*: APB [a-z]* of [A-Z]* completed without pslverr while the clk domain was in reset (answered at pclk edge 4 after
RESET_ZERO_FAILURE := ^FAIL rst_n asserted [0-9]* ns before the setup edge of a STATUS read: APB read of STATUS: 00000000, expected bits 00000020 set
RESET_LINGER_FAILURE := ^FAIL power-on reset of both domains: APB read of CTRL completed with pslverr [0-9.]* ns after the last reset ended
RESET_DROP_FAILURE := ^FAIL power-on reset of both domains: u_[a-z]*_crossing: request fell to 0 while acknowledge_synced was low at
RESET_LOAD_FAILURE := ^FAIL power-on reset of both domains: u_[a-z]*_crossing: held_data changed from [0-9a-f]* to [0-9a-f]* while the request was high at
RESET_RISE_FAILURE := ^FAIL power-on reset of both domains: u_[a-z]*_crossing: request rose to 1 while acknowledge_synced was still high at
RESET_TWICE_FAILURE := ^FAIL power-on reset of both domains: u_[a-z]*_crossing: destination_valid 1, delivery [0-9]* since request_synced rose at
RESET_STRAY_FAILURE := ^FAIL power-on reset of both domains: u_[a-z]*_crossing: destination_valid 1 with no request up (request_synced low one edge earlier) at
RESET_RESERVED_FAILURE := ^FAIL IDLE in the snapshots with a TUSER = 3 beat alone, aimed [0-9]* clk edges before a load: snapshot loaded at [0-9.]* ns holds IDLE 1, expected 0, with a TUSER = 3 beat alone in the array, taken 5 clk edges before the load
RESET_QUEUE_FAILURE := ^FAIL IDLE lag with a change [0-9]* clk edges after a snapshot load: snapshot loaded at [0-9.]* ns holds IDLE 1 with work in the array for the 5 clk edges before
RESET_COMPLETION_FAILURE := $(RESET_QUEUE_FAILURE)
RESET_STEADY_FAILURE := $(RESET_RESERVED_FAILURE)
RESET_WRITE_FAILURE := $(RESET_QUEUE_FAILURE)
RESET_BUS_FAILURE := ^FAIL IDLE in the snapshots with a stray plane beat [0-9]* clk edges after a load: snapshot loaded at [0-9.]* ns holds IDLE 1 with work in the array for the 5 clk edges before
RESET_FREE_FAILURE := $(RESET_QUEUE_FAILURE)
RESET_WINDOW_ARGS := +alive_only +alive_steps=0 +window_steps=80
RESET_POWER_ON_ARGS := +alive_only +alive_steps=0 +window_steps=0
RESET_IDLE_ARGS := +idle_only

# Check that a sed changed exactly the expected number of lines of one file.
# Arguments: copy, file, line count, what was changed
define reset_changed
	@test "$$(diff rtl/$(2) $(RESET_MUTANT)/$(1)/rtl/$(2) | grep -c '^<')" -eq $(3) \
	  || { echo "reset-test-selftest: $(4) in $(1)/rtl/$(2) did not change exactly $(3) lines"; exit 1; }
endef

# Run the bench on one copy, which must fail with the message in a variable.
# Arguments: copy, bench options, name of the message variable, the fault
define reset_expect_failure
	@if env RESET_ARGS="$(2)" $(RESET_RUN) $(RESET_DIR)/selftest/$(1) $(RESET_MUTANT)/$(1); then \
	  echo "reset-test-selftest: FAILED, the bench passed a design that $(4)"; exit 1; fi
	@grep -q "$($(3))" $(RESET_DIR)/selftest/$(1)/seed0.log \
	  || { echo "reset-test-selftest: FAILED, the bench did not report a design that $(4)"; exit 1; }
	@echo "reset-test-selftest: the bench fails on a design that $(4), as it must"
endef

# The stale copy drops the armed gate from every crossing, so that a CTRL word
# or STATUS clear in flight at rst_n is delivered after release. The late copy
# also delays every STATUS clear by two cycles, so that the stale clear lands
# after the first error and the ports show it. The open copy answers CTRL,
# STATUS and BLOCKS while the clk domain is in reset. The early and slow copies
# start refusal one pclk edge before and after the fourth, and the zero copy
# reads STATUS as 0 from the second edge after rst_n. The linger copy keeps
# refusing for 16 pclk cycles after CTRL is delivered, which ends refusal past
# the 31 cycles allowed after a reset at 120 MHz.
#
# Each of the last five copies breaks one handshake rule in the crossing
# module. The drop copy lets the request fall one cycle after it rises, and the
# load copy takes new data into the held register while the request is up. The
# rise copy raises a new request while the synchronized acknowledge is still
# high. The twice copy repeats destination_valid for as long as the request is
# seen, and the stray copy pulses it as the request falls instead of as it rises.
#
# The last seven copies break the IDLE terms, and only the IDLE cases are run on
# them. The reserved copy stops counting a TUSER = 3 beat in the head register,
# so the array shows it for one cycle where it holds it for two, and the exact
# check of a lone reserved beat must see it gone from the load five edges after
# the beat. The other six are the IDLE faults of release 1.2 on today's terms:
# the queue copy drops the queue's holding term from input_queue_idle, the
# completion copy drops the completion buffer's empty term from completion_idle,
# the steady copy drops the two-cycle filter from west_idle, the write copy
# drops the queue's write enable from its holding term, the bus copy drops the
# lane bus stages from lane_idle, and the free copy holds bit 5 of the
# completion pool's free count at 1 in the buffer's empty term. Each opens a gap
# of a cycle or a few that the lag trials, the lone reserved beat or the stray
# plane beat put under a snapshot load.
reset-test-selftest:
	@rm -rf $(RESET_MUTANT)
	@for copy in $(RESET_COPIES); do mkdir -p $(RESET_MUTANT)/$$copy/rtl && cp $(RTL_FILES) $(RESET_MUTANT)/$$copy/rtl/ || exit 1; done
	sed -i "s/ && armed;$$/;/; s/ && armed) begin$$/) begin/" \
	  $(RESET_MUTANT)/stale/rtl/handshake_crossing.sv $(RESET_MUTANT)/late/rtl/handshake_crossing.sv
	sed -i "s/^  assign cleared = control_valid ? control_data\[6:1\] : '0;$$/  logic [5:0] late [2];\n  always_ff @(posedge clk) late <= '{control_valid ? control_data[6:1] : '0, late[0]};\n  assign cleared = late[1];/" \
	  $(RESET_MUTANT)/late/rtl/clk_registers.sv
	sed -i "s/^  assign error = .*;$$/  assign error = !(is_id || clk_side);/" $(RESET_MUTANT)/open/rtl/apb_registers.sv
	sed -i "s/(clk_side && !(clk_side_alive && delivered))/(clk_side \&\& !(clk_side_alive \&\& delivered \&\& clk_side_up))/" \
	  $(RESET_MUTANT)/early/rtl/apb_registers.sv
	sed -i "s/^  logic        clk_side_alive;$$/&\n  logic        up_late;\n  always_ff @(posedge pclk) up_late <= clk_side_up;/; s/^    end else if (!clk_side_up) begin$$/    end else if (!up_late) begin/" \
	  $(RESET_MUTANT)/slow/rtl/apb_registers.sv
	sed -i "s/^      read_value = {25'b0, snapshot\[38\], snapshot\[5:0\]};$$/      read_value = {25'b0, snapshot[38], clk_side_up ? snapshot[5:0] : 6'b0};/" \
	  $(RESET_MUTANT)/zero/rtl/apb_registers.sv
	sed -i "s/^  logic        delivered;$$/&\n  logic [15:0] delivered_late;\n  always_ff @(posedge pclk) delivered_late <= {delivered_late[14:0], delivered};/; s/(clk_side && !(clk_side_alive && delivered))/(clk_side \&\& !(clk_side_alive \&\& delivered_late[15]))/" \
	  $(RESET_MUTANT)/linger/rtl/apb_registers.sv
	sed -i "s/^      end else if (acknowledge_synced) begin$$/      end else begin/" $(RESET_MUTANT)/drop/rtl/handshake_crossing.sv
	sed -i "s/^        .enable(source_load),$$/        .enable(source_valid),/; /^  end else begin : g_source$$/,/^  end$$/s/^      if (source_load) begin$$/      if (source_valid) begin/" \
	  $(RESET_MUTANT)/load/rtl/handshake_crossing.sv
	sed -i "s/^  assign source_ready = running && !request && !acknowledge_synced;$$/  assign source_ready = running \&\& !request;/" \
	  $(RESET_MUTANT)/rise/rtl/handshake_crossing.sv
	sed -i "s/^      destination_valid <= request_synced && !acknowledge && armed;$$/      destination_valid <= request_synced \&\& armed;/" \
	  $(RESET_MUTANT)/twice/rtl/handshake_crossing.sv
	sed -i "s/^      destination_valid <= request_synced && !acknowledge && armed;$$/      destination_valid <= !request_synced \&\& acknowledge \&\& armed;/" \
	  $(RESET_MUTANT)/stray/rtl/handshake_crossing.sv
	sed -i "s/^  assign head_holding = accept || head_valid;$$/  assign head_holding = accept || (head_valid \&\& !is_reserved);/" \
	  $(RESET_MUTANT)/reserved/rtl/input_interface.sv
	sed -i "s/^    input_queue_idle <= !head_holding && !queue_holding && !dispatch_holding;$$/    input_queue_idle <= !head_holding \&\& !dispatch_holding;/" \
	  $(RESET_MUTANT)/queue/rtl/bullhead_rpd.sv
	sed -i "s/^    completion_idle <= completion_empty && output_empty;$$/    completion_idle <= output_empty;/" \
	  $(RESET_MUTANT)/completion/rtl/bullhead_rpd.sv
	sed -i "s/^\(    west_idle <= .*\) && input_queue_steady\(.*;\)$$/\1\2/" $(RESET_MUTANT)/steady/rtl/bullhead_rpd.sv
	sed -i "s/^  assign holding = ram_write_enable || /  assign holding = /" $(RESET_MUTANT)/write/rtl/descriptor_queue.sv
	sed -i "s/^    lane_idle <= ~(lane_holding | stage_holding);$$/    lane_idle <= ~lane_holding;/" \
	  $(RESET_MUTANT)/bus/rtl/bullhead_rpd.sv
	sed -i "s/^  assign empty = free_count\[5\] && /  assign empty = 1'b1 \&\& /" $(RESET_MUTANT)/free/rtl/completion_buffer.sv
	$(call reset_changed,stale,handshake_crossing.sv,2,removing the armed gate)
	$(call reset_changed,late,handshake_crossing.sv,2,removing the armed gate)
	$(call reset_changed,late,clk_registers.sv,1,delaying the STATUS clear)
	$(call reset_changed,open,apb_registers.sv,1,replacing the APB error term)
	$(call reset_changed,early,apb_registers.sv,1,gating the APB error term)
	$(call reset_changed,slow,apb_registers.sv,1,delaying the clk side flag)
	$(call reset_changed,zero,apb_registers.sv,1,gating the STATUS read)
	$(call reset_changed,linger,apb_registers.sv,1,delaying the end of refusal)
	$(call reset_changed,drop,handshake_crossing.sv,1,dropping the request hold)
	$(call reset_changed,load,handshake_crossing.sv,2,loading the held data while busy)
	$(call reset_changed,rise,handshake_crossing.sv,1,ungating the request from the acknowledge)
	$(call reset_changed,twice,handshake_crossing.sv,1,repeating the delivery)
	$(call reset_changed,stray,handshake_crossing.sv,1,moving the delivery to the fall)
	$(call reset_changed,reserved,input_interface.sv,1,dropping the reserved beat from the head term)
	$(call reset_changed,queue,bullhead_rpd.sv,1,dropping the queue's term)
	$(call reset_changed,completion,bullhead_rpd.sv,1,dropping the completion buffer's term)
	$(call reset_changed,steady,bullhead_rpd.sv,1,dropping the steady filter)
	$(call reset_changed,write,descriptor_queue.sv,1,dropping the queue write term)
	$(call reset_changed,bus,bullhead_rpd.sv,1,dropping the lane bus term)
	$(call reset_changed,free,completion_buffer.sv,1,holding bit 5 of the free count at 1)
	$(call reset_expect_failure,stale,+sweep_only +transfer=1,RESET_STALE_FAILURE,delivers a transfer after the reset it met)
	$(call reset_expect_failure,late,+sweep_only +transfer=1,RESET_LATE_FAILURE,applies a stale STATUS clear)
	$(call reset_expect_failure,open,+sweep_only +transfer=3,RESET_OPEN_FAILURE,answers during rst_n)
	$(call reset_expect_failure,early,$(RESET_WINDOW_ARGS),RESET_EARLY_FAILURE,refuses from the third pclk edge after rst_n)
	$(call reset_expect_failure,slow,$(RESET_WINDOW_ARGS),RESET_SLOW_FAILURE,refuses only from the fifth pclk edge after rst_n)
	$(call reset_expect_failure,zero,$(RESET_WINDOW_ARGS),RESET_ZERO_FAILURE,reads STATUS as 0 before refusal starts)
	$(call reset_expect_failure,linger,$(RESET_POWER_ON_ARGS),RESET_LINGER_FAILURE,refuses for more than 31 pclk cycles after a reset)
	$(call reset_expect_failure,drop,$(RESET_POWER_ON_ARGS),RESET_DROP_FAILURE,drops a request before its acknowledge)
	$(call reset_expect_failure,load,$(RESET_POWER_ON_ARGS),RESET_LOAD_FAILURE,changes the held data while the request is up)
	$(call reset_expect_failure,rise,$(RESET_POWER_ON_ARGS),RESET_RISE_FAILURE,raises a request while the acknowledge is up)
	$(call reset_expect_failure,twice,$(RESET_POWER_ON_ARGS),RESET_TWICE_FAILURE,delivers one request more than once)
	$(call reset_expect_failure,stray,$(RESET_POWER_ON_ARGS),RESET_STRAY_FAILURE,delivers with no request up)
	$(call reset_expect_failure,reserved,$(RESET_IDLE_ARGS),RESET_RESERVED_FAILURE,shows a TUSER = 3 beat in IDLE for one cycle of its two)
	$(call reset_expect_failure,queue,$(RESET_IDLE_ARGS),RESET_QUEUE_FAILURE,leaves the descriptor queue out of IDLE)
	$(call reset_expect_failure,completion,$(RESET_IDLE_ARGS),RESET_COMPLETION_FAILURE,leaves the completion buffer out of IDLE)
	$(call reset_expect_failure,steady,$(RESET_IDLE_ARGS),RESET_STEADY_FAILURE,has no steady filter on the queue's part of IDLE)
	$(call reset_expect_failure,write,$(RESET_IDLE_ARGS),RESET_WRITE_FAILURE,leaves the queue's write out of IDLE)
	$(call reset_expect_failure,bus,$(RESET_IDLE_ARGS),RESET_BUS_FAILURE,leaves the lane bus out of IDLE)
	$(call reset_expect_failure,free,$(RESET_IDLE_ARGS),RESET_FREE_FAILURE,takes the completion pool as free with pages taken)
	@echo "reset-test-selftest: passed, the bench fails on all $(words $(RESET_COPIES)) faulty designs as it must"
