# Clock balance on the finished ECO's own extraction
# The clock ECO sizes the roots' delays on the base's
# extraction, where its new delay cells and their nets have no parasitics,
# and the legalizer then spreads a root's cells wherever the channel has
# room. In the fourth top the four delay cells of clk_edge1 stood up to
# 314 um apart in the west channel, and its 48 registers arrived 1.1 ns
# after the mean (port skew 1.11 ns against 0.5 ns). The roots are sized
# again on the extraction of the routed ECO, and the nets that change are
# routed again.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_BALANCE_INPUT)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] balance.tcl]
read_flow_sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_BALANCE_SPEF)
}
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_edit.tcl]
set pins_before [net_pins]
set places_before [cell_places]

# Roots
# The clock gates' root stays, as in the clock ECO.
remove_fillers
set targets [clock_targets]
dict unset targets clk_gates
balance_roots $targets

# Only new cells may move
lassign [lock_kept_cells $places_before] moving locked
puts "eco_balance: [dict size $moving] new cells"
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement
check_placement -verbose
release_cells $locked

# Wires of changed nets
set cleared [clear_changed_wires $pins_before $moving]
puts "eco_balance: $cleared wires removed"

set eco_name eco_balance
source [file join [file dirname [info script]] eco_route.tcl]
write_db $::env(ECO_BALANCE_OUTPUT)
