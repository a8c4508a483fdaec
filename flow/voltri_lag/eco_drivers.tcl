# Output port buffers and the first axil_clk buffer's fanout on the routed top
# The base flow takes the port buffers off the receive ports, and the
# rx_ready outputs lost theirs too, so each one shared its flip-flop's net
# with the next flip-flop's scan input (sign-off's port_buffers check). With
# a clock buffer every 200 um the tree builder hung all 32 leaf buffers of
# axil_clk on its first buffer, against the fanout limit of 8. Each output
# whose net also feeds logic gets a buffer at its driver, and the first
# axil_clk buffer gets copies beside it, each driving at most 8 of its
# loads, so that the tree keeps its depth.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DRIVERS_INPUT)
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_edit.tcl]
set pins_before [net_pins]
set places_before [cell_places]
remove_fillers

# Output ports
set port_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  if {$loads == 0 || $driver eq ""} {
    continue
  }
  # The port's own net keeps the port's name, which a netlist gives the
  # port. Left on the inner net, it shorted the buffer in the netlist.
  set buffer [odb::dbInst_create $block $port_master eco_port_buffer_$buffered]
  set port_name [$net getName]
  $net rename eco_port_net_$buffered
  set port_net [odb::dbNet_create $block $port_name]
  lassign [[$driver getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $bterm disconnect
  $bterm connect $port_net
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $port_net
  puts "eco_drivers: [$bterm getName] buffered from [[$driver getInst] getName]"
  incr buffered
}

# Clock drivers over the fanout limit
source [file join [file dirname [info script]] clock_drivers.tcl]
set copies [split_clock_drivers 8 eco_drivers]
puts "eco_drivers: $buffered output buffers, $copies driver copies"

# Only new cells may move
lassign [lock_kept_cells $places_before] moving locked
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement
check_placement -verbose
release_cells $locked

# Wires of changed nets
set cleared [clear_changed_wires $pins_before $moving]
puts "eco_drivers: $cleared wires removed"
set eco_name eco_drivers
source [file join [file dirname [info script]] eco_route.tcl]
write_db $::env(ECO_DRIVERS_OUTPUT)
