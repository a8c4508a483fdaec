# Clock tree of the voltri_lag top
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
# The core's tree runs to both ends of the arm, 2.5 mm each way. With a
# buffer every 100 um its registers arrived 0.16 ns after the partitions'
# at slow with no delay left to remove; every 200 um they come 0.28 ns
# early, which the root's delay takes up.
export CTS_BUF_DISTANCE = 200
# Port budgets count from the registers' mean clock arrival, so timing is
# repaired only once the tree exists, in clock_post.tcl.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(SDC_FILE)
# With both corners loaded the tree's hold repair leaves out the paths
# between clk and axil_clk, so hold is then repaired in one session for
# each corner and mode (top-cts in flow/top.mk).
export TOP_HOLD_TCL = $(TOP_DIR)/eco_hold.tcl
export TOP_HOLD_SESSIONS = fast:func fast:shift slow:func slow:shift
