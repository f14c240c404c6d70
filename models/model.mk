# ----------------------------------------------------------------------------
# model.mk : protocol model checks, run outside CI
# ----------------------------------------------------------------------------

MODEL_SOURCE  := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_OUT     ?= build/model
MODEL_THREADS ?= 4

.PHONY: model
model:
	bash $(MODEL_SOURCE)/check_models.sh $(MODEL_OUT) $(MODEL_THREADS)
