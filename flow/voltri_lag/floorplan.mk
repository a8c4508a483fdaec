# Floorplan of the voltri_lag top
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

# Density and repair margins
# ORFS reads these from the floorplan on, so they are set with it.
export PLACE_DENSITY = 0.60
export HOLD_SLACK_MARGIN = 0.05
export TNS_END_PERCENT = 100

# Reports
export SKIP_REPORT_METRICS = 1
