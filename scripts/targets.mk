# ============================================================================
# targets.mk
# Target checks, flat timing and four-state simulation
# ============================================================================

include tools/tools.mk

# The checks take the router and simulator from the tool settings, and
# share the machine with the flows of both levels.
TARGETS_ENV = PNR='$(PNR_EXE)' SIM='$(SIM_CMD)' PNR_THREADS=4 \
              FLOW_HOME='$(or $(FLOW_HOME),/opt/orfs/flow)'

.PHONY: targets flat-timing four-state

# One verdict line a check, then the count; TARGETS_ONLY='slvt channels'
# runs some of them
targets:
	@$(TARGETS_ENV) scripts/targets/run.sh

flat-timing:
	@$(TARGETS_ENV) scripts/flat_timing/run.sh

# FOUR_STATE_RTL names another copy of the RTL
four-state:
	@$(TARGETS_ENV) scripts/four_state/run.sh
