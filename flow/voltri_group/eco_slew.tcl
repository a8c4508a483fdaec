# Slew and hold ECO on the routed partition

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# Base database
set base $::env(ECO_BASE_RESULTS)
read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The base sign-off's own extraction is read, so that slews match its
# electrical check. The corners of its files start with the flow's names.
proc read_extraction {base} {
    foreach corner $::env(CORNERS) {
        set spef [glob -nocomplain $::env(ECO_PARASITICS)/${corner}_*.spef]
        if {[llength $spef] != 1 || [file mtime $spef] < [file mtime $base/6_final.odb]} {
            error "eco_slew: no extraction of $base/6_final.odb at the $corner corner in $::env(ECO_PARASITICS); run the partition's sign-off first"
        }
        read_spef -corner $corner $spef
    }
}
read_extraction $base

# Slew as a share of its limit, on a net's worst pin
proc slew_share {net} {
    sta::redirect_string_begin
    report_check_types -max_slew -verbose -digits 4 -net [get_nets $net]
    set report [sta::redirect_string_end]
    if {![regexp {max slew\s+([0-9.]+)\s+slew\s+([0-9.]+)} $report -> limit slew]} {
        error "eco_slew: no slew check on net $net"
    }
    return [expr {$slew / $limit}]
}

# Stronger sizes of a cell, weakest first, without dont-use cells
proc stronger_masters {master} {
    if {![regexp {^(.*_)([0-9]+)$} $master -> stem drive]} {
        return {}
    }
    set sizes {}
    foreach cell [get_lib_cells */${stem}*] {
        set name [get_name $cell]
        if {![regexp "^${stem}(\[0-9\]+)\$" $name -> size] || $size <= $drive} {
            continue
        }
        set usable 1
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                set usable 0
            }
        }
        if {$usable} {
            lappend sizes [list $size $name]
        }
    }
    return [lmap entry [lsort -integer -index 0 -unique $sizes] {lindex $entry 1}]
}

# Whether a resized cell still stands where it stood, inside the core and
# clear of every cell but fillers
proc stands_in_place {inst location} {
    if {[$inst getLocation] ne $location} {
        return 0
    }
    set box [$inst getBBox]
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
        return 0
    }
    foreach other [$block getInsts] {
        if {$other eq $inst || [[$other getMaster] getType] eq "CORE_SPACER"} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
            [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
            return 0
        }
    }
    return 1
}

# SRAM inputs driven by standard cells
set sram_nets {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
                dict set sram_nets [$net getName] [$driver getInst]
            }
        }
    }
}
puts "eco_slew: [dict size $sram_nets] SRAM input nets"

# Size up each driver whose SRAM pin is within 20% of its slew limit, one
# step at a time, so that every such pin ends at or under 80%. The target
# leaves room for the rerouted wire. A size is taken only where it fits at
# the driver's place, because a cell moved by legalization breaks the frozen
# placement. Where no size fits, or none that meets the target, the driver
# keeps the strongest that fits, and the sign-off check judges the net.
set target 0.8
set resized {}
set kept {}
set worst_first [lsort -real -decreasing -index 1 [lmap {net driver} $sram_nets {list $net [slew_share $net]}]]
foreach entry $worst_first {
    lassign $entry net share
    if {$share <= $target} {
        break
    }
    set inst [dict get $sram_nets $net]
    set name [$inst getName]
    set before [[$inst getMaster] getName]
    set location [$inst getLocation]
    set fitted $before
    foreach master [stronger_masters $before] {
        replace_cell $name $master
        if {![stands_in_place $inst $location]} {
            break
        }
        set fitted $master
        set share [slew_share $net]
        if {$share <= $target} {
            break
        }
    }
    if {[[$inst getMaster] getName] ne $fitted} {
        replace_cell $name $fitted
    }
    set share [slew_share $net]
    puts [format "eco_slew: %-12s %s -> %s, net %s at %.3f of its limit (was %.3f)" \
        $name $before $fitted $net $share [lindex $entry 1]]
    if {$fitted ne $before} {
        lappend resized $inst
    }
    if {$share > $target} {
        puts "eco_slew: $name has no stronger size that fits in place"
        lappend kept $net
    }
}
puts "eco_slew: [llength $resized] SRAM input drivers resized, [llength $kept] left over the target"

