# Physical flow of the voltri_lag top, included by the root Makefile
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

TOP_WORK = $(TOP_ROOT)/build/flow-top
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/voltri_lag/base
TOP_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/voltri_lag/base
TOP_CONFIG = $(TOP_ROOT)/flow/voltri_lag/config.mk
TOP_SRAM_GDS = $(TOP_WORK)/sram/RM_IHPSG13_2P_256x16_c2_bm_bist.gds

# Runs repeat exactly only at a fixed thread count, so it is not taken from
# the command line.
TOP_THREADS := 12

TOP_MAKE = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	GROUP_ABSTRACT=$(GROUP_ABSTRACT) NUM_CORES=$(TOP_THREADS)
TOP_ORFS = mkdir -p $(TOP_WORK) && cd $(TOP_WORK) && $(TOP_MAKE)
TOP_STAGES = mkdir -p $(TOP_WORK) && cd $(TOP_WORK) && $(STAGES)
TOP_FLOW = $(TOP_STAGES) flow $(TOP_MAKE) --

# Partition abstract
# The views are written from a partition database, one session a corner,
# because with several corners loaded every view gets the slow corner's
# clock-to-output. The SDC loses its driving cells first, since
# write_timing_model would count them into every arc. Each view's library
# is named after its corner, because OpenSTA keeps only one library of a
# name. The views are estimates until the partition is routed. Before the
# partition is placed, GROUP_ABSTRACT_STAGE=2_floorplan takes its floorplan.
# The abstract declares no symmetry, and the copies stand mirrored, so the
# LEF gets SYMMETRY X Y. From a database with a clock tree, the mean
# latency of the partition's registers is written to insertion.txt, which
# the top's tree aims at. A routed partition is timed there on its
# sign-off extraction at slow, so that run comes first. The abstract is
# made again when the partition's database, its extraction or the script
# that reads the latency changes.
GROUP_ABSTRACT = $(TOP_WORK)/group
GROUP_INSERTION_SPEF ?= $(TOP_ROOT)/build/signoff/voltri_group_eco/parasitics/slow_1p08V_125C.spef
GROUP_ABSTRACT_STAGE ?= 3_place
# The partition's final database is the slew ECO's (make group-eco).
GROUP_RESULTS ?= $(TOP_ROOT)/build/flow-group/results/ihp-sg13g2/voltri_group/eco
GROUP_SOURCE_DB = $(GROUP_RESULTS)/$(GROUP_ABSTRACT_STAGE).odb
GROUP_VIEWS_WORK = $(TOP_WORK)/group-views
GROUP_VIEWS = $(GROUP_VIEWS_WORK)/results/ihp-sg13g2/voltri_group/base
GROUP_VIEWS_ORFS = cd $(GROUP_VIEWS_WORK) && \
	env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/voltri_group/config.mk WORK_HOME=$(GROUP_VIEWS_WORK) \
	NUM_CORES=$(TOP_THREADS) ABSTRACT_SOURCE=$(GROUP_ABSTRACT_STAGE)

GROUP_ABSTRACT_STEP = $(GROUP_ABSTRACT)/group-abstract.stamp GROUP_ABSTRACT_STAGE=$(GROUP_ABSTRACT_STAGE) \
	$(GROUP_SOURCE_DB) $(GROUP_SOURCE_DB:.odb=.sdc) $(TOP_ROOT)/flow/voltri_lag/group_insertion.tcl \
	$(if $(filter 6_%,$(GROUP_ABSTRACT_STAGE)),$(GROUP_INSERTION_SPEF))

.PHONY: group-abstract group-abstract-run top-synth top-floorplan top-place top-check top-timing top-image \
	top-netlist top-cts top-grt top-final top-corner top-clock-layers top-htree-image

# The partition's own flow is not started from here: its database must exist.
group-abstract: flow-home
	@test -f $(GROUP_SOURCE_DB) || { echo "no partition database $(GROUP_SOURCE_DB)"; exit 1; }
	$(STAGES) step $(GROUP_ABSTRACT_STEP) -- $(MAKE) --no-print-directory -C $(TOP_ROOT) group-abstract-run

