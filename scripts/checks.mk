# Physical targets that the sign-off run does not measure, included by the
# root Makefile
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Inputs
# Each level stands as its ECO left it.
CHECKS_GROUP_DB ?= $(CHECKS_ROOT)/build/flow-group/results/ihp-sg13g2/voltri_group/eco/6_final.odb
CHECKS_TOP_DB ?= $(CHECKS_ROOT)/build/flow-top/results/ihp-sg13g2/voltri_lag/eco/6_final.odb
CHECKS_GROUP_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/voltri_group_eco
CHECKS_TOP_SIGNOFF ?= $(CHECKS_ROOT)/build/signoff/voltri_lag_eco
CHECKS_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef

# Limits of the specification
CHECKS_UTILIZATION_PCT ?= 52
CHECKS_CHANNEL_UM ?= 40
CHECKS_HOLD_PCT ?= 10
CHECKS_DENSITY_RATIO ?= 1.0

CHECKS_OPENROAD = openroad -exit -no_init -no_splash -threads 1
CHECKS_DENSITY_OPENROAD = openroad -python -no_splash -exit -threads 1

.PHONY: checks check-utilization check-channels check-hold-buffers check-current-density

check-utilization:
	CHECK_DB=$(CHECKS_GROUP_DB) CHECK_LIMIT=$(CHECKS_UTILIZATION_PCT) \
		$(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_utilization.tcl

check-channels:
	CHECK_DB=$(CHECKS_TOP_DB) CHECK_LIMIT=$(CHECKS_CHANNEL_UM) \
		$(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_channels.tcl

# Both levels run even when the first fails.
check-hold-buffers:
	status=0; \
	for db in $(CHECKS_GROUP_DB) $(CHECKS_TOP_DB); do \
		CHECK_DB=$$db CHECK_LIMIT=$(CHECKS_HOLD_PCT) \
			$(CHECKS_OPENROAD) $(CHECKS_ROOT)/scripts/check_hold_buffers.tcl || status=1; \
	done; \
	exit $$status

# Each level against the database that its sign-off run read, both run
check-current-density:
	status=0; \
	for level in "$(CHECKS_GROUP_DB) $(CHECKS_GROUP_SIGNOFF)" "$(CHECKS_TOP_DB) $(CHECKS_TOP_SIGNOFF)"; do \
		set -- $$level; \
		$(CHECKS_DENSITY_OPENROAD) $(CHECKS_ROOT)/scripts/check_current_density.py \
			--lef $(CHECKS_TECH_LEF) --limit $(CHECKS_DENSITY_RATIO) --db $$1 --signoff $$2 || status=1; \
	done; \
	exit $$status

# All four, each run to its verdict
checks:
	status=0; \
	for target in check-utilization check-channels check-hold-buffers check-current-density; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# Antenna check of the GDS, with the metal and gates inside the macros, in
# which a driver or diode counts only from the metal that joins it
# (scripts/antenna_gds.sh). Each configuration's GDS runs in a folder of its
# own; antenna-gds runs all four, each to its verdict. antenna-gds-cases
# runs it on five small layouts with known answers (tests/antenna).
ANTENNA_OUT ?= $(CHECKS_ROOT)/build/antenna
ANTENNA_GROUP_GDS = $(CHECKS_ROOT)/build/flow-group/results/ihp-sg13g2/voltri_group
ANTENNA_TOP_GDS = $(CHECKS_ROOT)/build/flow-top/results/ihp-sg13g2/voltri_lag
ANTENNA_CHECK = bash $(CHECKS_ROOT)/scripts/antenna_gds.sh

.PHONY: antenna-gds antenna-gds-group antenna-gds-group-eco antenna-gds-top antenna-gds-top-eco antenna-gds-cases
antenna-gds-group:
	$(ANTENNA_CHECK) $(ANTENNA_GROUP_GDS)/base/6_final.gds voltri_group $(ANTENNA_OUT)/voltri_group
antenna-gds-group-eco:
	$(ANTENNA_CHECK) $(ANTENNA_GROUP_GDS)/eco/6_final.gds voltri_group $(ANTENNA_OUT)/voltri_group_eco
antenna-gds-top:
	$(ANTENNA_CHECK) $(ANTENNA_TOP_GDS)/base/6_final.gds voltri_lag $(ANTENNA_OUT)/voltri_lag
antenna-gds-top-eco:
	$(ANTENNA_CHECK) $(ANTENNA_TOP_GDS)/eco/6_final.gds voltri_lag $(ANTENNA_OUT)/voltri_lag_eco

antenna-gds:
	status=0; \
	for target in antenna-gds-group antenna-gds-group-eco antenna-gds-top antenna-gds-top-eco; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# Each case must give its known verdict (tests/antenna/make_cases.py).
antenna-gds-cases:
	rm -rf $(ANTENNA_OUT)/cases
	klayout -b -r $(CHECKS_ROOT)/tests/antenna/make_cases.py -rd out=$(ANTENNA_OUT)/cases
	status=0; \
	for case in plate_m1:fail diode_m1:pass diode_m3:fail ratio_209:pass ratio_230:fail; do \
		name=$${case%%:*}; want=$${case#*:}; \
		if ANTENNA_THREADS=1 $(ANTENNA_CHECK) $(ANTENNA_OUT)/cases/$$name.gds $$name $(ANTENNA_OUT)/cases/$$name > /dev/null 2>&1; \
		then got=pass; else got=fail; fi; \
		if ! grep -q "antenna_gds: [0-9]* rules read" $(ANTENNA_OUT)/cases/$$name/summary.txt 2>/dev/null; then got="no report"; fi; \
		echo "antenna-gds-cases: $$name $$got, expected $$want"; \
		[ "$$got" = "$$want" ] || status=1; \
	done; \
	exit $$status
