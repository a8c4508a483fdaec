# Timing of a flow database at one corner and in one sign-off mode, with the
# tree propagated, as sign-off reads it. Run through ORFS ('make run') with
# CHECK_STAGE, CHECK_MODE and CHECK_CORNER (slow or fast); CHECK_SPEF names
# extracted parasitics, else placement estimates are used.
set corner $::env(CHECK_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
} else {
  # Clock nets on Metal5 and the drawn H-tree from its own wires, as
  # clock_post.tcl estimates them
  set_wire_rc -clock -layer Metal5
  source [file join [file dirname [info script]] htree_parasitics.tcl]
  estimate_parasitics -placement
}

puts "\n$::env(CHECK_STAGE), mode $::env(CHECK_MODE), $corner corner, propagated clocks"
puts [format "mean clock arrival: %.3f ns" [mean_clock_arrival clk]]
report_tns -max
report_tns -min
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout}
