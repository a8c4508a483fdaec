# Top ports at the die edge, next to the partition pins and units they feed

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc pin_shape {layer_name edge} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set length [expr {max(0.6, 3 * $width)}]
  if {$edge in {north south}} {
    return [list $width $length]
  }
  return [list $length $width]
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pins: no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Access groups
# Each port stands level with the partition pin that its port stage feeds,
# on the die edge that the partition's receive pins face.
set groups {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "voltri_group" && [regexp {(\d+)} [$inst getName] -> group]} {
    dict set groups $group $inst
  }
}
foreach group {0 1 2 3} {
  set inst [dict get $groups $group]
  set box [$inst getBBox]
  set edge [expr {[$box xMin] < [$die xMax] / 2 ? "west" : "east"}]
  set x [expr {$edge eq "west" ? 0 : $die_width}]
  foreach name [ports_matching [list ag${group}_rx_*]] {
    regsub "^ag${group}_" $name "" partition_pin
    set iterm [$inst findITerm $partition_pin]
    if {$iterm eq "NULL"} {
      error "pins: voltri_group has no pin $partition_pin for $name"
    }
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] \
      -pin_size [pin_shape Metal3 $edge] -force_to_die_boundary
  }
}

# Edge rows
# A row of ports is centred on the arm, above the member egress stages at
# the north end and the AXI4-Lite slave at the south end. The pitch is the
# widest multiple of the Metal2 track that keeps the row 20 um inside the
# arm's halo on either side, so the wires leave the row straight upward.
proc place_row {names edge center width} {
  set track 0.48
  set pitch [expr {$track * int(($width - 40.0) / ([llength $names] - 1) / $track)}]
  if {$pitch < 3 * $track} {
    error "pins: [llength $names] $edge ports do not fit in $width um at three tracks"
  }
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y [expr {$edge eq "north" ? [$die yMax] / double($dbu) : 0}]
  set x [expr {$center - ([llength $names] - 1) * $pitch / 2}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] \
      -pin_size [pin_shape Metal2 $edge] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  puts [format "pins: %d %s ports %.2f um apart" [llength $names] $edge $pitch]
}

# The arm lies between the partition columns, less the macro halo.
set arm_west 0
set arm_east $die_width
dict for {group inst} $groups {
  set box [$inst getBBox]
  if {[$box xMax] < [$die xMax] / 2} {
    set arm_west [expr {max($arm_west, [$box xMax] / double($dbu))}]
  } else {
    set arm_east [expr {min($arm_east, [$box xMin] / double($dbu))}]
  }
}
set arm_width [expr {$arm_east - $arm_west - 2 * $::env(TOP_MACRO_HALO)}]

set arm_center [expr {($arm_west + $arm_east) / 2}]
place_row [ports_matching {up0_tx_* up1_tx_* up_link_up* cr_* up2_tx_* up3_tx_*}] north $arm_center $arm_width

# Scan ports of the west partitions come first and those of the east
# partitions last, with the top's own chains beside the AXI4-Lite ports.
proc scan_ports {first last} {
  set names {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
set south [concat [scan_ports 0 7] [ports_matching {axil_* aclk_phase}] \
  scan_en test_mode [scan_ports 16 19] [scan_ports 8 15]]
place_row $south south $arm_center $arm_width

# Clock and resets
# The clock enters at the southwest corner, where the chip's clock buffer
# sits, and the resets beside it.
set x 12
foreach name {clk rst_n rst_axil_n} {
  place_pin -pin_name $name -layer Metal2 -location [list $x 0] \
    -pin_size [pin_shape Metal2 south] -force_to_die_boundary
  set x [expr {$x + 4.8}]
}

# Every port must now be placed.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports left unplaced, such as [lindex $unplaced 0]"
}
