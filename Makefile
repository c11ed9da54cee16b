# Bullhead-RPD build, checks and sign-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_JOBS ?= 4
TOP := bullhead_rpd

# levels
# The five-lane block keeps its paths under build/. Another level builds under
# build/LEVEL from its own design description and flow settings (make LEVEL=...).
LEVELS := bullhead_rpd bullhead_rpd_3lane
LEVEL ?= bullhead_rpd
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error no level $(LEVEL); the levels are $(LEVELS))
endif
CONFIG := signoff/$(LEVEL).toml
ifeq ($(LEVEL),bullhead_rpd)
BUILD := build
DESIGN_FILE := design.json
FLOW_LEVEL :=
else
BUILD := build/$(LEVEL)
DESIGN_FILE := designs/$(LEVEL).json
FLOW_LEVEL := $(LEVEL)
endif
export DESIGN := $(DESIGN_FILE)
# The project's own checks list a level's open items in signoff/pending under LEVEL/KEY.
OWN_PENDING_PREFIX := $(if $(FLOW_LEVEL),$(LEVEL)/)
export FLOW_LEVEL

include tools/tools.mk

CELLS_DIR := build/cells
SYNTH_DIR := $(BUILD)/synth
CI_DIR := $(BUILD)/ci
VIEWS_DIR := build/signoff/views
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SRAM_MASTERS := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LEF_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef
SRAM_VIEWS := $(foreach master,$(SRAM_MASTERS),$(VIEWS_DIR)/$(master).lef)

RTL_FILES := $(shell $(PYTHON) scripts/design_json.py rtl 2>/dev/null)

# Checks that CI asks of the sign-off command. Mutants joined them once the
# bench passed; CI_MUTANTS = no leaves them out of a quick local run.
CI_MUTANTS ?= yes
comma := ,
CI_SIGNOFF_CHECKS = lock,design,bench,coverage$(if $(filter yes,$(CI_MUTANTS)),$(comma)mutants)
CI_SETUP_STEPS := cells
CI_RTL_STEPS := model-test check-scripts signoff-ci bench-stall-selftest four-state four-state-selftest reset-test reset-test-selftest \
	ring-order ring-order-selftest power-breakdown-selftest handoff-selftest check-floorplan-selftest flow-route-gate-selftest
CI_LAYOUT_STEPS := synth equivalence flow-finish release-def release-def-selftest flow-gds flow-route-gate early scan-shift scan-shift-selftest master-check check-final-masters floorplan-check \
	equivalence-final equivalence-final-selftest equivalence-final-dropped-selftest flow-clock-report flow-clock-report-selftest \
	flow-sram-paths flow-sram-paths-selftest signoff-layout
# The Verilator builds of other lane counts and of the gate phase copies run in a group of their own.
CI_BENCH_STEPS := bench-lanes gate-phase-selftest
# The three-lane level runs its bench checks and its layout in groups of their own, with
# the layout on the cores that the five-lane layout leaves.
CI_LEVEL := bullhead_rpd_3lane
CI_LEVEL_OPTIONS := LEVEL=$(CI_LEVEL) SYNTH_CPUS=4-6 PNR_CPUS=0-6 CLOCK_CPUS=0-2 SRAM_PATHS_CPUS=0-2 EQUIVALENCE_FINAL_CPUS=0-2 SCAN_CPUS=4-6 \
	FOUR_STATE_CPUS=11-12 RESET_CPUS=13-14
CI_LEVEL_RTL_STEPS := cases-lanes3-check signoff-ci four-state four-state-selftest reset-test reset-test-selftest
CI_LEVEL_LAYOUT_STEPS := synth equivalence flow-finish flow-gds flow-route-gate early scan-shift scan-shift-selftest master-check check-final-masters floorplan-check \
	equivalence-final flow-clock-report flow-sram-paths signoff-layout
