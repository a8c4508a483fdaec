# Receive inputs without port buffers
# Each receive input has its port stage flip-flop in the outer channel beside
# it, so a port buffer only adds a cell to a channel that the flip-flops and
# their hold delays already fill. The rx_ready outputs keep theirs, because
# their flip-flops' nets also carry the scan chain.
set block [ord::get_db_block]
set port_buffers {}
foreach bterm [$block getBTerms] {
  if {![string match ag*_rx_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[regexp {^(input|output)\d+$} [[$iterm getInst] getName]]} {
      lappend port_buffers [[$iterm getInst] getName]
    }
  }
}
if {[llength $port_buffers] != 176} {
  error "place_repair: expected 176 receive input buffers, found [llength $port_buffers]"
}
remove_buffers {*}[get_cells $port_buffers]

# Input buffers at the north and south pins
# The port buffers are placed beside their loads, so the uplink inputs
# crossed up to 1.7 mm of the arm on the net that the external sg13g2_buf_2
# drives (1.0 ns of its 4 ns budget at up2_tx_ready after global routing).
# Each input on the north and south edges gets its buffer in the first
# row at its pin, so the buffer drives the long wire and the repair below
# can buffer it. The resets keep theirs, which their synchronizers' trees
# start from.
set die [$block getDieArea]
set moved_inputs 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getIoType] ne "INPUT" || $name in {clk rst_n rst_axil_n}} {
    continue
  }
  set pin [$bterm getBBox]
  if {[$pin yMin] > [$die yMin] && [$pin yMax] < [$die yMax]} {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if {[llength $loads] != 1 || ![string match input* [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  set buffer [[lindex $loads 0] getInst]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set width [[$buffer getMaster] getWidth]
  set chosen ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] > $pin_x - $width || [$box xMax] < $pin_x + $width} {
      continue
    }
    set distance [expr {min(abs([$box yMin] - [$pin yMin]), abs([$box yMax] - [$pin yMax]))}]
    if {$chosen eq "" || $distance < $chosen_distance} {
      set chosen $row
      set chosen_distance $distance
    }
  }
  if {$chosen eq ""} {
    error "place_repair: no row at the pin of $name"
  }
  lassign [$chosen getOrigin] row_x row_y
  set site [[$chosen getSite] getWidth]
  set x [expr {$row_x + (($pin_x - $width / 2 - $row_x) / $site) * $site}]
  $buffer setOrient [$chosen getOrient]
  $buffer setLocation $x $row_y
  $buffer setPlacementStatus PLACED
  incr moved_inputs
}
puts "place_repair: $moved_inputs input buffers placed at their pins"

# Setup repair before legalization
# The flow repairs timing first after the clock tree. The top's counters
# and member FIFOs lose several nanoseconds to wires at placement already,
# so setup is repaired here, on placement parasitics, with ideal clocks.
# The flow SDC leaves scan_en and test_mode free, and the partitions' views,
# written before their scan tree is built, give scan_en a setup of several
# nanoseconds, which repair_timing cannot mend from the top. Setup is
# therefore repaired in func mode, with both held at 0 as the sign-off SDC
# holds them there.
estimate_parasitics -placement
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing_helper -setup
unset_case_analysis [get_ports {scan_en test_mode}]
