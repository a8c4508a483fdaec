# Global routing of the voltri_lag top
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
