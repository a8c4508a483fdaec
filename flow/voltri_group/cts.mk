# Clock tree of the voltri_group partition
# The kit's fanout limit of 8 holds on clock nets too. Leaves of six sinks
# leave room for the two clock pins of each SRAM on its capture flops' leaf.
export PRE_CTS_TCL = $(GROUP_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(GROUP_DIR)/clock_post.tcl
export CTS_CLUSTER_SIZE = 6
export CTS_BUF_DISTANCE = 100
# Port budgets count from the registers' mean clock arrival, so timing is
# repaired only once the tree exists, in clock_post.tcl.
export SKIP_CTS_REPAIR_TIMING = 1
export GROUP_SDC = $(SDC_FILE)
