# Layout flow through placement

FLOW_DIR ?= $(BUILD)/flow
FLOW_NETLIST ?= $(SYNTH_NETLIST)
FLOW_SDC ?= constraints/flow.sdc
FLOW_DONT_USE ?= build/cells/dont_use.txt
FLOW_PYTHON ?= python3
OPENROAD ?= openroad
FLOW_SRAMS := sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
FLOW_VIEWS := $(foreach sram,$(FLOW_SRAMS),$(FLOW_DIR)/views/$(sram).lib)
FLOW_PICTURE_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  $(foreach sram,$(FLOW_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(sram).lef)

FLOW_ENV = FLOW_LEVEL=$(FLOW_LEVEL) FLOW_DIR=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_NETLIST) FLOW_SDC=$(FLOW_SDC) FLOW_DONT_USE=$(FLOW_DONT_USE)
FLOW_COMMON := flow/load.tcl flow/constraints.tcl flow/settings/design.tcl flow/settings/level.tcl

# A level's own settings files count as inputs of the stages that read the file of the same name.
level_settings = $(if $(FLOW_LEVEL),$(wildcard $(foreach name,$(1),flow/settings/$(FLOW_LEVEL)/$(name).tcl)))
FLOW_COMMON += $(call level_settings,design)

.PHONY: flow-floorplan flow-scan flow-place flow-stitch flow-detail flow-picture flow-congestion check-floorplan check-floorplan-selftest flow-force

flow-floorplan: $(FLOW_DIR)/1_floorplan.odb
flow-scan: $(FLOW_DIR)/2_scan.odb
flow-place: $(FLOW_DIR)/3_place.odb
flow-stitch: $(FLOW_DIR)/4_stitch.odb
flow-detail: $(FLOW_DIR)/5_detail.odb
flow-picture: $(FLOW_DIR)/placed.png

# SRAM views without the address and mask transition limit
$(FLOW_DIR)/views/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# content stamps
# Each stage redoes when the content of its inputs or of an earlier stage's inputs changes.
FLOW_INPUTS_1_floorplan = flow/1_floorplan.tcl flow/macros.tcl flow/settings/floorplan.tcl flow/spares.tcl flow/settings/spares.tcl flow/settings/scan.tcl flow/settings/place.tcl $(FLOW_COMMON) $(FLOW_NETLIST) $(FLOW_SDC) $(filter-out $(FLOW_SDC),$(wildcard $(dir $(FLOW_SDC))*.sdc)) $(FLOW_DONT_USE) $(FLOW_VIEWS) $(call level_settings,floorplan spares scan place)
FLOW_INPUTS_2_scan = $(FLOW_DIR)/stamps/1_floorplan.sum flow/2_scan.tcl flow/settings/scan.tcl $(call level_settings,scan)
FLOW_INPUTS_3_place = $(FLOW_DIR)/stamps/2_scan.sum flow/3_place.tcl flow/settings/place.tcl flow/settings/floorplan.tcl flow/macros.tcl $(call level_settings,place floorplan)
FLOW_INPUTS_4_stitch = $(FLOW_DIR)/stamps/3_place.sum flow/4_stitch.tcl flow/spare_clocks.tcl flow/settings/spares.tcl flow/settings/scan.tcl $(call level_settings,spares scan)
FLOW_INPUTS_5_detail = $(FLOW_DIR)/stamps/4_stitch.sum flow/5_detail.tcl flow/settings/place.tcl $(call level_settings,place)

$(FLOW_DIR)/stamps/1_floorplan.sum: $(FLOW_INPUTS_1_floorplan) flow-force
$(FLOW_DIR)/stamps/2_scan.sum: $(FLOW_INPUTS_2_scan) flow-force
$(FLOW_DIR)/stamps/3_place.sum: $(FLOW_INPUTS_3_place) flow-force
$(FLOW_DIR)/stamps/4_stitch.sum: $(FLOW_INPUTS_4_stitch) flow-force
$(FLOW_DIR)/stamps/5_detail.sum: $(FLOW_INPUTS_5_detail) flow-force

