# Mean clock latency of the partition's registers at the slow corner, from
# its tap. Run through the partition's ORFS settings ('make run', CORNERS=slow)
# with GROUP_INSERTION_STAGE and GROUP_INSERTION_FILE.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GROUP_INSERTION_STAGE).odb $::env(GROUP_INSERTION_STAGE).sdc
source /opt/signoff/sdc.tcl

set ::clock_tree_built 1
estimate_parasitics -placement
set insertion [mean_clock_arrival clk]
if {$insertion <= 0} {
  error "group_insertion: no clock tree in $::env(GROUP_INSERTION_STAGE)"
}
set file [open $::env(GROUP_INSERTION_FILE) w]
puts $file [format "%.3f" $insertion]
close $file
puts [format "group_insertion: %.3f ns" $insertion]