# A larger input pin loads the net ahead, which can feed another SRAM pin
foreach {net driver} $sram_nets {
    if {$net ni $kept && [slew_share $net] > $target} {
        error "eco_slew: net $net is at [format %.2f [slew_share $net]] of its slew limit after sizing"
    }
}

report_worst_slack -max -digits 3
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

# Nets that the ECO makes or changes get placement estimates, so the
# estimator is set up here, with the fillers gone, and the extraction read
# again over it (insert_buffer stopped on EST-0104 otherwise).
remove_fillers
estimate_parasitics -placement
read_extraction $base

# Global routing as the flow set it up
# Cells are added only once the incremental global route has started, so
# that it gives their nets guides.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental

# Weak drivers of long wires
# The flow's wire estimates fall short of the extraction on long nets. In
# the lane buffers' read multiplexer, gates of the weakest size drove up to
# 150 fF at 1.5 ns a stage, so setup missed by 0.55 ns, and one entry clock
# gate's enable broke the slew limit. Each such driver gets an
# sg13g2_buf_4 beside it that takes over its loads: every cell output with
# more than 0.5 ns of stage delay on a path with under 0.1 ns of setup
# slack, and every driver of a pin over its slew limit. Only new cells are
# added, so the frozen placement holds.
set test_ports [get_ports {scan_en test_mode}]
set_case_analysis 0 $test_ports
set weak_pins {}
foreach path_end [find_timing_paths -path_delay max -slack_max 0.1 -group_path_count 2000 -endpoint_path_count 1] {
    set previous ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        # Flip-flops, latches, clock gates and SRAMs are left as they are.
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {$previous ne "" && [get_property $pin direction] eq "output" && $arrival - $previous > 0.5 &&
            [string match sg13g2_* $cell] && ![regexp {^sg13g2_(s?df|dl[^y]|s?lgcp)} $cell]} {
            dict set weak_pins [get_full_name $pin] 1
        }
        set previous $arrival
    }
}
unset_case_analysis $test_ports
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 4
set slew_report [sta::redirect_string_end]
foreach line [split $slew_report "\n"] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+\s+\(VIOLATED\)} $line -> name limit slew]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        continue
    }
    if {[get_property $pin direction] ne "output"} {
        set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    if {$pin ne ""} {
        dict set weak_pins [get_full_name $pin] 1
    }
}
set wire_buffers 0
foreach name [dict keys $weak_pins] {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$driver getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -net [get_full_name $net] -buffer_cell sg13g2_buf_4 -buffer_name eco_wire \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    puts "eco_slew: buffer after $name"
    incr wire_buffers
}
puts "eco_slew: $wire_buffers weak drivers buffered"
report_worst_slack -max -digits 3

# Hold on the extraction
# The SRAMs' write and read-address inputs need about 0.9 ns of hold at
# slow, and the flow repaired them on its own estimates. What the
# extraction shows beyond those, and any input that a stronger driver
# above shortened, gets hold buffers here.
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# Antenna diodes for the pins that the buffers above took from their
# diodes, and for the new gates that a partition input or an SRAM output
# drives (diodes.tcl)
source [file join [file dirname [info script]] diodes.tcl]
set eco_diodes [llength [group_add_diodes]]

set changed $resized
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        lappend changed $inst
    }
}
puts "eco_slew: [expr {[llength $changed] - [llength $resized] - $wire_buffers - $eco_diodes}] cells added by hold repair"
report_worst_slack -min -digits 3

# Only the resized and added cells may move. Every other placed cell stays
# LOCKED, through the antenna repair as well, so that its diodes move
# nothing.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set places [lmap inst $resized {$inst getLocation}]
detailed_placement
check_placement -verbose
foreach inst $resized place $places {
    if {[$inst getLocation] ne $place} {
        puts "eco_slew: [$inst getName] moved from $place to [$inst getLocation]"
    }
}

# Every wire on a resized or added cell's pins is routed again
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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
    error "eco_slew: unrouted nets after the ECO"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Filler and supplies
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
report_design_area

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
