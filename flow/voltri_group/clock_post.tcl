# SRAMs onto their capture flops' leaf, then timing repair on the built tree

source [file join [file dirname [info script]] .. common capture.tcl]
set block [ord::get_db_block]

# Each SRAM's clock pins join the leaf net that clocks most of its capture
# flops. The tree was built with clusters of at most CTS_CLUSTER_SIZE sinks,
# which leaves room for the two SRAM pins under the kit's fanout limit of 8.
foreach entry $::sram_clock_nets {
    lassign $entry inst_name pin old_net
    set inst [$block findInst $inst_name]
    set count [dict create]
    foreach flop [capture_flops $inst] {
        set clock_net [[[lindex $flop 1] findITerm CLK] getNet]
        dict incr count [$clock_net getName]
    }
    if {[dict size $count] == 0} {
        error "clock_post: no capture flops at $inst_name"
    }
    set leaf ""
    set most 0
    dict for {name flops} $count {
        if {$flops > $most} {
            set leaf $name
            set most $flops
        }
    }
    set net [$block findNet $leaf]
    set sinks [expr {[llength [$net getITerms]] - 1}]
    if {$sinks >= 8} {
        error "clock_post: leaf $leaf of $inst_name already has $sinks sinks"
    }
    [$inst findITerm $pin] connect $net
    puts "clock_post: $inst_name/$pin on $leaf with $most of [llength [capture_flops $inst]] capture flops"
}

# Timing repair against the SDC with the tree in place: the port budgets
# now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
