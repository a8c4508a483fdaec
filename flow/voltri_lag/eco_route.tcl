# Routing of the nets that an ECO left without wires, sourced with eco_name
# set to name its reports

# Router settings, and the antenna repair that leaves the drawn H-tree
# nets alone, as the base flow's detailed routing stage has them. On the
# eighth top the ECO's route left 9 antenna violations, and the stock
# repair stopped on a drawn net (ANT-0016, clk_north).
source [file join [file dirname [info script]] route_detail.tcl]

# The incremental router sent the 48 receive nets of u_group2 that got hold
# buffers round the die (8 mm each, 1.9 pF at their drivers), twice, the
# second time with every layer at full capacity. Those nets end on the
# east edge of a mirrored partition. A full global route, as in the base
# flow, gives every net new guides; the detailed router keeps the wires
# that stand and routes only the nets without one.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_${eco_name}.rpt

# Detailed routing and antenna repair
# Antenna repair routes the nets that get diodes again in the global router,
# which marks its guides in overflowing tiles as congested, and the detailed
# router then stops (DRT-0352). The base flow leaves that overflow to the
# detailed router, so the marks are taken off.
proc clear_congested_guides {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsJumper [$guide isJumper]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      odb::dbGuide_destroy $guide
      incr cleared
    }
  }
  puts "eco_route: $cleared congested guides cleared"
}

set route_args [list -output_drc $::env(REPORTS_DIR)/6_${eco_name}_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
clear_congested_guides
detailed_route {*}$route_args
set round 0
while {[check_antennas] && $round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  clear_congested_guides
  detailed_route {*}$route_args
  incr round
}
check_antennas -report_file $::env(REPORTS_DIR)/6_${eco_name}_antennas.log
if {![design_is_routed]} {
  error "eco_route: unrouted nets after the ECO"
}

# Filler and supplies
filler_placement $::env(FILL_CELLS)
check_placement
source [file join [file dirname [info script]] supplies.tcl]
