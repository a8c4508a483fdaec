# Delays ahead of the top's own trees, then timing repair on the built tree
source [file join [file dirname [info script]] balance.tcl]

# Clock nets are estimated on Metal5, where the router puts all but their
# leaves. The platform's clock wire has 3.6 times Metal5's resistance, and
# the long nets of the H-tree looked 0.5 ns slower each than they route.
set_wire_rc -clock -layer Metal5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
drop_generated_clocks

# The delays are sized, legalized and sized again. Legalizing spreads the
# cells of a chain, which all stand on their root's spot at first.
balance_roots [clock_targets]
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement
estimate_parasitics -placement
balance_roots [clock_targets]
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement

read_flow_sdc
estimate_parasitics -placement
orfs_write_db $::env(RESULTS_DIR)/4_1_delays.odb

# The flow SDC leaves scan_en and test_mode free. Through the partitions'
# views and the reset and clock-gate bypasses they carry setups of several
# nanoseconds, which repair cannot mend and which the sign-off modes hold
# constant. Setup is repaired with both at 0, as in func mode, and hold
# with both free, so that shift paths are repaired too.
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
repair_timing_helper -setup
unset_case_analysis $test_ports
repair_timing_helper -hold
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] report_stage.tcl]
