# Nets that the hold ECO's detailed routing left with violations, routed
# again, except the H-tree's drawn nets. The router's last iterations stay
# with the same shorts, and the base's were cleared the same way in the
# clock ECO.
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(ECO_DRC_INPUT)
set block [ord::get_db_block]

set again {}
set report [open $::env(ECO_DRC_REPORT)]
foreach {all name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch]} {
    lappend again $net
  }
}
close $report
set again [lsort -unique $again]
puts "eco_drc: [llength $again] nets with violations"

if {[llength $again]} {
  remove_fillers
  foreach net $again {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set eco_name eco_drc
  source [file join [file dirname [info script]] eco_route.tcl]
}
write_db $::env(ECO_DRC_OUTPUT)
