# Layers, capacity and antenna diodes ahead of global routing

# Capacity by layer
# Metal2 keeps half of its tracks for pin access and Metal3 half, while the
# long wires go to Metal4 and up. Beside the member table every wire along
# the arm shares a strip of 200 um, and with 0.65 on Metal2 and 0.15 above
# the vertical tiles there overflowed.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
source [file join [file dirname [info script]] strap_columns.tcl]

# Global routing ends with some overflow along the partitions' edges (see
# GLOBAL_ROUTE_ARGS), and every later incremental round would stop on it
# (GRT-0116), the flow's own rounds too. Those rounds are given
# -allow_congestion and no overflow iterations: with the overflow, each
# iteration of an incremental round rerouted for minutes, and antenna
# repair's first round had not ended after 30 minutes.
if {[info commands ::route_prep_global_route] eq ""} {
  rename ::global_route ::route_prep_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion -congestion_iterations 0
    }
    ::route_prep_global_route {*}$args
  }
}

# The upper levels of the top's own trees run on Metal5 and TopMetal1. The
# router gives this range to every clock net that clocks no register
# directly. The H-tree's nets are drawn (htree.tcl), and the router leaves
# them alone and takes their wires off its capacity. Its estimates give
# them no wire, so they take their own (htree_parasitics.tcl).
set_routing_layers -clock Metal5-TopMetal1
source [file join [file dirname [info script]] htree_parasitics.tcl]

# The tree builder gives its upper nets a non-default rule of double
# spacing. On TopMetal1, the only vertical layer left to them, those nets
# overflowed the arm, so the rules are taken off.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Chains of rebuffer cells
# Setup repair at the tree stage strung 20 buf_1 rebuffers in series on a
# side input of a member egress stage (2.1 ns, -0.49 ns at slow). Every
# rebuffer that drives another goes, its loads moving to its input, and
# the repair after global routing starts from the shorter path. Port nets
# keep their buffers.
proc is_rebuffer {inst} {
  string match *rebuffer* [$inst getName]
}
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_rebuffer $inst]} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] || [llength [$output getBTerms]]} {
    continue
  }
  set loads {}
  set chained 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      if {[is_rebuffer [$iterm getInst]]} {
        set chained 1
      }
    }
  }
  if {!$chained} {
    continue
  }
  [$inst findITerm A] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}
puts "route_prep: $removed chained rebuffers removed"

# Feedthroughs around the partitions
# A few nets join the receive registers in an outer channel to logic in
# the arm. The partitions block Metal1 to TopMetal1, and the router left
# these nets straight across them, over tiles without capacity, instead of
# around. Each gets two buffers in a channel across the column, one at each
# end, so that its far pins are reached along the channels: up or down the
# arm, across, then up or down the outer channel. The channel is the one
# nearest the far pins. Through the middle channel alone, a scan net to a
# receive register north of a partition's receive pins ran up the outer
# channel past those pins' wires, and the router left it with 8 shorts
# against the partition (fourth top, feed_5_far_net).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set columns {}
set middle_low [$die yMax]
set middle_high [$die yMin]
set column_low [$die yMax]
set column_high [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "voltri_group"} {
    continue
  }
  set box [$inst getBBox]
  dict set columns [$box xMin] [$box xMax]
  set column_low [expr {min($column_low, [$box yMin])}]
  set column_high [expr {max($column_high, [$box yMax])}]
  if {[$box yMin] > [$die yMax] / 2} {
    set middle_high [expr {min($middle_high, [$box yMin])}]
  } else {
    set middle_low [expr {max($middle_low, [$box yMax])}]
  }
}
set channels [list [expr {($middle_low + $middle_high) / 2}] \
  [expr {([$die yMin] + $column_low) / 2}] [expr {($column_high + [$die yMax]) / 2}]]
set feed_master [[ord::get_db] findMaster sg13g2_buf_8]

proc pin_x {object} {
  set box [$object getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

# Pins beside a column, not in the channels above and below it
proc beside {object low high} {
  set box [$object getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {$y > $low && $y < $high}
}

proc add_feed {name master net x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  set out [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$inst findITerm X] connect $out
  return [list $inst $out]
}

set feeds {}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set driver_x [pin_x $driver]
  if {![beside $driver $column_low $column_high]} {
    continue
  }
  dict for {low high} $columns {
    # Each side of the column, in the channel across it
    set west_x [expr {$low / 2}]
    set east_x [expr {$high + 5 * $dbu}]
    if {$low > [$die xMax] / 2} {
      set west_x [expr {$low - 5 * $dbu}]
      set east_x [expr {($high + [$die xMax]) / 2}]
    }
    if {$driver_x > $low && $driver_x < $high} {
      continue
    }
    set driver_west [expr {$driver_x <= $low}]
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [beside $iterm $column_low $column_high] &&
          ([pin_x $iterm] <= $low) != $driver_west &&
          ([pin_x $iterm] <= $low || [pin_x $iterm] >= $high)} {
        lappend far $iterm
      }
    }
    if {![llength $far]} {
      continue
    }
    set far_y 0.0
    foreach iterm $far {
      set box [$iterm getBBox]
      set far_y [expr {$far_y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $far]}]
    }
    set channel_y ""
    foreach y $channels {
      if {$channel_y eq "" || abs($y - $far_y) < abs($channel_y - $far_y)} {
        set channel_y $y
      }
    }
    set channel_y [expr {int($channel_y)}]
    set near_x [expr {$driver_west ? $west_x : $east_x}]
    set far_x [expr {$driver_west ? $east_x : $west_x}]
    lassign [add_feed feed_${crossing}_near $feed_master $net $near_x $channel_y] near near_net
    lassign [add_feed feed_${crossing}_far $feed_master $near_net $far_x $channel_y] far_buffer far_net
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $far_net
    }
    lappend feeds $near $far_buffer
    puts [format "route_prep: %s led around a partition at y %.1f um to %d pins" [$net getName] \
      [expr {$channel_y / double($dbu)}] [llength $far]]
    incr crossing
    break
  }
}
foreach inst $feeds {
  $inst setDoNotTouch 1
}
puts "route_prep: $crossing nets led around the partitions"

# Antenna diodes at the partitions and the member table
# The partition's abstract has no antenna values, so the router cannot see
# the gate area behind an input pin or the wire behind an output pin, and
# the SRAM's abstract leaves out most of its own wire. A diode goes beside
# every input pin of a partition or the table, on the top's net, and beside
# every top gate that one of their outputs drives (antenna_diodes.tcl):
# just outside a partition's edge, and beyond the table's halo. The
# H-tree's taps get none: their nets are drawn and kept from every change
# (htree.tcl). The tree stage's hold sessions place most of them already,
# as every ECO session does before it locks its kept cells (eco_edit.tcl);
# those still missing are added here, and route_repair.tcl adds those that
# its repairs call for.
source [file join [file dirname [info script]] diodes.tcl]
set diodes [top_add_diodes]
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement
check_placement -verbose
