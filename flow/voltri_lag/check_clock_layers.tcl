# Layers of the H-tree's wires. Run through ORFS ('make run') with
# CHECK_STAGE (4_cts or any later stage). The H-tree's nets are the clock
# port's net and every net that an htree_* buffer drives; CHECK_NETS adds
# others by name. Wire below Metal5 may only stand at a pin of its net,
# inside the pin's outline grown by CHECK_STUB um: the via stacks at the
# tree buffers, the stubs into the partition taps and the clk port's Metal2
# stub. Every pin must be reached by its net's wire.
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {round(([info exists ::env(CHECK_STUB)] ? $::env(CHECK_STUB) : 8.0) * $dbu)}]

set nets [list [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    lappend nets [[$inst findITerm X] getNet]
  }
}
if {[info exists ::env(CHECK_NETS)]} {
  foreach name $::env(CHECK_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      puts "FAIL: no net $name"
      exit 1
    }
    lappend nets $net
  }
}

# Pins of a net: {name layer x0 y0 x1 y1}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set box [$iterm getBBox]
    lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $layer \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend pins [list [$bterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $pins
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

set failures 0
set total_high 0.0
set total_low 0.0
set total_stubs 0
foreach net $nets {
  set name [$net getName]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "FAIL: $name has no wire"
    incr failures
    continue
  }
  set pins [net_pins $net]
  set reached {}
  set stubs {}
  set strays 0
  set high 0.0
  set low 0.0
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        set length 0.0
      } else {
        set layers [list [[$path_shape cget -layer] getName]]
        set length [expr {max([$shape getDX], [$shape getDY]) / $dbu}]
      }
      foreach pin $pins {
        if {[lindex $pin 1] in $layers && [overlaps $box [lrange $pin 2 5]]} {
          dict set reached [lindex $pin 0] 1
        }
      }
      if {[lindex $layers 0] in {Metal5 TopMetal1}} {
        set high [expr {$high + $length}]
        continue
      }
      set low [expr {$low + $length}]
      # The nearest pin whose grown outline holds the shape
      set owner ""
      set nearest ""
      lassign $box sx0 sy0 sx1 sy1
      foreach pin $pins {
        lassign $pin pin_name - x0 y0 x1 y1
        if {$sx0 < $x0 - $reach || $sy0 < $y0 - $reach || $sx1 > $x1 + $reach || $sy1 > $y1 + $reach} {
          continue
        }
        set distance [expr {max(0, $x0 - $sx1, $sx0 - $x1) + max(0, $y0 - $sy1, $sy0 - $y1)}]
        if {$owner eq "" || $distance < $nearest} {
          set owner $pin_name
          set nearest $distance
        }
      }
      if {$owner eq ""} {
        puts [format "FAIL: %s has %s at (%.2f, %.2f) away from its pins" $name [join $layers /] \
          [expr {[lindex $box 0] / $dbu}] [expr {[lindex $box 1] / $dbu}]]
        incr strays
      } else {
        dict set stubs $owner 1
      }
    }
  }
  set total_high [expr {$total_high + $high}]
  set total_low [expr {$total_low + $low}]
  incr total_stubs [dict size $stubs]
  set missed {}
  foreach pin_name [lsort -unique [lmap pin $pins {lindex $pin 0}]] {
    if {![dict exists $reached $pin_name]} {
      puts "FAIL: $name does not reach $pin_name"
      lappend missed $pin_name
    }
  }
  if {$strays || [llength $missed]} {
    incr failures
    continue
  }
  puts [format "pass: %s, %.1f um on Metal5 and TopMetal1, %.1f um below in stubs at %s" \
    $name $high $low [join [dict keys $stubs] ", "]]
}
puts [format "H-tree nets: %d, %.0f um on Metal5 and TopMetal1, %.1f um below Metal5 in %d pin stubs" \
  [llength $nets] $total_high $total_low $total_stubs]
if {$failures} {
  puts "checks failed: $failures"
  exit 1
}
puts "all checks passed"
