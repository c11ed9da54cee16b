# Hand-off views of the signed-off layout

HANDOFF_DIR ?= $(BUILD)/handoff
# the folder that make signoff writes, and the layout that it judged
HANDOFF_RUN ?= $(SIGNOFF_OUT)
HANDOFF_LAYOUT ?= $(FLOW_DIR)
HANDOFF_PYTHON ?= python3
# timer of the read-back checks
HANDOFF_TIMER ?= sta
HANDOFF_TIMEOUT ?= 1800

# The sessions are short and run beside the layout runs, on cores of their own.
HANDOFF_CPUS ?= 4-5
HANDOFF_THREADS ?= 2

HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_FAST := ff_n40C_1v95
HANDOFF_CELL_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
HANDOFF_SRAM_LIBERTY := $(foreach sram,$(FLOW_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(sram)_TT_1p8V_25C.lib)

# pin table of the level, from its routed DEF
ifeq ($(LEVEL),bullhead_rpd)
PIN_TABLE := doc/pin_table.rst
PIN_TABLE_OPTIONS :=
else
PIN_TABLE := doc/pin_table_$(patsubst bullhead_rpd_%,%,$(LEVEL)).rst
PIN_TABLE_OPTIONS := --level $(LEVEL) --source "the routed DEF"
endif

# a stem MODE_CORNER split in two
handoff_mode = $(firstword $(subst _, ,$(1)))
handoff_corner = $(patsubst $(call handoff_mode,$(1))_%,%,$(1))

# files
HANDOFF_DEF := $(HANDOFF_DIR)/database/$(TOP).def
HANDOFF_GDS := $(HANDOFF_DIR)/gds/$(TOP).gds
HANDOFF_SPEFS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(TOP).$(corner).spef)
HANDOFF_TIMING := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)/$(corner)/setup.rpt) \
  $(mode)/$(HANDOFF_FAST)/hold.rpt)
HANDOFF_IR := $(foreach net,VDD VSS,$(net).voltage.csv $(net).log)
HANDOFF_COPIES := $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_DIR)/database/$(TOP).odb $(HANDOFF_SPEFS) \
  $(addprefix $(HANDOFF_DIR)/reports/timing/,$(HANDOFF_TIMING)) $(addprefix $(HANDOFF_DIR)/reports/ir/,$(HANDOFF_IR)) \
  $(HANDOFF_DIR)/reports/signoff_report.json
HANDOFF_VERDICT := $(HANDOFF_DIR)/reports/verdict.txt
HANDOFF_LEF := $(HANDOFF_DIR)/lef/$(TOP).lef
HANDOFF_NETLIST := $(HANDOFF_DIR)/netlist/$(TOP).v
HANDOFF_NETLISTS := $(HANDOFF_NETLIST) $(HANDOFF_DIR)/netlist/$(TOP)_physical.v
HANDOFF_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(TOP)_$(mode).sdc)
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(TOP)_$(mode)_$(corner).lib))
HANDOFF_CELL_LIST := $(addprefix $(HANDOFF_DIR)/cells/,allowed.txt clock_only.txt dont_use.txt removed.tsv)
HANDOFF_CELLS := $(HANDOFF_CELL_LIST) $(HANDOFF_DIR)/cells/cell_rules.txt $(HANDOFF_DIR)/cells/master_check.log
HANDOFF_IR_MAPS := $(HANDOFF_DIR)/reports/ir/VDD_drop.png $(HANDOFF_DIR)/reports/ir/VSS_drop.png
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks/lef.log $(HANDOFF_DIR)/checks/pin_table.log \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/checks/liberty_$(mode)_$(corner).log \
  $(HANDOFF_DIR)/checks/sdc_$(mode)_$(corner).log))
HANDOFF_MANIFEST := $(HANDOFF_DIR)/manifest.txt

HANDOFF_SESSION_FILES := flow/handoff_load.tcl flow/settings/handoff.tcl flow/settings/design.tcl flow/settings/corners.tcl \
  $(call level_settings,handoff design corners)
$(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS) $(HANDOFF_MODELS): PNR_CPUS = $(HANDOFF_CPUS)
$(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS) $(HANDOFF_MODELS): PNR_THREADS = $(HANDOFF_THREADS)

