# Flip-flops that capture a macro's outputs, placed at the macro's pins

# Flip-flops whose D pin a macro output drives directly, with the pin's x
proc capture_flops {macro} {
    set found {}
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set shape [lindex [$iterm getGeometries] 0 1]
        set pin_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D" &&
                [string match sg13g2_*df* [[$inst getMaster] getName]]} {
                lappend found [list $pin_x $inst]
            }
        }
    }
    return [lsort -integer -index 0 $found]
}

# Put the capture flops of a macro in the first row beyond its halo on the
# pin edge, each as close to its pin as the ones before it allow, and fix
# them there so that the placer pulls their loads to them.
proc place_capture_flops {macro halo pins_on_top} {
    set block [ord::get_db_block]
    set box [$macro getBBox]
    set gap [expr {round($halo * [$block getDbUnitsPerMicron])}]
    set chosen ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
            continue
        }
        if {$pins_on_top} {
            if {[$row_box yMin] >= [$box yMax] + $gap &&
                ($chosen eq "" || [$row_box yMin] < [[$chosen getBBox] yMin])} {
                set chosen $row
            }
        } elseif {[$row_box yMax] <= [$box yMin] - $gap &&
                  ($chosen eq "" || [$row_box yMax] > [[$chosen getBBox] yMax])} {
            set chosen $row
        }
    }
    if {$chosen eq ""} {
        error "capture: no row beyond the halo of [$macro getName]"
    }
    lassign [$chosen getOrigin] row_x row_y
    set site [[$chosen getSite] getWidth]
    set flops [capture_flops $macro]

    # Left to right at or after each pin, then right to left inside the row
    set next [[$chosen getBBox] xMin]
    set xs {}
    foreach entry $flops {
        lassign $entry pin_x inst
        set width [[$inst getMaster] getWidth]
        set x [expr {$row_x + round(($pin_x - $width / 2 - $row_x) / double($site)) * $site}]
        set x [expr {max($x, $next)}]
        lappend xs $x
        set next [expr {$x + $width}]
    }
    set limit [[$chosen getBBox] xMax]
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $flops $index 1]
        set x [expr {min([lindex $xs $index], $limit - [[$inst getMaster] getWidth])}]
        if {$x < [[$chosen getBBox] xMin]} {
            error "capture: the flops of [$macro getName] do not fit in their row"
        }
        $inst setOrient [$chosen getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set limit $x
    }
    return [llength $flops]
}

# Put the capture flops of a macro whose pins face east each in the row at
# its pin's height, just beyond the halo, and fix them there. Flops whose
# pins share a row stand side by side.
proc place_capture_flops_east {macro halo} {
    set block [ord::get_db_block]
    set box [$macro getBBox]
    set start [expr {[$box xMax] + round($halo * [$block getDbUnitsPerMicron])}]
    set used {}
    set count 0
    foreach iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found pin_x pin_y
        foreach load [[$iterm getNet] getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || [[$load getMTerm] getName] ne "D" ||
                ![string match sg13g2_*df* [[$inst getMaster] getName]]} {
                continue
            }
            # The first row east of the macro at the pin's height
            set chosen ""
            foreach row [$block getRows] {
                set row_box [$row getBBox]
                if {[$row_box yMin] <= $pin_y && [$row_box yMax] > $pin_y && [$row_box xMax] > $start &&
                    [$row_box xMin] >= [$box xMax] &&
                    ($chosen eq "" || [$row_box xMin] < [[$chosen getBBox] xMin])} {
                    set chosen $row
                }
            }
            if {$chosen eq ""} {
                error "capture: no row beside the pin [[$iterm getMTerm] getName] of [$macro getName]"
            }
            lassign [$chosen getOrigin] row_x row_y
            set site [[$chosen getSite] getWidth]
            set x [expr {$row_x + ((max($start, $row_x) - $row_x + $site - 1) / $site) * $site}]
            if {[dict exists $used $row_y]} {
                set x [dict get $used $row_y]
            }
            $inst setOrient [$chosen getOrient]
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            dict set used $row_y [expr {$x + [[$inst getMaster] getWidth]}]
            incr count
        }
    }
    return $count
}

# Let the flow's legalizer and repair move the capture flops again
proc release_capture_flops {} {
    set count 0
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        foreach entry [capture_flops $macro] {
            set inst [lindex $entry 1]
            if {[$inst getPlacementStatus] eq "FIRM"} {
                $inst setPlacementStatus PLACED
                incr count
            }
        }
    }
    return $count
}
