# Placement of the voltri_group partition
export POST_GLOBAL_PLACE_TCL = $(GROUP_DIR)/global_place.tcl
# Routability mode saw 0.3% of the tiles overflow, went back to its first
# snapshot, and cost three minutes.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_DETAIL_PLACE_TCL = $(COMMON_DIR)/connect_supplies.tcl
# Antenna diodes added after repair pushed five enable nets of the routed
# trial past the slew limit, so repair aims 20% inside the slew and
# capacitance limits.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