CI_STEPS := $(CI_SETUP_STEPS) $(CI_RTL_STEPS) $(CI_BENCH_STEPS) $(CI_LAYOUT_STEPS) $(CI_LEVEL_RTL_STEPS) $(CI_LEVEL_LAYOUT_STEPS)

# Checks that CI asks of the sign-off command on the routed layout. A failure
# passes only where signoff/pending lists it.
CI_LAYOUT_CHECKS := sdc,constrained,exceptions,macros,grid,placement,routing,antenna,slack

.PHONY: help cells synth check-scripts master-check bench model-test early floorplan-check ci signoff-ci signoff signoff-level signoff-layout \
	earlier-release lock validate views equivalence versions clean FORCE

help:
	@echo "Targets:"
	@echo "  cells            cell list from the installed library ($(CELLS_DIR))"
	@echo "  synth            synthesis at the slow corner ($(SYNTH_NETLIST))"
	@echo "  flow-floorplan, flow-scan, flow-place, flow-stitch, flow-detail, flow-cts, flow-route,"
	@echo "  flow-eco, flow-finish, flow-gds   layout stages"
	@echo "  check-scripts    master check on good and bad inputs"
	@echo "  master-check     masters of the synthesized netlist and the placed DEF against the cell list"
	@echo "  bench            testbench in the simulator and in Verilator"
	@echo "  model-test       reference model tests"
	@echo "  bench-lanes      bench at LANES = 3, 4 and 6 in Verilator"
	@echo "  cases-lanes3     the three-lane level's cases from the model (tests/cases/lanes3)"
	@echo "  cases-lanes3-check  the committed three-lane cases against the model's"
	@echo "  bench-stall-selftest  stall check on a copy with late lane ready bits"
	@echo "  gate-phase-selftest  clock gate phase check on the RTL and on two copies with an inverted gate clock"
	@echo "  early            sign-off constraints and taps on the placed DEF"
	@echo "  signoff-layout   sign-off's layout and timing checks on the routed layout"
	@echo "  four-state       no control output unknown after reset, from an unknown start"
	@echo "  reset-test       each reset at its minimum length across every transfer between the clocks"
	@echo "  reset-test-selftest  the reset bench on nineteen faulty copies of the RTL"
	@echo "  ring-order       the bench's runs with a check of each lane's segment ring order"
	@echo "  ring-order-selftest  the ring order check on three faulty copies of the RTL"
	@echo "  bank-loads       load shares of the register banks on the workload"
	@echo "  power-breakdown  power of a sign-off run by unit and register bank (POWER_RUN_DIR)"
	@echo "  power-breakdown-selftest  the breakdown on good and bad inputs"
	@echo "  equivalence-final  routed netlist against the RTL, scan enable held low"
	@echo "  flow-clock-report  clock insertion, skew and slew at every corner and mode"
	@echo "  flow-route-gate  the routing gate's result against signoff/pending"
	@echo "  flow-sram-paths  worst setup and hold paths at the SRAM pins, slow and fast corners"
	@echo "  scan-shift       scan chains of the routed netlist traced and shifted in the simulator"
	@echo "  floorplan-check  placed design against the floorplan and scan targets"
	@echo "  equivalence      synthesized netlist against the RTL"
	@echo "  handoff          hand-off views of the signed-off layout ($(HANDOFF_DIR))"
	@echo "  handoff-selftest the views' read-back checks on good and bad inputs"
	@echo "  pin-table        doc/pin_table.rst from the routed DEF"
	@echo "  ci               what CI runs"
	@echo "  signoff          a whole sign-off run of each level's layout, with the own checks"
	@echo "  signoff-level    the same for one level (LEVEL=$(LEVEL), layout in $(FLOW_DIR))"
	@echo "  release-def      the five-lane routed DEF against release 2.1's"
	@echo "  earlier-release  an earlier release signed off in a clone at its commit (COMMIT=1ad6761 RELEASE=1.2)"
	@echo "  clean            remove what these targets build"

