# Physical flow targets, included by the root Makefile
VOLTRI_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

GROUP_WORK ?= $(VOLTRI_ROOT)/build/flow-group

# Runs repeat exactly only at a fixed thread count, so it is not taken from
# the command line.
GROUP_THREADS := 12

# ORFS runs in the work folder. TMPDIR stays short because Yosys's ABC can
# hang on a long one when TERM is unset, as it is in CI.
GROUP_MAKE = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(VOLTRI_ROOT)/flow/voltri_group/config.mk \
	WORK_HOME=$(GROUP_WORK) NUM_CORES=$(GROUP_THREADS)
GROUP_ORFS = mkdir -p $(GROUP_WORK) && cd $(GROUP_WORK) && $(GROUP_MAKE)

# Stage stamps
# The flow's stages run through scripts/stages.sh, which first clears every
# stage whose settings, scripts or inputs changed since its results were
# made.
STAGES = bash $(VOLTRI_ROOT)/scripts/stages.sh
GROUP_STAGES = mkdir -p $(GROUP_WORK) && cd $(GROUP_WORK) && $(STAGES)
GROUP_FLOW = $(GROUP_STAGES) flow $(GROUP_MAKE) --

# A script in an openroad session with the flow's settings and paths
GROUP_RUN = $(GROUP_ORFS) run RUN_SCRIPT=$(VOLTRI_ROOT)/$(strip $(1)) RUN_LOG_NAME_STEM=$(strip $(2))

.PHONY: flow-home group-synth group-floorplan group-place group-check group-timing \
	group-image group-routed-image ci-place

flow-home:
	@test -n "$(FLOW_HOME)" && test -f "$(FLOW_HOME)/Makefile" || \
		{ echo "FLOW_HOME must point to the flow folder of OpenROAD-flow-scripts"; exit 1; }

group-synth: flow-home
	$(GROUP_FLOW) synth

group-floorplan: flow-home
	$(GROUP_FLOW) floorplan

group-place: flow-home
	$(GROUP_FLOW) place

# Floorplan and scan targets on the placed partition
group-check: group-place
	$(call GROUP_RUN, scripts/check_floorplan.tcl, check_floorplan) CHECK_STAGE=3_place

# Worst paths at the slow corner, with the sign-off SDC in each mode
group-timing: group-place
	$(call GROUP_RUN, flow/common/report_timing.tcl, timing_func) CHECK_STAGE=3_place CHECK_MODE=func
	$(call GROUP_RUN, flow/common/report_timing.tcl, timing_shift) CHECK_STAGE=3_place CHECK_MODE=shift

group-image: group-place
	$(call GROUP_RUN, flow/common/save_image.tcl, image) \
		IMAGE_DB=$(GROUP_WORK)/results/ihp-sg13g2/voltri_group/base/3_place.odb \
		IMAGE=$(VOLTRI_ROOT)/runs/voltri_group_placed.png

# Picture of the final partition, the slew ECO's database
group-routed-image: flow-home
	$(call GROUP_RUN, flow/common/save_image.tcl, routed_image) \
		IMAGE_DB=$(GROUP_WORK)/results/ihp-sg13g2/voltri_group/eco/6_final.odb \
		IMAGE=$(VOLTRI_ROOT)/runs/voltri_group_routed.png

# CI: the flow through global placement, then the checks on its database
# and logs, with the SDC of the flow and of each sign-off mode, and the
# floorplan and scan targets
ci-place: flow-home
	$(GROUP_FLOW) 3_3_place_gp
	$(call GROUP_RUN, flow/common/check_place.tcl, check_place_flow) CHECK_STAGE=3_3_place_gp CHECK_MODE=flow
	$(call GROUP_RUN, flow/common/check_place.tcl, check_place_func) CHECK_STAGE=3_3_place_gp CHECK_MODE=func
	$(call GROUP_RUN, flow/common/check_place.tcl, check_place_shift) CHECK_STAGE=3_3_place_gp CHECK_MODE=shift
	$(call GROUP_RUN, scripts/check_floorplan.tcl, check_floorplan_gp) CHECK_STAGE=3_3_place_gp

# Clock tree, routing and GDS
group-cts: flow-home
	$(GROUP_FLOW) cts

group-grt: flow-home
	$(GROUP_FLOW) grt

group-final: flow-home
	$(GROUP_FLOW) finish

# Slew and hold ECO on the routed partition, in a variant of its own so that the base
# results stay as they are. It reads the base sign-off's extraction, so that
# run comes first. It runs again when the base's final stamp, its script or
# the extraction changed, and group-eco-run runs it in any case.
GROUP_BASE = $(GROUP_WORK)/results/ihp-sg13g2/voltri_group/base
GROUP_ECO = $(GROUP_WORK)/results/ihp-sg13g2/voltri_group/eco
GROUP_BASE_PARASITICS ?= $(VOLTRI_ROOT)/build/signoff/voltri_group/parasitics
GROUP_ECO_STEP = $(GROUP_ECO)/group-eco.stamp $(GROUP_BASE)/final.stamp \
	$(VOLTRI_ROOT)/flow/voltri_group/eco_slew.tcl $(wildcard $(GROUP_BASE_PARASITICS)/*.spef)

.PHONY: group-eco group-eco-run
group-eco: flow-home $(GROUP_BASE)/6_final.odb
	$(STAGES) step $(GROUP_ECO_STEP) -- $(MAKE) --no-print-directory -C $(VOLTRI_ROOT) group-eco-run

group-eco-run: flow-home
	$(GROUP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(VOLTRI_ROOT)/flow/voltri_group/eco_slew.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_slew ECO_BASE_RESULTS=$(GROUP_BASE) ECO_PARASITICS=$(GROUP_BASE_PARASITICS)
	cp $(GROUP_ECO)/6_1_fill.sdc $(GROUP_ECO)/6_final.sdc
	$(GROUP_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# SRAM clocks against the registers that write and read each SRAM, on the
# final partition and its sign-off extraction (make group-sram-clock
# SRAM_CORNER=fast)
SRAM_CORNER ?= slow
SRAM_SPEF = $(if $(filter fast,$(SRAM_CORNER)),fast_1p32V_m40C,slow_1p08V_125C).spef
GROUP_ECO_PARASITICS ?= $(VOLTRI_ROOT)/build/signoff/voltri_group_eco/parasitics

.PHONY: group-sram-clock
group-sram-clock: flow-home
	$(GROUP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(VOLTRI_ROOT)/flow/common/report_sram_clock.tcl \
		RUN_LOG_NAME_STEM=sram_clock_$(SRAM_CORNER) CHECK_STAGE=6_final CHECK_CORNER=$(SRAM_CORNER) \
		CHECK_SPEF=$(GROUP_ECO_PARASITICS)/$(SRAM_SPEF) CHECK_SDC=$(VOLTRI_ROOT)/constraints/voltri_group.sdc