.PHONY: handoff handoff-level handoff-selftest pin-table

# The folder is built afresh from the layout and the run that sign-off judged.
# Nothing here rebuilds the layout or starts a sign-off run.
handoff:
	@failed=""; for level in $(LEVELS); do \
	  echo "handoff: level $$level"; \
	  $(MAKE) --no-print-directory handoff-level LEVEL=$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "handoff: failed at$$failed"; exit 1; fi

handoff-level:
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_DIR)/logs
	@echo "handoff: views of $(HANDOFF_LAYOUT)/final.def and the sign-off run $(HANDOFF_RUN) into $(HANDOFF_DIR)"
	@/usr/bin/time -f "handoff: took %e s, peak memory %M kB" -o $(HANDOFF_DIR)/logs/handoff.time \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(HANDOFF_MANIFEST)
	@cat $(HANDOFF_DIR)/logs/handoff.time

# copies of the layout and the sign-off run
$(HANDOFF_COPIES) &:
	@test -f $(HANDOFF_RUN)/report.json || { echo "handoff: no sign-off run in $(HANDOFF_RUN), run make signoff first"; exit 1; }
	@for file in $(HANDOFF_LAYOUT)/final.def $(HANDOFF_LAYOUT)/final.gds; do \
	  test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	@mkdir -p $(HANDOFF_DIR)/database $(HANDOFF_DIR)/gds $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/reports/ir
	@echo "handoff: copying the layout and the sign-off run's database, parasitics and reports"
	@cp $(HANDOFF_LAYOUT)/final.def $(HANDOFF_DEF)
	@cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_GDS)
	@cp $(HANDOFF_RUN)/layout/final.odb $(HANDOFF_DIR)/database/$(TOP).odb
	@for corner in $(HANDOFF_CORNERS); do cp $(HANDOFF_RUN)/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/$(TOP).$$corner.spef || exit 1; done
	@for report in $(HANDOFF_TIMING); do \
	  mkdir -p $(HANDOFF_DIR)/reports/timing/$$(dirname $$report) && cp $(HANDOFF_RUN)/timing/$$report $(HANDOFF_DIR)/reports/timing/$$report || exit 1; done
	@for report in $(HANDOFF_IR); do cp $(HANDOFF_RUN)/ir/$$report $(HANDOFF_DIR)/reports/ir/ || exit 1; done
	@cp $(HANDOFF_RUN)/report.json $(HANDOFF_DIR)/reports/signoff_report.json

# The run must have judged exactly these files, and every other input it records
# must be unchanged in the checkout.
$(HANDOFF_VERDICT): $(HANDOFF_COPIES)
	@$(HANDOFF_PYTHON) scripts/handoff_check.py run --run $(HANDOFF_RUN) \
	  --require $(HANDOFF_LAYOUT)/final.def=$(HANDOFF_DEF) --require $(HANDOFF_LAYOUT)/final.gds=$(HANDOFF_GDS) \
	  --verdict-out $@ > $(HANDOFF_DIR)/logs/run_check.log 2>&1 \
	  || { cat $(HANDOFF_DIR)/logs/run_check.log; rm -f $@; echo "handoff: the sign-off run does not match the layout"; exit 1; }
	@grep "^run check: SIGNOFF\|not signed off" $(HANDOFF_DIR)/logs/run_check.log

# router sessions
# $(1) script, $(2) log name, $(3) settings for the script
define handoff_session
	@test -n "$(PNR_RUN)" || { echo "handoff: PNR_RUN is not set (tools/tools.mk)"; exit 1; }
	@mkdir -p $(@D) $(HANDOFF_DIR)/logs
	@echo "handoff: $(2) running, log in $(HANDOFF_DIR)/logs/$(2).log"
	@env HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_DEF=$(HANDOFF_DEF) HANDOFF_SPEF_DIR=$(HANDOFF_DIR)/spef $(3) \
	  /usr/bin/time -f "handoff: $(2) took %e s, peak memory %M kB" -o $(HANDOFF_DIR)/logs/$(2).time \
	  timeout $(HANDOFF_TIMEOUT) $(PNR_RUN) flow/$(1).tcl > $(HANDOFF_DIR)/logs/$(2).log 2>&1 \
	  || { tail -n 20 $(HANDOFF_DIR)/logs/$(2).log; rm -f $@; echo "handoff: $(2) failed"; exit 1; }
	@cat $(HANDOFF_DIR)/logs/$(2).time