FLOW_DIR ?= $(BUILD)/flow
include flow/flow.mk
include flow/clock.mk
include flow/sram_paths.mk
include tools/equivalence.mk
include tb/four_state.mk
include tb/reset.mk
include tb/ring_order.mk
include tb/bank_loads.mk
include tb/lanes.mk
include tb/gate_phase.mk
include flow/scan.mk
include flow/handoff.mk

# cell list

cells: $(CELLS_DIR)/allowed.txt

$(CELLS_DIR)/allowed.txt $(CELLS_DIR)/clock_only.txt $(CELLS_DIR)/dont_use.txt &: scripts/cell_list.py
	$(PYTHON) scripts/cell_list.py --out $(CELLS_DIR)

# synthesis

# The netlist follows a stamp of its inputs' content, not their dates, so a
# fresh checkout beside an old build/ does not synthesize again.
SYNTH_INPUTS = $(DESIGN_FILE) $(RTL_FILES) $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl $(SYNTH_SCRIPT) $(CELLS_DIR)/dont_use.txt

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(CELLS_DIR)/dont_use.txt FORCE
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in design.json"; exit 1; }
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS) && $(SYNTH_VERSION); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "synth: inputs changed"; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synth: running on $(SYNTH_THREADS) threads (cores $(SYNTH_CPUS)), log in $(SYNTH_DIR)/synth.log"
	@rm -f $@
	@/usr/bin/time -f "synth: took %e s, peak memory %M kB" -o $(SYNTH_DIR)/synth.time \
	  $(SYNTH_RUN) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; rm -f $@; echo "synth: failed"; exit 1; }
	@cat $(SYNTH_DIR)/synth.time
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log || true
	@test -s $@ && echo "synth: netlist in $@, reports in $(SYNTH_DIR)/*.rpt"

# master check

BAD_MASTER := tests/cases/bad_master

