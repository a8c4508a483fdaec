# Utilization of the spine's vertical arm in a flow database.
# Run through ORFS ('make run'), with CHECK_STAGE (such as 3_place).
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set die [$block getDieArea]

# The arm lies between the west and east partitions. Its free area is that
# of its rows, so the member table, its halo and the partitions' halos are
# left out.
set arm_west 0
set arm_east [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "voltri_group"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < [$die xMax] / 2} {
    set arm_west [expr {max($arm_west, [$box xMax])}]
  } else {
    set arm_east [expr {min($arm_east, [$box xMin])}]
  }
}

set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [expr {max($arm_west, [$box xMin])}]
  set high [expr {min($arm_east, [$box xMax])}]
  if {$high > $low} {
    set row_area [expr {$row_area + double($high - $low) * [$box dy]}]
  }
}

set arm_area 0.0
set outside_area 0.0
set arm_cells 0
set outside_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$x > $arm_west && $x < $arm_east} {
    set arm_area [expr {$arm_area + $area}]
    incr arm_cells
  } else {
    set outside_area [expr {$outside_area + $area}]
    incr outside_cells
  }
}

set dbu [$block getDbUnitsPerMicron]
set scale [expr {double($dbu) * $dbu}]
puts [format "arm: x %.2f to %.2f um, %.2f um wide" [expr {$arm_west / double($dbu)}] \
  [expr {$arm_east / double($dbu)}] [expr {($arm_east - $arm_west) / double($dbu)}]]
puts [format "arm rows: %.0f um2" [expr {$row_area / $scale}]]
puts [format "cells in the arm: %d, %.0f um2" $arm_cells [expr {$arm_area / $scale}]]
puts [format "cells outside it: %d, %.0f um2" $outside_cells [expr {$outside_area / $scale}]]
puts [format "spine utilization: %.1f %%" [expr {100 * $arm_area / $row_area}]]
