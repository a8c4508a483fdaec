# Reference model self-test and vector comparison

MODEL_CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
MODEL_CHECK_BUILD ?= $(MODEL_CHECK_ROOT)/build/model-check
MODEL_CHECK_VECTORS ?= $(MODEL_CHECK_ROOT)/tb/vectors/cases.memh
MODEL_CHECK_PYTHON ?= python3

.PHONY: model-check
model-check:
	cd $(MODEL_CHECK_ROOT) && $(MODEL_CHECK_PYTHON) model/voltri_model.py --self-test
	mkdir -p $(MODEL_CHECK_BUILD)
	rm -f $(MODEL_CHECK_BUILD)/cases.memh $(MODEL_CHECK_BUILD)/cases.diff
	cd $(MODEL_CHECK_ROOT) && $(MODEL_CHECK_PYTHON) model/voltri_model.py \
		--write-vectors tests/cases $(MODEL_CHECK_BUILD)/cases.memh
	@if diff -u $(MODEL_CHECK_VECTORS) $(MODEL_CHECK_BUILD)/cases.memh > $(MODEL_CHECK_BUILD)/cases.diff; then \
		echo "model-check: $(MODEL_CHECK_VECTORS) matches the model"; \
	else \
		head -n 40 $(MODEL_CHECK_BUILD)/cases.diff; \
		echo "model-check: $(MODEL_CHECK_VECTORS) differs from the model, see $(MODEL_CHECK_BUILD)/cases.diff"; \
		exit 1; \
	fi