$(FLOW_DIR)/stamps/%.sum:
	@mkdir -p $(@D)
	@sha256sum $(FLOW_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "flow: inputs of $* changed"; fi

# stages
# Earlier databases are order-only: a stage follows the stamps, not file dates. PNR_RUN
# runs the router on one script and exits.
define flow_stage
	@test -n "$(PNR_RUN)" || { echo "flow: PNR_RUN is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(FLOW_DIR)/logs
	@echo "flow: $(1) running, log in $(FLOW_DIR)/logs/$(1).log"
	@$(FLOW_ENV) /usr/bin/time -f "flow: $(1) took %e s, peak memory %M kB" -o $(FLOW_DIR)/logs/$(1).time \
	  $(PNR_RUN) flow/$(1).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/logs/$(1).log; rm -f $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/stamps/$(1).sum; echo "flow: $(1) failed"; exit 1; }
	@cat $(FLOW_DIR)/logs/$(1).time
endef

$(FLOW_DIR)/1_floorplan.odb: $(FLOW_DIR)/stamps/1_floorplan.sum
	$(call flow_stage,1_floorplan)

$(FLOW_DIR)/2_scan.odb: $(FLOW_DIR)/stamps/2_scan.sum | $(FLOW_DIR)/1_floorplan.odb
	$(call flow_stage,2_scan)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/stamps/3_place.sum | $(FLOW_DIR)/2_scan.odb
	$(call flow_stage,3_place)

$(FLOW_DIR)/4_stitch.odb: $(FLOW_DIR)/stamps/4_stitch.sum | $(FLOW_DIR)/3_place.odb
	$(call flow_stage,4_stitch)

$(FLOW_DIR)/5_detail.odb $(FLOW_DIR)/placed.def &: $(FLOW_DIR)/stamps/5_detail.sum | $(FLOW_DIR)/4_stitch.odb
	$(call flow_stage,5_detail)

# Global routing of the placed design, for its overflow; nothing is saved.
flow-congestion: $(FLOW_DIR)/5_detail.odb
	@mkdir -p $(FLOW_DIR)/reports
	$(call flow_stage,congestion)
	@sed -n '/Final congestion report/,/^Total/p' $(FLOW_DIR)/logs/congestion.log

# picture of the placed layout
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def scripts/layout_picture.py
	$(FLOW_KLAYOUT_PYTHON) scripts/layout_picture.py --def $< $(addprefix --lef ,$(FLOW_PICTURE_LEFS)) --out $@ \
	  > $(FLOW_DIR)/logs/placed_picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/placed_picture.log; exit 1; }
	@test -s $@ && echo "flow: picture in $@"

# floorplan and scan targets
check-floorplan: $(FLOW_DIR)/placed.def
	$(FLOW_PYTHON) scripts/floorplan_check.py --def $(FLOW_DIR)/placed.def --settings flow/settings --level "$(FLOW_LEVEL)"

# The bad case must fail on each of these checks, and on nothing that stops the check itself.
FLOORPLAN_BAD_CHECKS := die area:die aspect:macro count:macro orientation:pin-side channels:macro pin faces:bank pin faces:stream pins south:stream pin places:clock, APB and scan pins north:north pins by the ring channels:signal pin layers:scan chains:spare cells
# Its spare flop on the pclk port's net, ahead of the test clock mux, must fail on its clock.
FLOORPLAN_BAD_CLOCK := spare_000_sdfrtp_1 is clocked by pclk, not clk or apb_clk

check-floorplan-selftest:
	@mkdir -p $(FLOW_DIR)/logs
	@$(FLOW_PYTHON) scripts/floorplan_check.py --def tests/cases/bad_floorplan/bad.def --settings flow/settings \
	  > $(FLOW_DIR)/logs/floorplan_selftest.log 2>&1; status=$$?; cat $(FLOW_DIR)/logs/floorplan_selftest.log; \
	  if [ $$status -ne 1 ]; then echo "floorplan check: bad case gave exit code $$status, expected 1"; exit 1; fi; \
	  checks="$(FLOORPLAN_BAD_CHECKS)"; IFS=:; for check in $$checks; do \
	    grep -q "^FAIL $$check:" $(FLOW_DIR)/logs/floorplan_selftest.log \
	    || { echo "floorplan check: bad case passed '$$check'"; exit 1; }; \
	  done; \
	  grep -qF "$(FLOORPLAN_BAD_CLOCK)" $(FLOW_DIR)/logs/floorplan_selftest.log \
	    || { echo "floorplan check: bad case passed the spare flop on pclk ahead of the mux"; exit 1; }; \
	  echo "floorplan check: bad case failed as it must"

# Layout flow from the clock tree to the GDS

