# VOLTRI-LAG build and sign-off

SHELL := /bin/bash
ROOT := $(CURDIR)
BUILD := build
NUM_CORES ?= 8
export NUM_CORES

.PHONY: all ci signoff handoff model count adopt-stamps clean-build

all: signoff

-include model/model.mk
-include model/model_check.mk
-include tests/xcheck/xcheck.mk
-include flow/flow.mk
-include flow/top.mk
-include tests/scan/scan.mk
-include scripts/checks.mk
-include scripts/flat.mk

# Tests run on every landing
ci:
	bash scripts/ci.sh

# Every level from its sources to GDS, then the sign-off command, flat
# timing, the scan shift simulation and the project's own checks. It takes
# hours and runs outside CI. Every step runs even when an earlier one fails,
# and the summary lists them all (build/signoff-all/summary.txt).
signoff:
	bash scripts/signoff.sh

# Hand-off views of both levels, from the final databases (the partition's
# after its slew ECO, the top's after its clock and hold ECO), the
# partition's abstract and the ECO sign-off runs' netlists, parasitics and
# resolved constraints (scripts/handoff.sh). It fails naming every view
# that is missing or empty.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_GROUP_RESULTS ?= $(BUILD)/flow-group/results/ihp-sg13g2/voltri_group/eco
HANDOFF_TOP_RESULTS ?= $(BUILD)/flow-top/results/ihp-sg13g2/voltri_lag/eco
HANDOFF_GROUP_SIGNOFF ?= $(BUILD)/signoff/voltri_group_eco
HANDOFF_TOP_SIGNOFF ?= $(BUILD)/signoff/voltri_lag_eco
HANDOFF_VIEWS ?= $(BUILD)/flow-top/group

handoff:
	HANDOFF=$(HANDOFF) HANDOFF_GROUP_RESULTS=$(HANDOFF_GROUP_RESULTS) HANDOFF_TOP_RESULTS=$(HANDOFF_TOP_RESULTS) \
		HANDOFF_GROUP_SIGNOFF=$(HANDOFF_GROUP_SIGNOFF) HANDOFF_TOP_SIGNOFF=$(HANDOFF_TOP_SIGNOFF) \
		HANDOFF_VIEWS=$(HANDOFF_VIEWS) bash scripts/handoff.sh

# Cells of each level at its first synthesis (runs/sizing.rst)
count:
	mkdir -p $(BUILD)/count
	for level in voltri_group voltri_lag; do \
		LEVEL=$$level COUNT_OUT=$(BUILD)/count/$$level.stat \
			yosys -q -l $(BUILD)/count/$$level.log -c scripts/count_cells.tcl || exit 1; \
	done
	awk '/ cells$$/ {cells[FILENAME] = $$1} /sg13g2_dfrbpq_1$$/ {flops[FILENAME] = $$1} \
		END {group = "$(BUILD)/count/voltri_group.stat"; top = "$(BUILD)/count/voltri_lag.stat"; \
		if (!(group in cells) || !(top in cells) || !(group in flops) || !(top in flops)) {print "count: no cell count"; exit 1} \
		printf "voltri_group: %d cells, %d flip-flops\n", cells[group], flops[group]; \
		printf "voltri_lag without its partitions: %d cells, %d flip-flops\n", \
			cells[top] - 4 * cells[group], flops[top] - 4 * flops[group]}' \
		$(BUILD)/count/voltri_group.stat $(BUILD)/count/voltri_lag.stat | tee $(BUILD)/count/summary.txt

# Stamps for results that were made from the current files, in a build
# folder from before the stage stamps (make adopt-stamps LEVEL=group)
ADOPT_STAMPS_group = $(GROUP_STAGES) adopt $(GROUP_MAKE)
ADOPT_STAMPS_group-eco = $(STAGES) adopt-step $(GROUP_ECO_STEP)
ADOPT_STAMPS_group-abstract = $(STAGES) adopt-step $(GROUP_ABSTRACT_STEP)
ADOPT_STAMPS_top = $(TOP_STAGES) adopt $(TOP_MAKE)
ADOPT_STAMPS_top-eco = $(STAGES) adopt-step $(TOP_ECO_STEP)

adopt-stamps:
	$(if $(ADOPT_STAMPS_$(LEVEL)),$(ADOPT_STAMPS_$(LEVEL)),$(error LEVEL must be group, group-eco, group-abstract, top or top-eco))

clean-build:
	rm -rf $(BUILD)/*
