# Hold repair at one corner alone, after the tree on placement estimates
# and in the ECO on the routed top's own extraction
#
# With both corners in one session, OpenSTA gives the generated axil_clk
# the slow corner's latency up to its gate at the fast corner too, so the
# flow's repair leaves the paths between clk and axil_clk out. Here one
# corner is loaded and the sign-off SDC of one mode is read, so those
# paths, and the ports' hold in shift, are timed as sign-off times them.
# One session runs for each corner and mode. In the ECO the last one
# routes every net whose pins changed.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {[llength $::env(CORNERS)] != 1} {
  error "eco_hold: run with one corner in CORNERS, not $::env(CORNERS)"
}
set corner $::env(CORNERS)

read_db $::env(ECO_HOLD_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Parasitics come first, since the SDC's port budgets count from the
# registers' mean clock arrival. Clock nets are estimated on Metal5, as in
# clock_post.tcl.
if {$::env(ECO_HOLD_SPEF) ne ""} {
  read_spef -corner $corner $::env(ECO_HOLD_SPEF)
} else {
  set_wire_rc -clock -layer Metal5
  estimate_parasitics -placement
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(ECO_HOLD_MODE)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 3

source [file join [file dirname [info script]] eco_edit.tcl]
set pins_before [net_pins]
set places_before [cell_places]

# Hold repair
# At the fast corner setup is not known, so the repair adds delay only
# where the path has room there, and the slow corner is judged by its own
# session or by sign-off.
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_worst_slack -min -digits 3

# Only new cells may move
lassign [lock_kept_cells $places_before] moving locked
puts "eco_hold: [dict size $moving] new or resized cells"
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement
check_placement -verbose
release_cells $locked

# Wires of changed nets
set cleared [clear_changed_wires $pins_before $moving]
puts "eco_hold: $cleared wires removed"

if {$::env(ECO_HOLD_ROUTE)} {
  set eco_name eco_hold
  source [file join [file dirname [info script]] eco_route.tcl]
}
write_db $::env(ECO_HOLD_OUTPUT)
