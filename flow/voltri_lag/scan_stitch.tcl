# The top's four scan chains, on scan_in[19:16] and scan_out[19:16]
source [file join [file dirname [info script]] .. common scan.tcl]

# Pins are placed in the floorplan, so ORFS skips this placement. The
# stitching needs the flops' locations only, so the placement stops at 20%
# overflow. Run to the default 10% with the channel blockages, it diverged
# near 17% (GPL-0307).
if {![[lindex [scan_flops] 0] isPlaced]} {
  global_placement -density [place_density_with_lb_addon] -overflow 0.2 \
    -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
    -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)
}

set block [ord::get_db_block]

# Spine arm
# Flops west or east of the arm are the receive stages in the outer
# channels. They join the chain of their height, so a chain crosses a
# partition only once each way.
set arm_west 0
set arm_east [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "voltri_group"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < [[$block getDieArea] xMax] / 2} {
    set arm_west [expr {max($arm_west, [$box xMax])}]
  } else {
    set arm_east [expr {min($arm_east, [$box xMin])}]
  }
}

proc center_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

set flops {}
foreach inst [scan_flops] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set side [expr {$x < $arm_west ? "west" : ($x > $arm_east ? "east" : "arm")}]
  lappend flops [list $inst [center_y $inst] $side]
}
set flops [lsort -real -index 1 $flops]
set total [llength $flops]

# Chain ends
# The last flop's Q becomes scan_out. A synchronizer's first stage must feed
# only its second stage, and a flop whose Q reaches an output port would
# put scan_out on the port's net, so neither ends a chain.
set ::sync_first_stages {*/stage1*}
proc may_end_chain {inst} {
  expr {![matches_any [$inst getName] $::sync_first_stages] && ![drives_port $inst Q]}
}

# Chains
# Chain k takes the k-th quarter of all flops by height. Within it the
# west-channel flops come first from south to north, then the arm's flops in
# lanes, then the east-channel flops from north to south.
set first_port 16
set chains 4
set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
set enable [port_net scan_en]
for {set chain 0} {$chain < $chains} {incr chain} {
  set low [expr {$chain * $total / $chains}]
  set high [expr {($chain + 1) * $total / $chains - 1}]
  set west {}
  set arm {}
  set east {}
  foreach flop [lrange $flops $low $high] {
    lassign $flop inst y side
    lappend $side $inst
  }
  if {[llength $arm]} {
    set arm [lane_order $arm]
  }
  set order [concat $west $arm [lreverse $east]]

  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {[may_end_chain [lindex $order $index]]} {
      break
    }
  }
  if {$index < 0} {
    error "scan: no flop of chain [expr {$first_port + $chain}] may end it"
  }
  set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

  set port [expr {$first_port + $chain}]
  set net [port_net "scan_in\[$port\]"]
  set position 0
  foreach inst $order {
    [$inst findITerm SCE] connect $enable
    [$inst findITerm SCD] connect $net
    set net [output_net $inst Q]
    puts $record "$port\t$position\t[$inst getName]"
    incr position
  }

  set bterm [$block findBTerm "scan_out\[$port\]"]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old ne "NULL"} {
    release_tie_net $old
  }
  puts "scan: chain $port has [llength $order] flops, ends on [[lindex $order end] getName]"
}
close $record

# Scan output gates
# Every scan output, the partitions' chains too, leaves through an AND with
# test_mode. In func the outputs then stay low, as the RTL ties them, and
# the 3.8 mm from a north partition's chain end to the south edge is not a
# func path against the port's 4 ns budget.
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
set test_mode [port_net test_mode]
for {set port 0} {$port < 20} {incr port} {
  set bterm [$block findBTerm "scan_out\[$port\]"]
  set chain_net [$bterm getNet]
  if {$chain_net eq "NULL"} {
    error "scan: scan_out\[$port\] is not connected"
  }
  # The port's name goes with the port. A partition's chain net carries it
  # from the RTL, and a netlist writer would join the two nets by it.
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$port"]
  if {[$chain_net getName] eq [$bterm getName]} {
    $chain_net rename "scan_chain_end_$port"
  }
  set gated_net [odb::dbNet_create $block [$bterm getName]]
  $bterm disconnect
  $bterm connect $gated_net
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $gated_net
  set box [$bterm getBBox]
  $gate setLocation [$box xMin] [expr {[$box yMax] + 10 * [$block getDbUnitsPerMicron]}]
  $gate setPlacementStatus PLACED
}
puts "scan: 20 scan outputs gated by test_mode"

