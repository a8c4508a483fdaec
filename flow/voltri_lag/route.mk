# Detailed routing of the voltri_lag top
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/route_detail.tcl
# Each round of antenna repair after detailed routing reruns the router's
# first passes, so two rounds at most.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
# Filler only, with no decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