endef

$(HANDOFF_LEF) $(HANDOFF_NETLISTS) &: $(HANDOFF_VERDICT) flow/handoff_layout.tcl flow/settings/finish.tcl $(HANDOFF_SESSION_FILES)
	@mkdir -p $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/netlist
	$(call handoff_session,handoff_layout,layout)

$(HANDOFF_DIR)/sdc/$(TOP)_%.sdc: $(HANDOFF_VERDICT) flow/handoff_sdc.tcl $(HANDOFF_SESSION_FILES) $(wildcard constraints/*.sdc)
	$(call handoff_session,handoff_sdc,sdc_$*,HANDOFF_MODE=$*)

$(HANDOFF_DIR)/lib/$(TOP)_%.lib: $(HANDOFF_SDCS) flow/handoff_model.tcl $(HANDOFF_SESSION_FILES)
	$(call handoff_session,handoff_model,model_$*,HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*))

# cell list and master check
$(HANDOFF_CELL_LIST) &: $(HANDOFF_VERDICT) scripts/cell_list.py
	@$(HANDOFF_PYTHON) scripts/cell_list.py --out $(HANDOFF_DIR)/cells > $(HANDOFF_DIR)/logs/cell_list.log 2>&1 \
	  || { cat $(HANDOFF_DIR)/logs/cell_list.log; exit 1; }
	@tail -n 1 $(HANDOFF_DIR)/logs/cell_list.log

$(HANDOFF_DIR)/cells/cell_rules.txt: $(HANDOFF_CELL_LIST) scripts/cell_rules.py
	@$(HANDOFF_PYTHON) scripts/cell_rules.py --cells $(HANDOFF_DIR)/cells --out $@.part || { rm -f $@.part; exit 1; }
	@mv $@.part $@

$(HANDOFF_DIR)/cells/master_check.log: $(HANDOFF_CELL_LIST) $(HANDOFF_VERDICT) scripts/master_check.py
	@echo "handoff: master check of the DEF and the GDS running"
	@$(HANDOFF_PYTHON) scripts/master_check.py --cells $(HANDOFF_DIR)/cells $(HANDOFF_DEF) $(HANDOFF_GDS) > $@.part 2>&1 \
	  || { grep -v "  allowed$$" $@.part; rm -f $@.part; echo "handoff: master check failed"; exit 1; }
	@mv $@.part $@
	@tail -n 1 $@

# drop maps
$(HANDOFF_DIR)/reports/ir/%_drop.png: $(HANDOFF_VERDICT) scripts/ir_map.py scripts/def_pins.py
	@$(HANDOFF_PYTHON) scripts/ir_map.py --voltages $(HANDOFF_DIR)/reports/ir/$*.voltage.csv --log $(HANDOFF_DIR)/reports/ir/$*.log \
	  --def $(HANDOFF_DEF) --out $@ > $(HANDOFF_DIR)/reports/ir/$*_drop.txt 2>&1 || { cat $(HANDOFF_DIR)/reports/ir/$*_drop.txt; exit 1; }
	@cat $(HANDOFF_DIR)/reports/ir/$*_drop.txt

# read-back checks
# $(1) what is checked, $(2) command
define handoff_check
	@mkdir -p $(@D)
	@$(2) > $@.part 2>&1 || { cat $@.part; rm -f $@.part; echo "handoff: $(1) check failed"; exit 1; }
	@mv $@.part $@
	@echo "handoff: $(1): $$(tail -n 1 $@)"
endef

$(HANDOFF_DIR)/checks/lef.log: $(HANDOFF_LEF) scripts/handoff_check.py scripts/def_pins.py
	$(call handoff_check,abstract,$(HANDOFF_PYTHON) scripts/handoff_check.py lef --lef $(HANDOFF_LEF) --def $(HANDOFF_DEF))

$(HANDOFF_DIR)/checks/pin_table.log: $(HANDOFF_VERDICT) scripts/pin_table.py scripts/def_pins.py $(PIN_TABLE)
	$(call handoff_check,integration notes,$(HANDOFF_PYTHON) scripts/pin_table.py --def $(HANDOFF_DEF) --out $(PIN_TABLE) $(PIN_TABLE_OPTIONS) --check)

$(HANDOFF_DIR)/checks/liberty_%.log: $(HANDOFF_DIR)/lib/$(TOP)_%.lib scripts/handoff_check.py scripts/liberty_ports.tcl
	$(call handoff_check,model $*,taskset -c $(HANDOFF_CPUS) $(HANDOFF_PYTHON) scripts/handoff_check.py liberty \
	  --lib $< --def $(HANDOFF_DEF) --top $(TOP) --sta "$(HANDOFF_TIMER)")

# Each mode's constraints are read at each corner, with that corner's libraries alone.
$(HANDOFF_DIR)/checks/sdc_%.log: $(HANDOFF_SDCS) $(HANDOFF_NETLISTS) scripts/handoff_check.py scripts/sdc_read.tcl
	$(call handoff_check,constraints $*,taskset -c $(HANDOFF_CPUS) $(HANDOFF_PYTHON) scripts/handoff_check.py sdc \
	  --sdc $(HANDOFF_DIR)/sdc/$(TOP)_$(call handoff_mode,$*).sdc --netlist $(HANDOFF_NETLIST) --top $(TOP) \
	  --lib $(call HANDOFF_CELL_LIBERTY,$(call handoff_corner,$*)) $(addprefix --lib ,$(HANDOFF_SRAM_LIBERTY)) \
	  --sta "$(HANDOFF_TIMER) -threads $(HANDOFF_THREADS)")

$(HANDOFF_MANIFEST): $(HANDOFF_VERDICT) $(HANDOFF_LEF) $(HANDOFF_NETLISTS) $(HANDOFF_SDCS) $(HANDOFF_MODELS) \
  $(HANDOFF_CELLS) $(HANDOFF_IR_MAPS) $(HANDOFF_CHECKS) scripts/manifest.py
	@$(HANDOFF_PYTHON) scripts/manifest.py --dir $(HANDOFF_DIR) --verdict $(HANDOFF_VERDICT) --out $@

# pin table of the integration notes, from the routed DEF
pin-table:
	$(HANDOFF_PYTHON) scripts/pin_table.py --def $(HANDOFF_LAYOUT)/final.def --out $(PIN_TABLE) $(PIN_TABLE_OPTIONS)

# self-test
# Each check must pass its good case and fail each bad one with exit 1, naming the
# fault. The committed cases are described in tests/cases/bad_views/README.rst.
HANDOFF_CASES := tests/cases/bad_views
HANDOFF_SELFTEST_DIR ?= $(BUILD)/handoff_selftest
HANDOFF_CHECK := $(HANDOFF_PYTHON) scripts/handoff_check.py
HANDOFF_CASE_SDC = $(HANDOFF_CHECK) sdc --sdc $(HANDOFF_CASES)/$(1).sdc --netlist $(HANDOFF_CASES)/block.v --top block \
  --lib $(call HANDOFF_CELL_LIBERTY,$(HANDOFF_FAST)) --sta "$(HANDOFF_TIMER)"

# $(1) case, $(2) command, $(3) exit code, $(4) texts that the output must hold, split by |
define handoff_expect
	@( $(2) ) > $(HANDOFF_SELFTEST_DIR)/$(1).log 2>&1; status=$$?; missing=""; \
	expected="$(4)"; IFS="|"; set -f; for text in $$expected; do \
	  grep -qF -- "$$text" $(HANDOFF_SELFTEST_DIR)/$(1).log || missing="$$missing '$$text'"; done; \
	if [ $$status -eq $(3) ] && [ -z "$$missing" ]; then echo "handoff self-test: $(1) gave exit $(3) as it must"; \
	else cat $(HANDOFF_SELFTEST_DIR)/$(1).log; \
	  echo "handoff self-test: $(1) gave exit $$status, expected $(3), and lacks$$missing"; exit 1; fi
endef

handoff-selftest:
	@rm -rf $(HANDOFF_SELFTEST_DIR)
	@mkdir -p $(HANDOFF_SELFTEST_DIR)
	$(call handoff_expect,run_good,$(HANDOFF_CHECK) run --run $(HANDOFF_CASES)/run_good --require $(HANDOFF_CASES)/block.def,0,run check: PASS)
	$(call handoff_expect,run_mismatch,$(HANDOFF_CHECK) run --run $(HANDOFF_CASES)/run_mismatch --require $(HANDOFF_CASES)/block.def,1,FAIL inputs: $(HANDOFF_CASES)/block.def differs)
	$(call handoff_expect,run_no_verdict,$(HANDOFF_CHECK) run --run $(HANDOFF_CASES)/run_no_verdict --require $(HANDOFF_CASES)/block.def,1,FAIL verdict:)
	$(call handoff_expect,run_missing,$(HANDOFF_CHECK) run --run $(HANDOFF_CASES)/no_run --require $(HANDOFF_CASES)/block.def,1,FAIL sign-off run:)
	$(call handoff_expect,lef_good,$(HANDOFF_CHECK) lef --lef $(HANDOFF_CASES)/good.lef --def $(HANDOFF_CASES)/block.def,0,lef check: PASS)
	$(call handoff_expect,lef_wrong_side,$(HANDOFF_CHECK) lef --lef $(HANDOFF_CASES)/wrong_side.lef --def $(HANDOFF_CASES)/block.def,1,FAIL pins: q is on the west edge|lef check: FAIL)
	$(call handoff_expect,liberty_good,$(HANDOFF_CHECK) liberty --lib $(HANDOFF_CASES)/good.lib --def $(HANDOFF_CASES)/block.def --top block --sta "$(HANDOFF_TIMER)",0,liberty check: PASS)
	$(call handoff_expect,liberty_missing_port,$(HANDOFF_CHECK) liberty --lib $(HANDOFF_CASES)/missing_port.lib --def $(HANDOFF_CASES)/block.def --top block --sta "$(HANDOFF_TIMER)",1,FAIL ports: en is missing|liberty check: FAIL)
	$(call handoff_expect,sdc_good,$(call HANDOFF_CASE_SDC,good),0,sdc check: PASS)
	$(call handoff_expect,sdc_missing_port,$(call HANDOFF_CASE_SDC,missing_port),1,port 'd[2]' not found|sdc check: FAIL)
	$(call handoff_expect,sdc_sourced,$(call HANDOFF_CASE_SDC,sourced),1,FAIL alone: command 2 sources clocks.sdc|FAIL delays: command 3|sdc check: FAIL)
	$(call handoff_expect,cells_good,$(HANDOFF_PYTHON) scripts/cell_list.py --out $(HANDOFF_SELFTEST_DIR)/cells && $(HANDOFF_PYTHON) scripts/cell_rules.py --cells $(HANDOFF_SELFTEST_DIR)/cells --out $(HANDOFF_SELFTEST_DIR)/cell_rules.txt,0,cell rules: PASS)
	$(call handoff_expect,cells_bad,$(HANDOFF_PYTHON) scripts/cell_rules.py --cells $(HANDOFF_CASES)/cells --out $(HANDOFF_SELFTEST_DIR)/bad_cell_rules.txt,1,FAIL probe_p_8 is removed|FAIL mux4_1|FAIL dlygate4sd3_1 is not allowed|FAIL buf_16 has drive 12 or 16|cell rules: FAIL)
	$(call handoff_expect,pin_table_good,$(HANDOFF_PYTHON) scripts/pin_table.py --def $(HANDOFF_CASES)/block.def --out $(HANDOFF_CASES)/pin_table.rst --check,0,matches)
	$(call handoff_expect,pin_table_stale,$(HANDOFF_PYTHON) scripts/pin_table.py --def $(HANDOFF_CASES)/block.def --out $(HANDOFF_CASES)/stale_pin_table.rst --check,1,pin table: FAIL)
	@echo "handoff self-test: every check passed its good case and failed its bad ones"
