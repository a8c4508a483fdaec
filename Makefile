# VOLTRI-LAG build and sign-off

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all ci signoff model clean-build

all: signoff

-include model/model.mk
-include model/model_check.mk
-include flow/flow.mk
-include flow/top.mk

# Tests run on every landing
ci:
	bash scripts/ci.sh

clean-build:
	rm -rf $(BUILD)/*
