# Parasitics of the H-tree's drawn nets
# Wire estimates skip a net that already has a wire: global routing leaves
# the drawn nets alone, so the global-route estimate gives them no wire at
# all, and the placement estimate takes them as Steiner trees on one layer.
# After each estimate, every drawn net gets, at each corner, the pi model
# and the Elmore delays of its own wire at the layer values of the corner.
# A SPEF read at this point would take the place of every other net's
# estimate.

proc htree_drawn_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" && [$net getWireType] eq "FIXED"} {
      lappend nets $net
    }
  }
  return $nets
}

# Segments and vias of a wire: {layer x0 y0 x1 y1} and {via x y lower upper}
proc htree_wire_pieces {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set pieces {}
  set layer ""
  set point {}
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH} {
      set layer [[$decoder getLayer] getName]
      set point {}
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      set next [lrange [$decoder getPoint] 0 1]
      if {[llength $point] && $next ne $point} {
        lappend pieces [list $layer {*}$point {*}$next]
      }
      set point $next
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$decoder getTechVia]
      set lower [[$via getBottomLayer] getName]
      set upper [[$via getTopLayer] getName]
      lappend pieces [list via {*}$point $lower $upper]
      set layer [expr {$layer eq $lower ? $upper : $lower}]
    } elseif {$op != $odb::dbWireDecoder_RECT} {
      error "htree_parasitics: unexpected step in the wire of [$net getName]"
    }
  }
  $decoder -delete
  return $pieces
}

