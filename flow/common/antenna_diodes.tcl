# Antenna diodes at hardened blocks
# A block's abstract gives the router no view of the metal and gates behind
# its pins, and repair_antennas leaves some of its inputs over the limit
# even with a wide margin: the SRAMs' own wire behind a pin takes up to
# 41% of the limit. A diode joins a net in the process only from the
# lowest metal that connects it, so each one stands beside the pin that it
# guards, where a short wire on the lowest layers reaches it. Each diode
# names that pin in its property antenna_guard, and a pin that has a diode
# on its net naming it gets no other, so the procedures can run again after
# repair has added cells. They place the diodes for the caller to legalize
# and return them; the caller connects their supplies.

# The diode that guards PIN on NET, or NULL
proc antenna_diode_guarding {net pin} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
      continue
    }
    set guard [odb::dbStringProperty_find $inst antenna_guard]
    if {$guard ne "NULL" && [$guard getValue] eq $pin} {
      return $inst
    }
  }
  return NULL
}

# A diode on the net of ITERM at a point that the caller legalizes, named
# PREFIX_N with the first free N from the counter that COUNTER names;
# nothing if one guards the pin already
proc antenna_diode_add {prefix counter iterm x y} {
  upvar 1 $counter count
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[antenna_diode_guarding $net $pin] ne "NULL"} {
    return {}
  }
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$master eq "NULL"} {
    error "antenna_diodes: no sg13g2_antennanp in the libraries"
  }
  while {[$block findInst ${prefix}_$count] ne "NULL"} {
    incr count
  }
  set inst [odb::dbInst_create $block $master ${prefix}_$count]
  incr count
  odb::dbStringProperty_create $inst antenna_guard $pin
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  return [list $inst]
}

# Whether NET is driven by a tie cell that serves PIN alone, within the
# reach of a diode beyond a block's halo. The tie's output is a diffusion
# of the kit's diode size or more (sg13g2_tiehi 0.39 um2, sg13g2_tielo
# 0.30 um2, against the deck's 0.16 um2), so it guards the pin as a
# diode at its place would. The flow gives each tied SRAM pin a tie cell
# of its own, in the rows beyond the halo.
set ::antenna_tie_reach_um 80
proc antenna_diode_tied {net pin_iterm} {
  set reach [expr {$::antenna_tie_reach_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set tie NULL
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} {
      if {[$master getName] ni {sg13g2_tiehi sg13g2_tielo}} {
        return 0
      }
      set tie [$iterm getInst]
    } elseif {$iterm ne $pin_iterm && [$master getName] ne "sg13g2_antennanp"} {
      return 0
    }
  }
  if {$tie eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  set box [$tie getBBox]
  set pin [$pin_iterm getBBox]
  set dx [expr {max(0, [$box xMin] - [$pin xMax], [$pin xMin] - [$box xMax])}]
  set dy [expr {max(0, [$box yMin] - [$pin yMax], [$pin yMin] - [$box yMax])}]
  return [expr {$dx + $dy <= $reach}]
}

# True for an input pin of a standard cell other than a diode
proc antenna_diode_guarded_gate {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && ![$master isBlock] &&
                [$master getType] ne "CORE_ANTENNACELL" &&
                [$master getName] ne "sg13g2_antennanp"}]
}

# A diode beside each standard-cell gate that the net drives, to the gate's
# right
proc antenna_diodes_beside_gates {net prefix counter} {
  upvar 1 $counter count
  set added {}
  foreach sink [$net getITerms] {
    if {![antenna_diode_guarded_gate $sink]} {
      continue
    }
    set inst [$sink getInst]
    lassign [$inst getLocation] x y
    lappend added {*}[antenna_diode_add $prefix count $sink \
      [expr {$x + [[$inst getMaster] getWidth]}] $y]
  }
  return $added
}

# A diode beside each input pin of a block instance, GAP (in database units)
# off the edge that holds the pin, except where a tie cell of its own
# guards it (counted in antenna_tied_pins), and a diode
# beside each standard-cell gate that one of its outputs drives. Supply
# pins and unconnected pins are left out, and so are nets marked
# do-not-touch.
proc antenna_diodes_at_block {inst gap prefix counter} {
  upvar 1 $counter count
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set added {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      if {[antenna_diode_tied $net $iterm]} {
        incr ::antenna_tied_pins
        continue
      }
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
      # The nearest edge of the block holds the pin.
      set west [expr {$x - [$box xMin]}]
      set east [expr {[$box xMax] - $x}]
      set south [expr {$y - [$box yMin]}]
      set north [expr {[$box yMax] - $y}]
      set nearest [expr {min($west, $east, $south, $north)}]
      if {$nearest == $south} {
        set y [expr {[$box yMin] - $gap - $height}]
        set x [expr {$x - $width / 2}]
      } elseif {$nearest == $north} {
        set y [expr {[$box yMax] + $gap}]
        set x [expr {$x - $width / 2}]
      } elseif {$nearest == $west} {
        set x [expr {[$box xMin] - $gap - $width}]
        set y [expr {$y - $height / 2}]
      } else {
        set x [expr {[$box xMax] + $gap}]
        set y [expr {$y - $height / 2}]
      }
      lappend added {*}[antenna_diode_add $prefix count $iterm $x $y]
    } elseif {[$iterm isOutputSignal]} {
      lappend added {*}[antenna_diodes_beside_gates $net ${prefix}_out count]
    }
  }
  return $added
}
