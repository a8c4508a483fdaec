# TopMetal1 columns
# Each vertical leg runs on a TopMetal1 track with room for a wire beside
# the supply straps and clear of the partitions. The straps stand in pairs
# 4.8 um apart, less than a wire and its two spacings, so a leg between
# them was left by the detailed router for Metal4.
proc clear_column {x low high} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blocked {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        if {[$box yMax] > $low && [$box yMin] < $high} {
          lappend blocked [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "voltri_group"} {
      set box [$inst getBBox]
      if {[$box yMax] > $low && [$box yMin] < $high} {
        lappend blocked [list [$box xMin] [$box xMax]]
      }
    }
  }
  set die [$block getDieArea]
  set best {}
  foreach track [[$block findTrackGrid $layer] getGridX] {
    set free [expr {$track - $reach >= [$die xMin] && $track + $reach <= [$die xMax]}]
    foreach span $blocked {
      if {$track + $reach > [lindex $span 0] && $track - $reach < [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($track - $x) < abs($best - $x))} {
      set best $track
    }
  }
  if {$best eq ""} {
    error "clear_column: no free TopMetal1 track near [expr {$x / double([$block getDbUnitsPerMicron])}] um"
  }
  return $best
}
