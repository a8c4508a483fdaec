# TopMetal1 columns
# A vertical leg runs on a TopMetal1 track that keeps a wire's spacing to
# the supply straps and their via pads, the macros and the legs already
# drawn (the shape index of htree_wires.tcl). The straps stand in pairs
# 4.8 um apart, less than a wire and its two spacings, so a leg between
# them was left by the detailed router for Metal4.

# Free tracks over low to high, nearest x first
proc clear_columns {x low high {owner ""}} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer TopMetal1]
  set half [expr {[$layer getWidth] / 2}]
  set reach [expr {$half + [$layer getSpacing]}]
  set die [$block getDieArea]
  set columns {}
  foreach track [[$block findTrackGrid $layer] getGridX] {
    if {abs($track - $x) > 200000 || $track - $reach < [$die xMin] || $track + $reach > [$die xMax]} {
      continue
    }
    if {[htree_clear TopMetal1 [expr {$track - $half}] $low [expr {$track + $half}] $high [list $owner]]} {
      lappend columns [list [expr {abs($track - $x)}] $track]
    }
  }
  lmap entry [lsort -integer -index 0 $columns] {lindex $entry 1}
}

proc clear_column {x low high} {
  set columns [clear_columns $x $low $high]
  if {![llength $columns]} {
    error "clear_column: no free TopMetal1 track near [expr {$x / double([[ord::get_db_block] getDbUnitsPerMicron])}] um"
  }
  lindex $columns 0
}
