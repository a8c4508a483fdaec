# Clock balance and hold ECO on the routed top
#
# The delays ahead of the top's roots were last sized on global-route
# parasitics, and the final routes moved the roots' registers away from the
# partitions' mean register arrival. Here they are sized again on the
# sign-off command's own extraction of the routed top, hold is repaired on
# the same parasitics, and only the touched nets are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Base database
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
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

# Each net's pins before the edits, so that every net whose pins change is
# routed again afterwards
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
set pins_before [net_pins]
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Global routing as route_prep.tcl set it up
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.1
set_routing_layers -clock Metal5-TopMetal1
remove_fillers
global_route -start_incremental

# Clock balance
# The clock gates' root stays as it is: a change on the source path of the
# generated axil_clk crashes OpenSTA (see route_repair.tcl).
drop_generated_clocks
set targets [clock_targets]
dict unset targets clk_gates
balance_roots $targets
read_flow_sdc

# Hold, with scan_en and test_mode free, so that shift paths are repaired
# too. Setup is not touched.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

# Only new and resized cells may move
set moving {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places_before $name] &&
      [lindex [dict get $places_before $name] 1] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    dict set moving $name 1
  }
}
puts "eco_clock: [dict size $moving] new or resized cells"
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement
check_placement -verbose

# Every net whose pins changed, or whose cells moved, is routed again
set pins_after [net_pins]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[dict exists $moving [$inst getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco_clock: $rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_iterations 0 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Detailed routing and antenna repair
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log
if {![design_is_routed]} {
  error "eco_clock: unrouted nets after the ECO"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Filler and supplies
filler_placement $::env(FILL_CELLS)
check_placement
source [file join [file dirname [info script]] supplies.tcl]
report_design_area

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