check-scripts: $(CELLS_DIR)/allowed.txt | $(CI_DIR)
	@$(PYTHON) scripts/master_check.py $(BAD_MASTER)/good.v $(BAD_MASTER)/good.def > $(CI_DIR)/master_good.log 2>&1 \
	  || { cat $(CI_DIR)/master_good.log; echo "check-scripts: good inputs did not pass"; exit 1; }
	@echo "check-scripts: good inputs pass"
	@for case in off_list.v:sky130_fd_sc_hd__a2111o_1 data_buf16.def:u_data_buffer spare_off_list.def:spare_000_sdfrtp_1; do \
	  file=$${case%%:*}; culprit=$${case##*:}; \
	  $(PYTHON) scripts/master_check.py $(BAD_MASTER)/$$file > $(CI_DIR)/master_$$file.log 2>&1; status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "$$culprit" $(CI_DIR)/master_$$file.log && tail -n 1 $(CI_DIR)/master_$$file.log | grep -q FAIL; then \
	    echo "check-scripts: $$file fails as it must, on $$culprit"; \
	  else cat $(CI_DIR)/master_$$file.log; echo "check-scripts: $$file gave exit $$status, expected a failure on $$culprit"; exit 1; fi; \
	done

master-check: $(CELLS_DIR)/allowed.txt $(SYNTH_NETLIST) $(FLOW_DIR)/placed.def | $(CI_DIR)
	$(PYTHON) scripts/master_check.py $(SYNTH_NETLIST) $(FLOW_DIR)/placed.def > $(CI_DIR)/master_check.log 2>&1 \
	  || { grep -v "  allowed$$" $(CI_DIR)/master_check.log; exit 1; }
	@grep -v "  allowed$$" $(CI_DIR)/master_check.log

# bench

bench:
	$(SIM_RUN) $(CI_DIR)/bench/simulator
	scripts/verilate_bench.sh $(CI_DIR)/bench/verilator

model-test:
	$(PYTHON) -m unittest discover -s model -v

# sign-off

# The SRAM LEFs carry no antenna values, so nets into them can break the
# antenna rule unseen. Each input pin gets a gate area in a run-time copy.
views: $(SRAM_VIEWS)

$(VIEWS_DIR)/%.lef: $(SRAM_LEF_DIR)/%.lef
	@mkdir -p $(@D)
	sed 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA 0.06 ;/' $< > $@

lock:
	$(SIGNOFF) lock

validate:
	$(SIGNOFF) validate $(CONFIG)

signoff-ci: views
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci

early: views $(FLOW_DIR)/placed.def
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $(FLOW_DIR)/placed.def

signoff-layout: views $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only $(CI_LAYOUT_CHECKS) --out $(BUILD)/signoff/layout

floorplan-check: check-floorplan

# A whole run rebuilds the layout from committed files, judges it, then runs the
# project's own checks on the same layout. Each own check passes only where it
# passes outright or fails on rows that signoff/pending lists.
SIGNOFF_OUT := $(BUILD)/signoff/$(LEVEL)
SIGNOFF_LAYOUT := $(FLOW_DIR)
SIGNOFF_OWN_CHECKS := flow-route-gate scan-shift four-state reset-test equivalence-final flow-clock-report flow-sram-paths check-final-masters \
  check-floorplan
# --record renews runs/signoff.csv; a release run sets it
SIGNOFF_RECORD ?=

# Every level in turn, so that one whole sign-off run goes at a time
signoff:
	@failed=""; for level in $(LEVELS); do \
	  echo "signoff: level $$level"; \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: not passed at$$failed"; exit 1; fi; \
	echo "signoff: every level passed"

signoff-level: views $(SIGNOFF_LAYOUT)/final.def $(SIGNOFF_LAYOUT)/final.gds
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff: judging $(SIGNOFF_LAYOUT)/final.def with $(CONFIG), log in $(BUILD)/signoff/run.log"
	@/usr/bin/time -f "signoff: the sign-off command took %e s, peak memory %M kB" -o $(BUILD)/signoff/run.time \
	  $(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) > $(BUILD)/signoff/run.log 2>&1; \
	  echo $$? > $(BUILD)/signoff/run.status; \
	  grep -E "^(PASS|FAIL|PENDING|N/A|ERROR) " $(BUILD)/signoff/run.log; cat $(BUILD)/signoff/run.time
	@passed=0; failed=0; results=""; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  echo "signoff: own check $$check"; \
	  if $(MAKE) --no-print-directory $$check > $(BUILD)/signoff/own_$$check.log 2>&1; then \
	    result=passed; passed=$$((passed + 1)); else result=FAILED; failed=$$((failed + 1)); fi; \
	  tail -n 3 $(BUILD)/signoff/own_$$check.log; results="$$results\n  $$check $$result"; \
	done; \
	verdict=$$(grep -m 1 "^SIGNOFF " $(BUILD)/signoff/run.log); status=$$(cat $(BUILD)/signoff/run.status); \
	echo "signoff: summary"; \
	echo "  sign-off command: $${verdict:-no verdict line} (exit $$status)"; \
	echo -e "$$results"; \
	case "$$verdict" in "SIGNOFF PASS "*) [ "$$status" -eq 0 ] && passed=$$((passed + 1)) || failed=$$((failed + 1));; \
	  *) failed=$$((failed + 1));; esac; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# earlier releases
# The release is signed off by its own commit's files, in a clone with its own build/.
# The inner make runs apart from this one, so no option of this run reaches it unasked.
# EARLIER_RELEASE_OPTIONS passes settings such as cores (PNR_CPUS=11-14).
RELEASES_DIR := build/releases
EARLIER_RELEASE_OPTIONS ?=
EARLIER_RELEASE_MAKE ?= make

