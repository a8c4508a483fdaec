# Placement of the voltri_lag top
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/guides.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL = $(TOP_DIR)/guides_release.tcl
export POST_RESIZE_TCL = $(TOP_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/place_legalize.tcl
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