VIEWS_DIR ?= build/signoff/views
FLOW_LEF_VIEWS := $(foreach sram,$(FLOW_SRAMS),$(VIEWS_DIR)/$(sram).lef)
FLOW_CORNERS := flow/corners.tcl flow/corner_reports.tcl flow/constraints.tcl flow/settings/design.tcl flow/settings/corners.tcl $(call level_settings,design corners)
FLOW_KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOW_LYT := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
FLOW_GDS_LEFS := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(FLOW_LEF_VIEWS)
FLOW_GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds $(foreach sram,$(FLOW_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(sram).gds)

.PHONY: flow-cts flow-route flow-eco flow-finish flow-gds flow-final-picture check-final-masters

flow-cts: $(FLOW_DIR)/6_cts.odb
flow-route: $(FLOW_DIR)/7_route.odb
flow-eco: $(FLOW_DIR)/8_eco.odb
flow-finish: $(FLOW_DIR)/final.def
flow-gds: $(FLOW_DIR)/final.gds
flow-final-picture: $(FLOW_DIR)/final.png

FLOW_INPUTS_6_cts = $(FLOW_DIR)/stamps/5_detail.sum flow/6_cts.tcl flow/clock_branches.tcl flow/macros.tcl flow/settings/floorplan.tcl $(FLOW_HOOK_FILES) flow/settings/cts.tcl flow/settings/place.tcl $(FLOW_CORNERS) $(FLOW_LEF_VIEWS) $(CELLS_DIR)/allowed.txt $(CELLS_DIR)/clock_only.txt $(call level_settings,floorplan cts place)
FLOW_INPUTS_7_route = $(FLOW_DIR)/stamps/6_cts.sum flow/7_route.tcl flow/clock_branches.tcl flow/settings/cts.tcl flow/settings/route.tcl flow/settings/place.tcl $(call level_settings,cts route place)
FLOW_INPUTS_8_eco = $(FLOW_DIR)/stamps/7_route.sum flow/8_eco.tcl flow/settings/place.tcl flow/settings/route.tcl $(call level_settings,place route)
FLOW_INPUTS_9_finish = $(FLOW_DIR)/stamps/8_eco.sum flow/9_finish.tcl flow/settings/finish.tcl $(call level_settings,finish)

$(FLOW_DIR)/stamps/6_cts.sum: $(FLOW_INPUTS_6_cts) flow-force
$(FLOW_DIR)/stamps/7_route.sum: $(FLOW_INPUTS_7_route) flow-force
$(FLOW_DIR)/stamps/8_eco.sum: $(FLOW_INPUTS_8_eco) flow-force
$(FLOW_DIR)/stamps/9_finish.sum: $(FLOW_INPUTS_9_finish) flow-force

# The tree starts from the placed DEF, which brings in the SRAM LEF copies.
$(FLOW_DIR)/6_cts.odb: $(FLOW_DIR)/stamps/6_cts.sum | $(FLOW_DIR)/placed.def
	$(call flow_stage,6_cts)

$(FLOW_DIR)/7_route.odb: $(FLOW_DIR)/stamps/7_route.sum | $(FLOW_DIR)/6_cts.odb
	$(call flow_stage,7_route)

# The last routed repairs, as an ECO on the routed database
$(FLOW_DIR)/8_eco.odb: $(FLOW_DIR)/stamps/8_eco.sum | $(FLOW_DIR)/7_route.odb
	$(call flow_stage,8_eco)

$(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v &: $(FLOW_DIR)/stamps/9_finish.sum | $(FLOW_DIR)/8_eco.odb
	@rm -f $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v
	$(call flow_stage,9_finish)

# The routing gate's result, held to signoff/pending. A failure passes only where a
# row routing-gate/WHERE/WHAT lists it, and a listed row that no longer fails is a
# failure too.
ROUTE_GATE_BAD_CASE := tests/cases/bad_route_gate

.PHONY: flow-route-gate flow-route-gate-selftest

flow-route-gate: $(FLOW_DIR)/7_route.odb
	@test -s $(FLOW_DIR)/reports/7_route_gate.rpt || { echo "route gate: no report $(FLOW_DIR)/reports/7_route_gate.rpt"; exit 1; }
	@cat $(FLOW_DIR)/reports/7_route_gate.rpt
	@test "$$(grep -c '^\(PASS\|FAIL\) ' $(FLOW_DIR)/reports/7_route_gate.rpt)" -eq 2 \
	  || { echo "route gate: the report does not hold both results"; exit 1; }
	$(FLOW_PYTHON) scripts/own_pending.py --summary $(FLOW_DIR)/reports/7_route_gate.rpt --pending signoff/pending --prefix $(OWN_PENDING_PREFIX)routing-gate

# The bad report fails both results, and its own pending list names only the first.
flow-route-gate-selftest:
	@mkdir -p $(FLOW_DIR)/logs
	@if $(FLOW_PYTHON) scripts/own_pending.py --summary $(ROUTE_GATE_BAD_CASE)/7_route_gate.rpt --pending $(ROUTE_GATE_BAD_CASE)/pending \
	  --prefix routing-gate > $(FLOW_DIR)/logs/route_gate_selftest.log 2>&1; then \
	  cat $(FLOW_DIR)/logs/route_gate_selftest.log; echo "route gate: the bad report passed"; exit 1; fi
	@grep "FAIL" $(FLOW_DIR)/logs/route_gate_selftest.log
	@grep -q "routing-gate/before-detailed-routing/edges-over-the-full-track-count fails and is not listed" $(FLOW_DIR)/logs/route_gate_selftest.log \
	  || { echo "route gate: the bad report did not fail on the full track count"; exit 1; }
	@echo "route gate: the bad report failed as it must"

# GDS of the routed layout
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def scripts/gds_merge.py $(FLOW_LEF_VIEWS)
	@echo "flow: GDS merge running, log in $(FLOW_DIR)/logs/gds.log"
	@rm -f $@
	@/usr/bin/time -f "flow: GDS merge took %e s, peak memory %M kB" -o $(FLOW_DIR)/logs/gds.time \
	  $(FLOW_KLAYOUT_PYTHON) scripts/gds_merge.py --def $< --lyt $(FLOW_LYT) $(addprefix --lef ,$(FLOW_GDS_LEFS)) \
	  $(addprefix --gds ,$(FLOW_GDS_CELLS)) --out $@ > $(FLOW_DIR)/logs/gds.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/gds.log; rm -f $@; echo "flow: GDS merge failed"; exit 1; }
	@cat $(FLOW_DIR)/logs/gds.time
	@tail -n 1 $(FLOW_DIR)/logs/gds.log

# picture of the routed layout
$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.def scripts/layout_picture.py
	$(FLOW_KLAYOUT_PYTHON) scripts/layout_picture.py --def $< $(addprefix --lef ,$(FLOW_PICTURE_LEFS)) --out $@ \
	  > $(FLOW_DIR)/logs/final_picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/final_picture.log; exit 1; }
	@test -s $@ && echo "flow: picture in $@"

