# Delay of the clock gates' root on the routed top
#
# The tree stage sizes the delays ahead of the AXI clock gate on placement
# estimates, and routed they came out 0.9 ns long at slow, which put the
# axil_clk registers that much behind the rest (flat skew 1.13 ns). Every
# other balance leaves this root out, because OpenSTA crashes when the
# source path of the generated axil_clk changes under it. In shift the gate
# is held open and axil_clk is not generated, so this session reads the
# shift constraints at the balance corner alone and sizes the root there.
# The hold sessions that follow repair what the earlier axil_clk changes.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
if {$::env(CORNERS) ne $::env(TOP_CLOCK_CORNER)} {
  error "eco_gates: run with CORNERS=$::env(TOP_CLOCK_CORNER) alone, not $::env(CORNERS)"
}
read_db $::env(ECO_GATES_INPUT)
source $::env(LAYER_PARASITICS_FILE)
read_spef -corner $::env(CORNERS) $::env(ECO_GATES_SPEF)
source [file join [file dirname [info script]] balance.tcl]
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] != 1} {
  error "eco_gates: expected clk alone in shift, found [llength [all_clocks]] clocks"
}
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_edit.tcl]
set pins_before [net_pins]
set places_before [cell_places]

# Gates' root
remove_fillers
set targets [clock_targets]
balance_roots [dict create clk_gates [dict get $targets clk_gates]]

# Only new cells may move
lassign [lock_kept_cells $places_before] moving locked
puts "eco_gates: [dict size $moving] new cells"
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement
check_placement -verbose
release_cells $locked

# Wires of changed nets
set cleared [clear_changed_wires $pins_before $moving]
puts "eco_gates: $cleared wires removed"

set eco_name eco_gates
source [file join [file dirname [info script]] eco_route.tcl]
write_db $::env(ECO_GATES_OUTPUT)
