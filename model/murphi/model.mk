# ============================================================================
# model.mk : Murphi checks of the host link and context pipeline
# ============================================================================

MODEL_DIR := $(dir $(lastword $(MAKEFILE_LIST)))

.PHONY: model
model:
	sh $(MODEL_DIR)run.sh
