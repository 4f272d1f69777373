# ============================================================================
# model.mk
# Murphi model checks of the slice
# ============================================================================

MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT   ?= 300

.PHONY: model

model:
	MODEL_THREADS=$(MODEL_THREADS) MODEL_LIMIT=$(MODEL_LIMIT) bash model/check.sh $(MODEL_BUILD)
