# ============================================================================
# Makefile
# Build, check and sign off Bemidji-LLC
# ============================================================================

SHELL := /bin/bash

.PHONY: all ci signoff signoff-bank signoff-slice views

all: signoff

include flow/flow.mk
include tb/bench.mk
include scripts/targets.mk
include model/model.mk

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------

ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Sign-off of each level, bank first
# ----------------------------------------------------------------------------

signoff-bank:
	signoff run signoff/llc_bank.toml

signoff-slice: signoff-bank
	signoff run signoff/llc_slice.toml

signoff: signoff-slice