# RC tree of a net at a corner, from its driver: the pi model (c2 in pF,
# rpi in kohm, c1 in pF) and the Elmore delay (ns) to each load. Segments
# are cut at every via and end on their layer, so that the nodes join as
# the metal does. Pin capacitance is left to the timer.
proc htree_net_model {net corner} {
  set tech [ord::get_db_tech]
  set scene [sta::find_scene $corner]
  set pieces [htree_wire_pieces $net]
  set stops {}
  foreach piece $pieces {
    if {[lindex $piece 0] eq "via"} {
      lassign $piece - x y lower upper
      dict lappend stops $lower [list $x $y]
      dict lappend stops $upper [list $x $y]
    } else {
      lassign $piece layer x0 y0 x1 y1
      dict lappend stops $layer [list $x0 $y0] [list $x1 $y1]
    }
  }

  # Resistors and node capacitance, in ohm and farad
  set links {}
  set caps {}
  foreach piece $pieces {
    if {[lindex $piece 0] eq "via"} {
      lassign $piece - x y lower upper
      set ohms [est::layer_resistance [[$tech findLayer $lower] getUpperLayer] $scene]
      dict lappend links "$lower $x $y" [list "$upper $x $y" $ohms]
      dict lappend links "$upper $x $y" [list "$lower $x $y" $ohms]
      continue
    }
    lassign $piece layer x0 y0 x1 y1
    set ohms_per_dbu [expr {[est::layer_resistance [$tech findLayer $layer] $scene] * 1e-9}]
    set farads_per_dbu [expr {[est::layer_capacitance [$tech findLayer $layer] $scene] * 1e-9}]
    set along {}
    foreach stop [dict get $stops $layer] {
      lassign $stop x y
      if {$x >= min($x0, $x1) && $x <= max($x0, $x1) && $y >= min($y0, $y1) && $y <= max($y0, $y1)} {
        lappend along [list [expr {abs($x - $x0) + abs($y - $y0)}] $x $y]
      }
    }
    set along [lsort -unique -integer -index 0 $along]
    foreach from [lrange $along 0 end-1] to [lrange $along 1 end] {
      set length [expr {[lindex $to 0] - [lindex $from 0]}]
      set a "$layer [lindex $from 1] [lindex $from 2]"
      set b "$layer [lindex $to 1] [lindex $to 2]"
      set ohms [expr {$length * $ohms_per_dbu}]
      dict lappend links $a [list $b $ohms]
      dict lappend links $b [list $a $ohms]
      foreach key [list $a $b] {
        dict set caps $key [expr {([dict exists $caps $key] ? [dict get $caps $key] : 0.0) + $length * $farads_per_dbu / 2}]
      }
    }
  }

  # Pins at their nodes: a cell pin where Via1 lands, a partition's pin or
  # the port where the wire ends on the pin's layer
  set driver ""
  set loads {}
  set objects [concat [lmap iterm [$net getITerms] {list iterm $iterm}] [lmap bterm [$net getBTerms] {list bterm $bterm}]]
  foreach entry $objects {
    lassign $entry kind object
    if {$kind eq "iterm"} {
      set name "[[$object getInst] getName]/[[$object getMTerm] getName]"
      set layer [expr {[[[$object getInst] getMaster] isBlock] ? "Metal5" : "Metal1"}]
      set boxes [list [$object getBBox]]
      set output [$object isOutputSignal]
    } else {
      set name [$object getName]
      set boxes {}
      foreach bpin [$object getBPins] {
        lappend boxes {*}[$bpin getBoxes]
      }
      set layer [[[lindex $boxes 0] getTechLayer] getName]
      set output [expr {[$object getIoType] ne "OUTPUT"}]
    }
    set node ""
    foreach stop [expr {[dict exists $stops $layer] ? [dict get $stops $layer] : {}}] {
      lassign $stop x y
      foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
          set node "$layer $x $y"
        }
      }
    }
    if {$node eq ""} {
      error "htree_parasitics: the wire of [$net getName] does not reach $name"
    }
    if {$output} {
      set driver [list $name $node]
    } else {
      lappend loads [list $name $node]
    }
  }

  # Tree from the driver, then the admittance moments from the leaves up
  # (y1 = C, y2 and y3 of the driving-point admittance) and the Elmore
  # delays from the root down
  set root [lindex $driver 1]
  set order [list $root]
  set parent [dict create $root {}]
  for {set index 0} {$index < [llength $order]} {incr index} {
    set node [lindex $order $index]
    foreach link [dict get $links $node] {
      lassign $link next ohms
      if {![dict exists $parent $next]} {
        dict set parent $next [list $node $ohms]
        lappend order $next
      }
    }
  }
  set moments {}
  foreach node [lreverse $order] {
    set cap [expr {[dict exists $caps $node] ? [dict get $caps $node] : 0.0}]
    lassign [expr {[dict exists $moments $node] ? [dict get $moments $node] : {0.0 0.0 0.0}}] y1 y2 y3
    set y1 [expr {$y1 + $cap}]
    dict set moments $node [list $y1 $y2 $y3]
    lassign [dict get $parent $node] up ohms
    if {$up eq ""} {
      continue
    }
    lassign [expr {[dict exists $moments $up] ? [dict get $moments $up] : {0.0 0.0 0.0}}] u1 u2 u3
    dict set moments $up [list [expr {$u1 + $y1}] [expr {$u2 + $y2 - $ohms * $y1 * $y1}] \
      [expr {$u3 + $y3 - 2 * $ohms * $y1 * $y2 + $ohms * $ohms * $y1 * $y1 * $y1}]]
  }
  set delay [dict create $root 0.0]
  foreach node [lrange $order 1 end] {
    lassign [dict get $parent $node] up ohms
    dict set delay $node [expr {[dict get $delay $up] + $ohms * [lindex [dict get $moments $node] 0]}]
  }
  lassign [dict get $moments $root] y1 y2 y3
  set c2 [expr {$y2 * $y2 / $y3}]
  set rpi [expr {-$y3 * $y3 / ($y2 * $y2 * $y2)}]
  set c1 [expr {$y1 - $c2}]
  set elmore {}
  foreach load $loads {
    lappend elmore [lindex $load 0] [expr {[dict get $delay [lindex $load 1]] * 1e9}]
  }
  list [lindex $driver 0] [expr {$c2 * 1e12}] [expr {$rpi / 1e3}] [expr {$c1 * 1e12}] $elmore
}

proc htree_annotate {} {
  set nets [htree_drawn_nets]
  if {![llength $nets]} {
    return
  }
  set kept [sta::cmd_scene]
  foreach corner [sta::scenes] {
    sta::set_cmd_scene $corner
    foreach net $nets {
      lassign [htree_net_model $net $corner] driver c2 rpi c1 elmore
      sta::set_pi_model $driver $c2 $rpi $c1
      foreach {load time} $elmore {
        sta::set_elmore $driver $load $time
      }
    }
  }
  sta::set_cmd_scene $kept
  puts "htree_parasitics: [llength $nets] drawn nets take the pi models and Elmore delays of their wires"
}

if {[info commands ::htree_estimate_parasitics] eq ""} {
  rename ::estimate_parasitics ::htree_estimate_parasitics
  proc ::estimate_parasitics {args} {
    ::htree_estimate_parasitics {*}$args
    htree_annotate
  }
}
