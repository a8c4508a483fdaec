# TopMetal1 tiles beside the supply straps
# The global router counts a TopMetal1 track as free unless a strap covers
# it. A wire on a track next to a strap breaks the spacing rule, though, and
# the 4.8 um between the two straps of a pair holds no wire at all. Clock
# legs that the global router laid in such tiles went down to Metal4 in
# detailed routing, so tiles without one legal track get no TopMetal1
# capacity. The router's tiles are 15 Metal3 pitches wide (GCELLGRID STEP
# 7200 in the detailed router's log).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer TopMetal1]
set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
set tracks [[$block findTrackGrid $layer] getGridX]
set metal3_pitch [lindex [[$block findTrackGrid [[ord::get_db_tech] findLayer Metal3]] getGridPatternX 0] 2]
set tile [expr {15 * $metal3_pitch}]
set die [$block getDieArea]

# Straps, and for each the straps beside it over the same rows
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [$box xMin] [$box xMax] [expr {max([$box yMin], [$die yMin])}] \
          [expr {min([$box yMax], [$die yMax])}]]
      }
    }
  }
}

set closed 0
set seen {}
foreach strap $straps {
  lassign $strap strap_x0 strap_x1 low high
  set columns {}
  foreach other $straps {
    if {[lindex $other 3] > $low && [lindex $other 2] < $high} {
      lappend columns [lrange $other 0 1]
    }
  }
  set first [expr {int(($strap_x0 - $reach) / $tile)}]
  set last [expr {int(($strap_x1 + $reach) / $tile)}]
  for {set index $first} {$index <= $last} {incr index} {
    if {[dict exists $seen [list $index $low $high]]} {
      continue
    }
    dict set seen [list $index $low $high] 1
    set x0 [expr {$index * $tile}]
    set x1 [expr {min([$die xMax], $x0 + $tile)}]
    set free 0
    foreach track $tracks {
      if {$track < $x0 || $track >= $x1 || $track - $reach < [$die xMin] || $track + $reach > [$die xMax]} {
        continue
      }
      set clear 1
      foreach column $columns {
        if {$track + $reach > [lindex $column 0] && $track - $reach < [lindex $column 1]} {
          set clear 0
          break
        }
      }
      incr free $clear
    }
    # The router leaves the first and last tile columns of a region as they
    # are at a full adjustment, so each region takes in a tile on either
    # side, which keeps its capacity.
    if {!$free} {
      set region_x0 [expr {max([$die xMin], $x0 - $tile + 1)}]
      set region_x1 [expr {min([$die xMax], $x1 + $tile - 1)}]
      set_global_routing_region_adjustment [list [expr {$region_x0 / double($dbu)}] [expr {$low / double($dbu)}] \
        [expr {$region_x1 / double($dbu)}] [expr {$high / double($dbu)}]] -layer TopMetal1 -adjustment 1.0
      incr closed
    }
  }
}
puts "strap_columns: $closed TopMetal1 tile columns closed beside the supply straps"
