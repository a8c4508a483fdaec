# Antenna diodes of the voltri_group partition
# Behind each partition input lies the top's wire, which this level cannot
# see, so a diode stands beside every gate that a partition input drives.
# Each SRAM gets a diode beside every input pin that logic drives and beside
# every gate that its outputs drive (flow/common/antenna_diodes.tcl). Rows end a halo short
# of the SRAMs (cut_rows.tcl), so the diodes are put at the SRAM's edge and
# legalization takes them to the first sites beyond the halo. The caller
# legalizes the diodes that group_add_diodes adds and returns.
source [file join [file dirname [info script]] .. common antenna_diodes.tcl]

proc group_add_diodes {} {
  set block [ord::get_db_block]

  set diodes {}
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} ||
        [$net isDoNotTouch]} {
      continue
    }
    lappend diodes {*}[antenna_diodes_beside_gates $net antenna_port count]
  }
  set at_ports [llength $diodes]

  set srams 0
  set count 0
  set ::antenna_tied_pins 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend diodes {*}[antenna_diodes_at_block $inst 0 antenna_sram count]
      incr srams
    }
  }
  if {$srams != 4} {
    error "diodes: expected four SRAMs, found $srams"
  }
  puts "diodes: $at_ports added beside gates of partition inputs,\
    [expr {[llength $diodes] - $at_ports}] at the $srams SRAMs, whose $::antenna_tied_pins tied pins\
    have a tie cell of their own"

  # The diodes are left free: the flow's repair_design stops on a net where
  # it would buffer ahead of a cell marked do-not-touch (RSZ-3006), and the
  # resizer removes no diode.
  global_connect
  return $diodes
}
