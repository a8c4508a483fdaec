# Mean clock latency of the partition's registers at the slow corner, from
# its tap. Run through the partition's ORFS settings ('make run', CORNERS=slow)
# with GROUP_INSERTION_STAGE and GROUP_INSERTION_FILE.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GROUP_INSERTION_STAGE).odb $::env(GROUP_INSERTION_STAGE).sdc
source /opt/signoff/sdc.tcl

# Parasitics
# A routed partition is timed on its sign-off extraction when
# GROUP_INSERTION_SPEF names it. The placement estimate takes clock wires
# at the platform's clock resistance, and put the routed partition's
# registers about 0.1 ns later than flat timing on the extraction did.
set ::clock_tree_built 1
if {[info exists ::env(GROUP_INSERTION_SPEF)] && $::env(GROUP_INSERTION_SPEF) ne ""} {
  read_spef $::env(GROUP_INSERTION_SPEF)
  set source "extraction $::env(GROUP_INSERTION_SPEF)"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}
set insertion [mean_clock_arrival clk]
if {$insertion <= 0} {
  error "group_insertion: no clock tree in $::env(GROUP_INSERTION_STAGE)"
}
set file [open $::env(GROUP_INSERTION_FILE) w]
puts $file [format "%.3f" $insertion]
close $file
puts [format "group_insertion: %.3f ns on the %s" $insertion $source]
