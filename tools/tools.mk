# ============================================================================
# tools.mk
# Tool names and options for every flow step
# ============================================================================

ifndef TOOLS_MK
TOOLS_MK := 1

# Tools
SYNTH_EXE   := gatesyn
PNR_EXE     := /usr/local/bin/laypnr
SIM_EXE     := poppy
EQUIV_EXE   := eqcheck

# Synthesis
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_THREADS := 8
SYNTH_SDC_DIR := /opt/signoff
SYNTH_CMD      = $(SYNTH_EXE) --run-record $$SYNTH_OUT_DIR/run.json $(SYNTH_SCRIPT)

# Place and route, as the layout flow's tool. The layout hooks source the
# router's own settings from PNR_SETTINGS_TCL.
PNR_SETTINGS  := tools/pnr_settings.tcl
PNR_ORFS_ARGS  = OPENROAD_EXE=$(PNR_EXE) PNR_SETTINGS_TCL=$(CURDIR)/$(PNR_SETTINGS)

# Simulation of a netlist with the kit's cell models, timing paths off
SIM_CMD = $(SIM_EXE) sim -nospecify

# Equivalence of a level's netlist with its RTL: level, netlist, working
# folder, job and RTL, with the libraries in EQUIV_LIBS
EQUIV_CMD          := tools/equiv.sh
EQUIV_JOB_llc_bank := tools/equiv_llc_bank.yaml

# The landing checks first see that every tool above is installed
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
	  command -v $$tool > /dev/null || { echo "tool $$tool is not installed"; exit 1; }; \
	done

endif
