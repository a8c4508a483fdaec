# Weak drivers of long wires on the routed top
# The antenna diodes at the partitions' pins moved logic at the north end,
# and in member 1's FIFO read select an sg13g2_nor2_2 drove 256 fF of wire
# (1.19 ns) and an sg13g2_a22oi_1 82 fF (0.85 ns), so the ECO's setup
# missed by 0.39 ns. The resizer could not buffer those nets on the
# extraction (RSZ-0075). Each cell output with over 0.5 ns of stage delay on
# a func path with under 0.1 ns of setup slack gets an sg13g2_buf_8 beside
# it that takes over its loads. Flip-flops, latches, clock gates, SRAMs and
# buffers or inverters of drive 4 and up are left as they are.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_WIRES_INPUT)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] balance.tcl]
read_flow_sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_WIRES_SPEF)
}
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_edit.tcl]
set pins_before [net_pins]
set places_before [cell_places]

# Drivers to buffer, chosen before any edit
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
set weak_pins {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0.1 -group_path_count 2000 -endpoint_path_count 1] {
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set strong_buffer [regexp {^sg13g2_(buf|inv)_([0-9]+)$} $cell -> kind drive]
    if {$strong_buffer} {
      set strong_buffer [expr {$drive >= 4}]
    }
    if {$previous ne "" && [get_property $pin direction] eq "output" && $arrival - $previous > 0.5 &&
        [string match sg13g2_* $cell] && ![regexp {^sg13g2_(s?df|dl[^y]|s?lgcp)} $cell] && !$strong_buffer} {
      dict set weak_pins [get_full_name $pin] [format "%.3f" [expr {$arrival - $previous}]]
    }
    set previous $arrival
  }
}
unset_case_analysis $test_ports
remove_fillers

set dbu [$block getDbUnitsPerMicron]
foreach name [dict keys $weak_pins] {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  lassign [$driver getLocation] x y
  insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_8 -buffer_name eco_wire \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  puts "eco_wires: buffer after $name ([dict get $weak_pins $name] ns)"
}
puts "eco_wires: [dict size $weak_pins] weak drivers buffered"

# Only new cells may move
lassign [lock_kept_cells $places_before] moving locked
puts "eco_wires: [dict size $moving] new cells"
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement
check_placement -verbose
release_cells $locked

# Wires of changed nets
set cleared [clear_changed_wires $pins_before $moving]
puts "eco_wires: $cleared wires removed"
set eco_name eco_wires
source [file join [file dirname [info script]] eco_route.tcl]
write_db $::env(ECO_WIRES_OUTPUT)
