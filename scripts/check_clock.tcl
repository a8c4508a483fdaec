# Clock taps, insertion and skew of the flat design, sourced by scripts/flat_timing.tcl

proc clock_limit {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set tap_limit [clock_limit FLAT_TAP_SPREAD_NS 0.120]
set insertion_limit [clock_limit FLAT_INSERTION_NS 5.1]
set skew_limit [clock_limit FLAT_SKEW_NS 0.8]
set offset_limit [clock_limit FLAT_TOP_OFFSET_NS 0.1]
set clock_file $reports/clock.rpt
set clock_lines {}

proc clock_check {passed message} {
    if {$passed} {
        set line "pass: $message"
    } else {
        set line "FAIL: $message"
        incr ::clock_failures
    }
    lappend ::clock_lines $line
    note $line
}

proc clock_fail {message} {
    clock_check 0 $message
    set channel [open $::clock_file w]
    puts $channel [join $::clock_lines \n]
    close $channel
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Clock edges
# Arrivals are read as the rising edge's time, so every clock must rise at
# zero. The time unit must be the nanosecond of the SDC.
foreach clock [all_clocks] {
    set rise [[sta::find_clock [get_full_name $clock]] time rise]
    if {$rise != 0.0} {
        clock_fail "clock [get_full_name $clock] rises at $rise s, not at zero"
        return
    }
}
set period [get_property [get_clocks clk] period]
if {abs($period - 8.0) > 1e-6} {
    clock_fail "clk period reads $period, not 8 ns: units or mode differ"
    return
}

# Sinks
# Flip-flops of both levels and the SRAMs' clock pins. Clock gates are no
# sinks, and all_registers does not count them.
set flop_pins {}
set sram_pins {}
foreach pin [all_registers -clock_pins] {
    set ref [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match RM_IHPSG13_* $ref]} {
        lappend sram_pins $pin
    } elseif {[string match sg13g2_*df* $ref]} {
        lappend flop_pins $pin
    } else {
        clock_fail "register [get_full_name $pin] of $ref is neither a flip-flop nor an SRAM"
        return
    }
}
set sram_clock_pins {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]] {
    if {[get_property $pin name] in {A_CLK B_CLK}} {
        lappend sram_clock_pins $pin
    }
}
if {[llength $sram_clock_pins] != 34} {
    clock_fail "expected 34 SRAM clock pins (16 partition SRAMs and the table, two ports each), found [llength $sram_clock_pins]"
    return
}
foreach pin $sram_clock_pins {
    if {[lsearch -exact $sram_pins $pin] < 0} {
        lappend sram_pins $pin
    }
}

# Arrivals
# For skew and means a sink's arrival is the midpoint of its early and late
# arrival, so that the OCV derates cancel. Insertion takes the late arrival.
set arrival [dict create]
set late [dict create]
set unit_of_sink [dict create]
set missing {}
foreach pin [concat $flop_pins $sram_pins] {
    set name [get_full_name $pin]
    set max [get_property $pin arrival_max_rise]
    set min [get_property $pin arrival_min_rise]
    if {![string is double -strict $max] || ![string is double -strict $min] || abs($max) > 1e6 || abs($min) > 1e6} {
        lappend missing $name
        continue
    }
    dict set arrival $name [expr {($max + $min) / 2.0}]
    dict set late $name $max
    dict set unit_of_sink $name [unit_of $pin]
}
if {[llength $missing]} {
    clock_fail "[llength $missing] clock sinks have no clock arrival, such as [lindex $missing 0]"
    return
}
set flop_names [lmap pin $flop_pins {get_full_name $pin}]
set sram_names [lmap pin $sram_pins {get_full_name $pin}]
set units [concat top $groups]
set unit_flops [dict create]
foreach unit $units {
    dict set unit_flops $unit {}
}
foreach name $flop_names {
    dict lappend unit_flops [dict get $unit_of_sink $name] [dict get $arrival $name]
}
foreach unit $units {
    if {![llength [dict get $unit_flops $unit]]} {
        clock_fail "no flip-flops in $unit"
        return
    }
}

# Partition taps
# A tap's arrival is that of the cells which the partition's clk port
# drives inside the partition (the root of its tree), averaged if there are
# several. Antenna diodes on the net are no such cells.
set taps {}
set tap_lines {}
set tap_loads [dict create]
foreach group $groups {
    set loads {}
    foreach pin [get_pins -of_objects [get_nets $group/clk]] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]
            && ![string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend loads $pin
        }
    }
    if {![llength $loads]} {
        clock_fail "$group/clk drives nothing inside the partition"
        return
    }
    dict set tap_loads $group $loads
    set times [lmap pin $loads {expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}}]
    lappend taps [mean $times]
    lappend tap_lines [format "  %-9s %8.3f ns at %d loads, first %s" $group [mean $times] [llength $loads] [get_full_name [lindex $loads 0]]]
}
set tap_spread [expr {[tcl::mathfunc::max {*}$taps] - [tcl::mathfunc::min {*}$taps]}]
clock_check [expr {$tap_spread <= $tap_limit}] [format "tap spread %.3f ns, limit %.3f ns (taps %s ns)" \
    $tap_spread $tap_limit [join [lmap time $taps {format %.3f $time}] {, }]]

