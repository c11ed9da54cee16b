# Release 1.2: metal-only ECO on release 1.1

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_DESIGN := eco/design.json
ECO_PATCHES := eco/rtl.patch $(wildcard eco/tb.patch)
ECO_DIR := $(ECO_BUILD)/flow
ECO_START := $(ECO_BUILD)/start
ECO_FINGERPRINT := eco/release_1_1.fingerprint
ECO_CONFIG := signoff/bullhead_rpd_eco.toml
ECO_SYNTH_DIR := $(ECO_BUILD)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_STAMP := $(ECO_BUILD)/stamps
ECO_CI_DIR := $(ECO_BUILD)/ci

# The stage runs at the flow's thread count, so its routes repeat exactly.
ECO_INPUTS := flow/eco_idle.tcl flow/eco_route.tcl flow/eco_final.tcl scripts/eco_wiring.py flow/settings/eco.tcl \
  flow/settings/route.tcl $(FLOW_CORNERS) $(FLOW_SDC) $(FLOW_DONT_USE) $(ECO_FINGERPRINT)

# Files that the checks of the ECO layout take as they are
ECO_KEEP := $(foreach file,final.odb final.def final.v final.gds final_slow.spef final_fast.spef,-o $(ECO_DIR)/$(file))
ECO_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_DIR) $(ECO_KEEP)

.PHONY: eco-src eco-synth eco-fingerprint eco-fingerprint-selftest eco-wiring-selftest eco-layout eco-gds eco-bench eco-bench-verilator \
  eco-equivalence eco-equivalence-final eco-signoff-ci eco-reset-test eco-four-state eco-scan-shift eco-clock-report \
  eco-sram-paths eco-final-masters eco-floorplan-check eco-picture

# patched copy
# The copy follows a stamp of the sources and patches, not their dates.
eco-src: $(ECO_STAMP)/src.done

