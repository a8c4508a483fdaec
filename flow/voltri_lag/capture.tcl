# Rows, then the table's capture flops
source [file join [file dirname [info script]] .. common cut_rows.tcl]
source [file join [file dirname [info script]] edge_rows.tcl]

# Table capture flops
# The SRAM's read data comes 5.1 ns after its clock at slow, and its DOUT
# pins are weak: in the fourth top a capture flop 160 um away loaded
# B_DOUT[13] with 76 fF against the pin's 64 fF. Each capture flop is fixed
# in the row at its pin until global placement is done. This waits until
# the macro placer has run, which refuses fixed cells, and until the rows
# are cut, which left the rows of two fixed flops whole under the table
# and the partitions.
source [file join [file dirname [info script]] .. common capture.tcl]
set tables 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match RM_IHPSG13_2P_256x16* [[$inst getMaster] getName]]} {
    continue
  }
  set count [place_capture_flops_east $inst $::env(TOP_MACRO_HALO)]
  if {$count != 16} {
    error "capture: expected 16 capture flops at the table's DOUT pins, found $count"
  }
  puts "capture: $count flops placed at the pins of [$inst getName]"
  incr tables
}
if {$tables != 1} {
  error "capture: expected one member-table SRAM, found $tables"
}
