# ============================================================================
# Makefile
# Build, check and sign off Bemidji-LLC
# ============================================================================

SHELL := /bin/bash

.PHONY: all ci signoff signoff-bank signoff-slice views

all: signoff

include flow/flow.mk
include tb/bench.mk
include tb/bank/bench.mk
include scripts/targets.mk
include model/model.mk
include scripts/handoff/handoff.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off of each level, bank first
# ----------------------------------------------------------------------------

# SIGNOFF_ARGS=--record renews runs/signoff.csv on a release run
SIGNOFF_ARGS ?=

signoff-bank: $(BANK_ECO_FINAL) $(llc_bank_VIEWS)
	signoff run signoff/llc_bank.toml $(SIGNOFF_ARGS)

signoff-slice: signoff-bank tb-src $(SLICE_ECO_FINAL) $(SLICE_ECO)/6_final_rc.spef
	signoff run signoff/llc_slice.toml $(SIGNOFF_ARGS)

# The command's verdicts on both levels, then the project's own checks
signoff: signoff-slice
	$(MAKE) bank-scan-sim
	$(MAKE) slice-scan-sim
	$(MAKE) targets
