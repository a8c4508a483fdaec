# Global routing of the voltri_group partition
export PRE_GLOBAL_ROUTE_TCL = $(GROUP_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(GROUP_DIR)/route_diodes.tcl
