# Repair and clock delays on global-route parasitics
source [file join [file dirname [info script]] balance.tcl]
estimate_parasitics -global_routing

# The flow's own repair at this stage is skipped, because it would meet the
# setups of scan_en and test_mode that clock_post.tcl keeps out of setup
# repair. The same split is kept here: setup with both at 0, hold with
# both free.
# The antenna diodes at the ports and the middle channel's feed buffers are
# do-not-touch, and repair_design stops on the first net where it would
# buffer ahead of one (RSZ-3006), so they are released for the repairs.
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch] && ([[$inst getMaster] getName] eq "sg13g2_antennanp" ||
                               [string match feed_* [$inst getName]])} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
repair_design_helper
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
repair_timing_helper -setup
unset_case_analysis $test_ports

# The balances below move the core's registers by a few tens of
# picoseconds, and a hold repair after them stops on EST-0104, so this one
# keeps 0.05 ns more margin.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set ::env(HOLD_SLACK_MARGIN) [expr {$hold_margin + 0.05}]
repair_timing_helper -hold
set ::env(HOLD_SLACK_MARGIN) $hold_margin
foreach inst $held {
  $inst setDoNotTouch 1
}

# The routed H-tree is faster than its estimate at the clock tree stage, so
# the roots' delays are sized again, after the repairs: the estimator loses
# track of nets that change outside the resizer (EST-0104). The clock
# gates' root is left as it is: a change on the source path of the
# generated axil_clk crashes OpenSTA, and the SDC cannot be read again here.
set targets [clock_targets]
dict unset targets clk_gates
balance_roots $targets

# Antenna diodes for the pins that the repairs took from their diodes, and
# for the gates that they added behind a partition or the table (diodes.tcl)
source [file join [file dirname [info script]] diodes.tcl]
top_add_diodes
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement

# Incremental rounds of the global router took minutes for each of their
# iterations with the overflow along the partitions, so the design is
# routed again from the start, which takes under three. The new routes
# moved the core's registers by 0.18 ns, so the delays are sized once more
# on them and the design routed again.
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing
set targets [clock_targets]
dict unset targets clk_gates
balance_roots $targets
source [file join [file dirname [info script]] supplies.tcl]
detailed_placement
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_post_balance.rpt

estimate_parasitics -global_routing
set targets [clock_targets]
dict unset targets clk_gates
foreach {name target} $targets {
  puts [format "route_repair: %s mean %.3f ns, target %.3f ns" $name \
    [expr {[mean_arrival [tree_registers [[ord::get_db_block] findNet $name]] $::env(TOP_CLOCK_CORNER)] * 1e9}] \
    [expr {$target * 1e9}]]
}
source [file join [file dirname [info script]] report_stage.tcl]