# masters of the routed layout against the cell list
check-final-masters: $(CELLS_DIR)/allowed.txt $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds
	@mkdir -p $(FLOW_DIR)/logs
	$(FLOW_PYTHON) scripts/master_check.py $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds > $(FLOW_DIR)/logs/final_masters.log 2>&1 \
	  || { grep -v "  allowed$$" $(FLOW_DIR)/logs/final_masters.log; exit 1; }
	@grep -v "  allowed$$" $(FLOW_DIR)/logs/final_masters.log

# worst setup path of each class at a stage, for run records
# CLASS_STAGE names the stage's database; from 8_eco on, the flow's slow extraction is read.
CLASS_STAGE ?= 8_eco
.PHONY: flow-classes
flow-classes: $(FLOW_DIR)/$(CLASS_STAGE).odb
	@mkdir -p $(FLOW_DIR)/reports $(FLOW_DIR)/logs
	@env $(FLOW_ENV) CLASS_STAGE=$(CLASS_STAGE) CLASS_REPORT=$(FLOW_DIR)/reports/$(CLASS_STAGE)_classes.rpt \
	  CLASS_SPEF=$(if $(filter 8_eco,$(CLASS_STAGE)),$(FLOW_DIR)/final_slow.spef) \
	  $(PNR_RUN) flow/path_classes.tcl > $(FLOW_DIR)/logs/$(CLASS_STAGE)_classes.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/$(CLASS_STAGE)_classes.log; exit 1; }
	@cat $(FLOW_DIR)/reports/$(CLASS_STAGE)_classes.rpt

# picture of the routed layout with the designed clock trunk drawn over it
FLOW_TRUNK_NETS := ^(clock_(root|spine|branch|feed|gate_feed|entry_feed|inner_feed|band|mux_feed)|test_clock_)
$(FLOW_DIR)/trunk_nets.txt: $(FLOW_DIR)/final.def
	@awk '/^NETS /,/^END NETS/' $< | awk '$$1 == "-" {print $$2}' | grep -E '$(FLOW_TRUNK_NETS)' > $@
	@echo clk >> $@
	@echo pclk >> $@
	@echo "flow: $$(wc -l < $@) clock trunk nets in $@"

$(FLOW_DIR)/final_trunk.png: $(FLOW_DIR)/final.def $(FLOW_DIR)/trunk_nets.txt scripts/layout_picture.py
	$(FLOW_KLAYOUT_PYTHON) scripts/layout_picture.py --def $< $(addprefix --lef ,$(FLOW_PICTURE_LEFS)) \
	  --nets $(FLOW_DIR)/trunk_nets.txt --nets-label "clock trunk" --out $@ \
	  > $(FLOW_DIR)/logs/trunk_picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/trunk_picture.log; exit 1; }
	@tail -n 2 $(FLOW_DIR)/logs/trunk_picture.log

.PHONY: flow-trunk-picture
flow-trunk-picture: $(FLOW_DIR)/final_trunk.png
