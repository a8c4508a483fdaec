# Antenna diodes for the cells that repair added after global routing
# Hold and slew repair in the global routing stage can put a buffer between
# a guarded pin and its driver. Pins that lost their diode that way, and the
# new gates that a partition input or an SRAM output drives, get one here,
# and only the nets that changed are routed again.
source [file join [file dirname [info script]] diodes.tcl]
global_route -start_incremental
set added [group_add_diodes]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_diodes.rpt
check_placement -verbose
puts "route_diodes: [llength $added] diodes added after repair"
