# Clock balance and timing ECO on the routed top
#
# The delays of the top's roots were last sized on global-route
# parasitics, and the final routes moved the roots' registers away from the
# partitions' mean register arrival. Here they are sized again on the
# sign-off command's own extraction of the routed top, slew, capacitance,
# setup and hold are repaired on the same parasitics, and only the touched
# nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Base database
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] balance.tcl]
read_flow_sdc
set block [ord::get_db_block]

foreach corner $::env(CORNERS) {
  set spef [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1 || [file mtime $spef] < [file mtime $base/6_final.odb]} {
    error "eco_clock: no extraction of $base/6_final.odb at the $corner corner in $::env(ECO_PARASITICS); run the top's sign-off first"
  }
  read_spef -corner $corner $spef
}

# Each net's pins and cell's place before the edits
source [file join [file dirname [info script]] eco_edit.tcl]
set pins_before [net_pins]
set places_before [cell_places]

remove_fillers

# Clock balance
# The clock gates' root stays as it is: a change on the source path of the
# generated axil_clk crashes OpenSTA (see route_repair.tcl). The generated
# clocks stay too, since the SDC's input delays refer to the clock tree and
# OpenSTA stops (signal 11) on them once the generated clocks are removed.
set targets [clock_targets]
dict unset targets clk_gates
balance_roots $targets
read_flow_sdc

# Slew, capacitance and timing on the extraction
# The base run missed slew at the member table's address pins (0.746 ns
# against 0.595 ns), capacitance at one egress flop and one table output,
# setup by 0.25 ns in the member egress stages and hold by 0.10 ns at the
# fast corner. Setup is repaired with scan_en and test_mode at 0, as in
# func, and hold with both free, so that shift paths are repaired too.
# The margins are the partition flow's: 20% inside the limits, since the
# extraction of a rerouted net comes out longer than its estimate.
# The partition pins' antenna diodes and the middle channel's feed buffers
# are do-not-touch, and repair_design stopped on the first net where it
# would buffer ahead of one (RSZ-3006). They are released for the repair
# and marked again.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && ([[$inst getMaster] getName] eq "sg13g2_antennanp" ||
                               [string match feed_* [$inst getName]])} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
repair_design -slew_margin 20 -cap_margin 20 -verbose
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 0.05 -verbose
unset_case_analysis $test_ports
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# New nets
# The resizer gives the nets that it makes no parasitics while the others
# carry the extraction (EST-0027), so the first round of this ECO sized two
# buffers for no wire (355.5 fF against 300 fF). Design rules are repaired
# once more on placement estimates, which every net has.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20 -verbose

# Setup is repaired once more on those estimates, because the first repair
# saw the new nets as no wire. On the eighth top it left an sg13g2_buf_1
# before 154 fF (0.87 ns) in member 2's egress, 0.75 ns short at sign-off.
set_case_analysis 0 $test_ports
repair_timing -setup -setup_margin 0.05 -verbose
unset_case_analysis $test_ports
foreach inst $held {
  $inst setDoNotTouch 1
}

# Only new and resized cells may move
lassign [lock_kept_cells $places_before] moving locked
puts "eco_clock: [dict size $moving] new or resized cells"
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement
check_placement -verbose

# Every net whose pins changed, or whose cells moved, is routed again
set rerouted [clear_changed_wires $pins_before $moving]

# The router's last faults
# The base's shorts are routed again. The H-tree's drawn nets keep their
# fixed wires, and the nets beside them move.
set again {}
set report [open $::env(ECO_BASE_REPORTS)/5_route_drc.rpt]
foreach {all name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    lappend again $net
  }
}
close $report
foreach net [lsort -unique $again] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_clock: $rerouted nets to route again"
set eco_name eco
source [file join [file dirname [info script]] eco_route.tcl]
release_cells $locked

report_design_area

# Scan output nets
# A partition's chain net kept the name of the scan output that it fed in the
# RTL, while the port itself hangs on a net of another name behind the scan
# output gate, so the written netlist joined chain and port by name
# (structure: loops and two drivers on scan_out[0] to [15]). The names move,
# and no wire changes. This comes last, since OpenSTA does not follow a
# renamed net (signal 11 in its arrival search).
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set port_net [$bterm getNet]
  set namesake [$block findNet [$bterm getName]]
  if {$namesake eq "NULL" || $namesake eq $port_net} {
    continue
  }
  regexp {\[(\d+)\]} [$bterm getName] -> index
  $namesake rename "scan_chain_end_$index"
  $port_net rename [$bterm getName]
  puts "eco_clock: [$bterm getName] names its port's net again"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