$(ECO_STAMP)/src.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum rtl/*.sv tb/*.sv tb/models/*.sv $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(ECO_STAMP)/src.done: $(ECO_STAMP)/src.sum
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch --no-backup-if-mismatch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco: $$patch does not apply"; rm -rf $(ECO_SRC); exit 1; }; \
	  echo "eco: $$patch applied to $(ECO_SRC)"; \
	done
	@touch $@

# synthesis of the patched copy, the reference of the ECO's equivalence
# A run-time copy of the synthesis script writes to the ECO's own folder, so release
# 1.1's script stays as it is.
eco-synth: $(ECO_SYNTH_NETLIST)

$(ECO_SYNTH_NETLIST): $(ECO_STAMP)/src.done $(SYNTH_SCRIPT) $(CELLS_DIR)/dont_use.txt
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "eco: synthesizing the patched copy, log in $(ECO_SYNTH_DIR)/synth.log"
	@rm -f $@
	@sed 's|^set out_dir build/synth$$|set out_dir $(ECO_SYNTH_DIR)|' $(SYNTH_SCRIPT) > $(ECO_SYNTH_DIR)/synth.tcl
	@grep -q "^set out_dir $(ECO_SYNTH_DIR)$$" $(ECO_SYNTH_DIR)/synth.tcl || { echo "eco: no output folder to set in $(SYNTH_SCRIPT)"; exit 1; }
	@/usr/bin/time -f "eco: synthesis took %e s, peak memory %M kB" -o $(ECO_SYNTH_DIR)/synth.time \
	  $(subst $(SYNTH_SCRIPT),$(ECO_SYNTH_DIR)/synth.tcl,$(SYNTH_RUN)) $$(DESIGN=$(ECO_DESIGN) $(PYTHON) scripts/design_json.py rtl) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; rm -f $@; echo "eco: synthesis failed"; exit 1; }
	@cat $(ECO_SYNTH_DIR)/synth.time

# release 1.1's base layers
eco-fingerprint: $(FLOW_DIR)/final.def
	$(PYTHON) scripts/fingerprint.py $(FLOW_DIR)/final.def --check $(ECO_FINGERPRINT)

# Copies of the start with one cell moved by a site, one cell turned and one wire moved
# must each fail.
ECO_FINGERPRINT_BAD := $(ECO_BUILD)/fingerprint_selftest
eco-fingerprint-selftest: $(FLOW_DIR)/final.def
	@mkdir -p $(ECO_FINGERPRINT_BAD)
	@sed '0,/^    - spare_000_mux2_1 \(.*\) ( \([0-9]*\) /s//    - spare_000_mux2_1 \1 ( 460\2 /' $(FLOW_DIR)/final.def > $(ECO_FINGERPRINT_BAD)/moved.def
	@sed '0,/^\(    - spare_000_inv_1 .*\) \(N\|FS\) ;$$/s//\1 FN ;/' $(FLOW_DIR)/final.def > $(ECO_FINGERPRINT_BAD)/turned.def
	@sed '0,/^\(      + ROUTED met1 ( \)\([0-9]*\) /s//\1\20 /' $(FLOW_DIR)/final.def > $(ECO_FINGERPRINT_BAD)/rerouted.def
	@for case in moved turned rerouted; do \
	  if cmp -s $(FLOW_DIR)/final.def $(ECO_FINGERPRINT_BAD)/$$case.def; then echo "eco-fingerprint-selftest: FAIL, the $$case copy is unchanged"; exit 1; fi; \
	  if $(PYTHON) scripts/fingerprint.py $(ECO_FINGERPRINT_BAD)/$$case.def --check $(ECO_FINGERPRINT) > $(ECO_FINGERPRINT_BAD)/$$case.log 2>&1; then \
	    cat $(ECO_FINGERPRINT_BAD)/$$case.log; echo "eco-fingerprint-selftest: FAIL, the $$case copy passed"; exit 1; fi; \
	  grep -q "^fingerprint: FAIL" $(ECO_FINGERPRINT_BAD)/$$case.log || { cat $(ECO_FINGERPRINT_BAD)/$$case.log; exit 1; }; \
	  echo "eco-fingerprint-selftest: the $$case copy fails, as it must"; \
	done

# the ECO stage
# It checks the start against the fingerprint before any edit, keeps a copy of the
# start for the frozen check, and redoes when the content of its inputs changes. The
# first session reconnects the spares and writes the design as DEF. The changed nets
# are routed in a second session in which every other net is held as special wiring,
# and their wires are spliced back into the first session's DEF, from which the last
# session builds the final layout.
eco-layout: $(ECO_DIR)/final.def

$(ECO_STAMP)/layout.sum: $(ECO_INPUTS) $(FLOW_DIR)/final.def FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_INPUTS) $(FLOW_DIR)/final.def > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "eco: inputs of the ECO stage changed"; fi

ECO_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ECO_ENV := FLOW_DIR=$(FLOW_DIR) ECO_DIR=$(ECO_DIR) ECO_START=$(ECO_START)/final.odb FLOW_SDC=$(FLOW_SDC) \
  FLOW_DONT_USE=$(FLOW_DONT_USE)
ECO_TIME = /usr/bin/time -a -f "eco: $(1) took %e s, peak memory %M kB" -o $(ECO_DIR)/logs/eco.time
ECO_FAIL = { tail -n 30 $(ECO_DIR)/logs/$(1).log; rm -f $(ECO_DIR)/final.*; echo "eco: $(1) failed"; exit 1; }
ECO_SESSION = echo "eco: $(1) running, log in $(ECO_DIR)/logs/$(1).log"; \
  env $(ECO_ENV) $(ECO_TIME) $(PNR_RUN) flow/$(1).tcl > $(ECO_DIR)/logs/$(1).log 2>&1 || $(ECO_FAIL)
ECO_WIRING = $(ECO_TIME) $(PYTHON) scripts/eco_wiring.py $(1) $(2) > $(ECO_DIR)/logs/$(1).log 2>&1 || $(ECO_FAIL); \
  cat $(ECO_DIR)/logs/$(1).log

$(ECO_DIR)/final.odb $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/final_slow.spef $(ECO_DIR)/final_fast.spef &: $(ECO_STAMP)/layout.sum | $(FLOW_DIR)/final.odb
	@test -n "$(PNR_RUN)" || { echo "eco: PNR_RUN is not set (tools/tools.mk)"; exit 1; }
	@rm -f $(ECO_DIR)/final.* $(ECO_DIR)/eco_*.def $(ECO_DIR)/logs/eco.time
	@mkdir -p $(ECO_DIR)/logs $(ECO_START)
	$(PYTHON) scripts/fingerprint.py $(FLOW_DIR)/final.def --check $(ECO_FINGERPRINT)
	@cp $(FLOW_DIR)/final.def $(ECO_START)/final.def
	@cp $(FLOW_DIR)/final.odb $(ECO_START)/final.odb
	@$(call ECO_SESSION,eco_idle)
	@$(call ECO_WIRING,hold,--connected $(ECO_DIR)/eco_connected.def --nets $(ECO_DIR)/reports/eco_nets.txt \
	  --lef $(ECO_TECH_LEF) --out $(ECO_DIR)/eco_held.def)
	@$(call ECO_SESSION,eco_route)
	@$(call ECO_WIRING,splice,--connected $(ECO_DIR)/eco_connected.def --routed $(ECO_DIR)/eco_routed.def \
	  --nets $(ECO_DIR)/reports/eco_nets.txt --out $(ECO_DIR)/eco_spliced.def)
	@$(call ECO_SESSION,eco_final)
	@cat $(ECO_DIR)/logs/eco.time
	@cat $(ECO_DIR)/reports/eco_summary.rpt
	$(PYTHON) scripts/fingerprint.py $(ECO_DIR)/final.def --check $(ECO_FINGERPRINT) --parts instances,pins
	$(PYTHON) scripts/eco_wiring.py check $(ECO_WIRING_CHECK)

# Ways into the cells' pins start on li1, so the changed nets may use it.
ECO_WIRING_LAYERS := li1-met3
ECO_WIRING_CHECK = --start $(ECO_START)/final.def --final $(ECO_DIR)/final.def --nets $(ECO_DIR)/reports/eco_nets.txt \
  --lef $(ECO_TECH_LEF) --layers $(ECO_WIRING_LAYERS)

# A copy of the ECO layout with one wire of an unchanged net moved, the same layout
# checked against a range without met3, and a start with wiring that the hold step
# cannot read must each fail.
ECO_WIRING_BAD := $(ECO_BUILD)/wiring_selftest
eco-wiring-selftest: $(ECO_DIR)/final.def
	@mkdir -p $(ECO_WIRING_BAD)
	@sed '0,/^\(      + ROUTED met1 ( \)\([0-9]*\) /s//\1\20 /' $(ECO_DIR)/final.def > $(ECO_WIRING_BAD)/moved.def
	@if cmp -s $(ECO_DIR)/final.def $(ECO_WIRING_BAD)/moved.def; then echo "eco-wiring-selftest: FAIL, the moved copy is unchanged"; exit 1; fi
	@if $(PYTHON) scripts/eco_wiring.py check $(ECO_WIRING_CHECK) --final $(ECO_WIRING_BAD)/moved.def > $(ECO_WIRING_BAD)/moved.log 2>&1; then \
	  cat $(ECO_WIRING_BAD)/moved.log; echo "eco-wiring-selftest: FAIL, the moved copy passed"; exit 1; fi
	@grep -q "has other wiring" $(ECO_WIRING_BAD)/moved.log || { cat $(ECO_WIRING_BAD)/moved.log; exit 1; }
	@echo "eco-wiring-selftest: the moved copy fails, as it must"
	@if $(PYTHON) scripts/eco_wiring.py check $(ECO_WIRING_CHECK) --layers li1-met2 > $(ECO_WIRING_BAD)/layers.log 2>&1; then \
	  cat $(ECO_WIRING_BAD)/layers.log; echo "eco-wiring-selftest: FAIL, the layout passed without met3"; exit 1; fi
	@grep -q "has wiring on" $(ECO_WIRING_BAD)/layers.log || { cat $(ECO_WIRING_BAD)/layers.log; exit 1; }
	@echo "eco-wiring-selftest: the layout fails without met3, as it must"
	@sed '0,/^\(      NEW met1 ( [0-9]* [0-9]* ) ( [0-9*]* [0-9*]* )\)$$/s//\1 MASK 2/' $(ECO_DIR)/eco_connected.def > $(ECO_WIRING_BAD)/masked.def
	@if $(PYTHON) scripts/eco_wiring.py hold --connected $(ECO_WIRING_BAD)/masked.def --nets $(ECO_DIR)/reports/eco_nets.txt \
	  --lef $(ECO_TECH_LEF) --out $(ECO_WIRING_BAD)/held.def > $(ECO_WIRING_BAD)/masked.log 2>&1; then \
	  cat $(ECO_WIRING_BAD)/masked.log; echo "eco-wiring-selftest: FAIL, the masked start was held"; exit 1; fi
	@grep -q "unparsed wiring" $(ECO_WIRING_BAD)/masked.log || { cat $(ECO_WIRING_BAD)/masked.log; exit 1; }
	@echo "eco-wiring-selftest: the masked start fails, as it must"

eco-gds: $(ECO_DIR)/final.gds

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def scripts/gds_merge.py $(FLOW_LEF_VIEWS)
	@echo "eco: GDS merge running, log in $(ECO_DIR)/logs/gds.log"
	@rm -f $@
	@$(FLOW_KLAYOUT_PYTHON) scripts/gds_merge.py --def $< --lyt $(FLOW_LYT) $(addprefix --lef ,$(FLOW_GDS_LEFS)) \
	  $(addprefix --gds ,$(FLOW_GDS_CELLS)) --out $@ > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(ECO_DIR)/logs/gds.log; rm -f $@; echo "eco: GDS merge failed"; exit 1; }
	@tail -n 1 $(ECO_DIR)/logs/gds.log

eco-picture: $(ECO_DIR)/final.png

$(ECO_DIR)/final.png: $(ECO_DIR)/final.def scripts/layout_picture.py
	$(FLOW_KLAYOUT_PYTHON) scripts/layout_picture.py --def $< $(addprefix --lef ,$(FLOW_PICTURE_LEFS)) \
	  --nets $(ECO_DIR)/reports/eco_nets.txt --out $@ \
	  > $(ECO_DIR)/logs/final_picture.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/final_picture.log; exit 1; }

# checks of the patched copy and of the ECO layout
eco-bench: eco-src
	env DESIGN=$(ECO_DESIGN) $(SIM_RUN) $(ECO_CI_DIR)/bench/simulator

eco-bench-verilator: eco-src
	env DESIGN=$(ECO_DESIGN) scripts/verilate_bench.sh $(ECO_CI_DIR)/bench/verilator

eco-equivalence: $(ECO_SYNTH_NETLIST)
	env DESIGN=$(ECO_DESIGN) $(EQUIVALENCE_RUN) $(ECO_SYNTH_NETLIST) $(ECO_CI_DIR)/equivalence $(ECO_SYNTH_DIR)/stages

eco-equivalence-final: eco-src
	@$(MAKE) --no-print-directory DESIGN=$(ECO_DESIGN) FINAL_NETLIST=$(ECO_DIR)/final.v EQCHECK_FINAL_DIR=$(ECO_CI_DIR)/equivalence_final \
	  $(ECO_KEEP) equivalence-final

eco-reset-test: eco-src
	env RESET_BENCH=$(ECO_SRC)/tb/reset_tb.sv $(RESET_RUN) $(ECO_BUILD)/reset $(ECO_SRC) $(RESET_SEEDS)

eco-four-state: eco-src
	env FOUR_STATE_BENCH=$(ECO_SRC)/tb/four_state_tb.sv $(FOUR_STATE_RUN) $(ECO_BUILD)/fourstate/rtl rtl $(ECO_SRC)

eco-scan-shift:
	@$(ECO_MAKE) SCAN_NETLIST=$(ECO_DIR)/final.v SCAN_DIR=$(ECO_BUILD)/scan scan-shift

eco-clock-report:
	@$(ECO_MAKE) flow-clock-report

eco-sram-paths:
	@$(ECO_MAKE) flow-sram-paths

eco-final-masters:
	@$(ECO_MAKE) check-final-masters

# The ECO moves no cell, so the placed design is release 1.1's.
eco-floorplan-check: check-floorplan

# sign-off of the ECO, the part that CI runs
eco-signoff-ci: views eco-src $(ECO_DIR)/final.def
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,frozen --out build/signoff/eco_ci
