# Parasitics of the H-tree's drawn nets
# Wire estimates skip a net that already has a wire: global routing leaves
# the drawn nets alone, so the global-route estimate gives them no wire at
# all, and the placement estimate takes them as Steiner trees on one layer.
# After each estimate, every drawn net gets the resistance and capacitance
# of its own wire at the layer values of each corner, read in as SPEF.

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

# One net's SPEF at a corner. Segments are cut at every via and end on
# their layer, so that the nodes join as the metal does.
proc htree_net_spef {net corner} {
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

  # Pin nodes
  set name [$net getName]
  set nodes {}
  set connections {}
  foreach iterm [$net getITerms] {
    set pin "[[$iterm getInst] getName]:[[$iterm getMTerm] getName]"
    set box [$iterm getBBox]
    set layer [expr {[[[$iterm getInst] getMaster] isBlock] ? "Metal5" : "Metal1"}]
    foreach stop [expr {[dict exists $stops $layer] ? [dict get $stops $layer] : {}}] {
      lassign $stop x y
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        dict set nodes "$layer $x $y" $pin
      }
    }
    lappend connections "*I $pin [expr {[$iterm isOutputSignal] ? "O" : "I"}]"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        foreach stop [expr {[dict exists $stops $layer] ? [dict get $stops $layer] : {}}] {
          lassign $stop x y
          if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
            dict set nodes "$layer $x $y" [$bterm getName]
          }
        }
      }
    }
    lappend connections "*P [$bterm getName] [expr {[$bterm getIoType] eq "OUTPUT" ? "O" : "I"}]"
  }

  set resistors {}
  set caps {}
  foreach piece $pieces {
    if {[lindex $piece 0] eq "via"} {
      lassign $piece - x y lower upper
      set cut [[$tech findLayer $lower] getUpperLayer]
      lappend resistors [list "$lower $x $y" "$upper $x $y" [est::layer_resistance $cut $scene]]
      continue
    }
    lassign $piece layer x0 y0 x1 y1
    set ohms_per_dbu [expr {[est::layer_resistance [$tech findLayer $layer] $scene] * 1e-9}]
    set farads_per_dbu [expr {[est::layer_capacitance [$tech findLayer $layer] $scene] * 1e-9}]
    # Cut at every stop inside the segment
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
      lappend resistors [list $a $b [expr {$length * $ohms_per_dbu}]]
      set half [expr {$length * $farads_per_dbu * 1e15 / 2}]
      foreach key [list $a $b] {
        dict set caps $key [expr {([dict exists $caps $key] ? [dict get $caps $key] : 0.0) + $half}]
      }
    }
  }

  # Internal nodes are numbered, pin nodes keep the pin's name
  set count 0
  foreach resistor $resistors {
    foreach key [lrange $resistor 0 1] {
      if {![dict exists $nodes $key]} {
        dict set nodes $key "$name:[incr count]"
      }
    }
  }
  set total 0.0
  set lines {}
  lappend lines "*D_NET $name TOTAL" "*CONN" {*}$connections "*CAP"
  set index 0
  dict for {key farads} $caps {
    lappend lines "[incr index] [dict get $nodes $key] [format %.6g $farads]"
    set total [expr {$total + $farads}]
  }
  lappend lines "*RES"
  set index 0
  foreach resistor $resistors {
    lassign $resistor a b ohms
    lappend lines "[incr index] [dict get $nodes $a] [dict get $nodes $b] [format %.6g $ohms]"
  }
  lappend lines "*END" ""
  lset lines 0 "*D_NET $name [format %.6g $total]"
  join $lines "\n"
}

proc htree_annotate {} {
  set nets [htree_drawn_nets]
  if {![llength $nets]} {
    return
  }
  set block [ord::get_db_block]
  foreach corner [sta::scenes] {
    set file [file tempfile path htree.spef]
    puts $file "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"[$block getName]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"htree_parasitics.tcl\"\n*VERSION \"\"\n*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[ \]\n*T_UNIT 1 NS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    foreach net $nets {
      puts $file [htree_net_spef $net $corner]
    }
    close $file
    read_spef -corner $corner $path
    file delete $path
  }
  puts "htree_parasitics: [llength $nets] drawn nets annotated from their wires"
}

if {[info commands ::htree_estimate_parasitics] eq ""} {
  rename ::estimate_parasitics ::htree_estimate_parasitics
  proc ::estimate_parasitics {args} {
    ::htree_estimate_parasitics {*}$args
    htree_annotate
  }
}
