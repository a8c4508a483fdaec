# Scan insertion: flip-flop swap, stitching by location and chain tracing

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    return $flops
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Swap every flip-flop for its scan twin. This must run before the power grid
# is built, because scan_replace crashes on IHP once it exists.
proc scan_replace_flops {} {
    scan_replace
    set left {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match sg13g2_df* [[$inst getMaster] getName]]} {
            lappend left [$inst getName]
        }
    }
    if {[llength $left]} {
        error "scan: [llength $left] flip-flops kept no scan twin, such as [lindex $left 0]"
    }
    puts "scan: [llength [scan_flops]] scan flip-flops"
}

# Order flops along lanes that run east to west and back, so that a chain
# starts and ends at the east edge, where the scan ports are.
proc lane_order {flops} {
    set count [llength $flops]
    set points {}
    foreach inst $flops {
        set box [$inst getBBox]
        lappend points [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
            [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set bottom [tcl::mathfunc::min {*}$ys]
    set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $bottom)}]

    # About sqrt(n h / 3 w) lanes balance the lanes' length against the hops
    # across a lane; an even count ends the chain on the side it started.
    set lanes [expr {2 * max(1, round(sqrt($count * $height / (3.0 * $width)) / 2))}]
    set order {}
    for {set lane 0} {$lane < $lanes} {incr lane} {
        set low [expr {$bottom + $lane * $height / double($lanes)}]
        set high [expr {$bottom + ($lane + 1) * $height / double($lanes)}]
        set members {}
        foreach point $points {
            set y [lindex $point 2]
            if {$y >= $low && ($y < $high || ($lane == $lanes - 1 && $y <= $high))} {
                lappend members $point
            }
        }
        set direction [expr {$lane % 2 ? "-increasing" : "-decreasing"}]
        foreach point [lsort -real -index 1 $direction $members] {
            lappend order [lindex $point 0]
        }
    }
    return $order
}

# Stitch the scan flops into chains by location: equal counts by height, then
# lanes within each. keep_off_end lists name patterns of flops that must not
# end a chain (synchronizer first stages). A flop that drives a port does not
# end a chain either, since scan_out would then share the port's net.
proc stitch_scan_chains {chains scan_in scan_out scan_enable record {keep_off_end {}}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst [scan_flops] {
        if {![$inst isPlaced]} {
            error "scan: [$inst getName] is not placed"
        }
        set box [$inst getBBox]
        lappend flops [list $inst [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set flops [lmap flop [lsort -real -index 1 $flops] {lindex $flop 0}]
    set total [llength $flops]
    if {$total < $chains} {
        error "scan: $total scan flops for $chains chains"
    }

    set enable [port_net $scan_enable]
    foreach inst $flops {
        [$inst findITerm SCE] connect $enable
    }

    set file [open $record w]
    set first 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set last [expr {($chain + 1) * $total / $chains}]
        set order [lane_order [lrange $flops $first [expr {$last - 1}]]]
        set first $last

        for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
            set inst [lindex $order $index]
            if {![matches_any [$inst getName] $keep_off_end] && ![drives_port $inst Q]} {
                break
            }
        }
        if {$index < 0} {
            error "scan: every flop of chain $chain may not end it"
        }
        set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]

        set net [port_net "$scan_in\[$chain\]"]
        set position 0
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set net [output_net $inst Q]
            puts $file "$chain\t$position\t[$inst getName]"
            incr position
        }

        set bterm [$block findBTerm "$scan_out\[$chain\]"]
        if {$bterm eq "NULL"} {
            error "scan: no port $scan_out\[$chain\]"
        }
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $net
        if {$old ne "NULL"} {
            release_tie_net $old
        }
        puts "scan: chain $chain has [llength $order] flops, ends on [[lindex $order end] getName]"
    }
    close $file
}

# The RTL ties the scan outputs low. Remove the tie cell and its net once the
# port has moved to a chain.
proc release_tie_net {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > 1} {
        return
    }
    foreach iterm $iterms {
        set inst [$iterm getInst]
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            return
        }
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

# Whether an output reaches a port, through port buffers too
proc drives_port {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    expr {[llength [lindex [scan_successor $net] 1]] > 0}
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc is_buffer {inst} {
    expr {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]}
}

# The top gates each scan output with test_mode (scan_stitch.tcl).
proc is_scan_out_gate {inst} {
    string match scan_out_gate* [$inst getName]
}

# Follow the scan path from a net through buffers. Returns the scan flop whose
# SCD it reaches and the output ports it reaches.
proc scan_successor {net} {
    set flops {}
    set ports {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD" && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
                lappend flops $inst
            } elseif {[is_buffer $inst] || [is_scan_out_gate $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend pending [$out getNet]
                    }
                }
            }
        }
    }
    return [list $flops $ports]
}

# The flops of the chain that starts at an input port, in order, and the
# output port where it ends
proc trace_scan_chain {scan_in} {
    set bterm [[ord::get_db_block] findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan: $scan_in is not connected"
    }
    set net [$bterm getNet]
    set order {}
    set visited {}
    while {1} {
        lassign [scan_successor $net] flops ports
        if {[llength $flops] > 1} {
            error "scan: the chain from $scan_in forks after [llength $order] flops"
        }
        if {[llength $flops] == 0} {
            return [list $order $ports]
        }
        set inst [lindex $flops 0]
        if {[dict exists $visited [$inst getName]]} {
            error "scan: the chain from $scan_in loops at [$inst getName]"
        }
        dict set visited [$inst getName] 1
        lappend order [$inst getName]
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            return [list $order {}]
        }
    }
}
