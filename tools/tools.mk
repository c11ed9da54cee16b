# Tool commands and common options

# synthesis, place and route, simulation, equivalence
SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQCHECK ?= eqcheck

# Synthesis takes four threads, pinned to four cores.
SYNTH_THREADS ?= 4
SYNTH_CPUS ?= 0-3
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = env SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_OUT=$(SYNTH_DIR) SYNTH_DEFINES="$(SYNTH_DEFINES)" taskset -c $(SYNTH_CPUS) $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_VERSION = $(SYNTH) --version
SYNTH_DEFINES = $(shell $(PYTHON) scripts/design_json.py defines 2>/dev/null)

# Layout stages take eight threads, pinned to eight cores apart from synthesis.
PNR_THREADS ?= 8
PNR_CPUS ?= 7-14
# Hooks hold what only this router takes; each stage sources its own if present.
FLOW_HOOK_FILES := $(wildcard tools/hooks/*.tcl)
PNR_RUN = env FLOW_HOOKS=tools/hooks taskset -c $(PNR_CPUS) $(PNR) -threads $(PNR_THREADS) -no_splash -exit

# bench runs in the simulator
SIM_THREADS ?= 4
SIM_RUN = env SIM=$(SIM) SIM_THREADS=$(SIM_THREADS) tools/simulate.sh

# equivalence of a netlist with the RTL
EQCHECK_THREADS ?= 4
EQUIVALENCE_RUN = env SYNTH=$(SYNTH) EQCHECK=$(EQCHECK) EQCHECK_THREADS=$(EQCHECK_THREADS) tools/equivalence.sh

# versions, for the records of runs
TOOL_VERSIONS = $(SYNTH) --version && $(PNR) -version && $(SIM) --version && $(EQCHECK) --version
