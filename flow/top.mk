# Physical flow of the voltri_lag top, included by the root Makefile
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

TOP_WORK = $(TOP_ROOT)/build/flow-top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/voltri_lag/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/voltri_lag/base
TOP_CONFIG = $(TOP_ROOT)/flow/voltri_lag/config.mk

# Runs repeat exactly only at a fixed thread count, so it is not taken from
# the command line.
TOP_THREADS := 8

TOP_ORFS = mkdir -p $(TOP_WORK) && cd $(TOP_WORK) && \
	env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	GROUP_ABSTRACT=$(GROUP_ABSTRACT) NUM_CORES=$(TOP_THREADS)

TOP_OPENROAD = cd $(TOP_ROOT) && openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

# Partition abstract
# The views are written from the placed partition, one session a corner,
# because with several corners loaded every view gets the slow corner's
# clock-to-output. They are estimates until the partition is routed.
GROUP_ABSTRACT = $(TOP_WORK)/group
GROUP_ABSTRACT_STAGE = 3_place
GROUP_PLACED = $(TOP_ROOT)/build/flow-group/results/ihp-sg13g2/voltri_group/base/$(GROUP_ABSTRACT_STAGE).odb
GROUP_SOURCES = $(wildcard $(TOP_ROOT)/rtl/common/*.sv $(TOP_ROOT)/rtl/group/*.sv \
	$(TOP_ROOT)/flow/common/* $(TOP_ROOT)/flow/voltri_group/*) $(TOP_ROOT)/constraints/voltri_group.sdc
GROUP_VIEWS_WORK = $(TOP_WORK)/group-views
GROUP_VIEWS = $(GROUP_VIEWS_WORK)/results/ihp-sg13g2/voltri_group/base
GROUP_VIEWS_ORFS = cd $(GROUP_VIEWS_WORK) && \
	env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/voltri_group/config.mk WORK_HOME=$(GROUP_VIEWS_WORK) \
	NUM_CORES=$(TOP_THREADS) ABSTRACT_SOURCE=$(GROUP_ABSTRACT_STAGE)

.PHONY: group-abstract top-synth top-floorplan top-place top-check top-timing top-image

$(GROUP_PLACED): $(GROUP_SOURCES)
	$(MAKE) --no-print-directory -C $(TOP_ROOT) group-place

$(GROUP_ABSTRACT)/voltri_group.lef: $(GROUP_PLACED)
	mkdir -p $(GROUP_VIEWS) $(GROUP_ABSTRACT)
	cp $(GROUP_PLACED) $(GROUP_PLACED:.odb=.sdc) $(GROUP_VIEWS)/
	$(GROUP_VIEWS_ORFS) CORNERS=slow do-generate_abstract
	$(GROUP_VIEWS_ORFS) CORNERS=fast do-generate_abstract
	cp $(GROUP_VIEWS)/voltri_group_slow.lib $(GROUP_VIEWS)/voltri_group_fast.lib $(GROUP_ABSTRACT)/
	cp $(GROUP_VIEWS)/voltri_group.lef $(GROUP_ABSTRACT)/

group-abstract: $(GROUP_ABSTRACT)/voltri_group.lef

# Top stages
top-synth: flow-home group-abstract
	$(TOP_ORFS) synth

top-floorplan: top-synth
	$(TOP_ORFS) floorplan

top-place: top-floorplan
	$(TOP_ORFS) place
	$(MAKE) --no-print-directory -C $(TOP_ROOT) top-check top-timing top-image

# A script in an openroad session with the flow's settings and paths
TOP_RUN = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/$(strip $(1)) RUN_LOG_NAME_STEM=$(strip $(2))

# Floorplan, pin, layer and scan targets on the placed top
top-check:
	$(call TOP_RUN, scripts/check_top_floorplan.tcl, check_top_floorplan) CHECK_STAGE=3_place

# Slow-corner timing with ideal clocks in each mode, and the spine's utilization
top-timing:
	$(call TOP_RUN, flow/common/report_timing.tcl, timing_func) CHECK_STAGE=3_place CHECK_MODE=func
	$(call TOP_RUN, flow/common/report_timing.tcl, timing_shift) CHECK_STAGE=3_place CHECK_MODE=shift
	$(call TOP_RUN, flow/voltri_lag/report_spine.tcl, spine) CHECK_STAGE=3_place

top-image:
	$(call TOP_RUN, flow/common/save_image.tcl, image) \
		IMAGE_DB=$(TOP_RESULTS)/3_place.odb IMAGE=$(TOP_ROOT)/runs/voltri_lag_placed.png
