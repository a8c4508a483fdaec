# Worst paths of a flow database at the slow corner, with the sign-off SDC.
# Run through ORFS ('make run'), with CHECK_STAGE (such as 3_place) and CHECK_MODE.

foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

set ::env(SIGNOFF_MODE) $::env(CHECK_MODE)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

puts "\n$::env(CHECK_STAGE), mode $::env(CHECK_MODE), slow corner, ideal clocks, placement parasitics"
report_tns
report_wns
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3
