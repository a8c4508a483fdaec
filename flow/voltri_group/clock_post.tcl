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
# leaf buffer of its own at its clock pins, fed from the net that clocks the
# capture flops' gate through delay stages added further down.
set srams {}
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
    lappend srams [list $inst $buffer]
}
global_connect

# Timing with the tree in place: the port budgets now count from the
# registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(GROUP_SDC)
estimate_parasitics -placement

# Clock arrival of a pin at the slow corner, in ns
proc slow_arrival {pin} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk slow]} {
        error "clock_post: no clk arrival at the slow corner at [get_full_name $pin]"
    }
    return [expr {[dict get $found clk slow] * 1e9}]
}

# SRAM clock delays
# From the gate's input net, the gate and its small tree put the capture
# flops about 0.7 ns later than the SRAM's leaf buffer alone would clock
# the SRAM. Stages of sg13g2_buf_1 go in ahead of each leaf buffer until the
# SRAM clock arrives with the mean of its capture flops, within half a
# stage, at the slow corner. The read path (6.63 ns from clock to DOUT)
# then sees no skew, and the registers that write the SRAM are clocked
# about 0.3 ns after it. The SRAM's input hold of about 0.9 ns at slow is
# left to the hold repair that follows.
proc add_delay_stage {buffer label} {
    set block [ord::get_db_block]
    set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] clkdly_sram_$label]
    $stage setLocation {*}[$buffer getLocation]
    $stage setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_sram_dly_$label]
    $net setSigType CLOCK
    set input [$buffer findITerm A]
    [$stage findITerm A] connect [$input getNet]
    $input disconnect
    [$stage findITerm X] connect $net
    $input connect $net
}

# One stage is timed first, the rest go in at once, and single stages
# follow while the clock is more than half a stage early.
foreach entry $srams {
    lassign $entry inst buffer
    set name [$inst getName]
    set label [string map {. _ \\ {} [ _ ] _} $name]
    set capture_pins {}
    foreach flop [capture_flops $inst] {
        lappend capture_pins [get_pins -of_objects [get_cells [[lindex $flop 1] getName]] -filter "name == CLK"]
    }
    set target 0.0
    foreach pin $capture_pins {
        set target [expr {$target + [slow_arrival $pin]}]
    }
    set target [expr {$target / [llength $capture_pins]}]
    set sram_pin [get_pins -of_objects [get_cells $name] -filter "name == A_CLK"]
    set start [slow_arrival $sram_pin]
    set arrival $start
    set stages 0
    if {$arrival < $target} {
        add_delay_stage $buffer ${label}_$stages
        incr stages
        estimate_parasitics -placement
        set arrival [slow_arrival $sram_pin]
        set step [expr {$arrival - $start}]
        if {$step <= 0} {
            error "clock_post: a delay stage moves the clock of $name by [format %.3f $step] ns"
        }
        set more [expr {max(0, round(($target - $arrival) / $step))}]
        while {$more > 0 || $arrival < $target - $step / 2} {
            if {$stages >= 30} {
                error "clock_post: $name still at [format %.3f $arrival] ns after $stages delay stages"
            }
            add_delay_stage $buffer ${label}_$stages
            incr stages
            if {$more > 0} {
                incr more -1
                if {$more > 0} {
                    continue
                }
            }
            estimate_parasitics -placement
            set arrival [slow_arrival $sram_pin]
        }
    }
    puts [format "clock_post: %s clock %.3f ns after %d delay stages (was %.3f), capture flops at %.3f ns" \
        $name $arrival $stages $start $target]
}
global_connect
estimate_parasitics -placement

# Timing repair, setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
