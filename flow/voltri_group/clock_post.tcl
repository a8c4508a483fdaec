# SRAM clock leaves, then timing repair on the built tree

source [file join [file dirname [info script]] .. common capture.tcl]
set block [ord::get_db_block]

# The instance that drives a net, or "" for a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Up the tree from a net through clock buffers to the first instance that is
# not a buffer: a clock gate, or "" at the clk port. An inverter on the way
# would turn the edge and stops the script.
proc tree_source {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_inv_* $master]} {
            error "clock_post: inverter [$driver getName] in the clock tree"
        }
        if {![string match sg13g2_buf_* $master]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The capture flops are behind u_capture_gate while the SRAMs run on the free
# clock, so an SRAM cannot share its capture flops' leaf. Each SRAM gets a
# leaf buffer of its own at its clock pins, hung on the net that clocks the
# capture flops' gate. The SRAM then sees the capture flops' arrival less the
# gate and its small tree, an early clock that the read path can use, and
# its write inputs gain hold margin.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "RM_IHPSG13_2P_512x32_c2_bm_bist"} {
        continue
    }
    set name [$inst getName]
    set gates {}
    foreach flop [capture_flops $inst] {
        set gate [tree_source [[[lindex $flop 1] findITerm CLK] getNet]]
        if {$gate eq "" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
            error "clock_post: a capture flop of $name is not behind a clock gate"
        }
        if {$gate ni $gates} {
            lappend gates $gate
        }
    }
    if {[llength $gates] != 1} {
        error "clock_post: the capture flops of $name are behind [llength $gates] clock gates"
    }
    set gate_net [[[lindex $gates 0] findITerm CLK] getNet]
    if {[tree_source $gate_net] ne ""} {
        error "clock_post: the clock of [[lindex $gates 0] getName] is gated"
    }

    # Leaf buffer between the SRAM's two clock pins, in the row of its
    # capture flops
    set box [[$inst findITerm A_CLK] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set box [[$inst findITerm B_CLK] getBBox]
    set x [expr {($x + ([$box xMin] + [$box xMax]) / 2) / 2}]
    set y [lindex [[lindex [capture_flops $inst] 0 1] getLocation] 1]
    set leaf_net [odb::dbNet_create $block "clknet_sram_[string map {. _ \\ {} [ _ ] _} $name]"]
    $leaf_net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] \
                    "clkbuf_sram_[string map {. _ \\ {} [ _ ] _} $name]"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $gate_net
    [$buffer findITerm X] connect $leaf_net
    foreach pin $::sram_clock_pins {
        [$inst findITerm $pin] connect $leaf_net
    }
    set sinks [expr {[llength [$gate_net getITerms]] - 1}]
    if {$sinks > 8} {
        error "clock_post: [$gate_net getName] drives $sinks sinks"
    }
    puts "clock_post: $name clocked by [$buffer getName] on [$gate_net getName] ($sinks sinks), beside gate [[lindex $gates 0] getName]"
}
global_connect

# Timing repair against the SDC with the tree in place: the port budgets
# now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
