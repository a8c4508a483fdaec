# ORFS settings of the voltri_lag top
TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR = $(TOP_ROOT)/flow/voltri_lag
COMMON_DIR = $(TOP_ROOT)/flow/common

export DESIGN_NAME = voltri_lag
export PLATFORM = ihp-sg13g2

# Sources
# The partition is not read: its abstract's Liberty declares voltri_group,
# so Yosys keeps the four copies as black boxes.
TOP_RTL ?= $(sort $(wildcard $(TOP_ROOT)/rtl/top/*.sv))
export VERILOG_FILES = $(TOP_ROOT)/rtl/common/voltri_pkg.sv \
                       $(filter-out %/voltri_pkg.sv %/voltri_sram_512x32.sv,$(sort $(wildcard $(TOP_ROOT)/rtl/common/*.sv))) \
                       $(TOP_RTL)
export SDC_FILE = $(TOP_ROOT)/constraints/voltri_lag.sdc

# Partition abstract and member-table SRAM
GROUP_ABSTRACT ?= $(TOP_ROOT)/build/flow-top/group
GROUP_LEF = $(GROUP_ABSTRACT)/voltri_group.lef
SRAM = RM_IHPSG13_2P_256x16_c2_bm_bist
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib

# The routed partition's layout, after its slew ECO, is merged into the top's GDS.
GROUP_GDS ?= $(TOP_ROOT)/build/flow-group/results/ihp-sg13g2/voltri_group/eco/6_final.gds
export ADDITIONAL_GDS += $(GROUP_GDS)

# Without views (the netlist for CI), a copy of the partition's port list
# stands in for it.
ifneq ($(TOP_GROUP_PORTS),)
  export VERILOG_FILES += $(TOP_GROUP_PORTS)
  export SYNTH_BLACKBOXES = voltri_group
else
  export ADDITIONAL_LEFS += $(GROUP_LEF)
  export ADDITIONAL_SLOW_LIBS += $(GROUP_ABSTRACT)/voltri_group_slow.lib
  export ADDITIONAL_FAST_LIBS += $(GROUP_ABSTRACT)/voltri_group_fast.lib
endif

# Corners: synthesis maps against the slow library, the back end works at slow and fast
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Synthesis
# Hierarchy is kept so that placement guides can find each unit by its
# instance name. Only Q flip-flops are mapped, because the scan twin
# sg13g2_sdfrbpq has no QN.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8000
export REMOVE_ABC_BUFFERS = 1
export DONT_USE_CELLS += sg13g2_dfrbp_1

# Floorplan
# The die is set from the abstract's size: the partitions stand 2x2 with an
# outer channel on every side, the vertical arm of the spine between the
# columns and a plain channel between the rows. The arm is sized for the
# top's cells, about 840,000 um2 after placement, at under 50% of its rows
# (see the placement run record).
export TOP_OUTER_CHANNEL = 30
export TOP_ARM_WIDTH = 380
export TOP_MIDDLE_CHANNEL = 40
GROUP_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(GROUP_LEF) 2>/dev/null)
ifneq ($(GROUP_SIZE),)
  TOP_DIE_WIDTH := $(shell awk 'BEGIN {w = 2 * $(TOP_OUTER_CHANNEL) + 2 * $(word 1,$(GROUP_SIZE)) + $(TOP_ARM_WIDTH); \
                                       printf "%.2f", 0.48 * int(w / 0.48 + 0.999)}')
  TOP_DIE_HEIGHT := $(shell awk 'BEGIN {h = 2 * $(TOP_OUTER_CHANNEL) + 2 * $(word 2,$(GROUP_SIZE)) + $(TOP_MIDDLE_CHANNEL); \
                                        printf "%.2f", 3.78 * int(h / 3.78 + 0.999)}')
  export DIE_AREA = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
  export CORE_AREA = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
endif
export MAKE_TRACKS = $(COMMON_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
# Wire values fitted to the top's own extraction. The kit's values, fitted on
# small blocks, put the arm's long Metal4 nets at 25% less capacitance and
# left TopMetal1 without a value, so the routed setup came out 0.57 ns worse
# than its global-route estimate and the H-tree 0.5 ns slower.
export LAYER_PARASITICS_FILE = $(TOP_DIR)/setRC.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/pins.tcl
export TOP_MACRO_HALO = 10
export MACRO_PLACE_HALO = $(TOP_MACRO_HALO) $(TOP_MACRO_HALO)
export TAPCELL_TCL = $(TOP_DIR)/capture.tcl
export PRE_PDN_TCL = $(TOP_DIR)/scan_replace.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/feeds.tcl

# Placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/guides.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TOP_DIR)/guides_release.tcl
export POST_RESIZE_TCL = $(TOP_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/place_legalize.tcl
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100
# The fourth routed top kept slew misses at the table SRAM's address pins
# (0.665 ns against 0.595 ns) and an input buffer at 330 fF against 300 fF,
# which repair to the bare limits left for the routed wire. Repair aims 20%
# beyond them, as in the partition.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# improve_placement moved cells next to the table into rows that end at the
# arm's edge, onto the partitions (DPL-0033, 657 cells out of rows), so the
# legalizer's result stands.
export ENABLE_DPO = 0

# Clock tree
# htree.tcl draws the trunk, branches and stubs to the partition taps as
# fixed wires and roots the top's own trees at the branch ends and the
# center. The tree builder expands only those roots, and clock_post.tcl puts
# delays behind them so that the top's registers are clocked with the
# partitions'.
export PRE_CTS_TCL = $(TOP_DIR)/htree.tcl
export POST_CTS_TCL = $(TOP_DIR)/clock_post.tcl
export TOP_HTREE_BUFFER = sg13g2_buf_16
export TOP_ROOT_BUFFER = sg13g2_buf_8
export TOP_HTREE_METAL5_SPAN = 500
export TOP_HTREE_TOPMETAL_SPAN = 1300
export TOP_CLOCK_DELAY_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2 sg13g2_buf_1
export TOP_CLOCK_CORNER = slow
# The partition's insertion from its tap to its registers at the slow
# corner, in ns, as 'make group-abstract' read it from the partition's
# tree. Without a tree it is an estimate.
TOP_GROUP_INSERTION_READ := $(shell cat $(GROUP_ABSTRACT)/insertion.txt 2>/dev/null)
export TOP_GROUP_INSERTION ?= $(if $(TOP_GROUP_INSERTION_READ),$(TOP_GROUP_INSERTION_READ),1.5)
# The kit's fanout limit of 8 holds on clock nets too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# Port budgets count from the registers' mean clock arrival, so timing is
# repaired only once the tree exists, in clock_post.tcl.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
export SKIP_REPORT_METRICS = 1

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_prep.tcl
# About 1,000 tiles along the partitions' edges, each one or two wires over
# (pin access to the partitions and the edge branches of the clock beside
# them), stayed over after 30 rounds without converging. The detailed
# router takes them, so global routing stops after 10 rounds.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/route_repair.tcl
# Antennas are repaired after detailed routing only. With the overflow
# along the partitions, the global router's repair rerouted its nets for
# over 15 minutes in its first round, even with no overflow iterations.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/route_detail.tcl
# Each round of antenna repair after detailed routing reruns the router's
# first passes, so two rounds at most.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
# Filler only, with no decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