group-abstract-run: flow-home
	mkdir -p $(GROUP_VIEWS) $(GROUP_ABSTRACT)
	cp $(GROUP_SOURCE_DB) $(GROUP_VIEWS)/
	sed '/^set_driving_cell/d' $(GROUP_SOURCE_DB:.odb=.sdc) > $(GROUP_VIEWS)/$(GROUP_ABSTRACT_STAGE).sdc
	$(GROUP_VIEWS_ORFS) CORNERS=slow do-generate_abstract
	$(GROUP_VIEWS_ORFS) CORNERS=typ do-generate_abstract
	$(GROUP_VIEWS_ORFS) CORNERS=fast do-generate_abstract
	for corner in slow typ fast; do \
		sed "1s/^library (voltri_group)/library (voltri_group_$$corner)/" $(GROUP_VIEWS)/voltri_group_$$corner.lib \
			> $(GROUP_ABSTRACT)/voltri_group_$$corner.lib || exit 1; \
	done
	sed '/^  SIZE /a\  SYMMETRY X Y ;' $(GROUP_VIEWS)/voltri_group.lef > $(GROUP_ABSTRACT)/voltri_group.lef
	rm -f $(GROUP_ABSTRACT)/insertion.txt
	case $(GROUP_ABSTRACT_STAGE) in 2_*|3_*) spef= ;; 6_*) spef=$(GROUP_INSERTION_SPEF) ;; *) spef= ;; esac; \
	if [ -n "$$spef" ] && [ ! -f "$$spef" ]; then echo "no partition extraction $$spef"; exit 1; fi; \
	case $(GROUP_ABSTRACT_STAGE) in 2_*|3_*) ;; *) \
		$(GROUP_VIEWS_ORFS) CORNERS=slow run RUN_SCRIPT=$(TOP_ROOT)/flow/voltri_lag/group_insertion.tcl \
			RUN_LOG_NAME_STEM=group_insertion GROUP_INSERTION_STAGE=$(GROUP_ABSTRACT_STAGE) \
			GROUP_INSERTION_SPEF=$$spef GROUP_INSERTION_FILE=$(GROUP_ABSTRACT)/insertion.txt || exit 1 ;; \
	esac
	echo "$(GROUP_SOURCE_DB)" > $(GROUP_ABSTRACT)/source.txt

$(GROUP_ABSTRACT)/voltri_group.lef:
	$(MAKE) --no-print-directory -C $(TOP_ROOT) group-abstract

# Top stages
# The partition's views are settings of the top's synthesis, so a new
# abstract redoes the top from there.
top-synth: flow-home $(GROUP_ABSTRACT)/voltri_group.lef
	$(TOP_FLOW) synth

top-floorplan: top-synth
	$(TOP_FLOW) floorplan

top-place: top-floorplan
	$(TOP_FLOW) place
	$(MAKE) --no-print-directory -C $(TOP_ROOT) top-check top-timing top-image