earlier-release:
	@test -n "$(COMMIT)" && test -n "$(RELEASE)" \
	  || { echo "earlier-release: give the commit and its release, e.g. COMMIT=1ad6761 RELEASE=1.2"; exit 1; }
	@git rev-parse --quiet --verify "$(COMMIT)^{commit}" > /dev/null || { echo "earlier-release: no commit $(COMMIT)"; exit 1; }
	@test ! -e $(RELEASES_DIR)/$(COMMIT) || { echo "earlier-release: $(RELEASES_DIR)/$(COMMIT) exists, remove it first"; exit 1; }
	@mkdir -p $(RELEASES_DIR)
	@git clone --quiet --no-checkout $(CURDIR) $(RELEASES_DIR)/$(COMMIT)
	@git -C $(RELEASES_DIR)/$(COMMIT) checkout --quiet --detach $(COMMIT)
	@echo "earlier-release: release $(RELEASE) from commit $$(git -C $(RELEASES_DIR)/$(COMMIT) log -1 --format='%h %s')"
	@echo "earlier-release: make signoff RELEASE=$(RELEASE) running in $(RELEASES_DIR)/$(COMMIT), log in $(RELEASES_DIR)/$(COMMIT)/signoff.log"
	@cd $(RELEASES_DIR)/$(COMMIT) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	  $(EARLIER_RELEASE_MAKE) --no-print-directory signoff RELEASE=$(RELEASE) SIGNOFF_RECORD=$(SIGNOFF_RECORD) $(EARLIER_RELEASE_OPTIONS) \
	  > signoff.log 2>&1; status=$$?; \
	  sed -n '/^signoff: summary/,$$p' signoff.log; \
	  echo "earlier-release: exit $$status, log in $(RELEASES_DIR)/$(COMMIT)/signoff.log"; exit $$status

# release 2.1's layout
# The five-lane default flow must keep building release 2.1's routed DEF (run 025)
# byte for byte while other levels share its scripts.
RELEASE_DEF_SHA256 := cf778a5c20647ee51b15f4d50c1227303f785fd33d489efd394b3305c42c15f3
RELEASE_DEF_BAD := $(CI_DIR)/release_def/changed.def

.PHONY: release-def release-def-selftest

release_def_check = sum=$$(sha256sum < $(1) | cut -d ' ' -f 1); \
	if [ "$$sum" = "$(RELEASE_DEF_SHA256)" ]; then echo "release DEF: $(1) is release 2.1's routed DEF"; \
	else echo "release DEF: FAIL, $(1) has SHA-256 $$sum, release 2.1's is $(RELEASE_DEF_SHA256)"; false; fi

release-def: $(FLOW_DIR)/final.def
	@test "$(LEVEL)" = bullhead_rpd || { echo "release DEF: only the five-lane level has a release layout"; exit 1; }
	@$(call release_def_check,$(FLOW_DIR)/final.def)

# A copy with one coordinate moved by one unit must fail.
release-def-selftest: $(FLOW_DIR)/final.def
	@mkdir -p $(dir $(RELEASE_DEF_BAD))
	@awk 'done == 0 && /^    - .* PLACED \( [0-9]+ [0-9]+ \)/ {sub(/PLACED \( [0-9]+/, "&1"); done = 1} {print}' $< > $(RELEASE_DEF_BAD)
	@if cmp -s $< $(RELEASE_DEF_BAD); then echo "release DEF: FAIL, the changed copy is unchanged"; exit 1; fi
	@if ( $(call release_def_check,$(RELEASE_DEF_BAD)) ); then echo "release DEF: FAIL, the changed copy passed"; exit 1; fi
	@echo "release DEF: the changed copy failed, as it must"

# equivalence

equivalence: $(SYNTH_NETLIST)
	$(EQUIVALENCE_RUN) $(SYNTH_NETLIST) $(CI_DIR)/equivalence $(SYNTH_DIR)/stages

