# Bookkeeping of an ECO's edits, so that only new and changed cells move
# and only changed nets are routed again

# Each net's pins
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# Each cell's place and master
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

source [file join [file dirname [info script]] diodes.tcl]

# Cells that kept their place and master are locked. A removed cell's name
# can come back on a new one, so the place counts as well as the name. The
# result is the names of the other cells and the locked cells. First, each
# pin that the ECO's edits took from its antenna diode, and each gate that
# they added behind a partition or the table, gets a diode (diodes.tcl),
# which then moves as a new cell.
proc lock_kept_cells {places_before} {
  top_add_diodes
  set moving {}
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] &&
        [dict get $places_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    } else {
      dict set moving $name 1
    }
  }
  return [list $moving $locked]
}

proc release_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Every net whose pins changed, or whose cells moved, loses its wire. The
# H-tree's drawn nets are kept from every change and keep theirs. The
# result is the number of wires removed.
proc clear_changed_wires {pins_before moving} {
  set pins_after [net_pins]
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getWire] eq "NULL"} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
    foreach iterm [$net getITerms] {
      if {[dict exists $moving [[$iterm getInst] getName]]} {
        set changed 1
      }
    }
    if {$changed} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}