# Clock tree, routing and GDS
# Hold is then repaired in one session for each corner and mode of
# TOP_HOLD_SESSIONS, because with both corners loaded the tree's repair
# leaves out the paths between clk and axil_clk (eco_hold.tcl). The
# sessions edit 4_cts.odb, once for each tree: the mark holds the digest of
# the database that they wrote. Both settings belong to the tree stage, so
# a change of either builds the tree again.
TOP_HOLD_MARK = $(TOP_RESULTS)/4_cts.hold
top-cts: flow-home
	$(TOP_FLOW) cts
	if [ "$$(cat $(TOP_HOLD_MARK) 2>/dev/null)" != "$$(sha256sum < $(TOP_RESULTS)/4_cts.odb)" ]; then \
		sessions=$$($(TOP_MAKE) print-TOP_HOLD_SESSIONS | sed -n 's/^TOP_HOLD_SESSIONS: //p'); \
		test -n "$$sessions" || { echo "top-cts: no hold sessions in TOP_HOLD_SESSIONS"; exit 1; }; \
		for step in $$sessions; do \
			corner=$${step%%:*}; mode=$${step#*:}; \
			$(TOP_ORFS) CORNERS=$$corner run RUN_SCRIPT=$(TOP_ROOT)/flow/voltri_lag/eco_hold.tcl \
				RUN_LOG_NAME_STEM=4_2_hold_$${mode}_$$corner ECO_HOLD_MODE=$$mode ECO_HOLD_ROUTE=0 \
				ECO_HOLD_INPUT=$(TOP_RESULTS)/4_cts.odb ECO_HOLD_SPEF= ECO_HOLD_OUTPUT=$(TOP_RESULTS)/4_cts.odb || exit 1; \
		done; \
		sha256sum < $(TOP_RESULTS)/4_cts.odb > $(TOP_HOLD_MARK); \
	fi

top-grt: flow-home
	$(TOP_FLOW) grt

top-final: flow-home $(TOP_SRAM_GDS)
	$(TOP_FLOW) finish

# Member-table SRAM layout with cell names of its own (final.mk)
$(TOP_SRAM_GDS): $(TOP_ROOT)/flow/voltri_lag/sram_gds.py
	mkdir -p $(dir $@)
	klayout -b -r $< -rd source=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(notdir $@) -rd target=$@

# Clock balance and hold ECO on the routed top, in a variant of its own so
# that the base results stay as they are. It reads the top's sign-off
# extraction, so that run comes first. The clock gates' root is sized next,
# in a session with the shift constraints alone (eco_gates.tcl). The hold
# ECO at the fast corner alone follows, one session for each mode, on the
# extraction that the flow's report step makes of that, and then the nets that its
# routing left with violations are routed again. The roots' delays are then
# sized once more on the extraction of the routed ECO. Last, every output
# whose net also feeds logic gets a buffer, and a clock driver over the
# fanout limit gets copies beside it (eco_drivers.tcl). As for the partition,
# it runs again when the base's final stamp, its scripts or the extraction
# changed, and top-eco-run runs it in any case.
TOP_ECO = $(TOP_WORK)/results/ihp-sg13g2/voltri_lag/eco
TOP_ECO_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/voltri_lag/eco
TOP_BASE_PARASITICS ?= $(TOP_ROOT)/build/signoff/voltri_lag/parasitics
TOP_ECO_STEP = $(TOP_ECO)/top-eco.stamp $(TOP_RESULTS)/final.stamp \
	$(addprefix $(TOP_ROOT)/flow/voltri_lag/,eco_clock.tcl eco_gates.tcl eco_hold.tcl eco_drc.tcl eco_balance.tcl eco_drivers.tcl eco_flat.tcl eco_wires.tcl) \
	$(wildcard $(TOP_BASE_PARASITICS)/*.spef)

.PHONY: top-eco top-eco-run
top-eco: flow-home $(TOP_RESULTS)/6_final.odb
	$(STAGES) step $(TOP_ECO_STEP) -- $(MAKE) --no-print-directory -C $(TOP_ROOT) top-eco-run

top-eco-run: flow-home $(TOP_SRAM_GDS)
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/voltri_lag/eco_clock.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_clock ECO_BASE_RESULTS=$(TOP_RESULTS) ECO_BASE_REPORTS=$(TOP_REPORTS) \
		ECO_PARASITICS=$(TOP_BASE_PARASITICS)
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report
	$(TOP_ORFS) FLOW_VARIANT=eco CORNERS=slow run RUN_SCRIPT=$(TOP_ROOT)/flow/voltri_lag/eco_gates.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_gates ECO_GATES_INPUT=$(TOP_ECO)/6_final.odb \
		ECO_GATES_SPEF=$(TOP_ECO)/6_final.spef ECO_GATES_OUTPUT=$(TOP_ECO)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report
	$(TOP_ORFS) FLOW_VARIANT=eco CORNERS=fast run RUN_SCRIPT=$(TOP_ROOT)/flow/voltri_lag/eco_hold.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_hold_func ECO_HOLD_MODE=func ECO_HOLD_ROUTE=0 \
		ECO_HOLD_INPUT=$(TOP_ECO)/6_final.odb ECO_HOLD_SPEF=$(TOP_ECO)/6_final.spef \
		ECO_HOLD_OUTPUT=$(TOP_ECO)/6_0_hold_func.odb
	$(TOP_ORFS) FLOW_VARIANT=eco CORNERS=fast run RUN_SCRIPT=$(TOP_ROOT)/flow/voltri_lag/eco_hold.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_hold_shift ECO_HOLD_MODE=shift ECO_HOLD_ROUTE=1 \
		ECO_HOLD_INPUT=$(TOP_ECO)/6_0_hold_func.odb ECO_HOLD_SPEF=$(TOP_ECO)/6_final.spef \
		ECO_HOLD_OUTPUT=$(TOP_ECO)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/voltri_lag/eco_drc.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_drc ECO_DRC_INPUT=$(TOP_ECO)/6_1_fill.odb \
		ECO_DRC_REPORT=$(TOP_ECO_REPORTS)/6_eco_hold_route_drc.rpt ECO_DRC_OUTPUT=$(TOP_ECO)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/voltri_lag/eco_balance.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_balance ECO_BALANCE_INPUT=$(TOP_ECO)/6_final.odb \
		ECO_BALANCE_SPEF=$(TOP_ECO)/6_final.spef ECO_BALANCE_OUTPUT=$(TOP_ECO)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/voltri_lag/eco_drivers.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_drivers ECO_DRIVERS_INPUT=$(TOP_ECO)/6_1_fill.odb \
		ECO_DRIVERS_OUTPUT=$(TOP_ECO)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report
	$(MAKE) --no-print-directory -C $(TOP_ROOT) top-eco-flat

# Late port roots and slow scan inputs, on the extraction of the finished
# ECO (eco_flat.tcl), then weak drivers of long wires on the extraction
# after that (eco_wires.tcl), the final report and GDS
.PHONY: top-eco-flat
top-eco-flat: flow-home $(TOP_SRAM_GDS)
	$(TOP_ORFS) FLOW_VARIANT=eco CORNERS=slow run RUN_SCRIPT=$(TOP_ROOT)/flow/voltri_lag/eco_flat.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_flat ECO_FLAT_INPUT=$(TOP_ECO)/6_final.odb \
		ECO_FLAT_SPEF=$(TOP_ECO)/6_final.spef ECO_FLAT_OUTPUT=$(TOP_ECO)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report
	$(TOP_ORFS) FLOW_VARIANT=eco CORNERS=slow run RUN_SCRIPT=$(TOP_ROOT)/flow/voltri_lag/eco_wires.tcl \
		RUN_LOG_NAME_STEM=6_0_eco_wires ECO_WIRES_INPUT=$(TOP_ECO)/6_final.odb \
		ECO_WIRES_SPEF=$(TOP_ECO)/6_final.spef ECO_WIRES_OUTPUT=$(TOP_ECO)/6_1_fill.odb
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Wire values of the top (flow/voltri_lag/setRC.tcl), fitted to the base's
# sign-off extraction at slow. Run by hand after a routed base changes; the
# flow reads the committed file.
CORRELATE_CSV = $(TOP_WORK)/correlate/nets_slow.csv
.PHONY: top-correlate
top-correlate: flow-home
	mkdir -p $(dir $(CORRELATE_CSV))
	$(call TOP_RUN, flow/voltri_lag/correlate_rc.tcl, correlate_rc) CORRELATE_STAGE=6_final CORRELATE_CORNER=slow \
		CORRELATE_SPEF=$(TOP_BASE_PARASITICS)/slow_1p08V_125C.spef CORRELATE_CSV=$(CORRELATE_CSV)
	$(PYTHON_EXE) $(TOP_ROOT)/flow/voltri_lag/correlate_rc.py $(CORRELATE_CSV) $(TOP_ROOT)/flow/voltri_lag/setRC.tcl \
		"the top's base sign-off extraction at slow (make top-correlate)"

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

# Timing of a stage at one corner and in one mode, with the tree propagated
# (make top-corner CHECK_STAGE=4_cts CHECK_MODE=func CHECK_CORNER=fast)
CHECK_STAGE ?= 4_cts
CHECK_MODE ?= func
CHECK_CORNER ?= slow
top-corner:
	$(call TOP_RUN, flow/voltri_lag/report_corner.tcl, timing_$(CHECK_STAGE)_$(CHECK_MODE)_$(CHECK_CORNER)) \
		CHECK_STAGE=$(CHECK_STAGE) CHECK_MODE=$(CHECK_MODE) CHECK_CORNER=$(CHECK_CORNER) CHECK_SPEF=$(CHECK_SPEF)

# The table SRAM's clock against the registers that write and read it, on
# the top ECO's database and its sign-off extraction
TOP_ECO_PARASITICS ?= $(TOP_ROOT)/build/signoff/voltri_lag_eco/parasitics
.PHONY: top-sram-clock
top-sram-clock: flow-home
	$(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_ROOT)/flow/common/report_sram_clock.tcl \
		RUN_LOG_NAME_STEM=sram_clock_$(SRAM_CORNER) CHECK_STAGE=6_final CHECK_CORNER=$(SRAM_CORNER) \
		CHECK_SPEF=$(TOP_ECO_PARASITICS)/$(SRAM_SPEF) CHECK_SDC=$(TOP_ROOT)/constraints/voltri_lag.sdc

# Layers of the H-tree's routed wires
top-clock-layers:
	$(call TOP_RUN, flow/voltri_lag/check_clock_layers.tcl, check_clock_layers) CHECK_STAGE=$(CHECK_STAGE)

# Picture of a routed stage with its clock wiring (make top-routed-image
# IMAGE_VARIANT=eco)
IMAGE_VARIANT ?= base
top-routed-image:
	$(call TOP_RUN, flow/voltri_lag/save_routed_image.tcl, routed_image) \
		IMAGE_DB=$(TOP_WORK)/results/ihp-sg13g2/voltri_lag/$(IMAGE_VARIANT)/6_final.odb \
		IMAGE=$(TOP_ROOT)/runs/voltri_lag_routed.png

# Picture of the drawn H-tree at the tree stage
top-htree-image:
	$(call TOP_RUN, flow/voltri_lag/save_routed_image.tcl, htree_image) \
		IMAGE_DB=$(TOP_RESULTS)/4_cts.odb IMAGE=$(TOP_ROOT)/runs/voltri_lag_htree.png

top-image:
	$(call TOP_RUN, flow/common/save_image.tcl, image) \
		IMAGE_DB=$(TOP_RESULTS)/3_place.odb IMAGE=$(TOP_ROOT)/runs/voltri_lag_placed.png

# Netlist for CI
# The top is synthesized alone, with voltri_group a black box, so that
# 'signoff run --early' can judge the SDC against it. It needs no partition
# view and runs in a folder of its own.
TOP_NETLIST_WORK = $(TOP_ROOT)/build/ci-top
TOP_NETLIST = $(TOP_NETLIST_WORK)/results/ihp-sg13g2/voltri_lag/base/1_2_yosys.v

TOP_GROUP_PORTS = $(TOP_NETLIST_WORK)/voltri_group_ports.sv

top-netlist: flow-home
	mkdir -p $(TOP_NETLIST_WORK)
	awk '/^module voltri_group/ {keep = 1} keep {print} keep && /^\);/ {print "endmodule"; exit}' \
		$(TOP_ROOT)/rtl/group/voltri_group.sv > $(TOP_GROUP_PORTS).new
	cmp -s $(TOP_GROUP_PORTS).new $(TOP_GROUP_PORTS) || cp $(TOP_GROUP_PORTS).new $(TOP_GROUP_PORTS)
	rm $(TOP_GROUP_PORTS).new
	grep -q endmodule $(TOP_GROUP_PORTS)
	cd $(TOP_NETLIST_WORK) && $(STAGES) flow env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_NETLIST_WORK) \
		TOP_GROUP_PORTS=$(TOP_GROUP_PORTS) NUM_CORES=$(TOP_THREADS) -- $(TOP_NETLIST)