# Insertion
set worst_name ""
set worst_late -1e9
foreach name [concat $flop_names $sram_names] {
    if {[dict get $late $name] > $worst_late} {
        set worst_late [dict get $late $name]
        set worst_name $name
    }
}
clock_check [expr {$worst_late <= $insertion_limit}] [format "insertion %.3f ns at %s, limit %.3f ns" \
    $worst_late $worst_name $insertion_limit]

# Skew
# Spread: the latest minus the earliest flip-flop arrival over both levels.
# Path skew: capture minus launch arrival on the worst setup path and the
# worst hold path of every register endpoint.
set flop_times [lmap name $flop_names {dict get $arrival $name}]
set spread [expr {[tcl::mathfunc::max {*}$flop_times] - [tcl::mathfunc::min {*}$flop_times]}]
set all_times [lmap name [concat $flop_names $sram_names] {dict get $arrival $name}]
set spread_all [expr {[tcl::mathfunc::max {*}$all_times] - [tcl::mathfunc::min {*}$all_times]}]
clock_check [expr {$spread <= $skew_limit}] [format "flat skew as arrival spread %.3f ns over %d flip-flops, limit %.3f ns (%.3f ns with the SRAM clock pins)" \
    $spread [llength $flop_names] $skew_limit $spread_all]

# Clock pin of a path's start or end: the pin itself if it is a sink,
# otherwise the sink of its instance, where an SRAM pin's port letter picks
# A_CLK or B_CLK. Ports have none.
proc sink_of {name} {
    if {[dict exists $::arrival $name]} {
        return $name
    }
    set instance [regsub {/[^/]*$} $name {}]
    set pin [regsub {^.*/} $name {}]
    foreach candidate [list $instance/CLK $instance/[string index $pin 0]_CLK] {
        if {[dict exists $::arrival $candidate]} {
            return $candidate
        }
    }
    return ""
}

set path_count 0
set worst_skew 0.0
set worst_skew_path "no register path"
foreach side {max min} {
    foreach record [path_records -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        set launch [sink_of [lindex $record 1]]
        set capture [sink_of [lindex $record 2]]
        if {$launch eq "" || $capture eq ""} {
            continue
        }
        incr path_count
        set skew [expr {[dict get $arrival $capture] - [dict get $arrival $launch]}]
        if {abs($skew) > abs($worst_skew)} {
            set worst_skew $skew
            set worst_skew_path "$launch -> $capture"
        }
    }
}
if {!$path_count} {
    clock_fail "no register-to-register path found for the path skew"
    return
}
clock_check [expr {abs($worst_skew) <= $skew_limit}] [format "flat skew on timed paths %.3f ns over %d paths, limit %.3f ns (%s)" \
    $worst_skew $path_count $skew_limit $worst_skew_path]

# Top against the partitions
set top_mean [mean [dict get $unit_flops top]]
set group_times {}
foreach group $groups {
    lappend group_times {*}[dict get $unit_flops $group]
}
set group_mean [mean $group_times]
set offset [expr {$top_mean - $group_mean}]
clock_check [expr {abs($offset) <= $offset_limit}] [format "top mean arrival %.3f ns against the partitions' %.3f ns: %+.3f ns, limit %.3f ns" \
    $top_mean $group_mean $offset $offset_limit]

# Report
set channel [open $clock_file w]
puts $channel "Clock arrivals of the flat design, mode $mode, corner $corner"
puts $channel "Arrivals are the midpoint of early and late at the rising edge; insertion is the late arrival.\n"
puts $channel [join $clock_lines \n]
puts $channel "\npartition taps"
puts $channel [join $tap_lines \n]
puts $channel "\nflip-flop arrivals by unit (ns)"
puts $channel [format "  %-9s %7s %8s %8s %8s %8s" unit count mean min max "max late"]
foreach unit $units {
    set times [dict get $unit_flops $unit]
    set lates {}
    foreach name $flop_names {
        if {[dict get $unit_of_sink $name] eq $unit} {
            lappend lates [dict get $late $name]
        }
    }
    puts $channel [format "  %-9s %7d %8.3f %8.3f %8.3f %8.3f" $unit [llength $times] [mean $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [tcl::mathfunc::max {*}$lates]]
}
puts $channel "\nSRAM clock pins (ns)"
foreach name [lsort $sram_names] {
    puts $channel [format "  %8.3f %8.3f late  %s" [dict get $arrival $name] [dict get $late $name] $name]
}
close $channel

# OpenSTA's own figure, for comparison only. It pairs the late launch with
# the early capture latency and adds the uncertainty, so it reads well above
# the spread of the arrivals.
set channel [open $clock_file a]
puts $channel "\nreport_clock_skew, for comparison"
close $channel
report_clock_skew -setup -digits 3 >> $clock_file
report_clock_skew -hold -digits 3 >> $clock_file
