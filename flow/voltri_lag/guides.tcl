# Placement guides for the units of the spine that the placer scatters

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set arm_west 0
set arm_east [$die xMax]
set table ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "voltri_group"} {
    if {[$box xMax] < [$die xMax] / 2} {
      set arm_west [expr {max($arm_west, [$box xMax])}]
    } else {
      set arm_east [expr {min($arm_east, [$box xMin])}]
    }
  } elseif {[string match RM_IHPSG13_2P_256x16* $master]} {
    set table $inst
  }
}

# Regions keep a halo's distance from the macros. The placer counts the
# whole area of every fixed instance that a region touches. The flow drops
# MACRO_PLACE_HALO before placement, so the halo comes under a name of our own.
set halo [expr {$::env(TOP_MACRO_HALO) * $dbu}]
set arm_west [expr {$arm_west + $halo}]
set arm_east [expr {$arm_east - $halo}]

# Members of a unit by instance name, with the escapes of the flattened
# names taken out
proc unit_cells {patterns} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set area [expr {$area + double([$box getDX]) * [$box getDY]}]
  }
  return $area
}

# A region holds its cells at the guide density. Other cells may share it.
# ORFS sources this file inside a procedure, so the density is global.
set ::guide_density 0.55
proc guide {name cells x0 y0 x1 y1} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {int($x0)}] [expr {int($y0)}] [expr {int($x1)}] [expr {int($y1)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  set dbu [$block getDbUnitsPerMicron]
  puts [format "guides: %s holds %d cells in (%.1f %.1f) (%.1f %.1f)" $name [llength $cells] \
    [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]]
}

# Band heights follow the units' areas.
proc band_height {cells width} {
  expr {[cell_area $cells] / ($::guide_density * $width)}
}
set arm_width [expr {$arm_east - $arm_west}]

# The member egress stages and the credit decoder get no guide. Held at the
# north end, the egress stages sat up to 2 mm from their FIFOs, and their
# loop through the FIFO's slot selection missed by 4 ns. Their ports and
# FIFOs place them well enough.

# South end: AXI4-Lite slave, registers and resets, over the AXI4-Lite ports.
# The band is held at a lower density than the rest of the arm because the
# 167 south ports all leave upward through its first rows.
set south [unit_cells {u_axil/* u_regs/* u_clock_reset/*}]
set ::guide_density 0.42
set height [band_height $south $arm_width]
set ::guide_density 0.55
guide south_end $south $arm_west [$die yMin] $arm_east [expr {[$die yMin] + $height}]

# Center: the table pipeline and the frame arbiter in the strip beside the
# SRAM's pins, reaching above and below it as far as their area needs
set center [unit_cells {u_table/* u_arbiter/*}]
set table_box [$table getBBox]
set strip_west [expr {[$table_box xMax] + $halo}]
set strip_width [expr {$arm_east - $strip_west}]
set reach [expr {max(0, ([band_height $center $strip_width] - [$table_box getDY]) / 2)}]
guide center $center $strip_west [expr {[$table_box yMin] - $reach}] \
  $arm_east [expr {[$table_box yMax] + $reach}]

# Arm corners
# The south channel carries the clock trunk and the repeaters of the reset
# nets from the southwest corner, but no cell of the south end. Port and
# repair buffers that the placer put beside the arm stood up to 60 um
# outside it, and their wires overflowed the corners where the arm meets
# the channel. Blockages keep the channel clear for 150 um on either side.
# The placer adds the area of every blockage to the fixed area of every
# region, so they are kept small. htree.tcl removes them before it places
# the trunk buffers.
set channel_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "voltri_group"} {
    set channel_bottom [expr {min($channel_bottom, [[$inst getBBox] yMin])}]
  }
}
set corner_width [expr {150 * $dbu}]
foreach {x0 x1} [list [expr {$arm_west - $corner_width}] [expr {$arm_west - 1}] \
                      [expr {$arm_east + 1}] [expr {$arm_east + $corner_width}]] {
  odb::dbBlockage_create $block $x0 [$die yMin] $x1 $channel_bottom
  puts [format "guides: placement blockage (%.1f %.1f) (%.1f %.1f)" [expr {$x0 / double($dbu)}] \
    [expr {[$die yMin] / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$channel_bottom / double($dbu)}]]
}