# CI runs every step, then fails if any failed. After the cell list, the RTL checks and
# the layout with its checks run side by side, each line marked with its group.
.PHONY: ci-group
ci:
	@mkdir -p $(CI_DIR)
	@rm -f $(CI_DIR)/group_*.status
	@$(MAKE) --no-print-directory ci-group CI_GROUP=setup CI_GROUP_STEPS="$(CI_SETUP_STEPS)"; echo $$? > $(CI_DIR)/group_setup.status
	@( $(MAKE) --no-print-directory ci-group CI_GROUP=rtl CI_GROUP_STEPS="$(CI_RTL_STEPS)" 2>&1; echo $$? > $(CI_DIR)/group_rtl.status ) \
	  | sed -u 's/^/rtl: /' & \
	( $(MAKE) --no-print-directory ci-group CI_GROUP=bench CI_GROUP_STEPS="$(CI_BENCH_STEPS)" GATE_PHASE_CPUS=0-3 2>&1; echo $$? > $(CI_DIR)/group_bench.status ) \
	  | sed -u 's/^/bench: /' & \
	( $(MAKE) --no-print-directory ci-group CI_GROUP=layout CI_GROUP_STEPS="$(CI_LAYOUT_STEPS)" 2>&1; echo $$? > $(CI_DIR)/group_layout.status ) \
	  | sed -u 's/^/layout: /' & \
	( $(MAKE) --no-print-directory ci-group $(CI_LEVEL_OPTIONS) CI_RESULTS_DIR=$(CI_DIR) CI_GROUP=level_rtl \
	  CI_GROUP_STEPS="$(CI_LEVEL_RTL_STEPS)" 2>&1; echo $$? > $(CI_DIR)/group_level_rtl.status ) \
	  | sed -u 's/^/$(CI_LEVEL) rtl: /' & \
	( $(MAKE) --no-print-directory ci-group $(CI_LEVEL_OPTIONS) CI_RESULTS_DIR=$(CI_DIR) CI_GROUP=level_layout \
	  CI_GROUP_STEPS="$(CI_LEVEL_LAYOUT_STEPS)" 2>&1; echo $$? > $(CI_DIR)/group_level_layout.status ) \
	  | sed -u 's/^/$(CI_LEVEL) layout: /'; wait
	@cat $(CI_DIR)/group_*.result
	@passed=$$(cat $(CI_DIR)/group_*.result | grep -c " passed in "); failed=$$(cat $(CI_DIR)/group_*.result | grep -c " FAILED in "); \
	  steps=$$(echo $(CI_STEPS) | wc -w); \
	  if [ $$((passed + failed)) -ne $$steps ]; then echo "ci: $$((passed + failed)) of $$steps steps reported"; failed=$$((failed + 1)); fi; \
	  echo "ci: $$passed passed, $$failed failed"; \
	  [ $$failed -eq 0 ] && ! grep -qv "^0$$" $(CI_DIR)/group_*.status

CI_RESULTS_DIR ?= $(CI_DIR)

ci-group:
	@mkdir -p $(CI_RESULTS_DIR)
	@rm -f $(CI_RESULTS_DIR)/group_$(CI_GROUP).result
	@passed=0; failed=0; failures=""; \
	for step in $(CI_GROUP_STEPS); do \
	  echo "ci: $$step"; start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	  else result=FAILED; failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	  echo "ci: $$step $$result in $$(( $$(date +%s) - start )) s" | tee -a $(CI_RESULTS_DIR)/group_$(CI_GROUP).result; \
	done; \
	if [ $$failed -gt 0 ]; then echo "ci: $(CI_GROUP) failed:$$failures"; fi; \
	echo "ci: $(CI_GROUP): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

versions:
	@$(TOOL_VERSIONS)
	@verilator --version && openroad -version && $(SIGNOFF) --version

clean:
	rm -rf $(CELLS_DIR) $(SYNTH_DIR) $(CI_DIR) $(BUILD)/signoff $(FLOW_DIR) $(BUILD)/fourstate $(BUILD)/reset $(BUILD)/scan $(BUILD)/handoff $(BUILD)/handoff_selftest $(BUILD)/ring_order $(BUILD)/power_breakdown $(RELEASES_DIR)

$(CI_DIR):
	@mkdir -p $@

FORCE:
