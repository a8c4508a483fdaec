# Antenna diodes of the voltri_lag top at its hardened blocks
# A diode beside every input pin of a partition or of the member table that
# no tie cell of its own guards, and beside every top gate that their
# outputs drive (flow/common/antenna_diodes.tcl), two diode widths off the
# block's edge. Rows end a
# halo short of the table (capture.tcl), so legalization takes its diodes
# to the first sites beyond the halo. top_add_diodes marks the diodes
# do-not-touch and returns them; the caller connects their supplies
# (supplies.tcl) and legalizes them.
source [file join [file dirname [info script]] .. common antenna_diodes.tcl]

proc top_add_diodes {} {
  set block [ord::get_db_block]
  set gap [expr {2 * [[[ord::get_db] findMaster sg13g2_antennanp] getWidth]}]

  set diodes {}
  set count 0
  set groups 0
  set tables 0
  set ::antenna_tied_pins 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    if {[$master getName] eq "voltri_group"} {
      lappend diodes {*}[antenna_diodes_at_block $inst $gap antenna_group count]
      incr groups
    } else {
      lappend diodes {*}[antenna_diodes_at_block $inst $gap antenna_table count]
      incr tables
    }
  }
  if {$groups != 4 || $tables != 1} {
    error "diodes: expected four partitions and one table, found $groups and $tables"
  }
  foreach inst $diodes {
    $inst setDoNotTouch 1
  }
  puts "diodes: [llength $diodes] added at $groups partitions and $tables table,\
    where $::antenna_tied_pins tied pins have a tie cell of their own"
  return $diodes
}
