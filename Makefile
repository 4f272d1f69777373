# ============================================================================
# Makefile
# Build, check and sign off Bemidji-LLC
# ============================================================================

SHELL := /bin/bash

.PHONY: all ci signoff signoff-bank signoff-slice signoff-eco views

all: signoff

include flow/flow.mk
include flow/ring_age.mk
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

signoff-slice: signoff-bank $(SLICE_ECO_FINAL) $(SLICE_ECO)/6_final_rc.spef
	signoff run signoff/llc_slice.toml $(SIGNOFF_ARGS)

# Release 1.2: the ring age ECO on the signed-off 1.1 top, under its own
# configuration, and its scan shift
signoff-eco: signoff-slice $(AGE_NETLIST) $(SLICE_AGE_FINAL) $(SLICE_AGE)/6_final_rc.spef
	signoff run signoff/llc_slice_eco.toml $(SIGNOFF_ARGS)
	$(MAKE) slice-scan-sim SLICE_SCAN_NETLIST=$(SLICE_AGE)/6_final.v SLICE_SCAN_CHAINS=$(SLICE_AGE)/scan_chains_tree.txt \
	  SLICE_SCAN_DIR=build/ring_age/scan_shift

# The command's verdicts on the bank, the 1.1 top and the ECO, then the
# project's own checks; the targets read the layouts of release 1.2
signoff: signoff-eco
	$(MAKE) bank-scan-sim
	$(MAKE) slice-scan-sim
	$(MAKE) targets
