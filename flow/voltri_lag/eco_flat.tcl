# Late port roots and slow scan inputs on the routed top
# Flat timing of the tenth build found two faults that the top's own timing
# cannot see. First, two port registers of partition 0 stood 1.85 mm from
# their tree, and arrived 0.39 ns after the partitions' mean, which set the
# flat insertion (5.121 ns) and skew (0.850 ns). A partition's own
# registers reach 0.32 ns after its mean, so a port or edge root whose
# latest register is later than that loses delay cells next to its tree.
# Second, the partition's views give each input a scalar setup, taken at a
# sharp edge, but some scan inputs arrived with over 1 ns of slew, and the
# flat design read up to 0.69 ns less slack there than the view. Those
# inputs get a port buffer at the pin and a repeater halfway along the wire.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_FLAT_INPUT)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] balance.tcl]
read_flow_sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_FLAT_SPEF)
}
set block [ord::get_db_block]
set corner $::env(TOP_CLOCK_CORNER)

source [file join [file dirname [info script]] eco_edit.tcl]
set pins_before [net_pins]
set places_before [cell_places]

# Inputs to repair, chosen on the extraction before any edit
# A partition input is slow when its slew is over 0.8 ns and its setup
# slack under 1 ns in func, where the view's error can use it all.
set_case_analysis 0 [get_ports {scan_en test_mode}]
sta::worst_slack_cmd max
set slow_inputs {}
foreach group {0 1 2 3} {
  foreach pin [get_pins -of_objects [get_cells u_group$group] -filter "direction == input"] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= 0.8} {
      continue
    }
    set paths [find_timing_paths -path_delay max -through $pin]
    if {[llength $paths] == 0} {
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack < 1.0} {
      lappend slow_inputs [get_full_name $pin]
      puts [format "eco_flat: %s slew %.3f ns, slack %.3f ns" [get_full_name $pin] $slew $slack]
    }
  }
}
unset_case_analysis [get_ports {scan_en test_mode}]
remove_fillers

# Late roots
proc latest_arrival {pins corner} {
  sta::worst_slack_cmd max
  set latest 0.0
  foreach pin $pins {
    set latest [expr {max($latest, [pin_arrival $pin $corner])}]
  }
  return $latest
}

set late_margin 0.32e-9
set targets [clock_targets]
dict for {root_net target} $targets {
  if {![string match clk_port* $root_net] && ![string match clk_edge* $root_net]} {
    continue
  }
  set pins [tree_registers [$block findNet $root_net]]
  set before [latest_arrival $pins $corner]
  set removed 0
  while {[latest_arrival $pins $corner] > $target + $late_margin} {
    set cell [last_delay $root_net]
    if {$cell eq "NULL"} {
      break
    }
    puts "eco_flat: $root_net loses [$cell getName] ([[$cell getMaster] getName])"
    remove_delay $cell
    incr removed
  }
  puts [format "eco_flat: %s latest register from %.3f to %.3f ns, mean %.3f ns, target %.3f ns, %d cells removed" \
    $root_net [expr {$before * 1e9}] [expr {[latest_arrival $pins $corner] * 1e9}] \
    [expr {[mean_arrival $pins $corner] * 1e9}] [expr {$target * 1e9}] $removed]
}

# Input ports far from their first cell
# The external sg13g2_buf_2 of the SDC then drove up to 1.5 mm of wire to
# a repeater. Such a port on the north or south edge gets a buffer in the
# row at its pin, as the placement stage gives those inputs.
proc row_at {x y width} {
  set chosen ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $x - $width || [$box xMax] < $x + $width} {
      continue
    }
    set distance [expr {min(abs([$box yMin] - $y), abs([$box yMax] - $y))}]
    if {$chosen eq "" || $distance < $chosen_distance} {
      set chosen $row
      set chosen_distance $distance
    }
  }
  return $chosen
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set die [$block getDieArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in {clk rst_n rst_axil_n}} {
    continue
  }
  set pin [$bterm getBBox]
  if {[$pin yMin] > [$die yMin] && [$pin yMax] < [$die yMax]} {
    continue
  }
  set net [$bterm getNet]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest < 100000} {
    continue
  }
  set row [row_at $pin_x $pin_y [$buffer_master getWidth]]
  if {$row eq ""} {
    error "eco_flat: no row at the pin of $name"
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_input_buffer_$port_buffers]
  set inner [odb::dbNet_create $block eco_input_net_$port_buffers]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  lassign [$row getOrigin] row_x row_y
  set site [[$row getSite] getWidth]
  $buffer setOrient [$row getOrient]
  $buffer setLocation [expr {$row_x + (($pin_x - [$buffer_master getWidth] / 2 - $row_x) / $site) * $site}] $row_y
  $buffer setPlacementStatus PLACED
  puts [format "eco_flat: %s buffered at its pin, %.1f um from its first cell" $name [expr {$nearest / 1000.0}]]
  incr port_buffers
}

# Repeaters on the slow partition inputs
# The repeater stands halfway between the net's driver and the partition
# pin, and takes the pin and the antenna diode beside it.
set repeaters 0
foreach pin_name $slow_inputs {
  lassign [split $pin_name /] group_name term_name
  set iterm [[$block findInst $group_name] findITerm $term_name]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco_flat: no driver of $pin_name"
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set moved [list $iterm]
  foreach load [$net getITerms] {
    if {[[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    lassign [[$load getInst] getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) < 30000} {
      lappend moved $load
    }
  }
  set repeater [odb::dbInst_create $block $buffer_master eco_input_repeater_$repeaters]
  set inner [odb::dbNet_create $block eco_input_repeated_$repeaters]
  # The diodes are kept from repair, so each is released while it moves.
  foreach load $moved {
    set kept [[$load getInst] isDoNotTouch]
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect $inner
    [$load getInst] setDoNotTouch $kept
  }
  [$repeater findITerm A] connect $net
  [$repeater findITerm X] connect $inner
  $repeater setLocation [expr {($driver_x + $pin_x) / 2}] [expr {($driver_y + $pin_y) / 2}]
  $repeater setPlacementStatus PLACED
  puts "eco_flat: $pin_name repeated halfway from [[$driver getInst] getName], [expr {[llength $moved] - 1}] diodes moved"
  incr repeaters
}
puts "eco_flat: $port_buffers port buffers, $repeaters repeaters"

# Only new cells may move
lassign [lock_kept_cells $places_before] moving locked
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement
check_placement -verbose
release_cells $locked
foreach inst [$block getInsts] {
  if {[dict exists $moving [$inst getName]]} {
    lassign [$inst getLocation] x y
    puts [format "eco_flat: %s placed at %.2f %.2f" [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}

# Wires of changed nets
set cleared [clear_changed_wires $pins_before $moving]
puts "eco_flat: $cleared wires removed"
set eco_name eco_flat
source [file join [file dirname [info script]] eco_route.tcl]
write_db $::env(ECO_FLAT_OUTPUT)
